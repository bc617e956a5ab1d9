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

set lib $::env(HANDOFF_LIB)
write_timing_model -library_name gardon_bde_$corner $lib.written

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
set derate ""
foreach line $lines {
    regexp {^set_timing_derate -late ([0-9.]+)$} $line -> derate
}
if {$derate eq ""} { error "no late derate in $::env(HANDOFF_FUNC_SDC)" }
set derate [format %g [expr {100 * ($derate - 1)}]]
set note [list \
    "Gardon-BDE timing model at [string toupper $corner] ([format %g $voltage] V, [format %g $temperature] C), functional mode" \
    "Written from the routed block with its extracted parasitics. The setup and hold arcs hold the block's $derate%" \
    "derate for on-chip variation and the clock-to-output arcs do not, so the top derates this instance's cell delays" \
    "by $derate%." \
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
