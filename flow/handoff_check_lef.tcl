# Read-back of the LEF abstract: outline, pins on their layers and edges, supply pins on M9, and obstructions on
# M1 to M8 over the die, with the bump layer closed only over the keep-out

proc finish {faults figure} {
    set result [open $::env(HANDOFF_RESULT) w]
    puts $result "lef: [expr {[llength $faults] ? "FAIL" : "PASS"}] $figure"
    foreach fault [lrange $faults 0 19] {
        puts $result "lef:   $fault"
    }
    close $result
    exit
}

read_lef $::env(TECH_LEF)
set faults {}
if {[catch {read_lef $::env(HANDOFF_LEF)} message]} { lappend faults "read_lef: $message" }
set master [[ord::get_db] findMaster gardon_bde]
if {$master eq "NULL"} { finish [concat $faults [list "no macro gardon_bde"]] "no abstract" }
set um [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
set width [expr {[$master getWidth] / $um}]
set height [expr {[$master getHeight] / $um}]

# Outline, against the flow's die
lassign $::env(DIE_AREA) x1 y1 x2 y2
if {[$master getType] ne "BLOCK"} { lappend faults "class [$master getType], not BLOCK" }
if {abs($width - ($x2 - $x1)) > 1e-3 || abs($height - ($y2 - $y1)) > 1e-3} {
    lappend faults "size $width x $height, the die is [expr {$x2 - $x1}] x [expr {$y2 - $y1}]"
}

# Signal pins on M1 to M7, each on its edge as the integration notes give it
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set counts {signal 0 VDD 0 VSS 0}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set type [$mterm getSigType]
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] { lappend shapes $box }
    }
    if {![llength $shapes]} {
        lappend faults "$name has no shape"
        continue
    }
    if {$type in {POWER GROUND}} {
        if {$name ne [dict get {POWER VDD GROUND VSS} $type]} { lappend faults "supply pin $name of type $type" }
        foreach box $shapes {
            if {[[$box getTechLayer] getName] ne "M9"} { lappend faults "$name has a shape on [[$box getTechLayer] getName]" }
        }
        dict incr counts $name [llength $shapes]
        continue
    }
    if {[string match eng_* $name]} {
        set side north
    } elseif {[string match axi_* $name]} {
        set side south
    } else {
        set side west
    }
    foreach box $shapes {
        set layer [[$box getTechLayer] getName]
        if {$layer ni $signal_layers} { lappend faults "$name on $layer" }
        set edge [dict get [list north [expr {[$box yMax] == [$master getHeight]}] south [expr {[$box yMin] == 0}] \
            west [expr {[$box xMin] == 0}]] $side]
        if {!$edge} { lappend faults "$name is not on the $side edge" }
    }
    dict incr counts signal
}
foreach name {VDD VSS} {
    if {![dict get $counts $name]} { lappend faults "no supply pin $name" }
}

# Obstructions, by layer, against the die and the keep-out
# The keep-out is 24 um square, centred a third of the die's width from its east edge and halfway up.
set die [list 0 0 [$master getWidth] [$master getHeight]]
set keepout_x [expr {round((2.0 * $width / 3 - 12) * $um)}]
set keepout_y [expr {round(($height / 2 - 12) * $um)}]
set keepout [list $keepout_x $keepout_y [expr {$keepout_x + round(24 * $um)}] [expr {$keepout_y + round(24 * $um)}]]
set obstructions {}
foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc covers {boxes area} {
    lassign $area x1 y1 x2 y2
    foreach box $boxes {
        lassign $box bx1 by1 bx2 by2
        if {$bx1 <= $x1 && $by1 <= $y1 && $bx2 >= $x2 && $by2 >= $y2} { return 1 }
    }
    return 0
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
    if {![dict exists $obstructions $layer] || ![covers [dict get $obstructions $layer] $die]} {
        lappend faults "$layer is not closed over the die"
    }
}
foreach layer {M9 Pad} {
    if {![dict exists $obstructions $layer] || ![covers [dict get $obstructions $layer] $keepout]} {
        lappend faults "$layer is not closed over the keep-out"
    }
}
if {[dict exists $obstructions Pad] && [covers [dict get $obstructions Pad] $die]} {
    lappend faults "Pad is closed over the whole die, so no bump can land"
}

finish $faults [format "%s %.3f x %.3f um, %d signal pins, VDD %d and VSS %d shapes on M9, obstructions on %s" \
    [$master getName] $width $height [dict get $counts signal] [dict get $counts VDD] [dict get $counts VSS] \
    [dict keys $obstructions]]
