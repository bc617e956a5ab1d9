# Gardon-BDE

Gardon-BDE is the batch descriptor and completion engine of a server processor's data-movement
accelerator. It takes batches of 64-byte descriptors from eight work queues, reads each batch's
descriptor array over a 256-bit AXI4 read master into eight 256x64 SRAMs, dispatches the descriptors
on four 528-bit engine links, gathers the engines' status from four 144-bit links into two 128x64
1R1W SRAMs and writes completion records in order over a 256-bit AXI4 write master. Software drives
it over APB on its own clock, and March C- BIST covers all ten SRAMs. It is one flat block in ASAP7 at
850 MHz.

![Layout of the routed block by unit](runs/layout.png)

The picture shows the routed block of run 23 with its supply mesh left out: the eight array SRAMs in the west half, the
two gather SRAMs at the east edge, the keep-out, the pin groups on each edge and the standard cells coloured by
unit (`make picture`; `runs/layout_grid.png` shows the grid).

## Status

Release 1.0 is cut from a clean checkout of commit 8836b35, built and signed off with `make signoff`, `make
handoff` and `signoff run signoff/gardon_bde.toml --release` (run 22 in `runs/runs.rst`). The Release 1.0 section
below gives the verdicts. `signoff/pending` is empty: no check of sign-off and no own check is open.

Three changes were made after RTL freeze (commit a65d273), each for a failing case named in its commit. Dispatch
reads waiting fenced rows ahead into free links, and a fenced row that holds its link sets the link valid at its
commit, so that three and four fences released in the same cycle dispatch within 7 cycles (design review V5 and
V6, bench runs `fence_three` and `fence_four`). The flow reorders each scan chain by clock leaf after the clock
tree, which took the routed utilization from 53.4% back to 52.4% (run 18), and repairs hold to 10 ps, which left
every path inside the block at least 9.4 ps of hold at FF, against 1.7 ps before (runs 20 and 21).

