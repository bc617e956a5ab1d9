# Short excerpts of the worst paths in sign-off's timing reports, with where they run on the die

read_db $::env(VIEW_ODB)
set block [ord::get_db_block]
set um [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set count $::env(VIEW_PATHS)

# Paths of one report, each as a dict
proc read_paths {file} {
    set paths {}
    set text [open $file]
    set path {}
    while {[gets $text line] >= 0} {
        if {[regexp {^Startpoint: (\S+)} $line -> start]} {
            set path [dict create start $start lines {} cells 0]
            continue
        }
        if {$path eq ""} { continue }
        if {[regexp {^Endpoint: (\S+)} $line -> end]} { dict set path end $end }
        if {[regexp {^Path Group: (\S+)} $line -> group]} { dict set path group $group }
        if {[regexp {input external delay$} $line] && ![dict exists $path arrival]} {
            dict set path stages {}
            continue
        }
        if {![dict exists $path arrival] && [regexp {^\s+(?:\d+\s+[\d.]+\s+)?[\d.]+\s+([\d.]+)\s+[-\d.]+ [\^v] (\S+)(?: \((\S+)\))?$} $line -> delay pin cell]} {
            if {[regexp -nocase {/clk$} $pin] && ![dict exists $path launched]} {
                dict set path stages {}
                dict set path launched 1
                continue
            }
            dict lappend path stages [list $delay $pin $cell]
        }
        if {![dict exists $path arrival] && [regexp {^\s+([-\d.]+)\s+data arrival time} $line -> arrival]} { dict set path arrival $arrival }
        if {![dict exists $path required] && [regexp {^\s+([-\d.]+)\s+data required time} $line -> required]} { dict set path required $required }
        if {[regexp {^\s+([-\d.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
            dict set path slack $slack
            foreach key {end group arrival required stages} {
                if {![dict exists $path $key]} { error "$file: path from [dict get $path start] lacks $key" }
            }
            lappend paths $path
            set path {}
        }
    }
    close $text
    if {[llength $paths] == 0} { error "$file: no path found" }
    return $paths
}

# Location of a pin or port, in um
proc location {name} {
    set block [ord::get_db_block]
    set um [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        set box [$inst getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2 / $um}] [expr {([$box yMin] + [$box yMax]) / 2 / $um}]]
    }
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2 / $um}] [expr {([$box yMin] + [$box yMax]) / 2 / $um}]]
    }
    error "no instance or port $name"
}

set out [open $::env(VIEW_REPORT) w]
set timing $::env(VIEW_TIMING)
foreach {title file} [list "func setup, SS" $timing/func/SS/setup.rpt "func hold, FF" $timing/func/FF/hold.rpt \
        "shift hold, FF" $timing/shift/FF/hold.rpt] {
    set paths [lsort -real -index 1 [lmap path [read_paths $file] { list $path [dict get $path slack] }]]
    puts $out "== $title ($file)"
    set shown 0
    set ends {}
    foreach item $paths {
        set path [lindex $item 0]
        if {[dict get $path end] in $ends} { continue }
        lappend ends [dict get $path end]
        set stages [dict get $path stages]
        set first [regsub {/[^/]+$} [lindex $stages 0 1] ""]
        set last [regsub {/[^/]+$} [lindex $stages end 1] ""]
        lassign [location $first] x0 y0
        lassign [location $last] x1 y1
        puts $out [format "slack %.1f ps, group %s, arrival %.1f ps, required %.1f ps, %d stages" \
            [expr {[dict get $path slack] * 1000}] [dict get $path group] [expr {[dict get $path arrival] * 1000}] \
            [expr {[dict get $path required] * 1000}] [llength $stages]]
        puts $out "  from [dict get $path start] at ([format %.1f $x0], [format %.1f $y0]) um"
        puts $out "  to   [dict get $path end] at ([format %.1f $x1], [format %.1f $y1]) um"
        puts $out [format "  distance %.1f um (Manhattan)" [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
        set slowest [lrange [lsort -real -decreasing -index 0 $stages] 0 2]
        puts $out "  slowest stages: [join [lmap stage $slowest { format {%s %s %.1f ps} [lindex $stage 2] [lindex $stage 1] [expr {[lindex $stage 0] * 1000}] }] {; }]"
        incr shown
        if {$shown == $count} { break }
    }
    puts $out ""
}
close $out
