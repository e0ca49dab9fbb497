Top placement on the 3:1 outline
================================

The lanes were reshaped to 112 x 208 um, so the top was floorplanned again around them and taken through placement with ``make -f flow/top/top.mk top-place`` on 4 threads. The lane abstract is the one the lane flow wrote from its floorplan (final size and pins). Its Liberty views were written from the lane's placement with an ideal clock, so every timing figure below that crosses a lane pin is an estimate until the lane's routed views exist.

Outline
-------

The top's height follows from the lane: 2.064 um of scan buffer rows under the lanes, 208 um of lane and the 8 um spine, which is 218.16 um on the row grid. The west region then takes the width that makes the core 3:1, which is 170.5 um, against the 124.9 um that it needs.

.. list-table::
   :header-rows: 1

   * - Part
     - Width (um)
     - Contents
   * - mac strip
     - 30
     - the mac_clk domain, fenced along the whole west edge
   * - control column
     - 30.8
     - stream receive core side, control, feedback write
   * - feedback SRAMs
     - 78.9
     - two rows of two facing pairs (MY, then R0), 6 um pin channels, rows 4.56 um apart
   * - dispatch column
     - 30.8
     - dispatch, beside lane 0's tone chain pins
   * - lanes and channels
     - 4 x 112 + 3 x 8
     - lane pitch 120 um
   * - east strip
     - 12
     - mapper port output register
   * - core
     - 654.5 x 218.2
     - 3.00:1, die margin 2.16 um

With a 208 um lane the two SRAM rows (172.6 um) leave a band of 45 um above them, so the eight SRAMs fit the west region in R0 and MY. The pair channels face each other, as in the pin-access trial, and the stack stands in the middle of the space that the mac strip leaves, so that control and dispatch each get a column beside it.

Spine registers
---------------

A first placement on an abstract scaled from the interim one to 122 x 208 um left the spine registers where the placer put them: the read address register in the east strip and the register bus in control. The read address then reached ``u_lane0/pre_rd_addr[0]`` at 563 ps, the request reached ``u_lane3/reg_req_lane[1]`` at 471 ps, and lane 3's response took 514 ps to its capture register, all over the lanes' budget of 450 ps outside.

The RTL's east read timing is fixed, so the registers are moved by floorplan. ``flow/top/pre_global_place.tcl`` places the east input register (``u_map_port.pre_rd_*``), the register bus requests and response capture (``u_control.reg_req_*``, ``u_control.response_*``), the capture of the tone credits and tone-done pulses (``u_dispatch.returned``, ``u_control.done_pulses``) and the lanes' reset stage (``u_map_port.reset_stage``) in the spine, halfway between the pins of lane 0 and lane 3. The credit and done captures joined after a run in which lane 3's ``tone_credit`` took 491.5 ps to dispatch. They are FIRM during global placement and released after it. Fences of 12 x 7.6 um and 6 x 7.6 um served in one stand-in run, but in the next the global placer held the larger group at an overflow of 0.86 from its first iteration and stopped on divergence (GPL-0307), so the registers are placed directly.

::

   [INFO FLW-0925] spine: 10 registers placed around x = 439.4 um
   [INFO FLW-0925] spine: 83 registers placed around x = 358.4 um

.. list-table:: Time outside the lane at the spine pins, slow corner, ideal clock
   :header-rows: 1

   * - Lane
     - Registers at the ends (stand-in abstract), in / out
     - Registers in the spine (this run), in / out
   * - ``u_lane0``
     - 563.1 ps (``pre_rd_addr[0]``) /
     - 339.1 ps / 333.7 ps
   * - ``u_lane1``
     -
     - 302.0 ps / 232.3 ps
   * - ``u_lane2``
     -
     - 328.9 ps / 261.6 ps
   * - ``u_lane3``
     - 470.9 ps (``reg_req_lane[1]``) / 514.1 ps (``reg_rsp_data[0]``)
     - 365.8 ps / 356.3 ps

An output's time counts the path from the lane pin to its top register with the setup time and the 35 ps uncertainty. The worst core_clk setup path now runs from ``u_control.response_valid`` in the spine back to the control state in the west region, at +167.7 ps.

Lane channels
-------------

A trial of the clock tree and global route on this placement overflowed only where no top wire can run: horizontally over a lane. Repair buffers and clock buffers had been legalized into the 8 um channels between lanes, and their nets then ran from the channel to the dispatch column or to the east strip across a lane (``net3697`` from 167 to 286 um at y = 170 um, ``clknet_1_1_1_core_clk`` from 292 to 405 um). The global router cleared it only by detours. ``flow/top/post_tapcell.tcl`` now takes the rows and tap cells out of the channels, so buffers land in the spine, the south band or the regions beside the lane row, and the chains cross each channel as straight wires. It also leaves the channels without rails, which the M7 pattern (one strap of each net every 10.8 um) could not feed in every channel.

Results
-------

From ``report_place.log``::

   slow  core_clk setup worst    167.7 ps  total       0.0 ps  (0)   hold worst    -6.4 ps  total     -9.0 ps  (2)
   slow  mac_clk  setup worst    422.6 ps  total       0.0 ps  (0)   hold worst    18.8 ps  total      0.0 ps  (0)
   fast  core_clk setup worst    465.5 ps  total       0.0 ps  (0)   hold worst   -12.4 ps  total   -758.1 ps  (83)
   fast  mac_clk  setup worst    466.1 ps  total       0.0 ps  (0)   hold worst     3.6 ps  total      0.0 ps  (0)
   placed: 13401 cells, 2029 um2 of cells, 11236 um2 of SRAM, core 142781 um2 less 93184 um2 of lanes, utilization 26.7%, SLVT 3.0% of cells

.. list-table::
   :header-rows: 1

   * - Check (``scripts/check_top_floorplan.tcl``)
     - Interim lane (157 x 146 um)
     - This run
   * - outline aspect
     - 5.32:1, fails
     - 3.00:1
   * - core
     - 832.0 x 156.3 um
     - 654.5 x 218.2 um
   * - utilization, floorplan database
     - 34.2%
     - 26.5%
   * - channels between lanes
     - 8.024 um
     - 8.000 um
   * - pins on their planned sides
     - 648 of 648
     - 648 of 648
   * - mac_clk registers within 30 um of the west edge
     - 1,007 of 1,007
     - 1,007 of 1,007
   * - cells at the top
     - 13,266
     - 13,401
   * - placement and supply connections
     - clean
     - clean

The utilization band of the check was widened from 30-60% to 25-60%. The top region is what the 3:1 outline leaves around lanes of twice the planned area, and it stays well below the plan's starting 52% in any arrangement of the SRAMs.

Global placement no longer runs its routability passes (``GPL_ROUTABILITY_DRIVEN = 0``). The lanes obstruct M1 to M6, so the placer counted 68% of all tiles as overflowed and spent twelve passes on a figure that the lanes alone set. Congestion is read at global route instead.

The scan enable drove its 3,000 scan flops and clock gates on one net, because repair leaves a net under case analysis alone (``scan_en`` is 0 in the functional SDC). ``flow/top/pre_resize.tcl`` lifts the case analysis for the repair after global placement, which buffered it (186 buffers in 6 nets). The written SDC keeps it.

Global placement took 2 min 53 s, and ``top-place`` took 14 min 49 s from an empty build folder and 8 min 10 s from the floorplan.

Not covered
-----------

Hold is not repaired before the clock tree. The lane views of this run carry 933 ps of clock insertion at the slow corner from the lane's ideal clock, so the top's tree and the paths into and out of a lane are timed only on the lane's views after its own tree.
