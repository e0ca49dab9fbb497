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
