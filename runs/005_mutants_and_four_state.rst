005: mutant survivors, four-state runs and the root-score fix
=============================================================

Run 003's mutant check caught 23 of the partition's 30 drawn mutants (85%
needed) and 15 of 20 in control logic. Six of the seven survivors were gaps
in the testbench, and the four-state runs of the same testbench found one
RTL fault.

Four-state runs. Every testbench run was repeated in the four-state
simulator with the RTL's assertions on (``check-bench-4state``). Five runs
hung there: the partition's ``root_score`` output loaded the heap's lowest
entry while the heap was not yet full, that entry is not reset, and one
unknown score made the top's maximum of eight roots unknown. The threshold
assertion fired in the same runs. Commit 08ee2d3 makes the output read zero
until the root is valid, as the specification says, and all runs pass in
four states since.

.. code-block:: text

   before:  FAIL  +test=workload  BENCH FAIL: block 1179 beat 2 requested twice in one query
            FAIL  +test=queries, +test=sram_overwrite, +test=reset_append, +test=stalls
   after:   pass  all eleven runs (about 6 s together)

New checks in the testbench, each from the specification:

- Pick order at the memory fabric port. Once a partition's bound scan is
  done, its blocks are requested in rank order by bound. This catches a
  selector compare bit and an SRAM write enable held on during reads.
- Append rate. 64 appends to one block offered back to back are accepted
  within 128 cycles (93 to 95 cycles measured). An accumulator that never
  becomes valid took 177 cycles.
- Global threshold. In the new run ``+test=selection`` one partition holds
  every top block, so the others stop only through the global threshold, and
  each partition scores at most the blocks that the threshold allows. A lost
  sequence bit or threshold valid bit gave 48 blocks against 36.
- Interleaved appends to two blocks of one partition (the second review's
  case S4). Removing the accumulator's block-index compare fails
  ``+test=queries`` on its first result word.

.. list-table:: Partition mutants
   :header-rows: 1

   * - Draw
     - Run 003
     - CI run on commit b5ae599
     - Survivors re-run by hand
     - Bar
   * - All modules
     - 23 of 30
     - 25 of 30
     - 29 of 30
     - 26
   * - Control logic
     - 15 of 20
     - not reported (bar met)
     - 16 of 20
     - 14

The CI figure is lower than the hand runs because the partition's design
description still listed only the old ten runs, so sign-off never ran
``+test=selection`` at that level. The list was fixed afterwards, and run
006 gives the partition's figure with it.

Two control survivors have no effect at the ports: a block-identity write
that always carries the block in flight, and a key-buffer clock gate whose
slot registers are never read before a beat is written. The top level's own
draw (24 of 30, 13 of 20 control) still misses its bars; its survivors stand
in the pending list.

Top level. The top's own draw caught 24 of 30 and 13 of 20 in control logic
in the CI dry run. Further checks answered it: ``proj_ready`` and
``mem_key_ready`` stay low until the fourth ``clk`` edge after ``rst_n``
rises (a reset synchronizer stage without reset), every query meets the
specification's bound on query time (a fetch read counter that made one
partition score at 160 cycles a block), two more partitions set the global
threshold in ``+test=selection``, and a new run ``+test=bounds`` with fixed
data (a bound with bit 8 set just above the local root, a block whose bound
comes from its first token alone, one partition fetching its last tied
blocks alone). Judged against sign-off's own mutated netlists, the draw went
to 28 of 30 and 17 of 20. Two survivors have no effect at the ports that we
can find: a wait flag in the register bridge left set after a reset, which
no partition answer can meet, and an early scan-done flag, which matters
only if a selector pass found nothing pending while the scan still writes.
