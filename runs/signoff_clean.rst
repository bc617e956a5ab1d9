Sign-off from a clean checkout
==============================

Runs 15 to 19 each cloned main into a folder of its own with an empty build folder and ran ``make signoff`` at
8 threads: synthesis, the layout flow to GDS, the sign-off command in full, then the own checks of the routed
block. The layout flow took about 4 minutes and the sign-off command 55 to 60, most of it in the audit of the
exceptions. Run 15 reproduced run 14's layout exactly, and run 19 reproduced run 18's (the final DEFs have the
same checksum), so the flow builds the same block from the same commit.

Runs
----

=== ========= ================================================ ============================================
Run Commit    Change                                           Verdict
=== ========= ================================================ ============================================
15  768c841   RTL as frozen, limits with the outline           SIGNOFF PASS (28 passed, lock not applicable
                                                               outside the project's folder); own checks
                                                               pass
16  7b59dc8   Waiting fenced rows read ahead into free links   SIGNOFF FAIL on record only (cell area
                                                               12,360 against 12,100 recorded); own
                                                               utilization 53.2%, over 53%
17  5a6c0cd   Held fenced row sets its link valid at commit    Stopped in the exceptions audit once run 18
                                                               replaced it; every check that finished
                                                               passed. Routed area 18,739 um2, 53.4%
18  a4e6431   Scan chains reordered by clock leaf (from run    sign-off with ``--only`` on placement,
              17's placement, in a working tree)               routing, drc, lvs, equiv, parasitics, slack,
                                                               electrical, bench, size, power and ir: all
                                                               pass; own checks pass at 52.4%
19  a9a581e   Release 1.0                                      see below
=== ========= ================================================ ============================================

Runs 16 and 17 failed on utilization, not on timing. Each RTL change after freeze added a few hundred cells at
synthesis (56,674, then 56,893 and 57,163), but the routed area grew by 260 and then 71 um2 more, mostly in hold
buffers: 8,836 of 75,909 placed cells in run 17. The cell report (``make report-cells``) traced 5,696 of them to
scan hops between two clock leaves, and none to hops within one leaf. The chains are stitched by location after
global placement, before the tree exists, so two neighbours in a chain often hang on different leaves and see
their skew. Run 18 reorders each chain by leaf after the tree (``flow/scan_reorder.tcl``): hops between leaves fell
from 12,226 to 3,728, the hold buffers from 8,836 to 4,542 and the routed area from 18,739 to 18,406 um2. Setup
lost 11.5 ps (+59.5 to +48.0 ps at SS) and hold 2.5 ps (+4.2 to +1.7 ps at FF), both on functional paths that the
reorder changes only through the buffers placed around them, so we read that as the spread of repair from one run
to the next.

The record check compares a run's main figures with ``runs/signoff.csv``. It failed in run 16 because that file
still held run 14's figures, and it was written again by ``--record`` on run 18's layout before run 19.

Timing of run 19
----------------

====== ====== ============ ============
Mode   Corner Setup WNS    Hold WNS
====== ====== ============ ============
func   SS     +48.0 ps     +21.9 ps
func   TT     +211.7 ps    +13.3 ps
func   FF     +296.6 ps    +1.7 ps
shift  SS     +3,941 ps    +21.9 ps
shift  TT     +4,450 ps    +13.3 ps
shift  FF     +4,742 ps    +1.7 ps
====== ====== ============ ============

TNS is 0 in every mode and corner.

Worst paths
-----------

``make report-paths`` takes the three worst paths of sign-off's reports, one per endpoint, and places their ends on
the die (``build/flow/checks/worst_paths.rpt``). Coordinates are in um from the die's south-west corner.

.. code-block:: text

    == func setup, SS
    slack 48.0 ps, group core_clk, arrival 1526.8 ps, required 1574.8 ps, 24 stages
      from u_core.u_dispatch.fence_clear[4]$_SDFF_PP0_ at (122.4, 77.4) um
      to   u_core.u_dispatch.urgent_held$_SDFF_PP0_ at (125.5, 109.2) um
      distance 34.9 um (Manhattan)
    slack 49.5 ps, group core_clk, arrival 1553.9 ps, required 1603.3 ps, 29 stages
      from u_core.u_writer.build_carry$_DFF_P_ at (221.8, 29.8) um
      to   u_core.u_writer.g_skid[0].skid_q[74]$_DFF_P_ at (175.0, 15.8) um
      distance 60.8 um (Manhattan)
    slack 49.7 ps, group core_clk, arrival 1546.6 ps, required 1596.3 ps, 26 stages
      from u_core.u_writer.build_index[0]$_DFF_P_ at (168.5, 26.1) um
      to   u_core.u_writer.out_record[210]$_DFF_P_ at (215.7, 3.9) um
      distance 69.3 um (Manhattan)

The first setup path is new with the fence changes. It runs in dispatch, from the fence-clear flag of queue 4,
through the choice of the next fenced row to read ahead, to the flag that says the fenced pick holds a link. Both
ends sit in the band north of the keep-out, 35 um apart. For more margin we would first place urgent_held by its
sources, since most of the path is the five-input AND tree and not wire, then compute the read-ahead choice a
cycle earlier from registered clear flags. The other two run in the writer, from the record build registers by
the gather SRAMs to the skid and output registers by the AXI write pins, 61 and 69 um away in the south-east. Each
crosses the whole record assembly (carry, index and address fields) in one cycle; a register between the index
arithmetic and the field mux would split it, at the cost of one cycle of record latency, which the sustained rate
allows.

.. code-block:: text

    == func hold, FF (shift hold, FF gives the same three)
    slack 1.7 ps, group core_clk, arrival 335.0 ps, required 333.3 ps, 4 stages
      from u_core.u_dispatch.urgent_pick[4]$_DFF_P_ at (107.5, 92.7) um
      to   u_core.u_array_buf.g_bank[3].u_ram.u_macro at (92.0, 46.9) um
      distance 61.3 um (Manhattan)
    slack 5.2 ps, group core_clk, arrival 338.5 ps, required 333.3 ps, 4 stages
      from u_core.u_dispatch.urgent_pick[4]$_DFF_P_ at (107.5, 92.7) um
      to   u_core.u_array_buf.g_bank[2].u_ram.u_macro at (60.1, 46.9) um
      distance 93.2 um (Manhattan)
    slack 7.2 ps, group core_clk, arrival 267.6 ps, required 260.5 ps, 2 stages
      from u_core.u_fetch.g_queue[4].address_q[1]$_DFF_P_ at (81.3, 19.6) um
      to   u_core.u_fetch.g_queue[0].address_q[33]$_DFF_P_ at (75.9, 20.4) um
      distance 6.2 um (Manhattan)

The worst hold paths are the same in both modes, since shift holds scan_en at 1 but leaves the data pins timed.
The first two run from the fenced pick's row address in dispatch, north of the bank, to the address pins of banks
3 and 2 on their west edges, through the address mux and its buffers. The SRAM's typical-only hold time gets the
10% derate, and the path has only four stages, so it is the tightest on the die. The third is a scan hop in fetch,
by the AXI read pins, between two flops 6 um apart on different clock leaves, which sign-off checks at the SI pin
in both modes. For more hold margin we would raise the flow's hold margin on SRAM input pins alone, where each
extra buffer costs little area, and reorder chains within 10 um so that fewer hops cross leaves.

Where the cells come from
-------------------------

``make report-cells`` counts the routed database by class, from the instance names that each step of the flow
gives and from the cells' masters:

====================== ======== ===============================================================
Class                  Cells    Source
====================== ======== ===============================================================
Logic                  37,016   synthesis
Registers              18,500   synthesis, swapped for scan flops after the floorplan
Clock gates            460      synthesis
Ties                   309      synthesis and the scan stitch
Setup repair           5,930    buffers and gates that repair adds after placement and the tree
Hold buffers           4,542    repair after the tree and after global route
Port buffers           3,096    one on every signal port
Scan port buffers      59       on the scan ports
Clock buffers          1,788    the tree, and one buffer for each SRAM's clock
Placed cells           71,700   sign-off's count (taps, fill and decaps aside)
Taps                   4,399    not counted
Fill and decaps        105,782  not counted
====================== ======== ===============================================================

Synthesis gave 57,163 cells, so the flow added 14,537, of which setup repair is the largest class. Repair runs
because synthesis sees no wires: its own estimate was about 0.5 ns short of the period before placement. The
setup repair cells lead to registers in every unit, most to the array buffer (1,097), the gather (742), the slot
ring (589) and the batch contexts (571), whose wide buses cross the die: the 512-bit read bus from the bank to the
links, the status links into the gather, and the slot and context tables that the fence check and the writer read.
That is the repair of wire delay on long, wide buses rather than a fault, so nothing changed for it.

The hold buffers were the largest added class before run 18 (8,836 in run 17), and their cause was a fault of the
flow's scan stitching, fixed as described above. Of the 4,542 left, 1,798 end at scan inputs, all of them on hops
between leaves, 1,553 at logic inputs in front of registers, 547 at port buffers of outputs (whose minimum output
delay is 0), 267 at SRAM data and address pins and 230 at register data pins.
