Mutants on several draws
========================

The sign-off command's mutant check draws 30 mutants over all modules and 20 more in control logic, from each
expression's own text, and the bench must catch 85% of the first and 70% of the second. ``--seed N`` gives
another draw. Up to release 1.1 the bench was measured on the default draw only, where it caught 30 of 30 and
19 of 20 (run 27). A check of release 1.1's clean build (commit 61d451b) with two other draws found it well
short:

========= ============================ ==================
Draw      All                          Control
========= ============================ ==================
default   30 of 30                     19 of 20
seed 5    24 of 30 (80%, bar 85%)      15 of 20
seed 9    20 of 30 (66.7%, bar 85%)    18 of 20
========= ============================ ==================

So the bench met the bar on the draw whose survivors it had been improved against, and not on others. Each
draw below was run with ``signoff run signoff/gardon_bde.toml --only mutants [--seed N] --out DIR -j 2`` (or
``-j 4``) on the commit that the table names. A run counts a mutant that a proof shows to change no output as
neither caught nor survived, and draws another, so a draw holds 31 or 32 mutants in mutants.csv.

Run 28: the bench of release 1.1
--------------------------------

Run 28 repeated the three draws on commit 61d451b. It gave 30 of 30 and 19 of 20 on the default draw, 23 of 30
and 15 of 20 on seed 5 (one more survivor than above, ``retired[c] <= '0`` stuck at 0 in the batch contexts'
reset) and 20 of 30 and 18 of 20 on seed 9. The survivors fell into a few kinds:

* Values that the bench never varied in every queue, context and bit: a submission payload bit of queue 5's
  second FIFO entry, an address bit of context 13, a count bit of context 15, context 11's head-done flag.
* Reset values and the first cycles after a reset: the gather's ``complete_valid``, the batch contexts'
  ``held`` and ``retired``, the second stage of a reset synchronizer.
* Test mode, which no bench run drove: ``test_mode`` stuck at 0 where it holds the core's synchronized reset
  released.
* Control corners: fence read-ahead into a busy link 3 and the links held by fenced rows, the waiting fenced
  row of each queue, the array buffer's chunk lists, the 16-loss rule of fetch arbitration, the work queues'
  chains of started batches, a status taken on link 1.

Bench changes, first round
--------------------------

Each kind was fixed at its cause, from the interface specification, inside the twelve runs:

* ``small`` walks every queue and both entries of its submission FIFO through a pattern and its complement
  (array address, completion base, PASID), sends each low array bit through both entries for an alignment error,
  and fills all 16 batch contexts in four rounds with complementary completion bases, counts and queues, ended
  by one ABORT write for seven queues at once. It also checks fetch arbitration burst by burst at the AR port.
* ``reset`` sets ``ERROR.write`` and ``ERROR.stray``, holds core_rst_n for the minimum 80 ns, and reads a core
  register in the first cycle after the release (it must complete at once with ``apb_pslverr``), then ``ERROR``
  as 0 once ``core_ready`` is 1, and submits at once. With ``test_mode`` at 1 it pulses core_rst_n, presetn and
  both, with register accesses throughout, which must complete normally and find every register and queue kept.
* ``fence_three`` and ``fence_four`` add a random dispatch phase on all eight queues (fences, engine faults, read
  errors, nested batches, answers out of order, ready low on one or more links in stretches, aborts of the queue
  just submitted) and directed cases: a fence read ahead while loaded links wait for ready, a waiting fence on
  every queue, fenced rows losing and regaining links, aborts of a queue whose fenced row holds a link.
* ``collision`` checks the sustained rate across chained batches of one queue, fills the array buffer with every
  link's ready low and checks the fill against the chunk rules, and takes every slot's status on every link with
  the ring full. ``errors`` has each queue hold each of the 16 contexts as its only one, reading ACTIVITY and
  ABORT_DONE.

The fetch checks found a fault of the design. When a queue wins because it lost 16 arbitrations in a row, the
round-robin restarts after that queue, so two queues of one priority beside it do not alternate (queue 5 wins
bursts 16 and 18 around queue 3's win, queue 1 none between). That is against the interface specification
(Fetch), and the RTL is frozen. The two phases that show it run only with ``+fetch_alternation``, from ``make
sim-misses``, which fails while the fault stands, and ``signoff/pending`` lists it.

Run 29: after the first round
-----------------------------

Run 29 ran the default draw and seeds 5 and 9 again on commit 0752bc4, and three draws that had never been run
before, seeds 21, 33 and 47, first run on that commit, after the bench change was committed.

========= ============================ ================== =============
Draw      All                          Control            Verdict
========= ============================ ================== =============
default   30 of 30                     19 of 20           pass
seed 5    26 of 30 (86.7%)             18 of 20           pass
seed 9    25 of 30 (83.3%)             20 of 20           fail
seed 21   25 of 30 (83.3%)             18 of 20           fail
seed 33   24 of 30 (80%)               19 of 20           fail
seed 47   28 of 30                     17 of 20           pass
========= ============================ ================== =============

Seeds 21, 33 and 47 had never been drawn before, and each was first run after the bench change was committed.
Nine of their 20 survivors showed kinds that the first round had not reached: a status code bit in the second
entry of link 2's status buffer, code bit 7, a COUNT_LIMIT bit, an address bit of the register bridge, a bit of
one context's in-flight count, a core reset while fenced rows hold links, the reserve rule and the chunk lists,
and a queue's chain of started batches.

Bench changes, second round
---------------------------

* ``errors`` returns every status code from 0x00 to 0xFF, each code bit both ways in both entries of every
  link's status buffer, and checks COUNT_LIMIT at its boundary (a count equal to the limit taken, one above it
  refused) for even and odd limits and for limits with each bit set. It also sweeps a fenced batch's release
  across the start of a batch of its own queue that completes with only its batch record.
