# Gardon-BDE

Gardon-BDE is the batch descriptor and completion engine of a server processor's data-movement accelerator. It
takes batches of 64-byte descriptors from eight work queues, reads each batch's descriptor array over a 256-bit AXI4
read master into eight 256x64 SRAMs, dispatches the descriptors on four 528-bit engine links, gathers the engines'
status from four 144-bit links into two 128x64 1R1W SRAMs and writes completion records in order over a 256-bit AXI4
write master. Software drives it over APB on its own clock, and March C- BIST covers all ten SRAMs. It is one flat
block in ASAP7 at 850 MHz.

![Routed block of release 1.4 by unit, with the cells of two of its ECOs marked](runs/layout_dispatch.png)

Release 1.4's routed block by unit (`make eco-dispatch-picture`): ECO 2's cells red, ECO 3's blue. Releases 1.3, 1.2
and 1.1: [layout_fetch.png](runs/layout_fetch.png), [layout_eco.png](runs/layout_eco.png),
[layout.png](runs/layout.png), [layout_grid.png](runs/layout_grid.png).

## Status

* **Release 1.4, commit 4b423b9, runs 53 and 54**: release 1.3 in which a descriptor that waits at the
  dispatch head no longer passes it after its queue's abort, and fences released beside a fence that keeps the
  fenced pick meet the 7-cycle release, made by a third functional ECO on release 1.3's routed database, with
  nothing changed at the pins. Run 53 built the layout, and run 54, the sign-off command in full with `--record` in
  a working tree, gave SIGNOFF PASS (29 passed), with every own check passing; a clean clone of 4b423b9 rebuilt the layout with the same checksum ([Release 1.4](runs/release_1_4.rst);
  [integration notes, Release 1.4](doc/integration.rst)). `make signoff` from a clean checkout and the release bars
  (`--release`) have not been run for release 1.4. Releases 1.1 to 1.3 keep both dispatch faults.
* Release 1.3, commit 79dea9e, run 48: release 1.2 with fetch arbitration that meets the interface specification
  (Fetch), signed off with the release bars by `make signoff` from a clean checkout ([Release 1.3](runs/release_1_3.rst)).
  Releases 1.1 and 1.2 keep the fetch fault: two queues of one priority do not always alternate beside a queue that
  wins after 16 losses, or a higher priority.
* Release 1.2, commit a1d0b92, run 36: release 1.1 with BIST data backgrounds ([Release 1.2](runs/release_1_2.rst)).
* Release 1.1, commit d406893, run 27; release 1.0, commit 8836b35, run 22, misses the 7-cycle fence release in one
  case and its timing models fail the read-back ([Release 1.1](runs/release_1_1.rst), [Release 1.0](runs/release_1_0.rst)).

## Targets and results

