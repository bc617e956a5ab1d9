# Gardon-BDE

Gardon-BDE is the batch descriptor and completion engine of a server processor's data-movement accelerator. It
takes batches of 64-byte descriptors from eight work queues, reads each batch's descriptor array over a 256-bit AXI4
read master into eight 256x64 SRAMs, dispatches the descriptors on four 528-bit engine links, gathers the engines'
status from four 144-bit links into two 128x64 1R1W SRAMs and writes completion records in order over a 256-bit AXI4
write master. Software drives it over APB on its own clock, and March C- BIST covers all ten SRAMs. It is one flat
block in ASAP7 at 850 MHz.

![Routed block of release 1.6 by unit](runs/layout.png)

Release 1.6's routed block by unit (`make picture`), and its supply grid:
[layout_grid.png](runs/layout_grid.png). Releases 1.4, 1.3 and 1.2 were ECOs, each on the layout before it:
[layout_dispatch.png](runs/layout_dispatch.png), [layout_fetch.png](runs/layout_fetch.png),
[layout_eco.png](runs/layout_eco.png).

## Status

* **Release 1.6, commit 5c133b9, runs 62 and 63, not signed off in one run**: release 1.5 in which fences released
  beside a fence that keeps the fenced pick meet the 7-cycle release also with four statuses in one cycle, and while
  R streams and another queue's row passes its head. A cleared fence with its row in a link now launches straight
  from its head. Like release 1.5 it is a new layout of the RTL with all the patches, now five, on release 1.1's
  outline, pins, grid and flow. `make signoff` from a clean checkout with `--record` (run 62) passed 24 checks and
  every own check, but its timing audit ran past the 120-minute time-out on this machine, which audits release 1.5's
  block slowly too, so clocks, sdc, constrained and exceptions failed. Those four, run alone on the same layout with
  patience 6 (run 63), passed. Every check has passed on release 1.6's layout, but a `make signoff` with patience 6
  has not been run to its end ([Release 1.6](runs/release_1_6.rst); [integration notes, Release
  1.6](doc/integration.rst)). Release 1.5 takes 8 cycles for one fence in some such orders, release 1.4 dispatches a
  fence twice in one case, and releases 1.1 to 1.3 miss the release by more.
* Release 1.5, commit 29da9de, runs 59 and 60, signed off in full: release 1.4 with no fence dispatched twice and a
  second repair of the release beside a kept fenced pick, the first new layout ([Release 1.5](runs/release_1_5.rst)).
  It stays the last release signed off in full; it builds at commit c061c3b.
* Release 1.4, commit 4b423b9, runs 53 and 54: release 1.3 with the abort at the dispatch head and the first fence
  release repair, a third functional ECO ([Release 1.4](runs/release_1_4.rst)).
* Release 1.3, commit 79dea9e, run 48: release 1.2 with fetch arbitration that meets the interface specification
  (Fetch) ([Release 1.3](runs/release_1_3.rst)).
* Release 1.2, commit a1d0b92, run 36: release 1.1 with BIST data backgrounds ([Release 1.2](runs/release_1_2.rst)).
* Release 1.1, commit d406893, run 27; release 1.0, commit 8836b35, run 22, misses the 7-cycle fence release in one
  case and its timing models fail the read-back ([Release 1.1](runs/release_1_1.rst), [Release 1.0](runs/release_1_0.rst)).

rtl/ and tb/ hold the design as frozen at RTL freeze (release 1.1), which the sign-off lock holds. Each release
since changes it by a patch in `eco/`, and make applies the five in order to a copy in `build/release/src`, which
the flow, the bench and sign-off read. The ECO scripts and make rules of releases 1.2 to 1.4, and release 1.5's ECO
attempt, stay in `eco/` and `signoff/` outside the build and CI; they run at commit 5224c1b.

## Targets and results

