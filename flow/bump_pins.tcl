# Supply pins where the bumps land: the part of each M9 strap of the bump's net that lies under its pad

source [file join [file dirname [info script]] bumps.tcl]

set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set top [[[ord::get_db] getTech] findLayer M9]
set half [expr {round($::bump_pad / 2 * $um)}]

foreach {net_name} {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
    set straps {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box getTechLayer] eq $top && ![$box isVia]} { lappend straps $box }
        }
    }
    set landed 0
    foreach bump [bump_list [expr {[$die dx] / $um}] [expr {[$die dy] / $um}]] {
        lassign $bump bump_net x y
        if {$bump_net ne $net_name} continue
        set x [expr {round($x * $um)}]
        set y [expr {round($y * $um)}]
        foreach box $straps {
            set x1 [expr {max([$box xMin], $x - $half)}]
            set x2 [expr {min([$box xMax], $x + $half)}]
            set y1 [expr {max([$box yMin], $y - $half, [$die yMin])}]
            set y2 [expr {min([$box yMax], $y + $half, [$die yMax])}]
            if {$x1 >= $x2 || $y1 >= $y2} continue
            set pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $pin $top $x1 $y1 $x2 $y2
            $pin setPlacementStatus FIRM
            incr landed
        }
    }
    if {!$landed} { error "no M9 strap of $net_name lies under its bumps" }
    puts "Bump pins of $net_name: $landed"
}
