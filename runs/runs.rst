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
