Gardon-BDE interface specification
==================================

Gardon-BDE takes batches of 64-byte descriptors from eight work queues, reads each batch's descriptor
array over an AXI4 read master, hands the descriptors to four engines, collects their status and writes
one 32-byte completion record per descriptor, then one batch record, over an AXI4 write master.
Software drives it through an APB port on its own clock. This document specifies what is seen at the
ports and registers, so that the block can be verified from it. The block's structure is in the
design specification.

The block has one parameter, ``NSLOTS``, the number of descriptors in flight between dispatch and
retirement. Its range is 64 to 128 and the delivered value is 128.

Clocks and resets
-----------------

=========== ========= ===================================================================
Port        Active    Description
=========== ========= ===================================================================
core_clk    rising    Core clock, 850 MHz (period 1.176 ns)
pclk        rising    APB clock, 100 MHz, asynchronous to core_clk
core_rst_n  low       Reset of the core domain, asserted asynchronously
presetn     low       Reset of the APB domain, asserted asynchronously
=========== ========= ===================================================================

Both clocks must run while either reset is asserted. Each reset must be held asserted for at least
8 pclk cycles (80 ns). This covers the two-stage synchronizer of each reset in its own domain, the
transfer of its assertion into the other domain, and the clearing of both halves of every crossing
that follows. A shorter pulse leaves the block in an undefined state.

A reset of the core domain alone (core_rst_n asserted, presetn not):

* clears every core register to its reset value, and discards every batch in progress. No record
  is written for a batch that was in progress, and no AXI or engine transfer of it continues.
* clears both halves of each submission queue and of the register bridge. The batches waiting in
  the queues are discarded and every queue reads as empty (two free entries) once the core is back.
* keeps the APB-side registers (the staging registers and ID). APB accesses to these complete
  normally throughout.
* makes every access to a core register, and every SUBMIT write, complete at once with
  ``apb_pslverr`` until ``STATUS.core_ready`` reads 1.
* holds ``axi_arvalid``, ``axi_awvalid``, ``axi_wvalid``, ``eng_dspN_valid``, ``axi_rready``,
  ``axi_bready`` and ``eng_stsN_ready`` low while the core is in reset.

core_rst_n is also the reset of the AXI port at the mesh stop and of the engine ends of the links.
The integration must guarantee that no response to a request issued before the reset arrives after
it. The testbench resets its AXI and engine models with core_rst_n for the same reason.

A reset of the APB domain alone (presetn asserted, core_rst_n not):

* clears the APB-side registers and the APB state machine. ``apb_pready`` is low from the first
  pclk edge after presetn falls until the APB side is ready again, so the port accepts nothing in
  that time. A SUBMIT or core register write that is in flight when presetn falls may or may not take
  effect.
* clears both halves of each submission queue and of the register bridge, as above. Batches waiting
  in the queues are discarded. Batches that fetch has already started run to completion and write
  their records.
* leaves the core registers (queue configuration, abort, error and limit registers) unchanged.

When both resets are asserted together, everything above applies. After reset, ``STATUS.core_ready``
rises within 40 pclk cycles of the later of the two releases, with both clocks running. After
presetn is released, and at power-on, the first APB transfer is held with ``apb_pready`` low until
``core_ready`` rises or the core is seen in reset, and then completes normally. A core register access
that is waiting when core_rst_n falls completes within 3 pclk cycles of the fall, with ``apb_pslverr``
unless the core had already answered it.

Ports
-----

Every output is driven from a flop. Every input goes into a flop through at most a small cone of
logic.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

============= === ===== ==========================================================================
Port          Dir Width Description
============= === ===== ==========================================================================
scan_en       in  1     Scan shift enable. Held at 0 in functional mode
test_mode     in  1     Test mode. Enables every clock gate and holds the synchronized resets
                        released. Held at 0 in functional mode
scan_in       in  32    Scan chain inputs
scan_out      out 32    Scan chain outputs. Driven low in functional mode until the chains are
                        stitched
============= === ===== ==========================================================================

