Pivot clamp ECO on the lane database
====================================

The pivot clamp was applied by script to the frozen lane's databases. ``eco/lane_eco.tcl`` runs through the ORFS ``run`` target with the lane's own configuration, on a copy of the frozen database in ``build/eco/lane/start``. The patched RTL is synthesized by the lane's synthesis into ``build/eco/lane/synth`` (``make eco-synth``), with ``LANE_RTL`` pointing at the patched copy from ``make eco-tree``.

Method
------

The script reads the frozen netlist (``1_synth.odb`` of the frozen lane) and the patched one beside the database. Both are labelled structurally, so that a net carries one id if it has the same gates over the same register outputs and ports in either netlist. A random simulation over these ids, with equal values on equal register outputs and ports, then finds the register, macro and output port inputs whose function differs. Half of the 2,048 patterns are biased towards 0 or 1, so that the wide compares of the clamp are exercised. The patched synthesis re-maps the whole of ``zfp_lane_rsqrt`` and ``zfp_lane_regs``, and a structural compare alone flagged 1,004 register inputs in four units (456 in ``u_regfile``, 394 in ``u_store``, 101 in ``u_rsqrt`` and 53 in ``u_regs``). The simulation leaves 29::

   [INFO FLW-0950] eco: 29 register and port inputs differ from the frozen netlist
     u_regs/reg_rsp_data\[2\]$_SDFF_PN0_/D
     u_regs/request_clear_clamped$_DFF_P_/CLK
     u_regs/request_clear_clamped$_DFF_P_/D
     u_regs/sticky_clamped$_SDFF_PN0_/CLK
     u_regs/sticky_clamped$_SDFF_PN0_/D
     u_rsqrt/first_magnitude\[0\]$_DFF_P_/D
     ...
     u_rsqrt/first_zero_pairs\[3\]$_SDFF_PN1_/D

These are the 24 first-stage registers of the reciprocal square root, the shared response register's bit 2 and the two new flops. For each, the patched fan-in cone is copied into the database gate by gate. A net that the frozen netlist has with the same structure is taken from the database, through its driver's name, so the copy stops at logic that is already there. Cells left without loads are then removed back to the registers. The new flops become ``SDFHx1`` under their netlist names, each on the clock leaf of the nearest register on the same clock, and each joins its scan chain right after the nearest flop on that leaf. The chain file of the ECO revision is written beside the database.

New cells start at the mean place of their placed neighbours, inside the clamp region, and join its group. Every frozen cell is locked while ``detailed_placement`` runs, and unlocked after it. An input port that only the patch reads gets a ``BUFx4f`` at its pin, as the flow's port buffering gives every other input. A net that the patch loads beyond its slew or capacitance limit gets a ``BUFx4f`` beside its driver for its new loads. A patched register input below the flow's 15 ps hold margin at FF gets ``BUFx2`` delay buffers, and a path from a newly read port is held to 70 ps (see Top below).

Runs
----

The frozen lane was built three times during this work, on unchanged lane RTL and an identical synthesized netlist. The figures below are from the build whose placed database dates from 09:05 and whose clock tree database from 09:30. The script ran on a copy of each (``make eco-lane-early ECO_EARLY=3_place`` and ``ECO_EARLY=4_cts``, 4 threads, about 8 and 13 minutes, most of it in the rounds of hold repair). Timing uses ``constraints/zfp_lane_func.sdc`` with the 5% derates and placement parasitics, at SS for setup and FF for hold. The placed database has ideal clocks, the clock tree database propagated ones.

