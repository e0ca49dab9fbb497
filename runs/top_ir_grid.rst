Top power grid for the static drop limit
========================================

The top's grid (``flow/top/pdn.tcl``) has M1 and M2 rails under every row, vertical M7 straps over the whole core, and stacked vias from M2 to M7 wherever a strap crosses a rail of its net. The feedback SRAMs and the lanes join the M7 straps through their own macro grids, and a lane's M6 straps, which are its supply pins, are fed only where the top's M7 straps cross them. Sign-off feeds each net where its M7 straps cross the SoC's M8 lines (``signoff/zfp_top.sources.toml``, 308 points a net), and the top's share of the static drop is 2.0%, or 14 mV at 0.70 V. The recorded sign-off read VDD 3.16% and VSS 2.60%.

The grid was changed in two places: the M7 pitch is halved and the SRAM grid has no halo on the north and south. On the recorded top with the grid laid again, sign-off's own ir check reads VDD 1.62% and VSS 1.62%, and a global route of the tree database finds no overflow. The new grid has not been through detailed routing.

Method
------

Each grid was laid again on a recorded database with ``regrid.tcl``, which sources a copy of ``pdn.tcl``, runs ``pdngen -ripup``, ``pdngen`` and ``global_connect``, and checks both nets with ``check_power_grid``. With the committed ``pdn.tcl`` it gives back the recorded grid (the counts of shapes on every layer and via level agree, 70 VDD and 64 VSS on M7), and the feed points that ``scripts/power_sources.py`` writes from it equal the committed file.

Sign-off's ir check needs extracted parasitics and stops on the tree database (``extraction found no routed net``). It was therefore run on ``6_final.odb`` with the grid laid again, where the signal wires stay as routed and the power and activity are those of the recorded run (288.3 mW)::

   signoff run zfp_top_ir.toml --only ir -j 2 -D grid_odb=... -D sources=... --out ...

``zfp_top_ir.toml`` is a copy of ``signoff/zfp_top.toml`` in which only the database and the included sources file are variables. The runs took 10.5 minutes (old grid) and 14.6 minutes (new grid) on 2 threads. The old grid's run gave the recorded per-instance power exactly. On the new grid the extraction sees the new straps beside the signal wires, and the cells' switching power rose by 0.005 mW.

The trials were compared on ``4_cts.odb`` with ``ir_probe.py``, which runs the ir script that sign-off wrote for the recorded run (its per-instance power, layer resistances and solver call, without the current file) on another database and other feed points. On the recorded ``6_final.odb`` it gives the sign-off figures exactly (22.12 and 18.21 mV). On ``4_cts.odb`` the cells that the later stages added or renamed draw no current, so its figures are for comparing grids only.

Cause
-----

Sign-off takes 0.401 ohm a square for M7, 1.268 for M1 and 0.832 for M2. A 0.544 um strap therefore has 0.74 ohm/um, and an 18 nm rail 28 ohm/um with M1 and M2 together. At a 10.8 um pitch a net, a rail between two stacks is 10.8 um long, and where a row ends beside a macro its last stack can be up to a pitch away. The worst VDD spots are such rail ends, each carrying a clock buffer:

.. list-table::
   :header-rows: 1

   * - Cell
     - Place
     - Rail and stacks
     - Drop (6_final)
   * - ``clkbuf_leaf_4_core_clk`` and ``delaybuf_31`` to ``33``
     - x 288.3, y 4.05, mouth of the channel between lanes 0 and 1
     - rows of the channel mouth (y 3.78 to 4.32), 7 um long, one stack at x 283.98
     - 22.1 mV
   * - ``clkbuf_0_core_clk``
     - x 170.3, y 154.2, beside lane 0's west edge
     - rows end at x 171.23, last VDD stack at x 161.46
     - 20.1 mV
   * - ``clkbuf_leaf_5_core_clk_regs``
     - x 123.6, y 175.8, above the upper SRAM row
     - rails within the SRAM grid's 2.1 um halo, no stack from x 53.5 to 150.7
     - 18.5 mV

The channels themselves hold no cells, since ``flow/top/post_floorplan.tcl`` takes their rows out. Only the few rows at the channel mouths, partly below the lanes, remain.

