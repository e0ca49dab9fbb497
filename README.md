# Loches-ZFP

Loches-ZFP is the regularized zero-forcing precoder solver of one Wi-Fi 7 access point radio: four users, four transmit chains, 512 tones. Channel feedback arrives as packets on a 128-bit AXI4-Stream, four solver lanes form each tone's loaded Gram matrix, factor it and solve for the precoders, and the TX spatial mapper reads them by tone address on the east port, 8 cycles after the request. It is built in ASAP7 at 850 MHz with OpenROAD-flow-scripts and the project's own Tcl hooks, as a top level `zfp_top` around four hardened lanes `zfp_lane`.

![top level after its final stage, drawn from its GDS with the four lanes merged: feedback SRAMs at the west (empty cells, no layout), four lanes, mapper port strip at the east; M2 to M7](runs/zfp_top_route.png)

**Status: not signed off.** The RTL is frozen at `0ef10ca` (design plan, section "RTL freeze"). The last full sign-off of both levels, in both modes at SS, TT and FF, is recorded in runs/signoff_final.rst: both levels ended SIGNOFF FAIL (the lane OPEN after two stale rows were removed), with every miss in `signoff/pending`. The databases it judged were lost when the build machine was replaced (runs/rebuild.rst); since then:

- The lane's timing views now carry the routed lane's wire delays (runs/lane_views_parasitics.rst): the views of that sign-off had none, which is why the top read setup -264.5 ps and hold -193.3 ps across the lane pins where flat timing read far less. On the fixed views the top read setup -7.1 ps and hold -69.1 ps at SS (`signoff run --only slack,clocks`, on the lost databases).
- The lane's GDS names its via cells `zfp_lane_VIA_*` (`flow/lane/gds_names.py`): the top's merge had drawn the top's same-named vias into the lanes (31,947 M4.W.3 and 16,194 M4.S.1 markers, and "zfp_lane is not drawn as in its library" in DRC and LVS).
- The top's grid has 0.08 um via pitches and at most four columns in its M2-M7 stacks (the V6.S and M5.W.2 markers) and no lane halo north and south (the 137% VDD drop at the north edge came from rails with no stack there). Not yet judged by sign-off.
- The top's tree puts a clock buffer before port registers that it clocks early (`flow/top/port_skew.tcl`; the port skew miss), and the top's functional SDC cuts the paths from the scan_in ports to the lanes' scan_in pins, with a proof on the lane's netlist (`make scan-in-proof`); with that, the top's hold repair at global route no longer stalls, and its global route, now repaired and routed afresh by the project's own stages, ends with no overflow (runs/rebuild.rst).
- The lane has been rebuilt from the committed flow on the replacement machine and repeats run D figure for figure through its detailed route (731 violations after pass 8), final stage, GDS (via cells now renamed) and views, and the timing ECO's edit sessions repeat those on the lost copy to the cell (runs/rebuild.rst). The top has been rebuilt to a global-route database on views of the lane's tree. Neither level has been signed off in full again.

The lane's route still stops after pass 8 of the router with 731 violations (run D); the timing ECO for routed databases (`flow/common/eco_timing.tcl`, `make lane-route-eco`, `make top-route-eco`) has run its edit sessions, but its route session blew up to millions of violations on the rebuilt lane and has not yet run to its end on any database. A partial sign-off of the rebuilt lane (slack, electrical) reads what run D's pending rows say: setup -118.4 ps, hold -14.4 ps at FF.

## Targets

