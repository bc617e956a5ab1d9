# Gardon-BDE layout settings, by stage of the flow

export DESIGN_NAME = gardon_bde
export DESIGN_NICKNAME = gardon_bde
export PLATFORM = asap7
export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)

# Libraries
# RVT comes first: it holds the port driver of the budgets and gives flops, taps and ties. LVT and SLVT serve repair.
export ASAP7_USE_VT = RVT LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export CORNER = WC
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
# Outline 3:2, sized by 'make outline' from the synthesized netlist at NSLOTS 128 (9,146 um2 of cells and 18,442
# flops, 11,914 um2 with scan, repair, tree and hold estimated) for 52% of the core less the keep-out. It is fixed
# at RTL freeze.
export DIE_AREA = 0 0 234.09 156.06
export CORE_AREA = 1.08 1.08 233.01 154.98
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/keepout.tcl
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/bump_pins.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/fastroute.tcl

# Placement
# Scan flops go in before global placement, and the chains are stitched by location after it.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export PLACE_DENSITY = 0.62
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/spread.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/place_post.tcl
export SCAN_CHAINS = 32
export SCAN_CHAIN_LIMIT = 600

# Clock tree
# A BUFx12 tree with trunks priced on M5, the SRAMs hung on the register tree after it is built, and the constraints
# read again before repair so that port budgets count from the mean clock arrival.
export CTS_ARGS = -buf_list BUFx12_ASAP7_75t_R -root_buf BUFx12_ASAP7_75t_R -max_skew 50 -apply_ndr half
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts_post.tcl
export FLOW_SDC = $(PROJECT_DIR)/constraints/func.sdc
export SETUP_SLACK_MARGIN = 10
# Hold is repaired to 10 ps on the flow's estimates. At 5 ps the routed block kept only +1.7 ps at FF in
# sign-off (runs 18 and 20), too thin for a top that times the block flat with its own clock tree; at 10 ps
# every path inside the block keeps at least 9.4 ps at FF (run 21).
export HOLD_SLACK_MARGIN = 10

# Timing
# The test controls stay free in the flow's constraints, so that repair also covers the shift paths.
export SCAN_PATHS_TIMED = 1

# Final report
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/layer_rc.tcl
