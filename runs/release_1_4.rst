Release 1.4
===========

Release 1.4 is release 1.3 with two dispatch faults mended, made by a third functional ECO on release 1.3's routed
database. rtl/, the earlier releases' constraints, layout scripts, patches and ECO scripts are unchanged, and make
still rebuilds releases 1.1, 1.2 and 1.3 from them with their checksums (5c39cc44..., 3fdb2351... and 6566eec5...,
rebuilt at the start of this work). Runs are numbered as in ``runs/runs.rst``.

The faults
----------

Both inputs are legal, and both were found at the ports of release 1.3.

* A descriptor that waited in the round-robin pick passed the head after its queue's abort. The pick kept the
  action decided when it took the row, and its commit can come any number of cycles later, when a slot, a link
  and the banks are free. With every link's ready low, descriptor 4 of a 20-descriptor batch was dispatched 44
  cycles after the ABORT write completed and the batch record said completed 5; with every slot busy, descriptor
  128 went out 45 cycles after the write and the record said 129 of 144. Only the fenced pick checked the abort
  while it waited.
* Fences released behind a fence that kept the fenced pick took up to 9 cycles. The fenced pick takes a new row
  only when it is empty or commits, so with queue 0's fence held there, the fences of queues 1 to 4 that cleared
  went through the round-robin pick, which read the banks and loaded a link, often another fence's held one, and
  let each held link go as its row left the head. They were dispatched 6, 7, 8 and 9 cycles after their statuses.

The change
----------

``eco/dispatch_repair.patch``, applied by ``make dispatch-source`` after the two earlier patches to a copy in
``build/dispatch/src``, changes ``rtl/bde_dispatch.sv`` and the bench, and nothing else in rtl/:

* The round-robin pick checks its queue's abort and its batch's every cycle while it waits. An abort seen there
  sets a drop flag (``pick_drop``), and the row then commits when it would have, without a slot or a link. The
  pick register itself loads as in release 1.3.
* When the round-robin pick takes a queue's head row and that queue holds a link, or has it read ahead in that
  cycle, the pick keeps the link's number (``pick_claimed``, ``pick_link``, loaded with the pick on its clock
  gate). At the commit the link still counts as the pick's only while it stays held for the pick's queue, is not
  being loaded and the fenced pick holds no row of that queue; such a row then commits without the banks, beside
  a read ahead, and sets the link valid at once, as the fenced pick's does. Held links are let go, and closed
  links chosen, around the pick's link, and the pick's queue is not read ahead while it waits.
* The bench gains two phases, written from the interface specification at the ports: the abort cases above, as
  the last phase of the errors run, and the five-fence case, in fence_four. ``make dispatch-bench-bad`` runs them
  with release 1.3's ``bde_dispatch.sv``, and both fail: "descriptor 4 of queue 4 dispatched in cycle 40780, 44
  cycles after the abort write completed (... Abort: while a queue's ABORT bit is 1, no further descriptor of the
  queue's batches passes the dispatch head)", the same for descriptor 128, and "the fence release of queue 3 took
  8 cycles" and "of queue 4 took 9 cycles (... Slots: fence release is at most 7 core cycles)".

On the patched copy the abort cases complete 4 of 20 and 128 of 144 with status 0x03, and the four fences take 5,
6, 6 and 7 cycles. Every other fence figure of the fence_three, fence_four and fence_full runs is release 1.3's,
fence by fence; the virus run still gives 500.0 dispatches and 500.0 records per kcycle, the collision run 490.4
with the engines at 256 cycles and a worst slot release of 5 cycles. Sign-off's function checks on the copy
(``--only lock,design,bench,coverage,mutants``) passed: bench 16 of 16, lines 1,329 of 1,329 and branches 540 of
540, the default draw's mutants 30 of 30 and 19 of 20 (survivor 98, the work queues', as before). ``make
dispatch-sim-misses``: the copy lists no known miss.

The round-robin pick's held commit is exempt from the banks' busy cycles, as the fenced pick's is. While R streams
the banks take at most two reads in three cycles, so a held commit that waited for them could lose a cycle a fence;
this was reasoned, and no bench case releases fences beside a kept fenced pick while R streams.

The ECO
-------

``make dispatch-trial`` takes the figures from the copy's synthesis against release 1.3's final database: 293
changed pins (136 register inputs, 138 inputs of kept gates, 2 clock-gate enables and 17 nets with a new driver),
596 cells added (586 gates, 6 inverters, 4 registers), 519 removed and 2,006 nets rerouted. ``make eco-dispatch``
then runs in saved steps, as release 1.3's ECO (``runs/release_1_3.rst``), with these differences:

