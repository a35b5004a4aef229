==========================
Tropicbird-IDX interface
==========================

The slice has three neighbours on ``clk`` and one on ``cfg_clk``. The
projection unit sends key appends and queries on the west edge, the memory
fabric returns key beats for the slice's fetch requests on the south edge, the
sparse-attention unit takes the result words on the east edge, and a register
master uses the register port on the north edge. The function behind the
ports (bounds, scores, order and the result) is in the Tropicbird-IDX
specification, section Function.

Every output comes from a flop, and every input goes to a flop. The only paths
from an input to an output are the reset pins' asynchronous assertion through
the reset gates. ``proj_ready``, ``mem_req_valid``, ``mem_key_ready`` and
``res_valid`` are forced low while ``rst_n`` is asserted, and ``reg_ack`` while
``cfg_rst_n`` is asserted, from the moment the reset pin falls. A valid/ready
transfer happens at a rising edge where both are high, and the sender holds its
valid and data until then.

Top ports
=========

.. list-table:: Clocks and resets
   :header-rows: 1
   :widths: 18 8 8 10 56

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - West
     - 850 MHz main clock
   * - ``rst_n``
     - in
     - 1
     - West
     - Reset of the ``clk`` domain, active low, at least 64 ``clk`` cycles
   * - ``cfg_clk``
     - in
     - 1
     - North
     - 200 MHz register clock, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - North
     - Reset of the ``cfg_clk`` domain, active low, at least 16 ``cfg_clk`` cycles

Projection unit (``clk``)
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 10 56

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``proj_valid``
     - in
     - 1
     - West
     - A command is offered
   * - ``proj_ready``
     - out
     - 1
     - West
     - The intake takes the command at this edge
   * - ``proj_kind``
     - in
     - 1
     - West
     - 0 for a key append, 1 for a query
   * - ``proj_index``
     - in
     - 18
     - West
     - Append: token position, 0 to 131,071. Query: context length *L* in tokens, 0 to 131,072
   * - ``proj_data``
     - in
     - 256
     - West
     - Append: the token's 32 INT8 key channels. Query: the 32 INT8 query elements. Channel *c* is in bits [8c+7 : 8c]

