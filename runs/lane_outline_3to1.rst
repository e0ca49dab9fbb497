Lane outline for a 3:1 top
==========================

At the plan's height of 146 um, the synthesized lane is 159 um wide, and four lanes with the west region, channels and east strip make a top of about 5.3:1. The specification asks for about 3:1, long west to east. The lane is therefore made taller and narrower, so that four lanes side by side give a top core three times as wide as it is tall. The run is on the first RTL release (5653b23) and on the synthesis of the earlier placement run, which was not repeated.

Derivation
----------

The lane core holds its cells, with every flop counted as its scan twin, and its six SRAMs at 50% utilization. ``flow/lane/outline.tcl`` takes the area from the synthesized netlist::

   [INFO FLW-0920] outline: 11516 um2 of cells and SRAMs with scan flops, die 112 x 208 um
   [INFO FLW-0921] outline: top core 652 x 218 um, 2.99:1

The top core is

   W = 168 + 4 w + 3 x 8 + 12 = 204 + 4 w

   H = h + 8 + 2 = h + 10

with 168 um of west region, three channels of 8 um, a 12 um east strip, an 8 um spine and a 2 um scan band. The lane core w x h is 11,516 / 0.5 = 23,032 um2. Setting W = 3 H gives 4 w = 3 h - 174, so

   3 h^2 - 174 h - 4 x 23,032 = 0

   h = 206.6 um, w = 111.5 um

The die height is rounded up to 208 um (core 207.46 um), and the core width then follows from the area as 111.02 um, rounded up to a die of 112 um. The top core comes to 652 x 218 um, which is 2.99:1. A narrower west region moves the top below 3:1 by about 0.014 for each micron.

.. list-table::
   :header-rows: 1

   * - Figure
     - 159 x 146 um
     - 112 x 208 um
   * - top core at a 168 um west region
     - 840 x 156 um, 5.4:1
     - 652 x 218 um, 2.99:1
   * - lane core
     - 23,030 um2
     - 23,134 um2
   * - utilization on the floorplan database
     - 49.9%
     - 49.6%

Floorplan
---------

Everything else of the floorplan is unchanged. The two SRAM columns stand at the east side with their pins facing west, three rows high from 2.16 um, so the precoder chain pins lie along the store up to about 103 um and the tone chain pins above it. Bit i of each chain lies at one height on both edges, ``core_clk`` is in the middle of the north edge, and the scan ports are on the south edge under their stripes. The M5 straps (2.16 um pitch) and M6 straps (5.4 um pitch, VSS at 1.77 um and VDD at 2.154 um above the die's lower edge) are kept, so the top's M7 pairs at 10.8 um cross both nets in every lane. The clamp region keeps its 15 um square, now at 31.37 to 46.39 um by 96.39 to 111.51 um, in the middle of the height and of the logic west of the store.

The size was written to ``build/lane/outline.txt`` as ``112 208`` once the floorplan had run, and an abstract from the floorplan database was written to ``build/lane/views/zfp_lane.lef`` at once. The Liberty views and a new abstract followed from the placed database.

Placement
---------

``make lane-place`` was run with ``LANE_RTL=build/lane/rtl_5653b23``, 6 threads. Global placement took 15.4 minutes and the placement stage 23.5 minutes in all. The taller outline raised the placer's congestion estimate::

   [INFO GPL-1005] Routability final weighted congestion: 1.3399
   [INFO GPL-1012] Total routability artificial inflation: 3022.53 (+29.22%)

.. list-table::
   :header-rows: 1

   * - Figure
     - 159 x 146 um
     - 112 x 208 um
   * - setup WNS / TNS at SS (ideal clock)
     - +63.1 ps / 0
     - +17.0 ps / 0
   * - hold WNS at FF (ideal clock)
     - -13.0 ps
     - -12.5 ps
   * - pivot register through the first stage, SS
     - +814.6 ps
     - +835.2 ps
   * - placed cells
     - 67,158
     - 67,694
   * - cell area
     - 9,708 um2
     - 9,772 um2
   * - placer congestion
     - 1.22
     - 1.34

The worst paths are still those from the multiply-accumulate sums into the register file, now from ``g_cmac[0]``, which sits farther from the register file's entries in the taller outline::

   17.0 ps  23 cells  g_cmac[0].u_cmac/sum_neg$_DFF_P_/QN -> u_regfile/g_slot[2].g_entry[26].stored[22]$_DFF_P_/D

The flow's checks pass on the placed database (``make lane-check``)::

   ok: utilization 49.6% (cells 9795 um2, macros 1685 um2, core 23134 um2)
   ok: chain pins of each bit lie at one height on both edges
   ok: core_clk within 0.36 um of the middle of the north edge
   ok: clamp region 15.0 x 15.1 um at 12% density
   ok: 31 pivot and status registers in the region, on the ungated clock
   ok: 8 chains of 975 976 976 976 975 976 976 976 flops cover all 7806 scan flops, on core_clk, SE on scan_en

Not checked
-----------

The setup margin at placement fell from 63 to 17 ps, and the congestion estimate rose. Both are judged again after the clock tree and global routing.
