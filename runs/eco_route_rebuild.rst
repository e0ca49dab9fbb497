ECO revision on the rebuilt lane and top
========================================

The pivot clamp ECO (eco/pivot_clamp.patch) in the ``make signoff`` run resumed on 2026-12-24 (runs/signoff_make.rst): ``eco-lane`` in the sitting of 2eee5fc, the views, the ECO top and the sign-offs in the sittings of 2eee5fc and 7291407. The base lane is the one rebuilt with scan_en timed (runs/lane_rebuild_scan_en.rst); the base top is runs/top_rebuild.rst.

ECO lane
--------

``make eco-lane`` (54:00 wall, 34.7 GB peak, 12 threads from 2eee5fc): the patched RTL through the lane's synthesis, the cones that differ copied into the routed lane, 92 cells added and 40 removed, no frozen cell moved; wires of 49 touched nets removed (182 nets touched), guides taken off the 73,494 nets that keep their wires, then detailed route, filler, the final report and GDS.

The route stops after ``LANE_DRT_PASSES`` (8), as the lane's own does. Its violations after passes 0 to 6 were 4,183, 1,635, 1,433, 1,157, 1,071, 1,007 and 998; pass 7 stopped with DRT-1231 (``u_regfile/g_slot[2].g_entry[15].stored[20]$_DFF_P_/SE`` without an access point), the clearing step took that one net's wires off and routed again from pass 0: 5,294, 2,633, 2,444, 2,169, 2,057, 2,005, 1,986, 1,966 and 1,951. The second route starts from the first one's wires with their violations, so it ended worse than the first had stood before its stop. The earlier sittings had run this step on 4 threads with no pass limit (15 to 16 minutes a pass); the sitting of 188d0ca was stopped during its pass 2.

``make eco-lane-views`` (6:40, 2.0 GB): the ECO lane's timing views, one corner a session, and its abstract.

ECO top
-------

``make eco-top`` (0:22): the base top's final database, netlist, SDC, parasitics and scan chain files, with the ECO lane's GDS merged. ``make handoff-eco-top`` writes the revision's views from it.

Sign-off of the ECO lane
------------------------

``eco-lane-signoff`` in the sitting of 7291407 (54:17, 11.2 GB): SIGNOFF FAIL, 20 passed; failed frozen (the removed hold buffer ``hold14245`` was not in the ``[frozen]`` except list; the list is written again by ``make eco-frozen-except`` from the ECO's cell report), record (no row yet), and routing (963 rule violations and 313 shorts), drc (12 markers in 47 windows: 6 M4.S.2, 4 M5.S.2, 2 V4.S.1-2-3), lvs (102 shorts, VDD to VSS among them), slack (setup -85.6 ps at SS on ``u_regs/request_address[1]`` to ``u_regs/reg_rsp_data[2]/D``, 1 endpoint; hold -24.9 ps at FF on 45), clocks (clock slew 121.6 ps at TT, 7 pins) and electrical (slew 1.26 ns at SS at ``eco_5/A1``, 338 pins over; capacitance 65.7 fF at ``u_regs/request_address[1]/QN``, 7 pins). bench, coverage, mutants, gatesim, equiv, crossings, ir and the rest passed. The pending rows give these figures; the recorded run is in runs/signoff.csv and the README.

Recorded: ``make eco-lane-signoff ECO_SIGNOFF_ARGS=--record`` from the working checkout at 7291407 with the configurations of the commit that follows it (the ``[frozen]`` except list written again, the ECO lane's pending rows), on this run's ECO lane, 06:13 to 07:04 UTC on 2026-12-24: SIGNOFF OPEN, 21 passed, open routing, drc, lvs, slack, clocks and electrical with the figures above, each with its row in signoff/pending; 13 figures written to runs/signoff.csv (setup -0.0856 ns, hold -0.0249 ns, power 58.2 mW, 65,584 synthesized cells, cell area 10,473.8 um2). The lock check is not applicable in the patched copy, which holds no lock.

Sign-off of the ECO top
-----------------------

``eco-top-signoff`` in the sitting of 7291407: SIGNOFF FAIL, 21 passed; failed record (no row yet), crossings (32 unlisted crossings from ``scan_in`` to the lanes' ``scan_in`` pins: the ECO configuration lacked the base's static entry), and drc, lvs, slack, clocks, electrical and levels, which had no rows yet.

Recorded: ``make eco-top-signoff ECO_SIGNOFF_ARGS=--record`` from the working checkout at 48489ba with the configurations of 184456b (the crossing entry added, its proof ``make scan-in-proof LANE_OUT=build/eco/lane/results/asap7/zfp_lane/base`` passing on the ECO lane's netlist: 8 scan inputs reach only SI pins), 07:07 to 08:17 UTC: SIGNOFF OPEN, 22 passed (crossings among them), open drc, lvs, slack, clocks, electrical and levels. slack, clocks and electrical read as the base top's (hold -1.2 ps at FF; port skew 93.4 ps at SS; clock slew 121.7 ps at TT on 33 pins; slew 0.345 ns at SS on 4 pins; ``scan_in[0]`` unbuffered). lvs and drc: ``gds/cells: 1 cells differ between the GDS and the database: zfp_lane is not drawn as in its library``, and drc reads 1,855 M4.AUX.3, 17,084 M4.S.1, 33,296 M4.W.3 and 4 M4.S.2 markers, the first at (635.50, 12.55), (175.62, 182.20) and (178.03, 184.58) um, at the lanes' edges; the base top with the base lane reads only 2 M4.S.2. The merged GDS holds the ECO lane's cell (own shapes 1,275,059 and instances 1,524,260, as in the ECO lane's GDS) and the ECO lane's LEF equals the base lane's; the cause was not found.
