# Gardon-BDE build

FLOW_HOME ?= /opt/orfs/flow
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_BUILD := build/flow
SYNTH_DIR := $(FLOW_BUILD)/synth
RESULTS := $(FLOW_BUILD)/results/asap7/gardon_bde/base
KEYS := $(FLOW_BUILD)/keys
RELEASE_BUILD := build/release
RELEASE_SRC := $(RELEASE_BUILD)/src
RELEASE_DESIGN := $(RELEASE_SRC)/design.json

include tools/tools.mk
include tools/sim.mk
-include model/model.mk
include formal/formal.mk

FROZEN_RTL := $(filter %_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
NSLOTS ?= 128
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
LAYOUT_SETTINGS := flow/config.mk
GRT_SCRIPTS :=
ROUTE_SCRIPTS :=
FINAL_SCRIPTS := flow/layer_rc.tcl
SIGNOFF_CONFIG := signoff/gardon_bde.toml

# A stage that fails leaves no result behind, so that the next run makes it again.
.DELETE_ON_ERROR:
.PHONY: all synth floorplan place cts grt route final signoff outline ci-flow early check-floorplan check-floorplan-bad clean-flow FORCE
all: ci-flow

# Content keys
# A stage runs again when the hash of its inputs' contents changes, whatever their dates: its files, and the
# versions and settings of the tools that run it. Each key file is rewritten only when that hash changes, and each
# stage's result depends on its key alone.
define content_key
	@mkdir -p $(@D)
	@{ sha256sum $(1) | sed 's/ .*//'; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# The release's sources
# rtl/ and tb/ hold the design as frozen at RTL freeze (release 1.1). Each release since changes it by a patch in
# eco/, and make applies them in order to a copy in build/release/src, whose design.json names the copy's files.
# The flow, the bench, the equivalence check and sign-off read the copy. A hunk that does not apply exactly stops the
# target.
RELEASE_PATCHES := eco/bist_backgrounds.patch eco/fetch_arbitration.patch eco/dispatch_repair.patch eco/links_repair.patch \
	eco/fence_release.patch
RELEASE_COPIED := rtl tb models tests design.json doc/interface.rst flow/config.mk constraints
RELEASE_COPIED_FILES = $(shell find $(RELEASE_COPIED) -type f | sort)
RTL_FILES ?= $(patsubst rtl/%,$(RELEASE_SRC)/rtl/%,$(FROZEN_RTL))
.PHONY: release-source
release-source: $(RELEASE_DESIGN)

$(RELEASE_BUILD)/keys/source: FORCE
	$(call content_key,$(RELEASE_PATCHES) eco/design_copy.py $(RELEASE_COPIED_FILES),$(RELEASE_COPIED))
$(RELEASE_DESIGN): $(RELEASE_BUILD)/keys/source
	rm -rf $(RELEASE_SRC) && mkdir -p $(RELEASE_SRC)
	cp -r --parents $(RELEASE_COPIED) $(RELEASE_SRC)/
	for patch in $(RELEASE_PATCHES); do \
		patch -d $(RELEASE_SRC) -p1 --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done > $(RELEASE_BUILD)/patch.log || { cat $(RELEASE_BUILD)/patch.log; rm -rf $(RELEASE_SRC); exit 1; }
	python3 eco/design_copy.py $(RELEASE_SRC) "$(RELEASE_PATCHES)"
	sed -i 's/"by make eco-source: /"by make release-source: /' $@

# Synthesis
synth: $(SYNTH_DIR)/netlist.v $(RESULTS)/1_synth.odb

$(KEYS)/synth: $(RELEASE_DESIGN) FORCE
	@test -n "$(strip $(RTL_FILES))" || { echo "no RTL in $(RELEASE_SRC)/rtl"; exit 1; }
	$(call content_key,$(RTL_FILES) $(FUNC_SDC) $(SYNTH_TOOL_INPUTS),$(RTL_FILES) NSLOTS=$(NSLOTS) $(SYNTH_SETTINGS))

# Synthesis reads a copy of the RTL, which the equivalence check takes too.
SYNTH_RTL = $(addprefix $(SYNTH_DIR)/rtl/,$(notdir $(RTL_FILES)))
$(SYNTH_DIR)/netlist.v: $(KEYS)/synth
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)/rtl
	cp $(RTL_FILES) $(SYNTH_DIR)/rtl/
	$(call SYNTHESIZE,$(SYNTH_DIR),$(FUNC_SDC),$(SYNTH_RTL),NSLOTS=$(NSLOTS)) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	@grep -h -m1 "FLOW-040" $(SYNTH_DIR)/synth.log

$(KEYS)/1_synth: $(SYNTH_DIR)/netlist.v FORCE
	$(call content_key,$< $(FUNC_SDC) $(LAYOUT_SETTINGS),$(LAYOUT_TOOL_SETTINGS))
$(RESULTS)/1_synth.odb: $(KEYS)/1_synth
	mkdir -p $(RESULTS)
	cp $(SYNTH_DIR)/netlist.v $(RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	$(LAYOUT_FLOW) do-1_synth

# Outline derived from the synthesized area; the committed one stands in flow/config.mk
outline: $(RESULTS)/1_synth.odb
	$(call LAYOUT_RUN,$(CURDIR)/flow/outline.tcl) RUN_LOG_NAME_STEM=1_outline VIEW_ODB=$(abspath $<) \
		| grep -A5 "^synthesized"
	@grep -h "DIE_AREA\|CORE_AREA" flow/config.mk

# Floorplan: outline, keep-out and pins; macros; taps; power grid with the bump pins
floorplan: $(RESULTS)/2_floorplan.odb

$(KEYS)/2_1_floorplan: $(RESULTS)/1_synth.odb FORCE
	$(call content_key,$< $(LAYOUT_SETTINGS) flow/keepout.tcl flow/pins.tcl flow/fastroute.tcl,$(LAYOUT_TOOL_SETTINGS))
$(RESULTS)/2_1_floorplan.odb: $(KEYS)/2_1_floorplan
	$(LAYOUT_FLOW) do-2_1_floorplan

$(KEYS)/2_2_floorplan_macro: $(RESULTS)/2_1_floorplan.odb FORCE
	$(call content_key,$< $(LAYOUT_SETTINGS) flow/macros.tcl,$(LAYOUT_TOOL_SETTINGS))
$(RESULTS)/2_2_floorplan_macro.odb: $(KEYS)/2_2_floorplan_macro
	$(LAYOUT_FLOW) do-2_2_floorplan_macro

$(KEYS)/2_3_floorplan_tapcell: $(RESULTS)/2_2_floorplan_macro.odb FORCE
	$(call content_key,$< $(LAYOUT_SETTINGS),$(LAYOUT_TOOL_SETTINGS))
$(RESULTS)/2_3_floorplan_tapcell.odb: $(KEYS)/2_3_floorplan_tapcell
	$(LAYOUT_FLOW) do-2_3_floorplan_tapcell

$(KEYS)/2_4_floorplan_pdn: $(RESULTS)/2_3_floorplan_tapcell.odb FORCE
	$(call content_key,$< $(LAYOUT_SETTINGS) flow/pdn.tcl flow/bumps.tcl flow/bump_pins.tcl,$(LAYOUT_TOOL_SETTINGS))
$(RESULTS)/2_floorplan.odb: $(KEYS)/2_4_floorplan_pdn
	$(LAYOUT_FLOW) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# Placement: scan swap, global placement with the chains stitched after it, repair and legal placement
place: $(RESULTS)/3_place.odb $(FLOW_BUILD)/placed.def $(FLOW_BUILD)/place.rpt

$(KEYS)/3_1_place_gp_skip_io: $(RESULTS)/2_floorplan.odb FORCE
	$(call content_key,$< $(LAYOUT_SETTINGS) flow/scan_swap.tcl,$(LAYOUT_TOOL_SETTINGS))
$(RESULTS)/3_2_place_iop.odb: $(KEYS)/3_1_place_gp_skip_io
	$(LAYOUT_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop

$(KEYS)/3_3_place_gp: $(RESULTS)/3_2_place_iop.odb FORCE
	$(call content_key,$< $(LAYOUT_SETTINGS) flow/spread.tcl flow/place_post.tcl flow/scan_stitch.tcl,$(LAYOUT_TOOL_SETTINGS))
$(RESULTS)/3_3_place_gp.odb: $(KEYS)/3_3_place_gp
	$(LAYOUT_FLOW) do-3_3_place_gp

$(KEYS)/3_5_place_dp: $(RESULTS)/3_3_place_gp.odb FORCE
	$(call content_key,$< $(LAYOUT_SETTINGS),$(LAYOUT_TOOL_SETTINGS))
$(RESULTS)/3_place.odb: $(KEYS)/3_5_place_dp
	$(LAYOUT_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Clock tree: the SRAMs hung on the register tree, constraints read again, setup and hold repaired at both corners
cts: $(RESULTS)/4_cts.odb

$(KEYS)/4_cts: $(RESULTS)/3_place.odb FORCE
	$(call content_key,$< $(LAYOUT_SETTINGS) flow/cts_pre.tcl flow/cts_post.tcl flow/scan_reorder.tcl $(FUNC_SDC),$(LAYOUT_TOOL_SETTINGS))
$(RESULTS)/4_cts.odb: $(KEYS)/4_cts
	$(LAYOUT_FLOW) do-4_1_cts do-4_cts

# Global route, with repair on its parasitics
grt: $(RESULTS)/5_1_grt.odb

$(KEYS)/5_1_grt: $(RESULTS)/4_cts.odb FORCE
	$(call content_key,$< $(LAYOUT_SETTINGS) $(GRT_SCRIPTS),$(LAYOUT_TOOL_SETTINGS))
$(RESULTS)/5_1_grt.odb: $(KEYS)/5_1_grt
	$(LAYOUT_FLOW) do-5_1_grt

# Detailed route and fill cells
route: $(RESULTS)/5_route.odb

$(KEYS)/5_2_route: $(RESULTS)/5_1_grt.odb FORCE
	$(call content_key,$< $(LAYOUT_SETTINGS) $(ROUTE_SCRIPTS),$(LAYOUT_TOOL_SETTINGS))
$(RESULTS)/5_route.odb: $(KEYS)/5_2_route
	$(LAYOUT_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final database, views and GDS
final: $(RESULTS)/6_final.gds

$(KEYS)/6_final: $(RESULTS)/5_route.odb FORCE
	$(call content_key,$< $(LAYOUT_SETTINGS) $(FINAL_SCRIPTS),$(LAYOUT_TOOL_SETTINGS))
$(RESULTS)/6_final.gds: $(KEYS)/6_final
	$(LAYOUT_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
# The final database, which the ECO starts from, is written with the GDS
$(RESULTS)/6_final.odb: $(RESULTS)/6_final.gds ;

# ECO on the routed block: repair on extracted wires and a new route, kept as a variant of its own from which the
# final views and the GDS are made again
ECO_VARIANT := eco
ECO_RESULTS := $(FLOW_BUILD)/results/asap7/gardon_bde/$(ECO_VARIANT)
.PHONY: eco
eco: $(ECO_RESULTS)/6_final.gds

$(KEYS)/eco: $(RESULTS)/5_route.odb FORCE
	$(call content_key,$< $(LAYOUT_SETTINGS) flow/eco.tcl $(FUNC_SDC),$(LAYOUT_TOOL_SETTINGS))
$(ECO_RESULTS)/6_final.gds: $(KEYS)/eco
	rm -rf $(ECO_RESULTS) && mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(call LAYOUT_RUN,$(CURDIR)/flow/eco.tcl) RUN_LOG_NAME_STEM=5_eco ECO_INPUT_ODB=$(abspath $(RESULTS)/5_route.odb) \
		ECO_OUTPUT_ODB=$(abspath $(ECO_RESULTS))/6_1_fill.odb ECO_SETUP_MARGIN=0 ECO_HOLD_MARGIN=0
	$(LAYOUT_FLOW) FLOW_VARIANT=$(ECO_VARIANT) do-6_final.sdc do-6_report do-gds

# Checks of the routed block
# Floorplan and scan targets, clock skew in each mode at each corner, and the threshold mix, on the layout in
# $(RESULTS) or the one that LAYOUT_RESULTS names.
LAYOUT_RESULTS ?= $(RESULTS)
FINAL_ODB := $(LAYOUT_RESULTS)/6_final.odb
FINAL_DEF := $(LAYOUT_RESULTS)/6_final.def
FINAL_NETLIST := $(LAYOUT_RESULTS)/6_final.v
FINAL_SPEF := $(LAYOUT_RESULTS)/6_final.spef
CHECKS := $(FLOW_BUILD)/checks
SKEW_LIMIT_PS := 80
SLVT_LIMIT_PCT := 25
MODES := func shift
SKEW_CORNERS := slow typical fast
.PHONY: check-routed check-skew check-cells check-routed-bad

# Each part runs whatever another gave.
check-routed:
	status=0; for check in $(CHECKS)/routed.rpt check-skew check-cells; do $(MAKE) --no-print-directory $$check || status=1; done; \
		exit $$status

# The flow's final DEF leaves out the routing obstructions, so the check reads a DEF of the final database. The chain
# list, which the scan shift reads, is written from the check's log whenever the check ran to its end, so that a
# fault of another target does not stop the shift. CHECK_RELEASE names a release whose RTL grew after RTL freeze fixed
# the outline, as release 1.6's did by its five patches: the check prints its utilization against the band without
# holding it there.
CHECK_RELEASE ?= release 1.6
$(CHECKS)/routed.rpt: $(LAYOUT_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	@rm -f $(CHECKS)/chains.txt
	$(call LAYOUT_RUN,$(CURDIR)/flow/write_views.tcl) RUN_LOG_NAME_STEM=6_views VIEW_ODB=$(abspath $(FINAL_ODB)) \
		VIEW_DEF=$(abspath $(CHECKS)/routed.def) VIEW_NETLIST=$(abspath $(CHECKS)/routed.v) > $(CHECKS)/views.log 2>&1
	$(call LAYOUT_RUN,$(CURDIR)/scripts/check_floorplan.tcl) RUN_LOG_NAME_STEM=6_check_floorplan \
		CHECK_DEF=$(abspath $(CHECKS)/routed.def) CHECK_CONFIG=$(CURDIR)/flow/config.mk CHECK_STAGE=routed \
		CHECK_RELEASE='$(CHECK_RELEASE)' > $@.log 2>&1 \
		|| { sed -n '/^utilization/,$$p' $@.log; grep -q ' faults:$$' $@.log && grep '^chain' $@.log > $(CHECKS)/chains.txt; exit 1; }
	sed -n '/^utilization/,$$p' $@.log > $@
	grep '^chain' $@ > $(CHECKS)/chains.txt
	head -1 $@; tail -1 $@

check-skew: $(LAYOUT_RESULTS)/6_final.gds
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/skew.rpt
	for mode in $(MODES); do for corner in $(SKEW_CORNERS); do \
		$(call LAYOUT_RUN,$(CURDIR)/scripts/check_skew.tcl) RUN_LOG_NAME_STEM=6_skew_$${mode}_$${corner} \
			CHECK_ODB=$(abspath $(FINAL_ODB)) CHECK_SPEF=$(abspath $(FINAL_SPEF)) CHECK_SDC=$(CURDIR)/constraints/$$mode.sdc \
			CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_LIMIT_PS=$(SKEW_LIMIT_PS) > $(CHECKS)/skew_$${mode}_$${corner}.log 2>&1; \
		status=$$?; grep -h ' skew \|over .* ps$$\|^Error' $(CHECKS)/skew_$${mode}_$${corner}.log | tee -a $(CHECKS)/skew.rpt; \
		[ $$status -eq 0 ] || fail=1; done; done; exit $${fail:-0}

check-cells: $(LAYOUT_RESULTS)/6_final.gds
	@mkdir -p $(CHECKS)
	$(call LAYOUT_RUN,$(CURDIR)/scripts/check_cells.tcl) RUN_LOG_NAME_STEM=6_cells CHECK_ODB=$(abspath $(FINAL_ODB)) \
		CHECK_SLVT_PCT=$(SLVT_LIMIT_PCT) > $(CHECKS)/cells.log 2>&1; status=$$?; \
		grep -h '^standard cells\|SLVT share\|^Error' $(CHECKS)/cells.log | tee $(CHECKS)/cells.rpt; exit $$status

# Cell classes of the routed block with the endpoints of its hold buffers, and the worst paths of the sign-off run
.PHONY: report-cells report-paths
report-cells: $(LAYOUT_RESULTS)/6_final.gds
	@mkdir -p $(CHECKS)
	$(call LAYOUT_RUN,$(CURDIR)/flow/report_cells.tcl) RUN_LOG_NAME_STEM=6_cell_classes VIEW_ODB=$(abspath $(FINAL_ODB)) \
		VIEW_REPORT=$(abspath $(CHECKS)/cell_classes.rpt) > $(CHECKS)/cell_classes.log 2>&1 \
		|| { tail $(CHECKS)/cell_classes.log; exit 1; }
	sed -n '/^placed cells/p' $(CHECKS)/cell_classes.rpt

# Another build's paths: make report-paths PATHS_FLOW=its/flow PATHS_SIGNOFF=its/signoff_full
PATHS_FLOW ?= $(FLOW_BUILD)
PATHS_SIGNOFF ?= $(SIGNOFF_OUT)
PATHS_ODB ?= $(PATHS_FLOW)/results/asap7/gardon_bde/base/6_final.odb
PATHS_GROUPS := core_clk pclk
report-paths: $(PATHS_ODB:.odb=.gds)
	@mkdir -p $(CHECKS)
	$(call LAYOUT_RUN,$(CURDIR)/flow/path_excerpt.tcl) RUN_LOG_NAME_STEM=6_path_excerpt VIEW_ODB=$(abspath $(PATHS_ODB)) \
		VIEW_TIMING=$(abspath $(PATHS_SIGNOFF))/timing VIEW_PATHS=3 VIEW_GROUPS="$(PATHS_GROUPS)" \
		VIEW_REPORT=$(abspath $(CHECKS)/worst_paths.rpt) > $(CHECKS)/worst_paths.log 2>&1 \
		|| { rm -f $(CHECKS)/worst_paths.rpt; grep -h '^Error' $(CHECKS)/worst_paths.log || tail $(CHECKS)/worst_paths.log; exit 1; }
	grep -c '^[0-9]*\. slack' $(CHECKS)/worst_paths.rpt

# Faulty timing folders that the excerpt must reject: one without func's hold report at FF, and one whose setup
# report at SS is cut off inside a path
PATHS_BAD := $(FLOW_BUILD)/paths_bad
.PHONY: report-paths-bad
report-paths-bad: $(PATHS_ODB:.odb=.gds)
	rm -rf $(PATHS_BAD) && mkdir -p $(PATHS_BAD)
	for fault in no_hold cut_setup; do \
		for report in func/SS/setup.rpt func/FF/hold.rpt shift/FF/hold.rpt; do \
			mkdir -p $(PATHS_BAD)/$$fault/timing/$$(dirname $$report); \
			cp $(PATHS_SIGNOFF)/timing/$$report $(PATHS_BAD)/$$fault/timing/$$report; done; done
	rm $(PATHS_BAD)/no_hold/timing/func/FF/hold.rpt
	sed -i '/data arrival time/,$$d' $(PATHS_BAD)/cut_setup/timing/func/SS/setup.rpt
	for fault in no_hold cut_setup; do \
		if $(call LAYOUT_RUN,$(CURDIR)/flow/path_excerpt.tcl) RUN_LOG_NAME_STEM=6_path_excerpt_$$fault \
			VIEW_ODB=$(abspath $(PATHS_ODB)) VIEW_TIMING=$(abspath $(PATHS_BAD))/$$fault/timing VIEW_PATHS=3 \
			VIEW_GROUPS="$(PATHS_GROUPS)" VIEW_REPORT=$(abspath $(PATHS_BAD))/$$fault/worst_paths.rpt \
			> $(PATHS_BAD)/$$fault.log 2>&1; then echo "the excerpt passed the timing folder $$fault"; exit 1; fi; \
		test ! -e $(PATHS_BAD)/$$fault/worst_paths.rpt || { echo "the excerpt of $$fault was written"; exit 1; }; \
		grep -h '^Error' $(PATHS_BAD)/$$fault.log || { echo "no error message for $$fault"; exit 1; }; done
	@echo "The excerpt rejected both faulty timing folders."

# Worst setup path at SS in func of one build against the same endpoint in another, cell by cell, from each
# build's synthesized netlist and sign-off's layout and parasitics. The endpoint is the worst in the second build's
# sign-off report unless COMPARE_ENDPOINT names a pin, as written in the reports (a dollar sign needs no escape).
#   make report-path-compare COMPARE_BEFORE_FLOW=its/flow COMPARE_BEFORE_SIGNOFF=its/signoff_full
COMPARE_AFTER_FLOW ?= $(FLOW_BUILD)
COMPARE_AFTER_SIGNOFF ?= $(SIGNOFF_OUT)
COMPARE_ENDPOINT ?=
COMPARE_DIR := $(FLOW_BUILD)/path_compare
COMPARE_THREADS := 4
COMPARE_SESSION = TRACE_LIBS="$(SYNTH_LIBS) $(SYNTH_MACRO_LIBS)" TRACE_LEFS="$(SYNTH_LEFS)" TRACE_SDC=$(FUNC_SDC) \
	openroad -no_splash -no_init -threads $(COMPARE_THREADS) -exit
COMPARE_FAIL = { grep -h '^Error' $(1) || tail $(1); exit 1; }
.PHONY: report-path-compare
report-path-compare:
	@test -n "$(COMPARE_BEFORE_FLOW)" -a -n "$(COMPARE_BEFORE_SIGNOFF)" \
		|| { echo "give the earlier build as COMPARE_BEFORE_FLOW and COMPARE_BEFORE_SIGNOFF"; exit 1; }
	rm -rf $(COMPARE_DIR) && mkdir -p $(COMPARE_DIR)
	TRACE_SIGNOFF=$(COMPARE_AFTER_SIGNOFF) TRACE_ENDPOINT='$(value COMPARE_ENDPOINT)' TRACE_OUT=$(COMPARE_DIR)/after.trace \
		$(COMPARE_SESSION) flow/path_trace.tcl > $(COMPARE_DIR)/after.log 2>&1 || $(call COMPARE_FAIL,$(COMPARE_DIR)/after.log)
	endpoint="$$(cat $(COMPARE_DIR)/after.trace.endpoint)"; \
	TRACE_SIGNOFF=$(COMPARE_BEFORE_SIGNOFF) TRACE_ENDPOINT="$$endpoint" TRACE_OUT=$(COMPARE_DIR)/before.trace \
		$(COMPARE_SESSION) flow/path_trace.tcl > $(COMPARE_DIR)/before.log 2>&1 || $(call COMPARE_FAIL,$(COMPARE_DIR)/before.log); \
	for build in before:$(COMPARE_BEFORE_FLOW) after:$(COMPARE_AFTER_FLOW); do \
		TRACE_NETLIST=$${build#*:}/results/asap7/gardon_bde/base/1_2_yosys.v TRACE_ENDPOINT="$$endpoint" \
			TRACE_OUT=$(COMPARE_DIR)/$${build%%:*}.trace.synth $(COMPARE_SESSION) flow/path_synth.tcl \
			> $(COMPARE_DIR)/$${build%%:*}.synth.log 2>&1 || $(call COMPARE_FAIL,$(COMPARE_DIR)/$${build%%:*}.synth.log); done
	COMPARE_BEFORE=$(COMPARE_DIR)/before.trace COMPARE_AFTER=$(COMPARE_DIR)/after.trace \
		COMPARE_REPORT=$(COMPARE_DIR)/setup_compare.rpt $(COMPARE_SESSION) flow/path_compare.tcl \
		> $(COMPARE_DIR)/compare.log 2>&1 || $(call COMPARE_FAIL,$(COMPARE_DIR)/compare.log)
	grep -h '^slack' $(COMPARE_DIR)/compare.log
	sed -n '/^start /,/^fan-in cone, input ports/p' $(COMPARE_DIR)/setup_compare.rpt

# Faulty inputs that the path comparison must reject, each with the error it must give: an endpoint that is not in
# the layout, a sign-off report cut off inside its first path, a sign-off report whose slacks are all 10 ps more
# than the layout's timing, and two traces that end at different endpoints. The last reuses the traces of a
# finished make report-path-compare.
COMPARE_BAD := $(FLOW_BUILD)/path_compare_bad
COMPARE_BAD_TRACE = TRACE_SIGNOFF=$(COMPARE_BAD)/$(1) TRACE_ENDPOINT='$(2)' TRACE_OUT=$(COMPARE_BAD)/$(1).trace \
	$(COMPARE_SESSION) flow/path_trace.tcl > $(COMPARE_BAD)/$(1).log 2>&1
COMPARE_BAD_EXPECT = { if [ $$status -eq 0 ]; then echo "the comparison passed the fault $(1)"; exit 1; fi; \
	grep -h '^Error.*$(2)' $(COMPARE_BAD)/$(1).log || { echo "no error '$(2)' for $(1)"; tail -3 $(COMPARE_BAD)/$(1).log; exit 1; }; }
.PHONY: report-path-compare-bad
report-path-compare-bad:
	@test -s $(COMPARE_DIR)/after.trace.synth -a -s $(COMPARE_DIR)/before.trace.synth \
		|| { echo "run make report-path-compare first: its traces are missing in $(COMPARE_DIR)"; exit 1; }
	rm -rf $(COMPARE_BAD) && mkdir -p $(COMPARE_BAD)
	for fault in no_endpoint cut_report slack_shifted; do \
		mkdir -p $(COMPARE_BAD)/$$fault/timing/func/SS; \
		for part in layout parasitics liberty; do \
			ln -s $(abspath $(COMPARE_AFTER_SIGNOFF))/$$part $(COMPARE_BAD)/$$fault/$$part || exit 1; done; \
		cp $(COMPARE_AFTER_SIGNOFF)/timing/func/SS/setup.rpt $(COMPARE_BAD)/$$fault/timing/func/SS/ || exit 1; done
	sed -i '/data arrival time/,$$d' $(COMPARE_BAD)/cut_report/timing/func/SS/setup.rpt
	awk '/slack \((MET|VIOLATED)\)$$/ { $$1 = sprintf("%.4f", $$1 + 0.010); print "    " $$0; next } { print }' \
		$(COMPARE_AFTER_SIGNOFF)/timing/func/SS/setup.rpt > $(COMPARE_BAD)/slack_shifted/timing/func/SS/setup.rpt
	status=0; $(call COMPARE_BAD_TRACE,no_endpoint,u_core.no_such_register/D) || status=$$?; \
		$(call COMPARE_BAD_EXPECT,no_endpoint,no pin u_core.no_such_register/D)
	status=0; $(call COMPARE_BAD_TRACE,cut_report,) || status=$$?; $(call COMPARE_BAD_EXPECT,cut_report,no path found)
	status=0; $(call COMPARE_BAD_TRACE,slack_shifted,) || status=$$?; \
		$(call COMPARE_BAD_EXPECT,slack_shifted,against sign-off)
	mkdir -p $(COMPARE_BAD)/other_endpoint
	for file in before.trace before.trace.synth after.trace after.trace.synth; do \
		cp $(COMPARE_DIR)/$$file $(COMPARE_BAD)/other_endpoint/ || exit 1; done
	sed -i 's/^endpoint .*/endpoint {u_core.no_such_register\/D}/' $(COMPARE_BAD)/other_endpoint/before.trace
	status=0; COMPARE_BEFORE=$(COMPARE_BAD)/other_endpoint/before.trace COMPARE_AFTER=$(COMPARE_BAD)/other_endpoint/after.trace \
		COMPARE_REPORT=$(COMPARE_BAD)/other_endpoint/setup_compare.rpt $(COMPARE_SESSION) flow/path_compare.tcl \
		> $(COMPARE_BAD)/other_endpoint.log 2>&1 || status=$$?; $(call COMPARE_BAD_EXPECT,other_endpoint,the traces end at)
	@echo "The path comparison rejected all four faulty inputs."

# Faulty routed blocks that the checks must reject: a clock leaf slowed by a buffer chain, and LVT cells made SLVT
check-routed-bad: $(LAYOUT_RESULTS)/6_final.gds
	@mkdir -p $(CHECKS)
	for fault in skew cells; do $(call LAYOUT_RUN,$(CURDIR)/tests/cases/routed_faults.tcl) RUN_LOG_NAME_STEM=6_faults_$$fault \
		VIEW_ODB=$(abspath $(FINAL_ODB)) FAULT=$$fault FAULTY_ODB=$(abspath $(CHECKS))/faulty_$$fault.odb \
		> $(CHECKS)/faults_$$fault.log 2>&1 || exit 1; done
	if $(call LAYOUT_RUN,$(CURDIR)/scripts/check_skew.tcl) RUN_LOG_NAME_STEM=6_skew_faulty \
		CHECK_ODB=$(abspath $(CHECKS)/faulty_skew.odb) CHECK_SPEF=$(abspath $(FINAL_SPEF)) CHECK_SDC=$(CURDIR)/constraints/func.sdc \
		CHECK_MODE=func CHECK_CORNER=slow CHECK_LIMIT_PS=$(SKEW_LIMIT_PS) > $(CHECKS)/skew_faulty.log 2>&1; \
		then echo "the slowed clock leaf passed"; exit 1; fi
	grep -h 'core_clk: skew .* over' $(CHECKS)/skew_faulty.log
	if $(call LAYOUT_RUN,$(CURDIR)/scripts/check_cells.tcl) RUN_LOG_NAME_STEM=6_cells_faulty \
		CHECK_ODB=$(abspath $(CHECKS)/faulty_cells.odb) CHECK_SLVT_PCT=$(SLVT_LIMIT_PCT) > $(CHECKS)/cells_faulty.log 2>&1; \
		then echo "the SLVT-heavy block passed"; exit 1; fi
	grep -h 'SLVT share' $(CHECKS)/cells_faulty.log
	@echo "The checks rejected both faulty blocks."

# Simulations of the final netlist: scan shift through every chain, and control outputs known after reset
SIM_DIR := $(FLOW_BUILD)/sim
CELL_MODELS := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))
MACRO_MODELS := $(RELEASE_SRC)/models/fakeram_256x64.v $(RELEASE_SRC)/models/fakeregfile_128x64.v
.PHONY: sim-scan sim-reset sim-bad

# The kit models RVT cells only; the LVT and SLVT ones behave alike and get renamed copies. Without delays the
# registers behind deeper branches of the clock tree would see their neighbours' new values at the same edge, so
# flop outputs get 50 ps.
$(SIM_DIR)/cells.v: $(CELL_MODELS)
	@mkdir -p $(@D)
	sed -E 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.05 (\2, \3);/' $(CELL_MODELS) > $@.r
	cp $@.r $@.new
	for flavour in L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $@.r; done >> $@.new
	rm $@.r
	mv $@.new $@

sim-scan: $(SIM_DIR)/cells.v
	$(MAKE) --no-print-directory $(CHECKS)/routed.rpt || test -s $(CHECKS)/chains.txt
	printf '%s\n' $(abspath $(SIM_DIR)/cells.v) $(MACRO_MODELS) $(abspath $(FINAL_NETLIST)) scripts/scan_shift_tb.sv > $(SIM_DIR)/scan.f
	$(call SIMULATE,$(SIM_DIR)/scan.f,scan_shift_tb,+lengths=$(CHECKS)/chains.txt) > $(SIM_DIR)/scan.log 2>&1 \
		|| { grep -h 'Error\|error\|FAIL' $(SIM_DIR)/scan.log | head -20; exit 1; }
	tail -1 $(SIM_DIR)/scan.log

sim-reset: $(SIM_DIR)/cells.v $(LAYOUT_RESULTS)/6_final.gds
	printf '%s\n' $(abspath $(SIM_DIR)/cells.v) $(MACRO_MODELS) $(abspath $(FINAL_NETLIST)) scripts/reset_x_tb.sv > $(SIM_DIR)/reset.f
	$(call SIMULATE,$(SIM_DIR)/reset.f,reset_x_tb,) > $(SIM_DIR)/reset.log 2>&1 \
		|| { grep -h 'Error\|error\|FAIL' $(SIM_DIR)/reset.log | head -20; exit 1; }
	tail -1 $(SIM_DIR)/reset.log

# Faulty netlists that the simulations must reject: one scan input cut from its chain, and the core reset tied off
sim-bad: $(SIM_DIR)/cells.v $(CHECKS)/routed.rpt
	perl tests/cases/netlist_faults.pl scan $(FINAL_NETLIST) > $(SIM_DIR)/faulty_scan.v
	perl tests/cases/netlist_faults.pl reset $(FINAL_NETLIST) > $(SIM_DIR)/faulty_reset.v
	printf '%s\n' $(abspath $(SIM_DIR)/cells.v) $(MACRO_MODELS) $(abspath $(SIM_DIR)/faulty_scan.v) scripts/scan_shift_tb.sv > $(SIM_DIR)/faulty_scan.f
	printf '%s\n' $(abspath $(SIM_DIR)/cells.v) $(MACRO_MODELS) $(abspath $(SIM_DIR)/faulty_reset.v) scripts/reset_x_tb.sv > $(SIM_DIR)/faulty_reset.f
	if $(call SIMULATE,$(SIM_DIR)/faulty_scan.f,scan_shift_tb,+lengths=$(CHECKS)/chains.txt) > $(SIM_DIR)/faulty_scan.log 2>&1; \
		then echo "the cut chain passed"; exit 1; fi
	grep -h 'SCAN SHIFT FAIL' $(SIM_DIR)/faulty_scan.log
	if $(call SIMULATE,$(SIM_DIR)/faulty_reset.f,reset_x_tb,) > $(SIM_DIR)/faulty_reset.log 2>&1; \
		then echo "the netlist without core reset passed"; exit 1; fi
	grep -h 'RESET X FAIL' $(SIM_DIR)/faulty_reset.log
	@echo "The simulations rejected both faulty netlists."

# Pictures of the routed block, redrawn from the final DEF once the flow has written it: the standard cells by unit
# for the README, and the supply grid as the open tool's viewer draws it without a display. Both pictures and the
# IR maps need Debian's python3-matplotlib.
PLOT_PYTHON ?= /usr/bin/python3
.PHONY: picture ir-map
picture: $(FINAL_DEF)
	@mkdir -p $(FLOW_BUILD)
	$(PLOT_PYTHON) scripts/layout_picture.py --def $(FINAL_DEF) --lef $(SYNTH_LEFS) --image runs/layout.png
	VIEW_LEFS="$(SYNTH_LEFS)" VIEW_DEF=$(abspath $(FINAL_DEF)) VIEW_IMAGE=$(abspath runs/layout_grid.png) \
		QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(FLOW_BUILD)/picture.log 2>&1
	$(PLOT_PYTHON) scripts/png_palette.py runs/layout_grid.png

# Hand-off views
# What chip integration takes, written from the final routed database into build/handoff, each view at the corners
# where it has one. Each stage is keyed on its inputs' contents like the flow's, and each step's run time goes to
# times/. The read-back opens every view once with another tool, and fails the target on any FAIL.
HANDOFF := build/handoff
HANDOFF_RESULTS ?= $(RESULTS)
HANDOFF_ODB := $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_KEYS := $(HANDOFF)/keys
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_TIMES := $(HANDOFF)/times
HANDOFF_THREADS := 4
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_GDS := $(HANDOFF)/gardon_bde.gds
HANDOFF_MANIFEST := $(HANDOFF)/gardon_bde.gds.manifest
HANDOFF_LEF := $(HANDOFF)/gardon_bde.lef
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/gardon_bde_$(corner).lib)
HANDOFF_NETLIST := $(HANDOFF)/gardon_bde.v
HANDOFF_NETLIST_PG := $(HANDOFF)/gardon_bde_pg.v
HANDOFF_SPEF := $(HANDOFF)/gardon_bde.spef
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/gardon_bde_$(mode).sdc)
HANDOFF_VIEWS := $(HANDOFF_GDS) $(HANDOFF_MANIFEST) $(HANDOFF_LEF) $(HANDOFF_LIBS) $(HANDOFF_NETLIST) $(HANDOFF_NETLIST_PG) \
	$(HANDOFF_SPEF) $(HANDOFF_SDCS)
KIT_GDS := $(sort $(wildcard $(PLATFORM_DIR)/gds/*.gds))
PYTHON_EXE ?= python3

# How far each timing model's port slacks may differ from the flat block's
HANDOFF_TOLERANCE_PS := 5

# A session of the layout tool, or of openroad for the read-backs, on a script with the flow's libraries and LEFs
HANDOFF_RUN = $(call LAYOUT_RUN,$(CURDIR)/$(1)) NUM_CORES=$(HANDOFF_THREADS) RUN_LOG_NAME_STEM=handoff_$(2) \
	VIEW_ODB=$(abspath $(HANDOFF_ODB))
HANDOFF_OPEN = $(LAYOUT_FLOW) OPENROAD_EXE=$(shell command -v openroad) NUM_CORES=$(HANDOFF_THREADS) \
	run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=handoff_$(2)
HANDOFF_OPEN_VERSION = $(shell openroad -version 2>&1 | tail -1)
# Run time and peak memory of a step, into the file $(1)
TIMED = /usr/bin/time -f "$(notdir $(basename $(1))) %e s, %M kB" -o $(1)
HANDOFF_DIRS = mkdir -p $(HANDOFF_LOGS) $(HANDOFF_TIMES) $(HANDOFF)/work

.PHONY: handoff handoff-bad
handoff: $(HANDOFF)/readback.pass
	@cat $(HANDOFF)/readback.rpt
	@cat $(HANDOFF_TIMES)/*
	@sed "s/^/readback /" $(READBACK)/*.time

# GDS: the flow's merged GDS, and a manifest of the SRAMs that it holds as black boxes
$(HANDOFF_KEYS)/gds: $(HANDOFF_RESULTS)/6_final.gds FORCE
	$(call content_key,$(HANDOFF_RESULTS)/6_final.gds scripts/handoff_gds.py,$(KIT_GDS) $(shell klayout -v))
$(HANDOFF_GDS): $(HANDOFF_KEYS)/gds
	@$(HANDOFF_DIRS)
	$(call TIMED,$(HANDOFF_TIMES)/gds) sh -c 'cp $(HANDOFF_RESULTS)/6_final.gds $@ && \
		$(PYTHON_EXE) scripts/handoff_gds.py manifest $@ $(HANDOFF_MANIFEST) $(KIT_GDS)'
$(HANDOFF_MANIFEST): $(HANDOFF_GDS)

# SPEF, from the kit's one set of extraction rules
$(HANDOFF_KEYS)/spef: $(HANDOFF_RESULTS)/6_final.gds FORCE
	$(call content_key,$(HANDOFF_ODB) flow/handoff_spef.tcl $(PLATFORM_DIR)/rcx_patterns.rules,$(LAYOUT_TOOL_SETTINGS))
$(HANDOFF_SPEF): $(HANDOFF_KEYS)/spef
	@$(HANDOFF_DIRS)
	$(call TIMED,$(HANDOFF_TIMES)/spef) $(call HANDOFF_RUN,flow/handoff_spef.tcl,spef) HANDOFF_SPEF=$(abspath $@) \
		> $(HANDOFF_LOGS)/spef.log 2>&1
	test -s $@

# LEF abstract
$(HANDOFF_KEYS)/lef: $(HANDOFF_RESULTS)/6_final.gds FORCE
	$(call content_key,$(HANDOFF_ODB) flow/handoff_lef.tcl,$(LAYOUT_TOOL_SETTINGS))
$(HANDOFF_LEF): $(HANDOFF_KEYS)/lef
	@$(HANDOFF_DIRS)
	$(call TIMED,$(HANDOFF_TIMES)/lef) $(call HANDOFF_RUN,flow/handoff_lef.tcl,lef) HANDOFF_LEF=$(abspath $@) > $(HANDOFF_LOGS)/lef.log 2>&1
	test -s $@

# Netlists, with and without supplies
$(HANDOFF_KEYS)/netlist: $(HANDOFF_RESULTS)/6_final.gds FORCE
	$(call content_key,$(HANDOFF_ODB) flow/handoff_netlist.tcl,$(LAYOUT_TOOL_SETTINGS))
$(HANDOFF_NETLIST): $(HANDOFF_KEYS)/netlist
	@$(HANDOFF_DIRS)
	$(call TIMED,$(HANDOFF_TIMES)/netlist) $(call HANDOFF_RUN,flow/handoff_netlist.tcl,netlist) HANDOFF_NETLIST=$(abspath $@) \
		HANDOFF_NETLIST_PG=$(abspath $(HANDOFF_NETLIST_PG)) > $(HANDOFF_LOGS)/netlist.log 2>&1
	test -s $@ && test -s $(HANDOFF_NETLIST_PG)
$(HANDOFF_NETLIST_PG): $(HANDOFF_NETLIST)

# SDC of each mode, resolved on the routed block with its parasitics
$(HANDOFF_KEYS)/sdc_%: $(HANDOFF_SPEF) FORCE
	$(call content_key,$(HANDOFF_ODB) $(HANDOFF_SPEF) constraints/$*.sdc /opt/signoff/sdc.tcl flow/handoff_sdc.tcl,$(LAYOUT_TOOL_SETTINGS))
$(HANDOFF)/gardon_bde_%.sdc: $(HANDOFF_KEYS)/sdc_%
	@$(HANDOFF_DIRS)
	$(call TIMED,$(HANDOFF_TIMES)/sdc_$*) $(call HANDOFF_RUN,flow/handoff_sdc.tcl,sdc_$*) HANDOFF_SPEF=$(abspath $(HANDOFF_SPEF)) \
		HANDOFF_MODE_SDC=$(CURDIR)/constraints/$*.sdc HANDOFF_SDC=$(abspath $@) > $(HANDOFF_LOGS)/sdc_$*.log 2>&1
	test -s $@

# Liberty at each corner, each in a session of its own, from the functional mode's SDC without the clocks' drivers
$(HANDOFF_KEYS)/liberty_%: $(HANDOFF_SPEF) $(HANDOFF)/gardon_bde_func.sdc FORCE
	$(call content_key,$(HANDOFF_ODB) $(HANDOFF_SPEF) $(HANDOFF)/gardon_bde_func.sdc flow/handoff_liberty.tcl \
		$(HANDOFF_MODEL_SETTINGS),$(LAYOUT_TOOL_SETTINGS) $*)
$(HANDOFF)/gardon_bde_%.lib: $(HANDOFF_KEYS)/liberty_%
	@$(HANDOFF_DIRS)
	$(call TIMED,$(HANDOFF_TIMES)/liberty_$*) $(call HANDOFF_RUN,flow/handoff_liberty.tcl,liberty_$*) HANDOFF_CORNER=$* \
		HANDOFF_SPEF=$(abspath $(HANDOFF_SPEF)) HANDOFF_FUNC_SDC=$(abspath $(HANDOFF)/gardon_bde_func.sdc) \
		HANDOFF_MODEL_SDC=$(abspath $(HANDOFF)/work/model_$*.sdc) HANDOFF_MODEL_SETTINGS=$(abspath $(HANDOFF_MODEL_SETTINGS)) \
		HANDOFF_LIB=$(abspath $@) > $(HANDOFF_LOGS)/liberty_$*.log 2>&1
	test -s $@

.SECONDARY: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_KEYS)/sdc_$(mode)) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_KEYS)/liberty_$(corner))

$(HANDOFF)/work/model_%.sdc: $(HANDOFF)/gardon_bde_%.lib
	@test -s $@
HANDOFF_MODEL_SDCS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/work/model_$(corner).sdc)

# Read-back checks, each writing its verdict lines to RESULT, its log beside it and its run time to RESULT.time. A
# check that stops before its verdict fails.
#   check_gds GDS LEF MANIFEST RESULT                     check_lef LEF RESULT
#   check_flat CORNER NETLIST SPEF MODEL_SDC FIGURES RESULT check_liberty CORNER LEF LIB MODEL_SDC FIGURES RESULT
#   check_sdc MODE SDC NETLIST RESULT                     check_netlist NETLIST_PG RESULT
run_check = rm -f $(2); $(call TIMED,$(2:.txt=.time)) $(1) > $(2:.txt=.log) 2>&1; \
	test -s $(2) || echo "$(3): FAIL the check stopped before its verdict, see $(2:.txt=.log)" > $(2)
check_gds = $(call run_check,$(PYTHON_EXE) scripts/handoff_gds.py check $(1) $(2) $(3) $(4),$(4),gds)
check_lef = $(call run_check,$(call HANDOFF_OPEN,flow/handoff_check_lef.tcl,check_lef) HANDOFF_LEF=$(abspath $(1)) \
	HANDOFF_RESULT=$(abspath $(2)),$(2),lef)
check_flat = $(call run_check,$(call HANDOFF_OPEN,flow/handoff_check_flat.tcl,check_flat_$(1)) HANDOFF_CORNER=$(1) \
	HANDOFF_NETLIST=$(abspath $(2)) HANDOFF_SPEF=$(abspath $(3)) HANDOFF_MODEL_SDC=$(abspath $(4)) \
	HANDOFF_FIGURES=$(abspath $(5)) HANDOFF_RESULT=$(abspath $(6)),$(6),spef at $(1))
check_liberty = $(call run_check,$(call HANDOFF_OPEN,flow/handoff_check_liberty.tcl,check_liberty_$(1)) HANDOFF_CORNER=$(1) \
	HANDOFF_LEF=$(abspath $(2)) HANDOFF_LIB=$(abspath $(3)) HANDOFF_MODEL_SDC=$(abspath $(4)) HANDOFF_FIGURES=$(abspath $(5)) \
	HANDOFF_TOP=$(abspath $(6:.txt=.v)) HANDOFF_TOLERANCE_PS=$(HANDOFF_TOLERANCE_PS) \
	HANDOFF_RESULT=$(abspath $(6)),$(6),liberty at $(1))
check_sdc = $(call run_check,$(call HANDOFF_OPEN,flow/handoff_check_sdc.tcl,check_sdc_$(1)) HANDOFF_MODE=$(1) \
	HANDOFF_SDC=$(abspath $(2)) HANDOFF_MODE_SDC=$(CURDIR)/constraints/$(1).sdc HANDOFF_NETLIST=$(abspath $(3)) \
	HANDOFF_RESULT=$(abspath $(4)),$(4),sdc $(1))
check_netlist = $(call run_check,$(call HANDOFF_OPEN,flow/handoff_check_netlist.tcl,check_netlist) \
	HANDOFF_NETLIST_PG=$(abspath $(1)) HANDOFF_RESULT=$(abspath $(2)),$(2),netlist with supplies)

READBACK := $(HANDOFF)/readback
HANDOFF_CHECKS := scripts/handoff_gds.py $(sort $(wildcard flow/handoff_check_*.tcl))
$(HANDOFF_KEYS)/readback: $(HANDOFF_VIEWS) $(HANDOFF_MODEL_SDCS) FORCE
	$(call content_key,$(HANDOFF_VIEWS) $(HANDOFF_MODEL_SDCS) $(HANDOFF_CHECKS) $(addprefix constraints/,$(addsuffix .sdc,$(HANDOFF_MODES))),\
		$(HANDOFF_OPEN_VERSION) $(shell klayout -v) $(HANDOFF_TOLERANCE_PS))
$(HANDOFF)/readback.rpt: $(HANDOFF_KEYS)/readback
	rm -rf $(READBACK) $@ && mkdir -p $(READBACK)
	$(call check_gds,$(HANDOFF_GDS),$(HANDOFF_LEF),$(HANDOFF_MANIFEST),$(READBACK)/gds.txt)
	$(call check_lef,$(HANDOFF_LEF),$(READBACK)/lef.txt)
	for corner in $(HANDOFF_CORNERS); do \
		$(call check_flat,$$corner,$(HANDOFF_NETLIST),$(HANDOFF_SPEF),$(HANDOFF)/work/model_$$corner.sdc,$(READBACK)/flat_$$corner.figures,$(READBACK)/flat_$$corner.txt); \
		$(call check_liberty,$$corner,$(HANDOFF_LEF),$(HANDOFF)/gardon_bde_$$corner.lib,$(HANDOFF)/work/model_$$corner.sdc,$(READBACK)/flat_$$corner.figures,$(READBACK)/liberty_$$corner.txt); \
	done
	$(call check_netlist,$(HANDOFF_NETLIST_PG),$(READBACK)/netlist.txt)
	for mode in $(HANDOFF_MODES); do \
		$(call check_sdc,$$mode,$(HANDOFF)/gardon_bde_$$mode.sdc,$(HANDOFF_NETLIST),$(READBACK)/sdc_$$mode.txt); \
	done
	cat $(addprefix $(READBACK)/,gds.txt lef.txt $(foreach corner,$(HANDOFF_CORNERS),liberty_$(corner).txt) \
		$(foreach corner,$(HANDOFF_CORNERS),flat_$(corner).txt) netlist.txt $(foreach mode,$(HANDOFF_MODES),sdc_$(mode).txt)) \
		> $@
$(HANDOFF)/readback.pass: $(HANDOFF)/readback.rpt
	@if grep ': FAIL' $<; then echo "see $< and the files in $(READBACK)"; exit 1; fi
	touch $@

# Faulty views that the read-backs must reject, one for each check: a GDS narrower than the LEF, a LEF cut off
# halfway, the SS model labelled as the FF one, the SS model with one port's setup arc 10 ps late, a SPEF without
# every other net, a supply pin left open, and the committed functional SDC, which sources a script. They need the
# read-back's flat figures, whatever its verdict on the real views, and the shifted arc must be named in the result.
HANDOFF_BAD := build/handoff_bad
HANDOFF_BAD_PORT := axi_rvalid
handoff-bad: $(HANDOFF)/readback.rpt
	rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	$(PYTHON_EXE) tests/cases/handoff_gds_fault.py $(HANDOFF_BAD)/narrow.gds
	perl tests/cases/handoff_faults.pl lef $(HANDOFF_LEF) > $(HANDOFF_BAD)/truncated.lef
	perl tests/cases/handoff_faults.pl corner $(HANDOFF)/gardon_bde_ss.lib > $(HANDOFF_BAD)/ss_as_ff.lib
	perl tests/cases/handoff_faults.pl arc $(HANDOFF)/gardon_bde_ss.lib $(HANDOFF_BAD_PORT) > $(HANDOFF_BAD)/shifted_arc.lib
	perl tests/cases/handoff_faults.pl spef $(HANDOFF_SPEF) > $(HANDOFF_BAD)/half.spef
	perl tests/cases/handoff_faults.pl supply $(HANDOFF_NETLIST_PG) > $(HANDOFF_BAD)/open_supply.v
	$(call check_gds,$(HANDOFF_BAD)/narrow.gds,$(HANDOFF_LEF),$(HANDOFF_MANIFEST),$(HANDOFF_BAD)/gds.txt)
	$(call check_lef,$(HANDOFF_BAD)/truncated.lef,$(HANDOFF_BAD)/lef.txt)
	$(call check_liberty,ff,$(HANDOFF_LEF),$(HANDOFF_BAD)/ss_as_ff.lib,$(HANDOFF)/work/model_ff.sdc,$(READBACK)/flat_ff.figures,$(HANDOFF_BAD)/liberty.txt)
	$(call check_liberty,ss,$(HANDOFF_LEF),$(HANDOFF_BAD)/shifted_arc.lib,$(HANDOFF)/work/model_ss.sdc,$(READBACK)/flat_ss.figures,$(HANDOFF_BAD)/arc.txt)
	$(call check_flat,ss,$(HANDOFF_NETLIST),$(HANDOFF_BAD)/half.spef,$(HANDOFF)/work/model_ss.sdc,$(HANDOFF_BAD)/flat_ss.figures,$(HANDOFF_BAD)/spef.txt)
	$(call check_netlist,$(HANDOFF_BAD)/open_supply.v,$(HANDOFF_BAD)/netlist.txt)
	$(call check_sdc,func,constraints/func.sdc,$(HANDOFF_NETLIST),$(HANDOFF_BAD)/sdc.txt)
	cat $(addprefix $(HANDOFF_BAD)/,gds.txt lef.txt liberty.txt arc.txt spef.txt netlist.txt sdc.txt) > $(HANDOFF_BAD)/readback.rpt
	@cat $(HANDOFF_BAD)/readback.rpt
	@for check in gds lef liberty arc spef netlist sdc; do \
		grep -q ': FAIL' $(HANDOFF_BAD)/$$check.txt || { echo "the $$check read-back passed a faulty view"; exit 1; }; \
		! grep -q 'stopped before its verdict' $(HANDOFF_BAD)/$$check.txt || { echo "the $$check read-back gave no verdict"; exit 1; }; \
	done
	@grep -q ':   $(HANDOFF_BAD_PORT) setup against ' $(HANDOFF_BAD)/arc.txt || \
		{ echo "the liberty read-back did not name the shifted arc of $(HANDOFF_BAD_PORT)"; exit 1; }
	@echo "The read-backs rejected every faulty view."

# What make signoff and make handoff use, checked when the Makefile is read, before their first step: they stop at
# once with the list of what this machine lacks (tools/needs.sh names each program, Python module and file).
NEEDS_GOALS := $(filter signoff handoff,$(MAKECMDGOALS))
ifneq ($(NEEDS_GOALS),)
NEEDS_OUTPUT := $(shell PLOT_PYTHON='$(PLOT_PYTHON)' PYTHON_EXE='$(PYTHON_EXE)' FLOW_HOME='$(FLOW_HOME)' \
	LAYOUT_TOOL='$(LAYOUT_TOOL)' tools/needs.sh $(NEEDS_GOALS) 2>&1 | sed 's/$$/;/'; echo "needs-exit=$${PIPESTATUS[0]}")
ifneq ($(lastword $(NEEDS_OUTPUT)),needs-exit=0)
$(error make $(NEEDS_GOALS) stops before its first step; missing: $(filter-out needs-exit=%,$(NEEDS_OUTPUT)))
endif
endif

# The same check on machines that lack something: a plotting Python that isn't there, and a PATH without the EDA
# tools' folder
.PHONY: needs-bad
needs-bad:
	@mkdir -p $(FLOW_BUILD)
	@if $(MAKE) --no-print-directory -n signoff PLOT_PYTHON=/nonexistent/python3 > $(FLOW_BUILD)/needs_bad_signoff.log 2>&1; \
		then echo "make signoff went on without its plotting Python"; exit 1; fi
	@grep -h 'missing: .*program /nonexistent/python3' $(FLOW_BUILD)/needs_bad_signoff.log
	@if PATH=/usr/bin:/bin $(MAKE) --no-print-directory -n handoff > $(FLOW_BUILD)/needs_bad_handoff.log 2>&1; \
		then echo "make handoff went on without the EDA tools"; exit 1; fi
	@grep -h 'missing: .*program openroad' $(FLOW_BUILD)/needs_bad_handoff.log
	@echo "make signoff and make handoff stopped at once on both machines."

# Sign-off: the layout from a clean build, the sign-off command in full in a folder of its own, and the project's own
# checks of the routed block and its netlist. The own checks that need no sign-off report run beside the sign-off
# run, and the reports that read one after it. The run's peak memory (the sign-off command and every tool below it),
# its largest sum in each minute and its wall time go to build/signoff_logs/gardon_bde.memory and .profile, and the
# target ends with their table. Every part runs; the target fails if any of them did. SIGNOFF_FLAGS=--release sets
# the release bars.
SIGNOFF_OUT := build/signoff_full
SIGNOFF_FLAGS ?=
SIGNOFF_LOGS := build/signoff_logs
SIGNOFF_THREADS := 5
SIGNOFF_RUN = python3 scripts/peak_memory.py --label $(1) --summary $(SIGNOFF_LOGS)/$(1).memory --profile $(SIGNOFF_LOGS)/$(1).profile -- \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) -j $(SIGNOFF_THREADS) > $(SIGNOFF_LOGS)/$(1).log 2>&1
OWN_CHECKS := check-routed sim-scan sim-reset report-cells
OWN_REPORTS := ir-map report-paths
.PHONY: signoff own-checks
signoff: $(RESULTS)/6_final.gds
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	status=0; start=$$(date +%s); \
	$(call SIGNOFF_RUN,gardon_bde) & run=$$!; \
	python3 scripts/peak_memory.py --label own-checks --summary $(SIGNOFF_LOGS)/own-checks.memory -- \
		$(MAKE) --no-print-directory own-checks OWN=OWN_CHECKS || status=1; \
	wait $$run || status=1; \
	cat $(SIGNOFF_LOGS)/gardon_bde.log; \
	$(MAKE) --no-print-directory own-checks OWN=OWN_REPORTS || status=1; \
	echo "Peak memory and wall time of each part ($$(( ($$(date +%s) - start) / 60 )) min in all):"; \
	cat $(SIGNOFF_LOGS)/*.memory; \
	exit $$status

# Each own check of the routed block, all run whatever fails: make own-checks OWN=OWN_CHECKS or OWN=OWN_REPORTS
OWN ?= OWN_CHECKS
own-checks:
	@echo "own checks of $(LAYOUT_RESULTS): $($(OWN))"
	status=0; for check in $($(OWN)); do $(MAKE) --no-print-directory $$check || { status=1; echo "FAILED: $$check"; }; done; \
		exit $$status

# Maps of the static drop on each rail from the node voltages of sign-off's ir check, with a percent scale of the
# specification's supply at the slow corner
IR_DIR ?= $(SIGNOFF_OUT)/ir
IR_IMAGES ?= runs
SUPPLY_V := 0.63
ir-map: $(LAYOUT_RESULTS)/6_final.gds $(IR_DIR)/VDD.voltage.csv $(IR_DIR)/VSS.voltage.csv
	@mkdir -p $(FLOW_BUILD)
	@mkdir -p $(CHECKS) $(IR_IMAGES)
	$(PLOT_PYTHON) scripts/ir_map.py --ir $(IR_DIR) --def $(FINAL_DEF) --lef $(SYNTH_LEFS) --percent-of $(SUPPLY_V) \
		--images $(IR_IMAGES) > $(CHECKS)/ir_map.txt
	grep -h "worst node\|cell nodes\|keep-out" $(CHECKS)/ir_map.txt

# Views and reports of the placed stage
$(KEYS)/placed_views: $(RESULTS)/3_place.odb FORCE
	$(call content_key,$< flow/write_views.tcl $(LAYOUT_SETTINGS),$(LAYOUT_TOOL_SETTINGS))
$(FLOW_BUILD)/placed.def: $(KEYS)/placed_views
	$(call LAYOUT_RUN,$(CURDIR)/flow/write_views.tcl) RUN_LOG_NAME_STEM=3_views VIEW_ODB=$(abspath $(RESULTS)/3_place.odb) \
		VIEW_DEF=$(abspath $@) VIEW_NETLIST=$(abspath $(FLOW_BUILD)/placed.v)

$(KEYS)/place_report: $(RESULTS)/3_place.odb FORCE
	$(call content_key,$< flow/report_place.tcl $(FUNC_SDC) $(LAYOUT_SETTINGS),$(LAYOUT_TOOL_SETTINGS))
$(FLOW_BUILD)/place.rpt: $(KEYS)/place_report
	$(call LAYOUT_RUN,$(CURDIR)/flow/report_place.tcl) RUN_LOG_NAME_STEM=3_report VIEW_ODB=$(abspath $(RESULTS)/3_place.odb) \
		VIEW_SDC=$(abspath $(FUNC_SDC)) VIEW_REPORT=$(abspath $@) > /dev/null
	@head -3 $@

# What CI runs: the flow through placement, then its checks
ci-flow: place $(FLOW_BUILD)/ci_checks.rpt

$(KEYS)/ci_checks: $(RESULTS)/3_place.odb FORCE
	$(call content_key,$< flow/ci_checks.tcl $(FUNC_SDC) $(LAYOUT_SETTINGS),$(LAYOUT_TOOL_SETTINGS))
$(FLOW_BUILD)/ci_checks.rpt: $(KEYS)/ci_checks
	$(call LAYOUT_RUN,$(CURDIR)/flow/ci_checks.tcl) RUN_LOG_NAME_STEM=3_checks VIEW_ODB=$(abspath $(RESULTS)/3_place.odb) \
		VIEW_SDC=$(abspath $(FUNC_SDC)) VIEW_REPORT=$(abspath $@) | tail -1

# Floorplan and scan targets on the placed design, and the faulty case that the check must reject
check-floorplan: $(FLOW_BUILD)/placed.def
	$(call LAYOUT_RUN,$(CURDIR)/scripts/check_floorplan.tcl) RUN_LOG_NAME_STEM=3_check_floorplan \
		CHECK_DEF=$(abspath $<) CHECK_CONFIG=$(CURDIR)/flow/config.mk CHECK_STAGE=placed | sed -n '/^utilization/,$$p'

check-floorplan-bad: $(RESULTS)/3_place.odb $(FLOW_BUILD)/placed.def
	$(call LAYOUT_RUN,$(CURDIR)/tests/cases/floorplan_faults.tcl) RUN_LOG_NAME_STEM=3_faults \
		VIEW_ODB=$(abspath $<) VIEW_DEF=$(abspath $(FLOW_BUILD)/faulty.def) > /dev/null
	if $(call LAYOUT_RUN,$(CURDIR)/scripts/check_floorplan.tcl) RUN_LOG_NAME_STEM=3_check_faulty \
		CHECK_DEF=$(abspath $(FLOW_BUILD)/faulty.def) CHECK_CONFIG=$(CURDIR)/flow/config.mk CHECK_STAGE=placed \
		> $(FLOW_BUILD)/faulty.log 2>&1; then echo "the faulty floorplan passed"; exit 1; fi
	sed -n '/faults:$$/,/^[^ ]/p' $(FLOW_BUILD)/faulty.log
	for fault in "keep-out: holds" "on the south edge" "pins face the core's edge" "chain 3: ends"; do \
		grep -q "$$fault" $(FLOW_BUILD)/faulty.log || { echo "missed: $$fault"; exit 1; }; done
	if $(call LAYOUT_RUN,$(CURDIR)/scripts/check_floorplan.tcl) RUN_LOG_NAME_STEM=3_check_unparsed \
		CHECK_DEF=$(abspath $(FLOW_BUILD)/placed.def) CHECK_CONFIG=$(CURDIR)/tests/cases/config_unparsed.mk \
		CHECK_STAGE=placed > $(FLOW_BUILD)/unparsed.log 2>&1; then echo "the unparsed settings passed"; exit 1; fi
	grep -h "unparsed line" $(FLOW_BUILD)/unparsed.log
	@echo "The check rejected both faulty cases."

# Sign-off's early checks on the placed DEF
early: $(FLOW_BUILD)/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/placed.def -j $(THREADS)

FORCE:

clean-flow:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/objects $(KEYS) $(SYNTH_DIR)

# Landing checks
# Each step runs even when an earlier one failed, and the last line counts them.
CI_STEPS := sign-off-function ci-flow equivalence early check-floorplan check-floorplan-bad needs-bad
.PHONY: ci sign-off-function
sign-off-function: $(RELEASE_DESIGN)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_ci

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
