Metal-only change
=================

From this release the base layout carries groups of spare cells, so that a later change of function can be made in the metal and via layers alone.
Every placed cell, tap and fill cell keeps its place, so every layer below V0 stays as the base's masks have it.
``make metal-change`` makes such a change on the routed base database from RTL patches, and ``make metal-frozen`` holds the result to the base with the sign-off command's frozen check.
The stage places, sizes and removes no cell, and adds none. It only moves the pins of spare cells from their tie nets onto the nets of the change and routes the nets whose pins moved.

Stage
-----

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - step
     - script
     - output in ``build/riobamba_ece_metal``
   * - patched copy of ``rtl/``, ``tb/`` and ``model/``
     - ``flow/metal.mk``, ``METAL_PATCHES`` (files in ``eco/``)
     - ``source/``
   * - spare kinds
     - the masters of the ``cell`` lines of the base's ``spares.txt``
     - ``kinds.txt``, ``synth_kinds.txt``
   * - synthesis onto the spare kinds
     - ``tools/synth.tcl`` with ``SYNTH_ALLOWED_CELLS``
     - ``synth.v``
   * - target netlist
     - ``flow/metal_netlist.tcl``
     - ``metal_target.v``
   * - edits
     - ``flow/metal_edits.tcl``, the router's netlist update on a scratch copy of the base
     - ``edits.txt``
   * - mapping
     - ``flow/metal_change.tcl`` and ``scripts/spare_map.py``
     - ``spare_request.json``, ``spare_map.txt``, ``used_spares.txt``
   * - timing and routing
     - ``flow/metal_change.tcl``
     - ``final.odb``, ``final.def``, ``final.v``, ``reports/metal_change.txt``, ``reports/metal_timing.txt``
   * - nets moved outside the change
     - ``scripts/rerouted_nets.py``
     - ``reports/rerouted_nets.txt``
   * - GDS
     - ``flow/gds_merge.py``
     - ``final.gds``
   * - hand-off views of the changed layout
     - ``flow/views.tcl``, ``flow/views_sdc.tcl`` and ``flow/pin_order.py`` (``make metal-views``)
     - ``views/``
   * - own checks of the changed layout
     - ``scripts/own`` (``make metal-own-checks``), with copies of the base's spare list and chains, which the change keeps
     - ``spares.txt``, ``scan_chains.txt``, ``own_checks/``
   * - with no patch, the layout against the base
     - ``scripts/same_layout.py``
     - the make run stops on a difference

Synthesis maps a scan flop by its plain twin, so ``DFFHQNx1`` stands for ``SDFHx1``. The base's own registers also keep ``DFFHQNx1`` and the reset synchronizers ``DFFASRHQNx1``, which no spare replaces. Without the plain flop in the list, synthesis mapped every register onto the set and reset flop.

The target netlist is the new synthesis with the base's scan flops at their sizes, the clock gate copies of ``gate_copies.txt``, every spare and tie cell of the spare list on its tie nets, and the chains of ``scan_chains.txt`` stitched as in the base, spare flops among them.
A spare flop's clock is the gate that the spare list names (by its cell or its output net), and its scan enable is the ``scan_en`` port.
A new flop stays out of the chains, since it takes the place of a spare flop that is already stitched.

The netlist update pairs registers, memories and ports by name and the logic before them by function, and keeps every cell whose signal still serves, so the edits file holds only the cells that the change needs, the pins of kept cells that it moved, and each touched net with its driver and loads.
The update runs with every cell but the spare kinds barred.

``flow/metal_change.tcl`` then works on a fresh copy of the base database:

- ``scripts/spare_map.py`` gives each new flop the nearest free spare flop on the same clock gate within ``METAL_SPARE_FLOP_DISTANCE_UM``, and then each new gate the nearest free spare within ``METAL_SPARE_DISTANCE_UM`` of its own kind or of a kind that serves it with its other inputs tied (table below), one of its own kind winning a tie. A spare gate is free when its output is on no net, and a spare flop when its data input is on a tie net. Distance is Manhattan between cell origins, from the place that the update gave the new cell, which lies among the cells that it joins but is not legal. A new tie becomes the tie net of the nearest group. The script also gives the reach of the free spares of each kind before and after the change, measured as the own spare check measures it.
- A net that the update drives from a new cell gets a net of its own (``metal_`` and the update's name). A net driven by a kept cell or a port stays that driver's net in the base. A new flop keeps its spare's scan input, scan enable and clock, and its output joins the spare's chain net. The unused inputs of a stand-in spare move to its group's tie net of the level that the table gives.
- The change is timed three times in ``func`` at 909 and 1000 ps and in ``shift``, each at SS and FF: every path through a kept net that gains or loses a pin on the base's extracted wires, then with the edits applied on wires estimated from the placement every path through a mapped cell or such a net, and after routing the same paths on the extracted change. The edits are taken back after the second.
- Only then does the stage open an incremental global route, apply the edits again, destroy the wires of every net whose pins changed, close the global route and run detailed routing on M2 to M7 with every other routed net held fixed, which is given back as routed after.
- Spare gates and tie nets are dont_touch in the base. That is lifted while their pins move and given back after.

.. list-table:: Spares that stand in for another kind
   :header-rows: 1
   :widths: 22 30 48

   * - new cell
     - spare
     - inputs held by ties
   * - ``AND2x2``
     - ``AO22x1``, ``OA22x2``
     - ``B1`` low (``AO22x1``), ``A2`` and ``B2`` low (``OA22x2``)
   * - ``OR2x2``
     - ``AO22x1``, ``OA22x2``
     - ``A2`` and ``B2`` high (``AO22x1``), ``B1`` high (``OA22x2``)
   * - ``NOR2x1``
     - ``AOI21x1``
     - ``A2`` high
   * - ``NAND2x1``
     - ``OAI21x1``
     - ``A2`` low
   * - ``INVx1``
     - ``INVx3``, ``NAND2x1``, ``NOR2x1``
     - ``B`` high (``NAND2x1``), ``B`` low (``NOR2x1``)
   * - ``BUFx2``
     - ``BUFx4``
     - none

The stage stops with an error, before it writes anything, where a new cell has no free spare within its distance (the error names the cell, its kind and the distance of the nearest free one), where a path misses setup or hold in any of the six scenes before or after routing (the error names each path, its scene and slack and the spare or net it passes), where the router leaves a violation or a wiring fault, and where any cell of the base was added, removed, moved or resized. After the stage, ``scripts/rerouted_nets.py`` compares the nets of the two DEFs, names each net outside the change whose wires moved with the nearest new wire, and stops the make run on a clock net among them.
The stage fixes no timing miss itself. A hold miss can be mended by a patch that adds delay cells, which the stage maps like any other gate, and a setup miss by a nearer spare or a changed patch.

.. list-table:: Targets and variables
   :header-rows: 1
   :widths: 30 70

   * - name
     - meaning
   * - ``make metal-change``
     - the stage, whose inputs are the base's ``final.odb``, ``final.def``, ``spares.txt``, ``scan_chains.txt`` and ``gate_copies.txt`` in ``build/riobamba_ece``, the RTL and the patches
   * - ``make metal-frozen``
     - ``signoff run signoff/riobamba_ece_metal.toml --only frozen --out build/signoff/metal_frozen``, after the stage and ``build/riobamba_ece/base.odb``, the base's layout as a database
   * - ``make spare-remap``
     - the cells that a change of RTL adds on the spare kinds (``runs/spare_remap.rst``)
   * - ``make metal-views``
     - the hand-off views of the changed layout in ``views/``, from the layout as it stands, without running the stage
   * - ``make metal-own-checks``
     - every own check on the changed layout, with the metal configurations and their sign-off parasitics
   * - ``make metal-design``
     - ``designs/riobamba_ece_metal.json``, the design description of the patched copy in ``source/``
   * - ``make metal-picture``
     - the layout picture of the change, with the spare groups framed and the used spares ringed
   * - ``METAL_PATCHES``
     - patches of ``rtl/``, ``tb/`` and ``model/``, applied with ``-p1`` in order, empty by default
   * - ``METAL_SPARE_DISTANCE_UM``
     - the farthest a spare gate may stand from its new cell, 30 by default
   * - ``METAL_SPARE_FLOP_DISTANCE_UM``
     - the farthest a spare flop may stand from its new flop, 60 by default, since only a spare flop on the register's own clock serves it
   * - ``METAL_SPARE_REACH_UM``, ``METAL_SPARE_PORT_ROW_UM``, ``METAL_SPARE_PORT_ROW_REACH_UM``
     - the bars of the reach that the stage reports, those of the own spare check (30, 10.8 and 60)
   * - ``METAL_RELEASE_PATCHES``
     - the patches of the release's change, which ``make signoff`` and ``make ci`` apply (``eco/flagged_rtl.patch`` and ``eco/flagged_tb.patch``)

``signoff/riobamba_ece_metal.toml`` and ``signoff/riobamba_ece_metal_1100.toml`` judge the change at the two grades. They include the grade's locked limits and ``signoff/riobamba_ece_metal_common.toml``, read the change's synthesis, DEF and GDS, and hold ``base_layers``, ports, pins, pin order and outline to the base's routed layout, with no exception for spares (*Metal-only sign-off*).
Their modes and the 1.1 GHz workload are those of the base configurations. Both pass ``signoff validate``.
Until release 1.8 only the frozen check was run with them. Release 1.8 runs them in full on its change (*Metal-only change of release 1.8*).

Runs of release 1.7
-------------------

Every run below used the stage as it stood in release 1.7 (a spare of exactly the cell's kind, timing of ``func`` on estimated wires, routing with the other nets free), on trial layout 1 with spares (60 groups, 1,115 spare and tie cells with 95 spare flops), copied into ``build/riobamba_ece``, with four threads (synthesis given ``SYNTH_THREADS=4`` through ``SYNTHESIZE``).
The trial's groups hold one of each gate kind but two ``AO22x1``, and one spare flop (25 groups) or two (35 groups). Its spare list names a flop's clock gate by the gate cell.

Empty patch
~~~~~~~~~~~

``make metal-change`` with no patch took 39 s from an empty folder. Synthesis onto the 17 spare kinds gave 94,279 cells.
The netlist update found none of the 112,573 inputs of registers, memories and output ports with another signal, proved 9,185 nets equal and brought no cell, although the two netlists were mapped onto different cells.
No spare was used and no net was routed, so detailed routing did not run. The DEF that the stage wrote equals the base's (``same layout: 2762470 lines alike``), and the DEF has no date line to normalize. The netlist ``final.v`` is the same byte for byte. The database file is not, and was compared only through its DEF and netlist.

``make metal-frozen`` on the empty patch did not pass at first. The sign-off command refuses a start whose content is byte for byte that of the final layout:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 13 s
           error run: frozen.start is the final layout itself

The stage must write the base's DEF unchanged on an empty patch, so the frozen table now starts from the base's routed layout as a database, which ``make`` writes from the base's DEF with the kit's LEFs (``scripts/base_database.tcl``, ``build/riobamba_ece/base.odb``); the router's own database is of a schema that sign-off's tools cannot read.
With that start the frozen check of the empty patch passed on trial layout 1 (5 of 5 items, 142 s), and ``make signoff`` of release 1.7 ran it on the record layout (*Release runs*, section Release 1.7).

Test patch on a status bit
~~~~~~~~~~~~~~~~~~~~~~~~~~

``eco/metal_test_status.patch`` is a test of the stage, not a change of function of the block. STATUS bit 7 reads the OR of the two halt causes.
``make metal-change METAL_PATCHES=eco/metal_test_status.patch`` took 24 s. The update found one register input with another signal (``u_ring_node.ring_out_data[7]``), brought four gates and moved one output pin of a kept gate onto a new net.
It gave all four the same place, (238.6, 151.5).

.. list-table:: Spares used
   :header-rows: 1
   :widths: 22 20 30 28

   * - new gate
     - kind
     - spare
     - distance (um)
   * - ``eco18911``
     - ``NOR2x1``
     - ``spare_g47_nor2_0``
     - 16.6
   * - ``eco18912``
     - ``NOR2x1``
     - ``spare_g48_nor2_0``
     - 25.8
   * - ``eco18913``
     - ``NOR2x1``
     - ``spare_g38_nor2_0``
     - 29.8
   * - ``eco18914``
     - ``AND2x2``
     - ``spare_g47_and2_0``
     - 16.2

A group holds one ``NOR2x1``, so the third took a group 29.8 um away, just inside the bar.
Every mapped path is in the ring clock's domain, so the two grades gave the same slacks:

.. list-table:: Worst mapped path before routing, placement estimates (ps)
   :header-rows: 1
   :widths: 28 36 36

   * - scene
     - setup
     - hold
   * - SS, 909 and 1000 ps
     - +1972.0 (``ring_in_valid`` to ``ring_out_data[7]``)
     - +185.9 (``working[287]`` to ``ring_out_data[7]``)
   * - FF, 909 and 1000 ps
     - +2379.3
     - +90.3

The stage routed 14 nets again: the four new nets, the four nets that gained or lost pins and the six tie nets of the three groups. Detailed routing ended with no violation and the wiring check with no fault.
A comparison of the NETS sections of the two DEFs found 16 nets changed: the 14 and two neighbours that the router moved, ``_025835_`` and the clock leaf net ``clknet_leaf_8__028567_``.
The COMPONENTS sections are the same.
Two runs on the same inputs wrote the same DEF byte for byte.

``make metal-frozen METAL_PATCHES=eco/metal_test_status.patch`` passed in 149 s:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 149 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=16

Stops and checks seen to fail
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - run
     - result
   * - status patch, ``METAL_SPARE_DISTANCE_UM=20``
     - ``no free spare NOR2x1_ASAP7_75t_L within 20 um of eco18912 at (238.618, 151.47), the nearest free one is 25.8 um away``, exit 2, nothing written
   * - ``eco/metal_test_timing.patch`` (host bus stage 1 gate held open a cycle longer, a test patch)
     - the ``OR2x2`` went to ``spare_g46_or2_0`` 22.7 um away, and the stage stopped on ``ss_909 setup -21.5 ps from hbi_valid to u_host_bus_pipe.u_stage1_gate.u_icg/ENA through spare_g46_or2_0``. The same path read +69.5 ps at 1000 ps
   * - ``eco/metal_test_flop.patch`` (a new flop behind the scoreboard's gate, a test patch)
     - the update brought the flop and 16 gates, nine of them ``INVx1``, 15 of the gates within 4 um of (207.6, 167.9). The flop took ``spare_g46_flop_1`` 13.2 um away, on the scoreboard's gate as the spare list gives it, and the stage stopped on ``no free spare AND2x2_ASAP7_75t_L within 30 um of _161082_``, and at 60 um on an ``INVx1`` 62.2 um away
   * - the same at ``METAL_SPARE_DISTANCE_UM=100``
     - every cell found a spare, the farthest ``INVx1`` 65.3 um away, and the stage stopped on setup misses of up to -198.7 ps at SS at 909 ps through the far spares, on paths from ``acc_seen_slot`` and ``acc_seen_member`` into ``member_bytes`` and ``flags`` of the scoreboard (the update had also moved three input pins of kept gates onto new nets and left three cells unused)
   * - ``scripts/same_layout.py`` on the base DEF and a copy with ``spare_g47_and2_0`` moved by 0.216 um
     - ``line 254972 differs``, exit 1
   * - ``scripts/same_layout.py`` with a missing file
     - exit 2

The stops on router violations, wiring faults and a changed base cell were not seen to fail, since no run gave one.

Runs of release 1.8
-------------------

The stage as described above was run with four threads on two layouts: trial layout 1, rebuilt from commit 112984f with the same DEF as in release 1.7 (its status test patch brought the same four gates and the same slacks, 1972.0 and 185.9 ps), and the record layout of release 1.7.

Nets moved by the router
~~~~~~~~~~~~~~~~~~~~~~~~

On trial layout 1 the stage of release 1.7 (commit 161c8ad) moved ``_025835_`` and the clock leaf ``clknet_leaf_8__028567_`` with the status test patch, as its record says.
The router's log and the two DEFs give the cause. Its first pass routed the 14 nets with three faults left, two ``Metal Spacing`` on M2 and one ``Cut Spacing`` on V4, and its repair pass cleared them by routing again the nets that the faults named, the two neighbours among them:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 3.
   Viol/Layer          M2     V4
   Cut Spacing          0      1
   Metal Spacing        2      0
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 0.

``scripts/rerouted_nets.py`` on the two DEFs put the changed wires of ``_025835_`` 0.090 um from a new wire of ``_075448_`` on M2, and those of the clock leaf 0.138 um from a new wire of ``metal__076207_`` on M4, and failed on the clock net.
The stage now holds every routed net outside the change fixed while the router runs. With the same patch on the same layout the router's first pass left two M2 spacing faults, its repair moved only new wires, and the stage routed 12 nets (a stand-in ``AOI21x1`` kept one group's tie nets out) and moved none outside them.
Holding only the clock nets fixed, a first version, still let the router move one signal net beside the FLAGGED change.

Record layout of release 1.7
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - run
     - result
   * - empty patch
     - no spare used, no net routed, ``same layout: 2755672 lines alike``
   * - ``eco/metal_test_status.patch``
     - four spares, one of them an ``AOI21x1`` standing in for a ``NOR2x1``, 11 nets routed, none moved outside them; at 30 um, where the stage of release 1.7 found no third ``NOR2x1`` (34.6 um)
   * - the same with ``METAL_SPARE_DISTANCE_UM=10``
     - ``no free spare NOR2x1_ASAP7_75t_L within 10 um of eco17411 at (235.972, 151.065), the nearest free one is 15.5 um away``, exit 2, nothing written
   * - ``eco/metal_test_timing.patch``
     - ``the change misses timing before routing: estimated func_909_ss setup -34.4 ps from hbi_valid to u_host_bus_pipe.u_stage1_gate.u_icg/ENA through spare_g46_ao22_0``, exit 2
   * - ``eco/metal_test_flop.patch``
     - the flop took ``spare_g46_flop_1`` on the scoreboard's gate, 11.7 um away, and one ``INVx3`` stood in for an ``INVx1``; 4 nets routed, none moved outside them, +370.8 ps setup at SS at 909 ps after routing
   * - ``eco/flagged_rtl.patch``, the change of release 1.8
     - *Metal-only change of release 1.8*

Weak or untested
----------------

- The frozen check's start is the base's layout written as a database from its DEF, since sign-off refuses a start equal byte for byte to the final DEF.
- The stage's timing uses the flow's extraction, which reads hold up to 9.5 ps better than sign-off's on registers (*Extraction correlation on the release 1.6 layout*). The sign-off configurations of the change time it with their own.
- The distance is taken from the update's place of each new cell, which can put several gates on one point. Mapping takes the nearest spare in order, flops first, and does not search for the best assignment or weigh the reach that it leaves. A first version that kept every kind's reach within 30 um took spares 25 um from the FLAGGED logic and missed setup by 31.2 ps on estimated wires.
- A stand-in spare with tied inputs is proved by the equivalence checks of the change's configurations, not by the stage.
- The stage mends no timing miss. No change so far has needed a delay cell from the spares.
- Holding every other net fixed leaves the router less room; a change in a crowded region may end with faults that only a release of some neighbours would clear, and the stage then stops.
