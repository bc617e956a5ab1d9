# Difference between the loaded database and the synthesized copy's cones (written by dispatch_cones.tcl), for
# release 1.4's ECO: release 1.3's fetch_difference.tcl with substitutions, below. Sourced after cones.tcl with the
# database loaded. It leaves:
#   changes       key -> {database pin, copy net}: input pins that take a new net, and output pins of gates whose
#                 net a new gate drives from now on
#   added         copy gate -> {master, pins}: the gates to create
#   registers_new register name -> {copy instance, master, pins}: the registers that the database lacks
#   removed       database instance name -> instance: the cells that nothing reads any more
#   mapped        copy net -> {database NET}, {inverted NET}, {register NAME PIN} or {new NET}
#   kept          database gates that stay with one input reconnected
#   substituted   database net -> copy net: nets that new gates drive with the copy's function
#
# A copy net of the same function as a database net is that net: the cone stops there, at logic that the change
# leaves alone, and at ports, registers, SRAM outputs and constants. A net of the opposite function takes an
# inverter. Where a changed pin's old function read a removed register through gates of its own, those gates stay
# and only the input where the removed register entered is reconnected (the bank's write-data gates). A database
# gate that would die, of the same function as a copy gate and with all inputs but one the same, stays too and
# takes the copy's net on that one input.

set block [ord::get_db_block]

# The copy's cones
array unset copy_endpoint
array unset copy_signature
array unset copy_source
array unset copy_gate
array unset copy_register
set cones [open $::env(ECO_CONES)]
while {[gets $cones line] >= 0} {
    switch -- [lindex $line 0] {
        endpoint { set copy_endpoint([lindex $line 1]) [lrange $line 2 3] }
        net { lassign $line - name signature key; set copy_signature($name) $signature; set copy_source($name) $key }
        gate { set copy_gate([lindex $line 1]) [lrange $line 2 3] }
        register { set copy_register([lindex $line 1]) [lrange $line 2 4] }
    }
}
close $cones

# Driver of each copy net among the copy's gates
array unset copy_driver
foreach name [array names copy_gate] {
    lassign $copy_gate($name) master pins
    foreach {pin net} $pins {
        if {[pin_expression $master $pin] ne ""} { set copy_driver($net) [list $name $pin] }
    }
}

# The database's cones, from the same endpoints
array unset eco_signature
array unset eco_support
array unset eco_source
array unset eco_gates
array unset release_endpoint
foreach {key iterm} [cone_endpoints $block $::env(ECO_REGISTERS)] {
    set release_endpoint($key) $iterm
    net_signature [$iterm getNet]
}

# Database nets by signature and by the signature of their complement
array unset release_digest
array unset by_signature
array unset by_complement
foreach name [array names eco_signature] {
    set release_digest($name) [digest $name]
    lappend by_signature($release_digest($name)) $name
    set complement [expr {$::eco_mask ^ $eco_signature($name)}]
    lappend by_complement([regsub {^[0-9]+} $release_digest($name) [expr {$complement % $::eco_prime}]]) $name
}

# Substitutions
# The repair adds registers, and the copy's new functions reach the slot ring, the array buffer and the work queues
# through dispatch's few outputs, but synthesis arranges the gates after them afresh, so that a comparison at the
# registers alone would rebuild those units. A copy net of a new function that, with the new registers held at 0,
# has the function of a database net takes that net's place: new gates drive the database net, and the gates after
# it stay. Candidates nearest the new registers go first, and the database's cones are traced again after each
# round, so that a net after a substituted one is judged by its new function.
array unset copy_driver_early
foreach name [array names copy_gate] {
    lassign $copy_gate($name) master pins
    foreach {pin net} $pins {
        if {[pin_expression $master $pin] ne ""} { set copy_driver_early($net) [list $name $pin] }
    }
}
set new_names {}
foreach name [array names copy_register] {
    if {![info exists release_endpoint(register:$name:D)]} { dict set new_names $name 1 }
}

