Targets outside sign-off, on the placed databases
=================================================

``scripts/check_targets.py`` measures the specification's targets that ``signoff`` does not judge. The database figures are taken in OpenROAD's Python, the east read latency comes from a short Icarus simulation of ``zfp_top`` (``tests/latency/zfp_latency_tb.sv``), and the lane trace is ``make trace``. The final databases do not exist yet, so the run used the placed ones of the 112 x 208 um lane and the 3:1 top::

   make targets-check CHECK_STAGE=placed LANE_OUT=build/checks/snapshot/lane TOP_OUT=build/checks/snapshot/top

The flows in ``build/lane`` and ``build/top`` are rerun often, so their floorplan and placed databases and chain files were copied into ``build/checks/snapshot`` to keep one set of inputs for every check. The top was placed with the lane's 112 x 208 um abstract.

Results
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Result
   * - lane utilization, ``2_1_floorplan.odb``
     - starting target 50%
     - 49.6% (cells 9,795 um2, SRAMs 1,685 um2, core 23,134 um2)
     - reported
   * - top utilization, ``2_1_floorplan.odb``
     - starting target 52%
     - 26.5% (cells 1,892 um2, SRAMs 11,236 um2, core 142,781 um2 less 93,184 um2 of lanes)
     - reported
   * - channels between lanes
     - at most 12 um
     - 8.000, 8.000, 8.000 um
     - pass
   * - top core aspect
     - 2.8 to 3.2, long west to east
     - 3.00:1 (654.5 x 218.2 um)
     - pass
   * - lane SLVT share, ``3_place.odb``
     - at most 28% of cells
     - 15.5% (10,510 of 67,694 cells)
     - pass
   * - top SLVT share, ``3_place.odb``
     - at most 28% of cells
     - 3.0% (402 of 13,401 cells)
     - pass
   * - east read latency
     - ``map_rd_valid`` 8 cycles after ``map_rd_en``
     - 12 reads, 12 answers, each 8 cycles later
     - pass
   * - lane trace
     - every bench run matches the first release
     - 40 digests match ``tests/trace/base.digests``
     - pass

From the run::

   targets: top core aspect: 3.00:1 (654.5 x 218.2 um) (2.8 to 3.2, west to east): pass
   targets: lane SLVT share: 15.5% (10,510 of 67,694 cells) (at most 28% of cells): pass
   targets: east read latency: 12 reads, 12 answers, 0 cycles with map_rd_valid unknown, each 8 cycles (map_rd_valid 8 cycles after map_rd_en): pass
   targets: 31 s
   TARGETS PASS: 8 measured

Utilization counts every cell except taps, and a floorplan database is accepted only if every flop in it is a scan flop. The SLVT share counts logic cells by name (``_SL``), taps and macros aside. The latency bench issues six back-to-back reads and six reads spaced by 1 to 16 cycles after reset, and fails on a missing, early, late or unknown ``map_rd_valid``.

The top's utilization is half its starting target, because the top core keeps 3:1 around lanes that came out of synthesis wider than planned. The utilization target is only reported.

Bad inputs
----------

``make targets-check-fault`` runs each check alone on a bad input and succeeds only if every one fails. The databases are changed in memory and never written back.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Reported
   * - utilization
     - the lane floorplan database is missing
     - ``no database build/checks/snapshot/lane/2_1_floorplan.odb.missing``
   * - channels
     - ``u_lane1`` moved 5 um east
     - 13.000, 3.000, 8.000 um
   * - aspect
     - the core narrowed to 2:1
     - 2.00:1 (436.3 x 218.2 um)
   * - SLVT share
     - LVT cells of the lane swapped to SLVT up to 30%
     - 30.0% (20,308 of 67,694 cells)
   * - east read latency
     - a copy of ``zfp_map_port.sv`` with one more register ahead of the east input register
     - 12 reads, 12 answers, answered 9 cycles later
   * - lane trace
     - ``scripts/lane_trace.py check --corrupt``
     - ``lane_trace: FAIL``

The fault run took 52 s.

Not checked
-----------

The figures must be taken again on the final databases (``make targets-check`` with no overrides reads ``6_final.odb`` of both levels). Routing and timing repair will change the cell counts and the SLVT share. The trace bench is built by ``scripts/lane_trace.py`` with 4 compile jobs, which this check does not control.