* ``reset`` writes 119 unmapped addresses one address bit away from a register, and every register's writable
  bits both ways. It resets the APB domain alone and the core domain alone in each of 52 core cycles of a
  submission's crossing, with every queue's FIFO pointers in each of their four states and the register bridge's
  toggles in both, and resets the core while fenced rows hold all four links.
* ``fence_full`` holds 128 descriptors at the engines behind a fenced descriptor in every context and returns
  statuses so that 64, 32, 16 down to 0 stay in flight, and times four fence releases while another queue's
  descriptors wait at the head.
* ``collision`` checks the chunk rule at every read of a fill, steps the queues through the reserve boundary one
  at a time, drains chunk lists in mixed orders and floods every status link with held statuses in four orders.

Run 30: after the second round
------------------------------

Run 30 ran the six draws again on commit b3b6931, with ``-j 1`` each beside other work (23 to 35 minutes a draw).
The bench has not changed since; later commits touch no file of the bench, the RTL or design.json.

========= ============================ ================== ============= ============================
Draw      All                          Control            Verdict       Survivors (number in the draw)
========= ============================ ================== ============= ============================
default   30 of 30                     19 of 20           pass          98
seed 5    27 of 30 (90%)               18 of 20           pass          18, 23, 29; 101, 110
seed 9    25 of 30 (83.3%)             20 of 20           fail          1, 21, 25, 26, 29
seed 21   27 of 30 (90%)               19 of 20           pass          13, 15, 25; 104
seed 33   28 of 30 (93.3%)             19 of 20           pass          20, 26; 107
seed 47   29 of 30 (96.7%)             18 of 20           pass          17; 101, 109
========= ============================ ================== ============= ============================

Seed 9 stays under the bar. Each of its five survivors changes nothing at the ports under any input that the
specification allows (next section), and the sign-off command's own proof, which has about a minute, did not
decide them.

Run 31: three more new draws
----------------------------

Run 31 drew seeds 58, 64 and 77, never run before, on commit 065fd14, after the second round was committed (the
bench is b3b6931's), with ``-j 4`` each.

========= ============================ ================== ============= ============================
Draw      All                          Control            Verdict       Survivors (number in the draw)
========= ============================ ================== ============= ============================
seed 58   28 of 30 (93.3%)             18 of 20           pass          4, 23; 93, 103
seed 64   30 of 30                     19 of 20           pass          101
seed 77   27 of 30 (90%)               16 of 20           pass          9, 10, 26; 90, 96, 102, 106
========= ============================ ================== ============= ============================

So eight of the nine draws meet both bars, and seed 9 misses the first by one mutant.

Survivors
---------

Each survivor below has a written reason, found by reading the RTL and, where it says so, by simulation. None has a
proof. Numbers are the draw's.

* ``rtl/bde_wq.sv:166``, ``!leaving_tail[q]`` stuck at 1 (default 98, seed 47 109): the work queues' surviving
  mutant (last section), with ``make prove-wq-mutant``, which stays undecided.
* Reset clears of the batch contexts' ``retired`` and ``failed`` counts lost or sent to another context (seed 9
  25, seed 33 26): every batch start clears its context's counts in the cycle that marks it in use, and they are
  read only into the batch record of a context in use.
* Reset values of the gather's ``complete_valid`` (seed 9 1) and of the batch contexts' ``held`` (seed 9 21): the
  first sets a context's in-flight count and fault flag in the first cycle after reset, when no context is in use,
  and a context's start clears both; ``held`` is 0 whenever a context starts, since a context is freed only after
  its batch record's response, which is issued only with ``held`` at 0.
* The high word of context 13's bytes moved, bit 23 stuck at 0 (seed 9 29): a batch moves at most 1,024 x
  (2^32 - 1) bytes, under 2^42, so the high word never passes bit 9.
* The gather's ``read_next`` stuck at the wrap (seed 9 26): the slot at the retire pointer is still written
  first, and only the order of the other buffered statuses changes, which no bound of the specification depends
  on.
* The presetn synchronizer into the core domain: its first stage never reset (seed 5 18) releases the core half
  of the crossings one core cycle early, while the APB half releases two pclk edges after presetn and
  ``core_ready`` samples the core side only after that, so every APB transfer is the same (40 releases swept over
  the phases of both clocks, 452 transfers identical); its second stage never reset (seed 47 17) clears the core
  half one core cycle late, long before the 8-cycle minimum ends, and a batch already visible to the core when
  presetn falls may then start one cycle later, at a time that the specification leaves free.
* The APB reset synchronizer's first stage stuck at 1 (seed 21 15): the APB side leaves reset one pclk edge early,
  so ``core_ready`` rises one pclk cycle early (the bound is 40), and with overlapping resets a first core access
  completes at once with ``apb_pslverr``, which the specification allows until ``core_ready`` reads 1.
* The clock of queue 4's ARRAY_LO staging gate inverted (seed 21 13): the register takes ``apb_pwdata`` at the
  falling pclk edge of the setup phase, and APB inputs settle by 4.5 ns after the rising edge (integration notes,
  Port budgets), so it takes the same value half a cycle early.
