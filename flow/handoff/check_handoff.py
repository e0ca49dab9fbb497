#!/usr/bin/env python3
"""check_handoff.py REVISION TOP_RESULTS TOP_VIEWS LANE_RESULTS LANE_VIEWS

The block's hand-off views of one revision, as the integration notes list
them ("Hand-off views"): each file is there and not empty, and each
delivered SDC loads in a plain sta session (flow/handoff/check_sdc.tcl).
Prints one line an item and "check_handoff: PASS" or "check_handoff: FAIL";
exits 1 on any miss, on a crash of sta, or on an sta log without its PASS
line.
"""
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))


def main():
    if len(sys.argv) != 6:
        print(__doc__)
        return 2
    revision, top_results, top_views, lane_results, lane_views = sys.argv[1:]
    items = [
        ("GDS of the block with its lanes", os.path.join(top_results, "6_final.gds")),
        ("LEF of the block", os.path.join(top_views, "zfp_top.lef")),
        ("LEF of the lane", os.path.join(lane_views, "zfp_lane.lef")),
        ("Liberty of the block, SS", os.path.join(top_views, "zfp_top_slow.lib")),
        ("Liberty of the block, FF", os.path.join(top_views, "zfp_top_fast.lib")),
        ("Liberty of the lane, SS", os.path.join(lane_views, "zfp_lane_slow.lib")),
        ("Liberty of the lane, FF", os.path.join(lane_views, "zfp_lane_fast.lib")),
        ("netlist of the block", os.path.join(top_results, "6_final.v")),
        ("netlist of the lane", os.path.join(lane_results, "6_final.v")),
        ("SPEF of the block", os.path.join(top_results, "6_final.spef")),
        ("SPEF of the lane", os.path.join(lane_results, "6_final.spef")),
        ("SDC of the block, func", os.path.join(top_views, "zfp_top_func.sdc")),
        ("SDC of the block, shift", os.path.join(top_views, "zfp_top_shift.sdc")),
        ("scan chains of the block", os.path.join(top_results, "scan_chains_core.txt")),
        ("scan chains of the block, mac_clk", os.path.join(top_results, "scan_chains_mac.txt")),
        ("scan chains of the lane", os.path.join(lane_results, "scan_chains.txt")),
    ]
    failed = 0
    for what, path in items:
        if os.path.isfile(path) and os.path.getsize(path) > 0:
            print(f"check_handoff: {revision}: pass: {what}: {path}")
        else:
            print(f"check_handoff: {revision}: FAIL: {what}: {path} is missing or empty")
            failed += 1
    libs = os.path.join(top_views, "check_libs.txt")
    for mode in ("func", "shift"):
        sdc = os.path.join(top_views, f"zfp_top_{mode}.sdc")
        if not (os.path.isfile(sdc) and os.path.isfile(libs)):
            print(f"check_handoff: {revision}: FAIL: SDC {mode} not loaded: {sdc} or {libs} is missing")
            failed += 1
            continue
        env = dict(os.environ, CHECK_SDC=sdc, CHECK_NETLIST=os.path.join(top_results, "6_final.v"),
                   CHECK_LIBS=libs, CHECK_TOP="zfp_top")
        try:
            run = subprocess.run(["sta", "-no_splash", "-exit", os.path.join(HERE, "check_sdc.tcl")],
                                 env=env, capture_output=True, text=True, timeout=1800)
        except (OSError, subprocess.TimeoutExpired) as error:
            print(f"check_handoff: {revision}: FAIL: SDC {mode}: sta did not run: {error}")
            failed += 1
            continue
        log = run.stdout + run.stderr
        with open(os.path.join(top_views, f"check_sdc_{mode}.log"), "w") as out:
            out.write(log)
        if run.returncode == 0 and "check_sdc: PASS" in log:
            lines = [line for line in log.splitlines() if line.startswith("check_sdc: ") and "loaded" in line]
            print(f"check_handoff: {revision}: pass: SDC {mode} loads in sta: {lines[0] if lines else ''}")
        else:
            tail = " | ".join(log.strip().splitlines()[-3:])
            print(f"check_handoff: {revision}: FAIL: SDC {mode} does not load in sta (status {run.returncode}): {tail}")
            failed += 1
    print(f"check_handoff: {'FAIL' if failed else 'PASS'} ({revision}, {failed} missed)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
