Sign-off from a clean checkout
==============================

Runs 15 to 22, all but 18 and 21, each cloned main into a folder of its own with an empty build folder and ran
``make signoff`` at 8 threads: synthesis, the layout flow to GDS, the sign-off command in full, then the own
checks of the routed block. On the machine of runs 20 to 22 the layout flow took about 4 minutes and the whole
target 48 to 51 minutes, most of it in sign-off's audit of the exceptions (26 minutes in run 22). Run 15
reproduced run 14's layout exactly, runs 19 and 20 reproduced run 18's, and run 22 reproduced run 21's (the
final DEFs have the same checksum), so the flow builds the same block from the same commit.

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
19  a9a581e   Clean checkout of run 18's commit and docs       Stopped when the machine was shut down,
                                                               during the exceptions audit; every check
                                                               that had finished had passed. Same DEF as
                                                               run 18
20  9244623   Clean checkout, reports and docs changed only    SIGNOFF PASS (29 passed, 5 not
                                                               applicable); own checks pass at 52.4%.
                                                               Setup +48.0 ps, hold +1.7 ps
21  12890cd   Hold repaired to 10 ps in the flow (working      SIGNOFF PASS with ``--record`` (27 passed;
              tree)                                            lock not applicable outside the project's
                                                               folder, record written); own checks pass
                                                               at 52.4%. Setup +70.2 ps, hold +3.9 ps
22  8836b35   Release 1.0: run 21's figures recorded           SIGNOFF PASS (29 passed, 5 not
                                                               applicable); own checks pass; same DEF as
                                                               run 21. ``--release``: SIGNOFF PASS
                                                               (``runs/release_1_0.rst``)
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

Run 20 signed off the block as run 18 built it, but its worst hold slack, +1.7 ps at FF from dispatch's fenced
pick to the address pins of bank 3, left almost nothing for a top that times the block flat with its own clock
tree and its own parasitics around the block. The flow repaired hold to a margin of 5 ps on its estimates, and
routing took about 3 ps of that back. Run 21 repairs to 10 ps instead (``HOLD_SLACK_MARGIN`` in
``flow/config.mk``): the hold buffers grew from 4,542 to 4,882, the routed area from 18,406 to 18,418 um2, and
utilization stayed at 52.4%. Every path between registers or into an SRAM now keeps at least 9.4 ps at FF, and
the two worst hold paths start at an input port (below). Setup went from +48.0 to +70.2 ps, which we read as the
spread of repair from one run to the next rather than a gain of the change.

The record check compares a run's main figures with ``runs/signoff.csv``. It failed in run 16 because that file
still held run 14's figures. It was written again by ``--record`` on run 18's layout before run 19, and on run 21's
layout before run 22.

Timing of run 22
----------------

Worst slack over all paths of each mode and corner, from sign-off's reports (``build/signoff_full/timing``):

====== ====== ============ ============
Mode   Corner Setup WNS    Hold WNS
====== ====== ============ ============
func   SS     +70.2 ps     +24.0 ps
func   TT     +222.8 ps    +10.1 ps
func   FF     +303.4 ps    +3.9 ps
shift  SS     +3,955 ps    +24.0 ps
shift  TT     +4,459 ps    +10.1 ps
shift  FF     +4,745 ps    +3.9 ps
====== ====== ============ ============

TNS is 0 in every mode and corner.

Worst paths
-----------

``make report-paths`` takes the three worst paths of sign-off's reports, one per endpoint, and places their ends on
the die (``build/flow/checks/worst_paths.rpt``). Coordinates are in um from the die's south-west corner.

