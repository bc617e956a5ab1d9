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
