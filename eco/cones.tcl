# Fan-in cones of the BIST registers and the SRAM inputs, with a signature of each net
# A net's signature is its value under 65,536 random patterns, computed from the cells' Liberty functions back to
# the cone's sources: ports, register outputs (by the register's name), SRAM outputs and constants. Two netlists give
# a net of the same function the same signature, whatever its gate and net names, so the release's database and the
# synthesized copy can be compared net by net. A change that shows in one pattern of 8,192 (the sequencer's element
# at its last value with the row at 255, running, and neither start nor reset) is missed with a chance of 3e-4; the
# equivalence check of the ECO's netlist settles what the patterns leave open.

set eco_words 1024
set eco_mask [expr {(1 << (64 * $eco_words)) - 1}]

# A net is compared and written as its signature's residue modulo a Mersenne prime and a short sum of its sources.
set eco_prime [expr {(1 << 127) - 1}]
proc digest {name} {
    global eco_signature eco_support
    set sources 0
    foreach key $eco_support($name) {
        set sources [expr {($sources * 31 + [source_number $key]) % $::eco_prime}]
    }
    return "[expr {$eco_signature($name) % $::eco_prime}]/[llength $eco_support($name)]/$sources"
}

proc source_number {key} {
    set state 0xcbf29ce484222325
    binary scan [encoding convertto utf-8 $key] cu* bytes
    foreach byte $bytes {
        set state [expr {(($state ^ $byte) * 0x100000001b3) & 0xFFFFFFFFFFFFFFFF}]
    }
    return $state
}

# Names without escapes, and registers without the suffix that synthesis adds
proc plain_name {name} {
    return [string map {\\ {}} $name]
}

proc register_name {name} {
    return [lindex [split [plain_name $name] \$] 0]
}

# Random words of a source, drawn from its name (FNV-1a, then splitmix64), as one wide integer
proc next_random {stateName} {
    upvar $stateName state
    set state [expr {($state + 0x9e3779b97f4a7c15) & 0xFFFFFFFFFFFFFFFF}]
    set value [expr {(($state ^ ($state >> 30)) * 0xbf58476d1ce4e5b9) & 0xFFFFFFFFFFFFFFFF}]
    set value [expr {(($value ^ ($value >> 27)) * 0x94d049bb133111eb) & 0xFFFFFFFFFFFFFFFF}]
    return [expr {$value ^ ($value >> 31)}]
}

proc source_words {key} {
    global eco_words
    set state 0xcbf29ce484222325
    binary scan [encoding convertto utf-8 $key] cu* bytes
    foreach byte $bytes {
        set state [expr {(($state ^ $byte) * 0x100000001b3) & 0xFFFFFFFFFFFFFFFF}]
    }
    set words {}
    for {set word 0} {$word < $eco_words} {incr word} {
        lappend words [next_random state]
    }

    # Words joined pairwise, so that each wide shift is done once per level
    for {set width 64} {[llength $words] > 1} {set width [expr {2 * $width}]} {
        set joined {}
        foreach {low high} $words {
            lappend joined [expr {$low | ($high << $width)}]
        }
        set words $joined
    }
    set signature [lindex $words 0]
    return $signature
}

# Liberty function of an output pin as a Tcl expression over the array of input words
proc pin_expression {master pin} {
    global eco_expressions
    if {[info exists eco_expressions($master/$pin)]} { return $eco_expressions($master/$pin) }
    set cell [sta::find_liberty_cell $master]
    set function ""
    if {$cell ne "NULL" && $cell ne ""} {
        set port [$cell find_liberty_port $pin]
        if {$port ne "NULL" && $port ne ""} { set function [$port function] }
    }
    set expression ""
    if {$function ne ""} {
        foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[01]|[!*&+|^()]|\S} $function] {
            switch -regexp -- $token {
                {^[A-Za-z_]} { append expression "\$in($token)" }
                {^1$} { append expression "\$::eco_mask" }
                {^0$} { append expression "0" }
                {^!$} { append expression "~" }
                {^[*&]$} { append expression "&" }
                {^[+|]$} { append expression "|" }
                {^[\^()]$} { append expression $token }
                default { error "$master/$pin: function '$function' not understood at '$token'" }
            }
        }
    }
    set eco_expressions($master/$pin) $expression
    return $expression
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Source of a net, or "" where a gate drives it
proc source_key {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return "port:[$bterm getName]" }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} { return "open:[$net getName]" }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set pin [[$driver getMTerm] getName]
    if {[$master isBlock]} { return "macro:[plain_name [$inst getName]]:$pin" }
    if {[$master isSequential]} { return "register:[register_name [$inst getName]]:$pin" }
    if {[pin_expression [$master getName] $pin] eq ""} { return "cell:[plain_name [$inst getName]]:$pin" }
    return ""
}

# Signature of a net, kept in eco_signature by net name, with its sources in eco_support; every gate passed is
# noted in eco_gates. Random patterns cannot tell a wide compare from a constant, so two nets are taken as the same
# only where their sources are the same too.
proc net_signature {net} {
    global eco_signature eco_source eco_gates eco_support
    set name [$net getName]
    if {[info exists eco_signature($name)]} { return $eco_signature($name) }
    set key [source_key $net]
    set eco_source($name) $key
    if {$key ne ""} {
        set eco_signature($name) [source_words $key]
        set eco_support($name) [list $key]
        return $eco_signature($name)
    }
    set driver [net_driver $net]
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set expression [pin_expression $master [[$driver getMTerm] getName]]
    set eco_gates([$inst getName]) $inst
    set support {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set input [$iterm getNet]
        set in([[$iterm getMTerm] getName]) [expr {$input eq "NULL" ? 0 : [net_signature $input]}]
        if {$input ne "NULL"} { lappend support {*}$eco_support([$input getName]) }
    }
    set result [expr "($expression) & \$::eco_mask"]
    set eco_support($name) [lsort -unique $support]
    set eco_signature($name) $result
    return $result
}

# Cone endpoints: the D pins of the registers that match a pattern, and every SRAM input
proc cone_endpoints {block pattern} {
    set endpoints {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                lappend endpoints "macro:[plain_name [$inst getName]]:[[$iterm getMTerm] getName]" $iterm
            }
        } elseif {[$master isSequential] && [string match $pattern [register_name [$inst getName]]]} {
            set d [$inst findITerm D]
            if {$d ne "NULL" && [$d getNet] ne "NULL"} { lappend endpoints "register:[register_name [$inst getName]]:D" $d }
        }
    }
    return $endpoints
}
