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
   * - M5 straps at 5.4 um and the split (commit 868b2cf), whole sign-off of both configurations
     - +51.3 ps
     - +45.4 ps
     - +1.8 ps
     - 1,260
     - 66.3 ps
     - 92.43 mW (84.6 mW at 1.0 GHz)
     - 0.98%, 0.91%
     - 11, 0
   * - as above, port gates balanced at SS and FF (commit 79398d3), whole sign-off of the 1.0 GHz configuration
     - +26.0 ps
     - +136.5 ps at 1.0 GHz
     - -5.4 ps
     - 1,013
     - 
     - 84.51 mW at 1.0 GHz
     - 0.93% at 1.0 GHz
     - 9, 0
   * - as above, host bus stage gates at FF alone
     - +38.8 ps
     - 
     - -0.5 ps
     - 
     - 
     - 
     - 
     - 
   * - as above, hold after routing repaired to 12 ps (commit f6fa070)
     - +19.4 ps
     - +16.0 ps
     - +6.6 ps
     - 1,168
     - 
     - 
     - 
     - 

The baseline showed that the flow closes timing at 909 ps by itself: every class of the table above gained, and the parity drain address path, which had kept the 96 ps of the old period, rose to +106 ps.
Its worst tree pin was 62.2 ps, under the 70 ps target without any change, because the tree was built anew around gates placed for the new repair, and the pin of release 1.5 was on a net that the new placement shortened.

The strap pitch decided the drop.
With M5 at 5.4 um the worst VDD point fell from 17.2 to 6.3 mV, at a memory clock tap of ``g_column[0]`` (``memory_clock13821``, 229.9 um, 57.5 um), and no other point was near the target.
M6 at 5.4 um as well gained 1.3 mV on VDD, lost 0.5 mV on VSS and took more of the M6 tracks in the host bus band (13 edges over capacity against 3), so it was not kept.
The setup of -7.6 ps in the M5 run was the flow's estimate of ``hbi_valid`` into the stage 1 gate's enable, whose route had taken a detour there. The same path read +55.4 ps in the M6 run and +57.3 ps on the baseline, and the combined run below was timed by sign-off.

The split copied the unit gate of ``g_column[2]`` and five other unit gates, and left ``g_column[0]`` and ``g_column[1]`` whole, since their clusters did not pass the test at their placed positions.
The hold buffers fell by 425, which this record does not trace path by path, and the worst tree pin stayed under the target at 64.8 ps, at the clock pin of the drain's ``u_w_port_gate``.
Hold at FF fell to +1.7 ps, on ``hbi_strb[62]`` into stage 1, a port path whose hold budget is 0 ps.

The whole sign-off of commit 868b2cf passed every check of the 1.1 GHz configuration but two.
The record comparison had no rows yet for the new configuration, which the record run writes, and the goal on port skew failed at 30.7 ps against 21.7 ps, at ``u_parity_drain.m1_wdata[3]`` at SS (356.4 ps against a mean of 325.7 ps).
The baseline had missed it too, by 31.5 ps at ``g_column[2].u_column.bypass_data[35]``, and its clock skew of 59.5 ps had missed the 54.5 ps goal, which the split brought to 50.0 ps.
The port gates had been sized and delayed toward the mean arrival at FF only, where the 256 ``m1_wdata`` registers stood from -0.7 to +15.6 ps, while at SS their longer wires put them 5.7 to 33.9 ps late (figures of an OpenROAD session on the sign-off extraction, which read the worst register 3.2 ps later than sign-off).
The gates are now balanced at the worse of the two corners, and the same session read the worst port register at +17.9 ps at SS and +17.8 ps at FF.
Setup on the flow's extraction fell from +51.3 to +26.0 ps, since gates that were early at SS are now later.
A rule that would have split only gates with no port register below them split no gate at all, because the bypass registers of the parity columns lie on port paths, and it was not kept.

The first record run, on a clean checkout of 79398d3, failed hold at FF in both modes: -5.4 ps from ``hbi_tag[9]`` into ``u_host_bus_pipe.stage1_tag[9]``, 16 endpoints, while its port skew (17.9 ps), clock skew (48.2 ps), power (84.51 mW) and drop (0.93%) met the goals of the 1.0 GHz configuration.
Balanced at SS as well, the stage 1 gate had become an ICGx1 and its registers later at FF, where the host bus inputs have a hold budget of 0 ps.
The stage gates are balanced at FF alone again, as before, and the stage 1 inputs then missed by 0.5 ps on two endpoints.
The flow's own extraction had read those paths at +5.3 ps after its repair to a 5 ps margin (+5.7 ps in the failing record run), so it reads them 6 to 11 ps better than sign-off's extraction, and the repair after routing now aims at 12 ps.
That added 155 hold buffers and took setup on the flow's extraction from +38.8 to +19.4 ps, and sign-off read setup +16.0 ps and hold +6.6 ps at 909 ps.
The port registers lay within 20.2 ps of the mean at SS in the OpenROAD session on that extraction, which had read the failing record run's layout exactly as sign-off (17.9 ps), so the port skew goal was met with 1.5 ps to spare before the record run.
The second record run was started on commit f6fa070 with no further change.


