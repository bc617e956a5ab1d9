Gardon-BDE design specification
===============================

Gardon-BDE is the batch descriptor and completion engine of a data-movement accelerator. Software
submits a batch (an array of 64-byte descriptors) to one of eight work queues. The block reads the
array over a 256-bit AXI4 read master into an array buffer of eight 256x64 SRAMs, dispatches each
descriptor on one of four 528-bit engine links, gathers the engines' status from four 144-bit links
into two 128x64 1R1W SRAMs and writes one completion record per descriptor, in order, and then a
batch record over a 256-bit AXI4 write master. It is one flat block in ASAP7, clocked at 850 MHz on
core_clk, with an APB port on pclk and March C- BIST for all ten SRAMs. The die carries four
accelerators, each with one such block.

The RTL is frozen at commit a65d273, after the first full sign-off run. A later RTL change needs a
reason from a report, a review or a failing test, named in its commit.

What is seen at the ports and registers is specified in the interface specification. This document
gives the structure, the clocking, the floorplan and the budgets behind it.

Data flow
---------

A submission is staged in APB registers and pushed by the SUBMIT write into its queue's crossing
FIFO, which holds the queue's two batch entries. Fetch takes the oldest batch of an enabled queue
when a batch context is free, checks it and issues read bursts for it. Each descriptor lands in one
row of the array buffer, in the chunk list of its queue. Dispatch takes the oldest ready queue head,
gives the descriptor the next slot of the slot ring and sends it on a free engine link. Status comes
back on any of the four status links, its bytes done and fault address go into the gather SRAMs, and
the slot is marked done. The writer retires slots in order, writes one 32-byte completion record for
each and, once all B responses of a batch's records are back, the batch record.

======================= ================== =============================================================== ============================
Unit                    Module             Job                                                             Storage
======================= ================== =============================================================== ============================
APB side                bde_apb            APB completer on pclk, staging registers, SUBMIT, bridge side    flops (pclk)
Queues crossing         bde_cdc_fifo       one two-entry asynchronous FIFO per queue, Gray pointers        flops (pclk payload)
Register bridge         bde_cdc_handshake  core register accesses, request and acknowledge toggles         flops
Core registers          bde_core_regs      COUNT_LIMIT, ABORT, ERROR, BIST, ACTIVITY, QCFG                 flops
Queues                  bde_wq             queue state, priority, enable, abort                            flops
Fetch                   bde_fetch          arbitration, batch checks, AR bursts, R into rows               flops
Array buffer            bde_array_buf      256 rows in chunks of eight, a chunk list per queue             8 x fakeram_256x64
Dispatch                bde_dispatch       head choice, fence check, PASID insertion, link registers       flops
Batch contexts          bde_batch_ctx      16 contexts: counts, fault flag, bytes moved, B count           flops
Slot ring               bde_slot_ring      NSLOTS entries, done bits, in-order retire pointer              flops
Gather                  bde_gather         four status receivers, one gather write a cycle                 2 x fakeregfile_128x64
Writer                  bde_writer         record build, AW, W and B, batch records                        flops
BIST                    bde_bist           March C- over all ten SRAMs                                     flops
Wrappers                bde_sram_*,        macros, clock gates, synchronizers                              
                        bde_icg, bde_sync,
                        bde_reset_sync
======================= ================== =============================================================== ============================

Rate
----

The sustained rate is one descriptor dispatched and one record written every two cycles. A descriptor
is two R beats, so the R channel runs at one beat a cycle. The array buffer's banks are single-port,
and a descriptor needs one row write and one row read, so the banks are busy in every cycle. There is
no spare bank cycle in mission mode, and a lost cycle anywhere on this path is a lost dispatch. Fetch
issues an AR burst only when array rows are reserved for all its beats, so ``axi_rready`` stays high
and a burst never stalls. One read ID returns data in order.

