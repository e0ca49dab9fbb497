# Loches-ZFP

Loches-ZFP is the regularized zero-forcing precoder solver of one Wi-Fi 7 access point radio: four users, four transmit chains, 512 tones. Channel feedback arrives as packets on a 128-bit AXI4-Stream, four solver lanes form each tone's loaded Gram matrix, factor it and solve for the precoders, and the TX spatial mapper reads them by tone address on the east port, 8 cycles after the request. It is built in ASAP7 at 850 MHz with OpenROAD-flow-scripts and the project's own Tcl hooks, as a top level `zfp_top` around four hardened lanes `zfp_lane`.

![top level after its final stage, drawn from its GDS with the four lanes merged: feedback SRAMs at the west (empty cells, no layout), four lanes, mapper port strip at the east; M2 to M7 (the top of the make signoff run of 2026-12-24, runs/top_rebuild.rst, whose sign-off is the recorded one; the top built on the lane of 1375f86 is drawn in runs/zfp_top_route_passes.png)](runs/zfp_top_route_rebuild.png)

**Status: not signed off.** The RTL is frozen at `0ef10ca` (design plan, section "RTL freeze"). The lane was built again from synthesis in the working checkout at 1375f86 on 2026-12-25, its detailed route now run to pass 32 (runs/lane_route_passes.rst, picture runs/zfp_lane_route_passes.png), and its sign-off is recorded from that build. The top was built on that lane in the same checkout the same evening, and only sign-off's drc has run on it (below). The top's and the ECO revision's recorded sign-offs are those of one `make signoff` run, started on 2026-12-23 at 20:52 UTC from a clean clone of 37fcc10 and resumed by stamps on a68a351, 188d0ca, 2eee5fc and 7291407 (runs/signoff_make.rst, which lists what each sitting kept, did again, and what was done to the run from outside), built on the lane of that run, whose route stopped after pass 8 (runs/lane_rebuild_scan_en.rst, picture runs/zfp_lane_route_rebuild.png): the top from the sittings of 2eee5fc and 7291407 (runs/top_rebuild.rst), the ECO revision from the same sittings (runs/eco_route_rebuild.rst). Recorded sign-offs are in runs/signoff.csv: the lane from the working checkout at 76257f9 (2026-12-25), the top, the ECO lane and the ECO top from the working checkout at 7291407 and 48489ba, with the sign-off configurations and pending rows of the commit that records them. Every miss has its row in `signoff/pending`.

