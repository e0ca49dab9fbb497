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
