101: release 1.4, make signoff from a clean checkout
====================================================

Release 1.4 is commit 7e7fe9c: the register port mended for a request held
high through ``cfg_rst_n`` (below), on main's layout flow of run 100 (the
top's repairs without the router's noise cures, key bus and input stations,
the result merge guide, placement padding and spaced reset inputs, and the
partition's 15 ps skew bound and ECO setup repair to 170 ps). We cloned it
into an empty folder and ran ``make signoff SIGNOFF_ARGS=--record THREADS=8``
there from 16:34 UTC, one sign-off run at a time, then ``make handoff
THREADS=8``. ``make signoff`` ended at 19:41 with status 0 and ``make handoff`` at 19:45 with status 0. Sign-off's four runs took 51, 43, 28 and 35 minutes, and each level's layout 2 to 5 minutes. Sign-off is still version 1.6d.

The clone stood outside the folder that holds the locked limits, so the
base's two runs found no lock to compare (``N/A lock``). We then placed the
lock beside the clone, and ``signoff run ... --only lock`` on the same clone
passed for both base levels (3 of 3 items each); the drop's two runs
compared it in full. A first start of this run, on commit 5cbda38, was
stopped during the partition's sign-off when the register port bench found
the sample lost at the reset's first edge, and its results were discarded.

.. image:: 101_top_final.png
   :width: 480

.. image:: 101_drop_top_final.png
   :width: 480

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS idx_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN tropicbird_idx (not signed off): 27 passed; open: clocks; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS idx_partition_drop: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN tropicbird_idx_drop (not signed off): 29 passed; open: clocks; not applicable: antenna, rebuilt, faults, record

Both tops are open only on the port-skew item, the ``tool:`` rows of the
pending list, tried again here: 83.1 and 63.3 ps at SS and TT on the base
and 86.5 and 68.1 ps on the drop, FF met on both, while the own check reads
at most 6.3, 6.5 and 7.2 ps on the base and 9.5, 11.4 and 13.1 ps on the
drop. The mutant groups keep release 1.3's survivors: 21 and 103 on the base
top (96.7% and 95.0%), ``word_last`` on the drop's top (now numbered 106,
100% and 95.0%), and at the partition 7, 10, 93, 99, 106 and 107 (90.0% and
80.0%). The register port's change added no survivor. Coverage is 100% of
lines at every level. At the tops 99.5% of branches are covered, and one of
the two branches left is the register port's wait for ``reg_req`` low,
which the locked testbench never reaches because it lowers ``reg_req`` with
the reset. The register port bench covers it. DRC, LVS, IR drop,
electrical, slack, power, gate-level and frozen-layout groups pass at every
level where they apply. The static IR drop at the tops is 0.80% and 0.82% on
VDD and 0.88% and 0.89% on VSS.

Register port held through ``cfg_rst_n``
----------------------------------------

A request that the register master held high through a reset of
``cfg_clk`` alone was answered 10 or 11 ``cfg_clk`` edges after the release,
and a write that the ``clk`` half had already made was made again. The
interface document says such a request waits until ``reg_req`` has fallen
and risen again. ``reg_port`` cleared its capture of ``reg_req`` in the
reset, and its handshake restarts waiting for the pin to be seen low, so the
first edge after the release read the reset value as a low sample.

The capture now keeps any low sample while the reset is applied, and also
the sample before its own, because ``cfg_rst`` reaches the port two edges
after the assertion (commits 5cbda38 and 7e7fe9c). A request raised in the
first cycle after the release is still taken up at the seventh edge, since
the master lowered the pin during the reset. Both revisions take the change,
because the drop does not patch ``reg_port``.

``make check-reg-port-reset`` is a top-level testbench of its own, run on
both revisions in CI and in ``make signoff``. Its runs, at the rated clocks
and with a ``cfg_clk`` period of 1 and of 15 ``clk`` periods:

.. code-block:: text

   held      request held through a 16-cycle reset asserted at each edge from
             the raise to 4 edges after the answer, 4 phases: no acknowledge,
             no access, then one access after a fall and a rise (88 cases)
   first     request raised 1 ps after the release: taken up at the 7th edge,
             answered once (36 cases)
   lowered   reg_req low for one or two edges at each reset edge 0 to 15:
             taken up at the 7th edge, answered once (207 cases)

Its planted faults each fail with their message:

.. code-block:: text

   capture_cleared   the capture cleared in the reset (the old RTL)      held request accessed
   capture_late      commit 5cbda38, without the earlier sample           lowered request not taken up
   capture_set       the capture set in the reset                         request after the release not taken up
   capture_unreset   the capture without reset                            request after the release not taken up
   ack_ungated       reg_ack without its asynchronous gate                acknowledge in reset

On the old RTL all 88 held cases failed. Two limits found by probes are
listed. At power-up the capture has no known value, so from a two-state
random start (seed 3) a request held high from power-up through the first
reset was answered once. The interface document now says so, and the
pending row ``reg-port-power-up`` keeps it. A sample at the first edge after
the assertion counts only if the synchronizer sees the assertion there,
which RTL simulation cannot show; the document states it like the ``rst_n``
release.

Figures against release 1.3
---------------------------

Sign-off's recorded figures (``runs/signoff.csv``), the flow's cell counts
and the own checks' SLVT share:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, 1.3
     - Base, 1.4
     - Drop, 1.3
     - Drop, 1.4
   * - Partition setup at SS, hold at FF
     - +128.7, +9.1 ps
     - +194.8, +9.3 ps
     - +165.5, +9.0 ps
     - +172.4, +8.7 ps
   * - Partition power, cell area
     - 29.01 mW, 9,682 um2
     - 29.41 mW, 9,671 um2
     - 29.42 mW, 10,186 um2
     - 29.86 mW, 10,229 um2
   * - Partition placed cells, hold cells
     - 56,222, 4.9%
     - 55,693, 4.5%
     - 60,098, 5.5%
     - 59,993, 4.9%
   * - Top setup at SS, hold at FF
     - +69.8, +8.7 ps
     - +72.8, +7.6 ps
     - +70.7, +6.3 ps
     - +74.2, +9.8 ps
   * - Top cell area, synthesized cells
     - 6,569.7 um2, 17,565
     - 5,187.0 um2, 17,980
     - 6,464.9 um2, 17,511
     - 5,139.4 um2, 17,939
   * - Top placed cells, hold cells
     - 56,584, 7.2%
     - 39,382, 7.6%
     - 53,668, 4.3%
     - 39,113, 6.1%
   * - Top SLVT share (own check)
     - 1.7%
     - 0.9% (partition 1.1%)
     - 2.0%
     - 1.1% (partition 1.2%)
   * - Slice power at the workload
     - 246.04 mW
     - 248.34 mW
     - 250.53 mW
     - 252.98 mW
   * - Bench query cycles (sustained workload)
     - 4,395
     - 4,395
     - 4,331
     - 4,331

The base partition's setup slack is back above release 1.2's +173.0 ps and
the drop top's hold above its +6.6 ps, so the pending rows
``partition-setup-1.3`` and ``drop-top-hold-1.3`` leave the list. The base
top's hold cells are 7.6% of its cells (9.99% in run 100's working build),
and the row ``top-hold-cells`` leaves too. Several figures are worse than in
release 1.3 but within their limits: the base top's hold, the drop
partition's hold, both slices' power (from the partitions, 0.4 mW each more
after the 15 ps skew bound, while the top's own cells take about 1 mW less),
the drop top's hold-cell share, the latches' margin (below) and the
synthesized top cells. The pending row ``worse-than-1.3`` gives each one.
No attempt at them was made in this release, which was held to the register
port's mend.

Routing
-------

Both tops' first global routes end with no overflow (0 / 0 / 0), and so do
their route stages after design and timing repair, with 29 and 22
design-repair buffers (release 1.3: 16,730 and 14,902). The drop's ECO ends
with none. The base's ECO ends one track over on one gcell edge in the
spine at (470.3, 221.2) um, where run 100's working build had it at the
bottom row's pin edge, so the row ``top-route-margin`` stays. Detailed
routing clears it, and sign-off's routing and DRC groups pass.

Clock arrivals and the intake's latches
---------------------------------------

Mean clock arrivals after the ``clk`` pin at SS, TT and FF. The branches'
rows are means of sign-off's own sink arrivals over the registers that
``make report-clock-arrivals`` lists, and the port registers' rows the own
port-skew check's, as in run 099:

.. code-block:: text

   base top                               SS        TT        FF
   early branch, 553 registers            109.6     80.4      64.2 ps   (release 1.3: 107.4, 78.8, 63.0)
   lockup latches, 277                    106.2     79.9      65.2 ps   (104.4, 78.5, 64.1)
   balanced tree, 4,965 registers         655.0     488.8     393.0 ps  (645.6, 486.0, 394.1)
   clk port registers, 1,190              694.9     518.5     416.6 ps  (688.6, 518.4, 420.1)
   cfg_clk port registers, 83             364.9     268.5     213.8 ps  (343.1, 250.5, 198.4)
   drop's top
   early branch, 553 registers            106.5     78.1      62.5 ps
   balanced tree, 4,999 registers         658.4     492.5     396.4 ps
   clk port registers, 1,190              697.7     521.0     418.2 ps

The early branch's insertion at SS is 109.6 ps on average and 111.7 ps at
the worst on the base, and 106.5 and 109.0 ps on the drop, under the
specification's 120 ps. Run 100's port-register mean of 758.0 ps at SS is
not repeated here: the release's tree sits 6 ps later than release 1.3's.
The crossing's worst paths, from ``make report-clock-arrivals`` (commit
ad7cd05) in the open timer on sign-off's parasitics, one corner a session,
with the constraints' derates:

