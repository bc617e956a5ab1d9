# Fetch ECO, timing of the changed paths on a step's database: worst setup and hold slack by endpoint group, at the
# slow and fast corners, with placement parasitics for the nets that have no route yet, and the worst paths into
# the arbitration and the pass counter

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT_ODB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set groups {
    "fetch arbitration"        {u_core.u_fetch.lost*/D u_core.u_fetch.size_queue*/D u_core.u_fetch.*pointer*/D}
    "fetch, other"             {u_core.u_fetch.*/D}
    "pass counter"             {u_bist.background_2*/D}
    "group backgrounds"        {u_bist.bank_*background*/D u_bist.gather_*background*/D}
    "BIST, other"              {u_bist.*/D}
}
set report [open $::env(ECO_REPORT) w]
puts $report [format "%-24s %12s %12s %8s" group "setup (ps)" "hold (ps)" pins]
foreach {name patterns} $groups {
    set pins [get_pins -quiet $patterns]
    if {![llength $pins]} {
        puts $report [format "%-24s %12s %12s %8d" $name - - 0]
        continue
    }
    set setup [lindex [lsort -real [lmap pin $pins { get_property $pin slack_max }]] 0]
    set hold [lindex [lsort -real [lmap pin $pins { get_property $pin slack_min }]] 0]
    puts $report [format "%-24s %12.1f %12.1f %8d" $name $setup $hold [llength $pins]]
}
puts $report [format "%-24s %12.1f %12.1f" "whole block" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $report
report_checks -path_delay max -to [get_pins {u_bist.background_2*/D}] -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $::env(ECO_REPORT).counter
report_checks -path_delay max -to [get_pins {u_core.u_fetch.lost*/D u_core.u_fetch.size_queue*/D u_core.u_fetch.*pointer*/D}] -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $::env(ECO_REPORT).arbitration
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 > $::env(ECO_REPORT).setup
