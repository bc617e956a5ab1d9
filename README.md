# Gardon-BDE

Gardon-BDE is the batch descriptor and completion engine of a server processor's data-movement
accelerator. It takes batches of 64-byte descriptors from eight work queues, reads each batch's
descriptor array over a 256-bit AXI4 read master into eight 256x64 SRAMs, dispatches the descriptors
on four 528-bit engine links, gathers the engines' status from four 144-bit links into two 128x64
1R1W SRAMs and writes completion records in order over a 256-bit AXI4 write master. Software drives
it over APB on its own clock, and March C- BIST covers all ten SRAMs. It is one flat block in ASAP7 at
850 MHz.

![Layout of the routed block by unit](runs/layout.png)

The picture shows the routed block of run 26, whose final DEF is the same as release 1.1's (run 27), with its supply mesh left out: the eight array SRAMs in the west half, the
two gather SRAMs at the east edge, the keep-out, the pin groups on each edge and the standard cells coloured by
unit (`make picture`; `runs/layout_grid.png` shows the grid). `runs/layout_eco.png` marks on it the cells that
release 1.2's ECO added (`make eco-picture`, from the ECO's final DEF, which runs 34 and 36 built with the same
checksum).

## Status

Release 1.2 is cut from a clean checkout of commit a1d0b92: release 1.1 with BIST data backgrounds, made by a
functional ECO on release 1.1's routed database. In `make signoff` the ECO's configuration gave SIGNOFF PASS with
the release bars (`signoff run signoff/gardon_bde_bist.toml --release`) and every own check of both routed blocks
passed; release 1.1's configuration gave SIGNOFF PASS in a run of its own in the same clone, after the kernel had
killed its run in the target for want of memory; and `make handoff` wrote and read back release 1.2's views, as
run 36 in `runs/runs.rst`. It is the block to integrate. Its section below gives the verdicts and
what changed from release 1.1; the integration notes say what changed for integration (nothing at the pins).

Release 1.1 (commit d406893, run 27) stays signed off and rebuilds from the same sources to the same final DEF.
After it, the bench was measured on several mutant draws and strengthened (`runs/mutant_draws.rst`). Its new
fetch-order checks found that the arbitration of both releases breaks the interface specification's alternation
rule beside a queue that wins after 16 losses (Known weaknesses). That case stands in `signoff/pending` and fails
`make sim-misses`, since the RTL is frozen and release 1.2's ECO changes only the BIST.

Release 1.0 (commit 8836b35, run 22) misses the interface specification's 7-cycle fence release in one case and its
timing models fail the every-port read-back; its section says how. Release 1.1 has four changes from it, each for a
failing case or check named in its commit:

* The fence fix for the bench run `fence_full` (commit 5dd4620). Four fences released in one cycle with every
  slot busy, and the engine links freed only in the status cycle, took up to 9 cycles in release 1.0. The writer
  now announces back-to-back retirements, the gather writes the statuses at the head of the ring in ring order,
  and a held fence is launched into a slot freed in the cycle of its commit, so the four take 4, 5, 6 and 7
  cycles. Its layout needed a density cap north of the keep-out (commit e6cd863, run 23).
* Timing models that agree with the block. Each scan output has a buffer of its own (commit d62392f), since a
  buffer shared with a functional output made that output's clock-to-output arc follow the scan port's load. The
  model writer times each gate input on its own, as sign-off does. Every arc of the models carries the 5%
  derate, and the header says how a top derates the instance. Each engine, AXI and APB input has a buffer at its
  pin (commit e16bb5b), because a long wire between a pin and its first cell made the flat block and the
  model's lumped pin disagree by 5.2 ps. `make handoff` passes at every corner within 2.15 ps (run 27).
* Hold margin at the input ports. The layout flow asks 8 ps more hold at the functional inputs (commit b9d0e89),
  so the input ports keep at least the hold of the inside of the block at sign-off (Targets and results).
* A synchronizer's first stage is kept off the end of a scan chain also where its source reaches it through an
  inverter (commit 6f2f57b), after run 25's sign-off failed `crossings` on one such stage.

