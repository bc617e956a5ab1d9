BIST data backgrounds: trial figures and the first ECO runs
===========================================================

Release 1.2 adds seven data backgrounds to the BIST as a functional ECO on release 1.1's final database (run 27).
The RTL change and the bench's stand in ``eco/bist_backgrounds.patch``. This record covers the
trial figures, the ECO's four steps on the routed block, and the checks that were run on the result.

Trial figures
-------------

``make eco-trial`` compares the cones of the BIST registers and of every SRAM input in the synthesized copy
(``make eco-synth``: 58,078 cells, 18,517 registers, against release 1.1's 57,380 and 18,500) with the same cones
in release 1.1's final database, net by net. A net's signature is its value under 65,536 random patterns together
with the set of ports, registers and SRAM outputs that it reads. Registers keep their names in both syntheses, so
they pair by name; gates and nets pair by signature. A cone stops at registers, ports, SRAM pins and at any net of
the database with the same signature, which is logic that the change leaves alone.

The sources matter as much as the patterns. A 64-bit compare reads as constant under random data, so on patterns
alone the ten ``mismatch`` registers looked unchanged; they differ in the registers that they read.

.. code-block:: text

    changed pins: 771 (13 register inputs, 644 inputs of kept gates, 83 nets to the SRAMs with a new driver, 31 SRAM pins)
    kept gates: 132
    cells_added: 2582 (2553 gates, 10 inverters, 19 registers)
    cells_removed: 1159 (2 registers)
    nets_rerouted: 6096 (3540 database nets, 2499 new nets, 57 clock, scan enable and chain nets of new registers)

The 57 nets of the new registers are an estimate (a clock leaf, a scan enable net and a chain net each), since the
ECO chooses them.

What stays and what is replaced
-------------------------------

* Bank write data. Each bank bit's write-data gate of release 1.1 (an AO21 of the functional data, not-busy, and
  busy AND the write value) stays in place with its hold buffers. Only its BIST-side input is reconnected, to a
  copy of release 1.1's gating (an AND2 with busy) on the copy's word bit, with one inverter per word net where
  the copy holds the complement. All 512 bank bits were solved this way and each was checked against the copy's
  function before it was taken. The copy's own write-data gate (an AOI21 on the flop's inverted output) was not
  used, because it would have moved the functional data path too.
* Compare. Release 1.1 compares two bits of a word against the single compare value in one gate (OA33 with the
  value on both sides). With a word bit per bit position no input of such a gate can be reconnected, so the
  compare logic is replaced by the copy's XNORs and OR trees (about 580 XOR and XNOR gates).
* Gather write data. Release 1.1 takes the old write value into the gather SRAMs' entry-select gates, which no
  word bit can share. For 15 pins the release's gate and the copy's have the same function and differ on one
  input, so the gate stays and that input is reconnected. For 83 pins the copy's gate drives the net of the gate
  that it replaces, so the buffers in front of the SRAM pin stay; 31 pins take a new net, because the path from
  their old gate also fed other logic. This part of the copy's logic (about 600 cells) is the largest that the
  ECO adds besides the compare.
