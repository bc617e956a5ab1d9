# Density cap under the engine pins, for global placement only
# The four dispatch buses come from the array bank in the west and fan out to the whole north edge, and the status
# buses leave it for the gather SRAMs in the east, so the band under the engine pins is the most crowded place on the
# die. Global placement holds cells there to 35% density, which leaves tracks for the turns. The cap is taken
# off after it, because the taps in that band would break the legality checks.

set block [ord::get_db_block]
set die [$block getDieArea]
set um [expr {double([$block getDbUnitsPerMicron])}]
set width [expr {[$die dx] / $um}]
set height [expr {[$die dy] / $um}]
create_blockage -region [list 0 [expr {$height - 32}] $width $height] -max_density 35
