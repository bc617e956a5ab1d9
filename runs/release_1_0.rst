Release 1.0
===========

Release 1.0 is commit 8836b35. Run 22 cloned it into a folder of its own with an empty build folder and ran, one
after the other, at 8 threads:

* ``make signoff``: SIGNOFF PASS (29 passed, 5 not applicable), and every own check of the routed block passed,
  in 48 minutes.
* ``make handoff``: every view written and read back with PASS (``build/handoff/readback.rpt``), in 5 minutes.
* ``signoff run signoff/gardon_bde.toml --release``: SIGNOFF PASS with the release bars, in 52 minutes.

The release run's output, with blank lines left out and the build folder's path shortened:

.. code-block:: text

    signoff 1.6d: gardon_bde (block, asap7); logs in build/signoff_release
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 40 s
    PASS  size         2 of 2 items passed, 48 s
    PASS  structure    7 of 7 items passed, 59 s
            note: constant outputs that are listed: 149
            note: unread inputs that are listed: 100
    PASS  grid         7 of 7 items passed, 61 s
    PASS  design       14 of 14 items passed, 79 s
    PASS  equiv        6 of 6 items passed, 172 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 27 more
    PASS  macros       11 of 11 items passed, 261 s
    PASS  coverage     3 of 3 items passed, 263 s
    PASS  crossings    10 of 10 items passed, 267 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: listed with a reason, and not verified: other/core_rst_n
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  lvs          7 of 7 items passed, 304 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x64, fakeregfile_128x64
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  parasitics   3 of 3 items passed, 335 s
    PASS  electrical   13 of 13 items passed, 335 s
            note: neither Liberty nor the SDC limits fanout
    PASS  slack        42 of 42 items passed, 338 s
            note: paths that touch fakeram_256x64, fakeregfile_128x64 are estimates: the timing views are typical only
    PASS  corners      11 of 11 items passed, 338 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  bench        16 of 16 items passed, 422 s
    PASS  rtl          6 of 6 items passed, 554 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 27 more
    PASS  gatesim      24 of 24 items passed, 1013 s
    PASS  power        4 of 4 items passed, 1143 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeram_256x64, fakeregfile_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  routing      6 of 6 items passed, 1186 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  drc          3 of 3 items passed, 1266 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x64, fakeregfile_128x64
            note: the deck ran on 77 of the die's 384 windows; --seed draws others
            note: 81616 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1388 s
            note: survivor 98 (control): rtl/bde_wq.sv:166: '!leaving_tail[q]' stuck at 1, in the logic of u_core.u_wq.dispatch_context
    PASS  ir           2 of 2 items passed, 1431 s
            note: static, with ideal supplies: VDD over its 42 pin shapes on M9; VSS over its 38 pin shapes on M9
    PASS  exceptions   3 of 3 items passed, 3093 s
    PASS  clocks       16 of 16 items passed, 3094 s
    PASS  constrained  19 of 19 items passed, 3095 s
            note: timed by set_max_delay alone, with no port budget: core_rst_n, presetn
    PASS  sdc          21 of 21 items passed, 3098 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    figures: bench_dispatch_per_kcycle=500 bench_record_per_kcycle=500 bench_cycles=17130 bench_window249_per_kcycle=500 bench_window256_per_kcycle=490.4 bench_small_batch_per_kcycle=161.2 synth_cells=57163 die_area_um2=36532 core_area_um2=35694 cell_area_um2=12110 wire_length_um=7.7222e+05 power_mw=80.632 period_ns=1.176 setup_slack_ns=0.07015 hold_slack_ns=0.003884 timed_endpoints=81282 exceptions=17 excepted_endpoints=894 max_delays_ns=11.176
    SIGNOFF PASS gardon_bde: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff/pending`` was empty, so the release has no open item. Its figures are those of ``runs/signoff.csv``,
which ``--record`` wrote from run 21, the same layout (the final DEFs have the same checksum).

After the release
-----------------

Release 1.0 misses the interface specification's 7-cycle fence release in one case, which the bench found after
the release was cut: four fences released in one cycle with every slot busy, and the engine links freed only in
the status cycle, take up to 9 cycles (bench run ``fence_full`` on release 1.0's RTL, record "Four fences with
every slot busy: run 23"). Its timing models also fail the every-port read-back that came later, always on the
pessimistic side (integration notes, Read-back). Release 1.1 corrects both (record "Release 1.1", Changes from
release 1.0).
