# Synthesis of the flat block for gatesyn, driven by tools.mk

set top $::env(DESIGN_NAME)
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# Libraries
# The slow corner's cells first, since the first file sets the units; the SRAM views last.
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)
read_liberty {*}$::env(SYNTH_MACRO_LIBS)
read_lef {*}$::env(SYNTH_LEFS)

# Design
# Registers keep their names and are neither dropped nor joined, so that they pair with the RTL's one by one.
set parameters {}
foreach parameter $::env(SYNTH_PARAMETERS) { lappend parameters -parameter $parameter }
read_rtl -top $top {*}$parameters {*}$::env(RTL_FILES)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {core_rst_n presetn}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# Results
write_netlist $out/netlist.v
write_reference $out/reference.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
