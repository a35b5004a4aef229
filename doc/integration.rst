===================
Integration notes
===================

Tropicbird-IDX is delivered as one hard macro, ``tropicbird_idx``, which
contains eight hardened ``idx_partition`` macros and 32 fakeram_256x128 SRAMs.
The accelerator places sixteen of them. These notes give what a chip team
needs to place, connect, time, power and test the block. The ports and their
rules are in the Tropicbird-IDX interface document, and the design is in the
Tropicbird-IDX specification.

The block ships in two revisions, the base and the final drop (packed-batch
masking), with the same outline, pins and macro places. Neither is signed
off yet. The README lists every open item with its figure, and each figure
below names the run record in ``runs/`` that measured it.

Outline and pins
================

The die is 677.808 x 451.980 um, a 3:2 rectangle set by the partition side
of 156.87 um (specification, section RTL freeze). The LEF view gives every
pin's layer and position.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Edge
     - Ports
     - Pins
   * - West
     - ``clk``, ``rst_n``, ``proj_*``
     - 279
   * - South
     - ``mem_req_*``, ``mem_key_*``
     - 1,043
   * - East
     - ``res_*``
     - 35
   * - North
     - ``cfg_clk``, ``cfg_rst_n``, ``reg_*``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 155

``clk`` and ``rst_n`` sit on the west edge at the height of the spine's centre
line, with the projection pins around them. The south pins stand on M7 every
256 nm over about 267 um, centred on the edge. Each of their inputs rises
about 160 um over a partition with no repeater, so the fabric's drivers must
be no weaker than ASAP7's BUFx2, the driver that the block's slew figures
assume. The block routes signals on M1 to M7 and its supply mesh on M8 and
M9, so chip wires go around it.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Clock
     - Frequency
     - Reaches
   * - ``clk``
     - 850 MHz (1.176 ns), 100 MHz in ``shift``
     - Every flop except the register port's ``cfg_clk`` side
   * - ``cfg_clk``
     - 200 MHz (5 ns), 100 MHz in ``shift``
     - The register port and its synchronizers. Asynchronous to ``clk``

Both clocks may run slower than rated while a ``cfg_clk`` period lies between
1 and 15 ``clk`` periods, the range in which the minimum reset lengths still
cover their longest paths (specification, Minimum reset lengths). ``cfg_clk``
may stop while no register access is open and neither reset is asserted.

Insertion at the pins
---------------------

The chip's clock tree ends at the block's ``clk`` and ``cfg_clk`` pins. Behind
``clk`` the block has two branches. The balanced tree runs along the spine to
the eight partitions and the top's own flops, and is balanced against each
partition's own insertion delay. The early branch leaves near the ``clk`` pin
and clocks only the projection intake's port flops (the ``proj_*`` capture
flops and the ``proj_ready`` flop with the two valid flops that decide it)
and the 277 lockup latches that pass the intake's head to the balanced tree
on the falling edge, with at most 120 ps of insertion at SS. The latches need
a ``clk`` high phase of at least 46% of the period (interface document,
Projection unit).

.. list-table:: Clock arrival after the pin, routed base top of release 1.4 (run record 101), sign-off's extraction
   :header-rows: 1
   :widths: 46 18 18 18

   * - Registers
     - SS
     - TT
     - FF
   * - Early branch, mean of its 553 registers
     - 109.6 ps
     - 80.4 ps
     - 64.2 ps
   * - Early branch, mean of the 277 lockup latches (falling edge, less half a period)
     - 106.2 ps
     - 79.9 ps
     - 65.2 ps
   * - Balanced tree, mean of its 4,965 registers
     - 655.0 ps
     - 488.8 ps
     - 393.0 ps
   * - ``clk`` port registers, mean of 1,190
     - 694.9 ps
     - 518.5 ps
     - 416.6 ps
   * - ``cfg_clk`` port registers, mean of 83
     - 364.9 ps
     - 268.5 ps
     - 213.8 ps

