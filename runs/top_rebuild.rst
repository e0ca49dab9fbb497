Top rebuilt on the rebuilt lane, tree without the lanes' insertion balancing
==========================================================================

The ``make signoff`` run started on 2026-12-23 from a clean clone (runs/signoff_make.rst), resumed on 2026-12-24 on commit 2eee5fc and again on 7291407, whose top flow builds the tree with ``clock_tree_synthesis -no_insertion_delay`` (runs/top_tree_insertion.rst). The lane's steps were kept from the first sittings (runs/lane_rebuild_scan_en.rst). Step times and peak memory are GNU time's, from the run's step folder.

Build
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time, peak memory
     - Result
   * - top-synth, top-floorplan, top-place
     - 0:28, 0:41, 2:51; 1.6 GB at most
     - placed; the detailed placement does not repeat exactly between runs on the same inputs (below)
   * - top-cts
     - 2:20, 1.1 GB
     - scan_en hold -86.3 ps before its root delay, 18 BUFx2 stages added (hold +100.4 ps); hold repair found 2,109 endpoints and added 4,758 buffers; after repair setup +10.62 ps, hold +14.58 ps (placement parasitics, the tree step's own report); 19,519 cells
   * - top-grt
     - 6:42, 2.0 GB
     - repair on global-route parasitics (25 setup endpoints, 215 hold buffers), fresh global route: setup -28.07 ps, hold +1.28 ps; second repair (repair_design with 200 um wires, 3 setup endpoints, 17 hold buffers), fresh global route again: setup -11.28 ps, hold -3.19 ps, no overflow (5.84% of the resources used), 247,267 um of wire
   * - top-route
     - 35:50, 18.1 GB, 6 threads
     - router violations 4,242, 688, 473, 23, 3, 3 and 0 after passes 0 to 6
   * - top-final
     - 3:15, 2.1 GB
     - final database and GDS with the lanes merged; 138,017 instances, of which 109,752 fill and 8,432 tap cells, 6,772 repair buffers, 421 clock buffers, 3,064 registers and 12 macros; the final report's total power 32.5 mW (the flow's estimate at its corner)
   * - handoff-top
     - 2:12, 1.3 GB
     - ``check_handoff: PASS (base, 0 missed)``: LEF and timing views at SS and FF, and the SDC of each mode loaded in plain ``sta`` (2 clocks, 368 input and 920 output delay lines each)

The first sitting on 2eee5fc also ran top-route, beside the lane's and the ECO lane's sign-offs: the kernel killed its router at 04:50 UTC during pass 1 (18.0 GB; 43 GB in use on the machine), so since 7291407 the ECO lane's sign-off waits for the lane's.

The picture (runs/zfp_top_route_rebuild.png, ``make top-route-picture``) is drawn from this run's GDS.

Placement does not repeat
-------------------------

Three placements of the top on the same inputs (the copy built in the working checkout on 2026-12-23, the sitting of 188d0ca, and this one) gave different detailed placements: HPWL after legalization 190,676.9, 190,660.0 and 190,634.4 um. The databases are equal, instance by instance in names, masters, places and orientations, up to ``3_4_place_resized.odb``; the legalizer's total displacement in ``3_5_place_dp`` is 5,464.4 um in one run and 5,464.5 um in the other, and from there the runs part (8,369 of 29,138 instance lines differ). The cause was not found; the top's steps therefore do not repeat exactly at a fixed thread count, and figures of a top trial hold for that trial's placement only (the tree trial read 4,642 hold buffers and +52.5 / +14.1 ps, this run 4,758 and +10.6 / +14.6 ps).

Sign-off
--------

``signoff-run-top`` in the sitting of 7291407: SIGNOFF FAIL, 23 passed, failed only record (its figures differ from the top recorded before: setup +0.105 against -0.076 ns, hold -0.0012 against -0.089 ns, cell area 2,769.7 against 3,676.2 um2, exceptions 18 against 19). Recorded: ``signoff run signoff/zfp_top.toml --record -j 6`` from the working checkout at 7291407 with the pending rows of 184456b, 06:41 to 07:26 UTC: SIGNOFF OPEN, 24 passed (lock among them), open drc (2 M4.S.2 at (412.51, 96.16) um, lane 2's own marker), slack (hold -1.2 ps at FF from ``scan_in[7]``), clocks (port skew 93.4 ps at SS, clock slew 121.7 ps at TT on 33 pins), electrical (slew 0.345 ns at SS on 4 pins; ``scan_in[0]`` meets logic with no buffer) and levels; power 287.3 mW, routing, lvs, ir and crossings passed.
