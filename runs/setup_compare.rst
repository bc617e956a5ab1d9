Worst setup path: run 22 against the release 1.1 build (run 24)
================================================================

Sign-off's setup slack at SS in func is +47.1 ps in the release 1.1 build (run 24), against +70.2 ps in run 22
(release 1.0). Run 24's figures come from the layout built from main at the release commit's layout inputs
(b9d0e89) and its sign-off slack run, and the release run will be checked against them. Both worst paths start at
the AXI write-address ready and end in the writer, but at different registers. The input delay of 590 ps is
referenced to the register clock pin nearest the mean clock arrival. Sign-off's func SS setup reports read::

    run 22   Startpoint: axi_awready (input port clocked by core_clk)
             Endpoint: u_core.u_writer.pending[1]$_SDFF_PP0_
                                             0.0702   slack (MET)
    run 24   Startpoint: axi_awready (input port clocked by core_clk)
             Endpoint: u_core.u_writer.retire_next$_SDFF_PP0_
                                             0.0471   slack (MET)

We compared the paths cell by cell with ``make report-path-compare``, which times each build in openroad on
sign-off's layout database, SS parasitics and libraries, and times each synthesized netlist with ideal clocks and
no wires. The three comparisons were the worst endpoint of run 24 (the default), ``shared_room`` of the array
buffer (``COMPARE_ENDPOINT='u_core.u_array_buf.shared_room$_SDFF_PP0_/D'``) and ``pending[1]`` of the writer,
all with::

    make report-path-compare COMPARE_BEFORE_FLOW=/var/cache/gardon/rel22/flow \
        COMPARE_BEFORE_SIGNOFF=/var/cache/gardon/rel22/so_slack \
        COMPARE_AFTER_FLOW=/var/cache/gardon/build/flow COMPARE_AFTER_SIGNOFF=/var/cache/gardon/build/so_slack

Cause
-----

The logic moved the worst path. The fence fix (commit 5dd4620, first built in run 23) lets the writer announce the
next retirement also in a cycle that retires, from the output stage's count of the next cycle. That count
subtracts the AW/W pair that leaves in this cycle, which depends on ``axi_awready`` and ``axi_wready``. In run 22
no path from ``axi_awready`` reaches ``retire_next`` at all, and the worst path into it starts at the slot ring's
read pointer with +128.9 ps. In run 24 the fan-in cone of ``retire_next`` has 782 synthesis cells and three input
ports, against 249 cells and one port in run 22.

In run 24 the paths from ``axi_awready`` into ``pending[1]`` and into ``retire_next`` share their first six cells,
from the port buffer ``input461`` to the XOR ``_086623_``, because ``retire_next`` computes the same sum as the
update of ``pending``. From there ``pending[1]`` takes one NOR2 (17.3 ps), while ``retire_next`` takes the compare
with 2 and the AND with the other terms, an OA21 and an AND3 (33.3 and 37.8 ps), behind the XOR's slower rising
edge (54.8 against 45.9 ps). Its data arrives 63.6 ps later and its required time is 10.6 ps later, so it has
53.0 ps less slack than ``pending[1]``. Run 22's worst path itself gained 29.9 ps in run 24 (+100.1 ps), since
synthesis mapped it without the full adder, in six cells after the port buffer instead of seven.

The other terms did not move it:

* Hold repair. No hold buffer lies on either path of run 24, in the fan-in cones of ``retire_next`` or
  ``pending[1]``, or on the nets of ``axi_awready``, ``axi_wready`` and ``axi_bvalid``. The input hold margin of
  b9d0e89 did act on other AXI inputs. Hold buffers at the AXI input ports went from 45 (on 45 of 266 ports) to
  650 (on 258 ports), and from 4,882 to 5,298 in the whole block.
* The density cap north of the keep-out. The nearest cell of run 24's worst path is 65.6 um from the capped
  region, and the cells within 10 um of the path cover 53.7% of the area.
* Placement and wires. The path has 7.7 ps of wire delay over 98.5 um of routed nets, and its longest net
  (``_068685_``, 45.6 um) is common to both of run 24's paths.
* The clock tree. The reference pin's arrival fell from 515.5 to 484.3 ps, and the capture clock at the writer's
  registers fell by about as much. Capture minus reference is -75.7 ps in run 22 and -73.9 ps in run 24.
