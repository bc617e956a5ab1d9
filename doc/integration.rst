Integration notes
=================

These notes are for the engineers who place Gardon-BDE in the accelerator tile and the die. The
interface specification gives the behaviour at the ports, and the design specification gives the
floorplan and budgets behind them.

Release 1.6 is release 1.5 with one more dispatch fault mended: fences released beside a fence that keeps the
fenced pick meet the 7-cycle release also with four statuses in one cycle, and while R streams and another queue's
row passes its head. Like release 1.5 it is a new layout of the RTL with all the releases' patches, now five, on
release 1.1's outline, pins, grid and flow. Release 1.5 is release 1.4 with a fence's descriptor no longer
dispatched twice and a second fence release repair, the first new layout. Release 1.4 is release 1.3 with the abort
at the dispatch head mended and a first fence release repair, made by a third functional ECO on release 1.3's
routed block. Release 1.3 is release 1.2 with fetch arbitration that meets the interface specification (Fetch) and
the BIST pass counter placed again, made by a second functional ECO; release 1.2 is release 1.1 with BIST data
backgrounds, made by a functional ECO on release 1.1's. The five sections below say what each changed for
integration and give its figures where they moved. The other sections give release 1.1's figures, commit d406893,
from run 27 in the table of runs, which built it from a clean checkout and signed it off (``make signoff``, ``make
handoff`` and the release run); they hold for releases 1.2 to 1.6 where those sections do not say otherwise.
Releases 1.2 to 1.4 are built and their views written at commit 5224c1b, where the make rules of their ECOs stand,
and release 1.5 at commit c061c3b. Release 1.5 takes 8 cycles for one fence released beside a kept fenced pick in
some orders, release 1.4 dispatches a fence's descriptor twice in one case and misses that release in more orders,
releases 1.1 to 1.3 miss it by more and keep the abort fault, and releases 1.1 and 1.2 a fetch fault: beside a
queue that wins after 16 losses, or a higher priority, two queues of one priority do not always alternate
(interface specification, Fetch). Release 1.0 (run 22) has the same outline, pins, bumps, supplies, clocks, resets,
scan and port budgets, but misses the fence release of the interface specification in one case, and its timing
models fail the read-back described below.

Release 1.6
-----------

Release 1.6 is the layout of run 62, which ``make signoff`` built from a clean checkout of 5c133b9
(``runs/release_1_6.rst``). It is not signed off in one run: run 62 passed every check but the four that rest on
the timing audit, which ran past its time-out, and those four passed alone on the same layout in run 63 (README,
Status). Release 1.5 stays the last release signed off in full. The RTL is rtl/
with the five patches of eco/ applied (``make release-source``). It is a new layout on release 1.1's floorplan, so
nothing changes at the pins: all 3,560 pins of its final DEF, with their layers, shapes and places, and the die area
equal release 1.5's (a comparison of the PINS sections of run 62's final DEF and run 59's). The bumps, supplies,
clocks, resets, scan pins and port budgets are release 1.1's. Everything inside the outline was placed and routed
anew.

What changes is inside:

* Dispatch. A cleared fence whose row is held in a link launches straight from its head, and one without a link is
  read ahead from the cycle in which it clears. Fences released beside a fence that keeps the fenced pick take 4 to
  7 cycles, also with four statuses in one cycle and while R streams (design specification, Fence, with the two
  limits that remain). A fence held in a link whose engine keeps ready low still waits for that engine (README,
  known weaknesses). The abort behaviour, the register map and the rates are release 1.5's.
* The scan chains are stitched anew: 26 core chains of 578 or 579 flops and 6 pclk chains of 585 or 586. A test
  program must take each chain's order from release 1.6's netlist.
* Timing at SS in func: setup +40.8 ps, from the array buffer's ``list_count`` to its ``shared_room``; hold +8.7 ps
  at FF, inside the block (release 1.5: +62.6 and +8.6 ps). The timing models' minimum period for core_clk is
  1,147.10 ps at SS, 814.46 ps at TT and 706.30 ps at FF (release 1.5: 1,115.50, 803.54 and 739.61).
