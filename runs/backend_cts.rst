Clock tree: memory taps
=======================

The register trees of ``clk`` and ``clk_ring`` are built with BUFx12f cells, a skew bound of 40 ps and a 60 ps slew aim, with the ten memory clock pins taken off ``clk`` beforehand.
The tree builder reported these trees (its messages are kept in ``tools/logs/cts_memory_taps.txt``):

.. list-table::
   :header-rows: 1

   * - clock
     - latency
     - skew
     - largest slew at a register
     - wire
   * - ``clk``
     - 294.0 to 316.8 ps
     - 22.8 ps
     - 61.5 ps
     - 33,505 um
   * - ``clk_ring``
     - 144.4 to 153.6 ps
     - 9.2 ps
     - 51.3 ps
     - 1,957 um

The registers that feed a memory sit at about 181 ps at FF and 298 ps at SS, so each memory clock pin aims at 50 ps at FF ahead of them.
A first tap from the CLK net of the unit's clock gate through one BUFx4 landed between 132 and 288 ps at FF, because the wire of up to 160 um to the memory cost up to 90 ps on its own, and all six accumulator memories took the gate of column 0.
The tap now starts at the nearest ungated trunk net that is early enough, runs through BUFx12f repeaters every 60 um to a BUFx8 beside the pin, and adds BUFx2 delay cells there until the pin is within 8 ps of its aim.
Up to six sources are tried in turn, and one that lands more than 12 ps late is taken back.

After repair at both corners (``build/riobamba_ece/reports/cts_memories.txt``, ps):

.. list-table::
   :header-rows: 1

   * - memory
     - registers FF
     - memory FF
     - registers SS
     - memory SS
   * - column 0, bank 0
     - 194.3
     - 130.3
     - 310.9
     - 213.5
   * - column 1, bank 1
     - 193.0
     - 139.8
     - 309.3
     - 224.9
   * - column 2, bank 1
     - 194.2
     - 151.1
     - 309.2
     - 242.8
   * - staging 0, half 0
     - 184.7
     - 132.9
     - 304.0
     - 213.6
   * - staging 1, half 1
     - 189.2
     - 137.5
     - 308.2
     - 225.9

Over all ten, the memories lead by 44 to 65 ps at FF and 66 to 105 ps at SS.
The registers moved about 10 ps later during repair, after the taps were set, which is why the lead is wider than the aim.

The constraints are read a second time after the tree with ``read_sdc``, not with the strict reader of the earlier stages.
That reader's wrapped ``get_pins`` takes the instance handles that the mean arrival procedure passes it for patterns, and stops with an error that the handle is no pin (``tools/logs/cts_memory_taps.txt``).

.. list-table:: Slack (ps)
   :header-rows: 1

   * - point
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - placement, ideal clocks
     - 93.1
     - 1.1
     - 246.7
     - -4.5
   * - after repair
     - -14.2
     - 17.7
     - 168.9
     - 9.5

With the tree and taps in place and before repair, the worst setup slack of both corners was 46.9 ps and the worst hold slack -67.1 ps (TNS -18.8 ns).
Repair added 7,664 hold buffers for a 10 ps margin.
The one setup miss left is the gating check of ``u_desc_queue.u_gate.u_icg``, treated in the global route record.
``check_setup`` now lists 22 unconstrained endpoints, the input ports ``desc_data[127:112]``, ``desc_data[63:60]`` and ``m1_bid[3:2]``, which drive nothing.
They were not listed before the tree, and their input delays now carry a reference pin.
The stage writes that list to ``cts_constrained.txt`` rather than stopping on it.
