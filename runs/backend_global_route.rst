Global route: layer adjustments
===============================

Global routing was tried on the clock tree database with several capacity adjustments before one was fixed in ``flow/global_route.tcl``.
Each try took about 4 s.
With no adjustment the route ended clean, but the router named the staging pins as the tightest place.
The area from (79.8, 18.2) to (82.1, 20.5) um needed 119% of what detailed routing can fill, and 1.5% of the die was above 100%.
The router's message is kept in ``tools/logs/global_route_layers.txt``.

A flat 0.25 on M2 to M7 left 66 gcell edges over capacity, 55 of them on M6.
Binned by place, nearly all were horizontal and lay in the accumulator lane channels (x = 220 to 240, 280 to 290 and 320 to 335 um, y = 20 to 100 um), where every memory pin enters on M4 from the west and M1 to M4 are blocked over the macros.
The host bus band in the centre, with its straight M4 and M6 wires, showed no overflow at any setting.

.. list-table::
   :header-rows: 1

   * - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - edges over
     - die above 100%
   * - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 1.5%
   * - 0.25
     - 0.25
     - 0.25
     - 0.25
     - 0.25
     - 0.25
     - 66
     - 0.1%
   * - 0.3
     - 0.3
     - 0.15
     - 0.1
     - 0.1
     - 0.1
     - 2
     - 1.0%
   * - 0.3
     - 0.3
     - 0.15
     - 0.15
     - 0.15
     - 0.15
     - 4
     - 0.3%
   * - 0.4
     - 0.3
     - 0.1
     - 0.15
     - 0.05
     - 0.15
     - 1
     - 0.8%

The last row is kept: M4 and M6 carry the channel and bus traffic and keep nearly all their tracks, while M2 and M3 keep room for pin access.
In the stage, the route ends with no edge over capacity, and the script stops when more than 20 remain.
Usage is 27% on M2, 39% on M4 and 34% on M6.

Repair on the global routes then added 5,011 hold buffers, with this slack (ps):

.. list-table::
   :header-rows: 1

   * - scene
     - setup
     - hold
   * - SS
     - -29.6 (TNS -33.9)
     - 26.2
   * - FF
     - 151.0
     - 10.0

The worst setup path runs from ``desc_valid`` into the enable of ``u_desc_queue.u_gate.u_icg``::

   362.1  362.1   clock network delay (propagated)
   550.0  912.1 v input external delay
             1086.8   data arrival time
   151.8 1151.8   clock network delay (propagated)
   -64.6 1057.2   library setup time
             -29.6   slack (VIOLATED)

The input budget counts from the registers' mean arrival, but the clock gate sits high in the tree, 210 ps earlier.
Repair cannot close it on estimated wires, and after detailed routing and extraction the whole design meets setup (see the detailed route record).
Nothing was changed for it.
