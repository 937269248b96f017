#!/usr/bin/env python3
"""The verdict on a bench's log: its own result line, the simulator's exit, and the lines that explain a failure."""

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True, help="check and run, as the verdict line names them")
    parser.add_argument("--tag", required=True, help="first word of the bench's result line")
    parser.add_argument("--log", required=True)
    parser.add_argument("--status", type=int, required=True, help="the simulator's exit status")
    args = parser.parse_args()

    log = pathlib.Path(args.log)
    if not log.exists():
        print(f"FAIL  {args.name}: no log {log}")
        return 1
    text = log.read_text(errors="replace")
    for line in re.findall(r"^(?:error|unknown|stuck|mismatch)\b.*$", text, re.M)[:20]:
        print(f"  {line}")
    results = re.findall(rf"^{re.escape(args.tag)} (PASS|FAIL) (.*)$", text, re.M)
    if not results:
        print("\n".join(text.strip().splitlines()[-10:]))
        print(f"FAIL  {args.name}: the simulation ended without a result (exit {args.status})")
        return 1
    result, figures = results[-1]
    if result != "PASS" or args.status != 0:
        print(f"FAIL  {args.name}: {figures} (exit {args.status})")
        return 1
    print(f"PASS  {args.name}: {figures}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
