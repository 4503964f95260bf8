Riobamba-ECE release 1.7
========================

Release 1.7 of ``riobamba_ece`` is commit c4c14de, which adds the records of its sign-off run to commit cf10612. The repository holds no tags, so each release is named by its commit.
A clean checkout of commit cf10612 ran ``make signoff SIGNOFF_FLAGS=--record``, which builds the layout from the RTL, its GDS and views, and runs the sign-off command for both speed grades, every own check, the ECO stage's null update and the metal-only stage with no patch and its frozen check (*Release runs*, section Release 1.7).

Both configurations gave SIGNOFF PASS in that run, every own check passed with ``signoff/pending`` empty, and the two stages on the routed database changed nothing:

.. code-block:: text

   SIGNOFF PASS riobamba_ece: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS riobamba_ece_1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   own checks: pass (16 passed, 0 open, 0 failed of 16)
   eco null update: 0 nets with other pins, 98427 cells before and 98427 after, fill aside
   metal: 0 spares used, 0 nets routed again, 0 wiring faults
   PASS  frozen       5 of 5 items passed, 126 s        (riobamba_ece_metal)

``make signoff SIGNOFF_FLAGS=--release`` on a checkout of c4c14de, with no stage rebuilt, gave SIGNOFF PASS for both configurations with 30 checks each (record 22 of 22 each), 16 of 16 own checks, and no change from the null update or the metal-only stage, and exited 0.

Release 1.7 builds a new layout of the same block, with the function, ports, pins, pin order and outline of release 1.5, for use as a base for changes of function in the metal and via layers alone:

* about 1,100 spare cells stand in 60 groups over the core, twice as dense in the north control band, with their scan flip-flops on the chains (*Riobamba-ECE plan*, section Spare cells; *Spare cells*),
* every input whose nearest load stood far from its pin has a buffer beside it, the scan inputs and ``scan_en`` among them, so the hand-off views agree with the netlist within the 5 ps bar at every port of both grades (*Hand-off views*, section Release 1.7),
* the repair after routing reads its constraints after the first extraction and pads hold to 10 ps, from the measured difference between the flow's and sign-off's extraction (*Extraction correlation on the release 1.6 layout*),
* the Liberty models give the block's leakage at their corner, spares included,
* ``make metal-change`` makes a change of function from RTL patches on the spare cells alone, and ``make metal-frozen`` holds it to the base (*Metal-only change*).

.. list-table:: Release 1.7 against release 1.6 (record runs)
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - figure
     - 1.6, 1.0 GHz
     - 1.7, 1.0 GHz
     - 1.6, 1.1 GHz
     - 1.7, 1.1 GHz
   * - setup at SS, ``func``
     - +107.0 ps
     - +113.2 ps
     - +16.0 ps
     - +22.2 ps
   * - setup at SS, ``shift``
     - +972.5 ps
     - +973.4 ps
     - +972.5 ps
     - +973.4 ps
   * - setup at FF, ``func``
     - +262.0 ps
     - +262.5 ps
     - +171.0 ps
     - +171.5 ps
   * - hold at FF, both modes
     - +6.6 ps
     - +7.2 ps
     - +6.6 ps
     - +7.2 ps
   * - hold at SS, both modes
     - +25.5 ps
     - +29.2 ps
     - +25.5 ps
     - +29.2 ps
   * - power on the workload
     - 84.60 mW
     - 84.78 mW
     - 92.43 mW
     - 92.71 mW
   * - leakage
     - 2.73 mW
     - 2.74 mW
     - 2.73 mW
     - 2.74 mW
   * - internal, switching
     - 44.84, 15.03 mW
     - 44.92, 15.12 mW
     - 49.13, 16.38 mW
     - 49.23, 16.54 mW
   * - clock, sequential, combinational
     - 6.39, 13.79, 13.05 mW
     - 6.47, 13.74, 13.18 mW
     - 6.96, 14.98, 14.16 mW
     - 7.05, 14.95, 14.35 mW
   * - memories (Liberty and stated)
     - 51.37 mW
     - 51.39 mW
     - 56.34 mW
     - 56.36 mW
   * - IR drop VDD, VSS
     - 0.91%, 0.83%
     - 1.01%, 0.99%
     - 1.00%, 0.90%
     - 1.10%, 1.08%
   * - clock skew, port skew at SS
     - 48.6 ps, 19.9 ps
     - 41.8 ps, 16.9 ps
     - 48.6 ps, 19.9 ps
     - 41.8 ps, 16.9 ps
   * - placed cells, utilization (sign-off)
     - 89,490, 48.4%
     - 91,119, 48.6%
     - 89,490, 48.4%
     - 91,119, 48.6%
   * - router violations
     - 0
     - 0
     - 0
     - 0
   * - hold buffers (own check)
     - 1,168
     - 1,519
     - 1,168
     - 1,519
   * - worst clock tree pin at SS
     - 65.7 ps
     - 64.1 ps
     - 65.7 ps
     - 64.1 ps
   * - spare cells, ties
     - none
     - 1,115, 120
     - none
     - 1,115, 120
   * - views, worst model less netlist
     - 5.80 ps (``scan_in[6]``)
     - 1.29 ps
     - 5.80 ps (``scan_in[6]``)
     - 1.29 ps
   * - bench rates (aligned, reorder, shifted, coarse, k2, interleaved)
     - 1000, 1000, 1000, 1000, 690, 911
     - same
     - same
     - same


