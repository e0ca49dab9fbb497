#!/usr/bin/env python3
import argparse
import os
import shutil
import sys
import time

import icarus_rtl

BENCH = "tests/xcheck/zfp_xcheck_tb.sv"
SIGNALS = 24

# the fault: lane tone input without the reset of its held flag
FAULT_FILE = "zfp_lane_input.sv"
FAULT_LINE = "      held <= 1'b0;\n"


def fail(message):
    print(f"xcheck: FAIL: {message}")
    sys.exit(1)


def drop_reset(text):
    if text.count(FAULT_LINE) != 1:
        fail(f"fault: {FAULT_FILE} does not hold the reset line exactly once")
    print(f"xcheck: fault: reset of held removed from {FAULT_FILE}")
    return text.replace(FAULT_LINE, "")


def main():
    parser = argparse.ArgumentParser(description="four-state reset simulation of zfp_top in Icarus")
    parser.add_argument("--work", required=True)
    parser.add_argument("--fault", action="store_true", help=f"drop the reset of held in {FAULT_FILE}")
    args = parser.parse_args()

    started = time.time()
    if os.path.isdir(args.work):
        shutil.rmtree(args.work)
    os.makedirs(args.work)
    try:
        sources, tables = icarus_rtl.write_rtl(os.path.join(args.work, "rtl"),
                                               {FAULT_FILE: drop_reset} if args.fault else None)
    except icarus_rtl.CopyError as error:
        fail(str(error))
    print(f"xcheck: {tables} program tables flattened for Icarus, {len(sources)} RTL files")

    binary = os.path.join(args.work, "xcheck.vvp")
    build_log = os.path.join(args.work, "build.log")
    status = icarus_rtl.compile_bench(binary, "zfp_xcheck_tb", sources, BENCH, build_log)
    # Icarus apologises for constant selects in always_comb; only errors count
    problems = [line for line in open(build_log) if "sorry: constant selects" not in line and line.strip()]
    if status != 0:
        print("".join(problems[-20:]))
        fail(f"iverilog ended with {status}, see {build_log}")

    log = os.path.join(args.work, "sim.log")
    status, lines = icarus_rtl.simulate(binary, log)
    reports = [line for line in lines if line.startswith("xcheck: ")]
    for line in reports:
        print(line)
    print(f"xcheck: {time.time() - started:.0f} s")
    if status != 0:
        fail(f"vvp ended with {status}, see {log}")
    if len([line for line in reports if " samples" in line]) != SIGNALS:
        fail(f"the bench reported fewer than {SIGNALS} signals, see {log}")
    if "XCHECK PASS" not in lines:
        fail(f"control outputs unknown after reset, see {log}")
    print("xcheck: PASS, every control output known after reset")


if __name__ == "__main__":
    main()
