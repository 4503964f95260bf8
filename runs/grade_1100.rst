Closure of the 1.1 GHz grade
============================

Release 1.6 closes one layout at the 1.1 GHz grade (``clk`` at 909 ps, *Riobamba-ECE architecture*, section Speed grades) and signs it off at both clocks, with the configurations ``riobamba_ece`` (1.0 GHz) and ``riobamba_ece_1100`` (1.1 GHz).
Function, ports, pins, pin order, outline, ``clk_ring``, ``shift``, the uncertainties and the port budgets in ps are those of release 1.5, so the block's share of the cycle at every port shrinks by 91 ps.

Plan
----

Starting point
~~~~~~~~~~~~~~

The record layout of release 1.5 (commit 988fe12) was timed against ``riobamba_ece_1100`` with ``signoff run signoff/riobamba_ece_1100.toml --only slack,clocks,power,ir`` in a checkout of that commit with the new configuration and constraints beside it.
It meets setup and hold at both corners in both modes, and fails only the drop on VDD.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.5 at 1.0 GHz (record run)
     - release 1.5 layout at 1.1 GHz
   * - setup at SS in ``func``
     - +96.3 ps
     - +5.3 ps
   * - hold at FF, both modes
     - +3.5 ps
     - +3.5 ps
   * - power on the sign-off workload
     - 84.19 mW
     - 92.1 mW
   * - static IR drop, VDD and VSS
     - 2.41%, 1.60%
     - 2.63% (16.5 mV), 1.74%
   * - limit and target of the drop
     - 2.5%
     - 2.5% limit, 2.4% target

Because the baseline met timing, the unchanged flow of release 1.5 was also run once to the 909 ps constraints (commit e8cdce0, the same RTL) while this plan was written, and that layout was timed the same way.
It gave setup +45.7 ps at SS, hold +5.3 ps at FF, 92.0 mW and a VDD drop of 2.73% (17.2 mV).
Timing therefore closes in the flow with the repair that it already has, and the grade is decided by the power grid.

Endpoint classes
~~~~~~~~~~~~~~~~

The endpoints of ``func`` at SS were sorted by the units and ports that their paths join, from the sign-off command's list of endpoint slacks.
Every class meets on both layouts, so the table gives each class's endpoints within 50 ps of failing on the release 1.5 layout and the worst slack of each on both.

