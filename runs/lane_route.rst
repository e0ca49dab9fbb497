Lane detailed route
===================

Session of 2026-12-20 afternoon and evening, on the repaired global-route database (runs/lane_global_route.rst, "Repair before detailed routing"): 172 overflows, setup -50.1 ps and hold -10.5 ps at global route.

Detailed routing (``detail_route``, 12 threads) started at 17:10 and was stopped at 21:49, in pass 14 with 449 violations, since it could not reach zero in this session and the top's detailed route needed the memory (runs/top_route.rst). So the lane has no routed database. Violations after each pass, with its wall time::

   pass   violations   minutes
   0          81,433     29.1
   1          37,520     32.2
   2          36,031     29.8
   3           8,234     27.2
   4           4,308     17.5
   5           2,969     13.1
   6           2,389     11.9
   7           2,159     10.8
   8           1,920     14.5
   9           1,607     19.1
   10            945     14.7
   11            617     14.5
   12            560     14.5
   13            451     15.6

From the fourth pass to the ninth, each pass removed a tenth to a fifth of what was left, and the tenth and eleventh about a third; the router stops only at zero or after its 64th pass. From pass 8 on a pass used about 2 to 3 of its 12 threads, since few regions were left to route. The top's detailed route ran beside it on 3 threads from pass 3 on. Peak memory was 31.4 GB.

The router's own lines at the last full passes (``5_2_route`` log)::

   [INFO DRT-0199]   Number of violations = 560.
   [INFO DRT-0267] cpu time = 00:27:42, elapsed time = 00:14:31, memory = 23241.07 (MB), peak = 31364.22 (MB)
   [INFO DRT-0199]   Number of violations = 451.
   [INFO DRT-0267] cpu time = 00:26:23, elapsed time = 00:15:33, memory = 23195.64 (MB), peak = 31364.22 (MB)
       Completing 70% with 449 violations.

Where the violations lie
------------------------

The router's report after pass 5 (``5_route_drc.rpt-5.rpt``, 2,969 violations) was read by location: 2,222 of them lie in one window of 20 x 40 um, x 60 to 80 um and y 80 to 120 um, on nets of ``u_regfile``, mostly on M3 and M2 (eolKeepOut 1,216, short 795, metal spacing 384, end of line 284, cut spacing 231). The window lies just west of the left SRAM column (x 80.6 to 89.0 um, up to y 103.2 um), whose pins face it, and at its top end. The placed cell area there is 55 to 66 um2 in each 10 x 10 um window, against about 30 in the windows west of it (x 50 to 60 um).

So the lane's routing is held up by one crowded spot, not by the vertical layers at large. The next placement is to keep the register file's cells thinner in front of the SRAM pins, for instance with a partial placement blockage over that band, and the global route's congestion map is to be read there before detailed routing starts again.

Trial: a partial placement blockage over the crowded window
-----------------------------------------------------------

``flow/lane/macros.tcl`` takes ``LANE_PIN_BAND_DENSITY`` (off unless set): a partial placement blockage, 15 um wide west of the pin channel and from 25 um below to 20 um above the top of the SRAM stack (x 60.6 to 75.6 um, y 78.2 to 123.2 um), at that fraction of density. One trial at 0.40 was run from the same synthesis through floorplan, placement, tree and the lane's own global route (no repair), in a folder of its own (``build/lane_t``), and compared with run C, which took the same steps without it:

.. list-table::
   :header-rows: 1

   * - Figure
     - run C
     - trial, 0.40
   * - placed cell area in the 10 x 10 um windows at x 60 to 80, y 80 to 110 um (um2)
     - 37.6 to 60.5
     - 11.9 to 35.4
   * - the same at x 50 to 60 um, west of it
     - 32.3 to 36.9
     - 57.8 to 60.7
   * - after the tree: setup at SS, hold at FF (placement parasitics)
     - +0.9, +14.8 ps
     - +12.3, +13.9 ps (4,901 hold buffers)
   * - global route: overflow left after 10 extra iterations
     - 139 (M5 106, M3 23)
     - 82 (M5 54, M3 13)
   * - congested cells in the congestion report, all and in x 55 to 80.6, y 75 to 125 um
     - 62, 32
     - 34, 16
   * - global-route parasitics, unrepaired: setup, hold
     - -119.5, -55.7 ps
     - -141.0, -37.5 ps

The trial's global route, in the router's words::

   M3              789945        621039           78.62%             0 /  6 / 13
   M5              570759        304771           53.40%             0 /  5 / 54
   Total          2770513       1664240           60.07%             3 / 14 / 82
   worst slack max -141.04
   worst slack min -37.46

The blockage halves the congestion in the window and the overflow left, and moves the crowd 10 um west, where the window at x 50 to 60 um now holds as much as the crowded one did. A second trial held the same density over a band 30 um wide (x 45.6 to 75.6 um, ``LANE_PIN_BAND_WIDTH=30``): after the tree setup +24.7 ps and hold +14.1 ps (4,797 hold buffers), but the global route left 152 overflows (M5 109, M3 28) with 54 congested cells, 22 of them in the window, and routing demand rose from 60.1% to 63.4%; on its parasitics setup -120.4 ps and hold -77.8 ps. The wider band pushes more logic away from the SRAM pins than the routes gain.

So the 15 um band at 0.40 is the better of the two. It is not yet the default: the next run should take it through the repair at global route and judge the detailed route's first passes against the figures above before it is taken.

