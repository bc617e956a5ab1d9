# Power grid: M1 rails, M2 followpins, straps on M5 to M7, and an M8/M9 mesh that the bumps land on

# Supply pins
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Mesh under the bumps
# M8 and M9 carry only the supplies, so each holds a VDD and a VSS strap every 5.4 um, which leaves no M7 strap more
# than 2.7 um from the mesh and puts straps of both nets under every 16 um bump pad. The layers are thin (about 0.4
# ohm a square), so a sparser mesh made M7 the largest part of the drop. Straps stop at the keep-out's obstructions.
set mesh_width 1.6
set mesh_gap 1.1
set mesh_pitch 5.4

# Core grid
# Strap offsets count from the core's corner to the strap's centre.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.352 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_gap -pitch $mesh_pitch -offset 1.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_gap -pitch $mesh_pitch -offset 1.0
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