Rows are allocated in chunks of eight rows, one burst each. Each queue keeps its own chunk list (a
next-chunk table, a free-chunk map and a cap of 16 chunks a queue, all in flops), so a queue that
waits at a fence holds up no other queue's dispatch. A chunk is freed when dispatch has read its
last row. The cap alone lets two queues waiting at fences take all 32 chunks and stop every other
queue's reads, so each queue also has a reserve of two chunks: a queue that holds two or more takes
another only while more chunks are free than the other queues' unused reserves. A queue beside two
waiting fences then still gets rows, and its rate there is not specified. The first burst of a batch
ends at the next 512-byte boundary and all later bursts are aligned, so no burst crosses a 4 KB
page. A chunk may therefore be partly filled, and each chunk keeps a row count.

How many rows are needed follows from the read latency. With the first beat 64 cycles after AR and
16 beats a burst, a row is reserved for about 100 cycles before dispatch reads it, which at half a
row a cycle is 50 rows, or seven chunks. The 256 rows leave room for one queue to hold its cap of 128
rows at a fence while the others run at full rate.

Fetch arbitration
-----------------

Fetch arbitrates once per burst, in a cycle in which no burst is in preparation and AR is free,
among the eligible queues: enabled, not aborted, with descriptors left to read and room in the array
buffer. Each queue counts the arbitrations it has lost in a row, up to 16, and the count clears when
the queue wins. A queue with a count of 16 is starved. The rules are those of the interface
specification (Fetch).

Release 1.3 keeps a 3-bit pointer for each of the eight priority levels (``level_pointer``), which
holds the queue of that level that won last, and a ninth pointer for starved queues
(``starved_pointer``). All nine clear on the core reset. A search after pointer X visits the queues
X+1, X+2 and so on, and X itself last, modulo 8. With no queue starved, the winner is the first
eligible queue of the highest priority present, searching after that level's pointer. When queues are
starved, the starved pointer chooses only the level, that of the first starved queue after it, and
the winner is the first starved queue of that level after the level's own pointer. Every win moves
the pointer of the winner's level to the winner, and a starved win also moves the starved pointer.

A level's pointer therefore moves only when its own level wins. Take queues 1 and 5 at priority 6
and queue 3 at priority 2. Queue 5 wins a burst, then queue 3 wins the next after 16 losses. The
priority 6 pointer still holds 5, so queue 1 wins the burst after that. Releases 1.1 and 1.2 keep a
single last-winner pointer that every win moves, so there the search restarts after queue 3 and
queue 5 wins twice in a row, against the alternation rule. Two starved queues of one level also
alternate, since the level's own pointer chooses between them (Design review, ECO 2: fetch
arbitration, F1).

The arbitration takes one core_clk cycle, from the flops to ``size_queue``, the loss counts and the
pointers. Selecting the search's start by the top level would put the pointer mux and the rotation
behind the priority search (Design review, ECO 2: fetch arbitration, F3). Instead every queue q
works out three flags of its own from flops and eligibility alone:

* first eligible queue of its level after ``level_pointer[P[q]]``
* first starved queue of its level after the same pointer
* first starved queue of all after ``starved_pointer``

P[q] is q's own priority register, so ``level_pointer[P[q]]`` is an 8-to-1 mux of flops. For a fixed
pair of queues, whether queue j comes before q in the search is a function of the three pointer
bits, and whether j and q share a level is a compare of two priority registers. All of this settles
while the eligibility is still being formed. Each flag is then one AND of three per other queue and
a seven-input NOR, about three gates after eligibility. The level search runs beside it: eligibility
into eight level ORs and a priority encoder give ``top_level`` about six gates after eligibility,
and the level of the one-hot first starved queue after the starved pointer, an AND-OR, is ready at
about the same time. Each queue compares the chosen level with its own priority and ANDs that into
its grant, so ``top_level`` drives only that last gate. The grants are one-hot, and an OR of four per
bit encodes the winner.

=============================================== ================
Arm                                             Gates (estimate)
=============================================== ================
flops to eligibility (room compares, AND)       5
eligibility to a queue's flag                   3
eligibility to ``top_level``                    6
level compare and grant                         3
grants to the winner and the pointer's input    3
flops to winner, longest arm                    about 17
=============================================== ================

Release 1.2's path through ``top_level`` continued with the candidate compare and a round-robin
search of eight steps from the last winner, where release 1.3 has the compare, the grant and the
encoder. Each eligibility bit fans out to about 20 gates, which adds a buffer level or two. These
depths are read from the RTL and were not timed here.

