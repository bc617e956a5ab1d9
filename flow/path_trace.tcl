# One build's worst setup path into an endpoint at SS in func, cell by cell, from sign-off's layout and parasitics

set signoff $::env(TRACE_SIGNOFF)
foreach file [list $signoff/layout/final.odb $signoff/parasitics/SS.spef $signoff/timing/func/SS/setup.rpt] {
    if {![file readable $file]} { error "missing $file" }
}

# Endpoints and slacks of sign-off's setup report
# The last stage before the arrival time is the endpoint's data pin.
proc signoff_paths {file} {
    set paths {}
    set text [open $file]
    set pin ""
    set arrived 0
    while {[gets $text line] >= 0} {
        if {[regexp {^Startpoint: (\S+)} $line -> start]} {
            set pin ""
            set arrived 0
        }
        if {!$arrived && [regexp {^\s+(?:\d+\s+[\d.]+\s+)?[\d.]+\s+[-\d.]+\s+[-\d.]+ [\^v] (\S+)} $line -> stage]} {
            set pin $stage
        }
        if {[regexp {data arrival time$} $line]} { set arrived 1 }
        if {[regexp {^\s+([-\d.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
            if {$pin eq "" || !$arrived} { error "$file: path from $start without its stages" }
            lappend paths [list $pin [expr {$slack * 1000}] $start]
        }
    }
    close $text
    if {[llength $paths] == 0} { error "$file: no path found" }
    return [lsort -real -index 1 $paths]
}
set reported [signoff_paths $signoff/timing/func/SS/setup.rpt]
set endpoint $::env(TRACE_ENDPOINT)
if {$endpoint eq ""} { set endpoint [lindex $reported 0 0] }
set signoff_slack ""
foreach path $reported {
    if {[lindex $path 0] eq $endpoint} { set signoff_slack [lindex $path 1]; break }
}

# Timing at SS in func
# Where sign-off read its own copy of a library (the sequential ones, whose clock-gate arcs differ), that copy is
# read here too.
foreach library $::env(TRACE_LIBS) {
    set copy $signoff/liberty[file normalize $library]
    read_liberty [expr {[file readable $copy] ? $copy : $library}]
}
read_db $signoff/layout/final.odb
read_spef $signoff/parasitics/SS.spef
set ::clock_tree_built 1
read_sdc $::env(TRACE_SDC)
if {[get_pins -quiet $endpoint] eq ""} { error "no pin $endpoint in $signoff/layout/final.odb" }
set report $::env(TRACE_OUT).rpt
report_checks -to [get_pins $endpoint] -path_delay max -format full_clock_expanded \
    -fields {input_pins slew cap fanout} -digits 4 > $report

# Stages of the report, in ps
# An input pin's increment is the wire delay into it, an output pin's the cell delay. Lines of the launch clock
# are left out: the path starts at the start register's clock pin. From an input port it starts at the reference
# pin of its input delay (the clock edge where there is none), and the port's own increment is the delay of the
# driving cell that the constraints give it.
set stage_pattern {^\s+(?:\d+\s+([\d.]+)\s+)?[\d.]+\s+([-\d.]+)\s+([-\d.]+) [\^v] (\S+)(?: \((\S+)\))?$}
set text [open $report]
set section clock
set stages {}
set figures [dict create input_delay 0.0]
set clock_time ""
set clock_pin ""
while {[gets $text line] >= 0} {
    if {[regexp {^Startpoint: (\S+)} $line -> start]} {
        dict set figures start $start
        dict set figures start_kind [expr {[regexp {\(input port} $line] ? "port" : "register"}]
        continue
    }
    if {$section eq "data"} {
        if {[regexp {^\s+([-\d.]+)\s+data arrival time$} $line -> arrival]} {
            dict set figures arrival $arrival
            set section required
        } elseif {[regexp $stage_pattern $line -> load delay time pin cell]} {
            lappend stages [list $pin $delay $time $load $cell]
        } else {
            error "$report: unparsed line in the data path: $line"
        }
        continue
    }
    if {[regexp $stage_pattern $line -> load delay time pin cell]} {
        set owner [regsub {/[^/]+$} $pin ""]
        if {$section eq "clock" && [dict get $figures start_kind] eq "register" && $owner eq [dict get $figures start]} {
            dict set figures launch_clock $time
            dict set figures launch_pin $pin
            set section data
        } elseif {$section eq "clock"} {
            set clock_time $time
            set clock_pin $pin
        } elseif {$section eq "required" && $owner eq [regsub {/[^/]+$} $endpoint ""]} {
            dict set figures capture_clock $time
        }
        continue
    }
    if {$section eq "clock" && [regexp {^\s+([-\d.]+)\s+[-\d.]+\s+clock (\S+) \((rise|fall) edge\)$} $line -> time]} {
        set clock_time $time
        set clock_pin ""
        continue
    }
    if {$section eq "clock" && [regexp {^\s+([-\d.]+)\s+([-\d.]+) [\^v] input external delay$} $line -> delay time]} {
        if {[dict get $figures start_kind] ne "port" || $clock_time eq ""} {
            error "$report: input delay without a port or a launch clock: $line"
        }
        dict set figures launch_clock $clock_time
        dict set figures launch_pin [expr {$clock_pin eq "" ? "clock edge" : $clock_pin}]
        dict set figures input_delay $delay
        set section data
        continue
    }
    if {[regexp {^\s+([-\d.]+)\s+[-\d.]+\s+(clock uncertainty|clock reconvergence pessimism|library setup time)$} \
            $line -> value name]} {
        dict set figures [string map {" " _} $name] $value
    }
    if {[regexp {^\s+([-\d.]+)\s+[-\d.]+\s+clock \S+ \(rise edge\)$} $line -> edge] && $section eq "required"} {
        dict set figures period $edge
    }
    if {[regexp {^\s+([-\d.]+)\s+data required time$} $line -> required]} { dict set figures required $required }
    if {[regexp {^\s+([-\d.]+)\s+slack \((MET|VIOLATED)\)$} $line -> slack]} { dict set figures slack $slack }
}
close $text
foreach key {start launch_clock arrival capture_clock period clock_uncertainty clock_reconvergence_pessimism \
        library_setup_time required slack} {
    if {![dict exists $figures $key]} { error "$report: no $key for $endpoint" }
}
if {[llength $stages] < 2} { error "$report: no data stages for $endpoint" }
if {[dict get $figures start_kind] eq "port" && [lindex $stages 0 0] ne [dict get $figures start]} {
    error "$report: the data path from [dict get $figures start] begins at [lindex $stages 0 0]"
}

# Same timing as sign-off's, where its report lists the endpoint
if {$signoff_slack ne "" && abs($signoff_slack - [dict get $figures slack]) > 0.5} {
    error "slack [dict get $figures slack] ps against sign-off's $signoff_slack ps for $endpoint"
}

set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set width [expr {[$die dx] / $um}]
set height [expr {[$die dy] / $um}]

# Routed length of a net, along its wire's paths, in um
proc routed_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return "" }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set length 0
    set previous {}
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
                $::odb::dbWireDecoder_VWIRE]} {
            set previous {}
        } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {[llength $previous]} {
                incr length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
            }
            set previous $point
        }
    }
    return [expr {$length / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Instance of a reported name
# A database read from DEF keeps the escapes of the brackets in its names, which the timing reports leave out.
proc find_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
    if {$inst eq "NULL"} { error "no instance $name" }
    return $inst
}
proc plain {name} {
    return [string map {\\[ [ \\] ]} $name]
}

# Class of a cell, from the names that repair gives
proc origin {name} {
    if {[regexp {^(rebuffer|split|clone|remap|wire|max_length|max_cap|fanout|gate_clone|load_slew)[0-9]*} $name]} {
        return repair
    }
    if {[regexp {^hold[0-9]+$} $name]} { return hold }
    if {[regexp {^(input|output)[0-9]+$} $name] || [string match scan_port_buffer* $name]} { return port_buffer }
    return synthesis
}

# Cells of the path, each with the wire delay into it, its own delay and its output net
# An input port comes first, with the delay of its driving cell, its pin's place and the net into the block.
proc net_figures {net} {
    set um [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set bounds [$net getTermBBox]
    return [dict create net [plain [$net getName]] routed [routed_length $net] \
        hpwl [expr {([$bounds dx] + [$bounds dy]) / $um}] \
        fanout [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]]
}
set cells {}
set wire_total 0.0
set cell_total 0.0
set wire_in 0.0
foreach stage $stages {
    lassign $stage pin delay time load cell
    if {[dict get $figures start_kind] eq "port" && $pin eq [dict get $figures start]} {
        if {$cell ne "in"} { error "$report: port $pin reported as $cell" }
        set bterm [$block findBTerm $pin]
        if {$bterm eq "NULL"} { error "no port $pin in $signoff/layout/final.odb" }
        set box [$bterm getBBox]
        set cell_total [expr {$cell_total + $delay}]
        lappend cells [dict merge [dict create name $pin pin "" master port function port size "" vt "" \
            x [expr {([$box xMin] + [$box xMax]) / 2 / $um}] y [expr {([$box yMin] + [$box yMax]) / 2 / $um}] \
            origin port wire_in 0.0 delay $delay load $load] [net_figures [$bterm getNet]]]
        continue
    }
    set name [regsub {/[^/]+$} $pin ""]
    set inst [find_inst $name]
    set iterm [$inst findITerm [regsub {^.*/} $pin ""]]
    if {$iterm eq "NULL"} { error "no pin $pin in $signoff/layout/final.odb" }
    if {[$iterm isInputSignal]} {
        set wire_total [expr {$wire_total + $delay}]
        set wire_in $delay
        continue
    }
    set cell_total [expr {$cell_total + $delay}]
    set master [[$inst getMaster] getName]
    if {![regexp {^([A-Z0-9]+?)x?(\d+[a-z]*|p\d+)?_ASAP7_75t_(R|L|SL)$} $master -> function size vt]} {
        error "unknown master $master of $name"
    }
    set box [$inst getBBox]
    lappend cells [dict merge [dict create name $name pin [regsub {^.*/} $pin ""] master $master function $function \
        size x$size vt [dict get {R RVT L LVT SL SLVT} $vt] x [expr {([$box xMin] + [$box xMax]) / 2 / $um}] \
        y [expr {([$box yMin] + [$box yMax]) / 2 / $um}] origin [origin $name] wire_in $wire_in delay $delay \
        load $load] [net_figures [$iterm getNet]]]
    set wire_in 0.0
}
if {[lindex $stages end 0] ne $endpoint} { error "$report: the data path ends at [lindex $stages end 0], not $endpoint" }

# Every delay of the data path is counted once.
set sum [expr {[dict get $figures launch_clock] + [dict get $figures input_delay] + $cell_total + $wire_total}]
if {abs($sum - [dict get $figures arrival]) > 0.01} {
    error "$report: launch, input delay and stages add up to $sum ps against an arrival of [dict get $figures arrival] ps"
}

set end_name [regsub {/[^/]+$} $endpoint ""]
set end_inst [find_inst $end_name]
set box [$end_inst getBBox]
set end [dict create name $end_name master [[$end_inst getMaster] getName] \
    x [expr {([$box xMin] + [$box xMax]) / 2 / $um}] y [expr {([$box yMin] + [$box yMax]) / 2 / $um}] \
    wire_in [lindex $stages end 1]]

# Fan-in cone of the endpoint's data pin up to registers, SRAMs and ports, by origin
set cone [dict create synthesis 0 repair 0 hold 0 port_buffer 0 registers 0 ports 0]
set queue [list [$end_inst findITerm [regsub {^.*/} $endpoint ""]]]
set seen {}
while {[llength $queue]} {
    set queue [lassign $queue iterm]
    set net [$iterm getNet]
    if {$net eq "NULL"} { continue }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [dict exists $seen port:[$bterm getName]]} { continue }
        dict set seen port:[$bterm getName] 1
        dict incr cone ports
    }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} { continue }
        set inst [$driver getInst]
        set name [plain [$inst getName]]
        if {[dict exists $seen $name]} { continue }
        dict set seen $name 1
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock]} {
            dict incr cone registers
            continue
        }
        dict incr cone [origin $name]
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} { lappend queue $input }
        }
    }
}

