# Functional ECO of release 1.3: fetch arbitration and the BIST pass counter, on release 1.2's routed block
# Included by the Makefile after ECO 1's targets, whose copy, lint and synthesis rules it follows. The RTL and bench
# change stands in eco/fetch_arbitration.patch, which make applies after ECO 1's patch to a copy in build/fetch/src.

FETCH_BUILD := build/fetch
FETCH_SRC := $(FETCH_BUILD)/src
FETCH_KEYS := $(FETCH_BUILD)/keys
FETCH_PATCH := eco/fetch_arbitration.patch
.PHONY: fetch-source fetch-lint fetch-synth

# The twice-patched copy
fetch-source: $(FETCH_SRC)/design.json
$(FETCH_KEYS)/source: FORCE
	$(call content_key,$(ECO_PATCH) $(FETCH_PATCH) eco/design_copy.py $(ECO_COPIED_FILES),$(ECO_COPIED))
$(FETCH_SRC)/design.json: $(FETCH_KEYS)/source
	rm -rf $(FETCH_SRC) && mkdir -p $(FETCH_SRC)
	cp -r --parents $(ECO_COPIED) $(FETCH_SRC)/
	for patch in $(ECO_PATCH) $(FETCH_PATCH); do \
		patch -d $(FETCH_SRC) -p1 --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done > $(FETCH_BUILD)/patch.log || { cat $(FETCH_BUILD)/patch.log; rm -rf $(FETCH_SRC); exit 1; }
	python3 eco/design_copy.py $(FETCH_SRC) "$(ECO_PATCH) and $(FETCH_PATCH)"
	sed -i 's/"by make eco-source: /"by make fetch-source: /' $(FETCH_SRC)/design.json
	@sed 's/^/  /' $(FETCH_BUILD)/patch.log

# Lint of the copy against release 1.2's copy: any error, or a warning that release 1.2's RTL does not give, stops
# the synthesis
FETCH_RTL = $(patsubst rtl/%,$(FETCH_SRC)/rtl/%,$(RTL_FILES))
fetch-lint: $(FETCH_BUILD)/lint.txt
$(FETCH_BUILD)/lint.txt: $(FETCH_KEYS)/source $(FETCH_SRC)/design.json $(ECO_SRC)/design.json
	$(call ECO_LINT,$(ECO_RTL)) > $(FETCH_BUILD)/lint_release.txt
	$(call ECO_LINT,$(FETCH_RTL)) > $(FETCH_BUILD)/lint_copy.txt
	comm -13 $(FETCH_BUILD)/lint_release.txt $(FETCH_BUILD)/lint_copy.txt > $@.new
	@if grep -q '^%Error' $(FETCH_BUILD)/lint_copy.txt || test -s $@.new; then \
		echo "the copy's RTL gives lint errors or new warnings:"; cat $@.new; grep '^%Error' $(FETCH_BUILD)/lint_copy.txt; exit 1; fi
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
	@echo "lint: $$(wc -l < $(FETCH_BUILD)/lint_copy.txt) warnings, none new against release 1.2"

# Synthesis of the copy with the release's script and settings
FETCH_SYNTH := $(FETCH_BUILD)/synth
fetch-synth: $(FETCH_SYNTH)/netlist.v
$(FETCH_KEYS)/synth: $(FETCH_SRC)/design.json FORCE
	$(call content_key,$(FETCH_RTL) $(FUNC_SDC) $(SYNTH_TOOL_INPUTS),$(notdir $(FETCH_RTL)) NSLOTS=$(NSLOTS) $(SYNTH_SETTINGS))
$(FETCH_SYNTH)/netlist.v: $(FETCH_KEYS)/synth $(FETCH_BUILD)/lint.txt
	rm -rf $(FETCH_SYNTH) && mkdir -p $(FETCH_SYNTH)
	$(call SYNTHESIZE,$(FETCH_SYNTH),$(FUNC_SDC),$(FETCH_RTL),NSLOTS=$(NSLOTS)) > $(FETCH_SYNTH)/synth.log 2>&1 \
		|| { tail -20 $(FETCH_SYNTH)/synth.log; rm -f $@; exit 1; }
	@grep -h -m1 "FLOW-040" $(FETCH_SYNTH)/synth.log