* The array buffer's count bit 4 of queue 5 stuck at 0 in ``next_chunk`` (seed 5 23): it matters only at 16
  chunks, and a chunk is allocated only to a queue that held at most 15. ``lookup_valid`` stuck at 1 in
  ``second_chunk`` (seed 5 110): ``lookup_refill`` is 1 only with ``lookup_valid``. The reserve term's constant 2
  made 3 (seed 21 25): the term then adds ``list_count - 2``, which is 0 at a count of 2, so every room figure is
  unchanged. ``list_count >= 3`` stuck at 1 in queue 0's ``lookup_refill`` (seed 33 107): the extra refill at
  one or two chunks writes second-chunk values that are never read, or that equal what a same-cycle allocation
  writes.
* Entry 7 of the gather (link 3's second status buffer) counted as occupied while empty (seed 33 20): link 3 then
  uses one entry, and its ready is low for two cycles after each capture. No status is lost or reordered, and the
  specification puts no bound on a status link's ready.
* ``urgent_drop`` stuck at 0 in dispatch's ``poisoned`` (seed 5 29): the flag is then also set when a voided row
  of an aborted batch is dropped from the fenced pick. That batch's context stays aborted until it is started
  again, so its later rows are dropped before the flag is read, and the flag is cleared at the batch's end or
  reloaded at the next batch's first grant.

Run 31's new draws, read cycle by cycle after the run:

* The start-order pointer of the work queues (seed 77 9, 90, 102: its reset value, and a bit of it inverted in
  idle cycles or after a pick): the next batch still starts only from a queue that can start, one every three
  cycles, and no queue can take every start, since a queue's next batch waits for its previous one's last burst
  and a resubmission takes at least one APB write. Only the order of starts between queues changes, which the
  interface specification (Fetch) leaves free.
* BIST's ``write_value`` inverted (seed 77 10): the write and compare values invert together, so BIST runs the
  complement of March C- in the same time. Each fault that the SRAM models hold (stuck, transition, coupling
  either way, aliasing) then sets the same fail bit, at another point of the run, and the specification defines
  the fail bits only at the end.
* Reset or start clears of context 15's ``held`` and ``unacknowledged`` and context 2's ``held`` (seed 58 23 and
  93, seed 77 96): each is read only for a context in use, and the start that marks the context in use writes it.
* The gather's ``link_full`` of link 1 read from entry 7 (seed 58 4): it chooses among buffered statuses that are
  neither at the retire pointer nor next to it, so only the order of younger gather writes, and with it a status
  link's ready, changes.
* An extra write of ``next_context`` for queue 7 (seed 64 101): it writes the context that the queue is leaving,
  which is read again only after an append rewrites it.

Three of them could be seen at the ports by reading, and the bench lacked the case. A fourth round added it
(run 33 below):

* ``state[2*l] != EMPTY`` stuck at 1 in the gather's ``capture`` (seed 58 103): a status on link 0 is copied into
  both of its entries, the copy takes the gather write from the slot after the head, and the next retirement's
  early notice is lost. ``fence_four`` now releases fences with every slot busy and the two oldest slots answered
  in one cycle, the oldest on each link in turn; the design takes 5, 6 and 7 cycles, this mutant 6, 9 and 7.
* ``accept_valid[3]`` stuck at 0 in the slot ring's ``accept_hit`` (seed 77 26): slot 95, answered on link 3,
  stays waiting, so a second status for it is taken. The errors run's slot sweep missed it because slot 95 retired
  before its duplicate came and ``ERROR.stray`` was read once for 128 duplicates. ``collision`` now holds the head
  slot, gives every other slot a duplicate status on its own link and on the next one, and checks every record,
  and reads ``ERROR.stray`` for each duplicate of the head slot.
* ``urgent_view.action == ACTION_DISPATCH`` stuck at 1 in ``ahead_urgent`` (seed 77 106): a fenced row in the
  fenced pick that completes without dispatch is read ahead anyway and takes a cycle from the normal pick.
  ``fence_three`` and ``fence_full`` now measure the oldest slot's reuse with every slot busy beside such a row;
  the design reuses it 7 cycles after the status, this mutant 8.

Three dispatch survivors have neither a test nor a reason. A third round tried and did not finish them:

* ``'held_queue[l] == released_queue'`` stuck at 0 in ``held_next`` (seed 47 101). A fenced row that leaves the
  fenced pick without a launch keeps its link held until its queue's next grant. That shows at the ports only if
  the rest of its batch has not landed and another fence is the last of four released in one cycle. The phase
  built for it could not hold back the batch's second burst, so the hold never lasted.
* ``launch[2]`` stuck at 0 in ``held_next`` (seed 21 104): link 2 stays held one cycle after a launch, which
  delays the read ahead of the same queue's next fenced row by a cycle.
* ``ahead_queue == 3`` stuck at 1 in ``waiting`` (seed 5 101): reads ahead for waiting fences come at most every
  other cycle. The four-fence releases stayed at 4 to 7 cycles with it.

Run 33: the final bench
-----------------------

Run 33 ran the two draws whose survivors the fourth round answered (seeds 58 and 77) and three draws never run
before, seeds 88, 91 and 99, first run after the fourth round was committed, on commit c90aea2 with ``-j 3``
each. Runs 30 and 31 stand for the other draws: the third and fourth rounds only added phases.

========= ============================ ================== ============= ============================
Draw      All                          Control            Verdict       Survivors (number in the draw)
========= ============================ ================== ============= ============================
seed 58   28 of 30 (93.3%)             19 of 20           pass          4, 23; 93
seed 77   28 of 30 (93.3%)             17 of 20           pass          9, 10; 90, 96, 102
seed 88   26 of 30 (86.7%)             18 of 20           pass          3, 16, 18, 28; 104, 105
seed 91   29 of 30 (96.7%)             17 of 20           pass          8; 95, 99, 108
seed 99   28 of 30 (93.3%)             19 of 20           pass          12, 15; 92
========= ============================ ================== ============= ============================

Eleven of the twelve draws measured meet both bars; seed 9 misses the first by one mutant (run 30). The new
draws' survivors were sorted by reading only. Three are of kinds with a reason above: the array buffer's refill
at one or two chunks (seed 88 3, seed 91 8) and the presetn synchronizer's second stage (seed 88 18). Two are of a
new kind: a clock gate's test enable stuck at 0 (seed 88 16, seed 99 12) acts only with ``test_mode`` at 1, where
the specification defines scan shift and no function, and the scan shift check runs on the netlists only. The
other eight were read cycle by cycle after run 33, from the mutated netlist:

* Clears of a context's ``unacknowledged`` and ``held`` counts lost at a start or at a reset (seed 88 28, seed 91
  95, seed 99 92): the counts are 0 whenever the context starts, since the context is freed only by the response
  that takes the last count to 0, a start comes at least two cycles after that, and no retire, record or
  response names a free context. What a reset no longer clears is cleared by the next start before it is read.