# Cell density around the path, and the centre of the endpoint unit's named cells
# The window is the path cells' box grown by 10 um, without an input port's pin. Fill and decap cells don't count.
# Synthesis names its logic cells by number alone, so the unit's named cells are its registers, clock gates and
# SRAMs. A clock gate sits in a wrapper of its own, so its unit is the one around the wrapper.
set placed [lmap cell $cells { if {[dict get $cell origin] eq "port"} continue; set cell }]
set xs [lmap cell $placed { dict get $cell x }]
set ys [lmap cell $placed { dict get $cell y }]
set window [list [expr {[tcl::mathfunc::min {*}$xs] - 10}] [expr {[tcl::mathfunc::min {*}$ys] - 10}] \
    [expr {[tcl::mathfunc::max {*}$xs] + 10}] [expr {[tcl::mathfunc::max {*}$ys] + 10}]]
lassign $window wx0 wy0 wx1 wy1
set scopes [lrange [split $end_name .] 0 end-1]
if {[string match ICG* [dict get $end master]]} { set scopes [lrange $scopes 0 [lindex [lsearch -all -regexp $scopes {^u_}] end]-1] }
set unit [join [lrange $scopes 0 [lindex [lsearch -all -regexp $scopes {^u_}] end]] .]
set covered 0.0
set unit_cells 0
set unit_x 0.0
set unit_y 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} { continue }
    set box [$inst getBBox]
    set overlap_x [expr {min([$box xMax] / $um, $wx1) - max([$box xMin] / $um, $wx0)}]
    set overlap_y [expr {min([$box yMax] / $um, $wy1) - max([$box yMin] / $um, $wy0)}]
    if {$overlap_x > 0 && $overlap_y > 0} { set covered [expr {$covered + $overlap_x * $overlap_y}] }
    if {$unit ne "" && [string first $unit. [plain [$inst getName]]] == 0} {
        incr unit_cells
        set unit_x [expr {$unit_x + ([$box xMin] + [$box xMax]) / 2 / $um}]
        set unit_y [expr {$unit_y + ([$box yMin] + [$box yMax]) / 2 / $um}]
    }
}
set density [expr {$covered / (($wx1 - $wx0) * ($wy1 - $wy0))}]
if {$unit_cells == 0} { error "no cells of unit $unit" }
set place [dict create window $window density $density unit $unit unit_cells $unit_cells \
    unit_centre [list [expr {$unit_x / $unit_cells}] [expr {$unit_y / $unit_cells}]]]

set out [open $::env(TRACE_OUT).endpoint w]
puts $out $endpoint
close $out
set out [open $::env(TRACE_OUT) w]
puts $out [list build $signoff]
puts $out [list endpoint $endpoint]
puts $out [list signoff_slack $signoff_slack]
puts $out [list die [list $width $height]]
puts $out [list figures [dict merge $figures [dict create cell_delay $cell_total wire_delay $wire_total]]]
puts $out [list cells $cells]
puts $out [list end $end]
puts $out [list cone $cone]
puts $out [list place $place]
close $out
puts [format "%s: slack %.1f ps, cell delay %.1f ps, wire delay %.1f ps, %d cells" $endpoint \
    [dict get $figures slack] $cell_total $wire_total [llength $cells]]
