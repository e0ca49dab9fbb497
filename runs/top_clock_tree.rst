Top clock tree and global route on the lanes' tree views
========================================================

The top's clock tree was built on the 3:1 placement with ``SKIP_CTS_REPAIR_TIMING = 1``, and ``flow/top/post_cts.tcl`` repaired setup and hold at both corners after reading the SDC again with the tree built. The lane views come from the lane's ``4_cts.odb``, which has its own tree and placement parasitics but no routing. Every figure that crosses a lane pin rests on those views and is an estimate.

Lane pins as sinks
------------------

The tree builder reads each lane clock pin's insertion from the lane's view (``min_clock_tree_path`` and ``max_clock_tree_path``) and puts the four lane pins on a tree of their own. At the slow corner the views give 286 ps to 388 ps, against the lanes' budget of 200 ps, and the builder delays the register tree to match.

.. list-table:: Clock arrival at the slow corner, placement parasitics
   :header-rows: 1

   * - Sinks
     - Arrival (ps)
   * - lane clock pins
     - 634.7 to 650.8
   * - lane registers, with the views' insertion
     - about 921 to 1,039
   * - top core_clk registers, 5% to 100%
     - 980.5 to 1,077.0
   * - feedback SRAM clock pins
     - 899.9 to 969.8
   * - mac_clk registers
     - 200.2 to 215

The lane and top registers are clocked together, as design review R6 asks. The price is a long tree: the builder inserts a chain of 24 ``BUFx24`` delay buffers above the register tree and another of 22 above the clock gates, because the gates also stand on the macro tree, and core_clk reaches its registers about 1 ns after the port.

Feedback SRAM clocks
--------------------

The SRAMs leave the clock net before the tree is built and get a clock buffer each afterwards. Three placements of that buffer were tried.

.. list-table:: Worst hold at an SRAM input, fast corner, before repair
   :header-rows: 1

   * - SRAM clock buffer
     - Hold at ``wd_in``
   * - two levels above the nearest ungated leaf, at the SRAM pin
     - -244.8 ps
   * - beside the nearest ungated leaf buffer, from its input net
     - -234.3 ps
   * - beside the clock gate of the write data registers, from its input net
     - +8.7 ps

The ungated registers near the SRAMs are few, so the nearest ungated leaf buffer stood far away and the SRAM clock came 250 ps after the write data registers, which are behind ``u_feedback.u_pending_gate``. The buffer now stands beside that gate, so each SRAM is clocked a gate and a few buffers ahead of the registers that write it. From the tool's log::

   [INFO FLW-0931] top: u_feedback.g_ram\[0\].u_sram.u_ram clocked by clkbuf_u_feedback_g_ram_0_u_sram_u_ram from clknet_leaf_0_core_clk

Reset ports
-----------

After the tree the two reset ports failed their bound by 412 ps:

::

   u_core_reset_mac_sync.stage1$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1150.3 1562.5 -412.1 (VIOLATED)

Their input delays counted from the mean arrival of the registers, about 1,040 ps after the clock edge, while ``set_max_delay -ignore_clock_latency 1176`` counts from the edge. The reset input delays in ``constraints/zfp_top_func.sdc`` now count from the edge itself, and the same path has +433.6 ps.

Hold repair
-----------

Before repair, 3,124 endpoints missed hold, down to -202.6 ps at the fast corner. Most lie between registers behind different clock gates, whose branches reach their registers up to 150 ps apart, and on the paths from dispatch into lane 0. The first repair stopped with RSZ-0060 after 4,567 hold buffers at the default limit of a fifth of the design. ``post_cts.tcl`` now repairs setup first and then hold with a limit of 60%, and the repair inserted 8,382 hold buffers (``BUFx2``).

.. list-table:: After ``post_cts.tcl``, placement parasitics
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - setup, worst
     - +19.4 ps
     - +328.6 ps
   * - hold, worst
     - +14.9 ps
     - -47.5 ps
   * - hold, total
     - 0
     - -254.3 ps (11 endpoints)

The hold that is left is on scan inputs: ``scan_in`` into ``u_dispatch.channel`` and chain hops into ``u_dispatch``, from -47.5 ps to -2.4 ps. The step took 2 min 46 s.

Global route
------------

Global route on M2 to M7 ended with no overflow. During its iterations a single net overflowed, ``net4514``, the long-wire buffer pair ``wire4515`` (354, 3 um, in the scan band) to ``wire4514`` (354, 213 um, in the spine), which crosses lane 1 upright. The extra iterations moved it onto M7, the only layer over a lane, and no other net needed a detour.

::

   [INFO GRT-0018] Total wirelength: 254811 um
   Total          6665152        386503            5.80%             0 /  0 /  0

The repair that follows global route in the stock flow found 1,107 hold endpoints with global-route parasitics and inserted 2,413 more hold buffers. Those buffers were left off the supply nets, which the sign-off grid check reports, so ``flow/top/post_global_route.tcl`` now runs ``global_connect`` before the database is written.

.. list-table:: After global route, global-route parasitics
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - setup, worst / total
     - +9.0 ps / 0
     - +274.1 ps / 0
   * - hold, worst / total
     - +14.0 ps / 0
     - +11.9 ps / 0
   * - cells at the top, without taps
     - 24,794
     -
   * - hold buffers
     - 10,786
     -
   * - cell area
     - 3,022 um2
     -

The worst setup path runs from ``u_stream_rx.beat_data`` in the west region to ``u_control.reg_req_wdata`` in the spine. Global route took 20 min 40 s, of which the hold repair took 13 min 40 s.

Detailed route
--------------

Detailed route started from this database on 4 threads. Its first pass took 34 min and left 4,357 violations, most of them end-of-line keep-outs, rechecks and shorts on M2 and M3. Where they lie was not read. The second pass had reached 20% after 11 min with 3,293 violations when this record was written, so routing, fill, the final netlist and the GDS are not done.

::

   [INFO DRT-0199]   Number of violations = 4357.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Recheck              5    836      0    543      0     91      0      9      0      0      0      0
   eolKeepOut           0   1038      0    198      0     84      0      9      0      1      0      0

Not covered
-----------

The hold buffers more than double the top's own cells (13,401 after placement) and leave it within 1,206 cells of the specification's ceiling of 26,000. They come from the spread between gated branches of the tree and from the lanes' insertion of up to 388 ps, twice their budget, which the register tree has to match. A tree that balances the gated branches, and lanes that meet their 200 ps, would remove most of them.
