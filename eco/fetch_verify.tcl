# Fetch ECO, check of the netlist step: the input of every register of ECO_REGISTERS in the edited database must
# compute the same function as in the synthesized copy (ECO_CONES), by random patterns of the sources, uniform and
# then biased towards 0 and towards 1. The counter's new registers stand in for the old ones. A register that
# differs fails the step; the equivalence check of sign-off settles what patterns leave open.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT_ODB)
source [file join [file dirname [info script]] cones.tcl]
source [file join [file dirname [info script]] fetch_patterns.tcl]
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

# Sources by their copy's names: the counter's new registers are the copy's background registers
proc copy_key {key} {
    return [string map {background_2 background} $key]
}
rename source_words uniform_words
set endpoints [cone_endpoints $block $::env(ECO_REGISTERS)]
set failed 0
foreach bias {uniform low high} {
    proc source_words {key} [string map [list BIAS $bias] {
        set key [copy_key $key]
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
        if {![string match register:* $key]} continue
        set copy [copy_key $key]
        if {![info exists copy_endpoint($copy)]} { error "$key: no such register in the copy" }
        incr count
        if {[net_signature [$iterm getNet]] != [copy_value $copy_endpoint($copy)]} { lappend differ $key }
    }
    puts "$bias patterns: [llength $differ] of $count register inputs differ from the copy"
    foreach key $differ { puts "  differs: $key" }
    if {[llength $differ]} { set failed 1 }
}
if {$failed} { error "the netlist step's database differs from the synthesized copy" }
set report [open $::env(ECO_REPORT) w]
puts $report "every register input of $::env(ECO_REGISTERS) computes the copy's function under uniform, low and high patterns"
close $report
