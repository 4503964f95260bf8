First CI run from a clean clone
===============================

``.ci/run`` was run with HOME unset in a fresh clone of the repository, with its own ``build`` folder.
It passed the sign-off groups lock, design, bench and mutants (mutants open on the pending list at 25 of 30), the flow through placement, the early sign-off on the placed DEF, and stopped at the equivalence proof.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - step
     - time
     - result
   * - sign-off lock, design, bench, mutants
     - 5 min
     - partial, mutants open
   * - synthesis and layout to placement
     - 1 min
     - WNS +104.4 ps, TNS 0
   * - early sign-off on the placed DEF
     - 5 min
     - partial, every early check passed
   * - equivalence of the placed netlist
     - 12 min
     - inconclusive
   * - whole run
     - 24 min
     - failed

The clone held the first form of the proof, one step from the RTL straight to the placed netlist without a named reset, which ended with no relation found between the registers.
The run shared the machine with a second proof, so its times are longer than on an idle machine.
The lock check reads not applicable in a clone, which has no locked copy beside it.

Later runs
----------

A second clean run failed at once in the sign-off groups, because the bench had since caught enough mutants and the pending row for them matched nothing. The row was removed.
A third clean run, at the frozen RTL, passed lock, design, bench and mutants in 6 minutes, placed the design at +81.3 ps and TNS 0, and passed the early sign-off, in 19 minutes 43 seconds in all.
Its equivalence step ended the run: the layout step proved, and the RTL step, open in the pending list, stopped the script before its status was written, since a failed proof under ``set -e`` ended the subshell that records it.
The script now records every step's status, and was seen to pass with the RTL step open and to fail with that row taken out of the pending list.
The floorplan check, run by hand on that clone's placed design, passed.
