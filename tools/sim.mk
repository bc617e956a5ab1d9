# The testbench in the team's simulator (poppy), four-state, with the kit's clock-gate model read as a library

SIM_BUILD := build/sim
SIM_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_SEED ?= 1

# The bench is the release's copy in build/release/src. The runs are the plusargs lines of its design.json. Some hold
# brackets, so they are read line by line with globbing off, and each log is named after its line's number and +test
# argument, since some lines are too long for a name.
SIM_RUNS := python3 -c 'import json; print("\n".join(json.load(open("$(RELEASE_DESIGN)"))["bench"]["plusargs"]))'
SIM_RUN = poppy sim -nospecify -f $(SIM_BUILD)/files.f --top gardon_bde_tb --seed $(SIM_SEED) $$plusargs +period_ns=1.176

# The kit's models carry specify blocks with ifnone paths that the simulator refuses, so timing checks are off.
$(SIM_BUILD)/files.f: $(RELEASE_DESIGN) FORCE
	@mkdir -p $(@D)
	@python3 -c 'import json; d = json.load(open("$(RELEASE_DESIGN)")); print("\n".join(d["files"] + "$(MACRO_MODELS)".split() + d["bench"]["files"]))' > $@.new
	@echo "-v $(SIM_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v" >> $@.new
	@echo "-v $(SIM_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: sim sim-bench-bad
sim: $(SIM_BUILD)/files.f
	@set -f; failed=0; count=0; \
	while read -r plusargs; do \
	  count=$$((count + 1)); \
	  name=$$(printf '%02d_%s' $$count "$$(echo "$$plusargs" | sed 's/^+//; s/ +.*//')"); \
	  $(SIM_RUN) > "$(SIM_BUILD)/$$name.log" 2>&1; \
	  if [ "$$(tail -n 1 "$(SIM_BUILD)/$$name.log")" = "BENCH PASS" ]; then echo "pass $$name"; \
	  else echo "FAIL $$name (see $(SIM_BUILD)/$$name.log)"; failed=1; fi; \
	done < <($(SIM_RUNS)); \
	test $$failed -eq 0

# Bench inputs that must fail, from the copy's tests/cases/bench_faults.txt: plusargs, then after "|" a text the run must print
sim-bench-bad: $(SIM_BUILD)/files.f
	@set -f; failed=0; count=0; \
	while IFS='|' read -r plusargs expected; do \
	  expected=$$(echo "$$expected" | sed 's/^ *//'); \
	  count=$$((count + 1)); \
	  $(SIM_RUN) > "$(SIM_BUILD)/bad_$$count.log" 2>&1; \
	  if [ "$$(tail -n 1 "$(SIM_BUILD)/bad_$$count.log")" = "BENCH PASS" ]; then echo "the bad input passed: $$plusargs"; failed=1; \
	  elif ! grep -qF -- "$$expected" "$(SIM_BUILD)/bad_$$count.log"; then echo "failed without \"$$expected\": $$plusargs"; failed=1; \
	  else echo "fails as it must: $$plusargs"; fi; \
	done < <(grep -v '^#' $(RELEASE_SRC)/tests/cases/bench_faults.txt); \
	test $$failed -eq 0

# Known misses, from the copy's tests/cases/bench_misses.txt: plusargs of bench runs that check a clause that the RTL does
# not meet yet. Each run must pass, so the target fails while any miss stands, and signoff/pending lists it.
.PHONY: sim-misses
sim-misses: $(SIM_BUILD)/files.f
	@set -f; failed=0; count=0; \
	while read -r plusargs; do \
	  count=$$((count + 1)); \
	  $(SIM_RUN) > "$(SIM_BUILD)/miss_$$count.log" 2>&1; \
	  if [ "$$(tail -n 1 "$(SIM_BUILD)/miss_$$count.log")" = "BENCH PASS" ]; then echo "passes now: $$plusargs"; \
	  else echo "still fails: $$plusargs"; grep -m 3 "BENCH FAIL" "$(SIM_BUILD)/miss_$$count.log"; failed=1; fi; \
	done < <(grep -v '^#' $(RELEASE_SRC)/tests/cases/bench_misses.txt | grep .); \
	test $$failed -eq 0

