# Read-back of the netlist and the SPEF at one corner: flat timing of the block, which gives every port's figures
# that its timing model must match, and the share of driven nets that the SPEF annotates

source [file join [file dirname [info script]] handoff_check_ports.tcl]

set corner $::env(HANDOFF_CORNER)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
set libraries [dict get {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]
foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
    read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design gardon_bde

# The model's constraints, with every port delay at 0 from its clock's edge
set constraints [port_constraints $::env(HANDOFF_MODEL_SDC)]
set flat_sdc $::env(HANDOFF_FIGURES).sdc
set file [open $flat_sdc w]
puts $file [join [dict get $constraints commands] "\n"]
close $file
read_sdc $flat_sdc
read_spef $::env(HANDOFF_SPEF)

# Port figures, and why a port has none
set figures [port_figures $constraints]
set clock_ports [dict values [dict get $constraints clock_ports]]
set case_ports [dict get $constraints case_ports]
set file [open $::env(HANDOFF_FIGURES) w]
set reasons {}
set untimed 0
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[dict exists $figures $name]} {
        dict for {clock slacks} [dict get $figures $name] {
            puts $file [list figure $name $clock {*}$slacks]
        }
        continue
    }
    set direction [get_property $port direction]
    set net [get_nets -quiet $name]
    set loads {}
    set level ""
    if {$net ne ""} {
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            regexp {^TIE(HI|LO)} [get_property [get_cells -of_objects $driver] ref_name] -> level
        }
    }
    if {$name in $clock_ports} {
        set reason "clock"
    } elseif {$name in $case_ports} {
        set reason "held by case analysis"
    } elseif {$direction eq "input" && ![llength $loads]} {
        set reason "not connected inside the block"
    } elseif {$direction eq "output" && $level ne ""} {
        set reason [expr {$level eq "HI" ? "tied to 1 inside the block" : "tied to 0 inside the block"}]
    } else {
        set reason "no timed path"
    }
    puts $file [list none $name $reason]
    dict lappend reasons $reason $name
    incr untimed
}

# Clock figures: the minimum period over paths between registers, and the earliest and latest insertion at the
# registers' and SRAMs' clock pins
foreach clock [dict keys [dict get $constraints clock_ports]] {
    # report_clock_min_period's own figure, without port paths, in the design's time unit
    set period [sta::format_time [sta::find_clk_min_period [get_clocks $clock] 0] 4]
    if {![string is double -strict $period] || $period <= 0} { error "no minimum period of $clock: $period" }
    set earliest ""
    set latest ""
    foreach pin [all_registers -rise_clock [get_clocks $clock] -clock_pins] {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} continue
        if {$earliest eq "" || $early < $earliest} { set earliest $early }
        if {$latest eq "" || $late > $latest} { set latest $late }
    }
    if {$earliest eq ""} { error "no clock arrival at the registers of $clock" }
    puts $file [list clock $clock $period $earliest $latest]
}
close $file
set timed [dict size $figures]
set ports [llength [get_ports *]]
set port_summary [lmap {reason names} $reasons { format "%d %s" [llength $names] $reason }]
set port_verdict [expr {$timed && $timed + $untimed == $ports ? "PASS" : "FAIL"}]

# SPEF coverage
# A driver that the SPEF leaves out passes only where its net has no load, such as an adder's unused carry.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $text -> missing] ||
    ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "unparsed report_parasitic_annotation: $text"
}
set driven 0
foreach net [get_nets *] {
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == output"]] ||
        [llength [get_ports -quiet -of_objects $net -filter "direction == input"]]} {
        incr driven
    }
}
set loaded {}
foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } else {
        error "unparsed line of report_parasitic_annotation: $line"
    }
    if {$net ne "" && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]] ||
                       [llength [get_ports -quiet -of_objects $net -filter "direction == output"]])} {
        lappend loaded $name
    }
}
set share [expr {100.0 * ($driven - $missing - $partial) / max($driven, 1)}]
set figure [format "%d of %d driven nets annotated (%.3f%%), %d partly; %d unannotated, %d of them with a load" \
    [expr {$driven - $missing - $partial}] $driven $share $partial $missing [llength $loaded]]
set verdict [expr {$partial || [llength $loaded] ? "FAIL" : "PASS"}]
set result [open $::env(HANDOFF_RESULT) w]
puts $result "spef at $corner: $verdict $figure"
foreach name [lrange $loaded 0 9] {
    puts $result "spef at $corner:   unannotated driver with a load: $name"
}
puts $result "netlist at $corner: PASS [llength [get_cells *]] instances linked, $ports ports"
puts $result "ports at $corner: $port_verdict $timed of $ports ports timed from or to a clock with port delays of 0;\
    without a path: [join $port_summary {, }]"
close $result
