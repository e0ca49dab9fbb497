make signoff
============

``make signoff`` ran on commit eaf1102b81d72f730d9b36f48466ed77abbcef67 in a clean tree, from 2026-12-22T11:49Z. The run had not ended when this record was written: ``lane-route-eco-swap`` started at 2026-12-22T16:58Z and has no time record yet. Wall time and peak memory are those of GNU time for each step. Peak memory is the resident size of the step's largest process.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Started (UTC)
     - Wall time
     - Peak memory (MB)
   * - lane-clean
     - passed
     - 2026-12-22T11:49Z
     - 0:00:00
     - 3
   * - top-clean
     - passed
     - 2026-12-22T11:49Z
     - 0:00:00
     - 3
   * - lane-synth
     - passed
     - 2026-12-22T11:49Z
     - 0:05:11
     - 643
   * - lane-floorplan
     - passed
     - 2026-12-22T11:54Z
     - 0:01:26
     - 890
   * - lane-place
     - passed
     - 2026-12-22T11:56Z
     - 0:15:35
     - 2,090
   * - lane-cts
     - passed
     - 2026-12-22T12:11Z
     - 0:05:22
     - 1,621
   * - lane-grt
     - passed
     - 2026-12-22T12:17Z
     - 0:54:17
     - 3,178
   * - lane-route
     - passed
     - 2026-12-22T13:11Z
     - 3:27:30
     - 30,492
   * - lane-route-final
     - passed
     - 2026-12-22T16:39Z
     - 0:08:46
     - 3,158
   * - lane-eco-parasitics
     - passed
     - 2026-12-22T16:47Z
     - 0:10:30
     - 2,158
   * - lane-route-eco-swap
     - no time record (running, or stopped with the run)
     - 2026-12-22T16:58Z
     -
     -
   * - lane-final
     - not run
     -
     -
     -
   * - lane-views
     - not run
     -
     -
     -
   * - lane-outline
     - not run
     -
     -
     -
   * - top-synth
     - not run
     -
     -
     -
   * - top-floorplan
     - not run
     -
     -
     -
   * - top-place
     - not run
     -
     -
     -
   * - top-cts
     - not run
     -
     -
     -
   * - top-route
     - not run
     -
     -
     -
   * - top-final
     - not run
     -
     -
     -
   * - eco-lane
     - not run
     -
     -
     -
   * - eco-lane-views
     - not run
     -
     -
     -
   * - eco-top
     - not run
     -
     -
     -
   * - eco-lane-signoff
     - not run
     -
     -
     -
   * - eco-top-signoff
     - not run
     -
     -
     -
   * - signoff-run-lane
     - not run
     -
     -
     -
   * - signoff-run-top
     - not run
     -
     -
     -
   * - checks
     - not run
     -
     -
     -
   * - all steps
     -
     -
     - 5:08:38
     - 30,492
