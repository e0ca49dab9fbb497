make signoff
============

``make signoff`` ran on commit 37fcc103021a492d499a8cee241f19d1cc25ade9 in a clean tree, from 2026-12-23T20:52Z. The run stopped at ``eco-lane-signoff``, whose log is build/signoff_make/eco-lane-signoff.log. It ran in 5 sittings (2026-12-23T20:52Z on 37fcc10, 2026-12-23T23:32Z on a68a351, 2026-12-24T02:42Z on 188d0ca, 2026-12-24T03:33Z on 2eee5fc, 2026-12-24T05:10Z on 7291407; the later ones with SIGNOFF_RESUME=1, which keeps a finished step while its stamp, the content of what it reads, is unchanged; the list below the table). The sittings' spans add up to 6:57:58 of wall time; the steps' own wall times add up to 10:02:40. The machine's memory in use, sampled every 30 s during the steps (1009 samples, anything else running on the machine included), peaked at 43,202 MB. A step's wall time and peak memory are those of GNU time; its peak memory is the resident size of its largest process.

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
     - 2026-12-24T03:33:02Z
     - 2026-12-24T03:33:02Z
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
     - 2026-12-24T03:33:03Z
     - 2026-12-24T03:33:31Z
     - 0:00:28
     - 514
   * - top-floorplan
     - passed
     - 2026-12-24T03:33:31Z
     - 2026-12-24T03:34:12Z
     - 0:00:41
     - 573
   * - top-place
     - passed
     - 2026-12-24T03:34:12Z
     - 2026-12-24T03:37:03Z
     - 0:02:51
     - 1,542
   * - top-cts
     - passed
     - 2026-12-24T03:37:04Z
     - 2026-12-24T03:39:23Z
     - 0:02:20
     - 1,104
   * - top-grt
     - passed
     - 2026-12-24T03:39:23Z
     - 2026-12-24T03:46:05Z
     - 0:06:42
     - 1,940
   * - top-route
     - passed
     - 2026-12-24T05:10:02Z
     - 2026-12-24T05:45:52Z
     - 0:35:50
     - 17,648
   * - top-final
     - passed
     - 2026-12-24T05:45:52Z
     - 2026-12-24T05:49:07Z
     - 0:03:15
     - 2,078
   * - handoff-top
     - passed
     - 2026-12-24T05:49:07Z
     - 2026-12-24T05:51:18Z
     - 0:02:12
     - 1,231
   * - eco-lane
     - passed
     - 2026-12-24T03:33:02Z
     - 2026-12-24T04:27:03Z
     - 0:54:00
     - 33,914
   * - eco-lane-views
     - passed
     - 2026-12-24T04:27:03Z
     - 2026-12-24T04:33:43Z
     - 0:06:40
     - 1,971
   * - eco-top
     - passed
     - 2026-12-24T05:49:07Z
     - 2026-12-24T05:49:29Z
     - 0:00:22
     - 931
   * - handoff-eco-top
     - passed
     - 2026-12-24T06:31:54Z
     - 2026-12-24T06:34:16Z
     - 0:02:22
     - 1,231
   * - eco-lane-signoff
     - failed (2)
     - 2026-12-24T05:10:02Z
     - 2026-12-24T06:04:19Z
     - 0:54:17
     - 10,899
   * - eco-top-signoff
     - failed (2)
     - 2026-12-24T06:34:26Z
     - 2026-12-24T07:46:52Z
     - 1:12:26
     - 9,216
   * - signoff-run-lane
     - passed
     - 2026-12-24T04:27:03Z
     - 2026-12-24T05:08:56Z
     - 0:41:53
     - 11,248
   * - signoff-run-top
     - failed (2)
     - 2026-12-24T05:49:07Z
     - 2026-12-24T06:40:26Z
     - 0:51:19
     - 9,680
   * - checks
     - failed (2)
     - 2026-12-24T05:49:29Z
     - 2026-12-24T06:42:36Z
     - 0:53:07
     - 5,892
   * - scan-en-timing
     - passed
     - 2026-12-24T05:51:19Z
     - 2026-12-24T06:38:35Z
     - 0:47:16
     - 2,714
   * - all steps, one after another
     -
     -
     -
     - 10:02:40
     - 33,914

Done to the run from outside it, as noted in its step folder:

- 2026-12-23 23:32Z: the sitting of 37fcc10 was stopped from outside the run once lane-final had ended and been stamped, and resumed (SIGNOFF_RESUME=1) on a68a351, whose top flow delays scan_en at the root of its tree and which adds the hand-off and scan_en steps; lane-views, which had started after lane-final, was stopped with it and run again; lane-outline had ended and was kept.
- 2026-12-24T03:33Z: the sitting of 188d0ca was stopped from outside the run during the ECO lane's detailed route (pass 2 on 4 threads with no pass limit) and after top-cts had ended; it is resumed on the next commit, whose top tree leaves out the lanes' insertion balancing and whose ECO lane route runs on 12 threads for 8 passes; two tree trials ran meanwhile on copies of that run's placed top outside the run
- 2026-12-24T05:10Z: the sitting of 2eee5fc was stopped from outside the run once signoff-run-lane had ended (OPEN), after the kernel had killed the top's detailed route out of memory at 04:50 beside both lane sign-offs; top-route, top-final, eco-top and handoff-eco-top failed with it, and signoff-run-top, checks and eco-lane-signoff were stopped; it is resumed on the next commit, whose ECO lane sign-off waits for the lane's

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
   sitting of 2026-12-24T02:42Z on 188d0ca
   signoff: lane-clean ran before, kept: its inputs are unchanged
   signoff: top-clean ran before, done again: its inputs changed
   signoff: lane-synth ran before, kept: its inputs are unchanged
   signoff: lane-floorplan ran before, kept: its inputs are unchanged
   signoff: lane-place ran before, kept: its inputs are unchanged
   signoff: top-clean ended: passed, on inputs other than its last passing run's
   signoff: lane-cts ran before, kept: its inputs are unchanged
   signoff: lane-grt ran before, kept: its inputs are unchanged
   signoff: lane-route ran before, kept: its inputs are unchanged
   signoff: lane-route-final ran before, kept: its inputs are unchanged
   signoff: lane-eco-parasitics ran before, kept: its inputs are unchanged
   signoff: lane-route-eco-swap ran before, kept: its inputs are unchanged
   signoff: lane-final ran before, kept: its inputs are unchanged
   signoff: lane-views ran before, kept: its inputs are unchanged
   signoff: lane-outline ran before, kept: its inputs are unchanged
   signoff: eco-lane ran before, done again: its last run did not end with status 0
   signoff: top-synth ran before, done again: its inputs changed
   signoff: top-synth ended: passed, on inputs other than its last passing run's
   signoff: top-floorplan ran before, done again: its inputs changed
   signoff: top-floorplan ended: passed, on inputs other than its last passing run's
   signoff: top-place ran before, done again: its inputs changed
   signoff: top-place ended: passed, on inputs other than its last passing run's
   signoff: top-cts ran before, done again: its last run did not end with status 0
   signoff: top-cts ended: passed, with no passing run before
   sitting of 2026-12-24T03:33Z on 2eee5fc
   signoff: top-clean ran before, done again: its inputs changed
   signoff: lane-clean ran before, kept: its inputs are unchanged
   signoff: lane-synth ran before, kept: its inputs are unchanged
   signoff: lane-floorplan ran before, kept: its inputs are unchanged
   signoff: lane-place ran before, kept: its inputs are unchanged
   signoff: lane-cts ran before, kept: its inputs are unchanged
   signoff: top-clean ended: passed, on inputs other than its last passing run's
   signoff: lane-grt ran before, kept: its inputs are unchanged
   signoff: lane-route ran before, kept: its inputs are unchanged
   signoff: lane-route-final ran before, kept: its inputs are unchanged
   signoff: lane-eco-parasitics ran before, kept: its inputs are unchanged
   signoff: lane-route-eco-swap ran before, kept: its inputs are unchanged
   signoff: lane-final ran before, kept: its inputs are unchanged
   signoff: lane-views ran before, kept: its inputs are unchanged
   signoff: lane-outline ran before, kept: its inputs are unchanged
   signoff: eco-lane ran before, done again: its last run did not end with status 0
   signoff: top-synth ran before, done again: its inputs changed
   signoff: top-synth ended: passed, on inputs other than its last passing run's
   signoff: top-floorplan ran before, done again: its inputs changed
   signoff: top-floorplan ended: passed, on inputs other than its last passing run's
   signoff: top-place ran before, done again: its inputs changed
   signoff: top-place ended: passed, on inputs other than its last passing run's
   signoff: top-cts ran before, done again: its inputs changed
   signoff: top-cts ended: passed, on inputs other than its last passing run's
   signoff: top-grt ended: passed, with no passing run before
   signoff: eco-lane ended: passed, with no passing run before
   signoff: top-route ran before, done again: its last run did not end with status 0
   signoff: eco-lane-views ran before, done again: its last run did not end with status 0
   signoff: signoff-run-lane ran before, done again: its last run did not end with status 0
   signoff: eco-lane-views ended: passed, with no passing run before
   signoff: eco-lane-signoff ran before, done again: its last run did not end with status 0
   signoff: top-route ended: failed
   signoff: top-final ran before, done again: its last run did not end with status 0
   signoff: top-final ended: failed
   signoff: eco-top ran before, done again: its last run did not end with status 0
   signoff: handoff-top ran before, done again: its last run did not end with status 0
   signoff: eco-top ended: failed
   signoff: signoff-run-top ran before, done again: its last run did not end with status 0
   signoff: handoff-top ended: failed
   signoff: checks ran before, done again: its last run did not end with status 0
   signoff: signoff-run-top ended: failed
   signoff: scan-en-timing ran before, done again: its last run did not end with status 0
   signoff: checks ended: failed
   signoff: handoff-eco-top ran before, done again: its last run did not end with status 0
   signoff: handoff-eco-top ended: failed
   signoff: eco-top-signoff ran before, done again: its last run did not end with status 0
   signoff: signoff-run-lane ended: passed, with no passing run before
   sitting of 2026-12-24T05:10Z on 7291407
   signoff: lane-clean ran before, kept: its inputs are unchanged
   signoff: top-clean ran before, kept: its inputs are unchanged
   signoff: lane-synth ran before, kept: its inputs are unchanged
   signoff: lane-floorplan ran before, kept: its inputs are unchanged
   signoff: lane-place ran before, kept: its inputs are unchanged
   signoff: lane-cts ran before, kept: its inputs are unchanged
   signoff: lane-grt ran before, kept: its inputs are unchanged
   signoff: lane-route ran before, kept: its inputs are unchanged
   signoff: lane-route-final ran before, kept: its inputs are unchanged
   signoff: lane-eco-parasitics ran before, kept: its inputs are unchanged
   signoff: lane-route-eco-swap ran before, kept: its inputs are unchanged
   signoff: lane-final ran before, kept: its inputs are unchanged
   signoff: lane-outline ran before, kept: its inputs are unchanged
   signoff: lane-views ran before, kept: its inputs are unchanged
   signoff: eco-lane ran before, kept: its inputs are unchanged
   signoff: top-synth ran before, kept: its inputs are unchanged
   signoff: eco-lane-views ran before, kept: its inputs are unchanged
   signoff: signoff-run-lane ran before, kept: its inputs are unchanged
   signoff: top-floorplan ran before, kept: its inputs are unchanged
   signoff: eco-lane-signoff ran before, done again: its last run did not end with status 0
   signoff: top-place ran before, kept: its inputs are unchanged
   signoff: top-cts ran before, kept: its inputs are unchanged
   signoff: top-grt ran before, kept: its inputs are unchanged
   signoff: top-route ran before, done again: its last run did not end with status 0
   signoff: top-route ended: passed, with no passing run before
   signoff: top-final ran before, done again: its last run did not end with status 0
   signoff: top-final ended: passed, with no passing run before
   signoff: eco-top ran before, done again: its last run did not end with status 0
   signoff: handoff-top ran before, done again: its last run did not end with status 0
   signoff: signoff-run-top ran before, done again: its last run did not end with status 0
   signoff: eco-top ended: passed, with no passing run before
   signoff: checks ran before, done again: its last run did not end with status 0
   signoff: handoff-top ended: passed, with no passing run before
   signoff: scan-en-timing ran before, done again: its last run did not end with status 0
   signoff: eco-lane-signoff ended: failed
   signoff: handoff-eco-top ran before, done again: its last run did not end with status 0
   signoff: handoff-eco-top ended: passed, with no passing run before
   signoff: eco-top-signoff ran before, done again: its last run did not end with status 0
   signoff: scan-en-timing ended: passed, with no passing run before
   signoff: signoff-run-top ended: failed
   signoff: checks ended: failed
   signoff: eco-top-signoff ended: failed
