# Constraints of one mode that stand alone, for the hand-off. The mode's SDC is read on the routed block at all
# three corners, so that each port delay counts from the register nearest the mean clock arrival at every corner,
# and written out with its values resolved.

define_corners slow typical fast
foreach {corner libraries} {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} {
    foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
        read_liberty -corner $corner $library
    }
}
read_db $::env(VIEW_ODB)
read_spef $::env(HANDOFF_SPEF)

# The layout flow frees the test controls with SCAN_PATHS_TIMED, which is no part of the mode.
unset -nocomplain ::env(SCAN_PATHS_TIMED)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
write_sdc -digits 4 $::env(HANDOFF_SDC).written

# The driving cells name the slow corner's library, which no other corner has. Without the name, the cell is
# taken from whichever corner's library the reader has loaded.
set file [open $::env(HANDOFF_SDC).written]
set text [read $file]
close $file
regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text

# Title lines
set file [open $::env(HANDOFF_MODE_SDC)]
gets $file title
close $file
set file [open $::env(HANDOFF_SDC) w]
puts $file $title
puts $file "# Written from [file tail $::env(HANDOFF_MODE_SDC)] on the routed block, each port delay from a named register"
puts -nonewline $file $text
close $file
file delete $::env(HANDOFF_SDC).written
