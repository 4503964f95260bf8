First synthesis
===============

The first synthesis of the complete RTL gave 107,353 cells, 26,449 of them registers, and 30,490 um2 of area, of which 14,955 um2 are the ten memories.
By its own estimate of the layout, synthesis missed the 1,000 ps clock by 29 ps.
The summary lines of the synthesis log are kept in ``tools/logs/first_synthesis.txt``.
The planned size is about 50,000 cells, so the count is about twice the estimate.
The locked limit is 100,000 cells with a ratio of 1.5, so synthesis stays within the size check.

Breakdown
---------

Each unit was also synthesized alone at 1,000 ps with the same libraries and register policy, from the unit RTL of the same hour.
Their sum, 96,308 cells, is 10% below the whole. The rest is the top's own logic and the buffers of the long nets between units.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - unit
     - cells
     - registers
     - note
   * - ``parity_drain``
     - 18,609
     - 6,564
     - 24-word drain buffer of 256 bits
   * - ``parity_column`` (three)
     - 18,666
     - 1,803
     - 6,222 each, two memories each
   * - ``read_issuer``
     - 11,372
     - 3,386
     - piece FIFO of 32 entries, read ID pool
   * - ``data_writer``
     - 10,581
     - 3,530
     - W FIFO and per-ID slot FIFOs
   * - ``stage_buffer``
     - 10,517
     - 2,917
     - landing buffer of four beats, four memories
   * - ``retire_scoreboard``
     - 9,485
     - 2,625
     - per-member byte counts of 16 slots
   * - ``desc_queue``
     - 5,154
     - 1,359
     - eight descriptors
   * - ``aligner``
     - 4,394
     - 810
     -
   * - ``ring_node``
     - 3,454
     - 1,157
     - working and shadow configuration
   * - ``host_bus_pipe``
     - 2,402
     - 1,200
     - two stages of 600 bits
   * - ``config_sync``
     - 1,674
     - 558
     - core copy of the configuration

The estimate of 50,000 cells counted the drain buffer and scan but not the register depth of the queues and FIFOs.
Registers are a quarter of the cells, and the drain buffer, the FIFOs of ``read_issuer`` and ``data_writer`` and the per-member counters of ``retire_scoreboard`` hold 60% of them.

Outline
-------

The core was sized from this run: cells of 15,535 um2 and memories of 14,955 um2 at 46% give 66,282 um2, which at 2:1 is 364 x 182 um.
It is snapped to the row and track grid as 362.88 x 181.44 um (46.3% at this area, 46.8% at the floorplan with taps), against the plan's first estimate of 320 x 160 um.