The ECO's size comes from a trial synthesis of the patched copy with the release's script (58,499 cells, 431
more than release 1.2's copy) against release 1.2's final database: 983 cells added (896 gates, 12 inverters and
27 registers for fetch, and the pass counter's new cone of 45 gates and 3 registers), 340 removed (fetch's last
winner and the old arbitration's dead gates, and the counter's old cone of 33 cells) and 1,781 nets rerouted
(``make fetch-trial``). Sign-off's goals for release 1.3 allow twice each of these figures. The routed arbitration
path has +60.5 ps at SS (run 43 in the table of runs).

Slot ring and window
--------------------

Slots retire in order, so the slot table is a ring. The tag is the ring index, allocation follows the
write pointer and retirement the read pointer. A slot holds valid, done, status code, batch context
(4 bits), index in batch (10 bits) and flags. The completion record of descriptor i of a batch goes
to completion base + 32 x i, so no address is kept per slot.

A slot is busy from its dispatch handshake until the writer retires it. Release, from the status
handshake that completes the oldest slot to a dispatch handshake that reuses it, is at most 7 cycles.
A slot therefore turns round in 2 x NSLOTS cycles at the sustained rate, and at the ports an engine
must answer within 2 x NSLOTS - 7 cycles, 249 at 128 slots. With engines that answer in 256 cycles
the rate is 128 / 263. The gather write goes first to the receive entry whose tag is at the retire
pointer, and done is set with that write, so a collision of four statuses cannot delay the oldest
slot.

Fence
-----

Descriptors of a batch pass the dispatch head in order, so "every older one in its batch" is every
descriptor of the batch already at or past the head. Each batch context counts dispatched and
completed descriptors and keeps a fault flag. The completed count and the fault flag are updated when
a status is received, from all four links in parallel, so a fence is released without waiting for
the gather writes. A row that completes without dispatch (read error, nested batch) sets the flag as
it passes the head, before any younger fence is examined. A fenced descriptor waits at the head of
its queue until the two counts are equal, so no cycle reads the whole slot ring. If the fault flag is
set, the fenced descriptor and the rest of its batch take slots and complete as not executed, without
dispatch.

A fenced head row is taken into a pick register of its own while it waits, and that register follows
its context's counts. The row commits two cycles after the last older status, as a dispatch, as not
executed, or as a drop when its queue is aborted. Rows commit one a cycle and the fenced pick goes
first, so fences released in the same cycle commit in successive cycles, from the third cycle after
the status on. The fenced pick holds one row. While it keeps a fence that has not cleared, a fence of
another queue waits at its head, and a head fence counts as cleared one cycle after the fenced pick
would. To make up that cycle, a cleared fence whose row is held in a link (below) commits and
launches straight from its head, after the fenced pick and before the round-robin pick. Heads launch
oldest first by the cycle in which they cleared, and the lowest queue first among those of one age,
so that fences leave in the order of their statuses. Nothing is picked in a cycle in which a head
may launch, because the array buffer looks up the next head row of one queue a cycle. A cleared
fence with no link never waits in the round-robin pick, whose commit would follow its pick a cycle
later: it is read ahead into a link and then launches, or the fenced pick takes it when free.

A dispatch needs a bank read, and while R streams a row completes in every other cycle. A row that
completes in the cycle of a read is written in the next cycle, and no read can take that cycle, so
the banks give at most two reads in any three cycles. Had each fenced row been read at its commit, the
third of three fences released in one cycle would be dispatched 8 or 9 cycles after its status,
depending on the phase of the R beats.

A waiting fenced row is therefore read ahead into an empty link register, which it then holds with
valid low until it commits. A waiting fence that has cleared is read ahead first, then the fenced
pick, then the lowest waiting fenced head, in any cycle in which no fenced commit reads the banks. A
fence counts as cleared for this one cycle early, from the counts' next state, so that it is read in
the cycle in which it clears. A read ahead goes before the read of the round-robin pick, so each read
ahead takes one bank read from the other queues.

A read at a commit takes an empty link that no fence holds, or a link whose descriptor the engine
takes in that cycle, since that link is empty when the load comes. So a waiting fence keeps no link
from another queue. When every link is held or busy, the read takes the link of a fence that has not
cleared and does not clear in the next cycle, outside the fenced pick, then the fenced pick's link
while its fence has not cleared, and only then a cleared fence's link. A cleared fence with no link is
read ahead into the same links in the same order when no link is spare. In this way fences released
together keep their links, and the fenced pick, which commits first and can still read its row at
the commit, gives its link up before they do. The row that lost its link is read ahead again once a
link is free, or read at its commit.

A commit from a held link needs no bank read and sets the link's valid at once, beside a read ahead
in the same cycle. The PASID, context and slot are loaded with valid, from the fenced pick or the
head and from the ring's write pointer, so the PASID is still taken at dispatch. A held fence is
therefore dispatched in the cycle after its commit, where a row read at its commit needs two cycles,
for the bank read and the link's load register. A fence that takes the slot freed in the cycle of
its commit is loaded at once too: the last holder's gather row is read in that cycle, and its record
enters the writer's output stage in the next, when the tag reaches the link (Slots in the interface
specification). The round-robin pick holds no link.