# Release 1.2's final database, which the ECO starts from, is written with its GDS
$(ECO_BIST_RESULTS)/6_final.odb: $(ECO_BIST_RESULTS)/6_final.gds ;

# Cones of the fetch registers, the pass counter and the SRAM inputs in the synthesized copy, and the trial figures
# against release 1.2's final database, the counter's new cone counted in
FETCH_REGISTERS := u_core.u_fetch.* u_bist.background*
FETCH_COUNTER := u_bist.background*
FETCH_CONES := $(FETCH_BUILD)/cones.txt
FETCH_TRIAL := $(FETCH_BUILD)/trial
FETCH_ANALYSIS := eco/cones.tcl eco/fetch_patterns.tcl eco/fetch_difference.tcl eco/fetch_counter.tcl
.PHONY: fetch-trial
fetch-trial: $(FETCH_TRIAL)/trial.rpt

$(FETCH_KEYS)/cones: $(FETCH_SYNTH)/netlist.v FORCE
	$(call content_key,$< eco/cones.tcl eco/fetch_patterns.tcl eco/fetch_cones.tcl,$(FETCH_REGISTERS) $(LAYOUT_TOOL_SETTINGS))
$(FETCH_CONES): $(FETCH_KEYS)/cones
	$(call LAYOUT_RUN,$(CURDIR)/eco/fetch_cones.tcl) RUN_LOG_NAME_STEM=fetch_cones ECO_NETLIST=$(abspath $(FETCH_SYNTH)/netlist.v) \
		ECO_CONES=$(abspath $@) ECO_REGISTERS='$(FETCH_REGISTERS)' > $(FETCH_BUILD)/cones.log 2>&1 \
		|| { tail $(FETCH_BUILD)/cones.log; exit 1; }
	tail -1 $(FETCH_BUILD)/cones.log

$(FETCH_KEYS)/trial: $(FETCH_CONES) $(ECO_BIST_RESULTS)/6_final.odb FORCE
	$(call content_key,$(FETCH_CONES) $(ECO_BIST_RESULTS)/6_final.odb $(FETCH_ANALYSIS) eco/fetch_trial.tcl,$(FETCH_REGISTERS) $(FETCH_COUNTER) $(LAYOUT_TOOL_SETTINGS))
$(FETCH_TRIAL)/trial.rpt: $(FETCH_KEYS)/trial
	rm -rf $(FETCH_TRIAL) && mkdir -p $(FETCH_TRIAL)
	$(call LAYOUT_RUN,$(CURDIR)/eco/fetch_trial.tcl) RUN_LOG_NAME_STEM=fetch_trial ECO_RELEASE_ODB=$(abspath $(ECO_BIST_RESULTS)/6_final.odb) \
		ECO_CONES=$(abspath $(FETCH_CONES)) ECO_REGISTERS='$(FETCH_REGISTERS)' FETCH_COUNTER='$(FETCH_COUNTER)' \
		ECO_TRIAL=$(abspath $(FETCH_TRIAL)) > $(FETCH_BUILD)/trial.log 2>&1 || { tail $(FETCH_BUILD)/trial.log; rm -f $@; exit 1; }
	cat $@

# The ECO's layout, a step at a time from release 1.2's final database, as in ECO 1: netlist, placement, repair on
# the changed nets to a setup margin of FETCH_SETUP_MARGIN ps, then route, fill and the final views of a flow variant
# of its own. Repair and route are ECO 1's steps with every violating endpoint repaired, run with that margin.
FETCH_LAYOUT := $(FETCH_BUILD)/layout
FETCH_VARIANT := fetch
FETCH_RESULTS := $(FLOW_BUILD)/results/asap7/gardon_bde/$(FETCH_VARIANT)
FETCH_CHAIN_LIMIT := 580
FETCH_SETUP_MARGIN := 30
FETCH_SEQUENCER := u_bist.running* u_bist.element* u_bist.second* u_bist.row*
FETCH_COUNTER_CELLS := eco2_pass_* u_bist.background_2*
FETCH_BIN := 5
FETCH_DENSITY := 0.85
FETCH_STEP = taskset -c $(ECO_CPUS) $(call LAYOUT_RUN,$(CURDIR)/eco/$(1).tcl) RUN_LOG_NAME_STEM=fetch_step_$(1) \
	ECO_INPUT_ODB=$(abspath $(2)) ECO_OUTPUT_ODB=$(abspath $(3))
