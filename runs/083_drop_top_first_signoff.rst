083: the drop's top in a first whole sign-off run
=================================================

We cloned commit 403a541 into an empty folder, built both revisions there
(``make tropicbird_idx-gds`` and ``make drop-tropicbird_idx-gds``, eight
threads) and ran ``make drop-tropicbird_idx-signoff`` without ``--record``.
The run took 29 minutes. Its purpose was to find what the drop's top fails
before the release run, which signs off all four configurations in order.

.. image:: 083_drop_top_final.png
   :width: 480

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 834 s
         fail port_skew/func/SS/clk: 0.077978 ns (at most 0.0588), u_key_stream.beat_data_q[714]$_DFF_P_/CLK at 0.6981, mean 0.6201; 1070 of 1185 port registers over
         fail port_skew/func/TT/clk: 0.063426 ns (at most 0.0588), u_key_stream.beat_data_q[714]$_DFF_P_/CLK at 0.5294, mean 0.466; 260 of 1185 port registers over
         note: 637 listed registers are not held to the mean arrival
   PASS  mutants      2 of 2 items passed, 896 s
         note: survivor 107 (control): .../drop/src/rtl/bounds_store.sv:182: u_part4.u_store.word_last stuck at 1
   PASS  ir           2 of 2 items passed, 947 s
   PASS  drc          3 of 3 items passed, 1764 s
   FAIL  levels       0 of 1 items passed, 0 s
         fail idx_partition: no run of its own has judged this GDS; see 'signoff help levels'
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for tropicbird_idx_drop: run once with --record, and commit it
   SIGNOFF FAIL tropicbird_idx_drop (not signed off): 28 passed; failed: clocks, levels, record

Three items failed, each for a reason that the release run settles or that
is known:

- ``clocks``: the port skew of the base's top (run 082), with the same
  cause. The drop's top keeps the projection intake and its early branch. The
  project's own check passes at SS, TT and FF, worst 23.5 ps of 58.8 ps on
  ``clk`` over 1,190 registers and 2.3 ps of 250 ps on ``cfg_clk`` over 83
  (``make drop-check-port-skew`` in the same folder). A 'tool:' row for the
  drop's top now stands in the pending list.
- ``levels``: the drop's partition had no sign-off run of its own in this
  folder. The release run signs off the partition before the top.
- ``record``: the drop's top has no row in the run file yet. The release run
  records one.

For the same reason as ``levels``, sign-off counted no power for the
partitions (15.4 mW for the top alone), so the top's IR drop here, 0.36% on
VDD and 0.37% on VSS, leaves out the partitions' current. The release run
reads it with the partition's own figure.

.. list-table:: Drop's top, run 083
   :header-rows: 1

   * - Figure
     - Value
   * - Setup at SS
     - +60.1 ps
   * - Hold at FF (SS)
     - +3.2 ps (+18.4 ps)
   * - Synthesized cells
     - 17,171 (goal at most 18,776)
   * - Hold-repair cells (share of placed cells)
     - 8,633 (14.8%): scan 75, SRAM 310, port 1,469, other 6,779
   * - DRC beyond a stock block's, LVS
     - 0, clean
   * - Mutants caught (all, control)
     - 100%, 95%
   * - Coverage of lines and branches
     - 100%, 99.5%
   * - Gate-level runs on the netlists
     - 24 of 24 passed
   * - Query time, packed workload
     - 4,319 cycles (goal at most 4,499)

The drop's top takes 804 hold-repair cells more than the base's (run 080),
most of them in the class that delays paths from the early branch into the
balanced tree. The top's hold share stays a listed miss for both revisions.
