Runs
====

Each row is one run of a level's flow. Slack is at the corner named, with the 5% derates and ideal clocks before the tree. Area is cell area without taps, with the SRAM area after the plus sign. The record named in the last column gives the tool's lines, the cause and what changed after it.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - Setup WNS / TNS, SS (ps)
     - Hold WNS, FF (ps)
     - Placer overflow
     - DRC
     - Area (um2)
     - Record
   * - lane synthesis
     - as first elaborated
     - synthesis
     -
     -
     -
     -
     - 12,260 + 1,651
     - lane_synthesis_size
   * - lane, 200 x 146 um
     - interim
     - global placement, stopped (GPL-0305)
     -
     -
     -
     -
     -
     - lane_first_placement
   * - lane, 157 x 146 um
     - interim
     - detailed placement
     - +86.7 / 0
     - -12.5
     - 134.7 (congestion 1.18)
     -
     - 9,518 + 1,685
     - lane_first_placement
   * - lane, 157 x 146 um, pins paired
     - interim
     - detailed placement
     - +92.1 / 0
     - -12.7
     - 112.1 (congestion 1.17)
     -
     - 9,528 + 1,685
     - lane_first_placement
   * - lane, 159 x 146 um
     - 5653b23
     - detailed placement
     - +63.1 / 0
     - -13.0
     - 232.8 (congestion 1.22)
     -
     - 9,708 + 1,685
     - lane_first_placement
   * - lane, 112 x 208 um
     - 5653b23
     - detailed placement
     - +17.0 / 0
     - -12.5
     - congestion 1.34
     -
     - 9,772 + 1,685
     - lane_outline_3to1
   * - lane, 112 x 208 um, clock tree
     - 5653b23
     - clock tree, hold repair capped
     - -2.3 / -3.7
     - -46.6
     -
     -
     - 10,707 + 1,685
     - lane_clock_tree
   * - feedback SRAM nets alone, turned column
     - trial netlist
     - global route, detailed route stopped (DRT-0073)
     -
     -
     - 0 (global route)
     -
     -
     - r7_feedback_sram_pin_access
   * - feedback SRAM nets alone, row in R0 and MY
     - trial netlist
     - detailed route
     -
     -
     - 0 (global route)
     - 0
     -
     - r7_feedback_sram_pin_access
   * - top on an interim lane abstract, 832 x 156 um
     - 5653b23
     - detailed placement
     - +266.3 / 0
     - -13.3
     -
     -
     - 1,892 + 11,236
     - top_place_interim_lane
   * - top, 3:1 outline, 654.5 x 218.2 um
     - 5653b23
     - detailed placement
     - +177.2 / 0
     - -12.9
     -
     -
     - 1,976 + 11,236
     - top_outline_3to1
   * - top, 3:1 outline, clock tree on the lanes' tree views
     - 5653b23
     - clock tree, hold repaired at both corners
     - +19.4 / 0
     - -47.5
     -
     -
     -
     - top_clock_tree
   * - top, 3:1 outline, global route
     - 5653b23
     - global route, hold repaired
     - +9.0 / 0
     - +11.9
     - 0 (global route)
     -
     - 3,022 + 11,236
     - top_signoff_global_route
   * - top, 3:1 outline, detailed route
     - 5653b23
     - detailed route, stopped in its second pass
     -
     -
     -
     - 4,357 after pass 1
     -
     - top_signoff_global_route
   * - lane, 110 x 205 um, frozen RTL, density 0.60
     - 0ef10ca (lane as 9bb36e1)
     - detailed placement
     - +122.4 / 0
     - -13.0
     -
     -
     - 9,401 + 1,685
     - lane_tree_trials
   * - lane tree trials, 7 settings
     - 0ef10ca
     - clock tree without repair
     -
     -
     -
     -
     -
     - lane_tree_trials
   * - lane, density 0.60, clock tree
     - 0ef10ca
     - clock tree, hold repaired (4,553 buffers)
     - -3.9 / (placement parasitics)
     - +14.4
     -
     -
     -
     - lane_tree_trials
   * - lane, density 0.60, global route
     - 0ef10ca
     - global route, stopped after 20 extra iterations (78 congested cells)
     -
     -
     - 83,499 on M3 at 0 iterations (25% derate)
     -
     -
     - lane_global_route
   * - lane, density 0.54, clock tree and global route
     - 0ef10ca
     - global route with 139 overflows left; the stage's incremental route stopped (GRT-0232 with repair, GRT-0116 without)
     - +0.9 / (after the tree)
     - +14.8
     - 139 (global route)
     -
     -
     - lane_global_route
   * - top, 645.6 x 215.2 um, on the lane's tree views
     - 0ef10ca
     - detailed route, fill
     - -23.5 (sign-off, 1 endpoint)
     - -62.7 (sign-off, 10 endpoints)
     - 0 (global route)
     - 0 after detailed routing (4,640 after its first pass, 86 minutes on 6 threads)
     -
     - signoff.csv
   * - lane, density 0.54, repaired at global route
     - 0ef10ca
     - detailed route, stopped unfinished in pass 14 (449 violations)
     - -50.1 (global route, after repair)
     - -10.5 (global route, after repair)
     - 172 (global route)
     - 81,433 after the first pass
     -
     - lane_route
   * - top, 645.6 x 215.2 um, on the current lane's tree views
     - 0ef10ca
     - detailed route
     - +8.8 (after the tree)
     - -19.9 (after the tree)
     - 0 (global route)
     - 4,862 after the first pass
     -
     - top_route
   * - lane trial, partial blockage 0.40 over a 15 um band
     - 0ef10ca
     - global route (no repair)
     - -141.0 (global route); +12.3 after the tree
     - -37.5 (global route); +13.9 after the tree
     - 82 (global route)
     -
     -
     - lane_route
   * - lane trial, partial blockage 0.40 over a 30 um band
     - 0ef10ca
     - global route (no repair)
     - -120.4 (global route); +24.7 after the tree
     - -77.8 (global route); +14.1 after the tree
     - 152 (global route)
     -
     -
     - lane_route
   * - top timing ECO script on the earlier routed top, edits only
     - 0ef10ca
     - edits legalized, not routed again
     - -23.5 before, +10.2 after (stale parasitics)
     - -62.7 before, +16.5 after (stale parasitics)
     -
     -
     -
     - top_timing_eco_trial
   * - top timing ECO script on the newest routed top, both modes
     - 0ef10ca
     - edits legalized; detailed route stopped in its first pass
     - -6.6 before; -47.3 after on five lane scan inputs (stale parasitics)
     - -69.1 at SS before; none below zero after (stale parasitics)
     -
     - 2,399 at 80% of the first pass
     -
     - top_timing_eco_trial
   * - lane run D: pin band 0.40 over 15 um, repaired at global route
     - 0ef10ca
     - detailed route stopped after pass 8, final stage and GDS
     - -52.6 (global route, after repair); -118.4 final (sign-off, 126 endpoints)
     - -16.6 (global route, after repair); -14.4 final (sign-off, 65 endpoints)
     - 87 (global route)
     - 79,934 after the first pass, 731 after pass 8
     -
     - lane_route
   * - top final stage and GDS with the lanes of run D
     - 0ef10ca
     - final stage and GDS (routing of runs/top_route.rst)
     - -264.5 final on the lanes' views (sign-off, 66 endpoints)
     - -92.6 final on the lanes' views (sign-off, 416 endpoints)
     - 0 (global route)
     - 0 (top's own routing)
     -
     - signoff_final
   * - lane run D built again on the replacement machine
     - 0ef10ca (flow of 937bb8b)
     - detailed route stopped after pass 8, final stage and GDS (via cells renamed)
     - -52.6 (global route, after repair), as run D
     - -16.6 (global route, after repair), as run D
     - 87 (global route)
     - 79,934 after the first pass, 731 after pass 8, as run D
     -
     - rebuild
   * - top on the lane's tree views, grid of 2b22597, stock global-route stage
     - 0ef10ca (flow of f0759de)
     - global route: repair done, incremental route stopped after 30 minutes in maze routing
     - +9.9 after the tree; +11.7 after repair at global route
     - +3.8 after the tree; -65.5 after repair at global route (u_lane3/scan_in[3], stalled)
     - 0 (first global route)
     -
     -
     - rebuild
   * - the same top, scan-input cut in the functional SDC, own global-route stages
     - 0ef10ca (flow of 8742144)
     - global route of the repaired database
     - +24.5 after the tree; +24.9 after repair; -42.4 on the fresh global route
     - +5.9 after the tree; +15.0 after repair; -1.0 on the fresh global route
     - 0 (fresh global route, after 4 extra iterations)
     -
     -
     - rebuild
   * - rebuilt lane with the setup ECO by SLVT twins
     - 0ef10ca (flow of 69b2112)
     - routed database of the rebuild, 54 cells swapped, final stage, GDS and views again
     - -118.4 on 126 endpoints before, -64.0 on 2 after (sign-off)
     - -14.4 (sign-off, 65 endpoints)
     - 87 (global route), as run D
     - 731 after pass 8, as run D; 11 DRC markers, 67 LVS shorts
     -
     - final_pass
   * - top on the lanes' final views, second repair on the fresh global route
     - 0ef10ca (flow of 2235064)
     - detailed route, final stage and GDS
     - +14.1 after the tree; -137.4 on the first fresh global route, +16.5 after the second repair; met at sign-off
     - +9.2 after the tree; -6.8 on the last fresh global route; -48.8 at SS, -47.7 at FF at sign-off
     - 0 (fresh global route)
     - 0 after detailed routing (4,425 after the first pass, 1 h 40 min on 6 threads)
     -
     - final_pass
   * - rebuilt lane, timing ECO timed on sign-off's parasitics, incremental route
     - 0ef10ca (flow of aa9c9a5)
     - ECO route of 1,004 nets; not taken
     - -14.4 on 1 endpoint before the edits; -224.1 on 9 after the route (flow's extraction)
     - -31.9 before the edits (71 endpoints); -1.1 after the route
     - 87 (global route), as run D
     - 44,627 after the first pass, 5,523 after pass 8
     -
     - route_eco
   * - recorded top, timing ECO with the late port registers moved, incremental route (three tries)
     - 0ef10ca (flow of 1b79d13 and 0019a00)
     - ECO route stopped in pass 3 by DRT-1231 on untouched pins; not taken
     - met before the edits (sign-off's parasitics)
     - -42.4 at SS and -47.7 at FF before the edits
     - 0 (recorded global route)
     - 385 / 301, 667 / 295 and 507 / 293 after passes 1 / 2
     -
     - route_eco
   * - rebuilt lane's tree database, repair with LANE_MAX_WIRE_LENGTH = 100
     - 0ef10ca (flow of c177a24)
     - fresh global route of the repaired database
     - +2.34 after repair; -23.18 on the fresh global route (-52.56 without the limit)
     - +15.0 after repair; -26.24 on the fresh global route (-16.55 without)
     - 86 (87 without)
     -
     -
     - route_eco
   * - recorded top's final database with the grid laid again (M7 every 5.4 um a net, no SRAM halo north and south)
     - 0ef10ca (grid of eae7985)
     - sign-off's ir check only: VDD 1.62%, VSS 1.62% (3.16% and 2.60% on the recorded grid)
     -
     -
     - 0 (global route of the tree database with the new grid)
     -
     -
     - top_ir_grid
   * - lane placed again from run D's pin placement, routability mode off (trial 4)
     - 0ef10ca (flow of 173bdbd)
     - fresh global route after the tree and repair
     - +5.35 (global route)
     - -2.00 (global route)
     - 70 (global route; run D's tree database with the same repair: 86)
     -
     -
     - lane_routability
   * - lane trials with the register file held to a region (trials 2, 3 and 5)
     - 0ef10ca (flow of 173bdbd)
     - global route; trials 2 and 3 stopped after the first
     - -11.6 (trial 5)
     - -15.7 (trial 5)
     - 6,608, 425 (first global route); 364 (trial 5)
     -
     -
     - lane_routability
   * - lane of the first make signoff, routability mode off, detailed route stopped after pass 8
     - 0ef10ca (flow of eaf1102)
     - detailed route
     - +5.35 (global route)
     - -2.00 (global route)
     - 70 (global route); 9,047 detailed-route violations after pass 8 (run D: 731)
     -
     -
     - lane_routability, signoff_make
   * - top of 2026-12-22 on the lane's tree views, port-skew step in rounds (0d3ceb5)
     - 0ef10ca
     - global route
     - +12.65 (global route, slow corner)
     - -17.98 (global route)
     - 0 global-route overflow, 6.42% of the resources
     -
     -
     - top_port_skew
   * - top on the lane's final views with lane clock pin buffers, trial on the placement of the make signoff of 64324c5
     - 0ef10ca (flow of 2c0360c plus the pin buffers)
     - global route
     - -118.74 (first fresh global route)
     - -49.09 (first fresh global route)
     - 0 at the first fresh route; 166 at the second, at one SRAM channel's mouth
     -
     -
     - top_lane_clock
   * - top tree step with the platform's clock wire estimate (not taken)
     - 0ef10ca (flow of 8071b13, PRE_CTS_TCL copy)
     - tree step, failed (RSZ-0060)
     - -87.01 (before repair)
     - -482.80 (before repair)
     -
     -
     -
     - top_lane_clock
   * - top of the resumed make signoff on the present lane (8071b13), recorded sign-off of 2026-12-23
     - 0ef10ca
     - GDS, sign-off
     - -76.2 / 15 endpoints (sign-off)
     - -49.0 (sign-off; -89.4 at SS)
     - 0 global-route overflow (6.67%); 0 detailed-route violations after pass 7
     - 12 markers in 286 windows, inside the lanes
     - 3,676 (sign-off cell area)
     - top_route_present, top_lane_clock
   * - lane rebuilt with scan_en timed (make signoff of 37fcc10), recorded sign-off of 2026-12-24
     - 0ef10ca
     - GDS, sign-off
     - +8.7 (sign-off)
     - -24.7 (sign-off)
     - 92 global-route overflows (59.49%); 714 detailed-route violations after pass 8
     - 7 markers in 47 windows
     - 10,468 (sign-off cell area)
     - lane_rebuild_scan_en
   * - top tree step of that make signoff (a68a351)
     - 0ef10ca
     - tree step, failed (RSZ-0060 at 13,980 hold buffers)
     - -73.25 (before repair)
     - -306.92 (before repair, SS)
     -
     -
     -
     - lane_rebuild_scan_en
   * - copy of that placed top with the 100% hold-buffer limit (48c356e), working checkout
     - 0ef10ca
     - detailed route, stopped by the session's end at pass 33 (4 violations)
     - +5.23 (fresh global route)
     - +2.16 (fresh global route)
     - 0 global-route overflow (7.07%)
     -
     -
     - lane_rebuild_scan_en
   * - trial lane and top on the lane's tree views (scan_en checks, crossings, hand-off scripts)
     - 0ef10ca
     - lane tree, top placement and tree
     -
     -
     -
     -
     -
     - scan_en_handoff
   * - top tree trials on the placed top of the 188d0ca sitting: stock tree, -delay_buffer_derate 0.5, -no_insertion_delay
     - 0ef10ca
     - tree step
     - -12.74 stock, +52.51 without the balancing (after repair, SS)
     - -132.49 stock, +14.09 without (after repair, estimate)
     -
     -
     -
     - top_tree_insertion
   * - top of make signoff, sittings of 2eee5fc and 7291407, tree without the lanes' insertion balancing
     - 0ef10ca
     - final, GDS merged
     - +105.4 (sign-off, SS)
     - -1.2 (sign-off)
     - 0 global-route overflow; 0 router violations after pass 6
     - 2 markers in 286 windows (the lane's own)
     - 2,769.7 (sign-off cell area)
     - top_rebuild
   * - ECO lane of make signoff, sitting of 2eee5fc (12 threads, 8 passes, one DRT-1231 restart)
     - 0ef10ca + pivot clamp
     - final, GDS
     - -85.6 (sign-off, SS)
     - -24.9 (sign-off)
     - 1,951 router violations after pass 8
     - 12 markers in 47 windows
     -
     - eco_route_rebuild
   * - ECO top of make signoff (base top with the ECO lane's GDS and views)
     - 0ef10ca + pivot clamp
     - final, GDS merged
     - see eco_route_rebuild
     - see eco_route_rebuild
     -
     -
     -
     - eco_route_rebuild
   * - lane with one empty site beside every cell in detailed placement (fd5c6c9, working checkout, 2026-12-25), reverted
     - 0ef10ca
     - GDS, sign-off without --record
     - +24.6 (sign-off)
     - -41.2 (sign-off)
     - 106 global-route overflows (60.22%); 924 detailed-route violations after pass 8
     - 16 markers in 47 windows; own deck 211 (whole lane)
     - 10,378 (sign-off cell area)
     - short_edge_spacing
   * - top on that padded lane (working checkout at fd5c6c9, 2026-12-25), trial
     - 0ef10ca
     - final, GDS merged, sign-off without --record
     - +114.3 (sign-off, SS)
     - -59.5 (sign-off)
     - 0 global-route overflow (5.89%); 0 router violations
     - 6 M5.S.2 and 3 V4.S.1-2-3 in 286 windows, inside lanes 2 and 3; own deck the lane's 211, none in the top's shapes
     - 2,809.9 (sign-off cell area)
     - short_edge_spacing
   * - lane routed to pass 32 (1375f86, working checkout, 2026-12-25)
     - 0ef10ca
     - GDS, sign-off recorded
     - +7.0 (sign-off)
     - -26.5 (sign-off)
     - 92 global-route overflows (59.49%); 6 detailed-route violations after pass 32 (714 after pass 8)
     - 0 markers in 47 windows; own deck 8 M3.S.1 (whole lane)
     - 10,468 (sign-off cell area)
     - lane_route_passes
   * - top on that lane (working checkout at 76257f9, 2026-12-25)
     - 0ef10ca
     - final, GDS merged, sign-off's drc alone (--seed 1)
     -
     -
     - 0 router violations
     - own deck the lane's 8 M3.S.1 in the cell zfp_lane, none in the top's shapes
     -
     - lane_route_passes
