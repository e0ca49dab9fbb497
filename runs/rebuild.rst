Rebuild after the machine was replaced
======================================

Session of 2026-12-21, from 10:23 UTC. The machine that held ``build/`` was replaced between sessions, and every database, view, GDS and sign-off folder under it was lost. Only what is committed remained. This record says what the lost databases had shown that no other record holds, and what the rebuild from the committed flow gave.

What the lost databases had shown
---------------------------------

These results were read in the session before, on databases that no longer exist; the scripts that made them are committed.

Timing ECO on run D's routed lane (``make lane-route-eco-edit``, second round, on a copy of run D's ``5_route.odb``):

- shift session: 391 slew buffers, 10 delay cells;
- func session: 133 delay cells and 4 cells swapped to SLVT; on the edited database (global-route guides on every net, parasitics of the unchanged wires) setup -10.2 ps at SS on ``u_input/g_user[0].u_user_gate/u_icg/ENA``, hold met;
- the route session (``make lane-route-eco-route``, 12 threads) had just started when the machine went; it has not run to its end on any database. A first try without the global router's guides for the new nets had grown to 2.3 million violations in its first pass and was stopped; the incremental global route in the edit sessions (``global_route -start_incremental`` before the edits, ``-end_incremental`` after legalization) was added for that, and left every net with a guide.

The top's grid laid again on the routed top (``make top-pdn-eco``, ``flow/top/pdn_eco.tcl``, after commit 2b22597 had changed the grid): the grid was written with 38 PDN-0110 warnings, as on the first build. The func edit session on it (``top-route-eco-edit``) added 7 slew buffers, 164 delay cells and 12 SLVT swaps, and left hold at FF -64 ps on 16 endpoints (scan inputs into the lanes). Its route session showed 354,056 violations at 50% of the first pass, against 4,862 after the whole first pass of the top's own route, and was stopped. The likely cause is the new grid itself: its M2 to M7 stacks and the straps next to the lanes were laid over signal wires routed for the old grid, so the router starts from a short at every crossing. A DRC probe of one window on the two databases (before and after the grid) was running when the machine went, so the cause is not confirmed. Laying a new grid on a routed top is not used again; the top is built from its floorplan with the new grid instead.

The rebuild
-----------

The lane was started from synthesis with the committed flow (commit 937bb8b), ``make lane-place``, ``make lane-cts``, ``make lane-route``, in ``build/lane``; the top from synthesis on views written from the lane's placed database (``make lane-views LANE_STAGE=3_place``), in ``build/top``, since the top's floorplan needs only the lane's abstract and outline, which placement already fixes.

Lane, synthesis to global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every figure that run D recorded came out the same, at the same thread counts (6 for the stages, 12 for the detailed router), so the flow repeats exactly:

- tree (``4_1_cts`` log): before repair setup +70.46 ps, hold -97.70 ps; 2,665 hold endpoints, 4,901 hold buffers; after, setup +12.27 ps, hold +13.93 ps (run D's trial: +12.3 and +13.9 ps, 4,901 buffers). The stage took 7 min 39 s.
- repair on global-route parasitics (``4_2_repair``): before, setup -141.04 ps and hold -37.46 ps; 324 buffers in 227 nets; after, +2.42 ps and -1.23 ps, as in run D.
- global route of the repaired lane (``5_1_grt``): 87 overflows, 59.94% of the resources; setup -52.56 ps, hold -16.55 ps, as in run D.
- detailed route, violations after each pass, as in run D: 79,934, 36,887, 35,574, 7,362, 2,969, 1,915, 1,264, 933 and 731 after pass 8 (passes of 36.5, 43.8, 37.1, 27.5, 14.1, 8.7, 7.2, 6.2 and 7.3 minutes, against run D's 27.1 to 4.6, with the top's trials and the CI rehearsal beside it); the router ran 3 h 8 min (``DRT-0267 ... elapsed time = 03:08:31``), the stage 3 h 17 min at 31.5 GB peak; antenna check 0 net and 0 pin violations. Fill and ``5_route.odb`` followed at 15:11.

Top, floorplan to global route, on the lane's tree views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's floorplan and placement ran on views of the lane's placed database, and its tree on views written again from the lane's tree database (slow view: clock tree path 233.7 / 382.1 ps; fast 176.6 / 317.2 ps; the routed lane of run D had 223.3 / 401.0 and 175.7 / 298.8). Placement, its checks and the tree passed with the grid of commit 2b22597 (``make top-place``: all checks passed). The tree (``4_1_cts``, 3 min): before repair setup +3.06 ps, hold -225.46 ps; 7,429 hold buffers; after, setup +9.88 ps, hold +3.80 ps, with no legalization failure.

The stock global-route stage then repaired on global-route parasitics (30 slew violations, 1,616 hold buffers, 518 s) and its incremental route of the changed nets (``global_route -end_incremental``) was still in maze routing after 30 minutes (a stack sample showed ``FastRouteCore::mazeRouteMSMD`` under ``GlobalRouter::endIncremental``). It was stopped. The first global route of that stage had left no overflow at all (5.76% of the resources).

The top was given the lane's way instead (``flow/top/grt_repair.tcl``, ``flow/top/global_route.tcl``): global route, repair, legalization, then a fresh global route of the repaired database. Its repair read, in the tool's words::

   worst slack max -32.69
   worst slack min -77.72
   [INFO RSZ-0038] Inserted 35 buffers in 30 nets.
   [INFO RSZ-0046] Found 1067 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 979 hold buffers.
   worst slack max 11.71
   worst slack min -65.51

For the whole of the hold repair its worst endpoint stood at -65.512 ps on ``u_lane3/scan_in[3]`` while buffers were added elsewhere. The fresh global route of the repaired database did not converge: 9,582 congested cells after 10 extra iterations and 15,137 after 15, nearly all at x 480 to 560 um and y 0 to 60 um, over the south-west corner of lane 3 and the channel beside it, on hold buffer nets and ``pre_data`` nets. 352 of the repair's new hold buffers stood there (``u_lane3``'s scan inputs are on its south edge at x 532 to 546 um). It was stopped.

