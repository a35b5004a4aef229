097: threshold recovery in the top's ECO
=========================================

Release 1.2's tops carry more SLVT cells than release 1.1's: 23.2% of the
base top's cells against 16.7% (run 095), and 27.1% of the drop's
against 17.3% (runs 084, 096). Both stay under the specification's 32%, but the
share got worse, which the release's targets do not allow. This run finds
where the cells come from and takes them back in the top's ECO. It is not
part of release 1.2: that release's whole sign-off run (096) had started on
commit a40983f before this change existed.

We built both revisions' tops in a working build with six threads, from
release 1.2's layouts, with the partitions unchanged: both partitions' final
DEF hashes as release 1.1's (``6c9e42ec789ab285`` base, ``8543a85fbfa35f26``
drop) after the change. The final layouts are those of commit 73d1556.
Sign-off ran in groups (``--only``), not as a whole.

.. image:: 097_top_final.png
   :width: 480

Where the SLVT cells come from
------------------------------

Counting SLVT cells in each stage's DEF of the base top, release 1.1 (its
rebuild for run 094) against release 1.2 (run 096's clean build):

.. code-block:: text

   stage          release 1.1               release 1.2
   placement       1,148 of 35,638           1,411 of 35,943
   clock tree      3,452 of 34,947           2,953 of 36,026
   routing         9,802 of 58,540          12,887 of 55,278
   final           9,801 of 58,708, 16.7%   12,884 of 55,437, 23.2%

(Every cell of the kit's libraries counts except taps, fill and decap, as
the own threshold check counts them.)

The routing stage adds them. Its setup repair on the global routes sized
18,140 cells, 6,342 of them by threshold alone (release 1.1: 18,378 and
6,117), and in the final layout SLVT buffers stand on 6,178 of the wire
buffering's nets against 4,200, and on 4,053 of setup repair's buffers
against 3,330. The global routes read the spine's long wires slower than
extraction does (the top's settings note 60 to 80 ps on the key wires), so
the repair there buys speed that the routed top does not need: after
extraction 11,961 of the base top's 12,887 SLVT cells lie on paths with more
than 88 ps of setup slack, most of them over 220 ps (below). 3,271 fewer hold
cells, all LVT delay cells, account for the rest of the rise in the share:
9,801 SLVT cells among 55,437 would already be 17.7%.

Attempts
--------

1. The router's own power recovery (``repair_timing -recover_power 100``) in
   the ECO, before hold repair, with a setup margin of 70 ps: it resized
   17,850 cells, left the worst endpoint at 65.3 ps, under the margin, and
   took the whole repair back. Nothing changed.
2. The same with a margin of 62 ps: 17,920 cells resized, the worst endpoint
   at 59.8 ps, and again the whole repair taken back.
3. An own step in the ECO (``flow/eco.tcl``, ``eco_vt_margin``): each SLVT
   cell goes to its LVT twin, which has the same footprint and pins, so no
   wire moves. It goes in steps of the cell's setup slack from 400 ps down;
   after each step the cells on every path under the margin, and the drivers
   of any pin over its slew or load limit, go back. Untimed cells and clock
   nets keep their cells. Hold repair follows. The top sets a margin of 70 ps.

Attempt 3 is what commit 73d1556 keeps. Its steps on the base top:

.. code-block:: text

   threshold recovery above 400 ps: 2892 cells to LVT, setup WNS 74.6 ps
   threshold recovery above 300 ps: 3085 cells to LVT, setup WNS 74.6 ps
   threshold recovery above 220 ps: 4346 cells to LVT, setup WNS 70.6 ps
   threshold recovery above 170 ps: 843 cells to LVT, setup WNS 70.6 ps
   threshold recovery above 140 ps: 252 cells to LVT, setup WNS 70.6 ps
   threshold recovery above 120 ps: 268 cells to LVT, setup WNS 70.6 ps
   threshold recovery above 105 ps: 211 cells to LVT, setup WNS 70.6 ps
   threshold recovery above 95 ps: 42 cells to LVT, setup WNS 70.6 ps
   threshold recovery above 88 ps: 22 cells to LVT, setup WNS 70.6 ps
   threshold recovery above 82 ps: 0 cells to LVT, setup WNS 70.6 ps

Results
-------

.. list-table:: Both tops, release 1.2 (runs 094 to 096) and with the recovery (this run)
   :header-rows: 1

   * - Figure
     - Base, 1.2
     - Base, recovered
     - Drop, 1.2
     - Drop, recovered
   * - SLVT cells (the flow's count at the ECO)
     - 12,887
     - 926
     - 15,052
     - 2,297
   * - SLVT share (own check)
     - 23.2%
     - 1.7% of 55,430
     - 27.1% of 55,470 (run 096)
     - 4.1% of 55,456
   * - Hold cells
     - 3,996 (7.2%)
     - 3,989 (7.2%)
     - 3,755 (6.8%)
     - 3,741 (6.7%)
   * - Sign-off setup slack at SS
     - +78.8 ps
     - +70.5 ps
     - +74.3 ps
     - +69.1 ps
   * - Sign-off hold slack at FF
     - +6.2 ps
     - +8.8 ps
     - +6.6 ps
     - +9.1 ps
   * - Top's own power (sign-off's power group, without the partitions)
     - 14.13 mW, leakage 0.294 mW
     - 13.72 mW, leakage 0.095 mW
     - 15.88 mW (run 096: 251.38 mW less 235.50 mW of partitions)
     - 15.40 mW, leakage 0.109 mW

Sign-off's slack (42 of 42), electrical (13 of 13) and power groups pass on
both recovered tops. Sign-off's power figure on a top adds the partitions'
own recorded power when their sign-off report lies in the build; the
working build had none, so its figure is the top's cells alone. Release
1.2's is 249.19 mW less 235.06 mW of partitions, from its power group run on
the release build (commit a40983f). With the release's partitions the
recovered base slice would read 248.77 mW.

Own checks on the recovered base top, rebuilt from commit 73d1556 (its final
DEF hashes as the working build's, ``126b8f25a653bdbd``):

.. code-block:: text

   tropicbird_idx: every floorplan and scan target met   (5,593 flops on chains, 277 latches left out)
   scan shift: every chain shifts in order
   pass  SLVT share             1.7% of 55430 cells, at most 32%
   flat timing func SS: met     setup WNS 70.7 ps, hold WNS 26.5 ps
   flat timing func FF: met     hold WNS 8.8 ps
   flat timing shift SS, FF:    met
   pass  clk at SS              mean 710.0 ps over 1190 registers, worst -22.5 ps of 58.8
   pass  clk at TT              mean 528.2 ps, worst -14.8 ps
   pass  clk at FF              mean 424.1 ps, worst -10.4 ps
   port skew: met at corners SS TT FF   (cfg_clk worst 5.2 ps of 250)

The same on the recovered drop's top, rebuilt from commit 73d1556 (final DEF
``533c673a936b9662``, as the working build's):

.. code-block:: text

   tropicbird_idx: every floorplan and scan target met
   scan shift: every chain shifts in order
   pass  SLVT share             4.1% of 55456 cells, at most 32%
   flat timing func SS: met     setup WNS 69.2 ps, hold WNS 25.9 ps
   flat timing func FF: met     hold WNS 9.1 ps
   flat timing shift SS, FF:    met
   pass  clk at SS              mean 711.9 ps over 1190 registers, worst +15.4 ps of 58.8
   pass  clk at TT              mean 534.4 ps, worst +7.6 ps
   pass  clk at FF              mean 431.8 ps, worst -7.2 ps

The first scan-shift run here failed on the top's four ``clk`` chains
(first bit after 1,381, 1,399, 1,362 and 1,368 shifts against 1,378 and
1,376). That run followed ``make check-floorplan-tropicbird_idx``, which
rebuilt the placement and with it the chain report, while the final netlist
stayed from the earlier build; the report's lengths were those of the
stitch after placement, which the clock-tree stage redoes leaf by leaf. On the rebuilt top the check
passed three times. The check targets do not rebuild the layout they read,
so a check run alone after a partial rebuild can mix stages; ``make
signoff`` builds every layout before its checks.

CI
--

A dry run of ``.ci/run`` from a fresh clone of commit 73d1556, with an empty
home and two threads a step, passed 22 of 22 steps in 24 minutes, beside
run 096's sign-off of the drop's partition.

What was not run
----------------

No whole sign-off run has been made on commit 73d1556, so DRC, LVS, IR drop,
the clocks group and the mutant and bench groups have not seen these
layouts. They change no wire, only cell masters of the same footprint, and
the GDS merge takes each cell's layout from the kit.
