# Gardon-BDE

Gardon-BDE is the batch descriptor and completion engine of a server processor's data-movement accelerator. It
takes batches of 64-byte descriptors from eight work queues, reads each batch's descriptor array over a 256-bit AXI4
read master into eight 256x64 SRAMs, dispatches the descriptors on four 528-bit engine links, gathers the engines'
status from four 144-bit links into two 128x64 1R1W SRAMs and writes completion records in order over a 256-bit AXI4
write master. Software drives it over APB on its own clock, and March C- BIST covers all ten SRAMs. It is one flat
block in ASAP7 at 850 MHz.

![Routed block of release 1.3 by unit, with the cells of its two ECOs marked](runs/layout_fetch.png)

Release 1.3's routed block without its supply mesh (`make eco-fetch-picture`, from its final DEF): array SRAMs in the
west half, gather SRAMs at the east edge, the keep-out, the pin groups and the cells by unit, with the cells that ECO 1
added in red and ECO 2's in blue. `make eco-picture` and `make picture` draw release 1.2's and release 1.1's blocks
([runs/layout_eco.png](runs/layout_eco.png), [runs/layout.png](runs/layout.png), [runs/layout_grid.png](runs/layout_grid.png)).

## Status

* Release 1.3, not yet released, is release 1.2 with fetch arbitration that meets the interface specification (Fetch)
  and the BIST pass counter placed again, made by a second functional ECO on release 1.2's routed database, with
  nothing changed at the pins ([Release 1.3](runs/release_1_3.rst); [integration notes, Release
  1.3](doc/integration.rst)). Its layout (run 43), which a clean checkout rebuilds with the same checksum (run 46),
  passed sign-off in full in a working tree (run 44) and with the release bars (run 47, SIGNOFF PASS, 30 passed); its
  release run, `make signoff` from a clean checkout with releases 1.1 and 1.2 beside it, has not been made. Releases
  1.1 and 1.2 keep the fetch fault: beside a queue that wins after 16 losses, or a higher priority, two queues of one
  priority do not always alternate, and `make sim-misses` fails on release 1.1's RTL.
* Release 1.2, commit a1d0b92, run 36: release 1.1 with BIST data backgrounds. Its sign-off passed inside `make
  signoff` and release 1.1's in a run of its own ([Release 1.2](runs/release_1_2.rst)).
* Release 1.1, commit d406893, signed off by run 27, rebuilds to the same final DEF ([Release 1.1](runs/release_1_1.rst)).
* Release 1.0, commit 8836b35, signed off by run 22, misses the 7-cycle fence release in one case and its timing models
  fail the every-port read-back ([Release 1.0, After the release](runs/release_1_0.rst)).

## Targets and results

Every run is listed in [Runs](runs/runs.rst). Figures are release 1.3's layout, from runs 43 (sign-off's frozen, equiv
and slack checks, the own checks and `make handoff`) and 44 (its full sign-off with `--record` in a working tree:
SIGNOFF PASS, 29 checks passed), with release 1.2's (run 36) in parentheses where they differ. Run 45 ran the function
checks again on the final bench. Power and IR drop rest on the SRAMs' Liberty power plus the specification's figures,
and every path through an SRAM on a typical-only timing view, so these are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk setup at SS, 5% OCV, 35 ps uncertainty | 850 MHz, slack >= 0; release 1.3's goal 25 ps | +30.7 ps, TNS 0, on the BIST sequencer's path from busy; arbitration +60.5 ps, pass counter +228.9 ps (+6.0 ps, at the pass counter) | run 43, sign-off slack |
| Hold at FF, 10 ps uncertainty | slack >= 0 | +9.3 ps inside the block (func and shift) (+9.5 ps) | run 43, sign-off slack |
| Shift mode at 100 MHz | slack >= 0 | setup +3,548 ps, hold +9.3 ps | run 43, sign-off slack |
| Timing models against the flat block | | within 2.14 ps at SS, 1.56 at TT and 0.78 at FF on every compared port; core_clk minimum period 1,155.05 ps at SS (1,175.11) | run 43, `make handoff` |
| Clock skew | 80 ps | core_clk 37.9 ps at SS (41.2), pclk 20.6 ps | run 43, own check |
| Fetch arbitration | interface specification, Fetch | every burst of the small run judged against the rule, release 1.2's fetch failing it; winners, the 16-loss rule and the loss bound proven on `bde_fetch` | `make fetch-bench-bad`, `make prove-fetch` |
| Sustained dispatch and record rates | 500 per kcycle each | 500.0 and 500.0 | run 44, bench `+test=virus` |
| Rate with engines at 256 cycles | NSLOTS / 263 (486.7) or better | 490.4 | run 44, bench `+test=collision` |
| Slot and fence release | 7 cycles | slot 5; fences 4 to 7, with every slot busy too | run 44, bench |
| SLVT share | at most 25% of cells | 4.3% (3.2%) | run 43, own check |
| Utilization, core less keep-out | 52% | **53.2%** (52.9%), over the own check's band of 51 to 53% | run 43, own check |
| Outline | 3:2, wider than tall, fixed at RTL freeze | 234.09 x 156.06 um, unchanged by both ECOs | run 43, sign-off frozen |
| Scan chains | at most 600 flops, one domain | 26 core chains of 576-579, 6 pclk chains of 585-586; every chain shifts | run 43, own check and scan shift |
| Cells | about 50,000 planned | 58,499 at synthesis (58,068), 75,828 placed (74,700) | run 43, synthesis and own cell report |
| ECO size | at most twice the trial's 983 added, 340 removed, 1,781 rerouted; none moved | 1,468 cells added, 340 removed, none moved or resized, 2,485 nets rerouted | run 44, sign-off frozen and goals |
| Static IR drop at virus load | 2.4% per rail | 9.17 mV on VSS, 8.34 mV on VDD (1.46% and 1.32% of 0.63 V; sign-off reports 1.31% of its 0.70 V), as release 1.2's | run 44, sign-off ir |
| Power at virus load | | 80.9 mW (80.9) | run 44, sign-off power |
| Routing, DRC, LVS | no marker | none; wire length 923,487 um (897,395) | run 44, sign-off |
| BIST on the final netlist | passes, finds a fault | passes in 17,994 cycles (goal 20,000) and names exactly the SRAMs that hold a planted fault | run 44, sign-off bench and gatesim |
| Coverage | 90% lines and branches | 100% and 100% | run 44, sign-off coverage |
| Mutants | 85% of all, 70% in control, on every draw | release 1.3's copy: all twelve draws meet both bars, the lowest 26 of 30 and 16 of 20; on the final bench the seven draws that held fetch survivors keep none ([Mutants on several draws](runs/mutant_draws.rst)) | sign-off mutants with `--seed`, run 45 |