# Value and support of a copy net, with the new registers held at 0 when restricted is set
proc copy_evaluate {net restricted} {
    global copy_evaluation copy_source copy_driver_early copy_gate new_names
    if {[info exists copy_evaluation($restricted,$net)]} { return $copy_evaluation($restricted,$net) }
    set key $copy_source($net)
    if {$key ne ""} {
        if {$restricted && [regexp {^register:(.*):(.*)$} $key -> name pin] && [dict exists $new_names $name]} {
            return [set copy_evaluation($restricted,$net) [list [expr {$pin eq "QN" ? $::eco_mask : 0}] {}]]
        }
        return [set copy_evaluation($restricted,$net) [list [source_words $key] [list $key]]]
    }
    lassign $copy_driver_early($net) gate output_pin
    lassign $copy_gate($gate) master pins
    set support {}
    foreach {pin input} $pins {
        if {$pin ne $output_pin && [pin_expression $master $pin] eq ""} {
            lassign [copy_evaluate $input $restricted] in($pin) input_support
            lappend support {*}$input_support
        }
    }
    set value [expr "([pin_expression $master $output_pin]) & \$::eco_mask"]
    return [set copy_evaluation($restricted,$net) [list $value [lsort -unique $support]]]
}

proc value_digest {value support} {
    set sources 0
    foreach key $support {
        set sources [expr {($sources * 31 + [source_number $key]) % $::eco_prime}]
    }
    return "[expr {$value % $::eco_prime}]/[llength $support]/$sources"
}

# Copy nets that read a new register, through gates
proc copy_reads_new_early {net} {
    global copy_reads_early copy_source copy_driver_early copy_gate new_names
    if {[info exists copy_reads_early($net)]} { return $copy_reads_early($net) }
    if {$copy_source($net) ne ""} {
        return [set copy_reads_early($net) [expr {[regexp {^register:(.*):} $copy_source($net) -> name] && [dict exists $new_names $name]}]]
    }
    set copy_reads_early($net) 0
    lassign $copy_driver_early($net) gate output_pin
    foreach {pin input} [lindex $copy_gate($gate) 1] {
        if {$input ne $net && [pin_expression [lindex $copy_gate($gate) 0] $pin] eq "" && [copy_reads_new_early $input]} {
            return [set copy_reads_early($net) 1]
        }
    }
    return 0
}

# A copy net's candidates upstream of it, through gates
proc candidate_upstream {net} {
    global candidate_above copy_source copy_driver_early copy_gate candidates
    if {[info exists candidate_above($net)]} { return $candidate_above($net) }
    set candidate_above($net) 0
    if {$copy_source($net) ne ""} { return 0 }
    lassign $copy_driver_early($net) gate output_pin
    lassign $copy_gate($gate) master pins
    foreach {pin input} $pins {
        if {$pin eq $output_pin || [pin_expression $master $pin] ne ""} continue
        if {[dict exists $candidates $input] || [candidate_upstream $input]} { return [set candidate_above($net) 1] }
    }
    return 0
}

proc buffer_cell_early {master} {
    set cell [sta::find_liberty_cell $master]
    return [expr {$cell ne "NULL" && $cell ne "" && [$cell is_buffer]}]
}

proc index_values {} {
    global by_value eco_signature
    array unset by_value
    foreach name [array names eco_signature] {
        lappend by_value([expr {$eco_signature($name) % $::eco_prime}]) $name
    }
}
index_values
set substituted {}
for {set round 1} {$round <= 12} {incr round} {
    set candidates {}
    foreach net [array names copy_signature] {
        if {$copy_source($net) ne "" || ![info exists copy_driver_early($net)]} continue
        if {[info exists by_signature($copy_signature($net))] || ![copy_reads_new_early $net]} continue
        lassign [copy_evaluate $net 1] value support
        set residue [expr {$value % $::eco_prime}]
        if {![llength $support] || ![info exists by_value($residue)]} continue
        # The database net whose driver is no buffer, or the first. Constants and tie cells are never taken.
        # The copy net may still read sources that only the new registers let through, so a database net of
        # the same value qualifies where its sources are among the copy net's.
        set chosen ""
        foreach name $by_value($residue) {
            if {[dict exists $substituted $name]} continue
            set inside 1
            foreach key $eco_support($name) {
                if {[lsearch -sorted -exact $support $key] < 0} { set inside 0; break }
            }
            if {!$inside} continue
            set driver [net_driver [$block findNet $name]]
            if {$driver eq "NULL" || [[[$driver getInst] getMaster] isSequential] || [[[$driver getInst] getMaster] isBlock]} continue
            if {[string match TIE* [[[$driver getInst] getMaster] getName]]} continue
            if {$chosen eq "" || ![buffer_cell_early [[[$driver getInst] getMaster] getName]]} { set chosen $name }
            if {![buffer_cell_early [[[$driver getInst] getMaster] getName]]} break
        }
        if {$chosen ne ""} { dict set candidates $net $chosen }
    }
    array unset candidate_above
    set taken 0
    set used {}
    dict for {net name} $candidates {
        if {[candidate_upstream $net] || [dict exists $used $name]} continue
        dict set used $name 1
        dict set substituted $name $net
        incr taken
    }
    puts "substitution round $round: [dict size $candidates] candidates, $taken taken"
    if {$taken == 0} break

    # The database's cones again, each substituted net carrying its copy net's function
    array unset eco_signature
    array unset eco_support
    array unset eco_source
    array unset eco_gates
    dict for {name net} $substituted {
        lassign [copy_evaluate $net 0] eco_signature($name) eco_support($name)
        set eco_source($name) ""
    }
    foreach {key iterm} [cone_endpoints $block $::env(ECO_REGISTERS)] { net_signature [$iterm getNet] }
    array unset release_digest
    array unset by_signature
    array unset by_complement
    foreach name [array names eco_signature] {
        set release_digest($name) [digest $name]
        lappend by_signature($release_digest($name)) $name
        set complement [expr {$::eco_mask ^ $eco_signature($name)}]
        lappend by_complement([regsub {^[0-9]+} $release_digest($name) [expr {$complement % $::eco_prime}]]) $name
    }
    index_values
}
puts "substituted nets: [dict size $substituted]"