With every slot busy, each commit waits for a retirement. The gather writes the status of the slot at
the retire pointer first and then that of the slot after it, and the writer announces a retirement in
the cycle before it also when the head retires with the entry behind it done and the output stage
has room next cycle. A run of statuses at the head of the ring then frees one slot a cycle from the
third cycle after the status.

Rows commit one a cycle from the third cycle after the status, so four fences released in the same
cycle with their rows held are dispatched 4, 5, 6 and 7 cycles after the status, whether or not R
streams, and fewer fences take the first of these figures. When a fifth queue's fence that does not
clear holds one of the four links, one of the released fences has no link. It is read ahead into the
link of that fence and launches, and the four take 4 to 7 cycles. The same holds with every slot busy
and the links freed only in the status cycle (bench run fence_full). When the fenced pick keeps a fifth
queue's fence that does not clear, four fences whose statuses come in the same cycle, three of them
held and one with no link, take 4 to 7 cycles, also while R streams and a sixth queue's plain
descriptor passes its head (bench run fence_four, fence orders from loaded links). Of the 80 orders in
which the statuses of four such fences come in the first cycle, the second or not at all, with and
without loaded links, none takes more than 7 cycles, without R or with R streaming at 14 phases (the
sweep in the Release 1.6 run record).

Two limits follow from the single commit and the banks, and no run reached them. Four status links
release at most four fences in a cycle, and their commits take the third to the sixth cycle after the
status, so fences released in the next cycle meet 7 cycles only while at most one of them commits after
those four. Six fences released within two cycles, which needs six queues waiting at fences, cannot all
meet it. While R streams the banks give at most two reads in any three cycles, so of the fences
released in one cycle with no link at most two meet 7 cycles; a third needs seven queues waiting at
fences, since four fences hold the four links.

Pipeline rules
--------------

The protocol models (see Protocol models) fixed these rules of the dispatch-to-retire pipeline, and
the RTL keeps them:

* Every descriptor that passes the dispatch head takes a slot, including those completed without
  dispatch. The dispatched count rises in the cycle the head takes the slot.
* The completed count and the fault flag change together, in the cycle after the status handshake,
  from all four links at once.
* The gather write serves first the receive entry whose tag is at the retire pointer, whichever of a
  link's two entries holds it. Done is set with that write, and retirement reads the gather row no
  earlier than the next cycle.
* A slot is free again when its gather row reaches the writer's record register.
* A context's outstanding-B count rises at retirement and falls at B. Its batch record is due when
  every descriptor that passed the head has retired and the count is zero. B responses are matched
  through an in-order queue of context and record kind.
* A completion record goes ahead of a batch record that is due in the same cycle.
* An aborted batch's batch record waits for the last beat of every burst it issued, so no late beat
  reaches a context that has been freed and reused.

Writer and abort
----------------

