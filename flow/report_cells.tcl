# Cell count of the routed block by class, and the endpoints of the hold buffers

read_db $::env(VIEW_ODB)
set block [ord::get_db_block]

# Class of one instance, from its name and master
proc cell_class {inst} {
    set name [$inst getName]
    set master [$inst getMaster]
    set cell [$master getName]
    if {[$master isBlock]} { return macro }
    if {[string match FILLER* $cell] || [string match DECAP* $cell]} { return fill }
    if {[string match TAPCELL* $cell]} { return tap }
    if {[string match TIE* $cell]} { return tie }
    if {[string match hold* $name]} { return hold_buffer }
    if {[string match scan_port_buffer* $name]} { return scan_port_buffer }
    if {[regexp {^(input|output)[0-9]+$} $name]} { return port_buffer }
    if {[regexp {^(rebuffer|split|clone|remap|wire|max_length|max_cap|fanout|gate_clone)[0-9]*} $name]} {
        return setup_repair
    }
    if {[string match clkbuf* $name] || [string match clkload* $name] || [string match sram_clock* $name]} {
        return clock_buffer
    }
    if {[string match ICG* $cell]} { return clock_gate }
    if {[$master isSequential]} { return register }
    return logic
}

# Sinks at the end of a chain of hold buffers
proc chain_sinks {inst} {
    set sinks {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} { continue }
        set net [$iterm getNet]
        if {$net eq "NULL"} { continue }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} { continue }
            set load_inst [$load getInst]
            if {[string match hold* [$load_inst getName]]} {
                lappend sinks {*}[chain_sinks $load_inst]
            } else {
                lappend sinks [list $load_inst [[$load getMTerm] getName]]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend sinks [list port [$bterm getName]] }
        }
    }
    return $sinks
}

# Kind of a hold chain's endpoint
proc sink_kind {sink} {
    lassign $sink inst pin
    if {$inst eq "port"} { return "output port" }
    set master [$inst getMaster]
    if {[$master isBlock]} { return "[$master getName] $pin" }
    if {[$master isSequential]} {
        if {$pin eq "SI"} { return "register scan input" }
        return "register $pin"
    }
    return "[cell_class $inst] $pin"
}

# Driver of the net into the first buffer of a hold chain, through other hold buffers
proc chain_source {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set net [$iterm getNet]
        if {$net eq "NULL"} { continue }
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} { continue }
            set driver_inst [$driver getInst]
            if {[string match hold* [$driver_inst getName]]} { return [chain_source $driver_inst] }
            return $driver_inst
        }
        if {[llength [$net getBTerms]] > 0} { return port }
    }
    return none
}

# Clock net of a register
proc clock_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK"} { return [[$iterm getNet] getName] }
    }
    return none
}

# Unit from a hierarchical instance name
proc unit_of {name} {
    if {[regexp {^u_core\.(u_[a-z_]+)} $name -> unit]} { return $unit }
    if {[regexp {^(u_[a-z_]+|g_queue)} $name -> unit]} { return $unit }
    return other
}

# Count by class
set classes {macro tap tie port_buffer scan_port_buffer setup_repair hold_buffer clock_buffer clock_gate register logic fill}
foreach class $classes { set count($class) 0 }
set hold_buffers {}
foreach inst [$block getInsts] {
    set class [cell_class $inst]
    incr count($class)
    if {$class eq "hold_buffer"} { lappend hold_buffers $inst }
}

set out [open $::env(VIEW_REPORT) w]
set placed 0
puts $out [format "%-18s %8s" class cells]
foreach class $classes {
    puts $out [format "%-18s %8d" $class $count($class)]
    if {$class ni {macro tap fill}} { incr placed $count($class) }
}
puts $out [format "%-18s %8d" "placed cells" $placed]
puts $out "(placed cells count every class but macros, taps, fill and decap)"

# Hold buffers by endpoint and by the unit of the register or pin that they feed
foreach inst $hold_buffers {
    set sinks [chain_sinks $inst]
    if {[llength $sinks] == 0} {
        set key "no load"
    } else {
        set kinds {}
        foreach sink $sinks { lappend kinds [sink_kind $sink] }
        set key [join [lsort -unique $kinds] ", "]
    }
    if {[info exists by_sink($key)]} { incr by_sink($key) } else { set by_sink($key) 1 }
    set units {}
    foreach sink $sinks {
        lassign $sink sink_inst pin
        if {$sink_inst eq "port"} { lappend units port } else { lappend units [unit_of [$sink_inst getName]] }
    }
    set key [join [lsort -unique $units] ", "]
    if {[info exists by_unit($key)]} { incr by_unit($key) } else { set by_unit($key) 1 }
}
puts $out ""
puts $out "hold buffers by endpoint"
foreach key [lsort [array names by_sink]] { lappend rows [list $by_sink($key) $key] }
foreach row [lsort -integer -decreasing -index 0 $rows] { puts $out [format "%8d  %s" {*}$row] }
puts $out ""
puts $out "hold buffers by unit of the endpoint"
set rows {}
foreach key [lsort [array names by_unit]] { lappend rows [list $by_unit($key) $key] }
foreach row [lsort -integer -decreasing -index 0 $rows] { puts $out [format "%8d  %s" {*}$row] }

