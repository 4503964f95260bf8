ECO: halt cause in STATUS
=========================

Release 1.4 adds the cause of a halt to STATUS (bit 5 HALT_REJECT, bit 6 HALT_OVERFLOW) and moves ID to 0x0ECE0002, as *Riobamba-ECE interface* gives them (sections Errors and Register ring).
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
The design review (rows 45 to 52 of *Riobamba-ECE design review*) recounted the estimates from 40, 6 and 80 to those above, before the ECO's first sign-off run.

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

Result
------

The stage ran on a clean checkout of commit 4813fb1 in the record run of release 1.4 (``make signoff SIGNOFF_FLAGS=--record``), after the base was rebuilt to the same database as release 1.3.
It takes about 30 s on eight threads, and two runs on the same inputs gave the same DEF byte for byte.

The netlist update found 39 inputs of registers, memories and output ports with another signal, proved 3,671 nets of the new netlist equal to nets of the layout, and brought 7 gates of the new netlist and 33 cells in all, with 7 pins of kept cells moved to other nets and 63 nets changed. The 8 new flops paired by name, and no cell went. Its messages are kept in ``tools/logs/eco.txt``.

After placement and routing of the change, hold at FF in ``shift`` missed by 92 ps at the two new synchronizers' first stages, whose data comes from ``clk`` registers while one tester clock drives both trees.
Repair put seven buffers before one and five before the other (12 in all, about 70 ps a chain, with 15 ps of slack left at FF by the router's extraction), as the base has five before ``u_halted_sync``, and resized or buffered no other path.
Updated to the base's own netlist instead, the routed database changes in no cell and no net (``make eco-null``).

.. list-table:: Plan against what was done
   :header-rows: 1
   :widths: 40 14 14 32

   * - cells
     - planned
     - done
     - where
   * - new scan flops
     - 8
     - 8
     - each within 3.5 um of the flop it follows in its chain
   * - next state of the cause bits
     - 6
     - 9
     - seven cells 14 to 20 um east of ``u_desc_queue.halt``, beside the reject logic, and two near the scoreboard's overflow
   * - ID and STATUS read bits
     - 8
     - 12
     - in the ring node's read multiplexer, 10 to 25 um east of ``ring_out_data``
   * - output inverters
     - 8
     - 4
     - beside the new status flops and synchronizers
   * - hold buffers
     - 18
     - 12
     - before the two new synchronizer first stages
   * - cells added
     - 48
     - 45
     - 
   * - cells removed
     - 4
     - 0
     - the update kept the read multiplexer cells of ID bits 0 and 1, which still serve
   * - nets rerouted
     - 90
     - 89
     - 
   * - fill
     - 
     - 61 base cells gave way, 64 new
     - not counted by the frozen check

The new flops were stitched as planned: two into chain 1 behind ``u_desc_queue.halt``, two into chain 6 behind ``status_halted`` and four into the ring block of chain 5 behind ``u_halted_sync.q``.
The chains hold 2,646 to 2,650 flops.

Sign-off
~~~~~~~~

The ECO's configuration gave SIGNOFF PASS with 29 checks in the record run (01:05 UTC). Its frozen check and goals read:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 335 s
           pass ports: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
           pass placement: 0 changes
           pass logic: 0 changes
           pass clock_tree: 0 changes
           pass listed: 0 frozen.except names that match no change
   figures: cells_added=45 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=89
   goals cells_moved 0 (at most 0), cells_added 45 (at most 96), cells_removed 0 (at most 8), nets_rerouted 89 (at most 180)

The frozen table excepts, for logic and the clock tree, the eight new flops, the ring read data bits of ID bits 0 and 1 and STATUS bits 5 and 6, and the three flops whose scan input now comes from a new flop (``status_idle``, ``u_desc_queue.reject`` and ``u_ring_node.u_halted_sync.first``).
Every other register keeps its logic and its place on the clock tree.
The equiv check proved the final netlist equal to the resynthesis of the patched RTL, and the rtl check proved it equal to the patched RTL, register by register with ``scan_en`` at 0.

Touched paths
~~~~~~~~~~~~~

``make eco-paths`` times the registers that the change touched on each layout's sign-off extraction.
The table gives the worst slack at their data inputs in ps, setup at SS and hold at FF. The setup of the synchronizers' first stages in ``func`` is the 1 ns bound of the crossing, and their hold is cut there.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - register
     - setup ``func`` SS, 1.3
     - setup ``func`` SS, 1.4
     - hold ``func`` FF, 1.3
     - hold ``func`` FF, 1.4
     - hold ``shift`` FF, 1.3
     - hold ``shift`` FF, 1.4
   * - ``u_desc_queue.halt``
     - +174.8
     - +175.5
     - +52.6
     - +64.3
     - +52.6
     - +64.3
   * - ``u_desc_queue.halt_reject``, ``halt_overflow``
     - 
     - +144.5, +328.1
     - 
     - +83.4, +73.4
     - 
     - +83.4, +73.4
   * - ``status_halted``
     - +518.6
     - +513.8
     - +56.0
     - +53.4
     - +56.0
     - +53.4
   * - ``status_halt_reject``, ``status_halt_overflow``
     - 
     - +573.3, +653.3
     - 
     - +54.6, +58.0
     - 
     - +54.6, +58.0
   * - ``u_halted_sync.first``
     - +752.1 (bound)
     - +749.4 (bound)
     - cut
     - cut
     - +14.7
     - +15.1
   * - ``u_halt_reject_sync.first``, ``u_halt_overflow_sync.first``
     - 
     - +747.7, +746.7 (bound)
     - 
     - cut
     - 
     - +15.8, +16.7
   * - ``u_halt_reject_sync.q``, ``u_halt_overflow_sync.q``
     - 
     - +4727.0, +4734.9 (``clk_ring``)
     - 
     - +29.6, +26.7
     - 
     - +29.6, +26.7
   * - ``ring_out_data[0]``, ``[1]``, ``[5]``, ``[6]`` (``clk_ring``)
     - +2123.5 to +2151.0
     - +2095.1 to +2136.7
     - +29.0 to +38.4
     - +34.6 to +40.8
     - +29.0 to +38.4
     - +34.6 to +40.8

The scan inputs of the three flops that now follow a new flop kept at least 15.9 ps of hold at FF (``status_halt_overflow``), against 15.4 ps at ``status_idle`` before.
The ring read bits lost up to 39 ps of their 2.1 ns of setup slack to the new multiplexer cells, and every hold slack stayed above the design's worst of +9.6 ps.

Against release 1.3
~~~~~~~~~~~~~~~~~~~

Both columns come from the record run of commit 4813fb1, which rebuilt the release 1.3 database (configuration ``riobamba_ece``) and changed it (``riobamba_ece_eco``).

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - release 1.3 layout
     - release 1.4 layout
   * - setup, ``func``, SS / TT / FF
     - +43.6 / +156.3 / +217.1 ps
     - +43.6 / +156.5 / +217.1 ps
   * - setup (recovery included), ``shift``, SS / TT / FF
     - +968.7 / +975.2 / +980.1 ps
     - +968.7 / +975.2 / +980.1 ps
   * - hold, both modes, SS / TT / FF
     - +21.1 / +16.8 / +9.6 ps
     - +21.1 / +16.8 / +9.6 ps
   * - power on the sign-off workload
     - 85.01 mW
     - 85.02 mW
   * - static IR drop, VDD / VSS
     - 2.19% / 1.54%
     - 2.19% / 1.54%
   * - placed cells, cell area
     - 94,426, 16,974.9 um2
     - 94,471, 16,980.8 um2
   * - scan chains
     - ten of 2,646 to 2,647 flops
     - ten of 2,646 to 2,650 flops
   * - hold buffers (ports, other functional, ring to core, core to ring, chain links)
     - 6,789 (3,087, 3,304, 328, 22, 48)
     - 6,801 (3,087, 3,304, 328, 34, 48)
   * - router markers, DRC markers outside the stock classes
     - 0, 0
     - 0, 0
   * - clock skew, port skew at SS, worst tree slew
     - 54.5 ps, 21.5 ps, 79.2 ps
     - 54.5 ps, 21.7 ps, 79.2 ps
   * - bench rates: aligned, shifted, coarse, reorder, k2, interleaved
     - 1000, 1000, 1000, 1000, 690, 911
     - 1000, 1000, 1000, 1000, 690, 911
   * - coverage, lines and branches
     - 100%, 99.5%
     - 100%, 99.5%
   * - mutants caught, all and control
     - 28 of 30, 17 of 20
     - 28 of 30, 16 of 20

The one mutant more that survives in the ECO's run is number 109, a reset value of ``sched_bypass`` in the stage buffer, a file that the change does not touch.
The base's run set it aside as a change that only reaches a memory's pins while idle, and the ECO's run did not set it aside, so it counts there as a survivor. No new test was written for it.
The own checks of the changed layout all passed: chains and scan shift through every chain (5,026 bits over 3,150 cycles, no mismatch), ``scan_en`` at 1.914 ns, x after reset on the patched RTL and its synthesis, clock arrival and slew, host bus, Vt share, utilization (48.5%) and the hand-off views (largest model difference 4.25 ps, ``scan_in[3]`` setup at SS).
