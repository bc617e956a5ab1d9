Runs
====

Each run of the layout flow that decided something, in order. Slacks are the flow's own: after the clock tree on
placement estimates, after routing on the flow's extraction, and in sign-off's rows on sign-off's extraction (worst
over modes and corners). Setup is at the slow corner, hold at the fast one. Overflow is the global route's last
count of tracks over capacity. Area is standard cells and macros after detailed routing.

== =========================================== ============== =========== ========= =========== ======== === ==========
#  Change                                      Stage reached  Setup WNS   TNS       Hold WNS    Overflow DRC Area (um2)
== =========================================== ============== =========== ========= =========== ======== === ==========
1  SRAM clocks on the nearest register leaf    clock tree     +10.8 ps    0         +9.3 ps     n/a      n/a n/a
2  Own buffer for each SRAM clock              clock tree     +45.0 ps    0         +10.0 ps    n/a      n/a n/a
3  Hold margin 5 ps                            global route   +39.1 ps    0         +5.2 ps     stopped  n/a n/a
4  SRAMs placed by place_macro                 global route   +29.2 ps    0         +5.5 ps     94       n/a n/a
5  Density cap in the floorplan                placement      n/a         n/a       n/a         n/a      n/a n/a
6  Cap in global placement, east half, 45%     global route   +31.0 ps    0         +5.0 ps     137      n/a n/a
7  Cap over the full width, 24 um, 45%         global route   +38.3 ps    0         +6.8 ps     49       n/a n/a
8  Cap 30 um, 38%                              global route   +20.5 ps    0         +5.9 ps     3        n/a n/a
9  Cap 32 um, 35%                              detailed route +31.3 ps    0         +6.5 ps     1        676 18,314
10 Gather SRAMs off the M5 tracks              GDS, sign-off  +41.0 ps    0         -61.2 ps    6        0   n/a
11 M4-M7 reserve 15%                           GDS            +43.4 ps    0         +5.3 ps     0        0   18,339
12 Scan inputs timed in the flow, port buffers GDS            +56.8 ps    0         +3.1 ps     0        0   18,394
13 SRAMs on a 2.16 um grid, doubled mesh       GDS, sign-off  +55.6 ps    0         +3.1 ps     0        0   18,401
14 M8/M9 mesh every 5.4 um                     GDS, sign-off  +59.3 ps    0         +2.6 ps     0 (1)    0   18,408
15 Clean checkout of 768c841, RTL as frozen    GDS, sign-off  +59.3 ps    0         +2.6 ps     0 (1)    0   18,408
16 Clean checkout, fenced rows read ahead      GDS, sign-off  +56.9 ps    0         +4.2 ps     0 (1)    0   18,668
17 Clean checkout, held fence launches at once GDS, sign-off  +59.5 ps    0         +4.2 ps     0 (1)    0   18,739
18 Scan chains reordered by clock leaf         GDS, sign-off  +48.0 ps    0         +1.7 ps     0 (1)    0   18,406
19 Clean checkout of a9a581e, stopped          GDS, sign-off  +48.0 ps    0         +1.7 ps     0 (1)    0   18,406
20 Clean checkout of 9244623                   GDS, sign-off  +48.0 ps    0         +1.7 ps     0 (1)    0   18,406
21 Hold repaired to 10 ps in the flow          GDS, sign-off  +70.2 ps    0         +3.9 ps     0 (1)    0   18,418
22 Release 1.0, clean checkout of 8836b35      GDS, sign-off  +70.2 ps    0         +3.9 ps     0 (1)    0   18,418
23 Fence fix, cap north of the keep-out        GDS, sign-off  +41.1 ps    0         +4.9 ps     0 (4)    0   18,204
24 Own scan-out buffers, input hold +8 ps      GDS, sign-off  +47.1 ps    0         +8.8 ps     0        0   n/a
25 Buffers at the input pins, clean checkout   GDS, sign-off  +46.6 ps    0         +8.0 ps     0        0   18,377
26 Synchronizer stages off the chain ends      GDS, sign-off  +58.6 ps    0         +9.5 ps     0        0   n/a
27 Release 1.1, clean checkout of d406893      GDS, sign-off  +58.6 ps    0         +9.5 ps     0        0   18,367
32 BIST backgrounds ECO on run 27              GDS, sign-off  +6.0 ps     0         +9.5 ps     n/a      0   18,593
34 ECO sign-off with --record                  GDS, sign-off  +6.0 ps     0         +9.5 ps     n/a      0   18,593
35 Clean clone of df32d2b, both layouts        GDS            n/a         n/a       n/a         n/a      n/a n/a
36 Release 1.2, clean checkout of a1d0b92      GDS, sign-off  +6.0 ps     0         +9.5 ps     n/a      0   18,593
37 Releases 1.1 and 1.2 side by side, -j 5     sign-off       n/a         n/a       n/a         n/a      n/a n/a
38 Fetch ECO, new cells beside their loads     detailed route n/a         n/a       n/a         384      >1k n/a
39 Fetch ECO, cells spread to 75%              placement      -32.8 ps    n/a       n/a         n/a      n/a n/a
40 Fetch ECO, cells spread to 85%              GDS, sign-off  +33.9 ps    0         +7.8 ps     143      0   18,695
41 Sign-off of run 40 with --record            sign-off       +33.9 ps    0         +7.8 ps     n/a      0   18,695
42 Netlist step corrected                      GDS, sign-off  +32.8 ps    0         +9.3 ps     128      0   18,699
43 Last repair on extracted wires              GDS, sign-off  +30.7 ps    0         +9.3 ps     128      0   18,699
44 Sign-off of run 43 with --record            sign-off       +30.7 ps    0         +9.3 ps     n/a      0   18,699
45 Final bench on run 43's layout              sign-off       n/a         n/a       n/a         n/a      n/a n/a
46 Clean clone of 0a5543b, three layouts       GDS            n/a         n/a       n/a         n/a      n/a n/a
47 Run 43's layout with --release              sign-off       +30.7 ps    0         +9.3 ps     n/a      0   18,699
48 Release 1.3, clean checkout of 79dea9e      GDS, sign-off  +30.7 ps    0         +9.3 ps     n/a      0   18,699
49 Release 1.4 ECO, abort reloads the pick     GDS            -5.1 ps     n/a       +9.8 ps     n/a      n/a n/a
50 Hold flag from flops and the take           GDS            -14.4 ps    n/a       +9.7 ps     n/a      n/a n/a
51 Hold flag kept by itself                    GDS, sign-off  -27.6 ps    n/a       +9.2 ps     n/a      n/a n/a
52 Hold flag on the pick's clock gate          netlist        n/a         n/a       n/a         n/a      n/a n/a
53 As 52, substitution by value                GDS, sign-off  +25.5 ps    0         +9.3 ps     n/a      0   18,749
54 Full sign-off of run 53 with --record       sign-off       +25.5 ps    0         +9.3 ps     n/a      0   18,749
55 Release 1.5 ECO trial                       trial          n/a         n/a       n/a         n/a      n/a n/a
56 Release 1.5 ECO layout                      netlist        n/a         n/a       n/a         n/a      n/a n/a
57 Four narrower forms of the ECO, trials      trial          n/a         n/a       n/a         n/a      n/a n/a
58 Patches applied to rtl/, CI                 CI             n/a         n/a       n/a         n/a      n/a n/a
59 Release 1.5, new layout, clean checkout     GDS, sign-off  +62.6 ps    0         +8.6 ps     n/a      0   18,702
60 make signoff at c3e1cc5, clean checkout     GDS, sign-off  +62.6 ps    0         +8.6 ps     n/a      0   18,702
61 Release 1.6, new layout, working tree       GDS, timing    +40.8 ps    0         +8.7 ps     n/a      0   18,666
62 Release 1.6, clean checkout, --record       GDS, sign-off  +40.8 ps    0         +8.7 ps     n/a      0   18,666
63 Release 1.6, the timing audit alone         4 checks pass  n/a         n/a       n/a         n/a      n/a n/a
64 make signoff at 99828b7, patience 6         stopped        n/a         n/a       n/a         n/a      n/a n/a
== =========================================== ============== =========== ========= =========== ======== === ==========

