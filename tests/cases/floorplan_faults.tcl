# Faulty floorplan for the floorplan check: a pin on the wrong edge, a cell in the keep-out, an SRAM whose pins face
# the core's edge and a broken scan chain. The check must reject each.

read_db $::env(VIEW_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]

# eng_dsp1_valid on the south edge
set pin [lindex [[$block findBTerm eng_dsp1_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {$x - 12}] [$die yMin] [expr {$x + 12}] [expr {[$die yMin] + 400}]

# A cell of the slot ring in the middle of the keep-out
set flop [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] u_core.u_slot_ring.*] 0]
[$block findInst $flop] setLocation [expr {[$die xMin] + 2 * [$die dx] / 3}] [expr {[$die yMin] + [$die dy] / 2}]

# The first SRAM of the bank turned round, its pins against the core's west edge
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64" && [$inst getOrient] eq "MY"} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setLocation $x $y
        break
    }
}

# Chain 3 cut after its first flop, behind the port buffer if there is one
set net [[$block findBTerm "scan_in\[3\]"] getNet]
foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
        set net [[[$iterm getInst] findITerm Y] getNet]
        break
    }
}
foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
        set next [[[$iterm getInst] findITerm QN] getNet]
        foreach load [$next getITerms] {
            if {[[$load getMTerm] getName] eq "SI"} { $load disconnect; break }
        }
        break
    }
}

write_def $::env(VIEW_DEF)
