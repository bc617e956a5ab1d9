# Functional ECO of release 1.5: held links and fence release beside a kept fenced pick, on release 1.4's routed block
# Included by the Makefile after release 1.4's targets, whose copy, lint and synthesis rules it follows. The RTL and
# bench change stands in eco/links_repair.patch, which make applies after the three earlier patches to a copy in
# build/links/src.

LINKS_BUILD := build/links
LINKS_SRC := $(LINKS_BUILD)/src
LINKS_KEYS := $(LINKS_BUILD)/keys
LINKS_PATCH := eco/links_repair.patch
.PHONY: links-source links-lint links-synth

# The copy with all four patches
links-source: $(LINKS_SRC)/design.json
$(LINKS_KEYS)/source: FORCE
	$(call content_key,$(ECO_PATCH) $(FETCH_PATCH) $(DISPATCH_PATCH) $(LINKS_PATCH) eco/design_copy.py $(ECO_COPIED_FILES),$(ECO_COPIED))
$(LINKS_SRC)/design.json: $(LINKS_KEYS)/source
	rm -rf $(LINKS_SRC) && mkdir -p $(LINKS_SRC)
	cp -r --parents $(ECO_COPIED) $(LINKS_SRC)/
	for patch in $(ECO_PATCH) $(FETCH_PATCH) $(DISPATCH_PATCH) $(LINKS_PATCH); do \
		patch -d $(LINKS_SRC) -p1 --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done > $(LINKS_BUILD)/patch.log || { cat $(LINKS_BUILD)/patch.log; rm -rf $(LINKS_SRC); exit 1; }
	python3 eco/design_copy.py $(LINKS_SRC) "$(ECO_PATCH), $(FETCH_PATCH), $(DISPATCH_PATCH) and $(LINKS_PATCH)"
	sed -i 's/"by make eco-source: /"by make links-source: /' $(LINKS_SRC)/design.json
	@sed 's/^/  /' $(LINKS_BUILD)/patch.log

# Lint of the copy against release 1.4's copy: any error, or a warning that release 1.4's RTL does not give, stops
# the synthesis
LINKS_RTL = $(patsubst rtl/%,$(LINKS_SRC)/rtl/%,$(RTL_FILES))
links-lint: $(LINKS_BUILD)/lint.txt
$(LINKS_BUILD)/lint.txt: $(LINKS_KEYS)/source $(LINKS_SRC)/design.json $(DISPATCH_SRC)/design.json
	$(call ECO_LINT,$(DISPATCH_RTL)) > $(LINKS_BUILD)/lint_release.txt
	$(call ECO_LINT,$(LINKS_RTL)) > $(LINKS_BUILD)/lint_copy.txt
	comm -13 $(LINKS_BUILD)/lint_release.txt $(LINKS_BUILD)/lint_copy.txt > $@.new
	@if grep -q '^%Error' $(LINKS_BUILD)/lint_copy.txt || test -s $@.new; then \
		echo "the copy's RTL gives lint errors or new warnings:"; cat $@.new; grep '^%Error' $(LINKS_BUILD)/lint_copy.txt; exit 1; fi
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
	@echo "lint: $$(wc -l < $(LINKS_BUILD)/lint_copy.txt) warnings, none new against release 1.4"

# Synthesis of the copy with the release's script and settings
LINKS_SYNTH := $(LINKS_BUILD)/synth
links-synth: $(LINKS_SYNTH)/netlist.v
$(LINKS_KEYS)/synth: $(LINKS_SRC)/design.json FORCE
	$(call content_key,$(LINKS_RTL) $(FUNC_SDC) $(SYNTH_TOOL_INPUTS),$(notdir $(LINKS_RTL)) NSLOTS=$(NSLOTS) $(SYNTH_SETTINGS))
$(LINKS_SYNTH)/netlist.v: $(LINKS_KEYS)/synth $(LINKS_BUILD)/lint.txt
	rm -rf $(LINKS_SYNTH) && mkdir -p $(LINKS_SYNTH)
	$(call SYNTHESIZE,$(LINKS_SYNTH),$(FUNC_SDC),$(LINKS_RTL),NSLOTS=$(NSLOTS)) > $(LINKS_SYNTH)/synth.log 2>&1 \
		|| { tail -20 $(LINKS_SYNTH)/synth.log; rm -f $@; exit 1; }
	@grep -h -m1 "FLOW-040" $(LINKS_SYNTH)/synth.log

