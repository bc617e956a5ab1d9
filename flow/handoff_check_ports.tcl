# Port constraints and port figures, shared by the flat and the timing model read-backs

# The model's constraints without the port delays, each port's clock, the clocks' source ports, the ports held by
# case analysis and those without a hold check. Maximum delays bound to ports go too: they ignore clock latency,
# which a model keeps inside its arcs, so these ports are timed against each clock instead.
proc port_constraints {path} {
    set file [open $path]
    set text [string map [list "\\\n" " "] [read $file]]
    close $file
    set commands {}
    set port_clock {}
    set clock_ports {}
    set case_ports {}
    set hold_free {}
    foreach line [split $text "\n"] {
        if {[string trim $line] eq "" || [string match "#*" $line]} continue
        if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].*\[get_ports \{([^\}]+)\}\]$} $line \
                -> kind clock port]} {
            if {[dict exists $port_clock $port] && [dict get $port_clock $port] ne $clock} {
                error "$port has delays from two clocks in $path"
            }
            dict set port_clock $port $clock
            continue
        }
        set ports [lmap {match port} [regexp -all -inline {get_ports \{([^\}]+)\}} $line] { set port }]
        if {[string match "set_max_delay *" $line] && [llength $ports]} continue
        if {[regexp {^create_clock -name (\S+) } $line -> clock]} { dict set clock_ports $clock [lindex $ports 0] }
        if {[string match "set_case_analysis *" $line]} { lappend case_ports {*}$ports }
        if {[string match "set_false_path -hold *" $line]} { lappend hold_free {*}$ports }
        lappend commands $line
    }
    if {![dict size $clock_ports]} { error "no clock in $path" }
    if {![dict size $port_clock]} { error "no port delay in $path" }
    return [dict create commands $commands port_clock $port_clock clock_ports $clock_ports case_ports $case_ports \
        hold_free $hold_free]
}

# Slack of the worst path from an input or to an output, in ps, or none
proc path_slack {port side args} {
    if {[get_property $port direction] eq "input"} {
        set paths [find_timing_paths -from $port {*}$args -path_delay $side -sort_by_slack]
    } else {
        set paths [find_timing_paths -to $port {*}$args -path_delay $side -sort_by_slack]
    }
    if {![llength $paths]} { return none }
    return [format %.2f [sta::time_sta_ui [[lindex $paths 0] slack]]]
}

# Late and early slack of every signal port with all port delays at 0 from the clock's edge, as a dictionary of
# port, clock and {max min}. Ports with a delay in the constraints take the worst slack at the port. The slack of a
# port without a path can read 0, so a path decides there. The other ports are timed against each clock in turn, on
# paths that start or end at that clock alone.
proc port_figures {constraints} {
    set skip [concat [dict values [dict get $constraints clock_ports]] [dict get $constraints case_ports]]
    set port_clock [dict get $constraints port_clock]
    set figures {}
    set free {}
    set delayed {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in $skip} continue
        if {![dict exists $port_clock $name]} {
            lappend free $port
            continue
        }
        set clock [dict get $port_clock $name]
        if {[get_property $port direction] eq "input"} {
            set_input_delay 0 -clock $clock $port
        } else {
            set_output_delay 0 -clock $clock $port
        }
        lappend delayed $port
    }

    foreach port $delayed {
        set name [get_full_name $port]
        set slacks {}
        foreach side {max min} {
            set slack [get_property $port slack_$side]
            if {[string match -nocase "*inf*" $slack]} {
                lappend slacks none
            } elseif {$slack == 0} {
                lappend slacks [path_slack $port $side]
            } else {
                lappend slacks [format %.2f $slack]
            }
        }
        if {$slacks ne {none none}} { dict set figures $name [dict get $port_clock $name] $slacks }
    }

    foreach clock [dict keys [dict get $constraints clock_ports]] {
        foreach port $free {
            if {[get_property $port direction] eq "input"} {
                set_input_delay 0 -clock $clock $port
            } else {
                set_output_delay 0 -clock $clock $port
            }
        }
        foreach port $free {
            if {[get_property $port direction] eq "input"} {
                set only [list -to [get_clocks $clock]]
            } else {
                set only [list -from [get_clocks $clock]]
            }
            set slacks [list [path_slack $port max {*}$only] [path_slack $port min {*}$only]]
            if {$slacks ne {none none}} { dict set figures [get_full_name $port] $clock $slacks }
        }
        foreach port $free {
            if {[get_property $port direction] eq "input"} {
                unset_input_delay -clock $clock $port
            } else {
                unset_output_delay -clock $clock $port
            }
        }
    }
    return $figures
}

# Port names with the bits of each bus joined into ranges, such as scan_in[0:31]
proc port_ranges {names} {
    set bits {}
    set single {}
    foreach name $names {
        if {[regexp {^(.+)\[(\d+)\]$} $name -> base index]} {
            dict lappend bits $base $index
        } else {
            lappend single $name
        }
    }
    set ranges $single
    dict for {base indices} $bits {
        set indices [lsort -integer -unique $indices]
        set first [lindex $indices 0]
        set last $first
        foreach index [concat [lrange $indices 1 end] {{}}] {
            if {$index ne "" && $index == $last + 1} {
                set last $index
                continue
            }
            lappend ranges [expr {$first == $last ? "$base\[$first\]" : "$base\[$first:$last\]"}]
            set first $index
            set last $index
        }
    }
    return [lsort -dictionary $ranges]
}

# Group of a port in the reports
proc port_group {name} {
    foreach prefix {eng_ axi_ apb_} {
        if {[string match "$prefix*" $name]} { return $prefix }
    }
    return others
}
