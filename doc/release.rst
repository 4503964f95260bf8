Riobamba-ECE release 1.8
========================

Release 1.8 of ``riobamba_ece`` is commit 1769688, which adds the records of its sign-off run to commit 5d07db4. The repository holds no tags, so each release is named by its commit.
It is the first change of function made in the metal and via layers alone, on the routed layout of release 1.7: STATUS bit 7, FLAGGED, and ID 0x0ECE0003 (*Riobamba-ECE interface*, sections Flagged records and Register ring).
``rtl/``, ``tb/`` and ``model/`` stay those of release 1.7, and the change is ``eco/flagged_rtl.patch`` with its bench ``eco/flagged_tb.patch``, which ``make`` applies to a copy.

A clean checkout of commit 5d07db4 ran ``make signoff SIGNOFF_FLAGS=--record``, which rebuilds the base from the RTL with its GDS and views and runs its two configurations, makes the change with the release's patches, builds the changed layout's views and runs its two configurations, every own check and the clock pin skew on the changed layout, and the ECO stage's null update (*Release runs*, section Release 1.8):

.. code-block:: text

   SIGNOFF PASS riobamba_ece: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS riobamba_ece_1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   metal: 35 spares used, 86 nets routed again, 0 wiring faults
   rerouted nets: 86 nets differ, 86 routed by the change, 0 outside it
   SIGNOFF PASS riobamba_ece_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS riobamba_ece_metal_1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   own checks: pass (16 passed, 0 open, 0 failed of 16)
   clock pin skew: pass
   eco null update: 0 nets with other pins, 98427 cells before and 98427 after, fill aside

The run with the release bars on a checkout of 1769688, with no stage rebuilt, ran the four configurations with ``--release`` by hand, staggered to fit the machine's memory, rather than through ``make signoff``: SIGNOFF PASS for all four with 30 checks each, the comparison with the record (22 of 22 figures) among them, 16 of 16 own checks on the changed layout and no change from the null update (*Release runs*, section Release 1.8).

.. list-table:: The changed layout against release 1.7 (record runs)
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - figure
     - 1.7, 1.0 GHz
     - 1.8, 1.0 GHz
     - 1.7, 1.1 GHz
     - 1.8, 1.1 GHz
   * - setup at SS, ``func``
     - +113.2 ps
     - +113.5 ps
     - +22.2 ps
     - +22.5 ps
   * - setup at SS, ``shift``
     - +973.4 ps
     - +973.4 ps
     - +973.4 ps
     - +973.4 ps
   * - setup at FF, ``func``
     - +262.5 ps
     - +262.2 ps
     - +171.5 ps
     - +171.2 ps
   * - hold at FF, both modes
     - +7.2 ps
     - +7.1 ps
     - +7.2 ps
     - +7.1 ps
   * - hold at SS, both modes
     - +29.2 ps
     - +29.4 ps
     - +29.2 ps
     - +29.4 ps
   * - power on the workload
     - 84.78 mW
     - 84.78 mW
     - 92.71 mW
     - 92.71 mW
   * - leakage
     - 2.74 mW
     - 2.74 mW
     - 2.74 mW
     - 2.74 mW
   * - internal, switching
     - 44.92, 15.12 mW
     - 44.92, 15.12 mW
     - 49.23, 16.54 mW
     - 49.23, 16.54 mW
   * - clock, sequential, combinational
     - 6.47, 13.74, 13.18 mW
     - 6.47, 13.74, 13.18 mW
     - 7.05, 14.95, 14.35 mW
     - 7.05, 14.95, 14.35 mW
   * - memories (Liberty and stated)
     - 51.39 mW
     - 51.39 mW
     - 56.36 mW
     - 56.36 mW
   * - IR drop VDD, VSS
     - 1.01%, 0.99%
     - 1.01%, 0.99%
     - 1.10%, 1.08%
     - 1.10%, 1.08%
   * - clock skew, port skew at SS
     - 41.8 ps, 16.9 ps
     - 41.8 ps, 16.8 ps
     - 41.8 ps, 16.9 ps
     - 41.8 ps, 16.8 ps
   * - placed cells, utilization (sign-off)
     - 91,119, 48.6%
     - 91,119, 48.6%
     - 91,119, 48.6%
     - 91,119, 48.6%
   * - wire length, vias
     - 1,214,497 um, 1,070,640
     - 1,215,789 um, 1,071,325
     - same as 1.0 GHz
     - same as 1.0 GHz
   * - router and DRC markers
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - crossings, timed endpoints
     - 563, 113,596
     - 564, 113,602
     - 563, 113,596
     - 564, 113,602
   * - hold buffers (own check)
     - 1,519
     - 1,519
     - 1,519
     - 1,519
   * - bench rates (aligned, reorder, shifted, coarse, k2, interleaved)
     - 1000, 1000, 1000, 1000, 690, 911
     - same, on the patched copy
     - same
     - same, on the patched copy