.PHONY: eco-fetch eco-fetch-timing eco-fetch-placed-timing

$(FETCH_KEYS)/netlist: $(FETCH_CONES) $(ECO_BIST_RESULTS)/6_final.odb FORCE
	$(call content_key,$(FETCH_CONES) $(ECO_BIST_RESULTS)/6_final.odb $(FETCH_ANALYSIS) eco/fetch_netlist.tcl,$(FETCH_REGISTERS) $(FETCH_COUNTER) $(LAYOUT_TOOL_SETTINGS))
$(FETCH_LAYOUT)/1_netlist.odb: $(FETCH_KEYS)/netlist
	mkdir -p $(FETCH_LAYOUT)
	$(call FETCH_STEP,fetch_netlist,$(ECO_BIST_RESULTS)/6_final.odb,$@) ECO_CONES=$(abspath $(FETCH_CONES)) \
		ECO_REGISTERS='$(FETCH_REGISTERS)' FETCH_COUNTER='$(FETCH_COUNTER)' \
		> $(FETCH_LAYOUT)/1_netlist.log 2>&1 || $(call ECO_STEP_FAIL,$(FETCH_LAYOUT)/1_netlist.log,$@)
	grep -h '^changed pins\|^added\|^touched\|^counter' $(FETCH_LAYOUT)/1_netlist.log

# Each register input of the edited netlist against the copy's, before anything is placed
$(FETCH_LAYOUT)/1_netlist.verified: $(FETCH_LAYOUT)/1_netlist.odb eco/fetch_verify.tcl
	$(call FETCH_STEP,fetch_verify,$<,$<) ECO_CONES=$(abspath $(FETCH_CONES)) ECO_REGISTERS='$(FETCH_REGISTERS)' \
		ECO_REPORT=$(abspath $@) > $(FETCH_LAYOUT)/1_verify.log 2>&1 || $(call ECO_STEP_FAIL,$(FETCH_LAYOUT)/1_verify.log,$@)
	grep -h 'patterns:' $(FETCH_LAYOUT)/1_verify.log

# The same check on a database with two loss-count registers' inputs swapped, which it must reject
.PHONY: fetch-verify-bad
fetch-verify-bad: $(FETCH_LAYOUT)/1_netlist.verified
	$(call LAYOUT_RUN,$(CURDIR)/tests/cases/fetch_verify_fault.tcl) RUN_LOG_NAME_STEM=fetch_verify_fault \
		ECO_INPUT_ODB=$(abspath $(FETCH_LAYOUT)/1_netlist.odb) ECO_OUTPUT_ODB=$(abspath $(FETCH_BUILD)/verify_fault.odb) \
		> $(FETCH_BUILD)/verify_fault.log 2>&1 || { tail $(FETCH_BUILD)/verify_fault.log; exit 1; }
	grep -h '^swapped' $(FETCH_BUILD)/verify_fault.log
	if $(call FETCH_STEP,fetch_verify,$(FETCH_BUILD)/verify_fault.odb,$(FETCH_BUILD)/verify_fault.odb) \
		ECO_CONES=$(abspath $(FETCH_CONES)) ECO_REGISTERS='$(FETCH_REGISTERS)' ECO_REPORT=$(abspath $(FETCH_BUILD)/verify_bad.rpt) \
		> $(FETCH_BUILD)/verify_bad.log 2>&1; then echo "the netlist check passed swapped register inputs"; exit 1; fi
	grep -h 'patterns:\|differs:' $(FETCH_BUILD)/verify_bad.log
	@echo "The netlist check rejected the swapped inputs."

