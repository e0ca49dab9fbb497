Sign-off of both levels on their final databases
================================================

Session of 2026-12-21. The lane of run D (runs/lane_route.rst) and the top of runs/top_route.rst, each after its final stage and GDS, were signed off in full, both at the same time, 6 cores each::

   signoff run signoff/zfp_lane.toml --record -j 6 --out build/signoff/zfp_lane
   signoff run signoff/zfp_top.toml --record -j 6 --out build/signoff/zfp_top

A first start of both was stopped after about five minutes, once the top's grid check had found that its pins row no longer failed; the rows for checks that now had a routed lane to run on were taken out, and both were started again. The figures below are from the second start. The lane's views were written from its ``6_final.odb``, one corner a session (``make lane-views LANE_STAGE=6_final``), and its abstract is the same file as the one the top was routed on.

Lane
----

Passed: lock, placement, size, structure, design, crossings, grid, equiv, parasitics, corners, macros, bench, coverage, gatesim, exceptions, constrained, sdc, rtl. N/A: antenna (the kit has no antenna rules), frozen, rebuilt. Open, each under its row::

   OPEN  lvs          6 of 7 items passed, 406 s
           fail shorts: 67 shorts: VSS to net13091 to net15084 to net18448, VDD to u_regfile/net11489 to u_regfile/net11602, ...
   OPEN  electrical   7 of 13 items passed, 995 s
           fail slew/func/SS: 1342 pins over; worst u_regfile/_35449_/C1 0.932 ns (at most 0.32), u_regfile/_33761_/B1 0.9268 ns (at most 0.32)
   OPEN  slack        31 of 36 items passed, 996 s
           fail setup/func/SS: -0.11836 ns (at least 0), g_cmac[0].u_cmac/write_entry[2]$_DFF_P_/QN to u_regfile/g_slot[1].g_entry[6].u_gate/u_icg/ENA; 126 of 15660 endpoints miss, by 5.168 ns in all
           fail hold/func/FF: -0.014363 ns (at least 0), u_input/g_user[3].user_channel[12]$_DFF_P_/QN to u_regfile/g_slot[1].g_entry[12].stored[26]$_DFF_P_/D; 65 of 15660 endpoints miss, by 0.3957 ns in all
   OPEN  clocks       8 of 10 items passed, 2346 s
           fail slew/func/TT: 122.07 ps (at most 60), u_input/g_user[1].user_channel[18]$_DFF_P_/CLK; 11 of 7539 pins over
   OPEN  drc          3 of 7 items passed, 2741 s
           fail rule/M4.S.1: 6 of 'Min. vertical spacing between M4 : 24nm' at (53.56, 103.42) in zfp_lane, ...
           fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (52.88, 105.37) in zfp_lane, ...
           fail rule/M5.S.2: 2 of 'Min. vertical spacing between M5 : 40nm' at (50.94, 105.65) in zfp_lane, ...
           fail rule/V5.S.1-2-3: 1 of 'Min. spacing between V5 : 33nm' at (50.94, 105.65) in zfp_lane

The routing check (4 of 27 items, 4,020 s) lists the router's own violations by rule, among them 6 cut shorts on V2 and 26 cut-spacing violations on V3, at the same places.

