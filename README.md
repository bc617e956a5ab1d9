# Gardon-BDE

Gardon-BDE is the batch descriptor and completion engine of a server processor's data-movement
accelerator. It takes batches of 64-byte descriptors from eight work queues, reads each batch's
descriptor array over a 256-bit AXI4 read master into eight 256x64 SRAMs, dispatches the descriptors
on four 528-bit engine links, gathers the engines' status from four 144-bit links into two 128x64
1R1W SRAMs and writes completion records in order over a 256-bit AXI4 write master. Software drives
it over APB on its own clock, and March C- BIST covers all ten SRAMs. It is one flat block in ASAP7 at
850 MHz.

![Layout of the routed block by unit](runs/layout.png)

The picture shows the routed block with its supply mesh left out: the eight array SRAMs in the west half, the
two gather SRAMs at the east edge, the keep-out, the pin groups on each edge and the standard cells coloured by
unit (`make picture`; `runs/layout_grid.png` shows the grid).

## Status

Release 1.0 is cut from a clean checkout of the commit named in the Release 1.0 section below, built and signed
off with `make signoff` (run 20 in `runs/runs.rst`). The Release 1.0 section gives the verdicts. `signoff/pending`
is empty: no check of sign-off and no own check is open.

Three changes were made after RTL freeze (commit a65d273), each for a failing case named in its commit. Dispatch
reads waiting fenced rows ahead into free links, and a fenced row that holds its link sets the link valid at its
commit, so that three and four fences released in the same cycle dispatch within 7 cycles (design review V5 and
V6, bench runs `fence_three` and `fence_four`). The flow reorders each scan chain by clock leaf after the clock
tree, which took the routed utilization from 53.4% back to 52.4% (run 18).

## Targets and results

Figures are from run 20 unless the run column says otherwise. Bench figures are from the bench on the RTL in
that run, and hold for both netlists in its gate-level runs.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk setup at SS, 5% OCV, 35 ps uncertainty | 850 MHz, slack >= 0 | +48.0 ps, TNS 0 | run 20, sign-off slack |
| Hold at FF, 10 ps uncertainty | slack >= 0 | +1.7 ps (func and shift) | run 20, sign-off slack |
| Shift mode at 100 MHz | slack >= 0 | setup +3,941 ps, hold +1.7 ps | run 20, sign-off slack |
| Clock skew | 80 ps | core_clk 57.1 ps at SS, pclk 33.8 ps | run 20, own check |
| Sustained dispatch rate | 500 per kcycle | 500.0 | run 20, bench `+test=virus` |
| Sustained record rate | 500 per kcycle | 500.0 | run 20, bench `+test=virus` |
| Rate with engines at 256 cycles | NSLOTS / 263 (486.7) or better | 490.4 | run 20, bench `+test=collision` |
| Slot release | 7 cycles | 5 | run 20, bench, every run |
| Fence release | 7 cycles | 4 alone; 4, 5, 6 and 7 for four fences released in one cycle | run 20, bench `fence`, `fence_three`, `fence_four` |
| SLVT share | at most 25% of cells | 0.8% | run 20, own check |
| Utilization, core less keep-out | 52% | 52.4% | run 20, own check |
| Outline | 3:2, wider than tall, fixed at RTL freeze | 234.09 x 156.06 um | run 20, sign-off placement and goals |
| Scan chains | at most 600 flops, one domain | 26 core chains of 576-577, 6 pclk chains of 585-586 | run 20, own check and scan shift |
| Cells | about 50,000 planned | 57,163 at synthesis, 71,700 placed | run 20, sign-off size and placement |
| Static IR drop at virus load | 2.4% per rail | 9.15 mV on VSS, 8.32 mV on VDD (1.45% and 1.32% of 0.63 V; sign-off reports 1.31% and 1.19% of its 0.70 V) | run 20, sign-off ir |
| Power at virus load | | 80.6 mW, 67.7 mW of it in the SRAMs | run 20, sign-off power |
| Routing, DRC, LVS | no marker | none | run 20, sign-off |
| BIST on the final netlist | passes, finds a fault | passes, and reports exactly the SRAM with a stuck cell (a bank and a gather SRAM) | run 20, sign-off gatesim |
| Coverage | 90% lines and branches | 100% and 100% | run 20, sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | run 20, sign-off mutants |

## Release 1.0

To be recorded.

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
| `constraints/` | SDC of the functional and shift modes |
| `flow/` | floorplan, pin, macro, power-grid, scan and stage scripts, and the flow's settings |
| `scripts/` | the project's own checks |
| `tools/` | everything specific to the team's tools |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `doc/` | design and interface specifications, design review, protocol models, integration notes |
| `runs/` | run table, run records, layout picture and report excerpts |
