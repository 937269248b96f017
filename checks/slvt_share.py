#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of each level and of the whole design."""

import argparse
import re
import sys

LIMIT_PCT = 32.0
CELL = re.compile(r"^(\w+)_ASAP7_75t_(SL|L|R)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def instances(path):
    """Design name and the master of every instance, from a DEF or a Verilog netlist."""
    text = open(path).read()
    if path.endswith(".def"):
        design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M).group(1)
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
        return design, re.findall(r"^\s*-\s+\S+\s+(\S+)", section, re.M)
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if len(modules) != 1:
        raise ValueError(f"{path} holds {len(modules)} modules, not one")
    masters = re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M)
    keywords = {"module", "input", "output", "inout", "wire", "assign"}
    return modules[0], [master for master in masters if master not in keywords]


def count(masters):
    slvt = total = 0
    blocks = {}
    for master in masters:
        match = CELL.match(master)
        if not match:
            blocks[master] = blocks.get(master, 0) + 1
            continue
        if match.group(1).startswith(PHYSICAL):
            continue
        total += 1
        slvt += match.group(2) == "SL"
    return slvt, total, blocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+", help="netlist or DEF of each level, blocks before the levels that hold them")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest share in percent")
    parser.add_argument("--level", help="the whole design's level, where it differs from the last file's module")
    args = parser.parse_args()

    levels = {}
    failed = False
    try:
        for path in args.files:
            design, masters = instances(path)
            slvt, total, blocks = count(masters)
            if total == 0:
                raise ValueError(f"{path} has no standard cells")
            share = 100.0 * slvt / total
            own = (slvt, total)
            # a block counts once for every instance of it
            for block, copies in blocks.items():
                if block in levels:
                    slvt += copies * levels[block][0]
                    total += copies * levels[block][1]
            levels[design] = (slvt, total)
            ok = share <= args.limit
            failed |= not ok
            print(f"{'pass' if ok else 'FAIL'}  {design}: {own[0]} SLVT of {own[1]} cells, {share:.1f}% ({path})")
    except (OSError, AttributeError, ValueError) as error:
        print(f"FAIL  slvt-share: {error}")
        return 1

    slvt, total = levels[design]
    share = 100.0 * slvt / total
    failed |= share > args.limit
    verdict = "FAIL" if failed else "PASS"
    print(f"{verdict}  slvt-share {args.level or design}: {slvt} SLVT of {total} cells in the whole design, {share:.1f}% (limit {args.limit:.0f}%)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
