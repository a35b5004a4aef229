091: the final drop's internal assertions and the mask-write window
===================================================================

Three promises of the drop's review (D2, D4 and D6) need the partitions'
inside, and the fourth (D8) is stated in edges at a partition's pins. Sign-off's
bench may not reach inside the design, so run 070 could check them only by
their effects at the slice's pins. We now bind a checker into the drop's RTL
for the project's own four-state runs. It sits in
``checks/drop_assertions.sv`` and is attached with ``bind`` to every
``idx_partition`` and to ``tropicbird_idx``, so neither the RTL nor the bench
changes. It was written from the specification's chapter Final drop:
packed-batch masking and the interface document's drop rows, and reads the RTL
only for signal names. All runs below are four-state simulator runs of
``build/drop/src``, with bench seed 1 and ``clk`` at 1.176 ns unless given.

The assertions
--------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Assertion
     - What it holds, and where it looks
   * - ``bound_write_once``
     - No bound-table entry is written twice between two query starts of a partition (D6). Bound-table write port
   * - ``pick_once``
     - No local block is picked twice in a query, counting the protected pick at the start and every take of the selector's candidate (D2)
   * - ``scan_last``
     - No bound is written after the write marked last, and a partition whose query wrote a bound has written one marked last by the time its ``query_done`` rises (specification, section Where the mask acts, step 5)
   * - ``started_after_copies``
     - Each count of ``STARTED`` comes after every partition has taken as many running copies since its reset as the new count, all of them at least one edge before the count (D4, interface document, ``STARTED``)
   * - ``mask_window``
     - At each partition, ``root_seq`` changes exactly one edge after a running copy is taken. That copy holds, in every word, the last ``P_MASK`` write taken at the pins at *r* - 4 or earlier, or the write taken at *r* - 3, and no write from *r* - 2 on (D8, interface document, mask write and a query start)

The window is followed from the pins alone. The checker keeps the last seven
writes by edge and a model of the load copy that holds every write taken five
or more edges before, and it sets the model to all ones while the partition
is in reset. It counts each write at offsets *r* - 6 to *r* + 2 from a change
of ``root_seq``, and how many of those changed their word.

Runs
----

``make drop-check-assertions`` runs the twelve bench runs of the drop's
``design.json`` and two more runs of ``mask_order``, two side by side, each
capped at one simulation thread. A run passes when the simulator ends with status 0, no
assertion message is printed, the last bench line is ``BENCH PASS`` and the
checker's summary counts at least one attempt of every assertion. The three
sweeps together must put a word-changing write at every offset from *r* - 6
to *r* + 2. Every run passed, in 16 to 19 s of wall time over three repeats
(11 s for the seven faults below):

.. code-block:: text

   pass  +test=workload: bound_write_once 4076, pick_once 1321, started_after_copies 5, mask_window 40, scan_last 4116
   pass  +test=reset_register: bound_write_once 314, pick_once 449, started_after_copies 89, mask_window 712, scan_last 1026
   pass  +test=random_start: bound_write_once 48, pick_once 52, started_after_copies 4, mask_window 32, scan_last 72
   pass  +test=mask_order: bound_write_once 541, pick_once 653, started_after_copies 30, mask_window 240, scan_last 781
   pass  +test=mask_order,+seed=2: bound_write_once 542, pick_once 654, started_after_copies 30, mask_window 240, scan_last 782
   pass  +test=mask_order,+period_ns=1.0: bound_write_once 542, pick_once 654, started_after_copies 30, mask_window 240, scan_last 782
   mask writes at each edge from r - 6 to r + 2 over the sweeps:
     writes 1 1 1 1 1 1 1 1 1
     changing the word 1 1 1 1 1 1 1 1 1

The other eight runs pass alike, with at least 5 counts of ``STARTED`` and 40
changes of ``root_seq`` each.

The sweep in ``mask_order`` raises its write 0 to 72 ``clk`` cycles before the
offer in steps of three, so one phase of ``cfg_clk`` against ``clk`` meets
only every third edge around *r*. Seed 1 put its writes at *r* - 5, *r* - 3
and *r* + 1, and so did seeds 3 to 9 and 28 of the 32 seeds from 10 to 41. Seed
2 gives *r* - 6, *r* - 2 and *r*, and a 1.0 ns ``clk`` gives *r* - 4, *r* - 1
and *r* + 2, so the check runs those two as well. The window is counted in
edges, so the shorter period changes no outcome that the RTL can give.