Figures are release 1.6's layout from run 62, `make signoff` with `--record` in a clean clone of 5c133b9, its own
checks and `make handoff`. Release 1.5's figures (run 59) stand in parentheses where they differ. Power, IR drop and
every path through an SRAM rest on estimates (integration notes). The clocks, sdc, constrained and exceptions checks
did not finish in run 62 and passed alone in run 63 (Status).

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk setup at SS, 5% OCV, 35 ps uncertainty | 850 MHz, slack >= 0; goal 25 ps, kept from releases 1.3 to 1.5 | +40.8 ps, TNS 0, from the array buffer's `list_count` to its `shared_room` (+62.6 ps) | run 62, sign-off slack |
| Hold at FF, 10 ps uncertainty | slack >= 0 | +8.7 ps inside the block, func and shift (+8.6 ps) | run 62, sign-off slack |
| Shift mode at 100 MHz | slack >= 0 | setup +3,896 ps, hold +8.7 ps | run 62, sign-off slack |
| Timing models against the flat block | | within 1.76 ps at SS, 1.58 at TT and 0.87 at FF on every compared port; core_clk minimum period 1,147.10 ps at SS (1,115.50) | run 62's layout, `make handoff` |
| Clock skew | 80 ps | core_clk 46.9 ps at SS (47.0), pclk 22.4 ps (32.9) | run 62, own check |
| Fence release | 7 cycles | 4 to 7 cycles in every bench phase, beside a fence that keeps the fenced pick too, in eight status orders, four of them from loaded links and three of those while R streams (release 1.5's dispatch takes 8 in those four); in a sweep of 80 orders, with and without loaded links, at 14 offsets of R, none over 7 (release 1.5: 35 of 1,200 orders from loaded links) | run 62, bench; `make sim-dispatch-bad`; release 1.6 record |
| Abort at the dispatch head | interface specification, Abort | completed 4 of 20 and 128 of 144, as release 1.5 | run 62, bench `+test=errors` |
| Fetch arbitration | interface specification, Fetch | every burst of the small run judged against the rule; winners, the 16-loss rule and the loss bound proven on the copy's `bde_fetch` | bench, `make prove-fetch` |
| Sustained dispatch and record rates | 500 per kcycle each | 500.0 and 500.0 | run 62, bench `+test=virus` |
| Rate with engines at 256 cycles | NSLOTS / 263 (486.7) or better | 490.4; worst slot release 5 cycles | run 62, bench `+test=collision` |
| SLVT share | at most 25% of cells | 2.4% (1.5%) | run 62, own check |
| Utilization, core less keep-out | 52%, outline fixed at RTL freeze | 53.2% (53.3%), printed against the own check's 51 to 53% band without holding it there | run 62, own check |
| Outline and pins | 3:2, wider than tall, fixed at RTL freeze | 234.09 x 156.06 um; all 3,560 pins as in release 1.5's DEF | run 62, own check and DEF comparison |
| Scan chains | at most 600 flops, one domain | 26 core chains of 578 or 579, 6 pclk chains of 585 or 586; every chain shifts | run 62, own check and scan shift |
| Cells | about 50,000 planned | 59,272 at synthesis, 74,375 standard cells placed | run 62, sign-off size and own cell report |
| Static IR drop at virus load | 2.4% per rail | 9.13 mV on VSS, 8.34 mV on VDD (1.45% and 1.32% of 0.63 V; sign-off reports 1.30% of its 0.70 V) | run 62, sign-off ir |
| Power at virus load | | 80.7 mW (80.8) | run 62, sign-off power |
| Routing, DRC, LVS | no marker | none; wire length 828,131 um (847,598) | run 62, sign-off |
| BIST on the final netlist | passes, finds a fault | passes in 17,994 cycles (goal 20,000) and names exactly the SRAMs that hold a planted fault | run 62, sign-off bench and gatesim |
| Coverage | 90% lines and branches | 100% and 100% | run 62, sign-off coverage |
| Mutants | 85% of all, 70% in control, on every draw | default draw: 28 of 30 and 17 of 20 (30 and 19); survivors 23, 29, 102 and 109 in the dispatch and 99 in the work queues; other draws were not run on release 1.6 | run 62, sign-off mutants |

Earlier releases' timing, worst paths and cells are in their records ([Release 1.1](runs/release_1_1.rst),
[Release 1.2](runs/release_1_2.rst), [Release 1.3](runs/release_1_3.rst), [Release 1.4](runs/release_1_4.rst),
[Release 1.5](runs/release_1_5.rst)).
The [integration notes](doc/integration.rst) give what chip integration needs.

