# laypnr's repair on a routed block, for the fetch ECO's last stage (eco/fetch_timing_eco.tcl): setup and hold on
# wires extracted with the platform's rules, with the touched nets routed again by laypnr itself
proc routed_repair {setup_margin hold_margin rcx_rules} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rcx_rules] -route_args [list -droute_end_iter 64]
}
