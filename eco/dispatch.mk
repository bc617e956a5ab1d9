# Functional ECO of release 1.4: abort and fence release at the dispatch head, on release 1.3's routed block
# Included by the Makefile after release 1.3's targets, whose copy, lint and synthesis rules it follows. The RTL and
# bench change stands in eco/dispatch_repair.patch, which make applies after the two earlier patches to a copy in
# build/dispatch/src.

DISPATCH_BUILD := build/dispatch
DISPATCH_SRC := $(DISPATCH_BUILD)/src
DISPATCH_KEYS := $(DISPATCH_BUILD)/keys
DISPATCH_PATCH := eco/dispatch_repair.patch
.PHONY: dispatch-source dispatch-lint dispatch-synth

# The copy with all three patches
dispatch-source: $(DISPATCH_SRC)/design.json
$(DISPATCH_KEYS)/source: FORCE
	$(call content_key,$(ECO_PATCH) $(FETCH_PATCH) $(DISPATCH_PATCH) eco/design_copy.py $(ECO_COPIED_FILES),$(ECO_COPIED))
$(DISPATCH_SRC)/design.json: $(DISPATCH_KEYS)/source
	rm -rf $(DISPATCH_SRC) && mkdir -p $(DISPATCH_SRC)
	cp -r --parents $(ECO_COPIED) $(DISPATCH_SRC)/
	for patch in $(ECO_PATCH) $(FETCH_PATCH) $(DISPATCH_PATCH); do \
		patch -d $(DISPATCH_SRC) -p1 --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done > $(DISPATCH_BUILD)/patch.log || { cat $(DISPATCH_BUILD)/patch.log; rm -rf $(DISPATCH_SRC); exit 1; }
	python3 eco/design_copy.py $(DISPATCH_SRC) "$(ECO_PATCH), $(FETCH_PATCH) and $(DISPATCH_PATCH)"
	sed -i 's/"by make eco-source: /"by make dispatch-source: /' $(DISPATCH_SRC)/design.json
	@sed 's/^/  /' $(DISPATCH_BUILD)/patch.log

# Lint of the copy against release 1.3's copy: any error, or a warning that release 1.3's RTL does not give, stops
# the synthesis
DISPATCH_RTL = $(patsubst rtl/%,$(DISPATCH_SRC)/rtl/%,$(RTL_FILES))
dispatch-lint: $(DISPATCH_BUILD)/lint.txt
$(DISPATCH_BUILD)/lint.txt: $(DISPATCH_KEYS)/source $(DISPATCH_SRC)/design.json $(FETCH_SRC)/design.json
	$(call ECO_LINT,$(FETCH_RTL)) > $(DISPATCH_BUILD)/lint_release.txt
	$(call ECO_LINT,$(DISPATCH_RTL)) > $(DISPATCH_BUILD)/lint_copy.txt
	comm -13 $(DISPATCH_BUILD)/lint_release.txt $(DISPATCH_BUILD)/lint_copy.txt > $@.new
	@if grep -q '^%Error' $(DISPATCH_BUILD)/lint_copy.txt || test -s $@.new; then \
		echo "the copy's RTL gives lint errors or new warnings:"; cat $@.new; grep '^%Error' $(DISPATCH_BUILD)/lint_copy.txt; exit 1; fi
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
	@echo "lint: $$(wc -l < $(DISPATCH_BUILD)/lint_copy.txt) warnings, none new against release 1.3"

# Synthesis of the copy with the release's script and settings
DISPATCH_SYNTH := $(DISPATCH_BUILD)/synth
dispatch-synth: $(DISPATCH_SYNTH)/netlist.v
$(DISPATCH_KEYS)/synth: $(DISPATCH_SRC)/design.json FORCE
	$(call content_key,$(DISPATCH_RTL) $(FUNC_SDC) $(SYNTH_TOOL_INPUTS),$(notdir $(DISPATCH_RTL)) NSLOTS=$(NSLOTS) $(SYNTH_SETTINGS))
