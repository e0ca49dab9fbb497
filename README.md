# Loches-ZFP

Loches-ZFP is the regularized zero-forcing precoder solver of one Wi-Fi 7 access point radio: four users, four transmit chains, 512 tones. Channel feedback arrives as packets on a 128-bit AXI4-Stream, four solver lanes form each tone's loaded Gram matrix, factor it and solve for the precoders, and the TX spatial mapper reads them by tone address on the east port, 8 cycles after the request. It is built in ASAP7 at 850 MHz with OpenROAD-flow-scripts and the project's own Tcl hooks, as a top level `zfp_top` around four hardened lanes `zfp_lane`.

![top level after detailed routing: feedback SRAMs in two rows of four at the west, four lanes, mapper port strip at the east; cells shown, wires not](runs/zfp_top_route.png)

**Status: not signed off.** The RTL is frozen at `0ef10ca` (design plan, section "RTL freeze"). Neither level has a GDS yet. The lane's timing is now repaired on global-route parasitics before detailed routing (runs/lane_global_route.rst). Its detailed route took the violations from 81,433 after the first pass to 449 in the fourteenth, and was stopped there, unfinished, after four hours and a half: three quarters of what was left lay in one crowded window in front of the SRAM pins (runs/lane_route.rst). The top was placed, clocked and routed again on the current lane's tree views, with no detailed-route violation; the timing checks of sign-off on that database find setup -6.6 ps on one endpoint, hold -69.1 ps on eleven, port skew 63.2 ps against 58.8 ps and clock slew 84.3 ps on two pins (runs/top_route.rst). DRC, LVS, power and IR stay open at both levels. Every miss stands in `signoff/pending` with its figure. The figures below come from the runs named. This session's layout runs used the flow files of commits 0163f03 to 9e682f7; since then only the lane's make targets (now as those runs were made) and a placement knob that is off by default changed.

## Targets