* Endpoints. Dispatch's outputs reach the work queues, the batch contexts, the array buffer and the slot ring in
  the same cycle, and the change alters when clock gates open, so the comparison covers every register of the core,
  the enable of every clock gate of the core and every SRAM input: 15,896 endpoints (``eco/dispatch_patterns.tcl``).
* Substitutions (``eco/dispatch_difference.tcl``). Synthesis arranges the gates behind dispatch's outputs afresh, so
  a comparison at the endpoints alone rebuilt those units: the first form of the repair gave a trial of 8,035 cells
  added and 7,986 removed, most of them the slot ring's entry gates and the array buffer's head logic. A copy net of
  a new function that, with the new registers held at 0, computes a database net's value from sources among its own
  now takes that net's place: new gates drive the database net and every gate after it stays. Rounds go from the
  new registers outwards until no candidate is left (four rounds, 18 nets). Nets of constant value and tie cells are
  never taken: in a first build the drop flag's hold-at-0 value matched every tie net, and the netlist check found
  four endpoints differing.
* Gates of two outputs (full and half adders) enter the cones once for each output (``eco/dispatch_cones.tcl``).
* The netlist check (``eco/dispatch_verify.tcl``) compares all 15,897 endpoints of the edited database with the
  copy's under each of its three pattern sets, and ``make dispatch-verify-bad`` shows it rejecting the drop and hold
  registers' inputs swapped.
* Placement (``eco/dispatch_place.tcl``) clocks ``pick_claimed`` and ``pick_link`` from the pick register's gated
  clock net (``DISPATCH_CLOCK_ANCHORS``) and ``pick_drop`` from the nearest ungated leaf, 5.4 um away; chains 14 to
  17 take one new flop each, within 580.
* Repair, route and the routed repair are release 1.3's own steps (``eco/fetch_repair.tcl``, ``fetch_route.tcl``,
  ``fetch_timing_eco.tcl``) with the same 30 ps margin.

``make dispatch-except`` writes the configuration's ``[frozen]`` table from the netlist and placement lists (519
removed cells and 4 added clock sinks), and its goals are twice the trial's figures.

Runs 49 to 53: the layouts
--------------------------

Each layout ran the whole ECO from release 1.3's database. The worst setup path of each ended at the round-robin
pick's new hold register, behind the take of the pick, which arrives about 730 ps into the cycle:

===== ============================================ ============ ============ ============ ============ ============
Run   Form of the repair                           Cells added  Placed       After repair Routed       Sign-off
===== ============================================ ============ ============ ============ ============ ============
49    abort by reloading the pick's action; hold   461          -759.7 ps    -195.9 ps    -5.1 ps      not run
      flag from the next holds
50    hold flag from flops and the take            479          -929.6 ps    -74.9 ps     -14.4 ps     not run
51    hold flag kept by the flag itself            500          -1,341.6 ps  -91.1 ps     -39.8 ps     -27.6 ps
52    hold flag on the pick's clock gate           6,947        stopped      at the netlist check
53    as 52, substitution by value                 596          -1,101.4 ps  -27.5 ps     +13.5 ps     +25.5 ps
===== ============================================ ============ ============ ============ ============ ============

Placed and after repair are the flow's placement estimate on the ECO's paths, routed is the flow's extraction
after the routed repair, and sign-off is sign-off's slack check at SS. In runs 49 to 51 the hold flag's input
carried the take, in 49 and 50 also the load and commit terms, through gates that included some of the release's
smallest inverters (INVxp33), which the ECO may not resize. Run 51's sign-off run with ``--only frozen,equiv``
passed frozen and failed equiv: 1,049 register next states and 48 SRAM inputs differed from the synthesized
netlist, and ten of the pick register's bits, which that form loaded on an abort too, had no partner there. The
cause was not traced further; run 53 loads the pick as release 1.3 does, and its equiv passed. Run 52 put the flag and the link number on the pick's clock gate,
loaded from the winner and flops alone, and checked the hold at the commit from flops; that check read the link
registers, which the new registers alone let through, so the copy nets' sources no longer matched any database
net's and only three substitutions were found. The trial rose to 6,947 cells added, and the netlist check found four
endpoints differing under the patterns biased towards 1; the run was stopped before placement. Run 53 matches by
value, with the database net's sources among the copy net's.

