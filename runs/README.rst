Runs
====

Each run that decided something has a record beside this table.
Slacks are setup at SS 0.63 V 100 C, with estimated parasitics and ideal clocks until the clock tree is built.

.. list-table::
   :header-rows: 1
   :widths: 16 12 10 9 9 9 10 8 17

   * - run
     - stage reached
     - cells
     - WNS ps
     - TNS ps
     - hold ps
     - overflow
     - DRC
     - area, utilization
   * - first synthesis (``first_synthesis.rst``)
     - synthesis
     - 107,353
     - -29 (estimate)
     -
     -
     -
     -
     - 30,490 um2
   * - first placement (``first_placement.rst``)
     - placement
     - 107,353
     - +86.8
     - 0
     - not built
     - 0.099
     - not routed
     - 33,693 um2, 51.2%
   * - memories clocked early (``first_placement.rst``)
     - placement
     - 107,138
     - +104.4
     - 0
     - -1.2 (ideal)
     - 0.099
     - not routed
     - 33,686 um2, 51.3%
   * - early sign-off (``early_signoff.rst``)
     - placement
     - 107,138
     -
     -
     -
     -
     -
     -
   * - equivalence (``equivalence.rst``)
     - placement
     - 107,138
     -
     -
     -
     -
     -
     -
   * - first CI run from a clean clone (``ci_first.rst``)
     - placement
     - 107,138
     - +104.4
     - 0
     -
     - 0.099
     -
     - 33,686 um2, 51.3%
   * - third CI run at the frozen RTL (``ci_first.rst``)
     - placement
     - 107,091
     - +81.3
     - 0
     -
     -
     -
     - 33,729 um2, 51.2%
   * - floorplan check on a mirrored memory (``check_floorplan_fault.rst``)
     - placement
     -
     -
     -
     -
     -
     -
     -

Overflow is the global placer's density overflow. Global routing, the clock tree and detailed routing have not been run.
