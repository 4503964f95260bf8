Detailed route, fill and GDS
============================

Detailed routing on M2 to M7 takes about 40 s, and the whole stage with extraction and reports takes under a minute.
The router went from 13,527 violations after the first pass to 86 after the sixth, and its own cleanup left four after seven rounds, with a warning that the layout does not close.
The router's message is kept in ``tools/logs/detail_route.txt``.

The mending of the router's markers then leaves five, and the wiring check finds one loop on ``net12340`` (M2, at 164.46, 123.62 um), which is no open.
Three of the markers are the same M4 spacing fault, one in each accumulator column, at the corner where the two macros of the column abut (x = 231.98, 282.96 and 333.94 um, y = 59.76 um).
The upper macro's ``rd_out[0]`` pin lies 48 nm above its bottom edge, so the wire into it passes against the lower macro's top.
The fourth marker is a V4 cut spacing beside the pins of column 1, and the fifth is not in the report.
Routing with the vias kept inside the M4 pins gave the same five.
A gap of a row or two between the macros of a column should clear them, which is a floorplan change.
On the later layout with both modes timed (see the shift mode record), the router leaves only those three markers and the wiring check finds no fault, and sign-off's routing check reports the same three.

Fill was first placed after routing with the two plain filler cells, to keep decap metal off the finished wires.
That came to 1,022,269 filler instances and a 230 MB DEF.
Decap and filler cells now go in at the end of global routing, so that the router works around their M1, and the final DEF holds 331,588 components (161 MB).
The markers and slack stayed the same.

.. list-table:: Slack on extracted wires (ps)
   :header-rows: 1

   * - scene
     - setup
     - hold
   * - SS
     - 9.1
     - 9.4
   * - FF
     - 179.4
     - 5.9

The ECO stage found nothing to repair, so ``10_eco.odb`` is a copy of the routed database.
Its repair branch was run once by hand with the test forced open: the repair changed nothing, the new fill and the incremental route took about two minutes, and the router then left three markers instead of five, with the same slack.

The GDS is streamed by ``flow/gds_merge.py`` in 26 s.
It gives KLayout the LEF files by absolute path, because the platform's technology file names them relative to the DEF's folder.
It takes each cell's layout from the kit's LVT GDS, leaves the two fakeram masters as empty cells (the platform has no layout for them), and copies the 2,592 top-level pin shapes from datatype 251 to datatype 0, which is the only one that the DRC deck reads.
The DEF's 1,000 units per micron are read on the kit's 0.25 nm grid, with a warning.