## Known weaknesses

* Release 1.6 is not signed off in one run: run 62's timing audit ran past its 120-minute time-out, and the four
  checks that read it (clocks, sdc, constrained, exceptions) passed only in run 63, alone on the same layout with
  patience 6, now the configuration's ([Release 1.6, The timing audit](runs/release_1_6.rst)). runs/signoff.csv
  lacks the four figures of that audit.
* Release 1.6 is a new layout, as release 1.5 was: its placement, clock tree, scan chain order and timing models
  are all new, and chip integration must take them from release 1.6's views. An ECO on release 1.5's block was not
  tried, since release 1.5's attempt on the same module did not fit ([Release 1.5, Runs 55 to 57](runs/release_1_5.rst)).
* `make signoff` builds and signs off release 1.6 alone. Releases 1.1 to 1.4 build and sign off at commit
  5224c1b, whose `make signoff` (four releases, about five hours) has not been run, and release 1.5 at c061c3b.
  The release bars (`--release`) were not run on release 1.6.
* The 7-cycle fence release beside a fence that keeps the fenced pick rests on the bench's cases and a sweep of 80
  status orders, with and without loaded links, at 14 offsets of R, not on a proof. Rows commit one a cycle and the
  banks give at most two reads in three cycles while R streams, so six fences released within two cycles, or three
  released together with no link while R streams, cannot all meet it; no run reached either (design specification,
  Fence).
* A fence read ahead into a link whose engine holds ready low waits for that engine, even when another link is
  free with ready high, and then misses the 7-cycle release. The dispatch stress phase found it with other seeds
  than the bench's, on releases 1.5 and 1.6 alike ([Release 1.6, Sweeps](runs/release_1_6.rst)); it is not mended.
* The routed utilization, 53.2%, lies above the own floorplan check's 51 to 53% band around the specification's 52%:
  the patches added cells inside the outline fixed at RTL freeze, and the check prints the figure without holding
  it to the band for release 1.6, as it did for release 1.5 and the ECO releases.
* Two queues of one priority alternate unless a third queue of their priority wins after 16 losses between them
  (interface specification, Fetch); `make prove-fetch-pair` keeps the unqualified property as a failing check.
* One work-queue mutant survives every draw that holds it, and its equivalence check stays undecided; every older
  survivor has a written reason and none a proof ([Mutants on several draws](runs/mutant_draws.rst)). Release 1.6's
  dispatch adds four survivors on the default draw, 23, 29, 102 and 109, for which no test from the specification
  was found ([Release 1.6, Mutants](runs/release_1_6.rst)). Only the default draw was run on release 1.6's copy.
* Intra-word coupling is planted only as pairs of bit 0 with another bit ([BIST data backgrounds](runs/eco_bist.rst)).
* The bench has twelve runs, the sign-off command's most, so aborts run as the `errors` run's last phase and the
  fence orders as fence_four's (design review, E3); its runs take about 47 s by the sign-off command's count, over
  its 40 s mark.
* NSLOTS + 4 descriptors waiting for records is checked in the `collision` run only ([Four fences](runs/fence_full.rst)).
* Input hold margin is the flow's -8 ps input minimum delay, with no figure per port group ([Release 1.1](runs/release_1_1.rst)).
* SRAM timing comes from a typical-only view with a 10% derate; power and IR drop are estimates; one RC corner.
  The timing models' pulse-width arcs and 285 ports with no arc are not compared ([integration notes](doc/integration.rst)).
* The pipeline model covers two queues only ([Protocol models, Results](doc/models.rst)).

## Building and testing

