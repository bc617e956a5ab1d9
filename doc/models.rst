Protocol models
===============

Ordering is the main job of Gardon-BDE: slots retire in order from out-of-order engine status,
fences hold descriptors back, batch records wait for the B responses of their completion records,
and an abort has to end with nothing outstanding. We model-check these rules in two small Murphi
models, at the smallest size at which requests collide. The message model, ``model/bde_messages.m``,
holds the messages between the block, the engines and the AXI channels, and any message that a state
does not expect is an error. The pipeline model, ``model/bde_pipeline.m``, holds the dispatch, gather
and writer pipeline of the design specification's Slot ring and Fence sections cycle by cycle, with
its tables and only the stalls that those sections state.

``make model`` runs both with rumur (Debian package ``rumur``), compiles each verifier at ``-O2
-mcx16`` with 8 threads and fails on any counterexample, on a run that gives no result within five
minutes, and on a missing tool. It runs outside CI. ``make model-bad`` runs one broken variant for
each property and fails unless each variant gives a counterexample of its own property. Build
products go to ``build/model``. The constants that a run changes (``BUG``, ``NSLOT`` and so on) are
substituted into a copy there, and the script checks that each substitution took.

Message model
-------------

Each rule is one message or one decision of one unit, so every interleaving of the units is
explored.

==================== ============================================================================
Part                 What the model holds
==================== ============================================================================
Software             batch start of 1 to 3 descriptors (queue 0) or 1 (queue 1), ABORT of
                     queue 0 as a level that is set and cleared at any time
Fetch                AR bursts of one row each, in one in-order FIFO for both queues, rows
                     reserved before the AR (2 for queue 0, 1 for queue 1), R beats with the
                     descriptor chosen on arrival: plain, fenced, nested, or read error
Batch contexts       2, with the counts and flags of the Fence and Writer and abort sections
Dispatch head        the decision order of the interface specification's Dispatch section
Slot ring            3 slots (2 in the liveness run), valid, done, context, index, status code
Engines              2, each holding one descriptor and answering with success or a fault in any
                     order, status messages in flight on their own
Writer               retire, gather read with the record write, batch record, B FIFO of 2 writes
                     (1 in the liveness run)
==================== ============================================================================

Only queue 0 carries fences, errors, faults and aborts. Queue 1 runs one-descriptor plain batches
beside it, which is enough for it to take contexts, slots, engines and AR order from queue 0.

The model leaves out the queue entries and submission (a batch starts when a context is free), batch
checks, COUNT_LIMIT, bytes as numbers (a success counts one, a fault zero), B error responses, stray
statuses, reset and BIST. AW and W are one message, so W before AW is not explored. ABORT is taken in
the same step that sets it. The delay of up to two cycles before it is taken is in the pipeline
model.

Pipeline model
--------------

One rule is one core_clk cycle: it computes every register from the state before the edge. The
engines, batch starts and ABORT are rules of their own between edges, and the AXI slave's ready and
B and the engines' dispatch ready are choices of the cycle rule. The tables are the slot ring with
valid and done, the gather SRAM, the batch contexts with dispatched and completed counts, fault flag,
outstanding B count and pending batch record, two status receive buffers of two entries, the writer
stages and the B FIFO. A freed gather row is filled with a poison value, so any read of a row that
its status has not yet reached fails the record status check.

The stalls are the ones stated in the design specification and no others:

* a dispatch link register is loaded only when empty, and its link is chosen when the slot is taken,
  among links that are empty and not already chosen,
* ``eng_stsN_ready`` is a flop, high when the link's receive buffer will have a free entry,
* one gather write a cycle, the entry whose tag is at the retire pointer first,
* the array buffer is read only in every other cycle, so a descriptor is dispatched only then,
* a fenced descriptor waits at its queue's head until its context's counts are equal,
* a slot is taken only when the slot at the write pointer is free, one a cycle,
* the batch record goes in a cycle with no completion record ready.

The release path is then the following.

===== =====================================================================================
Cycle Step
===== =====================================================================================
0     status handshake of the slot at the retire pointer
1     receive entry counted into its context, gather write and done
2     retire sees done, gather read issued
3     gather data into the writer's record register, slot free
4     head takes the slot, array buffer read (cycle 5 if 4 is a write cycle)
5     link register loaded (6)
6     dispatch handshake (7)
===== =====================================================================================

A batch arrives with its rows as one of four scripts: one plain descriptor, or three descriptors
as plain, plain, fenced; plain, fenced, plain; and read error, fenced, plain. Queue 1 runs only the
first. The model has 3 slots, 2 engines, 2 contexts and a B FIFO of 2 writes. The liveness run has 2
slots and no abort, and leaves out the two bound windows, which are ghost state only.