# Scan hops that carry hold buffers: same clock leaf or not, and buffers per hop
array set hop_buffers {}
foreach inst $hold_buffers {
    set sinks [chain_sinks $inst]
    if {[llength $sinks] != 1} { continue }
    lassign [lindex $sinks 0] sink_inst pin
    if {$sink_inst eq "port" || $pin ne "SI"} { continue }
    set key [$sink_inst getName]
    if {[info exists hop_buffers($key)]} { incr hop_buffers($key) } else { set hop_buffers($key) 1 }
    set hop_source($key) [chain_source $inst]
}
set same_leaf 0
set other_leaf 0
set from_port 0
set distance_total 0.0
set um [[ord::get_db_tech] getDbUnitsPerMicron]
foreach key [array names hop_buffers] {
    set source $hop_source($key)
    set sink [$block findInst $key]
    if {$source eq "port" || $source eq "none"} { incr from_port; continue }
    if {[clock_net $source] eq [clock_net $sink]} { incr same_leaf } else { incr other_leaf }
    lassign [$source getLocation] x0 y0
    lassign [$sink getLocation] x1 y1
    set distance_total [expr {$distance_total + (abs($x1 - $x0) + abs($y1 - $y0)) / double($um)}]
}
set hops [array size hop_buffers]
set registers 0
foreach inst [$block getInsts] {
    if {[cell_class $inst] eq "register"} { incr registers }
}
puts $out ""
puts $out [format "scan hops with hold buffers: %d of %d registers" $hops $registers]
puts $out [format "  from a register on the same clock leaf net: %d, on another leaf: %d, from a port or unknown: %d" \
    $same_leaf $other_leaf $from_port]
if {$hops > 0} {
    set buffers 0
    foreach key [array names hop_buffers] { incr buffers $hop_buffers($key) }
    puts $out [format "  buffers per hop: %.2f, mean register-to-register distance %.1f um" \
        [expr {double($buffers) / $hops}] [expr {$distance_total / max(1, $same_leaf + $other_leaf)}]]
}

# Setup repair cells by the unit of the registers and pins that they lead to
proc endpoint_units {inst limit} {
    set units {}
    set queue [list $inst]
    set seen [dict create $inst 1]
    while {[llength $queue] > 0 && [dict size $seen] < $limit} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
            set net [$iterm getNet]
            if {[llength [$net getBTerms]] > 0} { dict set units port 1 }
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} { continue }
                set load_inst [$load getInst]
                if {[dict exists $seen $load_inst]} { continue }
                dict set seen $load_inst 1
                set master [$load_inst getMaster]
                if {[$master isBlock] || [$master isSequential]} {
                    dict set units [unit_of [$load_inst getName]] 1
                } else {
                    lappend queue $load_inst
                }
            }
        }
    }
    return [lsort [dict keys $units]]
}
array set repair_unit {}
foreach inst [$block getInsts] {
    if {[cell_class $inst] ne "setup_repair"} { continue }
    set key [join [endpoint_units $inst 400] ", "]
    if {$key eq ""} { set key "none found within 400 cells" }
    if {[info exists repair_unit($key)]} { incr repair_unit($key) } else { set repair_unit($key) 1 }
}
puts $out ""
puts $out "setup repair cells by the units of the registers, SRAMs and ports that they lead to"
set rows {}
foreach key [array names repair_unit] { lappend rows [list $repair_unit($key) $key] }
foreach row [lrange [lsort -integer -decreasing -index 0 $rows] 0 14] { puts $out [format "%8d  %s" {*}$row] }

# Every scan hop, by clock leaf
set hops_same 0
set hops_other 0
foreach inst [$block getInsts] {
    if {[cell_class $inst] ne "register"} { continue }
    set si [$inst findITerm SI]
    if {$si eq "NULL" || [$si getNet] eq "NULL"} { continue }
    set driver "none"
    foreach iterm [[$si getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "none"} { continue }
    if {[string match hold* [$driver getName]]} { set driver [chain_source $driver] }
    if {$driver eq "port" || $driver eq "none" || [cell_class $driver] ne "register"} { continue }
    if {[clock_net $driver] eq [clock_net $inst]} { incr hops_same } else { incr hops_other }
}
puts $out [format "all register-to-register scan hops: %d on one clock leaf net, %d between leaf nets" $hops_same $hops_other]
close $out