The same 29 inputs were found on both databases, and the same cells were copied and removed. From the clock tree run::

   [INFO FLW-0952] eco: 39 cells of the frozen cones removed
   [INFO FLW-0953] eco: 77 cells placed in eco_clamp
   [INFO FLW-0954] eco: u_regs/request_clear_clamped$_DFF_P_ clocked from clknet_leaf_3_core_clk_regs, the leaf of u_rsqrt/pivot_valid$_SDFF_PN0_
   [INFO FLW-0955] eco: u_regs/request_clear_clamped$_DFF_P_ joins chain 3 after u_rsqrt/pivot_valid$_SDFF_PN0_
   [INFO FLW-0954] eco: u_regs/sticky_clamped$_SDFF_PN0_ clocked from clknet_leaf_4_core_clk_regs, the leaf of u_rsqrt/pivot_target\[0\]$_DFF_P_
   [INFO FLW-0955] eco: u_regs/sticky_clamped$_SDFF_PN0_ joins chain 3 after u_rsqrt/pivot_target\[0\]$_DFF_P_
   [INFO FLW-0963] eco: input reg_req_wdata[2] buffered by eco_port18486
   [INFO FLW-0961] eco: hold -5.2 ps at u_regs/reg_rsp_data\[2\]$_SDFF_PN0_/D, eco_hold18491 added
   [INFO FLW-0961] eco: hold -2.8 ps at u_regs/request_clear_clamped$_DFF_P_/D, eco_hold18492 added
   ...
   [INFO FLW-0961] eco: hold 61.4 ps at u_regs/request_clear_clamped$_DFF_P_/D, eco_hold18499 added
   [INFO FLW-0956] eco: 91 cells added, 39 removed, 0 moved

The copied cone is 75 gates. Of the 39 removed cells, 21 are the inverters that fed ``first_magnitude`` from the pivot register's QN, and the rest is the leading-zero count and range check of the frozen first stage. Both new flops sit in the clamp region, and the nearest registers on their clock are pivot registers, so they join the pivot registers' leaves and chain 3 (942 flops, now 944).

.. list-table:: Cells
   :header-rows: 1

   * - Cells
     - Placed database
     - Clock tree database
   * - copied gates
     - 75
     - 75
   * - new flops (``SDFHx1``)
     - 2
     - 2
   * - port buffer (``BUFx4f``)
     - 1
     - 1
   * - drive buffers (``BUFx4f``)
     - 5
     - 4
   * - hold buffers (``BUFx2``)
     - 3
     - 9
   * - added, in total
     - 86
     - 91
   * - removed
     - 39
     - 39
   * - frozen cells moved
     - 0
     - 0

The drive buffers serve the register request logic of ``zfp_lane_regs`` (``request_valid``, ``request_write``, ``request_address``) near the north edge, whose outputs now also reach the copied status logic in the clamp region, about 100 um away. The patched synthesis re-mapped that logic, so its decode was copied rather than reused. Seven of the nine hold buffers hold the path from ``reg_req_wdata[2]`` to ``request_clear_clamped`` to its 70 ps.

.. list-table:: Timing (ps)
   :header-rows: 1

   * - Figure
     - Placed, frozen
     - Placed, ECO
     - Tree, frozen
     - Tree, ECO
   * - pivot register to first stage, setup at SS
     - 841.9
     - 669.9
     - 815.3
     - 665.1
   * - pivot register to first stage, hold at FF
     - 22.4
     - 22.4
     - 21.5
     - 21.5
   * - rewired and new register inputs, setup at SS
     - 802.0
     - 513.6
     - 775.8
     - 394.3
   * - rewired and new register inputs, hold at FF
     - 33.2
     - 32.0
     - -24.8
     - 23.7
   * - lane, worst setup at SS
     - 122.4
     - 122.4
     - 20.1
     - 20.1
   * - lane, worst hold at FF
     - -13.0
     - -13.0
     - -64.5
     - -64.5
   * - slew limit violations
     - 0
     - 0
     - 14
     - 14

The worst clamped path runs from ``pivot[16]`` through the copied compare and the leading-zero count into ``first_zero_pairs[0]``, 12 gates and 372.5 ps after the register output on the clock tree database, against 6 gates and 195.8 ps on the frozen path from ``pivot[4]``. The pivot path keeps 665.1 ps of setup slack, 150.2 ps less than the frozen path. The lane's worst figures do not move. The frozen tree database already missed hold at ``reg_rsp_data[2]`` (-24.8 ps), and the ECO's cone into it leaves 23.7 ps. The worst setup at the patched inputs, 394.3 ps, is the port path into ``request_clear_clamped`` behind its hold buffers.

Top
---

