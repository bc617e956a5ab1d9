# The testbench in the team's simulator (poppy), four-state, with the kit's clock-gate model read as a library

SIM_BUILD := build/sim
SIM_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_TESTS := virus bist malformed fairness fence abort errors reset_core reset_apb reset_both collision small
SIM_SEED ?= 1

# The kit's models carry specify blocks with ifnone paths that the simulator refuses, so timing checks are off.
$(SIM_BUILD)/files.f: design.json FORCE
	@mkdir -p $(@D)
	@python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + ["models/fakeram_256x64.v", "models/fakeregfile_128x64.v"] + d["bench"]["files"]))' > $@.new
	@echo "-v $(SIM_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v" >> $@.new
	@echo "-v $(SIM_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: sim
sim: $(SIM_BUILD)/files.f
	@failed=0; \
	for test in $(SIM_TESTS); do \
	  poppy sim -nospecify -f $(SIM_BUILD)/files.f --top gardon_bde_tb --seed $(SIM_SEED) +test=$$test +period_ns=1.176 \
	    > $(SIM_BUILD)/$$test.log 2>&1; \
	  if [ "$$(tail -n 1 $(SIM_BUILD)/$$test.log)" = "BENCH PASS" ]; then echo "pass $$test"; \
	  else echo "FAIL $$test (see $(SIM_BUILD)/$$test.log)"; failed=1; fi; \
	done; \
	test $$failed -eq 0
