# Density cap under the engine pins, for global placement only
# The four dispatch buses come from the array bank in the west and fan out to the whole north edge, and the status
# buses leave it for the gather SRAMs in the east, so the band under the engine pins is the most crowded place on the
# die. Global placement holds cells there to 32% density, which leaves tracks for the turns. The cap is taken
# off after it, because the taps in that band would break the legality checks.

set block [ord::get_db_block]
set die [$block getDieArea]
set um [expr {double([$block getDbUnitsPerMicron])}]
set width [expr {[$die dx] / $um}]
set height [expr {[$die dy] / $um}]
create_blockage -region [list 0 [expr {$height - 32}] $width $height] -max_density 32

# East of the keep-out
# Wires that pass the keep-out on its east side meet the gather SRAMs' inputs there, so the cells between the two are
# held to 45% as well.
create_blockage -region [list [expr {2 * $width / 3 + 12}] [expr {$height / 2 - 24}] [expr {$width - 12}] \
    [expr {$height / 2 + 24}]] -max_density 45

# North of the keep-out
# The dispatch buses that pass the keep-out on its west side turn north above it, in the band between the keep-out
# and the engine pins, and the router left its violations there (run 23). The cells above the keep-out are held to 45%.
create_blockage -region [list [expr {2 * $width / 3 - 20}] [expr {$height / 2 + 12}] [expr {2 * $width / 3 + 12}] \
    [expr {$height - 32}]] -max_density 45