On VSS the lanes are worst. The solver draws each lane's current (58.08 mW) at the lane's centre on every one of its 38 M6 straps of the net, and the current runs along the 0.288 um M6 strap to the nearest M7 strap of the net, then along M7 to a feed point. The current file of the recorded run shows it, for example at ``u_lane1``, y 43.79::

   M6,339.6600,43.7940,M6,344.7750,43.7940,2.011e-03

The nearest VDD strap passes 0.3 to 1.8 um from the four lane centres and the nearest VSS strap 3.6 to 5.1 um, so the lanes read 17.5 to 18.2 mV on VSS and 9.1 to 14.9 mV on VDD, in the order of those distances. The same M7 resistance gives 15.2 mV in the south band under the lanes, where the VSS straps run 40 um below their lowest feed point (y 42.16).

A wider strap cannot carry this. M7.W.2 allows 640 nm at most and M7.W.3 forbids even multiples of 32 nm, so 0.608 um is the widest strap, 12% over 0.544 um. A strap in each channel feeds neither the lane centres nor the rails above the SRAMs.

Change
------

``flow/top/pdn.tcl``:

- the M7 straps keep their width (0.544 um) and go to a pitch of 5.4 um a net, so that the nets alternate every 2.7 um (``-spacing 2.156 -pitch 5.4 -offset 2.7``);
- the SRAM grid's halo is 2.1 um on the east and west and none on the north and south (``-halo {2.1 0.0 2.1 0.0}``), as the lanes' grid already has.

The cut pitches of the stack (0.08 um, at most four columns) and of the M6 to M7 vias (0.08 um) stay as they are. The recorded top's DRC run had no V6 or M7 marker with them. Every M7 strap still crosses the lanes, and lane 0 now has 760 VDD and 798 VSS crossings with a via each (418 and 380 before). ``pdngen`` gives the same 38 PDN-0110 warnings as before, where a strap's edge meets the ends of lane 2's M6 straps at x 517.59 um, now on VSS.

Results
-------

.. list-table::
   :header-rows: 1

   * - Grid
     - Database, method
     - VDD
     - VSS
   * - recorded
     - 6_final, recorded sign-off
     - 3.16% (22.1 mV, ``clkbuf_leaf_4_core_clk``, x 288.3, y 4.1)
     - 2.60% (18.2 mV, ``u_lane1``, x 344.8, y 105.9)
   * - old, laid again
     - 6_final, sign-off ir check
     - 3.16% (22.1 mV, ``clkbuf_leaf_4_core_clk``)
     - 2.60% (18.2 mV, ``u_lane1``)
   * - new
     - 6_final, sign-off ir check
     - 1.62% (11.3 mV, ``u_lane1``, x 344.8, y 106.3)
     - 1.62% (11.3 mV, ``u_lane3``, x 580.8, y 105.9)
   * - old, laid again
     - 4_cts, ``ir_probe.py``
     - 23.39 mV (``clkbuf_leaf_4_core_clk``)
     - 18.21 mV (``u_lane1``)
   * - trial A: M7 at 5.4 um a net
     - 4_cts, ``ir_probe.py``
     - 16.34 mV (``clkbuf_leaf_5_core_clk_regs``, x 123.6, y 175.8)
     - 11.32 mV (``u_lane3``)
   * - trial B: SRAM halo alone
     - 4_cts, ``ir_probe.py``
     - 23.39 mV (``clkbuf_leaf_4_core_clk``)
     - 18.21 mV (``u_lane1``)
   * - new (A and B)
     - 4_cts, ``ir_probe.py``
     - 11.32 mV (``u_lane1``)
     - 11.32 mV (``u_lane3``)

With the new grid, the three VDD spots of the cause read 2.9, 2.8 and 2.3 mV with ``ir_probe.py`` on ``4_cts.odb``. In sign-off's run the worst places left are the lanes (9.9 to 11.3 mV on VDD, 7.5 to 11.3 mV on VSS) and the clock buffers of the spine just above them (``delaybuf_90_core_clk``, 10.7 mV on VDD). The margin to the limit is 2.7 mV on either net.

Feed points
-----------

With straps every 2.7 um, the SoC's M8 lines cross 603 VDD and 608 VSS points instead of 308 each. Every VDD point of the committed ``signoff/zfp_top.sources.toml`` lies on a VSS strap of the new grid, so the file does not fit it. Both files were therefore written again with ``make power-sources`` from a top floorplan built with the new grid (``make top-floorplan`` into a build folder of its own, named in the files' first line), and the points equal those written from the trial's databases. ``scripts/power_sources.py`` needs no change, and it writes the same points from the floorplan, tree and final databases with the new grid. The lane's file changes as well, to the crossings of lane 0 above (760 VDD and 798 VSS instead of 418 and 380). The lanes 1 to 3 have 760 to 798 points a net.

