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
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import icarus_rtl  # noqa: E402

CHECKS = ("utilization", "channels", "aspect", "slvt", "latency", "trace", "insertion", "skew")
UTILIZATION_START = {"lane": 0.50, "top": 0.52}
CHANNEL_MAX_UM = 12.0
ASPECT_BAND = (2.8, 3.2)
SLVT_MAX = 0.28
LANE_INSERTION_MAX_PS = 200.0
LANES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]
LATENCY_BENCH = "tests/latency/zfp_latency_tb.sv"
PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP")


# measurements on the databases, run inside OpenROAD's Python

def measure(request):
    import odb

    def load(path):
        if not path or not os.path.isfile(path):
            return None, f"no database {path}"
        database = odb.dbDatabase.create()
        odb.read_db(database, path)
        chip = database.getChip()
        if chip is None or chip.getBlock() is None:
            return None, f"{path} holds no block"
        return database, ""

    def physical(master):
        kind = str(master.getType())
        return any(kind.startswith(name) for name in PHYSICAL_TYPES) or master.getName().startswith(
            ("TAPCELL", "FILLER", "DECAP"))

    def area(master, units):
        return master.getWidth() * master.getHeight() / units / units

    fault = request["fault"]
    figures = {}

    for level in ("lane", "top"):
        path = request["floorplan"][level]
        # the utilization fault names a lane database that does not exist
        if fault == "utilization" and level == "lane":
            path = path + ".missing"
        database, error = load(path)
        if database is None:
            figures[f"utilization_{level}"] = {"error": error}
            continue
        block = database.getChip().getBlock()
        units = block.getDbUnitsPerMicron()
        cells = srams = lanes = 0.0
        flops = scan_flops = 0
        for inst in block.getInsts():
            master = inst.getMaster()
            if physical(master):
                continue
            if master.isBlock():
                if master.getName() == "zfp_lane":
                    lanes += area(master, units)
                else:
                    srams += area(master, units)
                continue
            cells += area(master, units)
            if master.isSequential() and not master.getName().startswith("ICG"):
                flops += 1
                scan_flops += master.getName().startswith("SDF")
        core = block.getCoreArea()
        core_area = core.dx() * core.dy() / units / units
        figures[f"utilization_{level}"] = {
            "path": path, "cells": cells, "srams": srams, "lanes": lanes, "core": core_area,
            "flops": flops, "scan_flops": scan_flops,
            "utilization": (cells + srams) / (core_area - lanes) if core_area > lanes else None}

    top, error = load(request["database"]["top"])
    if top is None:
        figures["channels"] = figures["aspect"] = {"error": error}
    else:
        block = top.getChip().getBlock()
        units = block.getDbUnitsPerMicron()
        boxes = []
        for name in LANES:
            inst = block.findInst(name)
            if inst is None:
                break
            # the channels fault moves u_lane1 5 um east, in memory
            if fault == "channels" and name == "u_lane1":
                x, y = inst.getLocation()
                inst.setPlacementStatus("PLACED")
                inst.setLocation(x + 5 * units, y)
            box = inst.getBBox()
            boxes.append((name, box.xMin() / units, box.xMax() / units, box.yMin() / units))
        if len(boxes) != len(LANES):
            figures["channels"] = {"error": f"{request['database']['top']} lacks a lane instance"}
        else:
            figures["channels"] = {"path": request["database"]["top"],
                                   "channels": [right[1] - left[2] for left, right in zip(boxes, boxes[1:])],
                                   "level": len({box[3] for box in boxes}) == 1}

        # the aspect fault narrows the core to 2:1, in memory
        core = block.getCoreArea()
        if fault == "aspect":
            block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMin() + 2 * core.dy(), core.yMax()))
            core = block.getCoreArea()
        figures["aspect"] = {"path": request["database"]["top"], "width": core.dx() / units,
                             "height": core.dy() / units}

    for level in ("lane", "top"):
        path = request["database"][level]
        database, error = load(path)
        if database is None:
            figures[f"slvt_{level}"] = {"error": error}
            continue
        block = database.getChip().getBlock()
        logic = [inst for inst in block.getInsts()
                 if not inst.getMaster().isBlock() and not physical(inst.getMaster())]

        # Low-Vt cells are swapped to their SLVT twins in memory until the
        # share passes 30%.
        if fault == "slvt" and level == "lane":
            wanted = int(0.30 * len(logic))
            swapped = sum(inst.getMaster().getName().endswith("_SL") for inst in logic)
            for inst in logic:
                if swapped >= wanted:
                    break
                name = inst.getMaster().getName()
                if name.endswith("_L"):
                    twin = database.findMaster(name[:-2] + "_SL")
                    if twin is not None and inst.swapMaster(twin):
                        swapped += 1
        slvt = sum(inst.getMaster().getName().endswith("_SL") for inst in logic)
        figures[f"slvt_{level}"] = {"path": path, "cells": len(logic), "slvt": slvt}

    print("MEASURED " + json.dumps(figures))


