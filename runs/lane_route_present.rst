Lane routed with the present flow
=================================

The lane of the ``make signoff`` run started at 18:19 UTC on 2026-12-22 from a clean clone of commit 64324c5 (lane flow as at 64e64d6: routability mode of global placement on, wires over 100 um buffered in the repair on global-route parasitics, ``LANE_MAX_WIRE_LENGTH``). It is the first lane routed with that flow; run D and its rebuild had neither the wire buffering nor the later pin-band settings. The figures are from the run's own logs in its clone (``build/lane/logs``, ``build/lane/reports``, ``build/signoff_make``).

Global route
------------

Repair on global-route parasitics (``4_2_repair``): 82 overflows in its route; before, setup -141.04 ps and hold -37.46 ps at the flow's corners, after, +2.34 and +15.00 ps. Fresh global route of the repaired database (``5_1_grt``): 86 overflows, 59.48% of the resources; on its parasitics setup -23.18 ps and hold -26.24 ps. The step took 1 h 22 min 33 s (``lane-grt``; 54 min at eaf1102), beside a top trial on 4 threads.

Detailed route
--------------

12 threads, stopped after pass 8 (``LANE_DRT_PASSES``). Violations after each pass, in the router's words (``DRT-0199``), and the pass's elapsed time (``DRT-0267``):

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations
     - Elapsed
     - Run D (violations)
   * - 0
     - 78,012
     - 29:07
     - 79,934
   * - 1
     - 37,221
     - 34:59
     - 36,887
   * - 2
     - 35,264
     - 29:25
     - 35,574
   * - 3
     - 7,481
     - 23:46
     - 7,362
   * - 4
     - 3,225
     - 10:20
     - 2,969
   * - 5
     - 1,719
     - 6:30
     - 1,915
   * - 6
     - 1,207
     - 4:21
     - 1,264
   * - 7
     - 929
     - 4:20
     - 933
   * - 8
     - 675
     - 3:49
     - 731

The router's total: ``cpu time = 25:47:48, elapsed time = 02:26:48, memory = 24350.29 (MB), peak = 30615.88 (MB)``; antenna check ``Found 0 pin violations``, ``Found 0 net violations``. The step (``lane-route``, with fill) took 2 h 34 min 16 s at 31,351 MB peak resident size.

Where the 675 lie
-----------------

Read from ``5_route_drc.rpt`` by a short Python count of each marker's lower-left corner (not a committed script): by type Lef58EolKeepOut 290, Short 180, Metal Spacing 88, Lef58SpacingEndOfLine 62, Lef58CutSpacingTable 41, Cut Short 7, Recheck 7; by layer M3 263, M2 219, M4 104, M5 41, V3 31, V4 8, V2 6, V5 3. By 10 x 10 um window (lower-left corner in um): (50, 100) 162, (20, 120) 90, (0, 90) 69, (50, 90) 66, (50, 140) 46, (20, 100) 38, (20, 130) 35, (0, 120) 28, (50, 70) 28, (50, 150) 22. So the window that held 491 of run D's 731 (x 50 to 60, y 90 to 110 um) holds 228 here, and the rest is spread over the register file's ring west of it and near the west edge, on ``u_regfile`` nets.

This lane goes on through the run's later steps (route-final, the parasitics for the SLVT-twin ECO, the ECO, the final stage and views); the run's record is runs/signoff_make.rst. Sign-off has not run on it when this was written.

Setup ECO by SLVT twins on it
-----------------------------

``lane-route-eco-swap`` of the same run, timed on sign-off's parasitics of the routed lane (``lane-eco-parasitics``), in the script's words (``eco_swap_func.txt``, ``eco_swap_shift.txt``):

- func: routed, setup -48.8 ps at SS on 5 endpoints (run D: -118.4 ps on 126) and hold -21.0 ps at FF on 93 (run D: -14.4 ps on 65); 12 cells swapped; edited, setup -36.2 ps on 1 endpoint, hold unchanged (no delay cells in a swap-only round);
- shift: setup met; hold -3.1 ps at FF on 6 endpoints; nothing swapped.

So the wire buffering of the present flow took most of the lane's setup miss away, and its hold miss at FF is a little larger than run D's.

Picture
-------

``runs/zfp_lane_route_present.png``: the lane's ``6_final.gds`` after the final stage of the same run, drawn by ``flow/common/route_picture.py`` (the recipe of ``make lane-route-picture``, pointed at the run's GDS); the SRAM columns at the east show as the empty-celled areas with their pins.

The rest of the run
-------------------

The top's steps of the same run, on this lane's final views (commit 64324c5, so with the port-skew step of one round): synthesis to tree passed (the tree stage left setup -28.03 ps and hold +3.95 ps on placement parasitics, port registers from -54.0 to +65.2 ps about the mean). ``top-route`` failed in its global-route stage: the repair on global-route parasitics read setup -34.40 ps and hold -128.17 ps before, and after 462 hold buffers ``[WARNING RSZ-0064] Unable to repair all hold checks within margin`` with hold -41.99 ps; the fresh global route of the repaired database then ended ``[ERROR GRT-0116] Global routing finished with congestion`` with 33,740 overflows at 13.94% of the resources and 602,565 um of wire (the trial top on the lane's tree views: no overflow, 6.42%, 271,380 um). A count of the congestion report's markers by 50 um window puts most of them at x 450 to 600 um and y 0 to 100 um and 150 to 250 um, around lane 3, where the rebuild of 2026-12-21 had met the same failure on hold buffers before the functional cut of the lanes' scan inputs; their cause this time has not been read. Every later top step, both sign-offs of the ECO revision and the own checks failed for want of the top's database. The ECO lane's detailed route was killed by the kernel out of memory (47.6 GB in use, with the top's route and the lane's sign-off beside it); edc7424 orders those routes one after the other.

The lane's sign-off in that run (``signoff-run-lane``, no ``--record``): SIGNOFF FAIL, from the record check alone (``cell_area_um2: 10462, recorded as 10228``, ``setup_slack_ns: -0.036679, recorded as -0.064043``, the recorded figures being those of 2026-12-21), with routing, drc, lvs, slack, clocks and electrical open as listed in signoff/pending; 20 checks passed, ir among them.

Recorded sign-off of this lane
------------------------------

``signoff run signoff/zfp_lane.toml --record -j 6`` from the working checkout, on copies of this run's lane results and views (the lane's flow is the same at the checkout's commit), 00:29 to 01:38 UTC on 2026-12-23: SIGNOFF OPEN, 21 checks passed (lock among them), open routing, drc, lvs, slack, clocks and electrical, each with its row in signoff/pending; figures written to runs/signoff.csv (cell area 10,462 um2, setup -36.7 ps at SS, hold -21.0 ps at FF, power 58.1 mW).
