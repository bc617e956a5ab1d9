Release 1.1
===========

Release 1.1 is commit d406893: main with the fence fix of run 23, timing models that read back within 5 ps of the
block, buffers at the input pins and the hold margin that they keep. Three whole sign-off runs were made from clean
checkouts for it, each cloned into a folder of its own under the project's folder with an empty build folder, at 8
threads. Run 27 signed it off.

Changes from release 1.0
------------------------

Release 1.1 has four changes from release 1.0, each for a failing case or check named in its commit:

* The fence fix, for the bench run ``fence_full`` (commit 5dd4620). Four fences released in one cycle with every
  slot busy, and the engine links freed only in the status cycle, took up to 9 cycles in release 1.0. The writer
  now announces back-to-back retirements, the gather writes the statuses at the head of the ring in ring order,
  and a held fence is launched into a slot freed in the cycle of its commit, so the four take 4, 5, 6 and 7
  cycles. Its layout needed a density cap north of the keep-out (commit e6cd863, run 23).
* Timing models that agree with the block. Each scan output has a buffer of its own (commit d62392f), since a
  buffer shared with a functional output made that output's clock-to-output arc follow the scan port's load. The
  model writer times each gate input on its own, as sign-off does. Every arc of the models carries the 5%
  derate, and the header says how a top derates the instance. Each engine, AXI and APB input has a buffer at its
  pin (commit e16bb5b). Before, such a port's first cell lay up to 90 um inside the block, and the timing model,
  which a top sees as a lumped pin load, read those ports up to 5.2 ps apart from the flat block. The buffers
  take 797 cells, and run 25's wire length was 2.5% over release 1.0's. ``make handoff`` passes at every corner
  within 2.15 ps (run 27).
* Hold margin at the input ports. The layout flow asks 8 ps more hold at the functional inputs (commit b9d0e89).
  In release 1.0 the two thinnest hold paths at FF started at status link 3's input bit 80 (+3.9 and +8.4 ps
  against a minimum input delay of 0), and in run 23 at link 3's bit 10 and link 1's bit 75 (+4.9 and +5.4 ps).
  From run 25 on, the five worst hold paths of each clock at FF lie inside the block, so the input ports keep
  more than those, and the block's worst hold is an internal path (+9.5 ps at FF in run 27). The margin at the
  ports is the layout flow's own, from its input minimum delay of -8 ps, and no port group has a figure of its
  own in the integration notes beyond that.
* A synchronizer's first stage is kept off the end of a scan chain also where its source reaches it through an
  inverter (commit 6f2f57b), after run 25's sign-off failed ``crossings`` on one such stage.

The figures that moved, with release 1.0's (run 22) in parentheses: setup +58.6 ps at SS (+70.2), hold +9.5 ps at
FF (+3.9, now inside the block, the input ports keeping more), core_clk skew 40.0 ps at SS (55.8), 57,370 cells
at synthesis (57,163) and 72,328 placed (72,042), wire length 792,688 um (772,216) and power 80.5 mW (80.6). The
IR drop stays at 1.45% on VSS and 1.32% on VDD of 0.63 V. The outline, pins, bumps, supplies, clocks, resets,
scan and port budgets are release 1.0's.

The commits on main after d406893 add this record, the documents' figures and ``make report-path-compare-bad``,
and change no source, script or setting that the layout, the views or sign-off read (the Makefile only gains
that target).

Run 25: commit e16bb5b
----------------------

``make signoff`` took 108 minutes and gave SIGNOFF FAIL on two checks, while every own check of the routed block
passed (utilization 52.3%, floorplan and scan targets, core_clk skew 38.9 ps at SS, SLVT 1.2%, scan shift through
32 chains, four-state reset). ``make handoff`` then wrote and read back every view with PASS in 16 minutes, the
timing models within 1.86 ps of the flat block at SS, 1.50 ps at TT and 0.98 ps at FF.

