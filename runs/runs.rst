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
