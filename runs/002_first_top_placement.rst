002: first top-level placement
==============================

The first synthesis and placement of ``tropicbird_idx`` with the eight
partitions as macros, from the files of commit 1205cc5. The partitions'
abstract and timing views came from run 001's placed database with an ideal
clock, so the top's figures here are estimates.

.. image:: 002_top_place.png
   :width: 600

The die is 677.8 x 452.0 um (3:2), with two rows of four partitions, the top
row mirrored, channels of 9.9 to 10.3 um and a spine 117.7 um high.
Synthesis gave 17,220 cells with 5,605 registers, well above the plan's 3,400
flops: the two 1,024-bit beat stages alone hold 2,048, and the drain FIFOs,
the projection head, skid and spine registers most of the rest. Placement
grew this to 40,441 cells, mostly buffers on the 1,024-bit and 256-bit
broadcasts along the spine.

.. code-block:: text

   setup WNS                 74.1 ps
   setup TNS                 0.0 ps
   cells                     40441

The worst path is the result merge: a drain FIFO's read pointer, the
eight-way head compare and the pop, in one cycle (+74 ps after placement,
-120 ps in synthesis's own estimate). The global threshold's maximum of eight
roots is the next one (-25 ps in synthesis's estimate). Both are candidates
for a register stage if the clock tree eats the margin.

Not checked here: clock trees, hold, and routing. The global placer's
estimate has the worst 5% of the spine at 1.34 times its horizontal routing
target, so routing is the next risk.
