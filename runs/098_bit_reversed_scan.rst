098: bound scan in bit-reversed order, both revisions
=====================================================

Release 1.2 misses the query-time goal for a query whose newest blocks score
highest: 5,169 cycles against 4,499 (run 050). The bound scan read each
partition's blocks in index order, one every four cycles, so for the first
1,024 cycles the selector could offer only old blocks, and with no heap full
nothing pruned them. Every partition scored seven old blocks before its 32
survivors. This run moves the scan to bit-reversed order of the local index
in both revisions (commit a8bb48a), re-closes both partitions on their frozen
floorplans and both tops on release 1.2's structure, and measures what
changed. It is the groundwork for release 1.3, not the release: the layouts
are working builds with eight threads, and sign-off ran as whole runs on the
two partitions and by groups on the two tops.

.. image:: 098_top_final.png
   :width: 480

The change
----------

Scan position *c* reads local block bitrev(*c*). The base steps its
position by 2\ :sup:`8-k`, where *k* is the number of bits of the block count
less one, and skips at most one position beyond the context at no cycle
cost. The drop's find-first over the running mask searches the bits in the
same order, so masked and protected blocks are still skipped for free. The
selector, prune, abandon and heap are unchanged, and so is the result, which
does not depend on the order in which bounds are written. The plan
(commit 7be33ea) was reviewed against the specification before the RTL was
committed. The review's findings and their resolution are in the design
review, section Review of the bit-reversed scan.

The specification's Throughput section gives the model's table for both
orders (``--orders``). In the model every contiguous order (newest, oldest or
middle highest, at a tenth and at 12.5% surviving) and random scores take
4,247 to 4,375 cycles, and the worst order for the new scan, with the
survivors at local blocks *i* mod 8 = 7, takes 5,271 cycles. Holding the
first pick until 32 or 64 bounds are written gains nothing (4,371 and 4,499
cycles) and does not help the worst order.

Query time in the testbenches
-----------------------------

The locked testbench, on the RTL of commit a8bb48a (sign-off's bench group,
16 of 16 items on each revision):

.. code-block:: text

   base  FIGURE query_cycles 4395                        (release 1.2: 4306)
         workload: blocks scored per partition: 33 32 33 32 32 32 32 32
         newest blocks highest: 4369 cycles              (release 1.2: 5169)
         newest blocks highest: blocks scored per partition: 33 33 33 33 33 33 33 33
   drop  FIGURE query_cycles 4331                        (release 1.2: 4319)
         one sequence, every block allowed: 4398 cycles  (release 1.2: 4303)

The block-order testbench (``checks/block_order_tb.sv``, ``make
check-block-order``), written from the specification, fills one 131,072-token
context and checks every result word against the reference. It fails the
run when the random, newest-highest or oldest-highest query takes more than
4,499 cycles, and only reports the other two. Cycles, with the busiest
partition's blocks:

.. list-table::
   :header-rows: 1

   * - Order, share surviving
     - Base, index order (release 1.2)
     - Base, bit-reversed
     - Drop, index order (release 1.2)
     - Drop, bit-reversed
   * - Random, a tenth
     - 4,428 (33)
     - 4,274 (32)
     - 4,429 (33)
     - 4,271 (32)
   * - Random, 12.5%
     - 4,375 (33)
     - 4,343 (33)
     - 4,372 (33)
     - 4,340 (33)
   * - Newest highest, a tenth
     - 5,173 (39), fails
     - 4,373 (33)
     - 5,169 (39), fails
     - 4,369 (33)
   * - Newest highest, 12.5%
     - 5,169 (39), fails
     - 4,369 (33)
     - 5,140 (39), fails
     - 4,340 (33)
   * - Oldest highest, a tenth
     - 4,306 (32)
     - 4,402 (33)
     - 4,360 (33)
     - 4,367 (33)
   * - Oldest highest, 12.5%
     - 4,304 (32)
     - 4,400 (33)
     - 4,302 (33)
     - 4,365 (33)
   * - Middle highest, a tenth (reported)
     - 4,787 (36)
     - 4,274 (32)
     - 4,840 (37)
     - 4,328 (33)
   * - Middle highest, 12.5% (reported)
     - 4,785 (36)
     - 4,272 (32)
     - 4,814 (37)
     - 4,302 (33)
   * - Worst order for the new scan, a tenth (reported)
     - 4,436 (33)
     - 5,298 (40)
     - 4,241 (32)
     - 5,137 (39)
   * - Worst order for the new scan, 12.5% (reported)
     - 4,432 (33)
     - 5,295 (40)
     - 4,372 (33)
     - 5,236 (40)

