# Read-back of the timing model at one corner, with the LEF abstract, by the timer: a small top that instantiates the
# block times the port figures, which must come within HANDOFF_TOLERANCE_PS of the block's flat timing.

set corner $::env(HANDOFF_CORNER)
set input $::env(HANDOFF_INPUT)
set output $::env(HANDOFF_OUTPUT)
set tolerance $::env(HANDOFF_TOLERANCE_PS)
set faults {}
read_lef $::env(TECH_LEF)
read_lef $::env(HANDOFF_LEF)
set libraries [dict get {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]
foreach library $::env($libraries) {
    read_liberty $library
}
read_liberty $::env(HANDOFF_LIB)

# Header note on the SRAM views
set file [open $::env(HANDOFF_LIB)]
set text [read $file]
close $file
if {![regexp {^/\*[^*]*\* [^\n]*model at ([A-Z]+) } $text -> named] || [string tolower $named] ne $corner} {
    lappend faults "the header does not name the corner [string toupper $corner]"
}
if {![string match "*typical-only SRAM models*" [string range $text 0 2000]]} {
    lappend faults "the header does not say that the model rests on typical-only SRAM models"
}

# The same pins in the model and the abstract
set master [[ord::get_db] findMaster gardon_bde]
if {$master eq "NULL"} { error "no macro gardon_bde in $::env(HANDOFF_LEF)" }
set lef_pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { lappend lef_pins [$mterm getName] }
}
set lib_pins [lmap {match name} [regexp -all -inline -line {^\s*pin\("([^"]+)"\)} $text] { set name }]
set only_lef {}
foreach name $lef_pins {
    dict set only_lef $name 1
}
set only_lib {}
foreach name $lib_pins {
    if {[dict exists $only_lef $name]} {
        dict unset only_lef $name
    } else {
        lappend only_lib $name
    }
}
set only_lef [dict keys $only_lef]
if {[llength $only_lef]} { lappend faults "[llength $only_lef] LEF pins not in the model, first [lindex $only_lef 0]" }
if {[llength $only_lib]} { lappend faults "[llength $only_lib] model pins not in the LEF, first [lindex $only_lib 0]" }

# Small top: the clock of the two ports, and the ports, straight to the block
set file [open $::env(HANDOFF_MODEL_SDC)]
set lines [split [read $file] "\n"]
close $file
foreach line $lines {
    if {[regexp {^set_input_delay .*-clock \[get_clocks \{([^\}]+)\}\].*\[get_ports \{([^\}]+)\}\]$} $line -> clock port] &&
        $port eq $input} {
        set port_clock $clock
    }
}
if {![info exists port_clock]} { error "$input has no input delay in $::env(HANDOFF_MODEL_SDC)" }
set clock_port ""
set pattern [format {^create_clock -name %s .*\[get_ports \{([^\}]+)\}\]} $port_clock]
foreach line $lines {
    if {[regexp $pattern $line -> clock_port]} break
}
if {$clock_port eq ""} { error "no source port for the clock $port_clock" }
set top $::env(HANDOFF_TOP)
set file [open $top w]
puts $file "module handoff_top ($clock_port, $input, $output);"
puts $file "  input $clock_port;"
puts $file "  input $input;"
puts $file "  output $output;"
puts $file ""
puts $file "  gardon_bde u_block (.$clock_port\($clock_port\), .$input\($input\), .$output\($output\));"
puts $file "endmodule"
close $file
read_verilog $top
link_design handoff_top

# The clock, the two ports' drivers and loads, and the derates on every cell, as the model's constraints give them.
# The model's clock-to-output arcs come without the derates and its setup and hold arcs with them, so the top derates
# the block instance as the block's own timing does its cells.
set clock_lines [list [format {^create_clock -name %s } $port_clock] [format {^set_clock_uncertainty .* %s$} $port_clock] \
    [format {^set_propagated_clock \[get_clocks \{%s\}\]$} $port_clock] {^set_timing_derate -(early|late) [0-9.]+$}]
foreach line $lines {
    set take 0
    foreach pattern $clock_lines {
        if {[regexp $pattern $line]} { set take 1 }
    }
    if {[regexp {^(set_driving_cell|set_load) .*\[get_ports \{([^\}]+)\}\]$} $line -> command port] &&
        $port in [list $input $output]} {
        set take 1
    }
    if {$take} { eval $line }
}
set_input_delay 0 -clock $port_clock [get_ports $input]
set_output_delay 0 -clock $port_clock [get_ports $output]

# Figures against the flat ones
set flat {}
set file [open $::env(HANDOFF_FIGURES)]
foreach line [split [read $file] "\n"] {
    if {[llength $line] == 3} { dict set flat [lindex $line 0] [lindex $line 1] }
}
close $file
set report {}
foreach {name side from to} [list input_setup max $input {} input_hold min $input {} \
        output_max max {} $output output_min min {} $output] {
    if {$from ne ""} {
        set path [lindex [find_timing_paths -from [get_ports $from] -path_delay $side] 0]
    } else {
        set path [lindex [find_timing_paths -to [get_ports $to] -path_delay $side] 0]
    }
    if {$path eq ""} {
        lappend faults "$name: no path in the top"
        continue
    }
    if {![dict exists $flat $name]} { error "no flat figure $name in $::env(HANDOFF_FIGURES)" }
    set view [sta::time_sta_ui [$path slack]]
    set difference [expr {$view - [dict get $flat $name]}]
    lappend report [format "%s view %.2f flat %.2f ps (%+.2f)" $name $view [dict get $flat $name] $difference]
    if {abs($difference) > $tolerance} {
        lappend faults [format "%s: the view gives %.2f ps, the flat block %.2f ps" $name $view [dict get $flat $name]]
    }
}

set result [open $::env(HANDOFF_RESULT) w]
puts $result "liberty at $corner: [expr {[llength $faults] ? "FAIL" : "PASS"}] [llength $lib_pins] pins as in the LEF;\
    slack from $input and to $output: [join $report {; }]"
foreach fault $faults {
    puts $result "liberty at $corner:   $fault"
}
close $result
