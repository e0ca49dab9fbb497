Lane timing views without wire parasitics
==========================================

Finding
-------

The first sign-off of the top (runs/signoff_final.rst) read setup -264.5 ps and
hold -193.3 ps at SS on paths into and out of the lanes, where flat timing
across the hierarchy read -79.7 ps and +33.0 ps. The own clock-tree check had
found the lane's slow view carrying 111.0 to 185.2 ps of clock insertion
(min_clock_tree_path and max_clock_tree_path of core_clk) where the routed
lane's registers see 325.5 to 452.7 ps.

Cause: flow/lane/write_views.tcl extracted the routed lane with
extract_parasitics and wrote the view straight after. extract_parasitics
fills the extraction database only; the timer gets the parasitics when they
are read back with read_spef, as the flow's own final report does. The views
of run D were therefore written with no wire delay on any net.

Probe (openroad, one session, SS libraries, the lane's 6_final.odb of run D,
its 6_final.spef read with read_spef, propagated clocks, the lane's func SDC
with LANE_TIMING_VIEW set): register clock pins 242.5 to 421.0 ps; the view
written in that session carries 223.3 / 401.0 ps (the shortest path is an
SRAM's clock pin, 212.1 ps).

Fix
---

write_views.tcl now extracts, writes the SPEF beside the view, reads it back
with read_spef and deletes it. The views were written again from run D's
6_final, one corner a session (slow, typical, fast); the LEF is byte-identical
to the one before.

=========  ==========================  ==========================
corner     clock tree path before (ps)  after (ps)
=========  ==========================  ==========================
slow       111.0 / 185.2               223.3 / 401.0
fast       72.4 / 120.3                175.7 / 298.8
=========  ==========================  ==========================

Top timing on the new views
---------------------------

signoff run signoff/zfp_top.toml --only slack,clocks, on the unchanged final
top (the lanes of run D), new lane views; no sign-off (partial run):

- setup: -7.1 ps at SS, func, scan_in[22] to u_lane1/scan_in[6], 1 of 8,846
  endpoints (was -264.5 ps, 66 endpoints)
- hold at SS: -69.1 ps, u_map_port.map_rd_data[203] QN to
  u_map_port.map_rd_valid SI, a shift path inside the mapper port, 11
  endpoints (was -193.3 ps, 437 endpoints, lane outputs to the mapper port)
- hold at FF: -64.1 ps, scan_in[9] to u_lane0/scan_in[1], 91 endpoints
- hold at TT: -46.9 ps, 3 endpoints
- clocks unchanged: port skew 63.2 ps at SS (9 of 403 port registers over
  58.8), clock slew 84.3 ps at TT on 2 pins

The top's tree had been balanced on run C's tree views (242.3 / 393.1 ps at
SS, placement parasitics), which were close to the routed lane; only the views
of run D were wrong.
