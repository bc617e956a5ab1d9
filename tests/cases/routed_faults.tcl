# Faulty routed blocks for the routed checks, one for each value of FAULT: with skew, a register leaf of core_clk
# behind eight more buffers, which puts its registers far behind the others; with cells, every RVT and LVT cell
# turned into its SLVT twin. The checks must reject both.

read_db $::env(VIEW_ODB)
set db [ord::get_db]
set block [ord::get_db_block]

proc slow_leaf {db block} {
    # the register leaf with the most sinks
    set leaf NULL
    set most 0
    foreach net [$block getNets] {
        if {![string match clknet_leaf_*_core_clk [$net getName]]} continue
        set sinks [llength [$net getITerms]]
        if {$sinks > $most} {
            set leaf $net
            set most $sinks
        }
    }
    if {$leaf eq "NULL"} { error "no register leaf of core_clk" }

    # its sinks move behind a chain of small buffers placed at its driver
    set driver NULL
    set sinks {}
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { lappend sinks $iterm }
    }
    set buffer [$db findMaster BUFx2_ASAP7_75t_R]
    set net $leaf
    for {set stage 0} {$stage < 8} {incr stage} {
        set inst [odb::dbInst_create $block $buffer faulty_delay_$stage]
        $inst setLocation {*}[$driver getLocation]
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $net
        set net [odb::dbNet_create $block faulty_delay_net_$stage]
        [$inst findITerm Y] connect $net
    }
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $net
    }
    puts "[$leaf getName]: $most pins behind eight buffers"
}

proc slvt_everywhere {db block} {
    set swapped 0
    foreach inst [$block getInsts] {
        if {![regsub {_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] {_ASAP7_75t_SL} twin]} continue
        set master [$db findMaster $twin]
        if {$master ne "NULL"} {
            $inst swapMaster $master
            incr swapped
        }
    }
    puts "cells made SLVT: $swapped"
}

switch $::env(FAULT) {
    skew { slow_leaf $db $block }
    cells { slvt_everywhere $db $block }
    default { error "unknown fault $::env(FAULT)" }
}
write_db $::env(FAULTY_ODB)
