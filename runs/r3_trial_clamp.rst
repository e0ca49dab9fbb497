Trial pivot clamp on the placed lane
====================================

The pivot clamp was inserted by hand into a copy of the placed lane of the first RTL release (``5653b23``, 159 x 146 um, 67,158 cells) and the path from the pivot register to the first stage of ``zfp_lane_rsqrt`` was timed before and after. The frozen path has 814.6 ps of setup slack at SS and 662.4 ps with the clamp. The base revision therefore keeps the 250 ps that design review finding R3 asks for, and the clamp leaves the path with positive slack.

Method
------

``make eco-trial-clamp ECO_PLACED=<3_place.odb>`` copies the database to ``build/eco/orfs`` and runs ``eco/trial_clamp.tcl`` through the ORFS ``run`` target with the lane's own configuration. The lane's database in its usual place was being rebuilt, so the copy was taken from the lane flow's saved 159 x 146 um run, whose own report gives the same 814.6 ps. Timing uses the slow corner (SS LVT and SLVT libraries), ``constraints/zfp_lane_func.sdc`` with its 5% derates and 35 ps setup uncertainty, ideal clocks and parasitics estimated from placement.

The pivot flops have only a QN output, so the clamp works on the inverted bits:

.. list-table::
   :header-rows: 1

   * - Part
     - Cells (LVT)
   * - compare, below = ``x[19]`` or ``x[18:8]`` all zero
     - ``AND4x1`` x 2, ``AND3x1``, ``NAND3x1``, ``NAND2x1``
   * - select, gated by the norm flag
     - ``AND2x2``, and a ``NAND2x1`` for the inverted select
   * - select buffer
     - ``BUFx6f``, 19 loads
   * - one gate per bit
     - ``OR2x2`` x 19, ``AND2x2`` on bit 8 (the floor's one bit)

Each pivot bit's first-stage loads are moved to the output of its gate. The scan input of the next flop stays on the register output. The 28 cells join the ``eco_clamp`` group, start at the centroid of the pivot registers and are legalized with ``detailed_placement`` inside the clamp region::

   clamp: 28 cells added at (57.938, 70.281) um
   Total Placement Failures:          0
   max displacement            1.2 u
   clamp: 2 placed cells moved by legalization

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen
     - With the clamp
   * - worst setup slack, pivot register to first stage, SS
     - 814.6 ps
     - 662.4 ps
   * - worst path
     - ``pivot[14]`` to ``first_nonpositive``
     - ``pivot[12]`` to ``first_nonpositive``
   * - data arrival at the endpoint
     - 289.9 ps
     - 442.2 ps
   * - cells added, placed cells moved
     -
     - 28, 2

The clamp itself takes 167.6 ps on the worst path: 78.0 ps in the compare, 58.1 ps in the select and its buffer and 31.4 ps in the gate. This is below the plan's 210 ps, which was taken before wires and without this cell choice. The slack falls by only 152.2 ps, because the register outputs now drive a light gate each and the strong ``OR2x2`` speeds up the first cell of the count.

Frozen::

   frozen: pivot to rsqrt first stage, worst setup slack 814.6 ps at slow
   80.7   80.7 ^ u_rsqrt/pivot[14]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   50.6  131.3 ^ u_rsqrt/_3557_/Y (AND4x1_ASAP7_75t_SL)
   65.6  197.0 ^ u_rsqrt/_3558_/Y (AND5x1_ASAP7_75t_L)
   53.5  250.5 ^ u_rsqrt/_4214_/Y (AND3x1_ASAP7_75t_L)
   38.5  289.0 ^ u_rsqrt/_4217_/Y (AO21x1_ASAP7_75t_L)
    0.9  289.9 ^ u_rsqrt/first_nonpositive$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
   -36.5 1104.5   library setup time
          814.6   slack (MET)

With the clamp::

   clamped: pivot to rsqrt first stage, worst setup slack 662.4 ps at slow
   74.4   74.4 ^ u_rsqrt/pivot[12]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   43.6  118.0 ^ eco_clamp_zero1/Y (AND4x1_ASAP7_75t_L)
   13.8  131.8 v eco_clamp_any/Y (NAND3x1_ASAP7_75t_L)
   20.7  152.4 ^ eco_clamp_below/Y (NAND2x1_ASAP7_75t_L)
   29.8  182.2 ^ eco_clamp_select/Y (AND2x2_ASAP7_75t_L)
   28.3  210.5 ^ eco_clamp_buffer/Y (BUFx6f_ASAP7_75t_L)
   31.4  242.0 ^ eco_clamp_bit14/Y (OR2x2_ASAP7_75t_L)
   41.8  283.7 ^ u_rsqrt/_3557_/Y (AND4x1_ASAP7_75t_SL)
   65.6  349.3 ^ u_rsqrt/_3558_/Y (AND5x1_ASAP7_75t_L)
   53.6  402.9 ^ u_rsqrt/_4214_/Y (AND3x1_ASAP7_75t_L)
   38.4  441.3 ^ u_rsqrt/_4217_/Y (AO21x1_ASAP7_75t_L)
    0.9  442.2 ^ u_rsqrt/first_nonpositive$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
   -36.5 1104.5   library setup time
          662.4   slack (MET)

Not covered
-----------

The trial holds the clamp of the pivot path only. The clamped pulse into ``zfp_lane_regs``, its sticky flop and the flop that holds the clear request were not inserted, so their path and the scan stitching of the new flops are not timed. The figures are at placement, with ideal clocks and estimated wires, and hold was not checked. The trial is a measurement on a copy and not the ECO script on the routed lane.