The two failures, from sign-off's output::

    FAIL  crossings    9 of 10 items passed, 278 s
            fail synchroniser/g_queue[*].u_queue_fifo.write_pointer: g_queue[1].u_queue_fifo.write_pointer[1] to
            g_queue[1].u_queue_fifo.u_write_pointer_sync.stage1[1]: stage 1 of 2 (...stage1[1]) must feed one
            flip-flop of its own clock and nothing else, and feeds ...stage2[1], scan_out[8]
    FAIL  record       20 of 21 items passed, 0 s
            fail wire_length_um: 7.9145e+05, recorded as 7.7222e+05 (within 1.54e+04)

The scan stitch keeps a synchronizer's first stage off the end of a chain, where the scan output would be a second
reader. It found a first stage by a flop driving its D pin directly, but the flops have only an inverted output,
and the source of this stage reached it through an inverter. The buffers at the input pins moved the placement,
so that this stage came last in chain 8. The stitch now follows D back through inverters and buffers (commit
6f2f57b); on the rebuilt layout sign-off's crossings, slack and routing checks passed, with setup +58.6 ps and
hold +9.5 ps. The wire length is 2.5% over release 1.0's with the 797 buffers at the pins, and ``--record`` with
the routing and slack checks renewed those figures of ``runs/signoff.csv`` from that layout (commit 24ab55c).

Since ``make signoff`` failed, the release run was not made on e16bb5b.

Run 26: commit 24ab55c
----------------------

``make signoff`` built the layout and ran sign-off, which had passed 23 checks, found 3 not applicable and failed
none after 44 minutes (mutants, its last report). It was stopped in its exceptions audit, with clocks,
constrained, sdc, levels, goals, faults and record to come, 68 minutes after sign-off began, so the run has no
verdict and the own checks that follow sign-off did not run. ``make handoff``, run in the same folder while
sign-off ran, wrote and read back every view with PASS in 21 minutes. ``make handoff-bad`` rejected every faulty
view on the same layout, built in a working tree of main. Run 27 built the same layout again and took sign-off to
its end.

Run 27: commit d406893, the release
-----------------------------------

Commit d406893 differs from 24ab55c in records and documents only (README, integration notes, ``runs/``), and run
27's final DEF has the same checksum as run 26's and as the working-tree build whose ``--record`` wrote
``runs/signoff.csv``. Beside it the machine ran ``make handoff`` and the release run in the same folder, and for
about 20 minutes a check of the path comparison and a landing check of a later commit, each in a folder of its own.

* ``make signoff``: **SIGNOFF PASS** (29 passed, 5 not applicable), and every own check of the routed block passed,
  in 118 minutes: 5 for synthesis and the layout flow, 110 for sign-off, whose audit of the exceptions ran for
  about 95 of them, and 3 for the own checks, the reports and the maps.
* ``make handoff``, started beside sign-off once the layout was written: every view written and read back with
  PASS (``build/handoff/readback.rpt``), in 20 minutes. The timing models agree with the flat block within 2.15 ps
  at SS (axi_bresp[1] hold), 1.56 ps at TT (axi_rdata[122] hold) and 0.78 ps at FF (axi_rdata[76] hold) on all
  3,273 compared ports, and with each clock's minimum period and earliest and latest insertion within 0.15 ps.
* ``signoff run signoff/gardon_bde.toml --release --out build/signoff_release -j 8``, started beside the
  exceptions audit of ``make signoff`` once every check that comes before the audit had passed in it:
  **SIGNOFF PASS** with the release bars (29 passed, 5 not applicable), in 109 minutes, with the same figures.

``signoff/pending`` was empty in the release commit, so the release has no open item. Its figures are those of
``runs/signoff.csv`` within the record check's 2%.

Sign-off's output in ``make signoff``, with blank lines left out and the build folder's path shortened:

.. code-block:: text

    signoff 1.6d: gardon_bde (block, asap7); logs in build/signoff_full
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 82 s
    PASS  placement    4 of 4 items passed, 83 s
    PASS  structure    7 of 7 items passed, 90 s
            note: constant outputs that are listed: 149
            note: unread inputs that are listed: 100
    PASS  design       14 of 14 items passed, 118 s
    PASS  grid         7 of 7 items passed, 123 s
    PASS  coverage     3 of 3 items passed, 249 s
    PASS  equiv        6 of 6 items passed, 321 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 27 more
    PASS  crossings    10 of 10 items passed, 403 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: listed with a reason, and not verified: other/core_rst_n
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  lvs          7 of 7 items passed, 754 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x64, fakeregfile_128x64
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  parasitics   3 of 3 items passed, 925 s
    PASS  electrical   13 of 13 items passed, 926 s
            note: neither Liberty nor the SDC limits fanout
    PASS  slack        42 of 42 items passed, 939 s
            note: paths that touch fakeram_256x64, fakeregfile_128x64 are estimates: the timing views are typical only
    PASS  corners      11 of 11 items passed, 941 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  bench        16 of 16 items passed, 945 s
    PASS  macros       11 of 11 items passed, 1252 s
    PASS  rtl          6 of 6 items passed, 1481 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 27 more
    PASS  power        4 of 4 items passed, 1701 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeram_256x64, fakeregfile_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  routing      6 of 6 items passed, 2120 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  gatesim      24 of 24 items passed, 2173 s
    PASS  ir           2 of 2 items passed, 2315 s
            note: static, with ideal supplies: VDD over its 42 pin shapes on M9; VSS over its 38 pin shapes on M9
    PASS  drc          3 of 3 items passed, 2551 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x64, fakeregfile_128x64
            note: the deck ran on 77 of the die's 384 windows; --seed draws others
            note: 84259 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 2730 s
            note: survivor 98 (control): rtl/bde_wq.sv:166: '!leaving_tail[q]' stuck at 1, in the logic of u_core.u_wq.dispatch_context
    PASS  exceptions   3 of 3 items passed, 6617 s
    PASS  clocks       16 of 16 items passed, 6619 s
    PASS  constrained  19 of 19 items passed, 6619 s
            note: timed by set_max_delay alone, with no port budget: core_rst_n, presetn
    PASS  sdc          21 of 21 items passed, 6626 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    figures: bench_dispatch_per_kcycle=500 bench_record_per_kcycle=500 bench_cycles=17130 bench_window249_per_kcycle=500 bench_window256_per_kcycle=490.4 bench_small_batch_per_kcycle=161.2 synth_cells=57370 die_area_um2=36532 core_area_um2=35694 cell_area_um2=12059 wire_length_um=7.9269e+05 power_mw=80.471 period_ns=1.176 setup_slack_ns=0.058557 hold_slack_ns=0.009513 timed_endpoints=81280 exceptions=17 excepted_endpoints=894 max_delays_ns=11.176
    SIGNOFF PASS gardon_bde: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks that followed, from the same target's output:

.. code-block:: text

    utilization 52.3% of the core less the keep-out (18367 of 35118 um2), routed target 52%
    Floorplan and scan targets hold.
    func   slow     core_clk  skew   40.0 ps over 14995 pins,  477.2 ps to  517.2 ps
    func   slow     pclk      skew   20.7 ps over  3515 pins,  401.8 ps to  422.5 ps
    func   typical  core_clk  skew   33.0 ps over 14995 pins,  331.4 ps to  364.4 ps
    func   typical  pclk      skew   14.2 ps over  3515 pins,  278.8 ps to  293.0 ps
    func   fast     core_clk  skew   33.7 ps over 14995 pins,  246.8 ps to  280.4 ps
    func   fast     pclk      skew   13.4 ps over  3515 pins,  206.8 ps to  220.1 ps
    standard cells 72328: RVT 69095, LVT 2508, SLVT 725 (1.0%, limit 25%)
    SCAN SHIFT PASS: 32 chains
    RESET X PASS: 15 control outputs known for 400 core cycles after reset
    VDD: worst node 8.34 mV (1.32% of 0.63 V) at u_core.u_gather.u_bytes_ram.u_macro (228.5, 96.9) um
    VSS: worst node 9.15 mV (1.45% of 0.63 V) at u_core.u_gather.u_fault_ram.u_macro (228.5, 59.8) um