* Registers. ``write_value`` and ``compare_value`` go; 19 new registers come in (the background index, the bank's
  and the gather's value and index at the write and compare stages). ``element`` bits 1 and 2 and ``running``
  take new next-state logic.

The review's estimate of about 380 gates covers the word decode alone. The per-bit gating of the 512 bank bits,
the replaced compare logic and the gather's write data make up the rest.

ECO steps
---------

``make eco-bist`` runs four saved steps from ``6_final.odb``; each writes its database in ``build/eco/layout`` with
the lists of new cells and touched nets beside it, and runs again only when its inputs change.

============ ============================================ ================================================
Step         Database                                     Result
============ ============================================ ================================================
netlist      ``1_netlist.odb``                            2,553 gates and 19 flops added, 1,160 cells removed
                                                          (one scan path buffer more than the trial), no
                                                          loop, every endpoint's signature equal to the copy's
place        ``2_place.odb``                              2,582 new cells legalized, release cells locked
repair       ``3_repair.odb``                             1,059 cells added by repair
route        ``results/.../bist/6_1_fill.odb``            5,176 nets rerouted, repaired again on global-route
                                                          parasitics (83 buffers, 58 hold buffers), no router
                                                          violation
final        ``results/.../bist/6_final.*``               flow's final report and GDS (variant ``bist``)
============ ============================================ ================================================

Placement. New cells go to the mean of their placed neighbours, then are legalized with every release cell
locked. Legalization moved them by 2.92 um on average (median 0.46 um, 95th percentile 14.73 um, at most 22.09
um); 657 went more than 12 rows, since the block is full around the BIST and the fillers were the only space. No
release cell moved (sign-off's ``frozen`` placement item).

Clock and scan. Each new flop takes the nearest leaf of core_clk's ungated tree (137 leaves; 1.2 to 49.3 um away).
Each goes into a core_clk chain of its own between its two nearest neighbouring flops; five chains reach 578 flops,
none more, and no pclk chain is touched. The two removed registers leave their chains, whose next flop takes
their scan input.

Repair ran on the changed nets alone, every other net and cell held with dont_touch and the release's cells
locked. Timing of the new paths on placement parasitics at SS, by endpoint group (``make eco-bist-timing``), with
release 1.1's database on the same estimates for comparison:

======================== ============== ============ ============== ==============
Endpoints                ECO setup (ps) ECO hold     Release setup  Release hold
======================== ============== ============ ============== ==============
SRAM write data          +11.5          +23.9        +47.2          +23.9
``mismatch`` registers   -17.5          +72.0        +99.5          +80.7
new background, value    -98.9          +38.1        n/a            n/a
``element``, ``running`` -21.3          +74.7        +105.2         +47.7
whole block              -98.9          +10.0        +14.9          +10.0
======================== ============== ============ ============== ==============

The estimates read about 44 ps worse than sign-off on release 1.1 (+14.9 against +58.6). The worst path runs from
``u_bist.busy`` through release 1.1's start and sequencer gates, which the ECO may not resize, into the copy's
logic for the new ``background[2]`` register. The compare path runs from ``bank_compare_value`` through the word
decode (about 370 ps, shared by the eight banks and placed between them) into the XNORs and a long wire to
``mismatch[4]``. Repair is not repeatable here: three runs of the step left -102.5, -99.9 and -98.9 ps, and the
compare path read between -51.5 and -17.5 ps; the table is the last run's, whose layout was signed off in part.

Routing. The first complete build rerouted without further repair. The flow's final report gave setup -20.8 ps
and TNS -22.7 ps at SS, and sign-off's slack check failed on that one path:

.. code-block:: text

    fail setup/func/SS: -0.013226 ns (at least 0), u_bist.busy$_SDFFE_PP0P_/QN to u_bist.background[2]$_SDFFE_PP0P_/D;
      1 of 38178 endpoints miss, by 0.01323 ns in all

Placement estimates had read that path about 90 ps worse than sign-off, and repair had given up on it there. The
route step now repairs the changed nets again on their global routes, with the same holds, before the detailed
route: the global-route estimate went from -84.8 to -54.7 ps. The flow's final report then gives setup +0.4 ps,
TNS 0 and hold +9.8 ps (release 1.1: +51.8 and +9.8 ps), and sign-off's slack check passes every mode and corner:

.. code-block:: text

    pass setup/func/SS: 0.00602 ns (at least 0), u_bist.busy$_SDFFE_PP0P_/QN to u_bist.background[2]$_SDFFE_PP0P_/D
    pass hold/func/FF: 0.009509 ns (at least 0), u_core.u_batch_ctx.g_context[6].count_q[12]$_DFF_P_/QN to ...

The new background registers hold the three worst setup endpoints (+6.0, +21.7 and +29.3 ps), against +58.6 ps
for release 1.1. No ``mismatch`` register is among the worst, so the compare path meets at sign-off although the
placement estimate read -17.5 ps. Cell and macro area grew from 18,367 to 18,593 um2.

Groups and picture
------------------

``make eco-groups`` follows each SRAM group's eight value and background registers through the logic that they
drive, up to the next register, clock gate or SRAM pin, leaving out the scan path. On the final database:

.. code-block:: text

    bank: registers at (105, 72) (105, 75) (116, 83) (152, 91) (26, 23) (29, 70) (68, 115) (71, 70) drive 3238 cells, 90% of them between x 18.6 and 151.7 um, y 21.1 and 131.8 um
      ends at 524 pins: 524 of its own group, 0 elsewhere
    gather: registers at (133, 128) (136, 116) (163, 117) (193, 112) (193, 114) (202, 129) (35, 20) drive 735 cells, 90% of them between x 136.9 and 221.9 um, y 40.0 and 124.2 um
      ends at 134 pins: 134 of its own group, 0 elsewhere
    PASS: each group's words stay within the group

The bank's words end at the 512 bank data inputs and the eight bank compare registers only, and the gather's at
the 128 gather data inputs and its two compare registers only, so no write-data or expected-data net crosses
between the groups (review finding E2). The bank's logic includes release 1.1's 512 write-data gates, whose
BIST-side inputs it now drives. Two of the gather's registers share a place, and one sits at (35, 20), near the
west edge, far from its loads. The check had not yet been run on a faulty database when these figures were taken;
its first version, which followed the scan path through the scan flops, reported the whole block and failed.
``make eco-groups-bad`` now runs it on a database with a gather SRAM wired to the bank's value, which it rejects.

``make eco-picture`` draws ``runs/layout_eco.png``: release 1.1's layout by unit with the 3,284 cells that the
ECO's netlist and repair steps added, and that the final database still holds, in red. They lie in the channels
between the banks and north of them, where the bank's write and compare logic meets the banks' pins, at the east
edge beside the gather SRAMs, and in the middle north of the keep-out, where legalization found room.

A fault found and fixed
-----------------------

The first ECO builds clocked the new flops from the nearest leaf buffer of any core_clk branch, and most of those
lie behind clock gates. The gate-level BIST run on that netlist ran past the bench's 30,000 cycles with the two
gather SRAMs failing, and the equivalence check found a difference at a bank's write data in frame 49. The leaf
is now taken from the ungated tree alone.

Checks
------

================================= ========================================================================
Check                             Result
================================= ========================================================================
``make eco-lint``                 6 warnings, none new against release 1.1; a patch that adds an unused
                                  signal stops it
``signoff --only design``         PASS, 14 of 14, on the copy's design.json
``make equivalence-eco``          final netlist against the patched RTL, scan held off: EQUIVALENT (exit
                                  0), about a minute; the netlist with gated clocks on the new flops gave
                                  NOT-EQUIVALENT
``make eco-sim-bist``             bench ``+test=bist`` on the final netlist from a random two-state start:
                                  BENCH PASS, done after about 17,679 cycles with no SRAM failing, as on
                                  the patched RTL; FAIL on the netlist with gated clocks
``signoff --only frozen``         PASS, 11 of 11: ports, pins, pin order, outline, placement, clock tree,
                                  except list, M8, M9, V7, V8
``frozen`` figures                cells_added 3,532 (goal 5,164), cells_removed 1,160 (2,318),
                                  nets_rerouted 6,513 (12,192), cells moved 0, resized 0
``signoff --only equiv``          PASS, 6 of 6: every output, register, clock, reset and SRAM input of
                                  the final netlist equal to the synthesized copy's, with scan held off
``signoff --only slack``          setup +6.0 ps at SS, hold +9.5 ps at FF, every mode and corner passing;
                                  the first build failed by 13.2 ps (above)
================================= ========================================================================

The bench's part of the patch came after these layout runs and changes no RTL, so the layout stands. It merges the
two ``bist_fault`` runs into one with a fault in each of the ten SRAMs, adds a run that plants an intra-word
coupling pair (bit 0 and bit 2^i, i = 0 to 5, both directions for i up to 3) in every SRAM, prints the run length
as ``FIGURE bist_cycles`` and adds a pass-boundary assertion to the SRAM models. ``signoff run
signoff/gardon_bde_bist.toml --only lock,design,bench`` on the patched copy passed lock, design and all twelve
runs (16 of 16 items), with ``bench_bist_cycles`` 17,994 against the goal of 20,000. The intra-word run fails on
release 1.1's RTL with every fail bit clear, and the pass-boundary assertion fires on a copy whose write stage
takes the compare stage's background (row 0 written with background 1 after row 255 read background 1).

Release 1.1's bench plants faults in all ten SRAMs through the SRAM models (stuck cells, cells that can't rise or
fall, coupling between words, one row reaching another; two ``bist_fault`` runs, one fault a macro), and release
1.1's BIST, with solid data, names exactly the SRAMs that hold one. A coupling fault between two bits of one word,
in which the aggressor's rise sets the victim to 1, is not found by it, and the bad inputs in
``tests/cases/bench_faults.txt`` keep that case as a run that must fail. Faults in the gather SRAMs are planted as
stuck cells and coupling in the runs. The other kinds are planted there only by the bad inputs, which fail the
fault-free BIST run. The intra-word run plants the pairs of bit 0 with bits 1, 2, 4, 8, 16 and 32. Other pairs of
bits are found by the same backgrounds by the interface specification's argument, and are not planted.

Not run: the rest of sign-off (coverage and mutants of the patched RTL, the bench on both netlists, timing at
every corner with sign-off's parasitics, IR, DRC, LVS and goals), the own checks on the ECO layout, scan shift
through the new chains, ``make handoff`` of release 1.2, and a clean-checkout build.

Full sign-off of the ECO
------------------------

``signoff run signoff/gardon_bde_bist.toml --out build/signoff_bist -j 8`` ran on the ECO's build in a working tree
of commit 22081bc (the patch with its bench part, the layout above), 08:23 to 10:18. Verdict: SIGNOFF FAIL, 29
checks passed, ``record`` failed, four not applicable (antenna, rebuilt, levels, faults):

.. code-block:: text

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for gardon_bde_bist: run once with --record, and commit it
    SIGNOFF FAIL gardon_bde_bist (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Every other check passed: lock, design, bench (12 runs, with the intra-word run finding a pair in every SRAM),
gatesim 24 of 24 (every run on the synthesized copy and the ECO's final netlist from three random starts and all
ones, the intra-word run among them), coverage (100% lines and branches), mutants of the patched RTL on the
default draw (30 of 30, 19 of 20), equiv, rtl, frozen 11 of 11, placement, routing, drc, lvs, slack 42 of 42,
corners, electrical, clocks, sdc, constrained, exceptions, power, ir and goals 8 of 8. Its figures:

========================== ===================== =====================
Figure                     Release 1.1 (run 27)  ECO (this run)
========================== ===================== =====================
setup slack, SS func       +58.6 ps              +6.0 ps
hold slack, FF             +9.5 ps               +9.5 ps
cells at synthesis         57,370                58,068
cells placed               72,328                74,700
wire length                792,688 um            897,395 um
power at virus load        80.47 mW              80.86 mW
IR drop, worst rail        9.15 mV (1.31%)       9.17 mV (1.31%)
cells added / removed      n/a                   3,532 / 1,160 (goals 5,164 / 2,318)
nets rerouted              n/a                   6,513 (goal 12,192)
cells moved / resized      n/a                   0 / 0
BIST run length            about 3,000 cycles    17,994 cycles (goal 20,000)
========================== ===================== =====================

The ``record`` check needs a row of the configuration's figures in ``runs/signoff.csv``, which only a full run with
``--record`` writes. That run and a clean-checkout build were not made, so the miss stands in ``signoff/pending``.
Both IR figures are the sign-off command's, in percent of its 0.70 V.

Where the wire length went
--------------------------

``python3 scripts/def_wire_compare.py`` on release 1.1's and the ECO's final DEFs (the same layouts as above,
which sign-off's figures match to the micron) puts the 13% growth in the ECO's new nets:

.. code-block:: text

    total: 792,688 um before, 897,395 um after
    nets only before: 1076, 7,477 um
    nets only after: 3449, 113,118 um
    shared nets: 73104, 1891 changed, -935 um in all (+10,780 grown, -11,715 shrunk)
    nets only after, 0 to 30 um: 2004, 16,954 um
    nets only after, 30 to 100 um: 1300, 79,180 um
    nets only after, 100 to inf um: 145, 16,984 um

The nets that both layouts share lost 935 um in the reroute. The 3,449 new nets average 33 um against 10.7 um for
release 1.1's nets, and the 1,445 of them over 30 um hold 96,164 um. The longest, such as net17057 (182 um), are the
repair's buffers fanning the bank group's value and background out to gates beside each of the eight banks across
the west half: one set of registers serves all eight banks (E2 asks for one set per group), and each of the 64 bits
of a word is now a function of its own, where release 1.1 broadcast one value bit.

The project's own checks and ``make handoff`` of the ECO were run later (``runs/release_1_2.rst``), and so were the
patched copy's mutant draws on seeds 5, 9 and nine more (``runs/mutant_draws.rst``, run 35).
