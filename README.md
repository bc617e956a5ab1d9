# Gardon-BDE

Gardon-BDE is the batch descriptor and completion engine of a server processor's data-movement accelerator. It
takes batches of 64-byte descriptors from eight work queues, reads each batch's descriptor array over a 256-bit AXI4
read master into eight 256x64 SRAMs, dispatches the descriptors on four 528-bit engine links, gathers the engines'
status from four 144-bit links into two 128x64 1R1W SRAMs and writes completion records in order over a 256-bit AXI4
write master. Software drives it over APB on its own clock, and March C- BIST covers all ten SRAMs. It is one flat
block in ASAP7 at 850 MHz.

![Routed block of release 1.2 by unit, with the cells that its ECO added in red](runs/layout_eco.png)

Release 1.2's routed block without its supply mesh (`make eco-picture`, from the ECO's final DEF, which runs 34 and 36
built with the same checksum): array SRAMs in the west half, gather SRAMs at the east edge, the keep-out, the pin groups
and the cells by unit. `make picture` draws release 1.1's block from run 26's final DEF, which run 27 built again
([runs/layout.png](runs/layout.png)), and its grid ([runs/layout_grid.png](runs/layout_grid.png)).

## Status

* Release 1.3: in preparation.
* Release 1.2, commit a1d0b92, signed off by run 36, is the block to integrate: release 1.1 with BIST data backgrounds,
  made by a functional ECO on its routed database, with nothing changed at the pins. From a clean checkout the ECO's
  configuration gave SIGNOFF PASS with the release bars in `make signoff`, release 1.1's gave SIGNOFF PASS in a run of
  its own after the kernel had killed its run in the target, every own check of both blocks passed, and `make handoff`
  read back the views ([Release 1.2, Run 36](runs/release_1_2.rst); [integration notes, Release 1.2](doc/integration.rst)).
* Release 1.1, commit d406893, signed off by run 27, rebuilds to the same final DEF ([Release 1.1](runs/release_1_1.rst)).
* Release 1.0, commit 8836b35, signed off by run 22, misses the 7-cycle fence release in one case and its timing models
  fail the every-port read-back ([Release 1.0, After the release](runs/release_1_0.rst)).

## Targets and results

Every run is listed in [Runs](runs/runs.rst). Figures are release 1.2's, from run 36 (a clean checkout of a1d0b92),
unless the run column says otherwise, with release 1.1's (run 27) in parentheses where they differ. Bench figures are
from the bench on the patched RTL in that run, whose gate-level runs pass the same cases on both netlists. Power and IR
drop rest on the SRAMs' Liberty power plus the specification's figures, and every path through an SRAM on a
typical-only timing view, so these are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk setup at SS, 5% OCV, 35 ps uncertainty | 850 MHz, slack >= 0 | +6.0 ps, TNS 0, from the ECO's background counter (+58.6 ps) | run 36, sign-off slack |
| Hold at FF, 10 ps uncertainty | slack >= 0 | +9.5 ps inside the block (func and shift), every input port's path more | run 36, sign-off slack |
| Shift mode at 100 MHz | slack >= 0 | setup +3,550 ps, hold +9.5 ps | run 36, sign-off slack |
| Timing models against the flat block | | within 2.14 ps at SS, 1.56 at TT and 0.78 at FF on every compared port; minimum period and insertion within 0.25 ps | run 36, `make handoff` |
| Clock skew | 80 ps | core_clk 41.2 ps at SS (40.0), pclk 20.6 ps | run 36, own check |
| Clock-pin slew | 60 ps at typical | 48.4 ps, at a flop that the ECO added (32.2) | run 36, sign-off clocks |
| Sustained dispatch and record rates | 500 per kcycle each | 500.0 and 500.0 | run 36, bench `+test=virus` |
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
| BIST on the final netlist | passes, finds a fault | passes in 17,994 cycles (goal 20,000), names exactly the SRAMs that hold a planted fault (all ten, five kinds), and finds an intra-word coupling pair in every SRAM on the RTL and both netlists, which release 1.1 misses | run 36, sign-off bench and gatesim, runs `bist` and `bist_fault` |
| Coverage | 90% lines and branches | 100% and 100% | run 36, sign-off coverage |
| Mutants | 85% of all, 70% in control, on every draw | patched copy, bench with its fifth round: default draw 30 of 30 and 19 of 20, and all twelve draws meet both bars (release 1.1's RTL, bench before that round: 11 of 12, seed 9 at 25 of 30) | runs 34 to 36 (release 1.1: runs 30, 31 and 33), sign-off mutants with `--seed` |

Release 1.1's timing of every mode and corner, its worst paths and its cells by class are in [Release 1.1, Timing
of run 27](runs/release_1_1.rst), and release 1.0's in [Sign-off from a clean checkout](runs/signoff_clean.rst).
The [integration notes](doc/integration.rst) give what chip integration needs to place the block.