# Endpoints whose function differs
set changes {}
foreach key [lsort -unique [concat [array names copy_endpoint] [array names release_endpoint]]] {
    set release [expr {[info exists release_endpoint($key)] ? $release_digest([[$release_endpoint($key) getNet] getName]) : ""}]
    set copy [expr {[info exists copy_endpoint($key)] ? [lindex $copy_endpoint($key) 1] : ""}]
    if {$release eq $copy} continue
    if {[info exists release_endpoint($key)] && [info exists copy_endpoint($key)]} {
        dict set changes $key [list $release_endpoint($key) [lindex $copy_endpoint($key) 0]]
    }
}

proc buffer_cell {master} {
    set cell [sta::find_liberty_cell $master]
    return [expr {$cell ne "NULL" && $cell ne "" && [$cell is_buffer]}]
}

# Gate behind a net, through buffers
proc through_buffers {net} {
    while {[set driver [net_driver $net]] ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![buffer_cell $master]} { return $driver }
        set net [[$inst findITerm A] getNet]
    }
    return NULL
}

set refunctioned {}

# SRAM inputs: the new gate drives the net of the gate that it replaces, so that the buffers between that gate and
# the SRAM pin stay.
array unset adopted
dict for {key change} $changes {
    if {![string match macro:* $key]} continue
    lassign $change iterm copy_net
    set driver [through_buffers [$iterm getNet]]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock] || [[[$driver getInst] getMaster] isSequential]} continue

    # Only where the path from that gate to the pin has no other load
    set alone 1
    set net [$iterm getNet]
    while {$alone} {
        if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} { set alone 0; break }
        set source [net_driver $net]
        if {$source eq $driver} break
        set net [[[$source getInst] findITerm A] getNet]
    }
    if {!$alone} continue
    if {[dict exists $changes "driver:[[$driver getInst] getName]:[[$driver getMTerm] getName]"]} continue
    dict unset changes $key
    set adopted($copy_net) [list "driver:[[$driver getInst] getName]:[[$driver getMTerm] getName]" [$driver getInst]]
    dict set refunctioned [[$driver getNet] getName] 1
    dict set changes [lindex $adopted($copy_net) 0] [list $driver $copy_net]
}

# Each substituted net's driver lets it go, and the copy's gates for its net drive it.
dict for {name net} $substituted {
    set driver [net_driver [$block findNet $name]]
    set key "driver:[[$driver getInst] getName]:[[$driver getMTerm] getName]"
    set adopted($net) [list $key [$driver getInst]]
    dict set refunctioned $name 1
    dict set changes $key [list $driver $net]
}

# Registers of the copy that the database lacks, and the database's that the copy lacks
array unset registers_new
foreach name [array names copy_register] {
    if {![info exists release_endpoint(register:$name:D)]} { set registers_new($name) $copy_register($name) }
}
array unset removed
foreach key [array names release_endpoint] {
    if {[regexp {^register:(.*):D$} $key -> name] && ![info exists copy_register($name)]} {
        set removed([[$release_endpoint($key) getInst] getName]) [$release_endpoint($key) getInst]
    }
}

