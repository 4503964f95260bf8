Riobamba-ECE release 1.3
========================

Release 1.3 of ``riobamba_ece`` is commit f982f80, tagged ``v1.3``.
A clean checkout of commit 8e1b903 ran ``make signoff SIGNOFF_FLAGS=--record`` with the result below, and commit f982f80 adds to it only documents, the layout picture and the record of figures that the run wrote (``runs/signoff_release.rst``).
``make signoff SIGNOFF_FLAGS=--release`` on a checkout of f982f80, which runs ``signoff run signoff/riobamba_ece.toml --release``, gave SIGNOFF PASS with 29 checks passed, the comparison with the record included, and every own check passed.

.. code-block:: text

   SIGNOFF PASS riobamba_ece: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Release 1.3 gates the clock of every group of 16 bits or more of ``clk`` registers that shares a load enable, below the unit gates of release 1.2, through the ``clock_gate`` wrapper in the RTL (the plan, section Register clock gates).
Cells at synthesis fall from 108,756 to 77,743, placed cells from 122,694 to 94,426, and power on the sign-off workload from 100.4 mW to 85.0 mW (``runs/power_recovery.rst``).
It also:

* removes every register bit that nothing read, the second synchronizer of the pending level and two groups of equal registers in the stage buffer (``runs/equivalence.rst``),
* loads the descriptor input register on ``desc_ready`` behind a gate of its own, so that ``desc_valid`` drives one flag instead of the enable of 108 bits, which was the worst setup path of release 1.2,
* writes the SDC views of each mode at SS and FF with the port delays as numbers and no part of the sign-off command, which the Liberty model check now reads (``runs/views.rst``),
* bounds the arrival of ``scan_en`` at every scan-enable and test-enable pin to 2.5 ns, in an own check of ``make signoff`` (``runs/own_checks.rst``),
* drives the ``clk`` wire from a buffer beside the pin, and starts the M5 supply straps 0.27 um further east, so that every row beside a parity column is fed from both sides.

Hand-off views
--------------

Every view is built from the signed-off database by its make target and by ``make views``, into ``build/riobamba_ece/views/`` unless stated.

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
     - ``lef``
     - ``riobamba_ece.lef``
   * - Liberty at SS and FF
     - ``lib``
     - ``riobamba_ece_ss.lib``, ``riobamba_ece_ff.lib``
   * - netlist
     - ``netlist``
     - ``riobamba_ece.v``
   * - SPEF at the slow and fast corners
     - ``spef``
     - ``riobamba_ece_ss.spef``, ``riobamba_ece_ff.spef``
   * - SDC of each mode at SS and FF
     - ``sdc``
     - ``riobamba_ece_func_ss.sdc``, ``riobamba_ece_func_ff.sdc``, ``riobamba_ece_shift_ss.sdc``, ``riobamba_ece_shift_ff.sdc``
   * - pin order
     - ``views``
     - ``riobamba_ece_pins.txt``

The views and what each rests on are described in *Riobamba-ECE integration notes*, section Hand-off views.
In the release run ``own-views-pins`` and ``own-views-timing`` passed.

Known limits
------------

* The memory macros have no layout in the kit and typical-only timing views. DRC and LVS take them as their LEF pins, and timing through them, power and IR drop are estimates.
* LVS traces the GDS's metal and vias to the cells' pins, since the kit has no LVS deck with device extraction.
* The ``LANES`` = 16 build was simulated at the top level only (``runs/bench_lanes16.rst``), with no synthesis or layout.
* The full rate with out-of-order read completion holds for read latencies with 2 Lmax - Lmin <= 248 cycles from Lmin = 20 cycles, with ready bursts returned in the order in which they became ready (*Riobamba-ECE integration notes*, section Fabric).
* The Liberty models carry no usable timing for the two asynchronous reset pins, which the top bounds itself.
* Synthesis of the release gives 42.6% utilization (cells and memories over the core), below the 46.3% at which the outline was fixed at RTL freeze, because the register gates remove most enable multiplexers. The outline is kept. The routed layout is at 48.8%, with no router or DRC markers.
* Hold repair places 6,789 buffers against 2,431 in release 1.2, most of them on the port registers and on the ring-to-core paths, because the gated registers lost the multiplexer that delayed their shortest paths (``runs/power_recovery.rst``).
* Setup slack at SS is +43.6 ps, and hold slack at FF +9.6 ps.
* The record port register (64 bits) keeps its enable multiplexers, because ``rec_ready`` leaves too little time to reach a clock gate.
* Five of the 50 mutants that sign-off draws survive (28 of 30 caught over all modules and 17 of 20 in control logic). Each is the same change as a survivor of release 1.2 that ``runs/mutants.rst`` traces to the ports, and none changes a value that the interface specifies. No new test catches them.
* Synthesis warns (FLOW-064) that the cells can give an unknown ``m1_wdata`` where the RTL has a value, with the drain bank as the unknown select. The select is reset before any drain read, and the four-state reset check and every gate-level bench run pass, but the warning was not traced further.

Open items
----------

None: ``signoff/pending`` does not exist.
