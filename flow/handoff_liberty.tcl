# Timing model of the block's ports at one corner, for the hand-off. Each corner is written in a session of its
# own, since with several corners loaded the fast model can take the slow corner's clock-to-output.

set corner $::env(HANDOFF_CORNER)
set libraries [dict get {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]
foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
    read_liberty $library
}
read_db $::env(VIEW_ODB)
read_spef $::env(HANDOFF_SPEF)

# Constraints of the functional mode without the clocks' driving cells, which a timing model can count into every
# arc. The top's own clock tree drives these pins.
set file [open $::env(HANDOFF_FUNC_SDC)]
set lines [split [read $file] "\n"]
close $file
set clock_ports {}
foreach line $lines {
    if {[regexp {^create_clock .*\[get_ports \{([^\}]+)\}\]} $line -> port]} { lappend clock_ports $port }
}
if {![llength $clock_ports]} { error "no clock in $::env(HANDOFF_FUNC_SDC)" }
set file [open $::env(HANDOFF_MODEL_SDC) w]
foreach line $lines {
    if {[regexp {^set_driving_cell .*\[get_ports \{([^\}]+)\}\]$} $line -> port] && $port in $clock_ports} continue
    puts $file $line
}
close $file
read_sdc $::env(HANDOFF_MODEL_SDC)

# The layout tool's own session settings for the model, from the tool folder: it must time each gate's inputs one
# by one, as sign-off does, where one signal drives several of them.
source $::env(HANDOFF_MODEL_SETTINGS)

set lib $::env(HANDOFF_LIB)
write_timing_model -library_name gardon_bde_$corner $lib.written

# Derates
# The writer puts the late and early derates into the setup and hold arcs, and leaves the clock-to-output arcs and
# the clock's insertion at their nominal values. Those are scaled here, so that every arc holds the derate: the
# clock-to-output arcs and the latest insertion by the late factor, the earliest insertion by the early one.
set derates {}
foreach line $lines {
    if {[regexp {^set_timing_derate -(early|late) ([0-9.]+)$} $line -> side factor]} { dict set derates $side $factor }
}
if {![dict exists $derates late] || ![dict exists $derates early]} {
    error "no early and late derate in $::env(HANDOFF_FUNC_SDC)"
}
set file [open $lib.written]
set written [split [read $file] "\n"]
close $file
set type ""
set table ""
set scaled {}
set counts {}
foreach line $written {
    if {[regexp {^\s*timing\(\) \{} $line]} { set type "" }
    regexp {^\s*timing_type : (\w+);} $line -> type
    if {[regexp {^\s*(\w+)\(\w+\) \{$} $line -> table]} {
        set factor 1
        if {$table in {cell_rise cell_fall}} {
            switch -glob -- $type {
                rising_edge - falling_edge - combinational* - max_clock_tree_path { set factor [dict get $derates late] }
                min_clock_tree_path { set factor [dict get $derates early] }
                "" { error "a $table table before any timing_type in the written model" }
            }
        }
        if {$factor != 1} { dict incr counts $type }
    }
    if {[info exists factor] && $factor != 1 && [regexp {^(\s*(?:values\()?)"([-0-9.,]+)"(.*)$} $line -> head numbers tail]} {
        set numbers [join [lmap value [split $numbers ,] { format %.2f [expr {$value * $factor}] }] ,]
        set line "$head\"$numbers\"$tail"
    }
    if {[regexp {^\s*\}} $line]} { set factor 1 }
    lappend scaled $line
}
if {![dict exists $counts rising_edge] || ![dict exists $counts max_clock_tree_path] ||
    ![dict exists $counts min_clock_tree_path]} {
    error "the written model has no clock-to-output or insertion tables to derate: $counts"
}
set file [open $lib.written w]
puts -nonewline $file [join $scaled "\n"]
close $file

# Header
# The SRAM views are read from the kit's files, so the note says what they hold.
set file [open $lib.written]
set text [read $file]
close $file
regexp {nom_voltage : ([0-9.]+);} $text -> voltage
regexp {nom_temperature : ([0-9.-]+);} $text -> temperature
set srams {}
foreach library $::env(ADDITIONAL_LIBS) {
    set file [open $library]
    set sram_text [read $file]
    close $file
    if {![regexp {library\s*\(\s*(\w+)\s*\)} $sram_text -> name] ||
        ![regexp {default_operating_conditions\s*:\s*([^;\s]+)\s*;} $sram_text -> conditions] ||
        ![regexp {nom_voltage\s*:\s*([0-9.]+)\s*;} $sram_text -> sram_voltage] ||
        ![regexp {nom_temperature\s*:\s*([0-9.-]+)\s*;} $sram_text -> sram_temperature]} {
        error "can't read the operating conditions of $library"
    }
    lappend srams "$name ($conditions, [format %g $sram_voltage] V, [format %g $sram_temperature] C)"
}
set late [format %g [expr {100 * ([dict get $derates late] - 1)}]]
set early [format %.4f [expr {[dict get $derates early] / [dict get $derates late]}]]
set note [list \
    "Gardon-BDE timing model at [string toupper $corner] ([format %g $voltage] V, [format %g $temperature] C), functional mode" \
    "Written from the routed block with its extracted parasitics. Every arc holds the block's $late% derate for" \
    "on-chip variation: the setup and hold arcs as the block's own timing reads them, the clock-to-output arcs and" \
    "the latest clock insertion at their late value, and the earliest insertion at its early value. A top sets no" \
    "late derate on this instance, and an early cell-delay derate of $early on it, which gives the clock-to-output" \
    "arcs their early value for hold." \
    "" \
    "It rests on typical-only SRAM models. The kit gives each SRAM a single Liberty view, which the block uses at" \
    "every corner with twice the cells' derate:"]
foreach sram $srams {
    lappend note "  $sram"
}
lappend note "Figures that depend on the SRAMs' timing are estimates."
set file [open $lib w]
puts $file "/*"
foreach line $note {
    puts $file [string trimright " * $line"]
}
puts $file " */"
puts -nonewline $file $text
close $file
file delete $lib.written
