# After the tree: SRAM clocks on the register tree, constraints read again, timing and hold repaired

set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]

# Nets of the clock tree that drive plain registers, reached from the clock's port through buffers alone
proc register_leaf_nets {block port} {
    set leaves {}
    set front [list [[$block findBTerm $port] getNet]]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match BUF* $master]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal]} { lappend next [$out getNet] }
                    }
                } elseif {[string match SDF* $master] || [string match DFF* $master]} {
                    dict set leaves $net 1
                }
            }
        }
        set front $next
    }
    dict keys $leaves
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "[$net getName] has no driver"
}

# SRAM clocks onto the register tree
# Each SRAM gets a buffer of the leaves' size beside its clock pins, fed from the net that feeds the nearest register
# leaf. It is then clocked with the registers around it, and its 25 fF pins and the wire to them load no leaf.
set sram_pins {}
set property [odb::dbStringProperty_find $block sram_clock_pins]
foreach entry [$property getValue] {
    lassign $entry inst_name pin_name clock_port
    dict lappend sram_pins [list $inst_name $clock_port] $pin_name
}
foreach port {core_clk pclk} {
    dict set leaf_nets $port [register_leaf_nets $block $port]
}
dict for {key pin_names} $sram_pins {
    lassign $key inst_name clock_port
    set inst [$block findInst $inst_name]
    set iterms [lmap pin $pin_names { $inst findITerm $pin }]
    lassign [[lindex $iterms 0] getAvgXY] found x y
    set best ""
    set best_distance 1e12
    foreach net [dict get $leaf_nets $clock_port] {
        lassign [[[driver_of $net] getInst] getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "no register leaf of $clock_port for $inst_name" }
    set leaf [[driver_of $best] getInst]
    set feed [[$leaf findITerm A] getNet]
    foreach iterm $iterms { $iterm connect $feed }

    # The buffer stands 2 um outside the macro's edge nearest to the pins.
    set box [$inst getBBox]
    set side_x [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? [$box xMin] - 2 * $um : [$box xMax] + 2 * $um}]
    set pins [lmap iterm $iterms { get_pins "[$inst getName]/[[$iterm getMTerm] getName]" }]
    insert_buffer -buffer_cell [[$leaf getMaster] getName] -load_pins $pins \
        -location [list [expr {$side_x / $um}] [expr {$y / $um}]] -buffer_name sram_clock -net_name sram_clock
    puts [format "%s: clock from %s, beside the leaf %s %.1f um away" $inst_name [$feed getName] [$leaf getName] \
        [expr {$best_distance / $um}]]
}

source [file join [file dirname [info script]] scan_reorder.tcl]

# Port budgets from the built tree
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
detailed_placement
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold

# Setup and hold at both corners
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_clock_skew -setup
report_worst_slack -max
report_worst_slack -min
