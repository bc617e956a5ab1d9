# Functional ECO of release 1.2 on release 1.1's routed block, and the make variables that the ECOs of releases 1.3
# to 1.5 (eco/fetch.mk, eco/dispatch.mk, eco/links.mk) read. Release 1.5 is a new layout of the RTL with all four
# patches in it, so no make target includes these files any more; they run at commit 5224c1b, where rtl/ still
# held release 1.1's RTL.

# Functional ECO of release 1.2: BIST data backgrounds
# Release 1.1's sources stay in the checkout, so that make rebuilds its database from them. The ECO's changes to the
# RTL and the bench stand in one patch, which make applies to a copy in build/eco/src; the copy's design.json names
# the copy's files. A hunk that does not apply exactly stops the target.
ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_KEYS := $(ECO_BUILD)/keys
ECO_PATCH := eco/bist_backgrounds.patch
ECO_COPIED := rtl tb models tests design.json doc/interface.rst flow/config.mk constraints
ECO_COPIED_FILES = $(shell find $(ECO_COPIED) -type f | sort)
.PHONY: eco-source eco-lint eco-synth
eco-source: $(ECO_SRC)/design.json

$(ECO_KEYS)/source: FORCE
	$(call content_key,$(ECO_PATCH) eco/design_copy.py $(ECO_COPIED_FILES),$(ECO_COPIED))
$(ECO_SRC)/design.json: $(ECO_KEYS)/source
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r --parents $(ECO_COPIED) $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --fuzz=0 --no-backup-if-mismatch --reject-file=- < $(ECO_PATCH) > $(ECO_BUILD)/patch.log \
		|| { cat $(ECO_BUILD)/patch.log; rm -rf $(ECO_SRC); exit 1; }
	python3 eco/design_copy.py $(ECO_SRC) $(ECO_PATCH)
	@sed 's/^/  /' $(ECO_BUILD)/patch.log

