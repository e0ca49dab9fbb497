Four-state reset simulation
===========================

``make reset-check`` simulates the RTL of ``zfp_top`` with the macro and clock gate models in Icarus Verilog. Every register and SRAM word starts unknown, and every input is driven to a known idle value (``s_axis_tvalid`` 0, ``m_axis_tready`` 1, ``map_rd_en`` 0, ``scan_en`` 0). Both resets are asserted at time 0 and released together after 4 cycles of ``mac_clk``, the shortest hold that the Loches-ZFP interface allows (section "Resets"). The bench (``tests/xcheck/zfp_xcheck_tb.sv``) then idles for 400 ``core_clk`` cycles and samples each control output on every falling edge of its own clock from the release on.

Icarus has no support for the array constants of ``rtl/zfp_program_pkg.sv``, packed or unpacked. ``scripts/reset_xcheck.py`` therefore copies the RTL into ``build/checks/xcheck/rtl`` and rewrites the copy: each table becomes one flat vector with element 0 in the lowest bits, and each ``NAME[i][j]`` in the other files becomes the matching indexed part select. The generated package and the RTL in ``rtl/`` are not touched.

Results
-------

.. list-table::
   :header-rows: 1

   * - Outputs checked
     - Samples each
     - Unknown samples
   * - ``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast``
     - 283
     - 0
   * - ``map_rd_valid``
     - 400
     - 0
   * - ``tone_out_valid``, ``pre_out_valid``, ``reg_rsp_valid``, ``tone_done``, ``tone_credit`` of ``u_lane0`` to ``u_lane3``
     - 400
     - 0

From the run::

   xcheck: 11 program tables flattened for Icarus, 22 RTL files
   xcheck: 24 of 24 control outputs unknown at 0.1 ns
   xcheck: resets released at 6.664 ns
   xcheck: PASS, every control output known after reset

The whole check takes 6 s.

Bad input
---------

``make reset-check-fault`` runs the same bench on a copy in which the reset of ``held`` is removed from ``zfp_lane_input.sv``. The target succeeds only if the check fails for unknown outputs::

   xcheck: fault: reset of held removed from zfp_lane_input.sv
   xcheck: u_lane0.tone_credit      X or Z in 7 of 400 samples, first at 14.112 ns
   xcheck: u_lane1.tone_credit      X or Z in 7 of 400 samples, first at 14.112 ns
   xcheck: u_lane2.tone_credit      X or Z in 7 of 400 samples, first at 14.112 ns
   xcheck: u_lane3.tone_credit      X or Z in 7 of 400 samples, first at 14.112 ns
   xcheck: FAIL: control outputs unknown after reset, see build/checks/xcheck_fault/sim.log

Limits
------

Icarus resolves an unknown ``if`` condition to the ``else`` branch, so a register whose reset is taken through an unknown select can look known here. The check covers the control outputs named above and no datapath output, because datapath registers are not reset by design. The RTL simulated is a rewritten copy, and the rewrite of the program tables is checked only by the element counts and widths that it compares.