The layout picture is drawn from run 26, whose final DEF run 27 built again with the same checksum; the IR maps
are run 27's.

## Targets and results

Figures are release 1.2's, from run 36 (a clean checkout of a1d0b92), unless the run column says otherwise, with
release 1.1's (run 27) in parentheses where they differ. Bench figures are from the bench on the patched RTL in
that run, whose gate-level runs pass the same cases on both netlists.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk setup at SS, 5% OCV, 35 ps uncertainty | 850 MHz, slack >= 0 | +6.0 ps, TNS 0, from the ECO's background counter (release 1.1: +58.6 ps) | run 36, sign-off slack |
| Hold at FF, 10 ps uncertainty | slack >= 0 | +9.5 ps inside the block (func and shift), every input port's path more | run 36, sign-off slack |
| Timing models against the flat block | | within 2.14 ps at SS, 1.56 at TT and 0.78 at FF on every compared port; minimum period and insertion within 0.25 ps | run 36, `make handoff` |
| Shift mode at 100 MHz | slack >= 0 | setup +3,550 ps, hold +9.5 ps | run 36, sign-off slack |
| Clock skew | 80 ps | core_clk 41.2 ps at SS (40.0), pclk 20.6 ps | run 36, own check |
| Clock-pin slew | 60 ps at typical | 48.4 ps, at a flop that the ECO added (32.2) | run 36, sign-off clocks |
| Sustained dispatch rate | 500 per kcycle | 500.0 | run 36, bench `+test=virus` |
| Sustained record rate | 500 per kcycle | 500.0 | run 36, bench `+test=virus` |
| Rate with engines at 256 cycles | NSLOTS / 263 (486.7) or better | 490.4 | run 36, bench `+test=collision` |
| Slot release | 7 cycles | 5 | run 36, bench `+test=collision` |
| Fence release | 7 cycles | 4 alone; 4, 5 and 6 for three fences and 4 to 7 for four fences released in one cycle | run 36, bench `fence`, `fence_three`, `fence_four` |
| Fence release, every slot busy | 7 cycles | 4, 5, 6 and 7 for four fences released in one cycle | run 36, bench `fence_full` (release 1.0's RTL: up to 9) |
| SLVT share | at most 25% of cells | 3.2% (1.0%) | run 36, own check |
| Utilization, core less keep-out | 52% | 52.9% (52.3%) | run 36, own check |
| Outline | 3:2, wider than tall, fixed at RTL freeze | 234.09 x 156.06 um, unchanged by the ECO | run 36, sign-off placement, frozen and goals |
| Scan chains | at most 600 flops, one domain | 26 core chains of 575-578, 6 pclk chains of 585-586 | run 36, own check and scan shift |
| Cells | about 50,000 planned | 58,068 at synthesis (57,370), 74,700 placed (72,328) | run 36, sign-off size and own cell report |
| ECO size | at most twice the trial synthesis's 2,582 added, 1,159 removed, 6,096 rerouted | 3,532 cells added, 1,160 removed, none moved or resized, 6,513 nets rerouted | run 36, sign-off frozen and goals |
| Static IR drop at virus load | 2.4% per rail | 9.17 mV on VSS, 8.34 mV on VDD (1.46% and 1.32% of 0.63 V; sign-off reports 1.31% and 1.19% of its 0.70 V) | run 36, sign-off ir and `make ir-map` |
| Power at virus load | | 80.9 mW (80.5) | run 36, sign-off power |
| Routing, DRC, LVS | no marker | none | run 36, sign-off |
| BIST on the final netlist | passes, finds a fault | passes in 17,994 cycles (goal 20,000), reports exactly the SRAMs that hold a planted fault (all ten, five kinds), and finds an intra-word coupling pair in every SRAM on the RTL and both netlists, which release 1.1 misses | run 36, sign-off bench and gatesim, runs `bist` and `bist_fault` |
| Coverage | 90% lines and branches | 100% and 100% | run 36, sign-off coverage |
| Mutants | 85% of all, 70% in control, on every draw | release 1.1's RTL, bench before its fifth round: default draw 30 of 30 and 19 of 20; seed 5 27 and 18; seed 9 25 (83.3%, under the bar) and 20; seed 21 27 and 19; seed 33 28 and 19; seed 47 29 and 18; new draws after the change: seed 58 28 and 19, seed 64 30 and 19, seed 77 28 and 17, seed 88 26 and 18, seed 91 29 and 17, seed 99 28 and 19. Release 1.2's patched copy, bench with the fifth round: default 30 and 19; seed 5 27 and 18; seed 9 27 and 20; seed 21 27 and 19; seed 33 29 and 19; seed 47 29 and 18; seed 58 28 and 19; seed 64 30 and 19; seed 77 28 and 17; seed 88 26 and 19; seed 91 29 and 18; seed 99 28 and 19 | runs 30, 31 and 33 (release 1.1), 34 to 36 (release 1.2), sign-off mutants with `--seed` (`runs/mutant_draws.rst`) |

`runs/release_1_1.rst` gives release 1.1's timing of every mode and corner, its worst paths with their place on the
die and its cells by class (`runs/signoff_clean.rst` the same for release 1.0); `doc/integration.rst` gives what chip integration needs to place the block.

## Release 1.2

Release 1.2 is commit a1d0b92. From a clean checkout of it, with an empty build folder, at 7 threads for each
sign-off run (run 36, `runs/release_1_2.rst`):

* `make signoff SIGNOFF_BIST_FLAGS=--release` built release 1.1's layout again (final DEF checksum 5c39cc44...,
  as in run 27) and the ECO on it (3fdb2351..., as in run 34), and ran both sign-offs side by side. `signoff run
  signoff/gardon_bde_bist.toml --release` gave **SIGNOFF PASS** with the release bars (30 passed, 4 not
  applicable, the record's 22 figures within 2% of run 34's), and every own check of both routed blocks passed.
  Release 1.1's run in the same target was killed by the kernel for want of memory after 12 minutes, with two
  mutant draws and the hand-off running beside it, so the target exited with an error. `signoff run
  signoff/gardon_bde.toml`, run again alone in the same clone, gave **SIGNOFF PASS** (29 passed, 5 not
  applicable). The two runs side by side hold about 17 GB in their main processes.
