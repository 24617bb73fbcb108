Top placement, clock tree and routing
=====================================

The top reads the lane through its abstract (LEF) and its timing views. The LEF written from the lane
after its clock tree and the one written from the routed lane are identical (compared with ``diff``), so
the top's floorplan was not redone when the routed lane's views replaced the earlier ones. Its placement
read the views of the first routed lane, and the later stages those of the signed-off lane. All runs are
on the RTL of commit 8fe0e84.

Placement
---------

The first global route (previous record) overflowed where the placer had gathered the four merges. Four
placements followed:

.. list-table::
   :header-rows: 1

   * - Placement
     - Change
     - Result
   * - regions 1
     - merge registers in regions that covered the whole strip
     - global placement kept every other cell out of the regions and pushed it into the channels, and
       legalization failed (DPL-0036, 268 cells)
   * - density
     - no regions, 40% target density, pin-band blockages released before legalization
     - -107 ps at placement, ideal clocks; global route at 47,110 overflows after five rounds and
       26,963 after ten
   * - regions 2
     - each merge's registers and their cones (4,763 to 6,000 cells) in a quarter of the strip
     - the timing-driven pass kept resizer buffers that joined no region; 13,083 wires over the length
       limit, then GPL-0305 (divergence) with the routability mode
   * - regions 3
     - as regions 2, no kept buffers, no routability mode
     - 7,520 wires over the length limit and a virtual slack of -2.2 ns: the head buses to the far lanes
       run up to 300 um. Stopped.

The density placement was kept, with port buffers added (``buffer_ports``, 299 inputs and 228
outputs). It closed at -112.2 ps on ``core_clk`` (lane 3's ``head_valid`` through the offer select of
134 bits into merge 2's compare register) and +189.8 ps on ``dma_clk``, with ideal clocks.

Clock tree
----------

ORFS's tree builder put the four lanes' clock pins and the register files on its macro tree and
balanced the top's registers against the lanes' insertion as their views give it (the
``max_clock_tree_path`` of the slow view). At the slow corner the lanes' clock pins are reached at 250
to 300 ps, and the top's registers at 650 to 776 ps, against 522 to 631 ps for the registers inside the
lanes (pin arrival plus the lane's own 227 to 336 ps). The top's registers therefore stand about 100 ps
after the lanes' on average, which gives the merge loop's first cycle (lane to merge) that much more time
and takes it from the second (merge to ``head_pop``). After repair at both corners the top had +5.9 ps
of setup and +14.8 ps of hold (2,197 hold buffers).

The top's insertion delay exceeds the 595 ps target and the spread across lanes and top exceeds 100 ps.
The trunk from the north-west clock pin to the lanes takes 250 to 300 ps of it. A trunk of the top's own
(upper layers, balanced taps over each lane) and balancing the top's registers to the lanes' mean rather
than their maximum insertion are the fixes not yet made.
