# BIST ECO, routing: the changed nets rerouted on the routed block, fill cells back, the final database written
# Global routing runs incrementally: the changed nets lose their wires and are marked by reconnecting a pin, since
# the edits were made in earlier sessions. Detailed routing then works on what has no wire.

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
