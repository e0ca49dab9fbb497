#!/usr/bin/env python3
"""Proof that a lane's scan inputs reach nothing but scan-flop SI pins.

The top's functional SDC cuts the paths from the top's scan_in ports to the
lanes' scan_in pins (constraints/zfp_top_func.sdc, "lane scan inputs"). Its
proof is this check, run on the lane's netlist. It passes only if:

  * each scan_in[k] input of the lane reaches, through buffers and inverters
    alone, only SI pins of scan flops (no D pin, no other cell, no output
    port); and
  * every such flop's SE pin is driven from the lane's scan_en input through
    buffers and an even number of inverters.

A scan flop takes D when SE is 0, so with scan_en held at 0 (the functional
mode's case analysis) the value on a lane scan_in pin never reaches a flop or
an output of the lane: no functional path starts there.

--fault reads the first scan-flop pin that it reaches as a D pin, and the check must
then fail. Any netlist line that is not understood fails the check.
"""
import argparse
import re
import sys

REPEATER = re.compile(r"^(BUF|INV|HB|ASSIGN$)")
INVERTER = re.compile(r"^INV")
SCAN_FLOP = re.compile(r"^SDF")


def fail(message):
    print(f"scan-in-proof: FAIL: {message}")
    sys.exit(1)


def parse(path):
    """Cells of the netlist: name -> (master, {pin: net}), and the ports."""
    text = open(path).read()
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S)
    if not module:
        fail(f"no module in {path}")
    body = module.group(3)
    inputs = set()
    outputs = set()
    cells = {}
    # statements end with ';' outside escaped names; escaped names end at a space
    statements = re.findall(r"(?:\\\S+\s|[^;\\])+;", body)
    for statement in statements:
        s = " ".join(statement.split())
        if not s or s == ";":
            continue
        m = re.match(r"^(input|output|wire|inout)\s+(\[\d+:\d+\]\s+)?(.*);$", s)
        if m:
            kind, width, names = m.groups()
            for name in [n.strip() for n in names.split(",")]:
                if width:
                    hi, lo = map(int, re.findall(r"\d+", width))
                    expanded = [f"{name}[{i}]" for i in range(min(hi, lo), max(hi, lo) + 1)]
                else:
                    expanded = [name]
                if kind == "input":
                    inputs.update(expanded)
                elif kind == "output":
                    outputs.update(expanded)
            continue
        m = re.match(r"^assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*;$", s)
        if m:
            # an alias: a cell of its own kind, from the right side to the left
            lhs, rhs = m.groups()
            cells[f"assign {lhs}"] = ("ASSIGN", {"A": rhs, "Y": lhs})
            continue
        if s.startswith("assign "):
            fail(f"assign statement not understood: {s[:80]}")
        m = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*;$", s)
        if not m:
            fail(f"statement not understood: {s[:80]}")
        master, name, pins = m.groups()
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s?)|[^)\s]*)\s*\)", pins):
            connections[pin] = net.strip()
        if not connections and pins.strip():
            fail(f"pins of {name} not understood")
        cells[name] = (master, connections)
    return inputs, outputs, cells


def index(cells):
    """net -> list of (cell, pin) loads, and net -> (cell, pin) driver."""
    loads = {}
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if not net:
                continue
            if pin in ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"):
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return loads, drivers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--fault", action="store_true")
    args = parser.parse_args()

    inputs, outputs, cells = parse(args.netlist)
    loads, drivers = index(cells)
    if "scan_en" not in inputs:
        fail("no scan_en input")
    faulted = False
    flops = set()
    for chain in range(args.chains):
        port = f"scan_in[{chain}]"
        if port not in inputs:
            fail(f"no {port} input")
        nets = [port]
        seen = set()
        sinks = 0
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in outputs:
                fail(f"{port} reaches the output {net}")
            for cell, pin in loads.get(net, []):
                master = cells[cell][0]
                if args.fault and not faulted and SCAN_FLOP.match(master):
                    pin = "D"
                    faulted = True
                    print(f"scan-in-proof: fault: {cell}/SI read as a D pin")
                if REPEATER.match(master):
                    out = cells[cell][1].get("Y")
                    if not out:
                        fail(f"{cell} ({master}) has no output")
                    nets.append(out)
                elif SCAN_FLOP.match(master) and pin == "SI":
                    flops.add(cell)
                    sinks += 1
                else:
                    fail(f"{port} reaches {cell}/{pin} ({master})")
        if sinks == 0:
            fail(f"{port} reaches no scan flop")
        print(f"scan-in-proof: {port}: {sinks} SI pin(s), through {len(seen) - 1} repeater net(s)")

    for flop in sorted(flops):
        net = cells[flop][1].get("SE")
        if not net:
            fail(f"{flop} has no SE connection")
        inversions = 0
        steps = 0
        while net != "scan_en":
            driver = drivers.get(net)
            if driver is None:
                fail(f"SE of {flop} comes from {net}, not from scan_en")
            cell, _ = driver
            master = cells[cell][0]
            if not REPEATER.match(master):
                fail(f"SE of {flop} is driven by {cell} ({master})")
            if INVERTER.match(master):
                inversions += 1
            net = cells[cell][1].get("A")
            steps += 1
            if net is None or steps > 64:
                fail(f"SE of {flop}: no path back to scan_en")
        if inversions % 2:
            fail(f"SE of {flop} is scan_en inverted")
    print(f"scan-in-proof: PASS: {args.chains} scan inputs reach only SI pins of {len(flops)} scan flops, "
          f"each enabled by scan_en")


if __name__ == "__main__":
    main()
