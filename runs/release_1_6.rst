Release 1.6
===========

Release 1.6 is release 1.5 with one more dispatch fault mended: fences released beside a fence that keeps the
fenced pick still took 8 cycles in some orders. Like release 1.5 it is a new layout of the copy of the RTL and bench
with all the patches applied (``make release-source``), now five, on release 1.1's floorplan, pins, grid and
settings. Runs are numbered as in ``runs/runs.rst``.

The fault
---------

Directed cases at the ports of release 1.5, at NSLOTS 128 and 64, with every input legal and every condition of the
fence release bound met. Queue 0's fenced descriptor waits in the fenced pick behind a descriptor whose status the
engine holds. Queues 1 to 4 each get a batch of plain, fenced, plain, submitted while every engine holds ready low,
so that the four descriptors 0 wait in the four link registers and are taken in one cycle; the fences of queues 1 to
3 are then read ahead into links, and queue 4's has none. About 200 cycles later the statuses of the four
descriptors 0 return.

* All four statuses in one cycle s: the fences were dispatched in s + 5 to s + 8. A fence at its head counts as
  cleared from the register of its context's next-state count, in s + 3, a cycle after the fenced pick would, and
  then took a cycle in the round-robin pick before its commit, so the four committed in s + 4 to s + 7.
* With R streaming and a sixth queue's plain descriptor passing its head in s + 2, 6 of the 80 orders of statuses
  in s, s + 1 or none took 8 cycles for one fence. That descriptor was picked a cycle before the fences counted as
  cleared, and its load took the fenced pick's link, the only one left for queue 4's fence, which was then read at
  its commit, a cycle later still when R's row write held the banks.

The change
----------

``eco/fence_release.patch``, applied after the four earlier patches, changes ``rtl/bde_dispatch.sv`` and the bench
and nothing else in rtl/:

* A cleared fence whose row is held in a link commits and launches straight from its head, in the cycle in which it
  counts as cleared (``launchable``, ``head_fire``). Heads launch after the fenced pick and before the round-robin
  pick, oldest first by the cycle in which they cleared (the round-robin pick's ages, now kept for every cleared
  fence), and the lowest queue first among those of one age. Nothing is picked in a cycle in which a head may
  launch: the array buffer looks up the next head row of one queue a cycle. A first form that let both advance in
  one cycle dispatched a batch's rows twice in fence_three's dispatch stress phase, since the lookup then followed
  only one of the two queues.
* A cleared fence never waits in the round-robin pick. One with no link is read ahead into a spare link, then into
  a closed link of a fence that has not cleared, then into the fenced pick's link, and then launches; the fenced
  pick takes it when it is free. The read ahead counts a fence as cleared from the counts' next state, a cycle
  early, so that it reads in the cycle in which the fence clears. Launches and read-aheads go before the round-robin
  pick's commit and read.
* The round-robin pick no longer holds links: release 1.5's ``pick_claim``, ``pick_held``, ``pick_lost``,
  ``pick_beside``, ``pick_fence`` and ``pick_first`` go, since no cleared fence with a dispatch reaches that pick.
* The bench's fence order phase (``fence_release_order`` in fence_four) gains loaded links: queue 0's fence is taken
  into the fenced pick with R at 1 to 20 cycles, and the descriptors 0 of queues 1 to 4 are submitted while every
  engine holds ready low, then taken in one cycle on four links, which the bench checks at the ports. Four orders
  run that way: 0000 without R, and 1000, 1110 and 0000 while queue 5's R streams (offsets 40, 41 and 43 after its
  first AR, where release 1.5 fails). ``+fence_loaded=1`` runs one order alone that way. The earlier orders are as
  they were.

``make sim-dispatch-bad`` now runs the bench on release 1.5's ``bde_dispatch.sv`` too (this patch's RTL part taken
back) and on release 1.4's (both later patches taken back). Release 1.5's fails the four new orders, each with one
fence at 8 cycles, and passes the rest; release 1.4's fails as before.

Fence figures, in cycles from each fence's own status, queues 1 to 4 where the order names four:

