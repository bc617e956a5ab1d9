# ECO on the routed block: fill out, setup, hold and limits repaired on extracted wires, rerouted, fill back

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT_ODB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Fillers leave room for the new cells, and come back once they are routed.
remove_fillers
repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] -route_args [list -droute_end_iter 64]
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

report_worst_slack -max
report_worst_slack -min
write_db $::env(ECO_OUTPUT_ODB)
write_sdc -no_timestamp [file rootname $::env(ECO_OUTPUT_ODB)].sdc
