# Short excerpts of the worst paths in sign-off's timing reports, with their units and where they run on the die

read_db $::env(VIEW_ODB)
set block [ord::get_db_block]
set um [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set count $::env(VIEW_PATHS)
set groups $::env(VIEW_GROUPS)

# Lines of a report that carry no stage
# Anything else inside a path stops the excerpt, so that a changed report format can't pass for a short path.
set known_lines {
    {^Startpoint: } {^Endpoint: } {^\s+\((rising|falling) [^)]*\)$} {^Path Group: } {^Path Type: (max|min)$}
    {^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$} {^-+$} {^\s*$}
    {^\s+([-\d.]+\s+){1,2}(clock \S+ \((rise|fall) edge\)|clock source latency|clock network delay \(\w+\))$}
    {^\s+([-\d.]+\s+){1,2}[\^v] (input|output) external delay$}
    {^\s+([-\d.]+\s+){1,2}(clock uncertainty|clock reconvergence pessimism|max_delay|min_delay)$}
    {^\s+([-\d.]+\s+){1,2}(library|clock gating) (setup|hold|recovery|removal) time$}
    {^\s+[-\d.]+\s+data (arrival|required) time$}
    {^\s+[-\d.]+\s+slack \((MET|VIOLATED)\)$}
}

# Paths of one report, each as a dict
proc read_paths {file} {
    if {![file readable $file]} { error "missing report $file" }
    set paths {}
    set text [open $file]
    set path {}
    set number 0
    while {[gets $text line] >= 0} {
        incr number
        if {[regexp {^Startpoint: (\S+)} $line -> start]} {
            if {$path ne ""} { error "$file:$number: path from [dict get $path start] ends without a slack" }
            set path [dict create start $start]
            continue
        }
        if {$path eq ""} {
            if {[regexp {^(\s*$|\[(WARNING|INFO) )} $line]} { continue }
            error "$file:$number: unparsed line outside a path: $line"
        }
        if {[regexp {^\s+(?:\d+\s+[\d.]+\s+)?[\d.]+\s+([-\d.]+)\s+[-\d.]+ [\^v] (\S+)(?: \((\S+)\))?$} $line -> delay pin cell]} {
            if {[dict exists $path arrival]} { continue }
            if {[regexp -nocase {/clk$} $pin] && ![dict exists $path launched]} {
                dict set path stages {}
                dict set path launched 1
                continue
            }
            dict lappend path stages [list $delay $pin $cell]
            continue
        }
        set known 0
        foreach pattern $::known_lines {
            if {[regexp $pattern $line]} { set known 1; break }
        }
        if {!$known} { error "$file:$number: unparsed line in the path from [dict get $path start]: $line" }
        if {[regexp {^Endpoint: (\S+)} $line -> end]} { dict set path end $end }
        if {[regexp {^Path Group: (.+)$} $line -> group]} { dict set path group $group }
        if {[regexp {input external delay$} $line] && ![dict exists $path arrival]} {
            dict set path stages {}
            continue
        }
        if {![dict exists $path arrival] && [regexp {^\s+([-\d.]+)\s+data arrival time} $line -> arrival]} { dict set path arrival $arrival }
        if {![dict exists $path required] && [regexp {^\s+([-\d.]+)\s+data required time} $line -> required]} { dict set path required $required }
        if {[regexp {^\s+([-\d.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
            dict set path slack $slack
            foreach key {end group arrival required stages} {
                if {![dict exists $path $key] || [dict get $path $key] eq ""} {
                    error "$file: path from [dict get $path start] lacks $key"
                }
            }
            lappend paths $path
            set path {}
        }
    }
    close $text
    if {$path ne ""} { error "$file: the path from [dict get $path start] is cut off" }
    if {[llength $paths] == 0} { error "$file: no path found" }
    return $paths
}

# Location of an instance or port, in um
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

# Module instance of the RTL that holds a cell
# Module instances are named u_*, and generate blocks g_*; a port has none.
proc unit_of {name} {
    if {[[ord::get_db_block] findBTerm $name] ne "NULL"} { return "port" }
    set scopes [lrange [split $name .] 0 end-1]
    set last [lsearch -all -regexp $scopes {^u_}]
    if {[llength $last] == 0} { return "top" }
    return [join [lrange $scopes 0 [lindex $last end]] .]
}

# Instance or port of a reported pin
proc owner {pin} {
    return [regsub {/[^/]+$} $pin ""]
}

set timing $::env(VIEW_TIMING)
set reports [list "func setup, SS" $timing/func/SS/setup.rpt "func hold, FF" $timing/func/FF/hold.rpt \
    "shift hold, FF" $timing/shift/FF/hold.rpt]

# Every report is read before anything is written, so that a missing one leaves no partial excerpt behind.
set read {}
foreach {title file} $reports {
    set paths [read_paths $file]
    set found [lsort -unique [lmap path $paths { dict get $path group }]]
    foreach group $groups {
        if {$group ni $found} { error "$file: no path group $group (found: [join $found {, }])" }
    }
    set paths [lsort -real -index 1 [lmap path $paths { list $path [dict get $path slack] }]]
    set ends [lsort -unique [lmap item $paths { dict get [lindex $item 0] end }]]
    if {[llength $ends] < $count} { error "$file: [llength $ends] endpoints, $count asked for" }
    lappend read $title $file $paths
}

set out [open $::env(VIEW_REPORT) w]
foreach {title file paths} $read {
    puts $out "== $title ($file)"
    set shown 0
    set ends {}
    foreach item $paths {
        set path [lindex $item 0]
        if {[dict get $path end] in $ends} { continue }
        lappend ends [dict get $path end]
        set stages [dict get $path stages]
        set start [dict get $path start]
        set end [dict get $path end]
        if {[owner [lindex $stages 0 1]] ne $start || [owner [lindex $stages end 1]] ne $end} {
            error "$file: the stages of the path from $start to $end run from [lindex $stages 0 1] to [lindex $stages end 1]"
        }
        lassign [location $start] x0 y0
        lassign [location $end] x1 y1
        incr shown
        puts $out [format "%d. slack %.1f ps, group %s, arrival %.1f ps, required %.1f ps, %d stages" $shown \
            [expr {[dict get $path slack] * 1000}] [dict get $path group] [expr {[dict get $path arrival] * 1000}] \
            [expr {[dict get $path required] * 1000}] [llength $stages]]
        puts $out [format "  from %s (unit %s) at (%.1f, %.1f) um" $start [unit_of $start] $x0 $y0]
        puts $out [format "  to   %s (unit %s) at (%.1f, %.1f) um" $end [unit_of $end] $x1 $y1]
        puts $out [format "  distance %.1f um (Manhattan)" [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
        set slowest [lrange [lsort -real -decreasing -index 0 $stages] 0 2]
        puts $out "  slowest stages: [join [lmap stage $slowest { format {%s %s %.1f ps} [lindex $stage 2] [lindex $stage 1] [expr {[lindex $stage 0] * 1000}] }] {; }]"
        if {$shown == $count} { break }
    }
    puts $out ""
}
close $out
