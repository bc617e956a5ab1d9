Worst setup path: release 1.0 against release 1.1
=================================================

Sign-off's setup slack at SS in func is +58.6 ps in release 1.1 (run 26's layout, which run 27 built again from a
clean checkout with the same final DEF and the same worst path and slack), against +70.2 ps in release 1.0 (run
22). The worst path of each run ends at a different register. Sign-off's func SS setup reports read::

    run 22   Startpoint: axi_awready (input port clocked by core_clk)
             Endpoint: u_core.u_writer.pending[1]$_SDFF_PP0_
                                             0.0702   slack (MET)
    run 26   Startpoint: u_core.u_slot_ring.read_pointer[0]$_SDFFE_PP0P_
             Endpoint: u_core.u_slot_ring.count[6]$_SDFF_PP0_
                                             0.0586   slack (MET)

Run 26's worst path counts the slot ring's entries. It runs from the ring's read pointer through an OA332, an AND4
and an AO32 and then a chain of seven full adders into bit 6 of the count. Run 22 has a path between the
same units into the same register at +148.3 ps.

Cause
-----

The layout moved it, by the thresholds that repair left on the path and by the clock. Synthesis gave the path
about the same slack in both runs (+269.7 ps in run 22, +258.9 ps in run 26). In run 22 the full adders are LVT,
and in run 26 they are RVT and take 45 to 102 ps each. Run 26's data path is 95 ps longer in its cells, and its
capture clock comes 32.5 ps earlier, while its launch clock comes 41.1 ps earlier, which gives back part of it. The
repair works to a setup margin of 10 ps on the flow's own timing and had no cause to swap these cells.

=============================================== ============== ==============
Worst path into ``u_slot_ring.count[6]``        Run 22         Run 26
=============================================== ============== ==============
Slack at SS, func                               +148.3 ps      +58.6 ps
Startpoint (``u_slot_ring.read_pointer``)       ``[1]``        ``[0]``
Launch clock arrival                            529.1 ps       488.0 ps
Data path, cells                                865.7 ps       973.8 ps
Data path, wires                                34.4 ps        21.1 ps
Capture clock arrival (within the cycle)        449.0 ps       416.5 ps
Cells on the path (repair cells among them)     24 (3)         19 (7)
Full adders on the path: LVT, RVT               6, 1           0, 7
Path nets, routed                               365.5 um       233.6 um
Cells in the capped region                      4              0
Synthesized netlist slack                       +269.7 ps      +258.9 ps
=============================================== ============== ==============

The other causes named for the change did not move it:

* The density cap north of the keep-out. No cell of run 26's path lies in the capped region, and the nearest is
  9.0 um from it. Run 22's path, which had no cap, has four cells where the cap now is.
* The logic. The slot ring's RTL is the same in both runs, and synthesis left run 26's path 10.8 ps short of run
  22's, a small part of the 89.7 ps.
* Placement and wires. Run 26's path is the shorter one (233.6 against 365.5 um of routed nets) and has less wire
  delay.

The same holds for the worst paths of the runs between. Run 25's worst (+46.6 ps) ran from the high word of a
record's byte count in the writer (``build_high[0]``) through the 22 OR gates of the increment that adds the low
word's carry, into the first skid buffer of the write data. Run 22 has the same chain between the same registers
at +166.7 ps with 20 of its 29 cells SLVT, where run 25 had 5, and in run 26 the chain is at +172.9 ps. Each layout
brings a different one of these paths to between +40 and +70 ps: synthesis leaves them about 110 to 270 ps, and the
layout keeps them above the repair's margin without upgrading them. Since the block meets its setup with +58.6 ps
and the cause is the repair's own target, we changed nothing.

=================================================== ========= ========= ========= =========
Path, slack at SS in func                           Run 22    Run 24    Run 25    Run 26
=================================================== ========= ========= ========= =========
``axi_awready`` to ``u_writer.pending[1]``          +70.2 ps  +100.1 ps
Worst path into ``u_writer.retire_next``            +128.9 ps +47.1 ps  +107.7 ps +105.1 ps
``build_high[0]`` to ``g_skid[0].skid_q[73]``       +166.7 ps           +46.6 ps  +172.9 ps
Worst path into ``u_slot_ring.count[6]``            +148.3 ps                     +58.6 ps
Worst path into ``u_array_buf.shared_room``         +135.4 ps +129.1 ps
=================================================== ========= ========= ========= =========

Run 23 (the fence fix with the cap north of the keep-out) signed off at +41.1 ps, with its worst path from the
array buffer's ``list_count[0][1]`` into ``shared_room``. Its build is gone. Synthesis had given that path 22.4 ps
less than in run 22 (+112.5 against +134.9 ps), and run 23's layout lost another 71.4 ps on it, with no cell in the
capped region. Run 24, a trial build of commit b9d0e89 with the same RTL, put the same path at +129.1 ps from the
same synthesized slack. Run 24's worst ran from ``axi_awready`` into the writer's ``retire_next``, which the fence
fix (commit 5dd4620) made depend on the AW and W pair leaving in the cycle, through an OA21 and an AND3 beyond the
cells that it shares with the update of ``pending``.

How it was measured
-------------------

``make report-path-compare`` times the worst path into one endpoint of two builds in openroad, on sign-off's layout
database, SS parasitics and sequential libraries, with the functional constraints, and lists each cell with its
place, threshold, delay and routed length. It also times each synthesized netlist with ideal clocks and no wires.
It ran for runs 22 and 24, 22 and 25, and 22 and 26, each on the sign-off folders of those runs' slack checks
(for run 26, the working-tree build of commit 6f2f57b whose sign-off renewed the record file, the same layout as
run 26's clean checkout). Its figures agree with sign-off's report to 0.1 ps wherever the report lists the
endpoint. The paths from ``build_high[0]``, and the paths into ``retire_next`` in runs 25 and 26, were timed with
``report_checks`` in openroad on the same files with the kit's libraries, which give runs 25's and 26's worst
slack as sign-off does.

Not run: no layout, synthesis or sign-off was made for this record, so no build separates the repair's share by
experiment, and the repair's logs were not read to find at which stage it left each path. Only SS in func was
timed. Empty cells in the table were not timed. The paths that sign-off's reports do not list rest on this
timing alone. The trace was seen to fail on a sign-off folder without its SS parasitics, on a timing report with
one stage removed and with an unknown line in the data path; those inputs were made by hand and have no make
target.
