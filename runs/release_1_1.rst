Release 1.1
===========

Release 1.1 is main with the fence fix of run 23, timing models that read back within 5 ps of the block, buffers
at the input pins and the hold margin that they keep. Two whole sign-off runs were made from clean checkouts for
it, each cloned into a folder of its own with an empty build folder, at 8 threads.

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
verdict and the own checks that follow sign-off did not run. Its final DEF
has the same checksum as the working-tree build whose crossings, slack and routing checks passed (setup +58.6 ps,
hold +9.5 ps) and whose ``--record`` wrote the renewed figures.

``make handoff``, run in the same folder while sign-off ran, wrote and read back every view with PASS in 21
minutes. The timing models agree with the flat block within 2.15 ps at SS (axi_bresp[1] hold), 1.56 ps at TT and
0.78 ps at FF, and each clock's minimum period and earliest and latest insertion within 0.15 ps. ``make
handoff-bad`` rejected every faulty view on the same layout, built in a working tree of main.

Sign-off's output up to that point, with blank lines left out and the build folder's path shortened:

.. code-block:: text

    signoff 1.6d: gardon_bde (block, asap7); logs in build/signoff_full
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 74 s
    PASS  size         2 of 2 items passed, 93 s
    PASS  design       14 of 14 items passed, 97 s
    PASS  structure    7 of 7 items passed, 109 s
            note: constant outputs that are listed: 149
            note: unread inputs that are listed: 100
    PASS  grid         7 of 7 items passed, 119 s
    PASS  lvs          7 of 7 items passed, 574 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x64, fakeregfile_128x64
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  crossings    10 of 10 items passed, 616 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: listed with a reason, and not verified: other/core_rst_n
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  equiv        6 of 6 items passed, 658 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 27 more
    PASS  parasitics   3 of 3 items passed, 754 s
    PASS  electrical   13 of 13 items passed, 755 s
            note: neither Liberty nor the SDC limits fanout
    PASS  slack        42 of 42 items passed, 762 s
            note: paths that touch fakeram_256x64, fakeregfile_128x64 are estimates: the timing views are typical only
    PASS  corners      11 of 11 items passed, 762 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  bench        16 of 16 items passed, 932 s
    PASS  macros       11 of 11 items passed, 946 s
    PASS  coverage     3 of 3 items passed, 1004 s
    PASS  power        4 of 4 items passed, 1435 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeram_256x64, fakeregfile_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  routing      6 of 6 items passed, 1459 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  rtl          6 of 6 items passed, 1501 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 27 more
    PASS  ir           2 of 2 items passed, 2128 s
            note: static, with ideal supplies: VDD over its 42 pin shapes on M9; VSS over its 38 pin shapes on M9
    PASS  gatesim      24 of 24 items passed, 2217 s
    PASS  drc          3 of 3 items passed, 2502 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x64, fakeregfile_128x64
            note: the deck ran on 77 of the die's 384 windows; --seed draws others
            note: 84259 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 2650 s
            note: survivor 98 (control): rtl/bde_wq.sv:166: '!leaving_tail[q]' stuck at 1, in the logic of u_core.u_wq.dispatch_context

The worst paths of that layout, from ``make report-paths`` on the working-tree build's sign-off timing (the three
worst setup paths at SS in func and the three worst hold paths at FF in func and in shift, with their units,
places and the distance between start and end):

.. code-block:: text

    == func setup, SS (build/so_check/timing/func/SS/setup.rpt)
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
    
    == func hold, FF (build/so_check/timing/func/FF/hold.rpt)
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
    
    == shift hold, FF (build/so_check/timing/shift/FF/hold.rpt)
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

The release run was not made. A whole ``make signoff`` to SIGNOFF PASS and then ``signoff run
signoff/gardon_bde.toml --release`` on this commit are the steps left to cut release 1.1.