The Liberty views carry these delays in their arcs, which count from the
pins, so the chip's timer sees them once it loads the views with its own
propagated clock. Because the two branches differ by about 545 ps at SS, the
block's ``clk`` ports do not share one reference point. The projection unit
must be clocked in step with the edge at the ``clk`` pin. The memory fabric
and the sparse-attention unit see the block's port registers about 695 ps
after that edge at SS and about 415 ps at FF, so the chip's tree either
reaches the ``clk`` pin that much ahead of those neighbours' registers, or the
chip's own budget for those ports absorbs the difference. The delay scales
with the corner, so a chip tree built from the same cells tracks it.

Port budgets
============

The block was built for the external delays below, and its SDC holds them.
Every input goes to a flop and every output comes from a flop, possibly
through a reset gate, so the only paths from an input to an output are the
asynchronous assertion of the resets.

.. list-table::
   :header-rows: 1
   :widths: 22 12 20 46

   * - Ports
     - Clock
     - Outside, in / out
     - Counted from
   * - ``proj_*``
     - ``clk``
     - 765 / 765 ps
     - The clock edge at the ``clk`` pin, so the early branch's insertion is part of the block's share
   * - ``mem_*``
     - ``clk``
     - 530 / 470 ps
     - The mean clock arrival at the ``clk`` port registers
   * - ``res_*``
     - ``clk``
     - 530 / 470 ps
     - The mean clock arrival at the ``clk`` port registers
   * - ``reg_*``
     - ``cfg_clk``
     - 2,250 / 2,250 ps
     - The mean clock arrival at the ``cfg_clk`` port registers
   * - Every port in ``shift``
     - both, at 10 ns
     - 5 / 5 ns
     - As in ``func``, the ``proj_*`` ports from the ``clk`` pin

Setup is checked with 35 ps of uncertainty and hold with 8 ps, with a 5%
on-chip-variation derate. The minimum external delay is 0 on every port.
The budgets assume a BUFx2_ASAP7_75t_L driving every input, the clocks
included, and 5 fF on every output.

The port registers are the registers on a path from or to a port in
``func``, 1,190 on ``clk`` and 83 on ``cfg_clk`` (run record 032). Each must lie
within 5% of its clock's period of their mean arrival. The projection
intake's flops count from the pin and are left out of that mean. Our own
port-skew check measures the worst register 6.3 ps from the mean at SS on
release 1.4's base top, within the 58.8 ps window (run 101). Sign-off's check
also counts the early branch and its lockup latches into the mean and reads
83.1 ps at SS and 63.3 ps at TT there, with FF met (run 101), which stands as
an open item with its reason.

``proj_ready`` is used by the projection unit in the same cycle, so it must
reach its pin within 376 ps of the edge at the ``clk`` pin. The early branch
exists for that budget, and the block's hold repair pays back its insertion
on the ``proj_*`` inputs at the fast corner.

Resets
======

Both resets are active low and may be asserted at any time, with no relation
to their clocks. Both clocks must run while a reset is asserted, because
every flop outside the reset synchronizers takes its reset synchronously, on
a clock edge. The resets may be released in either order.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 64 ``clk`` cycles (75.3 ns)
     - Clears the whole ``clk`` domain and keeps the SRAM contents. A running query is dropped
   * - ``cfg_rst_n``
     - 16 ``cfg_clk`` cycles (80 ns)
     - Clears only the ``cfg_clk`` half of the register port

The longest path that each reset must clear takes 17 ``clk`` edges for
``rst_n`` and 5 ``cfg_clk`` edges for ``cfg_rst_n``, so the minimums leave about
four and three times that (specification, section Minimum reset lengths).

After ``rst_n`` rises the block comes up in this order, counted in ``clk``
edges, each one edge later if ``rst_n`` rises within the synchronizer's setup
window:

#. The top leaves reset at the fourth edge.
#. ``proj_ready`` and ``mem_key_ready`` rise at the fifth, and a command can be
   accepted from then on.
#. The intake sends no command to the partitions before the ninth edge, so a
   command accepted earlier waits.
#. For 64 cycles after the top's reset ends the block issues no fetch and
   discards every beat (``STATUS`` bit 1). The fabric must deliver every beat
   that it owes within that window.