Every figure that the change does not reach is within 0.4% of release 1.7's at the same grade, and the record rows of the base configurations are those of release 1.7; the 1.0 GHz setup at SS moved by +0.3 ps, hold at FF by -0.1 ps and the wire length by 0.1%.
The ``synth_cells`` figure of the metal configurations is that of the patched RTL synthesized onto the spare kinds alone (93,398), from which the change took its cells, not a synthesis of the layout.

Metal-only changes
------------------

A change of function after tape-out is written as patches in ``eco/`` and made with ``make metal-change METAL_PATCHES="eco/..."`` on the routed database of the base.
The stage applies the patches to a copy of ``rtl/``, ``tb/`` and ``model/``, synthesizes the RTL onto the spare cells' kinds alone, lets the router's netlist update find what differs from the base netlist, maps each new gate onto the nearest free spare of its kind or of a kind that serves it with its other inputs tied, within 30 um, and each new register onto a free spare flip-flop on its clock within 60 um, and times the change in ``func`` at both grades and in ``shift``, at SS and FF, through every mapped cell and every kept net that gains or loses a pin, before and after routing.
It moves the spares' pins from their tie nets onto the change's nets and routes only the nets whose pins changed, with every other net held fixed, and stops, naming the gate, path or net, where a gate has no free spare within reach, a path misses setup or hold in any scene, the router leaves a fault, or a net outside the change moves on a clock.

A metal-only change may not place, move, size, add or remove a cell, tap or filler, so every layer below V0, the LEF abstract, the pins, the pin order and the outline stay those of the base.
It may not add a clock gate, a synchronizer cell or a buffer: a new register loads through its gate's enable or a multiplexer, a synchronizer uses two spare flip-flops on the destination clock with a crossing entry of its own, and a path that needs more delay or drive than the spares give is not a metal-only change.

The change of release 1.8 altered wires on M2 to M7 and vias V1 to V6 of 86 nets, 213 of the vias on cell pins; no wire of M1, M8 or M9 and no other net changed.
The frozen check of both metal configurations held ``base_layers`` (every cell, tap and filler in its place), ports, pins, pin order and outline to the base's routed layout (5 of 5 items, 0 cells added, removed, resized or moved, 86 nets rerouted).