$(FETCH_KEYS)/place: $(FETCH_LAYOUT)/1_netlist.odb $(FETCH_LAYOUT)/1_netlist.verified FORCE
	$(call content_key,$< $(<:.odb=.nets) eco/fetch_place.tcl,$(FETCH_CHAIN_LIMIT) $(FETCH_SEQUENCER) $(FETCH_COUNTER_CELLS) $(FETCH_BIN) $(FETCH_DENSITY) $(LAYOUT_TOOL_SETTINGS))
$(FETCH_LAYOUT)/2_place.odb: $(FETCH_KEYS)/place
	$(call FETCH_STEP,fetch_place,$(FETCH_LAYOUT)/1_netlist.odb,$@) ECO_CHAIN_LIMIT=$(FETCH_CHAIN_LIMIT) \
		FETCH_SEQUENCER='$(FETCH_SEQUENCER)' FETCH_COUNTER_CELLS='$(FETCH_COUNTER_CELLS)' FETCH_BIN=$(FETCH_BIN) \
		FETCH_DENSITY=$(FETCH_DENSITY) > $(FETCH_LAYOUT)/2_place.log 2>&1 || $(call ECO_STEP_FAIL,$(FETCH_LAYOUT)/2_place.log,$@)
	grep -h '^sequencer\|^counter\|^spreading\|^core_clk scan chains\|^legalization\|^placed' $(FETCH_LAYOUT)/2_place.log

# Timing of the changed paths on the placement estimate, before any repair or routing
eco-fetch-placed-timing: $(FETCH_LAYOUT)/2_place.timing
$(FETCH_LAYOUT)/2_place.timing: $(FETCH_LAYOUT)/2_place.odb eco/fetch_timing.tcl
	$(call FETCH_STEP,fetch_timing,$<,$<) ECO_REPORT=$(abspath $@) > $(FETCH_LAYOUT)/2_timing.log 2>&1 \
		|| $(call ECO_STEP_FAIL,$(FETCH_LAYOUT)/2_timing.log,$@)
	cat $@

$(FETCH_KEYS)/repair: $(FETCH_LAYOUT)/2_place.odb FORCE
	$(call content_key,$< $(<:.odb=.nets) $(<:.odb=.cells) eco/fetch_repair.tcl $(FUNC_SDC),$(FETCH_SETUP_MARGIN) $(LAYOUT_TOOL_SETTINGS))
$(FETCH_LAYOUT)/3_repair.odb: $(FETCH_KEYS)/repair
	$(call FETCH_STEP,fetch_repair,$(FETCH_LAYOUT)/2_place.odb,$@) SETUP_SLACK_MARGIN=$(FETCH_SETUP_MARGIN) \
		> $(FETCH_LAYOUT)/3_repair.log 2>&1 || $(call ECO_STEP_FAIL,$(FETCH_LAYOUT)/3_repair.log,$@)
	grep -h '^worst\|^repair added' $(FETCH_LAYOUT)/3_repair.log

eco-fetch-timing: $(FETCH_LAYOUT)/3_repair.timing
$(FETCH_LAYOUT)/3_repair.timing: $(FETCH_LAYOUT)/3_repair.odb eco/fetch_timing.tcl
	$(call FETCH_STEP,fetch_timing,$<,$<) ECO_REPORT=$(abspath $@) > $(FETCH_LAYOUT)/3_timing.log 2>&1 \
		|| $(call ECO_STEP_FAIL,$(FETCH_LAYOUT)/3_timing.log,$@)
	cat $@

$(FETCH_KEYS)/route: $(FETCH_LAYOUT)/3_repair.odb FORCE
	$(call content_key,$< $(<:.odb=.nets) eco/fetch_route.tcl $(FUNC_SDC) $(LAYOUT_SETTINGS),$(FETCH_SETUP_MARGIN) $(LAYOUT_TOOL_SETTINGS))
