#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = "tests/xcheck/zfp_xcheck_tb.sv"
MODELS = ["models/fakeram_256x128.v", "models/fakeregfile_128x64.v", "models/ICGx1_ASAP7_75t_L.v"]
PROGRAM = "zfp_program_pkg.sv"
TABLE = re.compile(r"localparam\s+logic\s+\[(\d+):0\]\s+(\w+)\s+((?:\[\d+:\d+\])+)\s*=\s*'\{(.*?)\};", re.S)
SIGNALS = 24

# the fault: lane tone input without the reset of its held flag
FAULT_FILE = "zfp_lane_input.sv"
FAULT_LINE = "      held <= 1'b0;\n"


def fail(message):
    print(f"xcheck: FAIL: {message}")
    sys.exit(1)


# Icarus takes no array constants, packed or unpacked. Each table becomes
# one flat vector, element 0 in the lowest bits, and every NAME[i][j] in the
# other files becomes the matching indexed part select.
def flatten_tables(text):
    tables = {}

    def rewrite(match):
        width, name, dims, body = match.groups()
        width = int(width) + 1
        ranges = [(int(low), int(high)) for low, high in re.findall(r"\[(\d+):(\d+)\]", dims)]
        values = [int(value, 16) for value in re.findall(r"\d+'h([0-9a-fA-F]+)", body)]
        count = 1
        for low, high in ranges:
            count *= high - low + 1
        if len(values) != count:
            fail(f"{name} holds {len(values)} values for {count} elements")
        flat = 0
        for index, value in enumerate(values):
            if value >> width:
                fail(f"{name} element {index} is wider than {width} bits")
            flat |= value << (index * width)
        tables[name] = (width, ranges)
        return f"localparam logic [{width * count - 1}:0] {name} = {width * count}'h{flat:x};"

    return TABLE.sub(rewrite, text), tables


def index_tables(text, tables):
    for name, (width, ranges) in tables.items():
        strides = []
        for position in range(len(ranges)):
            stride = 1
            for low, high in ranges[position + 1:]:
                stride *= high - low + 1
            strides.append(stride)

        def rewrite(match):
            terms = []
            for term, (low, _), stride in zip(match.groups(), ranges, strides):
                offset = f"(({term}) - {low})" if low else f"({term})"
                terms.append(f"{offset} * {stride}")
            return f"{name}[({' + '.join(terms)}) * {width} +: {width}]"

        text = re.sub(r"\b" + name + r"\b" + r"\[([^\[\]]+)\]" * len(ranges), rewrite, text)
    return text


def main():
    parser = argparse.ArgumentParser(description="four-state reset simulation of zfp_top in Icarus")
    parser.add_argument("--work", required=True)
    parser.add_argument("--fault", action="store_true", help=f"drop the reset of held in {FAULT_FILE}")
    args = parser.parse_args()

    started = time.time()
    if os.path.isdir(args.work):
        shutil.rmtree(args.work)
    rtl_copy = os.path.join(args.work, "rtl")
    os.makedirs(rtl_copy)

    design = json.load(open(os.path.join(ROOT, "design.json")))
    files = design["files"]
    package = [name for name in files if os.path.basename(name) == PROGRAM]
    if len(package) != 1:
        fail(f"design.json names {PROGRAM} {len(package)} times")
    text, tables = flatten_tables(open(os.path.join(ROOT, package[0])).read())
    if not tables or "'{" in text:
        fail(f"{PROGRAM} has array constants that the rewrite does not cover")

    sources = []
    for name in files:
        copy = os.path.join(rtl_copy, os.path.basename(name))
        if name == package[0]:
            body = text
        else:
            body = index_tables(open(os.path.join(ROOT, name)).read(), tables)
        if args.fault and os.path.basename(name) == FAULT_FILE:
            if body.count(FAULT_LINE) != 1:
                fail(f"fault: {FAULT_FILE} does not hold the reset line exactly once")
            body = body.replace(FAULT_LINE, "")
            print(f"xcheck: fault: reset of held removed from {FAULT_FILE}")
        with open(copy, "w") as handle:
            handle.write(body)
        sources.append(copy)
    print(f"xcheck: {len(tables)} program tables flattened for Icarus, {len(sources)} RTL files")

    binary = os.path.join(args.work, "xcheck.vvp")
    command = ["iverilog", "-g2012", "-o", binary, "-s", "zfp_xcheck_tb"]
    command += [os.path.join(ROOT, name) for name in MODELS] + sources + [os.path.join(ROOT, BENCH)]
    build_log = os.path.join(args.work, "build.log")
    with open(build_log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    # Icarus apologises for constant selects in always_comb; only errors count
    problems = [line for line in open(build_log) if "sorry: constant selects" not in line and line.strip()]
    if result.returncode != 0 or not os.path.isfile(binary):
        print("".join(problems[-20:]))
        fail(f"iverilog ended with {result.returncode}, see {build_log}")

    log = os.path.join(args.work, "sim.log")
    with open(log, "w") as handle:
        result = subprocess.run(["vvp", "-n", binary], stdout=handle, stderr=subprocess.STDOUT)
    lines = open(log).read().splitlines()
    reports = [line for line in lines if line.startswith("xcheck: ")]
    for line in reports:
        print(line)
    print(f"xcheck: {time.time() - started:.0f} s")
    if result.returncode != 0:
        fail(f"vvp ended with {result.returncode}, see {log}")
    if len([line for line in reports if " samples" in line]) != SIGNALS:
        fail(f"the bench reported fewer than {SIGNALS} signals, see {log}")
    if "XCHECK PASS" not in lines:
        fail(f"control outputs unknown after reset, see {log}")
    print("xcheck: PASS, every control output known after reset")


if __name__ == "__main__":
    main()