Releases 1.1 and 1.2's timing, worst paths and cells are in their records ([Release 1.1](runs/release_1_1.rst),
[Release 1.2](runs/release_1_2.rst)). The [integration notes](doc/integration.rst) give what chip integration needs.

## Known weaknesses

* Release 1.3's utilization is 53.2% of the core less the keep-out, over the own check's band of 51 to 53% around the specification's 52%, so `check-routed` and with it `make signoff` fail on that block. The outline is fixed since RTL freeze, and the ECO adds 102 um2 of cells: 90 um2 of arbitration logic from synthesis, the rest repair buffers ([Release 1.3, Runs 42 and 43](runs/release_1_3.rst)).
* Two queues of one priority alternate except where a third queue of their priority wins after 16 losses between them: it moves their level's pointer too (interface specification, Fetch). `make prove-fetch-pair` keeps the unqualified property as a failing check ([Release 1.3, The change](runs/release_1_3.rst)).
* `make signoff` starts its three sign-off runs an hour apart to stay under 40 GB, which makes it about 4 hours 15 minutes long from a clean checkout, against the three hours planned; it has not been run in full in that form ([Release 1.3, make signoff](runs/release_1_3.rst)).
* The block's thinnest setup path, +30.7 ps at SS, is release 1.2's BIST sequencer path from busy, whose cells the ECO may not touch ([Release 1.3, Timing of run 43](runs/release_1_3.rst)).
* One mutant of the work queues survives every draw that holds it, and its equivalence check stays undecided. Every older survivor has a written reason and none a proof ([Mutants on several draws](runs/mutant_draws.rst)).
* The interface specification says in Dispatch that descriptors take the links in rotation and in Engine links that the choice is free. One survivor turns on that difference ([Mutants on several draws, Run 33](runs/mutant_draws.rst)).
* Intra-word coupling is planted only as pairs of bit 0 with another bit ([BIST data backgrounds, Checks](runs/eco_bist.rst)).
* The bench has twelve runs, the sign-off command's most, so the abort cases run as the last phase of the `errors` run ([design review, ECO 1](doc/design_review.rst), E3). Its runs take about 40 s of CPU in all, the sign-off command's mark for slow mutant and gate-level checks.
* The bound of NSLOTS + 4 descriptors waiting for their records is checked in the `collision` run only ([Four fences with every slot busy, Fix](runs/fence_full.rst)).
* The input ports' hold margin is the layout flow's own -8 ps input minimum delay, with no figure per port group ([Release 1.1, Changes from release 1.0](runs/release_1_1.rst)).
* SRAM timing comes from a typical-only view with a 10% derate, and power and IR drop are estimates. There is one RC corner ([integration notes, What rests on estimates](doc/integration.rst)).
* The timing models' pulse-width arcs and the 285 ports with no arc and no path are not compared ([integration notes, Read-back](doc/integration.rst)).
* The pipeline model covers two queues only ([Protocol models, Results](doc/models.rst)).

## Building and testing

The test command, which `.ci/run` calls on every landing, is

    make ci

