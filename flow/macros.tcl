# Macro placement from the data flow

set block [ord::get_db_block]
set core [$block getCoreArea]
set um [$block getDbUnitsPerMicron]
set site_width [expr {round(0.054 * $um)}]

proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { dict set found [$inst getName] $inst }
    }
    lmap name [lsort -dictionary [dict keys $found]] { dict get $found $name }
}

# Places a macro with its lower left corner near x y (um from the core's corner), on the site grid. The router needs
# the SRAMs' M4 pins on M4 tracks (pitch 0.048 um), which meet the rows every 2.16 um from the die's corner, so y
# is rounded to that grid. place_macro then finds the pins on their tracks and leaves the macro where it is.
set track_row_grid [expr {round(2.16 * $um)}]
proc place {inst x y orient} {
    upvar core core um um site_width site_width track_row_grid track_row_grid
    set x [expr {[$core xMin] + round($x * $um / $site_width) * $site_width}]
    set y [expr {round(([$core yMin] + $y * $um) / $track_row_grid) * $track_row_grid}]
    place_macro -macro_name [$inst getName] -location [list [expr {$x / double($um)}] [expr {$y / double($um)}]] \
        -orientation $orient
    $inst setPlacementStatus FIRM
}

# Array bank
# Two rows of four in the west half, flush with the core's west edge. Each pair faces a shared channel with its pins
# (M4, on the master's west edge, so the western macro of a pair is mirrored), and the pairs stand back to back.
# A channel is wide enough for rows with taps and for the SRAM inputs' hold buffers.
set ram [macros_of fakeram_256x64]
if {[llength $ram] != 8} { error "expected 8 fakeram_256x64, found [llength $ram]" }
set ram_width 16.72
set channel 15.12
set back 2.16
set rows {23.76 68.04}
set index 0
foreach y $rows {
    set x 0
    foreach pair {0 1} {
        place [lindex $ram $index] $x $y MY
        place [lindex $ram [expr {$index + 1}]] [expr {$x + $ram_width + $channel}] $y R0
        set x [expr {$x + 2 * $ram_width + $channel + $back}]
        incr index 2
    }
}

# Gather SRAMs
# Stacked at the east edge of the core, pins facing west to the status receivers and the writer.
set gather [macros_of fakeregfile_128x64]
if {[llength $gather] != 2} { error "expected 2 fakeregfile_128x64, found [llength $gather]" }
set gather_width 8.36
set x [expr {[$core dx] / double($um) - $gather_width}]

# Their pins stand in one column, three M4 tracks apart. With that column on an M5 track (offset 0.012, pitch 0.048),
# every pin's via to M5 lands on the same track and detailed routing cannot close. The SRAMs therefore stand a few
# sites west of the core's edge, where the column lies 0.012 off the M5 tracks, as the array bank's pins do.
while {([$core xMin] + round($x * $um / $site_width) * $site_width) % round(0.048 * $um) != round(0.012 * $um)} {
    set x [expr {$x - 0.054}]
}
set middle [expr {[$core dy] / double($um) / 2}]
place [lindex $gather 0] $x [expr {$middle + 1.08}] R0
place [lindex $gather 1] $x [expr {$middle - 1.08 - 33.6}] R0

# Channels
# Only hold buffers and the SRAMs' own registers belong in a channel, so the placer is kept out of it.
foreach inst [concat $ram $gather] {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        set blockage [odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + round($channel * $um)}] [$box yMax]]
        $blockage setSoft
    }
}