Rows 10, 13 and 14 were judged by sign-off, row 13 with ``--only slack,electrical,ir``. Row 13 also moved the
SRAMs onto a grid where rows and M4 tracks meet, capped density east of the keep-out and cut the M4-M7 reserve
to 5%. Run 10's hold is shift mode's, from the scan inputs. In run 14 the router's table of the first global route shows no overflow on any layer; after
the repairs it notes one gcell edge over its adjusted capacity, with free tracks on it, and detailed
routing ends with no marker.

Rows 15 to 22 are builds of ``make signoff`` with sign-off's figures, all but row 18 and row 21 from clean
checkouts. Row 18 was built from row 17's placement in a working tree and judged by sign-off in part. Row 19
rebuilt it from a clean checkout with the same final DEF, and the machine was shut down during sign-off's audit of
the exceptions, after every other check had passed; its verdict is not recorded. Row 20 built the same layout
again from a clean checkout and gave SIGNOFF PASS. Row 21 raised the flow's hold margin from 5 to 10 ps, in a
working tree, and was judged by sign-off in full with ``--record``, which wrote ``runs/signoff.csv``. Row 22 is
release 1.0 (``runs/signoff_clean.rst`` and ``runs/release_1_0.rst``). Row 23 is the RTL change for four fences
with every slot busy, with density capped north of the keep-out, built from a clean checkout (synthesis at
5dd4620, placement onward at e6cd863, sign-off at ab29d9a, which has the same RTL, constraints and flow settings):
``make signoff`` passed every check but ``record``, whose setup slack had moved from run 21's figure, and every own
check (``runs/fence_full.rst``).

