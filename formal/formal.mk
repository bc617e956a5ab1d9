# Equivalence check of the work queues' surviving mutant from reset, run outside CI:
# make prove-wq-mutant, make prove-wq-mutant-bad

FORMAL_BUILD := build/formal
FORMAL_SBY := formal/wq_mutant.sby
FORMAL_FILES := $(FORMAL_SBY) formal/wq_miter.sv formal/formal_cells.sv formal/clock_gate_cell.v rtl/bde_wq.sv
FORMAL_TIME_LIMIT ?= 3600

# Line 166 of the work queues, as it is and as the two mutants change it
WQ_LINE := 166
WQ_ORIGINAL := dispatch_done\[q\] && !leaving_tail\[q\]
WQ_SURVIVOR := dispatch_done[q]
WQ_KILLED := !leaving_tail[q]

.PHONY: prove-wq-mutant prove-wq-mutant-bad

# A mutant copy is made only when the edit changes exactly its one line.
define make_mutant
	@mkdir -p $(FORMAL_BUILD)
	sed '$(WQ_LINE)s/$(WQ_ORIGINAL)/$(1)/' rtl/bde_wq.sv > $@.line
	test "$$(diff rtl/bde_wq.sv $@.line | grep -c '^>')" -eq 1
	sed 's/^module bde_wq$$/module bde_wq_mutant/' $@.line > $@.new
	test "$$(grep -c '^module bde_wq_mutant$$' $@.new)" -eq 1
	rm $@.line
	mv $@.new $@
endef

$(FORMAL_BUILD)/wq_line166.sv: rtl/bde_wq.sv formal/formal.mk
	$(call make_mutant,$(WQ_SURVIVOR))

$(FORMAL_BUILD)/wq_line166_bad.sv: rtl/bde_wq.sv formal/formal.mk
	$(call make_mutant,$(WQ_KILLED))

# The proof passes only on PASS from the solver. A time-out, an error or an undecided run fails.
prove-wq-mutant: $(FORMAL_BUILD)/wq_line166.sv $(FORMAL_FILES)
	@command -v sby > /dev/null && command -v yosys-abc > /dev/null && command -v z3 > /dev/null \
		|| { echo "prove-wq-mutant: sby, yosys-abc or z3 missing"; exit 1; }
	rm -rf $(FORMAL_BUILD)/wq_mutant_prove
	timeout $(FORMAL_TIME_LIMIT) sby -d $(FORMAL_BUILD)/wq_mutant_prove $(FORMAL_SBY) prove \
		> $(FORMAL_BUILD)/wq_mutant_prove.log 2>&1; status=$$?; \
	grep -h "summary\|DONE" $(FORMAL_BUILD)/wq_mutant_prove.log; \
	test $$status -eq 0 && grep -q "DONE (PASS, rc=0)" $(FORMAL_BUILD)/wq_mutant_prove.log \
		|| { echo "prove-wq-mutant: no proof (exit $$status)"; exit 1; }

# The same miter on a mutant that dispatch can see must give a counterexample that z3 replays.
prove-wq-mutant-bad: $(FORMAL_BUILD)/wq_line166_bad.sv $(FORMAL_FILES)
	@command -v sby > /dev/null && command -v yosys-abc > /dev/null && command -v z3 > /dev/null \
		|| { echo "prove-wq-mutant-bad: sby, yosys-abc or z3 missing"; exit 1; }
	rm -rf $(FORMAL_BUILD)/wq_mutant_bad
	timeout $(FORMAL_TIME_LIMIT) sby -d $(FORMAL_BUILD)/wq_mutant_bad $(FORMAL_SBY) bad \
		> $(FORMAL_BUILD)/wq_mutant_bad.log 2>&1; status=$$?; \
	grep -h "summary\|DONE" $(FORMAL_BUILD)/wq_mutant_bad.log; \
	test $$status -eq 2 && grep -q "DONE (FAIL, rc=2)" $(FORMAL_BUILD)/wq_mutant_bad.log \
		&& test -s $(FORMAL_BUILD)/wq_mutant_bad/engine_0/trace.vcd \
		|| { echo "prove-wq-mutant-bad: the distinguishable mutant gave no counterexample (exit $$status)"; exit 1; }