.. code-block:: text

    == func setup, SS
    slack 70.2 ps, group core_clk, arrival 1479.0 ps, required 1549.1 ps, 10 stages
      from axi_awready at (203.1, 0.2) um
      to   u_core.u_writer.pending[1]$_SDFF_PP0_ at (182.5, 49.3) um
      distance 69.6 um (Manhattan)
      slowest stages: in axi_awready 72.1 ps; FAx1_ASAP7_75t_R _088304_/SN 60.1 ps; BUFx3_ASAP7_75t_R rebuffer5343/Y 45.8 ps
    slack 78.0 ps, group core_clk, arrival 1330.2 ps, required 1408.2 ps, 9 stages
      from axi_awready at (203.1, 0.2) um
      to   u_core.u_writer.g_skid[1].u_icg.u_cell at (190.2, 12.3) um
      distance 25.0 um (Manhattan)
      slowest stages: in axi_awready 72.1 ps; BUFx3_ASAP7_75t_SL input475/Y 28.7 ps; OA22x2_ASAP7_75t_SL remap10576/Y 26.5 ps
    slack 82.2 ps, group core_clk, arrival 1323.5 ps, required 1405.7 ps, 8 stages
      from axi_wready at (202.4, 0.2) um
      to   u_core.u_writer.g_skid[0].u_icg.u_cell at (191.4, 11.7) um
      distance 22.6 um (Manhattan)
      slowest stages: in axi_wready 57.0 ps; BUFx3_ASAP7_75t_SL input737/Y 35.5 ps; OA22x2_ASAP7_75t_SL remap10576/Y 28.9 ps

