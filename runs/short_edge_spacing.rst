Spacing faults at short edges, and a lane placed with padded cells (2026-12-25)
===============================================================================

The lane's and the top's GDS of the recorded run (make signoff of 2026-12-23 and 2026-12-24, runs/lane_rebuild_scan_en.rst and runs/top_rebuild.rst) break the kit's rules in places that sign-off's drc does not show: M1.S.1, M2.S.1 and M3.S.1 gaps under 18 nm, M4.AUX.3 (M4 bends), M4.S.1 and V5.S.1-2-3 in the lane, for example at (4.095, 122.751), (3.897, 123.366), (12.501, 82.374), (51.443, 93.690), (23.456, 126.912) and (54.588, 107.888) um, and M3.S.1 in the top at (175.641, 127.590), (302.277, 86.598) and (459.250, 97.914) um. The build folder of earlier sessions was gone at the start of this session, so nothing below was measured on those two GDS files themselves.

Where the top's places lie
--------------------------

The lanes stand at x = 171.744 + 118.032 k um (k = 0 to 3) and y = 4.224 um in the top (lane 2's origin 407.808 um is in signoff/pending's row for the top's drc, the pitch and y from ``flow/top/floorplan.tcl``). The three top places are then lane 0 at (3.897, 123.366), lane 1 at (12.501, 82.374) and lane 2 at (51.442, 93.690) um, each one of the lane's own places above to the nanometre. The top's faults are the lane's.

Why sign-off's drc misses them
------------------------------

Two reasons, read from the flow's deck (``$FLOW_HOME/platforms/asap7/drc/asap7.lydrc``) and sign-off's manual (``signoff help decks``):

- On a die of over 36 windows of 10 um, sign-off's drc draws 36 windows or a fifth of them. The lane's M4, M5 and V4 markers of the recorded run (7 in 47 windows) were such a sample.
- The deck codes M1.S.1 to M3.S.1 as ``space(18.nm).polygons.not_interacting(edges.with_length(0..36.nm))``: a gap under 18 nm that touches an edge of 36 nm or less is dropped. The rules for short edges (S.2 at 25 nm, S.3 at 27 nm, S.4-5 at 31 nm) count a gap only when no edge of another length class touches it, so a line end facing a wire's side, or two line ends on one track, is not measured by any rule. On a drawn case (an M3 stub's 18 nm end 12 nm from a wire's side, two M2 ends 10 nm apart on one track, ``tests/rules/cases.py``) the flow's deck gave no marker at all (``klayout -b -r asap7.lydrc -rd in_gds=bad.gds``, run by hand, not committed).

The own deck
------------

``rules/short_edge_spacing.drc`` measures every gap under 18 nm on M1, M2 and M3 over the whole layout, whatever the edges' lengths. Each level's sign-off configuration names it under ``[decks] own``, so sign-off's drc runs it and lists its markers as items ``own/short_edge_spacing/M1.S.1`` and so on. ``make rules-check`` (in ``make ci``) holds it to one M2.S.1 and one M3.S.1 marker on the drawn case, and to none on one instance of every SLVT and LVT cell of the kit; the counter (``scripts/lyrdb_count.py``) fails on a missing or unread report, and failed on the drawn case's report when no marker was expected (exit 1) and on a missing report (exit 2).

The padding trial
-----------------

Every own marker lies where the router left a violation (below), so the fault is the lane's unfinished detailed route, whose 700 or so leftover violations are listed as a miss since runs/lane_route.rst. One more attempt at a cleaner route was made: one empty site beside every cell in detailed placement (``CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1``, and the same padding in ``flow/lane/grt_repair.tcl``; commit fd5c6c9), on the ground that the leftover violations are end-of-line keep-outs, shorts and spacing on M2 and M3 at the pins of the register file's densest windows. The lane was built from the sources in the working checkout at fd5c6c9 (``make lane-place``, ``lane-cts``, ``lane-grt``, ``lane-route``, ``lane-route-final``, ``lane-eco-parasitics``, ``lane-route-eco-swap``, ``lane-final``, ``lane-views``, 12:10 to 15:21 UTC).

- Placement: legal with the pad, average displacement 0.3 um, largest 5.9 um.
- Tree stage: 4,232 hold buffers; setup +30.5 ps, hold +13.1 ps on placement parasitics.
- Repair on global-route parasitics: 580 hold buffers; fresh global route 106 overflows at 60.22% of the resources, 1,142,415 um (the recorded lane: 92, 59.49%, 1,127,365 um); setup -0.7 ps, hold -53.9 ps on its parasitics.
- Detailed route (12 threads, 1 h 34 min): violations after each pass 79,566 / 37,243 / 36,323 / 8,957 / 2,123 / 1,523 / 1,174 / 924, against 714 at the end without the pad. By type Lef58EolKeepOut 378, Short 250, Metal Spacing 141, Lef58SpacingEndOfLine 92, Lef58CutSpacingTable 50, Cut Short 13; by layer M3 404, M2 273, M4 111, M5 71, V3 41; by 10 um window (lower-left corner) (20, 120) 181, (50, 100) 176, (0, 100) 133, (20, 100) 124, (50, 90) 91 (``5_route_drc.rpt``, counted by a short Python script, not committed).
- Own deck on its GDS after the route (``klayout -b -r rules/short_edge_spacing.drc``, 3 min 46 s): 211 markers, M1.S.1 2, M2.S.1 20, M3.S.1 189; every one of them within 0.5 um of one of the router's 924 violation boxes (a short Python comparison, not committed). None lies elsewhere.
- Sign-off of that lane, ``signoff run signoff/zfp_lane.toml -j 6 --out build/signoff/lane_pad`` (no --record), 15:15 to 16:00 UTC: SIGNOFF OPEN, 22 passed; open routing (925 router violations), drc, lvs (89 shorts, against 81), slack (setup +24.6 ps at SS, against +8.7; hold -41.2 ps at FF on 134 endpoints, against -24.7 ps on 45), clocks (clock slew 77.4 ps at TT on 3 pins) and electrical (slew 0.499 ns at SS on 221 pins, against 0.575 ns on 241). drc: the own deck's 2 M1.S.1, 20 M2.S.1 and 189 M3.S.1 markers, the same as alone, so sign-off runs it over the whole lane; in the flow deck's windows 2 M4.AUX.3, 2 M4.S.1, 9 M4.S.2, 2 M5.S.2 and 1 V4.S.1-2-3, all at x 52 to 54 um, y 98 to 105 um, where the router left violations; gds/wires and gds/cells pass.

The top was built on that lane in the same checkout (``make top-place``, ``top-cts``, ``top-grt``, ``top-route``, ``top-final``, 15:21 to 16:27 UTC; its detailed route ended with no violation). The own deck on its GDS (``klayout -b -r rules/short_edge_spacing.drc`` with top_cell=zfp_top, 6 min 35 s): the same 211 markers, all in the cell ``zfp_lane`` (so at 844 places of the top, 211 in each lane), and none in the top's own shapes or where the top's wires meet a lane's. Its sign-off, ``signoff run signoff/zfp_top.toml -j 8 --out build/signoff/top_pad`` (no --record), 16:27 to 17:20 UTC: SIGNOFF FAIL, 24 passed; failed only record (hold -59.5 ps against the recorded -1.2 ps); open drc, slack (hold -59.5 ps at FF in shift from ``scan_in[29]`` to ``u_lane2/scan_in[5]``, 38 endpoints), clocks (port skew 93.4 ps at SS, clock slew 65.5 ps at TT on 17 pins), electrical (slew 0.496 ns at SS on 10 pins; ``scan_in[0]`` and ``scan_in[3]`` unbuffered) and levels; routing and lvs pass. drc: the own deck's 2, 20 and 189 markers, all in ``zfp_lane``; in the flow deck's 286 of 1,430 windows 6 M5.S.2 and 3 V4.S.1-2-3 markers, at (530.12, 110.72), (460.96, 97.62) and (578.99, 97.62) um among others, that is lane 3 at (4.28, 106.50) and lanes 2 and 3 at (53.15, 93.40) um, where the lane's router left violations. This top is a trial on the reverted lane; its other figures are not taken.

The tools' own lines (``5_2_route.log`` of the lane and of the top, and the last line of each sign-off)::

   lane  [INFO DRT-0199]   Number of violations = 924.
   lane  Total wire length = 987183 um.
   lane  [INFO DRT-0267] cpu time = 15:40:57, elapsed time = 01:32:19, memory = 22242.32 (MB), peak = 31116.25 (MB)
   top   [INFO DRT-0199]   Number of violations = 0.
   top   [INFO DRT-0267] cpu time = 03:45:32, elapsed time = 00:41:08, memory = 16178.26 (MB), peak = 18081.47 (MB)
   SIGNOFF OPEN zfp_lane (not signed off): 22 passed; open: routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF FAIL zfp_top (not signed off): 24 passed; failed: record; open: drc, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults

The own deck's counts above were read with ``python3 scripts/lyrdb_count.py --list``. No picture of the trial's layout was committed: it is reverted, and the pictures in runs/ stay those of the recorded layouts, which the flow builds again.

The pad made the route worse, and fd5c6c9 is reverted (9f32ebb): the flow again places the lane as before the trial (its route now runs to pass 32, runs/lane_route_passes.rst). A likely reason, not checked, is that the pad adds no track where the router fails, whose demand is the same register-file wires, while the spread lengthens them.

The flow's deck over the whole lane (``klayout -zz -r asap7.lydrc`` on the GDS, threads(8) in the deck) was started once at 15:15 UTC and stopped at 16:04: it had spent over 20 minutes on one front-end rule (line 186, gate and active) on a single thread at 9.8 GB. A whole-die run of it does not fit a session, which is why sign-off draws windows; the router's own report (``routing`` in sign-off, the whole die) and the own deck (the whole die) stand for it.

What stays open
---------------

Attempts at a route without violations: a partial placement blockage over the SRAM pin band (runs/lane_route.rst, 731 left), global placement without the routability mode (runs/lane_routability.rst, 9,047 left), more router passes on the routed wires (``make lane-route-more``, 728 of 731 kept, then DRT-1231; 449 after 14 passes in runs/lane_route.rst), the padding above (924 left), the lane's route run to pass 32 (1375f86, 6 left) and a route of those six nets alone (a trial, 6 kept); the last two are in runs/lane_route_passes.rst. The lane that the flow now builds keeps 6 router violations, all on M3 beside supply via stacks, and the own deck marks 8 M3.S.1 gaps there; the top built on it shows the same 8 in the cell ``zfp_lane``, so in each lane, and none in the top's own shapes. They stay open under each level's drc in signoff/pending.
