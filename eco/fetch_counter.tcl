# The BIST pass counter of release 1.3: its registers and their whole next-state cone, placed again as new cells
# Sourced after difference.tcl. The counter's function does not change, so the difference leaves it alone; here its
# registers (FETCH_COUNTER) are taken out with every gate that serves them alone (ECO 1's gates, their repair cells
# and release 1.1's), and the copy's cone of each register input is added as new gates that read the sources
# (registers, ports and SRAM outputs) directly. Each new register takes its old one's output net and scan input, so
# that its loads and its place in the scan chain stay.

set counter_old {}
foreach key [array names release_endpoint] {
    if {[regexp {^register:(.*):D$} $key -> name] && [string match $::env(FETCH_COUNTER) $name]} {
        dict set counter_old $name [$release_endpoint($key) getInst]
    }
}
if {[dict size $counter_old] == 0} { error "no register of $::env(FETCH_COUNTER) in the database" }
foreach name [dict keys $counter_old] {
    if {![info exists copy_register($name)]} { error "$name: not a register of the copy" }
}

# The copy's cone of each counter input, through its gates to the sources
set counter_gates {}
set counter_leaves {}
proc counter_cone {net} {
    global counter_gates counter_leaves copy_source copy_driver copy_gate
    if {$copy_source($net) ne ""} {
        dict set counter_leaves $net $copy_source($net)
        return
    }
    lassign $copy_driver($net) gate output_pin
    if {[dict exists $counter_gates $gate]} return
    lassign $copy_gate($gate) master pins
    dict set counter_gates $gate [list $master $pins]
    foreach {pin input} $pins {
        if {$pin ne $output_pin && [pin_expression $master $pin] eq ""} { counter_cone $input }
    }
}
foreach name [dict keys $counter_old] {
    lassign $copy_register($name) instance master pins
    counter_cone [dict get $pins D]
}
foreach {net key} $counter_leaves {
    if {![regexp {^(register|port|macro):} $key]} { error "counter cone: source $key of $net has no place in the database" }
}

# The old registers go, and with them every gate whose outputs reach only removed cells. The sweep starts again
# from the removed registers alone, as difference.tcl's last one does.
set before [array names removed]
foreach name [array names removed] {
    if {![[$removed($name) getMaster] isSequential]} { unset removed($name) }
}
foreach name [dict keys $counter_old] {
    set inst [dict get $counter_old $name]
    set removed([$inst getName]) $inst
}
sweep $changes $reused
set counter_removed [lsort [lmap name [array names removed] { expr {[lsearch -exact $before $name] < 0 ? $name : [continue]} }]]
puts "counter: [dict size $counter_old] registers, [dict size $counter_gates] gates in the new cone from [dict size $counter_leaves] source nets; [llength $counter_removed] cells removed with the old cone"

# New names: the counter's registers as background_2, its gates and nets behind eco2_pass_
proc counter_register_name {name} {
    return [regsub {^u_bist\.background} $name u_bist.background_2]
}