## Known weaknesses

* Fetch arbitration breaks the alternation rule of the interface specification (Fetch) beside a queue that wins after 16 losses. The RTL is frozen, so the case stands in `signoff/pending` and fails `make sim-misses` ([Mutants on several draws, Bench changes, first round](runs/mutant_draws.rst)).
* `make signoff` does not fit the 47 GB machine by itself: in a clean-checkout run of it on 7c7dfc7 the kernel killed the ECO's sign-off five minutes in. It is being scheduled to fit ([Release 1.2, make signoff on 7c7dfc7](runs/release_1_2.rst)).
* Release 1.2's setup margin is +6.0 ps at SS, on paths of up to 166 um into the BIST's pass counter ([Release 1.2, Timing of release 1.2](runs/release_1_2.rst)). The timing models' core_clk minimum period is 1,175.1 ps against the 1,176 ps clock, where release 1.1's was 1,124.0 ps ([integration notes, Release 1.2](doc/integration.rst)).
* One mutant of the work queues survives every draw that holds it, and its equivalence check stays undecided. Every other survivor has a written reason and none a proof. The full draws were not run again after the bench's sixth round, which shows its read-ahead fault on queues 3 to 7 only ([Mutants on several draws, Survivors, Sixth round and The work queues' surviving mutant](runs/mutant_draws.rst)).
* The interface specification says in Dispatch that descriptors take the links in rotation and in Engine links that the choice is free. One survivor turns on that difference ([Mutants on several draws, Run 33](runs/mutant_draws.rst)).
* Intra-word coupling is planted only as pairs of bit 0 with another bit. In the gather SRAMs the runs plant stuck cells and coupling, and the other fault kinds only the bad inputs do ([BIST data backgrounds, Checks](runs/eco_bist.rst)).
* The bench has twelve runs, the sign-off command's most, so the abort cases run as the last phase of the `errors` run ([design review, ECO 1](doc/design_review.rst), E3).
* The bound of NSLOTS + 4 descriptors waiting for their records is checked in the `collision` run only ([Four fences with every slot busy, Fix](runs/fence_full.rst)).
* The input ports' hold margin is the layout flow's own -8 ps input minimum delay, with no figure per port group ([Release 1.1, Changes from release 1.0](runs/release_1_1.rst)).
* SRAM timing comes from a typical-only view with a 10% derate, and power and IR drop are estimates. There is one RC corner ([integration notes, What rests on estimates](doc/integration.rst)).
* The timing models' pulse-width arcs and the 285 ports with no arc and no path are not compared ([integration notes, Read-back](doc/integration.rst)).
* The pipeline model covers two queues only ([Protocol models, Results](doc/models.rst)).

## Building and testing

The test command, which `.ci/run` calls on every landing, is

    make ci

It runs the sign-off command on the function group (lock, design, bench, coverage, mutants), the same group but mutants
on release 1.2's patched copy (`signoff/gardon_bde_bist.toml`), the flow through global placement with its checks, the
equivalence check of the placed netlist against the RTL (`make equivalence`), the early sign-off of the placed layout,
the floorplan checks and `make needs-bad`, and ends with a line that counts the steps passed and failed. The patched
copy's mutants take about ten minutes more than CI's 20, so they run only in `make signoff`. No run record gives its
time or memory.

Outside CI (no time or memory is recorded where the column is blank):

