Whole sign-off run with the denser grid
=======================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean checkout of commit 9db7c8e with its own build folder.
The layout, GDS and views took about six minutes, the sign-off command about 49 minutes, and the project's own checks four minutes.
Every check passed, and every own check passed.
The lock check read not applicable in that checkout, which has no locked copy beside it, and ``signoff lock`` in the working repository read LOCK PASS.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 91 s
   PASS  bench        16 of 16 items passed, 93 s
   PASS  rtl          6 of 6 items passed, 410 s
   PASS  equiv        6 of 6 items passed, 413 s
   PASS  slack        42 of 42 items passed, 466 s
   PASS  gatesim      24 of 24 items passed, 504 s
   PASS  lvs          7 of 7 items passed, 550 s
   PASS  drc          3 of 3 items passed, 1140 s
   PASS  routing      6 of 6 items passed, 1232 s
   PASS  ir           2 of 2 items passed, 1264 s
   PASS  clocks       16 of 16 items passed, 2456 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS riobamba_ece: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` is written by this run (``--record``) and committed as it came out.

.. list-table::
   :header-rows: 1
   :widths: 40 22 22

   * - figure
     - first whole run (c8e2121)
     - this run (9db7c8e)
   * - setup slack, ``func``, SS / TT / FF
     - +58.0 / +164.4 / +216.8 ps
     - +62.5 / +168.6 / +222.5 ps
   * - setup slack, ``shift``, SS
     - +962.8 ps
     - +983.1 ps
   * - hold slack, SS / FF
     - +14.3 / +8.2 ps
     - +22.5 / +9.0 ps
   * - clock latency (SS), skew, slew
     - 292 ps, 33.0 ps, 40.6 ps
     - 297 ps, 51.1 ps, 38.3 ps
   * - port skew
     - 13.7 ps
     - 27.1 ps
   * - IR drop, worst rail
     - 5.99% (VDD)
     - 2.13% (VDD), VSS 1.63%
   * - power at SS
     - 101.5 mW
     - 101.7 mW
   * - placed cells, utilization
     - 138,552, 54.2%
     - 139,033, 54.3%
   * - router violations, DRC markers outside stock classes
     - 0, 0
     - 0, 0

The own checks read ten chains of 2,645 and 2,646 flops with all 26,458 scan flops on them and a clean shift of every chain, 0% SLVT of 139,033 cells, 54.0% utilization, two clean host bus stages on every bit, no unknown control output after reset in the RTL or the synthesized netlist, and port-register skew of 34.7 ps (SS) and 25.8 ps (FF) on ``clk`` against 50 ps, with every memory clock ahead of its feeding registers.
No SDC sets a clock-path slew limit, so that check passed on that reading alone.

Not judged here: the memories have no layout and typical-only timing views, so DRC and LVS take them as black boxes, and paths through them, power and IR drop are estimates.
The project's own proof of the RTL against the synthesized netlist stays open (``signoff/pending``), though sign-off's equiv and rtl checks passed.
