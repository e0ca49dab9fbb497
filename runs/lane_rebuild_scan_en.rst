Lane and top rebuilt with scan_en timed (2026-12-23 evening)
=============================================================

The build folder of earlier sessions was gone at the start of this session (2026-12-23, 20:37 UTC), so both levels were built again from the sources. ``make signoff`` started from a clean clone of 37fcc10 at 20:52 UTC (runs/signoff_make.rst lists every step), the first commit whose constraints time ``scan_en`` in the shift mode and repair its hold in the flow (runs/scan_en_handoff.rst). Its second sitting, on a68a351, kept every lane step by its stamp.

Lane
----

Steps of the run (wall time, peak resident memory): synthesis 3 min 17 s, floorplan 1 min, placement 10 min 15 s, tree 3 min 29 s, global route with repair 40 min 32 s (3.3 GB), detailed route 1 h 22 min 7 s (30.9 GB, 12 threads), final stage before the ECO 4 min 23 s, sign-off parasitics 5 min 22 s, SLVT-twin ECO 4 min, final stage 4 min 37 s, views 5 min 35 s. The lane before this one (make signoff of 64324c5) took 1 h 22 min 33 s in global route and 2 h 34 min 16 s in detailed route on the same flow but for the constraints.

- Fresh global route of the repaired database: 92 overflows at 59.49% of the resources, 1,127,365 um; setup +8.22 ps and hold -27.37 ps on its parasitics at the flow's corners.
- Detailed route: 714 violations after pass 8, where the flow stops the router (the lane before: 675). Of them 328 lie in the crowded window west of the SRAM pins (x 50 to 57 um, y 85 to 112 um) and 231 at x 0 to 26 um, y 105 to 130 um in the register file's ring (counted from sign-off's routing/violations.txt by 10 um squares).
- SLVT-twin ECO: no setup endpoint under the margin, 45 hold endpoints under it, which a swap-only round does not treat.
- ``make scan-en-timing-lane`` on a copy of the final database (extracted): 7,648 of 7,648 pins that ``scan_en`` drives end timed setup and hold paths; shift setup +1,366.6 ps at SS at ``g_cmac[2].u_cmac/u_product_gate/u_icg/SE`` (behind the 30-stage chain, runs/scan_en_handoff.rst), hold +136.4 ps at SS and +64.5 ps at FF. Before the mend the flow did not see these hold paths at all.

The lane's sign-off inside ``make signoff`` (``signoff-run-lane``, sitting on a68a351, without --record): SIGNOFF FAIL, 20 passed; failed only ``record``, whose figures belong to the lane before (setup slack +0.0087 against -0.0367 ns, timed endpoints 40,066 against 32,418, since the shift mode now times ``scan_en``, exceptions 1 against 2); open, each with its row in signoff/pending: routing (714 router violations), drc (7 markers in the 47 windows drawn: 4 M4.S.2, 2 M5.S.2, 1 V4.S.1-2-3), lvs (81 shorts), slack (setup met, +8.7 ps at SS; hold -24.7 ps at FF on 45 endpoints, -19.9 ps at TT on 29, -10.1 ps at SS on 12, both modes; shift setup +1.367 ns), clocks (clock slew 121.5 ps at TT at ``g_cmac[2].u_cmac/operand_destination[4]/CLK``, 7 of 7,539 pins; mean arrival 363.7 ps at SS, skew 98.4 ps, port skew 57.9 ps), electrical (241 pins over the slew limit at SS, worst 0.575 ns at ``u_regfile/_42815_/A2``). Power 58.1 mW, cell area 10,468 um2, wire 976,128 um, static drop passed. ``signoff run signoff/zfp_lane.toml --record -j 6`` from the working checkout at 01141d6 (whose lane inputs equal 37fcc10's), on copies of this run's lane results and views, 00:17 to 01:05 UTC on 2026-12-24: SIGNOFF OPEN, 21 checks passed (lock among them), open routing, drc, lvs, slack, clocks and electrical with the same figures, each with its row in signoff/pending; 13 figures written to runs/signoff.csv.

Picture of the routed lane from its GDS (``flow/common/route_picture.py``): runs/zfp_lane_route_rebuild.png.

Top tree step
-------------

The top's tree step (``top-cts``) in the second sitting stopped with ``RSZ-0060`` at 13,980 hold buffers: 2,599 endpoints were under hold before repair, worst -306.9 ps at ``u_map_port.map_rd_data[86]/D`` from ``u_lane3/pre_out_data[86]``. The lane's clock pin is reached at 472.8 ps at SS and the lane's view gives 371.2 ps to the output, while the mapper port's output registers are clocked at 1,193.5 ps (mean of the top's registers 1,076.7 ps at SS, 722.0 ps at FF). By block, on placement parasitics after the ``scan_en`` chain (31 stages, +101.3 ps on the M5 estimate): 549 ``u_dispatch`` D endpoints and 69 SI, 394 ``u_map_port``, 198 ``u_stream_tx``, 139 ``u_feedback``, 101 ``u_stream_rx``, 21 ``u_control`` and the 32 lane scan outputs. Every later step of that sitting failed for want of the tree database, and the ECO lane's step failed earlier, at ``make eco-tree``, since the pivot clamp patch no longer applied to the interface document (mended in 93eba5a).

On a copy of that placed top with the lane's routed views, in the working checkout (``build/top_real``), ``-max_buffer_percent 100`` let the repair end: 18,002 hold buffers, setup -2.73 ps and hold +6.53 ps on placement parasitics (48c356e makes 100 the default). The same copy's global route (``make top-grt``): repair on global-route parasitics from setup -43.48 ps and hold -29.33 ps to +10.30 and +0.87 ps (550 endpoints under hold, 111 buffers), a first fresh route with setup -14.75 ps, the second repair (18 endpoints under hold, 17 buffers, RSZ-0064 on the rest), and a final fresh route with no overflow at 7.07% of the resources, 307,984 um, setup +5.23 ps and hold +2.16 ps.

The same copy's detailed route (``make top-route``, 6 threads, from 00:30 UTC) left 7,907 violations after its first pass, 607 after the eighth, 30 after about the sixteenth and 4 from the 29th to the 33rd, which it had reached at 02:08 UTC; the router had not ended when this was written, and the run, outside ``make signoff``, stops with the session. No final database, hand-off views or sign-off of the new top exist yet.