========================================== ==================== ====================
Phase                                      Release 1.6          Release 1.5
========================================== ==================== ====================
order 0000, loaded links                   4, 5, 6, 7           5, 6, 7, 8 (fails)
order 1000, loaded links, R streaming      6, 4, 5, 6           7, 5, 6, 8 (fails)
order 1110, loaded links, R streaming      7, 4, 6, 6           7, 7, 8, 6 (fails)
order 0000, loaded links, R streaming      5, 4, 6, 7           5, 6, 7, 8 (fails)
order -010                                 4, 5, 5              5, 6, 6
order 1010                                 5, 4, 6, 5           6, 5, 7, 6
order 1--0, R streaming                    7, 6                 7, 6
order 1110, R streaming                    5, 6, 6, 5           6, 7, 7, 7
beside a kept fenced pick                  4, 5, 5, 6           5, 6, 6, 7
four with a fifth fence holding a link     4, 5, 6, 7           4, 6, 6, 7
every queue in turn (16 fences)            4 or 5               4 to 6
every other fence, fence to fence_full     as release 1.5       fence by fence
========================================== ==================== ====================

Every other bench figure is release 1.5's: the virus run 500.0 dispatches and 500.0 records per kcycle, the
collision run 490.4 with the engines at 256 cycles and a worst slot release of 5 cycles, and the abort cases of the
errors run 4 of 20 and 128 of 144. fence_four, fence_full and fence_three also pass with NSLOTS at 64 (a local run
with the top's and the bench's NSLOTS set to 64).

Sweeps
------

A sweep outside the bench ran every order of the four statuses alone (``+fence_order_only``), 80 orders, with and
without loaded links, without R and with R streaming at each offset from 36 to 49 cycles after queue 5's first AR:
2,400 runs, on release 1.6 and on release 1.5 with the same bench.

=============================== ================= =================
Sweep, 80 orders each           Release 1.6       Release 1.5
=============================== ================= =================
no R                            none over 7       none over 7
R streaming, offsets 36 to 49   none over 7       none over 7
loaded links, no R              none over 7       2 over 7, worst 8
loaded links, R streaming,      none over 7       33 over 7, worst 8
offsets 36 to 49                                    (6 at offset 40)
=============================== ================= =================

The worst figure of release 1.6 in the sweep is 7 cycles. The sweep shows what the bench's orders stand for; it is
not a proof, and it holds no more than four fences released within two cycles. Two limits of the design, derived in
the design specification (Fence) and reached by no run, remain: rows commit one a cycle, so six fences released
within two cycles cannot all meet 7 cycles, and while R streams, with at most two bank reads in three cycles, at
most two fences released together with no link can.

A stress harness outside the bench (the dispatch stress phase with other seeds for its batches, the engines and
the memory) ran 120 seeds on release 1.6 and 60 on release 1.5. No run dispatched a descriptor twice or broke a
check of the reference model other than its own fence release timing, which failed in 19 of release 1.6's seeds
and 22 of release 1.5's. The six failures traced were of two kinds, both seen on release 1.5 as well: a fenced row dropped
by an abort of its queue while the model's 7-cycle window ran, and a fence read ahead into a link whose engine kept
ready low while another link was free with ready high. The held fence waits for its own link's engine, so the
7-cycle release is missed there; it is listed as a weakness and not mended here. With aborts and random ready both
off, 80 seeds passed; with random ready alone, 2 of 40 failed, both of the second kind.

Mutants
-------

Sign-off's function checks on the copy (``--only lock,design,bench,coverage,mutants`` in a working tree, before run
@RUN@) passed, with coverage at 100% of lines and branches and four new survivors in ``bde_dispatch.sv`` on the
default draw, besides the work queues' 99:

* 23, queue 1's fault flag stuck at 1 where it decides whether a cleared fence may enter the fenced pick. A
  cleared fence whose link is held is kept out of the fenced pick, and with the mutant queue 1's is not; but it
  launches from its head in that cycle, and nothing is picked then, unless its link is being loaded by another
  commit in the same cycle. No bench run makes a commit load a cleared fence's link. With the mutant written into
  a copy, the four fence runs pass and the 720 single orders named under 102 and 109 found none over 7 cycles.
