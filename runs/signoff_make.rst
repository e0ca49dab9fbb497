make signoff
============

``make signoff`` ran on commit 37fcc103021a492d499a8cee241f19d1cc25ade9 in a clean tree, from 2026-12-23T20:52Z. The run stopped at ``top-cts``, whose log is build/signoff_make/top-cts.log. It ran in 2 sittings (2026-12-23T20:52Z on 37fcc10, 2026-12-23T23:32Z on a68a351; the later ones with SIGNOFF_RESUME=1, which keeps a finished step while its stamp, the content of what it reads, is unchanged; the list below the table). The sittings' spans add up to 3:23:17 of wall time; the steps' own wall times add up to 4:30:53. The machine's memory in use, sampled every 30 s during the steps (405 samples, anything else running on the machine included), peaked at 32,789 MB. A step's wall time and peak memory are those of GNU time; its peak memory is the resident size of its largest process.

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
     - 2026-12-23T20:52:29Z
     - 2026-12-23T20:52:29Z
     - 0:00:00
     - 3
   * - top-clean
     - passed
     - 2026-12-23T23:32:01Z
     - 2026-12-23T23:32:01Z
     - 0:00:00
     - 3
   * - lane-synth
     - passed
     - 2026-12-23T20:52:29Z
     - 2026-12-23T20:55:46Z
     - 0:03:17
     - 643
   * - lane-floorplan
     - passed
     - 2026-12-23T20:55:46Z
     - 2026-12-23T20:56:46Z
     - 0:01:00
     - 891
   * - lane-place
     - passed
     - 2026-12-23T20:56:46Z
     - 2026-12-23T21:07:00Z
     - 0:10:15
     - 2,091
   * - lane-cts
     - passed
     - 2026-12-23T21:07:01Z
     - 2026-12-23T21:10:30Z
     - 0:03:30
     - 1,618
   * - lane-grt
     - passed
     - 2026-12-23T21:10:30Z
     - 2026-12-23T21:51:02Z
     - 0:40:32
     - 3,254
   * - lane-route
     - passed
     - 2026-12-23T21:51:02Z
     - 2026-12-23T23:13:10Z
     - 1:22:07
     - 30,856
   * - lane-route-final
     - passed
     - 2026-12-23T23:13:10Z
     - 2026-12-23T23:17:34Z
     - 0:04:23
     - 3,179
   * - lane-eco-parasitics
     - passed
     - 2026-12-23T23:17:34Z
     - 2026-12-23T23:22:56Z
     - 0:05:22
     - 2,180
   * - lane-route-eco-swap
     - passed
     - 2026-12-23T23:22:56Z
     - 2026-12-23T23:26:55Z
     - 0:03:59
     - 3,401
   * - lane-final
     - passed
     - 2026-12-23T23:26:55Z
     - 2026-12-23T23:31:33Z
     - 0:04:37
     - 3,172
   * - lane-views
     - passed
     - 2026-12-23T23:32:02Z
     - 2026-12-23T23:37:36Z
     - 0:05:35
     - 1,968
   * - lane-outline
     - passed
     - 2026-12-23T23:31:33Z
     - 2026-12-23T23:31:34Z
     - 0:00:01
     - 345
   * - top-synth
     - passed
     - 2026-12-23T23:37:36Z
     - 2026-12-23T23:38:03Z
     - 0:00:27
     - 514
   * - top-floorplan
     - passed
     - 2026-12-23T23:38:03Z
     - 2026-12-23T23:38:47Z
     - 0:00:44
     - 573
   * - top-place
     - passed
     - 2026-12-23T23:38:47Z
     - 2026-12-23T23:41:28Z
     - 0:02:41
     - 1,546
   * - top-cts
     - failed (2)
     - 2026-12-23T23:41:29Z
     - 2026-12-23T23:45:21Z
     - 0:03:52
     - 1,067
   * - top-route
     - failed (2)
     - 2026-12-23T23:45:21Z
     - 2026-12-23T23:45:21Z
     - 0:00:00
     - 2
   * - top-final
     - failed (2)
     - 2026-12-23T23:45:21Z
     - 2026-12-23T23:45:33Z
     - 0:00:12
     - 479
   * - handoff-top
     - failed (2)
     - 2026-12-23T23:45:33Z
     - 2026-12-23T23:45:39Z
     - 0:00:06
     - 286
   * - eco-lane
     - failed (2)
     - 2026-12-23T23:45:21Z
     - 2026-12-23T23:45:21Z
     - 0:00:00
     - 7
   * - eco-lane-views
     - failed (2)
     - 2026-12-23T23:45:21Z
     - 2026-12-23T23:45:26Z
     - 0:00:05
     - 276
   * - eco-top
     - failed (2)
     - 2026-12-23T23:45:33Z
     - 2026-12-23T23:45:33Z
     - 0:00:00
     - 3
   * - handoff-eco-top
     - failed (2)
     - 2026-12-24T00:02:07Z
     - 2026-12-24T00:02:11Z
     - 0:00:04
     - 277
   * - eco-lane-signoff
     - failed (2)
     - 2026-12-23T23:45:26Z
     - 2026-12-23T23:55:33Z
     - 0:10:08
     - 1,182
   * - eco-top-signoff
     - failed (2)
     - 2026-12-24T00:02:11Z
     - 2026-12-24T00:11:20Z
     - 0:09:09
     - 2,168
   * - signoff-run-lane
     - failed (2)
     - 2026-12-23T23:37:36Z
     - 2026-12-24T00:09:31Z
     - 0:31:55
     - 11,248
   * - signoff-run-top
     - failed (2)
     - 2026-12-23T23:45:33Z
     - 2026-12-23T23:59:37Z
     - 0:14:04
     - 2,557
   * - checks
     - failed (2)
     - 2026-12-23T23:45:39Z
     - 2026-12-24T00:02:20Z
     - 0:16:41
     - 1,967
   * - scan-en-timing
     - failed (2)
     - 2026-12-23T23:59:37Z
     - 2026-12-24T00:15:43Z
     - 0:16:06
     - 2,708
   * - all steps, one after another
     -
     -
     -
     - 4:30:53
     - 30,856