The floorplan check lists 26 core_clk chains of 576 or 577 flops and 6 pclk chains of 585 or 586 before its verdict.
The skew lines are shortened to their figures (the report also names the pins of the earliest and the latest
arrival), and shift mode's are the same as func's. The IR maps ``runs/ir_vdd.png`` and ``runs/ir_vss.png`` were drawn by this run.

Timing of run 27
----------------

Worst slack of each mode and corner, from sign-off's figures (``build/signoff_full/report.json``); TNS is 0
everywhere:

====== ====== ============ ============
Mode   Corner Setup WNS    Hold WNS
====== ====== ============ ============
func   SS     +58.6 ps     +34.8 ps
func   TT     +219.1 ps    +20.8 ps
func   FF     +304.3 ps    +9.5 ps
shift  SS     +3,566.3 ps  +34.8 ps
shift  TT     +4,194.1 ps  +20.8 ps
shift  FF     +4,551.7 ps  +9.5 ps
====== ====== ============ ============

The worst paths, from ``make report-paths`` in that run (the three worst setup paths at SS in func and the three
worst hold paths at FF in func and in shift, with their units, places and the distance between start and end).
They are the same paths, with the same figures, as those of the working-tree build that ``runs/setup_compare.rst``
compares with run 22:

.. code-block:: text

    == func setup, SS (build/signoff_full/timing/func/SS/setup.rpt)
    1. slack 58.6 ps, group core_clk, arrival 1482.9 ps, required 1541.5 ps, 20 stages
      from u_core.u_slot_ring.read_pointer[0]$_SDFFE_PP0P_ (unit u_core.u_slot_ring) at (178.4, 93.0) um
      to   u_core.u_slot_ring.count[6]$_SDFF_PP0_ (unit u_core.u_slot_ring) at (113.4, 85.5) um
      distance 72.6 um (Manhattan)
      slowest stages: FAx1_ASAP7_75t_R _086244_/SN 101.8 ps; OR2x4_ASAP7_75t_R remap11325/Y 89.8 ps; SDFHx4_ASAP7_75t_L u_core.u_slot_ring.read_pointer[0]$_SDFFE_PP0P_/QN 81.8 ps
    2. slack 61.1 ps, group core_clk, arrival 1484.8 ps, required 1546.0 ps, 20 stages
      from u_core.u_slot_ring.read_pointer[0]$_SDFFE_PP0P_ (unit u_core.u_slot_ring) at (178.4, 93.0) um
      to   u_core.u_slot_ring.ring_full$_SDFF_PP0_ (unit u_core.u_slot_ring) at (114.3, 86.0) um
      distance 71.1 um (Manhattan)
      slowest stages: FAx1_ASAP7_75t_R _086244_/SN 92.5 ps; OR2x4_ASAP7_75t_R remap11325/Y 89.8 ps; SDFHx4_ASAP7_75t_L u_core.u_slot_ring.read_pointer[0]$_SDFFE_PP0P_/QN 81.8 ps
    3. slack 65.2 ps, group core_clk, arrival 1506.9 ps, required 1572.0 ps, 21 stages
      from u_core.u_slot_ring.read_pointer[0]$_SDFFE_PP0P_ (unit u_core.u_slot_ring) at (178.4, 93.0) um
      to   u_core.u_writer.build_base[6]$_DFF_P_ (unit u_core.u_writer) at (147.7, 15.8) um
      distance 107.9 um (Manhattan)
      slowest stages: OR2x4_ASAP7_75t_R _086600_/Y 90.5 ps; OR2x4_ASAP7_75t_R remap11325/Y 89.8 ps; BUFx3_ASAP7_75t_R rebuffer15991/Y 82.5 ps

    == func hold, FF (build/signoff_full/timing/func/FF/hold.rpt)
    1. slack 9.5 ps, group core_clk, arrival 264.7 ps, required 255.2 ps, 2 stages
      from u_core.u_batch_ctx.g_context[6].count_q[12]$_DFF_P_ (unit u_core.u_batch_ctx) at (140.4, 27.1) um
      to   u_core.u_batch_ctx.g_context[11].count_q[15]$_DFF_P_ (unit u_core.u_batch_ctx) at (140.2, 25.5) um
      distance 1.9 um (Manhattan)
      slowest stages: SDFHx1_ASAP7_75t_R u_core.u_batch_ctx.g_context[6].count_q[12]$_DFF_P_/QN 39.1 ps; SDFHx1_ASAP7_75t_R u_core.u_batch_ctx.g_context[11].count_q[15]$_DFF_P_/SI 0.1 ps
    2. slack 9.9 ps, group pclk, arrival 230.3 ps, required 220.4 ps, 2 stages
      from g_queue[7].u_queue_fifo.g_entry[0].payload[51]$_DFF_P_ (unit g_queue[7].u_queue_fifo) at (35.7, 19.3) um
      to   g_queue[7].u_queue_fifo.g_entry[1].payload[51]$_DFF_P_ (unit g_queue[7].u_queue_fifo) at (36.2, 19.6) um
      distance 0.8 um (Manhattan)
      slowest stages: SDFHx1_ASAP7_75t_R g_queue[7].u_queue_fifo.g_entry[0].payload[51]$_DFF_P_/QN 40.2 ps; SDFHx1_ASAP7_75t_R g_queue[7].u_queue_fifo.g_entry[1].payload[51]$_DFF_P_/SI 0.1 ps
    3. slack 10.2 ps, group pclk, arrival 220.6 ps, required 210.4 ps, 2 stages
      from u_apb.g_queue[1].stage_compl_high[4]$_SDFF_PP0_ (unit u_apb) at (129.9, 13.9) um
      to   u_apb.g_queue[3].stage_compl_high[14]$_SDFF_PP0_ (unit u_apb) at (132.1, 11.7) um
      distance 4.4 um (Manhattan)
      slowest stages: SDFHx1_ASAP7_75t_R u_apb.g_queue[1].stage_compl_high[4]$_SDFF_PP0_/QN 36.4 ps; SDFHx1_ASAP7_75t_R u_apb.g_queue[3].stage_compl_high[14]$_SDFF_PP0_/SI 0.2 ps

    == shift hold, FF (build/signoff_full/timing/shift/FF/hold.rpt)
    1. slack 9.5 ps, group core_clk, arrival 264.7 ps, required 255.2 ps, 2 stages
      from u_core.u_batch_ctx.g_context[6].count_q[12]$_DFF_P_ (unit u_core.u_batch_ctx) at (140.4, 27.1) um
      to   u_core.u_batch_ctx.g_context[11].count_q[15]$_DFF_P_ (unit u_core.u_batch_ctx) at (140.2, 25.5) um
      distance 1.9 um (Manhattan)
      slowest stages: SDFHx1_ASAP7_75t_R u_core.u_batch_ctx.g_context[6].count_q[12]$_DFF_P_/QN 39.1 ps; SDFHx1_ASAP7_75t_R u_core.u_batch_ctx.g_context[11].count_q[15]$_DFF_P_/SI 0.1 ps
    2. slack 9.9 ps, group pclk, arrival 230.3 ps, required 220.4 ps, 2 stages
      from g_queue[7].u_queue_fifo.g_entry[0].payload[51]$_DFF_P_ (unit g_queue[7].u_queue_fifo) at (35.7, 19.3) um
      to   g_queue[7].u_queue_fifo.g_entry[1].payload[51]$_DFF_P_ (unit g_queue[7].u_queue_fifo) at (36.2, 19.6) um
      distance 0.8 um (Manhattan)
      slowest stages: SDFHx1_ASAP7_75t_R g_queue[7].u_queue_fifo.g_entry[0].payload[51]$_DFF_P_/QN 40.2 ps; SDFHx1_ASAP7_75t_R g_queue[7].u_queue_fifo.g_entry[1].payload[51]$_DFF_P_/SI 0.1 ps
    3. slack 10.2 ps, group pclk, arrival 220.6 ps, required 210.4 ps, 2 stages
      from u_apb.g_queue[1].stage_compl_high[4]$_SDFF_PP0_ (unit u_apb) at (129.9, 13.9) um
      to   u_apb.g_queue[3].stage_compl_high[14]$_SDFF_PP0_ (unit u_apb) at (132.1, 11.7) um
      distance 4.4 um (Manhattan)
      slowest stages: SDFHx1_ASAP7_75t_R u_apb.g_queue[1].stage_compl_high[4]$_SDFF_PP0_/QN 36.4 ps; SDFHx1_ASAP7_75t_R u_apb.g_queue[3].stage_compl_high[14]$_SDFF_PP0_/SI 0.2 ps

