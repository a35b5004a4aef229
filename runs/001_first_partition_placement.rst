001: first partition synthesis and placement
============================================

The first full-size synthesis of ``idx_partition`` with ``LANES`` = 16, then
floorplan, power grid, scan swap, global placement with chain stitching,
repair and detailed placement, all from the files of commit 1205cc5.

.. image:: 001_partition_place.png
   :width: 400

Synthesis gave 48,382 cells (15,041 registers, 7 clock gates, 4 SRAMs) and
7,858 um2 of standard cells. That is far above the planned 26,000 cells and
12,900 flops. About 1,650 of the extra flops are the command path (the port
register, the four-deep command FIFO and the command register), which the
plan's flop list left out. It is still inside the specification's size limit (52,000
cells, with 1.5 times that allowed at synthesis). The side for 50%
utilization by the specification's definition then comes out at 156.87 um
instead of about 140 um.

``LANES`` stays at 16. A trial synthesis with ``LANES`` = 8 (the same
synthesis script with the parameter overridden in a scratch copy) gave
46,885 cells and 14,749 registers, only 1,497 cells fewer. The lanes are a
small part of the partition, and the throughput estimate for eight lanes is
about 8,600 cycles against the requirement's 7,600 for eight lanes and the
4,500-cycle goal at 16. So no lane count in 8 to 16 brings the partition near
26,000 cells, and 16 is the only one that meets the throughput goal.

.. code-block:: text

   cells                     48382
   registers                 15041
   side                      156.870 um
   utilization               51.9% (cells and taps over the core outside the SRAMs)
   setup WNS                 151.1 ps
   setup TNS                 0.0 ps

The worst placed path runs from ``u_fetch.head_slot[1]`` through the
abandon decision into the counter ``u_regs.abandoned[31]`` (961 ps of
1,141 ps), so no RTL change was needed at this stage. The SLVT share after
synthesis is 0.5%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Run 001
   * - Cells
     - 26,000
     - 48,382
   * - Flops
     - 12,900
     - 15,041
   * - Side
     - 140 um
     - 156.87 um
   * - Placed WNS
     - within -59 ps
     - +151.1 ps

Not checked here: clocks are ideal, so hold, clock skew and the port
registers' distance to their pins are not judged. Port flops lie a median of
23 um from their pin (worst 142 um), which the port budgets allow for now.
