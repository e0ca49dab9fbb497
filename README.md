# Loches-ZFP

Loches-ZFP is the regularized zero-forcing precoder solver of one Wi-Fi 7 access point radio: four users, four transmit chains, 512 tones. Channel feedback arrives as packets on a 128-bit AXI4-Stream, four solver lanes form each tone's loaded Gram matrix, factor it and solve for the precoders, and the TX spatial mapper reads them by tone address on the east port, 8 cycles after the request. It is built in ASAP7 at 850 MHz with OpenROAD-flow-scripts and the project's own Tcl hooks, as a top level `zfp_top` around four hardened lanes `zfp_lane`.

![top level after its final stage, drawn from its GDS with the four lanes merged: feedback SRAMs at the west (empty cells, no layout), four lanes, mapper port strip at the east; M2 to M7 (top routed on the lane of the present flow in the resumed make signoff of 2026-12-23, runs/top_route_present.rst; the top of 2026-12-21 is runs/zfp_top_route.png)](runs/zfp_top_route_present.png)

**Status: not signed off.** The RTL is frozen at `0ef10ca` (design plan, section "RTL freeze"). Both levels have been rebuilt from the committed flow, routed and streamed to GDS, and signed off in both modes at SS, TT and FF with `--record` (runs/final_pass.rst, runs/signoff.csv; figures below are from those runs, made with the flow of commit 2235064, the lane ECO of 69b2112 and the top's sign-off configuration of 5a20075; the recorded runs and their records are in commit 5334c8c). Since then the lane (make signoff of 64324c5, recorded 2026-12-23) and the top (resumed make signoff on 8071b13, recorded 2026-12-23, runs/top_route_present.rst) have been rebuilt and recorded again; the status lines and targets rows name which run each figure comes from. The flow has changed since the 2026-12-21 runs: the lane's repair buffers wires over 100 um, the top's grid has M7 straps every 5.4 um a net (eae7985), and the top's port-skew step buffers early port registers in rounds (0d3ceb5). The lane has since been routed once with its present flow, in the `make signoff` run of commit 64324c5 (675 detailed-route violations after pass 8 against run D's 731, runs/lane_route_present.rst). On that lane's final views the top's fresh global route failed there with 33,740 overflows: the tree's wire repair had left lanes 0 and 3 clocked through 146 um wires (944 ps of slew at FF on global-route parasitics), hold into the lanes missed by up to 128 ps, and the repair's hold buffers filled the rows south of lanes 2 and 3 (runs/top_lane_clock.rst). With a clock buffer at any lane clock pin whose driver is over 20 um away and 12 um channels between the feedback SRAM pairs (571e0ca), the resumed `make signoff` of 2026-12-23 routed the top on that lane with no violation left (runs/top_route_present.rst, picture runs/zfp_top_route_present.png). The figures below are still those of the recorded runs, unless a line says otherwise:

**Rebuild of 2026-12-23 evening.** The build folder of earlier sessions was gone, so every database named in the status lines below the next one no longer exists. The constraints have changed since those runs: the shift mode times `scan_en` as a switching input at both levels and the flow repairs its hold (37fcc10), the lane response crossing names bits 31:16 only (b71e386), the reset crossing also covers the shift mode and the top delays `scan_en` at the root of its tree (fd9b02f, 1a47c40), and the tree step's hold repair may use up to 100% buffers (48c356e). `make signoff` started again from a clean clone of 37fcc10 (runs/signoff_make.rst, runs/lane_rebuild_scan_en.rst): the lane was rebuilt to GDS and recorded (below); the top's tree step of that run stopped on its buffer limit, the run's later steps failed with it, and a copy of its placed top in the working checkout, with the limit of 48c356e, routed globally with no overflow (setup +5.23 ps, hold +2.16 ps on global-route parasitics) and was still in detailed routing when this was written (4 violations left at its 33rd pass at 02:08 UTC on 2026-12-24, against 7,907 after the first); that route is outside `make signoff` and ends with the session, so the top has no final database yet. The hand-off views and `make scan-en-timing` have run only on trial databases and on a copy of the rebuilt lane (runs/scan_en_handoff.rst, runs/lane_rebuild_scan_en.rst). The rebuilt lane's picture is runs/zfp_lane_route_rebuild.png; the top picture above and runs/zfp_lane_route_present.png show the layouts of earlier sessions, and the Targets table and own-check rows below still give their figures. The top's and the ECO revision's lines below are of the databases of earlier sessions.

- `zfp_lane` (rebuilt 2026-12-23, recorded 2026-12-24, runs/lane_rebuild_scan_en.rst, runs/signoff.csv): SIGNOFF OPEN, 21 checks pass (lock among them); open: routing (714 router violations after pass 8), drc (7 markers in the windows drawn), lvs (81 shorts), slack (setup met, +8.7 ps at SS; hold -24.7 ps at FF on 45 endpoints), clocks (clock slew 121.5 ps at TT on 7 pins) and electrical (241 pins over the slew limit at SS); every `scan_en` pin timed in shift (hold +64.5 ps at FF). The next line is the lane recorded before the rebuild.
- `zfp_lane`: SIGNOFF OPEN, every miss in `signoff/pending`. Since 2026-12-23 the recorded lane is the one of the present flow (runs/lane_route_present.rst, runs/signoff.csv): 675 detailed-route violations, 82 LVS shorts, 2 DRC markers in the windows drawn, setup -36.7 ps at SS on 1 endpoint after the SLVT-twin ECO, hold -21.0 ps at FF on 93, 209 pins over the slew limit at SS and 9 clock pins over the clock slew limit at TT; the pending rows give these figures. The lane recorded on 2026-12-21, described in the rest of this line, repeated run D's route exactly (731 detailed-route violations after pass 8, whence 11 DRC markers and 67 LVS shorts in one crowded window). A setup ECO by SLVT twins alone, timed on sign-off's own parasitics (`make lane-route-eco-swap`; 54 cells, no cell moved, no wire changed), took setup at SS from -118.4 ps on 126 endpoints to -64.0 ps on 2. Hold -14.4 ps at FF (65 endpoints), 1,342 pins over the slew limit at SS and 11 clock pins over the clock slew limit at TT stay: they need cells added, and so a route ECO. The route ECO now runs (the blow-ups came from the edit sessions' extraction, runs/route_eco.rst), but on the lane it did not converge and read worse timing, so it was not taken.
- `zfp_top`: SIGNOFF OPEN, every miss in `signoff/pending`. Since 2026-12-23 the recorded top is the one routed on the lane of the present flow (runs/top_route_present.rst, runs/signoff.csv): 23 checks pass, among them routing (no router violation left), lvs, crossings, bench and mutants; open: setup -76.2 ps at SS (15 endpoints) and hold -89.4 ps at SS (128), -61.7 ps at TT and -49.0 ps at FF (the mapper's address inputs); port skew 149.2 ps at SS at `u_map_port.map_rd_valid` against 58.8 ps and clock slew 130.0 ps at TT on 34 pins; slew 0.358 ns on 4 pins at SS; 12 DRC markers, all inside lanes 0, 2 and 3 in the lane's own layout; and levels, since the lane's own run ended OPEN. Static drop now meets its limit (VDD 1.972%, VSS 1.620% against 2%, `signoff run --only ir` with the feed points written again for the floorplan of 571e0ca; not yet in a full run). The top recorded on 2026-12-21 on the earlier lane had setup met, hold -48.8 ps at SS and port skew 107.3 ps (runs/final_pass.rst); no timing ECO has run on the new top.
- The project's own checks (`make checks`) ran on both final databases: scan shift through all 8 lane and 40 top chains, the scan-input proof, four-state reset, coverage, channels, outline, SLVT share, east latency and lane trace pass; the lane's clock insertion (452.7 ps against 200) fails, and flat timing fails on the misses given under Targets; each check's fault twin fails as it must (runs/final_pass.rst).

## Targets

Figures that rest on the SRAMs' typical-only views are estimates. Placement figures use ideal clocks.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 850 MHz, setup uncertainty 35 ps, hold 8 ps | lane, recorded sign-off of 2026-12-23 on the lane of the present flow: setup -36.7 ps at SS on 1 endpoint after the SLVT-twin ECO (-48.8 ps on 5 before), hold -21.0 ps at FF on 93 and -5.2 ps at TT on 3 (runs/lane_route_present.rst); top, recorded sign-off of 2026-12-23 on the present lane: setup -76.2 ps at SS (15 endpoints), hold -89.4 ps at SS (128), -61.7 ps at TT, -49.0 ps at FF (runs/top_route_present.rst); the top of 2026-12-21: setup met, hold -48.8 ps at SS. Flat timing across the hierarchy (flow parasitics, `make flat-timing`): func hold -129.4 ps at slow inside the top and -44.8 ps lane to top, setup -61.4 ps top to lane on scan paths that the flat run cannot cut (hierarchical pins) and -23.0 ps inside lane 0; shift hold -123.2 ps at slow inside the top | runs/lane_route_present.rst, runs/final_pass.rst, runs/signoff.csv |
| lane clock insertion at SS | at most 200 ps at the latest register (the plan's) | lane of the present flow (runs/top_route_present.rst, `make clock-tree` of 2026-12-23): 413.5 ps latest, 357.5 ps mean, skew 98.8 ps at SS; rebuilt lane (run D repeated): 452.7 ps latest, 378.2 ps mean, skew 127.2 ps at SS (FF 315.8, 263.7, 94.6 ps); before, 339.6 ps on placement parasitics. Missed after three attempts: the best, an own H-tree with clock gates cloned to clusters of 40 registers (`make lane-cts-trial LANE_CTS_TRUNK=1`, commit 0c2159e), read 233.8 ps latest and 214.7 ps mean on placement parasitics against 328.6 ps for the stock tree on the same placement; it is not in the lane's stage | runs/lane_tree_trials.rst, runs/final_pass.rst, `make clock-tree` |
| MAC stream clock | 600 MHz | worst setup at a `mac_clk` register +445.6 ps at SS (from `mac_rst_n`; +519.8 ps from `m_axis_tready`), routed top, sign-off of 2026-12-21 | runs/final_pass.rst (`timing/func/SS/sta.tsv`) |
| sounding of 512 tones | at most 8,400 core cycles | 7,433, the same in every sounding of every run | bench `+test=workload`, `+test=lane_state` |
| tone time per lane | 64 cycles | 57 cycles with three multipliers, asserted between every two tones in the trace builds | `make program`, `make trace` |
| east read latency | 8 cycles | 8 cycles, checked on every read of the bench | bench, `make targets-check` |
| lane trace match | every bench run, cycle for cycle | 48 of 48 digests (base), 48 of 48 (ECO revision), 12 runs | `make trace`, `make eco-trace` |
| pivot path before the clamp | at least 250 ps of slack | +841.9 ps placed; the scripted clamp on the tree database leaves +665.1 ps | runs/eco_lane.rst |
| scan | full scan, 100 MHz shift | 7,539 lane flops in 8 chains of 942 or 943, each clock net's flops kept together; shift simulated through every chain on the final netlists (lane 8 chains; top 40 chains, 33,220 flops), and seen to fail on a broken chain | `make scan-check`, `make scan-check-fault` |
| west I/O | 800 ps input and output delay | constrained; met at placement | constraints/zfp_top_func.sdc |
| east I/O | 470 ps input and output delay | constrained; met at placement | constraints/zfp_top_func.sdc |
| SLVT share | at most 28% of cells | lane of the present flow 22.2% (16,230 of 72,954), top routed on it 4.2% (1,336 of 31,508); earlier, lane 22.8% and top 5.2% | `make targets-check` (runs/top_route_present.rst, runs/final_pass.rst) |
| starting utilization | lane 50%, top 52% | lane 49.5%, top 27.0% (missed, see Open items) | `make lane-place`, `make top-place` checks |
| channels between lanes | at most 12 um | 8.032 um on the final top | `make targets-check` (runs/final_pass.rst) |
| outline | about 3:1, long west to east | top core 645.6 x 215.2 um, 3.00:1; lanes 110 x 205 um | `make top-place` check, design plan "Floorplan" |
| layers | lane M1-M6, top M1-M7 | held in both flows and checked at placement | `make lane-place`, `make top-place` checks |
| static IR drop | 3% per rail (lane 1.0%, top 2.0%) | top routed on 2026-12-23 on the grid of eae7985: VDD 1.972%, VSS 1.620% at 595 and 600 feed points (met, `signoff run --only ir`, runs/top_route_present.rst); the top of 2026-12-21 read VDD 3.16% and VSS 2.60%; lane VDD 0.51%, VSS 0.52% (met) | runs/top_route_present.rst, runs/final_pass.rst |
| cells | lane estimate 27,000 (synthesis ceiling 1.5 x 54,000), top 13,000 (ceiling 26,000) | lane 65,282 synthesized, 63,996 placed, about 69,000 after the tree, 71,274 in the final database of run D and of its rebuild; top 14,223 placed in its earlier run, 24,667 in its rebuilt final database with its hold buffers | synthesis and placement reports, `make targets-check` (runs/final_pass.rst) |
| coverage | 90% of lines and branches | top 99.07% of lines, 98.83% of branches; lane 100% and 100%; sign-off of 2026-12-21 | runs/final_pass.rst, `make coverage` |
| mutants | the sign-off's bars | lane 96.7% killed (control 90.0%), top 96.7% (control 95.0%), sign-off of 2026-12-21 | runs/final_pass.rst |

## Running

The project needs the installed `signoff` command, which is the project's sign-off, and OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog and Python 3 with NumPy. Build results go to `build/`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model and program check, `signoff run --only lock,design,bench` on both levels, coverage (from the RTL freeze on), mutants, lane trace digests, the lane through global placement with its checks, and `signoff run --early` on both levels |
| `make program`, `make cases` | regenerate the lane program table and the test cases from the reference model |
| `make lane-place`, `make top-place` | each level's flow through placement |
| `make trace`, `make eco-trace` | lane port trace digests against the first RTL release and its ECO revision |
| `make eco-tree`, `make eco-bench` | the pivot clamp patch applied to a copy, and its bench |
| `make scan-check`, `make scan-in-proof`, `make reset-check`, `make flat-timing`, `make clock-tree`, `make targets-check` | the project's own checks: scan shift, the proof behind the top's functional cut of the lanes' scan inputs (they reach only scan-flop SI pins enabled by scan_en), four-state reset, flat timing across the hierarchy, clock insertion and skew of each level, and the targets that sign-off does not measure, among them the lane's insertion limit. Each of them but `make clock-tree`, which only reports, has a `-fault` twin that must fail on a bad input. `make checks` runs them all. |
| `make signoff` | both levels removed and rebuilt from the sources to GDS, the lane's views and the outline file that the top's floorplan reads (`build/lane/outline.txt`) from its final database, `signoff run` on each level, and `make checks`. A step starts once the steps whose results it reads have ended, and steps that do not read one another run side by side, four at a time (`SIGNOFF_JOBS`), except that the two detailed routes after the lane's (the top's and the ECO lane's) run one after the other for memory. The wall time, end and peak memory of each step, the span of the run and the machine's memory in use (sampled every 30 s) go into runs/signoff_make.rst, with the commit it ran on. |
| `make lane-route-eco-swap` | the lane's setup ECO on its routed database by SLVT twins alone (same footprint and pins: no placement or route change), timed on sign-off's parasitics (`make lane-eco-parasitics` writes them); `make lane-final` then makes its final stage and GDS |
| `make signoff-record` | the record of a `make signoff` run that is still going or was stopped, written to runs/signoff_make.rst from its step folder (`SIGNOFF_LOGS`, by default build/signoff_make) |
| `make handoff-top`, `make handoff-eco-top` | the block's hand-off views of each revision from its final database: its timing model at SS and FF (one corner a session) and abstract LEF, and the SDC of each mode written as plain SDC with the port delays as numbers (`build/top/views`, `build/eco/top/views`); then `flow/handoff/check_handoff.py`, which fails unless every view that the integration notes list is there and each SDC loads in a plain `sta` session |
| `make scan-en-timing` | in the shift mode, every pin that `scan_en` drives (scan-flop SE pins, clock-gate test enables, the lanes' `scan_en` pins) ends a timed setup and hold path from the port, on both levels of both revisions (`tests/scan_en/scan_en_timing.tcl`; `SCAN_EN_STAGE` names an earlier database) |
| `make power-sources` | the static-IR feed points of both levels (`signoff/zfp_lane.sources.toml`, `signoff/zfp_top.sources.toml`), written from the floorplan databases |

`.ci/run` installs what is missing and calls `make -j4 ci`.

The own checks read the final views of both levels (`6_final.odb`, `6_final.v`, `6_final.spef`) by default. `CHECK_STAGE=placed` or `CHECK_STAGE=cts` runs them on `3_place.odb` or `4_cts.odb` instead, with netlists and estimated parasitics written from the database, and `LANE_OUT` and `TOP_OUT` name other result folders. Placed databases have no tree, so their clocks stay ideal, `make clock-tree` reports the delays of the clock nets as placed, and the insertion and skew targets of `make targets-check` fail.

`make signoff` runs the lane's SLVT-twin ECO after its route, and the ECO revision's steps (`eco-lane`, `eco-lane-views`, `eco-top`, and the sign-off of both ECO configurations) after the base levels. Its steps add up to about 16 hours on this machine when run one after another (the lane's detailed route alone took 3 h 17 min, the top's 1 h 45 min, each level's sign-off one to one and a half hours, the own checks nearly three); since commit 64324c5 the steps that do not read one another run side by side, which should bring the span to about 10 hours (an estimate from the step times above, not a measured run), still more than a working session, so `make signoff SIGNOFF_RESUME=1` goes on with a stopped run in the same folders. Each step that ends with status 0 leaves a stamp (`scripts/signoff_stamp.sh`: the git hashes of the files it may read, as they stand in the working tree, and its recipe as make expands it); a resumed sitting keeps a step whose last run passed and whose stamp is unchanged, unless a step before it was done again on changed inputs or failed, and does every other step again, on any commit (since 2c0360c and 8071b13). The record lists each sitting with its commit and what each resumed sitting kept and did again. A failing step is recorded and leaves the later ones to run. The first full run (commit eaf1102, 2026-12-22 from 11:49 UTC) placed the lane without the routability mode, which left 9,047 detailed-route violations, so the mode was put back and that run was stopped. The second started at 18:19 UTC the same day from a clean clone of commit 64324c5, the first with steps side by side; it was resumed on 2026-12-23 by stamps (see above), which kept the lane's steps and rebuilt the top; runs/signoff_make.rst is its record as it stood when this README was last written, with the running steps marked and what was done to it from outside: not a finished run. The routed ECO stage has started once, in that resumed run, and was killed out of memory (runs/signoff_make.rst, runs/eco_lane.rst).

Scripts of earlier ECOs and trials stay in the tree outside `make signoff` and CI, each behind its own target; none has run on the layout of the rebuild started on 2026-12-23 at 20:52 UTC, and each is named with the commit that last changed it: the top's timing ECO on its routed database (`make top-route-eco`: `flow/top/eco_port_skew.tcl` 49dc832, `flow/common/routed_eco.tcl` aa9c9a5, `flow/common/eco_timing.tcl` 0019a00; runs/route_eco.rst), the top's grid laid again on a routed top (`make top-pdn-eco`, `flow/top/pdn_eco.tcl` 071345b; runs/top_ir_grid.rst), more router passes on the routed lane (`make lane-route-more`, `flow/lane/route_more.tcl` c803d3a; runs/lane_route.rst), the lane's tree trials (`make lane-cts-trial`, `flow/lane/cts_trial.tcl` and `clock_trunk.tcl` 0c2159e; runs/lane_tree_trials.rst), the frozen top timed with other lane views (`make eco-top-check`, `eco/top_check.tcl` d4306e7; runs/eco_lane.rst), the trial clamp on the placed lane (`make eco-trial-clamp`, `eco/trial_clamp.tcl` 89e66e3; runs/r3_trial_clamp.rst) and the feedback SRAM pin-access trial (`make top-r7-column`, `make top-r7-row`, `flow/top/r7_trial.tcl` 6727602; runs/r7_feedback_sram_pin_access.rst).

## Open items

Every item that fails stands in `signoff/pending` with its figure. The main ones:

- The lane's route stops after pass 8 of the router with 731 violations (run D, repeated exactly by the rebuild; 675 with the present flow, 228 of them in the crowded window and the rest spread over the register file's ring, runs/lane_route_present.rst); of run D's 731, 491 lie in a window of 10 x 20 um where the register file's ring meets the west SRAM column's pin channel (runs/lane_route.rst, runs/rebuild.rst). Sign-off finds 11 DRC markers and 67 LVS shorts from them. `make lane-route-more` continues the router from the routed wires: its first pass kept 728 of the 731, and its second stopped with DRT-1231 on a pin it had not been asked to touch. A placement that spreads the register file further from the SRAM pins is the other way. The routability mode of global placement turned out to leave the register file a hollow ring (19 to 40% density inside, up to 79% at its edges); without it (173bdbd) the lane's global route read 70 overflows against 86, 5.6% less wire, and setup +5.35 ps and hold -2.00 ps against -23.18 and -26.24 ps, though the crowded window still holds 57 to 58% (runs/lane_routability.rst). Holding the register file to a region read worse in three trials. The first `make signoff` routed that placement in detail, and it ended pass 8 with 9,047 violations against run D's 731 (runs/lane_routability.rst), so the mode is on again, as in run D.
- The lane's timing: setup -64.0 ps at SS on two clock-gate enables fed from `tone_in_tag` over a long wire, hold -14.4 ps at FF on 65 endpoints (`u_input` to `u_regfile`), 1,342 pins over the slew limit at SS and 11 clock pins over the clock slew limit at TT. All need cells added and so a routed ECO. The two earlier ECO routes blew up because the edit sessions extracted the routed lane and then wrote it: extraction orders every net's wire, and the router reads ordered wires as violations everywhere (runs/route_eco.rst). With that mended, the lane's ECO (391 slew buffers, 144 delay cells, 5 SLVT swaps, timed on sign-off's parasitics) routed without a blow-up but did not converge (5,523 violations after pass 8, against the lane's own 731) and read setup -224.1 ps at SS on the flow's extraction, since a buffer beside the driver of a long register-file net leaves the long wire. It was not taken. The slew nets' loads lie mostly 60 to 160 um from their drivers; `LANE_MAX_WIRE_LENGTH` in the lane's repair on global-route parasitics buffers such wires before routing: at 100 um, on a copy of the lane's tree database, it added 1,997 buffers, left the global-route overflow as it was (86 against 87) and read setup 29 ps better and hold 10 ps worse at global route (runs/route_eco.rst). The lane's configuration now sets it, and the lane routed with it in the second `make signoff` read setup -48.8 ps at SS on 5 endpoints and hold -21.0 ps at FF on 93 on sign-off's parasitics, and -36.2 ps on 1 endpoint after its SLVT-twin ECO (runs/lane_route_present.rst); sign-off had not run on it when this was written.
- The top of 2026-12-21 (runs/final_pass.rst; the top routed on 2026-12-23 is given in the status above): hold at SS -48.8 ps on the mapper's address inputs (26 endpoints; their input delay counts from a register clocked 146 ps before the capturing registers, the last 25 ps of it the port-skew buffer) and -47.7 ps at FF on 8 scan paths inside the mapper port; port skew 107.3 ps at SS at `u_map_port.map_rd_valid` (late, which the port-skew step after the tree does not treat; the ECO's `flow/top/eco_port_skew.tcl` does) against 58.8 ps. The port-skew step now buffers early port registers in rounds: on a top built to global route on the present flow the earliest reads -38.4 ps, but two late `u_dispatch` registers on gated leaves read +78.5 and +84.7 ps; moving them up the tree broke the hold repair, and smaller clock clusters broke the fresh global route, so both were left out (runs/top_port_skew.rst); slew 0.332 ns on 5 pins at SS; static drop VDD 3.16% and VSS 2.60% against 2% (137.3% and 24.8% on the earlier grid). On the recorded run the worst VDD nodes are clock buffers in the rows of the 8 um channel between lanes 0 and 1 at the south edge (22.1 mV at `clkbuf_leaf_4_core_clk`) and next to lane 0's west side (20.1 mV at `clkbuf_0_core_clk`), where the top's M7 straps stop short of the lanes, and the worst VSS nodes are the lanes' own feed (18.2 mV at each lane), which reaches them only through the top's 0.544 um M7 straps; the grid of eae7985 (M7 straps every 5.4 um a net, no SRAM halo north and south) read 1.62% on both rails when laid again on the recorded database, and a top built with it to global route had no overflow, 9% more wire, and setup -7.51 ps and hold -17.83 ps at global route against +16.46 and -6.78 ps (runs/top_ir_grid.rst); no top on it has been routed. A timing ECO on the routed top (hold, slew and the late port registers) was edited, but its detailed route stopped with DRT-1231 on two register pins under the VDD strap's M2 to M7 via stacks (runs/route_eco.rst); the next try is a fresh global and full detailed route (`ECO_ROUTE_MODE=1`).
- The top's hold into the lanes: the clock reaches the lane pins (the middle of each lane's north edge) through long wires in the north and south bands, so those arrivals scale less between corners than the top's registers' (runs/rebuild.rst). Since 571e0ca a lane pin whose driver stands over 20 um away gets a BUFx24 at the pin after the tree (lanes 0 and 3 in both builds since), which took hold at global route before repair from -128.17 to -58.05 ps on the same placement (runs/top_lane_clock.rst); the long wires now end at that buffer's input. A tree of the project's own for the four lane pins would treat the cause; it has not been tried. The top's own gated branches still stand far apart: core_clk skew 395.5 ps at SS over 2,071 sinks on the top routed on 2026-12-23 (`make clock-tree`), 18,395 repair buffers in its final database; the platform's clock wire estimate at the tree step, tried in place of the M5 estimate, made it worse (runs/top_lane_clock.rst).
- The lane's clock tree reaches its latest register 452.7 ps after the pin at SS on the routed lane (339.6 ps on placement parasitics), against the plan's 200 ps. Three attempts are recorded and the target stays open: two with the stock builder (runs/lane_clock_tree.rst, runs/lane_tree_trials.rst) and a third with an own H-tree of BUFx16f and the 109 clock gates cloned to 330 gates of at most 40 registers, built without the tree builder (`flow/lane/clock_trunk.tcl`, runs/lane_tree_trials.rst): 233.8 ps at the latest register and 214.7 ps mean at SS on placement parasitics, limited by six cell levels of 22 to 33 ps and about 73 ps of wire from the north-edge pin to the lane's far corners. It is a trial target only; a lane stage with it would need its own tree script and a branch of its own for the SRAMs, and has not been routed.
- `make signoff` has not yet run in full: its steps add up to more than a working session on this machine, even side by side. Its run started on 2026-12-22 from a clean clone of 64324c5 built the lane to GDS and signed it off, then failed in the top's global route; resumed on 2026-12-23 by stamps (8071b13), it kept the lane's steps and rebuilt the top to GDS with no router violation (top-route 2 h 13 min, 21.3 GB), but the ECO lane's router was killed out of memory beside a top sign-off started outside make signoff in the working checkout, and the steps after it and the two sign-offs then running were stopped or failed; the own checks were still running when this was written (runs/signoff_make.rst lists every step, sitting and what was done to the run from outside). The ECO lane's route also printed DRT-1231 (a pin with no access point) before it was killed. The build folder survived from one session to the next this time; a resumed run keeps only what it finds there.
- `flow/top/grt_repair.tcl` repeats most of `flow/lane/grt_repair.tcl`; the top's `flow/top/global_route.tcl` now adds a second repair on the fresh global route that the lane's does not have. A shared script in `flow/common` with the level's settings as inputs is not written; the lane's repair now differs from run D's anyway (`LANE_MAX_WIRE_LENGTH`), so the next lane build is the time to merge them.
- The static-IR feed points (`signoff/zfp_top.sources.toml`, `signoff/zfp_lane.sources.toml`) are generated from the floorplan databases by `make power-sources` and committed; `make signoff` does not write them again, so a floorplan change needs that target and a commit first. The wider SRAM channels of 571e0ca moved two SRAM straps, and the top's sign-off on feed points of the earlier floorplan stopped on a point on no wire (runs/top_route_present.rst).
- The top's utilization is 27.0% against the starting 52%, because the 3:1 outline around lanes of this size leaves the top region sparse (design review R14).
- The lane is 2.4 times the planned cell count (65,282 against the estimate of 27,000), mostly in the register file's read ports and the three multiply-accumulate units, within the sign-off's synthesis ceiling of 81,000. It forced the outline change R11.
- The pivot clamp ECO runs as a script on the frozen lane's placed and tree databases (runs/eco_lane.rst: 91 cells added, none moved, pivot path +665.1 ps after the clamp), but not on a routed lane. It adds two flops, not the one that was planned.
- Mutants: both draws pass (lane and top 29 of 30). Three lane survivors and two of the top's are taken as equivalent at the ports by reasoning, not by a proof.
- `+test=resets_alone` waits for a reset shorter than the specification's minimum to cross before it sends, since such a pulse cannot be seen in time by a synchronized reset.
- The lane's static-IR feed points are taken on `u_lane0`, while `u_lane2` and `u_lane3` get one VDD strap fewer.
- CI takes longer than the 20 minutes it aims at, mostly in the lane's placement with its checks and in the mutants and coverage: a rehearsal of `.ci/run` in a fresh clone of commit 6eae574, with an empty HOME and `nice -n 19` beside the lane's detailed route, passed in 63 minutes (runs/rebuild.rst); a second, of commit eaf1102 beside the lane's detailed route of the first `make signoff`, ended without a make error in 40 minutes (runs/ci_rehearsal.rst; its exit status was not captured). The last CI on record passed in 2,552 s. Since commit fd7efc4 `make -j4 ci` starts the lane's placement (synthesis, floorplan and placement took 22 minutes in the run of 64324c5) and the mutants (about 28 minutes) first, where they had waited behind the shorter targets; the change has not been timed yet, and the lane's placement and the early checks after it still hold CI near half an hour.
