Static drop at virus load
=========================

Sign-off feeds each supply from the bump pins on M9 and uses the kit's sheet resistances, about 0.4 ohm a square on
M6 to M9 and 6 to 17 ohm a cut on the vias. The first routed block (run 10) dropped 4.3% on both rails, against the
specification's 2.4% at the virus load itself (3% at 1.25 times it). The worst places were the gather SRAMs at the
east edge (30 mV), and the array bank dropped 15 to 22 mV.

The grid then had one VDD and one VSS strap on M8 and M9 under each bump row and column, 40 um apart, and M7 straps
of 0.544 um every 10.8 um. Current from the mesh reached the cells through M7 segments up to 20 um long, at
0.74 ohm/um, which an estimate put at about 10 mV on its own.

==================================================== ================ ================ ============
Grid                                                 VDD drop         VSS drop         Worst place
==================================================== ================ ================ ============
M8/M9 pair under each bump row and column (run 10)   4.30%, 30.1 mV   4.36%, 30.5 mV   gather SRAMs
Two pairs, and M5 every 1.08 um over SRAMs (run 13)  4.25%, 29.7 mV   2.46%, 17.2 mV   gather SRAMs
VDD and VSS strap every 5.4 um on M8 and M9 (run 14) 1.18%, 8.3 mV    1.32%, 9.2 mV    gather SRAMs
==================================================== ================ ================ ============

Run 14's figures come from ``--only ir`` on a trial build with the same settings.

The second row lowered VSS but left VDD at the bytes SRAM where it was, so most of the drop lay between the mesh
and the cells rather than under the bumps. With a strap of each
net every 5.4 um on M8 and M9, no M7 strap is more than 2.7 um from the mesh, and every bump pad covers two or three
straps of its own net. M8 and M9 carry no signals, so the dense mesh costs no routing tracks. The first sign-off
found 79.8 mW at the virus load. The final sign-off's figures are in its record, and ``ir_vdd.png`` and
``ir_vss.png`` map its drop on each rail.