It runs the sign-off command's lock, design, bench and coverage checks on release 1.1 (`signoff/gardon_bde.toml`) and
release 1.2's patched copy (`signoff/gardon_bde_bist.toml`), the same with mutants on release 1.3's twice-patched copy
(`signoff/gardon_bde_fetch.toml`), the flow through global placement with its checks, the equivalence check of the
placed netlist against the RTL (`make equivalence`), the early sign-off of the placed layout, the floorplan checks and
`make needs-bad`, and ends with a line that counts the steps passed and failed. The mutants of releases 1.1 and 1.2
take about ten minutes each more than CI allows, so they run only in `make signoff`. A clean clone of f2a6187 ran it
in 18 minutes beside a sign-off run (9 passed, 0 failed).

Outside CI (no time or memory is recorded where the column is blank):

| Command | What it does | Time and memory |
|---|---|---|
| `make signoff` | builds release 1.1 from RTL to GDS, release 1.2's ECO on it and release 1.3's on that, runs the sign-off command in full on the three configurations (`build/signoff_full`, `build/signoff_bist`, `build/signoff_fetch`) in waves that start `SIGNOFF_STAGGER` minutes apart, then the own checks of each routed block (floorplan and scan targets, skew, threshold mix, scan shift, four-state reset), the cell and worst-path reports and the IR maps (`runs/ir_1_2`, `runs/ir_1_3`), and ends with each run's peak memory and wall time (`build/signoff_logs`). `SIGNOFF_FETCH_FLAGS=--release` gives release 1.3's run the release bars. `make own-checks`, `own-checks-bist` and `own-checks-fetch` run the own checks of one block | about 4 hours 15 minutes from a clean checkout, under 40 GB, by run 41's memory profile (not yet run in full) |
| `make handoff` | writes release 1.3's hand-off views into `build/handoff` and reads each one back (integration notes); `HANDOFF_RESULTS=build/flow/results/asap7/gardon_bde/bist HANDOFF=build/handoff_1_2` does the same for release 1.2, and `.../base` for release 1.1 | 16 minutes with the layouts built, 1.6 GB (run 43) |
| `make sim`, `make sim-misses` | runs the bench in the four-state simulator; `make sim-bench-bad` shows its runs failing on the bad inputs in `tests/cases`. `make sim-misses` runs the bench lines of `tests/cases/bench_misses.txt`, clauses that release 1.1's RTL does not meet, and fails while any of them does | |
| `make fetch-source`, `fetch-trial`, `eco-fetch` | release 1.3's ECO: applies `eco/fetch_arbitration.patch` after release 1.2's patch to a copy in `build/fetch/src`, takes the trial figures and runs the ECO on release 1.2's final database in saved steps, with a check of the edited netlist against the copy (`make fetch-verify-bad` shows it failing) and a last repair on extracted wires ([Release 1.3](runs/release_1_3.rst)). `make fetch-bench-bad` shows release 1.2's fetch failing the copy's bench, `make fetch-sim-misses` runs the copy's known misses (none), `make fetch-except` writes the frozen exceptions of its configuration | the ECO in about 45 minutes at 8 threads with release 1.2 built |
| `make prove-fetch` | proves the arbitration of release 1.3's fetch against the rule (SBY); `make prove-fetch-bad` gives release 1.2's counterexample, and `make prove-fetch-pair` is the listed miss (Known weaknesses) | 95 s, 53 s |
| `make eco-source`, `make eco-synth`, `make eco-trial`, `make eco-bist` | release 1.2's ECO on release 1.1's final database ([BIST data backgrounds](runs/eco_bist.rst)) | both layouts in about 9 minutes at 8 threads from an empty build folder (run 35) |
| `make eco-groups` | shows that each SRAM group's words reach only its own SRAMs and compare registers; `make eco-groups-bad` and `make eco-sim-bist-bad` show those checks failing on faulty copies | |
| `make model` | runs the protocol models (Debian's rumur) | fails a model run past five minutes; `make model-bad` takes about seven ([Protocol models, Results](doc/models.rst)) |
| `make prove-wq-mutant` | checks the surviving work-queue mutant for equivalence from reset; `make prove-wq-mutant-bad` shows the check failing on a mutant that dispatch can see | its one run was stopped undecided after 28 minutes; the target's limit is an hour |
| `make picture`, `eco-picture`, `eco-fetch-picture` | draws the layout pictures of releases 1.1, 1.2 and 1.3 from their final DEFs | |
| `make report-paths`, `make report-path-compare` | excerpts the worst paths of sign-off's reports with their place on the die; sets one setup path of two builds side by side cell by cell ([Worst setup path](runs/setup_compare.rst)); the `-bad` targets show each rejecting faulty inputs | |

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
| `model/`, `formal/` | protocol models; the work-queue mutant's miter and the fetch arbiter's property check |
| `eco/` | the patches of releases 1.2 and 1.3 to the RTL and bench, and the ECOs' scripts |
| `constraints/` | SDC of the functional and shift modes |
| `flow/` | floorplan, pin, macro, power-grid, scan and stage scripts, and the flow's settings |
| `scripts/` | the project's own checks |
| `tools/` | everything specific to the team's tools |
| `signoff/` | sign-off configurations of the three releases, the specification's limits and the open items |
| `doc/` | design and interface specifications, design review, protocol models, integration notes |
| `runs/` | run table, run records, layout pictures, IR maps and report excerpts |
| `.ci/` | the landing script |
