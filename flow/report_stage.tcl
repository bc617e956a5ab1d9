# Timing of a stage after the clock tree, in one mode, at each corner

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_ODB)
unset -nocomplain ::env(SCAN_PATHS_TIMED)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(VIEW_SPEF)]} {
    foreach corner [sta::corners] {
        read_spef -corner [$corner name] $::env(VIEW_SPEF)
    }
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
set out $::env(VIEW_REPORT)

# Worst and total negative slack at each corner
proc slacks {corner delay} {
    set worst {}
    set total 0.0
    set count 0
    foreach path [find_timing_paths -corner $corner -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        set slack [sta::time_sta_ui [$path slack]]
        set total [expr {$total + $slack}]
        incr count
    }
    set paths [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    foreach path $paths {
        set slack [sta::time_sta_ui [$path slack]]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    list $worst $total $count
}

set report [open $out w]
foreach corner $::env(CORNERS) {
    lassign [slacks $corner max] setup_worst setup_total setup_count
    lassign [slacks $corner min] hold_worst hold_total hold_count
    puts $report [format "%-5s setup WNS %7.1f TNS %9.1f (%d ends)  hold WNS %7.1f TNS %9.1f (%d ends)" $corner \
        $setup_worst $setup_total $setup_count $hold_worst $hold_total $hold_count]
}
close $report
foreach corner $::env(CORNERS) {
    report_checks -corner $corner -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out.$corner.setup
    report_checks -corner $corner -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out.$corner.hold
    report_clock_skew -corner $corner > $out.$corner.skew
    report_clock_skew -hold -corner $corner >> $out.$corner.skew
}
