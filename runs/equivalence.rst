Equivalence of the placed netlist
=================================

The placed netlist (107,138 cells from synthesis, with 26,458 scan flops, two lockup latches, taps and the repair's buffers) is proved against the RTL in functional mode, with ``scan_en`` held at 0 and the scan outputs taken off both sides.

One step
--------

The first form proved the placed netlist straight against the reference netlist of the RTL, guided by the stages of synthesis.

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found; name the reset,
   which may be rst_n=0, rst_ring_n=0

With both resets named and held for eight cycles it ran out of its budget of 1,800 s instead.

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 1444 s

Timing repair at placement rebuilds cones of logic (355 in this run), which the stages of synthesis cannot guide.

Two steps
---------

The proof now meets at the synthesized netlist.
The layout step proves the placed netlist against the synthesized one, and the RTL step proves the synthesized netlist against the RTL with the stages as hints.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - step
     - time
     - verdict
   * - layout, synthesized against placed
     - 2 min
     - equivalent, scan_en held at 0, taps ignored
   * - RTL, reference against synthesized
     - 15 min budget
     - inconclusive, no relation between the registers
   * - RTL, by hand with a budget of 3,600 s
     - 47 min
     - inconclusive after 2,804 s of search

.. code-block:: text

   layout: Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers
   free (not paired one to one), assuming inputs held at constants: scan_en=0
   rtl: Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 2804 s;
   no-proof no relation between the registers was found

A paired comparison, register by register, failed at once on names: the reference names 50,009 register bits otherwise than the netlist, whose flops carry their RTL names with a cell suffix.
The RTL step therefore stays open in the pending list as ``equivalence_rtl``, and CI reports it without failing, while the layout step must prove.
Proving the RTL unit by unit, with the hierarchy kept through synthesis, is the next attempt.

A bad input
-----------

The layout step was run on a copy of the placed netlist in which the inverter that drives ``hbo_strb[16]`` was replaced by a buffer.

.. code-block:: text

   diagnosis: points that differ, with registers paired by name or behaviour (26260): hbo_strb[16], ...
   Verdict: NOT-EQUIVALENT (exit 1)

The script fails on that exit, as on any exit other than 0 of a step that the pending list does not name.