# Dead gates: those whose every output is a changed pin, or drives only changed pins and dead cells. Nets in keep
# stay alive.
proc sweep {changes keep} {
    global removed
    set cut {}
    set queue {}
    dict for {key change} $changes {
        set iterm [lindex $change 0]
        dict set cut $iterm 1
        lappend queue [$iterm getNet]
    }
    foreach name [array names removed] { lappend queue [[$removed($name) findITerm D] getNet] }
    while {[llength $queue]} {
        set net [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        if {$net eq "NULL"} continue
        set driver [net_driver $net]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[info exists removed([$inst getName])] || [$master isBlock] || [$master isSequential]} continue
        set dead 1
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL" || [dict exists $cut $output]} continue
            set out_net [$output getNet]
            if {[llength [$out_net getBTerms]] || [dict exists $keep [$out_net getName]]} { set dead 0; break }
            foreach load [$out_net getITerms] {
                if {$load eq $output || [dict exists $cut $load]} continue
                if {![info exists removed([[$load getInst] getName])]} { set dead 0; break }
            }
            if {!$dead} break
        }
        if {!$dead} continue
        set removed([$inst getName]) $inst
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} { lappend queue [$input getNet] }
        }
    }
}

# Database gates that would die, by function and the signatures of all inputs but one
proc pairing_keys {expression pins digests} {
    set keys {}
    foreach pin $pins {
        set others {}
        foreach other $pins digest $digests {
            if {$other ne $pin} { lappend others $other=$digest }
        }
        lappend keys [list $expression $pin {*}$others]
    }
    return $keys
}

# Pairing keys of a database gate with one output, or none
proc gate_keys {inst} {
    global release_digest
    set pins {}
    set digests {}
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            if {$output ne ""} { return {} }
            set output $iterm
        } elseif {[$iterm isInputSignal]} {
            if {[$iterm getNet] eq "NULL" || ![info exists release_digest([[$iterm getNet] getName])]} { return {} }
            lappend pins [[$iterm getMTerm] getName]
            lappend digests $release_digest([[$iterm getNet] getName])
        }
    }
    if {$output eq "" || [$output getNet] eq "NULL"} { return {} }
    return [pairing_keys [pin_expression [[$inst getMaster] getName] [[$output getMTerm] getName]] $pins $digests]
}

proc index_dying_gates {} {
    global removed dying
    array unset dying
    foreach name [array names removed] {
        set inst $removed($name)
        if {[[$inst getMaster] isSequential]} continue
        foreach key [live_keys $inst] { lappend dying($key) $inst }
    }
}

# The pairing keys of a dying gate whose other inputs are driven by cells that stay
proc live_keys {inst} {
    global removed
    set keys [gate_keys $inst]
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
    set live {}
    foreach key $keys input $inputs {
        set stays 1
        foreach other $inputs {
            if {$other eq $input} continue
            set driver [net_driver [$other getNet]]
            if {$driver ne "NULL" && [info exists removed([[$driver getInst] getName])]} {
                set stays 0
                break
            }
        }
        if {$stays} { lappend live $key }
    }
    return $live
}

# A live database net among candidates, of its old function still: nets that a new gate drives or a kept gate
# with a new input computes are none.
proc live_net {candidates} {
    global block removed refunctioned
    foreach candidate $candidates {
        if {[dict exists $refunctioned $candidate]} continue
        set driver [net_driver [$block findNet $candidate]]
        if {$driver eq "NULL" || ![info exists removed([[$driver getInst] getName])]} { return $candidate }
    }
    return ""
}

