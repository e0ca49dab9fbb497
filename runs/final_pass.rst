Final pass on the rebuilt databases
===================================

Session of 2026-12-21, from 17:04 UTC, on the databases rebuilt in the session before (runs/rebuild.rst): the lane of run D repeated exactly (731 detailed-route violations after pass 8), the top from synthesis. Thread counts as committed: 4 for the ECO sessions and the top's stages, 6 for the lane's final stage and the top's detailed route, 8 for sign-off runs.

Lane: setup ECO by SLVT twins
-----------------------------

The routed lane's setup miss comes from nets that the router lengthened; the flow's own extraction (its RCX rules with the platform's via resistances) read setup -12.4 ps at SS on the routed lane where sign-off read -118.4 ps. Sign-off gives its cuts higher resistances (``parasitics/SS.tcl`` in its folder: 17.2 ohm for V1 to V3), and its SPEF is the same at every corner.

The route session of the ECO that adds cells (``make lane-route-eco-route``) blew up in its first pass twice (runs/rebuild.rst), and any ECO that adds cells needs it. So this ECO adds none: ``make lane-route-eco-swap`` (recipe ``ROUTE_ECO_SWAP`` in ``flow/common/route_eco.mk``, ``ECO_SWAP_ONLY=1`` in ``flow/common/eco_timing.tcl``) swaps LVT cells on failing paths to their SLVT twins, which have the same footprint and pins, so no cell moves, no wire changes and no route is needed. It times on sign-off's parasitics of the lane's last sign-off run (``ECO_SPEF``), undoes a swap that leaves a hold path through the cell under the 15 ps margin, and takes each endpoint's worst path anew in up to three rounds. Sessions, from ``5_route_base.odb`` (the lane's own route), log ``reports/.../eco_swap_<mode>.txt``:

- func (7.6 minutes): before, setup -118.4 ps at SS on 126 endpoints and hold -14.4 ps at FF on 65, the figures sign-off reads, so the timing matches sign-off's; 54 cells swapped (among them the clock gate ``g_cmac[0].u_cmac/u_sum_gate/u_icg`` and the flop ``g_cmac[0].u_cmac/write_entry[2]``, both on the launch side of the worst path); after, setup -63.2 ps on 2 endpoints, hold unchanged (-14.4 ps at FF, 65 endpoints). Rounds 2 and 3 found no further swap for the two.
- shift (5.2 minutes): no setup miss; hold -5.9 ps at FF on 5 endpoints; nothing swapped.

What stays: ``tone_in_tag[1]`` to ``u_input/g_user[1].u_user_gate/u_icg/ENA`` (sign-off: -64.0 ps), where the port's path passes four hold buffers and an ``AND3x2`` (now SLVT) drives 39 fF into the clock gate's enable through 118 ps of wire, arriving with 367 ps of slew, so that the gate's setup time grows to 87 ps; only a buffer on that wire mends it, and that needs a route. The hold misses need delay cells, and the slew misses (1,342 pins at SS, on the nets lengthened in the crowded window) buffers: both need a route ECO that works on this lane.

The lane's final stage, GDS (13 via cells renamed) and views, one corner a session, followed (``make lane-final``, ``make lane-views``, ``make lane-outline``: 110 x 205 um), 17:22 to 17:50.

Sign-off of the lane, recorded (``signoff run signoff/zfp_lane.toml --record -j 8``, 17:50 to 19:06; runs/signoff.csv): SIGNOFF OPEN, 21 checks passed, every miss in ``signoff/pending``:

- slack: setup -64.0 ps at SS (2 of 15,660 endpoints, -67.1 ps in all); hold -14.4 ps at FF (65 endpoints) and -0.4 ps at TT (1), in both modes;
- electrical: slew 0.932 ns at SS against 0.32 ns (1,342 pins at SS, 865 at TT, 780 at FF); clocks: clock slew 122.1 ps at TT against 60 ps (11 of 7,539 pins);
- routing: the 731 router violations (4 of 27 rule groups clean); drc: 6 M4.S.1, 2 M4.S.2, 2 M5.S.2 and 1 V5 marker at x 50.9 to 53.6 um, y 103.4 to 105.7 um; lvs: 67 shorts;
- passed: placement, design, size, structure, equiv, grid, crossings, bench, parasitics, corners, macros, coverage, power, rtl, gatesim, exceptions, constrained, sdc, ir, mutants (lane's survivors 21, 94 and 100 noted), lock.

These are run D's figures except setup, as the rebuilt lane repeats run D.
