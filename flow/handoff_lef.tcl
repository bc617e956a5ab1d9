# LEF abstract of the routed block for the hand-off

read_db $::env(VIEW_ODB)
set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]
set lef $::env(HANDOFF_LEF)

# Every layer that the block uses is closed over the whole die. That covers M1 to M7, the M8 mesh and the M9 mesh
# around the supply pins.
write_abstract_lef -bloat_occupied_layers $lef.full

# The keep-out's obstruction reaches the bump layer, so the abstract closes that layer over the whole die too. The
# package's bumps must land on the supply pins, so only the keep-out stays closed there.
set pad {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "Pad"} continue
    append pad [format "     RECT  %g %g %g %g ;\n" [expr {[$box xMin] / $um}] [expr {[$box yMin] / $um}] \
        [expr {[$box xMax] / $um}] [expr {[$box yMax] / $um}]]
}
if {$pad eq ""} { error "no obstruction of the block on the bump layer" }
set file [open $lef.full]
set text [read $file]
close $file
if {![regsub {(\n    LAYER Pad ;\n)(     RECT [^\n]*\n)+} $text "\\1$pad" text]} {
    error "the abstract has no obstruction on the bump layer"
}
set file [open $lef w]
puts -nonewline $file $text
close $file
file delete $lef.full
