#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBERTY_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")
LIBERTY_FILES = [f"asap7sc7p5t_{group}_{flavour}_TT_{stamp}"
                 for group, stamp in (("AO", "nldm_211120.lib.gz"), ("INVBUF", "nldm_220122.lib.gz"),
                                      ("OA", "nldm_211120.lib.gz"), ("SEQ", "nldm_220123.lib"),
                                      ("SIMPLE", "nldm_211120.lib.gz"))
                 for flavour in ("LVT", "SLVT", "RVT")]
MACRO_MODELS = ["models/fakeram_256x128.v", "models/fakeregfile_128x64.v"]
CLOCK_GATE_MODEL = "models/ICGx1_ASAP7_75t_L.v"
BENCH = "tests/scan/zfp_scan_tb.sv"
LANES = 4
LANE_CHAINS = 8
LANE_FIRST_PORT = 8

CHAIN_HEADER = re.compile(r"^chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)$")
INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\w+) ?\(", re.M)
MODULE = re.compile(r"^module (\w+)", re.M)


def fail(message):
    print(f"scan: FAIL: {message}")
    sys.exit(1)


def run(command, log, cwd=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(open(log).read()[-3000:])
        fail(f"'{command[0]}' ended with {result.returncode}, see {log}")


def read_chains(paths):
    chains = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"no chain file {path}")
        current = None
        for line in open(path):
            line = line.strip()
            if not line:
                continue
            header = CHAIN_HEADER.match(line)
            if header:
                _, port_in, port_out, count = map(int, header.groups())
                if port_in != port_out:
                    fail(f"{path}: chain from scan_in[{port_in}] ends at scan_out[{port_out}]")
                if port_in in chains:
                    fail(f"{path}: scan_in[{port_in}] starts two chains")
                current = chains[port_in] = {"declared": count, "flops": [], "file": path}
            elif current is None:
                fail(f"{path}: flop listed before the first chain line")
            else:
                current["flops"].append(line.replace("\\[", "[").replace("\\]", "]"))
    for port, chain in chains.items():
        if len(chain["flops"]) != chain["declared"]:
            fail(f"{chain['file']}: chain at scan_in[{port}] declares {chain['declared']} flops "
                 f"and lists {len(chain['flops'])}")
    return chains


def instance_name(token):
    token = token.strip()
    return token[1:] if token.startswith("\\") else token


def read_netlist(path):
    if not os.path.isfile(path):
        fail(f"no netlist {path}")
    text = open(path).read()
    modules = MODULE.findall(text)
    instances = {}
    for master, name in INSTANCE.findall(text):
        instances[instance_name(name)] = master
    return text, modules, instances


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


# swaps the scan inputs of two flops a third and two thirds down the chain
def break_chain(text, flops, path):
    first, second = flops[len(flops) // 3], flops[2 * len(flops) // 3]
    nets = []
    spans = []
    for flop in (first, second):
        start = text.find(f" {escaped(flop)} (")
        if start < 0:
            fail(f"fault: no instance {flop} in {path}")
        end = text.find(";", start)
        match = re.search(r"\.SI\(([^()]*)\)", text[start:end])
        nets.append(match.group(1))
        spans.append((start + match.start(1), start + match.end(1)))
    edits = sorted(zip(spans, reversed(nets)), reverse=True)
    for (low, high), net in edits:
        text = text[:low] + net + text[high:]
    print(f"scan: fault: scan inputs of {first} and {second} swapped")
    return text


def cell_models(work, masters):
    models = os.path.join(work, "cells.v")
    script = " ".join(f"read_liberty -ignore_miss_func {os.path.join(LIBERTY_DIR, name)};"
                      for name in LIBERTY_FILES)
    for name in LIBERTY_FILES:
        if not os.path.isfile(os.path.join(LIBERTY_DIR, name)):
            fail(f"no Liberty file {name} under {LIBERTY_DIR}")
    run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {models}"], os.path.join(work, "cells.log"))
    known = set(MODULE.findall(open(models).read()))

    # Liberty gives no function for the clock gate, so each size and flavour in use
    # gets a renamed copy of the project's own model.
    gate_text = open(os.path.join(ROOT, CLOCK_GATE_MODEL)).read()
    extra = []
    for master in sorted(masters - known):
        if re.fullmatch(r"ICGx\d+_ASAP7_75t_(L|SL|R)", master):
            extra.append(gate_text.replace("ICGx1_ASAP7_75t_L", master))
        elif re.fullmatch(r"(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+", master):
            extra.append(f"module {master};\nendmodule\n")
        else:
            fail(f"no model for the cell {master}")
    other = os.path.join(work, "other_cells.v")
    with open(other, "w") as handle:
        handle.write("\n".join(extra))
    return [models, other]


def port_list(text, module):
    declarations = re.findall(r"^ (input|output) (?:\[(\d+):(\d+)\] )?(\w+);", text[text.find(f"module {module} "):],
                              re.M)
    ports = {}
    for direction, high, low, name in declarations:
        width = int(high) - int(low) + 1 if high else 1
        ports.setdefault(name, (direction, width))
    return ports


def write_includes(work, top, ports, chains, cycles):
    ordered = sorted(chains.items())
    lengths = [len(chain["flops"]) for _, chain in ordered]
    offsets = [sum(lengths[:index]) for index in range(len(lengths))]
    with open(os.path.join(work, "scan_sizes.svh"), "w") as handle:
        handle.write(f"localparam int WIDTH = {len(ordered)};\n")
        handle.write(f"localparam int CYCLES = {cycles};\n")
        handle.write(f"localparam int FLOPS = {sum(lengths)};\n")
        handle.write(f"localparam int LENGTH [WIDTH] = '{{{', '.join(map(str, lengths))}}};\n")
        handle.write(f"localparam int OFFSET [WIDTH] = '{{{', '.join(map(str, offsets))}}};\n")

    connections = []
    for name, (direction, _) in sorted(ports.items()):
        if name in ("core_clk", "mac_clk"):
            connections.append(f".{name}(clock)")
        elif name in ("core_rst_n", "mac_rst_n", "scan_en"):
            connections.append(f".{name}(1'b1)")
        elif name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}('0)")
    lines = [f"{top} dut ("]
    lines.append(",\n".join(f"  {item}" for item in connections))
    lines += [");", ""]
    for (_, chain), offset in zip(ordered, offsets):
        for position, flop in enumerate(chain["flops"]):
            path = ".".join(escaped(part) for part in flop["path"])
            lines.append(f"assign flop_state[{offset + position}] = dut.{path}.QN;")
    with open(os.path.join(work, "scan_design.svh"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="shift a pattern through every scan chain of a netlist")
    parser.add_argument("--level", choices=("lane", "top"), required=True)
    parser.add_argument("--netlist", required=True, help="netlist of the level")
    parser.add_argument("--chains", nargs="+", required=True, help="chain files of the level")
    parser.add_argument("--lane-netlist", help="lane netlist, at the top")
    parser.add_argument("--lane-chains", help="lane chain file, at the top")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--fault", action="store_true", help="swap two scan inputs of the first chain")
    args = parser.parse_args()

    started = time.time()
    if os.path.isdir(args.work):
        shutil.rmtree(args.work)
    os.makedirs(args.work)

    text, modules, instances = read_netlist(args.netlist)
    top = "zfp_lane" if args.level == "lane" else "zfp_top"
    if top not in modules:
        fail(f"{args.netlist} holds no module {top}")
    ports = port_list(text, top)
    for name in ("scan_en", "scan_in", "scan_out"):
        if name not in ports:
            fail(f"{top} has no port {name}")
    width = ports["scan_in"][1]

    chains = read_chains(args.chains)
    for chain in chains.values():
        chain["flops"] = [{"name": flop, "path": [flop]} for flop in chain["flops"]]
    netlists = [args.netlist]
    masters = set(instances.values())
    lane_instances = {}
    if args.level == "top":
        if not args.lane_netlist or not args.lane_chains:
            fail("the top needs --lane-netlist and --lane-chains")
        _, lane_modules, lane_instances = read_netlist(args.lane_netlist)
        if "zfp_lane" not in lane_modules:
            fail(f"{args.lane_netlist} holds no module zfp_lane")
        lane_chains = read_chains([args.lane_chains])
        if sorted(lane_chains) != list(range(LANE_CHAINS)):
            fail(f"lane chain file has chains at scan_in {sorted(lane_chains)}")
        for lane in range(LANES):
            if instances.get(f"u_lane{lane}") != "zfp_lane":
                fail(f"{args.netlist} has no zfp_lane u_lane{lane}")
            for index, chain in lane_chains.items():
                port = LANE_FIRST_PORT + LANE_CHAINS * lane + index
                if port in chains:
                    fail(f"scan_in[{port}] is named by a top chain and by lane {lane}")
                chains[port] = {"flops": [{"name": f"u_lane{lane}/{flop}", "path": [f"u_lane{lane}", flop]}
                                          for flop in chain["flops"]]}
        netlists.append(args.lane_netlist)
        masters |= set(lane_instances.values())
        masters.discard("zfp_lane")

    missing = sorted(set(range(width)) - set(chains))
    if missing:
        fail(f"no chain starts at scan_in {missing}")
    if max(chains) >= width:
        fail(f"a chain starts at scan_in[{max(chains)}], beyond the {width} scan ports")
    names = [flop["name"] for chain in chains.values() for flop in chain["flops"]]
    if len(set(names)) != len(names):
        fail("a flop is listed twice in the chain files")
    for port, chain in chains.items():
        for flop in chain["flops"]:
            owner = lane_instances if len(flop["path"]) == 2 else instances
            master = owner.get(flop["path"][-1], "")
            if not master.startswith("SDF"):
                fail(f"chain at scan_in[{port}] names {flop['name']}, which is no scan flop in the netlist "
                     f"({master or 'missing'})")

    if args.fault:
        target = sorted(chains)[0]
        faulty = os.path.join(args.work, "faulty_" + os.path.basename(args.netlist))
        with open(faulty, "w") as handle:
            handle.write(break_chain(text, [flop["name"] for flop in chains[target]["flops"]], args.netlist))
        netlists[0] = faulty

    masters -= {"fakeram_256x128", "fakeregfile_128x64"}
    models = cell_models(args.work, masters)
    longest = max(len(chain["flops"]) for chain in chains.values())
    cycles = 2 * longest + 16
    write_includes(args.work, top, ports, chains, cycles)
    print(f"scan: {args.level}, {len(chains)} chains, {sum(len(c['flops']) for c in chains.values())} flops, "
          f"longest {longest}, {cycles} shifts")

    # The lane is kept as one module that the four copies share, and the
    # C++ is built without optimization. Both cut the build of the top to
    # minutes, while the shift itself takes about a second.
    config = os.path.join(args.work, "scan.vlt")
    with open(config, "w") as handle:
        handle.write("`verilator_config\nno_inline -module \"zfp_lane\"\n")
    build_start = time.time()
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "--x-assign", "unique", "--x-initial", "unique", "-fno-dfg", "--top-module", "zfp_scan_tb",
               "-j", str(args.threads), "--Mdir", os.path.join(args.work, "obj"), "-o", "scan_sim",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0", f"-I{args.work}"]
    command += [config] + models + [os.path.join(ROOT, name) for name in MACRO_MODELS] + netlists
    command.append(os.path.join(ROOT, BENCH))
    run(command, os.path.join(args.work, "build.log"))
    build_seconds = time.time() - build_start

    run_start = time.time()
    log = os.path.join(args.work, "sim.log")
    run([os.path.join(args.work, "obj", "scan_sim"), "+verilator+rand+reset+2", "+verilator+seed+7"], log)
    run_seconds = time.time() - run_start
    lines = open(log).read().splitlines()
    reports = [line for line in lines if line.startswith("chain ")]
    for line in reports:
        print(f"scan: {line}")
    print(f"scan: build {build_seconds:.0f} s, shift {run_seconds:.1f} s, total {time.time() - started:.0f} s")
    if len(reports) != len(chains):
        fail(f"the simulation reported {len(reports)} of {len(chains)} chains, see {log}")
    if "SCAN PASS" not in lines:
        fail(f"broken chains, see {log}")
    print(f"scan: PASS, {len(chains)} chains intact and in the order of the chain files")


if __name__ == "__main__":
    main()
