# Scan flops in place of plain ones
# Every DFFHQN becomes the SDFH of the same drive and threshold, keeping its name and nets. The scan enable reaches
# every SE pin now; SI stays open until the chains are stitched after global placement. Flops with an asynchronous
# reset (the reset synchronizers) have no scan twin and stay out of the chains.

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x[0-9])_ASAP7_75t_(R|L|SL)$} $master -> drive threshold]} {
        if {[regexp {^DFF} $master] && ![regexp {^DFFASRHQN} $master]} { error "[$inst getName]: $master has no scan twin" }
        continue
    }
    set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$threshold]
    if {$scan_master eq "NULL"} { error "no SDFH${drive}_ASAP7_75t_$threshold for [$inst getName]" }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SE] connect $scan_enable
    if {$status ne "NONE"} {
        $flop setOrient $orient
        $flop setLocation {*}$location
        $flop setPlacementStatus $status
    }
    incr swapped
}
puts "Scan flops swapped in: $swapped"
global_connect
