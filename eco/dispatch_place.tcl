# Dispatch ECO, placement: new cells beside their loads, new flops on the clock tree and the scan chains
# Every cell of the release is locked while the new ones are legalized, so that only new cells move. The new cells
# and the touched nets are listed beside the database for the later steps.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT_ODB)

set block [ord::get_db_block]
set chain_limit $::env(ECO_CHAIN_LIMIT)

set new_cells {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} { lappend new_cells $inst }
}
set new_flops {}
foreach inst $new_cells {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend new_flops $inst }
}

# First places
# Each new cell goes to the mean of the placed cells that share its nets, wide nets aside; cells that only meet
# other new cells follow once those have a place.
proc centre {inst} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND} || [llength [$net getITerms]] > 24} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
            set bbox [$neighbour getBBox]
            incr x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
            incr y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
            incr count
        }
    }
    if {$count == 0} { return {} }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}
set waiting $new_cells
set um [$block getDbUnitsPerMicron]
for {set round 0} {$round < 10 && [llength $waiting]} {incr round} {
    set later {}
    set places {}
    foreach inst $waiting {
        set place [centre $inst]
        if {$place eq ""} { lappend later $inst } else { lappend places $inst $place }
    }
    foreach {inst place} $places {
        $inst setLocation {*}$place
        $inst setPlacementStatus PLACED
    }
    set waiting $later
}
if {[llength $waiting]} { error "no place found for [lmap inst $waiting { $inst getName }]" }

# Spreading
# First places can pile new cells into a few square microns, as in release 1.3's ECO. The die is cut into ECO_BIN
# um squares, each holding ECO_DENSITY of its free area: the area of the release's cells, fill aside, is taken
# first, and squares under SRAMs or blockages hold nothing. Each new cell, largest first, then goes to the nearest
# square from its first place that still has room for it.
set bin [expr {round($::env(ECO_BIN) * $um)}]
set die [$block getDieArea]
set columns [expr {([$die xMax] + $bin - 1) / $bin}]
set rows [expr {([$die yMax] + $bin - 1) / $bin}]
set room {}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        dict set room $column,$row [expr {$::env(ECO_DENSITY) * $bin * $bin}]
    }
}
proc cover {x1 y1 x2 y2 full} {
    global room bin columns rows
    for {set column [expr {max(0, $x1 / $bin)}]} {$column <= min($columns - 1, ($x2 - 1) / $bin)} {incr column} {
        for {set row [expr {max(0, $y1 / $bin)}]} {$row <= min($rows - 1, ($y2 - 1) / $bin)} {incr row} {
            if {$full} {
                dict set room $column,$row 0
            } else {
                dict set room $column,$row [expr {[dict get $room $column,$row] - ($x2 - $x1) * ($y2 - $y1)}]
            }
        }
    }
}
set fill {}
foreach master $::env(FILL_CELLS) { dict set fill $master 1 }
set spread {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $fill [$master getName]] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[$master isBlock]} {
        cover [$box xMin] [$box yMin] [$box xMax] [$box yMax] 1
    } elseif {[lsearch -exact $new_cells $inst] < 0} {
        cover [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0
    } else {
        lappend spread [list [expr {[$master getWidth] * [$master getHeight]}] $inst]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    cover [$box xMin] [$box yMin] [$box xMax] [$box yMax] 1
}
set spread [lsort -integer -decreasing -index 0 [lsort -index 1 $spread]]
set shifts {}
foreach entry $spread {
    lassign $entry area inst
    lassign [$inst getLocation] x y
    set home_column [expr {min($columns - 1, $x / $bin)}]
    set home_row [expr {min($rows - 1, $y / $bin)}]
    set found ""
    for {set ring 0} {$ring < max($columns, $rows) && $found eq ""} {incr ring} {
        set best ""
        for {set column [expr {$home_column - $ring}]} {$column <= $home_column + $ring} {incr column} {
            for {set row [expr {$home_row - $ring}]} {$row <= $home_row + $ring} {incr row} {
                if {max(abs($column - $home_column), abs($row - $home_row)) != $ring} continue
                if {$column < 0 || $row < 0 || $column >= $columns || $row >= $rows} continue
                if {[dict get $room $column,$row] < $area} continue
                set centre_x [expr {$column * $bin + $bin / 2}]
                set centre_y [expr {$row * $bin + $bin / 2}]
                set distance [expr {abs($centre_x - $x) + abs($centre_y - $y)}]
                if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $column $row] }
            }
        }
        set found $best
    }
    if {$found eq ""} { error "no room left on the die for [$inst getName]" }
    lassign $found distance column row
    dict set room $column,$row [expr {[dict get $room $column,$row] - $area}]
    if {$column != $home_column || $row != $home_row} {
        $inst setLocation [expr {$column * $bin + $bin / 2}] [expr {$row * $bin + $bin / 2}]
        lappend shifts [expr {($distance) / double($um)}]
    }
}
set shifts [lsort -real $shifts]
puts [format "spreading: %d new cells into squares of %s um at %s of their area, %d moved, mean %.1f um, most %.1f um" \
    [llength $spread] $::env(ECO_BIN) $::env(ECO_DENSITY) [llength $shifts] \
    [expr {[llength $shifts] ? [tcl::mathop::+ {*}$shifts] / [llength $shifts] : 0}] [expr {[llength $shifts] ? [lindex $shifts end] : 0}]]

proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Clock source port of a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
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
        set cell [$driver getInst]
        set input [$cell findITerm CLK]
        if {$input eq "NULL"} { set input [$cell findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

# Source port of a clock net through buffers alone, or "" behind a clock gate
proc ungated_port {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver NULL
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver $pin }
        }
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return "" }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

# Leaf buffers of core_clk's tree: the buffers that drive scan flops' clock pins, reached from the port through
# buffers alone. Leaves behind a clock gate clock only while its enable holds, so they are passed by.
set leaves {}
set gated {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $new_flops $inst] >= 0} continue
    set net [[$inst findITerm CLK] getNet]
    if {[dict exists $leaves $net] || [dict exists $gated $net]} continue
    if {[ungated_port $net] ne "core_clk"} {
        dict set gated $net 1
        continue
    }
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} { dict set leaves $net [$pin getInst] }
    }
}
puts "core_clk leaves: [dict size $leaves] ungated, [dict size $gated] other clock nets at scan flops"

# A new flop behind a clock gate (ECO_CLOCK_ANCHORS: pairs of a new flop's pattern and a register of the release
# behind the same gate) takes that register's clock net.
set anchored {}
foreach {pattern anchor} $::env(ECO_CLOCK_ANCHORS) {
    set anchor_inst ""
    foreach inst [$block getInsts] {
        if {[string match $anchor [string map {\\ {}} [$inst getName]]]} { set anchor_inst $inst; break }
    }
    if {$anchor_inst eq ""} { error "no register of the release matches $anchor" }
    set clock [[$anchor_inst findITerm CLK] getNet]
    set count 0
    foreach flop $new_flops {
        if {![string match $pattern [string map {\\ {}} [$flop getName]]]} continue
        [$flop findITerm CLK] connect $clock
        dict set anchored $flop 1
        incr count
        puts "[$flop getName]: clock [$clock getName], as [$anchor_inst getName]"
    }
    if {$count == 0} { error "no new flop matches $pattern" }
}
foreach flop $new_flops {
    if {[dict exists $anchored $flop]} continue
    set best ""
    dict for {net buffer} $leaves {
        if {$best eq "" || [distance $flop $buffer] < [distance $flop [dict get $leaves $best]]} { set best $net }
    }
    [$flop findITerm CLK] connect $best
    puts "[$flop getName]: clock from [[dict get $leaves $best] getName], [format %.1f [expr {[distance $flop [dict get $leaves $best]] / 1000.0}]] um"
}

