import argparse
import os
import sys

import odb

LANE_MASTER = "zfp_lane"
NETS = ("VDD", "VSS")
LANE_LAYER = "M6"
TOP_LAYER = "M7"

# soc M8 straps, from the top core's lower edge
SOC_PITCH_UM = 40.0
SOC_OFFSET_UM = {"VDD": 20.0, "VSS": 40.0}


class Failure(Exception):
    pass


def load(path):
    if not os.path.isfile(path):
        raise Failure(f"database {path} not found")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise Failure(f"{path} holds no design")
    block = chip.getBlock()
    die = block.getDieArea()
    if die.xMin() != 0 or die.yMin() != 0:
        raise Failure(f"{path}: the die does not start at the origin")
    return db, block


def straps(block, path, net_name, layer):
    net = block.findNet(net_name)
    if net is None:
        raise Failure(f"{path}: no net {net_name}")
    boxes = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getWireShapeType() != "STRIPE":
                continue
            if box.getTechLayer().getName() == layer:
                boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    if not boxes:
        raise Failure(f"{path}: net {net_name} has no straps on {layer}")
    return sorted(boxes)


# lane die coordinates into the top's, for an unrotated lane
def placement(inst, width, height):
    orient = inst.getOrient()
    if orient not in ("R0", "MX", "MY", "R180"):
        raise Failure(f"{inst.getName()} is placed {orient}, and a turned lane has no horizontal {LANE_LAYER} straps")
    box = inst.getBBox()
    flip_x = orient in ("MY", "R180")
    flip_y = orient in ("MX", "R180")

    def to_top(x, y):
        return (box.xMin() + (width - x if flip_x else x), box.yMin() + (height - y if flip_y else y))

    def to_lane(x, y):
        x -= box.xMin()
        y -= box.yMin()
        return (width - x if flip_x else x, height - y if flip_y else y)

    def rect_to_top(rect):
        x0, y0 = to_top(rect[0], rect[1])
        x1, y1 = to_top(rect[2], rect[3])
        return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))

    return rect_to_top, to_lane


# A crossing counts only where each strap spans the other's whole width,
# so that a full via fits. A strap that just grazes the end of another
# gets no via from pdngen either.
def crossings(verticals, horizontals):
    found = []
    for vx0, vy0, vx1, vy1 in verticals:
        for hx0, hy0, hx1, hy1 in horizontals:
            if hx0 <= vx0 and vx1 <= hx1 and vy0 <= hy0 and hy1 <= vy1:
                found.append(((vx0 + vx1) / 2, (hy0 + hy1) / 2))
    return found


def top_points(block, path, net_name, dbu):
    core = block.getCoreArea()
    points = []
    pitch = SOC_PITCH_UM * dbu
    first = core.yMin() + SOC_OFFSET_UM[net_name] * dbu
    lines = []
    y = first
    while y < core.yMax():
        lines.append(y)
        y += pitch
    for x0, y0, x1, y1 in straps(block, path, net_name, TOP_LAYER):
        x = (x0 + x1) / 2
        if not core.xMin() < x < core.xMax():
            continue
        points += [(x, y) for y in lines if y0 <= y <= y1]
    if not points:
        raise Failure(f"{path}: no {TOP_LAYER} strap of {net_name} crosses the SoC's M8 lines inside the core")
    return sorted(points)


def lane_points(top_block, top_path, lane_block, lane_path, inst, net_name):
    die = lane_block.getDieArea()
    rect_to_top, to_lane = placement(inst, die.xMax(), die.yMax())
    lane_straps = [rect_to_top(rect) for rect in straps(lane_block, lane_path, net_name, LANE_LAYER)]
    top_straps = straps(top_block, top_path, net_name, TOP_LAYER)
    points = [to_lane(x, y) for x, y in crossings(top_straps, lane_straps)]
    if not points:
        raise Failure(f"no {TOP_LAYER} strap of {net_name} in {top_path} crosses the {LANE_LAYER} straps of {inst.getName()}")
    return sorted(points, key=lambda point: (point[1], point[0]))


def number(value, dbu):
    digits = len(str(dbu)) - 1
    if value != int(value):
        digits += 1
    return f"{value / dbu:.{digits}f}"


def vias_within(block, net_name, bottom, top, box):
    count = 0
    for swire in block.findNet(net_name).getSWires():
        for via in swire.getWires():
            if not via.isVia():
                continue
            master = via.getTechVia() or via.getBlockVia()
            if (master.getBottomLayer().getName(), master.getTopLayer().getName()) != (bottom, top):
                continue
            if box.xMin() <= via.xMin() and via.xMax() <= box.xMax() and box.yMin() <= via.yMin() and via.yMax() <= box.yMax():
                count += 1
    return count


