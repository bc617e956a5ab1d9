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

# Property check of fetch arbitration, run outside CI: make prove-fetch (the release's copy, or FETCH_ARBITER_RTL),
# make prove-fetch-bad (rtl/, the arbiter of releases 1.1 and 1.2), and make prove-fetch-pair, a listed miss: the
# alternation of any two queues of one level without the interface specification's exception (Fetch), which the rule
# does not give when a third queue of that level wins after 16 losses. Its induction fails; a simulation of the
# harness showed the case.
FETCH_ARBITER_RTL ?= $(RELEASE_SRC)/rtl/bde_fetch.sv
FETCH_FORMAL := build/formal/fetch
FETCH_SBY := formal/fetch_arbiter.sby
FETCH_FILES := $(FETCH_SBY) formal/fetch_arbiter.sv formal/clock_gate_cell.v
FETCH_TIME_LIMIT ?= 1800

.PHONY: prove-fetch prove-fetch-bad

# The arbiter is copied with the package and clock gate beside it to the place that the sby file names.
define stage_fetch
	@test -f $(1) || { echo "$@: $(1) not found"; exit 1; }
	rm -rf $(2) && mkdir -p $(2)
	cp $(1) $(dir $(1))bde_pkg.sv $(dir $(1))bde_icg.sv $(2)/
endef

# One sby task on one thread, with its log and exit status kept beside it
define run_fetch
	rm -rf $(FETCH_FORMAL)/$(1)
	timeout $(FETCH_TIME_LIMIT) sby -j 1 -d $(FETCH_FORMAL)/$(1) $(FETCH_SBY) $(1) > $(FETCH_FORMAL)/$(1).log 2>&1; \
		echo $$? > $(FETCH_FORMAL)/$(1).status
	@grep -h "Assert failed\|induction failed\|failed assertion\|summary: Elapsed clock\|DONE" $(FETCH_FORMAL)/$(1).log \
		| sed 's/^SBY [0-9:]* //' || true
endef

# The task must end in PASS from the solver. A time-out, an error or an undecided run fails.
.PHONY: prove-fetch-pair
prove-fetch prove-fetch-pair: $(FETCH_FILES) $(RELEASE_DESIGN)
	@command -v sby > /dev/null && command -v z3 > /dev/null \
		|| { echo "$@: sby or z3 missing"; exit 1; }
	$(call stage_fetch,$(FETCH_ARBITER_RTL),$(FETCH_FORMAL)/checked)
	$(call run_fetch,$(if $(filter prove-fetch,$@),arbiter,alternation))
	@status=0; for task in $(if $(filter prove-fetch,$@),arbiter,alternation); do \
		if test "$$(cat $(FETCH_FORMAL)/$$task.status)" = 0 && grep -q "DONE (PASS, rc=0)" $(FETCH_FORMAL)/$$task.log; then \
			echo "prove-fetch: $$task proven"; \
		else \
			echo "prove-fetch: $$task not proven (exit $$(cat $(FETCH_FORMAL)/$$task.status))"; status=1; \
		fi; \
	done; exit $$status

# Release 1.2's arbiter must give a counterexample, which is printed as its sequence of arbitrations.
prove-fetch-bad: $(FETCH_FILES) formal/fetch_trace.py rtl/bde_fetch.sv
	@command -v sby > /dev/null && command -v yosys-abc > /dev/null && command -v z3 > /dev/null \
		|| { echo "prove-fetch-bad: sby, yosys-abc or z3 missing"; exit 1; }
	$(call stage_fetch,rtl/bde_fetch.sv,$(FETCH_FORMAL)/release_1_2)
	$(call run_fetch,bad)
	@test "$$(cat $(FETCH_FORMAL)/bad.status)" = 2 && grep -q "DONE (FAIL, rc=2)" $(FETCH_FORMAL)/bad.log \
		&& test -s $(FETCH_FORMAL)/bad/engine_0/trace.vcd \
		|| { echo "prove-fetch-bad: release 1.2 gave no counterexample (exit $$(cat $(FETCH_FORMAL)/bad.status))"; exit 1; }
	python3 formal/fetch_trace.py $(FETCH_FORMAL)/bad/engine_0/trace.vcd