.. list-table:: Spares of the change
   :header-rows: 1
   :widths: 30 70

   * - used
     - 35: ``spare_g46_flop_1`` (FLAGGED, on the scoreboard's gate), ``spare_g38_flop_1`` and ``spare_g30_flop_1`` (its synchronizer, on ``clk_ring``), and 32 gates in groups 37, 38, 46, 47, 48 and 55 (eight ``AO22x1``, four ``OAI21x1``, four ``INVx1``, three ``AOI21x1``, three ``OA22x2``, two each of ``AND2x2``, ``INVx3``, ``NAND2x1``, ``NOR2x1`` and ``OR2x2``), listed in ``build/riobamba_ece_metal/used_spares.txt``; the constants take the tie-high net of group 47
   * - left
     - 1,080 of 1,115: every kind has 56 or more free spares, 92 spare flip-flops remain (none on ``clk_ring``, nine on the scoreboard's gate), and the free ``AO22x1`` and ``OAI21x1`` lie up to 41 um from the north edge above x = 185 um

A base rebuilt from the release commit must match the base checksums below before a change is made on it. The GDS writer puts the time of writing into the library and structure headers, so the GDS is compared with those dates zeroed (``scripts/gds_checksum.py``); the base rebuilt in the record run differs from release 1.7's GDS in those dates alone.

.. code-block:: text

   base final.def                 d915121287647ecc43dc5c758ad6be69fec94b8f580030392e0554b45639d924
   base final.gds, dates zeroed   614fb856db7a2c55e40b1dee8af7a80384ab5af6729cb73a33a8867a62cc9c6c
   changed final.def              72f471ae2d6d42529c984d55ce03b723bed68fd4950852abb2803be2295cb34e
   changed final.gds, dates zeroed c6d934a70aee3b6dbd6ca6ef719b64448824107304d700031cbc050fadaefd95

Hand-off views
--------------

The views of release 1.8 are those of the changed layout, built into ``build/riobamba_ece_metal/views/`` by ``make metal-views`` and by ``make signoff``, with the GDS ``build/riobamba_ece_metal/final.gds``. The base's views in ``build/riobamba_ece/views/`` (``make views``) are those of release 1.7. The names are the same in both folders.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - view
     - make target
     - file
   * - GDS with the kit's cells merged
     - ``gds``
     - ``build/riobamba_ece/final.gds``
   * - LEF abstract
     - ``views``
     - ``riobamba_ece.lef``
   * - Liberty at SS and FF
     - ``views``
     - ``riobamba_ece_ss.lib``, ``riobamba_ece_ff.lib``
   * - netlist
     - ``views``
     - ``riobamba_ece.v``
   * - SPEF at the slow and fast corners
     - ``views``
     - ``riobamba_ece_ss.spef``, ``riobamba_ece_ff.spef``
   * - SDC of ``func`` for each grade and of ``shift``, at SS and FF
     - ``views``
     - ``riobamba_ece_func_ss.sdc``, ``riobamba_ece_func_ff.sdc`` (1.0 GHz), ``riobamba_ece_1100_func_ss.sdc``, ``riobamba_ece_1100_func_ff.sdc`` (1.1 GHz), ``riobamba_ece_shift_ss.sdc``, ``riobamba_ece_shift_ff.sdc``
   * - pin order
     - ``views``
     - ``riobamba_ece_pins.txt``

The views and what each rests on are described in *Riobamba-ECE integration notes*, section Hand-off views.
In the record run ``own-views-pins`` and ``own-views-timing`` of each grade passed on the changed layout's views. The Liberty models are one set for both grades and give the block's leakage at their corner (``cell_leakage_power``), spares included.

Known limits
------------

* The spare cells serve a change that fits their kinds and reach: gates within about 30 um of a free spare of their kind, registers on a spare flip-flop of their own clock gate or clock port, no new clock gate, synchronizer cell or buffer. A change at 909 ps that needs a spare stage on a path with less than about 80 ps of setup at SS, such as the host bus stages, the scoreboard's worst paths or the south port row, will not close (*Riobamba-ECE plan*, section Spare cells).
* The metal-only stage times a change on the flow's extraction, which reads hold up to 9.5 ps better than sign-off's; the change's own sign-off at both grades decides it. It mends no timing miss itself, and picks the nearest spare without weighing the reach that it leaves.
* After the change of release 1.8 no spare flip-flop is left on ``clk_ring``, and the free ``AO22x1`` and ``OAI21x1`` lie up to 41 um from the north edge above x = 185 um.
* In ``shift`` the new crossing into the FLAGGED synchronizer binds how much later ``clk_ring`` may reach its pin than ``clk`` (21.4 ps at FF, *Riobamba-ECE integration notes*, section Clocks).
* A flagged record posted in the cycle in which an APPLY completes sets FLAGGED in the RTL and in an assertion of the patched RTL, but no bench run reaches that cycle, and a mutant that gives the APPLY priority would pass the bench.
* The 1.0 GHz power goal binds: 84.78 mW against 85.0 mW, with the spares and the change in.
* The flow's extraction reads hold at FF up to about 7 ps better than sign-off's at the host bus inputs and up to 9.5 ps at other registers, a difference of the two extractors that no setting of the flow's extraction closed; the 10 ps margin of the repair after routing covers it (*Extraction correlation on the release 1.6 layout*).
* The memory macros have no layout in the kit and typical-only timing views. DRC and LVS take them as their LEF pins, and timing through them, power and IR drop are estimates.
* LVS traces the GDS's metal and vias to the cells' pins, since the kit has no LVS deck with device extraction.
* The ``LANES`` = 16 build was simulated at the top level only (``runs/bench_lanes16.rst``), with no synthesis or layout.
* The full rate with out-of-order read completion holds for read latencies with 2 Lmax - Lmin <= 248 cycles from Lmin = 20 cycles up to Lmax = 240 cycles, with ready bursts returned in the order in which they became ready (*Riobamba-ECE integration notes*, section Fabric).
* The Liberty models carry no usable timing for the two asynchronous reset pins, which the top bounds itself.
* The record port register (64 bits) keeps its enable multiplexers, because ``rec_ready`` leaves too little time to reach a clock gate.
* Six of the 50 mutants that sign-off draws survive (28 of 30 over all modules and 16 of 20 in control logic), the same six as in release 1.5, traced in ``runs/mutants.rst``. No new test catches them.
* The formal check of the halt cause covers the descriptor queue and the status path with the other blocks cut, ideal synchronizers and no scan (``runs/formal_halt_cause.rst``).
* After ``rst_n`` alone during the first parity drain after power-up, the owed parity beats that leave with zero ``wstrb`` carry unknown data, because the drain buffer has no reset and those words were never written. The interface defines only the strobes of such beats (``runs/synthesis_unknown_wdata.rst``).

Open items
----------

``signoff/pending`` is empty: every check of the sign-off command passes for the base and for the changed layout at both grades, and every own check passes on the changed layout.
The hold buffers of the base, which the change keeps, miss release 1.7's aim of 1,346 with 1,519 (*Spare cells*, section Result).
