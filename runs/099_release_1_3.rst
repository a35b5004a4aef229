099: release 1.3, make signoff from a clean checkout
====================================================

Release 1.3 is commit 973f872: the bound scan in bit-reversed order of the
local index in both revisions, the block-order testbench, and the top's flow
changes of run 098 (the clock tree's root beside the ``clk`` pin, the ECO's
setup repair before the threshold recovery of commit 73d1556). We cloned it
into an empty folder and ran ``make signoff SIGNOFF_ARGS=--record THREADS=8``
there from 20:58 UTC, one sign-off run at a time, then ``make handoff
THREADS=8``. ``make signoff`` ended at 01:58 with status 0, and ``make
handoff`` at 01:59 with status 0. Sign-off's four runs took 44, 72, 57 and
69 minutes, and each level's layout 4 to 15 minutes. Sign-off is still
version 1.6d.

Every layout of the release equals run 098's working build of the same level
byte for byte (final DEF ``9cef6dfd8885d6b2`` and ``29b5c47b1ddd5990`` for the
base's partition and top, ``4b936c8af28f13ae`` and ``20425486b9a9d59f`` for
the drop's), so that run's worst
paths, pictures and hold classes stand for this release, and this run adds
the whole sign-off runs, the recorded figures and the hand-off.

.. image:: 099_top_final.png
   :width: 480

.. image:: 099_drop_top_final.png
   :width: 480

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS idx_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN tropicbird_idx (not signed off): 28 passed; open: clocks; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS idx_partition_drop: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN tropicbird_idx_drop (not signed off): 29 passed; open: clocks; not applicable: antenna, rebuilt, faults, record

Both tops are open only on the port-skew item, the ``tool:`` rows of the
pending list. Each run recorded its figures (``--record``), so the record
groups are not applicable, and the base top's levels group, which failed in
run 098 on the partition's record, passes. Both partitions' mutant groups
pass: the base partition 90.0% of all and 80.0% of control mutants, with
``u_store.scan_step[1]`` now caught by the block-order testbench, and the
drop partition 96.7% and 85.0%. The tops keep release 1.2's survivors (21
and 103 on the base, 96.7% and 95.0%; 106, ``word_last``, on the drop, 100%
and 95.0%). Coverage is 100% of lines at every level and 99.5% of branches
at the tops. DRC, LVS, IR drop, electrical, slack, power, gate-level and
frozen-layout groups pass at every level where they apply.

Figures against release 1.2
---------------------------

