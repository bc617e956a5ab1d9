# Netlists of the routed block for the hand-off, with and without the supply connections

source $::env(SCRIPTS_DIR)/util.tcl
foreach library [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $library
}
read_db $::env(VIEW_ODB)

# Logic only, as the timer reads it
write_verilog -remove_cells [find_physical_only_masters] $::env(HANDOFF_NETLIST)

# Taps, fill and decaps stay in the supply netlist, since they are in the layout and tie to the rails.
write_verilog -include_pwr_gnd $::env(HANDOFF_NETLIST_PG)
