Flat timing across the hierarchy, on the placed netlists
========================================================

``make flat-timing`` times the top with its four lanes in OpenSTA. The top's netlist and the lane's netlist are read together and linked with ``zfp_lane`` as a module, so each of ``u_lane0`` to ``u_lane3`` is timed through its own cells and never through the lane's Liberty view. The top's SPEF is read plainly and the lane's SPEF once for each lane with ``read_spef -path``. Each session loads one corner (SS or FF) and one of the top's SDCs (``zfp_top_func.sdc`` or ``zfp_top_shift.sdc``), so the target runs four sessions. The lane's 10% derate of its typical-only SRAMs is added after the top's SDC, which times the lane as a macro and leaves it out.

Every path is put in one of five sections by where it starts and ends. Ports count as the top.

.. list-table::
   :header-rows: 1

   * - Section
     - From
     - To
   * - inside the top
     - top cells and inputs
     - top cells and outputs
   * - inside lanes
     - lane ``k``
     - the same lane
   * - top to lane
     - top cells and inputs
     - any lane
   * - lane to top
     - any lane
     - top cells and outputs
   * - lane to lane
     - lane ``k``
     - any other lane

A session fails on a negative setup or hold slack in any section, on a section with no path, on a missing netlist or SPEF, and on a driver with loads but no parasitics.

Inputs
------

The routed netlists and their SPEF do not exist yet. The run used netlists and placement estimates of the parasitics (``estimate_parasitics -placement``) written by ``scripts/placed_views.tcl`` from the placed databases of the 112 x 208 um lane and the 3:1 top in ``build/checks/snapshot``. There is no clock tree, so the clocks are ideal (``FLAT_IDEAL_CLOCKS``)::

   make flat-timing CHECK_STAGE=placed LANE_OUT=build/checks/snapshot/lane TOP_OUT=build/checks/snapshot/top

One SPEF of each level serves both corners, because the kit has one set of extraction rules. Of the 252 drivers without parasitics, none has a load (unread bits of the stream and register ports). The four sessions took 18.7 min together.

Results
-------

Worst slack of each section, in ps.

.. list-table:: Mode ``func``
   :header-rows: 1

   * - Section
     - Setup at SS
     - Hold at SS
     - Setup at FF
     - Hold at FF
   * - inside the top
     - 167.7
     - -6.4
     - 465.5
     - -12.4
   * - inside lanes
     - 17.0
     - 27.4
     - 453.8
     - -12.5
   * - top to lane
     - 607.4
     - 11.9
     - 634.3
     - 1.5
   * - lane to top
     - 532.6
     - 86.9
     - 599.2
     - 40.5
   * - lane to lane
     - 740.0
     - 97.8
     - 904.4
     - 46.2

.. list-table:: Mode ``shift``
   :header-rows: 1

   * - Section
     - Setup at SS
     - Hold at SS
     - Setup at FF
     - Hold at FF
   * - inside the top
     - 850.7
     - 40.5
     - 923.0
     - -3.5
   * - inside lanes
     - 8,967.3
     - 41.0
     - 9,364.3
     - 15.5
   * - top to lane
     - 5,901.5
     - 14.4
     - 5,929.3
     - 2.2
   * - lane to top
     - 5,827.6
     - 99.7
     - 5,894.2
     - 48.5
   * - lane to lane
     - 9,600.8
     - 227.6
     - 9,770.5
     - 118.8

From ``build/checks/flat/func_fast.log``::

   inside the top  hold        -12.4 ps  u_feedback.pending_data[20]$_DFF_P_/QN -> u_feedback.g_ram[6].u_sram.u_ram/wd_in[20]
   inside lanes    hold        -12.5 ps  u_lane0/u_store/write_word[186]$_SDFF_PN1_/QN -> u_lane0/u_store/g_sram[2].u_sram/u_sram/wdata_in[58]
   top to lane     hold          1.5 ps  scan_in[23] -> u_lane1/u_store/write_word[92]$_SDFF_PN1_/SI
   FLAT TIMING FAIL: 2 misses

Three of the four sessions fail, all on hold: into the SRAM write data of the top and of the lanes (``func`` at FF), from ``scan_in[4]`` into the mapper port's output register (``func`` at SS), and from the dispatch read address into a feedback SRAM (``shift`` at FF). The flows repair hold only after the clock tree, so these misses are expected at placement and say nothing yet about the routed design. Every setup slack is positive.

The hold of paths from the top into the lanes at FF is the first risk of the flat run (design plan, section "Clock trees"). With ideal clocks the lane's own insertion delay is missing from both sides, so the 1.5 ps above cannot judge it. The run must be repeated on the routed netlists and SPEF of both levels with propagated clocks, which is what ``make flat-timing`` does when no stage is given (``6_final.v`` and ``6_final.spef`` of each level, overridable with ``TOP_SPEF`` and ``LANE_SPEF``).

Checks of the check
-------------------

A session that read the lane's SPEF for ``u_lane0`` alone failed with ``loaded drivers have no parasitics, first u_lane1/_03_/Y`` and 2,157 partly annotated drivers. No session was run with a missing netlist or an empty section.