``proj_ready`` comes from a flop, so its value in a cycle never depends on
``proj_valid`` or ``proj_kind`` in that cycle. It is low while ``rst_n`` is
asserted and until the fifth ``clk`` edge after ``rst_n`` rises (the sixth if
``rst_n`` rises within the synchronizer's setup window). It is also low while
the skid entry behind the intake's head register holds a command, which
happens only when the head cannot be dispatched (for want of command credits,
in the first cycles after a reset, or while a query waits for the previous
one), and while a query runs. After a query is accepted the intake
takes at most one more command, and then ``proj_ready`` stays low until the
query completes. It rises again at the ``clk`` edge that follows the edge at
which the last result word is taken, or, for a query without words, at which
the merge takes the partitions' end markers.

``proj_ready`` and the flops that capture ``proj_*`` are clocked from an early
branch of the ``clk`` tree, and commands pass to the rest of the slice through
latches that open on the falling edge of ``clk`` (specification, Clocks and
modes). The layout is timed for a ``clk`` high phase of half the period. A
falling edge that comes early takes the same amount from the slow corner's
hold margin at those latches, 47.3 ps on the base and 57.6 ps on the final
drop in release 1.4, so the high phase must be at least 46% of the period. In
a capture cycle of a test the high phase must also exceed the time between
the early branch and the balanced tree, about 0.55 ns at the slow corner,
which the 100 MHz test clock gives.

The projection unit must meet these conditions:

* Positions stay below 131,072 and context lengths at or below 131,072.
* The tokens of a block are appended starting with the block's first token.
  A block whose first token has not been appended since power-up has no
  defined bound.
* Every token below *L* of a query has been appended before the query, after
  the latest append of its block's first token, and the fabric holds the same
  key for it.
* After ``rst_n`` rises it resends, in order, its last 64 accepted appends,
  each counted once, at its first acceptance (all of them if it has sent
  fewer), before any new command, so a reset during the resend starts the
  same resend again. It may start in the first cycle in which ``proj_ready``
  is high. At most 50 accepted appends can be unwritten when ``rst_n`` is
  asserted (specification, Command order).
* A command on offer and not taken when ``rst_n`` is asserted is not
  accepted, and the projection unit offers it again after its resend.
* A query accepted before ``rst_n`` and not complete is dropped, and it gets
  no further words. The projection unit sends it again if it still needs the
  result.

In the final drop the second and third conditions apply, for each query, to
the blocks that the query's mask allows below its *L*. A block that is masked
in one query and allowed in a later one must still have been appended from
its first token before that later query. A block masked in every query need
never be appended. The projection unit and the register master must also meet
this condition on the batch format:

* Each packed sequence occupies one run of consecutive global blocks, filled
  in token order, that does not wrap past block 2,047.
* A query's *L* is one past its sequence's last token, and its mask allows
  the sequence's blocks below *L* and no block of another sequence.

Only then are the sequence's newest blocks the protected ones and every block
of the sequence inside the context. A sequence that holds blocks outside one
run, as in a paged layout, is beyond the drop: its blocks above *L* are left
out of the result, and its newest blocks are not all protected. The projection
unit offers a query only once the register master has loaded that query's
masks (section Final drop below). After ``rst_n`` that includes a reload of
every mask word.

Memory fabric (``clk``)
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 10 56

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``mem_req_valid``
     - out
     - 1
     - South
     - A fetch request is offered
   * - ``mem_req_ready``
     - in
     - 1
     - South
     - The fabric takes the request at this edge
   * - ``mem_req_block``
     - out
     - 11
     - South
     - Global block index
   * - ``mem_req_beat``
     - out
     - 4
     - South
     - Beat *k* of the block, which holds tokens 64 x block + 4\ *k* to 64 x block + 4\ *k* + 3
   * - ``mem_key_valid``
     - in
     - 1
     - South
     - A beat is offered
   * - ``mem_key_ready``
     - out
     - 1
     - South
     - High from the fifth ``clk`` edge after ``rst_n`` rises until ``rst_n`` is asserted
   * - ``mem_key_data``
     - in
     - 1,024
     - South
     - Token *j* (0 to 3) of the beat in bits [256j+255 : 256j], its channel *c* in bits [256j+8c+7 : 256j+8c]

The fabric must meet these conditions:

* It returns one beat for each accepted request, in the order in which the
  requests were accepted.
* The beat is taken at least 1 and at most 16 cycles after the edge at which
  its request was accepted (``mem_key_valid`` high, at the soonest, in the
  cycle that this edge begins). Because ``mem_key_ready`` is high outside
  reset, a beat is taken in the first cycle in which it is offered.
* It holds a beat while ``mem_key_ready`` is low.
* It delivers every beat that it still owes within 64 cycles after ``rst_n``
  rises.
* A beat carries the keys as they were appended. Tokens at or beyond the
  query's *L* may hold any value.

The slice never has more than 32 requests outstanding (accepted and not yet
delivered), four for each partition. In the final drop the slice never
requests a beat of a masked block, so the fabric need not hold keys for one.
``mem_req_ready`` may be low at any time. The throughput target assumes that it is high in nearly every cycle, because
at full rate the slice requests a beat in nearly every cycle.

For 64 cycles after its own reset ends, until the 68th ``clk`` edge after
``rst_n`` rises, the slice offers no request, and it takes and discards every
beat. This drain window is shown in ``STATUS`` bit 1.

Sparse-attention unit (``clk``)
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 10 56

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``res_valid``
     - out
     - 1
     - East
     - A result word is offered
   * - ``res_ready``
     - in
     - 1
     - East
     - The unit takes the word at this edge
   * - ``res_data``
     - out
     - 32
     - East
     - [31:16] block score (16-bit two's complement), [15:11] zero, [10:0] global block index
   * - ``res_last``
     - out
     - 1
     - East
     - Marks the final word of a result

A query gives min(32, ceil(*L* / 64)) words in rank order, one after another,
with ``res_last`` on the final one, and a query with *L* = 0 gives none. In the
final drop it gives min(32, *a*) words, where *a* is the number of allowed
blocks below *L*, with ``res_last`` on the final one, and none when *a* = 0.
``res_ready`` may be low at any time, and the query then waits. A query cut by
``rst_n`` sends no further words, and its words so far end without
``res_last``. The sparse-attention unit must discard such a partial result.
A query that the reset meets before its first word sends none.

Register port (``cfg_clk``)
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 10 56

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``reg_req``
     - in
     - 1
     - North
     - Request level of the four-phase handshake
   * - ``reg_write``
     - in
     - 1
     - North
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 10
     - North
     - Word address
   * - ``reg_wdata``
     - in
     - 32
     - North
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - North
     - Acknowledge level
   * - ``reg_rdata``
     - out
     - 32
     - North
     - Read data, stable while ``reg_ack`` is high

The user raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``
stable and holds them until ``reg_ack`` is high. It then lowers ``reg_req``,
the slice lowers ``reg_ack``, and the next request may rise once ``reg_ack``
is low. After a read, ``reg_rdata`` holds the data while ``reg_ack`` is high.
After a write its value is not specified. An access takes a few cycles of
each clock, because the request crosses into ``clk`` and the acknowledge
crosses back.

The abort value is 32'hDEAD_0000. While the ``clk`` domain is in reset, the
``cfg_clk`` half answers requests itself. It raises ``reg_ack`` with
``reg_rdata`` at the abort value and holds it until ``reg_req`` falls. It sees
the ``clk`` reset from the second ``cfg_clk`` edge after ``rst_n`` falls until
the fourth ``cfg_clk`` edge after ``rst_n`` rises, each one edge later if
``rst_n`` changes within the synchronizer's setup window. The half takes a
request up at the edge after the one at which it first samples ``reg_req``
high, once the acknowledge of the previous access has fallen. After
``cfg_rst_n`` it must also have seen ``reg_req`` low, and it takes up no
request before the seventh ``cfg_clk`` edge after ``cfg_rst_n`` rises. A
request that it takes up, or that is still waiting for its acknowledge, at an
edge after the first of that span and up to its last gets the abort value. So
a request that is open when ``rst_n`` falls, that is raised while ``rst_n`` is
asserted, or that is taken up at or before the fourth ``cfg_clk`` edge after
``rst_n`` rises is aborted, and one taken up at the fifth edge or later is
served. While the half is idle, that means a request whose ``reg_req`` is
first sampled at the third edge or sooner is aborted. An open request whose
acknowledge arrives at the first or second ``cfg_clk`` edge after ``rst_n``
falls gets its data.

While ``cfg_rst_n`` is asserted ``reg_ack`` is low. After the release the
``cfg_clk`` half takes no request until it has sampled ``reg_req`` low and the
acknowledge of any earlier access has fallen. Samples taken while
``cfg_rst_n`` is asserted count, from the first ``cfg_clk`` edge after the
assertion (the second if ``cfg_rst_n`` falls within the synchronizer's setup
window), so a request raised in the first cycle after the release is taken up
at the seventh ``cfg_clk`` edge. A request held high
through the reset is therefore not answered until ``reg_req`` has fallen and
risen again, so the register master must lower ``reg_req`` while
``cfg_rst_n`` is asserted. At power-up the port's capture of ``reg_req`` has
no known value, so a request held high through the first reset may be
answered once.

Test (both clocks)
------------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 10 56

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``scan_en``
     - in
     - 1
     - North
     - Shift enable, and test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     - North
     - Bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 37
     - North
     - Bit 4\ *p* + *c*: chain *c* of partition *p* (*p* 0 to 7, *c* 0 to 3). Bits 32 to 35: the top's ``clk`` chains. Bit 36: the top's ``cfg_clk`` chain
   * - ``scan_out``
     - out
     - 37
     - North
     - Same numbering as ``scan_in``

In ``func`` both ``scan_en`` and ``test_mode`` are low. In ``shift`` both are
high, both clocks run at 100 MHz, and both resets are held high.

Register map
============

Addresses are word addresses on ``reg_addr``. An address that is not listed
reads as 0 and ignores writes, and a write to a read-only register is ignored.
Both are acknowledged like any other access. Registers are 32 bits, and bits
not listed read as 0.

.. list-table:: Top registers
   :header-rows: 1
   :widths: 14 16 8 10 52

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ``ID``
     - RO
     - 32'h7B1D_0100 (base), 32'h7B1D_0200 (final drop)
     - Identification of the slice and its revision
   * - 0x001
     - ``STATUS``
     - RO
     - 0
     - [0] a query is running (from its dispatch to the partitions until it completes), [1] the fetch drain window is active, [2] the intake holds a command not yet dispatched
   * - 0x002
     - ``QUERIES``
     - RO
     - 0
     - Queries completed since ``rst_n``, wrapping at 2\ :sup:`32`
   * - 0x003
     - ``LAST_CYCLES``
     - RO
     - 0
     - ``clk`` edges from the edge at which the last completed query was accepted at the pins to the edge at which its last result word was taken, or, for a query without words, at which the merge took the partitions' end markers
   * - 0x004
     - ``SCRATCH``
     - RW
     - 0
     - Free for the user
   * - 0x005
     - ``STARTED``
     - RO
     - 0
     - Final drop only, reserved in the base. Queries that every partition has started since ``rst_n``, wrapping at 2\ :sup:`32`. A query is counted once the ``root_seq`` of all eight partitions shows its sequence bit, which is after every partition has taken its running mask for it
   * - 0x006
     - ``MASK_LOADED``
     - RW
     - 0
     - Final drop only, reserved in the base. [0] set by the register master after a full load of the 64 mask words, cleared by ``rst_n``. A 0 shows that the masks may be at their reset value
   * - 0x007 to 0x1FF
     - reserved
     -
     -
     - Reads 0
   * - 0x200 + 64\ *p* + offset
     - Partition *p* window
     -
     -
     - *p* from 0 to 7, offsets below

.. list-table:: Partition window (offset from 0x200 + 64\ *p*)
   :header-rows: 1
   :widths: 14 16 8 10 52

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``P_CONTROL``
     - RW
     - 0
     - [0] ``prune_disable``: turns off pruning at the comparator and at the pick, and the abandon rule
   * - 0x01
     - ``P_SCORED``
     - RO
     - 0
     - Blocks scored to the end in the running or last query, whether or not the heap kept them
   * - 0x02
     - ``P_PRUNED``
     - RO
     - 0
     - Blocks whose pending bit a pass of the prune comparator cleared because their bound was below the threshold. A block already below the threshold when it was scanned, or refused at the pick, is counted when the next pass clears it
   * - 0x03
     - ``P_ABANDONED``
     - RO
     - 0
     - Blocks abandoned after their pick. Each is counted once, in the cycle in which its requests stop if some were still to be issued, or else when its 16th beat is skipped at the key buffer's read head
   * - 0x04 to 0x07
     - reserved
     -
     -
     - Reads 0
   * - 0x08 to 0x0F
     - ``P_MASK0`` to ``P_MASK7``
     - RO (base), RW (final drop)
     - 0 (base), 32'hFFFF_FFFF (final drop)
     - The base reads 0 and ignores writes. In the final drop, the load copy of the partition's 256-bit block mask. Bit *j* of ``P_MASK``\ *w* allows local block 32\ *w* + *j*, global block 256\ *w* + 8\ *j* + *p*. The partition takes all eight words into its running copy when it starts a query
   * - 0x10 to 0x3F
     - reserved
     -
     -
     - Reads 0

The eight windows hold 64 mask words in all. The three counters clear when
the partition starts a query. From the cycle in which a partition's
``query_done`` rises, its ``P_SCORED`` + ``P_PRUNED`` + ``P_ABANDONED`` equals
the number of its blocks in the context, or in the final drop the number of
its allowed blocks in the context. With ``prune_disable`` set, ``P_PRUNED``
and ``P_ABANDONED`` stay 0. A read of ``P_MASK``\ *w* returns the load copy. The
``clk`` half of the register bridge acknowledges a write to a partition only
after the partition's ``preg_rvalid``, and by then the word is written.

Resets at the ports
===================

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Port
     - While the reset is asserted
     - After it ends
   * - ``proj_*``
     - ``proj_ready`` low (``rst_n``)
     - ``proj_ready`` high from the fifth ``clk`` edge after ``rst_n`` rises. A command offered then is taken, a query included, and sent to the partitions at the ninth edge at the soonest
   * - ``mem_req_*``
     - ``mem_req_valid`` low (``rst_n``)
     - No request during the drain window, up to the 68th edge after ``rst_n`` rises
   * - ``mem_key_*``
     - ``mem_key_ready`` low (``rst_n``)
     - High from the fifth edge after ``rst_n`` rises. Beats taken during the drain window are discarded
   * - ``res_*``
     - ``res_valid`` low (``rst_n``)
     - No word until a query completes
   * - ``reg_*``
     - ``reg_ack`` low (``cfg_rst_n``). With ``rst_n`` alone, requests are answered with the abort value
     - After ``cfg_rst_n``, a request is taken only once ``reg_req`` has been seen low. After ``rst_n``, a request taken up by the fourth ``cfg_clk`` edge still gets the abort value, and later ones are served (section Register port)

The specification's section Clocks, modes and resets gives what each reset
clears and keeps. In short, ``rst_n`` clears every ``clk`` register and keeps
the SRAM contents, and ``cfg_rst_n`` clears only the register port, the
``cfg_clk`` half of the bridge. In the final drop ``rst_n`` also sets every
mask bit and clears ``STARTED`` and ``MASK_LOADED``, and ``cfg_rst_n`` leaves
all three as they are.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Requests
     - Outcome
   * - Key append and query at the intake
     - Taken in order of acceptance. After a query the intake accepts at most one more command before the query completes, and that command waits. Every append accepted before a query is written before that query's bound scan, and no append is written while a query runs
   * - Query accepted while the previous one runs or drains
     - Waits in the intake until the previous query has completed and all eight drains have ended
   * - Appends to two blocks of one partition, interleaved
     - Each block keeps its own extremes. An append to a block other than the accumulator's reads that block's SRAM words first
   * - Fetch requests of two or more partitions in one cycle
     - The arbiter takes them round robin. The order between partitions on ``mem_req_*`` is free, and the bench must accept any order. Each partition's own requests appear in the order in which it issued them. Beats go back to their partitions in request order
   * - Beats for an abandoned block
     - Taken from the fabric. The partition does not write those that arrive after the abandon and reads none of them
   * - Beat at a partition with no request outstanding
     - Ignored by the partition
   * - Beats during the drain window
     - Taken and discarded
   * - Root changes of several partitions in one cycle
     - The global threshold is the highest root of the running query
   * - Equal scores in two partitions at the merge
     - The lower global block index goes first
   * - Register write to ``P_CONTROL`` and a query start
     - The partition samples ``prune_disable`` when it starts the query. A write that lands within a few cycles of the start may or may not apply to that query (order free), and it applies to every later query
   * - Counter read during a query
     - Returns the running count at the cycle at which the ``clk`` half makes the access. A read that meets the clear at a query's start returns either the last query's final count or the new running count
   * - ``STATUS``, ``QUERIES`` or ``LAST_CYCLES`` read as a query completes
     - Either the value before or the value after the completion, consistently within one register
   * - Register access and ``rst_n``
     - A write leaves no lasting effect. A read returns its data or the abort value (order free). The access is never made twice
   * - Register access and ``cfg_rst_n``
     - A write takes effect if the ``clk`` half had already taken it, and a read has no side effect. The user repeats the access. It is never made twice
   * - Register request held high through ``cfg_rst_n``
     - Not answered until ``reg_req`` has fallen and risen again
   * - Read of a reserved address, or in the base of ``P_MASK0`` to ``P_MASK7``, ``STARTED`` or ``MASK_LOADED``
     - Returns 0
   * - Write to a read-only or reserved address
     - Ignored and acknowledged
   * - Appends accepted before ``rst_n`` and not yet written
     - Lost, at most 50. The projection unit's resend of its last 64 restores the SRAM words exactly
   * - Query accepted in the first cycle after ``rst_n``
     - Taken, and sent to the partitions at the ninth ``clk`` edge after ``rst_n`` rises at the soonest. Its bound scan starts when it reaches the partitions and its fetches after the drain window

Final drop
----------

The register master and the projection unit must keep this order, because a
query carries no sequence number and uses the masks that each partition holds
when it starts the query:

1. The last mask write for query *n* is acknowledged before the projection
   unit offers query *n*.
2. No mask write for query *n* + 1 is made before ``STARTED`` has counted
   query *n*.
3. After the last mask write for query *n*, the master reads ``MASK_LOADED``.
   If it reads 0, the master loads all 64 words, writes 1 to it and reads it
   again. Once ``STARTED`` has counted query *n*, the master reads
   ``MASK_LOADED`` once more, and a 1 shows that query *n* used the loaded
   masks.

``STARTED`` counts every query that reaches the partitions, whatever their
heaps hold, so the wait in rule 2 always ends. The top's sequence bit is 0 after
``rst_n`` and flips at each dispatch, so the first query after a reset carries
1. Each partition's ``root_seq`` is 0 after ``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Requests
     - Outcome
   * - Mask write and a running query
     - The write changes the load copy only. The running query keeps the running copy that it took at its start, and the first query started after the write uses it
   * - Mask write and a query start in a partition
     - Let *r* be the ``clk`` edge at which the partition's ``root_seq`` takes the query's bit, and *e* the edge at which the partition takes the write's ``preg_valid`` pulse at its pin. The write applies to the query when *e* <= *r* - 4 and only to later queries when *e* >= *r* - 2. At *e* = *r* - 3 the order is free. The order above keeps every write outside this window
   * - Mask write and an append to a block of that word
     - Independent. Appends are written whatever the mask, so a masked block's bound stays current for a later query
   * - Mask read and a mask write
     - Never at once, because the register port makes one access at a time. A read returns the word as last written, never the running copy
   * - ``STARTED`` read as it counts
     - Either the value before or the value after the count
   * - Mask load and ``rst_n``
     - Every mask word of every partition returns to 32'hFFFF_FFFF, and ``STARTED`` and ``MASK_LOADED`` to 0. Writes acknowledged before the reset are lost, a write that meets it leaves no lasting effect, and writes after the abort span are kept. The master loads every word again, for the query that the projection unit resends first
   * - ``rst_n`` while the register port is idle
     - As above. No access sees the abort value, and ``MASK_LOADED`` reads 0 at the master's next check
   * - Mask load and ``cfg_rst_n``
     - Every mask word and ``MASK_LOADED`` are kept. The write cut short takes effect if the ``clk`` half had taken it up (order free). The master repeats it and goes on
   * - Protected block and its mask bit
     - A masked block among the newest four is not protected and is never scored
   * - Query with no allowed block in the context
     - No word. The query completes when the merge takes the eight end markers, and ``proj_ready``, ``QUERIES`` and ``LAST_CYCLES`` treat it as a query without words
   * - Query with fewer than 32 allowed blocks
     - Exactly *a* words, with ``res_last`` on the last. The merge ends the result when every partition's next item is its end marker

Partition ports
===============

The integration view of ``idx_partition``. Every input and output is a flop
inside the partition next to its pin, and every pin is on the spine-facing
edge. ``clk`` drives the partition, and every other port is timed on it.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Clock pin at the centre of the spine-facing edge
   * - ``rst_in``
     - in
     - 1
     - Synchronous reset, active high, from the top's spine flop. The port flop is the partition's reset
   * - ``part_id``
     - in
     - 3
     - Partition index, tied off in the top
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - As at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - The partition's four chains
   * - ``cmd_valid``
     - in
     - 1
     - One command a pulse, seen by every partition
   * - ``cmd_kind``, ``cmd_index``, ``cmd_data``
     - in
     - 1, 18, 256
     - As ``proj_kind``, ``proj_index`` and ``proj_data``
   * - ``cmd_seq``
     - in
     - 1
     - The query's sequence bit, which changes with every query
   * - ``cmd_credit``
     - out
     - 1
     - One-cycle pulse when a command moves from the four-entry command queue into the command register. A running query stays in the command register until its end marker is sent, so up to four more commands can queue behind it. A partition queues queries and its own appends and ignores other appends, which take no entry and return no credit
   * - ``fetch_valid``
     - out
     - 1
     - One fetch request a pulse, at most four outstanding. All 16 beats of a picked block are requested in order unless the block is abandoned
   * - ``fetch_block``, ``fetch_beat``
     - out
     - 11, 4
     - Global block and beat of the request
   * - ``key_valid``
     - in
     - 1
     - This partition's beat is on ``key_data``. Beats arrive in request order, each at least four cycles after the ``fetch_valid`` pulse of its request. A beat that arrives with no request outstanding is ignored
   * - ``key_data``
     - in
     - 1,024
     - Beat data, shared by the eight partitions
   * - ``root_valid``, ``root_seq``, ``root_score``
     - out
     - 1, 1, 16
     - The local root: the heap is full for the query with sequence bit ``root_seq``, and its worst score. ``root_valid`` and ``root_score`` are cleared when the partition starts a query and held from the time it has finished, through the drain. ``root_seq`` is 0 after reset and takes the running query's bit at the edge after the partition starts it, whatever the heap holds. It is never cleared
   * - ``thr_valid``, ``thr_seq``, ``thr_score``
     - in
     - 1, 1, 16
     - The global threshold and the query it belongs to
   * - ``query_done``
     - out
     - 1
     - Level, the partition has finished scoring the query with sequence bit ``root_seq``. It rises one cycle after the partition's internal done flag, with the first drained item, and is cleared when the next query starts. The top does not use it
   * - ``drain_credit``
     - in
     - 1
     - Pulse when the top's drain queue for this partition frees an entry. The partition starts every query with four credits
   * - ``drain_valid``
     - out
     - 1
     - One drained item a pulse, from the cycle in which ``query_done`` rises, while credits remain
   * - ``drain_end``
     - out
     - 1
     - With ``drain_valid``, the end marker (no entry), after the last valid heap entry or alone for an empty heap
   * - ``drain_score``, ``drain_block``
     - out
     - 16, 11
     - The drained entry, 0 with ``drain_end``
   * - ``preg_valid``, ``preg_write``
     - in
     - 1, 1
     - One register access a pulse
   * - ``preg_addr``, ``preg_wdata``
     - in
     - 6, 32
     - Offset in the partition window, write data
   * - ``preg_rvalid``, ``preg_rdata``
     - out
     - 1, 32
     - One pulse for every access, reads and writes alike, three ``clk`` edges after the ``preg_valid`` pulse at the pin, with the read data. Unlisted offsets read 0, and so do ``P_MASK0`` to ``P_MASK7`` in the base

The top keeps four command credits for each partition. An append to
partition *p* takes one of *p*'s, and a query takes one of every partition's.
The partition's port budgets are in the specification, section Partition port
budgets.