Run 53 is release 1.4's layout (final DEF md5 90fa4aad...). Its steps: 596 new cells, 125 moved by the spreading
(mean 8.2 um, most 23.7 um), legalization moving them 0.58 um on average and 3.69 um at most; repair added 258
cells; 1,517 nets rerouted; the routed repair inserted one buffer. Its checks:

============================== ==============================================================================
Check                          Run 53
============================== ==============================================================================
Sign-off slack                 setup +25.5 ps at SS (``u_slot_ring.head_context[0]`` from
                               ``u_dispatch.link_valid[3]``, through the commit), hold +9.3 ps at FF
Utilization, core less         53.4% (18,749 of 35,118 um2), printed against the 51 to 53% band without
keep-out                       counting it, as for releases 1.2 and 1.3
Floorplan and scan targets     every other target holds: 26 core chains of 576 to 580, 6 pclk chains of 585 or
                               586
core_clk skew, SS / TT / FF    39.3 / 34.0 / 35.0 ps
pclk skew, SS / TT / FF        20.6 / 14.2 / 13.5 ps
SLVT share                     5.0% (3,823 of 76,357)
Scan shift, every chain        PASS, 32 chains
Four-state reset               PASS, 15 control outputs known for 400 core cycles
Placed cells                   76,357
============================== ==============================================================================

Run 54: the full sign-off of run 53's layout
--------------------------------------------

``signoff run signoff/gardon_bde_dispatch.toml --record --out build/signoff_dispatch_record -j 5`` in the working
tree of b258972 (the layout's commit; the commits after it change a faulty case, records and documents), 18:45 to
20:09, under ``scripts/peak_memory.py``: **SIGNOFF PASS**, 29 checks passed, and antenna, rebuilt, levels, faults
and record not applicable (record because the run wrote the figures). Its 20 figures are the rows of
``gardon_bde_dispatch`` in ``runs/signoff.csv``. Among the passes: frozen 11 of 11 (no change to ports, pins,
outline, placement, clock tree or the grid's layers beyond the 519 removed cells and 4 added sinks excepted), equiv
6 of 6, rtl, lvs, drc (258 rules), routing (no open, short or rule violation), slack 42 of 42, gatesim 24 of 24,
coverage, the default draw's mutants 30 of 30 and 19 of 20, power 81.02 mW at virus load, static IR drop 9.17 mV on
VSS and 8.34 mV on VDD (1.31% and 1.19% of sign-off's 0.70 V), wire length 938,381 um, and goals 10 of 10: 1,048
cells added (at most 1,192), 519 removed (1,038), 2,969 nets rerouted (4,012), none moved, setup +25.5 ps (at
least 25), BIST in 17,994 cycles. Its peak was 19.6 GB, 27 minutes in, and it took 83.6 minutes, beside ``make
handoff``, a clean clone's layout build and CI. ``make ir-map`` drew ``runs/ir_1_4`` from its node voltages.

Timing by mode and corner, against release 1.3 (run 44):

=========================== ======================= =======================
Check                       Release 1.4 (run 54)    Release 1.3 (run 44)
=========================== ======================= =======================
Setup, func, SS             +25.5 ps                +30.7 ps
Setup, func, TT / FF        +217.6 / +303.7 ps      +217.7 / +303.2 ps
Hold, func, SS / TT / FF    +34.8 / +20.8 / +9.3 ps +9.3 ps at FF
Setup, shift, SS            +3,545 ps               +3,548 ps
Hold, shift, FF             +9.3 ps                 +9.3 ps
=========================== ======================= =======================

The worst setup path at SS runs from dispatch's ``link_valid[3]`` through the link's free flag, the ECO's commit
gates and the slot ring's occupancy to ``head_context[0]``; the BIST sequencer's path from busy, release 1.3's
worst, now reads +28.3 ps. The release bars (``--release``) were not run on this layout, and ``make signoff`` from
a clean checkout has not been run with four releases.

Rebuild and landing check
-------------------------

A clean clone of 4b423b9 with an empty build folder ran ``.ci/run`` (10 passed, 0 failed, 15 minutes) and then
``make eco-dispatch`` alone at 8 threads (34 minutes, beside run 54): the four final DEFs came out with their
checksums, release 1.1's 5c39cc44..., release 1.2's 3fdb2351..., release 1.3's 6566eec5... and release 1.4's
90fa4aad.... ``make handoff`` on run 53's layout read every view back with PASS at every corner, the models within
2.15, 1.54 and 1.09 ps of the flat block at SS, TT and FF over 3,273 ports, core_clk's minimum period 1,162.82,
822.68 and 726.06 ps (10.4 minutes). The own checks (``make own-checks-dispatch``) passed as in the table above.
