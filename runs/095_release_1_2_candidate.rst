095: release 1.2 candidate, make signoff from a clean checkout (base only)
=========================================================================

We cloned commit 3da20c7, the candidate for release 1.2, into an empty folder
and started ``make signoff SIGNOFF_ARGS=--record THREADS=8`` there at 01:18
UTC, one sign-off run at a time. The base's two levels were built and signed
off. We stopped the run before the drop's levels, because they could not
finish in the time left, so this run is not release 1.2. Sign-off is still
version 1.6d.

.. image:: 094_top_final.png
   :width: 480

The base's top here is the layout of run 094, and its flow figures equal that
run's: 3,996 hold cells, 7.2% of 55,437 placed cells.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS idx_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL tropicbird_idx (not signed off): 27 passed; failed: electrical; open: clocks; not applicable: frozen, antenna, rebuilt, faults, record

The partition's recorded figures equal release 1.1's, so ``runs/signoff.csv``
kept its partition rows.

The base's top
--------------

.. code-block:: text

   PASS  lock, size, structure, design, bench (16 of 16), coverage, equiv, crossings, placement, rtl,
         parasitics, slack (42 of 42), corners, gatesim (24 of 24), grid, power, macros, mutants,
         ir, lvs, exceptions, constrained, sdc, routing, drc (4,885 s), levels, goals
   FAIL  electrical   11 of 13 items passed, 429 s
           fail slew/func/SS: 2 pins over; worst _18167_/A1 0.322 ns (at most 0.32), _29814_/A1 0.322 ns (at most 0.32)
           fail slew/shift/SS: 2 pins over; worst _18167_/A1 0.322 ns (at most 0.32), _29814_/A1 0.322 ns (at most 0.32)
   OPEN  clocks       14 of 16 items passed, 2278 s
           fail port_skew/func/SS/clk: 0.094317 ns (at most 0.0588), u_key_stream.beat_data_q[127]$_DFF_P_/CLK at 0.6804, mean 0.586; 1185 of 1185 port registers over
           fail port_skew/func/TT/clk: 0.070234 ns (at most 0.0588), u_key_stream.beat_data_q[127]$_DFF_P_/CLK at 0.5068, mean 0.4366; 935 of 1185 port registers over
           note: 553 listed registers are not held to the mean arrival
   PASS  mutants      2 of 2 items passed, 1482 s
           note: survivor 21 (all): rtl/slice_regs.sv:99: bit 0 of a constant inverted in 'if (rst) begin', in the logic of u_slice_regs.waiting_q
           note: survivor 103 (control): rtl/bounds_store.sv:125: u_part4.u_store.word_last stuck at 1

.. list-table:: The base's top, release 1.1 (run 093) and this run, as sign-off recorded them
   :header-rows: 1

   * - Figure
     - Release 1.1
     - This run
   * - Setup slack at SS
     - +60.3 ps
     - +78.8 ps
   * - Hold slack at FF
     - +2.1 ps
     - +6.2 ps
   * - Cell area
     - 6,991.9 um2
     - 6,419.8 um2
   * - Cells after synthesis
     - 17,301
     - 17,641
   * - Slice power at the workload
     - 249.4 mW
     - 249.2 mW
   * - Wire length
     - 2.153 m
     - 2.123 m
   * - Timed endpoints
     - 43,973
     - 44,527

``runs/signoff.csv`` now holds these figures for the top, as ``--record``
wrote them. Synthesis gives 340 more cells (the 277 latches and the second
copy of the dispatch decision), and layout 572 um2 less cell area, most of
it the crossing's delay cells. Power at the workload falls by 0.2 mW.

Sign-off's slack on the top is +78.8 ps of setup at SS and +6.2 ps of hold at
FF, against +60.3 and +2.1 ps in release 1.1. Port skew passes at FF now and
misses at SS and TT by more than in release 1.1 (82.7 and 65.2 ps), for the
reason that run 094 gives: the item's mean, 586.0 ps at SS and 436.6 ps at
TT, is the mean over all 5,795 sinks, the 553 listed offset registers and 277
latches among them. Survivor 103 is release 1.1's 104, renumbered by the new
intake's text.