# Lint of the copy: any error, or a warning that release 1.1's RTL does not give, stops the synthesis. Warnings are
# compared by file, kind and text, since the patch moves line numbers. The list keeps its date while its content
# stays, so that a new copy of unchanged RTL is not synthesized again.
ECO_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
ECO_LINT = verilator --lint-only -Wall -Wno-fatal -Wno-TIMESCALEMOD --top-module gardon_bde -GNSLOTS=$(NSLOTS) $(1) \
	$(MACRO_MODELS) -v $(SIM_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v 2>&1 | grep '^%' | grep -v ' models/\|/stdcell/' \
	| sed -E 's/^(%[A-Za-z-]+): ([^ ]*\/)?([^/ ]+):[0-9]+:[0-9]+:/\1: \3:/' | sort
eco-lint: $(ECO_BUILD)/lint.txt
$(ECO_BUILD)/lint.txt: $(ECO_KEYS)/source $(ECO_SRC)/design.json
	$(call ECO_LINT,$(RTL_FILES)) > $(ECO_BUILD)/lint_release.txt
	$(call ECO_LINT,$(ECO_RTL)) > $(ECO_BUILD)/lint_copy.txt
	comm -13 $(ECO_BUILD)/lint_release.txt $(ECO_BUILD)/lint_copy.txt > $@.new
	@if grep -q '^%Error' $(ECO_BUILD)/lint_copy.txt || test -s $@.new; then \
		echo "the copy's RTL gives lint errors or new warnings:"; cat $@.new; grep '^%Error' $(ECO_BUILD)/lint_copy.txt; exit 1; fi
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
	@echo "lint: $$(wc -l < $(ECO_BUILD)/lint_copy.txt) warnings, none new against release 1.1"

# Synthesis of the copy with the release's script and settings
ECO_SYNTH := $(ECO_BUILD)/synth
eco-synth: $(ECO_SYNTH)/netlist.v

$(ECO_KEYS)/synth: $(ECO_SRC)/design.json FORCE
	$(call content_key,$(ECO_RTL) $(FUNC_SDC) $(SYNTH_TOOL_INPUTS),$(notdir $(ECO_RTL)) NSLOTS=$(NSLOTS) $(SYNTH_SETTINGS))
$(ECO_SYNTH)/netlist.v: $(ECO_KEYS)/synth $(ECO_BUILD)/lint.txt
	rm -rf $(ECO_SYNTH) && mkdir -p $(ECO_SYNTH)
	$(call SYNTHESIZE,$(ECO_SYNTH),$(FUNC_SDC),$(ECO_RTL),NSLOTS=$(NSLOTS)) > $(ECO_SYNTH)/synth.log 2>&1 \
		|| { tail -20 $(ECO_SYNTH)/synth.log; rm -f $@; exit 1; }
	@grep -h -m1 "FLOW-040" $(ECO_SYNTH)/synth.log

# Cones of the BIST registers and the SRAM inputs in the synthesized copy, and the trial figures of the ECO against
# release 1.1's final database: cells added and removed and nets rerouted, taken before any change is made
ECO_REGISTERS := u_bist.*
ECO_CONES := $(ECO_BUILD)/cones.txt
ECO_TRIAL := $(ECO_BUILD)/trial
ECO_ANALYSIS := eco/cones.tcl eco/difference.tcl
.PHONY: eco-trial
eco-trial: $(ECO_TRIAL)/trial.rpt

$(ECO_KEYS)/cones: $(ECO_SYNTH)/netlist.v FORCE
	$(call content_key,$< eco/cones.tcl eco/synth_cones.tcl,$(ECO_REGISTERS) $(LAYOUT_TOOL_SETTINGS))
$(ECO_CONES): $(ECO_KEYS)/cones
	$(call LAYOUT_RUN,$(CURDIR)/eco/synth_cones.tcl) RUN_LOG_NAME_STEM=eco_cones ECO_NETLIST=$(abspath $(ECO_SYNTH)/netlist.v) \
		ECO_CONES=$(abspath $@) ECO_REGISTERS='$(ECO_REGISTERS)' > $(ECO_BUILD)/cones.log 2>&1 \
		|| { tail $(ECO_BUILD)/cones.log; exit 1; }
	tail -1 $(ECO_BUILD)/cones.log

$(ECO_KEYS)/trial: $(ECO_CONES) $(RESULTS)/6_final.odb FORCE
	$(call content_key,$(ECO_CONES) $(RESULTS)/6_final.odb $(ECO_ANALYSIS) eco/trial.tcl,$(ECO_REGISTERS) $(LAYOUT_TOOL_SETTINGS))
$(ECO_TRIAL)/trial.rpt: $(ECO_KEYS)/trial
	rm -rf $(ECO_TRIAL) && mkdir -p $(ECO_TRIAL)
	$(call LAYOUT_RUN,$(CURDIR)/eco/trial.tcl) RUN_LOG_NAME_STEM=eco_trial ECO_RELEASE_ODB=$(abspath $(RESULTS)/6_final.odb) \
		ECO_CONES=$(abspath $(ECO_CONES)) ECO_REGISTERS='$(ECO_REGISTERS)' ECO_TRIAL=$(abspath $(ECO_TRIAL)) \
		> $(ECO_BUILD)/trial.log 2>&1 || { tail $(ECO_BUILD)/trial.log; rm -f $@; exit 1; }
	cat $@

# The ECO's layout, a step at a time from release 1.1's final database. Each step saves its database, with the
# lists of new cells and touched nets beside it, and runs again only when its inputs change. The last step writes
# the fill stage of a flow variant of its own, from which the flow's final report and GDS are made.
ECO_LAYOUT := $(ECO_BUILD)/layout
ECO_BIST_VARIANT := bist
ECO_BIST_RESULTS := $(FLOW_BUILD)/results/asap7/gardon_bde/$(ECO_BIST_VARIANT)
ECO_CHAIN_LIMIT := 578
ECO_CPUS := 0-$(shell echo $$(($(THREADS) - 1)))
ECO_STEP = taskset -c $(ECO_CPUS) $(call LAYOUT_RUN,$(CURDIR)/eco/bist_$(1).tcl) RUN_LOG_NAME_STEM=eco_bist_$(1) \
	ECO_INPUT_ODB=$(abspath $(2)) ECO_OUTPUT_ODB=$(abspath $(3))
ECO_STEP_FAIL = { tail -20 $(1); rm -f $(2); exit 1; }
.PHONY: eco-bist eco-bist-timing

$(ECO_KEYS)/bist_netlist: $(ECO_CONES) $(RESULTS)/6_final.odb FORCE
	$(call content_key,$(ECO_CONES) $(RESULTS)/6_final.odb $(ECO_ANALYSIS) eco/bist_netlist.tcl,$(ECO_REGISTERS) $(LAYOUT_TOOL_SETTINGS))
$(ECO_LAYOUT)/1_netlist.odb: $(ECO_KEYS)/bist_netlist
	mkdir -p $(ECO_LAYOUT)
	$(call ECO_STEP,netlist,$(RESULTS)/6_final.odb,$@) ECO_CONES=$(abspath $(ECO_CONES)) ECO_REGISTERS='$(ECO_REGISTERS)' \
		> $(ECO_LAYOUT)/1_netlist.log 2>&1 || $(call ECO_STEP_FAIL,$(ECO_LAYOUT)/1_netlist.log,$@)
	grep -h '^changed pins\|^added\|^touched' $(ECO_LAYOUT)/1_netlist.log

$(ECO_KEYS)/bist_place: $(ECO_LAYOUT)/1_netlist.odb FORCE
	$(call content_key,$< $(<:.odb=.nets) eco/bist_place.tcl,$(ECO_CHAIN_LIMIT) $(LAYOUT_TOOL_SETTINGS))
$(ECO_LAYOUT)/2_place.odb: $(ECO_KEYS)/bist_place
	$(call ECO_STEP,place,$(ECO_LAYOUT)/1_netlist.odb,$@) ECO_CHAIN_LIMIT=$(ECO_CHAIN_LIMIT) \
		> $(ECO_LAYOUT)/2_place.log 2>&1 || $(call ECO_STEP_FAIL,$(ECO_LAYOUT)/2_place.log,$@)
	grep -h '^core_clk scan chains\|^legalization\|^placed' $(ECO_LAYOUT)/2_place.log

$(ECO_KEYS)/bist_repair: $(ECO_LAYOUT)/2_place.odb FORCE
	$(call content_key,$< $(<:.odb=.nets) $(<:.odb=.cells) eco/bist_repair.tcl $(FUNC_SDC),$(LAYOUT_TOOL_SETTINGS))
$(ECO_LAYOUT)/3_repair.odb: $(ECO_KEYS)/bist_repair
	$(call ECO_STEP,repair,$(ECO_LAYOUT)/2_place.odb,$@) > $(ECO_LAYOUT)/3_repair.log 2>&1 \
		|| $(call ECO_STEP_FAIL,$(ECO_LAYOUT)/3_repair.log,$@)
	grep -h '^worst\|^repair added' $(ECO_LAYOUT)/3_repair.log

# Timing of the new paths on the repaired placement, by endpoint group
eco-bist-timing: $(ECO_LAYOUT)/3_repair.timing
$(ECO_LAYOUT)/3_repair.timing: $(ECO_LAYOUT)/3_repair.odb eco/bist_timing.tcl
	$(call ECO_STEP,timing,$<,$<) ECO_REPORT=$(abspath $@) > $(ECO_LAYOUT)/3_timing.log 2>&1 \
		|| $(call ECO_STEP_FAIL,$(ECO_LAYOUT)/3_timing.log,$@)
	cat $@

$(ECO_KEYS)/bist_route: $(ECO_LAYOUT)/3_repair.odb FORCE
	$(call content_key,$< $(<:.odb=.nets) eco/bist_route.tcl $(FUNC_SDC) $(LAYOUT_SETTINGS),$(LAYOUT_TOOL_SETTINGS))
$(ECO_BIST_RESULTS)/6_1_fill.odb: $(ECO_KEYS)/bist_route
	rm -rf $(ECO_BIST_RESULTS) && mkdir -p $(ECO_BIST_RESULTS)
	cp $(RESULTS)/5_route.sdc $(ECO_BIST_RESULTS)/5_route.sdc
	$(call ECO_STEP,route,$(ECO_LAYOUT)/3_repair.odb,$@) > $(ECO_LAYOUT)/4_route.log 2>&1 \
		|| $(call ECO_STEP_FAIL,$(ECO_LAYOUT)/4_route.log,$@)
	grep -h '^nets rerouted\|^worst' $(ECO_LAYOUT)/4_route.log

$(ECO_BIST_RESULTS)/6_final.gds: $(ECO_BIST_RESULTS)/6_1_fill.odb
	taskset -c $(ECO_CPUS) $(LAYOUT_FLOW) FLOW_VARIANT=$(ECO_BIST_VARIANT) do-6_final.sdc do-6_report do-gds
eco-bist: $(ECO_BIST_RESULTS)/6_final.gds

# The two SRAM groups' words: each group's value and background registers must drive only its own SRAMs and
# compare registers
.PHONY: eco-groups
eco-groups: $(ECO_BIST_RESULTS)/6_final.gds
	$(call ECO_STEP,groups,$(ECO_BIST_RESULTS)/6_final.odb,$(ECO_BIST_RESULTS)/6_final.odb) \
		ECO_REPORT=$(abspath $(ECO_BUILD)/groups.rpt) > $(ECO_BUILD)/groups.log 2>&1 || { tail $(ECO_BUILD)/groups.log; cat $(ECO_BUILD)/groups.rpt; exit 1; }
	cat $(ECO_BUILD)/groups.rpt

# A database whose gather SRAM takes a write-data bit from the bank's value register, which the check must reject
.PHONY: eco-groups-bad
eco-groups-bad: $(ECO_BIST_RESULTS)/6_final.gds
	$(call LAYOUT_RUN,$(CURDIR)/tests/cases/groups_fault.tcl) RUN_LOG_NAME_STEM=eco_groups_fault \
		ECO_INPUT_ODB=$(abspath $(ECO_BIST_RESULTS)/6_final.odb) ECO_OUTPUT_ODB=$(abspath $(ECO_BUILD)/groups_fault.odb) \
		> $(ECO_BUILD)/groups_fault.log 2>&1 || { tail $(ECO_BUILD)/groups_fault.log; exit 1; }
	grep -h '^moved' $(ECO_BUILD)/groups_fault.log
	if $(call ECO_STEP,groups,$(ECO_BUILD)/groups_fault.odb,$(ECO_BUILD)/groups_fault.odb) \
		ECO_REPORT=$(abspath $(ECO_BUILD)/groups_bad.rpt) > $(ECO_BUILD)/groups_bad.log 2>&1; \
		then echo "the group check passed a gather SRAM on the bank's value"; exit 1; fi
	grep -h 'reaches the other group\|^FAIL' $(ECO_BUILD)/groups_bad.rpt
	@echo "The group check rejected the shared value."

# Layout picture with the cells that the ECO added (netlist and repair steps) marked
.PHONY: eco-picture
eco-picture: $(ECO_BIST_RESULTS)/6_final.gds
	$(PLOT_PYTHON) scripts/layout_picture.py --def $(ECO_BIST_RESULTS)/6_final.def --lef $(SYNTH_LEFS) \
		--image runs/layout_eco.png --mark $(ECO_LAYOUT)/3_repair.cells --mark-label "cells added by the ECO"

# Functional ECO of release 1.3 on release 1.2's routed block
include eco/fetch.mk

# Functional ECO of release 1.4 on release 1.3's routed block
include eco/dispatch.mk

# Functional ECO of release 1.5 on release 1.4's routed block
include eco/links.mk
