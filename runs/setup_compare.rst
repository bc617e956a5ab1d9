Worst setup path: release 1.0 against release 1.1
=================================================

Sign-off's setup slack at SS in func is +46.6 ps in release 1.1 (run 25), against +70.2 ps in release 1.0 (run
22). The worst path of each release ends in the writer, at different registers. Sign-off's func SS setup reports
read::

    run 22   Startpoint: axi_awready (input port clocked by core_clk)
             Endpoint: u_core.u_writer.pending[1]$_SDFF_PP0_
                                             0.0702   slack (MET)
    run 25   Startpoint: u_core.u_writer.build_high[0]$_DFF_P_
             Endpoint: u_core.u_writer.g_skid[0].skid_q[73]$_DFF_P_
                                             0.0466   slack (MET)

Release 1.1's worst path runs from the high word of a record's 64-bit byte count (``build_high``) through the
increment that adds the low word's carry, a chain of 22 OR gates on the register's inverted output, and two AO32
multiplexers into the first skid buffer of the write data. Run 22 has the same chain between the same two registers, with the same functions
cell for cell, at +166.7 ps.

Cause
-----

The layout's choice of threshold moved it. In run 22, 20 of the path's 29 cells are SLVT, and in run 25 only 5 are,
with 19 LVT. Synthesis gave the chain LVT cells in both runs (``_068064_`` and ``_069724_``, for example, are
``OR2x2_ASAP7_75t_L`` in each synthesized netlist), so the swap to SLVT in run 22 was made by the layout's repair.
The repair works to a setup margin of 10 ps on the flow's own timing, and in run 25 the flow's worst setup slack
after routing was +34.1 ps, so it had no cause to touch this chain. Why run 22's repair swapped it, at which stage
and against which slack, was not established: the flow's repair logs of run 22 were not read.

=========================================== ============== ==============
``build_high[0]`` to ``g_skid[0].skid_q[73]`` Run 22         Run 25
=========================================== ============== ==============
Slack at SS, func                           +166.7 ps      +46.6 ps
Launch clock arrival                        507.6 ps       499.0 ps
Data path, launch clock to data pin         929.3 ps       1,034.3 ps
Capture clock arrival (within the cycle)    449.5 ps       422.9 ps
Clock reconvergence pessimism               33.2 ps        33.9 ps
Library setup time                          -20.2 ps       -17.9 ps
Cells on the path: SLVT, LVT, RVT           20, 4, 5       5, 19, 6
Cells' box on the die                       27.5 x 22.1 um 27.0 x 10.3 um
=========================================== ============== ==============

The data path grew 105 ps, and the capture clock came 26.6 ps earlier while the launch came 8.6 ps earlier. The
cells lie in the south-east corner, under the AXI write pins, in both runs, and run 25's are the more tightly
placed. Run 25's path has one hold buffer before the endpoint (``hold15674``, 30.7 ps) and 5.0 ps of wire delay
over 50.3 um of routed nets.

The other causes named for the change did not move it:

* The density cap north of the keep-out. The nearest cell of the path is 88.8 um from the capped region in run 25.
* The logic. The chain and the functions along it are the same in both runs, and its synthesized cells are LVT in
  both.
* Placement and wires. See the box and wire delay above.

Since the block meets its setup with +46.6 ps, and the path is slower only because the repair had no cause to
swap it, we changed nothing.

Paths named in earlier runs
---------------------------

Run 23 (the fence fix with the cap north of the keep-out) signed off at +41.1 ps, with its worst path from the
array buffer's ``list_count[0][1]`` into ``shared_room``. Its build is gone. Synthesis had given that path 22.4 ps
less slack than in run 22 (+112.5 against +134.9 ps), and run 23's layout lost another 71.4 ps on it. No cell of it
lay in the capped region. In run 24, a trial build of commit b9d0e89 with run 23's RTL, the same path had the
same synthesized slack and +129.1 ps after layout, so the loss in run 23 came from that layout alone.

Run 24's worst path (+47.1 ps) ran from ``axi_awready`` into the writer's ``retire_next``. The fence fix (commit
5dd4620) lets the writer announce the next retirement in a cycle that retires, from the count of the next cycle,
which subtracts the AW and W pair leaving in this cycle. So ``axi_awready`` reaches ``retire_next`` since run 23,
through an OA21 and an AND3 beyond the cells that it shares with the update of ``pending``. In run 25, with a
buffer at each input pin, that path has +107.7 ps.

=================================================== ========= ========= =========
Path, slack at SS in func                           Run 22    Run 24    Run 25
=================================================== ========= ========= =========
``axi_awready`` to ``u_writer.pending[1]``          +70.2 ps  +100.1 ps
Worst path into ``u_writer.retire_next``            +128.9 ps +47.1 ps  +107.7 ps
``build_high[0]`` to ``g_skid[0].skid_q[73]``       +166.7 ps           +46.6 ps
Worst path into ``u_array_buf.shared_room``         +135.4 ps +129.1 ps
=================================================== ========= ========= =========

How it was measured
-------------------

``make report-path-compare`` times the worst path into one endpoint of two builds in openroad, on sign-off's layout
database, SS parasitics and sequential libraries, with the functional constraints, and lists each cell with its
place, threshold, delay and routed length. It also times each synthesized netlist with ideal clocks and no wires.
For runs 22 and 24 it ran with the builds' folders given by ``COMPARE_BEFORE_FLOW``, ``COMPARE_BEFORE_SIGNOFF``,
``COMPARE_AFTER_FLOW`` and ``COMPARE_AFTER_SIGNOFF``, and again for runs 22 and 25 on the layout that run 25 then
rebuilt from the same commit. Its figures agree with sign-off's report to 0.1 ps wherever the report lists the
endpoint. The paths from ``build_high[0]``, and run 25's path into ``retire_next``, were timed with ``report_checks -from -to``
in openroad on the same files with the kit's libraries, which gave run 25's +46.6 ps as sign-off does.

Not run: no layout, synthesis or sign-off was made for this record, so no build separates the repair's share by
experiment. Only SS in func was timed. Empty cells in the table were not timed. The paths of run 22 and 24 that
sign-off's reports do not list rest on this timing alone. The trace was seen to fail on a sign-off folder without
its SS parasitics, on a timing report with one stage removed and with an unknown line in the data path; those
inputs were made by hand and have no make target.
