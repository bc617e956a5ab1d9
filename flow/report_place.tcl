# Placed timing at the slow corner, worst paths by unit and the threshold mix

# The committed constraints as the functional mode reads them, with the test controls held
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_ODB)
unset -nocomplain ::env(SCAN_PATHS_TIMED)
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set out $::env(VIEW_REPORT)
set corner slow

# Setup and constraint checks
check_setup -verbose > $out.check_setup
set report [open $out w]
puts $report "worst setup slack (ps, $corner): [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $report "total negative setup slack (ps, $corner): [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $report "worst hold slack before the clock tree (ps): [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"

# Worst endpoint of each unit: up to two instance levels (u_, g_) of the endpoint's name, or a port's base name
set units {}
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
    set pin [get_full_name [$path pin]]
    set unit {}
    foreach part [split $pin .] {
        if {![regexp {^[ug]_} $part] || [llength $unit] == 2} break
        lappend unit [regsub -all {\[[0-9]+\]} $part {}]
    }
    set unit [join $unit .]
    if {$unit eq ""} { regexp {^[^./\[$]+} $pin unit }
    if {![dict exists $units $unit]} {
        dict set units $unit [list [sta::time_sta_ui [$path slack]] $pin [get_full_name [$path startpoint]]]
    }
}
puts $report "\nworst endpoint by unit (slack ps, endpoint, startpoint)"
dict for {unit worst} $units {
    lassign $worst slack end start
    puts $report [format "%-28s %8.1f  %s  from %s" $unit $slack $end $start]
}

# Threshold mix of the standard cells
set counts {}
set total 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} continue
    regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavour
    dict incr counts $flavour
    incr total
}
puts $report "\nstandard cells by threshold (of $total, taps aside)"
dict for {flavour count} $counts {
    puts $report [format "%-4s %7d  %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
close $report

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out.paths
report_checks -path_delay min -group_path_count 5 -digits 1 > $out.hold
