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
