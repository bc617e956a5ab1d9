Design review
=============

The plan was reviewed against the requirements by reviewers who had no part in it, working concrete
cases through it. Each finding below gives the failing case, its severity, the fix now in the design
specification and the test or run that covers it. Bench runs are named by their ``+test`` argument.

First review
------------

==== ================================================================ ======== =============================================================== ==========================
No.  Failing case                                                     Severity Fix                                                             Covered by
==== ================================================================ ======== =============================================================== ==========================
1    Descriptor 0 gets an R error (or is a nested batch) and is       serious  A row that completes without dispatch sets its context's        fence
     never dispatched. Fenced descriptor 1 sees dispatched =                   fault flag as it passes the dispatch head, before any younger
     completed = 0 and is dispatched.                                          fence is examined.
2    256 cycles at the ports plus 7 of release is 263, so 128 slots   serious  The 256-cycle window is slot turnaround (2 x NSLOTS). Engines   virus, collision
     give 487 descriptors per kcycle, not 500.                                 must answer within 2 x NSLOTS - 7 at the ports. A run at 256
                                                                               cycles records the resulting rate.
3    core_rst_n alone clears only the FIFO read pointer. With both    serious  Either reset clears both halves of each crossing, each half     reset
     pointers at 6 the core sees six entries in a four-entry FIFO               released through its own domain's synchronizer.
     and replays submissions.
4    core_rst_n alone with five AR bursts and four descriptors        serious  core_rst_n is also the reset of the AXI port at the mesh stop   reset
     outstanding. Stale beats fill new rows and a stale status marks           and of the engine link ends. The bench resets its models with
     a new slot done.                                                          it.
5    Six APB writes take 102 core cycles, so batches under 51         minor    The rate is specified for batches of 64 descriptors or more.    virus, small
     descriptors cannot hold the rate.                                         A small-batch run records its rate.
6    Four statuses arrive together and the oldest slot is served      serious  The gather write goes first to the entry whose tag is at the    collision, every run
     fourth, so release takes 10 cycles.                                       retire pointer. Done is set with that write.                    (release checker)
7    Waiting for B before each batch record stops retirement for 43   serious  Each context keeps a pending batch record and an outstanding-B  virus, errors
     cycles at each batch end.                                                 count. The writer keeps retiring and sends the batch record
                                                                               in a free AW and W cycle.
8    A fence in queue 0 with 200-cycle answers stalls queue 1 behind  serious  A chunk list per queue in the array buffer, with a per-queue    fence
     it, at 0.07 descriptors a cycle.                                          cap. Dispatch skips a queue that waits at a fence.
9    15,000 scan flops alone take 5,470 um2. With tree and hold       serious  The outline is sized from trial synthesis with scan, tree and   floorplan check script
     buffers the cells reach about 9,000 um2, so 200 x 133 um gives             hold buffers counted.
     57%.
10   With bumps at (20 + 40i, 20 + 40j) the VDD bump at (140, 60)     serious  The package array is placed so that the keep-out centre lies    IR run at virus load
     falls on the keep-out and its neighbours are all VSS.                     midway between four bumps, two VDD and two VSS.
11   A count limit of 2048 lets descriptor 1024's record overwrite    minor    COUNT_LIMIT saturates at 1024.                                  errors
     descriptor 0's.
12   The kit's fakeram model ORs writes, so March C- fails, and its   minor    The project's own models of both macros, from their Liberty     bist, bist_fault
     fakeregfile model is single-port.                                         and LEF pins.
13   2,704 pins on the north edge. A quarter holds 676 and M5 at two- minor    North pins use M5 and M7.                                       floorplan check script
     track spacing holds 520.
==== ================================================================ ======== =============================================================== ==========================

Second review
-------------

==== ================================================================ ======== =============================================================== ==========================
No.  Failing case                                                     Severity Fix                                                             Covered by
==== ================================================================ ======== =============================================================== ==========================
S1   Eight descriptors at 0x0F40 pass every check, and their 16-beat  serious  The first burst of a batch ends at the next 512-byte boundary   errors
     burst covers 0x0F40 to 0x113F, across a 4 KB page.                        and all later bursts are aligned. Each chunk keeps a row count.