# Copy nets onto database nets
proc map_net {net} {
    global mapped copy_source copy_signature by_signature by_complement removed added copy_driver copy_gate \
        registers_new block adopted dying kept changes refunctioned
    if {[info exists mapped($net)]} { return $mapped($net) }
    if {[string match database:* $net]} { return [set mapped($net) [list database [string range $net 9 end]]] }
    set key $copy_source($net)
    if {[regexp {^port:(.*)$} $key -> port]} {
        return [set mapped($net) [list database [[[$block findBTerm $port] getNet] getName]]]
    } elseif {[regexp {^register:(.*):(.*)$} $key -> name pin]} {
        return [set mapped($net) [expr {[info exists registers_new($name)] ? [list new $net] : [list register $name $pin]}]]
    } elseif {[regexp {^macro:(.*):(.*)$} $key -> name pin]} {
        return [set mapped($net) [list database [[[[$block findInst $name] findITerm $pin] getNet] getName]]]
    } elseif {$key ne ""} {
        error "copy net $net: source $key has no place in the database"
    }

    lassign $copy_driver($net) gate output_pin
    lassign $copy_gate($gate) master pins
    if {[string match graft* $gate]} {
        set mapped($net) [list new $net]
        set added($gate) $copy_gate($gate)
        foreach {pin input} $pins {
            if {$input ne $net && [pin_expression $master $pin] eq ""} { map_net $input }
        }
        return $mapped($net)
    }
    set tie [string match TIE* $master]
    set inputs {}
    set digests {}
    foreach {pin input} $pins {
        if {$pin ne $output_pin} {
            lappend inputs $pin
            lappend digests $copy_signature($input)
        }
    }
    set pairings [pairing_keys [pin_expression $master $output_pin] $inputs $digests]

    # The gate that drove an SRAM input stays where it differs from the copy's on one input alone.
    if {[info exists adopted($net)]} {
        lassign $adopted($net) change_key inst
        set own [gate_keys $inst]
        foreach pairing $pairings {
            if {[lsearch -exact $own $pairing] < 0} continue
            dict unset changes $change_key
            unset -nocomplain removed([$inst getName])
            lappend kept [$inst getName]
            set pin [lindex $pairing 1]
            set input [dict get $pins $pin]
            dict set changes "pin:[$inst getName]:$pin" [list [$inst findITerm $pin] $input]
            set mapped($net) [list database [[net_driver_of $inst] getName]]
            map_net $input
            return $mapped($net)
        }
    }

    if {![info exists adopted($net)] && !$tie} {
        # Same function
        if {[info exists by_signature($copy_signature($net))]} {
            set found [live_net $by_signature($copy_signature($net))]
            if {$found ne ""} { return [set mapped($net) [list database $found]] }
        }

        # A dying gate of the same function that differs on one input
        foreach pairing $pairings {
            if {![info exists dying($pairing)]} continue
            set inst [lindex $dying($pairing) 0]
            set dying($pairing) [lrange $dying($pairing) 1 end]
            if {![llength $dying($pairing)]} { unset dying($pairing) }
            if {![info exists removed([$inst getName])] || [dict exists $refunctioned [[net_driver_of $inst] getName]]} continue
            unset removed([$inst getName])
            dict set refunctioned [[net_driver_of $inst] getName] 1
            lappend kept [$inst getName]
            set pin [lindex $pairing 1]
            set input [dict get $pins $pin]
            dict set changes "pin:[$inst getName]:$pin" [list [$inst findITerm $pin] $input]
            set mapped($net) [list database [[net_driver_of $inst] getName]]
            map_net $input
            return $mapped($net)
        }

        # Opposite function
        if {[info exists by_complement($copy_signature($net))]} {
            set found [live_net $by_complement($copy_signature($net))]
            if {$found ne ""} { return [set mapped($net) [list inverted $found]] }
        }
    }

    # A new gate
    set mapped($net) [expr {[info exists adopted($net)] ? [list database [[net_driver_of [lindex $adopted($net) 1]] getName]] : [list new $net]}]
    set added($gate) $copy_gate($gate)
    foreach {pin input} $pins {
        if {$input ne $net && [pin_expression $master $pin] eq ""} { map_net $input }
    }
    return $mapped($net)
}

proc net_driver_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# Values under the same patterns, for the copy's nets and for database nets with some inputs replaced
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

# A copy net that reads a register that the database lacks
proc copy_reads_new {net} {
    global copy_reads_new copy_source copy_driver copy_gate registers_new
    if {[info exists copy_reads_new($net)]} { return $copy_reads_new($net) }
    if {$copy_source($net) ne ""} {
        return [set copy_reads_new($net) [expr {[regexp {^register:(.*):} $copy_source($net) -> name] && [info exists registers_new($name)]}]]
    }
    set copy_reads_new($net) 0
    lassign $copy_driver($net) gate output_pin
    foreach {pin input} [lindex $copy_gate($gate) 1] {
        if {$input ne $net && [copy_reads_new $input]} { return [set copy_reads_new($net) 1] }
    }
    return 0
}