The neighbours must also do their part after ``rst_n``. The projection unit
resends its last 64 accepted appends, in order and before any new command,
and sends again any query that the reset dropped. The sparse-attention unit
discards a result that ends without ``res_last``. The register master lowers
``reg_req`` while ``cfg_rst_n`` is asserted, and treats 32'hDEAD_0000 as the
abort value that answers requests while the ``clk`` half is in reset. The
interface document gives each condition in full.

Power
=====

The block has one supply, VDD and VSS, with no power domains. The top's grid
is a mesh on M8 and M9 with M7 straps down to each partition's M6 supply pins,
and it is fed from supply bumps on M9.

The static IR-drop limit of 2% on each rail is shared between the levels,
because their drops add. The top takes 1.5% (10.5 mV) and each partition
0.5% (3.5 mV), judged at TT (0.7 V) at the workload's power with each SRAM
taken at 1.5 mW. The slice drew 249.4 mW at the workload, a partition 29.4 mW (run record 080).

The top's share holds only for the bumps it was analysed with. The chip's
bump map is not known to us, so we assumed one:

* VDD bumps at x = 25 + 50\ *i* um (*i* = 0 to 12) and y = 25 + 50\ *j* um
  (*j* = 0 to 8), 117 in all
* a VSS bump 25 um east of each VDD bump, 117 in all
* 16 um pads on M9

The chip's bump map must give at least that density over the block, with
the VDD and VSS columns 25 um apart, or the block's IR-drop figures do not
hold.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Static IR drop
     - VDD
     - VSS
     - Run
   * - Partition, its own grid (sign-off reports the worse rail)
     - at most 0.19%
     - at most 0.19%
     - 080
   * - Top with the partitions' current
     - 0.80%
     - 0.87%
     - 080

Together the two levels drop about 1.1% on each rail, against 2%.

Test
====

Scan is full scan with 37 chains. ``scan_in`` and ``scan_out`` bit 4\ *p* + *c*
is chain *c* of partition *p*, bits 32 to 35 are the top's ``clk`` chains and
bit 36 is its ``cfg_clk`` chain. No chain crosses between the two clocks. A
partition chain holds 3,734 to 3,787 flops (run record 012), about 38 us of
shift at 100 MHz, and the top's five chains hold its 5,593 flops (run record
031). Every chain passes a bit through unchanged. ASAP7's scan flop has only
an inverting output, so a chain of odd length ends in an inverter.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Mode
     - ``test_mode``, ``scan_en``
     - Use
   * - ``func``
     - 0, 0
     - Normal operation
   * - ``shift``
     - 1, 1
     - Both clocks at 100 MHz from their pins, resets held high, scan chains shifting

``test_mode`` bypasses the reset synchronizers, so that the reset pins act
directly in test. ``scan_en`` is also the test enable of every clock gate. The
two-flop synchronizers and the reset synchronizers' flops, which have an
asynchronous reset, stay out of the chains. In ``func`` the block's
constraints hold ``scan_in`` at 0, because no register reads it while
``scan_en`` is 0, and the chip need not time ``scan_in`` then. The hand-off
holds no test patterns.

Hand-off views
==============

``make handoff`` builds the views of both revisions from a clean checkout and
the installed tools, the base's into ``build/handoff/base/`` and the final
drop's into ``build/handoff/drop/``. ``make handoff-revision`` builds the base's
alone, and ``make drop-handoff-revision`` the drop's. The README of the
``tools`` folder says which tool runs each step. Each folder holds these
files for each level, ``tropicbird_idx`` and ``idx_partition``:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Contents
   * - ``LEVEL.gds``
     - Layout. The top's is merged with its partitions. The SRAMs are empty cells, because the kit gives them no layout, so the chip must place the SRAMs' own layout in them
   * - ``LEVEL.v``
     - Netlist after routing, with the scan chains and the tap, fill and decap cells. The top's instantiates ``idx_partition`` as a macro
   * - ``LEVEL.lef``
     - Abstract with pins, blockages on the layers used and supply pins
   * - ``LEVEL_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Timing view at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C)
   * - ``LEVEL_func.sdc``, ``_shift.sdc``
     - Constraints of each mode
   * - ``LEVEL_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - Parasitics of the routed layout for each corner
   * - ``manifest.txt``
     - Each file with what it is, the revision, the commit it was built from and its SHA-256