The model leaves out fetch and the AR and R channels (the message model holds them), nested
descriptors (they behave as read errors here), the RTL's pick registers and its read-ahead of
waiting fenced rows into links, more than two queues, and statuses and engines that answer late:
both bound windows are abandoned in any cycle in which a dispatch link is not accepted at once, AW
and W are not accepted at once, or the writer is at its limit of outstanding writes.

Properties
----------

=================================== ===================================================================
Property                            Check
=================================== ===================================================================
ownership                           a valid slot is in exactly one of engine (link, engine, status,
                                    receive entry), gather (done) and writer (retired, gather row not
                                    yet read); a free slot is in none
record status                       each record carries the status that its own descriptor got
bytes moved                         each batch record carries the sum over its records
record order                        records of a batch are written in index order
batch record after its records' B   the batch record is issued only after the B of every record of
                                    its batch
fence                               a fenced descriptor is dispatched only when no older descriptor of
                                    its batch is at an engine or failed, and no descriptor is
                                    dispatched after a fence that stopped its batch
abort done with no burst            whenever ABORT_DONE would read 1, no AR burst, record write, slot
outstanding                         or context of the queue is left
unexpected message                  an R beat, status or B that the receiving state does not expect
context can finish,                 liveness: from every state each context can be freed and each
abort can finish                    abort can reach ABORT_DONE (with ABORT held until then)
deadlock                            a state with no enabled rule, or only rules that leave it unchanged
release (pipeline)                  at most 7 cycles, for every status handshake of the slot at the
                                    retire pointer while every slot is busy
fence release (pipeline)            at most 7 cycles from the status handshake of the last older
                                    descriptor of a waiting fence to the fence's dispatch handshake,
                                    while the slot that the fence takes already has its status
=================================== ===================================================================

Results
-------

Figures from ``make model`` with 8 threads on the development machine.

================== ===================================== ============ ======== ======
Run                Size                                  States       Time     Result
================== ===================================== ============ ======== ======
messages_safety    3 slots, B FIFO 2                     21,512,244   73 s     pass
messages_liveness  2 slots, B FIFO 1, ABORT held to done 3,918,940    68 s     pass
pipeline_safety    3 slots                               15,414,852   116 s    pass
pipeline_liveness  2 slots, no abort                     1,083,690    50 s     pass
================== ===================================== ============ ======== ======

The liveness pass of rumur is single-threaded and takes most of each liveness run. At three slots
with abort a liveness run of either model took well over five minutes, so that size is checked for
the safety properties only. The worst release and the worst fence release are both exactly 7 cycles: with the
limit at 6 each gives a counterexample (variants ``release6`` and ``fence6``). The worst release
comes from the slot being freed just before an array buffer write cycle. The worst fence release is
a fence whose last older descriptors answer on both links in one cycle while every slot is busy, so
that the fence waits for the oldest of them to be retired. ``make model-bad`` takes about seven
minutes, most of it in the two liveness variants.

The pipeline model stays at two queues because a third does not fit the run time of ``make model``. A three-
queue version of the safety run (3 contexts, 4 slots, 3 engines, the other sizes as above, with the dispatch
rule as it stood before the read-ahead of fenced rows), written as a trial and not kept in the repository, had
explored 13.9 million states when it was stopped at 25 minutes on 4 threads, with over 5 million more queued,
against about 2 minutes for the two-queue run. The release of three and four fences in one cycle is therefore
checked by the bench runs ``fence_three``, ``fence_four`` and ``fence_full`` (four fences with every slot busy)
on the RTL and both netlists, and not by the model. The model hands a slot out only once its last holder's record
has entered the writer's output stage; the timing of the launch from a held link is not in it.

Decisions
---------

These rules were not fixed by the plan and had to be chosen to write the models. The specification
must carry them.

#. A batch context is in use from the start of its batch until the B response of its batch record.
   The batch record of an aborted batch is written only after the last beat of every burst that the
   batch issued has arrived, so that no late beat can reach a freed or reused context.
#. Every descriptor that passes the dispatch head takes a slot, also when it completes without
   dispatch. None reaches the writer around the slot ring.
#. The dispatched count rises in the cycle that the head takes the slot, not at the link handshake.
#. The completed count and the fault flag of a context are updated together, in the cycle after the
   status handshake, from all links at once. A context can gain up to four completions in one cycle.
#. The gather write serves the receive entry whose tag is at the retire pointer first, whichever of
   a link's entries holds it. Done is set with the write, and the retire reads the gather row no
   earlier than the next cycle.
#. A slot is freed in the cycle its gather row reaches the writer's record register, not when the
   retire pointer passes it.
#. The outstanding-B count of a context rises when one of its records is retired and falls when that
   record's B arrives. The batch record is due when every descriptor that passed the head has been
   retired and the count is zero. B responses are matched to writes through an in-order FIFO of
   context and kind.
#. A completion record goes before a batch record. The AW and W registers take a new write in the
   cycle their previous write is accepted.