# Database value of a net where pins in pin_override and sources in source_override take other values. Nets that
# read no removed register keep their own value.
proc trial_value {net} {
    global trial_memo pin_override source_override eco_signature eco_support eco_source removed_keys
    set name [$net getName]
    if {[info exists trial_memo($name)]} { return $trial_memo($name) }
    if {[info exists source_override($eco_source($name))]} { return [set trial_memo($name) $source_override($eco_source($name))] }
    set reads 0
    foreach key $eco_support($name) {
        if {[dict exists $removed_keys $key]} { set reads 1; break }
    }
    if {!$reads || $eco_source($name) ne ""} { return [set trial_memo($name) $eco_signature($name)] }
    set driver [net_driver $net]
    set inst [$driver getInst]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        set in($pin) [expr {[info exists pin_override($iterm)] ? $pin_override($iterm) : [trial_value [$iterm getNet]]}]
    }
    return [set trial_memo($name) [expr "([pin_expression [[$inst getMaster] getName] [[$driver getMTerm] getName]]) & \$::eco_mask"]]
}

proc reads_removed {net} {
    global eco_support removed_keys
    foreach key $eco_support([$net getName]) {
        if {[dict exists $removed_keys $key]} { return 1 }
    }
    return 0
}

# Database gates in the cone of each changed pin, through nets that read a removed register
proc frontier_cone {iterm} {
    set gates {}
    set queue [list [$iterm getNet]]
    while {[llength $queue]} {
        set net [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        if {![reads_removed $net]} continue
        set driver [net_driver $net]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || [dict exists $gates $inst]} continue
        dict set gates $inst 1
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} { lappend queue [$input getNet] }
        }
    }
    return [dict keys $gates]
}

proc inverter_cell {master} {
    set cell [sta::find_liberty_cell $master]
    return [expr {$cell ne "NULL" && $cell ne "" && [$cell is_inverter]}]
}

# Copy of a database net's cone from a removed register's output, with that output replaced by a copy net (or its
# complement), as gates of the copy's kind. Buffers and inverters are left out and only their parity is kept, so
# that a graft adds at most one inverter, shared by every graft of the same copy net. With graft_dry set, nothing
# is made and graft_cost counts the gates that would be.
proc graft_gate {master pins output} {
    global graft_count copy_gate copy_driver copy_source copy_signature graft_dry graft_cost
    incr graft_cost
    if {$graft_dry} { return dry }
    set gate "graft[incr graft_count]"
    set net "${gate}_y"
    lappend pins $output $net
    set copy_gate($gate) [list $master $pins]
    set copy_driver($net) [list $gate $output]
    set copy_source($net) ""
    set copy_signature($net) $net
    return $net
}

proc graft_inverted {net} {
    global graft_inverter graft_dry graft_cost
    if {[info exists graft_inverter($net)]} { return $graft_inverter($net) }
    set gate [graft_gate INVx1_ASAP7_75t_R [list A $net] Y]
    if {!$graft_dry} { set graft_inverter($net) $gate }
    return $gate
}

proc graft {net source copy_net inverted {parity 0}} {
    global eco_source
    set name [$net getName]
    if {$eco_source($name) eq $source} {
        return [expr {$inverted ^ $parity ? [graft_inverted $copy_net] : $copy_net}]
    }
    if {![reads_removed $net]} {
        return [expr {$parity ? [graft_inverted database:$name] : "database:$name"}]
    }
    set driver [net_driver $net]
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[buffer_cell $master]} { return [graft [[$inst findITerm A] getNet] $source $copy_net $inverted $parity] }
    if {[inverter_cell $master]} { return [graft [[$inst findITerm A] getNet] $source $copy_net $inverted [expr {!$parity}]] }
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins [[$iterm getMTerm] getName] [graft [$iterm getNet] $source $copy_net $inverted]
        }
    }
    set gate [graft_gate $master $pins [[$driver getMTerm] getName]]
    return [expr {$parity ? [graft_inverted $gate] : $gate}]
}

proc graft_price {net source copy_net inverted} {
    global graft_dry graft_cost graft_inverter
    set graft_dry 1
    set graft_cost 0
    set result [graft $net $source $copy_net $inverted]
    set graft_dry 0
    if {[info exists graft_inverter($copy_net)] && $result eq "dry" && $graft_cost == 1} { return 0 }
    return $graft_cost
}

# Sources of a copy net
proc copy_sources {net} {
    global copy_sources copy_source copy_driver copy_gate
    if {[info exists copy_sources($net)]} { return $copy_sources($net) }
    if {$copy_source($net) ne ""} { return [set copy_sources($net) [list $copy_source($net)]] }
    lassign $copy_driver($net) gate output_pin
    lassign $copy_gate($gate) master pins
    set sources {}
    foreach {pin input} $pins {
        if {$input ne $net && [pin_expression $master $pin] eq ""} { lappend sources {*}[copy_sources $input] }
    }
    return [set copy_sources($net) [lsort -unique $sources]]
}

