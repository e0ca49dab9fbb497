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
     - first run, on 3 threads beside the lane's detailed route, which held the memory: violations after each pass 4,862, 709, 464, 40, 24, 15, 15 (passes of 50, 55, 13, 6, 2, 1 and 0.5 minutes). In pass 7 (its first on stubborn tiles, 7 violations left at 80%) the kernel killed it out of memory (18.2 GB), after a lane placement trial had been started beside the two routes. Started again at 21:50 on 10 threads, with the lane's route stopped: violations after each pass 4,862, 709, 464, 40, 24, 15, 15, 1, 1, 1, 1, 1, 1, 1, 0; 0 after 72.7 minutes, peak 20.3 GB; fill cells placed (``5_route.odb``)

Sign-off, timing checks on the routed database
----------------------------------------------

Only the timing group was run, on ``5_route.odb`` with the lane's tree views, since the top's final stage needs the lane's GDS::

   signoff run signoff/zfp_top.toml -D stage=5_route --only timing -j 8 --out build/signoff/top_timing_route

Excerpt of its output::

   PASS  parasitics   3 of 3 items passed
   PASS  corners      11 of 11 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed
   OPEN  slack        29 of 36 items passed
     fail setup/func/SS: -0.006601 ns, u_dispatch.tone_valid$_SDFF_PN0_/QN to u_lane0/tone_in_valid; 1 of 8846 endpoints miss
     fail hold/func/SS: -0.069057 ns, u_map_port.map_rd_data[203]$_SDFF_PN0_/QN to u_map_port.map_rd_valid$_SDFF_PN0_/SI; 11 of 8818 endpoints miss
     fail hold/func/TT: -0.0469 ns, the same path; 3 of 8818 endpoints miss
     fail hold/func/FF: -0.039364 ns, scan_in[14] to u_lane0/scan_in[6]; 12 of 8818 endpoints miss
     (shift: the same figures)
   OPEN  clocks       11 of 16 items passed
     fail port_skew/func/SS/core_clk: 0.063181 ns (at most 0.0588), u_map_port.pre_rd_addr[3]$_DFF_P_/CLK; 9 of 403 port registers over
     fail port_skew/func/TT/core_clk: 0.066565 ns; 9 of 403
     fail port_skew/func/FF/core_clk: 0.069779 ns; 10 of 403
     fail slew/func/TT: 84.307 ps (at most 60), u_dispatch.channel[2][5]$_DFF_P_/CLK; 2 of 3064 pins over
   OPEN  electrical   7 of 13 items passed
     fail slew/func/SS: 10 pins over; worst _18209_/C 0.4108 ns (at most 0.32)
     fail slew/func/TT: 3 pins over; fail slew/func/FF: 1 pin over (both modes)
   figures: setup_slack_ns=-0.006601 hold_slack_ns=-0.069057 timed_endpoints=18612

Against the earlier routed top (runs/top_signoff_route.rst), setup moved from -23.5 to -6.6 ps and the port skew from 116.0 ps (218 registers over) to 63.2 ps (9 over); hold is of the same size, on the same scan hop in the mapper port. The scripted timing ECO (``make top-route-eco``) was not run on this database for lack of time in the session.

This run was not recorded with ``--record``, so runs/signoff.csv still holds the figures of the earlier routed top's full run (runs/top_signoff_route.rst).
