090: the mutant survivors of run 080
====================================

Run 080's mutant check left five survivors in the partition's draw (7, 93,
99, 105 and 106), two in the top's (21 and 104) and one in the final drop's
(107). We read each one in sign-off's mutated netlist of run 080, replayed it
with the testbench, and looked for an output that the specification lets us
judge. None of the eight changes an output of its level for any input that the
specification allows, so no test can catch them. The design, the draw and
sign-off are unchanged, and the survivors stay. Both levels still meet their
bars with them (29 of 30 and 16 of 20 at the partition, 29 of 30 and 19 of
20 at the top).

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - Mutant
     - Change, as the mutated netlist shows it
     - Why no output sees it
   * - 7, 106, 93
     - In a cycle of ``rst`` or ``clear``, ``entry_score[25]`` (7) and
       ``entry_block[7]`` (106) load the block being inserted, and the insert
       write of ``entry_score[9]`` is no longer held off (93)
     - The same edge clears the valid bit of every heap entry. The score and
       block index of an invalid entry are never read. An invalid entry
       always loses the insertion compare, a score moves only together with
       its valid bit (the shift on insert and on drain), and the partition
       reads the root and each drained entry through their valid bits, so
       ``root_score``, ``drain_score`` and ``drain_block`` are zero for an
       invalid entry. An entry becomes valid again only by an insertion or a
       shift, and each writes its score and block together with the valid
       bit.
   * - 99
     - ``block_id`` also loads in cycles where ``e4_valid`` is low
     - The marker and block index of an idle cycle come from the read
       sequencer's registers, which change only when a beat's reads start, so
       they show a first token only of the block whose first beat started
       last. A block's 16 beats are requested together and read in that
       order, so between its first and last token the extra loads write its
       own index. The next block's first token loads its index one cycle
       early, after the previous block has completed.
   * - 105
     - One key-buffer slot's clock gate is not forced open in reset
     - The slot's data has no reset and is read only after a beat has been
       written into it, so what it holds during a reset is never read.
   * - 21 (top)
     - ``waiting_q`` in ``slice_regs`` resets to 1, with ``target_q`` at 0
     - The flag matters only if partition 0 answers before the next partition
       access sets it again. A partition answers only an access, and one cut
       by ``rst_n`` answers while the top's capture flop is still held in
       reset, because the partition's reset follows the top's by two cycles
       and lasts at least 64. After the release no access is open.
   * - 104 (top), 107 (drop)
     - ``word_last`` stuck at 1 in partition 4's bounds store, so the bound
       table marks its scan done at the first bound
     - The flag only lets a selector pass that finds no candidate end the
       search. While the scan runs, a bound is written every four cycles and
       stays pending until it is picked, because nothing can prune it. No
       threshold exists before some heap holds 32 entries, which takes at
       least 32 x 128 cycles of scoring, and a scan takes at most 1,024. A
       partition picks one block in about 128 cycles, so every pass during
       the scan finds a candidate. In the drop the scan skips masked blocks
       and the protected block, but it still reads one allowed block every
       four cycles.

Runs 005 and 040 reached the same conclusion for 21, 99, 104 and 105 in
earlier draws. Sign-off's own proofs of these mutants ran out of time, so the
reasoning above stands in for a proof and is not one.

A heap reset with 32 entries
----------------------------

Reading the heap's reset showed a gap. No run asserted ``rst_n`` while a heap
held 32 entries, because the reset runs use contexts of 128 blocks, 16 a
partition. ``+test=queries`` now ends with such a reset. With
``prune_disable`` set, every partition scores all 40 of its blocks, and
``rst_n`` falls once partition 0 has requested the first beat of its 34th
block, so its heap is full and not yet draining. The next query covers blocks
0 to 47 with the newest-highest query, so every one of its blocks ranks behind
each block that was in a heap. A valid bit kept over the reset would hold back
every insertion and raise the threshold above every new block.

.. list-table:: ``+test=queries`` with the new case
   :header-rows: 1

   * - Design
     - Result
   * - RTL
     - BENCH PASS, 93,265 cycles (87,512 before), 1.8 s
   * - Heap clear loop starting at entry 1, a hand-made fault kept out of the repository
     - BENCH FAIL, watchdog (the query after the reset never completes)
   * - Mutants 7, 93 and 106 (run 080's mutated partition)
     - BENCH PASS, as the table above expects

Every run of the new bench passed with each of 7, 93, 99, 105 and 106 on,
replayed against run 080's mutated partition netlist. So the new case catches
no survivor. It tests a reset that the specification requires.

.. list-table:: Checks on the new bench
   :header-rows: 1

   * - Check
     - Result
   * - Sign-off ``design``, ``bench``, ``coverage``, partition
     - PASS, 14, 15 and 3 items, bench 49 s
   * - The same at the top
     - PASS, 14, 16 and 3 items, bench 49 s
   * - Drop ``make drop-src``, ``make drop-check-bench-faults``
     - every patch applies, 8 of 8 faults fail as their headers say
   * - Drop partition sign-off ``design``, ``bench``
     - PASS, 14 and 15 items, ``bench_query_cycles`` 4,319 as before
   * - Four-state ``+test=queries`` (``make check-bench-4state``, that run alone)
     - pass, 2 releases checked
   * - All twelve runs on the RTL, two states
     - 12.8 s together

Not run: sign-off's mutant group on the new bench. The draw depends on the
RTL only, and the new case catches none of the survivors, so we expect the
figures of run 080 again.
