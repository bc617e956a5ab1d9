# Picture of the routed block, from its DEF

foreach lef $::env(VIEW_LEFS) { read_lef $lef }
read_def $::env(VIEW_DEF)
save_image -width 1400 $::env(VIEW_IMAGE)
