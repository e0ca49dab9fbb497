"""Counts the markers of a KLayout report database by category and holds
them to what is expected.

usage: python3 scripts/lyrdb_count.py REPORT.lyrdb [CATEGORY=COUNT ...]
       python3 scripts/lyrdb_count.py --list REPORT.lyrdb

Every category that is not named must have no marker. Exits 1 when a count
differs, and 2 when the report is missing or can't be read. With --list it
prints the count of each category and its first marker's place, and exits 0
once the report is read.
"""
import sys
import xml.etree.ElementTree as ET
from collections import Counter


def first_place(item):
    values = item.find("values")
    text = values.findtext("value") if values is not None else None
    return text.strip() if text else "no place given"


def main(argv):
    listing = len(argv) > 1 and argv[1] == "--list"
    if listing:
        argv = argv[:1] + argv[2:]
        if len(argv) != 2:
            print(__doc__)
            return 2
    if len(argv) < 2:
        print(__doc__)
        return 2
    try:
        root = ET.parse(argv[1]).getroot()
    except (OSError, ET.ParseError) as error:
        print(f"lyrdb_count: {argv[1]}: {error}")
        return 2
    items = root.find("items")
    if items is None:
        print(f"lyrdb_count: {argv[1]}: no items section")
        return 2
    counts = Counter()
    first = {}
    for item in items.findall("item"):
        category = item.findtext("category")
        if category is None:
            print(f"lyrdb_count: {argv[1]}: an item without a category")
            return 2
        counts[category.strip("'")] += 1
        first.setdefault(category.strip("'"), first_place(item))
    if listing:
        for name in sorted(counts):
            print(f"{name}: {counts[name]} markers, first {first[name]}")
        print(f"{sum(counts.values())} markers in {len(counts)} rules")
        return 0
    expected = {}
    for pair in argv[2:]:
        name, _, number = pair.partition("=")
        if not number.isdigit():
            print(f"lyrdb_count: can't read the expectation '{pair}'")
            return 2
        expected[name] = int(number)
    status = 0
    for name in sorted(set(counts) | set(expected)):
        want = expected.get(name, 0)
        state = "ok" if counts[name] == want else "MISMATCH"
        if counts[name] != want:
            status = 1
        print(f"{name}: {counts[name]} markers, {want} expected, {state}")
    if not counts and not expected:
        print("no markers, none expected")
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv))
