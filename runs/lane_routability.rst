Lane placement without routability inflation
============================================

The lane's register file holds about 45% of its cell area and is read by nine multiply-accumulate operand ports, the square root and the store. Its select and read nets span the whole register file, so the placer's congestion estimate (RUDY, which spreads each net's demand over its bounding box) is highest in the register file's middle. The routability mode of global placement inflates the cells there, and since the lane's free area is nearly used up (53% utilization against a target density of 0.54), the inflated cells push the rest of the register file to its edges. On run D's global-route database the register file is a hollow ring, in cell area per 10 x 10 um window:

.. list-table::
   :header-rows: 1

   * - Window
     - Run D
     - Without routability mode (trial 4)
   * - x 20 to 40 um, y 30 to 160 um (register file's middle, less the pivot clamp's square)
     - 19 to 40%
     - 42 to 57%
   * - x 0 to 10 um (west edge)
     - 59 to 79%
     - 47 to 69%
   * - x 50 to 60 um, y 90 to 110 um
     - 59 and 62%
     - 57 and 58%

Run D's detailed route left 488 of its 731 violations in the last window, on the ring's east side. The inflation does not lower the routing demand, since the same nets still cross the register file, and it lengthens them.

Trials
------

Each trial placed the lane again from run D's ``3_2_place_iop.odb`` with the flow of this record's commit (4 threads), built the tree, repaired on global-route parasitics with ``LANE_MAX_WIRE_LENGTH`` at 100 um, and routed globally afresh (``flow/lane/grt_repair.tcl``, ``flow/lane/global_route.tcl``). The reference is the trial of the same repair on run D's tree database (runs/route_eco.rst). Two trials also held the register file's cells to a region during global placement (``LANE_REGFILE_REGION``, ``flow/lane/pre_global_place.tcl``), to shorten its north-to-south extent.

.. list-table::
   :header-rows: 1

   * - Trial
     - Placement
     - First global route: overflow, wire length (um), setup / hold (ps)
     - Hold buffers at the tree, wire and hold buffers in the repair
     - Fresh global route after repair: overflow, wire length (um), setup / hold (ps)
   * - run D
     - routability mode
     - 82, 1,141,608, -141.0 / -37.5
     - 4,901; 1,997 and 652
     - 86, 1,128,326, -23.2 / -26.2
   * - 2
     - routability mode, register file in x 0 to 75 um and y 40 to 150 um plus x 75 to 110 um and y 105 to 150 um
     - 6,608, 1,202,652, -45.4 / -13.2; stopped
     -
     -
   * - 3
     - routability mode, register file in x 0 to 75 um, y 35 to 166 um
     - 425, 1,060,225, -113.9 / -49.5; stopped
     -
     -
   * - 4
     - no routability mode
     - 74, 1,081,541, -67.6 / -57.7
     - 4,106; 1,948 and 725
     - 70, 1,064,932, +5.4 / -2.0
   * - 5
     - no routability mode, register file as in trial 3
     - 196, 1,019,303, -20.9 / -212.5
     - 5,513; 1,250 and 259
     - 364, 1,023,252, -11.6 / -15.7

Global placement took the two boxes of trial 2 as their bounding box, which covers the SRAM columns, and put register file cells into the SRAM channels. With the routability mode, the regions only made the ring denser: trial 3 had windows of 80 to 94% at the region's west edge.

Trial 5 has the least wire, 9.3% less than run D, but 364 overflows, 340 of them on M5. Its 18 congested cells all lie at x 70 to 90 um, y 100 to 110 um, where the register file's region ends beside the top of the west SRAM column, so more of the lane's traffic to the SRAMs and the store passes that corner.

Trial 4 is better than run D on every figure at global route: 5.6% less wire, M3 at 74.5% and M5 at 49.3% of their resources (78.0% and 54.7%), 16 fewer overflows, 29 ps more setup slack and 24 ps more hold slack. ``GPL_ROUTABILITY_DRIVEN = 0`` was put in ``flow/lane/config.mk`` on that ground (173bdbd) and taken out again after the detailed route below (64e64d6). The overflow left lies, as before, at the top of the west SRAM column (28 of the 30 congested cells in x 70 to 90 um, y 100 to 110 um).

Detailed route of the placement without the routability mode
--------------------------------------------------------------

The first ``make signoff`` (clean clone of eaf1102, 2026-12-22, runs/signoff_make.rst) placed the lane without the mode; its global route repeated trial 4 exactly (70 overflows, 1,064,932 um, +5.35 / -2.00 ps). Its detailed route (12 threads, stopped after pass 8 as the flow sets) took 3 h 27 min of wall time for the step at a peak of 30,492 MB and left far more violations than run D at every pass (``5_2_route.log`` of that run)::

   pass   run D    without the mode
   0      79,934    85,123
   1      36,887    49,469
   2      35,574    49,327
   3       7,362    23,167
   4       2,969    16,523
   5       1,915    13,715
   6       1,264    11,735
   7         933    10,285
   8         731     9,047

The router's own last lines in that log::

   [INFO DRT-0199]   Number of violations = 9047.
   [INFO DRT-0198] Complete detail routing.
   Total wire length = 918808 um.
   [INFO DRT-0267] cpu time = 33:40:45, elapsed time = 03:22:07, memory = 23101.88 (MB), peak = 30491.64 (MB)
   [INFO ANT-0001] Found 0 pin violations.
   [INFO ANT-0002] Found 0 net violations.

So global-route overflow did not predict the detailed route here. A likely reason, not checked, is that the mode's inflated cells leave the router room to reach pins in the register file that the evenly spread placement does not. ``GPL_ROUTABILITY_DRIVEN = 0`` was taken out of ``flow/lane/config.mk`` again; the mode is on, as in run D. The violations' locations in that run were not read.

Not checked
-----------

Beyond the detailed route above, no lane has been built with this placement. The window of run D's leftover violations is hardly thinner (57 and 58% of cell area, against 59 and 62%), so the detailed router may crowd there again.
