"""Holds the markers of a KLayout report database to the detailed router's
violations: each marker must lie within a distance of one of the router's
violation boxes.

usage: python3 scripts/drc_near.py REPORT.lyrdb ROUTE_DRC.rpt [DISTANCE_UM]

REPORT.lyrdb is a deck's output (markers in the coordinates of their cell;
those of the lane's cell in the top's GDS are in lane coordinates), and
ROUTE_DRC.rpt the router's report (5_route_drc.rpt, 'bbox = (x, y) - (x, y)
on Layer L' lines). DISTANCE_UM is 0.5 unless given. It prints, for each
category, how many markers lie near a router violation and how many do not,
and lists the ones that do not. Exits 1 when a marker lies farther than the
distance from every router violation, and 2 when a file is missing or a line
can't be read.
"""
import re
import sys
import xml.etree.ElementTree as ET
from collections import Counter

BBOX = re.compile(r"^\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)\s*$")
POINT = re.compile(r"\(([-\d.]+),([-\d.]+)")


def router_boxes(path):
    boxes = []
    with open(path) as report:
        for number, line in enumerate(report, 1):
            if line.lstrip().startswith("bbox"):
                match = BBOX.match(line)
                if not match:
                    raise ValueError(f"{path}:{number}: can't read '{line.strip()}'")
                x0, y0, x1, y1 = (float(value) for value in match.groups()[:4])
                boxes.append((x0, y0, x1, y1))
            elif not (line.startswith("violation type:") or line.lstrip().startswith("srcs:")
                      or not line.strip()):
                raise ValueError(f"{path}:{number}: can't read '{line.strip()}'")
    return boxes


def markers(path):
    root = ET.parse(path).getroot()
    items = root.find("items")
    if items is None:
        raise ValueError(f"{path}: no items section")
    found = []
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        text = item.findtext("values/value") or ""
        points = [(float(x), float(y)) for x, y in POINT.findall(text)]
        if not category or not points:
            raise ValueError(f"{path}: can't read the marker '{text.strip()}'")
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        found.append((category, item.findtext("cell") or "", (min(xs), min(ys), max(xs), max(ys))))
    return found


def gap(a, b):
    dx = max(b[0] - a[2], a[0] - b[2], 0.0)
    dy = max(b[1] - a[3], a[1] - b[3], 0.0)
    return (dx * dx + dy * dy) ** 0.5


def main(argv):
    if len(argv) not in (3, 4):
        print(__doc__)
        return 2
    try:
        distance = float(argv[3]) if len(argv) == 4 else 0.5
        boxes = router_boxes(argv[2])
        found = markers(argv[1])
    except (OSError, ET.ParseError, ValueError) as error:
        print(f"drc_near: {error}")
        return 2
    near = Counter()
    far = []
    for category, cell, box in found:
        if any(gap(box, other) <= distance for other in boxes):
            near[category] += 1
        else:
            far.append((category, cell, box))
    far_count = Counter(category for category, _, _ in far)
    print(f"{len(boxes)} router violations, {len(found)} markers, distance {distance} um")
    for name in sorted(set(near) | set(far_count)):
        print(f"{name}: {near[name]} near a router violation, {far_count[name]} not")
    for category, cell, box in far:
        print(f"not near: {category} in {cell} at ({box[0]:.3f}, {box[1]:.3f}) - ({box[2]:.3f}, {box[3]:.3f})")
    return 1 if far else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
