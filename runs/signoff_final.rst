Final sign-off
==============

Run 14 of the run table is the block as the flow now builds it from a clean checkout. ``signoff run`` read it in full
in both modes; the own checks of the routed block and its netlist ran with ``make check-routed sim-scan
sim-reset``.

Sign-off
--------

The full run took 51 minutes, most of it in the timing audit of the exceptions. It passed 24 checks, among them
placement, grid, routing, DRC, LVS, equivalence, rtl, crossings, structure, corners, parasitics, slack, clocks,
electrical, sdc, constrained, exceptions, power and ir. Its verdict was SIGNOFF FAIL on four checks:

.. code-block:: text

    FAIL  bench        fail pending/run/test=fence: nothing fails under the pending row gardon_bde:bench:run/test=fence: remove the row
    FAIL  coverage     fail pending/run: nothing fails under the pending row gardon_bde:coverage:run: remove the row
    FAIL  gatesim      fail pending/*/test=fence: nothing fails under the pending row gardon_bde:gatesim:*/test=fence: remove the row
    FAIL  mutants      fail pending/run: nothing fails under the pending row gardon_bde:mutants:run: remove the row

Every run of the bench passed, on the RTL and on both netlists. The pending rows for the fence run, written after
the first sign-off, had gone stale when the RTL's fence release changed before this build; the run reads the
pending list at its start. The rows were removed, and ``--only bench,coverage,mutants,gatesim`` ran again:
coverage, bench, gatesim and mutants all passed, in 6 minutes. With the pending list empty, every check of sign-off
has passed on this block, across these two runs.

Timing on sign-off's extraction, worst over every path of each mode and corner:

====== ====== ============ ========= ============ =========
Mode   Corner Setup WNS    Setup TNS Hold WNS     Hold TNS
====== ====== ============ ========= ============ =========
func   SS     +59.3 ps     0         +18.5 ps     0
func   TT     +232.1 ps    0         +11.2 ps     0
func   FF     +314.9 ps    0         +2.6 ps      0
shift  SS     +3,971 ps    0         +18.5 ps     0
shift  TT     +4,456 ps    0         +11.2 ps     0
shift  FF     +4,732 ps    0         +2.6 ps      0
====== ====== ============ ========= ============ =========

Static drop at the virus load, fed from the 42 VDD and 38 VSS bump pins on M9: 8.3 mV (1.19%) on VDD at the bytes
SRAM and 9.2 mV (1.31%) on VSS at the fault SRAM, against the specification's 2.4%. Power at the virus load was 80.0 mW. The run recorded its main figures in ``runs/signoff.csv``.

Own checks
----------

=========================================== ==========================================================
Check                                       Result
=========================================== ==========================================================
Clock skew, both modes, SS, TT and FF       core_clk 50.9 ps at SS, 41.5 at TT, 39.9 at FF; pclk 33.5,
                                            19.3 and 16.5 ps (limit 80 ps)
SLVT share                                  1,511 of 73,499 standard cells, 2.1% (limit 25%)
Utilization over the core less the keep-out 52.4% (18,408 of 35,118 um2)
Scan chains                                 32 chains of 574 to 586 flops, each on one clock
Scan shift through every chain              all 32 shift through their length in the final netlist
Control outputs after reset, four states    all 15 known for 400 core cycles after reset
Global route                                no overflow in the router's table; one gcell edge noted over
                                            its adjusted capacity, with free tracks
Detailed route                              no marker
=========================================== ==========================================================

The SDC sets no ``set_max_transition -clock_path``, so no own clock-pin slew check runs; sign-off's clocks check
holds the clock-pin slew to 60 ps at the typical corner and passed.

A third run, in full with the empty pending list and the same build, gave ``SIGNOFF PASS gardon_bde: 29 passed``
(frozen, antenna, rebuilt, levels and faults not applicable), in 50 minutes, with the same figures.
