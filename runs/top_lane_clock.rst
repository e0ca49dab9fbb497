Top: the lanes' clock pins and the SRAM pair channels
=====================================================

Why the top's fresh global route failed in the make signoff of 64324c5
(runs/signoff_make.rst), and the two changes of 571e0ca. The figures come
from the logs of that make signoff's top (placement, tree, repair and route
logs of its clean clone) and from trial runs on copies of its databases in a
folder of their own, with the flow of 571e0ca's parent plus the change named.
One-off OpenROAD queries gave the instance positions; they are not committed
scripts.

The failure
-----------

The top's repair stage (flow/top/grt_repair.tcl) timed the tree on
global-route parasitics and found 1,359 hold misses, worst -128.17 ps at FF at
``u_lane0/scan_in[0]``, and its hold repair stopped at -41.99 ps with 462
buffers (RSZ-0064). Legalizing them moved cells by up to 102.8 um and the
half-perimeter wire length by 38%. The fresh global route then ended with
33,740 overflows (GRT-0116), 13.94% usage, 602,565 um of wire; the most
crowded nets were hold-buffer chains between x 503 and 541 um in the rows
south of lanes 2 and 3 (y 2 to 4 um, a band 4.2 um high), and the router put
the rest over the lanes, where M2 to M6 have no capacity.

The cause: the clock wire of two lanes
--------------------------------------

The worst hold path, timed on the tree step's database, placement
parasitics then global-route parasitics, FF::

   u_lane0/core_clk, net2373, driven by wire2374 (BUFx24_ASAP7_75t_SL)
                       placement      global route
   wire delay          192.1 ps       313.0 ps
   slew at the pin     580.0 ps       944.0 ps
   net load             69.0 fF        73.5 fF
   hold slack         -152.6 ps      -128.2 ps   (scan_in[8] to u_lane0/scan_in[0])

The lanes' clock pins sit on their north edges (M5, x = lane x + 55 um). The
tree's own wire repair left two lanes driven from far away:

.. list-table::
   :header-rows: 1

   * - Pin
     - Driver
     - Driver to pin (um)
   * - u_lane0/core_clk
     - wire2374 at (373.4, 209.8)
     - 147.3
   * - u_lane1/core_clk
     - delaybuf_14_core_clk
     - 6.0
   * - u_lane2/core_clk
     - delaybuf_9_core_clk
     - 4.7
   * - u_lane3/core_clk
     - wire2375 at (435.3, 209.8)
     - 146.2

The tree step estimates clock wires as M5 (flow/top/pre_cts.tcl), so the tree
and its hold repair saw those wires far shorter in delay than the global
route did; lanes 0 and 3 were clocked late, and every input into them missed
hold.

Change 1: a clock buffer at each far lane clock pin
---------------------------------------------------

flow/top/post_cts.tcl now places a BUFx24 in the channel north of a lane at
any lane clock pin whose driver stands over 20 um away
(``TOP_LANE_CLOCK_REACH``), before the port delays are read again and timing
is repaired. The trial ran the tree step again on the same placement, then
the repair stage and the project's global-route stage:

.. list-table::
   :header-rows: 1

   * - Figure
     - make signoff of 64324c5
     - with the pin buffers
   * - buffers placed at lane pins
     - none
     - 2 (lanes 0 and 3)
   * - hold buffers of the tree step
     - 7,744
     - 8,792
   * - hold at global route before repair, FF (ps)
     - -128.17 (1,359 endpoints)
     - -58.05 (615 endpoints)
   * - after the repair, setup / hold (ps)
     - +10.43 / -41.99
     - +13.34 / +14.50
   * - repair's legalization, max displacement / HPWL
     - 102.8 um / +38%
     - 95.0 um / +6%
   * - fresh global route
     - 33,740 overflows, 13.94%
     - no overflow, 6.74%, 285,552 um

Change 2: SRAM pair channels of 12 um
-------------------------------------

The fresh route above read setup -118.74 ps at SS at
``u_dispatch.channel[1][23]`` (a hold delay cell, hold11466 HB4xp67, driving
29.1 fF of wire with a slew of 557 ps) and hold -49.09 ps, so the stage's
second repair ran (repair_design with a 200 um wire limit: 119 buffers in 87
nets; setup repair; hold repair, 33 buffers, RSZ-0064). The second fresh
global route then overflowed 166 times (M6 119, M4 26), every one between
x 114 and 128 um and y 0 and 25 um: the south mouth of the 6 um channel
between the second pair of feedback SRAMs (g_ram[2] in MY, pins east at
x 118.7 um; g_ram[3] in R0, pins west at x 124.7 um). The box x 105 to
135 um, y 0 to 30 um held 1,177 cells before the second repair, 1,287 after
it and 1,144 after its legalization, 125 of them new there (88 HB4xp67 hold
delay cells among them): the channel carries both SRAMs' pins and their hold
buffers.

flow/top/floorplan.tcl now gives that channel 12 um. The west region's
width comes from the 3:1 outline (169.6 um against the 148.9 um that the mac
strip, the wider SRAM block and the logic need), so the lanes and the outline
do not move; the SRAM block shifts 6 um west.

A top built with both changes
-----------------------------

The resumed make signoff (runs/signoff_make.rst, sitting of 2026-12-23 on
8071b13) built the top from synthesis on the same lane views. Figures from
its logs:

- tree step: BUFx24 placed at ``u_lane0/core_clk`` (driver 147.3 um away)
  and ``u_lane3/core_clk`` (146.2 um); lanes 1 and 2 driven from 5.7 and
  4.7 um. Its hold repair placed 2,360 buffers (8,792 in the trial above on
  the older placement) and stopped at -123.3 ps at FF on
  ``u_dispatch.tone_data[80]/SI`` (RSZ-0064); setup +7.86 ps. On placement
  parasitics with the platform's clock wire estimate (not the tree step's
  M5), that path reads -391.1 ps: the launching register sits behind the
  product gate at 668 ps and the capturing one behind the beat gate at
  1,183 ps, the latter after two wire buffers of the tree (wire2339 and
  wire2340, 156 and 164 ps), so the gated branches of the top's tree stand
  up to 500 ps apart on that estimate;
- repair stage on global-route parasitics: before, setup -50.37 ps and hold
  -114.13 ps (346 endpoints); after, setup +38.02 ps and hold -27.71 ps
  (RSZ-0064), legalization 91.5 um at most, HPWL +1%;
- fresh global route: no overflow, 6.59%; setup -8.72 ps, hold -52.26 ps;
  the second repair (40 wire and slew buffers, 43 hold buffers, RSZ-0064)
  and a second fresh global route: no overflow, 6.67%; setup -0.01 ps and
  hold -21.34 ps. The detailed route started from there.

Tried and not taken: the platform's clock wire estimate at the tree step
------------------------------------------------------------------------

Since the tree step's M5 estimate saw the top's long clock wires as faster
than global routing later did, the tree step was run once more on the same
placement (the resumed make signoff's) with ``set_wire_rc -clock -layer M5``
left out, so that the tree builder and the hold repair after it time clock
wires with the platform's estimate (a copy of flow/top/pre_cts.tcl given as
PRE_CTS_TCL, nothing committed). The tree came out worse: port registers'
mean arrival 1,454.1 ps at SS, spread 1,066.7 to 1,612.8 ps (against
1,088.8 ps mean and 1,034.8 to 1,154.0 ps in the make signoff of 64324c5),
setup -87.01 ps and hold -482.80 ps before repair, 2,747 hold endpoints; the
hold repair stopped at its buffer limit after 13,970 buffers (RSZ-0060), and
the step failed. The M5 estimate stays.
