# Gardon-BDE scan shift mode (times in ps, loads in fF)

# Clocks
# The tester shifts both clocks at 10 ns from one source, so they are timed together in this mode.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan chains by clock
# A chain holds the registers of one clock. Its ports are sorted here, before case analysis stops the clock at the
# gates whose test enable is held. Some timers name the queries get_fanout and get_fanin.
set fanout [expr {[llength [info commands all_fanout]] ? "all_fanout" : "get_fanout"}]
set fanin [expr {[llength [info commands all_fanin]] ? "all_fanin" : "get_fanin"}]
set peripheral_registers [lmap cell [all_registers -cells -clock pclk] { get_full_name $cell }]
set scan_core {}
set scan_peripheral {}
foreach port [get_ports {scan_in* scan_out*}] {
    if {[get_property $port direction] eq "input"} {
        set ends [$fanout -from $port -endpoints_only -flat]
    } else {
        set ends [$fanin -to $port -startpoints_only -flat]
    }
    set chain scan_core
    foreach cell [get_cells -quiet -of_objects $ends] {
        if {[get_full_name $cell] in $peripheral_registers} { set chain scan_peripheral }
    }
    lappend $chain $port
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so they get twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# Shift holds the scan enable high.
set_case_analysis 1 [get_ports scan_en]
# Shift holds the clock gates open and the synchronized resets inactive.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [get_ports {eng_* apb_* core_clk pclk core_rst_n presetn scan_en test_mode scan_in* scan_out*}]
set_load 20 [get_ports axi_*]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set peripheral [at_mean_arrival pclk]

# Ports, each against the clock of the registers behind it, with the APB budget
set core_in [get_ports {eng_dsp*_ready eng_sts*_valid eng_sts*_data* axi_arready axi_rvalid axi_rdata* axi_rresp* axi_rlast
    axi_awready axi_wready axi_bvalid axi_bresp*}]
set core_out [get_ports {eng_dsp*_valid eng_dsp*_data* eng_sts*_ready axi_arvalid axi_araddr* axi_arlen* axi_aruser*
    axi_rready axi_awvalid axi_awaddr* axi_awuser* axi_wvalid axi_wdata* axi_bready}]
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]
foreach {clock inputs outputs} [list $core $core_in $core_out $peripheral $apb_in $apb_out] {
    set_input_delay {*}$clock -max 4500 $inputs
    set_input_delay {*}$clock -min 0 $inputs
    set_output_delay {*}$clock -max 4500 $outputs
    set_output_delay {*}$clock -min 0 $outputs
}

# Scan ports
foreach {clock ports} [list $core $scan_core $peripheral $scan_peripheral] {
    foreach port $ports {
        if {[get_property $port direction] eq "input"} {
            set_input_delay {*}$clock -max 4500 $port
            set_input_delay {*}$clock -min 0 $port
        } else {
            set_output_delay {*}$clock -max 4500 $port
            set_output_delay {*}$clock -min 0 $port
        }
    }
}

# Shift holds every flop on its scan input, and each chain holds the registers of one clock, so no data passes
# between the two clocks' registers in this mode. Their functional paths get no hold check here; setup stays bounded
# by the shift period.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]

# The resets assert asynchronously and are released through two-flop synchronizers. Their paths are bounded to one
# shift period, and hold is not checked on them.
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n presetn}] 10000
set_false_path -hold -from [get_ports {core_rst_n presetn}]