* ``pick`` stuck at 1 in the work queues' ``start_base`` (seed 88 105): the register reloads every cycle, but it
  is read only in a start cycle, which always follows a cycle with ``pick`` at 1, so it holds the same value then.
* ``!fence_row`` stuck at 1 in dispatch's ``switching`` (seed 91 99, queue 0): a fenced first row of queue 0's
  next batch passes the head up to two cycles earlier, with the same outcome, since nothing of that batch is in
  flight. Only timing and the order between queues change, which the specification leaves free.
* The core-reset synchronizer into the APB domain with its first stage stuck at 1 (seed 99 15): the APB side
  sees the core leave reset one pclk edge early, so ``core_ready`` can rise one pclk cycle sooner, still after
  the core half of the crossings is up and within the bound of 40.
* ``!commit_held`` stuck at 1 in dispatch's ``link_turn`` (seed 91 108): after a held fenced row launches, the next
  descriptor skips one empty link. It still takes an empty link, which the interface specification's Engine links
  section leaves free, although its Dispatch section says that descriptors take the links in rotation. The
  unmutated design also skips links that waiting fences hold, so the two sentences need reconciling; if rotation
  were binding, six descriptors with the fourth fenced on one queue would show the mutant.
* ``size_queue == 3`` inverted in fetch's ``fetch_valid`` (seed 88 104) is visible at the ports and has no test:
  when ABORT reaches fetch in the cycle that queue 3's burst is sized, the batch's record is written before the
  burst's last beat, ABORT_DONE rises early, and the queue's next batch completes with no descriptor records. The
  abort would have to be swept over about 30 cycles around the burst.

The final bench
---------------

On commit c90aea2 the sign-off command's lock, design, bench and gatesim checks pass (gatesim 24 of 24: every run
on the synthesized and the routed netlist of release 1.1, from three random starts and from all ones), and
coverage passes in the landing checks (lines and branches 100%). The bench's figures did not move (dispatch and
record rate 500 per kcycle, 17,130 cycles in the virus run, 490.4 per kcycle with engines at 256 cycles, 161.2
for small batches), so ``runs/signoff.csv`` keeps its figures. The runs take about 34 s of CPU together in the
mutant bench on a loaded machine, against the sign-off command's 40 s, and each run keeps at least 25% of its
watchdog. The strict fetch phases fail as they must in ``make sim-misses``, and every bad input of
``tests/cases/bench_faults.txt`` fails in ``make sim-bench-bad``.

Fifth round
-----------

The ``bist`` run now ends with an abort sweep. For each queue, a batch waits to start its first burst while
another queue's AR waits for arready, and the abort is written with arready given back one core cycle earlier
each time, from a release after the abort takes effect to the first release that lets the burst out, that
release's neighbour again (the abort can move by a cycle against the release), and two cycles more. So the abort
meets the burst's arbitration, sizing, issue and AR on every queue. The batch record must follow the burst's
last beat and ABORT_DONE, read at once, must wait for it (interface specification, Abort), and every queue's
next batch completes whole. It adds about 20,000 cycles and 0.8 s of CPU to the run (25,727 cycles, 1.2 s). The
run's watchdog goes from 40,000 to 60,000 cycles, since the ECO's bench runs the seven-pass BIST in the same run:
the patched copy's ``bist`` run passes in 41,867 cycles (70% of the watchdog), with the sweep's pattern unchanged.

The mutant bench of each of the four draws below was rebuilt with this bench and run without a mutant (every
run passes) and with the survivor named:

========= ========= =================================================================================
Draw      Mutant    Result
========= ========= =================================================================================
seed 88   104       caught by ``bist``: a batch record of queue 3 before its burst's beats
seed 21   104       survives, reason below
seed 47   101       survives, no test and no reason yet
seed 5    101       survives, no test and no reason yet
========= ========= =================================================================================