$(DISPATCH_SYNTH)/netlist.v: $(DISPATCH_KEYS)/synth $(DISPATCH_BUILD)/lint.txt
	rm -rf $(DISPATCH_SYNTH) && mkdir -p $(DISPATCH_SYNTH)
	$(call SYNTHESIZE,$(DISPATCH_SYNTH),$(FUNC_SDC),$(DISPATCH_RTL),NSLOTS=$(NSLOTS)) > $(DISPATCH_SYNTH)/synth.log 2>&1 \
		|| { tail -20 $(DISPATCH_SYNTH)/synth.log; rm -f $@; exit 1; }
	@grep -h -m1 "FLOW-040" $(DISPATCH_SYNTH)/synth.log

# Cones of every core register, every core clock gate's enable and the SRAM inputs in the synthesized copy, and the
# trial figures against release 1.3's final database. Dispatch's outputs reach the work queues, the batch contexts,
# the array buffer and the slot ring in the same cycle, so the whole core is compared.
DISPATCH_REGISTERS := u_core.*
DISPATCH_GATES := u_core.*
DISPATCH_CONES := $(DISPATCH_BUILD)/cones.txt
DISPATCH_TRIAL := $(DISPATCH_BUILD)/trial
DISPATCH_ANALYSIS := eco/cones.tcl eco/fetch_patterns.tcl eco/dispatch_patterns.tcl eco/dispatch_difference.tcl
.PHONY: dispatch-trial
dispatch-trial: $(DISPATCH_TRIAL)/trial.rpt

$(DISPATCH_KEYS)/cones: $(DISPATCH_SYNTH)/netlist.v FORCE
	$(call content_key,$< eco/cones.tcl eco/fetch_patterns.tcl eco/dispatch_patterns.tcl eco/dispatch_cones.tcl,$(DISPATCH_REGISTERS) $(DISPATCH_GATES) $(LAYOUT_TOOL_SETTINGS))
$(DISPATCH_CONES): $(DISPATCH_KEYS)/cones
	$(call LAYOUT_RUN,$(CURDIR)/eco/dispatch_cones.tcl) RUN_LOG_NAME_STEM=dispatch_cones ECO_NETLIST=$(abspath $(DISPATCH_SYNTH)/netlist.v) \
		ECO_CONES=$(abspath $@) ECO_REGISTERS='$(DISPATCH_REGISTERS)' ECO_GATES='$(DISPATCH_GATES)' > $(DISPATCH_BUILD)/cones.log 2>&1 \
		|| { tail $(DISPATCH_BUILD)/cones.log; exit 1; }
	tail -1 $(DISPATCH_BUILD)/cones.log

$(DISPATCH_KEYS)/trial: $(DISPATCH_CONES) $(FETCH_RESULTS)/6_final.odb FORCE
	$(call content_key,$(DISPATCH_CONES) $(FETCH_RESULTS)/6_final.odb $(DISPATCH_ANALYSIS) eco/dispatch_trial.tcl,$(DISPATCH_REGISTERS) $(DISPATCH_GATES) $(LAYOUT_TOOL_SETTINGS))
$(DISPATCH_TRIAL)/trial.rpt: $(DISPATCH_KEYS)/trial
	rm -rf $(DISPATCH_TRIAL) && mkdir -p $(DISPATCH_TRIAL)
	$(call LAYOUT_RUN,$(CURDIR)/eco/dispatch_trial.tcl) RUN_LOG_NAME_STEM=dispatch_trial ECO_RELEASE_ODB=$(abspath $(FETCH_RESULTS)/6_final.odb) \
		ECO_CONES=$(abspath $(DISPATCH_CONES)) ECO_REGISTERS='$(DISPATCH_REGISTERS)' ECO_GATES='$(DISPATCH_GATES)' \
		ECO_TRIAL=$(abspath $(DISPATCH_TRIAL)) > $(DISPATCH_BUILD)/trial.log 2>&1 || { tail $(DISPATCH_BUILD)/trial.log; rm -f $@; exit 1; }
	cat $@

# The ECO's layout, a step at a time from release 1.3's final database: netlist, placement, repair on the changed
# nets to a setup margin of DISPATCH_SETUP_MARGIN ps, route, a last repair on the routed block's extracted wires,
# then fill and the final views of a flow variant of its own. Repair, route and the last repair are release 1.3's
# own steps (eco/fetch_repair.tcl, fetch_route.tcl, fetch_timing_eco.tcl), which read only the lists of new cells
# and changed nets.
DISPATCH_LAYOUT := $(DISPATCH_BUILD)/layout
DISPATCH_VARIANT := dispatch
DISPATCH_RESULTS := $(FLOW_BUILD)/results/asap7/gardon_bde/$(DISPATCH_VARIANT)
DISPATCH_CHAIN_LIMIT := 580
DISPATCH_SETUP_MARGIN := 30
DISPATCH_BIN := 5
DISPATCH_DENSITY := 0.85
DISPATCH_CLOCK_ANCHORS := u_core.u_dispatch.pick_claimed* u_core.u_dispatch.pick?0?* \
	u_core.u_dispatch.pick_link* u_core.u_dispatch.pick?0?*
