# Tools of the BIST and fetch ECOs, included by the Makefile after the ECOs' targets

# eqcheck on the BIST ECO: its netlist against a reference written from the patched copy of the RTL. The netlist is
# the ECO's final one unless EQUIV_ECO_NETLIST names another, such as one written from an earlier step's database.
# eqcheck takes the stages of one synthesis as hints (two folders stop it with "guide names middle netlists, each
# once"): the copy's by default, or release 1.1's with EQUIV_ECO_STAGES=$(SYNTH_DIR)/stages.
EQUIV_ECO_DIR = $(realpath $(ECO_BUILD))/eqcheck
EQUIV_ECO_NETLIST ?= $(ECO_BIST_RESULTS)/6_final.v
EQUIV_ECO_STAGES ?= $(ECO_SYNTH)/stages
.PHONY: equivalence-eco
equivalence-eco: $(EQUIV_ECO_NETLIST) $(ECO_SYNTH)/netlist.v
	rm -rf $(EQUIV_ECO_DIR) && mkdir -p $(EQUIV_ECO_DIR)/in
	gatesyn ref --top gardon_bde -G NSLOTS=$(NSLOTS) $(foreach lib,$(SYNTH_LIBS) $(SYNTH_MACRO_LIBS),--lib $(lib)) \
		--remove-port scan_out --findings $(EQUIV_ECO_DIR)/in/findings.txt -o $(EQUIV_ECO_DIR)/in/reference.v $(ECO_RTL) \
		> $(EQUIV_ECO_DIR)/reference.log 2>&1 || { tail $(EQUIV_ECO_DIR)/reference.log; exit 1; }
	perl -0777 -pe 's/(module gardon_bde \([^;]*?)\bscan_out,\s*/$$1/; s/(module gardon_bde \([^;]*?),\s*scan_out\)/$$1)/;' \
		-e 's/^( *)output (\[31:0\] )?scan_out;/$$1wire $$2scan_out;/m' $(EQUIV_ECO_NETLIST) > $(EQUIV_ECO_DIR)/in/netlist.v
	cp -r $(EQUIV_ECO_STAGES) $(EQUIV_ECO_DIR)/in/stages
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
	  echo "log_file: 'eqcheck.log'"; } > $(EQUIV_ECO_DIR)/job.yaml
	cd $(EQUIV_ECO_DIR) && taskset -c 0-$$(($(THREADS) - 1)) eqcheck --config job.yaml

# The bench's BIST run on the ECO's final netlist in poppy, from a random two-state start as sign-off's gate-level
# runs do (four states leave the BIST's unreset registers unknown in the cell models), with the kit's cell models
# and the copy's SRAM models and bench
ECO_SIM := $(ECO_BUILD)/sim
.PHONY: eco-sim-bist
eco-sim-bist: $(SIM_DIR)/cells.v $(ECO_BIST_RESULTS)/6_final.v $(ECO_SRC)/design.json
	@mkdir -p $(ECO_SIM)
	python3 -c 'import json; d = json.load(open("$(ECO_SRC)/design.json")); print("\n".join(["$(abspath $(SIM_DIR)/cells.v)", "$(ECO_SRC)/models/fakeram_256x64.v", "$(ECO_SRC)/models/fakeregfile_128x64.v", "$(abspath $(ECO_BIST_RESULTS)/6_final.v)"] + d["bench"]["files"]))' > $(ECO_SIM)/netlist.f
	taskset -c 0-$$(($(THREADS) - 1)) $(call SIMULATE,$(ECO_SIM)/netlist.f,gardon_bde_tb,--two-state=random:1 --two-state-module gardon_bde +test=bist +period_ns=1.176) \
		> $(ECO_SIM)/bist.log 2>&1 || { grep -v '^poppy' $(ECO_SIM)/bist.log | tail -20; exit 1; }
	grep -h '^bist: done' $(ECO_SIM)/bist.log
	test "$$(tail -n 1 $(ECO_SIM)/bist.log)" = "BENCH PASS"

