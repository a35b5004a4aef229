==============================
Tropicbird-IDX specification
==============================

Tropicbird-IDX is the token-selection indexer slice of a long-context
inference accelerator. On each decode step it picks the 32 best 64-token key
blocks out of a context of up to 131,072 tokens (2,048 blocks) and hands their
indices to the sparse-attention unit, which then reads only those 2,048
tokens. The slice is built in ASAP7 for 850 MHz at the slow corner (SS,
0.63 V, 100 C) as eight identical hardened partitions under one top, with four
256 x 128 SRAM macros in each partition.

Each partition keeps the per-channel maximum and minimum of the INT8 keys of
each of its 256 blocks. For a query it turns them into an upper bound on every
block's score, scores the blocks with the best bounds exactly, and keeps its
best 32 in a heap. A block whose bound is below the current threshold cannot
reach the result, so it is never fetched. The top broadcasts the commands,
streams keys from the memory fabric, shares the highest heap threshold among
the partitions and merges the eight heaps into the result.

The reference model in ``model/`` computes everything in the Function section
exactly (result words, bounds and SRAM words) and gives the block-level
throughput estimate used below. The ports, registers and the conditions on the
neighbours are in the Tropicbird-IDX interface document.

.. list-table:: Names
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Name
   * - Top level and module
     - ``tropicbird_idx``
   * - Partition level and module (eight instances)
     - ``idx_partition``
   * - Clocks
     - ``clk`` (850 MHz), ``cfg_clk`` (200 MHz, asynchronous to ``clk``)
   * - Modes
     - ``func``, ``shift``
   * - Resets (active low)
     - ``rst_n`` (``clk`` domain), ``cfg_rst_n`` (``cfg_clk`` domain)
   * - Exact-scoring lanes per partition
     - ``LANES`` = 16
   * - Throughput figure printed by the testbench
     - ``FIGURE query_cycles N``

Function
========

Blocks and partitions
---------------------

Token *t* belongs to global block *b* = floor(*t* / 64). Block *b* lives in
partition *p* = *b* mod 8 at local index *i* = floor(*b* / 8), so partition 3
holds blocks 3, 11, 19 and so on up to 2,043. For example, token 19,221 lies in
block 300, which partition 4 keeps at local index 37. Interleaving spreads a
short context, and the newest blocks of a long one, over all eight partitions.
Each partition reads its own index from tie-off pins (``part_id``), so the
eight instances are one hardened macro.

Key appends
-----------

An append carries a token position *t* and the token's 32 INT8 key channels.
Only the partition that owns block *b* = floor(*t* / 64) acts on it. The
partition keeps an accumulator with the running maximum and minimum of each
channel, a valid bit, and the local index of the block that it holds. For each
append it forms the block's new extremes by the first rule that applies:

1. If *t* is the first token of its block (*t* mod 64 = 0), the extremes are
   the token's own values.
2. If the accumulator is valid and holds the same local block, the token is
   merged into the accumulator.
3. Otherwise the partition reads the block's four SRAM words, takes the read
   data in the next cycle and merges the token into them.

Every append writes all four SRAM words of its block and leaves the result in
the accumulator, which is then valid and holds the block's local index. A
reset of ``clk`` clears the valid bit while the SRAMs keep their contents, so
rule 3 rebuilds the accumulator from the stored words after the reset. Rule 3
also keeps blocks apart when appends to two blocks of one partition
interleave, as they will once several sequences share a slice. Because a
block is filled in token order, an append normally needs no SRAM read.

.. list-table:: SRAM words of local block *i* (word address *i*)
   :header-rows: 1
   :widths: 15 45 40

   * - SRAM
     - Contents
     - Channel *c* at bits
   * - 0
     - Maxima of channels 0 to 15
     - [8c+7 : 8c]
   * - 1
     - Maxima of channels 16 to 31
     - [8(c-16)+7 : 8(c-16)]
   * - 2
     - Minima of channels 0 to 15
     - [8c+7 : 8c]
   * - 3
     - Minima of channels 16 to 31
     - [8(c-16)+7 : 8(c-16)]

Values are two's complement bytes. The installed simulation model of
fakeram_256x128 ORs a write into the old word, so appending -1 and then +5 to
one channel would read back as -1, and it drives X on its output while
``ce_in`` is low. The project therefore has its own model of the macro, which
overwrites as the macro's Liberty view describes, registers its read and holds
``rd_out`` while ``ce_in`` is low. A read in a write cycle returns the old
word. That model is the macro's model in every simulation and in the sign-off
configurations. The RTL uses read data only in the cycle after a read. It
never reads in a write cycle, because the read for rule 3 waits while a
write-through is pending and the bound scan runs only while no append is in
progress.

Bounds and scores
-----------------

A query carries 32 INT8 elements *q*\ [c] and the context length *L* in tokens
(0 to 131,072). The context holds *nb* = ceil(*L* / 64) blocks, and partition
*p* works on its local blocks *i* with 8\ *i* + *p* < *nb*.

The bound scanner reads the four SRAM words of one block at a time, in the
order given below (section Scan order), and the bound scorer (8 INT8 MACs)
takes four cycles a block. It forms

   sum over c of *q*\ [c] x (*q*\ [c] >= 0 ? max[c] : min[c])

as a 21-bit signed number (its magnitude is at most 32 x 128 x 128 = 524,288)
and rounds it to 16 bits with an arithmetic right shift by five, so
bound = sum >>> 5. The exact scorer forms a token's score the same way from
sum over c of *q*\ [c] x *k*\ [c]. Each term of the bound is at least the
matching term of any token in the block, and the shift is monotonic, so a
block's bound is never below the score of any of its tokens. Rounding is
toward minus infinity (a sum of -1 gives -1). Bounds and scores lie between
-16,256 and 16,384.

A block's score is the highest score among its tokens at positions below *L*.
The bound still covers every token appended to the block, including those at
or beyond *L*, which keeps it an upper bound.

Take as an example a query with *q*\ [9] = 127 and all other elements 0, and a
block whose tokens hold -1 and then +5 in channel 9. The stored maximum is 5,
the bound is 635 >>> 5 = 19 and the block's score is 19 as well.

Scan order
----------

The scan reads a partition's blocks in bit-reversed order of the local index.
Scan position *c* (0 to 255) reads local block bitrev(*c*), the eight bits of
*c* in reverse order, so a full table is read as 0, 128, 64, 192, 32, 160, 96,
224, 16 and so on. After 4\ *m* cycles the *m* blocks read so far are spread
evenly over the partition's *n* blocks, about one in every *n* / *m*, so every
contiguous part of the context is sampled early, whichever part holds the
best blocks. The selector can therefore offer a good block from its first
pass when the newest, the oldest or the middle blocks score highest, and no
partition spends its early picks on old blocks while its survivors wait
unscanned. Like any fixed order, this one has a worst case, which section
Throughput gives.

Positions whose block lies beyond the context are skipped, and a skip costs
no cycle. With *n* blocks in the context and *k* the number of bits of
*n* - 1, the scan steps its position by 2\ :sup:`8-k`, which reads bitrev over
*k* bits of 0, 1, 2 and so on. Every even multiple of the step reads a block
below 2\ :sup:`k-1`, which is inside the context, so at most one position is
skipped at a time, and the next position is ready within the four cycles of a
block. A partition with a single block reads only position 0. For example, a
partition with *n* = 20 reads 0, 16, 8, 4, 12, 2, 18, 10, 6, 14, 1, 17, 9, 5,
13, 3, 19, 11, 7, 15. The last of the *n* reads marks its bound write as the
scan's last.

The order does not change the result, which depends only on the bounds and
scores (section Order and ties). It changes which blocks are picked before the
scan is complete, and so the query time.

Order and ties
--------------

Entry A ranks ahead of entry B when A's value is higher, or when the values
are equal and A's global block index is lower. The selector uses this order on
bounds, and the heap and the merge use it on scores. The result is therefore
unique, and the reference model reproduces it word for word.

Bound table and best-first selection
------------------------------------

Each bound goes into the bound table, which holds a 16-bit bound and a pending
bit for each of the partition's 256 blocks. A full scan takes 1,024 cycles and
runs alongside exact scoring. Writing a bound sets the block's pending bit.
The selector passes over the table continuously, eight entries a cycle, so a
pass takes 32 cycles plus a five-stage pipeline. At the end of each pass it
offers as candidate the pending block that ranks first by bound among those
not below *T*. During the scan it chooses among the bounds written so far.
Picking the candidate clears its pending bit and restarts the pass. The next
block is picked when the current block's last fetch request is issued, about
32 cycles before its scoring ends, so the lanes do not wait between blocks.
From the end of the first whole pass of the selector that begins after the
scan's last bound write, a partition therefore picks its blocks in rank order
by bound, and the first requests of its blocks reach ``mem_req_*`` in that
order. A pass that is already running at the last write can still offer a
candidate chosen without that bound.

Best-first order matters. Picking in index order fills the heap with
arbitrary blocks, and with random block scores about 90 to 100 blocks a
partition are then scored, three times the target time.

Threshold, prune and abandon
----------------------------

The threshold *T* of a partition is the larger of its local root and the
global threshold of the running query. The local root is the score of the
heap's worst entry once the heap holds 32 valid entries. Before that the
partition has no root. No maximum is formed in the partition. Every
comparison against *T* is made by two comparators side by side, one against
the heap's root and one against the global threshold's input flop, each used
only while its value is valid, which keeps the root's path short.

The prune comparator clears, on each pass of the selector, the pending bit of
every block whose bound is strictly below *T*. A candidate is picked only if
its bound is at least *T* in the cycle of the pick. A candidate refused there
stays pending, as does a block whose bound is already below *T* when it is
scanned, and the next pass over its entry clears it. A block whose bound
equals *T* is kept, because its score could equal *T* and still win on its
block index.

A block that has been picked is abandoned once its bound is found strictly
below *T*. The check is made in every cycle in which the block still has
requests to issue, when each of its beats arrives, and when the reads of each
of its beats would start. Its remaining fetch requests are then not issued,
its arriving beats are not written, and its beats already in the key buffer
are skipped without being read, so its partial score never reaches the heap.
Once one beat of a block is skipped, every later beat of the block is skipped
too. A block whose last beat has started its reads is scored to the end. This
is exact, because the block's score is at most its bound, which is below *T*.
The Throughput section shows the case that needs it.

Bit 0 of a partition's ``P_CONTROL`` register (``prune_disable``) turns off the
prune comparator, the check at the pick and the abandon rule, so that every
block of the context is scored. The result is the same and only the time
grows, to 128 cycles for each block of the busiest partition. The partition
samples the bit when it starts a query.

Exact scoring
-------------

For each picked block the partition issues 16 fetch requests, one for each
1,024-bit beat of four tokens, and keeps the beats in a four-beat key buffer.
The exact scorer has ``LANES`` INT8 MAC lanes and takes 32 / ``LANES`` cycles
a token, which is two cycles a token, eight cycles a beat and 128 cycles a
block with 16 lanes. A slot is freed for a new request once eight of its
reads remain, which with 16 lanes is the cycle in which its reads start (see
Key stream and key buffer). Every picked block is fetched in full, all 16
beats, and tokens at or beyond *L* are read but not scored.

Heap
----

The heap is a 32-entry min-heap in flops, kept fully ordered, so its root is
its worst entry and it drains best first. Each entry holds a valid bit, a
16-bit score and an 11-bit global block index. A scored block is inserted when
the heap has an invalid entry or when the block ranks ahead of the root. It
then replaces the root, and the new root (the worse of the new entry and the
second-worst entry) is resolved in the same cycle, because the prune
comparator uses the previous cycle's root.

Global threshold
----------------