* 29, queue 4's urgent flag inverted where its context has faulted and its head row is a cleared fence. The flag
  then differs only while that row is not ready and its queue not yet poisoned, which needs a fence at the head
  whose row has not landed, or has a stale kind, when its context's last status comes with a fault; the round-robin
  pick could then take a row that is not ready. A directed case (a fault before a fence that waits at its head,
  beside a queue whose rows flow), traced on a copy with the mutant written in, did not reach that state, and was
  not kept.
* 102 and 109, the fenced pick's own link counted among the closed links, for link 1 and link 0. A load or a
  read ahead may then take the fenced pick's link before the closed link of another fence, and the fenced pick
  reads its row again later, a cycle of its release at most. With each mutant written into a copy, the four fence
  runs pass and 720 single orders (from loaded links 80 without R and 560 at R offsets 38 to 44, and 80 without
  loaded links or R) found none over 7 cycles. The same change on all four links at once fails fence_four's order 1110 from
  loaded links (8 cycles), so the bench does catch the wider fault.

So the default draw gives 28 of 30 and 17 of 20 (bars 26 and 14), against release 1.5's 30 of 30 and 19 of 20.
No test from the specification that catches any of the four was found in this work, and the design was not
changed for them.

Run 61: the layout in a working tree
------------------------------------

``make final`` on the copy with the five patches, in the working tree before the release commit: synthesis and the
whole flow in about 6 minutes at 8 threads, final DEF md5 2f795ec5.... The flow's own timing at the finish gave
+28.7 ps of setup slack, on a pclk-to-core_clk path with its bounded delay; sign-off's timing on the same layout
(``--only timing``) gave slack 42 of 42, setup +40.8 ps at SS in func, from ``list_count`` to ``shared_room`` in the
array buffer, and hold +8.7 ps at FF. Its four checks that rest on the timing audit (clocks, sdc, constrained,
exceptions) ran into the audit's 120-minute time-out, beside the bench sweeps above. The function checks
(``--only lock,design,bench,coverage,mutants``) passed: bench 16 of 16, whose runs took 47 s by sign-off's count,
coverage 100% of lines and branches, and mutants as above.

Run 62: release 1.6 from a clean checkout
-----------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of 5c133b9 with an empty build folder, 04:14 to 07:09: the
copy, synthesis (59,272 cells) and the flow in about 7 minutes, to the same final DEF as run 61 (2f795ec5...), then
the sign-off command, 166.9 minutes at 5 threads with a peak of 19.8 GB, beside the sweeps, ``make handoff`` and a
second audit described below. **SIGNOFF FAIL**: 24 checks passed, frozen, antenna, rebuilt, levels, faults and
record were not applicable, and clocks, sdc, constrained and exceptions failed, all four with "openroad had not
finished after 120 minutes (patience = 3 triples every time-out)". The audit had reached 3,200 of the 3,273 ports
of its second pass in func, and had finished in shift.

