ECO: halt cause in STATUS
=========================

Release 1.4 adds the cause of a halt to STATUS (bit 5 HALT_REJECT, bit 6 HALT_OVERFLOW) and moves ID to 0x0ECE0002, as doc/interface.rst gives them.
The change is made as an ECO on the routed database of release 1.3, whose RTL, constraints and flow stay as they are.

Plan
----

This plan was written before the first ECO run.

Logic
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - unit
     - registers
     - change
   * - descriptor queue
     - ``halt_reject``, ``halt_overflow``
     - set beside ``halt`` in the cycle in which the halt begins, from the reject and from the overflow or late piece. Held while ``halt`` is set, cleared with it by ``copy_done`` and by the core reset. Same clock as ``halt`` (the unit's gate), whose enable already opens in every cycle in which ``halt`` can change.
   * - top
     - ``status_halt_reject``, ``status_halt_overflow``
     - registered copies beside ``status_halted``, on the core clock, so that the three bits leave the core in the same cycle.
   * - ring node
     - ``u_halt_reject_sync``, ``u_halt_overflow_sync`` (two flops each)
     - two-flop synchronizers beside ``u_halted_sync``. STATUS bits 5 and 6 read their outputs. ID reads 0x0ECE0002.

Nothing else changes: ports, pin order, clocks, constraints and every other register keep their function.
The new synchronizers take no reset, like the three beside them.

The RTL change is ``eco/rtl.patch`` and the bench change ``eco/tb.patch``, which make applies to a copy of the locked ``rtl/``, ``tb/`` and ``model/`` under ``build/riobamba_ece_eco/source``.
The copied bench expects the new ID and checks STATUS bits 5 and 6, and its new run ``+test=halt_cause`` reads STATUS and ID over the ring through each cause, a second cause during the halt, a ring reset alone, a core reset alone and the APPLY that ends the halt.

Cells
~~~~~

The patched RTL is synthesized by the same script as the base, and the router's netlist update takes the routed database to the new netlist, keeping every cell whose signal still serves.
That netlist is built from the resynthesized one with the flops swapped to scan flops and the chains of the base stitched again by name, with the new flops inserted, so that only the functional change and the new links differ.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - cells
     - estimate
     - where
   * - new scan flops
     - 8
     - two beside ``u_desc_queue.halt`` (139.3, 159.8 um), two beside ``status_halted`` (224.6, 152.6 um), four beside ``u_ring_node.u_halted_sync`` (226.0, 152.3 um)
   * - next state of the two cause bits
     - 6
     - beside ``u_desc_queue.halt``. The set terms of ``halt`` already exist, so each bit needs a multiplexer or AND-OR cell with the clear.
   * - STATUS bits 5 and 6, ID bits 0 and 1
     - 8
     - in the ring node's read multiplexer, beside ``ring_out_data[0,1,5,6]``
   * - output inverters of the new flops
     - 8
     - beside each new flop, whose scan cell has only an inverted output
   * - hold and repair buffers
     - 18
     - on the synchronizers' short first-to-second stage paths, the new scan links and any touched path that repair takes up
   * - total added
     - 48
     - 
   * - removed
     - 4
     - read multiplexer cells of ID bits 0 and 1 that no longer serve (STATUS bits 5 and 6 were constant 0 and have none)
   * - nets rerouted
     - 90
     - about 40 new nets, the three clock leaf nets and scan enable nets that gain pins, the six scan links that are split, the nets whose loads change, and neighbours that the router moves

Filler and decap cells give up the sites that the new cells take, and are not counted by the frozen check.
The design review (rows 45 to 52 of doc/design_review.rst) recounted the estimates from 40, 6 and 80 to those above, before the ECO's first sign-off run.

Placement, clocks and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every cell of the base keeps its place. New cells are legalized into free sites next to the cells that they connect to, with every other cell fixed.
Each new flop hangs from the leaf net of the clock tree that clocks its neighbour (``u_desc_queue.halt``, ``status_halted`` and ``u_halted_sync``), so the descriptor queue's flops stay behind the unit's gate and no new tree buffer is added.
The new flops are stitched next to those neighbours: two into chain 1, two into chain 6 and four into the ring block of chain 5. The chains go from 2,646 and 2,647 flops to at most 2,651, well within 5%, and no chain ends on a synchronizer's first stage.

Routing and timing
~~~~~~~~~~~~~~~~~~

Only nets whose pins change are routed again, first by incremental global routing and then by detailed routing.
Timing is then repaired on extracted parasitics in both modes at both corners, which touches only paths that the change made worse, and the repaired nets are routed again.
The stage writes the ECO's database, DEF, netlist and GDS to ``build/riobamba_ece_eco``.

Checks
~~~~~~

The ECO has its own sign-off configuration, ``signoff/riobamba_ece_eco.toml``, with the same locked limits.
Its frozen table starts from the base's final DEF and keeps ports, pins, pin order, outline and placement.
Its goals are no start cell moved, and cells added, cells removed and nets rerouted each at most twice the estimates above (96, 8 and 180).
The ECO's final netlist is proved equal to the patched RTL and to its resynthesis, and the own checks run on the changed layout.