``launch[2]`` stuck at 0 in dispatch's ``held_next`` (seed 21 104) keeps link 2 held for one cycle after a
held fenced row launches on it. The launch is a commit from the fenced pick, so ``released`` clears the hold in
the next cycle. In that cycle link 2 is already valid, so it is neither spare nor closed and no link choice
changes. Only the same queue's next fenced row, if it is already at the head, is read ahead a cycle later. Its
fence clears at the earliest two cycles after the launched row's status, four cycles after the launch, so it is
still read ahead before it commits and its release is unchanged.

The other two stay open. With seed 5 101, queue 7's waiting fenced row is read ahead a cycle later when another
row was read ahead in the cycle before, or later still when the banks are busy in the cycle after that. Whether
this can break the fence release bound with every slot busy, which the design meets with no cycle to spare for
the last of four fences (``fence_full``, 7 cycles for queue 7, also with this mutant), was not settled. With seed
47 101, a fenced row on link 1 that leaves the fenced pick without a launch keeps the link held until its queue's
next grant or the end of its batch at the head, and no read ahead can take the link meanwhile.

With this bench the simulator's flow passes all twelve runs (``make sim``) and every bad input of
``tests/cases/bench_faults.txt`` still fails (``make sim-bench-bad``), and the sign-off command's lock, design and
bench checks pass with unchanged figures. The full mutant draws were not run again, and neither were the
sign-off command's gatesim check, the ECO's sign-off checks and its gate-level BIST run. The ``fence`` run takes
45,336 of its 60,000 watchdog cycles (76%), so it kept less than the quarter of its watchdog that the paragraph
above gives, also before this round; its watchdog is now 64,000 cycles (71% used).

Sixth round
-----------

Both open dispatch survivors can break the fence release bound (interface specification, Slots). With every slot
busy and the links freed only in the status cycle, as in ``fence_full``, four fences released in one cycle commit
in the third to sixth cycles after the status, so the last of them is dispatched within 7 cycles only if it was
read ahead by the fifth. Take the first of the four in the fenced pick with a fault among its older descriptors, so
that it completes as not executed, and a fifth queue's fence, numbered below the last, that stays closed at its
head. The four links freed in the status cycle then go to read aheads in cycles 1 to 4, of the first fence and
then, lowest queue first, of the closed fence and the second and third fences. The last fence is read ahead in
cycle 5, into the link that the first fence gave back when it completed. Each survivor moves that read ahead to
cycle 6, where the fence is read at its commit instead and takes 8 cycles:

* seed 5 101: any read ahead clears queue 7's waiting flag in its own cycle, so after the read ahead in cycle 4
  no waiting fence is recorded for cycle 5.
* seed 47 101: the first fence's hold of link 1 is not cleared when it completes without a launch, so link 1 is
  not free for a read ahead in cycle 5.

``fence_full`` now ends with five such groups. Before each, single descriptors of another queue set the link
rotation (interface specification, Dispatch) so that the faulting batch starts on link 0, 1, 2, 3 and then 0 again,
which puts its fenced descriptor on link 1, 2, 3, 0 and 1, and the last fence released is that of queue 7, 6, 5, 4
and 3. The design dispatches the three fences in 5, 6 and 7 cycles in every group. The groups add 7,661 cycles and
about 0.5 s of CPU to the run (36,841 cycles, 2.5 s in the mutant bench), so its watchdog goes from 40,000 to
50,000 cycles (74% used).

========= ========= =================================================================================
Draw      Mutant    Result
========= ========= =================================================================================
seed 5    none      every run passes
seed 5    101       caught by ``fence_full``: queue 7's fence released in 8 cycles
seed 47   none      every run passes
seed 47   101       caught by ``fence_full``: queue 7's fence released in 8 cycles
========= ========= =================================================================================

The same two changes were also made for every queue and every link in a copy of the RTL outside the repository and
run with this bench, one at a time. The hold change fails ``fence_full`` on each link, and the read-ahead change
on queues 3 to 7, each with 8 cycles in its group, while the unchanged copy passes. For queues 0 to 2 the
read-ahead change still passes ``fence``, ``fence_three``, ``fence_four`` and ``fence_full``: this case needs
three lower-numbered queues beside the last fence, and whether another case shows it was not examined. The
groups' two new checks were seen to fail in the same way, the start link with the rotation set one link off, and
the fenced descriptor's completion with the fault kept from the fenced pick, where it was dispatched.

With this bench the simulator's flow passes all twelve runs (``make sim``) and every bad input of
``tests/cases/bench_faults.txt`` still fails (``make sim-bench-bad``). On commit 5f6f064 the sign-off command's
lock, design, bench and gatesim checks then passed on release 1.1's layout (gatesim 24 of 24, every run on the
synthesized and the routed netlist from three random starts and from all ones) with unchanged figures. The full
mutant draws other than the landing checks' default draw were not run again with this round, and neither was the
ECO's gatesim.

Release 1.2's patched copy
--------------------------

Run 35 drew mutants of release 1.2's patched copy (``signoff run signoff/gardon_bde_bist.toml --only mutants
--seed N -j 3``, two draws at a time) in a clean clone brought to commit b77377c, whose bench has the fifth round
but not the sixth. The copy's RTL differs from release 1.1's only in ``bde_bist.sv``, so a seed draws mostly the
same mutants as on release 1.1, under other numbers. The default draw ran in the ECO's full sign-off (runs 34 and
36).

