#!/usr/bin/env python3
"""Utilization of a placed level, as the floorplan check computes it, judged alone."""

import argparse
import re
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--python", default=sys.executable)
    parser.add_argument("floorplan_check", nargs=argparse.REMAINDER,
                        help="-- then the floorplan check's script and its arguments")
    args = parser.parse_args()
    command = [word for word in args.floorplan_check if word != "--"]
    if not command:
        print(f"FAIL  utilization {args.level}: no floorplan check given")
        return 1

    # the floorplan check judges much else, so only its utilization line counts here
    run = subprocess.run([args.python] + command, capture_output=True, text=True)
    lines = run.stdout.splitlines()
    found = [line for line in lines if re.match(r"^(pass|FAIL|note)\s+utilization\b", line)]
    if not found:
        print("\n".join((lines + run.stderr.splitlines())[-10:]))
        print(f"FAIL  utilization {args.level}: the floorplan check gave no utilization (exit {run.returncode})")
        return 1
    line = found[0]
    figure = re.search(r"utilization:?\s+(.*)$", line).group(1)
    if line.startswith("FAIL"):
        print(f"FAIL  utilization {args.level}: {figure}")
        return 1
    print(f"PASS  utilization {args.level}: {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