Figures that rest on the SRAMs' typical-only views are estimates. Placement figures use ideal clocks.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 850 MHz, setup uncertainty 35 ps, hold 8 ps | lane: +122.4 ps after placement; after the tree -3.9 ps (density 0.60) and +0.9 ps (density 0.54), hold +14.4 and +14.8 ps at FF, placement parasitics. Lane at global route, repaired: +0.3 ps and hold +15.0 ps on the parasitics it was repaired on, -50.1 and -10.5 ps once routed globally again. Top on the current lane's tree views: after the tree +8.8 ps, hold -19.9 ps at FF on placement parasitics; routed, see runs/top_route.rst | runs/lane_tree_trials.rst, runs/lane_global_route.rst, runs/top_route.rst |
| lane clock insertion at SS | at most 200 ps at the latest register (the plan's) | 339.6 ps latest, 297.5 ps mean, skew 87.3 ps (FF: 234.6, 197.6, 71.5 ps), on the lane's tree at density 0.54, placement parasitics; missed after two attempts | runs/lane_tree_trials.rst, `make clock-tree CHECK_STAGE=cts` |
| MAC stream clock | 600 MHz | top setup +427.0 ps after placement | `make top-place` report |
| sounding of 512 tones | at most 8,400 core cycles | 7,433, the same in every sounding of every run | bench `+test=workload`, `+test=lane_state` |
| tone time per lane | 64 cycles | 57 cycles with three multipliers, asserted between every two tones in the trace builds | `make program`, `make trace` |
| east read latency | 8 cycles | 8 cycles, checked on every read of the bench | bench, `make targets-check` |
| lane trace match | every bench run, cycle for cycle | 48 of 48 digests (base), 48 of 48 (ECO revision), 12 runs | `make trace`, `make eco-trace` |
| pivot path before the clamp | at least 250 ps of slack | +841.9 ps placed; the scripted clamp on the tree database leaves +665.1 ps | runs/eco_lane.rst |
| scan | full scan, 100 MHz shift | 7,539 lane flops in 8 chains of 942 or 943, each clock net's flops kept together; shift simulated through every chain on placed netlists, and seen to fail on a broken chain | `make scan-check`, `make scan-check-fault` |
| west I/O | 800 ps input and output delay | constrained; met at placement | constraints/zfp_top_func.sdc |
| east I/O | 470 ps input and output delay | constrained; met at placement | constraints/zfp_top_func.sdc |
| SLVT share | at most 28% of cells | lane 23.5%, placed | `make targets-check` |
| starting utilization | lane 50%, top 52% | lane 49.5%, top 27.0% (missed, see Open items) | `make lane-place`, `make top-place` checks |
| channels between lanes | at most 12 um | 8.0 um | `make targets-check` |
| outline | about 3:1, long west to east | top core 645.6 x 215.2 um, 3.00:1; lanes 110 x 205 um | `make top-place` check, design plan "Floorplan" |
| layers | lane M1-M6, top M1-M7 | held in both flows and checked at placement | `make lane-place`, `make top-place` checks |
| static IR drop | 3% per rail (lane 1.0%, top 2.0%) | not measured at either level: neither has a GDS or a final stage | signoff/pending |
| cells | lane estimate 27,000 (synthesis ceiling 1.5 x 54,000), top 13,000 (ceiling 26,000) | lane 65,282 synthesized, 63,996 placed, about 69,000 after the tree; top 14,223 placed in its earlier run; 23,478 after global route with its hold buffers in the newest run (runs/top_route.rst) | synthesis and placement reports |
| coverage | 90% of lines and branches | 99.07% of lines (851 of 859), 98.83% of branches (338 of 342) | `make coverage` |
| mutants | the sign-off's bars | lane 29 of 30, top 29 of 30 | `signoff run --only mutants` |

## Running

The project needs the installed `signoff` command, which is the project's sign-off, and OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog and Python 3 with NumPy. Build results go to `build/`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model and program check, `signoff run --only lock,design,bench` on both levels, coverage (from the RTL freeze on), mutants, lane trace digests, the lane through global placement with its checks, and `signoff run --early` on both levels |
| `make program`, `make cases` | regenerate the lane program table and the test cases from the reference model |
| `make lane-place`, `make top-place` | each level's flow through placement |
| `make trace`, `make eco-trace` | lane port trace digests against the first RTL release and its ECO revision |
| `make eco-tree`, `make eco-bench` | the pivot clamp patch applied to a copy, and its bench |
| `make scan-check`, `make reset-check`, `make flat-timing`, `make clock-tree`, `make targets-check` | the project's own checks: scan shift, four-state reset, flat timing across the hierarchy, clock insertion and skew of each level, and the targets that sign-off does not measure, among them the lane's insertion limit. Each of them but `make clock-tree`, which only reports, has a `-fault` twin that must fail on a bad input. `make checks` runs them all. |
| `make signoff` | both levels removed and rebuilt from the sources to GDS, the lane's views and the outline file that the top's floorplan reads (`build/lane/outline.txt`) from its final database, `signoff run` on each level, and `make checks`, one step at a time. The wall time and peak memory of each step go into runs/signoff_make.rst, with the commit it ran on. |
| `make power-sources` | the static-IR feed points of both levels (`signoff/zfp_lane.sources.toml`, `signoff/zfp_top.sources.toml`), written from the floorplan databases |

`.ci/run` installs what is missing and calls `make -j4 ci`.

The own checks read the final views of both levels (`6_final.odb`, `6_final.v`, `6_final.spef`) by default. `CHECK_STAGE=placed` or `CHECK_STAGE=cts` runs them on `3_place.odb` or `4_cts.odb` instead, with netlists and estimated parasitics written from the database, and `LANE_OUT` and `TOP_OUT` name other result folders. Placed databases have no tree, so their clocks stay ideal, `make clock-tree` reports the delays of the clock nets as placed, and the insertion and skew targets of `make targets-check` fail.

`make signoff` runs the ECO revision's steps (`eco-lane`, `eco-lane-views`, `eco-top`, and the sign-off of both ECO configurations) after the base levels. It has been read with `make -n` only; no full run has been made, and the routed ECO stage has not run at all, because no routed lane existed while it was written (runs/eco_lane.rst).

## Open items

Every item that fails stands in `signoff/pending` with its figure. The main ones:

- The lane has no routed database yet. Its global route leaves 172 overflows, mostly on M5, after the timing repair that now runs on global-route parasitics (setup -119.5 -> +0.3 ps, hold -55.7 -> +15.0 ps on the parasitics it repaired on; -50.1 and -10.5 ps after routing globally again). Its detailed route ran 10 to 30 minutes a pass and was stopped in pass 14 with 449 violations; three quarters of the violations left after pass 5 lay in a window of 20 x 40 um in front of the SRAM pins, where the register file and the store crowd (runs/lane_route.rst). A partial placement blockage at 0.40 over a 15 um band there (`LANE_PIN_BAND_DENSITY`, off by default) halved the global route's overflow and the congested cells in the window in a trial through global route; a 30 um band did worse (runs/lane_route.rst). So the lane has no GDS, no views from a routed database and no full sign-off, the top has no GDS, and the own checks have not run on final netlists.
- The lane's clock tree reaches its latest register 339.6 ps after the pin at SS, against the plan's 200 ps. Two attempts with the stock builder (runs/lane_clock_tree.rst, runs/lane_tree_trials.rst) are recorded; a trunk built for the 109 clock gates has not been tried.
- The top's routed database rests on the lane's tree views, so every figure that crosses a lane pin is an estimate until the lane's final views exist (runs/top_route.rst). Its timing misses (setup -6.6 ps, hold -69.1 ps, port skew, clock and data slew) stand in `signoff/pending`. A scripted timing ECO for a routed database (`flow/common/eco_timing.tcl`, `make top-route-eco`, `make lane-route-eco`) finds the endpoints itself in each mode; on the earlier routed top, edits only, it read setup -23.5 -> +10.2 ps and the worst hold endpoint -62.7 -> +21.4 ps, none left under +16.5 ps, on stale parasitics, with no unchanged cell moved (runs/top_timing_eco_trial.rst). Its routing step (every signal net routed again) has not been run, so no ECO result is in any database. The top's port skew and clock slew misses have no fix yet; the ECO's clock-slew step is off, because edited clock nets time on stale parasitics until routed.
- The top's utilization is 27.0% against the starting 52%, because the 3:1 outline around lanes of this size leaves the top region sparse (design review R14).
- The lane is 2.4 times the planned cell count (65,282 against the estimate of 27,000), mostly in the register file's read ports and the three multiply-accumulate units, within the sign-off's synthesis ceiling of 81,000. It forced the outline change R11.
- The pivot clamp ECO runs as a script on the frozen lane's placed and tree databases (runs/eco_lane.rst: 91 cells added, none moved, pivot path +665.1 ps after the clamp), but not on a routed lane. It adds two flops, not the one that was planned.
- Mutants: both draws pass (lane and top 29 of 30). Three lane survivors and two of the top's are taken as equivalent at the ports by reasoning, not by a proof.
- `+test=resets_alone` waits for a reset shorter than the specification's minimum to cross before it sends, since such a pulse cannot be seen in time by a synchronized reset.
- The lane's static-IR feed points are taken on `u_lane0`, while `u_lane2` and `u_lane3` get one VDD strap fewer.
- CI takes longer than the 20 minutes it aims at, mostly in the lane's placement with its checks and in the mutants and coverage: a rehearsal of `.ci/run` in a fresh clone of commit 9e682f7, with an empty HOME, passed in about 45 minutes beside the layout runs.
- `make signoff` is written and read with `make -n`, but no full run has been made.