# judgements, in plain Python

class Results:
    def __init__(self):
        self.rows = []
        self.failures = 0

    def add(self, target, limit, measured, verdict):
        self.rows.append((target, limit, measured, verdict))
        if verdict == "FAIL":
            self.failures += 1
        print(f"targets: {target}: {measured} ({limit}): {verdict}")


def run_measurements(args, results, wanted):
    request = {"fault": args.fault,
               "floorplan": {"lane": args.lane_floorplan, "top": args.top_floorplan},
               "database": {"lane": args.lane_db, "top": args.top_db}}
    request_file = os.path.join(args.work, "request.json")
    with open(request_file, "w") as handle:
        json.dump(request, handle)
    log = os.path.join(args.work, "measure.log")
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-python", "-no_splash", "-exit", "-threads", str(args.threads),
                                 os.path.abspath(__file__), "--measure", request_file],
                                stdout=handle, stderr=subprocess.STDOUT)
    lines = [line for line in open(log) if line.startswith("MEASURED ")]
    if result.returncode != 0 or len(lines) != 1:
        for check in wanted:
            results.add(check, "", f"OpenROAD ended with {result.returncode}, see {log}", "FAIL")
        return
    figures = json.loads(lines[0][len("MEASURED "):])

    if "utilization" in wanted:
        for level in ("lane", "top"):
            figure = figures[f"utilization_{level}"]
            limit = f"start at {UTILIZATION_START[level]:.0%}"
            if "error" in figure:
                results.add(f"{level} utilization", limit, figure["error"], "FAIL")
            elif figure["utilization"] is None or figure["cells"] == 0:
                results.add(f"{level} utilization", limit, f"nothing to measure in {figure['path']}", "FAIL")
            elif figure["scan_flops"] != figure["flops"]:
                results.add(f"{level} utilization", limit,
                            f"{figure['flops'] - figure['scan_flops']} of {figure['flops']} flops are no scan "
                            f"flops, so {figure['path']} is not the database after the scan swap", "FAIL")
            else:
                detail = f"cells {figure['cells']:,.0f} um2, SRAMs {figure['srams']:,.0f} um2, core " \
                         f"{figure['core']:,.0f} um2"
                if figure["lanes"]:
                    detail += f" less {figure['lanes']:,.0f} um2 of lanes"
                results.add(f"{level} utilization", limit, f"{figure['utilization']:.1%} ({detail})", "reported")

    if "channels" in wanted:
        figure = figures["channels"]
        limit = f"at most {CHANNEL_MAX_UM:g} um"
        if "error" in figure:
            results.add("channels between lanes", limit, figure["error"], "FAIL")
        else:
            widths = ", ".join(f"{width:.3f}" for width in figure["channels"])
            wide = [width for width in figure["channels"] if width > CHANNEL_MAX_UM or width < 0]
            verdict = "FAIL" if wide or not figure["level"] else "pass"
            note = "" if figure["level"] else ", lanes not level"
            results.add("channels between lanes", limit, f"{widths} um{note}", verdict)

    if "aspect" in wanted:
        figure = figures["aspect"]
        limit = f"{ASPECT_BAND[0]:g} to {ASPECT_BAND[1]:g}, west to east"
        if "error" in figure:
            results.add("top core aspect", limit, figure["error"], "FAIL")
        else:
            ratio = figure["width"] / figure["height"] if figure["height"] else 0.0
            verdict = "pass" if ASPECT_BAND[0] <= ratio <= ASPECT_BAND[1] else "FAIL"
            results.add("top core aspect", limit,
                        f"{ratio:.2f}:1 ({figure['width']:.1f} x {figure['height']:.1f} um)", verdict)

    if "slvt" in wanted:
        for level in ("lane", "top"):
            figure = figures[f"slvt_{level}"]
            limit = f"at most {SLVT_MAX:.0%} of cells"
            if "error" in figure:
                results.add(f"{level} SLVT share", limit, figure["error"], "FAIL")
            elif figure["cells"] == 0:
                results.add(f"{level} SLVT share", limit, f"no cells in {figure['path']}", "FAIL")
            else:
                share = figure["slvt"] / figure["cells"]
                results.add(f"{level} SLVT share", limit,
                            f"{share:.1%} ({figure['slvt']:,} of {figure['cells']:,} cells)",
                            "pass" if share <= SLVT_MAX else "FAIL")