Completion records are single-beat bursts. Each context counts its outstanding B responses and flags
a pending batch record, so the writer keeps retiring later slots and sends the batch record in a
free AW and W cycle once the count is zero. Abort is a level per queue, set over APB. It stops new
bursts for the queue, lets issued bursts finish and drops their rows, lets no further descriptor of
the queue pass the dispatch head, waits for dispatched descriptors to return status and writes each
batch record with the bytes actually moved. A row can wait in either pick for a slot, a link or the
banks after its head action was decided, so each pick checks the abort again while it waits. An
abort seen there turns the row into a drop from the next cycle on. The fenced pick's drop commits at
once, and the round-robin pick's when its row would have, without a slot or a link. A row that
commits in the cycle in which the abort is first seen still commits as decided. ABORT_DONE rises only when no
burst of the queue is outstanding on either channel.

Clocks and resets
-----------------

========== ========================= ======= ==========================================
Clock      Period                    Source  Use
========== ========================= ======= ==========================================
core_clk   1.176 ns (850 MHz)        west    all core logic and the SRAMs
pclk       10 ns (100 MHz)           west    APB side, asynchronous to core_clk
========== ========================= ======= ==========================================

core_rst_n and presetn are asserted asynchronously and released through two-flop reset synchronizers.
Only the synchronizers use an asynchronous clear. Every other flop resets synchronously on its
domain's synchronized reset, or not at all for data, so that every flop can be a scan flop (the
kit's scan flops have no asynchronous reset).

Each reset clears its own domain. Either one also clears both halves of every crossing, each half
through its own domain. The assertion of each reset is synchronized into the other domain, which
first stops popping its FIFOs and capturing bridge transfers and only then clears its half of the
pointers and toggles. FIFO payload has no reset. This is why the minimum reset length is 8 pclk
cycles with both clocks running: three pclk cycles to synchronize the assertion, the clearing, and
margin.

Crossings
---------

====================== ================================ ===================================
Crossing               Scheme                           Signals
====================== ================================ ===================================
submission queues      Gray pointers, qualified payload eight two-entry FIFOs, pclk to core
register bridge        request and acknowledge toggles  address, data, error held stable
reset assertion        two-flop synchronizers           each reset into the other domain
====================== ================================ ===================================

Test modes
----------

There are two modes, func and shift. In shift, scan_en and test_mode are 1 and core_clk and pclk both
shift at 10 ns. Chains stay within one clock domain, so no lockup latch is needed, and are balanced at
600 flops or fewer over 32 chains. Clock gates are ICG cells with their test enable on test_mode, and
test_mode also holds the synchronized resets released.

Chains are stitched by location after global placement, each along a band of the die, and reordered
once the clock tree is built so that the flops of each clock leaf follow one another. A hop between
two leaves sees their skew, and in run 17 of the table of runs 5,696 of
12,219 such hops needed hold buffers while none of the 6,231 hops within a leaf did. The reorder
keeps each chain's flops and its two ends, and cuts the hops between leaves to about 3,700.

Memory BIST
-----------

BIST runs March C- over the ten SRAMs from one sequencer, bde_bist, with a three-stage pipeline: the
operation, the registered SRAM inputs, and the compare in the cycle after the read data arrive. The
eight banks run together over 256 rows and the two gather SRAMs over the first 128 of them.

Releases 1.0 and 1.1 write and expect a solid word, so one value bit is broadcast to all 640 data
inputs and all ten compares. A coupling fault between two bits of one word is then not found.

Release 1.2 adds data backgrounds by a functional ECO on release 1.1's routed database. The sequencer
runs the march once per background and holds the background index with the element, row and
operation. The read of row 255 that ends pass k is compared in the cycle in which row 0 of pass k+1
is written, so the index travels down the pipeline with the value bit, one copy at the write stage and
one at the compare stage. The bank in the west half and the gather SRAMs at the east edge are about
200 um apart. Each group has its own value and index registers at both stages and forms its 64-bit
write and expected words locally from them, so only the operation and index bits cross the die and
not 128 data nets. Synthesis keeps the two groups' registers apart because registers are never
joined. The expected word is a function of four register bits, decoded and fanned out to the 512
compared bits of the bank or the 128 of the gather SRAMs, so it arrives about as late as the SRAMs'
read data (about 218 ps after the edge at SS). The ECO's placement decides whether it needs a
register stage of its own.

