# Gardon-BDE functional mode (times in ps, loads in fF)

# Clocks
create_clock -name core_clk -period 1176 [get_ports core_clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so they get twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# Test controls
# The layout flow sets SCAN_PATHS_TIMED and leaves both free, so that its repair meets setup and hold on the shift
# paths as well.
if {![info exists ::env(SCAN_PATHS_TIMED)]} {
    # Mission mode holds the scan enable low.
    set_case_analysis 0 [get_ports scan_en]
    # Mission mode holds the clock gates' test enable low.
    set_case_analysis 0 [get_ports test_mode]
    # Mission mode ties the scan inputs low.
    set_case_analysis 0 [get_ports scan_in*]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [get_ports {eng_* apb_* core_clk pclk core_rst_n presetn scan_en test_mode scan_in* scan_out*}]
set_load 20 [get_ports axi_*]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set peripheral [at_mean_arrival pclk]

# Engine links
set engine_in [get_ports {eng_dsp*_ready eng_sts*_valid eng_sts*_data*}]
set engine_out [get_ports {eng_dsp*_valid eng_dsp*_data* eng_sts*_ready}]
set_input_delay {*}$core -max 470 $engine_in
set_input_delay {*}$core -min 0 $engine_in
set_output_delay {*}$core -max 470 $engine_out
set_output_delay {*}$core -min 0 $engine_out

# AXI read and write masters
set axi_in [get_ports {axi_arready axi_rvalid axi_rdata* axi_rresp* axi_rlast axi_awready axi_wready axi_bvalid axi_bresp*}]
set axi_out [get_ports {axi_arvalid axi_araddr* axi_arlen* axi_aruser* axi_rready axi_awvalid axi_awaddr* axi_awuser* axi_wvalid axi_wdata* axi_bready}]
set_input_delay {*}$core -max 590 $axi_in
set_input_delay {*}$core -min 0 $axi_in
set_output_delay {*}$core -max 590 $axi_out
set_output_delay {*}$core -min 0 $axi_out

# APB
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$peripheral -max 4500 $apb_in
set_input_delay {*}$peripheral -min 0 $apb_in
set_output_delay {*}$peripheral -max 4500 $apb_out
set_output_delay {*}$peripheral -min 0 $apb_out

# Hold margin at the input ports in the layout flow
# Repair asks 8 ps more hold at the functional inputs than inside the block. With the same margin everywhere,
# sign-off left the inputs 5 ps short of the inside's (+4.9 ps against +9.4 ps at FF), and at the top that margin
# is all there is for skew between the sending register's clock branch and ours.
if {[info exists ::env(SCAN_PATHS_TIMED)]} {
    set_input_delay {*}$core -min -8 $engine_in
    set_input_delay {*}$core -min -8 $axi_in
    set_input_delay {*}$peripheral -min -8 $apb_in
}

# Scan inputs in the layout flow
# With the test controls free, repair meets hold from each scan input as shift mode times it: against the clock of
# its chain, from the mean clock arrival. Shift runs at 10 ns, so no setup budget is given here.
if {[info exists ::env(SCAN_PATHS_TIMED)]} {
    set fanout [expr {[llength [info commands all_fanout]] ? "all_fanout" : "get_fanout"}]
    set peripheral_registers [lmap cell [all_registers -cells -clock pclk] { get_full_name $cell }]
    foreach port [get_ports scan_in*] {
        set clock $core
        foreach cell [get_cells -quiet -of_objects [$fanout -from $port -endpoints_only -flat]] {
            if {[get_full_name $cell] in $peripheral_registers} { set clock $peripheral }
        }
        set_input_delay {*}$clock -max 0 $port
        set_input_delay {*}$clock -min 0 $port
    }
}

# The scan outputs carry no data in mission mode, so they are bounded like the asynchronous ports: one core_clk
# period, and no hold check.
set_max_delay -ignore_clock_latency -to [get_ports scan_out*] 1176
set_false_path -hold -to [get_ports scan_out*]

# Crossings between core_clk and pclk go through synchronizers and Gray-coded or held words. Each path is bounded to
# one core_clk period so that the bits of a word arrive together, and hold is not checked across the clocks.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pclk] 1176
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core_clk] 1176
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]

# The resets assert asynchronously and are released through two-flop synchronizers. Their paths are bounded to one
# core_clk period so that assertion reaches every synchronizer together, and hold is not checked on them.
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n presetn}] 1176
set_false_path -hold -from [get_ports {core_rst_n presetn}]