# one extra register ahead of the east input register
LATENCY_FAULT = (
    ("  // east input register\n",
     "  logic map_rd_en_late;\n\n  always_ff @(posedge core_clk)\n    map_rd_en_late <= map_rd_en;\n\n"
     "  // east input register\n"),
    ("      pre_rd_en <= map_rd_en;\n", "      pre_rd_en <= map_rd_en_late;\n"))


def check_latency(args, results):
    work = os.path.join(args.work, "latency")
    limit = "map_rd_valid 8 cycles after map_rd_en"

    def add_register(text):
        for old, new in LATENCY_FAULT:
            if text.count(old) != 1:
                raise icarus_rtl.CopyError("fault: zfp_map_port.sv has changed")
            text = text.replace(old, new)
        return text

    try:
        sources, _ = icarus_rtl.write_rtl(work, {"zfp_map_port.sv": add_register} if args.fault == "latency" else None)
    except icarus_rtl.CopyError as error:
        results.add("east read latency", limit, str(error), "FAIL")
        return

    binary = os.path.join(work, "latency.vvp")
    log = os.path.join(work, "build.log")
    status = icarus_rtl.compile_bench(binary, "zfp_latency_tb", sources, LATENCY_BENCH, log)
    if status != 0:
        results.add("east read latency", limit, f"iverilog ended with {status}, see {log}", "FAIL")
        return
    log = os.path.join(work, "sim.log")
    status, lines = icarus_rtl.simulate(binary, log)
    for line in lines:
        if line.startswith("latency: "):
            print(f"targets: {line}")
    summary = [line for line in lines if line.startswith("latency: ") and " reads, " in line]
    if status != 0 or not summary:
        results.add("east read latency", limit, f"the simulation ended without a result, see {log}", "FAIL")
    elif "LATENCY PASS 8 cycles" in lines:
        results.add("east read latency", limit, summary[0][len("latency: "):] + ", each 8 cycles", "pass")
    else:
        offsets = sorted({int(offset) for offset in re.findall(r"answered in cycle \d+, (-?\d+) cycles later",
                                                                 "\n".join(lines))})
        answered = f", answered {' or '.join(map(str, offsets))} cycles later" if offsets else ""
        results.add("east read latency", limit, summary[0][len("latency: "):] + answered, "FAIL")


def check_trace(args, results):
    limit = "every bench run matches the first release"
    log = os.path.join(args.work, "trace.log")
    command = ["make", "--no-print-directory", "trace"]
    if args.fault == "trace":
        command = ["python3", "scripts/lane_trace.py", "check", "tests/trace/base.digests", "--corrupt"]
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    tail = [line.strip() for line in open(log) if line.strip()][-1:] or ["no output"]
    verdict = "pass" if result.returncode == 0 else "FAIL"
    results.add("lane trace", limit, f"'{' '.join(command[:3])}' ended with {result.returncode}: {tail[0]}", verdict)


def measure_clock(args, level, database, spef, fault):
    log = os.path.join(args.work, f"clock_{level}{'_fault' if fault else ''}.log")
    env = dict(os.environ, FLOW_HOME=os.environ.get("FLOW_HOME", "/opt/orfs/flow"), CLOCK_LEVEL=level,
               CLOCK_CORNER="slow", CLOCK_DB=database, CLOCK_SPEF=spef or "",
               CLOCK_FAULT="insertion" if fault == "insertion" else "",
               LANE_VIEWS=args.lane_views, CHECK_THREADS=str(args.threads))
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_splash", "-no_init", "-exit", "-threads", str(args.threads),
                                 os.path.join(ROOT, "scripts", "clock_tree.tcl")],
                                env=env, stdout=handle, stderr=subprocess.STDOUT)
    lines = open(log).read().splitlines()
    clocks = {}
    for line in lines:
        if line.startswith("CLOCK ") and not line.startswith("CLOCK TREE "):
            words = line.split()
            clocks[words[1]] = {key: float(value) for key, value in zip(words[2::2], words[3::2])}
    problems = [line[len("FAIL: "):] for line in lines if line.startswith("FAIL: ")]
    if result.returncode != 0 or "CLOCK TREE MEASURED" not in lines:
        problems = problems or [f"OpenROAD ended with {result.returncode}"]
    return clocks, "; ".join(problems) + f", see {log}" if problems else ""