# The SRAM models' pass-boundary assertion on a faulty copy (tests/cases/eco_boundary_fault.patch, the bank's write
# stage on the compare stage's background): the bench's BIST run on its RTL in poppy must fail with the assertion
ECO_BOUNDARY := $(ECO_BUILD)/boundary_fault
.PHONY: eco-sim-bist-bad
eco-sim-bist-bad: $(ECO_SRC)/design.json
	rm -rf $(ECO_BOUNDARY) && mkdir -p $(ECO_BOUNDARY)
	cp -r $(ECO_SRC) $(ECO_BOUNDARY)/src
	patch -d $(ECO_BOUNDARY)/src -p1 --fuzz=0 --no-backup-if-mismatch < tests/cases/eco_boundary_fault.patch
	python3 -c 'import json; d = json.load(open("$(ECO_SRC)/design.json")); print("\n".join(f.replace("$(ECO_SRC)/", "$(ECO_BOUNDARY)/src/") for f in d["files"] + ["$(ECO_SRC)/models/fakeram_256x64.v", "$(ECO_SRC)/models/fakeregfile_128x64.v"] + d["bench"]["files"]))' > $(ECO_BOUNDARY)/files.f
	echo "-v $(SIM_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v" >> $(ECO_BOUNDARY)/files.f
	echo "-v $(SIM_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v" >> $(ECO_BOUNDARY)/files.f
	if $(call SIMULATE,$(ECO_BOUNDARY)/files.f,gardon_bde_tb,+test=bist +period_ns=1.176) > $(ECO_BOUNDARY)/bist.log 2>&1 \
		&& [ "$$(tail -n 1 $(ECO_BOUNDARY)/bist.log)" = "BENCH PASS" ]; then echo "the faulty copy passed the BIST run"; exit 1; fi
	grep -h -m 2 'BIST pass boundary' $(ECO_BOUNDARY)/bist.log || { echo "the faulty copy failed without the pass-boundary assertion"; exit 1; }
	@echo "The pass-boundary assertion fired on the faulty copy."

# Bench runs of release 1.3's copy in poppy, with the kit's cell models read as libraries

# The bench of release 1.3 on release 1.2's fetch: the copy with release 1.2's rtl/bde_fetch.sv must fail the small
# run's alternation phases
FETCH_BAD := $(FETCH_BUILD)/release_1_2_fetch
.PHONY: fetch-bench-bad
fetch-bench-bad: $(FETCH_SRC)/design.json $(ECO_SRC)/design.json
	rm -rf $(FETCH_BAD) && mkdir -p $(FETCH_BAD)
	cp -r $(FETCH_SRC) $(FETCH_BAD)/src
	cp $(ECO_SRC)/rtl/bde_fetch.sv $(FETCH_BAD)/src/rtl/bde_fetch.sv
	python3 -c 'import json; d = json.load(open("$(FETCH_SRC)/design.json")); print("\n".join(f.replace("$(FETCH_SRC)/", "$(FETCH_BAD)/src/") for f in d["files"] + ["$(FETCH_SRC)/models/fakeram_256x64.v", "$(FETCH_SRC)/models/fakeregfile_128x64.v"] + d["bench"]["files"]))' > $(FETCH_BAD)/files.f
	echo "-v $(SIM_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v" >> $(FETCH_BAD)/files.f
	echo "-v $(SIM_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v" >> $(FETCH_BAD)/files.f
	if $(call SIMULATE,$(FETCH_BAD)/files.f,gardon_bde_tb,+test=small +period_ns=1.176) > $(FETCH_BAD)/small.log 2>&1 \
		&& [ "$$(tail -n 1 $(FETCH_BAD)/small.log)" = "BENCH PASS" ]; then echo "release 1.2's fetch passed the small run"; exit 1; fi
	grep -h -m 3 'Fetch:' $(FETCH_BAD)/small.log || { echo "release 1.2's fetch failed the small run, but not on a Fetch clause"; exit 1; }
	@echo "Release 1.2's fetch fails the alternation phases."

# Known misses of the patched copy: the runs of its tests/cases/bench_misses.txt on its RTL and bench must pass now.
# The patch takes release 1.1's one miss, the alternation phases, out of the list, since they run by default there.
.PHONY: fetch-sim-misses
fetch-sim-misses: $(FETCH_SRC)/design.json
	@mkdir -p $(FETCH_BUILD)/sim
	python3 -c 'import json; d = json.load(open("$(FETCH_SRC)/design.json")); print("\n".join(d["files"] + ["$(FETCH_SRC)/models/fakeram_256x64.v", "$(FETCH_SRC)/models/fakeregfile_128x64.v"] + d["bench"]["files"]))' > $(FETCH_BUILD)/sim/files.f
	echo "-v $(SIM_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v" >> $(FETCH_BUILD)/sim/files.f
	echo "-v $(SIM_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v" >> $(FETCH_BUILD)/sim/files.f
	@set -f; failed=0; count=0; \
	while read -r plusargs; do \
	  count=$$((count + 1)); \
	  $(call SIMULATE,$(FETCH_BUILD)/sim/files.f,gardon_bde_tb,$$plusargs +period_ns=1.176) > "$(FETCH_BUILD)/sim/miss_$$count.log" 2>&1; \
	  if [ "$$(tail -n 1 "$(FETCH_BUILD)/sim/miss_$$count.log")" = "BENCH PASS" ]; then echo "passes now: $$plusargs"; \
	  else echo "still fails: $$plusargs"; grep -m 3 "BENCH FAIL" "$(FETCH_BUILD)/sim/miss_$$count.log"; failed=1; fi; \
	done < <(grep -v '^#' $(FETCH_SRC)/tests/cases/bench_misses.txt | grep .); \
	if [ $$count -eq 0 ]; then echo "the copy lists no known miss"; fi; test $$failed -eq 0