* Repair order. The flow's repair steps are the same in both runs, and run 24's setup repair after the clock tree
  already ended at ``retire_next``.

Note that the writer's registers are clocked about 74 ps ahead of the mean arrival in both runs, so every AXI
input path into the writer pays that amount on top of its 590 ps input delay.

Results
-------

=============================================== ================ ================ =====================
Path from ``axi_awready``, SS, func             Run 22,          Run 24,          Run 24,
                                                ``pending[1]``   ``pending[1]``   ``retire_next``
=============================================== ================ ================ =====================
Slack                                           +70.2 ps         +100.1 ps        +47.1 ps
Slack in sign-off's report                      +70.2 ps         not listed       +47.1 ps
Reference clock pin arrival                     515.5 ps         484.3 ps         484.3 ps
Port's driving cell                             72.1 ps          73.3 ps          73.3 ps
Port pin to data pin (cells and wires)          301.4 ps         267.0 ps         330.6 ps
Cells after the port (hold buffers among them)  8 (0)            7 (0)            8 (0)
Capture clock arrival                           439.8 ps         407.7 ps         410.4 ps
Library setup time                              31.7 ps          33.9 ps          26.1 ps
Nearest cell to the capped region               55.6 um          66.4 um          65.6 um
Synthesized netlist slack                       +181.9 ps        +169.0 ps        +107.5 ps
=============================================== ================ ================ =====================

Clock arrivals are given within the cycle. The synthesized netlist's slack of a port path takes the input delay
from the clock edge with ideal clocks, so it differs from the final slack by more than the layout's share.

Run 23's path into the array buffer's room flag
-----------------------------------------------

Run 23 (the fence fix with the cap north of the keep-out) signed off at +41.1 ps, with its worst path from the
array buffer's ``list_count[0][1]`` into ``shared_room``. Its build is gone, so its figures stand as they were
measured then. The array buffer's RTL was the same as run 22's. Synthesis, which maps the whole netlist flat,
already gave that path 22.4 ps less slack than in run 22 (+112.5 against +134.9 ps), and the layout of run 23 then
lost another 71.4 ps on it. No cell of the path lay in the capped region.

Run 24 has run 23's RTL and gives the path into ``shared_room`` the same synthesized slack, +112.5 ps. Its layout
gains 16.6 ps on it, to +129.1 ps, so the 88 ps between run 23 and run 24 on this path come from the layout alone.

===================================== =================== =================== ===================
Path into ``shared_room``             Run 22              Run 23              Run 24
===================================== =================== =================== ===================
Slack at SS, func                     +135.4 ps           +41.1 ps            +129.1 ps
Startpoint (``list_count``)           ``[1][4]``          ``[0][1]``          ``[0][3]``
Synthesized netlist slack             +134.9 ps           +112.5 ps           +112.5 ps
Cells on the path (repair cells)      24 (3)              27 (1)              27 (1)
Clock reconvergence pessimism         19.6 ps             51.1 ps             51.2 ps
Nearest cell to the capped region     15.7 um             16.2 um             12.9 um
===================================== =================== =================== ===================

Not run
-------

No layout, synthesis or sign-off was run for this record, so the share of the fence fix cannot be separated from
the other changes between the runs by a build. It rests on the shared cells of run 24's two paths. Only SS in
func was timed. The timing uses the checkout's functional constraints, whose text outside the layout flow's own
branch is the same as run 22's and run 24's. It agrees with sign-off's report to 0.1 ps wherever the report lists
the endpoint (+70.2 ps, +47.1 ps, and +75.7 ps for the clock gate ``g_skid[1].u_icg`` of run 24). The paths into
``pending[1]`` in run 24, into ``retire_next`` in run 22 and into ``shared_room`` in both are not in sign-off's
report and rest on this timing alone. Which path held run 24's setup slack at +27.1 ps after hold repair at the
clock-tree stage (run 22: +37.1 ps) was not established. The trace was seen to fail on a sign-off folder without
its SS parasitics, on its timing report with one stage removed (the stages no longer add up to the arrival) and
with an unknown line in the data path. Those inputs were made by hand and have no make target.
