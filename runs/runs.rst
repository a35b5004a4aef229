Runs
====

One line a run that decided something. Setup and hold are at the slow and
fast corners with 5% derates and the specification's uncertainty; before the
clock tree the clocks are ideal, so hold is not judged there. Overflow and DRC
count come from global and detailed routing, and stay empty until a level is
routed. Area is standard-cell area (taps included) without the macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - `001 <001_first_partition_placement.rst>`_
     - idx_partition
     - 1205cc5
     - placement
     - +151.1
     - 0
     - not judged
     - not routed
     - not routed
     - 9,502
   * - `002 <002_first_top_placement.rst>`_
     - tropicbird_idx
     - 1205cc5
     - placement
     - +74.1
     - 0
     - not judged
     - not routed
     - not routed
     - 5,096
   * - `003 <003_partition_route_signoff.rst>`_
     - idx_partition
     - 7c27a58
     - GDS, sign-off OPEN
     - +203.0
     - 0
     - +16.6
     - 10 edges over adjusted capacity, none over real tracks
     - 0 router, deck pass
     - 11,460
   * - `004 <004_top_route_signoff.rst>`_
     - tropicbird_idx
     - 7c27a58
     - GDS, sign-off FAIL
     - -5.2
     - -8.3
     - +18.0
     - 4,161 edges over adjusted capacity, none over real tracks
     - 0 router, 11,690 deck
     - 8,450
   * - `005 <005_mutants_and_four_state.rst>`_
     - both
     - 08ee2d3
     - testbench only
     - 
     - 
     - 
     - 
     - 
     - 
   * - `006 <006_own_checks_and_ci.rst>`_
     - both
     - b5ae599
     - own checks, CI
     - +1.1 flat
     - 0
     - +19.7 flat
     - 
     - 
     - 
   * - `007 <007_partition_frozen_rtl.rst>`_
     - idx_partition
     - 9e7459b
     - GDS, sign-off 27 passed, record unrecorded
     - +155.8
     - 0
     - +18.2
     - none over real tracks
     - 0 router, deck pass
     - 11,669
   * - `010 <010_partition_hold_breakdown.rst>`_
     - idx_partition
     - b0e8b92
     - hold cells by class, run 007's layout
     - 
     - 
     - 
     - 
     - 
     - 
   * - `011 <011_partition_extraction.rst>`_
     - idx_partition
     - b83f228
     - flow timing against sign-off, run 007's layout
     - 
     - 
     - 
     - 
     - 
     - 
   * - `012 <012_partition_scan_hold.rst>`_
     - idx_partition
     - b83f228
     - GDS, sign-off slack PASS
     - +169.9
     - 0
     - +5.9
     - 26 over adjusted capacity, none short of tracks
     - 0 router
     - 9,722
   * - `013 <013_partition_port_hold.rst>`_
     - idx_partition
     - b83f228
     - port class, run 012's layout
     - 
     - 
     - 
     - 
     - 
     - 
   * - `014 <014_partition_sram_hold.rst>`_
     - idx_partition
     - b83f228
     - SRAM and other classes, run 012's layout
     - 
     - 
     - 
     - 
     - 
     - 
   * - `015 <015_top_hold.rst>`_
     - tropicbird_idx
     - b83f228
     - GDS, sign-off slack OPEN
     - -37.6
     - -97.6
     - +4.1
     - 1,135 edges over adjusted capacity, 260 short of tracks
     - 0 router
     - 7,035
   * - `016 <016_partition_port_margin.rst>`_
     - idx_partition
     - 899b3b8
     - GDS, sign-off slack PASS
     - +169.9
     - 0
     - +9.1
     - 26 over adjusted capacity, none short of tracks
     - 0 router
     - 9,726
   * - `020 <020_partition_grid.rst>`_
     - idx_partition
     - e17c2e4
     - GDS, sign-off ir only
     - +147.5 (flow)
     - 0
     - +16.3 (flow)
     - 8 edges over adjusted capacity, none over real tracks
     - 0 router, deck not run
     - 11,749
   * - `021 <021_top_grid.rst>`_
     - tropicbird_idx
     - f0d5f52
     - GDS, sign-off ir without the partitions' power
     - +1.9 (flow)
     - 0
     - +20.2 (flow)
     - 12 edges over, 6 short of real tracks
     - 0 router, deck not finished
     - 8,401
   * - `030 <030_top_port_budgets_new_limits.rst>`_
     - tropicbird_idx
     - 964493a
     - sign-off sdc and clocks on the layout of run 004
     - 
     - 
     - 
     - 
     - 
     - 
   * - `031 <031_top_rebuilt_stream_and_flat.rst>`_
     - tropicbird_idx
     - 5b8328f
     - routed; sign-off slack, electrical, sdc, clocks, constrained, exceptions; flat timing
     - +57.0
     - 0
     - +17.9
     - 533 edges over adjusted capacity
     - 0 router, deck not run
     - 8,418
   * - `032 <032_port_skew_check.rst>`_
     - tropicbird_idx
     - f1c01da
     - own port-skew check on run 031's layout, met at SS, TT and FF
     - 
     - 
     - 
     - 
     - 
     - 
   * - `040 <040_reset_sampling.rst>`_
     - both
     - 91ef7dc
     - testbench and own checks
     - 
     - 
     - 
     - 
     - 
     - 
   * - `050 <050_newest_high_query.rst>`_
     - both
     - f2318b7
     - testbench only
     - 
     - 
     - 
     - 
     - 
     - 
   * - `051 <051_ci_time.rst>`_
     - both
     - 2ebf421
     - CI dry run, 718 s
     - 
     - 
     - 
     - 
     - 
     - 
   * - `060 <060_drop_rtl_and_layout.rst>`_
     - both, final drop
     - 76782bb
     - routed; own checks, sign-off design, frozen, size and early groups
     - partition +163.3, top +53.8 (flow)
     - 0
     - partition +9.3, top +2.2 (flow)
     - none over real tracks
     - 0 router
     - 10,276 (partition)
   * - `070 <070_drop_testbench.rst>`_
     - tropicbird_idx, final drop
     - 7f3bc95
     - testbench only: 12 of 12 runs, sign-off design, bench, coverage and mutants PASS
     - 
     - 
     - 
     - 
     - 
     - 
   * - `080 <080_base_signoff_clean_checkout.rst>`_
     - both
     - cbfaa60
     - clean checkout, GDS, sign-off: partition PASS, top OPEN (port skew, sign-off's mean)
     - partition +173.0, top +60.3
     - 0
     - partition +9.3, top +2.1
     - not read
     - 0 router, 0 deck beyond stock
     - 9,666 (partition), 6,992 (top)
   * - `081 <081_drop_partition_signoff.rst>`_
     - idx_partition, final drop
     - d97f727
     - GDS, sign-off PASS with --record (lock not applicable in a worktree)
     - +150.8
     - 0
     - +9.3
     - not read
     - 0 router, 0 deck beyond stock
     - 10,182
   * - `082 <082_port_skew_retry.rst>`_
     - tropicbird_idx
     - cbfaa60
     - run 080's top, sign-off 1.6d clocks only: port skew still counts the offsets into the mean
     - not run
     - not run
     - not run
     - not read
     - not run
     - 6,992
   * - `083 <083_drop_top_first_signoff.rst>`_
     - tropicbird_idx, final drop
     - 403a541
     - clean checkout, GDS, sign-off FAIL: port skew (sign-off's mean), levels and record (no partition run, no row yet)
     - +60.1
     - 0
     - +3.2
     - not read
     - 0 router, 0 deck beyond stock
     - 6,770
   * - `090 <090_mutant_survivors.rst>`_
     - both
     - e831619
     - RTL bench, a full heap reset added; sign-off design, bench, coverage pass
     - not run
     - not run
     - not run
     - not read
     - not run
     - not read
   * - `084 <084_release_signoff.rst>`_
     - both, both revisions
     - ad8d963
     - release 1.0: clean checkout, make signoff; partitions PASS, tops OPEN (port skew, sign-off's mean)
     - partition +173.0, top +60.3; drop +150.8, +60.1
     - 0
     - partition +9.3, top +2.1; drop +9.3, +3.2
     - not read
     - 0 router, 0 deck beyond stock
     - 9,666, 6,992; drop 10,182, 6,770
   * - `091 <091_drop_assertions.rst>`_
     - both, final drop
     - f97aa84
     - RTL, the drop's twelve bench runs and three sweeps with assertions bound inside; all pass, seven planted faults fail
     - not run
     - not run
     - not run
     - not read
     - not run
     - not read
   * - `092 <092_mutant_proofs.rst>`_
     - both
     - 71413b1, 1e704b3
     - RTL, formal proofs of run 084's survivors: 7, 93, 106 and 21 proved, 99, 105, 104 and 107 bounded, caught 103 refuted; drop partition: 9, 93, 106 proved, 99 bounded, caught 104 refuted
     - not run
     - not run
     - not run
     - not read
     - not run
     - not read
   * - `093 <093_release_1_1.rst>`_
     - both, both revisions
     - 2c1e90f
     - release 1.1: clean checkout, make signoff; partitions PASS, tops OPEN (port skew, sign-off's mean); figures equal run 084's
     - partition +173.0, top +60.3; drop +150.8, +60.1
     - 0
     - partition +9.3, top +2.1; drop +9.3, +3.2
     - not read
     - 0 router, 0 deck beyond stock
     - 9,666, 6,992; drop 10,182, 6,770
   * - `094 <094_intake_lockup_latches.rst>`_
     - top, both revisions
     - 3da20c7
     - lockup latches at the projection intake's crossing, routed with ECO; sign-off's timing groups; hold cells 7.2% and 6.8% (from 13.3% and 14.8%)
     - top +78.8; drop +74.3
     - 0
     - top +6.2; drop +6.6
     - first global route 679 tracks over adjusted capacity, none short of real tracks
     - 0 router
     - 6,614, 6,685 (the flow's cell area)
   * - `095 <095_release_1_2_candidate.rst>`_
     - both, base only
     - 3da20c7
     - release 1.2 candidate: clean checkout, make signoff, stopped before the drop; partition PASS, top FAIL (slew at 2 pins by 2 ps) and OPEN (port skew, sign-off's mean)
     - partition +173.0, top +78.8
     - 0
     - partition +9.3, top +6.2
     - not read
     - 0 router, 0 deck beyond stock
     - 9,666, 6,420
   * - `096 <096_release_1_2.rst>`_
     - both, both revisions
     - a40983f
     - release 1.2: clean checkout, make signoff and make handoff; partitions PASS, tops OPEN (port skew, sign-off's mean); hold cells 7.2% and 6.8%
     - partition +173.0, top +78.8; drop +150.8, +74.3
     - 0
     - partition +9.3, top +6.2; drop +9.3, +6.6
     - not read
     - 0 router, 0 deck beyond stock
     - 9,666, 6,420; drop 10,182, 6,491
   * - `097 <097_threshold_recovery.rst>`_
     - top, both revisions
     - 73d1556
     - threshold recovery in the top's ECO, routed; sign-off's slack, electrical and power groups; SLVT share 23.2% to 1.7% (base), about 27% to 4.1% (drop)
     - top +70.5; drop +69.1
     - 0
     - top +8.8; drop +9.1
     - not read
     - 0 router
     - 6,614, 6,685 (the flow's cell area)
   * - `098 <098_bit_reversed_scan.rst>`_
     - both levels, both revisions
     - d60dc56
     - bound scan in bit-reversed order; partitions and tops routed; whole sign-off on both partitions (drop PASS, base failing only its record group) and the base's top (levels and record fail, clocks open on the tool row), groups on the drop's top; newest-highest query 5,169 to 4,369 cycles
     - partition +128.7, drop +165.5; top +69.8, drop +70.7
     - 0
     - partition +9.1, drop +9.0; top +8.7, drop +6.3
     - not read
     - 0 router, DRC group passes (base)
     - partition 9,784, drop 10,289; top 6,570 (sign-off), drop 6,659
   * - `099 <099_release_1_3.rst>`_
     - both, both revisions
     - 973f872
     - release 1.3: clean checkout, make signoff and make handoff; partitions PASS, tops OPEN (port skew, sign-off's mean); figures equal run 098's layouts; the early branch under 120 ps and the SLVT share and drop slice power back under release 1.1; the workload misses the goal at seeds 2 and 32 of a hundred (4,530 and 4,523 cycles), listed
     - partition +128.7, top +69.8; drop +165.5, +70.7
     - 0
     - partition +9.1, top +8.7; drop +9.0, +6.3
     - tops 5,531 and 4,034 tracks after the design repair, cleared by detailed routing
     - 0 router, 0 deck beyond stock
     - 9,682, 6,570; drop 10,186, 6,465
   * - `100 <100_spine_routing_margin.rst>`_
     - both, both revisions
     - 6713b0a
     - the spine's routing margin: the top's noise cures off, key bus stations, result merge guide, padding, input stations, spaced reset inputs; partition skew bound 15 ps and ECO setup repair to 170 ps; working builds, base top's whole sign-off run (DRC unfinished at the record) and slack and electrical runs elsewhere; the first pick's fourth attempt left out of the RTL
     - partition +194.8, top +71.3 (flat); drop +172.4, +72.3
     - 0
     - partition +9.3, top +9.3 (flat); drop +8.7, +9.8
     - base 0 at every global route but 1 track in the ECO; drop 0 at every one
     - 0 router; base top LVS passes, DRC not finished
     - top cells 40,291 and 38,136

   * - `101 <101_release_1_4.rst>`_
     - both, both revisions
     - 7e7fe9c
     - release 1.4: clean checkout, make signoff and make handoff; the register port no longer answers a request held through cfg_rst_n, on run 100's flow; partitions PASS, tops OPEN (port skew, sign-off's mean); partition setup back above release 1.2's, drop top hold above +6.6 ps; latch margin at SS 47.3 and 57.6 ps
     - partition +194.8, top +72.8; drop +172.4, +74.2
     - 0
     - partition +9.3, top +7.6; drop +8.7, +9.8
     - 0 on both first global routes and route stages; base ECO 1 track, drop ECO 0
     - 0 router, DRC and LVS pass at every level
     - 9,671, 5,187; drop 10,229, 5,139