.. code-block:: text

                                     base top                       drop's top
   latch to command register, hold  SS +47.3  TT +178.4  FF +255.5   SS +57.6  TT +186.2  FF +261.3 ps
   head flop to its latch, hold     SS +45.9  TT  +30.0  FF  +19.2   SS +45.3  TT  +29.4  FF  +19.1 ps
   latch to balanced tree, setup    SS +380.4 TT +449.1  FF +484.9   SS +389.1 TT +457.5  FF +495.3 ps

The latches' slow-corner margin fell from 73.2 to 47.3 ps on the base (81.4
to 57.6 ps on the drop). At SS ``lockup_data[201]`` opens at 683.8 ps and
``cmd_data_q[201]`` is clocked at 701.4 ps, 17.6 ps later, where release
1.3's worst pair was 2.3 ps apart. 47.3 ps is still 4% of the period, so the
interface document's high phase of at least 46% stands, with 0.3 ps to
spare. The documents carry the new figures.

Own checks
----------

``make signoff`` ran every own check of both revisions after their sign-off
runs, with ``make -k``, and ended with status 0: each one passed.

.. code-block:: text

   floorplan and scan targets   both levels, both revisions: every target met
   scan shift                   both levels, both revisions: every chain shifts in order
   Vt share                     partitions 1.1% and 1.2% SLVT, tops 0.9% and 1.1%
   flat timing, func SS         base setup +69.0 ps, hold +24.7 ps; drop +69.9, +25.9 ps
   flat timing, func FF         base hold +7.6 ps (ports +29.0); drop +8.7 ps (ports +14.4)
   flat timing, shift           met at SS and FF on both
   port skew                    base 6.3, 6.5, 7.2 ps; drop 9.5, 11.4, 13.1 ps at SS, TT, FF
   four-state and reset runs    every test, control outputs known after reset
   intake assertions            every test
   block-order testbench        every order passes on the RTL and the synthesized netlists
   register port bench          held and first on both revisions (the release's two runs)
   drop assertions, frozen      pass; the outline, pins and macros are the base's

The ``lowered`` run and the slow-clock runs of the register port bench came
after the release commit (commits 8be3100 and 802cef6) and change no RTL.
They pass on the release's RTL and run in CI. ``make
check-workload-seeds`` and the mutant proofs are not part of ``make
signoff``. CI ran the workload seeds on commit 802cef6 (28 of 28 steps in
23 minutes from a clean clone with an empty home, beside this run's
sign-off), and again on the release record's commit 598e995 (28 of 28 in
15 minutes, with nothing beside it). The mutant proofs were not run.

Hand-off
--------

``make handoff`` wrote both revisions' views into ``build/handoff``. Each
manifest names commit 7e7fe9c "with uncommitted changes", which are the
figures that ``--record`` wrote into ``runs/signoff.csv`` (committed with
this record). The GDS digests:

.. code-block:: text

   base  idx_partition.gds   5f6070b8f90279f7a96791b0c8832552fe9fc168a8268bba97b3320dac8e148d
   base  tropicbird_idx.gds  acc2044711eb818aa6a5bec0a53c4ff69090dc3e4740ab1ff16e345551793e65
   drop  idx_partition.gds   a7d72569fcc7787de61cd7fc5ed66a99984d6fac95b1fe4a7de33958ed5b1dc0
   drop  tropicbird_idx.gds  83b595ff3b6da0e5b83cbba03b56fb517551c8273d11dac81ba99e4a3b19cc55

Not run for this release: any variation of the ``clk`` duty cycle in the
latches' timing, and noise or crosstalk analysis (row ``coupled-noise``).