def write(path, header, layer, points, dbu, group):
    lines = header + ["[power]"]
    for net_name in NETS:
        lines.append(f"sources.{net_name} = [")
        rows = {}
        for point in points[net_name]:
            rows.setdefault(point[group], []).append(point)
        for key in sorted(rows):
            items = [f'["{layer}", {number(x, dbu)}, {number(y, dbu)}]' for x, y in rows[key]]
            lines.append("  " + ", ".join(items) + ",")
        lines.append("]")
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    temporary = path + ".tmp"
    with open(temporary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(temporary, path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-db", required=True)
    parser.add_argument("--lane-db", required=True)
    parser.add_argument("--top-out", required=True)
    parser.add_argument("--lane-out", required=True)
    args = parser.parse_args()

    top_db, top_block = load(args.top_db)
    lane_db, lane_block = load(args.lane_db)
    dbu = top_block.getDbUnitsPerMicron()
    if lane_block.getDbUnitsPerMicron() != dbu:
        raise Failure("the two databases have different units")

    top = {net_name: top_points(top_block, args.top_db, net_name, dbu) for net_name in NETS}

    # lanes in the top, west to east
    lanes = sorted((inst for inst in top_block.getInsts() if inst.getMaster().getName() == LANE_MASTER),
                   key=lambda inst: inst.getBBox().xMin())
    if not lanes:
        raise Failure(f"{args.top_db} has no instance of {LANE_MASTER}")
    die = lane_block.getDieArea()
    master = lanes[0].getMaster()
    if (master.getWidth(), master.getHeight()) != (die.xMax(), die.yMax()):
        raise Failure(f"{LANE_MASTER} is {master.getWidth() / dbu} x {master.getHeight() / dbu} um in {args.top_db} "
                      f"but {die.xMax() / dbu} x {die.yMax() / dbu} um in {args.lane_db}")

    per_lane = [{net_name: lane_points(top_block, args.top_db, lane_block, args.lane_db, inst, net_name)
                 for net_name in NETS} for inst in lanes]
    lane = per_lane[0]

    # shift of the top's straps in each lane's own coordinates
    top_straps = straps(top_block, args.top_db, "VDD", TOP_LAYER)
    spacings = sorted(b[0] - a[0] for a, b in zip(top_straps, top_straps[1:]) if b[0] - a[0] > 0)
    pitch = max(set(spacings), key=spacings.count)
    notes = []
    for inst, points in zip(lanes[1:], per_lane[1:]):
        shift = (lanes[0].getBBox().xMin() - inst.getBBox().xMin()) % pitch
        if shift > pitch / 2:
            shift -= pitch
        direction = "east" if shift >= 0 else "west"
        if inst.getOrient() != lanes[0].getOrient():
            direction += f", mirrored ({inst.getOrient()})"
        counts = " and ".join(f"{len(points[net_name])} {net_name}" for net_name in NETS)
        notes.append(f"#   {inst.getName()} at x = {number(inst.getBBox().xMin(), dbu)} um: "
                     f"{number(abs(shift), dbu)} um {direction}, {counts} points")

    source = f"from {args.top_db} and {args.lane_db}"
    lane_counts = " and ".join(f"{len(lane[net_name])} {net_name}" for net_name in NETS)
    lane_header = [
        f"# generated by scripts/power_sources.py {source}; do not edit by hand",
        f"# The lane is fed where the top's {TOP_LAYER} straps cross its {LANE_LAYER} straps of the same net.",
        f"# The points are those of {lanes[0].getName()}, the westmost lane ({lane_counts} points).",
        f"# The other lanes see the same {LANE_LAYER} rows with the {TOP_LAYER} straps ({number(pitch, dbu)} um pitch)",
        "# shifted in their own coordinates by:",
    ] + notes
    top_counts = " and ".join(f"{len(top[net_name])} {net_name}" for net_name in NETS)
    offsets = " and ".join(f"{net_name} at y = {SOC_OFFSET_UM[net_name]:g} + {SOC_PITCH_UM:g}k um" for net_name in NETS)
    top_header = [
        f"# generated by scripts/power_sources.py {source}; do not edit by hand",
        f"# The top is fed where its {TOP_LAYER} straps cross the SoC's M8 straps of the same net inside the core,",
        f"# {offsets} from the core's lower edge ({top_counts} points).",
    ]

    write(args.lane_out, lane_header, LANE_LAYER, lane, dbu, 1)
    write(args.top_out, top_header, TOP_LAYER, top, dbu, 0)
    for line in lane_header[1:] + top_header[1:]:
        print("power-sources:", line.lstrip("# "))

    # the top's own vias onto the westmost lane, for comparison
    vias = " and ".join(f"{vias_within(top_block, net_name, LANE_LAYER, TOP_LAYER, lanes[0].getBBox())} {net_name}"
                        for net_name in NETS)
    print(f"power-sources: {LANE_LAYER}-{TOP_LAYER} vias of the top over {lanes[0].getName()}: {vias}")
    print(f"power-sources: wrote {args.lane_out} and {args.top_out}")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        sys.exit(f"power-sources: FAIL: {failure}")
