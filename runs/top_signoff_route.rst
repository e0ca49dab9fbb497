Top sign-off on the routed database
===================================

``zfp_top`` was placed again on the lane's tree views (lane 110 x 205 um), taken through its tree, global route and detailed route, and signed off on ``5_route.odb``, since its final stage needs the lane's GDS, which does not exist yet (runs/lane_global_route.rst)::

   signoff run signoff/zfp_top.toml -D stage=5_route --record -j 4 --out build/signoff/zfp_top

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - tree
     - 79 delay buffers on core_clk; hold repair found 2,451 endpoints (worst -221.3 ps at FF) and inserted 7,880 buffers; setup +13.3 ps, hold -28.1 ps on placement parasitics
   * - global route
     - no overflow (M2 at 9.7%, M7 at 0.4%); repair inserted 2,036 hold buffers (826 endpoints); 24,759 cells
   * - detailed route
     - 4,640 violations after the first pass, 795, 480, 20, 7, 1, then 0; no antenna violation; 86 minutes on 6 threads, 18.7 GB

Sign-off
--------

The run took about 55 minutes beside the layout runs. Fourteen checks passed: lock, size, structure, design, equiv, placement, crossings, bench, rtl, gatesim, macros, mutants, coverage and goals. Routing, corners, parasitics, sdc, constrained and exceptions passed as well, and their rows, written for the global-route database, left signoff/pending; the run's FAIL verdict came from those rows alone.

Open, each with its row in signoff/pending:

::

   fail setup/func/SS: -0.023524 ns, u_dispatch.tone_valid$_SDFF_PN0_/QN to u_lane0/tone_in_valid; 1 of 8846 endpoints miss
   fail hold/func/FF: -0.062728 ns, u_map_port.map_rd_data[203]$_SDFF_PN0_/QN to u_map_port.map_rd_valid$_SDFF_PN0_/SI; 10 of 8818 endpoints miss
   fail port_skew/func/SS/core_clk: 0.11602 ns (at most 0.0588), u_map_port.map_rd_valid$_SDFF_PN0_/CLK at 1.039, mean 0.9231; 218 of 403 port registers over
   fail slew/func/TT: 88.538 ps (at most 60), u_feedback.pending_data[12]$_DFF_P_/CLK; 17 of 3064 pins over
   fail slew/func/SS: 15 pins over; worst u_control.reg_req_write$_DFFE_PP_/D 0.4177 ns (at most 0.32)
   fail pins: 217096 supply pins are on no net of their kind: FILLER_0_2/VDD, ...

Power, IR, DRC, LVS and levels did not run: they need the lane's ``6_final.gds`` and the top's final stage. The lane views used here come from the lane's tree database with placement parasitics, so every figure that crosses a lane pin is an estimate, and the top's tree is balanced to lane insertions that the routed lane will change.
