make signoff
============

``make signoff`` ran on commit 64324c51ea8baaa10bfc18cdd45d03cefc23a3ef in a clean tree, from 2026-12-22T18:19Z. The run stopped at ``top-route``, whose log is build/signoff_make/top-route.log. The sittings' spans add up to 6:48:59 of wall time; the steps' own wall times add up to 9:54:32. The machine's memory in use, sampled every 30 s during the steps (816 samples, anything else running on the machine included), peaked at 47,575 MB. A step's wall time and peak memory are those of GNU time; its peak memory is the resident size of its largest process.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Started (UTC)
     - Ended (UTC)
     - Wall time
     - Peak memory (MB)
   * - lane-clean
     - passed
     - 2026-12-22T18:19:33Z
     - 2026-12-22T18:19:33Z
     - 0:00:00
     - 3
   * - top-clean
     - passed
     - 2026-12-22T18:19:33Z
     - 2026-12-22T18:19:33Z
     - 0:00:00
     - 3
   * - lane-synth
     - passed
     - 2026-12-22T18:19:33Z
     - 2026-12-22T18:24:54Z
     - 0:05:21
     - 642
   * - lane-floorplan
     - passed
     - 2026-12-22T18:24:54Z
     - 2026-12-22T18:26:23Z
     - 0:01:29
     - 889
   * - lane-place
     - passed
     - 2026-12-22T18:26:23Z
     - 2026-12-22T18:47:03Z
     - 0:20:40
     - 2,085
   * - lane-cts
     - passed
     - 2026-12-22T18:47:03Z
     - 2026-12-22T18:55:25Z
     - 0:08:22
     - 1,615
   * - lane-grt
     - passed
     - 2026-12-22T18:55:25Z
     - 2026-12-22T20:17:59Z
     - 1:22:33
     - 3,255
   * - lane-route
     - passed
     - 2026-12-22T20:17:59Z
     - 2026-12-22T22:52:16Z
     - 2:34:16
     - 30,616
   * - lane-route-final
     - passed
     - 2026-12-22T22:52:16Z
     - 2026-12-22T22:58:39Z
     - 0:06:24
     - 3,172
   * - lane-eco-parasitics
     - passed
     - 2026-12-22T22:58:39Z
     - 2026-12-22T23:06:03Z
     - 0:07:24
     - 2,172
   * - lane-route-eco-swap
     - passed
     - 2026-12-22T23:06:03Z
     - 2026-12-22T23:11:25Z
     - 0:05:21
     - 3,390
   * - lane-final
     - passed
     - 2026-12-22T23:11:25Z
     - 2026-12-22T23:18:21Z
     - 0:06:56
     - 3,166
   * - lane-views
     - passed
     - 2026-12-22T23:18:21Z
     - 2026-12-22T23:27:07Z
     - 0:08:46
     - 1,967
   * - lane-outline
     - passed
     - 2026-12-22T23:18:21Z
     - 2026-12-22T23:18:24Z
     - 0:00:03
     - 345
   * - top-synth
     - passed
     - 2026-12-22T23:27:07Z
     - 2026-12-22T23:27:54Z
     - 0:00:48
     - 515
   * - top-floorplan
     - passed
     - 2026-12-22T23:27:54Z
     - 2026-12-22T23:29:05Z
     - 0:01:11
     - 572
   * - top-place
     - passed
     - 2026-12-22T23:29:05Z
     - 2026-12-22T23:34:21Z
     - 0:05:16
     - 1,552
   * - top-cts
     - passed
     - 2026-12-22T23:34:21Z
     - 2026-12-22T23:37:33Z
     - 0:03:12
     - 1,044
   * - top-route
     - failed (2)
     - 2026-12-22T23:37:33Z
     - 2026-12-23T00:39:00Z
     - 1:01:27
     - 1,992
   * - top-final
     - failed (2)
     - 2026-12-23T00:39:00Z
     - 2026-12-23T00:39:13Z
     - 0:00:13
     - 479
   * - eco-lane
     - failed (2)
     - 2026-12-22T23:18:21Z
     - 2026-12-23T00:16:36Z
     - 0:58:15
     - 29,154
   * - eco-lane-views
     - failed (2)
     - 2026-12-23T00:16:36Z
     - 2026-12-23T00:16:45Z
     - 0:00:09
     - 277
   * - eco-top
     - failed (2)
     - 2026-12-23T00:39:13Z
     - 2026-12-23T00:39:13Z
     - 0:00:00
     - 3
   * - eco-lane-signoff
     - failed (2)
     - 2026-12-23T00:16:45Z
     - 2026-12-23T00:38:22Z
     - 0:21:36
     - 1,520
   * - eco-top-signoff
     - failed (2)
     - 2026-12-23T00:39:18Z
     - 2026-12-23T01:07:59Z
     - 0:28:41
     - 2,473
   * - signoff-run-lane
     - failed (2)
     - 2026-12-22T23:27:07Z
     - 2026-12-23T00:26:23Z
     - 0:59:16
     - 11,256
   * - signoff-run-top
     - failed (2)
     - 2026-12-23T00:39:13Z
     - 2026-12-23T01:01:03Z
     - 0:21:50
     - 2,582
   * - checks
     - failed (2)
     - 2026-12-23T00:39:13Z
     - 2026-12-23T01:04:15Z
     - 0:25:02
     - 1,968
   * - all steps, one after another
     -
     -
     -
     - 9:54:32
     - 30,616
