Release 1.2
===========

Release 1.2 is commit a1d0b92: release 1.1's sources, with the BIST data backgrounds as a functional ECO on release
1.1's routed database (``eco/bist_backgrounds.patch``, ``make eco-bist``, ``runs/eco_bist.rst``). Three runs led
to it, numbered as in ``runs/runs.rst``.

Run 34: the record
------------------

The ECO's layout of run 32 was judged in full with ``signoff run signoff/gardon_bde_bist.toml --record --out
build/signoff_bist_rec -j 8`` in a working tree of d743417, 10:34 to 12:23: **SIGNOFF PASS**, 29 checks passed and
antenna, rebuilt, levels, faults and record not applicable (record because the run wrote the figures). Its 20
figures went into ``runs/signoff.csv`` as the rows of ``gardon_bde_bist`` (commit a1d0b92), and the record miss
left ``signoff/pending``. The own checks of the routed block (``make own-checks-bist``) and ``make handoff`` of
release 1.2 first ran in the same tree and passed.

Run 35: the layouts from an empty build folder
----------------------------------------------

A clean clone of a495294 stopped at once in ``make eco-bist``: the ECO's first step read release 1.1's final
database, which no rule made, since a build in use always had it. Commit df32d2b makes it with the GDS. A clean
clone of df32d2b then built both layouts with ``make eco-bist`` alone in about 9 minutes at 8 threads: release
1.1's final DEF with run 27's checksum (5c39cc44...) and the ECO's with run 34's (3fdb2351...). The same clone,
brought to b77377c, drew the patched copy's mutants on eleven seeds (``runs/mutant_draws.rst``).

Run 36: commit a1d0b92, the release
-----------------------------------

Two clean clones of a1d0b92, each with an empty build folder under ``/var/cache``:

