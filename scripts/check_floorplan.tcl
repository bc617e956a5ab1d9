# Floorplan and scan targets, held against a placed DEF and the flow's settings
# Reads CHECK_DEF, CHECK_CONFIG, CHECK_STAGE (placed or routed) and CHECK_RELEASE (a release whose RTL grew after RTL
# freeze, or empty) from the environment, with the LEF files that the flow names. Every fault is printed, and the session exits 1 if there is any, or if something can't be read.

set faults {}
proc fault {text} { lappend ::faults $text }

# Settings of the flow
# Each line is blank, a comment, or an assignment; anything else stops the check.
set settings {}
set config $::env(CHECK_CONFIG)
set file [open $config]
set number 0
while {[gets $file line] >= 0} {
    incr number
    if {[regexp {^\s*(#.*)?$} $line]} continue
    if {![regexp {^\s*(?:export\s+)?([A-Z][A-Z0-9_]*)\s*(?::=|\+=|\?=|=)\s*(.*?)\s*$} $line -> name value]} {
        error "$config:$number: unparsed line: $line"
    }
    dict set settings $name $value
}
close $file
foreach name {DIE_AREA CORE_AREA MIN_ROUTING_LAYER MAX_ROUTING_LAYER SCAN_CHAINS SCAN_CHAIN_LIMIT} {
    if {![dict exists $settings $name]} { error "$config: no $name" }
}

# Layout
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set um [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [expr {[$die dx] / $um}]
set height [expr {[$die dy] / $um}]
proc overlaps {a b} {
    expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}
proc covers {a b} {
    expr {[$a xMin] <= [$b xMin] && [$a yMin] <= [$b yMin] && [$a xMax] >= [$b xMax] && [$a yMax] >= [$b yMax]}
}

# Outline: 3:2, wider than tall, as the settings give it
if {abs($width / $height - 1.5) > 0.005} { fault [format "outline %.2f x %.2f um is not 3:2" $width $height] }
if {[lrange [dict get $settings DIE_AREA] 2 3] != [list [format %.2f $width] [format %.2f $height]]} {
    fault "die [format {%.2f x %.2f} $width $height] um differs from DIE_AREA [dict get $settings DIE_AREA]"
}

# Keep-out: 24 x 24 um at x = 2W/3, y = H/2
set half [expr {round(12 * $um)}]
set centre_x [expr {[$die xMin] + 2 * [$die dx] / 3}]
set centre_y [expr {[$die yMin] + [$die dy] / 2}]
set keepout [odb::Rect]
$keepout init [expr {$centre_x - $half}] [expr {$centre_y - $half}] [expr {$centre_x + $half}] [expr {$centre_y + $half}]
set placement_blocked 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [covers [$blockage getBBox] $keepout]} { set placement_blocked 1 }
}
if {!$placement_blocked} { fault "keep-out: no placement blockage covers it" }
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > 9} continue
    set blocked 0
    foreach obstruction [$block getObstructions] {
        if {[[$obstruction getBBox] getTechLayer] eq $layer && [covers [$obstruction getBBox] $keepout]} { set blocked 1 }
    }
    if {!$blocked} { fault "keep-out: no routing blockage on [$layer getName]" }
}
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $keepout]} { fault "keep-out: holds [$inst getName]" }
}
foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $keepout]} { fault "keep-out: row [$row getName] runs over it" }
}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[overlaps $box $keepout]} { fault "keep-out: [$net getName] has metal over it"; break }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[overlaps $box $keepout]} { fault "keep-out: bump pin of [$net getName] on it" }
            }
        }
    }
}

# Utilization: standard cells, taps and macros over the core less the keep-out
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $um / $um}]
}
set free [expr {[$core dx] * [$core dy] / $um / $um - 576.0}]
set utilization [expr {100 * $area / $free}]
# Before the clock tree and hold repair the cells stand up to 6 points below the routed target. The band holds the
# block whose outline was sized at RTL freeze (requirements, Outline). A release whose RTL grew since keeps that
# outline, which the die check above holds, and adds its cells inside it: CHECK_RELEASE names such a release, whose
# utilization is printed with the band's verdict but is no fault.
set bounds [expr {$::env(CHECK_STAGE) eq "routed" ? {51 53} : {46 53}}]
puts [format "utilization %.1f%% of the core less the keep-out (%.0f of %.0f um2), %s target 52%%" \
    $utilization $area $free $::env(CHECK_STAGE)]
if {$utilization < [lindex $bounds 0] || $utilization > [lindex $bounds 1]} {
    set text [format "utilization %.1f%% lies outside %s%% for the %s stage" $utilization $bounds $::env(CHECK_STAGE)]
    if {[info exists ::env(CHECK_RELEASE)] && $::env(CHECK_RELEASE) ne "" && $::env(CHECK_STAGE) eq "routed"} {
        puts "$text: not a fault for $::env(CHECK_RELEASE), whose RTL grew inside the outline fixed at RTL freeze"
    } else {
        fault $text
    }
}