Figures that rest on the SRAMs' typical-only views are estimates. Placement figures use ideal clocks.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 850 MHz, setup uncertainty 35 ps, hold 8 ps | lane: +122.4 ps after placement; after the tree -3.9 ps (density 0.60) and +0.9 ps (density 0.54), hold +14.4 and +14.8 ps at FF, placement parasitics. Lane at global route, repaired: +0.3 ps and hold +15.0 ps on the parasitics it was repaired on, -50.1 and -10.5 ps once routed globally again. Top on the current lane's tree views: after the tree +8.8 ps, hold -19.9 ps at FF on placement parasitics. Final, sign-off: lane (run D) setup -118.4 ps at SS on 126 endpoints, hold -14.4 ps at FF on 65; top setup -264.5 ps and hold -193.3 ps at SS across the lane pins on the lane's views; flat timing reads lane to top hold +33.0 ps at SS | runs/lane_tree_trials.rst, runs/lane_global_route.rst, runs/top_route.rst, runs/signoff_final.rst |
| lane clock insertion at SS | at most 200 ps at the latest register (the plan's) | routed lane of run D: 452.7 ps latest, 378.2 ps mean, skew 127.2 ps at SS (FF 315.8, 263.8, 94.6 ps); before, 339.6 ps on placement parasitics; missed after two attempts | runs/lane_tree_trials.rst, runs/signoff_final.rst, `make clock-tree` |
| MAC stream clock | 600 MHz | top setup +427.0 ps after placement | `make top-place` report |
| sounding of 512 tones | at most 8,400 core cycles | 7,433, the same in every sounding of every run | bench `+test=workload`, `+test=lane_state` |
| tone time per lane | 64 cycles | 57 cycles with three multipliers, asserted between every two tones in the trace builds | `make program`, `make trace` |
| east read latency | 8 cycles | 8 cycles, checked on every read of the bench | bench, `make targets-check` |
| lane trace match | every bench run, cycle for cycle | 48 of 48 digests (base), 48 of 48 (ECO revision), 12 runs | `make trace`, `make eco-trace` |
| pivot path before the clamp | at least 250 ps of slack | +841.9 ps placed; the scripted clamp on the tree database leaves +665.1 ps | runs/eco_lane.rst |
| scan | full scan, 100 MHz shift | 7,539 lane flops in 8 chains of 942 or 943, each clock net's flops kept together; shift simulated through every chain on the final netlists (lane 8 chains; top 40 chains, 33,220 flops), and seen to fail on a broken chain | `make scan-check`, `make scan-check-fault` |
| west I/O | 800 ps input and output delay | constrained; met at placement | constraints/zfp_top_func.sdc |
| east I/O | 470 ps input and output delay | constrained; met at placement | constraints/zfp_top_func.sdc |
| SLVT share | at most 28% of cells | lane 22.8%, top 5.4%, final databases | `make targets-check` (runs/signoff_final.rst) |
| starting utilization | lane 50%, top 52% | lane 49.5%, top 27.0% (missed, see Open items) | `make lane-place`, `make top-place` checks |
| channels between lanes | at most 12 um | 8.0 um (8.032 um on the final top) | `make targets-check` (runs/signoff_final.rst) |
| outline | about 3:1, long west to east | top core 645.6 x 215.2 um, 3.00:1; lanes 110 x 205 um | `make top-place` check, design plan "Floorplan" |
| layers | lane M1-M6, top M1-M7 | held in both flows and checked at placement | `make lane-place`, `make top-place` checks |
| static IR drop | 3% per rail (lane 1.0%, top 2.0%) | top VDD 137.3% and VSS 24.8% at the north edge of the core on the earlier grid: the lane grid's halo left the rails within 1 um of the lane tops without stacks; the grid has no halo there since, not yet judged by sign-off; lane VDD 0.51%, VSS 0.52% (met) | runs/signoff_final.rst, signoff/pending |
| cells | lane estimate 27,000 (synthesis ceiling 1.5 x 54,000), top 13,000 (ceiling 26,000) | lane 65,282 synthesized, 63,996 placed, about 69,000 after the tree, 71,274 in the final database of run D; top 14,223 placed in its earlier run, 23,478 in its final database with its hold buffers | synthesis and placement reports, `make targets-check` (runs/signoff_final.rst) |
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
| `make scan-check`, `make scan-in-proof`, `make reset-check`, `make flat-timing`, `make clock-tree`, `make targets-check` | the project's own checks: scan shift, the proof behind the top's functional cut of the lanes' scan inputs (they reach only scan-flop SI pins enabled by scan_en), four-state reset, flat timing across the hierarchy, clock insertion and skew of each level, and the targets that sign-off does not measure, among them the lane's insertion limit. Each of them but `make clock-tree`, which only reports, has a `-fault` twin that must fail on a bad input. `make checks` runs them all. |
| `make signoff` | both levels removed and rebuilt from the sources to GDS, the lane's views and the outline file that the top's floorplan reads (`build/lane/outline.txt`) from its final database, `signoff run` on each level, and `make checks`, one step at a time. The wall time and peak memory of each step go into runs/signoff_make.rst, with the commit it ran on. |
| `make power-sources` | the static-IR feed points of both levels (`signoff/zfp_lane.sources.toml`, `signoff/zfp_top.sources.toml`), written from the floorplan databases |

`.ci/run` installs what is missing and calls `make -j4 ci`.

The own checks read the final views of both levels (`6_final.odb`, `6_final.v`, `6_final.spef`) by default. `CHECK_STAGE=placed` or `CHECK_STAGE=cts` runs them on `3_place.odb` or `4_cts.odb` instead, with netlists and estimated parasitics written from the database, and `LANE_OUT` and `TOP_OUT` name other result folders. Placed databases have no tree, so their clocks stay ideal, `make clock-tree` reports the delays of the clock nets as placed, and the insertion and skew targets of `make targets-check` fail.

`make signoff` runs the ECO revision's steps (`eco-lane`, `eco-lane-views`, `eco-top`, and the sign-off of both ECO configurations) after the base levels. It has been read with `make -n` only; no full run has been made, and the routed ECO stage has not run at all: no routed lane existed while it was written, and the routed lane of run D came too late in its session for it (runs/eco_lane.rst).

## Open items

Every item that fails stands in `signoff/pending` with its figure. The main ones:

- The lane of run D is routed with 731 detailed-route violations left, since the flow stops the router after pass 8 (`LANE_DRT_PASSES`) to fit a session; 491 of them lie in a window of 10 x 20 um just west of the partial placement blockage, where the crowd moved (runs/lane_route.rst). Sign-off finds 11 DRC markers and 67 LVS shorts from them. `make lane-route-more` continues the router from the routed wires: its first pass kept 728 of the 731, and its second stopped with DRT-1231 on a pin it had not been asked to touch. A placement that spreads the register file further from the SRAM pins is the other way; none has been tried since run D. No timing ECO has been routed on the lane: 1,342 pins over the slew limit and setup -118.4 ps come from nets the router lengthened.
- The top's hold into the lanes: the clock reaches the lane pins (the middle of each lane's north edge) through long wires in the north and south bands, so those arrivals scale less between corners than the top's registers' (runs/rebuild.rst), and the lanes are clocked early at SS and late at FF against the top's mean. The scan-input paths, which gave the worst of it, are now cut in the functional mode with a proof; the lanes' other inputs (`tone_in_data`, `pre_in_data`) are repaired by hold buffers. A tree of the project's own for the four lane pins is the remedy for the cause; it has not been tried.
- The timing ECO (`flow/common/eco_timing.tcl`) runs one mode a session; the top's runs in func mode alone, because its shift session's delay cells on the lanes' scan inputs cost func setup. Its route session, which keeps the untouched wires and routes the nets of new and resized cells, grew to 2,352,830 violations at 30% of its first pass on the rebuilt lane and was stopped; it has not run to its end on any database, and the cause is not known (runs/rebuild.rst). Destroying the touched nets' wires and keeping every guide, as the signoff manual's closing notes do, is the next way to try. Laying a new grid on the routed top (`make top-pdn-eco`) gave the router 354,056 violations in its first half pass, most likely shorts between the new grid and the old wires, and is not used; the top is built from its floorplan instead.
- The top has not been detail-routed, finished or signed off with the new grid, the port-skew step or the scan-input cut; its figures in runs/signoff_final.rst are from the earlier grid and the views without wire delay.
- The lane's clock tree reaches its latest register 452.7 ps after the pin at SS on the routed lane (339.6 ps on placement parasitics), against the plan's 200 ps. Two attempts with the stock builder (runs/lane_clock_tree.rst, runs/lane_tree_trials.rst) are recorded; a trunk built for the 109 clock gates has not been tried.
- A scripted timing ECO for a routed database (`flow/common/eco_timing.tcl`, `make top-route-eco`, `make lane-route-eco`) finds the endpoints itself in each mode; on the earlier routed top, edits only, it read setup -23.5 -> +10.2 ps and the worst hold endpoint -62.7 -> +21.4 ps on stale parasitics (runs/top_timing_eco_trial.rst). The ECO's clock-slew step is off, because edited clock nets time on stale parasitics until routed. The top's clock slew misses (2 pins) have no fix yet.
- The top's utilization is 27.0% against the starting 52%, because the 3:1 outline around lanes of this size leaves the top region sparse (design review R14).
- The lane is 2.4 times the planned cell count (65,282 against the estimate of 27,000), mostly in the register file's read ports and the three multiply-accumulate units, within the sign-off's synthesis ceiling of 81,000. It forced the outline change R11.
- The pivot clamp ECO runs as a script on the frozen lane's placed and tree databases (runs/eco_lane.rst: 91 cells added, none moved, pivot path +665.1 ps after the clamp), but not on a routed lane. It adds two flops, not the one that was planned.
- Mutants: both draws pass (lane and top 29 of 30). Three lane survivors and two of the top's are taken as equivalent at the ports by reasoning, not by a proof.
- `+test=resets_alone` waits for a reset shorter than the specification's minimum to cross before it sends, since such a pulse cannot be seen in time by a synchronized reset.
- The lane's static-IR feed points are taken on `u_lane0`, while `u_lane2` and `u_lane3` get one VDD strap fewer.
- CI takes longer than the 20 minutes it aims at, mostly in the lane's placement with its checks and in the mutants and coverage: a rehearsal of `.ci/run` in a fresh clone of commit 6eae574, with an empty HOME and `nice -n 19` beside the lane's detailed route, passed in 63 minutes (runs/rebuild.rst).
- `make signoff` is written and read with `make -n`, but no full run has been made.