In shift mode scan_en and test_mode are 1 and both clocks run at 10 ns. Each chain holds at most
600 flops of one clock domain.

APB
~~~

The APB port is an APB3 completer on pclk. Transfers may take wait states (``apb_pready`` low).

============ === ===== ======================================
Port         Dir Width Description
============ === ===== ======================================
apb_psel     in  1
apb_penable  in  1
apb_pwrite   in  1
apb_paddr    in  12    Byte address. Bits 1:0 are ignored
apb_pwdata   in  32
apb_prdata   out 32    Valid in the cycle with apb_pready high
apb_pready   out 1
apb_pslverr  out 1     Valid in the cycle with apb_pready high
============ === ===== ======================================

AXI read master
~~~~~~~~~~~~~~~

============ === ===== =============================================================
Port         Dir Width Description
============ === ===== =============================================================
axi_arvalid  out 1
axi_arready  in  1
axi_araddr   out 64    Byte address of the first beat, 32-byte aligned
axi_arlen    out 8     Beats minus one. At most 15
axi_aruser   out 20    PASID of the queue
axi_rvalid   in  1
axi_rready   out 1     High whenever the core is out of reset
axi_rdata    in  256
axi_rresp    in  2     OKAY (0) or EXOKAY (1) is success. SLVERR and DECERR are errors
axi_rlast    in  1
============ === ===== =============================================================

The fields that the block does not drive take fixed values at the mesh stop: ARID 0, ARSIZE 5
(32 bytes), ARBURST INCR, ARLOCK 0, ARCACHE 0, ARPROT 0. RID is not used, since one ID returns data
in order. A burst never crosses a 512-byte boundary, so none crosses 4 KB.

AXI write master
~~~~~~~~~~~~~~~~

============ === ===== ===========================================================
Port         Dir Width Description
============ === ===== ===========================================================
axi_awvalid  out 1
axi_awready  in  1
axi_awaddr   out 64    32-byte aligned
axi_awuser   out 20    PASID of the queue
axi_wvalid   out 1
axi_wready   in  1
axi_wdata    out 256   One 32-byte record
axi_bvalid   in  1
axi_bready   out 1     High whenever the core is out of reset
axi_bresp    in  2     OKAY or EXOKAY is success
============ === ===== ===========================================================

Every write is a single-beat burst of one record. The fixed fields are AWID 0, AWLEN 0, AWSIZE 5,
AWBURST INCR, WSTRB all ones and WLAST 1. BID is not used. The block may present W before, with or
after its AW, and the interconnect must accept either order. B responses return in AW order.

Engine links
~~~~~~~~~~~~

Each of the four engines has a dispatch link and a status link, both valid/ready. A valid never
falls before its handshake, and its data holds still until then.

=============== === ===== ===========================================================
Port            Dir Width Description
=============== === ===== ===========================================================
eng_dspN_valid  out 1     N = 0 to 3
eng_dspN_ready  in  1
eng_dspN_data   out 528   Bits 511:0 descriptor, bits 527:512 tag
eng_stsN_valid  in  1
eng_stsN_ready  out 1
eng_stsN_data   in  144   Status, below
=============== === ===== ===========================================================

The tag has the slot index in bits 7:0 and the batch context in bits 11:8. Bits 15:12 are zero. The
engine returns the tag unchanged in its status. Which link carries a descriptor is free: the block
uses any link whose output register is empty. An engine may hold several descriptors and may answer
them in any order, on its own status link.

Status link data:

======== ===========================================================================
Bits     Field
======== ===========================================================================
15:0     Tag, as dispatched
23:16    Status code. 0x01 is success, any other value is a fault
31:24    Reserved, ignored
63:32    Bytes done
127:64   Fault address
143:128  Reserved, ignored
======== ===========================================================================

Data formats
------------

All multi-byte fields are little-endian. Bit ``8k`` of a 256-bit beat is bit 0 of byte ``k`` at the
beat's address.

Descriptor
~~~~~~~~~~