def check_clocks(args, results):
    measured = {}

    def clock_figures(level, fault=""):
        if (level, fault) not in measured:
            database = args.lane_db if level == "lane" else args.top_db
            spef = args.lane_spef if level == "lane" else args.top_spef
            # the skew fault names the lane's floorplan, which has no tree
            if fault == "skew":
                database, spef = args.lane_floorplan, ""
            measured[(level, fault)] = measure_clock(args, level, database, spef, fault)
        return measured[(level, fault)]

    if "insertion" in args.only:
        limit = f"lane at most {LANE_INSERTION_MAX_PS:g} ps at SS, latest register"
        clocks, error = clock_figures("lane", "insertion" if args.fault == "insertion" else "")
        if "core_clk" not in clocks:
            results.add("lane clock insertion", limit, error or "core_clk not measured", "FAIL")
        else:
            figure = clocks["core_clk"]
            verdict = "pass" if figure["max"] <= LANE_INSERTION_MAX_PS and not error else "FAIL"
            results.add("lane clock insertion", limit,
                        f"{figure['min']:.1f} / {figure['mean']:.1f} / {figure['max']:.1f} ps min / mean / max over "
                        f"{figure['registers']:,.0f} registers" + (f" ({error})" if error else ""), verdict)

    if "skew" in args.only:
        for level in ("lane", "top"):
            fault = "skew" if args.fault == "skew" and level == "lane" else ""
            clocks, error = clock_figures(level, fault)
            if not clocks:
                results.add(f"{level} clock skew", "reported, no limit in the plan", error, "FAIL")
            for name, figure in sorted(clocks.items()):
                detail = f"{figure['skew']:.1f} ps over {figure['registers']:,.0f} registers"
                if figure["lanes"]:
                    detail += f" with {figure['lanes']:.0f} lane pins"
                if figure["srams"]:
                    detail += f", SRAM clock pins {figure['sram_min']:.1f} to {figure['sram_max']:.1f} ps"
                if error:
                    detail += f" ({error})"
                results.add(f"{level} {name} skew at SS", "reported, no limit in the plan", detail,
                            "FAIL" if error else "reported")


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--measure":
        measure(json.load(open(sys.argv[2])))
        return

    parser = argparse.ArgumentParser(description="the targets that sign-off does not measure")
    parser.add_argument("--lane-floorplan", required=True)
    parser.add_argument("--top-floorplan", required=True)
    parser.add_argument("--lane-db", required=True, help="final or placed lane database")
    parser.add_argument("--top-db", required=True, help="final or placed top database")
    parser.add_argument("--lane-spef", help="extracted lane parasitics; without them they are estimated")
    parser.add_argument("--top-spef", help="extracted top parasitics")
    parser.add_argument("--lane-views", default=os.path.join(ROOT, "build", "lane", "views"),
                        help="the lane's timing views, for the top's clock tree")
    parser.add_argument("--work", required=True)
    parser.add_argument("--only", nargs="+", choices=CHECKS, default=list(CHECKS))
    parser.add_argument("--fault", choices=CHECKS, help="feed that check a bad input, which it must fail")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    started = time.time()
    if os.path.isdir(args.work):
        shutil.rmtree(args.work)
    os.makedirs(args.work)
    results = Results()
    wanted = [check for check in args.only if check in ("utilization", "channels", "aspect", "slvt")]
    if wanted:
        run_measurements(args, results, wanted)
    if "latency" in args.only:
        check_latency(args, results)
    if "trace" in args.only:
        check_trace(args, results)
    if "insertion" in args.only or "skew" in args.only:
        check_clocks(args, results)

    print(f"targets: {time.time() - started:.0f} s")
    if results.failures:
        print(f"TARGETS FAIL: {results.failures} of {len(results.rows)}")
        sys.exit(1)
    print(f"TARGETS PASS: {len(results.rows)} measured")


if __name__ == "__main__":
    main()