# Cones of every core register, every core clock gate's enable and the SRAM inputs in the synthesized copy, and the
# trial figures against release 1.4's final database. Dispatch's outputs reach the work queues, the batch contexts,
# the array buffer and the slot ring in the same cycle, so the whole core is compared.
LINKS_REGISTERS := u_core.*
LINKS_GATES := u_core.*
LINKS_CONES := $(LINKS_BUILD)/cones.txt
LINKS_TRIAL := $(LINKS_BUILD)/trial
LINKS_ANALYSIS := eco/cones.tcl eco/fetch_patterns.tcl eco/dispatch_patterns.tcl eco/dispatch_difference.tcl
.PHONY: links-trial
links-trial: $(LINKS_TRIAL)/trial.rpt

$(LINKS_KEYS)/cones: $(LINKS_SYNTH)/netlist.v FORCE
	$(call content_key,$< eco/cones.tcl eco/fetch_patterns.tcl eco/dispatch_patterns.tcl eco/dispatch_cones.tcl,$(LINKS_REGISTERS) $(LINKS_GATES) $(LAYOUT_TOOL_SETTINGS))
$(LINKS_CONES): $(LINKS_KEYS)/cones
	$(call LAYOUT_RUN,$(CURDIR)/eco/dispatch_cones.tcl) RUN_LOG_NAME_STEM=links_cones ECO_NETLIST=$(abspath $(LINKS_SYNTH)/netlist.v) \
		ECO_CONES=$(abspath $@) ECO_REGISTERS='$(LINKS_REGISTERS)' ECO_GATES='$(LINKS_GATES)' > $(LINKS_BUILD)/cones.log 2>&1 \
		|| { tail $(LINKS_BUILD)/cones.log; exit 1; }
	tail -1 $(LINKS_BUILD)/cones.log

$(LINKS_KEYS)/trial: $(LINKS_CONES) $(DISPATCH_RESULTS)/6_final.odb FORCE
	$(call content_key,$(LINKS_CONES) $(DISPATCH_RESULTS)/6_final.odb $(LINKS_ANALYSIS) eco/dispatch_trial.tcl,$(LINKS_REGISTERS) $(LINKS_GATES) $(LAYOUT_TOOL_SETTINGS))
$(LINKS_TRIAL)/trial.rpt: $(LINKS_KEYS)/trial
	rm -rf $(LINKS_TRIAL) && mkdir -p $(LINKS_TRIAL)
	$(call LAYOUT_RUN,$(CURDIR)/eco/dispatch_trial.tcl) RUN_LOG_NAME_STEM=links_trial ECO_RELEASE_ODB=$(abspath $(DISPATCH_RESULTS)/6_final.odb) \
		ECO_CONES=$(abspath $(LINKS_CONES)) ECO_REGISTERS='$(LINKS_REGISTERS)' ECO_GATES='$(LINKS_GATES)' \
		ECO_TRIAL=$(abspath $(LINKS_TRIAL)) > $(LINKS_BUILD)/trial.log 2>&1 || { tail $(LINKS_BUILD)/trial.log; rm -f $@; exit 1; }
	cat $@

# The ECO's layout, a step at a time from release 1.4's final database: netlist, placement, repair on the changed
# nets to a setup margin of LINKS_SETUP_MARGIN ps, route, a last repair on the routed block's extracted wires,
# then fill and the final views of a flow variant of its own. Repair, route and the last repair are release 1.3's
# own steps (eco/fetch_repair.tcl, fetch_route.tcl, fetch_timing_eco.tcl), which read only the lists of new cells
# and changed nets.
LINKS_LAYOUT := $(LINKS_BUILD)/layout
LINKS_VARIANT := links
LINKS_RESULTS := $(FLOW_BUILD)/results/asap7/gardon_bde/$(LINKS_VARIANT)
LINKS_CHAIN_LIMIT := 584
LINKS_SETUP_MARGIN := 30
LINKS_BIN := 5
LINKS_DENSITY := 0.85
LINKS_CLOCK_ANCHORS := u_core.u_dispatch.pick_fence* u_core.u_dispatch.pick?0?*
LINKS_STEP = taskset -c $(ECO_CPUS) $(call LAYOUT_RUN,$(CURDIR)/eco/$(1).tcl) RUN_LOG_NAME_STEM=links_step_$(1) \
	ECO_INPUT_ODB=$(abspath $(2)) ECO_OUTPUT_ODB=$(abspath $(3))
.PHONY: eco-links eco-links-timing eco-links-placed-timing

$(LINKS_KEYS)/netlist: $(LINKS_CONES) $(DISPATCH_RESULTS)/6_final.odb FORCE
	$(call content_key,$(LINKS_CONES) $(DISPATCH_RESULTS)/6_final.odb $(LINKS_ANALYSIS) eco/links_netlist.tcl,$(LINKS_REGISTERS) $(LINKS_GATES) $(LAYOUT_TOOL_SETTINGS))
