Final pass on the rebuilt databases
===================================

Session of 2026-12-21, from 17:04 UTC, on the databases rebuilt in the session before (runs/rebuild.rst): the lane of run D repeated exactly (731 detailed-route violations after pass 8), the top from synthesis. Thread counts as committed: 4 for the ECO sessions and the top's stages, 6 for the lane's final stage and the top's detailed route, 8 for the lane's sign-off run and 12 for the top's.

Lane: setup ECO by SLVT twins
-----------------------------

The routed lane's setup miss comes from nets that the router lengthened; the flow's own extraction (its RCX rules with the platform's via resistances) read setup -12.4 ps at SS on the routed lane where sign-off read -118.4 ps. Sign-off gives its cuts higher resistances (``parasitics/SS.tcl`` in its folder: 17.2 ohm for V1 to V3), and its SPEF is the same at every corner.

The route session of the ECO that adds cells (``make lane-route-eco-route``) blew up in its first pass twice (runs/rebuild.rst), and any ECO that adds cells needs it. So this ECO adds none: ``make lane-route-eco-swap`` (recipe ``ROUTE_ECO_SWAP`` in ``flow/common/route_eco.mk``, ``ECO_SWAP_ONLY=1`` in ``flow/common/eco_timing.tcl``) swaps LVT cells on failing paths to their SLVT twins, which have the same footprint and pins, so no cell moves, no wire changes and no route is needed. It times on sign-off's parasitics of the lane's last sign-off run (``ECO_SPEF``), undoes a swap that leaves a hold path through the cell under the 15 ps margin, and takes each endpoint's worst path anew in up to three rounds. Sessions, from ``5_route_base.odb`` (the lane's own route), log ``reports/.../eco_swap_<mode>.txt``:

- func (7.6 minutes): before, setup -118.4 ps at SS on 126 endpoints and hold -14.4 ps at FF on 65, the figures sign-off reads, so the timing matches sign-off's; 54 cells swapped (among them the clock gate ``g_cmac[0].u_cmac/u_sum_gate/u_icg`` and the flop ``g_cmac[0].u_cmac/write_entry[2]``, both on the launch side of the worst path); after, setup -63.2 ps on 2 endpoints, hold unchanged (-14.4 ps at FF, 65 endpoints). Rounds 2 and 3 found no further swap for the two.
- shift (5.2 minutes): no setup miss; hold -5.9 ps at FF on 5 endpoints; nothing swapped.

What stays: ``tone_in_tag[1]`` to ``u_input/g_user[1].u_user_gate/u_icg/ENA`` (sign-off: -64.0 ps), where the port's path passes four hold buffers and an ``AND3x2`` (now SLVT) drives 39 fF into the clock gate's enable through 118 ps of wire, arriving with 367 ps of slew, so that the gate's setup time grows to 87 ps; only a buffer on that wire mends it, and that needs a route. The hold misses need delay cells, and the slew misses (1,342 pins at SS, on the nets lengthened in the crowded window) buffers: both need a route ECO that works on this lane.

The lane's final stage, GDS (13 via cells renamed) and views, one corner a session, followed (``make lane-final``, ``make lane-views``, ``make lane-outline``: 110 x 205 um), 17:22 to 17:50. The swaps change no metal, so the lane's layout picture (runs/zfp_lane_route.png, M2 to M7 of run D's GDS) still shows this layout; it was not drawn again.

For ``make signoff``, which starts from a clean folder, the ECO's parasitics come from ``make lane-eco-parasitics`` (``signoff run --only parasitics`` on the lane's final database, not a sign-off): tried once on the ECO'd lane, 19:33 to 19:48, PASS, SS.spef written after 2.5 minutes, the rest of the 15 minutes in the check's own timing. The ECO above used the SPEF of the recorded lane run's predecessor, started at 17:05 on the same layout and stopped once its parasitics were written.

Sign-off of the lane, recorded (``signoff run signoff/zfp_lane.toml --record -j 8``, 17:50 to 19:06; runs/signoff.csv): SIGNOFF OPEN, 21 checks passed, every miss in ``signoff/pending``:

- slack: setup -64.0 ps at SS (2 of 15,660 endpoints, -67.1 ps in all); hold -14.4 ps at FF (65 endpoints) and -0.4 ps at TT (1), in both modes;
- electrical: slew 0.932 ns at SS against 0.32 ns (1,342 pins at SS, 865 at TT, 780 at FF); clocks: clock slew 122.1 ps at TT against 60 ps (11 of 7,539 pins);
- routing: the 731 router violations (4 of 27 rule groups clean); drc: 6 M4.S.1, 2 M4.S.2, 2 M5.S.2 and 1 V5 marker at x 50.9 to 53.6 um, y 103.4 to 105.7 um; lvs: 67 shorts;
- passed: placement, design, size, structure, equiv, grid, crossings, bench, parasitics, corners, macros, coverage, power, rtl, gatesim, exceptions, constrained, sdc, ir, mutants (lane's survivors 21, 94 and 100 noted), lock.

These are run D's figures except setup, as the rebuilt lane repeats run D.

Top: tree, global route and detailed route on the lane's final views
---------------------------------------------------------------------

``make top-cts top-grt`` with the lane's views written from its final database (the trial's tree and global route, on views of the lane's tree database, were moved aside). The flow's own chain found the views newer than the top's synthesis and ran synthesis, floorplan and placement again, 17:04 to 17:14 (``finish`` would do the same after any later lane views, so ``top-final`` now runs the flow's ``do-`` steps).

