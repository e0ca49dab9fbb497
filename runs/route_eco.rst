Timing ECO on the routed lane and top
=====================================

Session from 22:56 UTC on 2026-12-21 to the morning of 2026-12-22, on the databases of the recorded sign-off runs (runs/final_pass.rst).

Why the lane's ECO route blew up
--------------------------------

Both earlier ECO routes of the lane grew to about 2.35 million violations at 30% of the router's first pass, where the lane's own route had 20,481 at that point. Two probes on the lane settled the cause (scripts and logs under the build folder, not kept):

- The edited database, with every untouched net's guide removed so that only the 1,003 edited nets were routed, blew up the same way: 2,354,696 violations at 30%, 35.7 GB. Track assignment then took only 13,028 vertical wires against 416,666 before, so the guides were not the cause.
- The lane's own routed database, with fillers removed and every guide but one net's removed, read 218 violations at 30% and at 40% of the same pass.

So the edit sessions had changed the wires. Written as DEF, the routed lane holds 2,558,867 wire segments and the edited one 278,099, on the same nets and the same coordinates: ``extract_parasitics`` orders every net's wire in the database it runs on (a plain extraction of the routed lane gave 279,831 segments), and the edit sessions extracted the lane and then wrote it. The router reads the ordered wires as violations everywhere. The top's ECO route of the session before (354,056 violations at 50% of its first pass) had the same edit sessions in front of it; its cause was then put down to the new grid, without a check.

What changed (commit bd4f591 and after):

- ``flow/common/routed_eco.tcl``: ``extract_apart`` extracts a database in an openroad session of its own that writes only the SPEF (it fails on a missing database); ``clear_routed_guides`` takes the guide off every net that keeps its wires, so that track assignment and the first pass take only the nets to route, and ``restore_guides`` gives one back; ``detailed_route_clearing`` is the DRT-1231 retry, which now reads the pin from the router's captured output (the error that reaches Tcl carries only its id) and restores the cleared net's guide.
- ``flow/common/eco_timing.tcl``: the edit sessions time on sign-off's parasitics (``ECO_SPEF``, a folder with one SPEF a corner, written by ``make lane-eco-parasitics`` / ``make top-eco-parasitics``), and extract apart when none is given; the route session writes its database before it extracts.
- ``eco/lane_eco.tcl`` (the pivot clamp ECO on the routed lane) takes its parasitics from ``extract_apart`` and writes its database before the patched lane is extracted; it has not run on the routed lane.

Lane
----