$(LINKS_LAYOUT)/1_netlist.odb: $(LINKS_KEYS)/netlist
	mkdir -p $(LINKS_LAYOUT)
	$(call LINKS_STEP,links_netlist,$(DISPATCH_RESULTS)/6_final.odb,$@) ECO_CONES=$(abspath $(LINKS_CONES)) \
		ECO_REGISTERS='$(LINKS_REGISTERS)' ECO_GATES='$(LINKS_GATES)' \
		> $(LINKS_LAYOUT)/1_netlist.log 2>&1 || $(call ECO_STEP_FAIL,$(LINKS_LAYOUT)/1_netlist.log,$@)
	grep -h '^changed pins\|^added\|^touched' $(LINKS_LAYOUT)/1_netlist.log

# Each register input and clock-gate enable of the edited netlist against the copy's, before anything is placed
$(LINKS_LAYOUT)/1_netlist.verified: $(LINKS_LAYOUT)/1_netlist.odb eco/dispatch_verify.tcl
	$(call LINKS_STEP,dispatch_verify,$<,$<) ECO_CONES=$(abspath $(LINKS_CONES)) ECO_REGISTERS='$(LINKS_REGISTERS)' \
		ECO_GATES='$(LINKS_GATES)' ECO_REPORT=$(abspath $@) > $(LINKS_LAYOUT)/1_verify.log 2>&1 \
		|| $(call ECO_STEP_FAIL,$(LINKS_LAYOUT)/1_verify.log,$@)
	grep -h 'patterns:' $(LINKS_LAYOUT)/1_verify.log

# The same check on a database with the inputs of the pick's lost hold and fence registers swapped, which it must reject
.PHONY: links-verify-bad
links-verify-bad: $(LINKS_LAYOUT)/1_netlist.verified
	$(call LAYOUT_RUN,$(CURDIR)/tests/cases/links_verify_fault.tcl) RUN_LOG_NAME_STEM=links_verify_fault \
		ECO_INPUT_ODB=$(abspath $(LINKS_LAYOUT)/1_netlist.odb) ECO_OUTPUT_ODB=$(abspath $(LINKS_BUILD)/verify_fault.odb) \
		> $(LINKS_BUILD)/verify_fault.log 2>&1 || { tail $(LINKS_BUILD)/verify_fault.log; exit 1; }
	grep -h '^swapped' $(LINKS_BUILD)/verify_fault.log
	if $(call LINKS_STEP,dispatch_verify,$(LINKS_BUILD)/verify_fault.odb,$(LINKS_BUILD)/verify_fault.odb) \
		ECO_CONES=$(abspath $(LINKS_CONES)) ECO_REGISTERS='$(LINKS_REGISTERS)' ECO_GATES='$(LINKS_GATES)' \
		ECO_REPORT=$(abspath $(LINKS_BUILD)/verify_bad.rpt) > $(LINKS_BUILD)/verify_bad.log 2>&1; then \
		echo "the netlist check passed swapped register inputs"; exit 1; fi
	grep -h 'patterns:\|differs:' $(LINKS_BUILD)/verify_bad.log
	@echo "The netlist check rejected the swapped inputs."

$(LINKS_KEYS)/place: $(LINKS_LAYOUT)/1_netlist.odb $(LINKS_LAYOUT)/1_netlist.verified FORCE
	$(call content_key,$< $(<:.odb=.nets) eco/dispatch_place.tcl,$(LINKS_CHAIN_LIMIT) $(LINKS_BIN) $(LINKS_DENSITY) $(LINKS_CLOCK_ANCHORS) $(LAYOUT_TOOL_SETTINGS))
$(LINKS_LAYOUT)/2_place.odb: $(LINKS_KEYS)/place
	$(call LINKS_STEP,dispatch_place,$(LINKS_LAYOUT)/1_netlist.odb,$@) ECO_CHAIN_LIMIT=$(LINKS_CHAIN_LIMIT) \
		ECO_BIN=$(LINKS_BIN) ECO_DENSITY=$(LINKS_DENSITY) ECO_CLOCK_ANCHORS='$(LINKS_CLOCK_ANCHORS)' \
		> $(LINKS_LAYOUT)/2_place.log 2>&1 || $(call ECO_STEP_FAIL,$(LINKS_LAYOUT)/2_place.log,$@)
	grep -h '^spreading\|^core_clk scan chains\|^legalization\|^placed' $(LINKS_LAYOUT)/2_place.log

# Timing of the changed paths on the placement estimate, before any repair or routing
eco-links-placed-timing: $(LINKS_LAYOUT)/2_place.timing
$(LINKS_LAYOUT)/2_place.timing: $(LINKS_LAYOUT)/2_place.odb eco/dispatch_timing.tcl
	$(call LINKS_STEP,dispatch_timing,$<,$<) ECO_REPORT=$(abspath $@) > $(LINKS_LAYOUT)/2_timing.log 2>&1 \
		|| $(call ECO_STEP_FAIL,$(LINKS_LAYOUT)/2_timing.log,$@)
	cat $@

