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
