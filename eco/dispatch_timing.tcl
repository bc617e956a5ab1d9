# Dispatch ECO, timing of the changed paths on a step's database: worst setup and hold slack by endpoint group,
# with placement parasitics for the nets that have no route yet, and the worst paths into dispatch

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT_ODB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set groups {
    "dispatch picks"           {u_core.u_dispatch.pick*/D u_core.u_dispatch.urgent*/D}
    "dispatch links"           {u_core.u_dispatch.g_link*/D u_core.u_dispatch.held*/D u_core.u_dispatch.load*/D}
    "dispatch, other"          {u_core.u_dispatch.*/D}
    "dispatch clock gates"     {u_core.u_dispatch.*icg.u_cell/ENA}
    "slot ring"                {u_core.u_slot_ring.*/D u_core.u_slot_ring.*/ENA}
    "array buffer"             {u_core.u_array_buf.*/D}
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
report_checks -path_delay max -to [get_pins {u_core.u_dispatch.*/D u_core.u_dispatch.*icg.u_cell/ENA}] -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $::env(ECO_REPORT).dispatch
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 > $::env(ECO_REPORT).setup
