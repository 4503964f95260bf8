First whole sign-off run
========================

``make signoff`` ran in a clean checkout of commit c8e2121 with its own build folder.
Synthesis, the layout to GDS and the views took about six minutes, the sign-off command 53 minutes (most of it in the timing audit of the clock, constraint and exception checks), and the project's own checks four minutes.

The verdict was SIGNOFF FAIL. Every check passed on the design itself except static IR drop.
All other failing items were pending rows written while the flow stopped at placement, which the run showed to be stale ("nothing fails under the pending row ...: remove the row"), and the missing row of ``runs/signoff.csv``.

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 5.9925 % (at most 2.5), 37.8 mV at _127069_ (61.128, 5.13)
           fail drop/VSS: 5.1444 % (at most 2.5), 32.4 mV at _160128_ (266.922, 85.32)
           note: static, with ideal supplies: VDD over its 8 pin shapes on M9; VSS over its 9 pin shapes on M9
   SIGNOFF FAIL riobamba_ece (not signed off): 4 passed; failed: mutants, gatesim, equiv, rtl, ...

.. list-table::
   :header-rows: 1
   :widths: 40 30

   * - figure
     - value
   * - setup slack, ``func``, SS / TT / FF
     - +58.0 / +164.4 / +216.8 ps
   * - setup slack, ``shift``, SS
     - +962.8 ps
   * - hold slack, SS / FF (both modes)
     - +14.3 / +8.2 ps
   * - clock latency (SS), skew, slew
     - 292 ps, 33.0 ps, 40.6 ps
   * - port skew
     - 13.7 ps
   * - router violations, DRC markers outside stock classes
     - 0, 0
   * - placed cells, synthesis cells, registers
     - 138,552, 107,081, 26,470
   * - utilization
     - 54.2%
   * - power at SS (workload run, memories at their stated power)
     - 101.5 mW
   * - coverage, lines and branches
     - 100%, 99.8%
   * - mutants, all and control
     - 27 of 30, 17 of 20

IR drop
-------

The drop was worst in the port band under the staging memories and in the lane channels between the accumulator columns, where the multipliers sit. Binned by 37 x 19 um tiles, the north half of the core dropped 1 to 2% and the south half 3.5 to 6%.
The average drop was already 12.4 mV (2%), so the whole upper grid was too sparse for about 1.5 W/mm² of core power at SS, not only the corners by the memories.
Estimating each level, a VDD strap of M7 at 21.6 um carried about 2.2 mA along 43 um between M8 straps, about 9 mV, and the M8 straps about as much again. The M1 and M2 rails and their vias to M5 came to under 1 mV.

The first fix halved the M7 strap pitch to 10.8 um and the M8 and M9 mesh pitch to 21.6 um. Its ``--only power,ir`` run gave VDD 2.74% (17.2 mV) at the same power, worst again under the staging memories at (62.6, 5.7).
The second halved the M8 and M9 pitch again to 10.8 um and moved the first M8 strap down into the port band under the staging memories.
Its ``--only power,ir`` run read VDD 2.13% (13.4 mV) and VSS 1.63% (10.3 mV) at 101.7 mW, both rails now fed over 33 pin shapes on M9.
Routing stayed clean (0 router markers), with one gcell edge over capacity at global routing, and the flow's own extraction read +49.6 ps of setup slack at SS.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - grid
     - VDD drop
     - VSS drop
   * - M7 21.6 um, M8 and M9 43.2 um
     - 5.99%
     - 5.14%
   * - M7 10.8 um, M8 and M9 21.6 um
     - 2.74%
     - not read
   * - M7 10.8 um, M8 and M9 10.8 um, first M8 pair in the port band
     - 2.13%
     - 1.63%
