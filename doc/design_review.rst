=============
Design review
=============

The architecture was reviewed against the requirements before any design
work, and each fault was shown with a concrete failing case. A second review
of the architecture later worked six further cases through it. The tables below keep
every finding with its severity, the fix now in the specification (or the
reason for none) and the test or run that must cover it.

Testbench runs are named by their plusarg (``+test=...``). The reference
model's tests (``pytest model``) have been run and pass, and every testbench
run passes in two and in four states. The flow runs named below are in run
records 001 to 007.

Review of the architecture
==========================

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Each partition scanned its blocks in index order and scored the first 32 with no threshold, so its root was the 32nd best of 32 arbitrary blocks. With random block scores the busiest partition scored 91 to 101 blocks (11,800 to 13,100 cycles), and 149 when newer blocks score higher.
     - High
     - Blocks are scored best first. A bound table holds every block's bound, and a selector picks the highest pending bound while the current block is scored.
     - ``+test=workload`` (``FIGURE query_cycles`` at most 4,499, and a second query whose newest blocks score highest, with blocks scored per partition printed)
   * - R2
     - No root exists before about cycle 4,130, long after the 256 bounds are scanned, so about 248 bounds had nowhere to wait. A 16-entry queue stalls the scan and gives about 5,090 cycles. The 33rd block is picked before the 32nd block's score reaches the heap, so the floor is 33 blocks (4,374 cycles), not 32.
     - High
     - The bound table (about 4,350 flops) is in the flop budget and in the partition side. The specification states the 33-block floor.
     - Run record 001 (15,041 flops, 51.9% placed utilization), ``+test=workload``
   * - R3
     - The installed SRAM model ORs a write into the old word. Appending -1 (0xFF) and then +5 to one channel stores 0xFF, which reads back as -1, so the bound falls below a true score and a top block can be pruned. The model also drives X while ``ce_in`` is low.
     - High
     - The project's own SRAM model overwrites, as the Liberty view describes, and is the macro's model for simulation and sign-off. Read data is used only in the cycle after the read.
     - ``+test=sram_overwrite`` (-1 then +5 on one channel, queried on that channel alone), model test of the overwrite
   * - R4
     - With a 64-token context each heap held one real entry, and 32 result words would carry 31 empty entries that decode as blocks 0 to 7 or repeat block 0.
     - Medium
     - Heap entries carry a valid bit, and the result has min(32, blocks in the context) words with ``res_last`` on the final one.
     - ``+test=short_contexts`` (1, 64, 65 and 1,000 tokens, word count and every index), model test of the result length
   * - R5
     - ``rst_n`` alone, with up to 32 beats in flight, cleared the steering queue while the fabric still owed the beats. A query in the first cycle after the reset issued new fetches, and the old beats were steered to them, so blocks were scored on other blocks' tokens.
     - High
     - After ``rst_n`` the top keeps ``mem_key_ready`` high and discards beats for 64 cycles before its first fetch. In-order return and the 16-cycle latency are conditions on the fabric.
     - ``+test=reset_query`` (``rst_n`` mid-query with beats owed by the fabric model, then a query in the first cycle after the reset)
   * - R6
     - If ``rst_n`` cleared the ``clk``-side acknowledge while its rising edge was already in the ``cfg_clk`` synchronizer, ``reg_ack`` pulsed for one cycle and fell with ``reg_req`` still high. A short reset let the ``clk`` side see the held request again and make the access twice, and the second acknowledge answered the next request.
     - High
     - Each reset is synchronized into the other domain. While ``clk`` is in reset the ``cfg_clk`` half answers requests itself, and while ``cfg_clk`` is in reset the ``clk`` half finishes its access, drops its acknowledge and takes no new one. After any reset each half takes a new request only after seeing the request low, and each reset's minimum length covers the other half's answer.
     - ``+test=reset_register`` (each reset alone at every cycle of a register transfer, with a scoreboard of accesses and data)
   * - R7
     - ``rst_n`` alone while block 300 held tokens 19,200 to 19,220 in SRAM: the next append (token 19,221) started a fresh accumulator and overwrote the word, so the bound no longer covered the earlier tokens and a true top block could be pruned.
     - High
     - The accumulator has a valid bit. The first append after a reset to a block that is not at its first token reads and merges the block's SRAM words before writing.
     - ``+test=reset_append`` (``rst_n`` mid-block during appends, then a query whose best token lies before the reset), model test of the mid-block reset
   * - R8
     - ``proj_ready`` came from a flop with a synchronous reset, so with ``rst_n`` asserted 300 ps before an edge the neighbour's transfer completed at that edge while the capture flops took their reset value, and a token was lost. ``mem_key_ready`` and ``mem_req_valid`` did the same.
     - Medium
     - Every valid, ready and acknowledge output is gated by its domain's asynchronously asserted reset.
     - ``+test=reset_append`` and ``+test=reset_query`` (each reset at a random phase in mid-traffic, no transfer while asserted), four-state reset simulation
   * - R9
     - The gated units' enables stayed low while ``partition_ctrl`` idled in reset, so their synchronous resets never acted. A heap with a random count of 32 then offered a random root as threshold on the first query.
     - Medium
     - Every clock gate is forced open while its domain is in reset, and each reset's minimum length covers the gate's latch and two edges.
     - Four-state reset simulation, ``+test=random_start`` on netlists
   * - R10
     - A root exists only when a heap is full, so every partition scores at least 32 blocks (12.5%). A tenth surviving could not occur, and with index-order scanning 82 to 98 blocks a partition were scored.
     - High, answered by R1 and R2
     - A top-level heap over all scores is not adopted, because the requirements define the global threshold as the largest local root. Best-first scoring meets the target within that definition, at 4,374 cycles when at most 33 blocks a partition survive. With 8 lanes the floor is about 8,600 cycles, so ``LANES`` stays at 16.
     - ``+test=workload``
   * - R11
     - The survivor queue (about 3,600 flops and 1,900 um² for 224 bounds) was missing from the 8,300-flop budget and the 145 um side.
     - High, answered by R2
     - The queue is replaced by the bound table, which is in the budget.
     - Run record 001 (15,041 flops, 51.9% placed utilization)
   * - R12
     - A key-buffer slot stayed busy through its 8 cycles of reads, so four slots covered (4 - 1) x 8 = 24 cycles against a loop of 22 to 24 cycles. At a 24-cycle fabric latency a partition got 0.103 beats a cycle against the 0.125 it needs, about 5,000 cycles for 32 blocks.
     - Medium
     - A slot may be requested again once eight of its reads remain, at the start of its reads with 16 lanes, which covers 32 cycles against a loop of 25 at the fabric's 16-cycle latency, a condition on the neighbour. The loop must take at least 8 cycles and takes at least 10.
     - ``+test=workload`` with the fabric model at its full latency, and an assertion that the lanes never wait for a beat in steady state
   * - R13
     - Sign-off lets a netlist hold 1.5 times ``cells``, and ``cells`` is twice each estimate, so three times the estimate passes.
     - Medium, not adopted
     - The ceiling stays at twice the estimate, because synthesis settings alone move the count by half. The outline, fixed at freeze for 50% utilization, bounds the design, and the counts are reported against the estimates.
     - Size figures in the README against 26,000 and 15,000
   * - R14
     - The throughput goal let exactly 4,500 cycles pass, and the requirement is under 4,500.
     - Low
     - The goal is at most 4,499 cycles.
     - The top's locked goal, ``+test=workload``
   * - R15
     - With the macros counted, 8% more cells moved utilization from 50% to about 52%, not the 54% that the requirements give for the final drop.
     - Medium
     - Utilization is standard-cell area over the core area outside the SRAMs, from which the side is derived (156.87 um in run record 001).
     - Floorplan check, which reports utilization by this definition
   * - R16
     - The top's share of the IR-drop limit holds only with bumps on a 50 um pitch for each rail.
     - Low
     - VDD and VSS bumps, each on its own 50 um pitch, are stated as an assumption.
     - IR-drop check at the top with those sources

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - ``rst_n`` alone during a register access: the user holds ``reg_req`` high waiting for ``reg_ack``, both bridge halves are cleared so no acknowledge comes, and after the release the ``clk`` half waits to see the request low. The port hangs until ``cfg_rst_n``, and so does a request raised during the reset. Taking the cleared half as a low request would replay the access.
     - High
     - The ``cfg_clk`` half answers any request that meets a ``clk`` reset with ``reg_ack`` and the abort value 32'hDEAD_0000, holds it until ``reg_req`` falls and then reopens. A write has no lasting effect, because ``rst_n`` clears every ``clk`` register.
     - ``+test=reset_register`` (``rst_n`` at every cycle of a transfer, and a request raised during the reset)
   * - S2
     - A key append accepted into the intake just before ``rst_n`` is cleared with it, while the projection unit counts it as sent and goes on with the next token. The partition rebuilds the block from its SRAM words, which miss the lost token, so a query whose best token is that one can prune a true top block.
     - High
     - At most 50 accepted appends can be unwritten when ``rst_n`` is asserted (intake, command credits, command register and write stage of each partition), and after ``rst_n`` the projection unit resends its last 64 accepted appends in order before any new command. Merging makes a repeated token harmless. No append is written while a query runs.
     - ``+test=reset_append`` (``rst_n`` during appends with the resend, then a query whose best token was in the lost window), model test of the resend
   * - S3
     - An asynchronous reset assertion fed straight into synchronous-reset flops can land in the setup window of an edge, so that some position bits of the broadcast register take their reset value while the valid bit stays set. The partition, whose reset arrives two cycles later, writes one block's extremes into another block's word, and the SRAM keeps it. RTL simulation resets all flops on one edge and passes, and timing analysis does not see it.
     - High
     - Every synchronous reset comes from a distribution flop clocked behind ``reset_sync``, and each synchronizer's output reaches that flop through a sampling flop of its own, so a metastable first sample settles before any reset flop sees it. The asynchronous assertion only gates the port outputs.
     - Clock-domain crossing check (the sampling flops as synchronizers of the assertion), ``+test=reset_append`` (``rst_n`` at random phases during appends), ``+test=random_start`` (each reset alone and both together at their minimum lengths from a random start, run record 040)
   * - S4
     - The accumulator did not record its block. With appends to blocks 5 and 13 of partition 5 interleaved, as packed sequences do, block 13's append merged with block 5's extremes and overwrote block 13's word.
     - Medium (high for the final drop)
     - The accumulator holds the open block's local index, and an append to another block that is not its first token reads and merges that block's SRAM words.
     - ``+test=queries`` (interleaved appends to two blocks of one partition), model test of packed sequences
   * - S5
     - One poor early pick: partition P, which sets the final threshold, scores its non-surviving block 0 first, so its root reaches the threshold only with its 33rd block, and a 34th block with a bound just below the threshold is already in flight. The query then takes 34 x 128 + 150 = 4,502 cycles.
     - High
     - A block in flight is abandoned as soon as its bound falls below the threshold, which is exact. The reference model's estimate of this case is 4,502 cycles without the rule and 4,378 with it. A second threshold from each partition's fourth-best score is not adopted, because the abandon rule needs no new port or top logic.
     - Abandon rule, the assertion in ``threshold_net`` that a root reaches every comparator in four cycles against the six allowed (evaluated in the four-state runs of the testbench, since sign-off's own two-state build leaves assertions out), and ``+test=workload``
   * - S6
     - ``proj_ready`` has 1,176 - 765 - 35 = 376 ps from the clock edge at the ``clk`` pin, including the clock's insertion delay. On the balanced tree the flop would see the insertion of a partition 500 um away plus its own tree, and above about 250 ps at the slow corner the frozen interface fails. The miss shows only after clock trees.
     - High
     - ``proj_intake``'s port flops are clocked from an early branch near the ``clk`` pin with at most 120 ps of insertion at the slow corner, and the budget is spent as insertion, flop, reset gate and output buffer.
     - Early clock branch (117 ps of insertion at the slow corner after extraction, ``proj_ready`` +98 ps against the ``clk`` pin, run record 004). The projection budgets are now judged against the ``clk`` pin and pass sign-off's constraint check (run record 030). Sign-off still counts the early branch's registers into the mean arrival of the other port registers, so its port-skew item stays open, and the project's own port-skew check judges those registers against their own mean (run record 032)

Review of the final drop's plan
===============================

The final drop's plan (the specification's chapter Final drop: packed-batch
masking, and the drop's rows in the interface document) was reviewed before
its RTL was written. The review worked concrete cases through the plan, from
the requirements and the plan alone. It did not read the RTL, the reference
model or the tests, and it did not run the model, so its figures are the
plan's own or counted by hand. Its cases were four sequences of 32K tokens,
contiguous, split, paged and wrapped layouts, mask changes and mask writes
meeting a running query, heaps with fewer than 32 allowed blocks, each reset
alone and both together, contexts below four blocks, and the query-time goal.
The table keeps every finding with the fix now in the plan and the test that
will cover it. None of the drop's testbench runs exists yet. The model's tests
named below have been run and pass.

The findings that change the RTL plan are D1 (``result_merge`` and
``proj_intake``), D2 and D6 (``partition_ctrl``, ``bounds_store`` and
``key_fetch``, while ``bound_table`` now keeps its base logic), D4 and D5
(``slice_regs``), D7 (the protected rule in ``partition_ctrl``) and D10 (the
mask flops' clock gates). D3, D8, D9 and D11 change the documents only. The
specification's list of RTL changes by module includes all of them.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - The merge sent min(32, *nb*) words, but the top never learns *a*, because the mask lives only in the partitions. With sequence 2 holding 10 blocks (1,024 to 1,033, *L* = 66,176, *nb* = 1,034) the heaps hold 10 entries in all. After the tenth word every head is an end marker, so the merge would either send end markers as words (block 0, score 0, the fault of R4 again) or wait for an 11th entry and hold ``proj_ready`` low. A query with *a* = 0 and *L* > 0 was not a query without words by the top's rule, which looks at *L* = 0.
     - High
     - As proposed. The merge holds each chosen word for one cycle and sets ``res_last`` when the next choice is an end marker or the word is the 32nd. A query whose first choice is an end marker sends no word and completes when the eight end markers are taken. ``proj_ready``, ``QUERIES`` and ``LAST_CYCLES`` follow this decision in place of *L* = 0. The hold costs one cycle a query, which the model counts.
     - ``+test=mask_short`` (*a* = 0, 1, 3 in one partition, 10, 31, 32 and 33, word count, ``res_last``, every index, ``proj_ready`` and ``LAST_CYCLES``), model tests of the result length for 0 to 33 allowed blocks, of 10 blocks in a packed layout and of 3 blocks in one partition
   * - D2
     - The plan's 20-seed table put the drop at up to 4,503 cycles for 24 of its 60 workloads, over the goal of 4,499. The partition that sets the final threshold sat at the 33-block floor and scored a protected block that was not among its 32 best (34 x 128 + 150 = 4,502).
     - High
     - The protected block is found at the start from *L*, ``part_id`` and its mask bit, picked in the first cycle after the start with the bound 32,767, and left out of the scan. Leaving it out, instead of writing its bound without a pending bit as proposed, keeps the bound table at its base logic and rules out a second pick by construction. The model now counts the selector's start (69 cycles, an estimate) in each partition, which the base's overhead held. Over 20 seeds with 1, 2, 4 and 8 sequences the slowest query is 4,376 cycles, and none is over the goal. Most of the old miss came from the model's instant first pick of block 0, and with the start counted a protected block picked on its scan gives up to 4,379. The pick at the start gains most when the newest blocks score lowest (4,307 against 4,400 cycles by bound). The goal test no longer expects a failure.
     - Model ``--packed`` and the goal test over 20 seeds, model tests that no block is scored twice and that the protected block is scored first, ``+test=workload`` on the drop (``FIGURE query_cycles``, with the newest blocks scoring lowest), an assertion that no block is picked twice in a query, bound into every partition in the drop's assertion check (``make drop-check-assertions``, run record 091)
   * - D3
     - The plan assumed a block layout that it never stated. With a paged layout a sequence that holds blocks 600 to 611 and then block 300 has *L* = 19,264, which leaves 600 to 611 beyond the context and protects only block 300 of its newest four. A sequence split into two runs, or one that wraps past block 2,047, loses blocks or protection in the same way, and the slice gives no sign of it.
     - High
     - As proposed. The interface states a condition on the projection unit and the register master: each packed sequence is one run of consecutive global blocks, filled in token order, without wrap, and its query's *L* is one past its last token. The condition is part of the batch format that awaits the serving customer's approval. A paged format would need a protected index in each partition and a token limit for the newest block, which is beyond this drop and stated as such.
     - ``+test=packed`` (sequences of 1, 2, 3, 4, 5 and 512 blocks at four positions, ``P_SCORED`` and the result against the model), a testbench check that flags a query whose allowed blocks are not one run ending at block *nb* - 1
   * - D4
     - ``STARTED`` relied on ``root_seq`` behaviour that was not defined. If ``root_seq`` were cleared at the start and set only with a full heap, a query with sequence bit 1 and a partition holding 3 allowed blocks would never be counted, and rules 1 and 2 would deadlock. If it took the bit only at the finish, the next mask load could not overlap the query. No reset value was given, so the first query after ``rst_n`` could be counted at dispatch.
     - Medium
     - As proposed. ``root_seq`` takes the running query's bit at the edge after the partition starts it, whatever the heap holds, and is never cleared. It is 0 after reset, and the top's sequence bit is 0 after reset and flips at each dispatch, so the first query carries 1. The top clears its all-started flag at dispatch and in reset and counts on the flag's rise. The specification shows why the order cannot deadlock.
     - ``+test=mask_order`` (both sequence bits, partitions with 0 and 3 allowed blocks, the first query after ``rst_n``, next-mask writes at the first moment rule 2 allows), an assertion that ``STARTED`` rises only after all eight running copies are taken (the drop's assertion check, run record 091), model test of ``STARTED`` after a reset
   * - D5
     - A mask lost to ``rst_n`` showed at no port. After ``STARTED`` counted query *n*, a 64-cycle ``rst_n`` came while the register port was idle, so no access saw the abort value. A master that writes only the changed words left the others at all ones, and the next result mixed in other sequences' blocks. Detecting the loss by reading every word took 64 reads, and both signs also occur in normal operation.
     - Medium
     - A sticky flag in a simpler form than proposed. The top register ``MASK_LOADED`` (0x006) has bit 0, which the master sets after a full load and only ``rst_n`` clears. It takes one address instead of a ``STATUS`` bit and a second register. The master reads it after the last write of every load and again once ``STARTED`` has counted the query. The reset value of the masks stays all ones, which keeps the base's behaviour after a reset. After ``rst_n`` the masks to load are those of the query that the projection unit resends first.
     - ``+test=reset_register`` extended to mask writes (each reset at its minimum length, alone and together, in each cycle of a mask write and while the port is idle, with a scoreboard of all 64 words and the flag), ``+test=reset_query`` with a packed query after the reload, model test of the flag after a reset
   * - D6
     - The scan's first block and its end were not pinned down. The running copy is taken only at the start, so reading the first allowed block in the first cycle needs a 256-bit find-first and the context limit in one cycle, or a later start that the figures left out. A search that wraps past local 255 would read a block twice and set its pending bit again.
     - Low
     - The running copy is the list of blocks still to read. The edge after the start clears its bits beyond the context and the protected bit, a two-stage find-first gives the first block, read at the fourth edge after the start, and each read clears its bit. The scan ends when no bit is left, so it never wraps. The model counts the four cycles.
     - ``+test=mask_short`` (only local 0, only local 255, and both at *L* = 131,072), assertions that no bound-table entry is written twice in a query and that the bound write marked last is the query's last (the drop's assertion check, run record 091), model test of the scan's end
   * - D7
     - The protected test "global index at least *nb* - 4" in unsigned arithmetic protects nothing for *nb* = 1 to 3 (*L* = 130 gives 4,095 in 12 bits).
     - Low
     - As proposed. The rule is *g* + 4 >= *nb*, with *nb* in 12 bits, and the specification gives the example of *L* = 130.
     - ``+test=short_contexts`` on the drop (*L* = 1, 64, 65, 129, 130, 192, 193, 256 and 131,072, newest blocks scoring lowest, ``P_SCORED``), model test of the rule in 12-bit arithmetic
   * - D8
     - Outcomes that verification needs were missing: a read of ``STARTED`` as it counts, a number for "within a few cycles of a query's start", and whether a mask write is in the load copy before its acknowledge.
     - Low
     - As proposed. The interface adds the ``STARTED`` row (before or after, order free) and gives the window in ``clk`` edges at the partition pins against the edge *r* at which ``root_seq`` changes: applies at *e* <= *r* - 4, not at *e* >= *r* - 2, order free at *r* - 3. The ``clk`` half acknowledges a partition write only after ``preg_rvalid``, by which the word is written.
     - ``+test=mask_order`` sweeping a mask write across a query's start, and the drop's assertion check, which holds every running copy to the window at the partition's pins. Its runs of the sweep at two phases of ``cfg_clk`` and at a 1.0 ns ``clk`` put a write at every edge from *r* - 6 to *r* + 2 (run record 091)
   * - D9
     - "The second and third conditions apply to allowed blocks only" did not say allowed by which query. A block masked in one query and allowed in the next must still have been appended from its first token.
     - Low
     - As proposed. The conditions apply, for each query, to the blocks that its mask allows below its *L*.
     - The testbench's projection model checks the condition per query
   * - D10
     - The plan gave the mask gates' enables but no reset term. From a random state, ``rst_n`` with no mask write would leave the load copy's gates closed and the masks at random bits, and the next query without a mask would lose blocks.
     - Low
     - As proposed. Every clock gate of the mask flops is forced open while the partition is in reset.
     - Four-state reset simulation of the drop, ``+test=random_start`` on netlists with a query after ``rst_n`` whose result equals the base's
   * - D11
     - The plan sized the drop at 8%, 52,250 cells, over the ``cells`` limit of 52,000, and relied on synthesis's allowance although its own count was about 4% (about 50,300). It put static IR at 0.49% against 0.5% by scaling the logic's power by 8%, though the mask flops are gated almost always.
     - Low
     - As proposed. The counted 4% is the expected figure against the limit, and 8% stays the floorplan's bound. The drop's IR drop is taken from its own routed run.
     - The drop's first synthesis and routed run records, IR check

Review of the intake's lockup latches
=====================================

The plan for release 1.2, which moves the projection intake's crossing from
the early clock branch into the balanced tree onto lockup latches, was
reviewed against the interface document's section Projection unit and the
specification's sections on clocks, scan, resets and budgets before the RTL
was written. The review read the plan, the intake's RTL of release 1.1, the
top's flow settings and constraints, and the kit's latch tables. It ran a
simulation that compared the new intake with release 1.1's over 20,000 random
cycles with random resets, and every output agreed at each sampling edge. It
did not run the layout flow, static timing or sign-off. Same-cycle use of
``proj_ready``, back-pressure, reset and scan showed no fault: the early logic
that decides ``proj_ready`` and the load enables is unchanged, and the
latches are not scan cells. The findings below change the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Finding
     - Severity
     - Resolution
     - Covered by
   * - L1
     - Hold at the balanced capture is thin at the slow corner. The latch opens half a period after the early edge (117 + 588 ps), which is about when the balanced tree clocks the command registers, so the margin there is the latch's own clock-to-output less uncertainty and derate. The latch's own hold at the early edge is also short, against the head flop's clock-to-output.
     - High
     - Each latch hangs on the early branch's leaves beside its flop, the hold-budget table derives both margins, and the timer's figures replace the plan's estimate.
     - Sign-off's hold items at SS, TT and FF in ``func`` and ``shift``, and the worst latch paths in run record 094
   * - L2
     - Sign-off's timer counts the latches among the clock's sinks when it finds the mean clock arrival, and the place-and-route tool counts flip-flops only. The two picks of the port reference register then lie about 14 ps apart at FF, and sign-off would see hold misses on inputs that the flow had met. The latches also pull sign-off's mean ahead.
     - High
     - The top's hold ECO takes the reference register that the open timer, which sign-off uses, picks on the routed layout. The port-skew figures are reported before and after.
     - Sign-off's hold items on the input paths, the route stage's reference log, and the port-skew figures in run record 094
   * - L3
     - The change is not confined to the intake's RTL. The flow's list of early cells must take the latches and leave the stamp and command registers, and the sign-off configurations must name the early registers and allow the latches. Otherwise a latch on the balanced tree would pass the new head straight through.
     - High
     - The flow settings, both sign-off configurations and the specification change with the RTL.
     - The clock-tree log (830 sinks on the early branch), sign-off's structure and hold items
   * - L4
     - No zero-delay simulation can show a latch of the wrong transparency, and the dispatch decision now exists twice.
     - Medium
     - Bound assertions hold the two dispatch copies equal and each latch equal to its flop at every edge outside reset. The latch's transparency is left to static timing.
     - The intake assertion check (``make check-intake-assertions``), which two planted faults fail, and sign-off's hold items
   * - L5
     - The slow-corner margin depends on the high phase of ``clk``, and in a capture cycle of a test the high phase must be longer than the two trees' difference (about 0.5 ns), or the balanced registers take the new head.
     - Low
     - The interface document states both conditions on the ``clk`` waveform.
     - Timing in ``func`` and ``shift``. No run varies the duty cycle

Review of the bit-reversed scan
===============================

The plan for release 1.3, which moves the bound scan from index order to
bit-reversed order of the local index in both revisions, was reviewed against
the specification's sections Bound table and best-first selection, Threshold,
prune and abandon, Throughput, and the final drop's mask scan and protected
blocks. The review read the plan and the RTL change before the change was
committed. It simulated the base's scan position logic against an enumeration
for every block count from 0 to 256, with resets in mid-scan and back-to-back
queries, and the drop's mask scan over 639 queries with six kinds of mask,
random ``part_id`` and contexts of 0 to 2,048 blocks. Both agreed in every case,
and each harness failed on three planted faults. The result does not depend on
the scan order, because a pruned or abandoned block ranks behind at least 32
others whatever the order. The review did not run the testbench, gate-level
simulation, synthesis or sign-off.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Finding
     - Severity
     - Resolution
     - Covered by
   * - S1
     - The plan did not restate the query time. Every fixed order has a worst case, and for the new order the survivors at local blocks *i* mod 8 = 7 give 5,271 cycles, as newest-highest did in index order. The one-poor-pick example placed its survivors for index order and gave 4,890 cycles in the new one.
     - High
     - The Throughput section gives the model's table for both orders, states the orders that the goal covers and the worst order. The one-poor-pick case places its survivors by scan position and gives 4,378 cycles in either order.
     - ``pytest model``, and the block-order testbench's runs of the middle-highest and worst orders
   * - S2
     - The mutant-proof case for ``word_last`` stuck at 1 named the removed ``scan_final`` and no longer applied, so the proof check would fail.
     - High
     - The case follows the new code.
     - ``make check-mutant-proofs``
   * - M1
     - The reason given for skipping masked blocks (4,850 cycles against 4,248) holds only in index order. In the new order the query takes 4,248 cycles either way.
     - Low
     - The final drop's section says so, and the packed table has the row.
     - ``--packed``
   * - M2
     - The drop's first read comes two cycles after the base's, not four, as the specification said before this release.
     - Low
     - The text says two cycles.
     - The review's simulation
   * - M3
     - The wording of the skip rule and of the spread of the early reads was loose for contexts under 256 blocks and for a single block.
     - Low
     - Both are restated in section Scan order and in the RTL.
     - None needed
   * - M4
     - No assertion checks that a scan read never meets an append's write or miss read at the SRAM port. In the drop such a collision would skip a block without notice.
     - Low
     - None. It holds by construction, because appends are taken only while no query runs, a query starts only with the bounds store idle, and the scan ends before the partition can finish.
     - Not covered by a check
   * - M5
     - The model's existing figures used index order by default.
     - Low
     - The new table names both orders, and the packed table says which order it uses.
     - ``--orders``, ``--packed``
   * - M6
     - A copy of the block count in the bounds store duplicated ``local_blocks``, which holds for the whole query.
     - Low
     - The copy was removed.
     - The locked testbench, run after the change