* `make handoff`, in a second clean checkout of the same commit, wrote and read back release 1.2's views with
  PASS, in 33 minutes: the timing models agree with the flat block within 2.14 ps at SS, 1.56 ps at TT and 0.78
  ps at FF on all 3,273 compared ports.

What changed from release 1.1: the BIST runs March C- once for each of seven data backgrounds, so it finds a
coupling fault between two bits of one word, and a run takes 17,920 operations instead of 2,560 (interface
specification, BIST; design specification, Memory BIST). The change is a functional ECO on release 1.1's routed
database (`eco/bist_backgrounds.patch`, `make eco-bist`, `runs/eco_bist.rst`): each SRAM group, the banks in the
west half and the gather SRAMs at the east edge, has value and background registers of its own at the write and
compare stages and forms its words beside its SRAMs; the old broadcast of one value bit was removed. Sign-off's
frozen check holds ports, pins, pin order, outline, the place of every kept cell, the clock tree and the supply
layers to release 1.1's. The ECO added 3,532 cells and removed 1,160, moved or resized none and rerouted 6,513
nets, each under twice the trial synthesis's figure (2,582, 1,159 and 6,096). The figures that moved: setup +6.0 ps
at SS (+58.6), on the ECO's background counter; core_clk skew 41.2 ps (40.0) and clock-pin slew 48.4 ps (32.2);
58,068 cells at synthesis (57,370) and 74,700 placed (72,328); SLVT share 3.2% (1.0%); utilization 52.9% (52.3%);
wire length 897,395 um (792,688), in the nets that carry the bank group's words to its eight banks; power 80.9 mW
(80.5); IR drop 9.17 mV on VSS (9.15). Hold stays at +9.5 ps.

The review of the ECO's plan (design review, ECO 1, rows E1 to E5) and where each finding is covered:

* E1, the background index at the write and compare stages: each stage has its own copy, and the SRAM models'
  pass-boundary assertion checks every pass boundary in every BIST run; `make eco-sim-bist-bad` shows it firing on
  a copy whose write stage takes the compare stage's background.
