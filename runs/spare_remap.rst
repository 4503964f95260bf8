Spare cells for the halt cause change
=====================================

The halt cause change of release 1.4 (``eco/rtl.patch`` at commit 7b22fce, now in ``rtl/``) is taken here as the model of a change of function that the spare groups must serve.
Both sides of it were synthesized onto the provisional kinds of a spare group alone, and the router's netlist update found what the change adds, so that the mix of a group can be sized from a real change.

Method
------

``make spare-remap`` runs every step below, and ``SPARE_REMAP_KINDS`` gives the kinds (``SPARE_REMAP_NAME`` names the run folder under ``build/spare_remap``).

1. The RTL before the change is that of ``de47c93^`` (``git archive``), and the RTL after it is the present ``rtl/``.
2. Both are synthesized by ``tools/synth.tcl`` with ``SYNTH_ALLOWED_CELLS`` naming the kinds, so that every other cell of the kit is barred. A scan flop is given by its plain twin (``DFFHQNx1`` for ``SDFHx1``).
   The reset synchronizers need the set flop ``DFFASRHQNx1``, without which synthesis stops at ``u_ring_reset_sync.capture_second`` (no flip-flop with set), so it is added to both lists. The change adds no such flop.
3. ``flow/metal_edits.tcl`` reads the netlist before the change as a scratch database and takes it to the netlist after it with the router's netlist update, with every cell outside the kinds barred. The update pairs registers, memories and ports by name and the logic before them by function, so it gives the cells that the change needs rather than every cell that the two syntheses happen to map differently.
4. ``scripts/spare_remap.py`` places each new cell on a routed layout that holds the change, that of release 1.6 (``SPARE_REMAP_LAYOUT``) for the tables below. A new flop stands where that layout has it. A new gate is put at the median of the registers, memories and ports that it reaches through at most six levels of logic, since its own name has no counterpart there. Cells within 10 um of each other form a cluster.

The places of new gates are therefore estimates of where their logic lies, not places that a router chose.

Provisional group kinds
-----------------------

Kinds ``XOR2x2 XNOR2x2 NAND2x1 NOR2x1 AND2x2 OR2x2 AOI21x1 OAI21x1 AO21x1 AO22x1 OA22x2 OA222x2 INVx1 INVx3 BUFx2 BUFx4 SDFHx1``, with ``TIEHIx1`` and ``TIELOx1``, all ``_ASAP7_75t_L``.

.. list-table:: Synthesis onto the group kinds
   :header-rows: 1
   :widths: 40 30 30

   * - netlist
     - cells
     - registers
   * - before the change
     - 92,988
     - 26,478
   * - after the change
     - 93,908
     - 26,486

The two netlists differ by 920 cells, but the update proved 2,524 nets of the new netlist equal to nets of the old one, found 20 register and port inputs with another signal, and added 33 cells: the 8 new flops and 25 gates.
Four output pins of kept gates moved to new nets, where the update put a new gate between a kept driver and its loads. It removed no cell.

.. list-table:: Cells that the change adds
   :header-rows: 1
   :widths: 18 8 74

   * - kind
     - count
     - where (die um)
   * - ``SDFHx1``
     - 8
     - 6 within 4.4 um of (225.7, 151.6): ``status_halt_reject`` and ``status_halt_overflow`` on ``clk`` and the four synchronizer flops of the ring node on ``clk_ring``, none behind a clock gate. 2 at (171.2, 155.1): ``u_desc_queue.halt_reject`` and ``halt_overflow``, behind the descriptor queue's gate
   * - ``INVx1``
     - 9
     - 6 in the ring node cluster (223 to 229, 136 to 153), 3 by the descriptor queue at (144.6, 174.7), (154.3, 156.6) and (150.0, 123.4)
   * - ``AND2x2``
     - 9
     - 5 in the ring node cluster, 2 at (134 to 138, 166 to 173), 2 at (161.4, 118.8)
   * - ``OR2x2``
     - 3
     - ring node cluster (224 to 232, 131 to 152)
   * - ``NOR2x1``
     - 2
     - ring node cluster, (235.7, 145.0)
   * - ``AO22x1``
     - 2
     - (141.2, 173.6) and (154.1, 159.3)
   * - total
     - 33
     - 

.. list-table:: Clusters (10 um link)
   :header-rows: 1
   :widths: 14 10 26 12 38

   * - cluster
     - cells
     - centre (um)
     - spread (um)
     - kinds
   * - ring node and status
     - 22
     - (226.8, 145.6)
     - 15.2
     - 6 ``SDFHx1``, 6 ``INVx1``, 5 ``AND2x2``, 3 ``OR2x2``, 2 ``NOR2x1``
   * - descriptor queue, north
     - 4
     - (139.5, 171.8)
     - 6.1
     - 2 ``AND2x2``, ``AO22x1``, ``INVx1``
   * - descriptor queue, middle
     - 2
     - (154.2, 157.9)
     - 1.4
     - ``AO22x1``, ``INVx1``
   * - descriptor queue flops
     - 2
     - (171.2, 155.1)
     - 0.4
     - 2 ``SDFHx1``
   * - descriptor queue, south
     - 2
     - (161.4, 118.8)
     - 0.2
     - 2 ``AND2x2``
   * - descriptor queue, south
     - 1
     - (150.0, 123.4)
     - 0
     - ``INVx1``

