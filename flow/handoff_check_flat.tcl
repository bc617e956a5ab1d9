# Read-back of the netlist and the SPEF at one corner: flat timing of the block, which gives the port figures that
# its timing model must match, and the share of driven nets that the SPEF annotates

set corner $::env(HANDOFF_CORNER)
set input $::env(HANDOFF_INPUT)
set output $::env(HANDOFF_OUTPUT)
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

# The model's constraints, with the two ports' delays set to 0 from their clock's edge
set file [open $::env(HANDOFF_MODEL_SDC)]
set lines [split [read $file] "\n"]
close $file
set flat_sdc $::env(HANDOFF_FIGURES).sdc
set file [open $flat_sdc w]
foreach line $lines {
    if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].*\[get_ports \{([^\}]+)\}\]$} $line \
            -> kind clock port] && $port in [list $input $output]} {
        set port_clock($port) $clock
        continue
    }
    puts $file $line
}
close $file
foreach port [list $input $output] {
    if {![info exists port_clock($port)]} { error "$port has no port delay in $::env(HANDOFF_MODEL_SDC)" }
}
read_sdc $flat_sdc
set_input_delay 0 -clock $port_clock($input) [get_ports $input]
set_output_delay 0 -clock $port_clock($output) [get_ports $output]
read_spef $::env(HANDOFF_SPEF)

# Port figures: slack of the worst path from the input and to the output, late and early
set figures [open $::env(HANDOFF_FIGURES) w]
foreach {name side from to} [list input_setup max $input {} input_hold min $input {} \
        output_max max {} $output output_min min {} $output] {
    if {$from ne ""} {
        set path [lindex [find_timing_paths -from [get_ports $from] -path_delay $side] 0]
    } else {
        set path [lindex [find_timing_paths -to [get_ports $to] -path_delay $side] 0]
    }
    if {$path eq ""} { error "no $side path for $name" }
    puts $figures [format "%s %.2f %s" $name [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
}
close $figures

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
puts $result "netlist at $corner: PASS [llength [get_cells *]] instances linked, [llength [get_ports *]] ports"
close $result