# Pins by interface and edge
proc edge_of {box} {
    upvar die die
    set gaps [list west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
    set best west
    foreach {side gap} $gaps { if {$gap < [dict get $gaps $best]} { set best $side } }
    return $best
}
set quarter [expr {[$die dx] / 4}]
set middle [expr {[$die xMin] + [$die dx] / 2}]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M9"} { fault "$name: supply pin on [[$box getTechLayer] getName], not M9" }
            }
        }
        continue
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} { fault "$name: not placed"; continue }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set side [edge_of $box]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set level [[$box getTechLayer] getRoutingLevel]
    if {[regexp {^eng_(dsp|sts)([0-3])_} $name -> link engine]} {
        set want north
        set low [expr {[$die xMin] + $engine * $quarter}]
        if {$x < $low || $x > $low + $quarter} { fault "$name: outside quarter $engine of the north edge" }
    } elseif {[regexp {^axi_(ar|r)[a-z]} $name]} {
        set want south
        if {$x > $middle} { fault "$name: AXI read pin in the east half" }
    } elseif {[regexp {^axi_(aw|w|b)[a-z]} $name]} {
        set want south
        if {$x < $middle} { fault "$name: AXI write pin in the west half" }
    } elseif {[regexp {^(apb_|core_clk$|pclk$|core_rst_n$|presetn$|scan_|test_mode$)} $name]} {
        set want west
    } else {
        fault "$name: belongs to no interface"
        continue
    }
    if {$side ne $want} { fault "$name: on the $side edge, not $want" }
    if {$level > 7} { fault "$name: pin on [[$box getTechLayer] getName], above M7" }
}

# Macros: inside the core, and pins facing placeable rows with room for their logic
set reach [expr {round(5 * $um)}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {[llength $macros] != 10} { fault "[llength $macros] macros, not 10" }
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![covers $core $box]} { fault "$name: outside the core"; continue }
    set pins [odb::Rect]
    $pins mergeInit
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        $pins merge [$iterm getBBox]
    }
    set front [odb::Rect]
    if {[$pins xMin] == [$box xMin] && [$pins dx] < [$box dx] / 4} {
        $front init [expr {[$box xMin] - $reach}] [$box yMin] [$box xMin] [$box yMax]
    } elseif {[$pins xMax] == [$box xMax] && [$pins dx] < [$box dx] / 4} {
        $front init [$box xMax] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]
    } else {
        fault "$name: signal pins on no single side edge"
        continue
    }
    if {![covers $core $front]} { fault "$name ([$inst getOrient]): pins face the core's edge"; continue }
    foreach other $macros {
        if {$other ne $inst && [overlaps [$other getBBox] $front]} {
            fault "$name ([$inst getOrient]): pins face [$other getName] within 5 um"
        }
    }
    set rows 0
    foreach row [$block getRows] { if {[overlaps [$row getBBox] $front]} { incr rows } }
    if {!$rows} { fault "$name ([$inst getOrient]): no rows in front of its pins" }
}

# Scan chains: from each scan_in to its scan_out through SI and QN, all flops of one clock, within the limit
proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] } }
        set next NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                foreach input {CLK A} {
                    if {[$driver findITerm $input] ne "NULL"} { set next [[$driver findITerm $input] getNet]; break }
                }
            }
        }
        set net $next
    }
    return ""
}
# The next flop (its instance) or scan output (its name) after a net, through the buffers and inverters that repair
# may have put on the chain. Functional logic feeds no SI pin, so the first one found is the chain's.
proc next_on_chain {net} {
    set queue [list $net]
    for {set step 0} {$step < [llength $queue] && $step < 64} {incr step} {
        set net [lindex $queue $step]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} { return [list flop $inst] }
            set output [$inst findITerm Y]
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
    return {none {}}
}
set limit [dict get $settings SCAN_CHAIN_LIMIT]
if {$limit > 600} { fault "SCAN_CHAIN_LIMIT $limit passes 600" }
set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] { $bterm getName }] {scan_in*}]]
if {$chains != [dict get $settings SCAN_CHAINS]} { fault "$chains scan inputs, but SCAN_CHAINS is [dict get $settings SCAN_CHAINS]" }
set on_chain {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set clocks {}
    set end ""
    while {$net ne "NULL" && $length <= 20000} {
        lassign [next_on_chain $net] kind found
        if {$kind ne "flop"} { set end $found; break }
        incr length
        dict set on_chain [$found getName] $chain
        dict set clocks [clock_of $found] 1
        set net [[$found findITerm QN] getNet]
    }
    if {$end ne "scan_out\[$chain\]"} { fault "chain $chain: ends at '$end' after $length flops, not at scan_out\[$chain\]"; continue }
    if {$length > $limit} { fault "chain $chain: $length flops, over $limit" }
    if {[dict size $clocks] != 1} { fault "chain $chain: flops of [join [dict keys $clocks] {, }]" }
    puts [format "chain %2d: %3d flops on %s" $chain $length [join [dict keys $clocks] ,]]
}
set missing {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
        lappend missing [$inst getName]
    }
}
if {[llength $missing]} { fault "[llength $missing] scan flops on no chain, such as [join [lrange $missing 0 2] {, }]" }

# Routing layers: signals M1 to M7, M8 and M9 for the supplies alone
# The settings bound the router; special wiring is checked here, and routed signal wires by sign-off.
if {[dict get $settings MAX_ROUTING_LAYER] ne "M7"} { fault "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], not M7" }
if {![regexp {^M[1-7]$} [dict get $settings MIN_ROUTING_LAYER]]} { fault "MIN_ROUTING_LAYER is [dict get $settings MIN_ROUTING_LAYER]" }
set supply_layers {}
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$supply} { dict set supply_layers [$net getName],$layer 1 }
            if {!$supply && $layer in {M8 M9}} { fault "[$net getName]: signal metal on $layer" }
        }
    }
}
foreach net {VDD VSS} {
    foreach layer {M8 M9} {
        if {![dict exists $supply_layers $net,$layer]} { fault "$net: no mesh on $layer" }
    }
}

if {[llength $faults]} {
    puts "[llength $faults] faults:"
    foreach text $faults { puts "  $text" }
    exit 1
}
puts "Floorplan and scan targets hold."
