093: release 1.1, make signoff from a clean checkout
====================================================

Release 1.1 is commit 2c1e90f. It builds the same layouts as release 1.0
(run 084) and adds the drop's assertion check of run 091 to ``make
signoff``. We cloned it into an empty folder, built both revisions there with
eight threads, and ran ``make signoff SIGNOFF_ARGS=--record THREADS=8``,
one sign-off run at a time, then ``make handoff``. Sign-off took 140 minutes
(16:09 to 18:29 UTC), about 40 minutes longer than run 084 because a formal
run of four threads shared the machine. Sign-off is still version 1.6d.

.. image:: 093_top_final.png
   :width: 480

.. image:: 093_drop_top_final.png
   :width: 480

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS idx_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN tropicbird_idx (not signed off): 28 passed; open: clocks; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS idx_partition_drop: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN tropicbird_idx_drop (not signed off): 29 passed; open: clocks; not applicable: antenna, rebuilt, faults, record

The tops' only open item is again sign-off's port skew, with the figures of
run 084 to the picosecond:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.082702 ns (at most 0.0588), u_key_stream.beat_data_q[890]$_DFF_P_/CLK at 0.6839, mean 0.6012; 826 of 1185 port registers over
   fail port_skew/func/TT/clk: 0.065226 ns (at most 0.0588), u_key_stream.beat_data_q[890]$_DFF_P_/CLK at 0.515, mean 0.4498; 205 of 1185 port registers over
   drop: 0.077978 ns at SS and 0.063426 ns at TT, u_key_stream.beat_data_q[714]

Every figure that the four runs recorded equals run 084's, so
``runs/signoff.csv`` came out unchanged. Every own check passed for both
revisions, and the drop's new assertion check passed all fourteen of its
runs with a word-changing mask write at each edge from *r* - 6 to *r* + 2:

.. code-block:: text

   port skew: met at corners SS TT FF            (base worst -21.5 ps at SS, drop -23.5 ps)
   flat timing: met in modes func shift at corners SS FF
   pass  +test=workload: bound_write_once 4076, pick_once 1321, started_after_copies 5, mask_window 40, scan_last 4116
   frozen layout: the outline, pins and macros are the base's

``make handoff`` ended with status 0 and wrote both revisions' views. The
mutant proofs of run 092 are not part of ``make signoff`` and were not run
here.