A descriptor is 64 bytes, two AXI beats. The block reads the opcode and flags and writes the PASID.
The rest belongs to the engines and passes unchanged.

======== ======================================================================
Bits     Field
======== ======================================================================
7:0      Opcode. 0x01 is BATCH, which may not appear inside a batch
8        Fence
15:9     Other flags, passed to the engine
31:16    Engine fields
51:32    PASID. The block replaces it with the queue's PASID on dispatch
511:52   Engine fields (addresses, size and so on)
======== ======================================================================

Completion record
~~~~~~~~~~~~~~~~~

One 32-byte record is written for each descriptor that reaches the dispatch head (see
`Descriptor completion`_), at ``completion base + 32 x index``.

======== ================================================================
Bytes    Field
======== ================================================================
0        Status code
1        Record type, 0 for a descriptor record
3:2      Descriptor index within the batch
7:4      Bytes done, from the engine's status, else 0
15:8     Fault address, from the engine's status, else 0
31:16    Zero
======== ================================================================

=============== =============================================================
Status code     Meaning
=============== =============================================================
0x01            Success, from the engine
other below 80  Fault, the engine's own code, recorded as received
0x80            Not executed. A fenced descriptor, or one after it, in a
                batch where an older descriptor faulted
0x81            Nested batch. The opcode was BATCH. Not dispatched
0x82            Read error. A beat of the descriptor returned SLVERR or DECERR.
                Not dispatched
=============== =============================================================

An engine code of 0x80 or above is also recorded as received and counts as a fault. Engines must
not return such codes.

Batch record
~~~~~~~~~~~~

One batch record is written for every batch that enters a queue. Its address is
``completion base + 32 x count`` when ``1 <= count <= COUNT_LIMIT``, and the completion base itself
otherwise.

======== =====================================================================
Bytes    Field
======== =====================================================================
0        Batch status
1        Record type, 1 for a batch record
3:2      Count as submitted
7:4      Descriptors completed, the number of descriptor records written
15:8     Bytes moved, the sum of bytes done over those records
19:16    Descriptors failed, those records whose status is not 0x01
31:20    Zero
======== =====================================================================

============ ===================================================================
Batch status Meaning
============ ===================================================================
0x01         Success. Every descriptor has a record with status 0x01
0x02         Failed. Every descriptor has a record and at least one is not 0x01
0x03         Aborted. Descriptors from ``completed`` on have no record
0x04         Count error. Count is 0 or above COUNT_LIMIT. No read is issued
0x05         Alignment error. The array address is not 64-byte aligned. No read is
             issued
============ ===================================================================

When several apply, the first in the order count error, alignment error, aborted is reported.

Operation
---------

Submission
~~~~~~~~~~

Software stages a batch in a queue's ARRAY, COMPL and COUNT registers and then writes SUBMIT. Each
queue holds two batches, including batches that are still crossing into the core domain. SUBMIT is
refused with ``apb_pslverr``, and has no effect, when:

* the queue already holds two batches (``SUBMIT`` reads 0),
* the completion base is not 32-byte aligned (``COMPL_LO`` bits 4:0 not zero),
* the core is not ready (``STATUS.core_ready`` is 0). SUBMIT then reads 0 free entries.

A refused submission never blocks another queue. The staging registers keep their values after a
SUBMIT, so a batch can be resubmitted with one write. Six APB writes take at least 120 ns, or 102
core cycles, which bounds the submission rate.

A batch waits in its queue while the queue is disabled, and while BIST runs.

Fetch
~~~~~

Fetch starts the oldest batch of an enabled queue when one of the 16 batch contexts is free, and
checks it in the order count, alignment. The batch then leaves its queue and frees its entry, so a
queue can have several batches started. A batch that fails a check completes at once with only its
batch record. Fetch then reads the descriptor array in bursts. The first burst ends at the next
512-byte boundary and every later burst is 512 bytes (eight descriptors), except the last, which
ends with the array.

