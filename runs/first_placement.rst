First placement
===============

The first pass through the whole flow took the complete RTL from synthesis to a placed, stitched and repaired database in under a minute of wall time on 8 threads (synthesis 12 s, the six layout stages 28 s).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - first run
     - memories clocked early
   * - cells after synthesis
     - 107,353
     - 107,138
   * - scan flops, chains
     - 26,437, 10 of 2,643 to 2,644
     - 26,458, 10 of 2,645 to 2,646
   * - lockup latches
     - 2
     - 2
   * - utilization, floorplan and placed
     - 46.8%, 51.2%
     - 46.8%, 51.3%
   * - global placement overflow
     - 0.099
     - 0.099
   * - worst setup slack at SS
     - +86.8 ps
     - +104.4 ps
   * - total negative slack
     - 0
     - 0

Both runs time at SS with estimated parasitics and ideal clocks, with scan flops and clock gates in the netlist, 5% OCV (10% on the memories' typical-only views) and the 30 ps setup uncertainty.
The second run holds the memories' clock pins 85 ps early, as the clock tree will, and is on the RTL of the committed top.
Repair removed 1,736 buffers, added 1,075 and resized 7,983 cells.
Hold is not repaired before the tree, and reads -1.2 ps at SS with ideal clocks.

.. code-block:: text

   worst slack max 104.4
   tns max 0.0
   Design area 33686 um^2 51% utilization.

   u_retire_scoreboard.drain_segment[0] -> u_parity_drain.address_low[32]   104.4 ps, 20 levels
   m0_awready -> u_data_writer.b_owed[6]                                     104.7 ps, 12 levels
   u_desc_queue.count4_length[0] -> u_desc_queue.deficit[37]                 116.1 ps, 25 levels

The worst path runs from the scoreboard's drain segment through a ripple of 14 full adders into the drain address, and the next ones are the deepest counting cones of the scoreboard and the descriptor queue.
None needs an RTL change at this stage, and the slack must pay for the clock tree's skew and the routed wires still to come.

The picture shows the staging pairs in the south-west with their shared channels, the accumulator columns in the south-east, and the two host bus fences in the band above the macros.
The logic fills the middle and the north, and the channel between the two staging pairs is the densest region.
Congestion was not judged: global routing is a later stage.