Row 24 is a trial build of commit b9d0e89 in a working tree, judged by sign-off's slack and routing checks only:
each scan output has a buffer of its own, and the layout flow asks 8 ps more hold at the functional inputs. Its
area was not kept. Row 25 added a buffer at the pin of every engine, AXI and APB input and was built from a clean
checkout of e16bb5b with ``make signoff``: every check passed but ``crossings`` (a synchronizer's first stage ended
a scan chain) and ``record`` (wire length 2.5% over the recorded figure), and every own check passed. Row 26 keeps
those stages off the chain ends (commit 6f2f57b), and was first judged by sign-off's crossings, slack and routing
checks in a working tree, whose ``--record`` then renewed the routing and slack figures of ``runs/signoff.csv``.
Run 26 then built commit 24ab55c, which holds that record file, from a clean checkout with ``make signoff`` and
``make handoff`` (``runs/release_1_1.rst``). The final DEFs of the working-tree build and of run 26 have the same
checksum. Row 26's figures are the working-tree build's. Run 26's sign-off had passed 23 checks and failed none
when it was stopped before its verdict, and its area was not reported. Row 27 is release 1.1: a clean checkout of d406893, which differs
from 24ab55c in records and documents only, built the same final DEF again, and ``make signoff`` gave SIGNOFF PASS
with every own check passing, ``make handoff`` read back every view with PASS and the release run SIGNOFF PASS
(``runs/release_1_1.rst``). Its area is the own utilization check's routed cell and macro area.

Runs 28 to 31 and 33 are mutant draws of the bench, which build no layout (``runs/mutant_draws.rst``). Row 32 is the
functional ECO of release 1.2 (``make eco-bist``) on run 27's final database, in a working tree, with sign-off's
slack figures and the own utilization check's area (its global route is incremental, so no overflow is counted). It
was first judged by sign-off's ``frozen``, ``equiv`` and ``slack`` checks, which passed; a first build without
repair on global-route parasitics had missed setup by 13.2 ps. Its full sign-off then passed every check but
``record``, for want of a row (``runs/eco_bist.rst``). Row 34 judged the same layout in full with ``--record`` in a
working tree of d743417: SIGNOFF PASS, 29 checks passed, and the row that it wrote in ``runs/signoff.csv``. Row 35 is
a clean clone of df32d2b built with ``make eco-bist`` alone, from an empty build folder: release 1.1's final DEF came
out with run 27's checksum (5c39cc44...) and the ECO's with run 34's (3fdb2351...), in about 9 minutes at 8 threads (an
earlier clone of a495294 had stopped with no rule for release 1.1's final database, fixed in df32d2b). The
patched copy's mutant draws on seeds other than the default were run in that clone after it was brought to
b77377c. Row 36 is release 1.2 (``runs/release_1_2.rst``).