- `zfp_lane`: SIGNOFF OPEN, 21 checks pass (lock among them), recorded (2026-12-25, the lane of 1375f86). Open: routing (6 router violations left after pass 32, all on M3 beside supply via stacks, 2 of them shorts to VSS; the lane before had 714 after pass 8), drc (the own deck's 8 M3 gaps at those places; no marker in the flow deck's 47 windows), lvs (1 short), slack (setup met, +7.0 ps at SS; hold -26.5 ps at FF on 48 endpoints), clocks (clock slew 121.5 ps at TT on 7 pins) and electrical (239 pins over the slew limit at SS). Every `scan_en` pin is timed in shift (hold +64.5 ps at FF; `make scan-en-timing` of the make signoff run, on the lane before, not run again on this one).
- `zfp_top`: SIGNOFF OPEN, 24 checks pass (lock among them), recorded. Open: slack (setup met at every corner, +105.4 ps at SS; hold -1.2 ps at FF on one scan input path), clocks (port skew 93.4 ps at SS against 58.8 ps, 3 of 403 port registers; clock slew 121.7 ps at TT on 33 pins), electrical (slew 0.345 ns at SS on 4 pins; `scan_in[0]` reaches a scan flop with no port buffer), drc (2 markers, the lane's own marker in lane 2) and levels (the lane is OPEN). Routing (no router violation), lvs, ir, crossings, bench, coverage and mutants pass. The run's own `signoff-run-top` failed only its record check (its figures differ from the top recorded before) with the same open items. The top's tree no longer balances the lane pins against the lanes' insertion (runs/top_tree_insertion.rst): 4,758 hold buffers at the tree step where the stock balancing needed about 19,000 and left -132 ps.
- `zfp_lane_eco`: SIGNOFF OPEN, 21 checks pass, recorded (from the patched copy, where the lock check has no lock to compare and is not applicable). Open: routing (963 rule violations and 313 shorts; the router left 1,951 after a DRT-1231 restart), drc (12 markers), lvs (102 shorts), slack (setup -85.6 ps at SS on the clamp's new register read; hold -24.9 ps at FF as in the lane), clocks (as in the lane) and electrical (slew 1.26 ns at SS at an ECO cell, 338 pins over). frozen, bench, coverage, mutants, equiv and crossings pass. In the run's own `eco-lane-signoff`, frozen failed on one removed hold buffer missing from the except list, which `make eco-frozen-except` writes from the ECO's report; the recorded run has the list written again.
- `zfp_top_eco`: SIGNOFF OPEN, 22 checks pass, recorded. Open as the base top: slack, clocks, electrical; drc (besides the lane's own markers, 1,855 M4.AUX.3, 17,084 M4.S.1 and 33,296 M4.W.3 markers at lane edges that the base top does not have, cause not found, with the same gds/cells difference as lvs) and levels (the ECO lane is OPEN); and lvs, whose gds/cells item reads that `zfp_lane` is not drawn as in its library, cause not found (signoff/pending). The run's own `eco-top-signoff` also failed crossings, since the ECO configuration lacked the base's entry for the lanes' scan inputs; the entry is added, with the scan-input proof run on the ECO lane's netlist, and the recorded run passes crossings.
- Spacing at short edges: the flow's deck drops an M1 to M3 gap under 18 nm that touches an edge of 36 nm or less, and sign-off draws a sample of its windows on dies this large, so the sign-offs before 2026-12-25 did not show the spacing faults (M1 to M3 gaps, M4 bends, M4 and V5 spacing) that the lane's unfinished route left in the lane's GDS and in each lane of the top's (runs/short_edge_spacing.rst). Each level's sign-off now also runs the own deck `rules/short_edge_spacing.drc` (every gap under 18 nm on M1 to M3, the whole layout). With the router run to pass 32 instead of 8 (1375f86), the lane's route leaves 6 violations where it left 714, all on M3, and the own deck marks 8 M3 gaps, all at those 6 (runs/lane_route_passes.rst); the router reports nothing left on M1, M2, M4 or V5, and sign-off's drc with `--seed 2` (a draw named, where the earlier faults were reported, as holding the first M4 fault's place; not read from the run) finds no flow-deck marker. The flow's deck has not been run over the whole lane (it did not finish in 49 minutes). On the top built on this lane (2026-12-25, sign-off's drc alone) the own deck marks the lane's 8 gaps in the cell `zfp_lane`, so in each lane, and none in the top's own shapes, and the flow deck's 286 windows (`--seed 1`) hold no marker; the top's recorded sign-off is of the top on the lane before. They stay open under each level's drc in `signoff/pending` until the lane's route is clean.
- Hand-off views: `make handoff-top` in the run wrote the block's LEF and timing views at SS and FF from the final database and the SDC of each mode, and `check_handoff.py` passed (both SDCs load in plain `sta`: 2 clocks, 368 input and 920 output delay lines each). `make handoff-eco-top` did the same for the ECO revision and passed too. These are the first hand-off views written from final databases.
- `make scan-en-timing` in the run: every pin that `scan_en` drives ends a timed setup and hold path from the port in the shift mode, on both levels of both revisions (lane 7,648 pins, ECO lane 7,650, top 3,093 and ECO top 3,093); worst shift hold +64.4 ps at FF in the lane and +105.4 ps at FF at the top, setup over 1.1 ns everywhere: PASS.
- The project's own checks (`make checks` in the run): scan shift through all 8 lane and 40 top chains, the scan-input proof, four-state reset, coverage, channels, outline, SLVT share, east latency and lane trace pass; the lane's clock insertion (421.6 ps against 200) fails, and flat timing fails on the hold misses given under Targets; each check's fault twin fails as it must. The step's status is 2 for those two failures.

## Targets

Figures that rest on the SRAMs' typical-only views are estimates. Placement figures use ideal clocks. Unless a row says otherwise, the figures are from the databases of the `make signoff` run above: sign-off figures from the recorded runs, the rest from that run's `make checks`.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 850 MHz, setup uncertainty 35 ps, hold 8 ps | lane (recorded 2026-12-25, the lane of 1375f86): setup +7.0 ps at SS, hold -26.5 ps at FF (48 endpoints), -21.8 ps at TT, -12.1 ps at SS; top (on the lane before): setup +105.4 ps at SS, hold -1.2 ps at FF (1 endpoint). Flat timing across the hierarchy (`make flat-timing` of the make signoff run, final parasitics of both levels, the lane before): func hold at SS -40.2 ps inside the top (a mapper output register to its port) and -0.7 ps inside a lane; func hold at FF -64.1 ps inside the top (to a scan output), -18.5 ps inside a lane and -9.6 ps top to lane (`u_dispatch.tone_data[121]` to lane 0's `tone_address[5]`), which the top's sign-off on the lane's view does not show; setup met in every section | runs/signoff.csv, runs/lane_route_passes.rst, runs/top_rebuild.rst |
| lane clock insertion at SS | at most 200 ps at the latest register (the plan's) | 421.6 ps latest, 363.7 ps mean, skew 98.4 ps at SS (`make clock-tree`). Missed after three attempts: the best, an own H-tree with clock gates cloned to clusters of 40 registers (`make lane-cts-trial LANE_CTS_TRUNK=1`, commit 0c2159e), read 233.8 ps latest and 214.7 ps mean on placement parasitics against 328.6 ps for the stock tree on the same placement; it is not in the lane's stage | runs/lane_tree_trials.rst, `make clock-tree` |
| MAC stream clock | 600 MHz | worst setup at a `mac_clk` register +446.1 ps at SS (from `mac_rst_n`), the top's sign-off in the run | `timing/func/SS/sta.tsv` of the top's sign-off |
| sounding of 512 tones | at most 8,400 core cycles | 7,433, the same in every sounding of every run | bench `+test=workload`, `+test=lane_state` |
| tone time per lane | 64 cycles | 57 cycles with three multipliers, asserted between every two tones in the trace builds | `make program`, `make trace` |
| east read latency | 8 cycles | 8 cycles, checked on every read of the bench | bench, `make targets-check` |
| lane trace match | every bench run, cycle for cycle | 48 of 48 digests (base, in the run's `make checks`), 48 of 48 (ECO revision, `make eco-trace`), 12 runs | `make trace`, `make eco-trace` |
| pivot path before the clamp | at least 250 ps of slack | +841.9 ps placed; the scripted clamp on the tree database leaves +665.1 ps; on the routed ECO lane the clamp's new read path misses setup by 85.6 ps at SS (another path than the pivot path) | runs/eco_lane.rst, runs/eco_route_rebuild.rst |
| scan | full scan, 100 MHz shift | 7,539 lane flops in 8 chains of 942 or 943, each clock net's flops kept together; shift simulated through every chain on the final netlists (lane 8 chains; top 40 chains), and seen to fail on a broken chain; every `scan_en` pin timed in shift at both levels | `make scan-check`, `make scan-check-fault`, `make scan-en-timing` |
| west I/O | 800 ps input and output delay | constrained; met (top setup met at every corner) | constraints/zfp_top_func.sdc |
| east I/O | 470 ps input and output delay | constrained; met (top setup met at every corner) | constraints/zfp_top_func.sdc |
| SLVT share | at most 28% of cells | lane 22.2% (16,218 of 73,024), top 6.7% (1,324 of 19,821) | `make targets-check` |
| starting utilization | lane 50%, top 52% | lane 49.6%, top 27.0% (missed, see Open items) | `make targets-check` |
| channels between lanes | at most 12 um | 8.032 um | `make targets-check` |
| outline | about 3:1, long west to east | top core 645.6 x 215.2 um, 3.00:1; lanes 110 x 205 um | `make targets-check`, design plan "Floorplan" |
| layers | lane M1-M6, top M1-M7 | held in both flows and checked at placement | `make lane-place`, `make top-place` checks |
| static IR drop | 3% per rail (lane 1.0%, top 2.0%) | met at both levels (sign-off's ir check, 595 VDD and 600 VSS feed points at the top) | runs/signoff.csv |
| cells | lane estimate 27,000 (synthesis ceiling 1.5 x 54,000), top 13,000 (ceiling 26,000) | lane 65,276 synthesized, 73,024 in its final database; top 11,869 synthesized, 19,821 in its final database with its repair buffers | runs/signoff.csv, `make targets-check` |
| coverage | 90% of lines and branches | top 99.07% of lines, 98.83% of branches; lane 100% and 100% | runs/signoff.csv |
| mutants | the sign-off's bars | lane 96.7% killed (control 90.0%), top 96.7% (control 95.0%) | runs/signoff.csv |

## Running

The project needs the installed `signoff` command, which is the project's sign-off, and OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog and Python 3 with NumPy. Build results go to `build/`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model and program check, `signoff run --only lock,design,bench` on both levels, coverage (from the RTL freeze on), mutants, lane trace digests, the own spacing deck on a drawn bad case and on the kit's cells (`make rules-check`), the lane through global placement with its checks, and `signoff run --early` on both levels |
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
| `make rules-check` | the own deck `rules/short_edge_spacing.drc`, which each level's sign-off runs under `[decks] own`, must mark the two short-edge gaps of a drawn case (`tests/rules/cases.py`) that the flow's deck drops, and nothing in one instance of every SLVT and LVT cell (`scripts/lyrdb_count.py` counts the markers) |
| `make power-sources` | the static-IR feed points of both levels (`signoff/zfp_lane.sources.toml`, `signoff/zfp_top.sources.toml`), written from the floorplan databases |

`.ci/run` installs what is missing and calls `make -j4 ci`.

The own checks read the final views of both levels (`6_final.odb`, `6_final.v`, `6_final.spef`) by default. `CHECK_STAGE=placed` or `CHECK_STAGE=cts` runs them on `3_place.odb` or `4_cts.odb` instead, with netlists and estimated parasitics written from the database, and `LANE_OUT` and `TOP_OUT` name other result folders. Placed databases have no tree, so their clocks stay ideal, `make clock-tree` reports the delays of the clock nets as placed, and the insertion and skew targets of `make targets-check` fail.

`make signoff` runs the lane's SLVT-twin ECO after its route, and the ECO revision's steps (`eco-lane`, `eco-lane-views`, `eco-top`, `handoff-eco-top` and the sign-off of both ECO configurations) after the base levels. Its steps take more than a working session on this machine (in the run above: the lane's detailed route 1 h 22 min, the ECO lane 54 min, the top's detailed route 36 min, each sign-off 40 to 55 min; runs/signoff_make.rst gives every step's wall time and peak memory), so `make signoff SIGNOFF_RESUME=1` goes on with a stopped run in the same folders. Each step that ends with status 0 leaves a stamp (`scripts/signoff_stamp.sh`: the git hashes of the files it may read, as they stand in the working tree, and its recipe as make expands it); a resumed sitting keeps a step whose last run passed and whose stamp is unchanged, unless a step before it was done again on changed inputs or failed, and does every other step again. Steps that do not read one another run side by side, four at a time, except where memory forbids it: the two detailed routes after the lane's (the ECO lane's, about 35 GB, and the top's, 18 GB) run one after the other, and so do the two lane sign-offs (about 11 GB each). A failing step is recorded and leaves the later ones to run.

Scripts of earlier ECOs and trials stay in the tree outside `make signoff` and CI, each behind its own target; none has run on the layout of the rebuild started on 2026-12-23 at 20:52 UTC, and each is named with the commit that last changed it: the top's timing ECO on its routed database (`make top-route-eco`: `flow/top/eco_port_skew.tcl` 49dc832, `flow/common/routed_eco.tcl` aa9c9a5, `flow/common/eco_timing.tcl` 0019a00; runs/route_eco.rst), the top's grid laid again on a routed top (`make top-pdn-eco`, `flow/top/pdn_eco.tcl` 071345b; runs/top_ir_grid.rst), more router passes on the routed lane (`make lane-route-more`, `flow/lane/route_more.tcl` c803d3a; runs/lane_route.rst), the lane's tree trials (`make lane-cts-trial`, `flow/lane/cts_trial.tcl` and `clock_trunk.tcl` 0c2159e; runs/lane_tree_trials.rst), the frozen top timed with other lane views (`make eco-top-check`, `eco/top_check.tcl` d4306e7; runs/eco_lane.rst), the trial clamp on the placed lane (`make eco-trial-clamp`, `eco/trial_clamp.tcl` 89e66e3; runs/r3_trial_clamp.rst) and the feedback SRAM pin-access trial (`make top-r7-column`, `make top-r7-row`, `flow/top/r7_trial.tcl` 6727602; runs/r7_feedback_sram_pin_access.rst). The route repair of the lane's leftover violations (`make lane-route-repair`, `flow/lane/route_repair.tcl`) ran once, as a trial on a copy of the lane of 1375f86, and was stopped with the six violations it started from (runs/lane_route_passes.rst).

## Open items

Every check that fails stands in `signoff/pending` with its figure. The main open items and known weaknesses:

- The lane's detailed route leaves 6 violations after pass 32, all on M3 where a register-file wire meets the M3 patch of a supply via stack from an M2 rail to an M5 strap (spacing to VDD or VSS, 2 shorts to VSS); sign-off reads them as 6 router violations, 8 own-deck M3.S.1 gaps and 1 LVS short, and each lane of the top carries them. Attempts at a clean route: a pin-band blockage (731 left), the routability mode off (9,047), more passes from the routed wires (728, then DRT-1231), one empty site beside every cell (924; runs/lane_route.rst, runs/lane_routability.rst, runs/short_edge_spacing.rst), the route to pass 32 (6), and a route of the six nets alone on the routed lane (`make lane-route-repair`, a trial that kept 6; runs/lane_route_passes.rst). Not tried: moving the cells beside those stacks, or changing the stacks' M3 patches.
- The lane's hold (-26.5 ps at FF on 48 endpoints), clock slew (7 pins) and slew (239 pins at SS) need cells added and so a route ECO on the routed lane. The route ECO of earlier sessions did not converge on the lane (runs/route_eco.rst), so none has been taken.
- The ECO lane's route restarted from pass 0 after a DRT-1231 stop and left 1,951 router violations (963 rule violations and 313 shorts at sign-off, 102 LVS shorts); its new register read misses setup by 85.6 ps at SS and an ECO cell's input slews 1.26 ns, because the ECO round repairs drive and hold on placement estimates only and repairs no setup (runs/eco_route_rebuild.rst).
- The top: hold -1.2 ps at FF on one scan input path, port skew 93.4 ps at SS (`u_dispatch.channel[0][0]` late) against 58.8 ps, clock slew 121.7 ps at TT on 33 pins and slew on 4 pins; `scan_in[0]` reaches its first scan flop with no port buffer, since the top's chains are stitched after the placer buffers the ports. No timing ECO has run on this routed top (`make top-route-eco` exists, see below). Flat timing shows hold misses that the top's own sign-off on the lane's views does not: -9.6 ps at FF from `u_dispatch.tone_data[121]` into lane 0, and -64.1 ps and -40.2 ps to the top's scan and mapper output ports.
- The top's tree builder is kept from balancing against the lanes' insertion; the lanes' registers are then clocked after the top's by the lanes' own insertion, and the top's clock skew at SS reads 443.9 ps over 2,071 sinks with the lanes' registers counted (`make clock-tree`). The top's detailed placement does not repeat exactly between runs on the same inputs (runs/top_rebuild.rst), so a top trial's figures hold only for its own placement.
- The lane's clock tree reaches its latest register 421.6 ps after the pin at SS, against the plan's 200 ps. Three attempts are recorded and the target stays open: two with the stock builder (runs/lane_clock_tree.rst, runs/lane_tree_trials.rst) and an own H-tree with the clock gates cloned to clusters of at most 40 registers, built without the tree builder (`flow/lane/clock_trunk.tcl`): 233.8 ps at the latest register on placement parasitics, limited by six cell levels of 22 to 33 ps and about 73 ps of wire from the north-edge pin to the lane's far corners. It is a trial target only and has not been routed.
- The top's utilization is 27.0% against the starting 52%, because the 3:1 outline around lanes of this size leaves the top region sparse (design review R14).
- The lane is 2.4 times the planned cell count (65,276 synthesized against the estimate of 27,000), mostly in the register file's read ports and the three multiply-accumulate units, within the sign-off's synthesis ceiling of 81,000. It forced the outline change R11.
- `scan_en` is timed in shift at both levels, but the lane's placement buffers it as a 30-stage chain (3.8 ns at SS), which shift setup meets with 1.37 ns to spare; the top delays it at the root of its tree (18 BUFx2 stages in this run, `flow/top/scan_en_delay.tcl`), a special case that the lane does not need.
- The pivot clamp adds two flops, not the one that was planned.
- Mutants: both draws pass (lane and top 29 of 30). The survivors are taken as equivalent at the ports by reasoning, not by a proof.
- `+test=resets_alone` waits for a reset shorter than the specification's minimum to cross before it sends, since such a pulse cannot be seen in time by a synchronized reset.
- The static-IR feed points (`signoff/zfp_top.sources.toml`, `signoff/zfp_lane.sources.toml`) are generated from the floorplan databases by `make power-sources` and committed; `make signoff` does not write them again, so a floorplan change needs that target and a commit first. The lane's feed points are taken on `u_lane0`, while `u_lane2` and `u_lane3` get one VDD strap fewer.
- `flow/top/grt_repair.tcl` repeats most of `flow/lane/grt_repair.tcl`, and the choice between placement estimates and extraction by database name is written four times (`flow/lane/write_views.tcl`, `flow/handoff/block_views.tcl`, `flow/handoff/write_sdc.tcl`, `tests/scan_en/scan_en_timing.tcl`); shared procedures in `flow/common` are left for the next lane layout run, since `flow/common` is in the lane steps' stamps. The router's argument list is written three times too (`flow/common/eco_timing.tcl`, `flow/lane/route_more.tcl`, `flow/lane/route_repair.tcl`), for the same reason; one procedure in `flow/common/routed_eco.tcl` should serve them.
- CI: the last CI run on record passed in 1,707 s (on 81586a3, 2026-12-25), over its 20-minute aim; `make rules-check` took 6.5 s alone (working checkout at ef0660c, 2026-12-25).