$(FETCH_LAYOUT)/4_route.odb: $(FETCH_KEYS)/route
	$(call FETCH_STEP,fetch_route,$(FETCH_LAYOUT)/3_repair.odb,$@) SETUP_SLACK_MARGIN=$(FETCH_SETUP_MARGIN) \
		> $(FETCH_LAYOUT)/4_route.log 2>&1 || $(call ECO_STEP_FAIL,$(FETCH_LAYOUT)/4_route.log,$@)
	grep -h '^nets rerouted\|^worst' $(FETCH_LAYOUT)/4_route.log

# Last repair on the routed block's extracted wires, on the ECO's cells and changed nets alone, to the same margin
$(FETCH_KEYS)/timing_eco: $(FETCH_LAYOUT)/4_route.odb FORCE
	$(call content_key,$< $(FETCH_LAYOUT)/3_repair.cells $(FETCH_LAYOUT)/3_repair.nets eco/fetch_timing_eco.tcl $(ROUTED_REPAIR_HOOK) $(FUNC_SDC) $(LAYOUT_SETTINGS),$(FETCH_SETUP_MARGIN) $(LAYOUT_TOOL_SETTINGS))
$(FETCH_RESULTS)/6_1_fill.odb: $(FETCH_KEYS)/timing_eco
	rm -rf $(FETCH_RESULTS) && mkdir -p $(FETCH_RESULTS)
	cp $(RESULTS)/5_route.sdc $(FETCH_RESULTS)/5_route.sdc
	$(call FETCH_STEP,fetch_timing_eco,$(FETCH_LAYOUT)/4_route.odb,$@) ECO_CELLS=$(abspath $(FETCH_LAYOUT)/3_repair.cells) \
		ECO_NETS=$(abspath $(FETCH_LAYOUT)/3_repair.nets) ECO_SETUP_MARGIN=$(FETCH_SETUP_MARGIN) \
		ROUTED_REPAIR_HOOK=$(abspath $(ROUTED_REPAIR_HOOK)) \
		ECO_HOLD_MARGIN=$$(grep -m1 '^export HOLD_SLACK_MARGIN' flow/config.mk | sed 's/.*= *//') \
		> $(FETCH_LAYOUT)/5_timing_eco.log 2>&1 || $(call ECO_STEP_FAIL,$(FETCH_LAYOUT)/5_timing_eco.log,$@)
	grep -h '^worst' $(FETCH_LAYOUT)/5_timing_eco.log

$(FETCH_RESULTS)/6_final.gds: $(FETCH_RESULTS)/6_1_fill.odb
	taskset -c $(ECO_CPUS) $(LAYOUT_FLOW) FLOW_VARIANT=$(FETCH_VARIANT) do-6_final.sdc do-6_report do-gds
$(FETCH_RESULTS)/6_final.odb: $(FETCH_RESULTS)/6_final.gds ;
eco-fetch: $(FETCH_RESULTS)/6_final.gds

# The [frozen] table of release 1.3's sign-off configuration, from the netlist and placement steps' lists
.PHONY: fetch-except
fetch-except: $(FETCH_LAYOUT)/2_place.odb
	python3 eco/fetch_except.py --removed $(FETCH_LAYOUT)/1_netlist.removed --cells $(FETCH_LAYOUT)/2_place.cells \
		--start $(ECO_BIST_RESULTS)/6_final.def --config signoff/gardon_bde_fetch.toml

# Layout picture of release 1.3 with ECO 1's cells in red and ECO 2's (netlist, placement and repair steps) in blue
.PHONY: eco-fetch-picture
eco-fetch-picture: $(FETCH_RESULTS)/6_final.gds
	$(PLOT_PYTHON) scripts/layout_picture.py --def $(FETCH_RESULTS)/6_final.def --lef $(SYNTH_LEFS) \
		--image runs/layout_fetch.png --mark $(ECO_LAYOUT)/3_repair.cells --mark-label "cells added by ECO 1" \
		--second-mark $(FETCH_LAYOUT)/3_repair.cells --second-mark-label "cells added by ECO 2" --target "make eco-fetch-picture"