========= ============================ ================== ============= ============================
Draw      All                          Control            Verdict       Survivors (number in the draw)
========= ============================ ================== ============= ============================
default   30 of 30                     19 of 20           pass          98 (run 34)
seed 5    27 of 30 (90%)               18 of 20           pass          18, 24, 30; 101, 110
seed 9    27 of 30 (90%)               20 of 20           pass          1, 21, 30
seed 21   27 of 30 (90%)               19 of 20           pass          13, 15, 25; 104
seed 33   29 of 30 (96.7%)             19 of 20           pass          20; 108
seed 47   29 of 30 (96.7%)             18 of 20           pass          17; 101, 109
seed 58   28 of 30 (93.3%)             19 of 20           pass          4, 23; 93
seed 64   30 of 30                     19 of 20           pass          101
seed 77   28 of 30 (93.3%)             17 of 20           pass          10, 11; 90, 96, 102
seed 88   26 of 30 (86.7%)             19 of 20           pass          4, 16, 18, 29; 105
seed 91   29 of 30 (96.7%)             18 of 20           pass          9; 99, 108
seed 99   28 of 30 (93.3%)             19 of 20           pass          13, 15; 92
========= ============================ ================== ============= ============================

Every draw meets both bars, seed 9 among them. Seeds 88, 91 and 99 were first started beside the release's two
sign-off runs and stopped when the machine ran out of memory (``runs/release_1_2.rst``); they ran again one at a
time with ``-j 4`` on the same commit. Seed 88's 104, the abort in the cycle that queue 3's burst is sized, is
caught there by the fifth round.

Each survivor is of a kind with a reason above, or was caught by the sixth round, but one:

* Of a kind above: the presetn and APB reset synchronizers (seed 5 18, seed 21 15, seed 47 17), the staging clock
  (seed 21 13), the array buffer's count bit, refill and reserve term (seed 5 24 and 110, seed 21 25, seed 33
  108), ``urgent_drop`` (seed 5 30), the reset values of ``complete_valid`` and ``held`` (seed 9 1 and 21), context
  13's high word of bytes moved (seed 9 30), the gather's occupied entry and ``link_full`` (seed 33 20, seed 58 4),
  the clears of ``held`` and ``unacknowledged`` (seed 58 23 and 93, seed 77 96), the extra write of
  ``next_context`` (seed 64 101), the start-order pointer (seed 77 10, 90 and 102), ``launch[2]`` in
  ``held_next`` (seed 21 104), the refill at one or two chunks (seed 88 4, seed 91 9), a clock gate's test enable
  (seed 88 16, seed 99 13), the presetn and core reset synchronizers' second and first stages (seed 88 18, seed
  99 15), the clears of ``unacknowledged`` at a start or reset (seed 88 29, seed 99 92), ``pick`` in
  ``start_base`` (seed 88 105), ``!fence_row`` in ``switching`` and ``!commit_held`` in ``link_turn`` (seed 91
  99 and 108; the second with the caveat on link rotation above) and ``rtl/bde_wq.sv:166`` (default 98, seed 47
  109).
* Caught by the sixth round, which came after these draws: seed 5 101 and seed 47 101, the two dispatch
  survivors that it was built for.
* New: bit 54 of the bytes SRAM's functional write data inverted (seed 77 11, ``bde_sram_128x64.sv``). That word
  is ``{32'd0, gather_bytes}`` and only its low 32 bits are read back, so the SRAM keeps a 1 in a bit that no
  functional read takes. BIST takes the SRAM over with its own data while it runs and writes every row before it
  reads it, so what a functional write left there is never compared.

Release 1.3's twice-patched copy
--------------------------------

These draws cover release 1.3's copy, which ``make fetch-source`` builds in ``build/fetch/src`` by applying
``eco/bist_backgrounds.patch`` and then ``eco/fetch_arbitration.patch``. Each ran as ``signoff run
signoff/gardon_bde_fetch.toml --only mutants [--seed N] --out build/mut_N -j 3`` in a working tree at commit
41fe025. The copy's RTL differs from release 1.2's only in ``bde_fetch.sv``, which has the new arbitration. Its
bench differs only in the small run's fetch phases. A seed therefore draws mostly the same mutants in the other
modules as on release 1.2, most of them under the same numbers, and new ones in fetch.

========= ============================ ================== ============= ============================
Draw      All (bar 85%)                Control (bar 70%)  Verdict       Survivors (number in the draw)
========= ============================ ================== ============= ============================
default   30 of 30 (100%)              19 of 20 (95%)     pass          98
seed 5    27 of 30 (90%)               18 of 20 (90%)     pass          18, 24, 30; 103, 109
seed 9    26 of 30 (86.7%)             20 of 20 (100%)    pass          1, 5, 21, 30
seed 21   27 of 30 (90%)               18 of 20 (90%)     pass          13, 15, 25; 104, 107
seed 33   29 of 30 (96.7%)             19 of 20 (95%)     pass          20; 108
seed 47   29 of 30 (96.7%)             20 of 20 (100%)    pass          17
seed 58   27 of 30 (90%)               19 of 20 (95%)     pass          4, 23, 24; 93
seed 64   30 of 30 (100%)              19 of 20 (95%)     pass          102
seed 77   27 of 30 (90%)               16 of 20 (80%)     pass          10, 11, 21; 90, 96, 97, 102
seed 88   26 of 30 (86.7%)             19 of 20 (95%)     pass          4, 16, 18, 29; 105
seed 91   28 of 30 (93.3%)             18 of 20 (90%)     pass          9, 22; 99, 109
seed 99   28 of 30 (93.3%)             18 of 20 (90%)     pass          13, 15; 90, 93
========= ============================ ================== ============= ============================

Every draw meets both bars. The default draw matches the landing checks' (survivor 98 alone). Seed 99's 11, an
address bit of array buffer bank 5 inverted at every access, was set aside by the command and replaced. Seed 47
keeps neither of its control survivors of release 1.2. Its 101 is caught by ``fence_full`` (sixth round), and the
draw no longer holds ``rtl/bde_wq.sv:166`` (its 109 is now a slot ring mutant, which ``collision`` catches).

The draws ran two at a time beside two full sign-off runs and a record run of release 1.3, with a load average
of 13 to 17 on 15 cores. A draw took 9.4 to 14.4 minutes and 1,470 to 2,200 s of CPU. Each draw first runs the
twelve runs twice without a mutant. Together they took 31.6 to 44.1 s of CPU a pass, and five of the 24 passes
went over the sign-off command's 40 s. The small run took 4.2 to 6.6 s, and in the default draw it used 74,256 of
its 110,000 watchdog cycles (68%).

Survivors of kinds above
~~~~~~~~~~~~~~~~~~~~~~~~

Each of these matches a survivor of release 1.2's draws with a reason above, by module, signal and change, and
mostly by number too. Seed 58's 24 was traced in the mutated netlist to the reset clear of context 15's ``held``.
The reasons still hold, because the modules are unchanged:

* ``rtl/bde_wq.sv:166``, ``!leaving_tail[q]`` stuck at 1 (default 98): the work queues' surviving mutant (last
  section). It is still without a proof.