Every run is listed in [Runs](runs/runs.rst). Figures are release 1.4's layout (run 53), from its own checks and
`make handoff`, and from run 54's full sign-off with `--record`. Release 1.3's figures (runs 43, 44 and 48) stand in
parentheses where they differ. Power, IR drop and every path through an SRAM rest on estimates (integration notes).

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk setup at SS, 5% OCV, 35 ps uncertainty | 850 MHz, slack >= 0; the ECOs' goal 25 ps | +25.5 ps, TNS 0, on the slot ring's head context from dispatch's link valid, through the commit (+30.7 ps, on the BIST sequencer) | run 54, sign-off slack |
| Hold at FF, 10 ps uncertainty | slack >= 0 | +9.3 ps inside the block (func and shift) | run 54, sign-off slack |
| Shift mode at 100 MHz | slack >= 0 | setup +3,545 ps, hold +9.3 ps | run 54, sign-off slack |
| Timing models against the flat block | | within 2.15 ps at SS, 1.54 at TT and 1.09 at FF on every compared port; core_clk minimum period 1,162.82 ps at SS (1,155.05) | run 53's layout, `make handoff` |
| Clock skew | 80 ps | core_clk 39.3 ps at SS (37.9), pclk 20.6 ps | run 53, own check |
| Abort at the dispatch head | interface specification, Abort | a descriptor waiting for a link or a slot is dropped, completed 4 of 20 and 128 of 144; release 1.3's dispatch fails both | bench `+test=errors`, `make dispatch-bench-bad` |
| Fetch arbitration | interface specification, Fetch | every burst of the small run judged against the rule; winners, the 16-loss rule and the loss bound proven on `bde_fetch` | `make fetch-bench-bad`, `make prove-fetch` |
| Sustained dispatch and record rates | 500 per kcycle each | 500.0 and 500.0 | run 54, bench `+test=virus` |
| Rate with engines at 256 cycles | NSLOTS / 263 (486.7) or better | 490.4 | run 54, bench `+test=collision` |
| Slot and fence release | 7 cycles | slot 5; fences 4 to 7, with every slot busy too, and 5, 6, 6 and 7 beside a fence that keeps the fenced pick (6 to 9, release 1.3's dispatch failing) | run 54, bench |
| SLVT share | at most 25% of cells | 5.0% (4.3%) | run 53, own check |
| Utilization, core less keep-out | 52%, outline fixed at RTL freeze | 53.4% (53.2%); release 1.1, whose outline was sized, 52.3% | run 53, own check |
| Outline | 3:2, wider than tall, fixed at RTL freeze | 234.09 x 156.06 um, unchanged by the three ECOs | run 54, sign-off frozen |
| Scan chains | at most 600 flops, one domain | 26 core chains of 576-580, 6 pclk chains of 585-586; every chain shifts | run 53, own check and scan shift |
| Cells | about 50,000 planned | 59,554 at synthesis of the copy (58,499), 76,357 placed (75,828) | run 53, synthesis and own cell report |
| ECO size | at most twice the trial's 596 added, 519 removed, 2,006 rerouted; none moved | 1,048 cells added, 519 removed, none moved or resized, 2,969 nets rerouted | run 54, sign-off frozen and goals |
| Static IR drop at virus load | 2.4% per rail | 9.17 mV on VSS, 8.34 mV on VDD (1.46% and 1.32% of 0.63 V; sign-off reports 1.31% of its 0.70 V), as release 1.3's | run 54, sign-off ir |
| Power at virus load | | 81.0 mW (80.9) | run 54, sign-off power |
| Routing, DRC, LVS | no marker | none; wire length 938,381 um (923,487) | run 54, sign-off |
| BIST on the final netlist | passes, finds a fault | passes in 17,994 cycles (goal 20,000) and names exactly the SRAMs that hold a planted fault | run 54, sign-off bench and gatesim |
| Coverage | 90% lines and branches | 100% and 100% | run 54, sign-off coverage |
| Mutants | 85% of all, 70% in control, on every draw | release 1.4's copy, default draw: 30 of 30 and 19 of 20; release 1.3's copy: all twelve draws meet both bars ([Mutants on several draws](runs/mutant_draws.rst)); other draws were not run on release 1.4 | run 54 and run 45, sign-off mutants |

Releases 1.1 to 1.3's timing, worst paths and cells are in their records ([Release 1.1](runs/release_1_1.rst),
[Release 1.2](runs/release_1_2.rst), [Release 1.3](runs/release_1_3.rst)). The [integration notes](doc/integration.rst) give what chip integration needs.

## Known weaknesses

* Release 1.4 is signed off by one run in a working tree (run 54); `make signoff` from a clean checkout, which now
  signs off four releases an hour apart and so takes about five hours, and the release bars have not been run for it.
* Release 1.4's setup slack is +25.5 ps against the ECOs' goal of 25 ps, on a path through the new commit logic;
  the round-robin pick's held commit skips the banks' busy cycles by reasoning, with no bench case while R streams
  ([Release 1.4](runs/release_1_4.rst)).
* The own floorplan check holds only release 1.1, whose outline was sized at RTL freeze, to 51 to 53% utilization;
  for the ECO releases it prints the figure without that band. Release 1.4 stands at 53.4% ([Release 1.3, Utilization](runs/release_1_3.rst)).
* `make signoff` took 241 minutes for three releases in run 48, over the three hours planned: runs start an hour
  apart, since by the measured profiles shorter gaps pass 40 GB ([Release 1.3, make signoff](runs/release_1_3.rst)).
* Two queues of one priority alternate unless a third queue of their priority wins after 16 losses between them
  (interface specification, Fetch); `make prove-fetch-pair` keeps the unqualified property as a failing check.
* One work-queue mutant survives every draw that holds it, and its equivalence check stays undecided; every older
  survivor has a written reason and none a proof ([Mutants on several draws](runs/mutant_draws.rst)).
* Intra-word coupling is planted only as pairs of bit 0 with another bit ([BIST data backgrounds](runs/eco_bist.rst)).
* The bench has twelve runs, the sign-off command's most, so aborts run as the `errors` run's last phase (design
  review, E3); its runs take about 36 to 44 s of CPU, around the sign-off command's 40 s mark.
* NSLOTS + 4 descriptors waiting for records is checked in the `collision` run only ([Four fences](runs/fence_full.rst)).
* Input hold margin is the flow's -8 ps input minimum delay, with no figure per port group ([Release 1.1](runs/release_1_1.rst)).
* SRAM timing comes from a typical-only view with a 10% derate; power and IR drop are estimates; one RC corner.
  The timing models' pulse-width arcs and 285 ports with no arc are not compared ([integration notes](doc/integration.rst)).
* The pipeline model covers two queues only ([Protocol models, Results](doc/models.rst)).

## Building and testing

