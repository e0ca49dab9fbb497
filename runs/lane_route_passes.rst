Lane routed to its 32nd pass (2026-12-25)
=========================================

The spacing faults in the lane's GDS and in each lane of the top's (runs/short_edge_spacing.rst) lie where the lane's detailed router left violations. The flow stopped the router after pass 8, for session time, while each pass still removed a fifth to a third of what was left (714 left on the recorded lane). Commit 1375f86 lets the lane's own route run up to pass 32 (``LANE_ROUTE_PASSES`` in ``flow/lane/lane.mk``; the router stops by itself at a pass that leaves none). The routes that start from a routed lane keep their bound of 8 (``LANE_DRT_PASSES``).

Build
-----

The build folder of the earlier session held the padded trial, which HEAD does not build, so the lane was built again from synthesis in the working checkout at 1375f86 (``make lane-place``, ``lane-cts``, ``lane-grt``, ``lane-route``, ``lane-route-final``, ``lane-eco-parasitics``, ``lane-route-eco-swap``, ``lane-final``, ``make -o lane-place lane-views``, ``lane-outline``; 18:30 to 22:31 UTC). Wall times: synthesis to placement 14 min, tree 3.5 min, repair and global route 55 min, detailed route with fill 2 h 19 min (router 2 h 15 min 46 s on 12 threads, 38.9 GB peak against 31 GB for 8 passes), final stage, sign-off parasitics, SLVT-twin ECO (no cell swapped: no setup endpoint under the margin, 48 hold endpoints that a swap round does not treat), final stage and views 29 min.

Up to global route the run repeats the recorded lane to the figure: 92 overflows at 59.49% of the resources, 1,127,365 um, setup +8.22 ps and hold -27.37 ps on its parasitics; and the router's first 9 passes end as the recorded one did, at 714 after pass 8.

Router passes (``5_2_route.log``), violations and wall time::

   pass  violations  minutes     pass  violations  minutes
   0       78,584     15.2       17        48        4.8
   1       37,871     17.3       18        46        2.0
   2       36,256     15.7       19        46        0.7
   3        8,708     11.7       20        45        0.8
   4        4,036      7.5       21        45        0.7
   5        2,116      5.2       22        11       11.2
   6        1,466      3.7       23        11        1.0
   7        1,098      3.2       24        11        0.3
   8          714      3.4       25        11        2.4
   9          566      3.7       26        11        0.3
   10         236      3.4       27         7        3.4
   11         161      2.7       28         7        0.3
   12          88      3.7       29         7        2.6
   13          67      1.6       30         7        1.1
   14          66      1.3       31         6        0.3
   15          55      2.7       32         6        0.3
   16          49      1.5

The router's own lines::

   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0267] cpu time = 18:29:29, elapsed time = 02:15:46, memory = 33214.04 (MB), peak = 38876.39 (MB)
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

The six left
------------

All six are on M3, each between a register-file net and a supply via stack (``5_route_drc.rpt``)::

   Metal Spacing  clknet_2_0_0_u_regfile/g_slot[0].g_entry[25].entry_clock and VDD  (6.174, 89.083)
   Metal Spacing  u_regfile/_16359_ and VDD                                          (51.534, 150.103)
   Metal Spacing  u_regfile/net12351 and VDD                                         (6.174, 125.263)
   Metal Spacing  u_regfile/net12291 and VSS                                         (55.761, 108.793)
   Short          u_regfile/_21074_ and VSS                                          (51.351, 106.093)
   Short          u_regfile/value[419] and VSS                                       (53.513, 107.713)

At each of them the database holds a stack of the lane's grid from an M2 rail to an M5 strap (``add_pdn_connect -layers {M2 M5}`` in ``flow/lane/pdn.tcl``): a ``VIA23_1_3_36_36`` and a ``VIA34_1_2_58_52`` with an M3 patch of 90 x 34 nm of shape ``DRCFILL`` beside them, for example VDD at x 6.183 to 6.273, y 89.083 to 89.117 um; the signal's M3 wire passes 9 nm from the patch, or touches it (read with a short openroad query on ``5_2_route.odb``, not committed). The stacks stand on every crossing of an M2 rail and an M5 strap, every 2.16 um along each rail, so that the vertical M3 tracks beside a stack are blocked for the patch's 34 nm at every rail. Why the router accepted these six and not the others is not traced.

Repair of the six nets (a trial)
--------------------------------

``flow/lane/route_repair.tcl`` (``make lane-route-repair``) takes the nets named in the router's report, supply nets aside, removes their wires, takes the guides off every net that keeps its wires, and routes the six again with the DRT-1231 retry of ``flow/common/routed_eco.tcl``. It ran once, on a copy of this run's ``5_2_route.odb`` and report in a folder of its own, 8 threads, 16 passes at most, beside the lane's final stages: the passes read 238, 42, 24, 16, 16, 6 and 6 violations, and it was stopped in pass 7 at 22:35 UTC, since the two last passes kept the six and the lane's sign-off needed the memory (29 GB in use by the trial). It wrote no database. The same nets routed alone meet the same stacks, so a route from the same placement is not expected to clear them; a next attempt has to change what stands there (the cells' places next to the stacks, or the stacks' M3 patches).