| Command | What it does | Time and memory |
|---|---|---|
| `make signoff` | builds release 1.1 from RTL to GDS and release 1.2's ECO on it, runs the sign-off command in full on both configurations side by side (`build/signoff_full`, `build/signoff_bist`), then the own checks of each routed block (floorplan and scan targets, skew, threshold mix, scan shift, four-state reset), the cell and worst-path reports and the IR maps (release 1.2's in `runs/ir_1_2`); `SIGNOFF_BIST_FLAGS=--release` gives release 1.2's run the release bars. `make own-checks` and `make own-checks-bist` run the own checks of one block | 123 minutes at 7 threads for each sign-off run, the two main processes at about 8 and 9 GB (run 36); does not fit 47 GB by itself (Known weaknesses) |
| `make handoff` | writes release 1.2's hand-off views into `build/handoff` and reads each one back (integration notes); `make handoff HANDOFF_RESULTS=build/flow/results/asap7/gardon_bde/base HANDOFF=build/handoff_1_1` does the same for release 1.1 | 33 minutes from a clean checkout, both layouts included (run 36); it prints each step's time and peak memory |
| `make sim`, `make sim-misses` | runs the bench in the four-state simulator; `make sim-bench-bad` shows its runs failing on the bad inputs in `tests/cases`. `make sim-misses` runs the bench lines of `tests/cases/bench_misses.txt`, clauses that the RTL does not meet yet, and fails while any of them does | |
| `make model` | runs the protocol models (Debian's rumur) | fails a model run past five minutes; `make model-bad` takes about seven ([Protocol models, Results](doc/models.rst)) |
| `make eco-source`, `make eco-synth`, `make eco-trial`, `make eco-bist` | release 1.2's ECO: applies `eco/bist_backgrounds.patch` to a copy in `build/eco/src`, synthesizes it, takes the trial figures and runs the ECO on release 1.1's final database ([BIST data backgrounds](runs/eco_bist.rst)); `signoff/gardon_bde_bist.toml` signs it off | both layouts in about 9 minutes at 8 threads from an empty build folder (run 35) |
| `make eco-groups` | shows that each SRAM group's words reach only its own SRAMs and compare registers. `make eco-groups-bad` shows the group check rejecting a gather SRAM wired to the bank's value, and `make eco-sim-bist-bad` shows the SRAM models' pass-boundary assertion firing on a copy whose write stage takes the compare stage's background | |
| `make prove-wq-mutant` | checks the surviving work-queue mutant for equivalence from reset; `make prove-wq-mutant-bad` shows the check failing on a mutant that dispatch can see | its one run in the target was stopped undecided after 28 minutes ([Mutants on several draws, The work queues' surviving mutant](runs/mutant_draws.rst)); the target's limit is an hour |
| `make picture`, `make eco-picture` | draws the layout pictures from the final DEF; `make eco-picture` draws `runs/layout_eco.png` with the ECO's cells marked | |
| `make report-paths`, `make report-path-compare` | excerpts the worst paths of sign-off's reports with their place on the die; sets one setup path of two builds side by side cell by cell ([Worst setup path](runs/setup_compare.rst)); `make report-paths-bad` and `make report-path-compare-bad` show each rejecting faulty inputs (a missing or cut-off report, an endpoint not in the layout, slacks that disagree with the layout's timing, traces of two endpoints) | |

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS is signed off. It also
needs the team's synthesis, layout, simulation and equivalence tools and the open tools beside them, and Debian's
make, perl, python3, python3-matplotlib, tcl and time, which `.ci/run` installs. `make signoff` and `make handoff`
check every program, Python module and flow file that they use when the Makefile is read, and stop at once with the
list of what is missing (`make needs-bad` shows them stopping on a machine without the plotting Python's path and on
one without the EDA tools). [tools/README.rst](tools/README.rst) gives the tools' versions and which one runs each step.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `models/` | simulation models of the two SRAM macros |
| `tb/` | self-checking testbench and its reference model |
| `tests/cases/` | the bench's bad inputs and open clauses, and faulty cases for the project's own checks |
| `model/`, `formal/` | protocol models; the work-queue mutant's miter and its proof script |
| `eco/` | release 1.2's patch of the RTL and bench, and the ECO's scripts |
| `constraints/` | SDC of the functional and shift modes |
| `flow/` | floorplan, pin, macro, power-grid, scan and stage scripts, and the flow's settings |
| `scripts/` | the project's own checks |
| `tools/` | everything specific to the team's tools |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `doc/` | design and interface specifications, design review, protocol models, integration notes |
| `runs/` | run table, run records, layout pictures, IR maps and report excerpts |
| `.ci/` | the landing script |