Cause. The endpoint's path, from the tree database (placement parasitics, one corner a report): ``scan_in[35]`` through 16 hold buffers to ``u_lane3/scan_in[3]``; hold at FF +85.9 ps, setup at SS -83.9 ps. The lane's view asks 185.8 ps of hold at FF and 113.6 ps of setup at SS at that pin, and the functional SDC gives the port 471 ps of the 1,176 ps period (40%), so the window for the path's delay is narrow, and the tree makes it narrower: the clock reaches the lane pins (the middle of each lane's north edge, at x 226.8, 344.8, 462.8 and 580.8 um) through long wires in the north and south bands, about 330 ps of wire at FF, so those arrivals change less between corners (SS 628 to 650 ps, FF 419 to 472 ps) than the top's registers' (mean 1,009.7 and 589.7 ps), and less than the lane's own insertion. Hold repair at FF then costs setup at SS, and the repair, held by the setup margin, kept adding buffers that did not reach the endpoint. A tree trial with ``CTS_BUF_DISTANCE = 40`` left the lane pin arrivals unchanged to the picosecond (the lanes are on the tree builder's macro tree).

In the functional mode that window does not exist: a lane's scan_in pins reach only the SI pins of scan flops enabled by scan_en, which that mode holds at 0. The timing view, written with scan_en free so that the shift mode has the arcs, cannot say so. The functional SDC now cuts the paths from the top's scan_in ports to the lanes' scan_in pins (setup only in the flow, where hold repair must still fix them for the shift mode, whose hold figure is the same), with a written reason and a proof on the lane's netlist (``scripts/scan_in_proof.py``, ``make scan-in-proof``; it passes on the lane's tree netlist, 8 scan inputs to 8 SI pins, and ``make scan-in-proof-fault`` fails as it must when one SI pin is read as a D pin).

The top was then built again from synthesis with that SDC (the SDC is an input of synthesis, so the flow starts over), in a folder of its own (``build/top_x``), on the same lane views, with the port-skew step (``flow/top/port_skew.tcl``) inserting:

- tree: two clock buffers for early port registers (``u_map_port.pre_rd_addr``, 157 ps before the mean on placement parasitics, 137 ps after); 7,414 hold buffers; setup +24.53 ps, hold +5.86 ps; 7 minutes.
- repair on global-route parasitics: before, setup -21.91 ps, hold -69.69 ps; the hold repair's worst endpoint now moved (``u_lane0/tone_in_data``, then ``u_dispatch.channel``) and reached -0.31 ps; 347 hold buffers in 663 s; after, setup +24.92 ps, hold +15.01 ps, total negative slack 0.
- fresh global route of the repaired database: no overflow (5.96% of the resources, 261,258 um), after 4 extra iterations that cleared one net's demand over lane 1; on its parasitics setup -42.42 ps (total -71.92 ps) and hold -0.98 ps.

So the top now reaches a global-route database from its floorplan with the new grid, which it had not done since the grid changed. Detailed routing, the final stage and the sign-off of this top were not run in this session: the lane's detailed route held the memory that they need.

Where the top's setup stands at global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the fresh global route's parasitics (``5_1_grt.odb``; ``report_checks``, slow corner), the worst setup endpoints are ``u_lane0/tone_in_valid`` (-42.42 ps, from ``u_dispatch.tone_valid`` through a string of the hold buffers that the repair put for FF) and ``u_control.reg_req_wdata[20]`` (-29.50 ps); every other endpoint meets setup, the path-delay group (resets) by 428.7 ps or more and mac_clk by 430.2 ps or more. The first is the same window at a lane pin as above, on a functional input. A tree of the project's own for the four lane pins would narrow it only in part: the lane's own insertion changes little between corners (slow view 233.7 / 382.1 ps, fast 176.6 / 317.2 ps), less than any chain of buffers does, so no branch to the lane pins can follow the top's registers and the lanes' registers at both corners at once. With a branch of buffers alone the mismatch would be about 37 ps each way instead of about 60; it has not been built.

Lane placement density, for the next placement attempt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cell area in each 10 x 10 um window of the rebuilt lane's ``3_place.odb`` (the same placement as run D): the register file's ring is packed at 50 to 66% along the core's west edge, its north and south ends and the column x 50 to 60 um, while its interior (x 10 to 45 um, y 30 to 170 um) holds 17 to 30%. The window that held 491 of run D's 731 violations (x 50 to 60 um, y 90 to 110 um) is at 51 to 53%, no denser than much of the ring, which routes; the band east of it (x 60 to 70 um) is at 18 to 24%. So density alone does not mark the window: it is where the ring meets the SRAM pin channel at the top of the west SRAM column. Of the cells in it, 579 belong to ``u_regfile`` and 87 to ``u_input``.

CI rehearsal
~~~~~~~~~~~~

``.ci/run`` in a fresh clone of commit 6eae574 (with the functional SDC's scan-input cut), HOME an empty folder, run under ``nice -n 19`` beside the lane's detailed route: exit status 0 after 63 min 13 s, peak 2.1 GB. Its sign-off runs: design and bench on both levels, coverage, mutants (1,702 s), the lane's placement with its early checks (placement, exceptions, constrained, sdc) and the top's early checks (exceptions, constrained, sdc) all passed; lock is not applicable in a clone with nothing beside it.

Lane, final stage, GDS, views and the timing ECO's edits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make lane-final`` on the routed lane (``finish``, then ``flow/lane/gds_names.py``: 13 via cells renamed ``zfp_lane_*``), then ``make lane-views LANE_STAGE=6_final``, one corner a session, with the wires extracted and read back: the slow view carries a clock tree path of 223.29 / 400.98 ps, as run D's mended views did (runs/lane_views_parasitics.rst). ``make lane-outline``: 110 x 205 um. Final stage, GDS and views took 24 minutes.

``make lane-route-eco-edit`` on the routed lane (4 threads), each session on the one before, with the global router watching the edits:

- shift: before, hold at FF -5.9 ps on 5 endpoints; 376 nets with a pin over its slew limit; 391 slew buffers and 10 delay cells; after, no endpoint below zero on the edited database (7.8 minutes);
- func: 133 delay cells and 4 cells swapped to SLVT; after, setup -10.2 ps at SS on one endpoint and hold met at both corners; every net has a global route (8.1 minutes).

These are the figures of the same sessions on the lost copy of run D, to the cell.

The ECO's route session (``make lane-route-eco-route``, 12 threads, from 15:42): it removed the wires of the one net named in ``flow/lane/reroute_pins.txt`` (the edit sessions had left the nets of their new and resized cells without wires) and started the detailed router on the edited database, every net with a global route. The first pass reported 0 violations at 10% and 20%, then 2,352,830 at 30%, 24 minutes in, the same blow-up as the try without guides in the session before. It was stopped at 16:06 to land this session; ``5_route.odb`` is still the lane's own route. So routing an ECO on the routed lane by keeping the untouched wires does not work in this form, and the cause is not known; the signoff manual's closing notes route such an ECO by destroying the touched nets' wires and keeping the guides (every wire destroyed took 20 minutes there), which is the next thing to try.

Sign-off on the rebuilt lane, in part
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/zfp_lane.toml --only slack,clocks,electrical -j 4 --out build/signoff/lane_rebuild`` on the rebuilt lane's final database, without ``--record``:

- slack: OPEN, 31 of 36 items; setup -118.36 ps at SS in func (``g_cmac[0].u_cmac/write_entry[2]`` to ``u_regfile/g_slot[1].g_entry[6].u_gate/u_icg/ENA``, 126 of 15,660 endpoints), hold -14.36 ps at FF (65 endpoints) and -0.38 ps at TT (1), both modes: the figures of run D's pending row;
- electrical: OPEN, 7 of 13 items, as the pending row;
- clocks: had not ended after 31 minutes and was stopped at 16:12 to land this session; no figure.
