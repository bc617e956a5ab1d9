Global route under the engine pins
==================================

The first global route of the block ended with 94 tracks of overflow on 92 gcell edges. The congestion report put
every edge within 25 um of the north edge, most of them at x = 110 to 120 um and 170 to 180 um, the borders between
the engine quarters. There the status bus of one engine leaves eastward for the gather SRAMs while the dispatch
bus of the next engine arrives from the array bank in the west. The report listed SRAM read data nets
(``_0185xx_``) among the sources.

A placement blockage with a density cap in the floorplan failed detailed placement (DPL-0033), since 152 taps lie
under it. The cap now stands during global placement alone and is taken off after it. The table shows how the
band and the cap were chosen.

============================ ================= =============================
Density cap during placement Overflow (tracks) Place of the worst edges
============================ ================= =============================
none                         94                north band, x 140 to 180 um
45%, east half, top 28 um    137               north band, x 50 to 120 um
45%, full width, top 24 um   49                quarter borders
38%, full width, top 30 um   3                 quarter borders
35%, full width, top 32 um   1, 6 after repair quarter borders, gather SRAMs
============================ ================= =============================

The last 6 tracks sat on edges that still had free tracks beyond the quarter that the platform keeps back on every
layer for detailed routing. Detailed routing had already closed that layout with no marker, so the reserve on M4 to
M7 was lowered to 15 %, keeping 25 % on M2 and M3 for pin access. The global route then ended with no overflow,
and detailed routing again ended with no marker.

The engine pin order was left as the floorplan has it: moving the status pins to the other end of each quarter only
moves the crossing from the quarter borders into the quarters.