Row 37 ran release 1.1's and release 1.2's sign-offs side by side at 5 threads each in a clean clone of 7c7dfc7 to
measure their memory; they were stopped 80 minutes in, during the exceptions audit, to make room for run 41. Rows 38
to 43 are release 1.3's ECO on release 1.2's database (``runs/release_1_3.rst``): their setup and hold are sign-off's
where the stage says so (frozen and slack, run 41 in full), run 39's the placement estimate after repair, and
overflow the incremental global route's. Row 44 is run 43's layout signed off in full (SIGNOFF PASS), row 45 its
function checks and seven mutant draws on the final bench, row 46 a clean clone that built all three layouts with
their checksums, row 47 the release bars on run 43's layout (SIGNOFF PASS). Row 48 is release 1.3's release run: ``make signoff`` with its release bars from a clean checkout, SIGNOFF PASS on all three configurations in 241 minutes. Run 38's DRC column stands for detailed routing's count when it was stopped, 1,069 to 1,247 over its last passes.

Records
-------

* SRAM clocks on the register tree: runs 1 to 3.
* Global route under the engine pins: runs 4 to 9, 11 and 13.
* Detailed route at the gather SRAMs: runs 9 and 10.
* First sign-off: run 10.
* Static drop: runs 10, 13 and 14.
* Final sign-off: run 14.
* Sign-off from a clean checkout, the scan reorder, the hold margin, worst paths and cell classes, and
  release 1.0: runs 15 to 22.
* Four fences with every slot busy, and the route north of the keep-out: run 23.
* The timing models' read-back, the input ports' hold, and release 1.1: runs 24 to 27 (``runs/release_1_1.rst``).
* The bench against several mutant draws: runs 28 to 31 and 33, sign-off's mutant check alone, which builds no layout
  (``runs/mutant_draws.rst``).
* The BIST data backgrounds as an ECO on release 1.1, with its trial figures: run 32 (``runs/eco_bist.rst``).
* Release 1.2: runs 34 to 36 (``runs/release_1_2.rst``).
* Memory of the sign-off runs, and release 1.3: runs 37 to 48 (``runs/release_1_3.rst``).
* Release 1.4: runs 49 to 54 (``runs/release_1_4.rst``).
* Release 1.5: the ECO that did not fit, and the new layout: runs 55 to 60 (``runs/release_1_5.rst``).

The ECO stage (``make eco``) was tried once on the trial build of run 14: one round on extracted wires kept setup
at +46.9 ps and hold at +5.3 ps in the flow's own timing. The final sign-off left no violation for it, so the final
block does not go through it. ``runs/signoff.csv`` is written by the sign-off command's ``--record``. Its rows of
``gardon_bde`` hold release 1.6's figures from run 62, without the four that its unfinished timing audit would have
given; those of the earlier releases' configurations stay as their runs wrote them.

The layout pictures ``layout.png`` and ``layout_grid.png`` are drawn from run 62's final DEF, and the IR maps
``ir_vdd.png`` and ``ir_vss.png`` from run 62's sign-off; those of releases 1.1 to 1.5 stand at their release
commits, and those of releases 1.2 to 1.4 in ``ir_1_2`` to ``ir_1_4``. ``make picture`` draws ``layout.png`` (standard cells by unit, with
``scripts/layout_picture.py``) and ``layout_grid.png`` (the supply grid on M5 to M9, by the open tool's viewer
through ``flow/picture.tcl``). ``make ir-map`` draws ``ir_vdd.png`` and ``ir_vss.png`` with ``scripts/ir_map.py``
from the node voltages of the final sign-off's ir check, with the bump pads, the SRAMs, the keep-out, the clock
buffers and the worst node marked. The captions of ``layout.png`` and of the maps name their generator.
