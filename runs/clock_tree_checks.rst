Clock tree measurement and the checks' faults
=============================================

``scripts/clock_tree.tcl`` measures each level's clock tree in one corner per session, and ``make clock-tree`` runs it for both levels at SS and FF. ``make targets-check`` judges the lane's insertion at SS against the plan's 200 ps and reports the skew of each level (design plan, section "Clock trees"). The routed databases do not exist yet, so the script was run on the lane's ``4_cts.odb`` of the current layout run, with placement parasitics and clock wires estimated on M5::

   make clock-tree-lane CHECK_STAGE=cts

Per-pin arrival
---------------

The arrival at a register clock pin is read with ``get_property $pin arrival_min_rise`` and ``arrival_max_rise``. On the lane, these matched the clock paths that ``report_checks -format full_clock_expanded`` prints for the same register: 289.7 ps early (setup capture) and 331.4 ps late (hold capture) for ``g_cmac[0].u_cmac/operand_c[28]``. The property must be read after a full timing update, because this OpenSTA crashes when a pin's arrival is read before one. ``all_registers -clock_pins`` leaves out the SRAMs' write clocks, which launch nothing, so the script adds every clock pin of the SRAMs and of the lanes itself.

Note that the property gives the delays of the clock nets with ideal clocks as well. Estimated parasitics leave out the clock nets while the clocks are ideal, so a run with ``CLOCK_IDEAL`` on a placed database measures only the cells and pin loads of the net as placed.

Lane, ``4_cts.odb``
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - register sinks
     - 7,539
     - 7,539
   * - insertion, min / mean / max
     - 265.7 / 295.8 / 334.8 ps
     - 174.3 / 195.9 / 231.6 ps
   * - skew at the registers
     - 69.1 ps
     - 57.3 ps
   * - SRAM clock pins (12)
     - 241.4 to 260.7 ps
     - 168.5 to 187.3 ps

The lane misses the plan's 200 ps at SS by 134.8 ps at its latest register, so ``make targets-check`` fails on it::

   targets: lane clock insertion: 265.7 / 295.8 / 334.8 ps min / mean / max over 7,539 registers (lane at most 200 ps at SS, latest register): FAIL
   targets: lane core_clk skew at SS: 69.1 ps over 7,539 registers, SRAM clock pins 241.4 to 260.7 ps (reported, no limit in the plan): reported

Top, separate build
-------------------

The layout run has no top database yet. To exercise the top's branch, a top was synthesized, placed and given its tree in a separate build, on lane views written from the lane's ``4_cts.odb`` by the steps of ``flow/lane/write_views.tcl``. Its figures say nothing about the layout run's top and are given only to show what the script reports. Each lane clock pin counts as one sink, whose registers span the pin's arrival plus the view's shortest (249.0 ps) to longest (385.5 ps) clock tree path at SS::

   core_clk: 2071 register sinks (4 of them lane pins), insertion min 828.9  mean 942.4  max 1029.0 ps, skew 200.2 ps
     u_lane0/core_clk         pin 611.6 ps, lane registers 860.6 to 997.0 ps
     8 SRAM clock pins, insertion 844.9 to 912.1 ps
   mac_clk: 997 register sinks, insertion min 185.9  mean 193.9  max 199.2 ps, skew 13.4 ps

The same script was run in ``sta`` on the netlists and SPEF that ``scripts/placed_views.tcl`` writes from the two ``4_cts.odb``, which exercises the branch that the final views will take. The lane gave 302.2 / 334.3 / 402.5 ps and the top 1,103.7 ps of mean core_clk insertion. These are higher than the figures above because ``placed_views.tcl`` estimates clock wires with the kit's generic clock resistance, which is 2.7 times that of M5.

Faults
------

Each new check was run once on a bad input and failed.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - insertion
     - core_clk 300 ps late at every register, in memory
     - FAIL, 565.7 / 595.8 / 634.8 ps
   * - skew
     - the lane's floorplan database, which has no tree
     - FAIL, no clock buffer drives a register of core_clk
   * - flat timing, placed views, ideal clocks
     - the last top cell on the worst setup path into ``u_lane0`` (``input752``, ``BUFx2``) derated 17.6-fold late
     - FAIL, top to lane setup -532.6 ps against +508.8 ps without the fault
   * - flat timing, ``4_cts.odb`` views, propagated clocks
     - the same, here ``hold11746`` (``BUFx2``) derated 28.7-fold late
     - FAIL, top to lane setup -558.5 ps against +10.4 ps without the fault

The insertion fault fails on a lane that already fails, so it shows only that the judgement reads the figure. No database in this run meets 200 ps.

The first flat timing fault ran on the placed views (``CHECK_STAGE=placed``, ideal clocks) of the lane's ``3_place.odb`` and a top placed for this purpose in a separate build on lane views written from the lane's floorplan database. Without the fault, the four sessions miss only hold inside the top and inside the lanes at SS and FF in mode ``func`` (-6.3 and -12.9 ps at worst), as expected before the trees. ``make targets-check-fault`` failed all eight checks on their bad inputs.

The second ran with ``CHECK_STAGE=cts`` on views of the lane's ``4_cts.odb`` and of the separate top's, so the clocks were propagated through both trees and the top-to-lane paths saw the lanes' own insertion. A session took about 20 minutes there, against about 5 with ideal clocks. Mode ``func`` ran at SS and FF, and the two ``shift`` sessions were stopped for time. The slack figures of that top are not the project's, but the FF session shows what the flat run is for: its worst top-to-lane hold was -322.1 ps, from ``u_map_port.pre_rd_addr[4]`` into ``u_lane0/u_store/request_address[4]``, a path that the top's own timing against the lane's view does not see in that form.

Not covered
-----------

No final database exists, so neither ``clock_tree.tcl`` nor the flat timing has read a routed netlist with extracted SPEF. The top's tree was measured only on a top of a separate build, not on the layout run's own top.
