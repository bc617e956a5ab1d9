# Picture of the routed block, from its DEF

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
read_def $::env(VIEW_DEF)
save_image -width 1400 $::env(VIEW_IMAGE)