#. ABORT_DONE reads 1 when ABORT is 1, no batch context of the queue is in use and no AR burst of the
   queue is outstanding. Rule 1 makes this cover the write channel too.
#. The release bound is 7 cycles, reached when the freed slot is first seen in an array buffer write
   cycle, and 6 otherwise. It holds while every slot is busy at the status handshake, the dispatch
   links and AW and W accept at once and the writer is below its limit of outstanding writes.
#. Fence release is also bounded by 7 cycles under those conditions, provided the slot that the
   fenced descriptor takes already has its status. At this size it holds even when the head serves
   the other queue in between.

Counterexamples and bench cases
-------------------------------

Variant 4 of the message model is a design that we first took to be correct. It frees an aborted
batch's context after its batch record with a burst still out, and the model finds the late beat.
It led to rule 1. Every other counterexample below comes from a deliberately broken variant, and
each names the bench case that should catch the same fault in the RTL. The run names are the
bench's. Variant pipe 1 also breaks the fence release bound, so its run raises the fence limit to
show the release check failing.

======== =========================== ===================================================== ==============================================================
Variant  Property                    Counterexample                                        Bench case (run) and expected outcome
======== =========================== ===================================================== ==============================================================
msg 1    fence                       read error row does not set the fault flag; the       (fence) batch of two, descriptor 0's beat returns SLVERR,
                                     fenced descriptor 1 is dispatched                     descriptor 1 fenced: records 0x82 and 0x80, no dispatch of 1
msg 2    abort done                  ABORT_DONE ignores a batch record whose B is out      (abort) set ABORT 0, submit to queue 0, hold its B 100
                                                                                           cycles: ABORT_DONE reads 0 until that B
msg 3    batch record after B        outstanding-B count taken at the record's AW          (errors) one descriptor with a read error, its record's B
                                                                                           held 100 cycles: batch record AW only after that B
msg 4    unexpected R beat           aborted batch frees its context with a burst out      (abort) queue 0 batch of one, R held 300 cycles after the AR,
                                                                                           ABORT 0 set and cleared at once, queue 1 submits and runs:
                                                                                           queue 0's batch record (0x03, completed 0) after the late
                                                                                           beat, queue 1's records intact, ERROR 0
msg 5    deadlock                    completed count skips faulted statuses                (fence) plain then fenced, descriptor 0 faults: record 1 is
                                                                                           0x80 and the batch record is written
msg 6    record order                head passes a younger row around a waiting fence      (fence) plain, fenced, plain with descriptor 0 held 200
                                                                                           cycles: records strictly in index order
msg 7    ownership                   slot freed when the retire pointer passes it          (collision) a nested descriptor followed by NSLOTS plain ones,
                                                                                           awready low 100 cycles: every record intact, 0x81 first
msg 8    bytes moved                 faulted descriptors counted into bytes moved          (errors) success of 4096 bytes and a fault with 1000 bytes
                                                                                           done: bytes moved 5096, the sum over the records
msg 9    abort can finish            dropped beats not counted off                         (abort) abort with two bursts out: ABORT_DONE after the last
                                                                                           beat and not before
pipe 1   release                     no gather priority; oldest status written second      (collision) every slot busy, oldest and a younger status on
                                                                                           links 1 and 0 in one cycle: release at most 7
pipe 2   record status               retire reads the gather row in the cycle of its write (collision) oldest slot's status arriving alone while every
                                                                                           slot is busy: record carries that status and bytes
pipe 3   context can finish          completed count rises by one a cycle per context      (fence) plain, plain, fenced, both statuses in one cycle:
                                                                                           fence dispatched within 7 cycles
pipe 4   fence                       fault flag set at the gather write                    (fence) plain, plain, fenced, descriptor 1 faults and answers
                                                                                           with descriptor 0: fence 0x80, never dispatched
pipe 5   fence                       dispatched count taken at the link handshake          (fence) plain, fenced, plain with eng_dsp0_ready low after
                                                                                           descriptor 0 is loaded: fence waits for its status
pipe 6   batch record after B        outstanding-B count taken at the AW handshake         (errors) last record of a batch with awready low 5 cycles:
                                                                                           batch record after that record's B
pipe 7   ownership                   slot freed when its gather read is issued             (collision) as pipe 2 with awready low: no slot reused before
                                                                                           its record is written
pipe 8   abort done                  context freed at its batch record's AW handshake      (abort) as msg 2 with the batch record's B held
pipe 9   record order                rows that complete without dispatch skip the ring     (fence) plain, plain, fenced, descriptor 1 faults, both answer
                                                                                           in one cycle, awready low 20 cycles: record 2 (0x80) last
release6 release                     worst release is 7                                    (collision) measured worst release 7, never above
fence6   fence release               worst fence release is 7                              (fence) plain, plain, fenced with every slot busy and both
                                                                                           answers in one cycle: fence handshake at 7 cycles
======== =========================== ===================================================== ==============================================================