The timing views are written from the routed layout behind the built clock
tree, on its own extraction, one corner a session. With several corners
loaded the fast view would take the slow corner's clock-to-output and hide
hold at the chip level. They are written without driving cells at the ports,
because a driving cell would be counted into every arc, so the chip's own
drivers apply. They describe ``func`` only, and the SDC of ``shift`` covers
test. The release of the ``clk`` reset synchronizer reaches ``proj_ready``,
``mem_req_valid``, ``mem_key_ready`` and ``res_valid`` through their reset
gates but never changes them (specification, section Reset structure). The
constraints take that path as false, and the top's Liberty leaves out its
arc, because the model cannot carry an exception that names a port.

The SDC files are what the timer reads from the block's constraints in each
mode on the routed layout. In the source constraints the mode comes from
the environment variable ``SIGNOFF_MODE`` (``func`` or ``shift``). Left unset,
it gives the flow's own setting, which leaves ``scan_en`` free and is no
operating mode. Every budget that counts from the mean arrival is set
against one register near that mean. The written files name that register
with ``-reference_pin``, chosen with SS, TT and FF loaded together so that it
lies near the mean at each. Because they name the block's inner pins, they
serve for timing the block on its own or flat with the chip, not as the
chip's own constraints.

The top's netlist holds 4,096 ``bus_station_BIT_COLUMN`` buffers (BUFx4),
one for each ``key_data`` bit and partition column, which carry the key bus
from the spine to the partition pins (specification, section Top). They
were placed by plan and are marked ``dont_touch``, so that a chip-level
optimization keeps them where they stand. The top's repairs met the slew,
capacitance and fanout limits without the router's own noise cures, and no
coupled-noise analysis was run on the top. The two asynchronous reset
inputs are routed at twice the spacing up to their first gates. A chip team
that signs off noise should run it on the top's long wires.

ASAP7 has one set of RC extraction rules, so each level has one extraction.
The hand-off gives it for each of the kit's corners, and the three SPEF files
of a level are hard links to one file. The top's SPEF holds the top's nets
only, and each partition's nets are in the partition's SPEF, which flat
timing reads once for each of the eight instances.

Revisions
=========

The final drop adds packed-batch masking and is delivered as a second set of
the same views. Its outlines, pin shapes and macro places equal the base's,
which the frozen-layout check confirmed on the routed layouts of both levels
(run record 060). The LEF views of the two revisions therefore have the same
pins, but the chip must use each revision's own timing views and netlists.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Base
     - Final drop
   * - ``ID`` register
     - 32'h7B1D_0100
     - 32'h7B1D_0200
   * - ``P_MASK0`` to ``P_MASK7`` of each partition
     - Reserved, read 0
     - Read and write, the load copy of the partition's 256-bit block mask, 32'hFFFF_FFFF after ``rst_n``
   * - ``STARTED``, ``MASK_LOADED``
     - Reserved
     - Queries started by every partition, and the flag that shows whether the masks were loaded since ``rst_n``
   * - Result length
     - min(32, ceil(*L* / 64)) words, none when *L* is 0
     - min(32, *a*) words for *a* allowed blocks below *L*, none when *a* is 0
   * - Partition cells after synthesis (run 060)
     - 48,390
     - 52,172
   * - Partition utilization after routing (run 060)
     - 53.2%
     - 56.1%
   * - Top cells after synthesis (run 060)
     - 17,385
     - 17,195

With every mask bit set the drop gives exactly the base's words, so after
``rst_n`` it behaves as the base until a mask is loaded. The drop adds
conditions on the register master and the projection unit: a query's masks
are written before the query is offered, the next query's masks only once
``STARTED`` has counted it, and ``MASK_LOADED`` is read to see whether a reset
has cleared the masks (interface document, section Where requests meet).
Sign-off has not yet judged the drop's testbench, timing, power, grid or
decks, and its timing figures so far are the flow's and flat timing's (run
record 060). Its IR drop is expected near the base's, because the mask flops
are rarely written, but has not been measured.
