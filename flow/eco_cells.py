#!/usr/bin/env python3
"""Cells that an ECO added, removed, resized or moved, from the DEFs before and after it."""
import argparse
import re

PLACEMENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def components(path):
    cells = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = PLACEMENT.match(line)
                if match and not match.group(2).startswith("FILLER"):
                    name, master, _, x, y, orient = match.groups()
                    cells[name] = (master, int(x), int(y), orient)
    if not cells:
        raise SystemExit(f"{path}: no placed cells")
    return cells


parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True)
parser.add_argument("--after", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

before = components(args.before)
after = components(args.after)
kinds = {
    "added": sorted(set(after) - set(before)),
    "removed": sorted(set(before) - set(after)),
    "resized": sorted(name for name in set(before) & set(after) if before[name][0] != after[name][0]),
    "moved": sorted(name for name in set(before) & set(after) if before[name][1:] != after[name][1:]),
}
with open(args.out, "w") as handle:
    for kind, names in kinds.items():
        for name in names:
            handle.write(f"{kind} {name}\n")
print(", ".join(f"{len(names)} {kind}" for kind, names in kinds.items()))
