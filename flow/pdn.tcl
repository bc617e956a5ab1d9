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
# Each bump row has two VDD and two VSS straps on M8 inside its pad, alternating, and each bump column the same on
# M9, so every bump lands on two straps of its own net. M8 and M9 are thin, and the second pair halves the
# resistance from a bump into the mesh. The four straps span the middle 11.2 um of the 16 um pad, which keeps the
# first column inside the core and the straps beside the keep-out 2.4 um clear of it.
set mesh_width 1.6
set mesh_gap 1.6
set first_column [expr {fmod(2.0 * $width / 3 + $bump_pitch / 2, $bump_pitch)}]
set first_row [expr {fmod($height / 2.0 + $bump_pitch / 2, $bump_pitch)}]
set pair_centres {-4.8 1.6}

# Core grid
# Strap offsets count from the core's corner to the strap's centre.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.352 -pitch 10.8 -offset 1.0
foreach centre $pair_centres {
    add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_gap -pitch $bump_pitch \
        -offset [expr {$first_row + $centre - $core_y}]
    add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_gap -pitch $bump_pitch \
        -offset [expr {$first_column + $centre - $core_x}]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default cuts between M6 and M7, and between M8 and M9, stand closer than the via spacing rules allow.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs
# Their M4 supply pins meet M5 straps five times as dense as the core's, since each SRAM draws 3 to 4 mW through
# them; the gather SRAMs, 8.4 um wide, would otherwise meet a single pair.
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