Result
------

The record run of commit f6fa070 (``runs/signoff_release.rst``) gave the figures below; release 1.5's are those of its record run at 1.0 GHz and of the run above at 909 ps.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - release 1.5, 1.0 GHz
     - release 1.5 layout, 1.1 GHz
     - release 1.6, 1.0 GHz
     - release 1.6, 1.1 GHz
   * - setup at SS, ``func`` and ``shift``
     - +96.3 ps, +974.0 ps
     - +5.3 ps
     - +107.0 ps, +972.5 ps
     - +16.0 ps, +972.5 ps
   * - setup at FF, ``func``
     - 
     - +161.9 ps
     - +262.0 ps
     - +171.0 ps
   * - hold at FF and SS, both modes
     - +3.5 ps, +17.5 ps
     - +3.5 ps, +17.5 ps
     - +6.6 ps, +25.5 ps
     - +6.6 ps, +25.5 ps
   * - power (internal, switching, leakage)
     - 84.19 mW
     - 92.07 mW
     - 84.60 mW (44.84, 15.03, 2.73)
     - 92.43 mW (49.13, 16.38, 2.73 mW)
   * - power by group (clock, sequential, combinational, memories)
     - 
     - 
     - 6.39, 13.79, 13.05, 51.37 mW
     - 6.96, 14.98, 14.16, 56.34 mW
   * - IR drop VDD, VSS
     - 2.41%, 1.60%
     - 2.63%, 1.74%
     - 0.91%, 0.83%
     - 1.00%, 0.90%
   * - SLVT share
     - 0%
     - 0%
     - 0%
     - 0%
   * - hold buffers
     - 1,346
     - 1,346
     - 1,168
     - 1,168
   * - worst tree pin at SS
     - 71.8 ps
     - 71.8 ps
     - 65.7 ps (``clkbuf_leaf_8_clk``)
     - 65.7 ps (``clkbuf_leaf_8_clk``)
   * - clock skew, port skew
     - 43.2 ps, 18.9 ps
     - 43.2 ps, 18.9 ps
     - 48.6 ps, 19.9 ps
     - 48.6 ps, 19.9 ps
   * - placed cells, utilization (sign-off)
     - 88,622, 48.2%
     - 88,622, 48.2%
     - 89,490, 48.4%
     - 89,490, 48.4%
   * - router markers, DRC markers
     - 0, 0
     - 
     - 0, 0
     - 0, 0
   * - bench rates (aligned, reorder, shifted, coarse, k2, interleaved)
     - 1000, 1000, 1000, 1000, 690, 911
     - 
     - 1000, 1000, 1000, 1000, 690, 911
     - 1000, 1000, 1000, 1000, 690, 911

The 1.0 GHz configuration is the tighter one for power, 84.60 mW against 85.0 mW, as the review foresaw.
Every target of the release is met at both grades but one: the model check of the hand-off views (within 5 ps at every port figure) misses at ``scan_in[6]`` setup at SS by 0.80 ps on the pessimistic side, at both grades, since the scan inputs have no buffer beside their pins and the model lumps the long wire to the first flop into the pin capacitance (4.94 ps at ``scan_in[3]`` in release 1.5).
It was found in the record run and stands in ``signoff/pending``, and no attempt was made on it, since a buffer beside each scan input needs a new layout.
The worst tree pin met the 70 ps target at 65.7 ps, and the hold buffers fell to 1,168, while the drop fell to 1.00% at the higher power.

The drop at the largest clock loads in the record run's drop check of the 1.1 GHz configuration, from its voltage files, shows that no driver stands far from the grid any more:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - cells
     - worst VDD drop
     - worst VSS rise
   * - memory clock taps
     - 6.29 mV (``memory_clock13820``), the worst point of the rail
     - 5.47 mV (``memory_clock13824``)
   * - the 14 BUFx24 tree drivers
     - 3.96 mV (``clkbuf_2_2__f_clk``)
     - 4.14 mV (``clkbuf_0__028625_``)
   * - other tree buffers
     - 6.11 mV (``clkbuf_0__028677_``)
     - 5.69 mV (``clkbuf_2_2__f__028680_``), the worst point of the rail

.. image:: layout_1_5.png
   :alt: routed layout of release 1.5
   :width: 600

.. image:: ../doc/layout.png
   :alt: routed layout of release 1.6
   :width: 600

The pictures show release 1.5 and release 1.6, each drawn by ``make picture-final`` from its record run.
