084: release 1.0, make signoff from a clean checkout
====================================================

We cloned commit ad8d963 into an empty folder, built both revisions there
with eight threads (the base's levels, then the drop's, by their make
targets), and ran ``make signoff SIGNOFF_ARGS=--record THREADS=8``. Make found
every stage up to date, and ran sign-off on the base's partition and top, the
base's own checks, then sign-off on the drop's partition and top and the
drop's own checks, one sign-off run at a time. The whole of it took 103 minutes. ``make handoff`` in the same folder built the views of both
revisions. ``runs/signoff.csv`` holds the figures that the four runs
recorded.

.. image:: 084_top_final.png
   :width: 480

.. image:: 084_drop_top_final.png
   :width: 480

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS idx_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN tropicbird_idx (not signed off): 28 passed; open: clocks; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS idx_partition_drop: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN tropicbird_idx_drop (not signed off): 29 passed; open: clocks; not applicable: antenna, rebuilt, faults, record

The only open item at each top is sign-off's port skew, whose mean counts the
projection intake's 637 listed offset registers (runs 082 and 083). It stands
in the pending list with a reason that starts with 'tool:'. The project's
own port-skew check passes at SS, TT and FF on both tops. Every own check
passed for both revisions: floorplan and scan targets, scan shift through
every chain, Vt share, flat timing in both modes at SS and FF, port skew,
the four-state reset runs and the reset-gate assertion, and for the drop the
frozen-layout comparison with the base.

.. code-block:: text

   flat timing: met in modes func shift at corners SS FF
   port skew: met at corners SS TT FF
   frozen layout: the outline, pins and macros are the base's

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base partition
     - Base top
     - Drop partition
     - Drop top
   * - Verdict
     - PASS
     - OPEN (port skew)
     - PASS
     - OPEN (port skew)
   * - Setup at SS
     - +173.0 ps
     - +60.3 ps
     - +150.8 ps
     - +60.1 ps
   * - Hold at FF
     - +9.3 ps
     - +2.1 ps
     - +9.3 ps
     - +3.2 ps
   * - Static IR drop, VDD and VSS
     - 0.19%, 0.19%
     - 0.80%, 0.87%
     - 0.17%, 0.18%
     - 0.80%, 0.88%
   * - Power at the workload
     - 29.4 mW
     - 249.4 mW
     - 29.4 mW
     - 250.9 mW
   * - Synthesized cells
     - 48,386
     - 17,301
     - 52,168
     - 17,171
   * - Hold-repair cells (share), the flow's report
     - 2,231 (4.0%)
     - 7,829 (13.3%)
     - 2,639 (4.4%)
     - 8,633 (14.8%)
   * - Utilization after routing, own check
     - 53.3%
     - not applicable
     - 56.1%
     - not applicable
   * - Mutants caught, all and control
     - 96.7%, 80%
     - 96.7%, 95%
     - 96.7%, 85%
     - 100%, 95%
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 99.5%
     - 100%, 100%
     - 100%, 99.5%
   * - Query time of the workload
     - 4,306 cycles
     - 4,306 cycles
     - 4,319 cycles
     - 4,319 cycles
   * - Flat timing, func SS setup and hold, FF hold
     - 
     - +59.9, +19.3, +6.9 ps
     - 
     - +59.9, +18.4, +6.1 ps

The mutant survivors are run 090's: 7, 93, 99, 105 and 106 at the
partition, 21 and 104 at the top, and 107 at the drop's top. The full-heap
reset case that run 090 added passed in every run here, gate-level runs
included.

What this run did not do: CI does not run sign-off's layout checks.
