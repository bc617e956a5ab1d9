# Keep-out for the die's thermal sensor and process monitor

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set um [$block getDbUnitsPerMicron]

# 24 x 24 um, centred a third of the width from the east edge and halfway up
set half [expr {12 * $um}]
set centre_x [expr {[$die xMin] + 2 * [$die dx] / 3}]
set centre_y [expr {[$die yMin] + [$die dy] / 2}]
set x1 [expr {$centre_x - $half}]
set y1 [expr {$centre_y - $half}]
set x2 [expr {$centre_x + $half}]
set y2 [expr {$centre_y + $half}]

# Placement
set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]

# Rows are cut at the keep-out, so that no tap, filler or rail lands in it. The cut reaches two rows and 1.08 um
# further, where rails would break at the spacing of the blockages.
set row_x1 [expr {$x1 - round(1.08 * $um)}]
set row_y1 [expr {$y1 - round(0.54 * $um)}]
set row_x2 [expr {$x2 + round(1.08 * $um)}]
set row_y2 [expr {$y2 + round(0.54 * $um)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $row_y1 || [$box yMin] >= $row_y2 || [$box xMax] <= $row_x1 || [$box xMin] >= $row_x2} continue
    set site [$row getSite]
    set name [$row getName]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    set left [$box xMin]
    set right [$box xMax]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {($row_x1 - $left) / $spacing}]
    if {$west_sites > 0} {
        odb::dbRow_create $block ${name}_west $site $left $y $orient HORIZONTAL $west_sites $spacing
    }
    set east_start [expr {$left + (($row_x2 - $left + $spacing - 1) / $spacing) * $spacing}]
    set east_sites [expr {($right - $east_start) / $spacing}]
    if {$east_sites > 0} {
        odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $east_sites $spacing
    }
}

# Routing on every metal layer
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
}
