Shift mode and port buffers
===========================

The first routed layout was timed by sign-off (``--only slack,clocks,electrical,routing,placement``).
The functional mode met setup everywhere and missed hold by 0.3 ps at one FF endpoint, but the shift mode failed hold at every corner::

   fail hold/shift/SS: -0.14485 ns (at least 0), u_ring_node.shadow[232]$_DFF_P_/QN to u_config_sync.cfg[232]$_DFF_P_/D; 552 of 55079 endpoints miss
   fail output_hold/shift/FF: -0.03919 ns (at least 0), u_ring_node.ring_out_data[5]$_DFF_P_/QN to ring_out_data[5]; 49 of 1460 endpoints miss
   fail port_buffers: 397 ports meet logic with no buffer or pad between: desc_data[0], desc_data[100], ...

In shift, one tester clock drives ``clk`` and ``clk_ring``, so the paths from the ring node into the configuration registers are timed across the two trees.
The ``clk_ring`` registers sit about 150 ps earlier than the ``clk`` registers at SS, and the back end had repaired hold in the functional mode alone, where that crossing has no hold check.
The ring outputs miss the same way against the shift budgets, which count from the mean arrival of ``clk``.

Every back-end stage now reads both modes and times four scenes (``ss``, ``ff``, ``shift_ss``, ``shift_ff``), so hold repair covers shift too.
The clock stage also runs ``buffer_ports`` before the tree, and global routing keeps 15 ps of hold margin in place of 10, since the one functional miss was 0.3 ps.
The repair added 10,902 hold buffers at the tree and 7,180 on global routes, against 7,664 and 5,011 before.

.. list-table:: Sign-off slack, worst over all path groups (ps)
   :header-rows: 1

   * - check
     - first layout
     - now
   * - func setup SS
     - met
     - 35.5
   * - func hold FF
     - -0.3 (1 endpoint)
     - 6.8
   * - shift hold SS
     - -144.9 (552 endpoints)
     - 19.3
   * - shift hold FF
     - -107.4 (553 endpoints)
     - 6.8
   * - shift output hold FF
     - -39.2 (49 endpoints)
     - met
   * - port buffers
     - 397 ports without
     - passed

On the router's own extraction the figures were close: 36.6 ps setup at SS and 6.7 ps hold at FF.
The routing check still finds the three M4 spacing faults at the accumulator macro abutments, described in the detailed route record.