- tree (``4_1_cts``): before repair setup +2.56 ps, hold -202.80 ps; one port-skew buffer (``portskew_0`` before 10 registers on ``clknet_leaf_18_core_clk_regs``; core_clk port registers then from -47 to +59 ps of the mean 1,143.8 ps, limit 58.8); 8,135 hold buffers; after, setup +14.14 ps, hold +9.19 ps.
- repair on global-route parasitics (``4_2_repair``): before, setup -46.40 ps and hold -86.40 ps (the mapper port's ``map_rd_data`` registers, fed from the lanes' ``pre_out_data``); 909 hold endpoints, 184 hold buffers; after, +11.56 and +12.31 ps on the parasitics it repaired on.
- fresh global route (``5_1_grt``, first form): no overflow; setup -137.37 ps (7 endpoints, TNS -309.6), hold +6.45 ps. The worst path: ``u_map_port.pre_rd_addr[2]`` at the east edge through nine hold buffers to ``u_lane0/pre_rd_addr[2]``, the last of them a ``BUFx2`` before 363.9 ps of wire and 107.8 ps more to the pin; the repair stage had timed those new nets on estimates.
- second repair on the fresh global route, then routed afresh (``flow/top/global_route.tcl``): slew and setup alone moved the miss to the next bit of the bus (-115.33 ps at ``u_lane0/pre_rd_addr[6]``, the same kind of ``BUFx2`` before 370 ps of wire); with every signal wire over 200 um buffered (``TOP_MAX_WIRE_LENGTH``, 59 buffers in 49 nets) setup read +16.30 ps and hold -14.69 ps; with a hold repair after it as well (111 endpoints), setup +16.46 ps, hold -6.78 ps at FF, no overflow (6.04% of the resources). Each try took 8 to 10 minutes.
- the legalization step of these repairs (a wider reach when the default finds no site) ran as inline code; it was made one procedure (``flow/top/legalize.tcl``) afterwards, with the same commands.
- detailed route (``make top-route``, 6 threads, 18:23 to 20:08): violations after each pass 4,425, 745, 606, 28, 10, 10 and 0 after the first stubborn-tiles pass (pass 6); passes of 33.5, 39.3, 10.0, 5.8, 0.6, 0.1 and 10.3 minutes, after 3.9 minutes of pin access (the router's log gives 1 h 39 min 33 s in all, the stage 1 h 44 min 41 s at 17.9 GB peak).

Sign-off of the top
-------------------

``signoff run signoff/zfp_top.toml --record -j 12`` on the routed top (final stage and GDS 20:08 to 20:15, the lanes' GDS merged). Three runs were started:

- the first (20:15) failed ``crossings``: 32 crossings from ``scan_in`` into the lanes' ``scan_in`` pins had no entry, since the functional SDC's cut of those paths makes the ports asynchronous in that mode. A ``static`` entry with the cut's reason and proof was added to ``signoff/zfp_top.toml`` (commit 5a20075), ``--only crossings`` then passed, and the run was stopped at 20:23;
- before the second, a probe (``--only ir,levels,clocks``, not a sign-off) read the new figures of clocks, ir and levels for their pending rows. The second run (20:39) ended ``lvs`` in FAIL through a stale row: nothing failed under ``zfp_top:lvs`` any more (the lanes' renamed via cells mended "zfp_lane is not drawn as in its library"; the lanes are traced to their pins and not inside). The row was removed and the run stopped at 21:19;
- the third (21:19 to 22:17) is the recorded one (runs/signoff.csv): SIGNOFF OPEN, 23 checks passed, every miss in ``signoff/pending``:

  - slack: setup met (+5.3 ps); hold -48.8 ps at SS on ``map_rd_addr[7]`` to ``u_map_port.pre_rd_addr[7]`` (26 endpoints; the input delay counts from the clock of ``u_dispatch.channel[3][60]``, 0.947 ns, and the capturing registers are clocked at 1.093 ns, the last 25 ps through the port-skew buffer ``portskew_0``), -47.7 ps at FF and -45.7 ps at TT on ``u_map_port.map_rd_data[203]`` to ``u_map_port.map_rd_valid/SI`` (8 endpoints), both modes;
  - clocks: port skew 107.3 ps at SS (``u_map_port.map_rd_valid``, late, 1 of 403), 83.1 ps at TT and 75.0 ps at FF (4 each) against 58.8 ps; the clock slew misses of the earlier top are gone;
  - electrical: slew 0.332 ns at SS against 0.32 ns on 5 pins;
  - ir: VDD 3.16% and VSS 2.60% against 2% at the 308 feed points (137.3% and 24.8% on the earlier grid);
  - drc (286 of 1,430 windows): 22 markers, all inside lanes 2 and 3 at the same lane coordinates (x 4.1 and 51.0 to 56.5 um, y 91.8 to 94.8 um), in the lane's crowded window; none at the east edge and no V6 marker, the two kinds that made up the earlier top's 80,000 markers;
  - levels: the lane's own run ended OPEN;
  - passed: placement, size, design, structure, equiv, grid, parasitics, corners, crossings, bench, exceptions, constrained, sdc, macros, coverage, gatesim, power (288.3 mW), rtl, routing, lvs, mutants, goals, lock.

The project's own checks on both final databases
------------------------------------------------

Run 19:08 to 21:55 (``make scan-check``, ``scan-in-proof``, ``reset-check``, ``coverage``, ``clock-tree``, ``targets-check`` and each ``-fault`` twin; ``make checks`` was started whole, then split so that its parts ran side by side; the four flat-timing sessions and the flat fault session ran as the ``flat-timing`` and ``flat-timing-fault`` recipes' own commands, in parallel, since each single-threaded ``sta`` session took 20 to 40 minutes):

- scan shift through every chain on the final netlists: lane 8 chains, top 40 chains, PASS; the broken-chain fault FAILs as it must.
- scan-input proof on the lane's final netlist: PASS (8 scan inputs reach only SI pins, each enabled by scan_en); its fault FAILs.
- four-state reset: PASS, every control output known after reset; its fault FAILs.
- coverage (``signoff run --only coverage``): PASS.
- clock trees, SS / FF: lane 325.5 / 378.2 / 452.7 ps min / mean / max, skew 127.2 ps (FF 221.3 / 263.7 / 315.8, 94.6); top core_clk 760.5 / 1,014.1 / 1,122.2 ps over 2,071 sinks with the 4 lane pins, skew 361.7 ps (FF 610.9 / 666.5 / 797.9, 187.0), mac_clk skew 18.7 ps (FF 14.7).
- targets: lane utilization 49.6%, top 27.0% (reported); channels 8.032 um (pass); outline 3.00:1 (pass); SLVT share lane 22.8%, top 5.2% (pass); east read latency 8 cycles on 12 reads (pass); lane trace 48 digests match (pass); lane insertion 452.7 ps against 200 (FAIL, pending); skews reported. Every ``targets-check-fault`` check FAILs on its bad input.
- flat timing (each level's ``6_final.v`` and ``6_final.spef`` from the flow, not sign-off's parasitics), worst slack per section:

  =====  ======  ==========================================================================================
  mode   corner  misses
  =====  ======  ==========================================================================================
  func   slow    hold -129.4 ps inside the top (``map_rd_addr[7]`` to ``u_map_port.pre_rd_addr[7]``), -44.8 ps lane to top (``u_lane3/u_store/pre_out_valid`` to ``u_map_port.map_rd_valid``); setup -61.4 ps top to lane (``scan_in[36]`` to a lane 3 SI pin), -23.0 ps inside lane 0
  func   fast    hold -47.7 ps inside the top (``map_rd_data[203]`` to ``map_rd_valid/SI``), -24.2 ps inside lane 0 (``u_store/write_word[334]`` to an SRAM's ``wdata_in``)
  shift  slow    hold -123.2 ps inside the top, -44.8 ps lane to top
  shift  fast    hold -5.9 ps inside lane 0
  =====  ======  ==========================================================================================

  The top-to-lane setup miss in func mode is a scan path that sign-off does not time there: the functional SDC cuts ``scan_in`` to ``u_lane*/scan_in*``, and in the flat netlist those are hierarchical pins, which sta refuses as endpoints (warning 1551), so the flat run times the scan inputs at the core clock. This is a weakness of the flat check, not mended. The fault run (a top cell in front of lane 0 derated 19.3-fold) FAILs with top-to-lane setup -581.5 ps, as it must.