* core_clk's skew is 46.9 ps at SS (release 1.5: 47.0), pclk's 22.4 ps. Cells: 74,375 standard cells placed, 2.4% of
  them SLVT (release 1.5: 1.5%); the core's utilization less the keep-out is 53.2% (release 1.5: 53.3%). Wire length
  828,131 um, power 80.67 mW at virus load, static IR drop 9.13 mV on VSS and 8.34 mV on VDD (run 62).

Take release 1.6's views: ``make handoff`` at the release commit writes them into ``build/handoff``. Their timing
models read back within 1.76 ps of the flat block at SS, 1.58 ps at TT and 0.87 ps at FF on all 3,273 compared ports
(``make handoff`` in run 62's clone, after its layout, beside the sign-off run). Release 1.5's views are written at
commit c061c3b, and those of release 1.4 and earlier at 5224c1b (``make handoff
HANDOFF_RESULTS=build/flow/results/asap7/gardon_bde/dispatch HANDOFF=build/handoff_1_4`` there).

Release 1.5
-----------

Release 1.5 is the layout of run 59, which ``make signoff`` built from a clean checkout of 29da9de and signed off
(``runs/release_1_5.rst``). The RTL is rtl/ with the four patches of eco/ applied (``make release-source``). It is a
new layout on release 1.1's floorplan, so nothing changes at the pins: all 3,560 pins of its final DEF, with their
layers, shapes and places, and the die area equal release 1.4's (a comparison of the PINS sections of run 59's
final DEF and run 53's). The bumps, supplies, clocks, resets, scan pins and port budgets are release 1.1's.
Everything inside the outline was placed and routed anew.

What changes is inside:

* Dispatch. A fence's descriptor goes to an engine once, with its own bytes. Fences released beside a fence that
  keeps the fenced pick leave in the order of their statuses and take 5 to 7 cycles in the bench's orders, also
  while R streams; with four statuses in one cycle, or with another queue's row passing its head while R streams,
  one of them takes 8, which release 1.6 mends. The abort behaviour, the register map and the rates are release
  1.4's.
* The new layout placed every cell again, so the scan chains are stitched anew: 26 core chains of 578 or 579
  flops and 6 pclk chains of 585 or 586. A test program must take each chain's order from release 1.5's netlist.
* Timing at SS in func: setup +62.6 ps, from ``axi_wready`` to the writer's ``retire_next``; hold +8.6 ps at FF,
  inside the block (release 1.4: +25.5 and +9.3 ps). The timing models' minimum period for core_clk is 1,115.50 ps
  at SS, 803.54 ps at TT and 739.61 ps at FF (release 1.4: 1,162.82, 822.68 and 726.06).
* core_clk's skew is 47.0 ps at SS (release 1.4: 39.3), pclk's 32.9 ps. Cells: 74,428 standard cells placed, 1.5% of
  them SLVT (release 1.4: 5.0%); the core's utilization less the keep-out is 53.3% (release 1.4: 53.4%). Wire
  length 847,598 um, power 80.78 mW at virus load, static IR drop 9.14 mV on VSS and 8.33 mV on VDD (run 59).

Take release 1.5's views: ``make handoff`` at the release commit writes them into ``build/handoff``. Their timing
models read back within 1.79 ps of the flat block at SS, 1.39 ps at TT and 0.74 ps at FF on all 3,273 compared
ports, and within 0.2 ps on each clock's minimum period and insertion (``make handoff`` in run 59's clone, after
its layout, beside the sign-off run). Release 1.4's and the earlier releases' views are written at commit 5224c1b
(``make handoff HANDOFF_RESULTS=build/flow/results/asap7/gardon_bde/dispatch HANDOFF=build/handoff_1_4`` there).

Release 1.4
-----------

Release 1.4 is commit 4b423b9, the layout of run 53, signed off by run 54 in a working tree
(``runs/release_1_4.rst``). ``make signoff`` from a clean checkout and the release bars have not been run for it.
Nothing changes at the pins. Sign-off's frozen check compares the ECO's layout with release 1.3's: ports, pins, pin
order, outline, the place of every cell that the ECO does not remove, the clock tree and the supply layers M8, M9,
V7 and V8 are unchanged.

What changes is inside:

* Dispatch. A descriptor that waits at the dispatch head for a slot, a link or its fence no longer passes it after
  its queue's abort is taken: an abort is taken when the ABORT write takes effect, a descriptor may still pass in
  that cycle and none later (interface specification, Abort). Fences released beside a fence that keeps the fenced
  pick take 5, 6, 6 and 7 cycles in the case that release 1.4 was made for, but 8 in other orders and up to 13
  while R streams, and one case dispatches a fence's descriptor twice (release 1.5). The register map and the
  rates are unchanged.
* The ECO added 4 flops: ``pick_drop`` on the nearest ungated core_clk leaf, and ``pick_claimed`` and
  ``pick_link[1:0]`` on the round-robin pick's gated clock. The core chains now hold 576 to 580 flops, the pclk
  chains 585 or 586 as before. A test program must take each chain's order from release 1.4's netlist.
* Timing at SS in func: setup +25.5 ps, on the slot ring's ``head_context[0]`` from dispatch's ``link_valid[3]``,
  through the commit (release 1.3: +30.7 ps). Hold is +9.3 ps at FF, inside the block. The timing models' minimum
  period for core_clk is 1,162.82 ps at SS, 822.68 ps at TT and 726.06 ps at FF (release 1.3: 1,155.05, 813.75 and
  723.69).
* core_clk's skew is 39.3 ps at SS (release 1.3: 37.9). Cells: 76,357 placed, 5.0% of them SLVT; the core's
  utilization less the keep-out is 53.4% (release 1.3: 53.2%). Wire length 938,381 um, power 81.02 mW at virus load, static IR drop
  9.17 mV on VSS and 8.34 mV on VDD, as release 1.3's (run 54).

Take release 1.4's views: ``make handoff`` at the release commit writes them into ``build/handoff`` (release 1.3's
come from ``make handoff HANDOFF_RESULTS=build/flow/results/asap7/gardon_bde/fetch HANDOFF=build/handoff_1_3``).
Their timing models read back within 2.15 ps of the flat block at SS, 1.54 ps at TT and 1.09 ps at FF on all 3,273
compared ports, and within 0.25 ps on each clock's minimum period and insertion (``make handoff`` on run 53's
layout beside run 54, 10.4 minutes).


Release 1.3
-----------

Release 1.3 is commit 79dea9e. Run 48 built it from a clean checkout and signed it off with the release bars, beside
releases 1.1 and 1.2, in one ``make signoff`` (``runs/release_1_3.rst``). Nothing changes at the pins. Sign-off's frozen check compares the ECO's layout with release 1.2's: ports, pins, pin
order, outline, the place of every cell that the ECO does not remove, the clock tree and the supply layers M8, M9,
V7 and V8 are unchanged. The bumps, supplies, clocks, resets, scan pins and port budgets are release 1.1's.

What changes is inside:

* Fetch arbitration keeps a pointer for each priority level and a starved pointer (interface specification,
  Fetch). Software sees it only in the order of bursts between queues; the register map is unchanged. A queue that
  takes part loses at most 16 + K arbitrations in a row, K being the queues that win by the 16-loss rule meanwhile,
  23 at most.
* The ECO removed 6 flops (fetch's last-winner register and the pass counter's three registers, placed again as
  new ones) and added 30, each on the nearest ungated core_clk leaf: the core chains now hold 576 to 579 flops, the
  pclk chains 585 or 586 as before. A test program must take each chain's order from release 1.3's netlist.
* Timing at SS in func: setup +30.7 ps, on release 1.2's BIST sequencer path from busy (release 1.2: +6.0 ps at the
  pass counter, which now has +228.9 ps). The arbitration's worst path has +60.5 ps. Hold is +9.3 ps at FF,
  inside the block. The timing models' minimum period for core_clk is 1,155.05 ps at SS, 813.75 ps at TT and 723.69 ps at FF
  (release 1.2: 1,175.11, 834.91 and 720.38).
* core_clk's skew is 37.9 ps at SS (release 1.2: 41.2). Cells: 58,499 at synthesis and 75,828 placed, 4.3% of them
  SLVT; the core's utilization less the keep-out is 53.2% (release 1.2: 52.9%). Wire length 923,487 um, power
  80.94 mW at virus load, static IR drop 9.17 mV on VSS and 8.34 mV on VDD, as release 1.2's (run 44).