* The synchronizers: presetn into the core, first stage never reset (seed 5 18) and second stage never reset
  (seed 47 17, seed 88 18). The APB reset synchronizer's first stage stuck at 1 (seed 21 15). The core reset into
  the APB domain, first stage stuck at 1 (seed 99 15).
* The array buffer: count bit 4 of queue 5 in ``next_chunk`` (seed 5 24), the reserve term's constant (seed 21
  25), and the extra refill at one or two chunks (seed 33 108, seed 88 4, seed 91 9).
* ``urgent_drop`` in ``poisoned`` (seed 5 30), ``launch[2]`` in ``held_next`` (seed 21 104), ``!fence_row`` in
  ``switching`` (seed 91 99) and ``!commit_held`` in ``link_turn`` (seed 91 109, with the caveat on link
  rotation above).
* Reset values and clears in the batch contexts: the reset value of ``held`` (seed 9 21), the reset clear of
  context 15's ``held`` writing 64 (seed 58 24), and the clears of ``held`` and ``unacknowledged`` at a reset or
  start (seed 58 93, seed 77 96, seed 88 29, seed 99 93). Also context 13's high word of bytes moved (seed 9 30).
* The gather: the reset value of ``complete_valid`` (seed 9 1), the occupied entry (seed 33 20) and ``link_full``
  (seed 58 4).
* The work queues: the start-order pointer (seed 77 10, 90 and 102), the extra write of ``next_context`` for
  queue 7 (seed 64 102) and ``pick`` in ``start_base`` (seed 88 105).
* Bit 54 of the bytes SRAM's functional write data (seed 77 11), a clock gate's test enable (seed 88 16, seed 99
  13), and queue 4's ARRAY_LO staging clock (seed 21 13).

New survivors in fetch
~~~~~~~~~~~~~~~~~~~~~~

The twelve draws held 48 mutants of ``bde_fetch.sv``, and 39 of them were caught. The small run caught 10 of them,
and the other runs caught the rest. The nine survivors all sit in the arbitration. Every one of them can be seen at
the AR port, and no run has a case that shows it, so all nine stand with no test and no reason. Each changes how
the arbiter compares one queue with one other queue (in the search inside a level or in the starved pointer's
search), or it changes one level pointer's reset. So the mutant shows only where those two queues meet with the
pointer on the right side.

The small run judges every arbitration exactly against the interface specification (Fetch). But its phases put
only some pairs of queues at one priority, and the 16-loss rule meets fewer still. A disabled queue matters too,
since its priority still counts under these mutants, and every priority is 0 after a core reset. Each case below
was run in a simulation of fetch alone beside a copy with the change made by hand, outside the repository. The
unchanged copy followed the rule in every case, and the changed copy read the burst for another queue at the
arbitration named.

=========== ========================================= ================================================================
Draw        Change (``rtl/bde_fetch.sv``)             What it does, and a case that shows it
=========== ========================================= ================================================================
seed 21 107 line 136, ``a_distance < b_distance``     Queue 0 always comes before queue 6 in the search by priority.
            stuck at 1 in ``first_eligible``          With queues 0 and 6 at one priority after a core reset, the rule
                                                      gives 6 and the mutant grants no queue, so the burst is queue
                                                      0's. No arbitration phase of the small run has queues 0 and 6 at
                                                      one priority.
seed 77 97  line 136, ``a_distance < b_distance``     Queue 5 never comes before queue 3 in the search by priority.
            stuck at 0 in ``first_eligible``          With queues 3 and 5 at one priority and that level's pointer at
                                                      3, the rule gives 5 and the mutant grants both (burst of queue
                                                      7).
seed 9 5    line 136, the condition stuck at 0 in     Under the 16-loss rule, a starved queue 4 of queue 1's level no
            ``first_starved_in_level``                longer comes before queue 1. With both at one priority, both at
                                                      16 losses and the level's pointer at 1, the rule gives 4 and the
                                                      mutant grants both (burst of queue 5).
