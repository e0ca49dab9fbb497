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