* First clone: ``make signoff SIGNOFF_BIST_FLAGS=--release``, 12:23 to 14:26 (123 minutes at 7
  threads for each sign-off run). It built release 1.1's layout and the ECO in about 9 minutes: the final DEFs
  have run 27's and run 34's checksums (5c39cc44... and 3fdb2351...). It then started both sign-off runs side by
  side and ran the own checks of both routed blocks, which passed:

  ============================== ================================ ================================
  Own check                      Release 1.1 (base)               Release 1.2 (ECO)
  ============================== ================================ ================================
  Utilization, core less         52.3% (18,367 of 35,118 um2)     52.9% (18,593 of 35,118 um2)
  keep-out
  Floorplan and scan targets     hold: 26 core chains of 576 or   hold: 26 core chains of 575 to
                                 577, 6 pclk chains of 585 or 586 578, 6 pclk chains of 585 or 586
  core_clk skew, SS / TT / FF    40.0 / 33.0 / 33.7 ps            41.2 / 35.9 / 35.9 ps
  pclk skew, SS / TT / FF        20.7 / 14.2 / 13.4 ps            20.6 / 14.2 / 13.5 ps
  SLVT share                     1.0% (725 of 72,328)             3.2% (2,423 of 74,700)
  Scan shift, every chain        PASS, 32 chains                  PASS, 32 chains
  Four-state reset               PASS, 15 control outputs known   PASS, 15 control outputs known
                                 for 400 core cycles              for 400 core cycles
  Placed cells                   72,328                           74,700
  ============================== ================================ ================================

  Release 1.2's sign-off with the release bars gave **SIGNOFF PASS**, 30 checks passed, with the record check
  passing all 22 of its figures against run 34's row. Its output, with blank lines left out and the build folder
  shortened:

  .. code-block:: text

      signoff 1.6d: gardon_bde_bist (block, asap7); logs in build/signoff_bist
      PASS  lock         1 of 1 items passed, 0 s
      N/A   rebuilt      no [[rebuilt]] view is listed
      N/A   antenna      the kit has no antenna rules
      PASS  placement    4 of 4 items passed, 113 s
      PASS  size         2 of 2 items passed, 145 s
      PASS  grid         7 of 7 items passed, 170 s
      PASS  structure    7 of 7 items passed, 174 s
              note: constant outputs that are listed: 149
              note: unread inputs that are listed: 100
      PASS  design       14 of 14 items passed, 241 s
      PASS  equiv        6 of 6 items passed, 459 s
              note: compared only with scan_en = 0
              note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 27 more
      PASS  frozen       11 of 11 items passed, 563 s
              note: placement: frozen.except allows 1160 changes
              note: clock_tree: frozen.except allows 21 changes
      PASS  lvs          7 of 7 items passed, 922 s
              note: black boxes with no layout, taken as their LEF pins: fakeram_256x64, fakeregfile_128x64
              note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
      PASS  crossings    10 of 10 items passed, 933 s
              note: mode shift only shifts scan chains, and was not searched
              note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
              note: listed with a reason, and not verified: other/core_rst_n
              note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
      PASS  parasitics   3 of 3 items passed, 1202 s
      PASS  electrical   13 of 13 items passed, 1203 s
              note: neither Liberty nor the SDC limits fanout
      PASS  slack        42 of 42 items passed, 1210 s
              note: paths that touch fakeram_256x64, fakeregfile_128x64 are estimates: the timing views are typical only
      PASS  corners      11 of 11 items passed, 1212 s
              note: one set of RC rules serves the slow and the fast corner
      PASS  coverage     3 of 3 items passed, 1255 s
      PASS  macros       11 of 11 items passed, 1255 s
      PASS  bench        16 of 16 items passed, 2032 s
      PASS  power        4 of 4 items passed, 2251 s
              note: activity comes from a run without cell delays, so glitch power is left out
              note: the power of fakeram_256x64, fakeregfile_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
      PASS  rtl          6 of 6 items passed, 2261 s
              note: compared only with scan_en = 0
              note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 27 more
      PASS  routing      6 of 6 items passed, 2729 s
              note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
      PASS  ir           2 of 2 items passed, 2795 s
              note: static, with ideal supplies: VDD over its 42 pin shapes on M9; VSS over its 38 pin shapes on M9
      PASS  gatesim      24 of 24 items passed, 3045 s
      PASS  drc          3 of 3 items passed, 3313 s
              note: black boxes with no layout, taken as their LEF pins: fakeram_256x64, fakeregfile_128x64
              note: the deck ran on 77 of the die's 384 windows; --seed draws others
              note: 85772 markers lie in 16 rules that stock blocks break too, and are not judged
      PASS  mutants      2 of 2 items passed, 3515 s
              note: survivor 98 (control): ../..build/eco/src/rtl/bde_wq.sv:166: '!leaving_tail[q]' stuck at 1, in the logic of u_core.u_wq.dispatch_context
      PASS  exceptions   3 of 3 items passed, 6569 s
      PASS  constrained  19 of 19 items passed, 6570 s
              note: timed by set_max_delay alone, with no port budget: core_rst_n, presetn
      PASS  clocks       16 of 16 items passed, 6571 s
      PASS  sdc          21 of 21 items passed, 6577 s
      N/A   levels       no macro is a hardened block with a gds and no netlist
      PASS  goals        8 of 8 items passed, 0 s
      N/A   faults       no [[fault]] is listed for this run
      PASS  record       22 of 22 items passed, 0 s
      figures: bench_dispatch_per_kcycle=500 bench_record_per_kcycle=500 bench_cycles=17130 bench_bist_cycles=17994 bench_window249_per_kcycle=500 bench_window256_per_kcycle=490.4 bench_small_batch_per_kcycle=161.2 synth_cells=58068 die_area_um2=36532 core_area_um2=35694 cell_area_um2=12285 wire_length_um=8.974e+05 power_mw=80.862 period_ns=1.176 setup_slack_ns=0.00602 hold_slack_ns=0.009509 timed_endpoints=81348 exceptions=17 excepted_endpoints=894 max_delays_ns=11.176
      SIGNOFF PASS gardon_bde_bist: 30 passed; not applicable: antenna, rebuilt, levels, faults

  Release 1.1's sign-off run in the same target did not finish: about 12 minutes in, with lock, placement,
  design, size, structure, grid and crossings passed, the kernel killed it for want of memory. Beside the two
  sign-off runs the machine ran ``make handoff`` in the second clone and two mutant draws of the patched copy
  (run 35), and the two sign-off runs' main processes held about 8 and 9 GB of the machine's 47. That this work
  beside them caused the kill was not shown, and the target does not fit the machine by itself either (``make
  signoff`` on 7c7dfc7, below). The mutant draws were stopped, and ``signoff run signoff/gardon_bde.toml --out
  build/signoff_full -j 7`` ran again in the same clone, 12:50 to 14:32: **SIGNOFF PASS**, 29 checks passed
  (frozen, antenna, rebuilt, levels and faults not applicable), the record check passing all 21 figures of release
  1.1's row. So ``make signoff`` as one target exited with an error, on the killed run alone; its IR maps and worst
  paths of release 1.1, which it drew after both runs had ended, read the second run's reports. Release 1.2's
  sign-off rests on this run's two verdicts, the ECO's from the target and release 1.1's from its run of its own,
  with the own checks of both blocks from the target.

* Second clone: ``make handoff`` built the same two layouts and wrote and read back release 1.2's
  views in 33 minutes: every view PASS (``build/handoff/readback.rpt``). The timing models agree with the flat
  block within 2.14 ps at SS (axi_bresp[1] hold), 1.56 ps at TT (axi_rdata[122] hold) and 0.78 ps at FF
  (axi_rdata[89] hold) on all 3,273 compared ports; the netlist with supplies links 186,850 instances with all
  373,700 supply pins on their rail.

``signoff/pending`` in the release commit holds one row, ``fetch_alternation``, a row of the project's own that
names no configuration: release 1.1's fetch arbitration, which release 1.2 keeps (README, Known weaknesses).

``make signoff`` on 7c7dfc7
---------------------------

