Top routed on the lane of the present flow
==========================================

The top built by the resumed ``make signoff`` (sitting of 2026-12-23 from
03:38 UTC on commit 8071b13, in the clean clone of the first sitting;
runs/signoff_make.rst), on the lane's final views of that run's first
sitting (runs/lane_route_present.rst). It is the first top with the lane
clock pin buffers and the 12 um SRAM pair channels of 571e0ca
(runs/top_lane_clock.rst), the grid of eae7985 (M7 straps every 5.4 um a
net) and the port-skew rounds of 0d3ceb5. Figures from the steps' logs and
GNU time records; thread counts as committed (4 for the top's stages, 6 for
its detailed route).

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Peak memory (MB)
   * - top-synth
     - 0:01:06
     - 514
   * - top-floorplan
     - 0:01:44
     - 572
   * - top-place
     - 0:08:00
     - 1,546
   * - top-cts
     - 0:08:46
     - 1,091
   * - top-route (repair on global-route parasitics, two fresh global routes, detailed route, fill)
     - 2:13:14
     - 21,267
   * - top-final (final stage, GDS with the lanes merged)
     - 0:06:04
     - 2,239

Placement, tree and global route
--------------------------------

The floorplan and placement checks passed (``make top-check``: power grid
connected on both nets, every check passed). The tree, repair and global
route figures are in runs/top_lane_clock.rst ("A top built with both
changes"): no overflow at either fresh global route (6.59% and 6.67%), and
setup -0.01 ps and hold -21.34 ps at the second one, where the detailed
route started.

Detailed route
--------------

Pin access 3.1 minutes; violations after each pass 7,264, 1,100, 1,106, 77,
16, 16 and 0 after the stubborn-tiles pass (pass 7); passes of 30.6, 37.0,
9.2, 7.7, 1.4, 0.5 and 16.6 minutes; the router's log gives 1 h 47 min 30 s
at 21.3 GB peak. Wire 244,751 um, 250,744 vias.

Final database
--------------

146,971 instances, of which 107,019 fill cells, 8,432 taps, 12 macros (four
lanes and eight feedback SRAMs), 3,064 sequential cells, 25 clock gates, 499
clock buffers and 114 clock inverters, and 18,395 timing-repair buffers
(hold and repair buffers of the tree step and the repair stages together);
the final stage's own static drop estimate (ORFS, slow corner, its own feed)
read 11.9 mV on VDD and 8.3 mV on VSS, which is not sign-off's ir check.

Layout picture: runs/zfp_top_route_present.png (klayout, ``make
top-route-picture``, from this 6_final.gds with the lanes merged).

Own checks on these databases
-----------------------------

``make clock-tree targets-check`` from the working checkout on copies of the
clean clone's lane and top results (06:33 to 06:44 UTC; the lane's results
are those of runs/lane_route_present.rst, the same files as the clone's).
Not run on them: scan shift, scan-input proof, four-state reset, flat
timing and the fault twins (make signoff's ``checks`` step waits for the ECO
lane's route, for memory).

- clock trees, min / mean / max insertion and skew: lane SS 314.6 / 357.5 /
  413.5 ps, skew 98.8 ps (FF 211.7 / 246.8 / 284.8, 73.1 ps); top core_clk SS
  726.0 / 972.1 / 1,121.5 ps over 2,071 sinks with the 4 lane pins, skew
  395.5 ps (FF 556.9 / 644.3 / 742.4, 185.6 ps); mac_clk SS skew 17.3 ps
  (FF 14.2 ps).
- targets (TARGETS FAIL, 1 of 12): lane utilization 49.6%, top 27.0%
  (reported); channels between lanes 8.032 um (pass); top core 3.00:1
  (pass); SLVT share lane 22.2% (16,230 of 72,954 cells), top 4.2% (1,336 of
  31,508) (pass); east read latency 8 cycles on 12 reads (pass); lane trace
  48 digests (pass); lane clock insertion 413.5 ps at the latest register
  against 200 ps (FAIL, pending); skews reported.

Sign-off
--------

``signoff run signoff/zfp_top.toml --record -j 8`` from the working checkout
(the checkout at commit aaf447f, with the top's pending rows of slack, clocks and
electrical rewritten while it ran, under the same keys) on
copies of this run's top results and the lane's results and views, 06:32
to 07:56 UTC: SIGNOFF OPEN, 23 checks passed (lock, size, design,
structure, equiv, parasitics, corners, placement, crossings, grid,
constrained, exceptions, sdc, bench, routing, power 288.6 mW, macros,
coverage, lvs, rtl, gatesim, mutants, goals); open, each with its row in
signoff/pending:

- slack: setup -76.2 ps at SS on ``u_dispatch.product_middle[1]`` to
  ``u_dispatch.tone_data[99]/D`` (15 of 8,814 endpoints); hold -89.4 ps at
  SS on ``u_dispatch.channel[3][34]`` to ``u_dispatch.select_channel[34]/D``
  (128 endpoints), -61.7 ps at TT and -49.0 ps at FF on ``map_rd_addr[8]`` to
  ``u_map_port.pre_rd_addr[8]/D`` (102 and 86), both modes;
- clocks: port skew 149.2 ps at SS (``u_map_port.map_rd_valid`` late; 13 of
  403 port registers over), 115.6 ps at TT, 98.1 ps at FF against 58.8 ps;
  clock slew 130.0 ps at TT at ``u_feedback.pending_data[11]/CLK`` (34 of
  3,064 pins) against 60 ps;
- electrical: slew 0.358 ns at SS at ``_13119_/Y`` (4 pins) against 0.32 ns;
- drc (286 of 1,430 windows): 12 markers, all inside lanes 0, 2 and 3 in the
  lane's own layout (the lane's own M4.AUX.3 pair at lane coordinates 19.14,
  109.08 um among them, in lane 3);
- levels: the lane's own recorded run ended OPEN;
- ir: the run read the feed points committed for the floorplan before
  571e0ca, two of whose SRAM straps moved with the wider channels, and
  stopped on a point on no wire (``make signoff`` does not write the feed
  points again; they are committed, generated from a floorplan database). ``make power-sources`` wrote them again from
  this top's floorplan database (595 VDD and 600 VSS points), and ``signoff
  run --only ir`` then passed: VDD 1.972% (13.8 mV at the clock buffer of
  ``u_feedback.g_ram[0]``, 83.9, 144.5 um) and VSS 1.620% (11.3 mV at
  ``u_lane3``) against 2%, the first top to meet the limit. The row
  ``zfp_top:ir`` was removed and ``--only ir --record -j 4`` run (07:57 to
  08:10): ir PASS with the same figures, and the run ended SIGNOFF FAIL on its
  record step alone ("the checks that ran gave no figure": runs/signoff.csv
  keeps no ir figure), so the file is unchanged by it. A full run with the
  row removed has not been made.

The figures went to runs/signoff.csv: cell area 3,676.17 um2 (3,191.43 on
2026-12-21), setup -76.2 ps and hold -89.4 ps (+5.3 and -48.8 ps),
288.6 mW, wire 244,751 um. Against the top of 2026-12-21 the slack, port
skew and clock slew are worse and the drop now meets its limit.