Sign-off's recorded figures (``runs/signoff.csv``), and the own checks' for
the SLVT share:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, 1.2
     - Base, 1.3
     - Drop, 1.2
     - Drop, 1.3
   * - Partition setup at SS, hold at FF
     - +173.0, +9.3 ps
     - +128.7, +9.1 ps
     - +150.8, +9.3 ps
     - +165.5, +9.0 ps
   * - Partition power, cell area
     - 29.38 mW, 9,666 um2
     - 29.01 mW, 9,682 um2
     - 29.44 mW, 10,182 um2
     - 29.42 mW, 10,186 um2
   * - Partition placed cells, hold cells (run 098's layouts)
     - 55,460, 4.0%
     - 56,222, 4.9%
     - 59,848, 4.4%
     - 60,098, 5.5%
   * - Top setup at SS, hold at FF
     - +78.8, +6.2 ps
     - +69.8, +8.7 ps
     - +74.3, +6.6 ps
     - +70.7, +6.3 ps
   * - Top cell area, synthesized cells
     - 6,419.9 um2, 17,641
     - 6,569.7 um2, 17,565
     - 6,491.0 um2, 17,527
     - 6,464.9 um2, 17,511
   * - Top placed cells, hold cells (run 098's layouts)
     - 55,437, 7.2%
     - 56,584, 7.2%
     - 55,470, 6.8%
     - 53,668, 4.3%
   * - Top SLVT share (own check)
     - 23.2%
     - 1.7% (partition 0.4%)
     - 27.1%
     - 2.0% (partition 1.1%)
   * - Slice power at the workload
     - 249.19 mW
     - 246.04 mW
     - 251.38 mW
     - 250.53 mW
   * - Bench query cycles (sustained workload)
     - 4,306
     - 4,395
     - 4,319
     - 4,331

The early branch's insertion at SS is 107.4 ps on average over its 553
registers and 109.4 ps at the worst on the base's top, and 108.4 and
111.1 ps on the drop's, under the specification's 120 ps (release 1.2:
123.1 and 125.5 ps). The tops' SLVT share is back under release 1.1's
(16.7% and 17.3%), and the drop's slice power under release 1.1's
250.94 mW, so the rows ``early-branch-insertion``, ``slvt-share-1.2`` and
``drop-slice-power-1.2`` leave the pending list with this release.

Three figures are worse than in release 1.2 and stay in the pending list
with their cause and three attempts each (sections below): the base
partition's setup slack (+128.7 against +173.0 ps), the drop top's hold
slack (+6.3 against +6.6 ps) and the locked bench's sustained workload
(4,395 against 4,306 cycles, and over the goal at two other seeds).

Clock arrivals and the intake's latches
---------------------------------------

Mean clock arrivals after the ``clk`` pin on sign-off's extraction of the
base's top, from sign-off's sink arrivals (the early branch and the balanced
tree) and the own port-skew check (the port registers). The integration
notes carry them.

.. code-block:: text

                                       SS        TT        FF
   early branch, 553 registers         107.4     78.8      63.0 ps   (release 1.2: 123.1, 88.6, 69.8)
   lockup latches, 277 (fall - T/2)    104.4     78.5      64.1 ps   (117.5, 87.9, 70.8)
   balanced tree, 4,965 registers      645.6     486.0     394.1 ps  (663.7, 494.8, 398.1)
   clk port registers, 1,190           688.6     518.4     420.1 ps  (710.0, 528.2, 424.2)
   cfg_clk port registers, 83          343.1     250.5     198.4 ps  (341.5, 248.0, 195.5)

The balanced tree now reaches its registers 18 ps earlier at SS, and the
latches open 13 ps earlier. The crossing's worst paths, in the open timer on
sign-off's parasitics, one corner a session, with the constraints' derates:

.. code-block:: text

                                      base top                    drop's top
   latch to command register, hold   SS +73.2  TT +189.2  FF +258.1   SS +81.4  TT +201.2  FF +272.1 ps
   head flop to its latch, hold      SS +45.2  TT  +29.2  FF  +18.9   SS +46.7  TT  +30.4  FF  +19.7 ps
   latch to balanced tree, setup     SS +309.9 TT +411.9  FF +465.8   SS +402.2 TT +463.0  FF +493.3 ps

At SS ``lockup_data[34]`` opens at 682.8 ps and ``cmd_data_q[34]`` is
clocked at 685.1 ps. The slow corner's hold margin at the latches rose from
59.6 to 73.2 ps, so the interface document's high phase of at least 46% of
the period keeps its margin. The specification's Clocks and modes section
carries the new figures.

Port skew
---------

Sign-off's port-skew item, tried again as the pending rows ask, with the
project's own check beside it:

.. code-block:: text

   base top   sign-off: worst about its mean, mean, registers over      own check: worst, mean, registers
   SS         95.7 ps  568.3 ps  1,185 of 1,185 (tool: row)             16.5 ps  688.6 ps  1,190  pass
   TT         74.0 ps  427.7 ps    811 of 1,185 (tool: row)             13.9 ps  518.4 ps  1,190  pass
   FF         61.5 ps  346.8 ps     30 of 1,185 (tool: row)             12.8 ps  420.1 ps  1,190  pass
   drop's top
   SS         91.9 ps  567.9 ps  1,185 of 1,185 (tool: row)             17.9 ps  686.8 ps  1,190  pass
   TT         69.8 ps  425.7 ps    569 of 1,185 (tool: row)             17.8 ps  515.2 ps  1,190  pass
   FF         met                                                       17.6 ps  416.4 ps  1,190  pass

Sign-off's mean is again the mean over every sink of ``clk`` (568.35 ps at
SS on the base, from its own sink arrivals), which takes in the 553 listed
offset registers and the 277 latches, all on the early branch. With the
balanced tree 18 ps earlier at SS the worst port register lies further from
that mean, and on the base top the FF corner now fails as well, by 2.7 ps.
The rows stay ``tool:`` rows with these figures.

Own checks
----------

``make signoff`` ran every own check of both revisions after their sign-off
runs, with ``make -k``, and ended with status 0: each one passed.

.. code-block:: text

   floorplan and scan targets   both levels, both revisions: every target met
   scan shift                   both levels, both revisions: every chain shifts in order
   Vt share                     partitions 0.4% and 1.1% SLVT, tops 1.7% and 2.0%
   flat timing, func SS         base setup +69.4 ps, hold +26.4 ps; drop +71.6, +23.1 ps
   flat timing, func FF         base hold +8.7 ps (ports +17.8); drop +7.7 ps (ports +11.2)
   flat timing, shift           met at SS and FF on both
   port skew                    base 16.5, 13.9, 12.8 ps; drop 17.9, 17.8, 17.6 ps at SS, TT, FF
   four-state and reset runs    every test, control outputs known after reset
   intake assertions            every test
   block-order testbench        every order passes on the RTL and the synthesized netlists
   drop assertions, frozen      pass; the outline, pins and macros are the base's

The drop top's port paths, which flat timing shows and leaves to sign-off,
read +11.2 ps of hold at FF (-3.6 ps in release 1.2, run 096).

The sustained workload at other seeds
-------------------------------------

The locked bench draws its workload from its own generator, seeded by
``+seed`` (1 unless given). The model now reproduces that draw and times
the selector by its passes over the table (commit 73e4a40,
``--workload-spread``), and a probe ran the bench itself at seeds 1 to 100
on the RTL of release 1.2 and of this release, each run on one core:

.. code-block:: text

   RTL, base                  seed 1   mean   median   90%    worst   over 4,499
   release 1.2, index order    4306    4353    4308    4430    4434       0
   release 1.3, bit-reversed   4395    4364    4398    4402    4530       2
   hold the first pick to 16   4428    4333    4307    4402    4435       0   (trial copy)
   hold the first pick to 32   4371    4375    4371    4372    4499       0   (trial copy)

Release 1.3 misses the goal at two of the hundred seeds: seed 2 takes 4,530
cycles (34 blocks in partition 7) and seed 32 takes 4,523 (34 in
partition 0). The trace gives the cause, which replaces run 098's
inference. The selector passes over the table at eight entries a cycle, and
in its first pass it sees a bound only if the scan wrote it before the pass
reached its group. In bit-reversed order the scan writes locals 128 and 192
just before the first pass reaches groups 16 and 24, so every partition
takes its first block at cycle 37 from those two bounds alone. In seed 1 all
eight such picks rank under the final threshold, and two partitions score a
33rd block. In index order the first pass sees nothing, and the first pick
waits to cycle 69 for the best of locals 0 to 5. The same mechanism fits the
oldest-highest row's 33 blocks in run 098, but that case was not traced.

``make check-workload-seeds`` (commit 546973d) now runs the locked bench
at seeds 1 to 100 and compares the misses with a list in
``tests/cases/workload_seeds``. It fails on a new miss, on a listed miss
that meets the goal or changes its cycles, and on a run that ends without
its figure, and its planted wrong lists fail it. On the release's RTL:

.. code-block:: text

   base  workload seeds: 100 run, 100 with a figure, mean 4364.1, median 4397.5, worst 4530 (seed 2), 2 over 4499, listed misses confirmed 2 of 2
   drop  workload seeds: 100 run, 100 with a figure, mean 4339.6, median 4338, worst 4365 (seed 35), 0 over 4499, listed misses confirmed 0 of 0

The drop's figure is the slowest of its four packed-sequence queries. Its
bench also runs a whole-slice query, which it does not hold to the goal:
over the same seeds that query takes 4,271 to 4,524 cycles, 4,524 at seed 32
with 34 blocks in partition 0, the base's miss carried into the drop. The
check does not read that query; the pending row lists it. CI runs the base's
hundred seeds and the check's faults.

The three attempts, in the model with pass timing and on trial copies of
the bound table that were not committed:

- Hold the first pick until 16 bounds are written: the best mean (4,333
  cycles) and no seed over the goal on the RTL (worst 4,435), newest highest
  4,305 cycles, but seed 1 rises to 4,428 and the model's random row to
  4,559.
- Hold it until 32 bounds: every seed at 4,367 to 4,499 on the RTL, exactly
  the goal at the worst, the contiguous orders at 4,367 and the drop's
  packed sequences 66 cycles slower.
- Alternating ends: no gain on the workload (model 4,399), and the
  middle-highest order rises to 5,295 cycles. It moves the miss to another
  order.

None removes the cause, a first pick made with the table half seen. A first
pick gated on a count of writes and one whole pass after them was neither
modelled nor tried.

The base partition's setup
--------------------------

The partition's worst path runs from ``thr_score_q[0]`` through the abandon
compare into ``u_regs.abandoned[31]``, and its launch clock arrives 47 ps
after its capture clock (283.0 against 235.6 ps at SS). Three attempts on
working builds, each judged at the partition and then at the top's global
route:

.. code-block:: text

   attempt                                     partition setup   top
   ECO setup repair to 170 ps (run 098)        +177.5 ps         GRT-0232 near (452.6, 169.9) um
   clock tree skew bound 15 ps instead of 30   +194.6 ps (flow)  GRT-0232 near (220.0, 168.7) um, at 4 and 8 threads
   the same, full global route after the
   top's design repair                         +194.6 ps (flow)  GRT-0116, 1% of the die over, up to 159% near (220.0, 167.6) um

The skew bound removes the cause at the partition, with 4.5% hold cells
instead of 4.9% (2,530 of 55,693), but each attempt changes the partition's
views, and the top's global route then fails in the spine. On the release
top the design repair on the global routes inserts 16,730 buffers, and the
incremental route that follows leaves 5,531 tracks of overflow (on the
drop's top 14,902 buffers and 4,034 tracks), which detailed routing clears (no router violation, sign-off's DRC group passes).
The top has little routing margin in the spine, and a changed partition
moves its placement enough to lose it. That is a weakness of release 1.2's
top structure, which this release keeps, and the pending list now names it.

The drop top's hold
-------------------

The drop top's worst hold path at FF runs from ``mem_key_data[295]`` into
``u_key_stream.beat_data_q[295]``, timed from the port reference register
``u_clk_reset.stage2_q``, +6.3 ps. The ECO repairs hold to 2 ps on the
route's extraction and then reroutes the nets that it touched. We ran the
top's ECO again on the working build with other margins and timed the
result in the open timer on the ECO's extraction, which reads the release's
+6.3 ps exactly:

.. code-block:: text

   ECO hold margin                                   drop top FF hold   hold cells
   2 ps (release 1.3)                                +6.3 ps            2,283
   2 ps, 6 ps more at the input capture registers    +7.7 ps            2,459
   4 ps                                              +9.3 ps            2,373
   3 ps                                              +8.3 ps            2,332
   3 ps, base top                                    +8.7 ps            4,068 (4,062)

Setup stays at +70.7 and +70.2 ps in the flow's timer. ``main`` takes the
3 ps margin after the release (commit 97d2621); neither top has had a
sign-off run with it.

Hand-off
--------

``make handoff`` wrote 23 files for each revision into
``build/handoff/base`` and ``build/handoff/drop``: both levels' GDS, routed
netlists, LEF, Liberty for SS, TT and FF, SDC for ``func`` and ``shift``,
SPEF (one extraction, named for each corner) and the manifest with each
file's SHA-256. Each manifest names commit 973f872 "with uncommitted
changes": the only change in the clone was ``runs/signoff.csv``, which the
``--record`` runs had just written. The GDS hashes, first 16 digits:

.. code-block:: text

          idx_partition.gds   tropicbird_idx.gds
   base   229524e68e840a8a    ca8c5a9a5e21e0a8
   drop   51c4046fb4009797    f0c469acae9f1a62

What failed or was not run
--------------------------

- The worst paths, pictures of the partitions and hold classes were not
  made again: the layouts equal run 098's, whose record has them.
- The crossing's latch figures and the clock arrivals come from the open
  timer on sign-off's parasitics of the base top, which equal run 098's
  beyond their date line; the drop top's latch figures were measured on run
  098's build of the same layout.
- The drop top's hold attempts and the partition's setup attempts ran on
  working builds and were judged in the flow's timer, not in sign-off. The
  3 ps ECO margin on ``main`` has had no sign-off run.
- The hundred-seed probe ran on the simulator, not on the Verilator build
  that sign-off's bench group uses, and the drop ran at seed 1 only in the
  probe (the seed check then ran it at all hundred). Alternating ends was
  not run on the RTL.
- ``make check-mutant-proofs`` was not run again; its rows are as in run 098.
- The tops' clock tree, port budgets and the other own checks are judged
  by the release run alone; no duty-cycle sweep was run.
