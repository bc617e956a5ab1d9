# Scan chains stitched by location
# The flops of each clock go into chains of their own, no longer than the limit; within a clock, chains differ by
# one flop at most.
# A chain covers a band of the die of equal flop count: east along the band's lower half, back west along its upper
# half, so that both ends lie by the scan ports on the west edge. Chains are numbered from south to north, those of
# core_clk first.

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set chain_limit $::env(SCAN_CHAIN_LIMIT)

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver NULL
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver $pin }
        }
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

# Scan flops by clock, with their places
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_source [$inst findITerm CLK]]
    if {$clock eq ""} { error "[$inst getName]: no clock port found behind CLK" }
    lassign [$inst getLocation] x y
    dict lappend flops $clock [list $inst $x $y]
}
set total 0
dict for {clock members} $flops { incr total [llength $members] }
if {!$total} { error "no scan flops to stitch" }

# Chains for each clock
# Each clock starts with one chain, and each further chain goes to the clock whose chains are longest, which keeps
# the longest chain as short as it can be.
proc longest {flops plan clock} {
    expr {int(ceil([llength [dict get $flops $clock]] / double([dict get $plan $clock])))}
}
set plan {}
foreach clock [lsort [dict keys $flops]] { dict set plan $clock 1 }
if {[dict size $plan] > $chain_count} { error "[dict size $plan] clocks need more than $chain_count chains" }
for {set chain [dict size $plan]} {$chain < $chain_count} {incr chain} {
    set worst [lindex [dict keys $plan] 0]
    foreach clock [dict keys $plan] {
        if {[longest $flops $plan $clock] > [longest $flops $plan $worst]} { set worst $clock }
    }
    dict incr plan $worst
}
foreach clock [dict keys $plan] {
    if {[longest $flops $plan $clock] > $chain_limit} { error "$clock: chains of [longest $flops $plan $clock] flops pass the limit of $chain_limit" }
}
if {[dict exists $plan core_clk]} { set plan [dict merge [dict create core_clk [dict get $plan core_clk]] $plan] }

# A synchronizer's first stage must not end a chain, where the scan output would be a second reader. The flops have
# only an inverted output, so the source flop often reaches D through an inverter or a buffer.
proc first_stage {inst} {
    set net [[$inst findITerm D] getNet]
    for {set level 0} {$level < 4 && $net ne "NULL"} {incr level} {
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver $pin }
        }
        if {$driver eq ""} { return 0 }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match SDFH* $master]} {
            return [expr {[clock_source [$cell findITerm CLK]] ne [clock_source [$inst findITerm CLK]]}]
        }
        if {![regexp {^(INV|BUF)} $master]} { return 0 }
        set net [[$cell findITerm A] getNet]
    }
    return 0
}

proc net_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[[$iterm getInst] getName]_scan_out"]
        $iterm connect $net
    }
    return $net
}

# Stitching
set chain 0
dict for {clock count} $plan {
    set members [lsort -integer -index 2 [dict get $flops $clock]]
    set size [llength $members]
    for {set band 0} {$band < $count} {incr band} {
        set first [expr {$band * $size / $count}]
        set last [expr {($band + 1) * $size / $count - 1}]
        set group [lrange $members $first $last]
        set middle [expr {[llength $group] / 2}]
        set order [concat \
            [lsort -integer -index 1 [lrange $group 0 [expr {$middle - 1}]]] \
            [lsort -integer -decreasing -index 1 [lrange $group $middle end]]]
        set order [lmap member $order { lindex $member 0 }]
        for {set last [expr {[llength $order] - 1}]} {$last > 0 && [first_stage [lindex $order $last]]} {incr last -1} {}
        set order [concat [lreplace $order $last $last] [lindex $order $last]]

        # scan_in to the first flop
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in\[$chain\]"]
            $scan_in connect $net
        }
        set previous $net
        foreach inst $order {
            [$inst findITerm SI] connect $previous
            set previous [net_of [$inst findITerm QN]]
        }

        # Last flop to scan_out, in place of the constant that the RTL drives
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set old [$scan_out getNet]
        $scan_out disconnect
        if {$old ne "NULL"} {
            foreach pin [$old getITerms] {
                set tie [$pin getInst]
                if {[$pin isOutputSignal] && [string match TIE* [[$tie getMaster] getName]] && [llength [$old getITerms]] == 1} {
                    odb::dbInst_destroy $tie
                    odb::dbNet_destroy $old
                    break
                }
            }
        }
        $scan_out connect $previous
        puts [format "Scan chain %2d: %-8s %4d flops" $chain $clock [llength $order]]
        incr chain
    }
}
if {$chain != $chain_count} { error "stitched $chain chains of $chain_count" }
