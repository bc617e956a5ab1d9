# Picture of the routed block's supply grid, from its DEF, with the signal nets and the layers below M5 left out

foreach lef $::env(VIEW_LEFS) { read_lef $lef }
read_def $::env(VIEW_DEF)

set hidden {Nets/Signal Nets/Clock Nets/Reset}
foreach layer {M1 M2 M3 M4 V1 V2 V3 V4} { lappend hidden Layers/$layer }
set options {}
foreach control $hidden { lappend options -display_option [list $control false] }
save_image -width 1400 {*}$options $::env(VIEW_IMAGE)
