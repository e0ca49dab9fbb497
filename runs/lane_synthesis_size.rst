Lane size after the first synthesis
===================================

The lane was synthesized as soon as its RTL elaborated, with the settings of ``flow/lane/config.mk`` (``CORNER = WC``, LVT and SLVT, no adder map, ``SYNTH_ARGS = -noabc``, hierarchical). The design plan sized the lane for 27,000 cells and 4,050 um2 of cells, and took a core of 78 x 146 um at 50%. The synthesized netlists were two to three times larger, so the lane cannot be built in that outline.

.. list-table::
   :header-rows: 1

   * - RTL
     - Cells
     - Cell area (um2)
     - Cells and SRAMs (um2)
     - Share of a 78 x 146 um core
   * - plan estimate
     - 27,000
     - 4,050
     - 5,736
     - 50%
   * - lane RTL as first elaborated
     - 97,569
     - 12,260
     - 13,911
     - 122%
   * - interim lane RTL, an hour later
     - 67,203
     - 9,103
     - 10,754
     - 94%
   * - first RTL release (5653b23)
     - 69,587
     - 9,261
     - 10,912
     - 96%

From ``reports/asap7/zfp_lane/base/synth_stat.txt`` of the first netlist::

   Chip area for module '\zfp_lane_regfile$zfp_lane.u_regfile': 5590.832220
   Chip area for module '\zfp_lane_cmac$zfp_lane.g_cmac[0].u_cmac': 1747.238040
   Chip area for top module '\zfp_lane': 13911.304200

Cause
-----

The register file is the largest unit by far. It holds 3 slots x 30 entries x 40 bits (3,600 flops), and each of its nine multiply-accumulate operand ports, the reciprocal square root port and the store port is an AND-OR tree over all 90 entries of its slot group. In the first netlist this took 42,399 cells and 5,591 um2, more than the plan's whole lane, made of 20,000 AO22 and AO221 cells and 6,766 buffers. Each complex multiply-accumulate unit took about 14,800 cells and 1,750 um2. Both are properties of the RTL structure, so they are reported to the RTL engineers. ``ABC_AREA = 1`` was tried once on the first netlist and made it larger (140,369 cells, 17,834 um2), so the flow keeps the speed script.

Fix in the flow
---------------

The lane keeps the plan's height of 146 um, and its width now follows from the synthesized area. ``flow/lane/outline.tcl`` runs before the floorplan is made, adds the growth of each flop into its scan twin, and sets the die width so that cells and SRAMs fill 50% of the core. With the first RTL release this gives 159 x 146 um, about twice the planned width, so the top outline grows with it (four lanes of 159 um in place of 78 um). The outline is fixed at RTL freeze, as the plan says.

Not settled here
----------------

The lane width is a plan change that the top's outline and aspect ratio depend on. The specification's cell ceiling for the lane (54,000, twice the estimate) is exceeded by every netlist so far, which the ``size`` check of sign-off will report.