* E2, each group's own registers: `make eco-groups` shows that the bank's 3,238 cells and the gather's 735 end only
  at their own group's SRAM and compare pins, and `make eco-groups-bad` shows it rejecting a gather SRAM wired to
  the bank's value.
* E3, the bench at twelve runs: the two `bist_fault` runs are one, and the freed run plants an intra-word pair
  (bit 0 and bit 2^i) in every SRAM, found on the RTL and both netlists, and missed by release 1.1's RTL (`make
  sim-bench-bad`).
* E4, the trial figures before the first ECO run (`make eco-trial`, `runs/eco_bist.rst`), and the goals at twice
  them in `signoff/gardon_bde_bist.toml`.
* E5, scan: each new flop is on a core_clk chain of its own (at most 578 flops, none on a pclk chain), and scan
  shift passes through all 32 chains of the ECO's netlist.

The commits on main after a1d0b92 add this record, the documents' release 1.2 figures and the bench's sixth round
(two fence release cases in `fence_full`, `runs/mutant_draws.rst`), and change no RTL, constraint, layout script or
setting that the layouts, the views or sign-off's figures read.

## Release 1.1

Release 1.1 is commit d406893. From a clean checkout of it, with an empty build folder, at 8 threads (run 27,
`runs/release_1_1.rst`):

* `make signoff` gave **SIGNOFF PASS** (29 checks passed, 5 not applicable) with every own check of the routed
  block passing, in 118 minutes.
* `make handoff` wrote and read back every view with PASS: the timing models agree with the flat block within
  2.15 ps at SS, 1.56 ps at TT and 0.78 ps at FF on all 3,273 compared ports, and within 0.15 ps on each clock's
  minimum period and insertion.
* `signoff run signoff/gardon_bde.toml --release` gave **SIGNOFF PASS** with the release bars (29 passed, 5
  not applicable).

What changed from release 1.0: the fence fix (four fences with every slot busy now released within 7 cycles),
timing models that pass the every-port read-back, a buffer at every engine, AXI and APB input pin and one for
each scan output, 8 ps more hold asked at the functional inputs, and synchronizer stages kept off the chain ends
(Status). The figures that moved: setup +58.6 ps at SS (+70.2), hold +9.5 ps at FF (+3.9, now inside the block,
the input ports keeping more), core_clk skew 40.0 ps at SS (55.8), 57,370 cells at synthesis (57,163) and 72,328
placed (72,042), wire length 792,688 um (772,216) and power 80.5 mW (80.6); the IR drop stays at 1.45% on VSS and 1.32% on VDD
of 0.63 V. The outline, pins, bumps, supplies, clocks, resets, scan and port budgets are release 1.0's. The
commits on main after d406893 add this record, the documents' figures and `make report-path-compare-bad`, and
change no source, script or setting that the layout, the views or sign-off read (the Makefile only gains that
target).

Two clean-checkout runs came before it. Run 25 (commit e16bb5b) failed sign-off's `crossings`, where a
synchronizer's first stage ended a scan chain, and `record`, on the wire that the input buffers added; both were
fixed at their cause (commits 6f2f57b and 24ab55c). Run 26 (commit 24ab55c, the same layout as run 27) was
stopped in sign-off's exceptions audit with no check failed.

## Release 1.0

Release 1.0 is commit 8836b35. From a clean checkout of it, with an empty build folder, `make signoff` gave
**SIGNOFF PASS** (29 checks passed, 5 not applicable) with every own check of the routed block passing, `make
handoff` wrote and read back every view, and `signoff run signoff/gardon_bde.toml --release` gave **SIGNOFF PASS**
with the release bars (run 22, `runs/release_1_0.rst`).

Release 1.0 misses the interface specification's 7-cycle fence release in one case, found by the bench after it
was cut: four fences released in one cycle with every slot busy, and the engine links freed only in the status
cycle, take up to 9 cycles (bench run `fence_full` on release 1.0's RTL). Its timing models also fail the
every-port read-back that came later, always on the pessimistic side (integration notes, Read-back). Release 1.1
corrects both.

## Known weaknesses

These were found by the bench, the reports or by reading the design, and are left as they stand:

* The bench misses the mutant bar on one of the twelve draws of release 1.1's RTL (`runs/mutant_draws.rst`, runs 30,
  31 and 33, on the bench before its fifth and sixth rounds): seed 9 catches 25 of 30 (83.3%, bar 85%) and 20 of
  20 in control. Its five survivors change nothing at the ports under any input that the specification allows,
  each for a reason written in that record, and none is proved. On release 1.2's patched copy, with the fifth
  round, seed 9 catches 27 of 30, and every draw run meets both bars (run 35). Over all draws, survivors with a
  written reason and no test are reset values that a batch start clears again, a bytes-moved bit that no batch
  reaches, reset synchronizer stages that move a release within the specification's bounds, a staging clock
  inverted within the APB input budget, array buffer and gather changes that leave every output equal, a
  dispatch flag that an aborted batch never reads, a link hold that a launch keeps one cycle longer, the order of
  batch starts between queues, BIST's value polarity and an SRAM data bit that no read takes. The three dispatch
  survivors and the abort case that had no test now have one (fifth and sixth rounds): each is caught by the
  mutant bench of its draw, and the full draws were not run again with the sixth round. The interface
  specification says in Dispatch that descriptors take the links in rotation and in Engine links that the choice
  of link is free; one survivor (seed 91 108) turns on that difference, and the sixth round's fence groups rely
  on the rotation to place their faulting batch.
* One mutant survives the bench in the control logic of every draw that holds it (default draw, seed 47):
  `!leaving_tail[q]` stuck at 1 in the work queues' chain of
  contexts (`rtl/bde_wq.sv`, line 166). It changes the queue's current context only in the cycle in which the
  chain empties, when that value is no longer read: the next batch of the queue loads it afresh, and the
  registered fence flags that read it are computed again before the batch's first row can land. `make
  prove-wq-mutant` checks this outside CI on a miter of two copies of the work queues and dispatch, the second
  with the line changed, which share fetch, the array buffer and every input. Reset is held for the first two
  cycles and may be asserted again at any time. The batch contexts, the slot ring, the engines, the AXI ports
  and the array buffer's read data are free inputs, so a proof would hold for any behavior of theirs. The check
  runs abc pdr, and z3 replays any counterexample. The run stayed undecided and was stopped after 28 minutes (an
  earlier run of the same miter outside the target, after 48 minutes), and the target failed, so no proof
  stands, no counterexample is known, no bench case was added and the mutant stays listed. The check does not
  cover test mode, power-up states of the two copies other than all zeros (the shared units power up in any
  state) or the RTL's own assertions, and it reads undefined values as 0. `make prove-wq-mutant-bad` runs the
  same miter on the mutant in which `dispatch_done[q]` is stuck at 1 on that line, and fails as it must: abc
  bmc3 finds a counterexample at step 17 (the eighth clock cycle), which z3 replays, in which the mutant moves a
  live chain to a context that was never linked and marks that context's batch done (`head_done_set`).
* Release 1.1's fetch arbitration moves its round-robin to a queue that wins after losing 16 arbitrations in a
  row, so two queues of one priority beside it do not alternate bursts: in the bench, queue 5 wins bursts 16 and
  18 around queue 3's win with queue 1 waiting, and in a tie of three one queue waits four bursts. The interface
  specification (Fetch) says that two such queues alternate. The RTL is frozen, so the case stands in
  `signoff/pending`; the bench phases that show it run only with `+fetch_alternation`, from `make sim-misses`,
  which fails until a functional ECO fixes it. Every other fetch rule is checked burst by burst in the `small`
  run.
* Release 1.1's BIST runs March C- with solid backgrounds. The bench plants faults in all ten SRAMs through the SRAM models
  (stuck cells, cells that can't rise or fall, coupling between words, one row reaching another; two
  `bist_fault` runs, one fault a macro), and BIST names exactly the SRAMs that hold one. A coupling fault
  between two bits of one word, in which the aggressor's rise sets the victim to 1, is not found: the bad
  inputs in `tests/cases/bench_faults.txt` keep it as a run that must fail. Faults in the gather SRAMs are
  planted as stuck cells and coupling in the runs; the other kinds are planted there only by the bad inputs,
  which fail the fault-free BIST run. Release 1.2's BIST runs with seven data backgrounds and finds an
  intra-word pair (bit 0 and bit 2^i) in every SRAM on the RTL and on both of its netlists (runs 34 and 36, sign-off
  bench and gatesim), where release 1.1 fails that run (`make sim-bench-bad`). The pairs planted are those of bit 0
  with bits 1, 2, 4, 8, 16 and 32; other pairs of bits are found by the same backgrounds by the interface
  specification's argument, and are not planted.
* Release 1.2's three thinnest setup paths (+6.0, +21.7 and +29.3 ps at SS) end at the BIST's pass counter, whose
  three bits the ECO placed beside their loads in both SRAM groups, so the paths from `busy` and the batch
  contexts' `in_use` cross up to 166 um in 28 to 31 stages (`runs/release_1_2.rst`). The timing models give
  core_clk a minimum period of 1,175.1 ps at SS against the 1,176 ps clock, where release 1.1's gave 1,124.0 ps.
* `make signoff` runs both sign-offs side by side; on this 47 GB machine, with two mutant draws and the hand-off
  beside them, the kernel killed one of them for want of memory (run 36).
* The bench has twelve runs, the sign-off command's most, so the abort cases run as the last phase of the
  `errors` run.
* The reference model judges tag reuse by the status of the previous holder, as the interface specification's
  Slots section says; the bound of NSLOTS + 4 descriptors waiting for their records is checked by the bench
  in the `collision` run only (peak 131 against 132). The bad input `+test=collision +slot_bound=130` lowers the
  bound to NSLOTS + 2, and the run fails on it.
* In release 1.0 the two thinnest hold paths at FF started at status link 3's input bit 80 (+3.9 and +8.4 ps
  against a minimum input delay of 0), and in run 23 at link 3's bit 10 and link 1's bit 75 (+4.9 and +5.4 ps).
  From run 25 on, the five worst hold paths of each clock at FF lie inside the block, so the input ports keep
  more than those, and the block's worst hold is an internal path (+9.5 ps at FF in run 27). The margin at the ports is the
  layout flow's own, from its input minimum delay of -8 ps, and no port group has a figure of its own in the
  integration notes beyond that.
* The SRAMs' timing comes from a typical-only view with a 10% derate. Their power is the Liberty's figure at
  the virus activity plus the specification's 4 and 3 mW, 6.4 to 7.7 mW a macro in runs 22 and 27, so power and IR drop
  are estimates. There is one RC corner.
* The timing models' read-back compares every signal port with flat timing (3,273 of the 3,558 ports at each
  corner; the other 285 have no arc and no path and are listed with the reason), and the minimum period and the
  earliest and latest clock insertion at a clock slew of 0. The models' pulse-width arcs are not compared, since
  the flat timer finds no pulse-width check at the registers. Release 1.0's models fail this read-back (see its
  section). The model writer, left at its default, times the inputs of a gate that one signal drives as
  switching together, which made its hold arcs at the APB inputs up to 20 ps smaller than sign-off's timer gives;
  the hand-off turns that off.
* Before each engine, AXI and APB input had a buffer at its pin, such a port's first cell lay up to 90 um inside
  the block, and the timing model, which a top sees as a lumped pin load, read those ports up to 5.2 ps apart from
  the flat block. The buffers take 797 cells, and run 25's wire length was 2.5% over release 1.0's.
* The worst setup path moves from layout to layout among paths that synthesis leaves about 110 to 270 ps of
  slack (+70.2 ps in run 22, +41.1 in run 23, +46.6 in run 25, +58.6 in runs 26 and 27, each at a different register but the last two, which share a layout),
  since the repair works to a 10 ps margin and upgrades a path's thresholds only where it falls under it
  (`runs/setup_compare.rst`).
* The pipeline model covers two queues only (`doc/models.rst`).

## Building and testing

The test command, which `.ci/run` calls on every landing, is

    make ci

It runs the sign-off command on the function group (lock, design, bench, coverage, mutants), the same group but
mutants on release 1.2's patched copy (`signoff/gardon_bde_bist.toml`), the flow through global placement with its
checks, the equivalence check of the placed netlist against the RTL (`make equivalence`), the early sign-off of the
placed layout, the floorplan checks and `make needs-bad`, and ends with a line that counts the steps passed and
failed. The patched copy's mutants take about ten minutes more than CI's 20, so they run only in `make signoff`.

Outside CI:

| Command | What it does |
|---|---|
| `make signoff` | builds release 1.1 from RTL to GDS and release 1.2's ECO on it, runs the sign-off command in full on both configurations side by side (`build/signoff_full`, `build/signoff_bist`), then the own checks of each routed block (floorplan and scan targets, skew, threshold mix, scan shift, four-state reset), the cell and worst-path reports and the IR maps (release 1.2's in `runs/ir_1_2`); `SIGNOFF_BIST_FLAGS=--release` gives release 1.2's run the release bars. `make own-checks` and `make own-checks-bist` run the own checks of one block |
| `make handoff` | writes release 1.2's hand-off views into `build/handoff` and reads each one back (integration notes); `make handoff HANDOFF_RESULTS=build/flow/results/asap7/gardon_bde/base HANDOFF=build/handoff_1_1` does the same for release 1.1 |
| `make sim` | runs the bench in the four-state simulator; `make sim-bench-bad` shows its runs failing on the bad inputs in `tests/cases` |
| `make model` | runs the protocol models |
| `make sim-misses` | runs the bench lines of `tests/cases/bench_misses.txt`, clauses that the RTL does not meet yet; fails while any of them does |
| `make eco-source`, `make eco-synth`, `make eco-trial`, `make eco-bist` | release 1.2's ECO: applies `eco/bist_backgrounds.patch` to a copy in `build/eco/src`, synthesizes it, takes the trial figures and runs the ECO on release 1.1's final database (`runs/eco_bist.rst`); `signoff/gardon_bde_bist.toml` signs it off |
| `make eco-groups`, `make eco-picture` | shows that each SRAM group's words reach only its own SRAMs and compare registers; draws `runs/layout_eco.png` with the ECO's cells marked. `make eco-groups-bad` shows the group check rejecting a gather SRAM wired to the bank's value, and `make eco-sim-bist-bad` shows the SRAM models' pass-boundary assertion firing on a copy whose write stage takes the compare stage's background |
| `make prove-wq-mutant` | checks the surviving work-queue mutant for equivalence from reset; `make prove-wq-mutant-bad` shows the check failing on a mutant that dispatch can see |
| `make picture` | draws the layout pictures from the final DEF |
| `make report-paths`, `make report-path-compare` | excerpts the worst paths of sign-off's reports with their place on the die; sets one setup path of two builds side by side cell by cell (`runs/setup_compare.rst`); `make report-paths-bad` and `make report-path-compare-bad` show each rejecting faulty inputs (a missing or cut-off report, an endpoint not in the layout, slacks that disagree with the layout's timing, traces of two endpoints) |

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS is signed
off. It also needs the team's synthesis, layout, simulation and equivalence tools and the open tools
beside them, and Debian's make, perl, python3, python3-matplotlib, tcl and time, which `.ci/run`
installs. `make signoff` and `make handoff` check every program, Python module and flow file that they use when
the Makefile is read, and stop at once with the list of what is missing (`make needs-bad` shows them stopping on a
machine without the plotting Python's path and on one without the EDA tools). `tools/README.rst` gives the tools'
versions and which one runs each step.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `models/` | simulation models of the two SRAM macros |
| `tb/` | self-checking testbench and its reference model |
| `model/` | protocol models |
| `formal/` | the work-queue mutant's miter and its proof script |
| `eco/` | release 1.2's patch of the RTL and bench, and the ECO's scripts |
| `constraints/` | SDC of the functional and shift modes |
| `flow/` | floorplan, pin, macro, power-grid, scan and stage scripts, and the flow's settings |
| `scripts/` | the project's own checks |
| `tools/` | everything specific to the team's tools |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `doc/` | design and interface specifications, design review, protocol models, integration notes |
| `runs/` | run table, run records, layout picture and report excerpts |