.. list-table::
   :header-rows: 1
   :widths: 30 10 15 15 30

   * - class (worst path)
     - under +50 ps
     - release 1.5 layout
     - baseline at 909 ps
     - cause
   * - parity drain address (``drain_segment`` into ``address_low``)
     - 6
     - +5.3 ps
     - +106.3 ps
     - built for 1,000 ps, so the repair left it at the 96 ps that the old period gave
   * - record port (``rec_ready`` into the record queue)
     - 43
     - +14.3 ps
     - +57.3 ps
     - 550 ps of the cycle outside the block, 359 ps left inside at 909 ps
   * - host bus input (``hbi_valid`` into the stage 1 gate's enable)
     - 1
     - +22.1 ps
     - +45.9 ps
     - the gate stands between the fences, about 120 um from the west pins, its clock pin leads the registers by about 190 ps, and the gate's setup is 84 ps
   * - ``m1_`` port (``m1_bvalid`` into the drain's unit gate enable)
     - 3
     - +27.2 ps
     - +45.7 ps
     - an input into a clock gate's enable, whose clock pin is early
   * - scoreboard (member counts)
     - 159
     - +29.1 ps
     - +78.8 ps
     - logic depth of the per-member byte counts
   * - ``m0_`` port (``m0_awready`` into the write address queue)
     - 7
     - +34.6 ps
     - +75.1 ps
     - 400 ps of the cycle outside the block
   * - ring crossing and configuration (``cfg`` into the descriptor queue)
     - 1
     - +37.6 ps
     - +99.0 ps
     - the configuration copy feeds the descriptor checks in one cycle
   * - read issuer, descriptor queue
     - 3
     - +42.6 ps
     - +89.4 ps
     - window and count logic
   * - memory writes, with 10% derate on the typical-only views
     - 0
     - over +50 ps
     - +92.7 ps
     - the macro clock pins lead their registers by 85 ps at SS
   * - memory reads
     - 0
     - over +50 ps
     - +375.9 ps
     - the read registers stand at the macro pins
   * - rotator, multiplier columns, accumulator and bypass
     - 0
     - over +50 ps
     - +222.0, +168.4, +114.6 ps
     - the six-cycle loop has stage registers at every unit boundary
   * - hold at FF
     - 
     - +3.5 ps
     - +5.3 ps
     - the repair after routing aims at 5 ps on extracted wires and does not depend on the period

Changes
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - change
     - figures behind it
     - expected gain
     - judged at
   * - The flow builds to the 909 ps constraints. Synthesis, placement repair, the tree stage and the repairs at global route and after routing take the shorter period from the one constraint file, and no RTL change or SLVT cell is planned.
     - baseline: +45.7 ps at SS, every class over +45 ps
     - setup closed at 909 ps, and at 1,000 ps with over 130 ps to spare
     - placement and global route slack, then the sign-off timing of the routed layout
   * - The M5 straps of the core grid go from a 10.8 um to a 5.4 um pitch (0.12 um wide).
     - the worst VDD point lies at the east end of the lane channel of parity column 2, 9.4 um east of the channel's only M5 strap: 8.3 mV of the 16.5 mV fall in the M1 and M2 rails from the strap to the BUFx24, and 8.3 mV lie between the pins and the strap itself, 4.5 mV of them across the two-cut M5 to M6 via that feeds that strap (0.77 mA)
     - each M5 to M6 via and each rail run carries about half the current, so the worst point falls toward 10 mV (1.6%)
     - the sign-off drop on the routed layout, and global route overflow for the lost M5 tracks (about 4 tracks in 84 per 10.8 um)
   * - The M6 straps go to 5.4 um as well, if the M5 change alone leaves the drop over 2.4%.
     - a second M6 strap halves the current through each M5 to M6 via again
     - a further 1 to 2 mV at the worst point
     - as above, and M6 overflow in the host bus band, where the bus takes about 35% of the M6 tracks
   * - Large tree buffers stand on the grid. After the tree, each buffer of BUFx16 or larger is placed with its supply pins under an M5 strap pair.
     - the 18 BUFx24 drivers of release 1.5 are the largest single loads of the rails, and two of the three worst points were at such buffers
     - the rail part of the drop at those points, up to 8 mV
     - the drop at each such buffer in the sign-off voltage file
   * - The unit gates of the parity columns are split by their register clusters. A gate that drives other gates now counts each of them as the registers behind it, and is copied where those registers form two clusters, by the rule that the leaf gates already follow (60 um apart and 1.5 times their spread).
     - the unit gate of parity column 2 drives its two matrix gates at x of about 200 um and its product and bypass gates at 281 and 318 um, so its net spans about 120 um, and the worst tree pin of release 1.5 (71.8 ps) is on that tree
     - the worst tree pin under 70 ps
     - the tree stage's own slew report, and the own slew check on sign-off parasitics
   * - The clock trees and the hold repair of release 1.5 stay as built.
     - 1,346 hold buffers, hold +3.5 ps at FF
     - no change
     - hold buffer count and hold at FF

Power and IR at the grade's clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Power at 909 ps is 92.1 mW on the release 1.5 layout and 92.0 mW on the baseline, under the 93.5 mW that release 1.5's 85.0 mW budget gives at the same energy per cycle.
The sign-off drop counts the memories at 2.75 and 2.2 mW and the cells at their power on the workload at 909 ps, so the drop grows with the clock, and only the grid and the placement of the largest loads can bring it back under 2.4%.
No power recovery is planned, since the budget holds; SLVT would raise leakage and is used only if a path fails.

Review
------

The plan was read by one reviewer who had no part in it, with the requirements, the plan of the block, the micro-architecture and this plan.
The findings stand in *Riobamba-ECE design review* with their tests and runs.
