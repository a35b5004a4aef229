004: top routed, full sign-off
==============================

``tropicbird_idx`` taken to GDS with the eight partitions of run 003 as
macros (their LEF and per-corner Liberty written from the routed partition,
one corner a session), then through a whole sign-off run. The layout came
from the flow of commit 7c27a58. The first whole run on an earlier layout
failed setup by 257 ps (a scan input into the projection skid register in
functional mode), hold on ``mem_key_data`` by 12 ps, and LVS, because the
mirrored partitions were streamed unmirrored into the GDS. The flow was
changed before this run. LVS and hold now pass, and the setup miss is down to
5 ps on two scan paths.

.. image:: 004_top_route.png
   :width: 600

.. code-block:: text

   FAIL  slack        setup/func/SS: -0.005179 ns, scan_in[15] to u_part3/scan_in[3]; 2 of 21878 endpoints miss
   FAIL  electrical   slew/func/SS: 26 pins over; worst load_slew107616/A 0.4291 ns (at most 0.32)
   FAIL  clocks       port_skew/func/SS/clk: 0.065485 ns (at most 0.0588); 970 of 1189 port registers over
   FAIL  sdc          input_delay/func: proj_data[*]: [-0.5419, 0.2231] ns against the mean clock arrival at SS
   FAIL  ir           drop/VDD: 3.4657 % (at most 1.5), drop/VSS: 3.2954 %
   FAIL  drc          rule/M7.W.2: 1094 markers; rule/V6.S.1-2-3: 10596 markers; stock blocks have none
   FAIL  mutants      all: 80 % (at least 85), 24 of 30; control: 65 % (at least 70), 13 of 20
   FAIL  levels       idx_partition: report says OPEN, and rtl/idx_partition.sv changed since
   PASS  lvs, routing, grid, macros, gatesim, equiv, rtl, crossings, coverage, power, bench
   SIGNOFF FAIL tropicbird_idx (not signed off): 21 passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement (run 002)
     - Routed (this run)
   * - Setup WNS at SS
     - +74.1 ps (ideal clock)
     - -5.2 ps (2 endpoints)
   * - Hold WNS at FF
     - not judged
     - +18.0 ps
   * - Router violations
     - not routed
     - 0
   * - Cells of the top's own
     - 40,441
     - 79,403
   * - Cells of all levels
     - not counted
     - 403,587
   * - Clock latency at the registers
     - ideal
     - 542 ps mean
   * - Static IR drop
     - not measured
     - 3.47 % VDD, 3.30 % VSS (limit 1.5 %)
   * - Power (workload)
     - not measured
     - 251.9 mW, of which 8 x 29.5 mW are the partitions

Causes, as far as we read them:

- The projection ports (the second review's case S6) are clocked from an
  early branch beside the ``clk`` pin, so that ``proj_ready`` keeps its 376 ps.
  Sign-off measures every port budget from the mean clock arrival of the
  level's port registers, and the 637 early flops pull that mean 65 ps ahead
  of the balanced tree. The same shift makes the port-skew and the SDC misses.
  The two rules cannot both hold with one mean, so these rows stand as
  pending until the budget is split by a design change (for example a
  separate clock for the projection ports).
- The IR drop comes from an M8/M9 mesh at a 20 um pitch that is too thin for
  250 mW, and from the via stacks down to the partitions' M6 pins. The drop is
  worst at the bottom row (``u_part3``, ``u_part0``).
- The DRC markers are M7 wires wider than 640 nm and V6 cuts 34 nm apart on
  the grid's M6-to-M7 connections, the spacing that the kit's notes warn of.
  The grid needs a cut pitch on those vias.
- The slew misses are long broadcast nets of the 1,024-bit beat along the
  spine; repair on the routed database read them at 0.341 ns and left six.
- The mutant survivors are listed in the pending file and run 005.

Not run here: flat timing across both levels and the scan shift simulation
are the project's own scripts, recorded in run 006.
