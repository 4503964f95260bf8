Unknown m1_wdata at synthesis
=============================

Synthesis of the release 1.3 RTL warned that, in runs from power-up, the cells can give an unknown ``m1_wdata`` where the RTL has a value, because the RTL takes a value from a choice whose select is unknown when both arms agree.
The select named is ``drain_bank`` of ``g_column[0].u_column`` and of two more registers, which are ``drain_bank`` of columns 1 and 2.
The warning is traced below on the synthesized netlist of the release run and on the RTL. The verbatim line is kept in ``tools/logs/synthesis_unknown_wdata.txt``.

Register and select
-------------------

Each parity column holds ``drain_bank`` (``rtl/parity_column.sv`` line 73), the bank bit of its last drain read, and chooses its ``drain_data`` with it from the read data of its two accumulator banks.
The parity drain captures ``drain_data`` of the three columns into its word buffer, and ``m1_wdata`` is loaded from that buffer.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - in the netlist
   * - register
     - ``g_column[p].u_column.drain_bank$_DFFE_PP_``, a ``DFFHQNx1`` for each of the three columns
   * - clock
     - ``clk`` through the column's own gate ``g_column[p].u_column.u_clock_gate.u_icg``, enabled by ``core_reset``, ``op_emit``, ``e1_valid``, ``e2_valid``, ``e3_valid`` and ``drain_rd``
   * - reset
     - synchronous, by ``core_reset`` only (D is ``~core_reset & (drain_rd ? drain_addr[0] : drain_bank)``). Neither the AXI4 reset nor the ring reset reaches it
   * - written
     - in every cycle of a core reset, and afterwards only in a cycle with ``drain_rd``, to ``drain_addr[0]``
   * - choice cells
     - 256 ``AO22x1`` a column (768 in all), ``A1`` from the bank 0 macro, ``B1`` from the bank 1 macro, ``A2`` and ``B2`` from ``drain_bank`` through a ``BUFx24``, a ``BUFx4`` and an ``INVx6``
   * - their loads
     - the D pins of the 2,048 buffer flops of the column (``u_parity_drain.buffer[...]$_DFF_P_``, 6,144 in all), each behind the clock gate of its word

The select therefore reaches ``m1_wdata`` only through a buffer word captured while ``drain_bank`` is unknown.
An ``AO22x1`` with an unknown select gives an unknown output where both data inputs are 1, where the RTL choice gives 1, which is the case synthesis warned about.

States with an unknown select
-----------------------------

From power-up with ``rst_n`` low, ``core_reset`` is 1 after the third ``clk`` edge, the column gate opens in the following low phase, and ``drain_bank`` is 0 from the fourth edge.
It stays known afterwards, because ``drain_rd`` and ``drain_addr`` come from drain registers that the same core reset clears, and a core reset alone clears it again.
The select is therefore unknown only in the first three ``clk`` cycles after power-up, while the core is held in reset.

A buffer word captured in that window is unknown in the RTL as well, because the memory models give unknown read data until a read with ``ce`` set.
After reset a word is captured only in the cycle after its drain read, when ``drain_bank`` equals ``drain_addr[0]`` of that read, and a normal beat leaves only from a word marked full by such a capture.
No reachable state after the specified reset sequence therefore gives an unknown ``m1_wdata`` through this select, and the warning is not a miss.
``m1_wdata`` has no reset and is unknown while ``m1_wvalid`` is 0 from power-up until the first W beat, which is harmless under AXI4.

Flush beats after power-up
--------------------------

A separate case gives an unknown ``m1_wdata`` with ``m1_wvalid`` at 1 in the RTL and the netlist alike.
The buffer has no reset, so a word is unknown until its first capture after power-up.
If ``rst_n`` alone is asserted during the first parity drain after power-up, after the first parity AW has left and before all eight words have been captured, the owed bursts are finished with zero ``wstrb`` from words that were never captured.
The interface defines only the strobes of these beats, so no byte carries a value and the case is not a miss against the interface.
It is listed because a protocol checker that flags unknown ``WDATA`` on every lane, strobed or not, would report it.
A unit run of ``parity_drain`` with the drain reads starved after three words shows it. The first burst had sent one beat before the reset, and of the 23 flush beats that followed, all with ``wstrb`` 0, the 15 from the five uncaptured words were unknown. That run was stopped by hand after the last beat, because its bench drives no write response.

Runs
----

A four-state run of the RTL and of the synthesized netlist (the kit's cell models with the flop and clock gate models of the own checks) held the resets from power-up and then ran 400 ``clk`` cycles with the inputs at 0 and ``hbi_valid`` at 1, as the own reset check does.

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 15 15 15 15

   * - ``rst_n`` cycles
     - ``rst_ring_n`` cycles
     - view
     - ``drain_bank`` known from cycle
     - cycles after release with ``drain_bank`` unknown
     - cycles with ``m1_wvalid`` unknown
     - cycles with ``m1_wdata`` unknown, ``m1_wvalid`` 0
   * - 40
     - 40
     - RTL, netlist
     - 4
     - 0
     - 0
     - 400
   * - 100
     - 100
     - RTL, netlist
     - 4
     - 0
     - 0
     - 400
   * - 8
     - 40
     - RTL, netlist
     - 4
     - 0
     - 0
     - 400
   * - 40
     - 8
     - RTL, netlist
     - 4
     - 0
     - 0
     - 400
   * - 8
     - 8
     - RTL
     - 4
     - 0
     - 0
     - 400
   * - 8
     - 8
     - netlist
     - 4
     - 390
     - 388
     - 12

The last row is outside the reset table, because ``rst_ring_n`` is released with ``rst_n`` after 1.6 ``clk_ring`` cycles against its minimum of eight.
The core then leaves reset before the ring domain has been reset, the copy request and acknowledge become unknown in the netlist 6 cycles after the release, then ``cfg_valid``, ``drain_bank`` from cycle 19 and ``m1_wvalid`` from cycle 21.
The RTL takes the unknown conditions as false and stays known. The select cells play no part in it.

Not checked
-----------

The runs from power-up had no traffic, so no drain took place in them, and the bench with traffic was not run on the netlist.
The flush case was shown on ``parity_drain`` alone in the RTL, and not at the top level, where the bench drains a first segment before every test and so fills the buffer.
No formal check of the select was made, and the runs with drawn inputs that synthesis used were not reproduced.
The RTL, the bench and the flow were left as they are.
