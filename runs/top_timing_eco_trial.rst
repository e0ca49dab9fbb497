Timing ECO script, tried on the earlier routed top
==================================================

``flow/common/eco_timing.tcl`` was tried on the earlier routed top (``5_route.odb`` routed on the lanes of density 0.60, runs/top_signoff_route.rst), in its own folder, with ``ECO_ROUTE=0``: the edits were made and legalized, and nothing was routed again. Shift mode first, then func on its result. The figures are the script's, on parasitics extracted from the routed wires; the edited nets are not extracted again.

Shift (``eco_test_shift.txt``)::

   routed   slow  min  worst    -42.5 ps, 9 endpoints below zero
   routed   fast  min  worst    -29.9 ps, 7 endpoints below zero
   0 setup and 10 hold endpoints under the margins
   hold u_map_port.pre_rd_addr[5]$_DFF_P_/D: -42.5 -> 22.5 ps
   15 delay cells added
   15 cells new or resized, 0 unchanged cells moved
   edited   slow  min  worst        - ps, 0 endpoints below zero

Func, with the slew step and the clock-slew step off::

   routed   slow  max  worst    -23.5 ps, 1 endpoints below zero
   routed   slow  min  worst    -56.3 ps, 6 endpoints below zero
   routed   fast  min  worst    -62.7 ps, 8 endpoints below zero
   slew round 0: 11 nets with a pin over its limit
   slew round 1: 4 nets with a pin over its limit
   15 slew buffers added, 8 pins still over their slew limit (edited nets keep their old parasitics until routed)
   1 setup and 11 hold endpoints under the margins
   setup u_lane0/tone_in_valid: -23.5 -> 10.2 ps
   9 cells swapped to SLVT
   hold u_map_port.map_rd_valid$_SDFF_PN0_/SI: -62.7 -> 21.4 ps
   20 delay cells added
   44 cells new or resized, 0 unchanged cells moved
   edited   slow  max  worst        - ps, 0 endpoints below zero
   edited   fast  min  worst        - ps, 0 endpoints below zero
   eco: 15 slew buffers, 9 cells swapped, 20 delay cells, 44 new or resized, 0.9 minutes

Before the edits the script read the same worst figures as sign-off on that database (setup -23.5 ps, hold -62.7 ps at FF, runs/signoff.csv). The figures after the edits are on stale parasitics and show nothing of the routed result, since the routing step was not run.

With the clock-slew step on (``ECO_CLOCK_SLEW=1``, typical corner loaded) the same run put buffers on 26 clock nets, and then read -159.4 ps of hold at SS on 492 endpoints, against 6 before: edited clock nets time on their old parasitics until routed. The step is off by default.

Second trial: both modes on the newest routed top, routing step stopped
-----------------------------------------------------------------------

Session of 2026-12-21, on the newest routed top (``5_route.odb`` of runs/top_route.rst, on the lane's tree views of run C), with the commands of ``make top-route-eco`` run outside make on 3 threads beside the lane's global route, and its func session writing ``5_route_eco.odb`` so that ``5_route.odb`` stayed as it was. Shift mode (``eco_shift.txt``)::

   routed   fast  min  worst    -54.3 ps, 11 endpoints below zero
   7 slew buffers added, 5 pins still over their slew limit (edited nets keep their old parasitics until routed): _18209_/C _18709_/B _18200_/C _13317_/Y eco_slew_11055/A
   0 setup and 11 hold endpoints under the margins
   hold u_lane0/scan_in[6]: -54.3 -> 17.6 ps
   hold u_lane3/scan_in[6]: -33.9 -> 23.9 ps
   28 delay cells added
   eco: 7 slew buffers, 0 cells swapped, 28 delay cells, 35 new or resized, 0.6 minutes

All eleven shift-mode misses are on scan inputs of ``u_lane0`` and ``u_lane3``. Func mode, on that result (``eco_func.txt``)::

   routed   slow  max  worst   -103.0 ps, 12 endpoints below zero
   routed   slow  min  worst    -69.1 ps, 11 endpoints below zero
   routed   fast  min  worst    -32.5 ps, 4 endpoints below zero
   12 setup and 14 hold endpoints under the margins
   setup u_lane0/scan_in[6]: -103.0 -> -47.3 ps
   setup u_lane0/tone_in_valid: -6.6 -> 13.6 ps
   142 cells swapped to SLVT
   hold u_map_port.map_rd_valid$_SDFF_PN0_/SI: -69.1 -> 17.3 ps
   18 delay cells added
   160 cells new or resized, 0 unchanged cells moved
   edited   slow  max  worst    -47.3 ps, 5 endpoints below zero
   wires of 26386 nets removed

Before the edits, func setup read -6.6 ps at one endpoint, as sign-off did. The shift session's delay cells on the lane scan inputs took the same paths to -27 to -103 ps of setup in func mode, where the lanes' timing views keep their scan inputs' setup arcs at the core clock's period; SLVT swaps brought them back to -47.3 ps on five endpoints. A session sees one mode only, so a delay cell for shift hold is not checked against func setup. This is a weakness of the script as written: a hold fix on a path that both modes time needs the other mode's setup slack.

The func session then removed every signal wire and began the detailed route on 3 threads. It was stopped in its first pass (80% done, 2,399 violations, 17.6 GB) when the lane's detailed route began on 12 threads, since the two would not fit in memory together. No routed ECO database exists.