S2   presetn falls just before a core_clk edge while the core pops a  serious  Each reset's assertion is synchronized into the other domain,   reset
     submission. An asynchronous clear of the FIFO's core half                 which stops pops and bridge captures before clearing its own
     changes entry-valid inside the setup window of running flops.             half. Only the reset synchronizers clear asynchronously.
S3   A third batch to a full, disabled queue 3 sits at the head of    serious  One two-entry crossing FIFO per queue. A SUBMIT to a full queue small, errors
     the shared FIFO and blocks queue 0. An abort of queue 0 then              is refused with pslverr, so no queue can block another. Abort
     finds it empty and reports done.                                          applies to every batch submitted before it.
S4   The bump array is aligned to this block's keep-out, but the die  serious  Not fixed in the block. The integration notes require every     integration notes
     has four blocks. A second block 13 pitches away sees reversed             copy to sit at a multiple of 80 um from the first in x and y,
     polarity.                                                                 so that bump phase and polarity match.
S5   All four links deliver a status in two successive cycles and a   serious  The context's completed count and fault flag are updated at     collision, fence
     fence waits for the youngest. Gather writes take 8 cycles, so             status receipt from all links in parallel. The 7-cycle limit
     fence release takes 9.                                                    holds for fence release too.
S6   A completion base of 0x1010 is rejected, and the batch record    serious  A SUBMIT with a misaligned completion base is refused with      errors
     has no valid address. The batch record address was never                  pslverr. The batch record address is specified for every
     specified.                                                                case.
==== ================================================================ ======== =============================================================== ==========================

ECO 1: BIST data backgrounds
----------------------------

Release 1.2's change, data backgrounds in BIST by a functional ECO on release 1.1's routed database,
was reviewed the same way before its RTL was written.

==== ================================================================ ======== =============================================================== ==========================
No.  Failing case                                                     Severity Fix                                                             Covered by
==== ================================================================ ======== =============================================================== ==========================
E1   The read of row 255 that ends pass k is compared in the cycle in serious  The index travels with the value bit, one copy at the write     bist on RTL and both
     which row 0 of pass k+1 is written. With one index the                    stage and one at the compare stage.                             netlists, and the SRAM
     fault-free run ends with fail = 0011111111 (index moved early)                                                                            models' pass-boundary
     or all ten SRAMs failing (index moved late).                                                                                              assertion, seen firing
                                                                                                                                               on a faulty copy (make
                                                                                                                                               eco-sim-bist-bad)
E2   The bank's and the gather's words are the same function, so      serious  Each group has its own index and value registers at both        the ECO's net list and
     synthesis merges them into one set of 128 nets of about 200 um            stages, kept through synthesis, and forms its words locally.    rerouted-net figure, the
     across the routed die, around the keep-out and across the read            The equivalence check proves them against the patched RTL.      layout picture of the ECO
     bus.                                                                                                                                      cells, make eco-groups
                                                                                                                                               (each group's words end
                                                                                                                                               at its own pins) and
                                                                                                                                               eco-groups-bad
E3   The bench has twelve runs, its limit, and each SRAM model takes  serious  The two bist_fault runs become one, with a fault in each of the bist_fault and the intra-
     one fault, so there is no room for an intra-word coupling case.           ten SRAMs. The freed run plants a pair of bit 0 and bit 2^i in  word run on RTL and both
                                                                               every SRAM, so losing any background fails it. Its must-fail    netlists, the intra-word
                                                                               case stays must-fail on release 1.1 only.                       run failing on release
                                                                                                                                               1.1's RTL
E4   Four 64-bit words of 63 distinct functions need at least 252     minor    The added, removed and rerouted figures come from a trial       the ECO's goals
     gates, about 380 with decode, more than a first estimate.                 synthesis of the patch, and the ECO's goals use them.
E5   A new flop beside the BIST control at the west edge joins a      minor    Each new flop goes on a different core_clk chain, none over 578 floorplan and scan check,
     585-flop pclk chain, and several on one core chain break the              flops.                                                          scan shift on the ECO
     balance.                                                                                                                                  netlist
==== ================================================================ ======== =============================================================== ==========================

Checked without a fault: every ordered pair of bits is told apart by some background and read in the
next element in all ten SRAMs, 17,920 cycles fit the bench's 30,000-cycle wait, the clock_tree check
needs the added sinks listed as exceptions, and M8, M9, V7 and V8 carry only the supply grid.