In the drop, two packed sequences with their newest blocks highest took
4,756 and 4,724 cycles in index order and 4,244 and 4,212 in the new order,
and four sequences 4,372 to 4,500 against 4,212 to 4,244. The newest-highest
query at 12.5% on the synthesized netlists of both levels takes 4,369 cycles
(base) and 4,340 (drop), as on the RTL (``make check-block-order-gates``).
The bench's planted faults (a wrong expected word, a lowered goal, a wrong
survivor count and a query one token short) each fail as they must, and on
release 1.2's RTL the newest-highest runs fail, which is the check seen to
fail on a bad input.

Three figures moved the wrong way. The locked bench's sustained workload
takes one block more in two partitions (4,395 cycles), and the drop's
one-sequence query likewise (4,398). In both, the first pick is made from the
nine or so bounds that the scan has written when the selector's first pass
ends, and here it missed the partition's survivors, where release 1.2's
first pick happened to hit one. That is an inference from the counts, not a
trace. The random rows of the block-order bench, which use other
permutations, moved the other way. Oldest highest now takes 33 blocks in its
busiest partition (4,400 cycles) instead of 32, and that cause was not
traced. All stay under 4,499.

Worst paths of the changed logic
--------------------------------

The flow's timer on the routed partitions at SS, with the flow's extraction:

.. code-block:: text

   base  u_store.scan_position   worst setup slack 363.6 ps, from u_store.scan_step[0]
         u_store.scan_left       666.9 ps        u_store.word_last   742.3 ps
         u_table.best_index      280.9 ps        u_table.pending     224.4 ps
   drop  u_store.quarter_first   156.1 ps, from u_ctrl.running[192]
         u_store.first_index     824.6 ps        u_store.first_more  797.8 ps
         u_table.best_index      257.7 ps        u_table.pending     241.9 ps

The bit reversal is wiring, so the drop's find-first keeps its release 1.2
depth.

Mutants
-------

Sign-off's mutant check on the partition drew one mutant in the new logic,
``u_store.scan_step[1]`` stuck at 0 in the far step, which survived the
locked bench: no run queried a context whose partitions hold 65 to 127
blocks. The block-order bench's ``partial`` run queries eleven lengths that
put every step range through a skip, and catches it (block 261 requested
twice in one query). The partition's survivors are now 7 and 10 of the
first draw and 93, 99, 106 and 107 of the control draw, as in release 1.2.
The top's survivors are 21 and 103, as in release 1.2, and the drop's top
keeps one, 106 (``word_last`` stuck at 1), release 1.2's; its coverage is
100% of lines and 99.5% of branches.

Layout
------

