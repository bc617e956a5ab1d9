Integration notes
=================

These notes are for the engineers who place Gardon-BDE in the accelerator tile and the die. The
interface specification gives the behaviour at the ports, and the design specification gives the
floorplan and budgets behind them.

Outline and pins
----------------

The block is a 234.09 x 156.06 um rectangle with its core 1.08 um inside the die edge. Engine N's
dispatch and status pins lie together in the Nth quarter of the north edge from the west, on M5 and
M7, so that the four engines abut without crossing wires. The AXI read pins are on the west half of
the south edge and the AXI write pins on its east half. APB, both clocks, both resets and the scan
ports are on the west edge.

The keep-out for the die's thermal sensor and process monitor is 24 x 24 um, from 144.06 to
168.06 um in x and 66.03 to 90.03 um in y in block coordinates. It holds no cell, wire, via or strap
on any layer, and no bump may be placed over it.

Bumps and power
---------------

The block's M8 and M9 carry power only and its M9 mesh lands on the package's bump array. VDD and
VSS bumps alternate at 40 um pitch, and the block assumes the array phase in which the keep-out
centre lies midway between four bumps, with bump centres at (cx + 20 + 40i, cy + 20 + 40j) from the
keep-out centre (cx, cy), VDD where i + j is even.

The die has four of these blocks under one array, so every copy must sit at the same phase. Two
copies may be offset by (40a, 40b) um only where a + b is even: an offset of 40 um in x alone swaps
VDD and VSS, and an offset that is not a multiple of 40 um puts bumps off the block's pads and can put
one over the keep-out. The positions of the four copies must be checked against the package plan
before the die floorplan is fixed.

The block's static IR drop is signed off at 2.4% of the supply at its virus load, fed from its own
bumps. This is the whole 3% budget at 1.25 times that load, so a die-level drop between the bumps and
the block must be accounted for in the package's own budget.

Clocks and resets
-----------------

core_clk (850 MHz) and pclk (100 MHz) are asynchronous to each other and both enter on the west edge.
Both must run while either reset is asserted, and each reset must be held for at least 8 pclk
cycles. core_rst_n must also reset the AXI port at the mesh stop and the engine ends of the links,
so that no response to a request from before the reset arrives after it.

AXI
---

The block drives only the AXI fields that vary. The mesh stop ties the rest: ARID and AWID 0, ARSIZE
and AWSIZE 5, ARBURST and AWBURST INCR, AWLEN 0, WSTRB all ones, WLAST 1, and the lock, cache and
protection fields 0. The block uses one ID and expects read data and write responses in order. It
may present W before its AW.

Test
----

Scan has 32 chains, on scan_in[31:0] and scan_out[31:0], each of at most 600 flops of one clock
domain. In shift mode scan_en and test_mode are 1 and both clocks shift at 10 ns. test_mode also
enables every clock gate and holds the synchronized resets released, so it must be 0 in functional
mode. BIST is started over APB and reports a fail bit per SRAM.

Hand-off views
--------------

``make handoff`` writes the views that chip integration takes into ``build/handoff``, from the final
routed database (run 14 in the table of runs). Each view is read back once by another tool, and
``readback.rpt`` there gives a verdict for each. The target fails on any FAIL, and ``make
handoff-bad`` shows every read-back rejecting a faulty view.

=============  ==============================  ===========  ===============================================
View           File                            Corners      Contents
=============  ==============================  ===========  ===============================================
GDS            ``gardon_bde.gds``              none         The flow's merged GDS, 108 MB
Manifest       ``gardon_bde.gds.manifest``     none         The GDS's black boxes
LEF            ``gardon_bde.lef``              none         Abstract with pins and obstructions, 0.59 MB
Liberty        ``gardon_bde_ss.lib``,          SS, TT, FF   Timing model of the ports in the functional
               ``_tt.lib``, ``_ff.lib``                     mode, 8.3 to 8.7 MB each
Netlist        ``gardon_bde.v``                none         Logic cells only, 9.8 MB
Netlist        ``gardon_bde_pg.v``             none         With supplies, taps, fill and decaps, 19 MB
SPEF           ``gardon_bde.spef``             one RC set   Parasitics of every routed net, 108 MB
SDC            ``gardon_bde_func.sdc``,        all          Both modes with their values resolved,
               ``gardon_bde_shift.sdc``                     1.6 MB each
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

Each timing model is written in a session of its own, since a model written with several corners
loaded can take the slow corner's clock-to-output at the fast one. Its constraints are the functional
SDC without the clock ports' driving cells, which the top's clock tree replaces. The models' setup
and hold arcs include the block's 5% on-chip variation, while their clock-to-output arcs do not. A
top that derates the block's instance by the same 5% on cell delays, as the block's own SDC does for
its cells, times the ports as the flat block does.

The SDCs stand alone. They source no script and use no variable. Each port delay counts from the
clock arrival at one register inside the block (``-reference_pin``), the one nearest the mean arrival
at all three corners, as the block's own SDC chooses it. A top that times the block flat must prefix
these pin names with the block's instance path. The driving cells name no library, so that the cell
is taken from the corner that the reader has loaded.

Read-back
~~~~~~~~~

These figures are from ``make handoff`` on the final routed database. The timing models are timed in
openroad with a top that holds only the block, its clock and two ports, and compared with flat timing
of the routed netlist and SPEF in openroad under the same constraints. Both use port delays of 0, so
the slacks are figures for comparison and not the block's slacks. The read-back passes where the two
differ by at most 5 ps.

=============  ============  ===================================================================
View           Read by       Check and figure
=============  ============  ===================================================================
GDS            KLayout       One top cell, gardon_bde, from (0, 0) to (234.09, 156.06) um, equal
                             to the LEF's size. Every empty cell is in the manifest.
LEF            openroad      Size equal to the die. 3,558 signal pins on M1 to M7, each on its
                             edge. Supply pins on M9 only. M1 to M8 closed over the die, M9 and
                             the bump layer over the keep-out.
Liberty        openroad      The model's 3,558 pins equal the LEF's. The port slacks below are
                             within 0.7 ps of the flat block's at every corner.
Netlist, SPEF  openroad      The netlist links at each corner. The SPEF annotates 75,299 of
                             75,334 driven nets (99.954%). The other 35 are unused adder carry
                             outputs that drive no load.
Netlist with   openroad      185,883 instances link against the LEFs, and all 371,766 supply
supplies                     pins are on their rail.
SDC            openroad      No script, variable or other command. Read on the netlist without a
                             warning, with the clocks of the mode's own SDC: core_clk 1,176 ps
                             and pclk 10,000 ps in func, both 10,000 ps in shift.
=============  ============  ===================================================================

======  =========================  =========================  ==========================  ==========================
Corner  eng_dsp0_ready setup (ps)  eng_dsp0_ready hold (ps)   eng_dsp0_valid late (ps)    eng_dsp0_valid early (ps)
        view / flat                view / flat                view / flat                 view / flat
======  =========================  =========================  ==========================  ==========================
SS      1,259.46 / 1,259.28        -239.61 / -239.02          471.69 / 471.61             556.96 / 557.63
TT      1,238.98 / 1,238.82        -180.85 / -180.48          685.61 / 685.78             380.99 / 381.21
FF      1,219.81 / 1,219.55        -149.37 / -149.12          806.06 / 806.34             280.31 / 280.38
======  =========================  =========================  ==========================  ==========================

The read-back times two port paths of one engine link. The models' other arcs, the minimum period
and pulse widths, and paths under exceptions are not compared with flat timing here.
