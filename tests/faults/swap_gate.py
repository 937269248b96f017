#!/usr/bin/env python3
"""Copy a gate-level netlist with the cell of one gate replaced by another of the same pins."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--cell", default="AND2x2", help="cell to replace, any threshold voltage")
    parser.add_argument("--into", default="OR2x2", help="cell put in its place, same threshold voltage")
    parser.add_argument("--instance", help="gate to change; the first gate of --cell when absent")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        lines = handle.readlines()

    pattern = re.compile(r"^(\s*)" + re.escape(args.cell) + r"(_\S+)\s+(\S+)\s*\(")
    for number, line in enumerate(lines):
        match = pattern.match(line)
        if not match or (args.instance and match.group(3) != args.instance):
            continue
        indent, suffix, instance = match.groups()
        lines[number] = indent + args.into + suffix + line[len(indent) + len(args.cell) + len(suffix):]
        break
    else:
        sys.exit(f"swap_gate.py: no {args.cell} gate {args.instance or ''} in {args.netlist}")

    with open(args.copy, "w") as handle:
        handle.writelines(lines)
    print(f"{instance}: {args.cell}{suffix} became {args.into}{suffix} at line {number + 1} of {args.copy}")


if __name__ == "__main__":
    main()
