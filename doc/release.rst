Riobamba-ECE release 1.4
========================

Release 1.4 of ``riobamba_ece`` is commit c636964. The repository holds no tags, so each release is named by its commit.
A clean checkout of commit 4813fb1 ran ``make signoff SIGNOFF_FLAGS=--record``, which rebuilds the release 1.3 database, applies the ECO to it and runs the sign-off command on both configurations, with the result below. Commit c636964 adds to it only documents, the layout picture and the record of figures that the run wrote (``runs/signoff_release.rst``).
``make signoff SIGNOFF_FLAGS=--release`` on a checkout of c636964, with no stage rebuilt, gave SIGNOFF PASS with 29 checks on ``signoff/riobamba_ece.toml`` and 30 on ``signoff/riobamba_ece_eco.toml``, each with the comparison with the record (22 of 22 figures), and every own check passed.

.. code-block:: text

   SIGNOFF PASS riobamba_ece: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS riobamba_ece_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Release 1.4 puts the cause of a halt into STATUS, so that software can tell a rejected descriptor from a member overflow without draining the record port: bit 5 HALT_REJECT and bit 6 HALT_OVERFLOW, taken in the cycle in which the halt begins and cleared when it ends (*Riobamba-ECE interface*, sections Errors and Register ring).
ID reads 0x0ECE0002.
The change was made as an ECO on the routed database of release 1.3, whose RTL, constraints and flow are unchanged and still sign off (``runs/eco_halt_cause.rst``).
The RTL and bench changes are patches in ``eco/`` that make applies to a copy, and the ECO has its own sign-off configuration, ``signoff/riobamba_ece_eco.toml``, with the same limits, a frozen table and its own goals.
The ECO added 45 cells (8 scan flops, 25 gates and 12 hold buffers), removed none, moved no cell of the base and routed 89 nets again.

The release also answers the review of release 1.3:

* releases are named by commit, since a clone holds no tags,
* the synthesis warning of an unknown ``m1_wdata`` is traced to the drain bank select of the three parity columns, which is known from the fourth ``clk`` edge after power-up, so no reachable state gives an unknown output through it (``runs/synthesis_unknown_wdata.rst``),
* the hold buffers and the 79.2 ps tree slew of release 1.3 are traced to their causes on its routed database, with the fixes for the next full layout (``runs/hold_and_slew_1_3.rst``). The base is frozen in this release, so none is made.

Hand-off views
--------------

Every view is built from the changed database, into ``build/riobamba_ece_eco/views/`` unless stated, by ``make eco-gds eco-views`` and by ``make signoff``.
``make views`` still builds the views of the base layout into ``build/riobamba_ece/views/``.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - view
     - make target
     - file
   * - GDS with the kit's cells merged
     - ``eco-gds``
     - ``build/riobamba_ece_eco/final.gds``
   * - LEF abstract
     - ``eco-views``
     - ``riobamba_ece.lef``
   * - Liberty at SS and FF
     - ``eco-views``
     - ``riobamba_ece_ss.lib``, ``riobamba_ece_ff.lib``
   * - netlist
     - ``eco-views``
     - ``riobamba_ece.v``
   * - SPEF at the slow and fast corners
     - ``eco-views``
     - ``riobamba_ece_ss.spef``, ``riobamba_ece_ff.spef``
   * - SDC of each mode at SS and FF
     - ``eco-views``
     - ``riobamba_ece_func_ss.sdc``, ``riobamba_ece_func_ff.sdc``, ``riobamba_ece_shift_ss.sdc``, ``riobamba_ece_shift_ff.sdc``
   * - pin order
     - ``eco-views``
     - ``riobamba_ece_pins.txt``

The views and what each rests on are described in *Riobamba-ECE integration notes*, section Hand-off views.
In the record run ``own-views-pins`` and ``own-views-timing`` passed on the views of the changed layout.

Known limits
------------

* The memory macros have no layout in the kit and typical-only timing views. DRC and LVS take them as their LEF pins, and timing through them, power and IR drop are estimates.
* LVS traces the GDS's metal and vias to the cells' pins, since the kit has no LVS deck with device extraction.
* The ``LANES`` = 16 build was simulated at the top level only (``runs/bench_lanes16.rst``), with no synthesis or layout, and without the release 1.4 change.
* The full rate with out-of-order read completion holds for read latencies with 2 Lmax - Lmin <= 248 cycles from Lmin = 20 cycles, with ready bursts returned in the order in which they became ready (*Riobamba-ECE integration notes*, section Fabric).
* The Liberty models carry no usable timing for the two asynchronous reset pins, which the top bounds itself.
* Synthesis of the base gives 42.6% utilization (cells and memories over the core), below the 46.3% at which the outline was fixed at RTL freeze, because the register gates remove most enable multiplexers. The outline is kept. The routed layout is at 48.8%, with no router or DRC markers.
* Hold repair places 6,801 buffers against 2,431 in release 1.2 (the ECO added 12 of them), most of them on the port registers and between registers behind different gates. ``runs/hold_and_slew_1_3.rst`` traces each group to its cause and gives the fixes for the next full layout, of which none is made in this release.
* The worst pin of the clock trees reads 79.2 ps of slew at SS against the 80 ps limit, on the net below the issue gate of the read issuer, which reaches a cluster of registers 90 um away in one level (``runs/hold_and_slew_1_3.rst``).
* Setup slack at SS is +43.6 ps, and hold slack at FF +9.6 ps.
* The record port register (64 bits) keeps its enable multiplexers, because ``rec_ready`` leaves too little time to reach a clock gate.
* Six of the 50 mutants that sign-off draws survive in the ECO's configuration (28 of 30 caught over all modules and 16 of 20 in control logic). Five are the survivors of release 1.3, traced in ``runs/mutants.rst``. The sixth, a reset value of ``sched_bypass`` in the stage buffer, was set aside in the base's run as a change that only reaches a memory's pins while idle, and not in the ECO's. No new test catches them.
* The bench cannot place two halt causes, or a cause and a completing APPLY, in one core cycle, so those two outcomes of the interface are not simulated. The halt cause run follows the error run in one bench run, because sign-off takes at most twelve runs.
* After ``rst_n`` alone during the first parity drain after power-up, the owed parity beats that leave with zero ``wstrb`` carry unknown data, because the drain buffer has no reset and those words were never written. The interface defines only the strobes of such beats, so this is listed as a case, not a miss (``runs/synthesis_unknown_wdata.rst``, which also traces the synthesis warning of an unknown ``m1_wdata`` to a select that is known from the fourth ``clk`` edge after power-up).
* The figures of ``runs/hold_and_slew_1_3.rst`` come from analysis scripts that were run outside the repository and are not committed.

Open items
----------

None: ``signoff/pending`` does not exist.