The test command, which `.ci/run` calls on every landing, is `make ci`. It runs the sign-off command's lock,
design, bench and coverage checks on the four configurations (`signoff/gardon_bde.toml` for release 1.1,
`gardon_bde_bist.toml`, `gardon_bde_fetch.toml` and `gardon_bde_dispatch.toml` for the patched copies of releases
1.2 to 1.4), mutants on release 1.4's copy only (the others' take about ten minutes each more than CI allows and run
in `make signoff`), the flow through global placement with its checks, `make equivalence` of the placed netlist
against the RTL, the early sign-off, the floorplan checks and `make needs-bad`, and counts the steps passed and
failed: 10 passed, 0 failed in 15 minutes on a clean clone of 4b423b9, beside a sign-off run.

| Command | What it does | Time and memory |
|---|---|---|
| `make signoff` | builds release 1.1 from RTL to GDS and the three ECOs on it, runs the sign-off command in full on the four configurations (`build/signoff_full`, `_dispatch`, `_fetch`, `_bist`) in waves `SIGNOFF_STAGGER` minutes apart, the own checks of each routed block (floorplan and scan targets, skew, threshold mix, scan shift, four-state reset; `make own-checks`, `-bist`, `-fetch`, `-dispatch` for one), the cell and path reports and IR maps, and ends with each run's peak memory and wall time (`build/signoff_logs`). `SIGNOFF_DISPATCH_FLAGS=--release` sets release 1.4's release bars | not run with four releases; three took 241 min (run 48); one release 1.4 run 83.6 min, 19.6 GB (run 54) |
| `make handoff` | writes release 1.4's hand-off views into `build/handoff` and reads each back; `HANDOFF_RESULTS=build/flow/results/asap7/gardon_bde/fetch HANDOFF=build/handoff_1_3` (or `.../bist`, `.../base`) for the earlier releases | 10.4 min with the layouts built, beside a sign-off run (run 53's layout) |
| `make dispatch-trial`, `eco-dispatch` | release 1.4's ECO: `eco/dispatch_repair.patch` after the two earlier patches on a copy in `build/dispatch/src`, the trial figures, and the ECO in saved steps on release 1.3's database; `dispatch-verify-bad`, `dispatch-bench-bad`, `dispatch-sim-misses` and `dispatch-except` check the netlist step, the bench and the misses, and write the frozen exceptions | the ECO about 25 min at 8 threads once release 1.3 is built (run 53) |
| `make sim`, `sim-misses`, `sim-bench-bad` | the bench in the four-state simulator; the open clauses of `tests/cases/bench_misses.txt`, failing while release 1.1's RTL misses one; the runs failing on the bad inputs in `tests/cases` | |
| `make fetch-trial`, `eco-fetch` | release 1.3's ECO: `eco/fetch_arbitration.patch` after release 1.2's patch on a copy in `build/fetch/src`, the trial figures, and the ECO in saved steps on release 1.2's database; `fetch-verify-bad`, `fetch-bench-bad`, `fetch-sim-misses` and `fetch-except` check the netlist step, the bench and the misses, and write the frozen exceptions | all three layouts in 18.5 min at 8 threads from an empty build folder (run 46) |
| `make prove-fetch` | proves release 1.3's arbitration against the rule (SBY); `prove-fetch-bad` gives release 1.2's counterexample, `prove-fetch-pair` is the listed miss | 95 s, 53 s |
| `make eco-source`, `eco-synth`, `eco-trial`, `eco-bist`, `eco-groups` | release 1.2's ECO on release 1.1's database, and its group check (`eco-groups-bad`, `eco-sim-bist-bad`) ([BIST data backgrounds](runs/eco_bist.rst)) | |
| `make model`, `prove-wq-mutant` | the protocol models (Debian's rumur; `model-bad`), and the surviving work-queue mutant's equivalence from reset (`prove-wq-mutant-bad`) | a model run fails past 5 min, `model-bad` about 7 ([Protocol models](doc/models.rst)); the mutant's one run stopped undecided after 28 min, the limit is an hour |
| `make picture`, `eco-picture`, `eco-fetch-picture`, `eco-dispatch-picture`, `report-paths`, `report-path-compare` | layout pictures of releases 1.1 to 1.4; the worst paths with their place on the die; one setup path of two builds cell by cell ([Worst setup path](runs/setup_compare.rst)); the `-bad` targets reject faulty inputs | |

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
| `eco/` | the patches of releases 1.2 to 1.4 to the RTL and bench, and the ECOs' scripts |
| `constraints/` | SDC of the functional and shift modes |
| `flow/` | floorplan, pin, macro, power-grid, scan and stage scripts, and the flow's settings |
| `scripts/` | the project's own checks |
| `tools/` | everything specific to the team's tools |
| `signoff/` | sign-off configurations of the four releases, the specification's limits and the open items |
| `doc/` | design and interface specifications, design review, protocol models, integration notes |
| `runs/` | run table, run records, layout pictures, IR maps and report excerpts |
| `.ci/` | the landing script |
