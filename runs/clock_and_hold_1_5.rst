Clock trees and hold repair of release 1.5
==========================================

Release 1.5 lays out the RTL of release 1.4 anew, with the halt cause in the RTL, and takes the hold buffers and the clock slew that *Hold buffers and clock slew of release 1.3* traced back to their causes.
The function, ports, pins, pin order, outline and ID (0x0ECE0002) are those of release 1.4.

Plan
----

This plan was written before the first layout run of the changed flow.
Its figures come from *Hold buffers and clock slew of release 1.3* and from a baseline run of the release 1.4 RTL through the unchanged flow (commit de47c93, the stage reports of each step), which gave 2,812 hold buffers at the tree stage and 3,560 at global route.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.4
     - target
     - judged by
   * - hold buffers
     - 6,801
     - 2,431 at most
     - own check
   * - worst clock tree pin slew at SS, both modes
     - 79.2 ps
     - 70 ps at most
     - own check (the 80 ps limit stays)
   * - setup at SS in ``func``
     - +43.6 ps
     - +40 ps at least
     - sign-off goal
   * - hold at FF and SS, both modes
     - +9.6 ps
     - 0 ps at least
     - sign-off
   * - power on the sign-off workload
     - 85.02 mW
     - 85.0 mW at most
     - sign-off goal
   * - clock skew, port skew at SS
     - 54.5 ps, 21.7 ps
     - no worse
     - sign-off goals