Floorplan
---------

The outline is a 3:2 rectangle, wider than tall, sized for 52% utilization (standard cells, taps and
macros over the core area less the keep-out). The keep-out for the die's thermal sensor and process
monitor is 24 x 24 um on all layers, centred vertically, a third of the width from the east edge. It
carries placement and routing blockages on M1 to M9 and no strap or bump.

Engine links leave by the north edge, where engine N owns the Nth quarter from the west with its
dispatch and status pins together, so the engines abut without crossing wires. A quarter holds 676
pins, which use M5 and M7. The AXI read pins are on the west half of the south edge and the write
pins on its east half. APB, clocks, resets and scan are on the west edge.

The array bank is two rows of four macros in the west half, pins facing shared channels, with fetch
and the R registers south of it next to the AXI read pins. The dispatch link registers form a strip
along the north edge across all four quarters, and the 512-bit read bus runs north from the bank and
then east above the keep-out. The gather SRAMs stand at the east edge. Only the macros and pins are
placed by script, and the placer puts the logic where its connections pull it. In the routed block
(the README's picture, coloured by unit) the slot ring and batch contexts fill most of the area east
and south of the keep-out, the status receivers lie north-east by the status pins and the writer
south-east by the AXI write pins. The APB side and the crossings lie along the south edge between the
bank and the keep-out, since the crossing FIFOs feed the queues and fetch there, and only the pclk
pins are on the west edge.

Power
-----

VDD and VSS bumps alternate at 40 um pitch. The package array is placed so that the keep-out centre
lies midway between four bumps, with centres at (cx + 20 + 40i, cy + 20 + 40j) where (cx, cy) is the
keep-out centre, VDD where i + j is even and VSS where it is odd. The two VDD and two VSS bumps round
the keep-out are kept and none lies over it. Each bump lands on M9 over a 16 um pad. The grid runs M1
rails, M2 followpins, straps on M5 to M7 and a power-only mesh on M8 and M9. Signals use M1 to M7.

The IR limit is 3% per rail at 1.25 times the virus load, which is 2.4% at the virus load itself,
since static drop is linear in current. The macros are taken at 4 mW (256x64) and 3 mW (128x64).

Trial synthesis and NSLOTS
--------------------------

The first synthesis of the full RTL, at the slow corner with all three thresholds, gave these counts.
Cell area leaves out the ten macros (6,180 um2).

====== ======== ========= =================
NSLOTS Cells    Registers Cell area (um2)
====== ======== ========= =================
128    56,047   18,450    9,020
64     51,673   16,843    8,167
====== ======== ========= =================

64 slots come nearer the planned 50,000 cells, but they halve the window: engines would have to answer
within 121 cycles, where the requirements ask for full rate with answers within 256 cycles. NSLOTS
therefore stays at 128, the only value in its range that turns a slot round in 256 cycles, and the
block is about 12% over the planned count, well under the ceiling of 100,000.

The outline was then sized from the synthesized area with scan flops, tree, repair and hold buffers
estimated (11,686 um2 of cells and 6,180 um2 of macros), for 52% of the core less the keep-out:
a die of 234.09 x 156.06 um with a core 1.08 um inside it. The plan's 212 x 141 um was too small for
18,450 registers.

Sizes and margins
-----------------

================================ ============================== ===============================
Quantity                         Derivation                     Value
================================ ============================== ===============================
Slot turnaround                  2 x NSLOTS                     256 cycles
Engine answer window             2 x NSLOTS - 7                 249 cycles
Submission time                  six APB writes at 20 ns        120 ns, 102 core cycles
Batch size for full rate         102 cycles / 2 cycles a desc.  51, specified as 64
Batch contexts                   256 rows / 64 descriptors      16
Macro area                       8 x 702 + 2 x 281 um2          6,180 um2
Setup budget (core_clk)          1176 - 35 uncertainty ps       about 1.0 ns of logic and wire
Engine port budget               1176 - 470 - 35 ps             670 ps inside the block
AXI port budget                  1176 - 590 - 35 ps             550 ps inside the block
IR drop at virus load            3% / 1.25                      2.4%
================================ ============================== ===============================