The ECO lane's views were written from the clock tree ECO database, one corner a session (``make eco-lane-views ECO_VIEW_STAGE=4_cts``), and the frozen top's global-route database was timed with them and with the frozen lane's views of 09:33 (``make eco-top-check ECO_TOP_STAGE=5_1_grt``, global-route parasitics). Only ``reg_req_wdata[2]`` differs between the two views, which the frozen lane leaves unread (capacitance 0, no arc). The frozen top has no hold buffers on that bit of its spine. With the flow's margin in the lane (23.7 ps), the top missed hold there::

   u_lane1/reg_req_wdata[2] (zfp_lane)   675.8  648.4  -27.4 (VIOLATED)

The path from a newly read port now keeps 70 ps in the lane, and the pin's hold requirement at FF fell from 141.2 and 146.2 ps (rise and fall) to 93.8 and 97.4 ps, against 209.0 and 217.3 ps on ``reg_req_wdata[1]``. The pin's input capacitance is 1.7 fF behind the port buffer, against 20.3 fF when the new load hung on the port directly.

.. list-table:: Frozen top at global route (ps)
   :header-rows: 1

   * - Figure
     - Frozen lane views
     - ECO lane views
   * - top, worst setup at SS
     - -70.7
     - -70.7
   * - top, worst hold at FF
     - 5.3
     - 5.3
   * - into the lanes' ``reg_req_*``, hold at FF
     - 17.2
     - 17.2
   * - into ``reg_req_wdata[2]``, hold at FF
     - not timed
     - 21.4
   * - into ``reg_req_wdata[2]``, setup at SS
     - not timed
     - 535.1

The setup miss at SS belongs to the frozen top at global route and is the same with either view. The abstract LEF of the ECO lane equals the frozen lane's.

Checks
------

Sign-off runs from the patched copy (``make eco-lane-signoff``), whose bench reads the patched cases, with ``-D variant=... -D stage=...`` for an earlier database.

.. list-table::
   :header-rows: 1

   * - Database
     - Checks
     - Result
   * - clock tree ECO, final script
     - structure, frozen, equiv, rtl, gatesim, placement, grid, size, macros
     - passed (gatesim 4 of 4 items, 974 s)
   * - clock tree ECO, an earlier run
     - grid
     - failed with 16 supply pins of the repair buffers on no net (inserted after the script's ``global_connect``), and passed once the script connected them
   * - placed ECO, before the port buffer and margin
     - structure, frozen, equiv
     - passed
   * - placed ECO on the first build (same netlist)
     - design, crossings, bench, rtl, gatesim
     - passed

``frozen`` passes with the 39 removed cells and the two new flops under ``except`` (``make eco-frozen-except`` prints the list from the script's cell report). Its own count agrees with the script's: ``cells_added`` 91, ``cells_removed`` 39, ``cells_moved`` 0. ``equiv`` proves the ECO netlist against the patched synthesis, and ``rtl`` against the patched RTL (7 of 24,410 points, all in the multipliers, rest on random cycles). The scan shift check (``make scan-check-lane CHECK_STAGE=placed LANE_OUT=build/eco/lane/results/asap7/zfp_lane/3_place``) passed on the placed ECO netlist with its own chain file::

   scan: lane, 8 chains, 7541 flops, longest 944, 1904 shifts
   scan: PASS, 8 chains intact and in the order of the chain files

Not run
-------

The frozen lane did not reach global or detailed routing in time. Its global route was stopped twice in its overflow iterations, and its routed database (``6_final.odb``) did not exist. The routing round of the script (incremental global route, detailed route of the touched nets, fill), the final report, GDS, netlist, SPEF, the views of the routed ECO lane and the full sign-off run (``make eco-lane``, ``eco-lane-views``, ``eco-lane-signoff``) were therefore not run on the lane. The routing steps were run once, in a scratch session, on the ORFS example ``gcd`` in ASAP7 with one inserted buffer: incremental global route from the loaded ``6_final.odb``, the locked legalisation, ``dbWire_destroy``, ``detailed_route`` (0 violations) and ``filler_placement``. No DRT-1231 stop was met, so the retry for it has not run. The ``frozen`` check has not seen the fillers of a routed database. The top's ECO GDS (``make eco-top``) and its sign-off need the routed top, which does not exist either. Mutants and coverage were not run on the ECO revision.