The release 1.4 record put six of the eight new flops within 2 um of one spot on its own layout. On the release 1.6 layout the same six stand within 4.4 um of (225.7, 151.6), at 1.4, 1.6, 2.1, 2.7, 3.2 and 4.4 um, and the other two 54 um west of it.

Four added kinds
----------------

The same run with ``AND3x1 OR3x1 AOI22x1 OAI22x1`` added (``SPARE_REMAP_NAME=wide``) gave netlists of 88,481 and 88,916 cells, and the update added 58 cells (8 flops, 20 ``INVx1``, 7 ``AND2x2``, 7 ``AO22x1``, 4 ``OR3x1``, 3 ``AO21x1``, 2 ``OAI22x1``, 2 ``NOR2x1``, 2 ``OR2x2``, one ``OAI21x1`` and a tie of each level) and left 9 cells of the netlist before the change without a load (three ``OA222x2``, three ``AO22x1``, an ``AO21x1``, an ``AOI21x1`` and an ``INVx1``), which a metal-only change would leave in place.
No ``AND3x1`` or ``AOI22x1`` was used.
The four kinds did not save cells on this change, since the patch grew from 25 gates to 48 gates and two ties. Why the update reused less of the wider netlist was not looked into.
This rests on one change only, and another synthesis of the same RTL can fall the other way.

What it means for a group
-------------------------

The stage maps each new gate onto a free spare of exactly its kind within ``METAL_SPARE_DISTANCE_UM`` (30 um) and each new flop onto a free spare flop on the same clock gate.
If a group holds one spare of each gate kind, the ring node cluster alone needs six groups within 30 um of (226.8, 145.6) for its six inverters, and five for its ``AND2x2`` gates.
The descriptor queue's gates lie in two spots about 45 um apart, (134 to 154, 157 to 175) and (150 to 162, 118 to 124), which need two groups each (2 ``AND2x2`` in each spot).
The change therefore needs about ten groups with one gate of each kind, or six if a group holds two ``INVx1`` and two ``AND2x2``.
Inverters are the most used kind, mostly on the inverted output of the scan flops.

Flops bind harder than gates. Six of the eight new flops are on the ungated ``clk`` and ``clk_ring``, and a spare flop hangs on the gated clock of the unit nearest its group, so no spare flop would serve them unless a group by the ring node has flops on those clocks, or the stage moves a spare flop's clock pin to a leaf net of the right clock, which it does not do now.
The two descriptor queue flops need a spare on that unit's gate.

The functional ECO of release 1.4 also needed 12 hold buffers before the two new synchronizer first stages in ``shift`` (about 70 ps at FF). A metal-only change can only take them from spare ``BUFx2`` and ``BUFx4`` cells near the ring node, and the stage times only the functional mode, so this hold in shift is not checked by it.

Against trial layout 1
----------------------

Trial layout 1 of this release has 60 groups, each with one of ``XOR2x2 XNOR2x2 NAND2x1 NOR2x1 AND2x2 OR2x2 AOI21x1 OAI21x1 OA22x2 INVx1 INVx3 BUFx2 BUFx4``, two ``AO22x1`` and one or two ``SDFHx1``, about 39 um apart in x, in rows 33.2 um apart in the south half and 16.5 um in the north half.
``make spare-remap SPARE_REMAP_NAME=group_trial SPARE_REMAP_LAYOUT=build/riobamba_ece/final.def SPARE_REMAP_SPARES=build/riobamba_ece/spares.txt`` placed the same 33 cells on the trial layout, which holds the change too, and gave each the nearest free spare of its kind within 30 um (Manhattan, flops first, the flop's clock not compared).
30 of the 33 found one. The ``AND2x2`` ``eco24`` and the ``INVx1`` ``eco3`` and ``eco4`` of the ring node cluster did not, since the nearest free ones stood 37.9, 42.3 and 39.9 um away, once the groups ``spare_g30``, ``g38``, ``g47`` and ``g56`` around (225, 145) had given theirs.
With clocks compared, as the stage does, the six ring node and status flops find no spare, since the spare flops of those groups hang on the gates of the stage buffer, the configuration synchronizer and the retire scoreboard. Of the two descriptor queue flops, one can take ``spare_g45_flop_0`` on ``u_desc_queue.u_gate`` and the other finds no second spare on that gate.
So the trial's mix serves the gates of this change but for one ``AND2x2`` and two ``INVx1`` by the ring node, and none of the six flops there.