DISPATCH_STEP = taskset -c $(ECO_CPUS) $(call LAYOUT_RUN,$(CURDIR)/eco/$(1).tcl) RUN_LOG_NAME_STEM=dispatch_step_$(1) \
	ECO_INPUT_ODB=$(abspath $(2)) ECO_OUTPUT_ODB=$(abspath $(3))
.PHONY: eco-dispatch eco-dispatch-timing eco-dispatch-placed-timing

$(DISPATCH_KEYS)/netlist: $(DISPATCH_CONES) $(FETCH_RESULTS)/6_final.odb FORCE
	$(call content_key,$(DISPATCH_CONES) $(FETCH_RESULTS)/6_final.odb $(DISPATCH_ANALYSIS) eco/dispatch_netlist.tcl,$(DISPATCH_REGISTERS) $(DISPATCH_GATES) $(LAYOUT_TOOL_SETTINGS))
$(DISPATCH_LAYOUT)/1_netlist.odb: $(DISPATCH_KEYS)/netlist
	mkdir -p $(DISPATCH_LAYOUT)
	$(call DISPATCH_STEP,dispatch_netlist,$(FETCH_RESULTS)/6_final.odb,$@) ECO_CONES=$(abspath $(DISPATCH_CONES)) \
		ECO_REGISTERS='$(DISPATCH_REGISTERS)' ECO_GATES='$(DISPATCH_GATES)' \
		> $(DISPATCH_LAYOUT)/1_netlist.log 2>&1 || $(call ECO_STEP_FAIL,$(DISPATCH_LAYOUT)/1_netlist.log,$@)
	grep -h '^changed pins\|^added\|^touched' $(DISPATCH_LAYOUT)/1_netlist.log

# Each register input and clock-gate enable of the edited netlist against the copy's, before anything is placed
$(DISPATCH_LAYOUT)/1_netlist.verified: $(DISPATCH_LAYOUT)/1_netlist.odb eco/dispatch_verify.tcl
	$(call DISPATCH_STEP,dispatch_verify,$<,$<) ECO_CONES=$(abspath $(DISPATCH_CONES)) ECO_REGISTERS='$(DISPATCH_REGISTERS)' \
		ECO_GATES='$(DISPATCH_GATES)' ECO_REPORT=$(abspath $@) > $(DISPATCH_LAYOUT)/1_verify.log 2>&1 \
		|| $(call ECO_STEP_FAIL,$(DISPATCH_LAYOUT)/1_verify.log,$@)
	grep -h 'patterns:' $(DISPATCH_LAYOUT)/1_verify.log

# The same check on a database with the inputs of the pick's drop and hold registers swapped, which it must reject
.PHONY: dispatch-verify-bad
dispatch-verify-bad: $(DISPATCH_LAYOUT)/1_netlist.verified
	$(call LAYOUT_RUN,$(CURDIR)/tests/cases/dispatch_verify_fault.tcl) RUN_LOG_NAME_STEM=dispatch_verify_fault \
		ECO_INPUT_ODB=$(abspath $(DISPATCH_LAYOUT)/1_netlist.odb) ECO_OUTPUT_ODB=$(abspath $(DISPATCH_BUILD)/verify_fault.odb) \
		> $(DISPATCH_BUILD)/verify_fault.log 2>&1 || { tail $(DISPATCH_BUILD)/verify_fault.log; exit 1; }
	grep -h '^swapped' $(DISPATCH_BUILD)/verify_fault.log
	if $(call DISPATCH_STEP,dispatch_verify,$(DISPATCH_BUILD)/verify_fault.odb,$(DISPATCH_BUILD)/verify_fault.odb) \
		ECO_CONES=$(abspath $(DISPATCH_CONES)) ECO_REGISTERS='$(DISPATCH_REGISTERS)' ECO_GATES='$(DISPATCH_GATES)' \
		ECO_REPORT=$(abspath $(DISPATCH_BUILD)/verify_bad.rpt) > $(DISPATCH_BUILD)/verify_bad.log 2>&1; then \
		echo "the netlist check passed swapped register inputs"; exit 1; fi
	grep -h 'patterns:\|differs:' $(DISPATCH_BUILD)/verify_bad.log
	@echo "The netlist check rejected the swapped inputs."