# A candidate may read the new registers and what the frontier net reads besides the removed registers (the BIST
# select), but not the functional data: the copy's own SRAM input gates are no candidates.
proc candidate_fits {net allowed} {
    global registers_new
    foreach source [copy_sources $net] {
        if {[dict exists $allowed $source]} continue
        if {[regexp {^register:(.*):} $source -> name] && [info exists registers_new($name)]} continue
        return 0
    }
    return 1
}

# Copy nets within a few gates of an endpoint that read new registers
proc near_new_nets {net depth} {
    global copy_driver copy_gate
    set found {}
    if {[copy_reads_new $net]} { lappend found $net }
    if {$depth == 0 || ![info exists copy_driver($net)]} { return $found }
    lassign $copy_driver($net) gate output_pin
    lassign $copy_gate($gate) master pins
    foreach {pin input} $pins {
        if {$pin ne $output_pin && [copy_reads_new $input]} { lappend found {*}[near_new_nets $input [expr {$depth - 1}]] }
    }
    return [lsort -unique $found]
}

# Changed pins whose old function reads a removed register: the database's own gates stay, and where the removed
# register entered them (the frontier), its net is replaced by the same logic on a copy net that reads the new
# registers. Each endpoint's frontier pins are solved one by one, the candidates taken from the copy gates that share
# an input with the frontier gate, and the whole endpoint is then checked against the copy's value. An endpoint that
# fails keeps the plain cone of the copy.
proc solve_frontiers {} {
    global changes removed_keys trial_memo pin_override source_override copy_gate copy_driver eco_signature \
        grafted graft_count copy_source
    set owners {}
    dict for {key change} $changes {
        foreach gate [frontier_cone [lindex $change 0]] { dict lappend owners $gate $key }
    }
    set solved 0
    dict for {key change} $changes {
        lassign $change iterm copy_net
        if {![reads_removed [$iterm getNet]]} continue
        set target [copy_value $copy_net]
        set candidates [near_new_nets $copy_net 8]
        set near_gates [near_gates $copy_net 8]

        # Frontier pins: where a net that only carries the removed registers' values (through shared gates, or
        # gates of this endpoint that read nothing else) enters a gate of this endpoint alone that reads more
        set frontier {}
        foreach gate [frontier_cone $iterm] {
            if {[llength [dict get $owners $gate]] != 1 || [pure_net [net_driver_of $gate] $owners]} continue
            foreach input [$gate getITerms] {
                if {[$input isInputSignal] && [reads_removed [$input getNet]] && [pure_net [$input getNet] $owners]} {
                    lappend frontier $input
                }
            }
        }
        # The removed register that each frontier net reads
        set choice {}
        array unset pin_override
        foreach input $frontier {
            set sources [lmap source [dict keys $removed_keys] { expr {[lsearch -exact [eco_support_of [$input getNet]] $source] >= 0 ? $source : [continue]} }]
            if {[llength $sources] != 1} { set choice {}; break }
            set source [lindex $sources 0]

            # Candidates: with one frontier pin, the copy nets near the endpoint that read new registers; with
            # several, those read by a copy gate that shares an input with the frontier gate, taken where the
            # frontier gate's output then equals that copy gate's output or its complement.
            set gate [$input getInst]
            set others {}
            foreach other [$gate getITerms] {
                if {[$other isInputSignal] && $other ne $input} { lappend others $eco_signature([[$other getNet] getName]) }
            }
            set output [net_driver_of $gate]
            set allowed {}
            foreach read $::eco_support([[$input getNet] getName]) {
                if {![dict exists $removed_keys $read]} { dict set allowed $read 1 }
            }
            set fitting [lmap net $candidates { expr {[candidate_fits $net $allowed] ? $net : [continue]} }]
            set local {}
            if {[llength $frontier] == 1} {
                foreach net $fitting { lappend local $net "" }
            } else {
                foreach name $near_gates {
                    lassign $copy_gate($name) master pins
                    set shares 0
                    set reads {}
                    set copy_output ""
                    foreach {pin net} $pins {
                        if {[pin_expression $master $pin] ne ""} { set copy_output $net; continue }
                        if {[lsearch -exact $fitting $net] >= 0} { lappend reads $net }
                        set value [copy_value $net]
                        foreach other $others {
                            if {$other == $value} { set shares 1 }
                        }
                    }
                    if {$shares} { foreach net $reads { lappend local $net $copy_output } }
                }
            }

            set found {}
            foreach {net copy_output} $local {
                foreach inverted {0 1} {
                    array unset source_override
                    array unset trial_memo
                    set value [copy_value $net]
                    set source_override($source) [expr {$inverted ? $::eco_mask ^ $value : $value}]
                    set pin_override($input) [trial_value [$input getNet]]
                    array unset source_override
                    array unset trial_memo
                    if {$copy_output eq ""} {
                        set match [expr {[trial_value [$iterm getNet]] == $target}]
                    } else {
                        set result [trial_value $output]
                        set match [expr {$result == [copy_value $copy_output] || $result == ($::eco_mask ^ [copy_value $copy_output])}]
                    }
                    if {$match} {
                        set price [graft_price [$input getNet] $source $net $inverted]
                        if {$found eq "" || $price < [lindex $found 2]} { set found [list $net $inverted $price $pin_override($input)] }
                    }
                }
            }
            if {$found ne ""} {
                set pin_override($input) [lindex $found 3]
                set found [lrange $found 0 1]
            } else {
                unset -nocomplain pin_override($input)
            }
            if {$found eq ""} { set choice {}; break }
            lappend choice $input $source {*}$found
        }
        if {![llength $choice]} continue

        # The whole endpoint against the copy
        array unset source_override
        array unset trial_memo
        if {[trial_value [$iterm getNet]] != $target} continue
        foreach {input source net inverted} $choice {
            set grafted_net [graft [$input getNet] $source $net $inverted]
            dict set changes "pin:[[$input getInst] getName]:[[$input getMTerm] getName]" [list $input $grafted_net]
        }
        dict set grafted $key 1
        incr solved
    }
    foreach key [dict keys $grafted] { dict unset changes $key }
    return $solved
}

