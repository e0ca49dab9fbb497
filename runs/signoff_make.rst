make signoff
============

``make signoff`` ran on commit 64324c51ea8baaa10bfc18cdd45d03cefc23a3ef in a clean tree, from 2026-12-22T18:19Z. The run had not ended when this record was written: ``checks`` (from 2026-12-23T06:53:25Z) has no time record yet. ``eco-lane`` failed before it; its log is build/signoff_make/eco-lane.log. It ran in 3 sittings (2026-12-22T18:19Z, 2026-12-23T03:37Z on 571e0ca, 2026-12-23T03:38Z on 8071b13; the later ones with SIGNOFF_RESUME=1, which keeps a finished step while its stamp, the content of what it reads, is unchanged; the list below the table). The sittings' spans add up to 8:53:05 of wall time; the steps' own wall times add up to 10:32:02. The machine's memory in use, sampled every 30 s during the steps (1341 samples, anything else running on the machine included), peaked at 48,212 MB. A step's wall time and peak memory are those of GNU time; its peak memory is the resident size of its largest process.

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
     - 2026-12-23T03:37:16Z
     - 2026-12-23T03:37:17Z
     - 0:00:00
     - 3
   * - lane-synth
     - passed
     - 2026-12-23T03:37:17Z
     - 2026-12-23T03:37:17Z
     - 0:00:01
     - 171
   * - lane-floorplan
     - passed
     - 2026-12-23T03:37:18Z
     - 2026-12-23T03:37:18Z
     - 0:00:01
     - 172
   * - lane-place
     - passed
     - 2026-12-23T03:38:43Z
     - 2026-12-23T03:45:05Z
     - 0:06:22
     - 2,087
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
     - 2026-12-23T03:45:06Z
     - 2026-12-23T03:46:12Z
     - 0:01:06
     - 515
   * - top-floorplan
     - passed
     - 2026-12-23T03:46:12Z
     - 2026-12-23T03:47:56Z
     - 0:01:44
     - 572
   * - top-place
     - passed
     - 2026-12-23T03:47:56Z
     - 2026-12-23T03:55:56Z
     - 0:08:00
     - 1,546
   * - top-cts
     - passed
     - 2026-12-23T03:55:56Z
     - 2026-12-23T04:04:42Z
     - 0:08:46
     - 1,092
   * - top-route
     - passed
     - 2026-12-23T04:04:43Z
     - 2026-12-23T06:17:57Z
     - 2:13:14
     - 21,267
   * - top-final
     - passed
     - 2026-12-23T06:17:57Z
     - 2026-12-23T06:24:00Z
     - 0:06:04
     - 2,239
   * - eco-lane
     - failed (2)
     - 2026-12-23T06:17:57Z
     - 2026-12-23T06:53:25Z
     - 0:35:28
     - 28,309
   * - eco-lane-views
     - failed (2)
     - 2026-12-23T06:53:25Z
     - 2026-12-23T06:53:37Z
     - 0:00:11
     - 277
   * - eco-top
     - failed (2)
     - 2026-12-23T06:58:22Z
     - 2026-12-23T06:58:43Z
     - 0:00:21
     - 537
   * - eco-lane-signoff
     - failed (2)
     - 2026-12-23T06:58:25Z
     - 2026-12-23T07:22:40Z
     - 0:24:15
     - 1,351
   * - eco-top-signoff
     - failed (2)
     - 2026-12-23T06:58:56Z
     - 2026-12-23T07:22:36Z
     - 0:23:41
     - 9,503
   * - signoff-run-lane
     - passed
     - 2026-12-23T03:45:06Z
     - 2026-12-23T04:58:38Z
     - 1:13:32
     - 11,257
   * - signoff-run-top
     - failed (2)
     - 2026-12-23T06:53:25Z
     - 2026-12-23T07:22:37Z
     - 0:29:11
     - 9,503
   * - checks
     - no time record (running, or stopped with the run)
     - 2026-12-23T06:53:25Z
     -
     -
     -
   * - all steps, one after another
     -
     -
     -
     - 10:32:02
     - 30,616

Done to the run from outside it, as noted in its step folder:

- 2026-12-23 about 03:37Z: the first resumed sitting (on 571e0ca) was stopped within a minute, since it did the lane's steps again after top-clean (fixed in 8071b13); the lane's results were untouched, and lane-place's stamp of the first sitting was put back.
- 2026-12-23 06:32Z: a sign-off of the top (signoff run --record -j 8) was started in the working checkout on copies of this run's top and lane results, beside this run's steps; with it, the machine's memory reached 48 GB at 06:53 and the kernel killed the ECO lane's router (openroad, 29 GB), so eco-lane failed; it had printed DRT-1231 on u_sequencer/cmac_read_select[282]/SE before.
- 2026-12-23 07:22Z: signoff-run-top, eco-lane-signoff and eco-top-signoff were stopped from outside the run, to give the cores to that sign-off in the working checkout: signoff-run-top read the power feed points committed for the floorplan before 571e0ca (its ir check found points on no wire), and the ECO sign-offs had no ECO lane to judge.

What each resumed sitting kept and did again, as make signoff logged it:

::

   stamps of the first sitting's finished steps written on 2026-12-23 at about 03:20Z on its commit 64324c5 by scripts/signoff_stamp.sh of 2c0360c, since that commit wrote none
   sitting of 2026-12-23T03:37Z on 571e0ca
   signoff: top-clean ran to its end before, done again: its inputs changed
   signoff: lane-clean ran to its end before, kept: its inputs are unchanged
   signoff: lane-synth ran to its end before, done again: top-clean was done again
   signoff: lane-floorplan ran to its end before, done again: lane-synth was done again
   signoff: lane-place ran to its end before, done again: lane-floorplan was done again
   lane-place's stamp of the first sitting put back (the stopped sitting of 03:37Z had removed it with its time record)
   sitting of 2026-12-23T03:38Z on 8071b13
   signoff: lane-clean ran before, kept: its inputs are unchanged
   signoff: top-clean ran before, kept: its inputs are unchanged
   signoff: lane-synth ran before, kept: its inputs are unchanged
   signoff: lane-floorplan ran before, kept: its inputs are unchanged
   signoff: lane-place ran before, done again: its last run did not end with status 0
   signoff: lane-place ended, inputs same against its last passing run
   signoff: lane-cts ran before, kept: its inputs are unchanged
   signoff: lane-grt ran before, kept: its inputs are unchanged
   signoff: lane-route ran before, kept: its inputs are unchanged
   signoff: lane-route-final ran before, kept: its inputs are unchanged
   signoff: lane-eco-parasitics ran before, kept: its inputs are unchanged
   signoff: lane-route-eco-swap ran before, kept: its inputs are unchanged
   signoff: lane-final ran before, kept: its inputs are unchanged
   signoff: lane-outline ran before, kept: its inputs are unchanged
   signoff: lane-views ran before, kept: its inputs are unchanged
   signoff: signoff-run-lane ran before, done again: its last run did not end with status 0
   signoff: top-synth ran before, done again: its inputs changed
   signoff: top-synth ended, inputs changed against its last passing run
   signoff: top-floorplan ran before, done again: its inputs changed
   signoff: top-floorplan ended, inputs changed against its last passing run
   signoff: top-place ran before, done again: its inputs changed
   signoff: top-place ended, inputs changed against its last passing run
   signoff: top-cts ran before, done again: its inputs changed
   signoff: top-cts ended, inputs changed against its last passing run
   signoff: top-route ran before, done again: its last run did not end with status 0
   signoff: signoff-run-lane ended, inputs changed against its last passing run
   signoff: top-route ended, inputs changed against its last passing run
   signoff: top-final ran before, done again: its last run did not end with status 0
   signoff: eco-lane ran before, done again: its last run did not end with status 0
   signoff: top-final ended, inputs changed against its last passing run
   signoff: eco-lane ended, inputs changed against its last passing run
   signoff: signoff-run-top ran before, done again: its last run did not end with status 0
   signoff: eco-lane-views ran before, done again: its last run did not end with status 0
   signoff: checks ran before, done again: its last run did not end with status 0
   signoff: eco-lane-views ended, inputs changed against its last passing run
   signoff: eco-top ran before, done again: its last run did not end with status 0
   signoff: eco-lane-signoff ran before, done again: its last run did not end with status 0
   signoff: eco-top ended, inputs changed against its last passing run
   signoff: eco-top-signoff ran before, done again: its last run did not end with status 0
   signoff: eco-top-signoff ended, inputs changed against its last passing run
   signoff: signoff-run-top ended, inputs changed against its last passing run
   signoff: eco-lane-signoff ended, inputs changed against its last passing run