seed 58 23  line 136, the value after the inner       Queue 2 counts as the first starved queue of its level whenever
            assignment stuck at 1                     queue 5 shares its level and comes before it. With queues 2 and
                                                      5 at one priority, both at 16 losses and the pointer at 2, the
                                                      rule gives 5 and the mutant gives 7.
seed 5 103  line 141, the value stuck at 0            Queue 1 of queue 5's level, when it comes first, blocks queue 5
                                                      under the 16-loss rule without 16 losses of its own. If queue 5
                                                      has lost 16 at priority 0 after a core reset while queue 1 is
                                                      disabled at priority 0, the rule gives 5 and the mutant gives 0.
seed 77 21  line 141, ``starved[1]`` inverted against If queue 0 shares queue 1's level, has not lost 16 and comes
            queue 0                                   first, queue 1 counts first in its level exactly when it has not
                                                      lost 16. With queue 1 at 16 losses and the pointer at 1, and
                                                      queue 0 disabled at the same priority, the rule gives 1 and the
                                                      mutant gives 0.
seed 99 90  line 141, the value inverted for queue 6  The same comparison of queue 6 against queue 0. With queue 6 at
            against queue 0                           16 losses and the pointer at 6, and queue 0 disabled at the same
                                                      priority, the rule gives 6 and the mutant gives 0.
seed 91 22  line 92, ``3'd1`` made 0 in               With the starved pointer at 5, a starved queue 6 no longer comes
            ``b - pointer - 3'd1``, queue 5 against 6 before queue 5, so the chosen level becomes the OR of their
                                                      levels. Queue 5 (priority 2) wins by the 16-loss rule, and then
                                                      queue 5 and queue 6 (priority 1) reach 16 losses together. The
                                                      rule gives 6, the mutant's level is 3, where no queue has lost
                                                      16, and the burst is queue 0's.
seed 5 109  line 184, priority 3's pointer is not     After a win at priority 3 by queue 2 and a core reset, queues 2
            reset                                     and 3 at priority 3 give 2 by the rule and 3 with the mutant.
                                                      The small run's only core reset before its checks is followed by
                                                      a first priority-3 arbitration between queues 2 and 3. It
                                                      differs only when the pointer held queue 2, and nothing checks
                                                      the pointer's reset from any other value.
=========== ========================================= ================================================================

So the bench is weak in three ways. None of them has a test yet. The RTL, the bench and the patch are unchanged.

* The search by priority meets only some pairs of queues. A phase could put all eight queues at one priority and
  enable them two at a time through all 28 pairs, with three bursts for each pair, so that each queue of a pair
  wins once with the other taking part (about 90 bursts).
* The 16-loss rule meets a queue of its own priority only in ``starved_pair``, ``five queues starved at once`` and
  ``priorities changed beside starved queues``. A phase could have one queue above seven others and spread the
  seven over a few priorities, two or three to a priority, so that all seven reach 16 losses together and then win
  by the first rule. It would be repeated with other groupings, so that every pair shares a priority once. Some
  events would have one queue of each group disabled at the group's priority, or joining late with fewer losses,
  and some would have two queues of other priorities reach 16 losses together just after one of them won by the
  first rule. At 23 bursts an event, about ten events would be needed.
* The pointers' reset values are checked only for the values that they happen to hold. Before the core reset of
  the fetch checks, a phase could have queue 1 win once at each priority and once by the 16-loss rule. After the
  reset, queues 0 and 1 would take part at each priority in turn. Pointer 0 gives queue 1, while a pointer left
  at queue 1 gives queue 0. The starved pointer would be checked the same way.

Each of these adds cycles to the small run, and the runs already reach the 40 s limit on a loaded machine, so they
have to be short or make room elsewhere. The bench's exact checker already judges any such set-up, so the new
phases need to arrange only which queues take part and when.

The work queues' surviving mutant
---------------------------------

One mutant survives the bench in the control logic of every draw that holds it (default draw, seed 47):
``!leaving_tail[q]`` stuck at 1 in the work queues' chain of contexts (``rtl/bde_wq.sv``, line 166). It changes the
queue's current context only in the cycle in which the chain empties, when that value is no longer read. The next
batch of the queue loads it afresh, and the registered fence flags that read it are computed again before the
batch's first row can land.

``make prove-wq-mutant`` checks this outside CI on a miter of two copies of the work queues and dispatch, the
second with the line changed, which share fetch, the array buffer and every input. Reset is held for the first
two cycles and may be asserted again at any time. The batch contexts, the slot ring, the engines, the AXI ports
and the array buffer's read data are free inputs, so a proof would hold for any behaviour of theirs. The check runs
abc pdr, and z3 replays any counterexample. The run stayed undecided and was stopped after 28 minutes (an earlier
run of the same miter outside the target, after 48 minutes), and the target failed. So no proof stands, no
counterexample is known, no bench case was added and the mutant stays listed. The check does not cover test mode,
power-up states of the two copies other than all zeros (the shared units power up in any state) or the RTL's own
assertions, and it reads undefined values as 0.

``make prove-wq-mutant-bad`` runs the same miter on the mutant in which ``dispatch_done[q]`` is stuck at 1 on that
line, and fails as it must: abc bmc3 finds a counterexample at step 17 (the eighth clock cycle), which z3 replays,
in which the mutant moves a live chain to a context that was never linked and marks that context's batch done
(``head_done_set``).