Main has moved on from release 1.0 by a fourth change after RTL freeze, for the failing bench run `fence_full`:
four fences released in one cycle with every slot busy, and the engine links freed only in the status cycle,
took up to 9 cycles. The writer now announces back-to-back retirements, the gather writes the statuses at the
head of the ring in ring order, and a held fence is launched into a slot freed in the cycle of its commit, so the
four take 4, 5, 6 and 7 cycles (commit 5dd4620). The reference model now judges tag reuse by the interface
specification's Slots clause. Its layout needed a density cap north of the keep-out, where the router had left
441 violations (commit e6cd863). Run 23 built it from a clean checkout: `make signoff` passed every check but
`record` (setup +41.1 ps at SS against run 21's recorded +70.2 ps), whose slack figures were then renewed with
`--record --only slack`; hold +4.9 ps at FF, 71,658 cells, 52.2% utilization, skew 50.9 ps, 80.3 mW, static drop
9.13 mV, and every own check passed. `make handoff` failed there on the every-port read-back of the timing models
(below). Main is therefore not signed off as a release: no whole sign-off run has passed on it, and release 1.0
stays the released block. `runs/fence_full.rst` has the record. The pictures are drawn from run 23.

## Targets and results

Figures are from run 22, release 1.0, unless the run column says otherwise. Bench figures are from the bench on
the RTL in that run, whose gate-level runs pass the same cases on both netlists.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk setup at SS, 5% OCV, 35 ps uncertainty | 850 MHz, slack >= 0 | +70.2 ps, TNS 0 | run 22, sign-off slack |
| Hold at FF, 10 ps uncertainty | slack >= 0 | +3.9 ps from an input port, +9.4 ps inside the block (func and shift) | run 22, sign-off slack and `make report-paths` |
| Shift mode at 100 MHz | slack >= 0 | setup +3,955 ps, hold +3.9 ps | run 22, sign-off slack |
| Clock skew | 80 ps | core_clk 55.8 ps at SS, pclk 33.4 ps | run 22, own check |
| Clock-pin slew | 60 ps at typical | 25.2 ps | run 22, sign-off clocks |
| Sustained dispatch rate | 500 per kcycle | 500.0 | run 22, bench `+test=virus` |
| Sustained record rate | 500 per kcycle | 500.0 | run 22, bench `+test=virus` |
| Rate with engines at 256 cycles | NSLOTS / 263 (486.7) or better | 490.4 | run 22, bench `+test=collision` |
| Slot release | 7 cycles | 5 | run 22, bench `+test=collision` |
| Fence release | 7 cycles | 4 alone; 4, 5 and 6 for three fences and 4 to 7 for four fences released in one cycle | run 22, bench `fence`, `fence_three`, `fence_four` |
| Fence release, every slot busy | 7 cycles | 4, 5, 6 and 7 for four fences released in one cycle | run 23, bench `fence_full` (release 1.0's RTL: up to 9) |
| SLVT share | at most 25% of cells | 1.7% | run 22, own check |
| Utilization, core less keep-out | 52% | 52.4% | run 22, own check |
| Outline | 3:2, wider than tall, fixed at RTL freeze | 234.09 x 156.06 um | run 22, sign-off placement and goals |
| Scan chains | at most 600 flops, one domain | 26 core chains of 576-577, 6 pclk chains of 585-586 | run 22, own check and scan shift |
| Cells | about 50,000 planned | 57,163 at synthesis, 72,042 placed | run 22, sign-off size and own cell report |
| Static IR drop at virus load | 2.4% per rail | 9.15 mV on VSS, 8.32 mV on VDD (1.45% and 1.32% of 0.63 V; sign-off reports 1.31% and 1.19% of its 0.70 V) | run 22, sign-off ir, `runs/ir_drop.rst` |
| Power at virus load | | 80.6 mW, 67.8 mW of it in the SRAMs | run 22, sign-off power |
| Routing, DRC, LVS | no marker | none | run 22, sign-off |
| BIST on the final netlist | passes, finds a fault | passes, and reports exactly the SRAMs that hold a planted fault (all ten, five kinds) | run 23, sign-off gatesim |
| Coverage | 90% lines and branches | 100% and 100% | run 22, sign-off coverage |
| Mutants | 85% of all, 70% in control | 30 of 30, 19 of 20 in control | run 22, sign-off mutants |

`runs/signoff_clean.rst` gives the timing of every mode and corner, the worst paths with their place on the die
and the cells by class; `doc/integration.rst` gives what chip integration needs to place the block.

## Release 1.0

Release 1.0 is commit 8836b35. From a clean checkout of it, with an empty build folder, `make signoff` gave
**SIGNOFF PASS** (29 checks passed, 5 not applicable) with every own check of the routed block passing, `make
handoff` wrote and read back every view, and `signoff run signoff/gardon_bde.toml --release` gave **SIGNOFF PASS**
with the release bars (run 22, `runs/release_1_0.rst`). No item is pending: the block is signed off.

## Known weaknesses

These were found by the bench, the reports or by reading the design, and are left as they stand:

* One mutant survives the bench in the control logic: `!leaving_tail[q]` stuck at 1 in the work queues' chain of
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
* BIST runs March C- with solid backgrounds. The bench plants faults in all ten SRAMs through the SRAM models
  (stuck cells, cells that can't rise or fall, coupling between words, one row reaching another; two
  `bist_fault` runs, one fault a macro), and BIST names exactly the SRAMs that hold one. A coupling fault
  between two bits of one word, in which the aggressor's rise sets the victim to 1, is not found: the bad
  inputs in `tests/cases/bench_faults.txt` keep it as a run that must fail. Faults in the gather SRAMs are
  planted as stuck cells and coupling in the runs; the other kinds are planted there only by the bad inputs,
  which fail the fault-free BIST run.
* The bench has twelve runs, the sign-off command's most, so the abort cases run as the last phase of the
  `errors` run.
* The reference model judges tag reuse by the status of the previous holder, as the interface specification's
  Slots section says; the bound of NSLOTS + 4 descriptors waiting for their records is checked by the bench
  in the `collision` run only (peak 131 against 132). The bad input `+test=collision +slot_bound=130` lowers the
  bound to NSLOTS + 2, and the run fails on it.
* The two thinnest hold paths at FF start at status link 3's input bit 80 (+3.9 and +8.4 ps against a minimum
  input delay of 0) in release 1.0, and at link 3's bit 10 and link 1's bit 75 (+4.9 and +5.4 ps) in run 23.
* The SRAMs' timing comes from a typical-only view with a 10% derate. Their power is the Liberty's figure at
  the virus activity plus the specification's 4 and 3 mW, 6.4 to 7.7 mW a macro in run 22, so power and IR drop
  are estimates. There is one RC corner.
* The timing models' clock-to-output arcs do not carry the block's 5% on-chip variation: the top must derate
  the instance. The hand-off read-back compares every signal port of each model with flat timing (3,273 of the
  3,558 ports at each corner; the other 285 have no arc and no path and are listed with the reason). Release
  1.0's read-back compared two engine ports and passed. `make handoff` on release 1.0's routed database, with
  every port compared, finds the engine links within 5 ps (4.98 ps at worst) but fails at every corner: the 45
  APB inputs' hold arcs are 7.8 to 20.6 ps pessimistic, axi_araddr[0]'s late clock-to-output is 127 to 344 ps
  slow, and at SS axi_awready and axi_wready are 5.9 and 6.7 ps off (`doc/integration.rst`, Read-back). On
  run 23's layout it fails the same way: at SS 5 engine ports (eng_dsp0_data[3] 258.0 ps), axi_araddr[4]
  (333.1 ps) and 43 APB inputs' hold (up to 21.4 ps) are outside 5 ps, the model always the more pessimistic.
  The cause in the model writer is not found. The models' minimum period and pulse widths are not compared.
* The pipeline model covers two queues only (`doc/models.rst`).

## Building and testing

The test command, which `.ci/run` calls on every landing, is

    make ci

It runs the sign-off command on the function group (lock, design, bench, coverage, mutants), the flow
through global placement with its checks, the equivalence check of the placed netlist against the RTL,
the early sign-off of the placed layout and the floorplan checks, and ends with a line that counts the
steps passed and failed.

Outside CI:

| Command | What it does |
|---|---|
| `make signoff` | builds the block from RTL to GDS, runs the sign-off command in full, then the own checks of the routed block (floorplan and scan targets, skew, threshold mix, scan shift, four-state reset), the cell and worst-path reports and the IR maps |
| `make handoff` | writes the hand-off views into `build/handoff` and reads each one back (integration notes) |
| `make sim` | runs the bench in the four-state simulator; `make sim-bench-bad` shows its runs failing on the bad inputs in `tests/cases` |
| `make model` | runs the protocol models |
| `make prove-wq-mutant` | checks the surviving work-queue mutant for equivalence from reset; `make prove-wq-mutant-bad` shows the check failing on a mutant that dispatch can see |
| `make picture` | draws the layout pictures from the final DEF |

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS is signed
off. It also needs the team's synthesis, layout, simulation and equivalence tools and the open tools
beside them, and Debian's make, perl, python3, python3-matplotlib, tcl and time, which `.ci/run`
installs. `tools/README.rst` gives the tools' versions and which one runs each step.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `models/` | simulation models of the two SRAM macros |
| `tb/` | self-checking testbench and its reference model |
| `model/` | protocol models |
| `formal/` | the work-queue mutant's miter and its proof script |
| `constraints/` | SDC of the functional and shift modes |
| `flow/` | floorplan, pin, macro, power-grid, scan and stage scripts, and the flow's settings |
| `scripts/` | the project's own checks |
| `tools/` | everything specific to the team's tools |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `doc/` | design and interface specifications, design review, protocol models, integration notes |
| `runs/` | run table, run records, layout picture and report excerpts |
