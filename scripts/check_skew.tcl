# Clock skew of one mode at one corner: the spread of each clock's latest arrival over the registers and SRAMs
# that it clocks, clock gates aside. Reads CHECK_ODB, CHECK_SPEF, CHECK_SDC, CHECK_MODE, CHECK_CORNER and
# CHECK_LIMIT_PS from the environment, and exits 1 on a clock over the limit or on anything it can't read.

set libraries {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES}
set corner $::env(CHECK_CORNER)
foreach library [concat $::env([dict get $libraries $corner]) $::env(ADDITIONAL_LIBS)] {
    read_liberty $library
}
read_db $::env(CHECK_ODB)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)

set limit $::env(CHECK_LIMIT_PS)
set failed 0
foreach clock [get_clocks *] {
    set name [get_name $clock]
    set early {}
    set late {}
    set count 0
    foreach pin [all_registers -clock $name -clock_pins] {
        if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} { error "$name: no arrival at [get_full_name $pin]" }
        if {$early eq "" || $arrival < [lindex $early 0]} { set early [list $arrival [get_full_name $pin]] }
        if {$late eq "" || $arrival > [lindex $late 0]} { set late [list $arrival [get_full_name $pin]] }
        incr count
    }
    if {!$count} { error "$name: clocks no register" }
    set skew [expr {[lindex $late 0] - [lindex $early 0]}]
    puts [format "%-6s %-8s %-9s skew %6.1f ps over %5d pins, %6.1f ps at %s to %6.1f ps at %s" \
        $::env(CHECK_MODE) $corner $name $skew $count [lindex $early 0] [lindex $early 1] [lindex $late 0] [lindex $late 1]]
    if {$skew > $limit} {
        puts "$::env(CHECK_MODE) $corner $name: skew [format %.1f $skew] ps over $limit ps"
        set failed 1
    }
}
exit $failed
