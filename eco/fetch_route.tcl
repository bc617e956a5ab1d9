# Fetch ECO, routing: the changed nets rerouted on the routed block, repaired again on their global routes, fill
# cells back, the final database written
# ECO 1's routing step, with setup repaired at every violating endpoint (-repair_tns 100), as in the repair step.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT_ODB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set file [open [file rootname $::env(ECO_INPUT_ODB)].nets]
set names [split [string trim [read $file]] \n]
close $file

# Global route of the changed nets
global_route -start_incremental
set rerouted 0
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
        $iterm disconnect
        $iterm connect $net
    }
    incr rerouted
}
global_route -end_incremental
puts "nets rerouted: $rerouted"

# Repair on global-route parasitics
# The changed nets and new cells alone may change, as in the repair step.
set new_cells {}
set file [open [file rootname $::env(ECO_INPUT_ODB)].cells]
foreach name [split [string trim [read $file]] \n] { dict set new_cells $name 1 }
close $file
set changed {}
foreach name $names { dict set changed $name 1 }
estimate_parasitics -global_routing
report_worst_slack -max
global_route -start_incremental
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
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Detailed route
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc [file rootname $::env(ECO_OUTPUT_ODB)].drc.rpt -droute_end_iter 64 -verbose 1

# Fill, supplies and checks
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

write_db $::env(ECO_OUTPUT_ODB)
write_sdc -no_timestamp [file rootname $::env(ECO_OUTPUT_ODB)].sdc
