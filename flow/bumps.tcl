# Supply bumps over the block
# The package's array alternates VDD and VSS at 40 um and is phased so that the keep-out's centre lies midway between
# four bumps, which keeps every bump off the keep-out. A bump serves the block when its centre lies inside the die.
# Run alone as 'tclsh flow/bumps.tcl WIDTH HEIGHT' to print the list for the die.

set ::bump_pitch 40.0
set ::bump_pad 16.0

# {net x y} of each bump, in um, for a die of width x height from the origin
proc bump_list {width height} {
    global bump_pitch
    set centre_x [expr {2.0 * $width / 3}]
    set centre_y [expr {$height / 2.0}]
    set bumps {}
    set first_i [expr {int(ceil((0 - $centre_x - $bump_pitch / 2) / $bump_pitch))}]
    set first_j [expr {int(ceil((0 - $centre_y - $bump_pitch / 2) / $bump_pitch))}]
    for {set j $first_j} {$centre_y + $bump_pitch / 2 + $bump_pitch * $j < $height} {incr j} {
        for {set i $first_i} {$centre_x + $bump_pitch / 2 + $bump_pitch * $i < $width} {incr i} {
            set x [expr {$centre_x + $bump_pitch / 2 + $bump_pitch * $i}]
            set y [expr {$centre_y + $bump_pitch / 2 + $bump_pitch * $j}]
            if {$x <= 0 || $y <= 0} continue
            set net [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
            lappend bumps [list $net [format %.3f $x] [format %.3f $y]]
        }
    }
    return $bumps
}

if {[info exists argv0] && [file tail $argv0] eq [file tail [info script]]} {
    lassign $argv width height
    puts "# net x_um y_um, bump centres for a die of $width x $height um; written by flow/bumps.tcl"
    foreach bump [bump_list $width $height] { puts [join $bump "\t"] }
}
