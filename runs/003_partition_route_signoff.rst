003: partition routed, first full sign-off
==========================================

``idx_partition`` taken from placement through the clock tree, hold repair,
global and detailed routing, fill and GDS, then through a whole sign-off run.
The layout came from the flow of commit 7c27a58 and the RTL before commit
08ee2d3 (which changes only the partition's root output while the heap is not
full, see run 005).

.. image:: 003_partition_route.png
   :width: 400

Every check passed but the mutant score, so the verdict was SIGNOFF OPEN
with the mutants on the pending list.

.. code-block:: text

   PASS  slack        setup +203.0 ps (func, SS), hold +16.6 ps (func, FF)
   PASS  drc          27588 markers lie in 12 rules that stock blocks break too, and are not judged
   PASS  lvs
   PASS  ir           0.346 % (limit 0.5 %)
   PASS  coverage     lines 100 %, branches 100 %
   FAIL  mutants      76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)
   PASS  mutants      control: 75 % (at least 70), 15 of 20 caught
   SIGNOFF OPEN idx_partition (not signed off): 26 passed; open: mutants

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement (run 001)
     - Routed (this run)
   * - Setup WNS at SS
     - +151.1 ps (ideal clock)
     - +203.0 ps
   * - Hold WNS at FF
     - not judged
     - +16.6 ps
   * - Router violations
     - not routed
     - 0
   * - Cells
     - 56,550
     - 76,793
   * - Standard-cell area
     - 9,502 um2
     - 11,460 um2
   * - Clock latency, skew
     - ideal
     - 251 ps, 36 ps
   * - Power (workload)
     - not measured
     - 29.5 mW (15.7 mW of it the SRAMs at 1.5 mW each plus Liberty)

The routed netlist holds 23,249 hold buffers, and the cell area rose by a
fifth from placement. Most short paths here are scan paths (one flop's QN to
the next flop's SI) and the SRAM inputs, which need about 50 ps of hold; we
have not yet broken the buffer count down by endpoint, so the hold margin
(8 ps uncertainty plus the flow's hold margin) is the first thing to revisit
for area.
Utilization by the specification's definition is therefore 62.6% after
routing, against 51.9% at placement.

The seven surviving mutants showed gaps in the testbench, not in the design:
a lost global threshold (the root's sequence bit, the threshold's valid bit),
a selector compare bit, an SRAM write enable held on during reads, an
accumulator that never becomes valid (slower appends), and two heap drain
moves. Run 005 records the checks added for them. The flow's own static
analysis said 191.7 ps of setup slack and 19.7 ps of hold after routing,
within 12 ps of sign-off's figures. The SRAM timing views are typical only,
so every path through an SRAM is an estimate with the 10% derate.
