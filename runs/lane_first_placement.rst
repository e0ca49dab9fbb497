Lane through global placement
=============================

``zfp_lane`` was taken from synthesis through detailed placement with ``make lane-place`` (6 threads), then reported with ``make lane-picture`` and its views written with ``make lane-views``. The last run is on the first RTL release (5653b23). Slack is at SS with the 5% derates, 10% on the SRAMs and ideal clocks.

Clamp region in global placement
--------------------------------

The first attempt fenced the pivot registers, the first stage of the reciprocal square root and the status register in a 15 um exclusive region during global placement. The placer could not spread the 116 cells of that region and diverged::

   [INFO GPL-0017] Fixed instances area:         1221.454 um^2
   [INFO GPL-0019] Utilization:                    -2.521 %
   [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

The region's cells are now fixed on a sparse grid inside the square and the square is a hard blockage while global placement runs (``flow/lane/pre_global_place.tcl``). The rest of the lane places around them. Right after global placement the blockage is removed, the square becomes an exclusive fence holding those cells, and they are released for legalization (``flow/lane/post_global_place.tcl``). Repair and clock buffers join no group, so the fence keeps them out.

Supply pins of repair buffers
-----------------------------

The flow's own check found the buffers that timing-driven placement and ``repair_design`` insert unconnected to the supply nets::

   u_regfile/wire13010/VDD is not on a supply net
   FAIL: 10802 supply pins are not connected

``global_connect`` now runs after detailed placement (``flow/lane/post_detail_place.tcl``), and the check passes.

Chain pins
----------

The floorplan check found every chain pin pair at two heights, because the pin placer marked the tracks it used without regard to the edge, so the east pins avoided the heights already taken on the west edge::

   FAIL: pre_in_data[0] and pre_out_data[0] lie at different heights
   522 checks failed

Tracks are now claimed for each edge apart, and bit i of each chain lies at one height on both edges.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Interim RTL, 157 x 146 um
     - 5653b23, 159 x 146 um
   * - setup WNS at SS
     - +92.1 ps
     - +63.1 ps
   * - setup TNS at SS
     - 0
     - 0
   * - hold WNS at FF (before the tree)
     - -12.7 ps
     - -13.0 ps
   * - pivot register through the first stage, SS
     - +787.0 ps
     - +814.6 ps
   * - utilization on the floorplan database
     - 49.7%
     - 49.9%
   * - placed cells, of them SLVT
     - 64,792, 14.4%
     - 67,158, 15.6%
   * - scan flops, in 8 chains
     - 7,586
     - 7,806 (975 or 976 a chain)
   * - clamp region, cell density
     - 15.0 x 15.1 um, 12%
     - 15.0 x 15.1 um, 12%

The worst paths all start at the accumulator register of a multiply-accumulate unit and end on a register-file entry. They take 22 to 26 cells: the rounding and saturation of the sum in ``zfp_lane_cmac``, then the write data spread over all 90 entries of ``zfp_lane_regfile`` through two buffer stages::

   g_cmac[2].u_cmac/sum_q[0]$_DFF_P_/QN  -> u_regfile/g_slot[2].g_entry[4].stored[33]$_DFF_P_/D   63.1 ps, 22 cells
   g_cmac[1].u_cmac/sum_i[1]$_DFF_P_/QN  -> u_regfile/g_slot[1].g_entry[15].stored[14]$_DFF_P_/D  69.1 ps, 26 cells

From the driver of the write bus onwards the path takes about 300 ps of its 1,047 ps arrival. This is the path to watch once the clock tree and routed wires are in. The lane meets the setup target here with margin, so no RTL change is asked for on timing.

.. list-table:: Cells by unit, 5653b23
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
   * - ``u_regfile``
     - 24,750
     - 4,016
   * - ``g_cmac[0..2].u_cmac``
     - 10,107, 9,808, 9,781
     - 1,357, 1,327, 1,325
   * - ``u_store``
     - 4,895
     - 638
   * - ``u_sequencer``
     - 2,409
     - 351
   * - ``u_rsqrt``
     - 2,141
     - 265
   * - ``u_input``
     - 1,249
     - 254
   * - ``u_regs``
     - 239
     - 37
   * - lane level (port buffers, chain and tie cells)
     - 1,779
     - 139

The placer's congestion estimate rose to 1.22 on the release RTL (232.8 of overflow in its last routability round), so global routing may need lower cell density around the register file. The ``lane-place`` target took about 34 minutes on this machine: 8 for synthesis, 2 for the floorplan, 18 for placement and 6 for the checks. Global placement alone took 12 to 14 minutes at this size.

Checks
------

Both SDCs read with every object query matching, ``check_setup`` is clean in ``func``, the six SRAMs are fixed, inside the core, on grid and apart, ``check_placement`` is clean and every supply pin is on the grid. The floorplan check (``scripts/check_floorplan.tcl``) passes on the release run::

   ok: utilization 49.9% (cells 9795 um2, macros 1685 um2, core 23030 um2)
   ok: chain pins of each bit lie at one height on both edges
   ok: clamp region 15.0 x 15.1 um at 12% density
   ok: 31 pivot and status registers in the region, on the ungated clock
   ok: 8 chains of 975 976 976 976 975 976 976 976 flops cover all 7806 scan flops, on core_clk, SE on scan_en

A copy of the functional SDC with one output delay left out and a load on a port that does not exist made the flow check fail on both::

   FAIL: get_ports no_such_port in the SDC matches nothing
   Warning: There is 1 unconstrained endpoint.
     tone_done
   FAIL: check_setup reports unconstrained or unclocked parts

``signoff run --early`` on the placed database, with a configuration that adds the modes, files and port budgets to ``signoff/zfp_lane.toml``, passed lock, placement (taps), exceptions, constrained and sdc in both modes and at both corners (SIGNOFF PARTIAL, as an early run must be).

Not done or not checked
-----------------------

The clock tree, routing, hold repair, IR drop and the scan shift simulation are later stages. The hold figures above are before the tree. The views in ``build/lane/views`` come from the placed database with ideal clocks, so their clock latency is zero, and the top must take them again after the lane's tree is built. The reciprocal square root's remaining stages were placed at the west edge, about 40 um from the clamp region, since only the region's own cells are held in place.