Metal-only changes
------------------

A change of function after tape-out is written as patches of the RTL in ``eco/`` and made with ``make metal-change METAL_PATCHES="eco/..."`` on the routed database of the release.
The stage applies the patches to a copy, synthesizes it onto the spare cells' kinds alone, lets the router's netlist update find what differs from the base netlist, maps each new gate onto the nearest free spare of its kind within 30 um and each new register onto a free spare flip-flop on the same clock gate or clock port, and times every mapped path at both grades, SS and FF, before routing.
Only then does it move the spares' pins from their tie nets onto the change's nets and route the nets whose pins changed.
It stops, naming the gate or path, where a gate has no free spare of its kind within reach or a mapped path misses setup or hold at either grade.

A metal-only change may not place, move, size, add or remove a cell, tap or filler, so every layer below V0, the LEF abstract, the pins, the pin order and the outline stay those of the release.
It may not add a clock gate, a synchronizer cell or a buffer: a new register loads through an enable multiplexer, a synchronizer uses two spare flip-flops on the destination clock with a crossing entry of its own, and a path that needs more delay or drive than the spares give is not a metal-only change.
Its result is signed off by ``signoff/riobamba_ece_metal.toml`` and ``signoff/riobamba_ece_metal_1100.toml``, whose frozen table keeps ``base_layers``, ports, pins, pin order and outline against the base's routed layout, and by the whole set of the sign-off command's checks at both grades.
Sign-off refuses a frozen start that equals the final DEF byte for byte, which an empty change writes, so the start is the base's routed layout as a database (``make`` writes ``build/riobamba_ece/base.odb`` from its DEF).
A base rebuilt from the release commit must match the checksums below before a change is made on it:

.. code-block:: text

   sha256 of the record run's final.def  d915121287647ecc43dc5c758ad6be69fec94b8f580030392e0554b45639d924
   sha256 of the record run's final.gds  ad486c4614125f679ad95f9e5047542cc1481226b6bc6ab51f157f7db566f597

``make signoff`` runs the stage on the record layout with no patch, and the frozen check of ``riobamba_ece_metal`` found no cell, place or wire changed. The first change of function made with it is left to a later release.

Hand-off views
--------------

Every view is built from the signed-off layout into ``build/riobamba_ece/views/`` by ``make views`` and by ``make signoff``.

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
In the record run ``own-views-pins`` and ``own-views-timing`` of each grade passed on the views. The Liberty models are one set for both grades, and from this release each gives the block's leakage at its corner (``cell_leakage_power``), spares included.

Known limits
------------

* The spare cells serve a change that fits their kinds and reach: gates within about 30 um of a free spare of their kind, registers on a spare flip-flop of their own clock gate or clock port, no new clock gate, synchronizer cell or buffer. A change at 909 ps that needs a spare stage on a path with less than about 80 ps of setup at SS, such as the host bus stages, the scoreboard's worst paths or the south port row, will not close (*Riobamba-ECE plan*, section Spare cells).
* The metal-only stage times the mapped paths on estimated wires in ``func`` before routing; the change's own sign-off at both grades decides it. No change of function has been made with it yet, and the spare check does not yet take the used spares of a changed layout.
* The 1.0 GHz power goal binds: 84.78 mW against 85.0 mW with the spares in.
* The flow's extraction reads hold at FF up to about 7 ps better than sign-off's at the host bus inputs and up to 9.5 ps at other registers, a difference of the two extractors that no setting of the flow's extraction closed; the 10 ps margin of the repair after routing covers it (*Extraction correlation on the release 1.6 layout*).
* The memory macros have no layout in the kit and typical-only timing views. DRC and LVS take them as their LEF pins, and timing through them, power and IR drop are estimates.
* LVS traces the GDS's metal and vias to the cells' pins, since the kit has no LVS deck with device extraction.
* The ``LANES`` = 16 build was simulated at the top level only (``runs/bench_lanes16.rst``), with no synthesis or layout.
* The full rate with out-of-order read completion holds for read latencies with 2 Lmax - Lmin <= 248 cycles from Lmin = 20 cycles, with ready bursts returned in the order in which they became ready (*Riobamba-ECE integration notes*, section Fabric).
* The Liberty models carry no usable timing for the two asynchronous reset pins, which the top bounds itself.
* The record port register (64 bits) keeps its enable multiplexers, because ``rec_ready`` leaves too little time to reach a clock gate.
* Six of the 50 mutants that sign-off draws survive (28 of 30 over all modules and 16 of 20 in control logic), the same six as in release 1.5, traced in ``runs/mutants.rst``. No new test catches them.
* The formal check of the halt cause covers the descriptor queue and the status path with the other blocks cut, ideal synchronizers and no scan (``runs/formal_halt_cause.rst``).
* After ``rst_n`` alone during the first parity drain after power-up, the owed parity beats that leave with zero ``wstrb`` carry unknown data, because the drain buffer has no reset and those words were never written. The interface defines only the strobes of such beats (``runs/synthesis_unknown_wdata.rst``).

Open items
----------

``signoff/pending`` is empty: every check of the sign-off command and every own check passes at both grades.
The hold buffers miss the release's aim of 1,346 with 1,519 (*Spare cells*, section Result).