Take release 1.3's views: ``make handoff`` at the release commit writes them into ``build/handoff`` (release 1.2's
come from ``make handoff HANDOFF_RESULTS=build/flow/results/asap7/gardon_bde/bist HANDOFF=build/handoff_1_2``).
Their timing models read back within 2.14 ps of the flat block at SS, 1.56 ps at TT and 0.78 ps at FF on all
3,273 compared ports, and within 0.25 ps on each clock's minimum period and insertion. These figures are from run
48, ``make handoff`` in the release run's clone after its ``make signoff`` (14.7 minutes, 1.6 GB), and run 43 gave
the same (``runs/release_1_3.rst``).

Release 1.2
-----------

Nothing changes at the pins. Sign-off's frozen check compares the ECO's layout with release 1.1's: ports, pins,
pin order, outline, the place of every cell that the ECO does not remove, the clock tree and the supply layers M8,
M9, V7 and V8 are unchanged. The bumps, supplies, clocks, resets, scan pins and port budgets are release 1.1's.

What changes is inside:

* BIST runs March C- once for each of seven data backgrounds (interface specification, BIST), so a run takes
  17,920 operations, one a core cycle, where release 1.1's took 2,560; the bench measures 17,994 cycles from the
  APB write that starts it to the read that sees it done (about 21 us at 850 MHz). Software that polls
  BIST_STATUS must wait that long. The register map, the refusal rules and the behaviour on abort and reset
  are unchanged.
* The ECO removed 2 flops and added 19, each new one on a core_clk chain of its own: the core chains now hold 575
  to 578 flops, the pclk chains 585 or 586 as before. A test program must take each chain's order from release 1.2's netlist.
* The ECO's background counter gives the thinnest setup path: +6.0 ps at SS in func (release 1.1: +58.6 ps), and
  the timing models' minimum period for core_clk is 1,175.11 ps at SS, 834.91 ps at TT and 720.38 ps at FF
  (release 1.1: 1,123.96, 804.04 and 638.52). Hold stays at +9.5 ps at FF, inside the block.
* core_clk's skew is 41.2 ps at SS (release 1.1: 40.0) and its worst clock-pin slew 48.4 ps at TT (32.2), at one
  of the new flops. The mean arrival at the port registers is 462.8, 322.8 and 243.1 ps for core_clk and 385.6,
  267.8 and 200.6 ps for pclk at the slow, typical and fast corners.