The batches of one queue are read and dispatched in the order they were submitted. A queue starts
its next batch once its previous batch has presented its last burst on AR. A batch that fails a
check, or that is aborted, starts and completes without waiting for that. COUNT_LIMIT is sampled
when a batch starts. Disabling a queue stops its bursts, but rows already in the array buffer are
still dispatched.

Arbitration between queues is per burst. A queue takes part in an arbitration when it is enabled,
has a started batch with descriptors left to read and has room in the array buffer. Fetch keeps
for each queue a loss count, the number of arbitrations that the queue took part in and lost since
its last win, which stops at 16. It also keeps nine pointers, each a queue number and 0 after
reset: one for each priority level, which holds the queue of that level that won last, and a
starved pointer. The queues after pointer X are taken in the order X+1, X+2, ..., X+7, X, modulo 8.
Each arbitration is decided by the first rule that applies:

#. A queue that takes part has lost 16. The starved pointer chooses only the level, that of the
   first queue after it that takes part and has lost 16. Among the queues of that level that take
   part and have lost 16, the first after that level's pointer wins. The starved pointer moves to
   the winner.
#. Otherwise the highest priority present wins, and among its queues the first after that level's
   pointer.

Every win moves the pointer of the winner's level (its priority at that arbitration) to the
winner. Wins of another level leave a level's pointer alone. Two queues of one priority that both
have work therefore alternate bursts, however often a higher level or a queue of another level
that has lost 16 wins in between, and also when both win by the first rule. A third queue of
their priority that wins by the first rule moves their level's pointer too, and may pass one of
them: with queues 1, 6 and 7 at one priority, 1 wins, 7 wins after 16 losses, and 1 wins again
before 6. A queue that takes part loses at most
16 + K arbitrations in a row, where K is the number of other queues that win by the first rule
while it has lost 16. K is at most 7, so the bound is 23.

Releases 1.1 and 1.2 do not meet this rule. They keep a single round-robin pointer, the last
winner, which every win moves. Two queues of one level then do not always alternate beside a
queue that wins by the first rule or beside a higher level. Release 1.3 meets the rule.

Dispatch
~~~~~~~~

Descriptors of one batch pass the dispatch head in index order. A descriptor that passes the head
either goes to an engine or completes at once without dispatch (nested batch, read error, not
executed). The order between batches, and between queues, is free. Handshakes on different links
may complete out of order.

At the head, the first rule that applies decides:

#. The queue is being aborted. The descriptor is dropped without a record.
#. An older descriptor of the batch was completed as not executed. The descriptor completes as not
   executed (0x80).
#. A beat of the descriptor returned an error. It completes with a read error (0x82), without
   waiting at its fence, since its fence bit cannot be trusted.
#. The descriptor is fenced. It waits as below and then completes as not executed (0x80) if an older
   descriptor of its batch did not succeed.
#. The opcode is BATCH. It completes as a nested batch (0x81).
#. Otherwise it is dispatched.

A descriptor that waits at a fence holds up only the later descriptors of its own queue.

A fenced descriptor is dispatched only after every older descriptor of its batch has completed
(status returned, or completed without dispatch). If any of them did not succeed, the fenced
descriptor and every later descriptor of the batch complete as not executed (0x80) without dispatch.
Descriptors after a fault but before a fence are dispatched as usual.

Slots
~~~~~

Each dispatched or completed descriptor takes a slot, which it keeps until its completion record has
entered the writer's output stage. The stage holds up to four records on their way to the write
channel, so at most NSLOTS + 4 descriptors that passed the dispatch head wait for their records, and
a tag is reused only after the status of its previous holder has returned. Slots are retired in the
order they were taken, so completion records are written in that order.

Release, from the status handshake that completes the oldest busy slot to a dispatch handshake that
reuses it, is at most 7 core cycles when every slot was busy, a descriptor is waiting at the
dispatch head, an engine link is free with its ready high, and the write channel accepts at once.
Fence release, from the status handshake that completes the last older descriptor of a waiting
fenced descriptor to that descriptor's dispatch handshake, is at most 7 cycles when both beats of the
fenced descriptor arrived before that status, an engine link is free with its ready high, the write
channel accepts at once, and a slot is free or the slot that it takes already has its status.

