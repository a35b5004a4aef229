096: release 1.2, make signoff from a clean checkout
====================================================

Release 1.2 is commit a40983f: the lockup latches at the projection intake's
crossing (run 094), the floorplan check's handling of latches and the slew
repair behind ``test_mode`` (run 095). We cloned it into an empty folder and
ran ``make signoff SIGNOFF_ARGS=--record THREADS=8`` there from 04:38 UTC,
one sign-off run at a time, then ``make handoff THREADS=8``. ``make signoff`` ended with status 0 at
10:39 and ``make handoff`` with status 0 at 10:43; sign-off's four runs
took 67, 80, 66 and 76 minutes.
Sign-off is still version 1.6d.

.. image:: 096_top_final.png
   :width: 480

.. image:: 096_drop_top_final.png
   :width: 480

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS idx_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN tropicbird_idx (not signed off): 28 passed; open: clocks; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS idx_partition_drop: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN tropicbird_idx_drop (not signed off): 29 passed; open: clocks; not applicable: antenna, rebuilt, faults, record

Both partitions recorded the figures of release 1.1 to the last digit, as
their layouts are the same byte for byte (final DEF ``6c9e42ec789ab285`` and
``8543a85fbfa35f26``). The drop's top recorded setup +74.3 ps, hold
+6.6 ps, 251.38 mW, 6,491.0 um2 of cells and 17,527 synthesized cells, its
frozen group passed, and its mutant check's survivor is numbered 106 in this
draw (``u_part4.u_store.word_last`` stuck at 1, release 1.1's 107). The base top's recorded figures
equal run 095's but for two that the slew repair of commit 549c846 moved:
cell area 6,419.9 um2 (6,419.8) and wire length 2.12278 m (2.12277).

The tops' open item
-------------------

Sign-off's port-skew item, tried again as its notes ask, is the tops' only
open item. Its figures, with the project's own check beside them:

.. code-block:: text

   base top      sign-off: worst about its mean, mean, port registers judged      own check: worst, mean, registers
   SS            94.3 ps  586.0 ps  1,185, all over (fail, 'tool:' row)            22.5 ps  710.0 ps  1,190  pass
   TT            70.2 ps  436.6 ps  1,185, 935 over (fail, 'tool:' row)            14.9 ps  528.2 ps  1,190  pass
   FF            56.9 ps  351.1 ps  1,185, none over (pass)                        10.5 ps  424.2 ps  1,190  pass
   drop's top
   SS            94.9 ps  590.7 ps  1,185, all over (fail, 'tool:' row)            15.4 ps  712.0 ps  1,190  pass
   TT            68.1 ps  443.2 ps  1,185, 951 over (fail, 'tool:' row)             7.6 ps  534.6 ps  1,190  pass
   FF            53.9 ps  357.9 ps  1,185, none over (pass)                         7.2 ps  431.9 ps  1,190  pass

Sign-off's mean equals, at every corner, the mean clock arrival over all
5,795 sinks of ``clk`` at the top (run 094's measurement, which this run's
extraction repeats to the hundredth of a picosecond: 586.04, 436.59 and
351.08 ps). That mean takes in the 553 registers that the configuration lists
as offsets and the 277 lockup latches, all on the early branch about 540 ps
ahead of the balanced tree, so it sits about 78 ps at SS ahead of the
balanced tree's own mean (663.7 ps), and the port registers on the balanced
tree all lie late of it. This is an inference from matching figures; the
rows in ``signoff/pending`` stay 'tool:' with them.

Clock arrival on the base top
-----------------------------

With sign-off's extraction of the base top, the open timer gives these mean
arrivals after the ``clk`` pin (the integration notes carry them):

.. code-block:: text

                                       SS        TT        FF
   early branch, 553 registers         123.1     88.6      69.8 ps   (worst 125.5 ps at SS)
   lockup latches, 277 (fall - T/2)    117.5     87.9      70.8 ps
   balanced tree, 4,965 registers      663.7     494.8     398.1 ps
   clk port registers, 1,190           710.0     528.2     424.2 ps  (own check)
   cfg_clk port registers, 83          341.5     248.0     195.5 ps  (own check)

The early branch's worst register, ``u_proj_intake.skid_data_q[246]``, has
125.5 ps of insertion at SS, over the specification's 120 ps, because the
latches share the branch's 16 leaves. ``proj_ready`` leaves at 278.5 ps
against its 376 ps (97.5 ps in hand, the open timer on sign-off's
extraction), and sign-off's constraint and slack groups pass. The pending
list has the row.

Own checks
----------

.. code-block:: text

   idx_partition: every floorplan and scan target met
   pass  SLVT share             0.4% of 55460 cells, at most 32%
   tropicbird_idx: every floorplan and scan target met
   scan shift: every chain shifts in order                      (both levels)
   pass  SLVT share             23.2% of 55437 cells, at most 32%
   flat timing func SS: met     setup WNS 74.7 ps, hold WNS 18.1 ps
   flat timing func FF: met     hold WNS 6.2 ps
   flat timing shift SS, FF:    met
   port skew: met at corners SS TT FF                           (cfg_clk worst 5.2 ps of 250)
   tropicbird_idx: control outputs known in all 512 cycles after reset
   bench in four states: 12 runs and four two-state starts pass
   intake assertions: all 12 runs pass

   drop, idx_partition: every floorplan and scan target met; SLVT 0.4% of 59848 cells
   drop, tropicbird_idx: every floorplan and scan target met; scan shift: every chain shifts in order (both levels)
   pass  SLVT share             27.1% of 55470 cells, at most 32%
   flat timing func SS: met     setup WNS 74.0 ps, hold WNS 19.9 ps
   flat timing func FF: met     hold WNS 6.6 ps
   flat timing shift SS, FF:    met
   port skew: met at corners SS TT FF                           (cfg_clk worst 1.6 ps of 250)
   frozen layout: the outline, pins and macros are the base's   (both levels)
   four-state runs, the drop's assertion check and the intake assertions: every run passes

In flat timing the drop top's port paths, which the check only shows
because it takes their reference from a mean that counts the partitions'
registers and leaves them to sign-off's run of the top, read -3.6 ps of hold
at FF (base: +18.0 ps). Sign-off's slack and constraint groups, which time
them from the top's own registers, pass.

Targets of the release
----------------------

.. list-table:: The tops, release 1.1 (run 084) and release 1.2 (this run)
   :header-rows: 1

   * - Figure
     - Base, 1.1
     - Base, 1.2
     - Drop, 1.1
     - Drop, 1.2
   * - Placed cells
     - 58,708
     - 55,437
     - 58,452
     - 55,470
   * - Hold-repair cells
     - 7,829 (13.3%)
     - 3,996 (7.2%)
     - 8,633 (14.8%)
     - 3,755 (6.8%)
   * - Sign-off setup at SS, hold at FF
     - +60.3, +2.1 ps
     - +78.8, +6.2 ps
     - +60.1, +3.2 ps
     - +74.3, +6.6 ps
   * - Flat timing: func SS setup, FF hold
     - +59.9, +6.9 ps
     - +74.7, +6.2 ps
     - +59.9, +6.1 ps
     - +74.0, +6.6 ps
   * - Slice power at the workload
     - 249.4 mW
     - 249.2 mW
     - 250.9 mW
     - 251.4 mW, worse
   * - SLVT share of the top's cells
     - 16.7%
     - 23.2%, worse
     - 17.3%
     - 27.1%, worse
   * - Cell area
     - 6,991.9 um2
     - 6,419.9 um2
     - 6,770 um2
     - 6,491.0 um2

Flat timing's FF hold on the base falls from +6.9 to +6.2 ps, still met.
Two figures got worse: the SLVT share, still under 32%, which run 097 takes
back after the release, and the drop's slice power, 0.44 mW over release
1.1's, of which the drop top's own cells are 15.88 mW (251.38 mW less eight
partitions of 29.44 mW; run 097's recovery gives 15.40 mW on that top, which
would bring the slice to 250.9 mW, release 1.1's figure). The hold-repair classes before and after are in run 094.

CI
--

A dry run of ``.ci/run`` from a fresh clone of commit a40983f, with an empty
home and two threads a step, passed 22 of 22 steps in 23 minutes, beside this
run's sign-off of the base partition.

Hand-off
--------

``make handoff`` wrote both revisions' views (GDS, routed netlists, SDC of
each mode, SPEF, LEF and Liberty of both levels, manifest) into
``build/handoff/base`` and ``build/handoff/drop``, with status 0.

A disturbance, and how it was checked
-------------------------------------

At 08:30, to save time at the end, we started the base's part of the
hand-off by hand in the same folder with four threads. The thread count is
an input of every stage, so that runs repeat exactly, and the base's stamps
changed: the base was being rebuilt with four threads when we stopped it at
08:45. The run's drop then needed the base's floorplan and rebuilt the base
with eight threads, and its checks and ``make handoff`` rebuilt the base's
top. The rebuilt layouts equal those that sign-off judged: the partition's
final DEF hashes ``6c9e42ec789ab285`` and its LEF and three Liberty views as
before, and the base top's final DEF ``3b94166a85de18ca``, as measured at
06:26 before the disturbance. The base's sign-off reports and own checks
come from before it. The run's total time grew by about 20 minutes.