Both revisions were built from commit d60dc56 with eight threads, the
partitions on their frozen floorplans (the drop's frozen-layout check
passes: outline, pins and the eight partitions in the base's places). The
bit-reversed scan needed no floorplan change.

.. list-table:: Layout, release 1.2 (run 096) against ``main`` (this run)
   :header-rows: 1

   * - Figure
     - Base, 1.2
     - Base, main
     - Drop, 1.2
     - Drop, main
   * - Partition placed cells, hold cells
     - 55,460, 2,231 (4.0%)
     - 56,222, 2,753 (4.9%)
     - 59,848, 2,639 (4.4%)
     - 60,098, 3,289 (5.5%)
   * - Partition setup at SS, hold at FF (sign-off)
     - +173.0, +9.3 ps
     - +128.7, +9.1 ps
     - +150.8, +9.3 ps
     - +165.5, +9.0 ps
   * - Partition power (sign-off)
     - 29.38 mW
     - 29.01 mW
     - 29.44 mW
     - 29.42 mW
   * - Top placed cells, hold cells
     - 55,437, 3,996 (7.2%)
     - 56,584, 4,062 (7.2%)
     - 55,470, 3,755 (6.8%)
     - 53,668, 2,283 (4.3%)
   * - Top setup at SS, hold at FF (sign-off)
     - +78.8, +6.2 ps
     - +69.8, +8.7 ps
     - +74.3, +6.6 ps
     - +70.7, +6.3 ps
   * - Top SLVT share (own check)
     - 23.2%
     - 1.7%
     - 27.1%
     - 2.0%
   * - Top cells' power (sign-off), slice
     - 14.13 mW, 249.19 mW
     - 13.95 mW, 246.0 mW
     - 15.88 mW, 251.38 mW
     - 15.14 mW, 250.5 mW
   * - Early branch at SS, mean and worst (sign-off's arrivals)
     - 123.1, 125.5 ps
     - 107.4, 109.4 ps
     - not extracted
     - 108.4, 111.1 ps

Hold cells by class on the base top: scan 63, port 1,569, other 2,430
(release 1.2: 71, 1,537, 2,388). On the drop's top: scan 35, port 946,
other 1,302.

Three changes to the top's flow came with this run. The clock tree's root
now stands beside the ``clk`` pin inside the early region (commit d667076):
the early region had kept it out, 35 um up the west edge, so its wire hung
on the pin's own net, which the port's driver carries ahead of the early
branch. The threshold recovery now keeps a step when the worst slack stays at
its start if that start is under the 70 ps margin (commit 393fb84); before,
a top routed at 52.2 ps kept all 16,783 of its SLVT cells. And the ECO
repairs setup on the extraction to 80 ps before the recovery (commit
d60dc56), because the result merge's drain counters, whose 27 levels of
logic are unchanged, ended at +63.2 ps in sign-off on the first build
(release 1.2: +78.8 ps). On the final build the repair reached 84.2 ps and
the recovery then took 15,115 of 16,097 SLVT cells back to LVT:

.. code-block:: text

   before: setup WNS          61.7 ps
   setup repair: setup WNS    84.2 ps
   threshold recovery        15115 of 16097 SLVT cells to LVT
   after recovery: setup WNS 70.2 ps

The same repair on the partition, to 170 ps, lifted it from +128.5 to
+177.5 ps in the flow, but the changed partition views moved the top's
placement, and global routing then refused the top (``GRT-0232``, 1% of the
die over capacity, up to 155% near 452.6, 169.9 um). The partition's repair
was taken back, and the partition keeps +128.7 ps. The worst partition path
runs from ``thr_score_q[0]`` through the abandon compare into the 32-bit
``u_regs.abandoned`` counter; its launch clock arrives 47 ps after its
capture clock.

.. image:: 098_drop_top_final.png
   :width: 480

.. image:: 098_partition_final.png
   :width: 320

Sign-off
--------

The base partition's whole run passed 28 groups and failed only the record
group, which holds a run to release 1.2's recorded figures:

.. code-block:: text

   fail bench_query_cycles: 4395, recorded as 4306 (within 86.1)
   fail setup_slack_ns: 0.12866, recorded as 0.17305 (within 0.0235)
   fail wire_length_um: 4.8947e+05, recorded as 4.761e+05 (within 9.52e+03)
   SIGNOFF FAIL idx_partition (not signed off): 28 passed; failed: record

A release run records its own figures (``--record``), so this group passes
there. The drop partition's whole run gave ``SIGNOFF PASS idx_partition_drop:
30 passed``. The base top's whole run:

.. code-block:: text

   PASS  slack        42 of 42 items passed      (setup +69.8 ps at SS, hold +8.7 ps at FF)
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   OPEN  clocks       13 of 16 items passed      (port skew, the tool: row)
   FAIL  levels       0 of 1 items passed
         fail idx_partition: .../report.json says FAIL
   FAIL  record       14 of 16 items passed
         fail bench_query_cycles: 4395, recorded as 4306 (within 86.1)
         fail cell_area_um2: 6569.7, recorded as 6419.9 (within 128)
   SIGNOFF FAIL tropicbird_idx (not signed off): 26 passed; failed: levels, record; open: clocks

The levels group fails because the partition's run failed its record group,
and the record group because the top's cells grew by 150 um\ :sup:`2` with
the ECO's setup repair and the workload's cycles changed. Both pass at a
release run that records its own figures, if nothing else changes. Every
other group passes, DRC and LVS among them, and the slice reads 246.04 mW.

The port-skew item reads 95.7, 74.0 and 61.5 ps at SS, TT and FF about
means of 568.3, 427.7 and 346.8 ps, so with the tree's root moved it now
fails at FF too; the own check, which leaves out the 553 pin-timed registers
and the latches, reads 16.5, 13.9 and 12.8 ps. The drop top's groups:

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed      (setup +70.7 ps at SS, hold +6.3 ps at FF)
   PASS  power        4 of 4 items passed        (the top's cells 15.14 mW)
   OPEN  clocks       14 of 16 items passed
         fail port_skew/func/SS/clk: 0.091881 ns (at most 0.0588), ... mean 0.5679
         fail port_skew/func/TT/clk: 0.069768 ns (at most 0.0588), ... mean 0.4257
   PASS  constrained  19 of 19 items passed

On the drop's top the port-skew item fails at SS and TT only, on its
``tool:`` row, and the own check reads 17.9, 17.8 and 17.6 ps. The drop's top
holds 0.3 ps less hold slack at FF than in release 1.2
(+6.6 ps), still above the flow's 2 ps margin; it was not traced further.

Own checks
----------

On both revisions' working builds every own check passes: floorplan and
scan targets, scan shift through every chain, Vt share, port skew, the
four-state runs, the intake assertions, the drop's assertion and
frozen-layout checks, and the block-order testbench on the RTL and on the
synthesized netlists. Flat timing passes on the base (func SS setup
+69.4 ps, FF hold +8.7 ps). On the drop it first failed its own annotation
rule: eight full adders' unconnected carry outputs, one in each partition,
have no net, and the check counted a pin without a net as loaded. The check
now counts a pin that it cannot find, and not an output left unconnected;
its planted fault (half the partition's parasitics) still fails it, and the
drop then reads func SS setup +71.6 ps and FF hold +7.7 ps.

``make check-mutant-proofs`` gives the same verdicts as in run 092 (status 2),
with the ``word_last`` case rewritten for the new counter: 7, 93, 106 and 21
proved, 99 and 105 bounded to 12 cycles, 104 to 11 and the drop's 107 to 9.

Check targets
-------------

Each own check's make target now depends on the layout stages that it reads
(commit 9d9a4bd), through the same content stamps as the flow. This run saw
it act: a ``make`` of the drop's own checks, started on commit fd20a9e, found
the ECO script's content changed under it when commit d60dc56's flow files
arrived in its checkout, and rebuilt the drop partition from its ECO stage and
the drop's top before checking them. A second run with nothing changed
rebuilt nothing and went straight to the checks.

CI
--

A dry run of ``.ci/run`` from a fresh clone of commit 6d78b3c, with an empty
home and two threads a step, passed 24 of 24 steps (the block-order
testbench and its faults are the two new ones) in 19 minutes 29 seconds,
beside the drop top's sign-off groups.

What failed or was not run
--------------------------

- The drop's top had no whole sign-off run, so its DRC, LVS, IR drop, bench
  and gate-level groups have not seen this layout. Its mutant and coverage
  groups ran on the RTL.
- A first run of the drop's own checks was started beside the drop top's
  build in the same folder. Since the check targets now rebuild the stages
  that they read, both rebuilt the drop's top at once, one of them failed,
  and its results were discarded; the drop's top was rebuilt alone from an
  empty folder and checked again.
- The integration notes' clock-arrival table and the specification's
  hold-budget figures for the latches keep release 1.2's values. The root's
  move shifts the balanced tree about 21 ps earlier at SS (the own port-skew
  check's mean, 688.6 ps against 710.0 ps), and both are redone at the
  release.
- No release: release 1.3 needs the clean-checkout ``make signoff`` and
  ``make handoff`` of both revisions.
