Pivot clamp ECO on the lane database
====================================

The pivot clamp was applied by script to the frozen lane's databases. ``eco/lane_eco.tcl`` runs through the ORFS ``run`` target with the lane's own configuration, on a copy of the frozen database in ``build/eco/lane/start``. The patched RTL is synthesized by the lane's synthesis into ``build/eco/lane/synth`` (``make eco-synth``), with ``LANE_RTL`` pointing at the patched copy from ``make eco-tree``.

Method
------

The script reads the frozen netlist (``1_synth.odb`` of the frozen lane) and the patched one beside the database. Both are labelled structurally, so that a net carries one id if it has the same gates over the same register outputs and ports in either netlist. A random simulation over these ids, with equal values on equal register outputs and ports, then finds the register, macro and output port inputs whose function differs. Half of the 2,048 patterns are biased towards 0 or 1, so that the wide compares of the clamp are exercised. The patched synthesis re-maps the whole of ``zfp_lane_rsqrt`` and ``zfp_lane_regs``, and a structural compare alone flagged 1,004 register inputs in four units, most of them behind the re-mapped outputs of the reciprocal square root. The simulation leaves 29::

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

New cells start at the mean place of their placed neighbours, inside the clamp region, and join its group. Every frozen cell is locked while ``detailed_placement`` runs, and unlocked after it. A net that the patch loads beyond its slew or capacitance limit gets a ``BUFx4f`` beside its driver for its new loads. A patched register input below the flow's 15 ps hold margin at FF gets ``BUFx2`` delay buffers.

Runs
----

The frozen lane was rebuilt twice during this work, on unchanged lane RTL and an identical synthesized netlist. The figures below are from its third build, whose placed database dates from 09:05 and whose clock tree database from 09:30. The script ran on a copy of each (``make eco-lane-early ECO_EARLY=3_place`` and ``ECO_EARLY=4_cts``, 4 threads, 4 and 9 minutes). Timing uses ``constraints/zfp_lane_func.sdc`` with the 5% derates and placement parasitics, at SS for setup and FF for hold. The placed database has ideal clocks, the clock tree database propagated ones.

The same 29 inputs were found on both databases, and the same cells were copied and removed::

   [INFO FLW-0952] eco: 39 cells of the frozen cones removed
   [INFO FLW-0953] eco: 77 cells placed in eco_clamp
   [INFO FLW-0954] eco: u_regs/request_clear_clamped$_DFF_P_ clocked from clknet_leaf_3_core_clk_regs, the leaf of u_rsqrt/pivot_valid$_SDFF_PN0_
   [INFO FLW-0955] eco: u_regs/request_clear_clamped$_DFF_P_ joins chain 3 after u_rsqrt/pivot_valid$_SDFF_PN0_
   [INFO FLW-0954] eco: u_regs/sticky_clamped$_SDFF_PN0_ clocked from clknet_leaf_4_core_clk_regs, the leaf of u_rsqrt/pivot_target\[0\]$_DFF_P_
   [INFO FLW-0955] eco: u_regs/sticky_clamped$_SDFF_PN0_ joins chain 3 after u_rsqrt/pivot_target\[0\]$_DFF_P_
   [INFO FLW-0961] eco: hold -5.2 ps at u_regs/reg_rsp_data\[2\]$_SDFF_PN0_/D, eco_hold18490 added
   [INFO FLW-0961] eco: hold -8.9 ps at u_regs/request_clear_clamped$_DFF_P_/D, eco_hold18491 added
   [INFO FLW-0956] eco: 85 cells added, 39 removed, 0 moved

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
   * - drive buffers (``BUFx4f``)
     - 5
     - 4
   * - hold buffers (``BUFx2``)
     - 0
     - 4
   * - added, in total
     - 82
     - 85
   * - removed
     - 39
     - 39
   * - frozen cells moved
     - 0
     - 0

The drive buffers serve the register request logic of ``zfp_lane_regs`` (``request_valid``, ``request_write``, ``request_address``), whose outputs now also reach the copied status logic in the clamp region, about 40 um away. The patched synthesis re-mapped that logic, so its decode was copied rather than reused.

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
     - 550.3
     - 775.8
     - 480.1
   * - rewired and new register inputs, hold at FF
     - 33.2
     - 31.2
     - -24.8
     - 19.0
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

The worst clamped path runs from ``pivot[16]`` through the copied compare and the leading-zero count into ``first_zero_pairs[0]``, 12 gates and 372.5 ps after the register output on the clock tree database, against 6 gates and 195.8 ps on the frozen path from ``pivot[4]``. The pivot path keeps 665.1 ps of setup slack, 150.2 ps less than the frozen path. The frozen lane's worst figures do not move. The frozen tree database already missed hold at ``reg_rsp_data[2]`` (-24.8 ps), and the ECO's input to it leaves 19.0 ps.

Checks
------

Sign-off runs from the patched copy (``make eco-lane-signoff``), whose bench reads the patched cases, with ``-D variant=... -D stage=...`` for an earlier database.

.. list-table::
   :header-rows: 1

   * - Database
     - Checks
     - Result
   * - clock tree ECO
     - structure, frozen, equiv, rtl, gatesim, placement, size, macros, grid
     - all passed. grid failed once with 16 supply pins of the repair buffers on no net (inserted after the script's ``global_connect``), and passed after the script connected them.
   * - placed ECO
     - structure, frozen, equiv
     - passed
   * - placed ECO on the first build (same netlist)
     - design, crossings, bench, rtl, gatesim
     - passed

``frozen`` passes with the 39 removed cells and the two new flops under ``except`` (``make eco-frozen-except`` prints the list from the script's cell report). Its own count agrees with the script's: ``cells_added`` 85, ``cells_removed`` 39, ``cells_moved`` 0. ``equiv`` proves the ECO netlist against the patched synthesis, and ``rtl`` against the patched RTL (7 of 24,410 points, all in the multipliers, rest on random cycles). The scan shift check (``make scan-check-lane CHECK_STAGE=placed LANE_OUT=build/eco/lane/results/asap7/zfp_lane/3_place``) passed on the placed ECO netlist with its own chain file::

   scan: lane, 8 chains, 7541 flops, longest 944, 1904 shifts
   scan: PASS, 8 chains intact and in the order of the chain files