The top keeps a sequence bit that changes with every query and sends it with
the query (``cmd_seq``). Each partition sends its root from a flop as
``root_valid``, ``root_seq`` and ``root_score``. The top takes the highest
``root_score`` among the partitions whose ``root_valid`` is set and whose
``root_seq`` equals the running query's bit, and sends it back to all eight as
``thr_valid``, ``thr_seq`` and ``thr_score``. A partition uses it only when
``thr_valid`` is set and ``thr_seq`` matches its own query, so a high
threshold left over from one query never prunes the next.

A partition clears ``root_valid`` and ``root_score`` when it starts a query
and holds them once it has finished. Draining empties the heap, and holding
the root output keeps the drain from lowering the global threshold of the
running query. Thresholds therefore only rise during a query.

The heap's root feeds the partition's own comparators in the next cycle. A
change of the heap's root reaches the other partitions' comparators four
cycles later: the partition's root output flop, the top's capture flop, the
maximum of eight into the top's output flop, and the partition's input flop.
The requirements allow six. An assertion in ``threshold_net`` checks, in the
four-state runs of every testbench run, that each valid root of the running query is covered by the
threshold that the top sends two cycles after the root reaches the top, which
is the four-cycle path.

Merge and result
----------------

A partition has finished when its scan is complete, a whole pass of the
selector after the scan has found no candidate, and no block is in flight.
It then sets its done flag and starts to drain, and its ``query_done`` output
follows the flag one cycle later, together with the first drained item. It
drains every valid heap entry, best first (up to 32), and then an end marker. Each item takes one of four drain credits. The partition resets
its credits to four when it starts a query, and the top returns one for each
item that it takes from the partition's four-entry drain queue.

The merge starts once each of the eight queues has a head. In every cycle it
takes the head that ranks first, end markers ranking last, and it sends
min(32, *nb*) result words with ``res_last`` on the final one. It goes on
taking and discarding the entries of every drain, beyond the words sent,
until all eight queues show their end markers, and then takes the eight
markers together. Only then can the next query be dispatched. A query with
*L* = 0 gives no word. A query completes when its last word is taken, or, for
*L* = 0, when the merge takes the end markers.

.. list-table:: Result word
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - [31:16]
     - Block score, 16-bit two's complement
   * - [15:11]
     - Zero
   * - [10:0]
     - Global block index

The result is exactly the 32 best blocks of the context. Every root is the
score of the 32nd entry of a heap of real blocks, so *T* never exceeds the
32nd best block score of the context. A pruned or abandoned block therefore
ranks behind at least 32 others, and every block of the result is scored and
kept by its own partition's heap.

Command order
-------------

Appends and queries share the intake and are taken in the order of
acceptance. The intake holds two commands, a head register at the pins and a
skid entry, and dispatches the head into the spine registers, which broadcast
it to every partition. Each partition queues queries and its own appends in a
four-entry command queue and ignores other partitions' appends. From the
queue a command moves into the command register. An append stays there until
the bounds store takes it, and a query stays for the whole of its run, drain
included. The partition pulses ``cmd_credit`` when a command moves into the
command register. The top holds four command credits for each partition. An
append to partition *p* takes one of *p*'s and a query one of every
partition's. Because a running query sits in the command register, up to four
more commands can queue behind it in each partition.

