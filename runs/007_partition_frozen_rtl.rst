007: partition on the frozen RTL
================================

``idx_partition`` rebuilt from synthesis to GDS on the frozen RTL (commit
08ee2d3) with the flow of commit 9e7459b, and a whole sign-off run with the
testbench of commit 5271546 (eleven runs). The only flow change from run 003
is the hold-repair buffer cap: with eight threads the repair needed 22,701
buffers and stopped at the old cap of 40% of the cells (RSZ-0060), so the cap
is now 50%.

.. image:: 007_partition_frozen.png
   :width: 400

Every check passed but ``record``, which failed only because the recorded
figures had been dropped with the old layout. A partial run with recording
then wrote them to ``runs/signoff.csv``. The next whole run is expected to
give SIGNOFF PASS, but that run has not been made.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  mutants      all 96.667 % (at least 85), 29 of 30; control 80 % (at least 70), 16 of 20
   PASS  ir           0.465 % (limit 0.5 %)
   PASS  drc          27063 markers lie in 10 rules that stock blocks break too, and are not judged
   ERROR record       runs/signoff.csv has no row for idx_partition: run once with --record, and commit it
   SIGNOFF FAIL idx_partition (not signed off): 27 passed; failed: record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 003
     - This run
   * - Setup WNS at SS
     - +203.0 ps
     - +155.8 ps
   * - Hold WNS at FF
     - +16.6 ps
     - +18.2 ps
   * - Cells (placed, without fill)
     - 76,793
     - 79,014
   * - Standard-cell area
     - 11,460 um2
     - 11,669 um2
   * - Clock latency, skew
     - 251 ps, 36 ps
     - 244 ps, 30 ps
   * - Static IR drop
     - 0.35 %
     - 0.46 %
   * - Power
     - 29.5 mW
     - 29.5 mW
   * - Mutants (all, control)
     - 23 of 30, 15 of 20
     - 29 of 30, 16 of 20

Setup slack fell by 47 ps and the IR drop rose towards its 0.5% limit. The
differences from run 003 are the root-score fix, the flow's thread count
(eight against two) and the hold cap, and we have not separated their
effects. The IR margin
is now thin and should be watched when the final drop adds 8% of cells.