All three start at the AXI write channel's ready inputs on the south edge, which the port budget gives 590 ps of
the 1,176 ps period, and end in the writer. The worst runs 70 um north to the writer's count of outstanding
writes, through the adder that updates it (a full adder's sum output alone takes 60 ps); the other two end 23 and
25 um away at the clock gates of the writer's skid registers. The worst path between two registers follows at
+82.4 ps, from dispatch's fence-clear flag of queue 4 to the flag that the fenced pick holds a link, the worst path
of run 20. For more margin we would first register AWREADY and WREADY at the pins and update the count a cycle
later, if the writer's limit of outstanding writes leaves room for it, and then place the count's registers by
the pins.

.. code-block:: text

    == func hold, FF
    slack 3.9 ps, group core_clk, arrival 287.4 ps, required 283.5 ps, 3 stages
      from eng_sts3_data[80] at (227.8, 155.9) um
      to   u_core.u_gather.g_entry[6].fault_q[16]$_DFF_P_ at (141.2, 123.5) um
      distance 118.9 um (Manhattan)
      slowest stages: BUFx3_ASAP7_75t_R input1204/Y 25.6 ps; in eng_sts3_data[80] 18.3 ps; SDFHx1_ASAP7_75t_R u_core.u_gather.g_entry[6].fault_q[16]$_DFF_P_/D 12.6 ps
    slack 8.4 ps, group core_clk, arrival 287.2 ps, required 278.7 ps, 3 stages
      from eng_sts3_data[80] at (227.8, 155.9) um
      to   u_core.u_gather.g_entry[7].fault_q[16]$_DFF_P_ at (149.3, 124.3) um
      distance 110.0 um (Manhattan)
      slowest stages: BUFx3_ASAP7_75t_R input1204/Y 25.6 ps; in eng_sts3_data[80] 18.3 ps; SDFHx1_ASAP7_75t_R u_core.u_gather.g_entry[7].fault_q[16]$_DFF_P_/D 12.5 ps
    slack 9.4 ps, group core_clk, arrival 270.9 ps, required 261.5 ps, 2 stages
      from u_core.u_slot_ring.g_entry[7].engine_q$_DFF_P_ at (156.5, 105.2) um
      to   u_core.u_slot_ring.g_entry[5].code_q[7]$_DFF_P_ at (153.5, 106.8) um
      distance 4.6 um (Manhattan)
      slowest stages: SDFHx1_ASAP7_75t_R u_core.u_slot_ring.g_entry[7].engine_q$_DFF_P_/QN 41.2 ps; SDFHx1_ASAP7_75t_R u_core.u_slot_ring.g_entry[5].code_q[7]$_DFF_P_/SI 0.3 ps

.. code-block:: text

    == shift hold, FF
    slack 3.9 ps, group core_clk, arrival 287.4 ps, required 283.5 ps, 3 stages
      from eng_sts3_data[80] at (227.8, 155.9) um
      to   u_core.u_gather.g_entry[6].fault_q[16]$_DFF_P_ at (141.2, 123.5) um
      distance 118.9 um (Manhattan)
      slowest stages: BUFx3_ASAP7_75t_R input1204/Y 25.6 ps; in eng_sts3_data[80] 18.3 ps; SDFHx1_ASAP7_75t_R u_core.u_gather.g_entry[6].fault_q[16]$_DFF_P_/D 12.6 ps
    slack 8.4 ps, group core_clk, arrival 286.4 ps, required 278.0 ps, 4 stages
      from scan_in[8] at (0.2, 20.8) um
      to   u_core.u_array_buf.first_half[101]$_DFF_P_ at (30.1, 31.7) um
      distance 40.7 um (Manhattan)
      slowest stages: BUFx2_ASAP7_75t_R scan_port_buffer9677/Y 24.2 ps; BUFx2_ASAP7_75t_R hold14746/Y 17.8 ps; in scan_in[8] 13.5 ps
    slack 8.4 ps, group core_clk, arrival 287.2 ps, required 278.7 ps, 3 stages
      from eng_sts3_data[80] at (227.8, 155.9) um
      to   u_core.u_gather.g_entry[7].fault_q[16]$_DFF_P_ at (149.3, 124.3) um
      distance 110.0 um (Manhattan)
      slowest stages: BUFx3_ASAP7_75t_R input1204/Y 25.6 ps; in eng_sts3_data[80] 18.3 ps; SDFHx1_ASAP7_75t_R u_core.u_gather.g_entry[7].fault_q[16]$_DFF_P_/D 12.5 ps

The two worst hold paths are the same in both modes. They start at bit 80 of status link 3 on the north edge,
whose minimum input delay is 0 from the mean clock arrival, and run 110 and 119 um south-west to the fault
registers of gather entries 6 and 7 through nothing but the port's input buffer. The gather entries' clock comes
through a clock gate and a buffer of its own, so it arrives later than the mean that the input delay counts from.
The third in func is a scan hop in the slot ring between two flops 5 um apart, which sign-off checks at the SI pin;
in shift a path from scan input 8 to the array buffer takes its place. Every path between registers or into an
SRAM keeps at least 9.4 ps. For more margin at the ports we would give the input ports a hold margin of their own
in the flow, so that repair puts a delay cell after the input buffer, where a buffer costs little area.

Where the cells come from
-------------------------

``make report-cells`` counts the routed database by class, from the instance names that each step of the flow
gives and from the cells' masters:

====================== ======== ===============================================================
Class                  Cells    Source
====================== ======== ===============================================================
Logic                  36,951   synthesis
Registers              18,500   synthesis, swapped for scan flops after the floorplan
Clock gates            460      synthesis
Ties                   309      synthesis and the scan stitch
Setup repair           5,997    buffers and gates that repair adds after placement and the tree
Hold buffers           4,882    repair after the tree and after global route
Port buffers           3,096    one on every signal port
Scan port buffers      59       on the scan ports
Clock buffers          1,788    the tree, and one buffer for each SRAM's clock
Placed cells           72,042   sign-off's count (taps, fill and decaps aside)
Taps                   4,399    not counted
Fill and decaps        105,994  not counted
====================== ======== ===============================================================

Synthesis gave 57,163 cells, so the flow added 14,879, of which setup repair is the largest class. Repair runs
because synthesis sees no wires: its own estimate was about 0.5 ns short of the period before placement. The
setup repair cells lead to registers in every unit, most to the array buffer (1,102), the gather (779), the batch
contexts (579) and the slot ring (570), whose wide buses cross the die: the 512-bit read bus from the bank to the
links, the status links into the gather, and the slot and context tables that the fence check and the writer read.
That is the repair of wire delay on long, wide buses rather than a fault, so nothing changed for it.

The hold buffers were the largest added class before run 18 (8,836 in run 17), and their cause was a fault of the
flow's scan stitching, fixed as described above. Of the 4,882 in run 22, with hold repaired to 10 ps, 2,158 end at
scan inputs, 1,630 at logic inputs in front of registers, 547 at port buffers of outputs (whose minimum output
delay is 0), 263 at SRAM data and address pins, 237 at register data pins and 47 at other buffers. Of the
scan hops, 1,786 have hold buffers, and 1,780 of them join two clock leaves.
