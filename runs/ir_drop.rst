Static drop at virus load
=========================

Sign-off solves the static drop of each rail with the bump pins on M9 as ideal sources and the kit's sheet
resistances, about 0.4 ohm a square on M6 to M9 and 6 to 17 ohm a cut on the vias. It takes the supply as 0.70 V
and gives its own percentages of that. The specification's limit is 3% per rail at 1.25 times the virus load,
which is 2.4% at the load itself, and we quote the drop against the slow corner's 0.63 V as well, which is the
stricter reading: 2.4% of 0.63 V is 15.1 mV.

``make signoff`` draws ``ir_vdd.png`` and ``ir_vss.png`` from sign-off's node voltages (``scripts/ir_map.py``,
target ``ir-map``), with the bumps, the keep-out, the SRAMs, every clock buffer and the worst node marked. Its
figures for each SRAM, the hottest 10 um windows, the keep-out and the clock-buffer clusters go to
``build/flow/ir_map.txt``. The final figures below are from run 22, release 1.0.

========================================================== ================ ================ ============
Grid                                                       VDD drop         VSS drop         Worst place
========================================================== ================ ================ ============
M8/M9 pair under each bump row and column (run 10)         30.1 mV          30.5 mV          gather SRAMs
Two pairs, and M5 every 1.08 um over SRAMs (run 13)        29.7 mV          17.2 mV          gather SRAMs
VDD and VSS strap every 5.4 um on M8 and M9 (run 14)       8.3 mV           9.2 mV           gather SRAMs
Same grid, chains reordered by clock leaf (run 18)         8.32 mV, 1.32%   9.15 mV, 1.45%   gather SRAMs
Same grid, hold repaired to 10 ps (run 22, release 1.0)    8.32 mV, 1.32%   9.15 mV, 1.45%   gather SRAMs
========================================================== ================ ================ ============

Percentages in the last two rows are of 0.63 V. At 1.25 times the load the final drop is 10.4 mV (1.65%) on VDD and
11.4 mV (1.82%) on VSS, against the 3% limit. Over the standard cells the median drop is 0.81 mV on VDD and
0.88 mV on VSS.

Hot spots of the first routed grid
----------------------------------

The first routed block (run 10) had one VDD and one VSS strap on M8 and M9 under each bump row and column, 40 um
apart, and M7 straps of 0.544 um every 10.8 um. Two places were over the limit.

Gather SRAMs at the east edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two 128x64 SRAMs stand against the east edge at x = 222 to 234 um. In run 10 they dropped 30.1 mV on VDD and
30.5 mV on VSS (4.8% of 0.63 V, 6.0% at 1.25 times the load), twice the limit. Each macro takes its whole current
at one node, and each sits beside a bump of the other rail, so its own rail's nearest bump is 40 um away. With
straps only under the bump rows and columns, that current reached the macro through M7 segments up to 20 um long
at 0.74 ohm/um. Run 13 added a second M8/M9 pair under each row and column and M5 straps every 1.08 um over the
SRAMs, which brought VSS to 17.2 mV but left VDD at 29.7 mV, so most of the drop lay between the mesh and the
macro pins rather than under the bumps. Run 14 put a strap of each net every 5.4 um on M8 and M9, so that no M7
strap is more than 2.7 um from the mesh and every bump pad covers two or three straps of its own net. The final
figures are 8.32 mV on VDD at the bytes SRAM and 9.15 mV on VSS at the fault SRAM (1.32% and 1.45% of 0.63 V;
1.65% and 1.82% at 1.25 times the load). These are still the worst nodes on the die, because the macros' nodes
carry their whole current, but the cells beside them read 3.5 to 4.0 mV on average in the hottest 10 um windows.

Array bank
~~~~~~~~~~

The eight 256x64 SRAMs fill the west half in two rows of four. In run 10 they dropped 15 to 22 mV, the upper part
over the limit, for the same reason as the gather SRAMs: 4 mW or more a macro fed through long M7 segments from
a sparse mesh. The two rows stand 1.2 um apart, and the cells in that gap and in the channels between the banks
sit between macros that draw from the same straps. The denser mesh of runs 13 and 14 cleared them. The final bank
nodes read 3.2 to 5.2 mV on VDD and 3.6 to 6.0 mV on VSS (at most 0.95% of 0.63 V), and the cells in the gap row
read up to 5.5 mV on VDD at (17, 66) um, beside the clock buffer of the two westmost banks.

The places that the specification names
---------------------------------------

The cells round the keep-out draw from the four bumps 28 um from its centre, two of each rail, and are cooler than
the die: within 10 um of the keep-out their mean drop is 0.64 mV on VDD and 0.74 mV on VSS, against die medians of
0.81 and 0.88 mV. The worst cell there reads 3.35 mV (VDD). In run 10 they were not among the places over the
limit.

The clock buffers beside the SRAM bank do not stand above their neighbourhood. For every 10 um window that holds 13
or more clock buffers, the mean drop over its cells is within 0.6 mV of the mean over the ring around it to 30 um.
The largest excess is 0.54 mV, at (221, 41) um on VSS (2.71 against 2.17 mV), beside the gather SRAMs rather than
the bank, and the largest ratio is 1.36, at (107, 33) um on VDD (1.06 against 0.78 mV). By the bank the clusters
read 0.21 to 1.79 mV. With nothing standing out, we spread no cluster, and the tree settings stayed as they were.

What does stand above its window is a single cell: the BUFx12 that each SRAM's clock hangs on. These ten buffers
sit at the macros' clock pins and read 3.05 to 7.03 mV, against 1.33 to 3.35 mV for the cells around them. The
worst is the bytes SRAM's buffer at (221.7, 111.5) um on VDD, 7.03 mV (1.12% of 0.63 V), under half the limit. Its
drop is its own switching current through its rail connection, and spreading does not apply to one cell, so it
is left in place.
