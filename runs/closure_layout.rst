Closure layouts: 2:1 die, hold buffers, read path
=================================================

The locked limits added two goals to the last signed-off layout (commit 9db7c8e): a die of 69,000 to 69,014 um², which only a 2:1 die around the frozen core meets, and a sustained out-of-order read rate of 1,000 beats per 1,000 cycles.
The layouts below were run in the working build, each from the stage whose inputs changed, while the RTL, the bench and the documents moved on.
Slacks are the flow's own figures at the stage named (setup at SS, hold at FF, both modes), and the sign-off runs give sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 30 12 10 10 10 28

   * - run
     - stage
     - setup ps
     - hold ps
     - hold buffers
     - outcome
   * - 2:1 die, ring root delayed, chains ordered by clock gate
     - global route
     - +23.6
     - +14.7
     - 9,185
     - 0 gcell edges over capacity; chain links and ring-to-core paths still take most hold buffers
   * - chains stitched again by leaf after the tree, global-route hold margin 10 ps
     - global route
     - +17.9
     - +10.0
     - 3,635
     - chain links down to 38
   * - the same, routed
     - detailed route
     - +23.9
     - +9.2
     - 3,635
     - 0 router markers
   * - whole sign-off of that layout
     - sign-off
     - +25.3
     - 
     - 
     - FAIL: an undriven buffer left by the restitch, 440 ps slew on the ``scan_en`` tree at SS, and the bench's reorder run at 919
   * - RTL fixes, ``scan_en`` tree repaired free of case analysis, ring offset 15 ps
     - detailed route
     - +37.2
     - +6.4
     - 3,738
     - structure and electrical checks pass in sign-off; ring ports take 737 hold buffers in ``shift``
   * - ring ports' shift budgets from the ring registers' mean arrival
     - detailed route
     - +43.6
     - 
     - 2,961
     - ring ports down to 98 hold buffers
   * - input buffers at their pins, kept with the pins' nets
     - detailed route
     - +19.1
     - +4.6
     - 2,876
     - host bus inputs buffered beside their pins
   * - reset inputs buffered too, a ring on a ``scan_en`` net routed again; whole sign-off of a clean checkout of d2d5f1a (``signoff_release.rst``)
     - sign-off
     - +25.1
     - +9.0
     - 2,371
     - SIGNOFF PASS, 28 checks; own checks pass but the Liberty model check

Die
---

The die is 371.52 x 185.76 um (69,013.56 um²), with the core of 362.88 x 181.44 um 4.32 um inside it east and west and 2.16 um north and south.
The pins follow the die edges, and the grid, the macros and the host bus band keep their core coordinates.
The first placement on the new die read +108.4 ps at SS with ideal clocks (the third CI run on the first die read +81.3 ps), and global routing left no gcell edge over capacity.

Undriven buffer and ``scan_en`` slew
------------------------------------

The whole sign-off run of the first routed layout failed two layout checks:

.. code-block:: text

   fail undriven: 1 undriven nets and pins not listed under [[allow]] what = "undriven": load_slew11922.A
   fail slew/func/SS: 10 pins over; worst rebuffer12048/A 0.44 ns (at most 0.32), rebuffer12056/A 0.4384 ns (at most 0.32)

The restitch after the tree destroys the lockup latches and their output nets, and a buffer that repair had put on one of those nets was left with a floating input.
The restitch now removes buffers that it leaves undriven or unloaded.
The slew misses lay on the buffer tree of ``scan_en``: an INVx1 drove 25 fF of wire and eight inverters.
Both modes hold ``scan_en`` constant by case analysis, so the timer shows no slew on that tree and repair never sized it, while sign-off checks its slew.
Global routing now runs its electrical repair with ``scan_en`` free of case analysis in both modes, and the next whole run passed the structure and electrical checks.

Setup and hold margins
----------------------

The input buffers at the pins add a cell to each input path.
The worst setup path at route is now an input path into the descriptor queue (``desc_valid`` to ``u_desc_queue.in_segment``), which carries hold buffers as well, since every port has a hold budget of 0 ps.
The router's own extraction read +19.1 ps setup and +4.6 ps hold, and the ECO stage passes a layout on when both are positive.