* Cells: 58,068 at synthesis and 74,700 placed, wire length 897,395 um (13% over release 1.1, in the nets that
  carry the bank group's value and background to its eight banks), power 80.86 mW at virus load, static IR drop
  9.17 mV on VSS and 8.34 mV on VDD (1.31% and 1.19% of sign-off's 0.70 V, 1.46% and 1.32% of 0.63 V).

Take release 1.2's views: ``make handoff`` at the release commit writes them into ``build/handoff`` (release
1.1's come from ``make handoff HANDOFF_RESULTS=build/flow/results/asap7/gardon_bde/base HANDOFF=build/handoff_1_1``).
Their timing models read back within 2.14 ps of the flat block at SS, 1.56 ps at TT and 0.78 ps at FF on all
3,273 compared ports, and within 0.25 ps on each clock's minimum period and insertion. These figures are from run
36, which built and signed off release 1.2 from a clean checkout of its commit and handed it off from another
(``runs/release_1_2.rst``); run 34 had the same.

Outline and pins
----------------

The block is a 234.09 x 156.06 um rectangle (36,532 um2) with its core 1.08 um inside the die edge on
every side. Signal pins use M4 to M7 and lie in six groups:

==========================  ======  =====  ==================================================
Group                       Edge    Pins   Place
==========================  ======  =====  ==================================================
Engine 0 to 3 links         north   2,704  676 each, engine N in the Nth quarter from the west
AXI read                    south   355    west half
AXI write                   south   348    east half
APB, pclk and presetn       west    83     north part of the edge
core_clk, core_rst_n, test  west    4      middle of the edge
Scan                        west    64     south part of the edge
==========================  ======  =====  ==================================================

Each engine's dispatch and status pins lie together on M5 and M7, so that the four engines abut the
block without crossing wires. The exact pin shapes are in the LEF.

The keep-out for the die's thermal sensor and process monitor is 24 x 24 um, from 144.06 to
168.06 um in x and 66.03 to 90.03 um in y in block coordinates. It holds no cell, wire, via or strap
on any layer, and no bump may be placed over it. The LEF closes every layer over it, the bump layer
included.

Bumps and power
---------------

The block's M8 and M9 carry power only, and its M9 mesh lands on the package's bump array. VDD and
VSS bumps alternate at 40 um pitch, and the block assumes the array phase in which the keep-out
centre lies midway between four bumps, with bump centres at (cx + 20 + 40i, cy + 20 + 40j) from the
keep-out centre (cx, cy), VDD where i + j is even. Each bump lands on a 16 um pad of M9 straps. These
are the 24 bumps over one copy, in block coordinates (``tclsh flow/bumps.tcl 234.09 156.06`` prints
them):

=========  ======  ======  ======  ======  ======  ======
y \\ x     16.06   56.06   96.06   136.06  176.06  216.06
=========  ======  ======  ======  ======  ======  ======
18.03      VDD     VSS     VDD     VSS     VDD     VSS
58.03      VSS     VDD     VSS     VDD     VSS     VDD
98.03      VDD     VSS     VDD     VSS     VDD     VSS
138.03     VSS     VDD     VSS     VDD     VSS     VDD
=========  ======  ======  ======  ======  ======  ======

The die has four of these blocks under one array, so every copy must sit at the same phase. Two
copies may be offset by (40a, 40b) um only where a + b is even: an offset of 40 um in x alone swaps
VDD and VSS, and an offset that is not a multiple of 40 um puts bumps off the block's pads and can put
one over the keep-out. The positions of the four copies must be checked against the package plan
before the die floorplan is fixed. Mirrored or rotated copies change the pin edges and are not
supported.

The block has one supply pair, VDD and VSS, at 0.63 V at the slow corner. Its static IR drop at the
virus load is 9.15 mV on VSS and 8.34 mV on VDD (1.45% and 1.32% of 0.63 V), fed from its own bumps
as ideal sources, against the specification's 2.4% at that load (3% at 1.25 times it). The worst points are the
two gather SRAMs at the east edge. The die-level drop between the bumps and the package adds to this and must come
out of the package's own budget. The block draws 80.5 mW at the virus load, 67.8 mW of it in the SRAMs.
These figures come from run 27's sign-off, and the maps of the drop in runs/ (``ir_vdd.png``, ``ir_vss.png``) from
the same run's node voltages.

Clocks and resets
-----------------

core_clk (850 MHz, 1,176 ps) and pclk (100 MHz) are asynchronous to each other and both enter on the
west edge. Each drives its own tree inside the block. From the clock pin, core_clk reaches its 14,995
register and SRAM clock pins between 477 and 517 ps at the slow corner, 331 and 364 ps at the typical and 247 and
280 ps at the fast corner, and pclk reaches its 3,515 pins between 402 and 423 ps, 279 and 293 ps, and 207 and
220 ps. Skew inside the block is at most 40.0 ps (core_clk, slow corner, and 20.7 ps for pclk), against the
specification's 80 ps. These are the own skew check's figures in run 27. Sign-off's clocks check in that run puts
the mean arrival at the registers, from which the port budgets below count, at 460.2, 320.9 and 241.6 ps for
core_clk and 384.3, 266.8 and 199.8 ps for pclk at the slow, typical and fast corners, and the worst clock-pin slew
at 32.2 ps at the typical corner, against 60 ps.

Hold is repaired with margin for a top that times the block flat with its own clock tree. The layout flow repairs
every path to 10 ps beyond the 10 ps hold uncertainty, and asks 8 ps more at the engine, AXI and APB inputs, since
the engine's launching register and the block's capturing one hang on different branches of the chip's tree. At
the fast corner in run 27 the worst hold path keeps 9.5 ps, inside the block (a scan path between two of the batch
contexts' count registers, from sign-off's slack check). The five worst hold paths of each clock in sign-off's
report there all lie inside the block, so every path from an input port keeps more, with the
minimum input delay of 0 given under Port budgets. In release 1.0 the thinnest port paths kept 3.9 ps
(eng_sts3_data[80]). A top whose inputs can arrive earlier than that budget must add the delay outside the block.

Each engine, AXI and APB input drives one buffer that stands at its pin, so a top sees the input as a small pin
load, at most 3.5 fF in the slow model, and the model's lumped pin load is what the block has.

Both clocks must run while either reset is asserted, and each reset must be held for at least 8 pclk
cycles (80 ns). Both resets assert asynchronously and are released inside the block through
synchronizers in each clock domain. core_rst_n must also reset the AXI port at the mesh stop and the
engine ends of the links, so that no response to a request from before the reset arrives after it.

Port budgets
------------

The block was signed off with these external delays. Each is given from the mean clock arrival at
the block's registers, so the top's clock must reach the block's clock pin early enough by the
mean arrival above for the external logic to see the same budget. Inputs have a minimum delay of
0, and every port has a register on the block's side.

==================================  ==========  ==========  =========  ======================
Ports                               Clock       Input       Output     Load and driver
==================================  ==========  ==========  =========  ======================
Engine links (eng_*)                core_clk    470 ps      470 ps     10 fF, BUFx2
AXI read and write (axi_*)          core_clk    590 ps      590 ps     20 fF, BUFx2
APB (apb_*)                         pclk        4,500 ps    4,500 ps   10 fF, BUFx2
core_rst_n, presetn                 none        1,176 ps    none       10 fF, BUFx2
scan_out                            shift only  none        1,176 ps   10 fF
==================================  ==========  ==========  =========  ======================

The resets and the scan outputs are bounded by a maximum delay of one core_clk period without the
clock's latency, and have no hold check. In shift mode every port is timed at 10 ns.

AXI
---

The block drives only the AXI fields that vary. The mesh stop ties the rest: ARID and AWID 0, ARSIZE
and AWSIZE 5, ARBURST and AWBURST INCR, AWLEN 0, WSTRB all ones, WLAST 1, and the lock, cache and
protection fields 0. The block uses one ID and expects read data and write responses in order. It
may present W before its AW.

Test
----

Scan has 32 chains, on scan_in[31:0] and scan_out[31:0]. Each chain holds the registers of one clock:
26 core_clk chains of 576 or 577 flops and 6 pclk chains of 585 or 586. In shift mode scan_en and
test_mode are 1 and both clocks shift at 10 ns. test_mode also enables every clock gate and holds the
synchronized resets released, so it must be 0 in functional mode, as must scan_en. The scan flops
have only an inverted output, so a chain inverts at every other flop, and a test program must take
each chain's order from the netlist. BIST is started over APB and reports a fail bit per SRAM.

What rests on estimates
-----------------------

* The SRAMs' timing comes from the kit's single typical view (0.7 V, 25 C), used at every corner with
  a 10% derate. Every figure that depends on SRAM timing, in the block's sign-off and in its timing
  models, is an estimate.
* The SRAMs' power is what the kit's Liberty gives at the virus activity plus the specification's 4 mW
  (256x64) and 3 mW (128x64), so power and IR drop are estimates. In run 27 sign-off counted 6.4 to 6.6 mW
  on each 256x64 SRAM (2.4 to 2.6 mW of it from the Liberty) and 7.7 mW on each 128x64 (4.7 mW from the
  Liberty), above the specification's figures, as in run 22 (sign-off's table of power by instance).
* IR drop is static, with each bump an ideal source. The kit's extraction rules hold one model, so
  the parasitics and the SPEF are the same at every corner.
* The kit has no layout for the SRAMs. The GDS holds them as empty cells, and DRC and LVS took them as
  their LEF pins.

Hand-off views
--------------

``make handoff`` writes the views that chip integration takes into ``build/handoff``, from the final
routed database, and reads each one back with another tool. ``readback.rpt`` there gives a verdict for each, and
the target fails on any FAIL. ``make handoff-bad`` shows every read-back rejecting a faulty view. The figures here
are from ``make handoff`` in run 27.

=============  ==============================  ===========  ===============================================
View           File                            Corners      Contents
=============  ==============================  ===========  ===============================================
GDS            ``gardon_bde.gds``              none         The flow's merged GDS, 114 MB
Manifest       ``gardon_bde.gds.manifest``     none         The GDS's black boxes
LEF            ``gardon_bde.lef``              none         Abstract with pins and obstructions, 0.59 MB
Liberty        ``gardon_bde_ss.lib``,          SS, TT, FF   Timing model of the ports in the functional
               ``_tt.lib``, ``_ff.lib``                     mode, 8.2 to 8.6 MB each
Netlist        ``gardon_bde.v``                none         Logic cells only, 9.8 MB
Netlist        ``gardon_bde_pg.v``             none         With supplies, taps, fill and decaps, 19 MB
SPEF           ``gardon_bde.spef``             one RC set   Parasitics of every routed net, 114 MB
SDC            ``gardon_bde_func.sdc``,        all          Both modes with their values resolved,
               ``gardon_bde_shift.sdc``                     1.7 MB each
=============  ==============================  ===========  ===============================================

The GDS names and places fakeram_256x64 (eight times) and fakeregfile_128x64 (twice) as empty cells,
since the kit has a LEF abstract but no layout for either. The manifest lists them, and the die's
GDS must take the memories' own layout in their place.

The LEF is a 234.09 x 156.06 um block. Its signal pins lie on M4 to M7 on the edges given above, and
its VDD and VSS pins are the M9 straps under the bump pads (42 VDD and 38 VSS shapes). M1 to M9 are
closed over the whole block. The bump layer above M9 is closed only over the keep-out, so that bumps
can land on the supply pins and none over the keep-out.

The kit's extraction rules hold a single model, so there is one SPEF, and the timing models of all
three corners use it. The timing models also rest on the SRAMs' Liberty, which the kit gives at one
typical point only (tt_1.0_25.0, 0.7 V, 25 C). The block uses that view at every corner with a 10%
derate, so every figure that depends on the SRAMs' timing is an estimate. Each model says so in its
header.

Timing models
~~~~~~~~~~~~~

Each timing model is written in a session of its own, since a model written with several corners loaded can take
the slow corner's clock-to-output at the fast one. Its constraints are the functional SDC without the clock ports'
driving cells, which the top's clock tree replaces. The writer times each input of a gate on its own where one
signal drives several of them, as sign-off's timer does.

Every arc of the models carries the block's 5% derate for on-chip variation. The setup and hold arcs hold it as the
block's own timing reads them, and the clock-to-output arcs and the latest clock insertion hold their late value
(1.05 times the nominal delay), the earliest insertion its early value (0.95 times). A top therefore sets no late
derate on the block's instance, and an early cell-delay derate of 0.9048 (0.95 / 1.05) on it, which brings the
clock-to-output arcs to their early value for hold. Each model's header says so.

The SDCs stand alone. They source no script and use no variable. Each port delay counts from the
clock arrival at one register inside the block (``-reference_pin``), the one nearest the mean arrival
at all three corners, as the block's own SDC chooses it. A top that times the block flat must prefix
these pin names with the block's instance path. The driving cells name no library, so that the cell
is taken from the corner that the reader has loaded.

Read-back
~~~~~~~~~

Each timing model is timed in openroad with a top that holds only the block, with every pin on a port of its own,
and the derates of the model's header, and compared with flat timing of the routed netlist and SPEF in openroad.
Both take the model's constraints with every port delay at 0 from the edge of the port's clock, so the slacks are
figures for comparison and not the block's slacks. Each input gives a setup and a hold slack against its clock,
and each output a late and an early slack. The resets and the scan outputs have no port delay. Their maximum
delays ignore clock latency, which a model holds inside its arcs, so both sides time them against each clock in
turn, on the paths that end or start at that clock. A figure passes where the two differ by at most 5 ps
(``HANDOFF_TOLERANCE_PS`` in the Makefile). A port that one side times and the other does not fails, and so does a
model arc on a port that the flat block does not time. Each clock's minimum period, and its earliest and latest
insertion at a clock slew of 0, are compared with the flat block's minimum period between registers and its
earliest and latest arrival at the registers' and SRAMs' clock pins, to the same 5 ps. The pulse-width arcs are
not compared, since the flat timer finds no pulse-width check at the registers.

=============  ============  ===================================================================
View           Read by       Check and figure
=============  ============  ===================================================================
GDS            KLayout       One top cell, gardon_bde, from (0, 0) to (234.09, 156.06) um, equal
                             to the LEF's size. Every empty cell is in the manifest.
LEF            openroad      Size equal to the die. 3,558 signal pins on M1 to M7, each on its
                             edge. Supply pins on M9 only. M1 to M8 closed over the die, M9 and
                             the bump layer over the keep-out.
Liberty        openroad      The model's 3,558 pins equal the LEF's. 3,273 ports and both clocks
                             compared with flat timing at each corner, all within 5 ps (below).
Netlist, SPEF  openroad      The netlist links at each corner, and 3,273 of its 3,558 ports are
                             timed from or to a clock. The SPEF annotates 74,138 of 74,180
                             driven nets. None of the others drives a load.
Netlist with   openroad      183,702 instances link against the LEFs, and all 367,404 supply
supplies                     pins are on their rail.
SDC            openroad      No script, variable or other command. Read on the netlist without a
                             warning, with the clocks of the mode's own SDC: core_clk 1,176 ps
                             and pclk 10,000 ps in func, both 10,000 ps in shift.
=============  ============  ===================================================================

The largest difference in each group of ports, and the clocks, at each corner:

======  ===============================  ===============================  ===============================  ============================  ========================================
Corner  eng\_ (2,588 ports)              axi\_ (572 ports)                apb\_ (79 ports)                 others (34 ports)             Clocks, model against flat
======  ===============================  ===============================  ===============================  ============================  ========================================
SS      1.25 ps, eng_sts2_data[73]       2.15 ps, axi_bresp[1] hold       1.15 ps, apb_paddr[6] hold       0.93 ps, core_rst_n setup     core_clk period 1,123.96 (1,123.82),
        setup                                                                                                                            insertion 337.84 to 430.71
                                                                                                                                         (337.84 to 430.82); pclk 1,057.46
                                                                                                                                         (1,057.48), 270.34 to 336.59
                                                                                                                                         (270.31 to 336.55)
TT      0.66 ps, eng_sts3_data[20]       1.56 ps, axi_rdata[122] hold     0.63 ps, apb_pwdata[7] setup     0.73 ps, scan_out[16] late    core_clk 804.04 (803.89), 242.43 to
        hold                                                                                                                             311.75 (242.45 to 311.67); pclk 711.32
                                                                                                                                         (711.28), 194.41 to 240.94 (194.42 to
                                                                                                                                         240.89)
FF      0.42 ps, eng_sts3_data[20]       0.78 ps, axi_rdata[76] hold      0.38 ps, apb_pwdata[24] hold     0.45 ps, scan_out[20] late    core_clk 638.52 (638.49), 185.35 to
        hold                                                                                                                             246.37 (185.38 to 246.32); pclk 519.05
                                                                                                                                         (518.96), 149.67 to 186.49 (149.67 to
                                                                                                                                         186.42)
======  ===============================  ===============================  ===============================  ============================  ========================================

No port is over 5 ps at any corner. The clock figures are in ps, the flat block's in parentheses.

The other 285 ports have no arc in the model and no path in the flat block, at every corner:

=========================================================  =====  ==========================================
Ports                                                      Count  Reason
=========================================================  =====  ==========================================
core_clk, pclk                                             2      Clocks, compared by their period and
                                                                  insertion above
scan_en, test_mode, scan_in[0:31]                          34     Held at 0 by case analysis in the
                                                                  functional mode
apb_paddr[0:1], axi_bresp[0], axi_rresp[0], and            100    Not connected inside the block
eng_sts0_data to eng_sts3_data [24:31] and [128:143]
axi_awaddr[0:4], axi_wdata[9:15] and [139:255], and        149    Tied to 0 inside the block
eng_dsp0_data to eng_dsp3_data [519] and [524:527]
=========================================================  =====  ==========================================

The hold of core_rst_n and presetn and the early slack of scan_out[0:31] are not compared, since the
constraints set a false path on them. Neither side has a figure there.

Release 1.0's models fail this read-back at every corner. On its layout the 45 APB inputs' hold arcs came out
7.8 to 20.6 ps smaller than the flat block's, since the writer timed the inputs of a gate driven by one signal as
switching together. axi_araddr[0]'s late clock-to-output was up to 344 ps slow, since the buffer that drove it also
drove scan_out[0] and its load. A top that takes release 1.0 should take its models as pessimistic on those ports.

``make handoff-bad`` runs from the read-back's flat figures whatever its verdict. Besides the faulty views above,
it gives the SS model with the setup arc of axi_rvalid 10 ps late, and requires the Liberty read-back to name that
port.