Done to the run from outside it, as noted in its step folder:

- 2026-12-23 23:32Z: the sitting of 37fcc10 was stopped from outside the run once lane-final had ended and been stamped, and resumed (SIGNOFF_RESUME=1) on a68a351, whose top flow delays scan_en at the root of its tree and which adds the hand-off and scan_en steps; lane-views, which had started after lane-final, was stopped with it and run again; lane-outline had ended and was kept.

What each resumed sitting kept and did again, as make signoff logged it:

::

   sitting of 2026-12-23T23:32Z on a68a351
   signoff: lane-clean ran before, kept: its inputs are unchanged
   signoff: top-clean ran before, done again: its inputs changed
   signoff: lane-synth ran before, kept: its inputs are unchanged
   signoff: top-clean ended: passed, on inputs other than its last passing run's
   signoff: lane-floorplan ran before, kept: its inputs are unchanged
   signoff: lane-place ran before, kept: its inputs are unchanged
   signoff: lane-cts ran before, kept: its inputs are unchanged
   signoff: lane-grt ran before, kept: its inputs are unchanged
   signoff: lane-route ran before, kept: its inputs are unchanged
   signoff: lane-route-final ran before, kept: its inputs are unchanged
   signoff: lane-eco-parasitics ran before, kept: its inputs are unchanged
   signoff: lane-route-eco-swap ran before, kept: its inputs are unchanged
   signoff: lane-final ran before, kept: its inputs are unchanged
   signoff: lane-views ran before, done again: its last run did not end with status 0
   signoff: lane-outline ran before, kept: its inputs are unchanged
   signoff: lane-views ended: passed, with no passing run before
   signoff: top-synth ended: passed, with no passing run before
   signoff: top-floorplan ended: passed, with no passing run before
   signoff: top-place ended: passed, with no passing run before
   signoff: top-cts ended: failed
   signoff: top-route ended: failed
   signoff: eco-lane ended: failed
   signoff: eco-lane-views ended: failed
   signoff: top-final ended: failed
   signoff: eco-top ended: failed
   signoff: handoff-top ended: failed
   signoff: eco-lane-signoff ended: failed
   signoff: signoff-run-top ended: failed
   signoff: handoff-eco-top ended: failed
   signoff: checks ended: failed
   signoff: signoff-run-lane ended: failed
   signoff: eco-top-signoff ended: failed
   signoff: scan-en-timing ended: failed