The test command, which `.ci/run` calls on every landing, is `make ci`. It runs the sign-off command's lock,
design, bench, coverage and mutant checks on the release's copy, the flow through global placement with its checks,
`make equivalence` of the placed netlist against the copy's RTL, the early sign-off, the floorplan checks and
`make needs-bad`, and counts the steps passed and failed: 7 passed, 0 failed in 12 to 13 minutes on clean clones of
acd875b and 64d020a.

| Command | What it does | Time and memory |
|---|---|---|
| `make signoff` | builds the release's copy and its layout from a clean build, runs the sign-off command in full (`build/signoff_full`), the own checks of the routed block (floorplan and scan targets, skew, threshold mix, scan shift, four-state reset), the cell and path reports and IR maps, and ends with the run's peak memory and wall time (`build/signoff_logs`). `SIGNOFF_FLAGS=--release` sets the release bars, `--record` writes `runs/signoff.csv` | release 1.5's took 85 min from a clean checkout, sign-off 78.0 min at 5 threads, 18.7 GB (run 60); release 1.6's took 175 min, sign-off 166.9 min with its timing audit stopped at the 120-minute time-out, 19.8 GB (run 62) |
| `make handoff` | writes the hand-off views into `build/handoff` and reads each back | 26 min beside a sign-off run (run 62's layout) |
| `make release-source` | the copy of rtl/, tb/ and the rest with the five patches of `eco/` applied, in `build/release/src` | |
| `make sim`, `sim-misses`, `sim-bench-bad`, `sim-dispatch-bad` | the copy's bench in the four-state simulator; the open clauses of the copy's `tests/cases/bench_misses.txt`; the runs failing on the bad inputs of `tests/cases`; the bench failing on release 1.5's and release 1.4's dispatch | |
| `make prove-fetch` | proves the copy's fetch arbitration against the rule (SBY); `prove-fetch-bad` gives the counterexample of rtl/'s arbiter (releases 1.1 and 1.2), `prove-fetch-pair` is the listed miss | 95 s, 53 s |
| `make model`, `prove-wq-mutant` | the protocol models (Debian's rumur; `model-bad`), and the surviving work-queue mutant's equivalence from reset (`prove-wq-mutant-bad`) | a model run fails past 5 min, `model-bad` about 7 ([Protocol models](doc/models.rst)); the mutant's one run stopped undecided after 28 min, the limit is an hour |
| `make picture`, `report-paths`, `report-path-compare` | the layout pictures; the worst paths with their place on the die; one setup path of two builds cell by cell ([Worst setup path](runs/setup_compare.rst)); the `-bad` targets reject faulty inputs | |

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS is signed off. It also
needs the team's synthesis, layout, simulation and equivalence tools and the open tools beside them, and Debian's
make, perl, python3, python3-matplotlib, tcl and time, which `.ci/run` installs. `make signoff` and `make handoff`
check every program, Python module and flow file that they use when the Makefile is read, and stop at once with the
list of what is missing (`make needs-bad` shows them stopping on a machine without the plotting Python's path and on
one without the EDA tools). [tools/README.rst](tools/README.rst) gives the tools' versions and which one runs each step.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block as frozen at RTL freeze, one module per file |
| `models/` | simulation models of the two SRAM macros |
| `tb/` | self-checking testbench and its reference model |
| `tests/cases/` | the bench's bad inputs and open clauses, and faulty cases for the project's own checks |
| `model/`, `formal/` | protocol models; the work-queue mutant's miter and the fetch arbiter's property check |
| `eco/` | the patches of releases 1.2 to 1.6 to the RTL and bench, and the scripts of the ECOs of releases 1.2 to 1.4 and of release 1.5's attempt |
| `constraints/` | SDC of the functional and shift modes |
| `flow/` | floorplan, pin, macro, power-grid, scan and stage scripts, and the flow's settings |
| `scripts/` | the project's own checks |
| `tools/` | everything specific to the team's tools |
| `signoff/` | sign-off configuration of the release (`gardon_bde.toml`) and those of releases 1.2 to 1.4, the specification's limits and the open items |
| `doc/` | design and interface specifications, design review, protocol models, integration notes |
| `runs/` | run table, run records, layout pictures, IR maps and report excerpts |
| `.ci/` | the landing script |