The slew miss
-------------

Both pins are loads of one net, ``_06394_``, which an ``INVx1``
(``_18165_``) drives over about 80 um to two ``OA222x2`` gates and a buffer,
24.8 fF in all. Sign-off reads 322 ps at SS against the 320 ps limit. The
flow's own timer, on the same layout and the flow's extraction, gives that
driver 0 ps of output slew and the loads 42 to 45 ps, so none of the flow's
repairs sees the net. The driver sits behind ``test_mode``, which the
flow's constraints hold at 0, so its timer carries no slew into that cone. A
first attempt, a ``repair_design`` with 5% of slew and load in hand inside
the hold ECO, therefore left the net at 322 ps, and we took it out. Commit
549c846 lifts the case analysis on ``test_mode`` for one ``repair_design`` in
the top's hold ECO and sets it again. It resized three cells on the base's
top and seven on the drop's, and sign-off's electrical and slack groups then
passed on both rebuilt tops:

.. code-block:: text

   base top    PASS  electrical 13 of 13, slack 42 of 42; setup_slack_ns=0.078847 hold_slack_ns=0.00623
   drop's top  PASS  electrical 13 of 13, slack 42 of 42; setup_slack_ns=0.074269 hold_slack_ns=0.006608

The hold cells stay at 3,996 and 3,755, and both partitions' views still hash
as release 1.1's. No whole sign-off run has been made on that commit.

Own checks
----------

.. code-block:: text

   idx_partition: every floorplan and scan target met
   pass  SLVT share             0.4% of 55460 cells, at most 32%
   tropicbird_idx: 1 floorplan and scan target missed
   FAIL  flops on chains        277 flops on no chain: u_proj_intake.lockup_data[0]$_DLATCH_N_ (DLLx1_ASAP7_75t_L), ...
   scan shift: every chain shifts in order                      (both levels, all 37 top chains)
   pass  SLVT share             23.2% of 55437 cells, at most 32%
   flat timing func SS: met     setup WNS 74.7 ps, hold WNS 18.1 ps
   flat timing func FF: met     hold WNS 6.2 ps
   flat timing shift SS: met    setup WNS 1017.6 ps, hold WNS 18.1 ps
   pass  clk at SS              mean 710.0 ps over 1190 registers, worst u_clk_reset.stage1_q$_DFF_PN0_ at 687.5 ps (-22.5), 0 over the 58.8 ps window
   pass  clk at TT              mean 528.2 ps over 1190 registers, worst u_clk_reset.stage1_q$_DFF_PN0_ at 513.3 ps (-14.9), 0 over the 58.8 ps window
   pass  clk at FF              mean 424.2 ps over 1190 registers, worst u_clk_reset.stage1_q$_DFF_PN0_ at 413.7 ps (-10.5), 0 over the 58.8 ps window
   port skew: met at corners SS TT FF                           (cfg_clk worst 5.2 ps of 250)
   tropicbird_idx: control outputs known in all 512 cycles after reset
   bench in four states: 12 runs and four two-state starts pass
   intake assertions: all 12 runs pass

The top's SLVT share rose from 16.7% in release 1.1 to 23.2%, still under
the 32% limit. We have not looked into which cells took it.
The floorplan check counted the 277 lockup latches among the flops that must
sit on a scan chain. Commit 969456b leaves latches out of that count, and on
the rebuilt base top the check then passes (5,593 flops on chains, 8
synchronizer, 8 reset synchronizer flops and 277 latches left out).

CI
--

A dry run of ``.ci/run`` from a fresh clone of commit 17ba4f4, with an empty
home and one thread a step, passed 21 of 22 steps in 43.5 minutes. The one
failure was the same floorplan check on the latches, fixed in 969456b, which
was not run through CI again.

What was not run
----------------

The drop's partition and top were not built or signed off in this run, and
``make handoff`` did not run. We stopped the run at 03:51 UTC, while it built
the drop's partition, after the base's own checks had all run. The drop's top was signed off in the slack
group only (run 094, on the same flow). A whole ``make signoff`` from a clean
checkout of 549c846 or later, for both revisions, is the next step for
release 1.2.
