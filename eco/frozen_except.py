#!/usr/bin/env python3
import re
import sys

# [frozen] except list from the ECO's cell report: the new flops (clock
# tree) and the removed cells (placement), named as sign-off prints them


def sign_off_name(name):
    return name.replace("\\", "").replace("/", ".")


def main(path):
    section = None
    flops = []
    removed = []
    for line in open(path):
        header = re.match(r"^(added|removed|moved) \d+", line)
        if header:
            section = header.group(1)
            continue
        if not line.startswith("  "):
            continue
        name, master = line.split()[:2]
        if section == "added" and master.startswith("SDF"):
            flops.append(sign_off_name(name))
        elif section == "removed":
            removed.append(sign_off_name(name))
    names = sorted(flops) + sorted(removed)
    print("except = [" + ", ".join(f'"{name}"' for name in names) + "]")


if __name__ == "__main__":
    main(sys.argv[1])
