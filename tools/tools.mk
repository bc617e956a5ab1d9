# Tools of the flow and their command lines, included by the Makefile

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
THREADS := 8

# Synthesis: gatesyn at the slow corner, all three thresholds, SRAM views last
SYNTH_VTS := RVT LVT SLVT
SYNTH_LIBS := $(foreach vt,$(SYNTH_VTS),\
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SYNTH_MACRO_LIBS := $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeregfile_128x64.lib
SYNTH_LEFS := $(LEF_DIR)/asap7_tech_1x_201209.lef \
	$(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
	$(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(LEF_DIR)/fakeram_256x64.lef $(LEF_DIR)/fakeregfile_128x64.lef
# Plain flops only (the flow swaps in their scan twins); no negative-edge flops or latches
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
SYNTH_EFFORT := medium
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_TOOL_INPUTS := $(SYNTH_SCRIPT)
SYNTH_SETTINGS := $(shell gatesyn --version 2>&1 | head -1) $(SYNTH_LIBS) $(SYNTH_MACRO_LIBS) $(SYNTH_LEFS) \
	$(SYNTH_DONT_USE) $(SYNTH_EFFORT)
SYNTHESIZE = env DESIGN_NAME=gardon_bde SYNTH_OUT=$(1) SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_MACRO_LIBS="$(SYNTH_MACRO_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_SDC=$(2) \
	RTL_FILES="$(3)" SYNTH_PARAMETERS="$(4)" \
	gatesyn $(SYNTH_SCRIPT)

# Layout: the ORFS make flow run by laypnr
LAYOUT_TOOL := /usr/local/bin/laypnr
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* ICG*
LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(abspath $(FLOW_BUILD)) OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(THREADS) \
	DONT_USE_CELLS="$(LAYOUT_DONT_USE)"
LAYOUT_TOOL_SETTINGS := $(shell $(LAYOUT_TOOL) -version 2>&1 | tail -1) $(LAYOUT_DONT_USE) $(THREADS)
# One session of the layout tool on a script, with the flow's libraries and LEFs in its environment
LAYOUT_RUN = $(LAYOUT_FLOW) run RUN_SCRIPT=$(1)

# laypnr's repair on a routed block, which the fetch ECO's last stage calls
ROUTED_REPAIR_HOOK := tools/routed_repair.tcl

# Session settings of laypnr's own for the timing models of the hand-off
HANDOFF_MODEL_SETTINGS := tools/handoff_model.tcl

# Equivalence
EQUIV_TOOL := eqcheck

# eqcheck proves the placed netlist equal to the RTL, with scan held off: scan_en at 0, and the scan outputs taken
# off the reference and off a copy of the netlist. It refuses paths through links and inputs in its own folder, so
# it runs in the real build folder with its inputs one folder below.
EQUIV_DIR = $(realpath $(FLOW_BUILD))/eqcheck
.PHONY: equivalence
equivalence: $(FLOW_BUILD)/placed.def
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top gardon_bde -G NSLOTS=$(NSLOTS) $(foreach lib,$(SYNTH_LIBS) $(SYNTH_MACRO_LIBS),--lib $(lib)) \
		--remove-port scan_out --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/reference.v $(SYNTH_RTL) \
		> $(EQUIV_DIR)/reference.log 2>&1 || { tail $(EQUIV_DIR)/reference.log; exit 1; }
	perl -0777 -pe 's/(module gardon_bde \([^;]*?)\bscan_out,\s*/$$1/; s/(module gardon_bde \([^;]*?),\s*scan_out\)/$$1)/;' \
		-e 's/^( *)output (\[31:0\] )?scan_out;/$$1wire $$2scan_out;/m' $(FLOW_BUILD)/placed.v > $(EQUIV_DIR)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: 'gardon_bde'"; \
	  echo "verilog_design2_top: 'gardon_bde'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(SYNTH_LIBS) $(SYNTH_MACRO_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk', 'pclk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && eqcheck --config job.yaml
comma := ,

# Simulation: poppy in four states, cells without their timing
SIMULATE = poppy sim -nospecify -f $(1) --top $(2) --seed 1 $(3)