$(DISPATCH_KEYS)/place: $(DISPATCH_LAYOUT)/1_netlist.odb $(DISPATCH_LAYOUT)/1_netlist.verified FORCE
	$(call content_key,$< $(<:.odb=.nets) eco/dispatch_place.tcl,$(DISPATCH_CHAIN_LIMIT) $(DISPATCH_BIN) $(DISPATCH_DENSITY) $(DISPATCH_CLOCK_ANCHORS) $(LAYOUT_TOOL_SETTINGS))
$(DISPATCH_LAYOUT)/2_place.odb: $(DISPATCH_KEYS)/place
	$(call DISPATCH_STEP,dispatch_place,$(DISPATCH_LAYOUT)/1_netlist.odb,$@) ECO_CHAIN_LIMIT=$(DISPATCH_CHAIN_LIMIT) \
		ECO_BIN=$(DISPATCH_BIN) ECO_DENSITY=$(DISPATCH_DENSITY) ECO_CLOCK_ANCHORS='$(DISPATCH_CLOCK_ANCHORS)' \
		> $(DISPATCH_LAYOUT)/2_place.log 2>&1 || $(call ECO_STEP_FAIL,$(DISPATCH_LAYOUT)/2_place.log,$@)
	grep -h '^spreading\|^core_clk scan chains\|^legalization\|^placed' $(DISPATCH_LAYOUT)/2_place.log

# Timing of the changed paths on the placement estimate, before any repair or routing
eco-dispatch-placed-timing: $(DISPATCH_LAYOUT)/2_place.timing
$(DISPATCH_LAYOUT)/2_place.timing: $(DISPATCH_LAYOUT)/2_place.odb eco/dispatch_timing.tcl
	$(call DISPATCH_STEP,dispatch_timing,$<,$<) ECO_REPORT=$(abspath $@) > $(DISPATCH_LAYOUT)/2_timing.log 2>&1 \
		|| $(call ECO_STEP_FAIL,$(DISPATCH_LAYOUT)/2_timing.log,$@)
	cat $@

$(DISPATCH_KEYS)/repair: $(DISPATCH_LAYOUT)/2_place.odb FORCE
	$(call content_key,$< $(<:.odb=.nets) $(<:.odb=.cells) eco/fetch_repair.tcl $(FUNC_SDC),$(DISPATCH_SETUP_MARGIN) $(LAYOUT_TOOL_SETTINGS))
$(DISPATCH_LAYOUT)/3_repair.odb: $(DISPATCH_KEYS)/repair
	$(call DISPATCH_STEP,fetch_repair,$(DISPATCH_LAYOUT)/2_place.odb,$@) SETUP_SLACK_MARGIN=$(DISPATCH_SETUP_MARGIN) \
		> $(DISPATCH_LAYOUT)/3_repair.log 2>&1 || $(call ECO_STEP_FAIL,$(DISPATCH_LAYOUT)/3_repair.log,$@)
	grep -h '^worst\|^repair added' $(DISPATCH_LAYOUT)/3_repair.log

eco-dispatch-timing: $(DISPATCH_LAYOUT)/3_repair.timing
$(DISPATCH_LAYOUT)/3_repair.timing: $(DISPATCH_LAYOUT)/3_repair.odb eco/dispatch_timing.tcl
	$(call DISPATCH_STEP,dispatch_timing,$<,$<) ECO_REPORT=$(abspath $@) > $(DISPATCH_LAYOUT)/3_timing.log 2>&1 \
		|| $(call ECO_STEP_FAIL,$(DISPATCH_LAYOUT)/3_timing.log,$@)
	cat $@

$(DISPATCH_KEYS)/route: $(DISPATCH_LAYOUT)/3_repair.odb FORCE
	$(call content_key,$< $(<:.odb=.nets) eco/fetch_route.tcl $(FUNC_SDC) $(LAYOUT_SETTINGS),$(DISPATCH_SETUP_MARGIN) $(LAYOUT_TOOL_SETTINGS))
