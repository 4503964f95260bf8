Hold buffers by cause
=====================

The routed layout of the last whole sign-off run (commit 9db7c8e) held 18,082 hold buffers, 10,902 from repair after the clock tree and 7,180 from repair on global routes, about 13% of its 139,033 placed cells.
``scripts/hold_buffers.tcl`` counts them on a database by endpoint class.
It follows each chain of hold buffers to the register or memory pins and ports that it feeds and back to the start points that feed it, and names the class from the clocks of both ends.

.. list-table:: Hold buffers by class (``scripts/hold_buffers.tcl``)
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - class
     - before (9db7c8e, routed)
     - gate order, ring delay (global route)
     - leaf restitch, 10 ps margin (global route)
     - closing layout (routed)
   * - chain links within one clock
     - 8,633
     - 4,336
     - 38
     - 30
   * - ring to core
     - 6,314
     - 2,101
     - 457
     - 33
   * - core to ring
     - 0
     - 4
     - 13
     - 25
   * - ports
     - 2,727
     - 1,455
     - 1,836
     - 1,554
   * - other functional paths
     - 408
     - 1,289
     - 1,291
     - 729
   * - memory inputs
     - 0
     - 0
     - 0
     - 0
   * - total
     - 18,082
     - 9,185
     - 3,635
     - 2,371

Causes and fixes
----------------

Chain links.
Each scan input is timed for hold in both modes, because holding ``scan_en`` at 0 does not remove the check at the scan input, so chain links needed buffers in ``func`` too.
That is why about 7,700 hold buffers were needed with the functional mode alone, before ``shift`` was timed.
The chains were stitched by location before the tree, and a link often joined flip-flops behind different clock gates, whose branches share only the root.
The 5% derate on some 190 ps of unshared branch at FF, and the skew between branches, then exceeded the 34 to 45 ps from a scan flip-flop's clock to its QN.
The chains now keep each clock gate's flip-flops together, and the clock tree stage cuts and stitches them again with each leaf buffer's flip-flops together, in location order within each group.
Of the 26,474 links about 540 still cross a leaf, and 30 buffers remain on them in the closing layout.

Ring to core.
In ``shift`` one tester clock drives both clock ports, and the ``clk_ring`` registers sat about 150 ps ahead of the ``clk`` registers at SS.
A chain of BUFx4 cells at the ``clk_ring`` root (9 in the closing layout, all from the tree stage) brings the ring registers to the FF arrival of the 553 ``clk`` registers that they feed plus 15 ps.
With an offset of 5 ps, 457 buffers remained on the shadow bits, since the two trees share no cell and the derate on both takes about 18 ps. With 15 ps, 33 remain.
The ring ports in ``shift`` then counted their budgets from the mean arrival of the ``clk`` registers, 55 ps ahead of the ring registers, and needed 737 buffers, until their budgets were counted from the ring registers' own mean arrival, as in ``func``.

Global-route margin.
Repair on global routes kept 15 ps of hold margin against the tree stage's 10 ps, and links within one leaf, with about 13 ps of slack, each took a buffer (909 of them at one point).
The margin is now 10 ps at both stages, and the ECO stage repairs what the extracted wires leave.

Ports.
Every port has a hold budget of 0 ps from the mean clock arrival at the port registers.
An input path must therefore cover the 5% derate on the capture register's insertion delay, its skew from the mean, the 8 ps uncertainty, the hold time and the margin.
The ``m0_`` R port register sits behind the staging buffer's clock gate, about 40 ps after the mean at FF in one layout, and its 256 data bits took 898 buffers in the closing layout, with 480 on the descriptor inputs and 117 on the ring inputs.
These buffers follow from the budget and are not removed.

.. list-table:: Layout figures before and after
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - before (9db7c8e)
     - closing layout
   * - hold buffers
     - 18,082
     - 2,371
   * - placed cells
     - 139,033
     - 122,950
   * - power at SS
     - 101.7 mW
     - 100.9 mW
   * - IR drop, VDD and VSS
     - 2.13%, 1.63%
     - 2.02%, 1.81%
   * - hold slack at FF, ``func`` and ``shift``
     - +9.0 ps, +9.0 ps
     - +9.0 ps, +9.0 ps

The closing layout also has the 2:1 die, the age-ordered landing buffer and the other RTL changes of the closure, so its figures are not due to the hold fixes alone.