A status whose tag names a slot that is not waiting for status (free, already done, of another
batch context, at or above NSLOTS, or with tag bits 15:12 not zero) is dropped and sets
``ERROR.stray``. If two statuses for one slot arrive in the same
cycle, the one on the lower-numbered link is taken and the other is stray.

Completion
~~~~~~~~~~

The batch record is written after the B responses of all of the batch's completion records have
returned. Records of different batches may interleave, and the batch records of one queue may be
written out of submission order. A B response other than OKAY or EXOKAY sets
the queue's bit in ``ERROR.write``. The batch still completes, and its context is freed when the B
response of its batch record returns.

Descriptor completion
~~~~~~~~~~~~~~~~~~~~~

Every descriptor of a batch that completes normally gets a completion record. A batch that is
aborted has records for the descriptors that passed the dispatch head up to the cycle in which the
abort was taken, which are the first ``completed`` descriptors of the batch.

Abort
~~~~~

ABORT has one bit per queue and is a level. While a queue's bit is 1:

* fetch issues no new burst for the queue. Bursts already issued finish and their rows are dropped.
* no further descriptor of the queue's batches passes the dispatch head. Descriptors already
  dispatched return their status and get their records.
* each started batch writes its batch record with status 0x03 (unless every descriptor had already
  passed the head, in which case it completes normally), and each batch still waiting in the queue,
  or entering it, completes with only a batch record, status 0x03 and completed 0.

The abort applies to every batch whose SUBMIT completed before the write that set the bit, and to
every batch submitted while it is set. ``ABORT_DONE`` bit q reads 1 when ABORT bit q is 1, the queue
holds no batch, no batch context of the queue is in use, and no AR burst or record write of the
queue is outstanding. Software clears the ABORT bit to use the queue again. Cleared before
``ABORT_DONE`` reads 1, it leaves free which of the queue's batches complete as aborted. Each still
completes once, with its batch record. An aborted batch's batch record is written only after the
last beat of every burst that the batch issued, and its batch context stays in use until the B
response of that record. Batches waiting in a disabled queue are also completed by an abort, except
while BIST runs. An abort is taken when its write takes effect (Registers). A descriptor may still
pass the dispatch head in that cycle, and none passes it later.

BIST
~~~~

Writing 1 to ``BIST_CTRL.start`` runs March C- over all ten SRAMs. It is accepted only when every
queue is disabled and no batch context is in use, and is otherwise refused with ``apb_pslverr``, as is
a start while BIST is busy.
While it runs, fetch starts no batch. When it ends, ``BIST_STATUS.done`` is 1 and ``fail`` has a bit
for each SRAM that miscompared: bit n for array buffer bank n (0 to 7), bit 8 for the gather SRAM
that holds bytes done and bit 9 for the one that holds fault addresses. Both hold until the next
start. The contents of the SRAMs are lost.

The march has six elements, each over every row: w0 ascending, r0 w1 ascending, r1 w0 ascending,
r0 w1 descending, r1 w0 descending and r0 ascending, one operation a core cycle. The gather SRAMs
take part in rows 0 to 127 of each element. What 0 and 1 mean in a word, and so the run length,
depends on the release.

=========== =================================================================== ====================
Release     Data backgrounds                                                    Run length
=========== =================================================================== ====================
1.0, 1.1    One pass. 0 is the word of all zeros and 1 the word of all ones.    2,560 operations,
                                                                                about 3,000 cycles
1.2         Seven passes, one for each background B0 to B6 in that order. 0 is  17,920 operations,
            the word Bk of the pass and 1 its inverse.                          about 18,000 cycles
=========== =================================================================== ====================

In release 1.2, B0 is all zeros, and in Bk (k = 1 to 6) bit j of the word is bit k-1 of the
number j, the same in every row:

========== =========================
Background Word (bit 63 on the left)
========== =========================
B0         0x0000_0000_0000_0000
B1         0xAAAA_AAAA_AAAA_AAAA
B2         0xCCCC_CCCC_CCCC_CCCC
B3         0xF0F0_F0F0_F0F0_F0F0
B4         0xFF00_FF00_FF00_FF00
B5         0xFFFF_0000_FFFF_0000
B6         0xFFFF_FFFF_0000_0000
========== =========================

Any two bits of a word differ in at least one background, so each bit is written 0 to 1 while any
other given bit of its word is written 0, and a coupling fault between two bits of one word is
found. A pass starts in the cycle after the last read of the previous one. The fail bits collect the
miscompares of all seven passes, and ``done`` rises only after the last pass. The register map, the
refusal rules, and what a reset or an abort does during a run are the same in every release.

Sustained rate
~~~~~~~~~~~~~~

The block dispatches one descriptor and writes one completion record every two core cycles when:

* batches hold 64 descriptors or more and have no fence,
* every engine accepts descriptors at once and returns each status within 2 x NSLOTS - 7 cycles
  of its dispatch handshake (249 at NSLOTS = 128),
* AR is accepted at once and the first beat of each burst returns within 64 cycles of its AR
  handshake, with the beats of queued bursts back to back,
* AW and W are accepted at once and each B returns within 64 cycles.

The array buffer's banks are single-port and each descriptor needs one write and one read of a row,
so this rate is the buffer's full bandwidth. With engines that answer in 256 cycles the rate falls to
NSLOTS / (256 + 7) descriptors a cycle.

Registers
---------

The APB-side registers are reached in a single pclk access phase. Core registers cross the
register bridge and take wait states. An access to an unmapped address completes with
``apb_pslverr``, after the wait states of a core access. Writes to read-only registers and fields are
ignored. Reserved bits read 0, and ``apb_prdata`` is 0 whenever ``apb_pslverr`` is 1.

========= ============ ====== ==== =========================================================
Address   Name         Side   Type Fields
========= ============ ====== ==== =========================================================
0x000     ID           APB    RO   0x4244_0001
0x004     STATUS       APB    RO   0 core_ready
0x010     COUNT_LIMIT  core   RW   10:0 limit, reset 1024. A write of a word above 1024 stores 1024
0x014     ABORT        core   RW   7:0 one bit per queue, reset 0
0x018     ABORT_DONE   core   RO   7:0 one bit per queue
0x01C     ERROR        core   W1C  7:0 write, one bit per queue; 8 stray
0x020     BIST_CTRL    core   WO   0 start. Reads 0
0x024     BIST_STATUS  core   RO   0 busy, 1 done, 25:16 fail
0x028     ACTIVITY     core   RO   7:0 queue busy, 23:16 slots in use
0x100+32q ARRAY_LO     APB    RW   31:0 array address low word (queue q = 0 to 7)
0x104+32q ARRAY_HI     APB    RW   31:0 array address high word
0x108+32q COMPL_LO     APB    RW   31:0 completion base low word
0x10C+32q COMPL_HI     APB    RW   31:0 completion base high word
0x110+32q COUNT        APB    RW   15:0 descriptor count
0x114+32q SUBMIT       APB    RW   Write: submit. Read: 1:0 free entries of the queue
0x200+4q  QCFG         core   RW   0 enable, 6:4 priority (7 highest), 31:12 PASID; reset 0
========= ============ ====== ==== =========================================================

A queue is busy in ACTIVITY while it holds a batch or one of its batch contexts is in use. The
staging registers reset to 0. An ERROR bit that is set in the same cycle as a write clears it stays
set.

Writes to core registers take effect in the order they complete. A write, SUBMIT included, may take
effect from the first cycle of its transfer, and has taken effect when it completes. A write that
changes a queue's configuration applies to bursts issued after it completes. A PASID write applies
in full to the queue's batches that start after it completes. For its batches already started,
ARUSER, the dispatched PASID and AWUSER may each carry the old or the new value. Reading a core
register returns its value at some cycle between the start and the end of the access.