ECO 2: fetch arbitration and the BIST pass counter
--------------------------------------------------

Release 1.3's change, fetch arbitration with a pointer for each priority level and the BIST pass
counter placed again, by a functional ECO on release 1.2's routed database, was reviewed by reading the
plan before its RTL was written.

==== ================================================================ ======== =============================================================== ==========================
No.  Failing case                                                     Severity Fix                                                             Covered by
==== ================================================================ ======== =============================================================== ==========================
F1   With one shared pointer for starved queues, two queues of one    serious  A ninth pointer chooses only the level, that of the first       small (two equal queues
     level that both lose 16 do not alternate: queue 1 at priority 0,          starved queue after it, and that level's own pointer chooses    both starved beside a
     queues 2 and 3 at 3, queue 4 at 7; queue 2 wins once, queue 4             among the level's starved queues.                               higher level, step by
     wins 15 bursts, queues 1 and 3 starve, and queue 2, starved too,                                                                          step); make prove-fetch
     wins again before queue 3.                                                                                                                (winners against the rule,
                                                                                                                                               starved wins included)
F2   Moving the pass counter's three registers does not shorten its   serious  The counter's whole next-state cone (ECO 1's gates, their       setup_slack_ns goal of
     path: release 1.2's worst path runs from busy through the start           repair cells and release 1.1's cells that served only it) is    0.025 ns at SS; the ECO's
     gates near (129, 119) um, east to (221, 87) and a frozen                  removed and built again from its sources as new cells beside    timing on the placement
     inverter at (221, 47), back to ECO 1's gate at (103, 65) and 54           the sequencer, with its registers; each SRAM group's index      estimate (make eco-fetch-
     um on to the register at (77, 118), about 380 um.                         registers carry the value across the die.                       placed-timing) and the
                                                                                                                                               sign-off paths
F3   The pointer that starts the search, chosen by the top level,     minor    Each queue decides from flops and eligibility whether it is     the placement estimate and
     puts the pointer mux and the rotation behind the priority                 first of its level after its own level's pointer; the top level sign-off slack of the
     encoder in the one arbitration cycle.                                     drives only the last gate of its grant.                         arbitration path
F4   ECO 1's repair worked to the flow's 10 ps margin and left its    minor    The ECO's repair on the changed nets works to a 30 ps setup     sign-off slack and the
     paths at +0.4 ps in the flow and +6.0 ps at sign-off, under the           margin.                                                         ECO's goals
     +25 ps goal.
F5   27 new flops on 26 core_clk chains: one new flop per chain stops minor    New flops go to the chain that has taken the fewest so far,     floorplan and scan check,
     at the 27th.                                                              within 580 flops (the limit is 600).                            scan shift on the ECO's
                                                                                                                                               netlist
==== ================================================================ ======== =============================================================== ==========================

Checked without a fault: three sign-off runs alone were not shown to exceed the machine's memory, so
make signoff measures each run's peak and schedules the runs to fit.

Found in verification
---------------------

These cases were found by the protocol models and the testbench after the plan was fixed. Each changed
the design or settled the specification.

==== ================================================================ ======== =============================================================== ==========================
No.  Failing case                                                     Severity Fix                                                             Covered by
==== ================================================================ ======== =============================================================== ==========================
V1   Two queues' fences become releasable in the same cycle while R   serious  A fenced head row is read into its own pick register while      fence
     streams. The second is dispatched 8 cycles after the status.              it waits, so release takes 5 cycles alone and 6 for the
                                                                               second.
V2   Two queues wait at fences with long batches and take all 32      serious  Every queue keeps a reserve of two chunks.                      fence
     chunks. A third queue gets no read for 3,000 cycles.
V3   An aborted batch's context is freed while one of its bursts is   serious  The batch record of an aborted batch waits for the last beat of errors
     still out, and the late beat reaches a reused context.                    every burst it issued.
V4   A nested descriptor's slot is reused while AW is held and its    minor    The specification said a slot is kept until the record is       collision
     record is still in the writer. The specification said a slot              written. The pipeline model frees it when the record enters the
     is kept until the record is written.                                      writer's output stage, and the specification now says so, with
                                                                               at most NSLOTS + 4 descriptors waiting for records.