$(LINKS_KEYS)/repair: $(LINKS_LAYOUT)/2_place.odb FORCE
	$(call content_key,$< $(<:.odb=.nets) $(<:.odb=.cells) eco/fetch_repair.tcl $(FUNC_SDC),$(LINKS_SETUP_MARGIN) $(LAYOUT_TOOL_SETTINGS))
$(LINKS_LAYOUT)/3_repair.odb: $(LINKS_KEYS)/repair
	$(call LINKS_STEP,fetch_repair,$(LINKS_LAYOUT)/2_place.odb,$@) SETUP_SLACK_MARGIN=$(LINKS_SETUP_MARGIN) \
		> $(LINKS_LAYOUT)/3_repair.log 2>&1 || $(call ECO_STEP_FAIL,$(LINKS_LAYOUT)/3_repair.log,$@)
	grep -h '^worst\|^repair added' $(LINKS_LAYOUT)/3_repair.log

eco-links-timing: $(LINKS_LAYOUT)/3_repair.timing
$(LINKS_LAYOUT)/3_repair.timing: $(LINKS_LAYOUT)/3_repair.odb eco/dispatch_timing.tcl
	$(call LINKS_STEP,dispatch_timing,$<,$<) ECO_REPORT=$(abspath $@) > $(LINKS_LAYOUT)/3_timing.log 2>&1 \
		|| $(call ECO_STEP_FAIL,$(LINKS_LAYOUT)/3_timing.log,$@)
	cat $@

$(LINKS_KEYS)/route: $(LINKS_LAYOUT)/3_repair.odb FORCE
	$(call content_key,$< $(<:.odb=.nets) eco/fetch_route.tcl $(FUNC_SDC) $(LAYOUT_SETTINGS),$(LINKS_SETUP_MARGIN) $(LAYOUT_TOOL_SETTINGS))
$(LINKS_LAYOUT)/4_route.odb: $(LINKS_KEYS)/route
	$(call LINKS_STEP,fetch_route,$(LINKS_LAYOUT)/3_repair.odb,$@) SETUP_SLACK_MARGIN=$(LINKS_SETUP_MARGIN) \
		> $(LINKS_LAYOUT)/4_route.log 2>&1 || $(call ECO_STEP_FAIL,$(LINKS_LAYOUT)/4_route.log,$@)
	grep -h '^nets rerouted\|^worst' $(LINKS_LAYOUT)/4_route.log

$(LINKS_KEYS)/timing_eco: $(LINKS_LAYOUT)/4_route.odb FORCE
	$(call content_key,$< $(LINKS_LAYOUT)/3_repair.cells $(LINKS_LAYOUT)/3_repair.nets eco/fetch_timing_eco.tcl $(ROUTED_REPAIR_HOOK) $(FUNC_SDC) $(LAYOUT_SETTINGS),$(LINKS_SETUP_MARGIN) $(LAYOUT_TOOL_SETTINGS))
$(LINKS_RESULTS)/6_1_fill.odb: $(LINKS_KEYS)/timing_eco
	rm -rf $(LINKS_RESULTS) && mkdir -p $(LINKS_RESULTS)
	cp $(RESULTS)/5_route.sdc $(LINKS_RESULTS)/5_route.sdc
	$(call LINKS_STEP,fetch_timing_eco,$(LINKS_LAYOUT)/4_route.odb,$@) ECO_CELLS=$(abspath $(LINKS_LAYOUT)/3_repair.cells) \
		ECO_NETS=$(abspath $(LINKS_LAYOUT)/3_repair.nets) ECO_SETUP_MARGIN=$(LINKS_SETUP_MARGIN) \
		ROUTED_REPAIR_HOOK=$(abspath $(ROUTED_REPAIR_HOOK)) \
		ECO_HOLD_MARGIN=$$(grep -m1 '^export HOLD_SLACK_MARGIN' flow/config.mk | sed 's/.*= *//') \
		> $(LINKS_LAYOUT)/5_timing_eco.log 2>&1 || $(call ECO_STEP_FAIL,$(LINKS_LAYOUT)/5_timing_eco.log,$@)
	grep -h '^worst' $(LINKS_LAYOUT)/5_timing_eco.log

$(LINKS_RESULTS)/6_final.gds: $(LINKS_RESULTS)/6_1_fill.odb
	taskset -c $(ECO_CPUS) $(LAYOUT_FLOW) FLOW_VARIANT=$(LINKS_VARIANT) do-6_final.sdc do-6_report do-gds
$(LINKS_RESULTS)/6_final.odb: $(LINKS_RESULTS)/6_final.gds ;
eco-links: $(LINKS_RESULTS)/6_final.gds
