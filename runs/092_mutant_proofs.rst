092: formal proofs of the mutant survivors
==========================================

Run 084's mutant check left eight survivors, and run 090 argued for each that
no allowed input makes it visible. Sign-off's own proofs had run out of time
on whole levels, so we tried again at smaller scopes with Yosys (read_slang)
and abc. ``make check-mutant-proofs`` applies each patch in
``tests/cases/mutants`` to a copy of the RTL, builds a miter of the mutant
and the RTL at the scope below, and runs abc's PDR for up to 900 s. When PDR
is undecided it runs BMC for up to 300 s and reports the depth reached.
Every register of both copies starts at zero, as in sign-off's own mutant
proof, and all inputs are free unless an assumption is listed. Clock gates
are the testbench's behavioural ICG model, which Yosys turns into clock
enables.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 12 22 26 12 10 18

   * - Mutant
     - Scope
     - Assumptions
     - Engine
     - Time
     - Result
   * - 7, 93, 106
     - ``topk_heap``, outputs read through their valid bits
     - none
     - abc PDR
     - 40 s, 40 s, 57 s
     - PROVED
   * - (heap reads)
     - ``idx_partition``, heap and SRAMs cut out
     - none
     - Yosys equiv_simple, equiv_induct
     - 177 s
     - PROVED
   * - 21 (top)
     - ``slice_regs``
     - A and B below
     - abc PDR
     - 1 s
     - PROVED
   * - 99, 105
     - ``idx_partition``, every unit but key fetch and exact scorer cut out
     - none
     - abc PDR, BMC
     - 1,238 s, 1,236 s
     - BOUNDED 12
   * - 104 (top), 107 (drop's top)
     - ``idx_partition`` of each revision, SRAMs cut out
     - C below
     - abc PDR, BMC
     - 1,357 s, 1,381 s
     - BOUNDED 12, BOUNDED 10
   * - 103, caught by the testbench
     - ``topk_heap``, as for 7
     - none
     - abc BMC
     - 51 s
     - FAILED, counterexample of 4 cycles

The whole target took 1,788 s of wall time with four proofs at a time, and
exited with status 2 because five entries were not proved. The heap-reads
proof was undecided in that run, because the root score's copies inside the
bound table and key fetch were matched as if they had to be equal. With those
nets left unmatched it proved in a second run of that entry, 21 and 103
alone (178 s, status 0).

After that fix the whole target ran again on commit 5174784, four proofs at a
time beside a sign-off run, in 1,672 s, and exited with status 2:

.. code-block:: text

   partition_7      heap                     PROVED           59s  abc pdr
   partition_93     heap                     PROVED           59s  abc pdr
   partition_106    heap                     PROVED           72s  abc pdr
   heap_reads       partition_heap_reads     PROVED          187s  Yosys equiv_simple and equiv_induct
   partition_99     fetch_scorer             BOUNDED 12     1253s  abc pdr undecided after 900 s, bmc3
   partition_105    fetch_scorer             BOUNDED 12     1251s  abc pdr undecided after 900 s, bmc3
   top_21           slice_regs               PROVED            1s  abc pdr
   top_104          partition_no_threshold   BOUNDED 11     1433s  abc pdr undecided after 900 s, bmc3
   drop_107         partition_no_threshold   BOUNDED 10     1484s  abc pdr undecided after 900 s, bmc3
   partition_103    heap                     FAILED           73s  abc bmc3 on the outputs, counterexample of 4 cycles  (caught by the testbench, must fail)
   not proved: partition_99 partition_105 top_104 drop_107

The bounded depths follow from a time limit, so they move by a cycle with
the machine's load (104 reached 12 cycles in the first run and 11 here).

Heap mutants
------------

The heap's outputs are compared as the partition uses them: each valid bit,
and each score or block index where its valid bit is set. The miter also
asserts, entry by entry, that the valid bits agree and that a valid entry's
score and block agree, which makes the comparison inductive. These relations
are proved along with the outputs, and a failure counts only when BMC then
finds the outputs themselves differing. The second proof shows that the
partition depends on the heap only through those values. It compares the
partition with a copy whose heap score and block outputs are forced to zero
while invalid, with the heap cut out so that both copies see the same heap
outputs, and proves every register and output equal. Together these prove 7,
93 and 106 at the partition's pins.

The caught mutant 103 sets entry 29's valid bit in every reset cycle. PDR
refutes the entry relations at once, and BMC on the outputs alone finds the
heap's masked outputs differing after 4 cycles, so the check sees a mutant of
the same kind as the survivors.

Mutant 21
---------

At ``slice_regs`` alone, with free inputs, mutant 21 differs after 4 cycles
(an answer from partition 0 with no access open). Two assumptions close it:

A. A partition raises ``preg_rvalid`` only three ``clk`` edges after a
   ``preg_valid`` pulse (interface document, section Partition ports). The
   top connects ``slice_regs`` to the partitions' pins directly, so an answer
   reaches ``slice_regs`` three cycles after its access.

B. A reset lasts at least 64 cycles (specification, section Minimum reset
   lengths). An access cut by a reset is then answered while ``slice_regs``
   is still held in reset.

Neither assumption was checked in this run. A holds in the partition's RTL
by its three flops from ``preg_valid`` to ``preg_rvalid``, which we read but
did not prove. B is the testbench's reset length. With the assumptions in
place, a hand-made change that inverts the returned read data is still
found (6 cycles), so the assumptions do not hide the answers.

Not proved
----------

Mutants 99 and 105 need the read sequencer's and the key buffer's state at
once. PDR on that scope (6,852 and 7,634 flops after merging equal
registers) reached frame 22 and frame 4 in 900 s, and BMC reached 12 cycles.
That bound says little, since mutant 99 can only matter at a block's last
token, which needs 16 beats of reads (at least 128 cycles).

For 104 and 107 the bound table's pass must find no candidate during the
scan, which only a threshold can cause. Assumption C ties ``thr_valid`` low.
The specification's sections Global threshold and Heap give a root only to
a full heap, and Throughput gives 128 cycles a block, so no threshold of the
running query can arrive within 4,096 cycles of its start. That is a
consequence of the specification rather than a rule it states, and no
assertion checks it. With 27,602 and 28,469 flops, PDR reached frames 23 and
25 and BMC 12 and 10 cycles, against a scan of up to 1,024 cycles. These two
stay reasoning only (run 090), as do 99 and 105.

Limits of what was proved
-------------------------

- Both copies start from zeros. A start from another common state was not
  proved, except by the heap-reads equivalence, which holds from any common
  state.
- A cut unit's outputs are free and shared by both copies, and its inputs
  are compared. A bound at such a scope therefore covers behaviour the unit
  never gives, and a counterexample there need not show at the partition's
  pins.
- Each patch was written from the change that sign-off's mutated netlist of
  run 084 shows. The patches were not proved equal to that netlist.
  ``top_104`` changes every partition's bounds store, where sign-off's
  mutant changes partition 4's alone. At the partition scope, where it is
  used, the two are the same.
- The drop's partition survivors 9, 93, 99 and 106 run in their own target
  (section Final drop below), where 99 is only bounded.

Final drop
----------

Sign-off's mutant check of the drop's partition in run 084 left four
survivors, 9, 93, 99 and 106. We read them in that run's mutated partition
netlist. Mutant 9 loads the inserted score into
``entry_score[25]`` in a cycle of ``rst`` or ``clear``, 106 loads the
inserted block into ``entry_block[7]``, 93 no longer holds off the insert
write of ``entry_score[9]`` in such a cycle, and 99 loads ``block_id`` while
``e4_valid`` is low. These are the changes of the base's 7, 106, 93 and 99,
in a heap and an exact scorer that the drop does not change, so the check
uses the same patches. The drop's draw also has a caught mutant of the same
kind, 104 (``entry_valid[29]`` set in every reset cycle, caught by
``+test=reset_append``), which is the base's 103.

``make drop-check-mutant-proofs`` makes the drop's patched copy of the tree
(``make drop-src``) and runs the check there on the drop's RTL. The heap
mutants are proved at ``topk_heap`` as for the base, the heap-reads
equivalence is proved on the drop's ``idx_partition`` with its heap and SRAMs
cut out, and 99 runs at the drop partition's key fetch and exact scorer. It
ran once in full on commit 1e704b3, four proofs at a time on an otherwise idle
machine, in 1,281 s of wall time, and exited with status 2:

.. code-block:: text

   partition_9      heap                     PROVED           41s  abc pdr
   partition_93     heap                     PROVED           41s  abc pdr
   partition_106    heap                     PROVED           54s  abc pdr
   heap_reads       partition_heap_reads     PROVED          193s  Yosys equiv_simple and equiv_induct
   partition_99     fetch_scorer             BOUNDED 11     1239s  abc pdr undecided after 900 s, bmc3
   partition_104    heap                     FAILED           46s  abc bmc3 on the outputs, counterexample of 4 cycles  (caught by the testbench, must fail)
   not proved: partition_99

.. list-table::
   :header-rows: 1
   :widths: 14 40 14 32

   * - Mutant (drop)
     - Scope
     - Time
     - Result
   * - 9, 93, 106
     - ``topk_heap``, outputs read through their valid bits
     - 41 s, 41 s, 54 s
     - PROVED
   * - (heap reads)
     - the drop's ``idx_partition``, heap and SRAMs cut out
     - 193 s
     - PROVED (43,471 equivalence cells)
   * - 99
     - the drop's ``idx_partition``, every unit but key fetch and exact scorer cut out
     - 1,239 s
     - BOUNDED 11
   * - 104, caught by the testbench
     - ``topk_heap``, as for 9
     - 46 s
     - FAILED, counterexample of 4 cycles

The heap proofs and the heap-reads equivalence together prove 9, 93 and 106
at the drop partition's pins, from a common all-zero start, as for the base.
Mutant 99 is not proved. Its miter has 6,852 flops after merging equal
registers, PDR reached frame 29 in 900 s and BMC reached 11 cycles in 300 s,
far short of the 128 cycles that a block's last token needs. Run 090's
reasoning for 99 was written for the base. The drop leaves the exact scorer
as it is but changes the key fetch's request stage, which takes the
protected blocks at a query's start, and that reasoning was not redone for
the drop's key fetch. The caught
mutant 104 gives its counterexample, so the drop's target is seen to fail on
a bad input. The patches were not proved equal to run 084's mutated netlist,
and the drop's top survivor 107 stays in the base's target.
