# BIST ECO, timing of the new paths on a step's database: worst setup and hold slack by endpoint group, at the
# slow and fast corners, with placement parasitics for the nets that have no route yet

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT_ODB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set groups {
    "SRAM write data"          {*/wd_in* */wdata_in*}
    "compare registers"        {u_bist.mismatch*/D}
    "background and value"     {u_bist.background*/D u_bist.bank_*/D u_bist.gather_*/D}
    "sequencer"                {u_bist.element*/D u_bist.running*/D}
}
set report [open $::env(ECO_REPORT) w]
puts $report [format "%-24s %12s %12s %8s" group "setup (ps)" "hold (ps)" pins]
foreach {name patterns} $groups {
    set pins [get_pins -quiet $patterns]
    if {![llength $pins]} continue
    set setup [lindex [lsort -real [lmap pin $pins { get_property $pin slack_max }]] 0]
    set hold [lindex [lsort -real [lmap pin $pins { get_property $pin slack_min }]] 0]
    puts $report [format "%-24s %12.1f %12.1f %8d" $name $setup $hold [llength $pins]]
}
puts $report [format "%-24s %12.1f %12.1f" "whole block" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $report
report_checks -path_delay max -to [get_pins {u_bist.mismatch*/D}] -fields {slew cap fanout} -digits 1 > $::env(ECO_REPORT).compare
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 > $::env(ECO_REPORT).setup