Run D: the pin band through repair, global and detailed routing
---------------------------------------------------------------

Session of 2026-12-21. The trial placement above (15 um band at 0.40, now the default in ``flow/lane/config.mk``) and its tree were taken on as the lane (``build/lane`` pointing at that folder), and ``make lane-route`` ran on them with the flow files of commit 0c389ce: repair on global-route parasitics (``flow/lane/grt_repair.tcl``, 6 threads), global route of the repaired database, then the detailed router on 12 threads, stopped after its pass 8 by ``LANE_DRT_PASSES``.

Repair, in the tools' words (``4_2_repair`` log)::

   Total          2770513       1664240           60.07%             3 / 14 / 82
   worst slack max -141.04
   worst slack min -37.46
   [INFO RSZ-0038] Inserted 324 buffers in 227 nets.
   Took 351 seconds: repair_design -verbose
   Took 158 seconds: repair_timing -setup_margin 0 -hold_margin 15 -repair_tns 100 -setup -verbose
   [INFO RSZ-0046] Found 1391 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 2 hold buffers.
   Took 920 seconds: repair_timing -setup_margin 0 -hold_margin 15 -repair_tns 100 -hold -max_buffer_percent 9 -verbose
   worst slack max 2.42
   worst slack min -1.23

Global route of the repaired database (``5_1_grt`` log): 87 overflows (M5 58, M3 18, M4 5, M2 3, M6 3), against 172 on the repaired lane without the band; 71,833 nets, 1,138,388 um::

   Total          2770515       1660671           59.94%             4 / 13 / 87
   worst slack max -52.56
   worst slack min -16.55

Detailed route, violations after each pass and its wall time, against the run above::

   pass   run D    minutes   run above
   0      79,934    27.1      81,433
   1      36,887    40.2      37,520
   2      35,574    38.3      36,031
   3       7,362    27.3       8,234
   4       2,969    12.7       4,308
   5       1,915     6.8       2,969
   6       1,264     5.4       2,389
   7         933     4.0       2,159
   8         731     4.6       1,920

The first three passes took as long as before; from pass 4 on each pass took a third to a half of the time and left 30 to 60% fewer violations than the same pass without the band. The router ran 2 h 47 min (``DRT-0267 ... elapsed time = 02:46:34``), the whole make target 3 h 56 min, at 31.6 GB peak; antenna check: 0 net and 0 pin violations, so no reroute.

The 731 left (``5_route_drc.rpt``): eolKeepOut 310, short 189, metal spacing 115, end of line 68, cut spacing 38, cut short 8, recheck 3. 491 of them lie in the window x 50 to 60 um, y 90 to 110 um, just west of the band, where the trial had found the crowd moved to (57.8 to 60.7 um2 of cells in each 10 x 10 um window); 45 and 42 lie at y 120 to 130 um near the west edge.

This database was taken through fill, the final stage and GDS (``do-finish do-gds``, 7.5 minutes, 3.3 GB) with its violations, since a routed lane with a GDS was needed for the views, the top's GDS and the sign-off. ``make lane-views`` then ran the lane's floorplan and placement again through its make prerequisite ``lane-place`` (13 minutes, the same inputs), so the lane's ``2_*`` and ``3_*`` databases are newer than its tree; the tree, routed and final databases are those of this run.

More passes from the routed wires (``make lane-route-more``, ``flow/lane/route_more.tcl``) were tried on a copy of run D's ``5_2_route.odb`` in a folder of its own, 6 threads, beside the final stage and the views: the router took the database's wires and guides, and its first pass ended at 728 violations (from 731) after 17.1 minutes at 26.0 GB, so it does continue where the flow's route stopped. It was stopped in its second pass, when the two sign-off runs started beside it and free memory fell to 1 GB. Its database is not used.

More passes on run D's routed lane
----------------------------------

Two ways of continuing the router from run D's ``5_2_route.odb`` (731 violations), each in a copy of the lane's folder (``build/lane_u``), 12 threads, alone on the machine but for the top's placement:

1. The router stepped (``detailed_route -single_step_dr``, then ``drt::step_dr`` with passes that rip up only around violations). Its set-up lays every net on tracks again from the guides (``DRT-0181 Start track assignment``) and then has no violation markers, so a first pass of that kind did nothing ("0 violations, 0 s") and the database written after it held only the track assignment. With a first pass over every net in front (rip-up mode 1), that pass had reached 20% after 13 minutes, twice as slow as the flow's own first pass from the global route, and was stopped: the wires of the routed database are lost in this mode, so it starts again where the flow's route started. The script was put back to the plain router.
2. The plain router on the routed database (``make lane-route-more``, up to 64 passes, stopping at none left): see below.

   Its first pass ended at 728 violations after about 13 minutes, as in the earlier try. Its second pass stopped the router with ``DRT-1231`` (a pin without an access point) on ``u_regfile/g_slot[0].g_entry[9].stored[28]$_DFF_P_/SE``, a net the pass had not been asked to touch. The signoff manual's closing notes (asap7) report the same stop on an ECO route and its cure, to destroy that net's wires and route again; the timing ECO's route session takes such pins from ``flow/lane/reroute_pins.txt`` for that reason. No further pass of the plain router was run.

The machine that held these databases was replaced before the lane's timing ECO had been routed, and every database under ``build/`` was lost with it. The lane is being built again from the committed flow (runs/rebuild.rst).
