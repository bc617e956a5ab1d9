# Fetch ECO, last repair on the routed block: setup and hold on extracted wires, on the ECO's cells and changed nets
# alone, then their route and the fill
# The route step repairs on global-route parasitics, which read the arbitration's paths some 35 ps better than the
# routed block's extraction, so they ended under the 30 ps margin. Every release cell stays locked and untouched,
# as in the repair step.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT_ODB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
proc read_list {path} {
    set file [open $path]
    set names [split [string trim [read $file]] \n]
    close $file
    return $names
}
set new_cells {}
foreach name [read_list $::env(ECO_CELLS)] { dict set new_cells $name 1 }
set changed {}
foreach name [read_list $::env(ECO_NETS)] { dict set changed $name 1 }

# Fillers leave room for the new cells, and come back once they are routed.
remove_fillers
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $new_cells [$inst getName]]} continue
    $inst setDoNotTouch 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
foreach net [$block getNets] {
    if {![dict exists $changed [$net getName]] || [$net getSigType] in {CLOCK POWER GROUND}} { $net setDoNotTouch 1 }
}
# The repair itself is the layout tool's own command, kept in the tools folder (ROUTED_REPAIR_HOOK).
source $::env(ROUTED_REPAIR_HOOK)
routed_repair $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) $::env(RCX_RULES)
foreach inst $held { $inst setPlacementStatus PLACED }
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
report_worst_slack -max
report_worst_slack -min
write_db $::env(ECO_OUTPUT_ODB)
write_sdc -no_timestamp [file rootname $::env(ECO_OUTPUT_ODB)].sdc
