Top placement on an interim lane abstract
=========================================

``zfp_top`` was taken from synthesis through global and detailed placement with ``make -f flow/top/top.mk top-place``, on 4 threads. The lane's own views did not exist yet, so the lane abstract was written from the lane's placed database (157 x 146 um) in the same way as the lane flow writes its views, one corner a session, into ``build/top/provisional``. Every figure below rests on that abstract and must be taken again on the lane's released views.

Outline
-------

The outline follows the lane's abstract and the fallback arrangement of the feedback SRAMs.

.. list-table::
   :header-rows: 1

   * - Part
     - Size (um)
     - Basis
   * - west region
     - 168
     - four facing SRAM pairs of 2 x 16.72 + 6, which is 157.76, and 10.24 beside lane 0
   * - lanes and channels
     - 4 x 157 + 3 x 8.024
     - lane pitch rounded up to 0.048, so that the M5 pins of every lane stay on track
   * - east strip
     - 12
     - mapper port registers
   * - south band
     - 2.064
     - rows for the buffers of the scan ports under the lanes, lane origin on a 0.192 grid
   * - spine
     - 8
     - above the lane row
   * - core
     - 832.0 x 156.3
     - die margin 2.16 on every side

The MAC domain is fenced in a strip 30 um wide along the west edge, above the SRAM row (2.16 to 32.13, 87.21 to 158.49), with 3,241 cells and 551 um2.

Fixes
-----

The scan swap rebuilds each flop under its own name, and OpenSTA then keeps the SDC exceptions that named those flops with empty lists. ORFS wrote them into ``2_1_floorplan.sdc`` as ``set_max_delay`` with no ``-from``, which the next step could not read. The floorplan hook now clears the timer and reads the synthesis SDC again after the swap.

Soft placement blockages over the SRAM channels made the global placer count their 2,016 um2 into every region, so the MAC strip reported a utilization of 1,553% (GPL-0301). The blockages were dropped. A fence whose edges were off the row grid also reported every partly covered row as blocked, so the strip is cut on the row and site grid.

The port buffers of the stream ports landed inside the fence, where the legalizer would not place cells outside its group (DPL-0036 on 15 buffers). Buffers that the placer put in the strip now join its group before detailed placement. The buffers of the scan ports under the lanes had no row within reach until the south band was added.

The last core chain took the mapper port registers in the east strip, while its ``scan_out`` pin sat in the west region, 800 um away. Its pins are now under the east strip.

The figures before the fixes come from the runs on an abstract written from the lane's floorplan, which was 200 um wide at the time.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the fixes
     - This run
   * - lane abstract
     - lane floorplan, 200 x 146 um
     - lane placement, 157 x 146 um
   * - core_clk setup, worst at SS
     - -1,099.9 ps (``scan_out[4]``)
     - +266.3 ps
   * - core_clk setup, total at SS
     - -1,228.5 ps
     - 0
   * - mac_clk registers beyond 30 um
     - 319 of 1,007
     - 0
   * - cells that did not legalize
     - 15
     - 0

Results
-------

From ``report_place.log``::

   slow  core_clk setup worst    266.3 ps  total       0.0 ps  (0)   hold worst    -6.7 ps  total    -14.6 ps  (4)
   slow  mac_clk  setup worst    436.2 ps  total       0.0 ps  (0)   hold worst    13.3 ps  total      0.0 ps  (0)
   fast  core_clk setup worst    471.0 ps  total       0.0 ps  (0)   hold worst   -13.3 ps  total   -143.9 ps  (25)
   fast  mac_clk  setup worst    471.1 ps  total       0.0 ps  (0)   hold worst     0.7 ps  total      0.0 ps  (0)
   placed: 13266 cells, 1977 um2 of cells, 11236 um2 of SRAM, core 130072 um2 less 91688 um2 of lanes, utilization 34.4%, SLVT 3.0% of cells

The worst setup path at SS is a scan hop from ``u_map_port.map_rd_data[381]`` in the east strip to ``u_dispatch.tone_data[8]/SI`` near lane 0, at +266.3 ps. The worst functional paths are the noise loading product in ``u_dispatch`` (+318 ps) and the read of ``read_tone[8]`` into the control counters (+342 ps). No path misses the -59 ps target. The hold misses are before the clock tree and are not repaired at this stage.

An earlier run with the same netlist and floorplan, from an empty build folder, gave +265.7 ps and -144.5 ps of hold total at FF, so repeated runs at 4 threads are not bit-identical.

.. list-table::
   :header-rows: 1

   * - Check (``scripts/check_top_floorplan.tcl``)
     - Result
   * - utilization, floorplan database
     - 34.2%
   * - flops that are scan flops
     - 3,064 of 3,064
   * - outline aspect
     - 5.32:1, fails the band of 2.8 to 3.6
   * - channels between lanes
     - 8.024 um each
   * - pins on their planned edges
     - 648 of 648
   * - mac_clk registers within 30 um of the west edge
     - 1,007 of 1,007
   * - cells at the top
     - 13,266
   * - placement and supply connections
     - clean

The wall time from an empty build folder through placement, report, picture and checks was 10 min 46 s, of which global placement took 4 min 27 s. ``top-place`` ends with an error while the aspect check fails.

Open points
-----------

The lane is 157 um wide against the planned 78 um, so the core is 832 um wide and the outline is 5.32:1 in place of 3:1. The spine from the east strip to lane 0 is about 650 um long, and the read address reaches ``u_lane0/pre_rd_addr[0]`` at 553 ps, over the lane's budget of 450 ps outside.

The interim lane view gives negative delays from the lane clock to its outputs (the path from ``u_lane3/pre_out_data[5]`` to ``u_map_port.map_rd_data[5]`` arrives at -743.8 ps), so paths out of the lanes read optimistic here. The lane has no typical view yet, which signoff needs for every macro.

Routing, the clock tree and hold repair were not run.