Edit sessions (``make lane-route-eco-edit``, 4 threads, on the lane's own route ``5_route_base.odb``, timed on the parasitics that ``make lane-eco-parasitics`` wrote from the recorded lane):

- shift: 376 nets with a pin over its slew limit, 391 slew buffers, 10 delay cells (hold at FF -5.9 ps on 5 endpoints before); 5.5 minutes. These are the counts of the session on the flow's own extraction, to the cell.
- func: before, setup -14.4 ps at SS (1 endpoint) and hold -31.9 ps at FF (71 endpoints), on the database with the shift session's buffers, whose nets carry no parasitics until routed; 5 cells swapped to SLVT, 144 delay cells; 5.3 minutes.

Route session (``make lane-route-eco-route``, 12 threads, 107 minutes, 34.3 GB peak): 1,004 nets to route, guides taken off the other 71,364. No blow-up, but the router did not converge::

   pass        0       1       2      3      4      5      6      7      8
   violations  44,627  13,897  11,390  8,816  7,599  6,792  6,177  5,810  5,523

On the flow's extraction the routed result read setup -224.1 ps at SS on 9 endpoints. The worst path runs through a slew buffer that the shift session put beside the driver of a long ``u_regfile`` read net: the buffer drives the same 71 fF of wire, and the wire to the next gate alone takes 607 ps. A buffer beside the driver does not shorten a long wire, and the 391 new cells and their nets crowd the register file, where the lane's own route had already left its 731 violations. The result was not taken: the lane stays at its recorded route (``5_route.odb`` is again the swap ECO's database, and the ECO's result is kept as ``5_route_timing_eco.odb``).

Of the 376 slew nets of the recorded sign-off, the loads over the limit lie 60 to 160 um from their driver for 1,089 of the 1,342 pins (by Manhattan distance on the final database; 253 pins are nearer on nets that are long elsewhere). The remedy belongs before routing: ``flow/lane/grt_repair.tcl`` now takes ``LANE_MAX_WIRE_LENGTH`` (um) and then buffers every longer wire in its repair on global-route parasitics. Of the lane's 69,716 signal nets on its repaired database, 3,448 have a load more than 60 um from the driver, 1,855 more than 80, 920 more than 100 and 300 more than 120.

Top
---

Edit session (``make top-route-eco-edit``, func mode alone, 4 threads, on the top's routed database, timed on the recorded run's parasitics): before, hold -42.4 ps at SS on 26 endpoints (the mapper's address inputs; sign-off had -48.8) and -47.7 ps at FF on 9 (sign-off: -47.7 on 8). The session first moves the late port registers (``flow/top/eco_port_skew.tcl``, see below), then adds 5 slew buffers (4 nets over the limit; sign-off had 5 pins), swaps 45 cells to SLVT and adds 40 delay cells; 0.9 minutes. Its figures after the edits are rough, since the nets that changed carry no parasitics until they are routed.

Port skew. Sign-off counts, as port registers, those on paths from and to the data ports and the chain heads that the top's ``scan_in`` ports reach, and holds each within 58.8 ps of the mean clock arrival of all registers. On the recorded top, ``u_map_port.map_rd_valid`` sat 107.3 ps after the mean at SS, at the end of a leaf that the tree ran about 400 um along the north edge (``wire2364`` to ``wire2362``, then ``clkbuf_leaf_19_core_clk_regs``), and the chain heads ``u_dispatch.channel[0][5]``, ``[0][1]`` and ``[1][7]`` 46 to 51 ps after it at SS and 70 to 75 ps at FF, on the fetch clock's south leaves, whose buffers hang 80 um below their parent's driver. Each register more than half the limit after the mean at SS moves to the net that drives its leaf buffer::

   [INFO FLW-0945] port_skew: u_map_port.map_rd_valid$_SDFF_PN0_/CLK +110.4 ps after the mean at core_clk, moved from clknet_leaf_19_core_clk_regs to net2361
   [INFO FLW-0945] port_skew: u_dispatch.channel[0][5]$_DFF_P_/CLK +59.5 ps after the mean at core_clk, moved from clknet_leaf_19_u_dispatch.fetch_clock to clknet_1_0_0_u_dispatch.fetch_clock
   [INFO FLW-0946] port_skew: core_clk, mean 1079.1 ps over 2079 registers, 5 port registers moved

(the flow's arrivals carry the 5% derate; sign-off's mean was 1,014.3 ps).

Route session (``make top-route-eco-route``, 8 threads): the first try routed its first pass to 385 violations and its second to 301, and then stopped in its third on a pin without access (DRT-1231) of a net the edits had not touched (``u_stream_rx.g_entry[3].word[30]/D``); the Tcl error carried only the message id, so the retry could not name the net. With the pin read from the router's output and the net listed in ``flow/top/reroute_pins.txt``, the second try (with the port-skew moves) read 667 violations after its first pass and 295 after its second, and stopped again in its third on another untouched pin (``u_stream_rx.g_entry[6].word[77]/D``); the retry cleared that net and started the router again from its first pass.
The restarted router read 970 violations after its first pass, more than either first pass before, and was stopped at 03:40 to land this session. The top therefore stays at its recorded route; the edited database (``5_5_eco_edited.odb``) is kept in the build folder.

What the two routes show
------------------------

On both levels the router, given only the edited nets, reduced the violations slowly after its first pass (the lane by 6 to 18% a pass from pass 3 on, where its own route had taken 30 to 60%), and on the top it twice stopped in its third pass on a pin of a net that the edits had not touched. One suspected cause was that the nets that keep their wires had lost their guides. A third try on the top kept every guide (``ECO_KEEP_GUIDES=1``, 10 threads, written to a database of its own): track assignment then took every net (90,498 vertical wires), yet the first pass read 507 violations and the second 293, about what the tries without guides read, and the third pass stopped on the same untouched pin, ``u_stream_rx.g_entry[6].word[77]/D``. So the guides explain neither the slow passes nor the stops. The pins that lose their access lie in ``u_stream_rx``'s entry registers, whose nets the edits did not touch; no cell that the edits added or resized stands within 15 um of either register (both at x 20.8 um, y 126.4 and 127.4 um, by the edited database), so their neighbours do not explain the lost access either. That try was stopped at 04:23 to land; both pins are now in ``flow/top/reroute_pins.txt``.

The two registers were read again in the next session, in both the routed database and the edited one. They stand at the same places in both (x 20.790 um, y 126.360 and 127.440 um, R0), and their ``D`` pins (M2, 0.284 to 0.436 um from the cell's left edge, so x 21.074 to 21.226 um) lie under the top's VDD strap at x 20.788 to 21.332 um, whose M2-to-M7 via stacks land on M3 at x 20.920 to 21.200 um over every VDD rail, about 0.13 um from the pins. The M3 tracks over those pins are taken by the stacks, so they can be reached on M2 alone. The ``D`` pins of three other registers on the same two nets (``g_entry[0]``, ``[2]`` and ``[7]`` of ``word[30]``) also overlap the stacks and lost no access, so the strap explains the scarce access but not which pin fails, nor why only in the third pass; that was not traced in the router. A route of every net from a fresh global route (``ECO_ROUTE_MODE=1``, about 1 h 45 min and 18 GB on 6 threads by the top's own route) takes pin access anew for every pin, and is the next try for the top's ECO.

Lane repair with a wire-length limit
------------------------------------

``LANE_MAX_WIRE_LENGTH`` was tried on copies of the lane's tree database (``build/lane_w100``, 100 um, 2 threads; ``build/lane_w``, 60 um, 6 threads, stopped with 3,794 buffers at 38,000 of about 70,000 nets when it was clear that it would not reach global route in this session). At 100 um, ``repair_design`` found 227 slew violations (as the lane's own repair did) and 1,732 long wires, and inserted 1,997 buffers in 1,737 nets (the lane's own repair: 324 in 227) in 28 minutes.

Then, on the repaired database (setup and hold repair as in the lane's own stage): setup +2.34 ps and hold +15.0 ps on global-route parasitics (the lane's own: +2.42 and -1.23), with 652 hold buffers against 2. The fresh global route of the repaired database (``flow/lane/global_route.tcl``), in the router's words::

   M3              789945        615799           77.95%             0 /  7 / 16
   M5              570759        312222           54.70%             0 /  6 / 60
   Total          2770513       1647880           59.48%             3 / 14 / 86
   worst slack max -23.18
   worst slack min -26.24

against 87 overflows, 59.94% of the resources, setup -52.56 ps and hold -16.55 ps on the lane's own global route. So the buffers of the long wires cost no routing resource that shows at global route, and gained 29 ps of setup there, while hold read 10 ps worse. ``flow/lane/config.mk`` now sets ``LANE_MAX_WIRE_LENGTH`` to 100 um, so the lane's next build takes it from its repair on; whether the slew misses go is for that build's sign-off. The lane's recorded databases were built without it.