``make signoff`` as of commit 7c7dfc7 does not fit this 47 GB machine by itself. In a clean-checkout run of ``make
signoff`` on 7c7dfc7, with nothing else running on the machine, the two sign-off runs started side by side with the
own checks of both blocks beside them. About five minutes later the kernel killed the ECO configuration's sign-off
run for want of memory, when its main process held 8.7 GB. Release 1.1's sign-off run went on to **SIGNOFF PASS**
(29 passed). The target exited with status 2, on the killed run and also on the ECO's IR map, which then had no IR
report to read. Release 1.2's verdicts stand on run 36 above, where each configuration passed in a run that
completed. ``make signoff`` is being scheduled so that it fits the machine, and no figure of that is recorded yet.

Timing of release 1.2
---------------------

Worst slack of each mode and corner, from sign-off's figures (``build/signoff_bist/report.json``); TNS is 0
everywhere:

====== ====== ============ ============
Mode   Corner Setup WNS    Hold WNS
====== ====== ============ ============
func   SS     +6.0 ps      +34.8 ps
func   TT     +218.5 ps    +20.8 ps
func   FF     +304.7 ps    +9.5 ps
shift  SS     +3,549.6 ps  +34.8 ps
shift  TT     +4,181.1 ps  +20.8 ps
shift  FF     +4,542.4 ps  +9.5 ps
====== ====== ============ ============

The worst paths, from ``make report-paths`` in the ECO's own checks (``build/flow/checks_bist/worst_paths.rpt``):

.. code-block:: text

    == func setup, SS
    1. slack 6.0 ps, group core_clk, arrival 1571.5 ps, required 1577.6 ps, 30 stages
      from u_bist.busy$_SDFFE_PP0P_ (unit u_bist) at (118.3, 44.7) um
      to   u_bist.background[2]$_SDFFE_PP0P_ (unit u_bist) at (77.2, 118.4) um
    2. slack 21.7 ps, group core_clk, arrival 1552.6 ps, required 1574.3 ps, 31 stages
      from u_bist.busy$_SDFFE_PP0P_ (unit u_bist) at (118.3, 44.7) um
      to   u_bist.background[1]$_SDFFE_PP0P_ (unit u_bist) at (35.3, 20.1) um
    3. slack 29.3 ps, group core_clk, arrival 1529.0 ps, required 1558.4 ps, 28 stages
      from u_core.u_batch_ctx.in_use[15]$_SDFFE_PP0P_ (unit u_core.u_batch_ctx) at (137.9, 45.0) um
      to   u_bist.background[0]$_SDFFE_PP0P_ (unit u_bist) at (223.8, 125.4) um
    == func hold, FF
    1. slack 9.5 ps, group core_clk, 2 stages
      from u_core.u_batch_ctx.g_context[6].count_q[12]$_DFF_P_ to u_core.u_batch_ctx.g_context[11].count_q[15]$_DFF_P_

The three worst setup paths end at the BIST's pass counter, ``background``, whose three bits the ECO placed beside
their loads in both groups: at (77, 118) and (35, 20) um in the west half and at (224, 125) um at the east edge.
Its next value reads ``busy`` and the batch contexts' ``in_use`` (a start is refused while a context is in use), so
the paths cross up to 166 um of the die in 28 to 31 stages. Release 1.1's worst setup path kept +58.6 ps; the
ECO's repair brought these to the flow's margin and no further. Hold is release 1.1's path, unchanged.

Figures before and after the ECO
--------------------------------

========================== ===================== =====================
Figure                     Release 1.1 (run 27)  Release 1.2 (run 36)
========================== ===================== =====================
setup slack, SS func       +58.6 ps              +6.0 ps
setup slack, TT / FF func  +219.1 / +304.3 ps    +218.5 / +304.7 ps
hold slack, FF             +9.5 ps               +9.5 ps
cells at synthesis         57,370                58,068
cells placed               72,328                74,700
cells added / removed      n/a                   3,532 / 1,160 (goals 5,164 / 2,318)
cells moved / resized      n/a                   0 / 0
nets rerouted              n/a                   6,513 (goal 12,192)
wire length                792,688 um            897,395 um
power at virus load        80.47 mW              80.86 mW
IR drop, VSS / VDD         9.15 / 8.34 mV        9.17 / 8.34 mV
core_clk skew, SS          40.0 ps               41.2 ps
clock-pin slew, TT         32.2 ps               48.4 ps
BIST run length            2,560 operations      17,920 operations, 17,994 cycles by the bench (goal 20,000)
========================== ===================== =====================

The IR drop is of 0.63 V in the own maps (``runs/ir_1_2/ir_vdd.png`` and ``ir_vss.png``, drawn by this run's
``make ir-map`` of the ECO; 1.46% and 1.32% of 0.63 V), and sign-off reports 1.31% and 1.19% of its 0.70 V. The
wire length's growth is read net by net in ``runs/eco_bist.rst``.

The release commit's bench has the fifth round of ``runs/mutant_draws.rst``. The commits after it on main add this
record, the README's and the integration notes' release 1.2 sections and the bench's sixth round (two fence
release cases in ``fence_full``), which changes no RTL, constraint or layout script; on that bench the sign-off
command's lock, design, bench and gatesim checks passed on release 1.1's layout, and the landing checks passed.

