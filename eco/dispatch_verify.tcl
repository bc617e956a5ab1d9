# Dispatch ECO, check of the netlist step: the input of every register of ECO_REGISTERS, the enable of every clock
# gate of ECO_GATES and every SRAM input in the edited database must compute the same function as in the synthesized
# copy (ECO_CONES), by random patterns of the sources, uniform and then biased towards 0 and towards 1. An input that
# differs fails the step; the equivalence check of sign-off settles what patterns leave open.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT_ODB)
source [file join [file dirname [info script]] cones.tcl]
source [file join [file dirname [info script]] dispatch_patterns.tcl]
set block [ord::get_db_block]

# The copy's cones
set cones [open $::env(ECO_CONES)]
while {[gets $cones line] >= 0} {
    switch -- [lindex $line 0] {
        endpoint { set copy_endpoint([lindex $line 1]) [lindex $line 2] }
        net { lassign $line - name signature key; set copy_source($name) $key }
        gate { set copy_gate([lindex $line 1]) [lrange $line 2 3] }
    }
}
close $cones
foreach name [array names copy_gate] {
    lassign $copy_gate($name) master pins
    foreach {pin net} $pins {
        if {[pin_expression $master $pin] ne ""} { set copy_driver($net) [list $name $pin] }
    }
}
proc copy_value {net} {
    global copy_value copy_source copy_driver copy_gate
    if {[info exists copy_value($net)]} { return $copy_value($net) }
    if {$copy_source($net) ne ""} { return [set copy_value($net) [source_words $copy_source($net)]] }
    lassign $copy_driver($net) gate output_pin
    lassign $copy_gate($gate) master pins
    foreach {pin input} $pins {
        if {$pin ne $output_pin && [pin_expression $master $pin] eq ""} { set in($pin) [copy_value $input] }
    }
    return [set copy_value($net) [expr "([pin_expression $master $output_pin]) & \$::eco_mask"]]
}

rename source_words uniform_words
set endpoints [cone_endpoints $block $::env(ECO_REGISTERS)]
set failed 0
foreach bias {uniform low high} {
    proc source_words {key} [string map [list BIAS $bias] {
        set words [uniform_words $key]
        switch BIAS {
            low { set words [expr {$words & [uniform_words $key/1] & [uniform_words $key/2]}] }
            high { set words [expr {$words | [uniform_words $key/1] | [uniform_words $key/2]}] }
        }
        return $words
    }]
    array unset eco_signature
    array unset eco_support
    array unset eco_source
    array unset copy_value
    set count 0
    set differ {}
    foreach {key iterm} $endpoints {
        if {![info exists copy_endpoint($key)]} { error "$key: no such register, clock gate or SRAM input in the copy" }
        incr count
        if {[net_signature [$iterm getNet]] != [copy_value $copy_endpoint($key)]} { lappend differ $key }
    }
    puts "$bias patterns: [llength $differ] of $count register inputs, clock-gate enables and SRAM inputs differ from the copy"
    foreach key $differ { puts "  differs: $key" }
    if {[llength $differ]} { set failed 1 }
}
if {$failed} { error "the netlist step's database differs from the synthesized copy" }
set report [open $::env(ECO_REPORT) w]
puts $report "every register input of $::env(ECO_REGISTERS), clock-gate enable of $::env(ECO_GATES) and SRAM input computes the copy's function under uniform, low and high patterns"
close $report