Among the passes: lock (rtl/ as locked), design, bench 16 of 16, coverage 100% of 1,383 lines and 553 branches,
mutants 28 of 30 and 17 of 20, gatesim 24 of 24, equiv and rtl 6 of 6 (2,591 outputs and 18,559 registers proved
equal to the synthesized netlist and to the copy's RTL), lvs, drc 0 violations, routing, placement, macros, grid,
crossings, structure, electrical, parasitics, corners, slack 42 of 42, power 80.67 mW at virus load, static IR drop
9.13 mV on VSS and 8.34 mV on VDD (1.30% and 1.19% of sign-off's 0.70 V; 1.45% and 1.32% of 0.63 V), wire length
828,131 um, and goals 6 of 6 (setup at least 25 ps, BIST within 20,000 cycles). The run wrote the ``gardon_bde``
rows of ``runs/signoff.csv``; the four figures that the audit gives (timed and excepted endpoints, exceptions,
bounded delays) are missing from them.

=========================== ======================= =======================
Check                       Release 1.6 (run 62)    Release 1.5 (run 59)
=========================== ======================= =======================
Setup, func, SS             +40.8 ps                +62.6 ps
Setup, func, TT / FF        +225.7 / +309.7 ps      +224.2 / +314.1 ps
Hold, func, SS / TT / FF    +29.0 / +17.6 / +8.7 ps +21.4 / +13.2 / +8.6 ps
Setup, shift, SS            +3,896 ps               +3,807 ps
Hold, shift, FF             +8.7 ps                 +8.6 ps
=========================== ======================= =======================

The worst setup path at SS runs from the array buffer's ``list_count`` of queue 1 to its ``shared_room``, inside
the fetch room logic, which the patch does not touch; release 1.5's path from ``axi_wready`` to the writer's
``retire_next`` is not among the worst now. The own checks of ``make signoff`` passed, with the utilization printed
against the band:

============================== ==============================================================================
Check                          Run 62
============================== ==============================================================================
Utilization, core less         53.2% (18,666 of 35,118 um2), printed against the 51 to 53% band
keep-out
Floorplan and scan targets     every other target holds: 26 core chains of 578 or 579, 6 pclk chains of 585 or
                               586
core_clk skew, SS / TT / FF    46.9 / 37.7 / 31.7 ps
pclk skew, SS / TT / FF        22.4 / 15.9 / 13.1 ps
SLVT share                     2.4% (1,794 of 74,375)
Scan shift, every chain        PASS, 32 chains
Four-state reset               PASS, 15 control outputs known for 400 core cycles
============================== ==============================================================================

All 3,560 pins of the final DEF and the die area equal those of release 1.5's DEF (run 59; a one-off comparison
of the PINS sections). ``make handoff`` in the clone, beside the sign-off run (26 minutes), read every view back
with PASS at every corner, the models within 1.76, 1.58 and 0.87 ps of the flat block at SS, TT and FF over 3,273
ports, core_clk's minimum period 1,147.10, 814.46 and 706.30 ps. ``make picture`` and ``make ir-map`` in the clone
drew ``runs/layout.png``, ``layout_grid.png``, ``ir_vdd.png`` and ``ir_vss.png`` (worst nodes at the gather SRAMs).

The timing audit
----------------

Run 60 audited release 1.5's routed block in 60 minutes. To tell the machine from the design, the audit of run 60's
database and that of run 62's were started again side by side on an otherwise quiet machine: after 12 minutes the
first pass had reached 388 ports for release 1.5 and 257 for release 1.6, so both would run far longer than run
60's hour, release 1.6's about half as long again. The audit is one thread per mode and reads the extracted
parasitics; its time on this machine, not the change, is what ran past the time-out. The configuration's patience
goes from 2 to 6 (acd875b), which the next ``make signoff`` takes.

Runs 63 and 64: the audit with more patience
--------------------------------------------

Run 63 ran the four checks alone (``--only clocks,sdc,constrained,exceptions``) with patience 6 on the working
tree's build, whose final DEF is run 62's, from 06:37. Run 64, ``make signoff SIGNOFF_FLAGS=--record`` in a clean
clone of 99828b7 with patience 6, started at 07:16 beside it; with both audits sharing the machine neither would
have ended before this release had to be written down, so run 64 was stopped at 07:25, in its sign-off, to leave the
machine to run 63. Run 63 passed all four: exceptions 3 of 3, clocks 16 of 16, constrained 19 of 19 and sdc 21 of
21, with 81,516 timed endpoints, 17 exceptions, 894 excepted endpoints and bounded delays of at most 11.176 ns. Its
audit took 117 minutes in func (06:49 to 08:46), its first 45 beside the end of run 62, run 64 and other work, and less in
shift. With run 62's 24 passes, every check has passed on release 1.6's layout, though not in one run, and the four
rows leave signoff/pending. The audit's four figures are not in ``runs/signoff.csv``, which only a whole run with
``--record`` writes.

Landing check
-------------

A clean clone of acd875b ran ``.ci/run``: 7 passed, 0 failed in 13 minutes, and one of 64d020a the same in 12. CI's early sign-off passed the sdc,
constrained and exceptions checks on release 1.6's placed block, also with the four rows of signoff/pending in
place (a run in that clone). ``make sim-dispatch-bad``, ``make sim-bench-bad`` (14 inputs) and ``make sim-misses``
behave as they must.

Not run
-------

A ``make signoff`` of release 1.6 that ends, the release bars (``--release``), other mutant draws on the copy, and
``make signoff`` at 5224c1b or at c061c3b.
