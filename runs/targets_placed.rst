Targets outside sign-off, on the placed databases
=================================================

``scripts/check_targets.py`` measures the specification's targets that ``signoff`` does not judge. The database figures are taken in OpenROAD's Python, the east read latency comes from a short Icarus simulation of ``zfp_top`` (``tests/latency/zfp_latency_tb.sv``), and the lane trace is ``make trace``. The final databases do not exist yet, so the run used the placed ones::

   make targets-check CHECK_STAGE=placed LANE_OUT=build/checks/snapshot/lane TOP_OUT=build/checks/snapshot/top

The flows in ``build/lane`` and ``build/top`` were being rerun while the checks were written, so their floorplan and placed databases were copied into ``build/checks/snapshot`` to keep the inputs fixed. The top was placed on the interim lane abstract (157 x 146 um) described in the run record "Top placement on an interim lane abstract".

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
     - 49.9% (cells 9,795 um2, SRAMs 1,685 um2, core 23,030 um2)
     - reported
   * - top utilization, ``2_1_floorplan.odb``
     - starting target 52%
     - 34.2% (cells 1,892 um2, SRAMs 11,236 um2, core 130,072 um2 less 91,688 um2 of lanes)
     - reported
   * - channels between lanes
     - at most 12 um
     - 8.024, 8.024, 8.024 um
     - pass
   * - top core aspect
     - 2.8 to 3.2, long west to east
     - 5.32:1 (832.0 x 156.3 um)
     - fail
   * - lane SLVT share, ``3_place.odb``
     - at most 28% of cells
     - 15.6% (10,496 of 67,158 cells)
     - pass
   * - top SLVT share, ``3_place.odb``
     - at most 28% of cells
     - 3.0% (403 of 13,266 cells)
     - pass
   * - east read latency
     - ``map_rd_valid`` 8 cycles after ``map_rd_en``
     - 12 reads, 12 answers, each 8 cycles later
     - pass
   * - lane trace
     - every bench run matches the first release
     - 40 digests match ``tests/trace/base.digests``
     - pass

Utilization counts every cell except taps, and the floorplan database is accepted only if every flop in it is a scan flop. The SLVT share counts logic cells by name (``_SL``), taps and macros aside. The latency bench issues six back-to-back reads and six reads spaced by 1 to 16 cycles after reset, and fails on a missing, early, late or unknown ``map_rd_valid``.

The aspect fails because the lane came out of synthesis twice as wide as planned (see the run record "Lane size after the first synthesis"), which makes the top core 832 um wide. ``make targets-check`` exits 1 until the outline is back near 3:1. The run took 34 s, most of it in ``make trace``.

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
     - 13.024, 3.024, 8.024 um
   * - aspect
     - the core narrowed to 2:1
     - 2.00:1 (312.7 x 156.3 um)
   * - SLVT share
     - LVT cells of the lane swapped to SLVT up to 30%
     - 30.0% (20,147 of 67,158 cells)
   * - east read latency
     - a copy of ``zfp_map_port.sv`` with one more register ahead of the east input register
     - 12 reads, 12 answers, answered 9 cycles later
   * - lane trace
     - ``scripts/lane_trace.py check --corrupt``
     - ``lane_trace: FAIL``

The fault run took 5 min, most of it in the rebuild of the corrupted trace bench.

Not checked
-----------

The aspect fault shows a failure below the band only, and the real outline shows one above it. The figures must be taken again on the final databases, with the lane's released abstract in the top.