The cells of the routed block by class, from ``make report-cells`` in that run:

.. code-block:: text

    class                 cells
    macro                    10
    tap                    4399
    tie                     308
    port_buffer            3042
    scan_port_buffer         63
    setup_repair           6411
    hold_buffer            4709
    clock_buffer           1418
    clock_gate              460
    register              18500
    logic                 37417
    fill                 106965
    placed cells          72328
    (placed cells count every class but macros, taps, fill and decap)

Release run
-----------

The release run's output, with blank lines left out and the build folder's path shortened:

.. code-block:: text

    signoff 1.6d: gardon_bde (block, asap7); logs in build/signoff_release
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 80 s
    PASS  size         2 of 2 items passed, 84 s
    PASS  structure    7 of 7 items passed, 103 s
            note: constant outputs that are listed: 149
            note: unread inputs that are listed: 100
    PASS  design       14 of 14 items passed, 108 s
    PASS  grid         7 of 7 items passed, 122 s
    PASS  equiv        6 of 6 items passed, 339 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 27 more
    PASS  crossings    10 of 10 items passed, 404 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: listed with a reason, and not verified: other/core_rst_n
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  lvs          7 of 7 items passed, 609 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x64, fakeregfile_128x64
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  parasitics   3 of 3 items passed, 781 s
    PASS  electrical   13 of 13 items passed, 782 s
            note: neither Liberty nor the SDC limits fanout
    PASS  corners      11 of 11 items passed, 787 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  slack        42 of 42 items passed, 788 s
            note: paths that touch fakeram_256x64, fakeregfile_128x64 are estimates: the timing views are typical only
    PASS  macros       11 of 11 items passed, 886 s
    PASS  coverage     3 of 3 items passed, 894 s
    PASS  bench        16 of 16 items passed, 894 s
    PASS  rtl          6 of 6 items passed, 1392 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 27 more
    PASS  routing      6 of 6 items passed, 1919 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  power        4 of 4 items passed, 2063 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeram_256x64, fakeregfile_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  gatesim      24 of 24 items passed, 2259 s
    PASS  ir           2 of 2 items passed, 2487 s
            note: static, with ideal supplies: VDD over its 42 pin shapes on M9; VSS over its 38 pin shapes on M9
    PASS  drc          3 of 3 items passed, 2504 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x64, fakeregfile_128x64
            note: the deck ran on 77 of the die's 384 windows; --seed draws others
            note: 84259 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 2650 s
            note: survivor 98 (control): rtl/bde_wq.sv:166: '!leaving_tail[q]' stuck at 1, in the logic of u_core.u_wq.dispatch_context
    PASS  exceptions   3 of 3 items passed, 6512 s
    PASS  clocks       16 of 16 items passed, 6513 s
    PASS  constrained  19 of 19 items passed, 6513 s
            note: timed by set_max_delay alone, with no port budget: core_rst_n, presetn
    PASS  sdc          21 of 21 items passed, 6517 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    figures: bench_dispatch_per_kcycle=500 bench_record_per_kcycle=500 bench_cycles=17130 bench_window249_per_kcycle=500 bench_window256_per_kcycle=490.4 bench_small_batch_per_kcycle=161.2 synth_cells=57370 die_area_um2=36532 core_area_um2=35694 cell_area_um2=12059 wire_length_um=7.9269e+05 power_mw=80.471 period_ns=1.176 setup_slack_ns=0.058557 hold_slack_ns=0.009513 timed_endpoints=81280 exceptions=17 excepted_endpoints=894 max_delays_ns=11.176
    SIGNOFF PASS gardon_bde: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
