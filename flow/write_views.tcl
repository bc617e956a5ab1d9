# DEF and netlist of a saved stage, for the checks that read them

read_db $::env(VIEW_ODB)
write_def $::env(VIEW_DEF)
write_verilog -remove_cells {TAPCELL*} $::env(VIEW_NETLIST)
