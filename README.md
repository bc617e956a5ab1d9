# Gardon-BDE

Gardon-BDE is the batch descriptor and completion engine of a server processor's data-movement
accelerator. It takes batches of 64-byte descriptors from eight work queues, reads each batch's
descriptor array over a 256-bit AXI4 read master into eight 256x64 SRAMs, dispatches the descriptors
on four 528-bit engine links, gathers the engines' status from four 144-bit links into two 128x64
1R1W SRAMs and writes completion records in order over a 256-bit AXI4 write master. Software drives
it over APB on its own clock, and March C- BIST covers all ten SRAMs. It is one flat block in ASAP7 at
850 MHz.

![Placed layout](runs/layout.png)

The block is **not signed off**. The open items are listed in `signoff/pending` and below.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk at SS, 5% OCV, 35 ps uncertainty | 850 MHz, slack >= 0 | +80.8 ps after placement, ideal clocks | placement, `make place` |
| Hold at FF, 10 ps uncertainty | slack >= 0 | not yet measured on a built tree | |
| Clock skew | 80 ps | not yet measured | |
| Sustained dispatch rate | 500 per kcycle | 500.0 | bench `+test=virus` |
| Sustained record rate | 500 per kcycle | 500.0 | bench `+test=virus` |
| Slot and fence release | 7 cycles | 5 and 6 at worst | bench, every run |
| SLVT share | at most 25% of cells | 3.5% | placement |
| Utilization, core less keep-out | 52% | 49.5% after placement | placement |
| Outline | 3:2, wider than tall | 234.09 x 156.06 um | floorplan |
| Scan chains | at most 600 flops, one domain | 26 core chains of 575, 6 pclk chains of 586 | placement |
| Cells | about 50,000 planned, 100,000 ceiling | 56,047 at synthesis, 63,685 placed | synthesis |
| BIST | passes on the final netlist | passes on RTL | bench `+test=bist` |
| Static IR drop at virus load | 2.4% | not yet measured | |
| Coverage | 90% lines and branches | 99.2% and 99.3% | sign-off, coverage |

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
