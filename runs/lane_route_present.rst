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