$(DISPATCH_LAYOUT)/4_route.odb: $(DISPATCH_KEYS)/route
	$(call DISPATCH_STEP,fetch_route,$(DISPATCH_LAYOUT)/3_repair.odb,$@) SETUP_SLACK_MARGIN=$(DISPATCH_SETUP_MARGIN) \
		> $(DISPATCH_LAYOUT)/4_route.log 2>&1 || $(call ECO_STEP_FAIL,$(DISPATCH_LAYOUT)/4_route.log,$@)
	grep -h '^nets rerouted\|^worst' $(DISPATCH_LAYOUT)/4_route.log

$(DISPATCH_KEYS)/timing_eco: $(DISPATCH_LAYOUT)/4_route.odb FORCE
	$(call content_key,$< $(DISPATCH_LAYOUT)/3_repair.cells $(DISPATCH_LAYOUT)/3_repair.nets eco/fetch_timing_eco.tcl $(ROUTED_REPAIR_HOOK) $(FUNC_SDC) $(LAYOUT_SETTINGS),$(DISPATCH_SETUP_MARGIN) $(LAYOUT_TOOL_SETTINGS))
$(DISPATCH_RESULTS)/6_1_fill.odb: $(DISPATCH_KEYS)/timing_eco
	rm -rf $(DISPATCH_RESULTS) && mkdir -p $(DISPATCH_RESULTS)
	cp $(RESULTS)/5_route.sdc $(DISPATCH_RESULTS)/5_route.sdc
	$(call DISPATCH_STEP,fetch_timing_eco,$(DISPATCH_LAYOUT)/4_route.odb,$@) ECO_CELLS=$(abspath $(DISPATCH_LAYOUT)/3_repair.cells) \
		ECO_NETS=$(abspath $(DISPATCH_LAYOUT)/3_repair.nets) ECO_SETUP_MARGIN=$(DISPATCH_SETUP_MARGIN) \
		ROUTED_REPAIR_HOOK=$(abspath $(ROUTED_REPAIR_HOOK)) \
		ECO_HOLD_MARGIN=$$(grep -m1 '^export HOLD_SLACK_MARGIN' flow/config.mk | sed 's/.*= *//') \
		> $(DISPATCH_LAYOUT)/5_timing_eco.log 2>&1 || $(call ECO_STEP_FAIL,$(DISPATCH_LAYOUT)/5_timing_eco.log,$@)
	grep -h '^worst' $(DISPATCH_LAYOUT)/5_timing_eco.log

$(DISPATCH_RESULTS)/6_final.gds: $(DISPATCH_RESULTS)/6_1_fill.odb
	taskset -c $(ECO_CPUS) $(LAYOUT_FLOW) FLOW_VARIANT=$(DISPATCH_VARIANT) do-6_final.sdc do-6_report do-gds
$(DISPATCH_RESULTS)/6_final.odb: $(DISPATCH_RESULTS)/6_final.gds ;
eco-dispatch: $(DISPATCH_RESULTS)/6_final.gds

# The [frozen] table of release 1.4's sign-off configuration, from the netlist and placement steps' lists
.PHONY: dispatch-except
dispatch-except: $(DISPATCH_LAYOUT)/2_place.odb
	python3 eco/dispatch_except.py --removed $(DISPATCH_LAYOUT)/1_netlist.removed --cells $(DISPATCH_LAYOUT)/2_place.cells \
		--start $(FETCH_RESULTS)/6_final.def --config signoff/gardon_bde_dispatch.toml

# Layout picture of release 1.4 with the cells of the three ECOs marked
.PHONY: eco-dispatch-picture
eco-dispatch-picture: $(DISPATCH_RESULTS)/6_final.gds
	$(PLOT_PYTHON) scripts/layout_picture.py --def $(DISPATCH_RESULTS)/6_final.def --lef $(SYNTH_LEFS) \
		--image runs/layout_dispatch.png --mark $(FETCH_LAYOUT)/3_repair.cells --mark-label "cells added by ECO 2" \
		--second-mark $(DISPATCH_LAYOUT)/3_repair.cells --second-mark-label "cells added by ECO 3" --target "make eco-dispatch-picture"