The run's last line::

   SIGNOFF FAIL zfp_lane (not signed off): 19 passed; failed: power, ir; open: routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures are in runs/signoff.csv (power 58.08 mW, wire length 981,602 um, cell area 10,228.1 um2). Failed outside the pending list::

   FAIL  power        3 of 4 items passed, 2014 s
           fail pending/*: nothing fails under the pending row zfp_lane:power: remove the row

   FAIL  ir           2 of 3 items passed, 2776 s
           fail pending/*: nothing fails under the pending row zfp_lane:ir: remove the row

Both rows had been written when the lane had no routed database; power passes on it, and the static drop is 0.51% on VDD and 0.52% on VSS against the lane's 1.0% (``ir/VDD.log``, ``ir/VSS.log``: ``Percentage drop  : 0.51 %``, ``0.52 %``). Both rows are taken out. Mutants passed (2 of 2). The slew misses lie in the register file, where the detailed router's detours in the crowded window lengthen nets beyond what the repair on global-route parasitics saw; no timing ECO has run on the routed lane.

The lane was signed off again after the two stale rows were taken out, on 12 cores (``signoff run signoff/zfp_lane.toml --record -j 12 --out build/signoff/zfp_lane_r2``, about 56 minutes), on the same databases::

   SIGNOFF OPEN zfp_lane (not signed off): 21 passed; open: routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every failure of the lane is now on the pending list. The top was not signed off again in the session, so its levels check has not seen this run.

Top
---

The run took 94 minutes, most of it in DRC over 286 windows of the merged GDS. Its last line::

   SIGNOFF FAIL zfp_top (not signed off): 21 passed; failed: power; open: ir, drc, lvs, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

DRC and levels::

   OPEN  drc          2 of 10 items passed, 5654 s
           fail gds/cells: 1 cells differ between the GDS and the database: zfp_lane is not drawn as in its library
           fail rule/M4.AUX.3: 1774 of 'M4 may not bend' at (635.50, 12.55) in zfp_top, ...
           fail rule/M4.S.1: 16194 of 'Min. vertical spacing between M4 : 24nm' at (633.40, 19.68) in zfp_top, ...
           fail rule/M4.S.2: 14 of 'Min. horizontal spacing between M4 : 40nm' at (459.49, 69.61) in zfp_top, ...
           fail rule/M4.W.3: 31947 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (635.50, 15.29) in zfp_top, ...
           fail rule/M5.S.2: 6 of 'Min. vertical spacing between M5 : 40nm' at (460.48, 96.42) in zfp_top, ...
           fail rule/V4.S.1-2-3: 4 of 'Min. spacing between V4 : 33nm' at (460.48, 96.42) in zfp_top, ...
           fail rule/V6.S.1-2-3: 32194 of 'Min. spacing between V6 : 45nm' at (21.13, 134.73) in zfp_top, ...
   OPEN  levels       0 of 1 items passed, 0 s
           fail zfp_lane: no run of its own has judged this GDS; see 'signoff help levels'

The M4 markers by the thousand lie at the east edge (x 633 to 635.6 um), where the mapper port pins are, and the V6 markers in the grid's M6-M7 via arrays; the few M4, M5 and V4 markers at x 459 to 579 um lie in the lanes, at the places of the lane's own. The top's own detailed route had no violation, so these come from shapes the router does not check (pins and the grid); they are not traced yet. The lane's own run ended FAIL through its stale rows, which is why levels finds no run that judged the lane's GDS.

Passed: lock, size, structure, design, equiv, placement, parasitics, corners, crossings, macros, exceptions, constrained, sdc, routing, coverage, bench, gatesim, rtl, grid. Open, each under its row::

   OPEN  electrical   7 of 13 items passed, 688 s
           fail slew/func/SS: 10 pins over; worst _18209_/C 0.4107 ns (at most 0.32), u_control.reg_req_wdata[23]$_DFFE_PP_/D 0.3971 ns (at most 0.32)
   OPEN  slack        23 of 36 items passed, 690 s
           fail setup/func/SS: -0.26451 ns (at least 0), scan_in[37] to u_lane3/scan_in[5]; 66 of 8846 endpoints miss, by 6.987 ns in all
           fail hold/func/SS: -0.19328 ns (at least 0), u_lane3/pre_out_data[250] to u_map_port.map_rd_data[250]$_SDFF_PN0_/D; 437 of 8818 endpoints miss, by 63.9 ns in all
           fail output_hold/func/SS: -0.14991 ns (at least 0), u_lane3/scan_out[7] to scan_out[39]; 32 of 460 endpoints miss, by 3.419 ns in all
           fail hold/func/FF: -0.09264 ns (at least 0), u_lane3/pre_out_data[250] to u_map_port.map_rd_data[250]$_SDFF_PN0_/D; 416 of 8818 endpoints miss, by 29.29 ns in all
   OPEN  lvs          1 of 3 items passed, 707 s
           fail gds/cells: 1 cells differ between the GDS and the database: zfp_lane is not drawn as in its library
           error run: the connections were not traced, since the cells differ
   OPEN  clocks       11 of 16 items passed, 1148 s
           fail port_skew/func/SS/core_clk: 0.063181 ns (at most 0.0588), u_map_port.pre_rd_addr[3]$_DFF_P_/CLK at 0.86, mean 0.9232; 9 of 403 port registers over
           fail slew/func/TT: 84.307 ps (at most 60), u_dispatch.channel[2][5]$_DFF_P_/CLK; 2 of 3064 pins over
   OPEN  ir           0 of 2 items passed, 1776 s
           fail drop/VDD: 137.32 % (at most 2), 961 mV at wire2376 (374.166, 209.79)
           fail drop/VSS: 24.758 % (at most 2), 173 mV at delaybuf_74_core_clk (334.638, 210.06)

Failed outside the pending list::

   FAIL  power        4 of 5 items passed, 1522 s
           fail pending/*: nothing fails under the pending row zfp_top:power: remove the row

The top's timing across the lane pins is far worse than on the lane's tree views in the last session (setup -6.6 ps, hold -69.1 ps): the top's tree was balanced to the insertion that those views gave, and the routed lane's views move every lane pin. Flat timing on the same final netlists and parasitics (below) reads these paths far better, so the views themselves are to be checked against flat timing before the top's tree or an ECO is changed for them. The drop of 137% means that some part of the VDD grid at the north edge of the core (y 210 um) has no path to the feed points; it is not traced yet.

Own checks on the final netlists
--------------------------------

``make -k checks CHECK_THREADS=3``, beside the two sign-off runs:

- ``scan-check``: lane, 8 chains, 7,539 flops, ``scan: PASS, 8 chains intact and in the order of the chain files``; top, 40 chains, 33,220 flops, PASS. ``scan-check-fault`` (two scan inputs swapped in the lane netlist): ``scan: FAIL: broken chains``, as it must.
- ``reset-check``: ``xcheck: PASS, every control output known after reset``; ``reset-check-fault``: FAIL, as it must.
- ``flat-timing`` (func and shift, SS and FF, both netlists with each level's ``6_final.spef``, one per lane copy):

::

   flat timing, mode func, corner slow
   inside the top  setup       -20.6 ps  scan_in[2] -> u_dispatch.channel[1][7]$_DFF_P_/SI
   inside the top  hold        -69.1 ps  u_map_port.map_rd_data[203]$_SDFF_PN0_/QN -> u_map_port.map_rd_valid$_SDFF_PN0_/SI
   inside lanes    setup      -118.4 ps  u_lane1/g_cmac[0].u_cmac/write_entry[2]$_DFF_P_/QN -> u_lane1/u_regfile/g_slot[1].g_entry[6].u_gate/u_icg/ENA
   inside lanes    hold          2.6 ps  u_lane0/u_sequencer/cmac_shift[3]$_DFF_P_/QN -> u_lane0/g_cmac[0].u_cmac/operand_shift[3]$_DFF_P_/D
   top to lane     setup       -79.7 ps  scan_in[22] -> u_lane1/g_cmac[1].u_cmac/product_i[49]$_DFF_P_/SI
   top to lane     hold        201.4 ps  scan_in[9] -> u_lane0/u_regfile/g_view[1].g_entry[17].g_viewed.view_slot[0]$_SDFFE_PP0P_/SI
   lane to top     setup       354.6 ps  u_lane0/u_store/write_word[78]$_SDFF_PN1_/QN -> scan_out[9]
   lane to top     hold         33.0 ps  u_lane1/u_regs/reg_rsp_data[14]$_SDFF_PN0_/QN -> u_control.response_data[14]$_DFFE_PP_/D
   lane to lane    setup       165.8 ps  u_lane0/u_input/tone_out_tag[1]$_DFF_P_/QN -> u_lane1/u_input/g_user[1].u_user_gate/u_icg/ENA
   lane to lane    hold         35.5 ps  u_lane2/u_store/pre_out_data[105]$_DFF_P_/QN -> u_lane3/u_store/pre_out_data[105]$_DFF_P_/D
   FLAT TIMING FAIL: 4 misses
   flat timing, mode func, corner fast
   inside the top  hold        -97.6 ps  u_map_port.map_rd_data[126]$_SDFF_PN0_/QN -> map_rd_data[126]
   inside lanes    hold        -31.6 ps  u_lane0/u_store/write_word[334]$_SDFF_PN1_/QN -> u_lane0/u_store/g_sram[5].u_sram/u_sram/wdata_in[14]
   top to lane     hold        -35.8 ps  u_dispatch.tone_data[24]$_DFF_P_/QN -> u_lane0/u_input/g_user[0].user_channel[24]$_DFF_P_/D
   lane to top     hold          0.5 ps  u_lane2/u_regfile/g_slot[0].g_entry[20].stored[38]$_DFF_P_/QN -> scan_out[26]
   lane to lane    hold        -69.5 ps  u_lane2/u_store/pre_out_data[105]$_DFF_P_/QN -> u_lane3/u_store/pre_out_data[105]$_DFF_P_/D
   FLAT TIMING FAIL: 4 misses
   flat timing, mode shift, corner slow
   FLAT TIMING PASS

(the fast corner's setup lines, all positive, are left out here; they are in ``build/checks/flat/func_fast.log``.) ``flat-timing-fault`` (the top cell in front of lane 0 slowed) fails, as it must: ``FAIL: top to lane: setup slack -559.3 ps in mode func at slow``.

- ``clock-tree``: the lane at SS, 7,539 register sinks, insertion 325.5 / 378.2 / 452.7 ps (min / mean / max), skew 127.2 ps; at FF 221.3 / 263.8 / 315.8 ps. The top at SS reads the lane view's own insertion as 111.0 to 185.2 ps, against the 325.5 to 452.7 ps that the lane's routed tree has, so the lane's timing views carry about 200 ps too little of it; this explains why the top's view-based timing across the lane pins disagrees with flat timing, and it is the first thing to mend.
- ``targets-check``: channels 8.032 um (pass), top aspect 3.00:1 (pass), SLVT share lane 22.8% and top 5.4% (pass), east read latency 8 cycles (pass), lane trace 48 digests match (pass), lane clock insertion 452.7 ps against 200 (FAIL, pending row lane-clock-insertion), utilization lane 49.6% and top 27.0% (reported). Each target's fault twin fails, as it must.
- ``coverage`` (``signoff run --only coverage``): PASS.

``make -k checks`` ended with status 2: ``flat-timing`` and ``targets-check`` failed on the misses above, and every other target passed.
