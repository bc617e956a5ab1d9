# Side-by-side view of one setup path in two builds, from the traces of flow/path_trace.tcl

proc read_trace {file {keys {build endpoint signoff_slack die figures cells end cone place}}} {
    if {![file readable $file]} { error "missing trace $file" }
    set trace [dict create]
    set text [open $file]
    while {[gets $text line] >= 0} { dict set trace {*}$line }
    close $text
    foreach key $keys {
        if {![dict exists $trace $key]} { error "$file: no $key" }
    }
    return $trace
}

# Region capped north of the keep-out, as flow/spread.tcl draws it from the die
proc capped_region {die} {
    lassign $die width height
    return [list [expr {2 * $width / 3 - 20}] [expr {$height / 2 + 12}] [expr {2 * $width / 3 + 12}] [expr {$height - 32}]]
}

# Manhattan distance from a point to a box, 0 inside it
proc box_distance {x y box} {
    lassign $box x0 y0 x1 y1
    return [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
}

set before [read_trace $::env(COMPARE_BEFORE)]
set after [read_trace $::env(COMPARE_AFTER)]
dict set before synthesis [read_trace $::env(COMPARE_BEFORE).synth {netlist endpoint start arrival slack cells}]
dict set after synthesis [read_trace $::env(COMPARE_AFTER).synth {netlist endpoint start arrival slack cells}]
if {[dict get $before endpoint] ne [dict get $after endpoint]} {
    error "the traces end at [dict get $before endpoint] and [dict get $after endpoint]"
}
if {[dict get $before die] ne [dict get $after die]} {
    error "the dies differ: [dict get $before die] and [dict get $after die]"
}
set region [capped_region [dict get $after die]]

# Figures of one trace
proc summary {trace region} {
    set figures [dict get $trace figures]
    set cells [dict get $trace cells]
    set origins [dict create repair 0 hold 0 port_buffer 0]
    set routed 0.0
    set hpwl 0.0
    set unrouted 0
    set inside 0
    set nearest ""
    set xs {}
    set ys {}
    foreach cell $cells {
        if {[dict exists $origins [dict get $cell origin]]} { dict incr origins [dict get $cell origin] }
        if {[dict get $cell routed] eq ""} {
            incr unrouted
            set routed [expr {$routed + [dict get $cell hpwl]}]
        } else {
            set routed [expr {$routed + [dict get $cell routed]}]
        }
        set hpwl [expr {$hpwl + [dict get $cell hpwl]}]
        set distance [box_distance [dict get $cell x] [dict get $cell y] $region]
        if {$distance == 0} { incr inside }
        if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
        lappend xs [dict get $cell x]
        lappend ys [dict get $cell y]
    }
    set end [dict get $trace end]
    lappend xs [dict get $end x]
    lappend ys [dict get $end y]
    set first [lindex $cells 0]
    set cone [dict get $trace cone]
    set signoff_slack [dict get $trace signoff_slack]
    set synthesis [dict get $trace synthesis]
    set synthesized [lmap cell [dict get $synthesis cells] { lindex $cell 0 }]
    set kept [llength [lmap cell $cells { if {[dict get $cell name] ni $synthesized} continue; set cell }]]
    return [list \
        "start" [dict get $figures start] \
        "start at (um)" [format "(%.1f, %.1f)" [dict get $first x] [dict get $first y]] \
        "end at (um)" [format "(%.1f, %.1f)" [dict get $end x] [dict get $end y]] \
        "start to end, Manhattan (um)" [format %.1f [expr {abs([dict get $end x] - [dict get $first x]) + abs([dict get $end y] - [dict get $first y])}]] \
        "cells' box (um)" [format "%.1f x %.1f" [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]] \
        "cells in the capped region" $inside \
        "nearest cell to the capped region (um)" [format %.1f $nearest] \
        "cell density within 10 um of the path" [format "%.1f%%" [expr {100 * [dict get $trace place density]}]] \
        "unit of the endpoint" [dict get $trace place unit] \
        "unit's named cells and their centre (um)" [format "%d at (%.1f, %.1f)" [dict get $trace place unit_cells] {*}[dict get $trace place unit_centre]] \
        "synthesized netlist, start" [dict get $synthesis start] \
        "synthesized netlist, slack (ps)" [format %.1f [dict get $synthesis slack]] \
        "synthesized netlist, arrival (ps)" [format %.1f [dict get $synthesis arrival]] \
        "synthesized netlist, cells on the path" [llength $synthesized] \
        "final path cells on it by name" $kept \
        "slack in sign-off's report (ps)" [expr {$signoff_slack eq "" ? "not listed" : [format %.1f $signoff_slack]}] \
        "slack, this timing (ps)" [format %.1f [dict get $figures slack]] \
        "launch clock pin" [dict get $figures launch_pin] \
        "launch clock arrival (ps)" [format %.1f [dict get $figures launch_clock]] \
        "input delay (ps)" [format %.1f [dict get $figures input_delay]] \
        "data path, cell delay (ps)" [format %.1f [dict get $figures cell_delay]] \
        "data path, wire delay (ps)" [format %.1f [dict get $figures wire_delay]] \
        "data arrival (ps)" [format %.1f [dict get $figures arrival]] \
        "capture clock arrival (ps)" [format %.1f [dict get $figures capture_clock]] \
        "clock reconvergence pessimism (ps)" [format %.1f [dict get $figures clock_reconvergence_pessimism]] \
        "library setup time (ps)" [format %.1f [expr {-[dict get $figures library_setup_time]}]] \
        "data required (ps)" [format %.1f [dict get $figures required]] \
        "cells on the path" [llength $cells] \
        "of them repair cells" [dict get $origins repair] \
        "of them hold buffers" [dict get $origins hold] \
        "of them port buffers" [dict get $origins port_buffer] \
        "path nets, routed (um)" [format "%.1f%s" $routed [expr {$unrouted ? " ($unrouted by HPWL)" : ""}]] \
        "path nets, HPWL (um)" [format %.1f $hpwl] \
        "fan-in cone, synthesis cells" [dict get $cone synthesis] \
        "fan-in cone, repair buffers" [dict get $cone repair] \
        "fan-in cone, hold buffers" [dict get $cone hold] \
        "fan-in cone, registers and SRAMs" [dict get $cone registers] \
        "fan-in cone, input ports" [dict get $cone ports] \
    ]
}

set out [open $::env(COMPARE_REPORT) w]
puts $out "Setup path into [dict get $after endpoint] at SS in func"
puts $out "(synthesized netlist: ideal clocks and no wires; final: sign-off's layout and SS parasitics)"
puts $out "before: [dict get $before build]"
puts $out "after:  [dict get $after build]"
puts $out [format "capped region north of the keep-out: x %.2f to %.2f um, y %.2f to %.2f um" \
    [lindex $region 0] [lindex $region 2] [lindex $region 1] [lindex $region 3]]
puts $out ""
set rows_before [summary $before $region]
set rows_after [summary $after $region]
puts $out [format "%-40s %-52s %s" "" before after]
foreach {label value} $rows_before {
    puts $out [format "%-40s %-52s %s" $label $value [dict get $rows_after $label]]
}

# Cells of each path
foreach {title trace} [list before $before after $after] {
    puts $out ""
    puts $out "Path cells, $title (wire: RC delay into the cell's input; cell: its own arc; load: the output net's)"
    puts $out [format "%3s %-48s %-10s %-22s %-5s %5s %7s %7s %6s %7s %7s %7s %7s %7s %3s" \
        # cell origin master vt size x y region wire_ps cell_ps load_fF routed_um hpwl_um fanout]
    set index 0
    foreach cell [dict get $trace cells] {
        incr index
        set routed [dict get $cell routed]
        puts $out [format "%3d %-48s %-10s %-22s %-5s %5s %7.1f %7.1f %6.1f %7.1f %7.1f %7.2f %7s %7.2f %3d" \
            $index [dict get $cell name] [dict get $cell origin] [dict get $cell master] [dict get $cell vt] \
            [dict get $cell size] [dict get $cell x] [dict get $cell y] \
            [box_distance [dict get $cell x] [dict get $cell y] $region] [dict get $cell wire_in] \
            [dict get $cell delay] [dict get $cell load] [expr {$routed eq "" ? "none" : [format %.2f $routed]}] \
            [dict get $cell hpwl] [dict get $cell fanout]]
    }
    set end [dict get $trace end]
    puts $out [format "    %-48s %-10s %-22s %-5s %5s %7.1f %7.1f %6.1f %7.1f" [dict get $end name] endpoint \
        [dict get $end master] "" "" [dict get $end x] [dict get $end y] \
        [box_distance [dict get $end x] [dict get $end y] $region] [dict get $end wire_in]]
}
puts $out "(region: Manhattan distance to the capped region in um, 0 inside; routed: none where the net has no wire;"
puts $out " a port's cell delay is that of the driving cell in the constraints)"

# Logic of the two paths
# Synthesis numbers its cells in order, so names of the same logic can differ between two netlists. The
# functions along the path are compared as well.
proc functions {trace} {
    lmap cell [dict get $trace cells] { if {[dict get $cell origin] ne "synthesis"} continue; dict get $cell function }
}
set names_before [lmap cell [dict get $before cells] { dict get $cell name }]
set names_after [lmap cell [dict get $after cells] { dict get $cell name }]
set shared [lmap name $names_after { if {$name ni $names_before} continue; set name }]
puts $out ""
puts $out "cells on both paths by name: [llength $shared] of [llength $names_before] before and [llength $names_after] after"
puts $out "synthesis functions before: [functions $before]"
puts $out "synthesis functions after:  [functions $after]"
puts $out "synthesized netlist's path before: [lmap cell [dict get $before synthesis cells] { lindex $cell 1 }]"
puts $out "synthesized netlist's path after:  [lmap cell [dict get $after synthesis cells] { lindex $cell 1 }]"
puts $out "same sequence of synthesis functions: [expr {[functions $before] eq [functions $after] ? "yes" : "no"}]"
set moves {}
foreach cell [dict get $after cells] {
    set name [dict get $cell name]
    set index [lsearch -exact $names_before $name]
    if {$index < 0} { continue }
    set old [lindex [dict get $before cells] $index]
    lappend moves [format "%s %.1f um" $name [expr {abs([dict get $cell x] - [dict get $old x]) + abs([dict get $cell y] - [dict get $old y])}]]
}
if {[llength $moves]} { puts $out "moves of the shared cells: [join $moves {; }]" }
close $out

set slack_before [dict get $before figures slack]
set slack_after [dict get $after figures slack]
puts [format "slack %.1f ps before, %.1f ps after; cell delay %.1f and %.1f ps, wire delay %.1f and %.1f ps" \
    $slack_before $slack_after [dict get $before figures cell_delay] [dict get $after figures cell_delay] \
    [dict get $before figures wire_delay] [dict get $after figures wire_delay]]