Changes
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 34 20 20

   * - change
     - figures behind it
     - expected gain
     - judged at
   * - The host bus fences hold their registers again. The scan swap creates each scan flop as a new cell, which dropped it from the fence, so since the first layout the stage 1 and stage 2 registers stood side by side at x = 251 and 266 um instead of 121 and 242 um. The swap now puts each new flop into its predecessor's fence.
     - 600 of 601 registers left each fence; the stage 1 to stage 2 path is one inverter and a short wire, and takes 2,427 hold buffers
     - the middle leg gets the 121 um wire that *Riobamba-ECE plan* (Floorplan) gives it, whose delay covers most of its hold
     - placement: fence members, register centroids, setup of the three host bus legs
   * - The two host bus stage gates stand side by side halfway between the fences, on one net of the tree, and the stage whose registers arrive earlier gets delay cells at its gate's clock input until the two means differ by less than 5 ps at FF.
     - stage 2 gate reached 32 ps after stage 1, the two clock paths share only the root buffer, so the 5% derate on about 180 ps of unshared path costs about 18 ps and 5 ps come back as reconvergence credit
     - most of the 2,427 buffers together with the fences
     - tree stage: shared clock path of the two gates, stage means at FF, buffers on stage 1 to stage 2
   * - Each clock gate stands at the centroid of its loads before the tree is built. A gate whose loads form two clusters more than 60 um apart is copied, and the copy drives the far cluster.
     - gates stand 39.7 um (median) and up to 161.8 um from the centroid of their loads at placement; the 79.2 ps pin lies on the single-level net below ``u_read_issuer.u_issue_gate``, which spans 154 um to reach 13 registers about 90 um away
     - worst pin of that tree near the 66 ps of its near leaves, shorter gated nets everywhere
     - tree stage: worst tree pin slew at SS by gate, gate to centroid distance
   * - The gates of the registers that capture input ports (found as the gates of the registers in the fanout of an input port's buffer) stand at their centroid and are sized up from ICGx1 until their delay stops falling.
     - ``u_stage_buffer.u_port_gate`` alone takes 35.4 ps at FF and stands 52.8 um from its registers; the ``m0_rdata`` and ``desc_data`` registers lag the port reference register by 36 ps and take 2,953 buffers
     - a port register arrival near the mean, and up to 2,900 buffers
     - tree stage: port register arrival against the mean at FF, port buffers
   * - The ``clk_ring`` chain is set against the latest ``clk`` register that the ring feeds (plus 15 ps) instead of their mean, at the tree stage only.
     - the ``cfg`` registers arrived 6 ps after the mean at the tree stage; the global route top-up added 2 buffers and the routed ring registers ended 46 ps after the ``cfg`` registers, so all 328 ring buffers were surplus
     - 328 buffers
     - tree stage and routed: ring arrival against the latest fed register, buffers on the shadow paths
   * - The trees are built to a slew of 45 ps instead of 55 ps.
     - the worst tree pin was 68.0 ps on the placement estimate for a 55 ps aim and 79.4 ps routed, 13% of wire capacitance added by the routes
     - about 10 ps of slew margin, for a little tree power
     - tree stage: worst tree pin slew at SS of 60 ps at most
   * - Hold repair aims at 0 ps at the tree stage and does not run at global route; the repair stage after routing repairs only the ends under 5 ps on extracted wires.
     - the tree stage estimate puts capture minus launch 4 ps above the routed figure, the global route estimate 8 to 16 ps above it, and the routed buffered paths kept +34 to +54 ps (median) against a 10 ps margin
     - about 3,800 buffers on release 1.3's count
     - tree stage and global route: hold buffers and the hold misses left; routed: misses repaired after routing

The clock tree, gate placement and repair settings find the gates and their registers by query, and no cell name is typed into the scripts.
Useful skew is not used.

Checks of mode changes
~~~~~~~~~~~~~~~~~~~~~~

Gate copies take the test enable ``scan_en`` like their original, so every gate is open in ``shift``, and the chains are stitched by leaf after the tree as before.
The delay cells before a host bus gate are ordinary buffers on a clock net, in both modes and at both corners.
The ring chain acts in ``shift`` only, where one tester clock drives both trees; in ``func`` the two clocks are asynchronous and the crossings are synchronized.

Runs
----

Each run below took the layout from the tree stage to the final database in two to three minutes from the same placement, with the fences refilled, and was judged by the tree stage and global route reports, the hold buffers of the final database by group and the own check ``own-clock-slew``.
Slews marked * were read on the flow's own extraction, which leaves out the via resistance that sign-off extracts, and the others on sign-off's extraction.
Setup is the flow's own figure after routing, which read 6 ps above sign-off's in release 1.4.
None of these runs was committed, and they are named by their order.

.. list-table::
   :header-rows: 1
   :widths: 40 16 12 12 10 10

   * - run
     - hold buffers at the tree stage, global route and after routing
     - hold buffers routed
     - worst tree pin at SS
     - setup, own
     - ``clk`` skew at SS, tree stage
   * - baseline: release 1.4 RTL through the flow of release 1.4
     - 2,812, 3,560, 0
     - 6,547
     - not measured
     - +41.5 ps
     - 27.3 ps
   * - 1: every change of the plan
     - 3,016, not routed
     -
     -
     -
     -
   * - 2: as 1, with the kit's delay cells allowed for hold
     - 1,739, not routed
     -
     -
     -
     -
   * - 3: as 2, with the first host bus stage never delayed
     - 1,428, 13, 12
     - 1,453
     - 71.3 ps*
     - +38.0 ps
     -
   * - 4: as 3, with setup repaired to 50 ps at the tree stage and at global route
     - 1,431, 18, 19
     - 1,468
     - 70.7 ps*
     - +86.5 ps
     - 50.8 ps
   * - 5, 6: as 4, with the builder's longest wire between tree cells at 60 um and at 80 um
     - 1,602, 59, 46 (60 um)
     -
     - 67.6 ps*, 66.2 ps*
     - +66.0 ps, +77.8 ps
     -
   * - 7: as 4, with a second driver beside the far loads of each slow tree net
     - failed, 231.5 ps* on the input of a second driver fed by a clock gate over the long wire
     -
     -
     -
     -
   * - 8, 9: as 4, with a repeater halfway to the far loads of tree nets over 58 ps and over 54 ps on the placement estimate
     - 1,555, 38, 6 (54 ps)
     - 1,615, 1,599
     - 69.6 ps*, 66.4 ps*
     - +65.7 ps, +61.5 ps
     - 75.1 ps
   * - 9, whole sign-off (fails goals: clock skew 64.0 ps, port skew 32.8 ps)
     -
     -
     -
     - +68.7 ps (sign-off)
     -
   * - 10: as 4, with tree nets over 50 ps routed at twice the width and spacing
     -
     -
     - 75.3 ps*
     - +82.2 ps
     -
   * - 11: as 4, with a BUFx24 driver on tree nets over 45 ps at the tree stage, and port gates of output registers too, sized toward the mean
     -
     - 1,720
     - 64.1 ps*
     - +103.0 ps
     - 43.4 ps
   * - 12 (release): as 4, with the stage gates fixed before the tree, every gate fixed after it, gate copies at one and a half times the spread, port gates of input and output registers toward the mean, and a BUFx24 driver on tree buffers over 64 ps on the global route estimate
     - 1,167, 84, 95
     - 1,346
     - 71.8 ps
     - +87.8 ps
     - 39.9 ps
   * - 13: as 12, with a BUFx24 driver over 58 ps and a second driver beside the first where a net stays over it, at global route
     - 1,167, 1,445, 94
     - 2,706
     - 63.0 ps
     - +62.0 ps
     -
   * - 14: as 12, with a second driver where a net stays over 64 ps, at global route
     - 1,167, 1,253, 21
     - 2,441
     - 60.7 ps
     - +72.4 ps
     -
   * - 15: as 12, with stronger drivers and second drivers over 48 ps at the tree stage instead of global route
     -
     - 1,413
     - 74.2 ps
     - +76.7 ps
     -

What the runs showed
~~~~~~~~~~~~~~~~~~~~

The fences had lost their registers at the scan swap since the first layout, so stage 1 and stage 2 stood side by side and their path had no wire to cover its hold.
With the fences refilled and the two stage gates on one net, no hold buffer is left on that path.

A port bit needs about 30 ps of hold delay at FF, where a BUFx2 gives 9.5 ps, so the repair had strung four or five buffers on each.
With the kit's delay cells allowed in the hold repair, one cell serves, and the tree stage's count fell from 3,016 to 1,739.
Delaying stage 1 to balance it with stage 2 put the 600 host bus inputs behind the mean, and leaving it undelayed took another 300 buffers off.

The slew of the trees comes from a few long nets near the tops of gated trees whose registers spread over the parity columns, where a BUFx12f drives about 31 fF of wire and reaches 50 ps at its own output.
A tighter aim or a shorter longest wire of the builder lengthened the whole tree (up to 100 ps more insertion and 1,300 more tree cells) for a few ps, repeaters and second drivers changed the arrival of whole branches after the tree was balanced, and wider wires added more capacitance than they took off resistance.
The tree builder also moves clock gates toward their registers (31 gates by up to 90 um, and the stage gates back into their fences), so the stage gates are now fixed before the tree and every gate after it.

The whole sign-off of run 9 failed the skew goals, because its repeaters had added 40 ps of skew at the tree stage.
Run 12 keeps the tree as built except for stronger buffers on the slowest nets, and signed off every goal.
Runs 13 and 14 brought the worst tree pin under 70 ps, but their changes at global route moved whole branches after the tree stage's hold repair, and the global route stage then added 1,250 to 1,450 hold buffers, over the 2,431 of the target.
Run 15 made the same changes at the tree stage, ahead of the hold repair, and kept 1,413 buffers, but the placement estimate read the long nets 16 to 26 ps below sign-off's extraction, so it missed the slew.

Run 12 is the release: it meets the hold buffer target with room and every sign-off goal, and misses the slew target by 1.8 ps.
Runs 13 and 14 show that the slew target can be met only at the cost of the hold buffer target with these means.

The ECO stage's null update first took out the 30 gate copies and 6 buffers of their enables, since the synthesized netlist has no copies.
The tree stage now writes the copies with their registers to ``gate_copies.txt``, and the ECO stage's target netlist carries them, after which the null update changes no cell and no net.
The scan shift simulation needed models of the larger clock gate sizes that the port gates take.

Result
------

The record run of commit 988fe12 (``runs/signoff_release.rst``) built run 12 and gave SIGNOFF PASS with 29 checks, every goal met.
Its figures against the record run of release 1.4 (commit 4813fb1, the changed layout):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.4
     - release 1.5
   * - setup, ``func`` SS / FF
     - +43.6 / +217.1 ps
     - +96.3 / +252.9 ps
   * - setup, ``shift`` SS / FF
     - +968.7 / +980.1 ps
     - +974.0 / +983.2 ps
   * - hold, ``func`` and ``shift``, SS / FF
     - +21.1 / +9.6 ps
     - +17.5 / +3.5 ps
   * - power (internal, switching, leakage)
     - 85.02 mW (45.14, 15.12, 2.76)
     - 84.19 mW (44.66, 14.82, 2.71)
   * - power by group: macros, sequential, combinational, clock
     - 51.35, 13.69, 14.21, 5.76 mW
     - 51.36, 13.87, 12.86, 6.11 mW
   * - IR drop VDD, VSS
     - 2.19%, 1.54%
     - 2.41%, 1.60%
   * - hold buffers: ports, other functional, ring to core, core to ring, chain links
     - 6,801: 3,087, 3,304, 328, 34, 48
     - 1,346: 1,114, 193, 12, 16, 11
   * - worst clock tree pin at SS
     - 79.2 ps at ``clkbuf_leaf_6__028533_/A`` (below the read issuer's issue gate)
     - 71.8 ps at ``clkbuf_leaf_0__028679_/A`` (below parity column 2's unit gate)
   * - clock skew, port skew at SS
     - 54.5 ps, 21.7 ps
     - 43.2 ps, 18.9 ps
   * - mean ``clk`` and ``clk_ring`` arrival at SS
     - 320.5 ps, 422.5 ps
     - 320.9 ps, 367.4 ps
   * - placed cells, cell area
     - 94,471, 16,980.8 um²
     - 88,622, 16,597.8 um²
   * - utilization, sign-off (own check)
     - 48.8% (48.5%)
     - 48.2% (47.9%)
   * - scan chains
     - 2,646 to 2,650 flops
     - 2,647 to 2,648 flops
   * - router and DRC markers
     - 0, 0
     - 0, 0
   * - bench rates: aligned, reorder, shifted, coarse, k2, interleaved
     - 1000, 1000, 1000, 1000, 690, 911
     - 1000, 1000, 1000, 1000, 690, 911

The clock trees now hold 193 gates (163 and 30 copies), and the ``clk_ring`` chain was set at the tree stage to 15.7 ps after the latest ``clk`` register that the ring feeds at FF (199.1 ps) with no top-up at global route, so the ring's mean arrival at SS fell by 55 ps.

.. image:: layout_1_4.png
   :alt: routed layout of release 1.4
   :width: 450

.. image:: layout_1_5.png
   :alt: routed layout of release 1.5
   :width: 450

The first picture is the routed layout of release 1.4, the second that of release 1.5: the grey columns at one and two thirds of the width are the host bus fences, empty in release 1.4.

Not checked
-----------

The split of the routed hold buffers by stage was counted from the repair's log messages, not by buffer name.
Runs 1 to 11 and 13 to 15 were judged on the flow's reports and own checks only, except run 9, which had a whole sign-off run.
The skew that the chip may add between the two clock pins in ``shift`` was not timed with a source latency; the least hold slack from ``clk`` into the ring in ``shift`` is +37.1 ps at FF on the record run's extraction, and the paths from the ring into ``clk`` were not queried separately.