# The bench on the dispatch of earlier releases: the copy's bde_dispatch.sv with the RTL part of each later patch taken
# back, newest first. Release 1.5's must fail the four fence orders from loaded links of the fence_four run, and
# release 1.4's three earlier fence orders of that run and the full-ring phase of the fence_full run.
SIM_DISPATCH_BAD := $(SIM_BUILD)/dispatch_bad
SIM_DISPATCH_1_5 := eco/fence_release.patch
SIM_DISPATCH_1_5_CHECKS := "fence_four:fence order 0000 from loaded links: the fence release of queue 4 took 8 cycles" \
	"fence_four:fence order 1000 from loaded links with R streaming: the fence release of queue 4 took 8 cycles" \
	"fence_four:fence order 1110 from loaded links with R streaming: the fence release of queue 3 took 8 cycles" \
	"fence_four:fence order 0000 from loaded links with R streaming: the fence release of queue 4 took 8 cycles"
SIM_DISPATCH_1_4 := eco/fence_release.patch eco/links_repair.patch
SIM_DISPATCH_1_4_CHECKS := "fence_four:fence order -010: the fence release of queue 4 took 8 cycles" \
	"fence_four:fence order 1010: the fence release of queue 4 took 8 cycles" \
	"fence_four:fence order 1--0 with R streaming: the fence release of queue 1 took" \
	"fence_full:Dispatch: a descriptor that passes the head either goes to an engine or completes at once"

# $(1) release, $(2) patches to take back, newest first, $(3) checks as run:text
define dispatch_bad
	rm -rf $(SIM_DISPATCH_BAD)/$(1) && mkdir -p $(SIM_DISPATCH_BAD)/$(1)/rtl
	cp $(RELEASE_SRC)/rtl/bde_dispatch.sv $(SIM_DISPATCH_BAD)/$(1)/rtl/
	for patch in $(2); do \
	  awk '/^--- a\/tb\//{exit} {print}' $$patch > $(SIM_DISPATCH_BAD)/$(1)/dispatch.patch; \
	  patch -R -d $(SIM_DISPATCH_BAD)/$(1) -p1 --fuzz=0 --no-backup-if-mismatch < $(SIM_DISPATCH_BAD)/$(1)/dispatch.patch || exit 1; \
	done
	sed 's#^$(RELEASE_SRC)/rtl/bde_dispatch.sv$$#$(SIM_DISPATCH_BAD)/$(1)/rtl/bde_dispatch.sv#' $(SIM_BUILD)/files.f > $(SIM_DISPATCH_BAD)/$(1)/files.f
	grep -q '^$(SIM_DISPATCH_BAD)/$(1)/rtl/bde_dispatch.sv$$' $(SIM_DISPATCH_BAD)/$(1)/files.f
	status=0; \
	runs=$$(for check in $(3); do echo $${check%%:*}; done | sort -u); \
	for run in $$runs; do \
	  if poppy sim -nospecify -f $(SIM_DISPATCH_BAD)/$(1)/files.f --top gardon_bde_tb --seed 1 +test=$$run +period_ns=1.176 \
	    > $(SIM_DISPATCH_BAD)/$(1)/$$run.log 2>&1 && [ "$$(tail -n 1 $(SIM_DISPATCH_BAD)/$(1)/$$run.log)" = "BENCH PASS" ]; then \
	    echo "release $(1)'s dispatch passed the $$run run"; status=1; fi; \
	done; \
	for check in $(3); do \
	  run=$${check%%:*}; text=$${check#*:}; \
	  if ! grep -h -F "BENCH FAIL" $(SIM_DISPATCH_BAD)/$(1)/$$run.log | grep -m 1 -F "$$text"; then \
	    echo "release $(1)'s dispatch did not fail the $$run run on \"$$text\""; status=1; fi; \
	done; \
	test $$status -eq 0
endef

.PHONY: sim-dispatch-bad
sim-dispatch-bad: $(SIM_BUILD)/files.f $(SIM_DISPATCH_1_4)
	$(call dispatch_bad,1.5,$(SIM_DISPATCH_1_5),$(SIM_DISPATCH_1_5_CHECKS))
	$(call dispatch_bad,1.4,$(SIM_DISPATCH_1_4),$(SIM_DISPATCH_1_4_CHECKS))
	@echo "Release 1.5's dispatch fails the four fence orders from loaded links, and release 1.4's three earlier fence orders and the full-ring phase."
