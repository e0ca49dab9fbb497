Lane global route
=================

The lane's first global route, on the tree database of the frozen RTL, did not converge. It was still removing overflow after 12 extra iterations, about 3 minutes each, and gave no figure before it ended. A separate run of the router on the same database, with no extra iterations and the overflow allowed, showed where the demand lies::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              519682        287856           55.39%             0 /  1 / 57
   M3              667029        623249           93.44%             0 / 11 / 83499
   M4              527269        206493           39.16%             1 /  2 / 50
   M5              495012        348458           70.39%             0 /  6 / 22053
   M6              362709        111779           30.82%             1 /  1 /  5

The vertical layers M3 and M5 carry the lane's data between the register file, the multiply-accumulate units and the store, which lie above and below each other in a core of 110 x 205 um. The horizontal layers have room to spare. M1 is not routed and the lane ends at M6, so no other vertical layer is available.

Changes
-------

Three changes were made, each after the run before it:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - A
     - M3 and M5 derated by 10% instead of the platform's 25% (``flow/lane/pre_global_route.tcl``), placement density 0.60
     - congested cells after 5, 10, 15 and 20 extra iterations: 224, 94, 89, 78; stopped
   * - B
     - placement density 0.54 instead of 0.60, placed and clocked again; at most 10 extra iterations, the rest left to the detailed router
     - 298 congested cells after 5 iterations; after 10 the router took the tree's non-default rule off one clock net (GRT-0273) and ran its 10 iterations again, three times
   * - B, again
     - the non-default rule taken off the lane's 237 clock nets that had one, before global routing
     - 139 overflows left after 10 iterations

The overflow that is left lies in cells next to the SRAM columns, one or two tracks each::

   M2              519687        326783           62.88%             3 /  0 /  3
   M3              789945        627793           79.47%             0 /  5 / 23
   M4              527269        273718           51.91%             1 /  1 /  5
   M5              570759        315202           55.23%             0 /  6 / 106
   M6              362709        148283           40.88%             1 /  0 /  2

Run B's tree stage ended at +0.9 ps of setup at SS and +14.8 ps of hold at FF, with 4,805 hold buffers. Its clock nets are routed at the default width and spacing.

The stage still did not finish
------------------------------

After global routing the stock stage repairs, legalizes and routes the changed nets incrementally, and that incremental route does not accept leftover overflow:

.. list-table::
   :header-rows: 1

   * - Run
     - After global routing
     - Result
   * - B
     - repair inserted 310 buffers in 206 nets
     - the incremental route after repair ran 45 minutes and stopped with GRT-0232 (congestion too high)
   * - C (B's tree database, repair skipped)
     - power recovery, then the incremental route
     - GRT-0116 (finished with congestion)
   * - C, with the allowance added to every ``global_route`` call
     - the incremental route passed
     - the stage stopped at ``estimate_parasitics -global_routing`` with EST-0005: the incremental route had left no routes; the change was taken back

So the stock stage gives the lane no global-route database. The lane now has a global routing stage of its own (``flow/lane/global_route.tcl``, ``make lane-grt``), which routes once with the allowance, writes the database and the guides, and leaves the incremental steps out, so that the detailed router takes the last overflow. On run C's tree database it wrote ``5_1_grt.odb`` in 18 minutes with the same 139 overflows, and reads on global-route parasitics::

   worst slack max -119.54
   worst slack min -55.71

Setup has lost 120 ps and hold 70 ps against the tree stage's placement figures, and nothing repairs them before detailed routing. The detailed route was not started, since it could not finish before this stop. The other way, less vertical demand with the multiply-accumulate units beside the register file rather than above it, was not tried.

Not done
--------

The lane's floorplan was not changed. Placing the multiply-accumulate units beside the register file rather than above it would turn much of the demand onto the horizontal layers, but it needs region constraints that were not written.

Repair before detailed routing
------------------------------

Session of 2026-12-20 afternoon. Two ways were started side by side from run C's tree database.

.. list-table::
   :header-rows: 1

   * - Way
     - What was run
     - Result
   * - unrepaired
     - ``detail_route`` on the global-route database above (8 threads)
     - 82,297 violations after the first pass (40.7 minutes, 26.4 GB peak), spread over M2 to M5: eolKeepOut 32,852, shorts 17,944, metal spacing 11,674, end of line 7,570, cut spacing 2,528. Stopped in the second pass for the repaired way, which needed the memory
   * - repaired
     - ``flow/lane/grt_repair.tcl``: global route, then on global-route parasitics ``repair_design`` (299 buffers in 206 nets), setup repair (80 s) and hold repair (1,312 endpoints, 415 buffers, 13 minutes), legalization; then ``flow/lane/global_route.tcl`` with ``LANE_GRT_INPUT=4_2_repair`` routes the repaired database afresh
     - after repair, on the first route's parasitics: setup +0.3 ps, hold +15.0 ps (from -119.5 and -55.7 ps). Routed again: 172 overflows (M5 130, M3 30), and on the new route's parasitics setup -50.1 ps, hold -10.5 ps. Detailed routing started from it on 12 threads

The repaired way is taken on: its timing needs no wholesale ECO after detailed routing, which would route the lane a second time.