Its error paths: the first run stopped on ``load_design`` of a full path (the flow's ``load_design`` takes a name in the results folder), the second on a name that the report escapes and the database does not (``route_repair: no net clknet_2_0_0_u_regfile/g_slot[0].g_entry[25].entry_clock in the database``); both were mended in the script before the run above.

Sign-off of the lane
--------------------

``signoff run signoff/zfp_lane.toml -j 6 --record --out build/signoff/lane`` from the working checkout at 76257f9 (whose lane inputs equal 1375f86's), 22:36 to 23:10 UTC::

   SIGNOFF OPEN zfp_lane (not signed off): 21 passed; open: routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

- routing: the router's 6 (4 Metal Spacing and 2 Short on M3), 2 shorts of VSS, 0 opens of 73,613 signal nets; was 714 violations and 81 shorts.
- drc: the own deck (``rules/short_edge_spacing.drc``, the whole lane) marks 8 M3.S.1 gaps, the first at (51.54, 150.12), (55.76, 108.81) and (6.18, 89.10) um; ``scripts/drc_near.py`` finds all 8 within 0.5 um of the router's 6 violations. The flow deck's 47 windows hold no marker (the recorded lane had 7). gds/wires and gds/cells pass.
- lvs: 1 short, VSS to ``u_regfile/_21074_`` and ``u_regfile/value[419]``; was 81.
- slack: setup +7.0 ps at SS (the recorded lane +8.7); hold -26.5 ps at FF on 48 of 15,660 endpoints in func (``u_sequencer/cmac_destination[4]`` to ``g_cmac[0].u_cmac/operand_destination[4]/D``), -21.8 ps at TT on 32, -12.1 ps at SS on 17, the same in shift; the recorded lane had -24.7 ps at FF on 45.
- clocks: clock slew 121.5 ps at TT on 7 pins, as before; port skew met.
- electrical: slew 0.5745 ns at SS at ``u_regfile/_42815_/A2``, 239 pins over at SS, 107 at TT, 106 at FF (was 241 at SS).
- Passed, among others: bench, coverage, mutants (29 of 30), gatesim, equiv, rtl, crossings, placement, macros, grid, ir (0.39%), power (58.14 mW), parasitics, sdc, constrained, exceptions.
- 13 figures written to runs/signoff.csv: setup slack 0.007038 ns, hold slack -0.026453 ns, power 58.1425 mW, wire 976,330 um, the rest as before.

Sign-off's drc alone with another draw of windows, ``signoff run signoff/zfp_lane.toml --only drc --seed 2 -j 6 --out build/signoff/lane_drc_seed2`` (23:18 to 23:26 UTC; this draw was named, where the earlier faults were reported, as one whose windows hold the place (23.456, 126.912) um of an M4.AUX.3 fault; the window bounds were not read from the run): the same 8 own-deck gaps and no flow-deck marker in its windows; SIGNOFF PARTIAL, drc open. The flow's deck has not run over the whole lane.

Picture of the routed lane from its GDS (``make lane-route-picture``): runs/zfp_lane_route_passes.png.

Top on this lane
----------------

The top was built on this lane in the same checkout (``make -o lane-views -o lane-place top-place``, ``top-cts``, ``top-grt``, ``top-route``, ``top-final``; 22:31 to 23:23 UTC): 5,467 hold buffers at the tree step, global route without overflow at 5.90% of the resources, 250,302 um; detailed route on 6 threads in 33 min (17.6 GB peak), violations after each pass 4,601, 729, 600, 38, 8, 8 and 0. Its full sign-off has not run; the top's recorded sign-off stays that of the top built on the lane before (runs/top_rebuild.rst).

Sign-off's drc alone, ``signoff run signoff/zfp_top.toml --only drc --seed 1 -j 10 --out build/signoff/top_drc_seed1`` (``--seed 1`` was named, where the earlier top faults were reported, as a draw whose windows hold the first of their places, (175.641, 127.590) um; the window bounds were not read from the run): the own deck over the whole top marks 8 M3.S.1 gaps, all in the cell ``zfp_lane``, at the lane's own 8 places (``scripts/drc_near.py`` against the lane's router report: 8 of 8 within 0.5 um), so in each of the four lanes, and none in the top's own shapes or where its wires meet a lane's. The flow deck's 286 of 1,430 windows hold no judged marker; gds/wires and gds/cells pass. 23:29 to 00:02 UTC::

   SIGNOFF PARTIAL zfp_top (not signed off): 0 passed; open: drc; not run: lock, design, bench, ...

The recorded top's sign-off (on the lane before, with the default draw of windows) had found 2 M4.S.2 markers, the lane's own, in its 286 windows (runs/top_rebuild.rst).

Picture of that top from its GDS with the lanes merged (``make top-route-picture``): runs/zfp_top_route_passes.png.