.. list-table:: Mask writes near a query start, by run
   :header-rows: 1

   * - Run
     - *r* - 6
     - *r* - 5
     - *r* - 4
     - *r* - 3
     - *r* - 2
     - *r* - 1
     - *r*
     - *r* + 1
     - *r* + 2
   * - ``mask_order``
     - 0
     - 1
     - 0
     - 1
     - 0
     - 0
     - 0
     - 1
     - 0
   * - ``mask_order``, seed 2
     - 1
     - 0
     - 0
     - 0
     - 1
     - 0
     - 1
     - 0
     - 0
   * - ``mask_order``, ``clk`` 1.0 ns
     - 0
     - 0
     - 1
     - 0
     - 0
     - 1
     - 0
     - 0
     - 1

Faults
------

``make drop-check-assertions-faults`` applies each patch in
``tests/cases/drop_assertions`` to a copy of the drop's RTL and runs the run
that its header names. All seven failed with their messages:

.. code-block:: text

   pass  mask_write_bypass: +test=mask_order,+seed=2 failed with 'drop assertion mask_window: partition 7 took P_MASK0 = fffffffe into the running copy, expected ffffffff (writ'
   pass  mask_write_late: +test=mask_order,+period_ns=1.0 failed with 'drop assertion mask_window: partition 7 took P_MASK0 = ffffffff into the running copy, expected fffffffe (writ'
   pass  mutant_107_word_last_stuck: +test=workload failed with 'drop assertion scan_last: partition 0 wrote entry 1 after the write marked last'
   pass  protected_scanned: +test=short_contexts failed with 'drop assertion pick_once: partition 0 picked local block 0 twice in one query'
   pass  read_clears_previous: +test=short_contexts failed with 'drop assertion bound_write_once: partition 0 wrote bound-table entry 0 twice in one query'
   pass  root_seq_late: +test=mask_order failed with 'drop assertion mask_window: partition 0 root_seq changed the edge after a running copy was not taken'
   pass  started_at_dispatch: +test=mask_order failed with 'drop assertion started_after_copies: STARTED reached 1 with running copies taken by partitions 0 to 7: 0 0 0 0'

The bench itself passed five of the seven faulty runs. Only
``protected_scanned`` and ``read_clears_previous`` end in ``BENCH FAIL``. We
also ran the twelve runs at 1.176 ns on two of the faults:

.. list-table::
   :header-rows: 1

   * - Fault
     - Bench
     - Assertions
   * - ``started_at_dispatch`` (``STARTED`` counts at dispatch)
     - all twelve pass
     - fail in all twelve
   * - ``mask_write_late`` (write two edges late into the load copy)
     - all twelve pass
     - all twelve pass. Only the 1.0 ns sweep, with its write at *r* - 4, shows it

The check was also seen to fail on its own inputs. With the sweep runs cut to
``mask_order`` alone it reported ``no word-changing write at r-6`` and five
more offsets, and with the checker file missing every run failed with ``the
simulator ended with status 1``.

Mutant 107
----------

Sign-off's survivor 107 of the drop's top is ``word_last`` stuck at 1 in
``bounds_store``, so every bound write of the scan is marked the last. We
planted it by hand (``mutant_107_word_last_stuck``) and ran all twelve runs
with the checker. Every run ends ``BENCH PASS``, and the workload still takes
4,319 cycles. The bench, ``bound_write_once``, ``pick_once``,
``started_after_copies`` and ``mask_window`` do not catch it. ``scan_last``
catches it in all twelve runs (16 failures in ``random_start``, 4,036 in
``workload``), because the specification states that the last bound write is
the one after which no bit is left. Run 090 found that the mutant changes no
output that the specification allows, so sign-off's mutant check, whose bench
stays at the pins, still counts 107 as a survivor.

What was not checked
--------------------

- Sign-off's bench does not run these assertions, and sign-off's mutant figures
  are those of run 084.
- Writes near *r* reach one partition (7) and one word (``P_MASK0``), one
  write for each offset. At every other start of every partition, the copy is
  checked only against writes made five or more edges before.
- The second half of ``scan_last``, a query finished with no write marked
  last, was never seen to fail. In this RTL a partition cannot finish its scan
  without that mark, and ``word_last`` stuck at 0 hangs the query instead.
- The runs start from unknown values only. The two-state random starts of
  ``make drop-check-bench-4state`` and the netlists were not run with the
  checker, which binds to RTL names.
- The runs at seed 2 and at a 1.0 ns ``clk`` are of ``mask_order`` alone.
