006: the project's own checks and a CI dry run
==============================================

The scripts in ``checks/`` cover what sign-off does not. They ran on the
layouts of runs 003 and 004 (flow of commit 7c27a58), and CI ran once from a
fresh clone of commit b5ae599 with an empty home folder.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - Scan shift, partition
     - pass
     - four chains of 3,761, 3,761, 3,761 and 3,758 flops, all 15,041 scan flops
   * - Scan shift, top (partitions as netlists)
     - pass
     - chains 0 to 31 through the partitions, 32 to 35 of 1,378, 1,378, 1,378 and 1,376 ``clk`` flops, 36 of 83 ``cfg_clk`` flops
   * - Flat timing, func
     - pass
     - setup +1.1 ps at SS, +490.3 ps at FF; hold +44.5 ps at SS, +19.7 ps at FF
   * - Flat timing, shift
     - fail
     - slack met (setup +1,016 ps, hold +19.7 ps), but two endpoints unconstrained (``clk_in_reset_q``, ``cfg_in_reset_q``)
   * - SLVT share
     - pass
     - partition 0.7% of 76,793 cells, top 11.6% of 79,403 (limit 32%)
   * - Floorplan and scan targets
     - pass
     - partition 156.87 um square, 51.9% at placement; top 677.8 x 452.0 um (1.4996), channels 9.9 to 10.3 um
   * - Four-state reset
     - pass
     - no control output unknown after resets of the minimum length
   * - Four-state testbench runs
     - pass after commit 08ee2d3
     - eleven runs, about 6 s

Each check was seen to fail on its fault cases (a cut or crossed chain, a
raised uncertainty or half the parasitics, a 40% SLVT list, a moved pin or a
mirrored partition, one-cycle resets, the RTL before 08ee2d3).

The flat run's shift-mode miss comes from the reset pins: in shift mode
``test_mode`` bypasses the synchronizers, and ``rst_n`` and ``cfg_rst_n``
have no input delay there, so two cross-domain reset flops are unconstrained.
The constraints need a shift-mode bound on the reset pins. The flat port
paths are shown but not judged, because their budget is counted from a mean
clock arrival that differs between the flat and the top-only view.

CI dry run (``.ci/run`` with 2 threads a step, three steps at a time, on the
shared machine): 17 of 18 steps passed in about 40 minutes. The failing step
was the top's mutant check (24 of 30, 13 of 20 in control logic). The
partition's function step passed only because its mutant miss was on the
pending list (25 of 30 at that commit, see run 005).

.. code-block:: text

   PASS  equiv-idx_partition                 36 s
   PASS  early-idx_partition                332 s
   PASS  function-idx_partition             733 s
   FAIL  function-tropicbird_idx           2342 s
   17 passed, 1 failed

Not run: capture-mode scan and test coverage, and a flat run on sign-off's
own parasitics (the flow's extraction was used).

A second dry run on commit 8b9549c, with the testbench's new checks and the
mutant rows gone from the pending list, passed every step in about 25
minutes (two threads a step, on the shared machine).

.. code-block:: text

   PASS  function-idx_partition             596 s
   PASS  function-tropicbird_idx           1458 s
   18 passed, 0 failed
