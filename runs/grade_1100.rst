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

The endpoints of ``func`` at SS were sorted by the units and ports that their paths join, from the sign-off command's list of endpoint slacks, by ``scripts/slack_classes.py`` (``python3 scripts/slack_classes.py build/signoff/riobamba_ece_1100/timing/func/SS/sta.tsv``), which stops on a line that it cannot read and on a table with no endpoint of the check asked for (seen on a cut line and on an empty file).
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
     - 550 ps of the cycle outside the block and 30 ps of uncertainty, 329 ps left inside at 909 ps
   * - host bus input (``hbi_valid`` into the stage 1 gate's enable)
     - 1
     - +22.1 ps
     - +45.9 ps
     - the gate stands between the fences, 216 um from the ``hbi_valid`` pin, its clock pin leads the registers by about 183 ps, and its setup is 54.5 ps, which leaves 142 ps for the wire and buffers
   * - ``m1_`` port (``m1_bvalid`` into the drain's unit gate enable)
     - 3
     - +27.2 ps
     - +45.7 ps
     - an input into a clock gate's enable, whose clock pin leads by 272 ps, which leaves 151 ps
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
     - the macro clock pins lead their registers by 73 to 98 ps at SS, which the plan of the block paid for with over 400 ps of setup into the memories at 1,000 ps; at 909 ps the memory writes keep about that lead as slack, on typical-only views, so the class is watched against the lead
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
     - the worst VDD point lies at the east end of the lane channel of ``g_column[1]``, next to its memories' clock tap and 9.4 um east of the channel's only VDD strap: 8.3 mV of the 16.5 mV fall in the M1 and M2 rails from the strap to the end of the row, and 8.3 mV lie between the pins and the strap itself, 4.5 mV of them across the two-cut M5 to M6 via that feeds that strap (0.77 mA). On the baseline the drop at each accumulator's clock tap follows its distance to the nearest VDD strap (1.1 um 6.2 mV, 5.6 um 12.6 mV, 8.8 um 17.2 mV).
     - no cell more than 2.7 um from a strap of each supply, and each M5 to M6 via carries about half the current, so the worst point falls toward 10 mV (1.6%)
     - the sign-off drop on the routed layout, and global route overflow on every layer with the router's markers: the straps take about 8 more of the 225 M5 tracks per 10.8 um, and the M2 to M5 via stacks double, which blocks M3 and M4 in the lane channels
   * - The M6 straps go to 5.4 um as well, if the M5 change alone leaves the drop over 2.4%.
     - a second M6 strap halves the current through each M5 to M6 via again
     - a further 1 to 2 mV at the worst point
     - as above, and M6 overflow in the host bus band, where the bus takes about 35% of the M6 tracks
   * - Large clock drivers stand near the grid. The 5.4 um pitch above puts every driver, the memory clock taps at the row ends included, within 2.7 um of a strap of each supply, and no separate placement rule is added. A rule for BUFx16 and larger buffers was planned first and dropped in review, since the tree stage uses BUFx12f, the BUFx24 drivers come only at global route, and the worst points are at memory clock taps.
     - the taps' drop follows their distance to a strap (above)
     - the rail part of the drop at the taps and at the BUFx24 drivers
     - the drop at each tap and each BUFx24 in the sign-off voltage files
   * - The unit gates of the parity columns are split by their register clusters. A gate that drives other gates now counts each of them as the registers behind it, and is copied where those registers form two clusters, by the rule that the leaf gates already follow (60 um apart and 1.5 times their spread).
     - the unit gate of parity column 2 drives its two matrix gates at x of about 200 um and its product and bypass gates at 281 and 318 um, so its net spans about 120 um, and the worst tree pin of release 1.5 (71.8 ps) is on that tree
     - the worst tree pin under 70 ps. Applied to the baseline placement, the rule also copies the unit gates of ``g_column[1]``, the data writer and the descriptor queue, and the copies lower the reconvergence credit on hold paths between the two halves of a gate's registers by 3.5 to 4.6 ps
     - the tree stage's own slew report, the own slew check on sign-off parasitics, the port enable paths at SS and hold at FF
   * - The clock trees and the hold repair of release 1.5 stay as built.
     - 1,346 hold buffers on the release 1.5 layout, 1,449 on the baseline, hold +3.5 and +5.3 ps at FF
     - hold buffers within 2,431, some more where copies split registers that share paths
     - hold buffer count and hold at FF

Power and IR at the grade's clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Power at 909 ps is 92.1 mW on the release 1.5 layout and 92.0 mW on the baseline, under the 93.5 mW that release 1.5's 85.0 mW budget gives at the same energy per cycle.
The same layout draws 84.19 mW at 1.0 GHz and 92.07 mW at 909 ps, a ratio of 0.914, because leakage (2.7 mW) does not scale with the clock. The 1.0 GHz goal of 85.0 mW therefore caps the layout at about 92.96 mW at 909 ps, and it binds before the 93.5 mW goal does.
The drop check counts each memory's Liberty power (about 3.2 mW) and the stated 2.75 or 2.2 mW beside it, so the memories draw 56.3 of the 92.1 mW, and the cells their power on the workload at 909 ps. The drop grows with the clock, and at 1.0 GHz the baseline's drop is about 2.50%, so the grid change is needed for both configurations.
Every candidate layout is therefore judged with both configurations.
No power recovery is planned while both goals hold. SLVT would raise leakage by about 6 times a cell and is not among the flow's libraries, so no SLVT cell is planned.

Review
------

The plan was read by one reviewer who had no part in it, with the requirements, the plan of the block, the micro-architecture and this plan.
It found eight faults, which stand in *Riobamba-ECE design review* (rows 73 to 80) with their tests and runs. The plan above carries their fixes: the sign-off runs both configurations, the buffer rule gave way to the strap pitch, power and drop are judged at both clocks, and wrong figures were corrected.
The review found no fault in the crossing bounds that follow the core period, in the power workload at 909 ps (the bench takes the first ``+period_ns``), in the accumulate loop and its bypass at 909 ps (four cycles, +118 ps or more), or in the host bus stages.

Runs
----

Each run built the layout from the placed or the grid stage on, and was timed with the sign-off command's checks of the 1.1 GHz configuration, in a scratch checkout with its own build folder.
Setup at the ECO stage is the flow's own figure on its extraction, and the other figures are the sign-off command's.

.. list-table::
   :header-rows: 1
   :widths: 22 11 11 9 9 9 9 10 10

   * - run
     - setup at ECO stage
     - setup SS ``func``
     - hold FF
     - hold buffers
     - worst tree pin SS
     - power at 909 ps
     - VDD, VSS drop
     - edges over, markers
   * - release 1.5 record layout (988fe12), not rebuilt
     - 
     - +5.3 ps
     - +3.5 ps
     - 1,346
     - 71.8 ps
     - 92.07 mW
     - 2.63%, 1.74%
     - , 0
   * - baseline: release 1.5 flow at 909 ps (e8cdce0)
     - +55.6 ps
     - +45.7 ps
     - +5.3 ps
     - 1,449
     - 62.2 ps
     - 92.01 mW
     - 2.73%, 1.71%
     - 7, 0
   * - M5 straps at 5.4 um
     - -7.6 ps
     - not timed
     - 
     - 
     - 
     - 92.28 mW
     - 1.00%, 0.84%
     - 3, 0
   * - M5 and M6 straps at 5.4 um
     - +48.1 ps
     - not timed
     - 
     - 
     - 
     - 92.10 mW
     - 0.79%, 0.92%
     - 13, 0
   * - split of gates that drive gates, grid unchanged
     - +63.5 ps
     - +54.0 ps
     - +1.7 ps
     - 1,024
     - 64.8 ps
     - 
     - 
     - 9, 0

The baseline showed that the flow closes timing at 909 ps by itself: every class of the table above gained, and the parity drain address path, which had kept the 96 ps of the old period, rose to +106 ps.
Its worst tree pin was 62.2 ps, under the 70 ps target without any change, because the tree was built anew around gates placed for the new repair, and the pin of release 1.5 was on a net that the new placement shortened.

The strap pitch decided the drop.
With M5 at 5.4 um the worst VDD point fell from 17.2 to 6.3 mV, at a memory clock tap of ``g_column[0]`` (``memory_clock13821``, 229.9 um, 57.5 um), and no other point was near the target.
M6 at 5.4 um as well gained 1.3 mV on VDD, lost 0.5 mV on VSS and took more of the M6 tracks in the host bus band (13 edges over capacity against 3), so it was not kept.
The setup of -7.6 ps in the M5 run was the flow's estimate of ``hbi_valid`` into the stage 1 gate's enable, whose route had taken a detour there. The same path read +55.4 ps in the M6 run and +57.3 ps on the baseline, and the combined run below was timed by sign-off.

The split copied the unit gate of ``g_column[2]`` and five other unit gates, and left ``g_column[0]`` and ``g_column[1]`` whole, since their clusters did not pass the test at their placed positions.
The hold buffers fell by 425, which this record does not trace path by path, and the worst tree pin stayed under the target at 64.8 ps, at the clock pin of the drain's ``u_w_port_gate``.
Hold at FF fell to +1.7 ps, on ``hbi_strb[62]`` into stage 1, a port path whose hold budget is 0 ps.