# Bench runs of release 1.4's copy in poppy

# The bench of release 1.4 on release 1.3's dispatch: the copy with release 1.3's rtl/bde_dispatch.sv must fail the
# abort phase of the errors run and the fence phase beside a kept fenced pick of the fence_four run
DISPATCH_BAD := $(DISPATCH_BUILD)/release_1_3_dispatch
.PHONY: dispatch-bench-bad
dispatch-bench-bad: $(DISPATCH_SRC)/design.json $(FETCH_SRC)/design.json
	rm -rf $(DISPATCH_BAD) && mkdir -p $(DISPATCH_BAD)
	cp -r $(DISPATCH_SRC) $(DISPATCH_BAD)/src
	cp $(FETCH_SRC)/rtl/bde_dispatch.sv $(DISPATCH_BAD)/src/rtl/bde_dispatch.sv
	python3 -c 'import json; d = json.load(open("$(DISPATCH_SRC)/design.json")); print("\n".join(f.replace("$(DISPATCH_SRC)/", "$(DISPATCH_BAD)/src/") for f in d["files"] + ["$(DISPATCH_SRC)/models/fakeram_256x64.v", "$(DISPATCH_SRC)/models/fakeregfile_128x64.v"] + d["bench"]["files"]))' > $(DISPATCH_BAD)/files.f
	echo "-v $(SIM_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v" >> $(DISPATCH_BAD)/files.f
	echo "-v $(SIM_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v" >> $(DISPATCH_BAD)/files.f
	status=0; \
	for check in "errors:Abort: while a queue's ABORT bit is 1" "fence_four:Slots: fence release is at most 7"; do \
	  run=$${check%%:*}; clause=$${check#*:}; \
	  if $(call SIMULATE,$(DISPATCH_BAD)/files.f,gardon_bde_tb,+test=$$run +period_ns=1.176) > $(DISPATCH_BAD)/$$run.log 2>&1 \
	    && [ "$$(tail -n 1 $(DISPATCH_BAD)/$$run.log)" = "BENCH PASS" ]; then echo "release 1.3's dispatch passed the $$run run"; status=1; \
	  elif ! grep -h -m 2 -F "$$clause" $(DISPATCH_BAD)/$$run.log; then echo "release 1.3's dispatch failed the $$run run, but not on \"$$clause\""; status=1; fi; \
	done; \
	test $$status -eq 0
	@echo "Release 1.3's dispatch fails the abort and fence phases."

# Known misses of release 1.4's copy: the runs of its tests/cases/bench_misses.txt must pass now
.PHONY: dispatch-sim-misses
dispatch-sim-misses: $(DISPATCH_SRC)/design.json
	@mkdir -p $(DISPATCH_BUILD)/sim
	python3 -c 'import json; d = json.load(open("$(DISPATCH_SRC)/design.json")); print("\n".join(d["files"] + ["$(DISPATCH_SRC)/models/fakeram_256x64.v", "$(DISPATCH_SRC)/models/fakeregfile_128x64.v"] + d["bench"]["files"]))' > $(DISPATCH_BUILD)/sim/files.f
	echo "-v $(SIM_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v" >> $(DISPATCH_BUILD)/sim/files.f
	echo "-v $(SIM_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v" >> $(DISPATCH_BUILD)/sim/files.f
	@set -f; failed=0; count=0; \
	while read -r plusargs; do \
	  count=$$((count + 1)); \
	  $(call SIMULATE,$(DISPATCH_BUILD)/sim/files.f,gardon_bde_tb,$$plusargs +period_ns=1.176) > "$(DISPATCH_BUILD)/sim/miss_$$count.log" 2>&1; \
	  if [ "$$(tail -n 1 "$(DISPATCH_BUILD)/sim/miss_$$count.log")" = "BENCH PASS" ]; then echo "passes now: $$plusargs"; \
	  else echo "still fails: $$plusargs"; grep -m 3 "BENCH FAIL" "$(DISPATCH_BUILD)/sim/miss_$$count.log"; failed=1; fi; \
	done < <(grep -v '^#' $(DISPATCH_SRC)/tests/cases/bench_misses.txt | grep .); \
	if [ $$count -eq 0 ]; then echo "the copy lists no known miss"; fi; test $$failed -eq 0
