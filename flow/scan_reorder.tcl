# Scan chains reordered by clock leaf, once the tree is built
# A scan hop between two leaves of the tree sees their skew, and about half of those hops took hold buffers, while
# a hop within one leaf never did. Each chain keeps its flops, its first flop and its last flop, and takes the flops
# of each leaf together, in the order in which the chain first reaches that leaf.

# Flop or scan input port behind a scan input pin, through buffers
proc scan_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port $bterm $net] }
        }
        set driver NULL
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver $pin }
        }
        if {$driver eq "NULL"} { return {} }
        set inst [$driver getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} { return [list flop $inst $net] }
        set input [$inst findITerm A]
        if {$input eq "NULL"} { return {} }
        set net [$input getNet]
    }
    return {}
}

# Buffers left without a load after the reorder
proc remove_unloaded {net} {
    while {$net ne "NULL"} {
        set loads 0
        set driver NULL
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver $pin } else { incr loads }
        }
        if {$loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq "NULL"} { return }
        set inst [$driver getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} { return }
        set input [$inst findITerm A]
        set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $upstream
    }
}

proc reorder_scan_chains {} {
    set block [ord::get_db_block]

    # Each flop's predecessor in its chain
    set next [dict create]
    set starts {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set source [scan_source [$inst findITerm SI]]
        if {$source eq ""} { error "[$inst getName]: no flop or scan input behind SI" }
        lassign $source kind driver net
        if {$kind eq "port"} {
            lappend starts [list $driver $inst]
        } else {
            if {[dict exists $next $driver]} { error "[$driver getName] feeds two scan inputs" }
            dict set next $driver $inst
        }
    }

    set hops_before 0
    set hops_after 0
    foreach start [lsort -dictionary -index 0 [lmap item $starts { list [[lindex $item 0] getName] {*}$item }]] {
        lassign $start name port first

        # The chain as stitched
        set chain [list $first]
        set inst $first
        while {[dict exists $next $inst]} {
            set inst [dict get $next $inst]
            lappend chain $inst
        }
        set last [lindex $chain end]

        # Flops grouped by leaf, the last flop kept last
        set groups [dict create]
        set leaves {}
        foreach inst [lrange $chain 0 end-1] {
            set leaf [[[$inst findITerm CLK] getNet] getName]
            if {![dict exists $groups $leaf]} { lappend leaves $leaf }
            dict lappend groups $leaf $inst
        }
        set order {}
        foreach leaf $leaves { lappend order {*}[dict get $groups $leaf] }
        lappend order $last

        foreach chain_order [list $chain $order] counter {hops_before hops_after} {
            set previous ""
            foreach inst $chain_order {
                set leaf [[[$inst findITerm CLK] getNet] getName]
                if {$previous ne "" && $leaf ne $previous} { incr $counter }
                set previous $leaf
            }
        }

        # Stitch again: each flop after the first takes its predecessor's output directly
        for {set index 1} {$index < [llength $order]} {incr index} {
            set inst [lindex $order $index]
            set previous [lindex $order [expr {$index - 1}]]
            set si [$inst findITerm SI]
            set output [[$previous findITerm QN] getNet]
            set old [$si getNet]
            if {$old eq $output} continue
            $si disconnect
            $si connect $output
            remove_unloaded $old
        }
        puts [format "%s: %d flops on %d leaves" $name [llength $order] [llength $leaves]]
    }
    puts "scan hops between clock leaves: $hops_before before the reorder, $hops_after after"
}

reorder_scan_chains