# Scan chains as stitched: each flop's scan input traced back through buffers and inverters to a flop or a scan
# input port
proc scan_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver NULL
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver $pin }
        }
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} { return $inst }
        set input [$inst findITerm A]
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}
set successor {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [[$inst findITerm SI] getNet] eq "NULL"} continue
    set source [scan_source [$inst findITerm SI]]
    if {$source eq ""} { error "[$inst getName]: no flop or scan input behind SI" }
    if {[dict exists $successor $source]} { error "$source feeds two scan inputs" }
    dict set successor $source $inst
}
set chains {}
dict for {source first} $successor {
    if {![regexp {^scan_in\[([0-9]+)\]$} $source -> index]} continue
    set chain [list $first]
    while {[dict exists $successor [lindex $chain end]]} { lappend chain [dict get $successor [lindex $chain end]] }
    if {[clock_port [$first findITerm CLK]] eq "core_clk"} { dict set chains $index $chain }
}
puts "core_clk scan chains: [dict size $chains], [join [lsort -integer [lmap chain [dict values $chains] { llength $chain }]] { }] flops"

# Each new flop that has no scan input yet between two neighbouring flops of a core_clk chain, the nearest hop that
# keeps the chain within the limit, on a chain that has taken the fewest new flops so far
set used {}
dict for {index chain} $chains { dict set used $index 0 }
foreach flop $new_flops {
    if {[[$flop findITerm SI] getNet] ne "NULL"} continue
    set fewest [tcl::mathfunc::min {*}[dict values $used]]
    set best {}
    dict for {index chain} $chains {
        if {[dict get $used $index] > $fewest || [llength $chain] + 1 > $chain_limit} continue
        for {set position 1} {$position < [llength $chain]} {incr position} {
            set cost [expr {[distance $flop [lindex $chain $position-1]] + [distance $flop [lindex $chain $position]]}]
            if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $index $position] }
        }
    }
    if {$best eq ""} { error "no core_clk chain left for [$flop getName]" }
    lassign $best cost index position
    set chain [dict get $chains $index]
    set following [[lindex $chain $position] findITerm SI]
    set scan_in [$following getNet]
    [$flop findITerm SI] connect $scan_in
    [$flop findITerm SE] connect [[[lindex $chain $position] findITerm SE] getNet]
    $following disconnect
    $following connect [[$flop findITerm QN] getNet]
    dict set chains $index [linsert $chain $position $flop]
    dict incr used $index
    puts "[$flop getName]: scan chain $index, now [expr {[llength $chain] + 1}] flops"
}

# Legal places for the new cells alone
set targets {}
foreach inst $new_cells { dict set targets $inst [$inst getLocation] }
remove_fillers
set statuses {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] >= 0} continue
    set status [$inst getPlacementStatus]
    if {$status eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend statuses $inst
    }
}
detailed_placement
foreach inst $statuses { $inst setPlacementStatus PLACED }
check_placement

foreach inst $new_cells { if {[$inst getPlacementStatus] ne "PLACED"} { error "[$inst getName] is not placed" } }

# How far legalization took the new cells from their first places
set um [[ord::get_db_block] getDbUnitsPerMicron]
set moves [lsort -real [lmap inst $new_cells {
    lassign [dict get $targets $inst] x y
    lassign [$inst getLocation] lx ly
    expr {(abs($lx - $x) + abs($ly - $y)) / double($um)}
}]]
set total 0.0
foreach move $moves { set total [expr {$total + $move}] }
puts [format "legalization moved new cells: mean %.2f um, median %.2f um, 95th percentile %.2f um, most %.2f um" \
    [expr {$total / [llength $moves]}] [lindex $moves [expr {[llength $moves] / 2}]] \
    [lindex $moves [expr {int(0.95 * [llength $moves])}]] [lindex $moves end]]
puts "placed: [llength $new_cells] new cells, [llength $new_flops] new flops"

# Lists for repair and routing: the new cells, and the netlist step's nets with those that the new flops joined
set list [open [file rootname $::env(ECO_OUTPUT_ODB)].cells w]
puts $list [join [lsort [lmap inst $new_cells { $inst getName }]] \n]
close $list
set touched [split [string trim [read [set file [open [file rootname $::env(ECO_INPUT_ODB)].nets]]]] \n]
close $file
foreach flop $new_flops {
    foreach pin {CLK SE SI QN} { lappend touched [[[$flop findITerm $pin] getNet] getName] }
}
set list [open [file rootname $::env(ECO_OUTPUT_ODB)].nets w]
puts $list [join [lsort -unique $touched] \n]
close $list
write_db $::env(ECO_OUTPUT_ODB)