Routing room
------------

``grt.tcl`` ran ``pin_access`` and ``global_route`` with the flow's settings (layer adjustment 0.25, M2 to M7, clock nets from M4) on ``4_cts.odb`` with each grid. The old grid's resources equal those of the recorded ``5_1_grt`` log.

.. list-table::
   :header-rows: 1

   * - Layer
     - Resources, old
     - Resources, new
     - Change
     - Usage, old
     - Usage, new
   * - M2
     - 1,150,832
     - 1,150,831
     - 0.00%
     - 9.11%
     - 9.15%
   * - M3
     - 1,396,825
     - 1,340,053
     - -4.06%
     - 6.29%
     - 6.76%
   * - M4
     - 1,102,839
     - 1,092,535
     - -0.93%
     - 7.55%
     - 7.69%
   * - M5
     - 1,167,612
     - 1,120,833
     - -4.01%
     - 3.03%
     - 2.93%
   * - M6
     - 947,209
     - 942,785
     - -0.47%
     - 7.57%
     - 7.47%
   * - M7
     - 851,394
     - 756,871
     - -11.10%
     - 0.33%
     - 0.32%

Both routes end with no overflow on any layer, and the wire length is 255,305 um on the old grid and 255,273 um on the new.

Of the 81 top pins on M5 at the south edge, 15 now lie in line with a grid shape on M5 in the band under the lanes (7 before), so their wires to the lane pins above need a jog.

Top flow to global route
------------------------

The top was then built with the new grid from its floorplan to global route (``make top-place``, ``top-cts``, ``top-grt`` into a build folder of its own, on the lanes' views that the recorded top used). The floorplan gave the feed points of the committed files. Against the recorded top's logs:

.. list-table::
   :header-rows: 1

   * - Stage
     - Recorded grid
     - New grid
   * - repair on global-route parasitics: before (setup / hold, ps)
     - -46.40 / -86.40
     - +23.20 / -62.32
   * - buffers, hold buffers (first repair)
     - 38, 184
     - 19, 138
   * - fresh global route: before repair (setup / hold, ps)
     - -137.37 / +6.45
     - -42.08 / -37.27
   * - buffers, hold buffers (second repair)
     - 59, 118
     - 53, 381
   * - fresh global route after repair: setup / hold (ps)
     - +16.46 / -6.78
     - -7.51 / -17.83
   * - overflow
     - 0
     - 0
   * - wire length (um)
     - 264,981
     - 289,393
   * - M5 / M7 usage
     - 2.83% / 0.59%
     - 4.14% / 2.05%

The route is 9% longer and climbs more to M5 and M7, and the top ends its global route 24 ps worse in setup and 11 ps worse in hold than the recorded top did. The placement is a new one, so not all of the difference is the grid's; the paths were not read.

Not checked
-----------

- The new grid has not been through detailed routing, the router's checker, DRC or a full sign-off run. More stacks stand in the rows, and twice as many M7 straps cross the lanes and channels.
- Timing was read only at global route (above). The stacks take some M3 and M5 tracks in the rows.
- The final database with the grid laid again keeps its signal wires, which the new straps and vias cross. It served only the ir check.
- Current density was not judged, as sign-off does not judge it.
- The lane's own ir check was not run with the lane's new feed points.
- The SRAM pins on the east and west edges keep their 2.1 um halo. Cells next to an SRAM's north and south edges now have stacks 0.5 um from the macro, which the router has not seen.

Scripts and logs are kept in the trial's build folder: ``regrid.tcl``, ``ir_probe.py``, ``variant.sh`` (one trial: grid, feed points and probe), ``grt.tcl``, ``pin_clear.tcl``, ``zfp_top_ir.toml``, the sign-off folders ``signoff_old_6final`` and ``signoff_new_6final``, and per grid (``old``, ``a``, ``b``, ``c`` for the new one) ``pdn.tcl``, ``regrid_*.log``, ``grt_4cts.log``, ``probe_4cts/summary.txt`` and the feed points written from it.
