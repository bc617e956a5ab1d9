# Power grid: M1 rails, M2 followpins, straps on M5 to M7, and an M8/M9 mesh under the bump array

source [file join [file dirname [info script]] bumps.tcl]

# Supply pins
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [expr {[$die dx] / $um}]
set height [expr {[$die dy] / $um}]
set core_x [expr {[$core xMin] / $um}]
set core_y [expr {[$core yMin] / $um}]

# Mesh under the bumps
# Each bump row has a VDD and a VSS strap on M8 inside its pad, and each bump column the same on M9, so every bump
# lands on straps of its own net. Both sit in the upper (eastern) half of the pad, which keeps the first column's
# pair inside the core and both pairs next to the keep-out clear of it.
set mesh_width 1.6
set mesh_gap 3.2
set mesh_inset 0.8
set first_column [expr {fmod(2.0 * $width / 3 + $bump_pitch / 2, $bump_pitch)}]
set first_row [expr {fmod($height / 2.0 + $bump_pitch / 2, $bump_pitch)}]
set column_offset [expr {$first_column + $mesh_inset + $mesh_width / 2 - $core_x}]
set row_offset [expr {$first_row + $mesh_inset + $mesh_width / 2 - $core_y}]

# Core grid
# Strap offsets count from the core's corner to the strap's centre.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.352 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_gap -pitch $bump_pitch -offset $row_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_gap -pitch $bump_pitch -offset $column_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default cuts between M6 and M7, and between M8 and M9, stand closer than the via spacing rules allow.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs: their M4 supply pins meet the M5 straps above them
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}
