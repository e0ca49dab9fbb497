Loches-ZFP integration notes
============================

Loches-ZFP is delivered as one hard block, ``zfp_top``, with a core of about 646 x 215 um that contains four hardened lanes. The SoC carries three copies, one per radio. The ports, registers and packets are given in the Loches-ZFP interface, and the floorplan, clocking and budgets in the Loches-ZFP design plan.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Shift
     - Pin
   * - ``core_clk``
     - 850 MHz (1.176 ns)
     - 100 MHz (10 ns)
     - middle of the north edge
   * - ``mac_clk``
     - 600 MHz (1.666 ns)
     - 100 MHz (10 ns)
     - west edge

The two clocks are asynchronous, and no phase or frequency relation between them is assumed. Every crossing is synchronized inside the block. The clock insertion delay of the block is carried in its Liberty view.

Resets
------

``core_rst_n`` and ``mac_rst_n`` are active low and may be asserted asynchronously, each alone or both together. They are synchronized inside the block in their own domains. The hold time, the effect of each reset and the behaviour of the streams around a reset are given in the Loches-ZFP interface, section "Resets".

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Input and output delay (maximum)
     - Driver
     - Load
   * - ``s_axis_*``, ``m_axis_*``
     - west
     - ``mac_clk``
     - 800 ps
     - ``BUFx4_ASAP7_75t_R``
     - 10 fF
   * - ``map_*``
     - east
     - ``core_clk``
     - 470 ps
     - ``BUFx4_ASAP7_75t_R``
     - 4 fF
   * - every other port, and every port in shift mode
     -
     - its clock
     - 40% of the period
     - ``BUFx4_ASAP7_75t_R``
     - 4 fF

The minimum delays are 0 ps. The stream and mapper ports are registered next to their pins inside the block.

Power
-----

The SoC feeds the block from horizontal M8 VDD and VSS straps at a pitch of 40 um or less, which cross the top's vertical M7 straps. The block's static drop budget is 3% of each rail at the nominal 0.70 V, measured from those crossings: 2.0% in the top's grid and 1.0% inside each lane. Drop in the SoC's grid above M8 is outside the block's budget.

.. list-table:: Power at TT, from the recorded sign-offs of 2026-12-24 with the testbench's workload
   :header-rows: 1

   * - Part
     - Power (mW)
   * - one lane (``zfp_lane``; lane sign-off, runs/lane_rebuild_scan_en.rst)
     - 58.1, of which 12 in its six SRAMs (estimate)
   * - the top's own logic and SRAMs (derived: 287.3 - 4 x 58.1)
     - about 55, of which 32 in its eight SRAMs (estimate)
   * - one block (``zfp_top`` with its four lanes; top sign-off, runs/top_rebuild.rst)
     - 287.3 (about 410 mA at 0.70 V)
   * - three blocks (derived)
     - about 862 (about 1.23 A at 0.70 V)

The top's figure covers the whole block: sign-off counts each lane instance at the lane's own run's power. The SRAM shares rest on typical-only SRAM models and are estimates.

Routing layers
--------------

The block uses M1 to M7, and the lanes inside it M1 to M6. Nothing of the block lies above M7. The SoC must not route over the block below M8, and it may use M8 and above, where it also places the power straps.

Scan
----

The block is full scan with 40 chains on ``scan_in[39:0]`` and ``scan_out[39:0]``, all on the south edge. Chains 0 to 7 hold the top's own flops and chains ``8k+8`` to ``8k+15`` those of lane ``k``. Shift runs at 100 MHz with both clocks at 10 ns and ``scan_en`` = 1. ``scan_en`` is also the test enable of every clock gate, and it must be 0 in functional operation. The order of the flops in every chain is delivered with the views.

Hand-off views
--------------

Both revisions are delivered: the base (``zfp_top`` with ``zfp_lane``) and the ECO revision with the pivot clamp (``zfp_top_eco`` with ``zfp_lane_eco``). They have the same outline, pins and clock tree. In the ECO revision bit 2 of ``LANE_STATUS`` reports a clamped pivot.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the block with its four lanes
   * - LEF
     - abstracts of the block and of the lane
   * - Liberty
     - timing views of the block and of the lane, one per corner (SS and FF)
   * - netlist
     - Verilog of the block and of the lane, with scan
   * - SPEF
     - parasitics of the block and of the lane, one per corner
   * - SDC
     - constraints of the block, one per mode (``func`` and ``shift``), in plain SDC: each port delay is a number that counts from the clock pin of a named register, the one nearest the tree's mean arrival
   * - scan chains
     - flop order of the 40 chains

``make handoff-top`` and ``make handoff-eco-top`` write the block's LEF, its Liberty at SS and FF and its SDC of each mode from the final database of each revision, and check that every view above is there and that each SDC loads in a plain STA session; ``make signoff`` runs both.

Estimates
---------

The feedback SRAMs (``fakeram_256x128``) and the precoder SRAMs (``fakeregfile_128x64``) have typical-only Liberty views. Their timing is derated by 10% at every corner, so every timing figure through an SRAM is an estimate. The SRAM power (4 mW and 2 mW per macro) and the static drop computed from it are estimates as well.
