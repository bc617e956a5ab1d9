# Gardon-BDE

Gardon-BDE is the batch descriptor and completion engine of a server processor's data-movement
accelerator. It takes batches of 64-byte descriptors from eight work queues, reads each batch's
descriptor array over a 256-bit AXI4 read master into eight 256x64 SRAMs, dispatches the descriptors
on four 528-bit engine links, gathers the engines' status from four 144-bit links into two 128x64
1R1W SRAMs and writes completion records in order over a 256-bit AXI4 write master. Software drives
it over APB on its own clock, and March C- BIST covers all ten SRAMs. It is one flat block in ASAP7 at
850 MHz.

![Routed layout](runs/layout.png)

The full sign-off run on the routed block, `signoff run signoff/gardon_bde.toml --out
build/signoff_final` (run 14 in `runs/runs.rst`), gave **SIGNOFF PASS** in both modes, with all 34
checks passed or not applicable. That block predates two later RTL changes. Run `fence_three` found
that three fences released in the same cycle while R streams took 8 cycles against the specified 7,
so dispatch now reads waiting fenced rows ahead into free links (design review V5). Run `fence_four`
found 8 cycles for the fourth of four fences released in the same cycle, so a fenced row that holds
its link now sets the link valid at its commit (design review V6). The block has not been built
again since.

RTL freeze: the RTL and the SRAM models are frozen at commit a65d273. A later RTL change needs a reason
from a report, a review or a failing test, named in its commit.

## Targets and results

Figures are from the full sign-off run on the routed block unless the run column says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk setup at SS, 5% OCV, 35 ps uncertainty | 850 MHz, slack >= 0 | +59.3 ps, TNS 0 | sign-off, slack |
| Hold at FF, 10 ps uncertainty | slack >= 0 | +2.6 ps (func and shift) | sign-off, slack |
| Shift mode at 100 MHz | slack >= 0 | setup +3,971 ps, hold +2.6 ps | sign-off, slack |
| Clock skew | 80 ps | core_clk 50.9 ps at SS, pclk 33.5 ps | own check, `runs/signoff_final.rst` |
| Clock-pin slew | 60 ps at typical | 31.8 ps | sign-off, clocks |
| Sustained dispatch rate | 500 per kcycle | 500.0 | bench `+test=virus` |
| Sustained record rate | 500 per kcycle | 500.0 | bench `+test=virus` |
| Rate with engines at 256 cycles | NSLOTS / 263 (486.7) or better | 490.4 | bench `+test=collision` |
| Slot and fence release | 7 cycles | 5 and 4 (5, 6 and 7 for the second to fourth of fences released in one cycle) | bench on the RTL, every run, `fence_three` and `fence_four` |
| SLVT share | at most 25% of cells | 2.1% | own check |
| Utilization, core less keep-out | 52% | 52.4% | own check |
| Outline | 3:2, wider than tall | 234.09 x 156.06 um | sign-off, placement |
| Scan chains | at most 600 flops, one domain | 26 core chains of 574-575, 6 pclk chains of 585-586 | own check |
| Cells | about 50,000 planned, 100,000 ceiling | 56,674 at synthesis, 73,499 placed | sign-off, size and placement |
| Static IR drop at virus load | 2.4% per rail | 1.31% (VSS), 1.19% (VDD) | sign-off, ir |
| Power at virus load | | 80.0 mW, 67.8 mW of it in the SRAMs | sign-off, power |
| Routing, DRC, LVS | no marker | none | sign-off |
| BIST on the final netlist | passes | passes | sign-off, gatesim |
| Coverage | 90% lines and branches | 100% and 100% | sign-off, coverage |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | sign-off, mutants |

## Building and testing

The test command, which `.ci/run` calls on every landing, is

    make ci

It runs the sign-off command on the function group (lock, design, bench, coverage, mutants), the flow
through global placement with its checks, the equivalence check of the placed netlist against the
RTL, the early sign-off of the placed layout and the floorplan checks, and ends with a line that
counts the steps passed and failed. `make sim` runs the testbench in the four-state simulator, and
`make model` runs the protocol models (outside CI).

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS is signed
off. It also needs the team's synthesis, layout, simulation and equivalence tools and the open tools
beside them. `tools/README.rst` gives their versions and which one runs each step.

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