V5   Three fences become releasable in the same cycle while R         minor    A waiting fenced row is read ahead into an empty link, which it fence_three (both phases
     streams. The third takes 8 cycles, or 9 when a row completes in           holds until its release, so that the release needs no bank      of R)
     the cycle of the first release's bank read.                               cycle. The third of three took 7 cycles, and 6 after V6.
V6   Four fences become releasable in the same cycle. The fourth      minor    A fenced row that holds its link sets the link valid at its     fence_four (both phases
     takes 8 cycles, since rows commit one a cycle. With a fifth               commit, so it is dispatched in the next cycle. The fourth of    of R, and with a fifth
     queue's fence holding one of the links, the last takes 10.                four takes 7. A read that must take a held link takes that of   queue's fence holding a
                                                                               a fence that has not cleared, so the last of four then takes 7. link)
==== ================================================================ ======== =============================================================== ==========================

These cases were found by directed cases at the ports of releases 1.3 and 1.4, after the dispatch head had gained
its read-ahead and its two picks. Each changed the design by a functional ECO (release 1.4) or a new layout
(release 1.5).

==== ================================================================ ======== =============================================================== ==========================
No.  Failing case                                                     Severity Fix                                                             Covered by
==== ================================================================ ======== =============================================================== ==========================
V7   A descriptor waits in the round-robin pick for a link or a slot  serious  The round-robin pick checks its queue's and its batch's abort   errors (abort at the
     and passes the head 44 cycles after its queue's ABORT write.              every cycle while it waits, and its row then commits as a drop. head)
V8   Four fences clear beside a fence that keeps the fenced pick.     minor    The round-robin pick keeps a head row's held link and launches  fence_four (beside a
     The round-robin pick reads them at the commit into other fences'          from it, as the fenced pick does.                               kept fenced pick)
     held links: 6, 7, 8 and 9 cycles.
V9   The fenced pick takes a queue's next fence while the round-robin serious  The round-robin pick keeps its hold beside a fenced pick of its fence_full (full ring),
     pick holds that queue's fence with its link. The first fence is           queue, and a hold once lost stays lost.                         sim-dispatch-bad
     dispatched twice and the second never.
V10  Fences beside a kept fenced pick clear in s and s + 1, one with  minor    Cleared fences are picked oldest first, read ahead first and    fence_four (fence
     no link, or while R streams and a plain row takes a link: 8 to            read at the commit before read-aheads; a load takes a link that orders), the order sweep
     13 cycles.                                                                the engine takes that cycle, never a fence's that clears next   of release 1.5's record
                                                                               cycle; a cleared fence with no link takes the fenced pick's.
==== ================================================================ ======== =============================================================== ==========================

These cases were found by directed cases at the ports of release 1.5. They changed the design by a new layout
(release 1.6).

==== ================================================================ ======== =============================================================== ==========================
No.  Failing case                                                     Severity Fix                                                             Covered by
==== ================================================================ ======== =============================================================== ==========================
V11  Four statuses come in one cycle for fences beside a kept fenced  minor    A cleared fence whose row is held in a link commits and         fence_four (fence order
     pick, three of them with held links. A head fence counts as               launches straight from its head, in the cycle it counts as      0000 from loaded links)
     cleared a cycle after the fenced pick's would, and then waits a           cleared, after the fenced pick and before the round-robin pick,
     cycle in the round-robin pick, so the fourth takes 8 cycles.              oldest first. Nothing is picked in that cycle, since the array
                                                                               buffer looks up one queue's next head a cycle.
V12  As V11, with R streaming and another queue's plain row passing   minor    A cleared fence never waits in the round-robin pick. One with   fence_four (fence orders
     its head in s + 2. Its load takes the fenced pick's link, the             no link is read ahead from the cycle it clears, into a spare    1000, 1110 and 0000 from
     only one left for the fence without a link, which is then read            link, a closed one or the fenced pick's, and then launches.     loaded links with R
     at its commit, a cycle after a row write: 8 cycles.                       Launches and read-aheads go before the round-robin pick's       streaming), the order
                                                                               commit and read.                                                sweep of release 1.6's
                                                                                                                                               record
==== ================================================================ ======== =============================================================== ==========================
