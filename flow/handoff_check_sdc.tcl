# Read-back of one mode's stand-alone SDC: it sources nothing and uses no variable, and the timer reads it on the
# netlist without a warning, with the clocks of the mode's own SDC

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
foreach library [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design gardon_bde
set mode $::env(HANDOFF_MODE)
set faults {}

# Text: no script, variable or command outside the braces of a name, but the object queries
set file [open $::env(HANDOFF_SDC)]
set text [read $file]
close $file
set number 0
foreach line [split $text "\n"] {
    incr number
    if {[regexp {^\s*#} $line]} continue
    set bare [regsub -all {\{[^\}]*\}} $line {}]
    if {[regexp {^\s*source\M} $bare]} { lappend faults "line $number sources a script: $line" }
    if {[string first "\$" $bare] >= 0} { lappend faults "line $number uses a variable: $line" }
    foreach {match command} [regexp -all -inline {\[\s*(\w+)} $bare] {
        if {![regexp {^(get_|all_)} $command] && $command ne "list"} {
            lappend faults "line $number runs $command: $line"
        }
    }
}

# The timer reads it without a warning
if {[catch {with_output_to_variable messages { read_sdc $::env(HANDOFF_SDC) }} message]} {
    lappend faults "read_sdc: $message"
    set messages ""
}
foreach line [split $messages "\n"] {
    if {[regexp {^\[?(WARNING|ERROR)|^(Warning|Error)} $line]} { lappend faults "read_sdc: $line" }
}

# Clocks and periods as the mode's own SDC creates them
set file [open $::env(HANDOFF_MODE_SDC)]
set source_text [read $file]
close $file
set expected {}
foreach {match name period} [regexp -all -inline -line {^\s*create_clock -name (\S+) -period (\S+)} $source_text] {
    dict set expected $name $period
}
set clocks {}
foreach clock [all_clocks] {
    dict set clocks [get_name $clock] [sta::time_sta_ui [$clock period]]
}
dict for {name period} $expected {
    if {![dict exists $clocks $name]} {
        lappend faults "no clock $name"
    } elseif {abs([dict get $clocks $name] - $period) > 1e-3} {
        lappend faults "$name has the period [dict get $clocks $name], not $period"
    }
}
if {![dict size $expected] || [dict size $clocks] != [dict size $expected]} {
    lappend faults "clocks [dict keys $clocks], the mode's SDC creates [dict keys $expected]"
}

set counts {}
foreach line [split $text "\n"] {
    if {[regexp {^(set_input_delay|set_output_delay|set_case_analysis|set_max_delay|set_false_path)} $line -> command]} {
        dict incr counts $command
    }
}
set result [open $::env(HANDOFF_RESULT) w]
puts $result "sdc $mode: [expr {[llength $faults] ? "FAIL" : "PASS"}] clocks [join [lmap {name period} $clocks { format "%s %g ps" $name $period }] {, }];\
    [join [lmap {command count} $counts { format "%d %s" $count $command }] {, }]"
foreach fault [lrange $faults 0 9] {
    puts $result "sdc $mode:   $fault"
}
close $result
