import json
import os
import re
import subprocess

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MODELS = ["models/fakeram_256x128.v", "models/fakeregfile_128x64.v", "models/ICGx1_ASAP7_75t_L.v"]
BENCH_INCLUDES = "tests/common"
PROGRAM = "zfp_program_pkg.sv"
TABLE = re.compile(r"localparam\s+logic\s+\[(\d+):0\]\s+(\w+)\s+((?:\[\d+:\d+\])+)\s*=\s*'\{(.*?)\};", re.S)


class CopyError(Exception):
    pass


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
            raise CopyError(f"{name} holds {len(values)} values for {count} elements")
        flat = 0
        for index, value in enumerate(values):
            if value >> width:
                raise CopyError(f"{name} element {index} is wider than {width} bits")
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


# edits maps a file's base name to a function of its text
def write_rtl(directory, edits=None):
    edits = edits or {}
    os.makedirs(directory, exist_ok=True)
    files = json.load(open(os.path.join(ROOT, "design.json")))["files"]
    package = [name for name in files if os.path.basename(name) == PROGRAM]
    if len(package) != 1:
        raise CopyError(f"design.json names {PROGRAM} {len(package)} times")
    package_text, tables = flatten_tables(open(os.path.join(ROOT, package[0])).read())
    if not tables or "'{" in package_text:
        raise CopyError(f"{PROGRAM} has array constants that the rewrite does not cover")

    sources = []
    for name in files:
        if name == package[0]:
            text = package_text
        else:
            text = index_tables(open(os.path.join(ROOT, name)).read(), tables)
        edit = edits.get(os.path.basename(name))
        if edit:
            text = edit(text)
        copy = os.path.join(directory, os.path.basename(name))
        with open(copy, "w") as handle:
            handle.write(text)
        sources.append(copy)
    return sources, len(tables)


def compile_bench(binary, top, sources, bench, log):
    command = ["iverilog", "-g2012", "-o", binary, "-s", top, "-I", os.path.join(ROOT, BENCH_INCLUDES)]
    command += [os.path.join(ROOT, name) for name in MODELS] + sources + [os.path.join(ROOT, bench)]
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode == 0 and not os.path.isfile(binary):
        return -1
    return result.returncode


def simulate(binary, log):
    with open(log, "w") as handle:
        result = subprocess.run(["vvp", "-n", binary], stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode, open(log).read().splitlines()
