Top, placed and routed again on the current lane's tree views
=============================================================

Session of 2026-12-20 afternoon and evening. The top was built from synthesis again, since the lane it was routed on before (placement density 0.60) is no longer the current lane (density 0.54, runs/lane_global_route.rst). The lane's views were written from that lane's tree database (``4_cts.odb``, placement parasitics), one corner a session; its abstract is the same as before, pin for pin.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - clock tree
     - before repair: setup +23.1 ps, hold -188.8 ps on placement parasitics; hold repair found 2,450 endpoints and inserted 6,507 buffers (RSZ-0064: not every check within the margin); after it setup +8.8 ps, hold -19.9 ps
   * - global route
     - no overflow, M2 at 9.0%; repair_design 42 buffers in 33 nets; hold repair found 705 endpoints and inserted 2,122 buffers; 23,478 cells
   * - detailed route
     - first run, on 3 threads beside the lane's detailed route, which held the memory: violations after each pass 4,862, 709, 464, 40, 24, 15, 15 (passes of 50, 55, 13, 6, 2, 1 and 0.5 minutes). In pass 7 (its first on stubborn tiles, 7 violations left at 80%) the kernel killed it out of memory (18.2 GB), after a lane placement trial had been started beside the two routes. Started again at 21:50 on 10 threads, with the lane's route stopped