proc pure_net {net owners} {
    global pure eco_source removed_keys
    set name [$net getName]
    if {[info exists pure($name)]} { return $pure($name) }
    if {![reads_removed $net]} { return [set pure($name) 0] }
    if {[dict exists $removed_keys $eco_source($name)]} { return [set pure($name) 1] }
    set driver [net_driver $net]
    if {$driver eq "NULL"} { return [set pure($name) 0] }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} { return [set pure($name) 0] }
    if {![dict exists $owners $inst] || [llength [dict get $owners $inst]] != 1} { return [set pure($name) 1] }
    foreach input [$inst getITerms] {
        if {[$input isInputSignal] && ![pure_net [$input getNet] $owners]} { return [set pure($name) 0] }
    }
    return [set pure($name) 1]
}

proc near_gates {net depth} {
    global copy_driver copy_gate
    if {$depth == 0 || ![info exists copy_driver($net)]} { return {} }
    lassign $copy_driver($net) gate output_pin
    set found [list $gate]
    foreach {pin input} [lindex $copy_gate($gate) 1] {
        if {$pin ne $output_pin && [copy_reads_new $input]} { lappend found {*}[near_gates $input [expr {$depth - 1}]] }
    }
    return [lsort -unique $found]
}

proc eco_support_of {net} {
    return $::eco_support([$net getName])
}

# A first sweep tells which database gates die. The cones are then traced onto live nets, kept gates and new
# gates, and the final sweep keeps the nets that they reuse.
set removed_keys {}
foreach name [array names removed] {
    dict set removed_keys "register:[register_name $name]:QN" 1
}
set grafted {}
set graft_count 0
set graft_dry 0
array unset graft_inverter
array unset pure
puts "endpoints solved at their frontier: [solve_frontiers]"
sweep $changes {}
index_dying_gates
array unset mapped
array unset added
set kept {}
dict for {key change} $changes { map_net [lindex $change 1] }
foreach name [array names registers_new] {
    lassign $registers_new($name) instance master pins
    if {[dict exists $pins D]} { map_net [dict get $pins D] }
}
set reused {}
foreach net [array names mapped] {
    if {[lindex $mapped($net) 0] in {database inverted}} { dict set reused [lindex $mapped($net) 1] 1 }
}
foreach name [array names removed] {
    if {![[$removed($name) getMaster] isSequential]} { unset removed($name) }
}
sweep $changes $reused