Appends that continue the accumulator's block, or start a block at its first
token, need no SRAM read, and the bounds store takes each one in the cycle in
which it reaches the command register. Only the partition's four command
credits limit them. The credit loop takes six cycles (dispatch, spine
register, the partition's port flop, command queue, ``cmd_credit`` flop and
the top's credit return), which gives four appends in six cycles. While no
query runs or drains, 64 appends to one block offered back to back are
therefore accepted within 128 cycles of the first one's acceptance, which
leaves room for the start after a reset and a later stage in the loop. An
append that needs the SRAM read and merge takes about three cycles in the
bounds store.

The top dispatches an append while no query is running, and a query when no
query is running, the previous query's drains have all ended and every
partition has a credit. A query runs from its dispatch until it completes.
After a query is accepted the intake takes at most one more command, and then
``proj_ready`` stays low until the query completes. An append accepted behind
a query is dispatched when the query completes, while the partitions may
still be draining, and it waits in their command queues until they have sent
their end markers. A partition starts a query only when its bounds store is
idle, so every append accepted before a query is written before that query's
bound scan, and no append reaches the SRAMs while a scan reads them.

The intake places no limit on accepted appends that are not yet written to
their SRAM words. The table bounds how many can be waiting when ``rst_n`` is
asserted, with the appends spread over all eight partitions.

.. list-table:: Accepted appends not yet written
   :header-rows: 1
   :widths: 75 25

   * - Where
     - At most
   * - Intake head and skid entry
     - 2
   * - Commands holding a partition's four credits, in the spine register, the partition's port register, its command queue, or its command register until the credit is back at the top
     - 8 x 4
   * - A partition's command register after its credit is back
     - 8 x 1
   * - An append taken by a partition's bounds store, written in the next cycle
     - 8 x 1
   * - Total
     - 50

The resend rule (A reset of ``clk`` alone) uses 64, the next round number, so
that a later stage on this path needs no change to the interface.

Throughput
==========

The query time is counted from the query's acceptance to its last result
word, and the target is at most 4,499 cycles for a 131,072-token context with
16 lanes.

With 16 lanes a block takes 128 cycles of exact scoring, and the bound scan
runs alongside. A root exists only once a heap is full, so every partition
scores 32 blocks before any threshold exists. Its 33rd block is picked about
32 cycles before the 32nd block's score reaches the heap, when nothing can
prune it yet. The query time is therefore about 128 cycles for each block that
the busiest partition scores, plus about 150 cycles for the first fetch round
trip, the drain, the merge and the result words. The floor of 33 blocks gives
33 x 128 + 150 = 4,374 cycles, 125 cycles under the target. Each further block
in the busiest partition adds 128 cycles. A query must take at most
128 x (blocks scored by the busiest partition + 1) + 150 cycles, which leaves
one block for the partitions' uneven starts. With 8 lanes the floor is
33 x 256 + 150 = 8,598 cycles, so ``LANES`` stays at 16.

The final threshold is set by one partition P, which holds 32 blocks whose
score reaches it. We call a block a survivor when its bound is at or above the
final threshold, since no threshold of the query can prune it. The floor holds
when P scores its 32 survivors first. The requirements' example of a tenth of
the blocks surviving (205 blocks, about 26 a partition) is inside it.

One poor early pick shows why the abandon rule is needed. Let P hold 32
survivors and every other partition about 25, and let P's local block 0 be a
poor block that P picks first, because its bound is the only one scanned at
that time. After 32 blocks P's heap holds block 0 and 31 survivors, so its
root is block 0's low score. P's 33rd block brings its root to the final
threshold at cycle 4,224, but its 34th block was picked at cycle 4,192 with a
bound just below the final threshold and above every root of that time. The
other partitions are in the same position with their own 34th blocks.

.. list-table:: Block-level estimate of the one-poor-pick case (reference model, ``python3 model/tropicbird_model.py --case-five``)
   :header-rows: 1
   :widths: 40 20 40

   * - Rule
     - Query cycles
     - Blocks scored
   * - Without the abandon rule
     - 4,502
     - 34 in every partition
   * - With the abandon rule
     - 4,378
     - 33 in every partition, the 34th abandoned 1 cycle (P) or 4 cycles (others) after P's root reaches the final threshold

The estimate models eight partitions at block level: one bound every four
cycles, 128 cycles a block, the next pick 32 cycles before the current block
ends, 24 cycles of fetch round trip when the lanes have nothing picked,
the local root used one cycle after it changes and the global threshold four
cycles after, and 150 cycles for the rest. A partition finishes only when the
beats already requested for an abandoned block have arrived, so the case can
take up to one round trip more, about 4,401 cycles. The testbench's sustained
workload (``+test=workload``) measures the real figure.

Block order and the scan
------------------------

Until the scan has read a block, the selector cannot offer it, and until some
heap holds 32 scores nothing can prune the blocks that it does offer. A
partition picks a block about every 128 cycles while the scan reads 32, so
the picks made during the 1,024-cycle scan are decided by which blocks the
scan has reached. In index order a query whose newest blocks score highest
made every partition pick about seven old blocks before its survivors, and
took 5,169 cycles in the testbench (run record 050). The bit-reversed order
(section Scan order) samples every contiguous part of the context from the
start, so the survivors of the newest, the oldest or the middle blocks are
within reach from the first pick. The same query then takes 4,369 cycles
(run record 098), and the block-order testbench measures each order of the
table below on the RTL (``make check-block-order``).

The table gives the model's figures for both orders. At a tenth surviving,
partition P holds the 32 blocks that set the final threshold and the others
hold 24 or 25 survivors each (205 in all). At 12.5% every partition holds 32
(the testbench's newest-blocks query). Bounds equal scores, and the short
contexts and packed sequences score their newest blocks highest. The model
picks local block 0 at cycle 0, before the scan has read anything else, so
its figures are up to one block above the testbench's. Its pass timing
(``--workload-spread``) times the selector by its passes over the table
instead, and gives the testbench's blocks per partition for the workload.

.. list-table:: Query cycles by block order, with the busiest partition's blocks in brackets (reference model, ``python3 model/tropicbird_model.py --orders``)
   :header-rows: 1
   :widths: 40 12 12 18 18

   * - Block order
     - Share surviving
     - Survivors
     - Index order (release 1.2)
     - Bit-reversed order
   * - Random permutation
     - 10%
     - 205
     - 4,375 (33)
     - 4,375 (33)
   * - Random permutation
     - 12.5%
     - 256
     - 4,374 (33)
     - 4,374 (33)
   * - Newest blocks highest
     - 10%
     - 205
     - 5,271 (40)
     - 4,375 (33)
   * - Newest blocks highest
     - 12.5%
     - 256
     - 5,271 (40)
     - 4,375 (33)
   * - Oldest blocks highest
     - 10%
     - 205
     - 4,247 (32)
     - 4,247 (32)
   * - Oldest blocks highest
     - 12.5%
     - 256
     - 4,247 (32)
     - 4,247 (32)
   * - Middle of the context highest
     - 10%
     - 205
     - 4,759 (36)
     - 4,375 (33)
   * - Middle of the context highest
     - 12.5%
     - 256
     - 4,759 (36)
     - 4,375 (33)
   * - Worst order for the bit-reversed scan
     - 10%
     - 205
     - 4,375 (33)
     - 5,271 (40)
   * - Worst order for the bit-reversed scan
     - 12.5%
     - 256
     - 4,375 (33)
     - 5,271 (40)
   * - Newest highest, 20-block context
     - all
     - 20
     - 534 (3)
     - 534 (3)
   * - Newest highest, 100-block context
     - all
     - 100
     - 1,814 (13)
     - 1,814 (13)
   * - Newest highest, 600-block context
     - 
     - 256
     - 4,503 (34)
     - 4,375 (33)
   * - Drop, 2 sequences, newest highest in each
     - 
     - 256
     - 4,631 (35)
     - 4,247 (32)
   * - Drop, 4 sequences, newest highest in each
     - 
     - 256
     - 4,375 (33)
     - 4,247 (32)
   * - Drop, 8 sequences, newest highest in each
     - 
     - 256
     - 4,247 (32)
     - 4,247 (32)

The goal of at most 4,499 cycles covers every order in which the survivors
fill one contiguous part of the context (the newest, the oldest or the
middle blocks, at any length of context), and packed sequences in the final
drop. Random block scores meet it on average but not at every draw. Over
seeds 1 to 100 of the testbench's workload the base takes 4,364 cycles on
average and 4,530 and 4,523 cycles at seeds 2 and 32, and the drop's
whole-slice query takes 4,524 cycles at seed 32 (run record 099). The
selector's first pass reads the table at eight entries a cycle, and it sees
a bound only if the scan wrote it before the pass reached its group. In
bit-reversed order that is local blocks 128 and 192 alone, so each
partition's first pick, at cycle 37, is the better of two blocks, and when
both rank under the final threshold the partition scores a 33rd or 34th
block. In index order the first pass sees nothing, and the first pick waits
to cycle 69 for the best of local blocks 0 to 5. These two seeds are known
misses. The goal does not cover every order either. Any fixed scan
order has a worst case, in which the survivors are the blocks that it reads
last. For the bit-reversed order these are the local blocks *i* with
*i* mod 8 = 7, and when every block that the scan reads ranks above all that
it has read before, each partition picks eight poor blocks before its first
survivor and the query takes 5,271 cycles (40 blocks). In tokens such a
query favours the last 512 tokens of every 4,096 across the whole context,
and survivors gathered in another class of *i* mod 8 cost less but can
still miss the goal.

Holding the first pick until the scan has written 32 bounds removes the one
poor first pick (4,371 cycles for every full-context row above but the worst
order, in the model's hold columns) and costs 124 cycles, so it gains nothing
on average. A hold of 64 bounds gives
4,499 cycles exactly. Neither helps the worst order (5,267 cycles), because
each cycle of the hold is a cycle of lost scoring. The design therefore
picks as soon as the first pass of the selector offers a block. In a trial
on the RTL, holding the first pick until 16 bounds are written met the goal
at all hundred seeds of the workload (worst 4,435 cycles), but took seed 1
from 4,395 to 4,428 cycles, and the design does not carry it.

Key stream and key buffer
-------------------------

The shared 1,024-bit stream carries one beat a cycle, and at full rate each of
the eight partitions takes one beat every eight cycles, so the stream is busy
in nearly every cycle. The fabric returns beats in request order, the top's
arbiter takes the partitions' requests round robin, and a partition requests
only beats for which it has a free slot, so the top never holds a beat back.

A slot is freed, and its credit returned to the request stage, in the cycle
in which eight of its reads remain, which with 16 lanes is the cycle in which
its reads start. The table gives the loop from that cycle to the new beat's
write into the same slot, counted in clock edges.

.. list-table:: Fetch loop
   :header-rows: 1
   :widths: 70 30

   * - Stage
     - Edges
   * - Slot credit returned
     - 1
   * - Request to the partition's ``fetch_valid`` flop
     - 1
   * - Top's capture flop
     - 1
   * - Partition's request queue in the top
     - 1
   * - Request register at the ``mem_req`` pins
     - 1
   * - Acceptance by the fabric
     - 1
   * - Fabric, from acceptance to the beat's transfer
     - 1 to 16
   * - Broadcast register (``key_valid``, ``key_data``)
     - 1
   * - Partition's key input flop
     - 1
   * - Key buffer write
     - 1
   * - Total, without arbitration waits
     - 10 to 25

The slot's last read is taken into the scorer at the eighth edge, so the new
beat may be written at that edge or later. Inside the partition the loop
spends four edges (credit, ``fetch_valid`` flop, key input flop, write), so a
beat's ``key_valid`` must reach the partition at least four cycles after the
``fetch_valid`` pulse of its request. The top's own stages give five cycles
and the fabric at least one more, six in all.

Four slots hold 32 cycles of reads, so the new beat is needed 32 cycles after
the slot is freed. At the fabric's limit of 16 cycles the loop takes 25,
which leaves seven cycles for arbitration waits, when several partitions
request in one cycle, and for cycles in which the fabric does not accept. The
throughput figure therefore needs the fabric to accept a request in nearly
every cycle.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Role
   * - ``bounds_store``
     - Four ``bounds_sram`` wrappers, the append accumulator and its read-merge-write, the bound scan's reads
   * - ``bound_scorer``
     - Eight INT8 MACs, four cycles a block, the rounding shift
   * - ``bound_table``
     - Bounds and pending bits, selector, prune comparator
   * - ``key_fetch``
     - Fetch requests, slot credits, four-beat key buffer and its read sequencer, abandon
   * - ``exact_scorer``
     - ``LANES`` MAC lanes, adder tree, block maximum
   * - ``topk_heap``
     - 32-entry ordered heap and its root
   * - ``partition_ctrl``
     - Command queue and command register, query sequencing, drain
   * - ``partition_regs``
     - Partition registers and counters
   * - ``proj_intake``
     - Capture at the west pins, skid buffer, broadcast, command credits
   * - ``key_stream``
     - Fetch arbiter, in-order steering queue, beat capture and broadcast, drain window
   * - ``threshold_net``
     - Maximum of the eight roots with the sequence bit
   * - ``result_merge``
     - Drain queues and credits, merge, result port
   * - ``reg_port``, ``reg_bridge``, ``slice_regs``
     - Register handshake on ``cfg_clk``, crossing into ``clk``, the top's registers
   * - ``prune_compare``, ``stream_fifo``, ``port_skid``
     - Bound against the two thresholds, register FIFO, registered valid/ready output with one skid entry
   * - ``reset_sync``, ``sync_cell``, ``clock_gate``, ``bounds_sram``
     - Wrappers for the reset synchronizer, two-flop synchronizer, ICG and SRAM macro

Every partition port is a flop inside the partition next to its pin, and
every top flop that drives a partition sits in the spine. Each path between
the top and a partition is therefore flop to flop with one cycle of wire, and
valid and ready are never used combinationally across a partition edge. Flow
control there uses credits or fixed latency.

Clocks, modes and resets
========================

Clocks and modes
----------------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 22 24 40

   * - Clock
     - Pin
     - Frequency
     - Reaches
   * - ``clk``
     - West edge, on the spine's centre line
     - 850 MHz (1.176 ns) in ``func``, 100 MHz in ``shift``
     - Every flop except the register port's ``cfg_clk`` side
   * - ``cfg_clk``
     - North edge
     - 200 MHz (5 ns) in ``func``, asynchronous to ``clk``; 100 MHz in ``shift``
     - ``reg_port``, the ``cfg_clk`` half of ``reg_bridge`` and its synchronizers

Both clocks may run slower than rated while a ``cfg_clk`` period lies between
1 and 15 ``clk`` periods, the range in which the minimum reset lengths still
cover their longest paths (Minimum reset lengths).

Setup is checked with 35 ps of uncertainty at the slow corner and hold with
8 ps at the slow and fast corners, with a 5% on-chip-variation derate. The
SRAM timing views are typical only, so every figure through an SRAM is an
estimate with a 10% derate.

.. list-table:: Modes
   :header-rows: 1
   :widths: 15 20 65

   * - Mode
     - ``test_mode``, ``scan_en``
     - Operation
   * - ``func``
     - 0, 0
     - Both clocks at speed, resets through ``reset_sync``
   * - ``shift``
     - 1, 1
     - Both clocks at 100 MHz from their own pins, scan chains shifting, clock gates open through their test enable, ``reset_sync`` bypassed so the reset pins act directly; the tester holds both resets high

``clk`` enters at the west edge on the spine's centre line. The top's tree runs
along the spine to the eight partition clock pins, each at the centre of the
partition's spine-facing edge, and to the top's flops, and it is balanced
against each partition's own insertion delay so that timing across the
hierarchy closes. The one exception is a group of ``proj_intake`` registers
that hang on an early branch near the ``clk`` pin with an insertion delay of
at most 120 ps at the slow corner. Each is there for a budget given under
Port budgets:

.. list-table:: Registers on the early branch
   :header-rows: 1
   :widths: 34 12 54

   * - Registers
     - Flops
     - Budget that puts them there
   * - ``ready_q``
     - 1
     - ``proj_ready`` must reach its pin within 376 ps of the edge at the ``clk`` pin
   * - ``head_valid_q``, ``skid_valid_q``
     - 2
     - The state that decides ``ready_q`` and the capture enables in one cycle
   * - ``skid_kind_q``, ``skid_index_q``, ``skid_data_q``, ``head_kind_q``, ``head_index_q``, ``head_data_q``
     - 550
     - They capture ``proj_*`` at the pins, whose minimum input delay is 0 against the ``clk`` pin, so hold there costs the branch's insertion delay alone

Everything else in the intake is on the balanced tree, the command
registers (``cmd_*_q``) and the arrival stamps among them. The head passes to
the balanced tree through 277 lockup latches (``lockup_*``), one for each bit
of ``head_valid_q``, ``skid_valid_q``, ``head_kind_q``, ``head_index_q`` and
``head_data_q``. They are kit latches that are transparent while ``clk`` is
low, clocked from the early branch's leaves beside their flops. A latch
closes at the early edge and opens half a period later, so a balanced
register always samples the head as it was after the previous edge, and the
crossing needs no hold delay. The dispatch decision is built twice from the
same terms: from the head flops for the intake's own load enables and
``ready_q``, and from the latches for the credits, the query state and the
command registers. The two copies agree at every rising edge, which the
intake assertion check holds. Paths from the balanced tree into the early
branch lose the difference in insertion delay, so those paths are kept to a
flop and a few gates.
``cfg_clk`` reaches only the register port and its synchronizers.

Clock gating and scan
---------------------

Clock gates are ICG cells behind the ``clock_gate`` wrapper, with the test
enable on ``scan_en``. They sit in the partitions only and gate the exact
scorer, each of the four key-buffer slots, the bound scorer and the heap,
which idle for most cycles. A synchronous reset needs clock edges, so every
gate is forced open while the partition is in reset.

Scan is full scan. The flow replaces flops with scan flops after the
floorplan and stitches chains by location after global placement. Once the
clock tree is built it stitches them again, leaf by leaf, so that nearly
every shift step joins two flops under one leaf buffer and needs no hold
delay. Each partition has four chains, and the top has four chains on
``clk`` and one on ``cfg_clk``, so no chain crosses between clocks. That makes
37 chains with 37 ``scan_in`` and 37 ``scan_out`` pins at the north edge,
numbered as in the interface document. A partition has 15,041 flops, all in
its chains, and a chain is 3,734 to 3,787 flops long (run record 012), or
about 38 us of shift at 100 MHz. In the top, the early branch's flops close
their chain, so that the one shift step between the early branch and the
balanced tree runs into the early branch. The two-flop synchronizers and the
``reset_sync`` flops, which have an asynchronous reset, stay out of the
chains.

In ``func`` the constraints hold ``scan_in`` at 0. A scan input reaches only
the SI pin of the first flop of its chain, and with ``scan_en`` at 0 no SI pin
changes a register. The equivalence proofs of the placed netlists
(``make equiv``, with ``scan_en`` held at 0, ``scan_in`` free and ``scan_out``
left out) show it. At the partition, every output but ``scan_out`` equals the
RTL's for every input sequence, and the RTL never reads ``scan_in``. At the top, every
output and every partition pin equals the RTL's, in which ``scan_in`` goes
only to the partitions' own ``scan_in`` pins. So no value of ``scan_in``, at
any time, changes what the block does in ``func``. The proofs say nothing of
the routed netlists, which sign-off's equivalence check compares with the
synthesized ones. Without the case analysis the partition's timing view,
which carries the SI checks of ``shift``, held the path from ``scan_in[15]`` to
``u_part3`` to the functional clock (run record 004).

Reset structure
---------------

Each reset pin is asserted asynchronously and released synchronously by
``reset_sync``, two flops with an asynchronous reset. Its output does only one
thing directly: it gates the port outputs ``proj_ready``, ``mem_req_valid``,
``mem_key_ready`` and ``res_valid`` (``rst_n``) and ``reg_ack`` (``cfg_rst_n``),
each of which is a flop ANDed with it, so that no transfer completes on the
edge at which a reset takes hold. Every other reset is synchronous and comes
from a distribution flop (``rst_q``, ``cfg_rst_q``, ``clk_in_reset_q`` and
``cfg_in_reset_q``), so every synchronous reset asserts and releases on a
clock edge. Were the asynchronous assertion fed to synchronous-reset flops
directly, it could meet one flop's setup window and miss another's, and a
half-reset append could still write one block's extremes into another block's
word, which the SRAM keeps through the reset. ASAP7's scan flops have no
asynchronous reset, which is why the rest of the design uses synchronous
resets.

The output of ``reset_sync`` falls as soon as its pin falls, at any point in
the clock cycle, so a single flop that samples it can go metastable on the
first edge of a reset. Each distribution flop therefore takes it through a
sampling flop of its own (``rst_meta_q``, ``cfg_rst_meta_q``,
``clk_in_reset_meta_q`` and ``cfg_in_reset_meta_q``), and the pair works as a
two-flop synchronizer for the assertion. The release is synchronous already,
and the pair only delays it. This costs one clock edge, so every reset
asserts and releases one edge later than the distribution flop alone would
give, and the counts below include it.

The release of ``u_clk_reset`` never changes the four gated ``clk`` outputs.
Each gate's other input is a flop (``proj_intake``'s ready flop, the request
and result port flops, ``key_stream``'s ready flop) that the synchronous reset
holds at 0 until ``rst_q`` falls, two edges after the synchronizer releases, so
the flop can rise at the third edge at the soonest. The constraints therefore
take the path from the synchronizer's last stage to these outputs as false.
An assertion bound into every four-state run of the testbench checks, at each
release, that all four flops are 0 on both sides of the releasing edge.

The partitions take ``rst_n`` from the top's distribution flop through a spine
flop (``rst_in``) and their own port flop, which is the partition's reset, so
they leave reset two cycles after the top. The top therefore dispatches no
command for four cycles after its own reset ends. ``proj_ready`` still rises
in the first cycle after the top's reset ends, and a command accepted then
waits in the intake.

Each domain's reset also reaches the other domain through a ``reset_sync`` of
its own and a distribution flop. While ``clk`` is in reset, the ``cfg_clk``
half of the register bridge answers requests with the abort value and passes
none on. While ``cfg_clk`` is in reset, the ``clk`` half finishes an access it
has started, drops its acknowledge and takes no new request. After any reset
the ``clk`` half takes a new request only once it has seen the request low,
and the ``cfg_clk`` half only once it has seen ``reg_req`` low and the
acknowledge low, so an access is never made twice and a late acknowledge
never answers the next request.

.. list-table:: Resets
   :header-rows: 1
   :widths: 13 10 17 35 25

   * - Reset
     - Domain
     - Minimum length
     - Clears
     - Keeps
   * - ``rst_n``
     - ``clk``
     - 64 ``clk`` cycles (75.3 ns)
     - Every ``clk`` flop: intake, command queues and credits, accumulators, bound tables, key buffers, fetch and steering state, heaps, threshold network, merge, ``slice_regs`` and partition registers, the ``clk`` half of the bridge
     - SRAM contents
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - 16 ``cfg_clk`` cycles (80 ns)
     - ``reg_port``, the ``cfg_clk`` half of the bridge
     - Every ``clk`` register, running queries and appends

Clock-domain crossings
----------------------

The register bridge is the only path between ``clk`` and ``cfg_clk``. Its
levels cross through two-flop synchronizers, and its address and data cross
as qualified data, which stays stable while the level that qualifies it is
high and is sampled only after that level has been seen through its
synchronizer. The constraints bound every path between the clocks to one
``clk`` period.

.. list-table:: Crossings
   :header-rows: 1
   :widths: 40 20 40

   * - Instance
     - Direction
     - Kind
   * - ``u_reg_bridge.u_req_sync``
     - ``cfg_clk`` to ``clk``
     - Synchronizer of the request level
   * - ``u_reg_port.u_ack_sync``
     - ``clk`` to ``cfg_clk``
     - Synchronizer of the acknowledge level
   * - ``u_reg_port.reg_write_q``, ``reg_addr_q``, ``reg_wdata_q``
     - ``cfg_clk`` to ``clk``
     - Qualified data, held while the request level is high
   * - ``u_reg_bridge.ack_rdata_q``
     - ``clk`` to ``cfg_clk``
     - Qualified data, held while the acknowledge level is high
   * - ``u_clk_reset``, ``u_cfg_reset``
     - Reset pin to its own domain
     - Reset synchronizers
   * - ``u_clk_reset_in_cfg``
     - ``rst_n`` to ``cfg_clk``
     - Reset synchronizer, carries the ``clk`` reset to the ``cfg_clk`` half
   * - ``u_cfg_reset_in_clk``
     - ``cfg_rst_n`` to ``clk``
     - Reset synchronizer, carries the ``cfg_clk`` reset to the ``clk`` half
   * - ``rst_meta_q``, ``cfg_rst_meta_q``, ``clk_in_reset_meta_q``, ``cfg_in_reset_meta_q``
     - Each reset synchronizer's output to its own clock
     - First stage of a two-flop synchronizer of the asynchronous assertion, whose second stage is the distribution flop

A reset of ``clk`` alone
------------------------

When ``rst_n`` is asserted on its own, the following happens.

* ``proj_ready``, ``mem_req_valid``, ``mem_key_ready`` and ``res_valid`` fall
  at once, and no transfer completes on these ports until the release.
* A running query is dropped, and so is a query that was accepted but not yet
  dispatched. Words already sent end without ``res_last``.
* All ``clk`` state is lost except the SRAM contents. The accumulators become
  invalid, so the first append to a block after the release that is not the
  block's first token reads and merges the block's SRAM words (rule 3 of Key
  appends).
* Appends accepted but not yet written to their SRAM words are lost, at most
  50 of them (Command order). After the release the projection unit resends
  its last 64 accepted appends in order, before any new command. Merging a
  token that was already written changes nothing, and a resent first token
  restarts its block with the block's later tokens following it in the
  resend, so the SRAM words end as if no reset had happened.
* The top's reset ends at the fourth ``clk`` edge after ``rst_n`` rises, and
  ``proj_ready`` and ``mem_key_ready`` rise at the fifth (each one edge later
  if ``rst_n`` rises within the synchronizer's setup window). The intake sends
  no command to the partitions before the ninth edge, so a command accepted
  earlier, a query included, waits in the intake.
* For 64 cycles after the top's reset ends the top issues no fetch and takes
  and discards every beat. At most 32 beats (four a partition) can be
  outstanding when the reset hits, and the fabric returns them within that
  window. This fetch drain window is shown as ``STATUS`` bit 1. A partition
  also ignores a beat that arrives while it has no request outstanding, but
  the window is still needed, because a beat owed from before the reset that
  arrived after the first new request would be steered to that request.
* On the register port the ``cfg_clk`` half answers requests with the abort
  value 32'hDEAD_0000 from shortly after ``rst_n`` falls until up to four
  ``cfg_clk`` cycles after it rises. The interface document gives the exact
  span (section Register port). A write that meets the reset leaves no lasting
  effect, because ``rst_n`` clears every ``clk``-side register and nothing is
  passed on after the abort. A read that meets it returns either its data or
  the abort value.

A reset of ``cfg_clk`` alone
----------------------------

When ``cfg_rst_n`` is asserted on its own, ``reg_ack`` falls at once and
``reg_port`` is cleared, except that its capture of ``reg_req`` keeps any low
sample. The ``clk`` half of the bridge sees the reset within
three ``clk`` cycles. It finishes an access that it has already started, drops
its acknowledge and takes no new request until the reset has ended and it has
seen the request low. Queries, appends, result words and every ``clk``
register carry on untouched. A write cut short by the reset takes effect if
the ``clk`` half had already taken it up and not otherwise, and a read has no
side effect. The user cannot tell which, so it repeats the access, and every
write is idempotent. After the release the ``cfg_clk`` half waits to see
``reg_req`` low before it takes a request (interface document, section
Register port).

Both resets together clear everything except the SRAM contents. They can be
released in either order.

Minimum reset lengths
---------------------

A reset must last until every flop it clears has taken it, every clock gate
has opened for it, and the other domain's half of the register bridge has
seen it and answered. These paths run side by side from the assertion, and
the longest sets the minimum. A ``cfg_clk`` cycle spans 4.25 ``clk`` cycles.

.. list-table:: ``rst_n``, in ``clk`` edges after the assertion
   :header-rows: 1
   :widths: 75 25

   * - Path
     - Edges
   * - The top's sampling and distribution flops take the reset, and the top's flops at the next edge
     - 3
   * - Spine flop (``rst_in``), then the partition's port flop, which is the partition's reset
     - 4
   * - Partition flops, the gated ones through gates forced open by the same flop, and a second gated edge
     - 6
   * - The ``cfg_clk`` half sees the reset at the second ``cfg_clk`` edge (the third within the setup window) and answers an open request with the abort value at the next one, up to 4 ``cfg_clk`` cycles
     - 17
   * - Longest path
     - 17

.. list-table:: ``cfg_rst_n``, in ``cfg_clk`` edges after the assertion
   :header-rows: 1
   :widths: 75 25

   * - Path
     - Edges
   * - Sampling and distribution flops, then the ``reg_port`` flops (the ``cfg_clk`` domain has no clock gates)
     - 3
   * - The ``clk`` half sees the reset (3 ``clk`` cycles), finishes a partition register access that it has started (8) and drops its acknowledge (1), about 3 ``cfg_clk`` cycles, and the acknowledge's fall crosses back through ``u_ack_sync`` (2)
     - 5
   * - Longest path
     - 5

We set the minimum for ``rst_n`` at 64 ``clk`` cycles, nearly four times the
longest path, and for ``cfg_rst_n`` at 16 ``cfg_clk`` cycles, about three
times, so that a later pipeline stage on any of these paths needs no change
here. The sampling flops took one edge of that margin on every path and a
``cfg_clk`` cycle on the register port's, and both minimums still hold with
room to spare, so they stay as they were. The ``clk`` half's own path in the
second table grows from 11 to 12 ``clk`` cycles, which is still under three
``cfg_clk`` cycles. The testbench runs each reset at exactly its minimum
length, alone and with the other, and the random start run repeats this from
the simulator's two-state start states.

Floorplan
=========

Partition
---------

The partition is a square of side *S*, fixed at RTL freeze for 50%
utilization. Utilization is the standard-cell area, tap cells included and
fill and decap excluded, over the core area outside the four SRAMs. Each SRAM
is 16.72 x 84 um (1,404.5 um²). The partition has no power ring, and the core
is inset by 1.08 um on each side for row and track alignment, so

   core side = sqrt(*A* / 0.5 + 4 x 1,404.5 um²) = sqrt(2 *A* + 5,618 um²)

   *S* = core side + 2 x 1.08 um, rounded up to the 0.27 um row height

where *A* is the synthesized standard-cell area plus the extra area of the
scan flops that replace its flops and the taps that the rows will need. The
final drop adds about 8% of cells in the same outline, which gives
1.08 x 50% = 54%.

.. The sentence below takes the first synthesis's area and the side it gives.

The first partition synthesis and placement, run record 001, gives 48,382
cells and 15,041 registers a partition and a standard-cell area of
7,858 um². With 1,097 um² more for the scan flops and 187 um² of taps as the
floorplan estimates them, *A* = 9,142 um², the core side is 154.6 um, and
*S* = 156.87 um on the row grid (core 154.71 um). The floorplan then measures
49.4%, because the rows need only 102 um² of taps, and placement measures
51.9% (9,503 um² in 56,550 cells, taps included), because repair adds about
450 um².

The four SRAMs, whose pins are on one long edge in M4, sit flush with the
core edge away from the partition's pins, in two facing pairs with one of
each pair mirrored, so that each pair's pins face a shared channel of
15.12 um. Each pair takes 16.72 + 15.12 + 16.72 = 48.6 um of the width and
84 um of the height and stands in one of the two corners, which leaves about
57 um between the pairs. The append accumulator and bound scorer lie between
the pairs, the bound table and heap in the middle, and the key buffer, exact
lanes and port flops in the band of about 70 um along the pin edge. That band
(about 10,800 um²) holds the key buffer, the key input, the other port flops
and the lanes, about 2,400 um² of cells (estimate), so it is about 22% full.

All signal pins are on the spine-facing edge, with bit *i* of every bus at the
same offset in every partition. The partition routes on M1 to M6, with rails on
M1 and M2, straps on M5 and M6, and its supply pins on M6.

.. list-table:: Partition pins by group
   :header-rows: 1
   :widths: 25 55 20

   * - Group
     - Ports
     - Pins
   * - Clock and reset
     - ``clk``, ``rst_in``
     - 2
   * - Partition index
     - ``part_id``
     - 3
   * - Test
     - ``scan_en``, ``test_mode``, ``scan_in`` (4), ``scan_out`` (4)
     - 10
   * - Commands
     - ``cmd_valid``, ``cmd_kind``, ``cmd_index`` (18), ``cmd_data`` (256), ``cmd_seq``, ``cmd_credit``
     - 278
   * - Key stream
     - ``fetch_valid``, ``fetch_block`` (11), ``fetch_beat`` (4), ``key_valid``, ``key_data`` (1,024)
     - 1,041
   * - Threshold
     - ``root_valid``, ``root_seq``, ``root_score`` (16), ``thr_valid``, ``thr_seq``, ``thr_score`` (16)
     - 36
   * - Drain
     - ``query_done``, ``drain_credit``, ``drain_valid``, ``drain_end``, ``drain_score`` (16), ``drain_block`` (11)
     - 31
   * - Partition registers
     - ``preg_valid``, ``preg_write``, ``preg_addr`` (6), ``preg_wdata`` (32), ``preg_rvalid``, ``preg_rdata`` (32)
     - 73
   * - Total
     - 1,372 inputs and 102 outputs
     - 1,474

The 156.87 um edge has room for about 1,630 pins on M5 at every second track
(96 nm), which is too few for all of them. The key stream, threshold, fetch
and drain pins (1,109) therefore go on M5 at every second track, about 106 um
centred on ``clk`` in the middle of the edge, and the command, register,
reset, index and test pins (365) on M3 at every fourth track (144 nm), about
52 um, also centred.

Top
---

The top is a 3:2 rectangle. The partitions stand in two rows of four, with
10 um plain channels between columns and 10 um from the outer partitions to
the die edge. The bottom row is placed as drawn with its pins north, and the
top row is mirrored about the x axis with its pins south, so every partition
faces the spine between the rows, which holds all of the top's logic. The die
width is 4 *S* + 3 x 10 + 2 x 10 um, the height is two thirds of it, and the
spine is what remains after two rows and the two 10 um edges:

   *W* = 4 *S* + 50 um, *H* = 2 *W* / 3, spine height = *H* - 2 *S* - 20 um
   = (2 *S* + 40 um) / 3

With *S* = 156.87 um that is a 677.5 x 451.7 um die and a spine of 117.9 um.
The floorplan rounds the columns and the die up to the grid that the
partitions' pins and sites share.

The spine is sized by the outline rule, not by its cells. The top's own
logic, about 5,600 flops and 15,000 cells, takes about 3,000 um² (estimate),
under 4% of the spine's 79,900 um². What fills the spine is wiring. Its
horizontal layers offer about 4,300 tracks across its height (M4 at 48 nm and
M6 at 64 nm), against about 1,350 wires that run its whole length (the
1,024-bit key bus, the 277-bit command bus, the threshold and control). Above
each column of two partitions, 156.87 um of vertical tracks on M3, M5 and M7
(about 10,000) take the 2,948 drops to the two partitions' pins.

The 1,024-bit stream and the fetch requests rise from the south pins to the
spine on M7 over the bottom row. The register port and scan come from the
north on M7 over the top row. The projection pins (279) sit on the spine's
west end and the result pins (35) on its east end. The top routes signals on
M1 to M7, and its power grid is a mesh on M8 and M9 with M7 straps down to
each partition's M6 supply pins (section Power and IR drop).

The spine's wiring is planned rather than left to repair. Each
``key_data`` bit reaches its eight partition pins through four BUFx4
stations, one for each column, placed at the x of the column's two pins
(bit ``i`` sits at the same offset in every partition) on one of 48 levels
between 176 and 276 um, level ``i`` mod 48. The bit's trunk runs along its
level from the bus register to the four stations, and each station drives
one straight drop up and one down. Left to the repair, each bit got a trunk
along each row of pins, and the 1,024 trunks filled the few micrometres
above each pin row (run record 100). The stations are kept through every
later repair. The result merge's registers are placed between the third and
fourth columns' pin rows (x 480 to 534 um), every cell keeps a free site on
each side, and the top's repairs keep to the slew, capacitance and fanout
limits without the router's own noise cures. The two asynchronous reset
inputs are routed at twice the spacing up to their first gates instead.

The stream's limit is slew, not time. Each input wire crosses about 160 um
of partition, where no repeater can stand, and is driven from outside by a
cell of BUFx2's size, so its slew at the spine is set by its own
capacitance, of which the coupling to its neighbours is the part that
varies. A straight wire with free tracks beside it reads 100 to 200 ps at SS
in the flow's extraction. The grid's via stacks
down to the partitions' M6 supply pins close part of the M7 tracks
over the bottom row, and the router steps the wires round them. With the
pins on every second M7 track those steps put pairs of wires on neighbouring
tracks, which took them past the 320 ps limit (run record 004). The south
pins therefore stand on every fourth M7 track (256 nm), and the 1,043 wires
take about 267 um of the edge, centred on it (run record 031). Each of these inputs' buffers stands straight above its pin, over the
spine's three lowest rows in turn, so that its wire keeps its own track
across the row. Buffers set off their pins let the router step the wires
onto neighbouring tracks, and two of them read 380 and 386 ps at SS (run
record 100).

Budgets and margins
===================

Port budgets
------------

Every output of the top comes from a flop, possibly through the reset gate,
and every input goes to a flop. The only paths from an input to an output are
the reset pins' asynchronous assertion through the reset gates.

.. list-table:: Top port budgets (slow corner)
   :header-rows: 1
   :widths: 24 14 20 42

   * - Interface
     - Clock
     - Outside, in / out
     - Left inside, after 35 ps uncertainty
   * - Projection (``proj_*``)
     - ``clk``
     - 765 / 765 ps
     - 376 ps in, 376 ps out, including clock insertion
   * - Memory fabric (``mem_*``)
     - ``clk``
     - 530 / 470 ps
     - 611 ps in, 671 ps out
   * - Sparse attention (``res_*``)
     - ``clk``
     - 530 / 470 ps
     - 611 ps in, 671 ps out
   * - Register port (``reg_*``)
     - ``cfg_clk``
     - 2,250 / 2,250 ps
     - 2,715 ps each way
   * - Every port in ``shift``
     - 10 ns
     - 5 / 5 ns
     - 4,965 ps each way

The projection neighbour uses ``proj_ready`` in the same cycle, so
``proj_ready`` must reach its pin within 376 ps of the clock edge at the
``clk`` pin, and that includes the clock's insertion delay to the flop. A flop
on the balanced tree would see the insertion delay of a partition more than
500 um away plus that partition's own tree, which alone can exceed 250 ps at
the slow corner. The ``proj_ready`` flop is therefore clocked from the early
branch with at most 120 ps of insertion, and the budget is spent as 120 ps of
insertion, about 60 ps of clock-to-output, about 30 ps for the reset gate and
about 50 ps for the output buffer and wire, which leaves about 115 ps. The
``proj_*`` capture flops sit on the same branch within a few microns of the
west pins and have about 350 ps after setup. With an input delay of 0 for
hold, their insertion delay is paid back with hold buffers at the fast corner.
These cell delays are estimates until the port-budget check after clock trees
reports the real figures.

The budgets of every port other than ``proj_*`` count from the mean clock
arrival at the port registers, so those registers must lie within 5% of
their clock's period of that mean at every corner (58.8 ps on ``clk``, 250 ps
on ``cfg_clk``). The port registers are the registers on a path from or to
such a port in ``func``. On ``clk`` these are the key stream's capture,
steering and request flops, the result port's flops, the reset synchronizers
and two partition reset flops, 1,190 registers in run record 032. On
``cfg_clk`` they are the register port's flops and its reset synchronizers,
83 registers. Ports that ``func`` holds constant
(``scan_en``, ``test_mode``, ``scan_in``) start no path. The projection
intake's capture and ready flops are left out of the mean as well as the
window. Their ports count from the ``clk`` pin, and the early branch clocks
them about 490 ps ahead of the balanced tree at SS (run record 030), so
counting them would pull the mean about 57 ps away from every register that
the mean is meant to describe.

The constraints take their reference register from sign-off's helper, which
averages over every register and latch that the tree reaches, the early
branch's 553 flops and 277 lockup latches among about 5,800 sinks. Its mean at
FF was 351.1 ps on the routed top of run record 094. The place-and-route
tool's version of the helper counts flip-flops only and found 365.2 ps on the
same layout, so the top's hold ECO reads the reference register that the
open timer picks on the routed layout, at the fast corner.

The 1,024-bit stream has 611 ps to cross about 170 um from the south pins to its
capture flops in the spine, and the register port has 2.7 ns for the same
distance from the north.

Partition port budgets
----------------------

Every partition port is a flop next to its pin, and the top's tree is balanced
to each partition's insertion delay. A wire from a spine flop to a partition
flop therefore gets the full cycle less the launching flop's clock-to-output
and the capturing flop's setup, about 1,176 - 35 - 60 - 25 = 1,056 ps at the
slow corner. The longest such wire is a ``key_data`` bit from the spine's
centre to an end partition, about 250 um along the spine and 60 um across it,
which needs an estimated 300 ps when buffered.

The partition is timed on its own with an input delay and an output delay of
40% of the period on every signal port, 470 ps in ``func`` and 4 ns in
``shift``, against the mean clock arrival at its flops. That gives the top
470 ps for its flop and wire, and leaves the partition 1,176 - 470 - 35 =
671 ps for its own insertion delay, clock-to-output and the short wire to
the pin.

The laid-out top spends more than that on the key bus. In run record 100
the slowest ``key_data`` bit reaches its partition pin 644 ps after its
register's clock pin at SS, through the register, a chain of seven
inverters that the repair built and the bit's station, against the 360 ps
estimated at RTL freeze. The path meets its setup with 275 ps to spare,
because the partition's own input path is shorter than its budget. Flat
timing across both levels, not the partition's budget, is therefore what
closes these paths.

Hold budgets
------------

Hold is checked with 8 ps of uncertainty at every corner. The flow carries
no blanket margin. It repairs hold to zero slack on the global routes and
once more on the routed layout, against parasitics extracted from the routed
DEF the way sign-off extracts them. On those parasitics the flow reads the
hold of register-to-register paths within 0.3 ps of sign-off (run record
016), so the routed repair keeps 1 ps in hand. Paths from an input port read
up to 7.1 ps better at SS and 3.3 ps at FF, because the port delays count
from the register nearest the mean clock arrival, and sign-off's timer and
the flow's pick different registers as that reference. The registers
that capture the inputs therefore take 7 ps more hold uncertainty in the
routed repair, and no other register does. The router's own extraction read
up to 5.5 ps better than sign-off (run record 011), and placement estimates
read long clock trunks up to 30 ps slow (run record 013), which is why
neither is used to judge hold.

The top differs in two ways. Its global routes read the key stream's inputs
and the command registers 40 ps or more short of the hold that extraction gives
them, so repair there stops 50 ps short and the routed repairs finish the job
(run record 094). Its hold ECO also takes the port reference register that
sign-off's timer picks, as described under Port budgets.

Each kind of short path needs the following delay at the fast corner. The
figures come from run records 012 to 016 for the partition and 094 for the
top.

.. list-table:: Hold budgets at FF
   :header-rows: 1
   :widths: 30 45 25

   * - Path
     - What sets it
     - Delay needed
   * - Shift step inside a leaf of the tree
     - 31 to 43 ps of clock-to-output against a few ps of skew, the SI hold time and the uncertainty
     - none
   * - Shift step from one leaf to the next
     - up to 20 ps of skew between leaves
     - up to one cell
   * - SRAM input
     - 50 ps hold time of the SRAM view, with the SRAM clocked within about 10 ps of the flops that write it (its clock pin joins the tree one buffer above the nearest leaf)
     - 0 to 20 ps
   * - Partition input
     - 20 ps of input delay from the reference register, against a capture flop clocked up to 20 ps later
     - about one cell
   * - Top, early branch into the balanced tree
     - A lockup latch opens half a period after the early edge, when the balanced tree has clocked its capture flops
     - none (the worst such path meets by 260 ps)
   * - Top, head flop into its lockup latch
     - The latch closes at the early edge beside its flop, against the flop's clock-to-output
     - none (20 ps in hand)
   * - Top input on the balanced tree
     - Sign-off's mean clock arrival counts the early branch's 830 sinks, which puts the reference register ahead of the key stream's capture flops
     - two or three cells an input

At the fast corner the early branch clocks the projection intake's flops and
latches about 65 ps after the edge at the ``clk`` pin, and the balanced tree
clocks the command registers about 395 ps after it. A latch such as
``lockup_data[201]`` opens on the falling edge, 588 ps later, so its data
reaches ``cmd_data_q[201]`` long after that flop's hold requirement, with
255.5 ps of hold slack. At the slow corner, with the derates, the latch
opens at 684 ps and the command register is clocked at 701 ps, so the margin
there is the latch's own delay less that lead, the uncertainty and the
derate, 47.3 ps on release 1.4's base top (57.6 ps on the drop's, run record
101). The balanced register then has the rest of the period, 380 ps of
setup slack at the worst latch. The latch itself must not take the head's
next value at the edge that closes it. It is clocked by the same leaf as its
head flop, whose clock-to-output of about 32 ps covers the latch's hold time
and the uncertainty with 19.1 ps to spare at FF.

The capture flops' own hold against the pins, about 60 ps at FF, is given
mostly by two delay cells behind each projection input's buffer, which the
flow inserts after the clock tree. Delay at the flops' D pins would sit
behind the load-enable muxes on the credit path into the head, which then
kept only 49.7 ps of setup slack at SS (run record 094).

The lockup latches removed the crossing's delay cells (about 3,700 on the
base's top in release 1.1), but sign-off's timer counts them among the tree's
sinks when it finds the mean clock arrival, so they pull the port reference
ahead. Every input captured on the balanced tree, the 1,024-bit key stream
above all, then needs more hold delay than in release 1.1: 2,392 cells on the
key stream against 1,098 there. Run record 094 gives the classes before and
after.

Threshold latency
-----------------

A root change reaches every prune comparator in four cycles, as shown under
Global threshold, against the six cycles allowed. The assertion in
``threshold_net`` checks the four-cycle path in the four-state runs of the
testbench. Sign-off's own two-state runs build the testbench without
assertions, so it is not evaluated there.

Cells and flops
---------------

.. list-table:: Flops of a partition
   :header-rows: 1
   :widths: 60 40

   * - Store
     - Flops
   * - Key buffer (4 x 1,024)
     - 4,096
   * - Bound table (256 x 17)
     - 4,352
   * - Selector pipeline
     - about 370
   * - Key input register
     - 1,024
   * - Command input register, four-entry command queue and command register (6 x 277)
     - about 1,670
   * - Bound scorer, with the 512-bit SRAM word
     - about 850
   * - Accumulator and scan
     - about 550
   * - Heap (32 x 28)
     - 896
   * - Exact scorer lanes and pipeline
     - about 770
   * - Fetch and slot state, partition registers, control, other port flops
     - about 500
   * - Total counted from the RTL
     - about 15,070
   * - Synthesis, run record 001
     - 15,041

The estimate made before the RTL, about 12,900 flops, left out the command
queue and command register and the scorers' pipelines.

.. list-table:: Flops of the top's own logic (estimate)
   :header-rows: 1
   :widths: 60 40

   * - Store
     - Flops
   * - Key stream beat capture and broadcast registers (2 x 1,024)
     - 2,048
   * - Key stream request capture and queues, steering queue, request port
     - about 710
   * - Result merge drain capture, eight four-entry drain queues, result port
     - about 1,290
   * - Projection intake head, skid and spine command registers (3 x about 300), credits
     - about 960
   * - Threshold network
     - 162
   * - Top registers, register bridge and port, reset flops
     - about 440
   * - Total
     - about 5,600

The estimate made before the RTL gave the top about 3,400 flops. The two
1,024-bit beat stages, the drain queues and the intake's head, skid and spine
registers put it at about 5,600, counted from the RTL, until a synthesis of
the top is recorded.

The estimates were 26,000 cells a partition and 15,000 in the top's own
logic, 223,000 in all, and the limits allow twice each. The first partition
synthesis (run record 001) gives 48,382 cells, 1.86 times the estimate and
under the limit of 52,000. ``LANES`` stays at 16 all the same, because with
8 lanes the floor of 8,598 cycles misses the throughput target.

Power and IR drop
-----------------

The static IR-drop limit of 2% on each rail is shared between the levels,
0.5% inside a partition and 1.5% in the top, because their drops add. The
drop is judged at the typical corner (0.7 V) and at the workload's power, with
each SRAM taken at 1.5 mW, so the shares are 3.5 mV and 10.5 mV.

.. list-table:: Supply current at the workload
   :header-rows: 1
   :widths: 55 20 25

   * - Load
     - Power
     - Current on each rail
   * - One partition (run record 007)
     - 29.5 mW
     - 42 mA
   * - One partition after the final drop (estimate, 8% more cells)
     - about 32 mW
     - about 46 mA
   * - The top's own cells
     - about 16 mW
     - about 23 mA
   * - The slice (run record 004)
     - 252 mW
     - 360 mA

Partition grid
~~~~~~~~~~~~~~

Cells draw their current from the M1 and M2 rails, 0.018 um wide and about
28 ohm/um together. The rails reach the M5 straps through a V2 to V4 stack at
every crossing (about 20 ohm), and the M5 straps feed the M6 straps, which are
the partition's supply pins. Spread evenly over the rows, 42 mA gives well
under 0.1 mV along a rail, so the drop is set by strong cells, mostly clock
buffers, and by how far they stand from a strap. In run record 007 the worst
cells were leaf clock buffers at the ends of rows beside an SRAM. The rows in
the channel between the SRAMs of a pair and east of each pair begin at the
SRAM's halo, 4.1 to 4.6 um from the nearest M5 strap, so those rail ends are
fed from one side only. A buffer 3.3 um from its strap, at (19.7, 83.4) um,
read 3.23 mV (0.46%).

The final drop adds about 8% of cells, and of current, in the same outline.
The base must therefore read under 0.5% / 1.08 = 0.46%, and should leave room
for the drop's own placement, which can put a strong cell at a rail end again.
The M5 pairs now stand every 2.7 um instead of 5.4 um, so that every rail end
lies within about 2 um of a strap and every cell has twice the stacks within
reach. The pairs take about 14% of the M5 tracks, against 7% before.
With the 2.7 um pitch the partition reads 0.21% on VDD and 0.24% on VSS
(run record 020), so the final drop, at 1.08 times the current, should read
about 0.26% if its placement is no worse.

Top grid
~~~~~~~~

The top is fed at supply bumps on M9. The chip's bump map is not given, so we
assume one, and the IR-drop check uses it: VDD bumps at x = 25 + 50\ *i* um
(*i* = 0 to 12) and y = 25 + 50\ *j* um (*j* = 0 to 8), and a VSS bump 25 um
east of each VDD bump, 117 of each, with 16 um pads. On average a bump carries
3.1 mA.

The top sees a partition through its LEF view, so the drop analysis knows
only the partition's M6 supply pins, and it draws each pin's current at the
pin's middle. A partition's 42 mA must therefore reach its centre line, and
the M6 pins are only 0.288 um wide (1.32 ohm/um). In run record 004 the grid
joined M6 to M9 only where an M9 strap crossed a pin, 19 um from the middle at
best, and each pin carried about 0.9 mA over that distance, which alone gives
22 of the 24 mV measured. The same M6 to M9 stacks drew M7 pads as wide as
the M9 strap (M7.W.2) and V6 cuts 34 nm apart (V6.S.1-2-3).

.. list-table:: Top grid above M6
   :header-rows: 1
   :widths: 10 12 16 46 16

   * - Layer
     - Width
     - Pitch of each net
     - Placement
     - Ohms a square, each net
   * - M7
     - 0.544 um
     - 20.844 um
     - VSS and VDD 0.2 um apart, one pair astride each partition's centre line
     - 15.4
   * - M8
     - 1.6 um
     - 5.4 um
     - VDD midway between the two rows' M6 VDD pins, VSS 2.7 um from it
     - 1.35
   * - M9
     - 1.8 um
     - 10 um
     - VDD under the VDD bump columns, VSS under the VSS columns
     - 2.23

The M7 pitch is an eighth of the pitch of the partition columns, whose centre
lines are 166.752 and 167.184 um apart, so every pair lies within 0.22 um of
its centre line and each pin's middle lies under its net's strap or within
0.32 um of it. M8 carries the current sideways to the centre lines and M9
along the bump columns. M7 stays narrow because it is also the top's highest
routing layer. A pair takes about 22 of the 326 M7 tracks in each 20.844 um
(7%), and the key stream over the bottom row uses every second track over
134 um, so M7 is at most 57% full there.

Every crossing has its own cut array. Under an M7 strap an M6 pin gets
4 x 7 V6 cuts (0.29 ohm), an M8 strap gets 21 x 7 V7 cuts (0.06 ohm) from M7,
and an M9 strap gets 14 x 16 V8 cuts (0.03 ohm) from M8. The V6 and V7 cuts
stand on a 78 nm pitch, which leaves 46 nm between cuts against the 45 nm
rule, and the V8 cuts on 114 nm, which leaves 74 nm against 57 nm. Every M7
shape is then a strap whose width is in the layer's width table and under
the 0.64 um maximum, and no stack draws a pad of its own.

The drop follows from the current. A partition draws 0.27 mA for each um of
its centre line. The nearest bump columns of a net lie *d1* and *d2* to either
side and share that current inversely to their distance, so the current
flowing sideways in M8 drops

   0.27 mA/um x 1.35 ohm x *d1* *d2* / (*d1* + *d2*)

which is 4.4 mV for VDD over partitions 1 and 5 (19.9 and 30.1 um) and
4.6 mV for VSS over partitions 2 and 6 (22.3 and 27.7 um), the worst cases.
The bumps beside a centre line take up to about 12 mA, which spreads from the
16 um pad into a mesh of about 1.7 ohms a square (the mean of M8 and M9), for
about 12 mA x 1.7 ohm / 2 pi x ln(25 / 8) = 3.8 mV. The stacks and the short
runs of M7 and M6 add under 1 mV. That is about 9 mV, or 1.3%, within the
top's 10.5 mV. Run record 021 gives what was measured on this grid.

The spine keeps the partition's old M5 pitch of 5.4 um. Its own cells alone
read 3.5 mV (0.5%) at the root buffer of the projection intake's early clock
branch, at the west end of the spine. That drop adds to the mesh's drop
there, which the run with the partitions' current will show.

Threshold voltage
-----------------

Cells are LVT, and SLVT cells may make up at most 32% of the cells of each
level.

Setup repair on the global routes reads the spine's long wires slower than
extraction does, and takes SLVT cells that the routed top does not need. The
top's ECO therefore takes each SLVT cell back to its LVT twin, which has the
same footprint and pins, wherever every endpoint keeps 70 ps of setup slack
in the flow's timer, and hold repair follows. On the release 1.2 layouts that
takes the base top's SLVT cells from 23.2% to 1.7% and the drop's from 27.1%
to 4.1%, for 8 and 5 ps of setup slack in sign-off (run record 097). Release
1.4's tops carry 0.9% and 1.1% (run record 101).

RTL freeze
==========

The RTL is frozen at commit 08ee2d3, the partition's root-score fix that the
four-state testbench runs called for (run record 005). The 50% rule gives a
partition side of 156.87 um (run record 001), which the partition's floorplan
settings now hold fixed, and a top die of 677.808 x 451.980 um. From here on
an RTL change needs a reason from a report, a review or a failing test.

Final drop: packed-batch masking
================================

The final drop lets several sequences share one slice. Their blocks are
packed into the slice's 2,048 blocks, and each query is for one sequence. A
256-bit mask in each partition, one bit a local block, says which blocks
belong to the querying sequence. A masked-out block is treated as if it lay
outside the context. It is never read, bounded, scored or fetched, and it
never enters a heap. The newest four blocks of the query's context are
protected, so they are always scored, whatever their bounds. The drop adds
no pins, keeps the partition's outline, pins and macro placement, and ships
beside the base as a second revision. Everything in the sections above holds
for the drop unless this chapter says otherwise. The drop's RTL changes are
the patches in ``eco/drop`` (run record 060), which depart from this plan in
the two points that record gives (the all-started flag is held set in reset,
and the merge and intake needed no change).

Operation
---------

Take four sequences packed into a full slice, sequence *s* in blocks
512\ *s* to 512\ *s* + 511. Before a query for sequence 2, the register
master loads the masks so that exactly blocks 1,024 to 1,535 are allowed, and
the projection unit sends the query with *L* set to one past the sequence's
last token, here at most 98,304. Each partition then works on its 64 allowed
local blocks (128 to 191) as the base works on a context of 64 local
blocks. Blocks 1,536 and above lie beyond *L*, and blocks below 1,024 are
masked.

The drop relies on a batch format in which every packed sequence occupies one
run of consecutive global blocks, filled in token order, that does not wrap
past block 2,047. A query's *L* is one past its sequence's last token, and its
mask allows the sequence's blocks. The interface document states this as a
condition on the projection unit and the register master (section Projection
unit). Only with it are the sequence's newest blocks the last blocks of the
context and every allowed block below *L*. A paged layout, in which a
sequence holds blocks that are not one run, would need a protected index for
each partition and a token limit for the newest block. It is beyond this
drop.

The result holds the best min(32, *a*) allowed blocks of the context, where
*a* is the number of allowed blocks below *L*, in the order and word format of
the base. A query with no allowed block gives no word. With every mask bit
set, the drop gives exactly the base's words.

Mask words
----------

Partition *p* holds its mask in eight words, ``P_MASK0`` to ``P_MASK7``.
Bit *j* of ``P_MASK``\ *w* is local block 32\ *w* + *j*, which is global block
256\ *w* + 8\ *j* + *p*. A set bit allows the block. For example, bit 5 of
partition 2's ``P_MASK3`` is local block 101, global block 810.

Every mask bit is set by ``rst_n`` (the reset value is 32'hFFFF_FFFF in each
word), so after a reset the drop behaves as the base until a mask is loaded.
``cfg_rst_n`` does not touch the masks, because they are ``clk`` registers.
The mask flops sit behind clock gates and their reset is synchronous, so
every one of these gates is forced open while the partition is in reset.
Otherwise a load copy that starts from random bits would keep them through
the reset.

The words written through the register port are the mask's load copy. A
partition takes them into a running copy in the cycle in which it starts a
query, at the same point at which it samples ``prune_disable``, and the query
uses only the running copy. A mask for the next query can therefore be
loaded while the current one runs. The running copy cannot be read, and a
read of ``P_MASK``\ *w* returns the load copy as last written.

Masks are not used by key appends. An append to a masked block is written to
the SRAMs as in the base, so that block's bound is current when a later query
allows it.

Where the mask acts
-------------------

The mask acts once, in the bound scan. The scan reads only the allowed blocks
of the context, in the base's bit-reversed order (section Scan order), one
every four cycles, and spends no cycle on a masked block. The running copy doubles as the list of blocks still to be
read:

1. At the start edge the partition takes the load copy into the running copy.
2. At the next edge it clears every bit at or above its number of local
   blocks in the context, and the bit of its protected block, which is
   picked without a scan (section Protected blocks).
3. A find-first over the 256 bits taken in scan order (bit *c* of the search
   is the bit of local block bitrev(*c*)), in two registered stages, gives
   the first block to read. The scan reads it at the fourth edge after the start, two
   cycles later than the base reads its first block.
4. Each read clears the block's bit, and the find-first runs again on the
   remaining bits within the four cycles of the block, so the next read
   follows four cycles later.
5. When no bit is left, the block just read is the scan's last, and its bound
   write is marked as the last.

Because the bits beyond the context are cleared before the search starts and
every read clears its own bit, the scan ends once it has read every allowed
block of the context, never reads a block beyond it, and reads no block twice
in a query. A
partition with no allowed block in the context finishes as one with no block
in the context does in the base.

Because a masked block's bound is never written, its pending bit is never
set. The prune comparator, the pick and the abandon checks therefore never
see it, ``P_PRUNED`` never counts it, it is never fetched, and the heap never
sees it. The heap, the selector, the bound table and the prune comparator keep
their base logic. A masked block needs no defined bound, so its SRAM words may
never have been written, and its keys in the memory fabric may hold anything.

Skipping masked blocks in the scan was needed for the query time in index
order. If that scan read every block of the context at the base's cadence,
the last of four packed sequences would wait 768 cycles for the scan to reach
its first block, and its query would take 4,850 cycles instead of 4,248
(section Query time). In the bit-reversed order the same query takes 4,248
cycles either way, and the skip only makes the scan shorter, which helps
short sequences most.

Protected blocks
----------------

The newest four blocks of a query are blocks *nb* - 4 to *nb* - 1 of its
context (all of them when *nb* < 4), where *nb* = ceil(*L* / 64). A block of
these four whose mask bit is set is protected. A masked one is not, because
the mask always wins. Under the batch-format condition the protected blocks
are the querying sequence's newest blocks, including the one still filling.

Consecutive blocks lie in consecutive partitions, so a partition holds at
most one protected block. It is the partition's last local block in the
context, and it is protected when its global index *g* meets
*g* + 4 >= *nb* and its mask bit is set. Both sides are formed in 12 bits,
because *nb* reaches 2,048. The rule must not be written as *g* >= *nb* - 4 in
unsigned arithmetic, which for *nb* = 1 to 3 gives 4,093 to 4,095 and
protects nothing. For example, with *L* = 64,017 the context has 1,001 blocks
and the newest four are blocks 997 to 1,000, in partitions 5, 6, 7 and 0.
Partition 0's protected block is local block 125. Partition 1's last block in
the context is block 993, which is not protected. With *L* = 130 the context
has 3 blocks, and partitions 0, 1 and 2 each protect local block 0.

The protected block is found at the start edge from *L*, ``part_id`` and the
load copy's bit, and it is handed to the key fetch as the partition's first
pick in the first cycle after the start. At an idle slice with the fabric
ready, its first fetch request is taken at the 11th ``clk`` edge after the
query's acceptance, one edge later for each partition whose request the
arbiter takes first. The selector's first candidate comes
much later, because the first bound must be written and a whole pass of the
selector must then run over it. We count about 69 cycles for that, from
reading the base's selector: its pass restarts at the start edge, runs before
the first bound is written, and the next pass ends 37 cycles after it begins
again at group 0. The protected pick carries the bound 32,767 to the abandon
checks. Real bounds and scores lie between -16,256 and 16,384, so the block
is never abandoned and is scored to the end. The scan never reads it and its
bound is never written, so its pending bit is never set and the selector can
never offer it a second time. Its exact score goes into the heap by the
base's rule and reaches the result only if it ranks there.

Picking the protected block at the start uses cycles in which the lanes
would otherwise wait for the selector's first candidate. In a run of four
sequences whose newest blocks score lowest, the slowest query takes 4,307
cycles with the pick at the start and 4,400 when the protected blocks wait for
the scan and then for their turn by bound.

An append never moves the protected blocks of a running query, because they
are fixed by *L* when the query starts. Appends accepted behind a running
query wait as in the base. The next query's *L* moves them. Once the
sequence's next block has its first token and the next query's *L* covers it,
the four move up by one block.

Result length
-------------

The base's merge sends min(32, *nb*) words, a count that it takes from *L*.
In the drop the top never learns *a*, because the masks live in the
partitions, so the merge ends a result on the end markers instead. It chooses
the best head in each cycle as in the base and holds the chosen word for one
cycle, so that it sees the next choice before the word leaves. It sets
``res_last`` on a word when the next choice is an end marker, which happens
only when every queue's head is an end marker, or when the word is the 32nd.
A query whose first choice is an end marker sends no word, and it completes
when the merge has taken the eight end markers. ``proj_ready``, ``QUERIES``
and ``LAST_CYCLES`` follow this decision in place of *L* = 0. The hold adds
one cycle to every query.

Take four packed sequences with sequence 2 holding 10 blocks (1,024 to
1,033, *L* = 66,176, *nb* = 1,034). The eight heaps hold 10 entries in all.
After the tenth word every head is an end marker, so the tenth word carries
``res_last`` and the merge then takes the end markers. With 3 allowed blocks,
all in one partition, the merge sends 3 words as soon as the other seven
partitions' end markers are at their heads.

Counters
--------

``P_SCORED``, ``P_PRUNED`` and ``P_ABANDONED`` keep their base meaning. From
the cycle in which a partition's ``query_done`` rises, their sum equals the
number of its allowed blocks in the context. A protected block counts in
``P_SCORED``. With ``prune_disable`` set every allowed block is scored, and
masked blocks are still never scored.

Query time
----------

The figures below come from the reference model's block-level estimate
(``python3 model/tropicbird_model.py --packed``), with the base's timing (16
lanes, 128 cycles a block). Scores are a random permutation of the blocks and
every bound equals its block's score, like the testbench's sustained
workload. The context holds 2,048 blocks shared by equal sequences in
contiguous runs, and each sequence is queried once with *L* at its end. The
model scans in the index order of release 1.2 here. Release 1.3's
bit-reversed order gives the same figures for these random scores, except
where the scan reads masked blocks (last row).

The base's estimate folds the time from the start to the first pick into its
150 cycles of overhead and lets every partition pick its first block at once.
That is fair when every partition starts alike, but the protected pick makes
the starts differ. For the drop the model therefore counts the start in each
partition: the first ordinary pick comes 69 cycles after the start, the scan's
first read four cycles after it, and the protected block is picked in the
first cycle. The other 81 cycles of overhead stay, and the merge's hold adds
one. Counted this way the base's own workload gives 4,250 cycles for seed 11
instead of 4,378, because its first pick is then made among about 17 scanned
bounds instead of block 0 alone. The base's sustained workload measured 4,306
cycles (run record 003).

.. list-table:: Packed workload, seed 11 (reference model, ``--packed``)
   :header-rows: 1
   :widths: 52 24 24

   * - Workload
     - Slowest query (cycles)
     - Blocks scored by the busiest partition
   * - Base, one sequence
     - 4,378
     - 33
   * - Base, one sequence, start counted
     - 4,250
     - 32
   * - Drop, one sequence, every block allowed
     - 4,251
     - 32
   * - Drop, 2 sequences of 1,024 blocks
     - 4,248
     - 32
   * - Drop, 4 sequences of 512 blocks
     - 4,248
     - 32
   * - Drop, 8 sequences of 256 blocks
     - 4,247
     - 32
   * - Drop, 16 sequences of 128 blocks
     - 2,199
     - 16
   * - Drop, 4 sequences, newest blocks scoring lowest
     - 4,307
     - 33
   * - The same, protected blocks picked by bound on their scan
     - 4,400
     - 33
   * - Drop, 4 sequences, scan reading masked blocks
     - 4,850
     - 32
   * - The same, bit-reversed scan
     - 4,248
     - 32

.. list-table:: Slowest query over 20 workload seeds (reference model, ``--packed``)
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Sequences
     - Plan before its review (cycles)
     - Mask alone, start counted (cycles)
     - Protected block on its scan, start counted (cycles)
     - Drop as planned (cycles)
   * - 1
     - 4,250 to 4,503
     - 4,248 to 4,376
     - 4,251 to 4,379
     - 4,183 to 4,376
   * - 2
     - 4,374 to 4,503
     - 4,248 to 4,251
     - 4,251 to 4,376
     - 4,248 to 4,308
   * - 4
     - 4,250 to 4,503
     - 4,248
     - 4,251 to 4,376
     - 4,248 to 4,308
   * - 8
     - 4,246
     - 4,247
     - 4,247
     - 4,247

No workload of the drop as planned goes over the goal of 4,499 cycles, and
the slowest query is 4,376 cycles, 123 under it. The plan before its review
reached 4,503 cycles for 24 of the 60 workloads with one, two or four
sequences. Most of that came from the estimate's instant first pick, which
lets a partition pick block 0 alone and later score a 34th block. With the
start counted the protected block costs little wherever it is picked, and
picking it at the start gains most when the newest blocks score lowest. These
figures rest on the 69 cycles counted for the selector's start, which is an
estimate, and the testbench's sustained workload on the drop's RTL gives the
real figure. Bounds looser than the scores cost more in the base than in the drop.
With bounds up to 200 above the scores the base takes 5,526 cycles (42
blocks), or 5,398 with its start counted, and the drop with four sequences
4,376 (33 blocks).

Mask loads and their order
--------------------------

One register access takes about 12 ``cfg_clk`` cycles (60 ns) from one
request to the next, when the master answers each change of ``reg_ack`` at its
next ``cfg_clk`` edge. This is an estimate from the stages of the register
path (pin flop, request, two synchronizers each way, the slice registers and
the partition's three port stages). A whole new mask, 64 words, then takes
about 3.8 us, or 3,300 ``clk`` cycles, which is less than one query. The
master can write only the words that change. With sequences in contiguous
runs, most words of a partition are all ones or all zeros and stay the same
from one query to the next. With four sequences of 512 blocks, 4 words of
each partition change, 32 writes in all, about 1,630 ``clk`` cycles.

The ``clk`` half of the register bridge acknowledges a partition access only
after the partition's ``preg_rvalid``, and a mask word is written into the
load copy by then. A partition starts a query at its start edge, which is not
seen at its pins, and its ``root_seq`` output takes the query's sequence bit at
the next edge, *r*. Counting edges at the partition's pins, a mask write
whose ``preg_valid`` pulse is taken at edge *e* applies to that query when
*e* <= *r* - 4, and only to later queries when *e* >= *r* - 2. At
*e* = *r* - 3 the order is free, because it depends on whether the word is
written one or two edges after its pulse.

A query uses the mask words written before it starts in each partition, and
the slice cannot tell which sequence a query is for. The register master and
the projection unit must therefore keep an order, which the interface
document gives as a condition on them (section Where requests meet). In
short, a query's masks are written before it is offered, and the next
query's masks only once the top register ``STARTED`` has counted it.

``STARTED`` counts the queries that every partition has started. The top
keeps a sequence bit that is 0 after ``rst_n`` and flips at each dispatch, so
the first query after a reset carries 1. Each partition's ``root_seq`` is 0
after ``rst_n`` and takes the running query's bit at the edge after the
partition starts it, whatever its heap holds, and it is never cleared. The top
clears an all-started flag at every dispatch and holds it clear during its
reset. The flag is set when all eight captured ``root_seq`` equal the running
query's bit, and ``STARTED`` counts on its rise. Until a partition starts the
query its ``root_seq`` still shows the previous query's bit, which is the
other value, so ``STARTED`` never counts a query before every running copy for
it is taken.

The order cannot deadlock. A partition starts a query once the commands
queued ahead of it (at most four) are done, which needs no register access
and no heap entry, so ``STARTED`` counts every dispatched query within a
bounded time, including queries with no allowed block. The master's wait for
``STARTED`` therefore ends, and the projection unit waits only for the master's
own writes. Once ``STARTED`` has counted query *n*, the master can load the
next mask while query *n* runs.

Resets during a mask load
-------------------------

``rst_n`` alone sets every mask word of every partition, load and running
copies, back to all ones, clears ``STARTED`` and drops a running query as in
the base. A write acknowledged before the reset is lost, a write that meets
the reset leaves no lasting effect, and a write made after the abort span
(interface document, section Register port) is kept. After ``rst_n`` the
master must load every mask word again before a query for a packed sequence
is offered.

A reset can come while the register port is idle, so no access returns the
abort value, and a master that writes only the words that change would then
leave the rest at all ones. The top register ``MASK_LOADED`` makes the loss
visible. Its bit 0 is cleared by ``rst_n`` only, and the master sets it after
every full load of the 64 words. The master reads it after the last write of
every load, and again once ``STARTED`` has counted the query. A 0 at the
first read means that the masks are at their reset value, so the master loads
all 64 words, sets the bit and reads it again. A 1 at the second read shows
that no ``rst_n`` came between the last full load and the query's start, so
the query used the loaded masks. A 0 there means that a reset has come since,
and the master loads all 64 words again before the next query. We keep all ones as the reset value, because an
all-zero value would show the loss only as an empty result and would give up
the base's behaviour after a reset. After ``rst_n`` the masks to load are those
of the query that the projection unit offers first, which is its resend of
the dropped query.

``cfg_rst_n`` alone keeps every mask word and ``MASK_LOADED``. A write cut
short by the reset takes effect if the ``clk`` half had already taken it up,
and not otherwise. The master repeats that write, which gives the same word
either way, and goes on with the load. A running query is not affected.

Size
----

Counted from this plan, the drop adds about 550 flops and 1,900 cells to a
partition (estimate), about 4%. From the base's 48,382 synthesized cells (run
record 001) that gives about 50,300 cells, which is the expected figure
against the ``cells`` limit of 52,000. The requirements put the drop at about 8%
(partitions near 28,000 cells at 54% utilization, scaled from the estimate of
26,000 at 50%), or about 52,250 cells. We keep 8% as the floorplan's bound,
because the outline stays at 156.87 um and the drop is placed at higher
utilization.

.. list-table:: Partition size, base and drop
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Base (run record)
     - Drop at 4%, expected (estimate)
     - Drop at 8%, floorplan bound (estimate)
   * - Synthesized cells
     - 48,382 (001)
     - 50,300
     - 52,250
   * - Area *A* (cells, scan flops, taps)
     - 9,142 um² (001)
     - 9,510 um²
     - 9,870 um²
   * - Utilization by the floorplan's definition
     - 49.9% (001)
     - 51.9%
     - 53.9%
   * - Placed standard-cell area and utilization
     - 9,503 um², 51.9% (001)
     - 9,880 um², 53.9%
     - 10,260 um², 56.0%
   * - Routed standard-cell area and utilization
     - 11,669 um², 63.7% (007)
     - 12,140 um², 66.3%
     - 12,600 um², 68.8%

Utilization is over the 18,317 um² of core outside the SRAMs. The routed
utilization includes the base's hold buffers, about 23,000, and the drop's
margin there depends on how many more its repair needs. The base's static IR
drop was 0.46% (run record 007). The mask flops are written rarely and sit
behind clock gates, so we expect the drop to add little to it, and we take
the drop's figure from its own routed run instead of scaling the base's power.
The top adds about 70 flops and 350 cells.

RTL changes
-----------

The partition changes in four modules. The figures are estimates counted
from this plan.

.. list-table:: Partition (``idx_partition``)
   :header-rows: 1
   :widths: 18 52 15 15

   * - Module
     - Change
     - Flops
     - Cells
   * - ``partition_regs``
     - ``P_MASK0`` to ``P_MASK7`` as the load copy, read and write, each word behind its own clock gate, opened by a write to the word or by the partition's reset, and their read multiplexer
     - 256
     - 550
   * - ``partition_ctrl``
     - The running copy behind one clock gate, opened at the start edge, at the next edge, at each scan read and in reset. The context limit and the clearing of the protected bit at the edge after the start. The protected local index (*g* + 4 >= *nb* on 12 bits, with its mask bit) and its pick with bound 32,767 in the first cycle after the start
     - 270
     - 750
   * - ``bounds_store``
     - The scan takes its block index from a two-stage find-first over the running copy and clears the read block's bit. The first read is at the fourth edge after the start, and the last read is the one after which no bit is left
     - 20
     - 550
   * - ``key_fetch``
     - Takes the protected pick ahead of the selector's candidate and carries its bound to the abandon checks
     - 5
     - 50
   * - ``bound_table``, ``prune_compare``, ``topk_heap``, ``exact_scorer``
     - No change
     -
     -
   * - Total
     -
     - about 550
     - about 1,900

.. list-table:: Top (``tropicbird_idx``)
   :header-rows: 1
   :widths: 18 52 15 15

   * - Module
     - Change
     - Flops
     - Cells
   * - ``result_merge``
     - Holds the chosen word for one cycle and sets ``res_last`` when the next choice is an end marker or the word is the 32nd. Signals the end of a query without words when the eight end markers are taken. No count from *L*
     - 35
     - 120
   * - ``proj_intake``
     - ``proj_ready``, ``QUERIES`` and ``LAST_CYCLES`` follow the merge's end of query in place of *L* = 0
     - 0
     - 20
   * - ``slice_regs``
     - ``ID`` 32'h7B1D_0200, ``STARTED`` (32 bits), the all-started flag from the eight captured ``root_seq`` (cleared at dispatch and in reset), and ``MASK_LOADED``
     - 35
     - 200
   * - ``threshold_net``
     - Passes its captured ``root_seq`` to the all-started flag. The partitions' ``root_seq`` already follows the running query's bit without clearing, and the top's sequence bit is 0 after reset and flips at dispatch, as this chapter needs
     - 0
     - 10
   * - Total
     -
     - about 70
     - about 350

Tests
-----

The drop's testbench runs are these. Each one also runs on the netlists.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it checks
   * - ``+test=mask_short``
     - *a* = 0, 1, 3 (in one partition), 10, 31, 32 and 33 at *L* = 131,072 and inside a packed layout. Only local 0, only local 255, and both allowed at *L* = 131,072. Word count, ``res_last``, every index, ``proj_ready`` and ``LAST_CYCLES`` against the model
   * - ``+test=packed``
     - Sequences of 1, 2, 3, 4, 5 and 512 blocks at each of four positions, with the newest blocks scoring lowest. ``P_SCORED`` of each partition and the result against the model
   * - ``+test=short_contexts``
     - *L* = 1, 64, 65, 129, 130, 192, 193, 256 and 131,072 with the newest blocks scoring lowest, and ``P_SCORED`` of each partition
   * - ``+test=mask_order``
     - Queries with both sequence bits, partitions with 0 and 3 allowed blocks, the first query after ``rst_n``, and mask writes swept across every edge from *r* - 6 to *r* + 2 around a start, each checked against the stated window
   * - ``+test=reset_register``
     - Extended to mask writes. ``rst_n`` and ``cfg_rst_n`` at their minimum length, alone and together, in each cycle of a mask write and while the port is idle, with a scoreboard of all 64 words, ``STARTED`` and ``MASK_LOADED``
   * - ``+test=reset_query``
     - A packed query after the reload that follows ``rst_n``
   * - ``+test=random_start``
     - From a random state, ``rst_n`` with no mask write and then a query whose result equals the base's. Also run as the four-state reset simulation
   * - ``+test=workload``
     - The sustained workload on the drop with four packed sequences and with the newest blocks scoring lowest. Reports ``FIGURE query_cycles`` against the goal of 4,499

Assertions in every run: no bound-table entry is written twice in a query, no
block is picked twice in a query, ``STARTED`` rises only after all eight
running copies are taken, and a query whose allowed blocks are not one run
ending at block *nb* - 1 is flagged as outside the batch-format condition.
The model's tests (``python3 -m pytest model``) cover the result length, no
block scored twice, the protected rule for *nb* < 4, the query time over 20
seeds of packed workloads and the loaded flag after a reset.
