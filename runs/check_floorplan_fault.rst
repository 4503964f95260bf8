Floorplan check on a mirrored memory
====================================

The floorplan and scan check (``scripts/check_floorplan.tcl``) was run on a copy of the placed DEF in which one accumulator memory, ``g_column[0].u_column.g_bank[0].u_acc_ram.u_macro``, was turned from ``N`` to ``FN``, so that its pins face east, away from its lane channel.

.. code-block:: text

   utilization 51.2% (cells 18760 um2, macros 14955 um2)
   FAULT g_column\[0\].u_column.g_bank\[0\].u_acc_ram.u_macro faces its pins east, away from the aligner
   scan chains: 2645 2646 2646 2646 2646 2645 2646 2646 2646 2646
   check_floorplan: 1 faults

The check exited with 1. Its first version also counted the mirrored accumulator among the staging memories that face east and printed a second, misleading fault. The count now takes only the staging memories.
On the unchanged DEF the check passes with the same utilization and chains.

Floorplan check on the first die
================================

The check now also holds the die to exactly 2:1.
It was run on the placed DEF of the first die (371.52 x 190.08 um), made before the outline change:

.. code-block:: text

   FAULT die is 371.52 x 190.08 um, not exactly 2:1
   utilization 51.2% (cells 18731 um2, macros 14955 um2)
   check_floorplan: 1 faults

The check exited with 1 and printed no other fault.
