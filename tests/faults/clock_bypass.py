#!/usr/bin/env python3
"""Copy a gate-level netlist with the clock pin of its first flop moved onto the clock port's net."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--clock", default="core_clk")
    args = parser.parse_args()

    text = open(args.netlist).read()
    flop = re.compile(r"^\s*S?DF\w*_ASAP7_75t_\w+\s+(\S+)\s*\((.*?)\);", re.M | re.S)
    for match in flop.finditer(text):
        body = match.group(2)
        pin = re.search(r"\.CLK\(\s*([^()\s]+)\s*\)", body)
        if not pin or pin.group(1) == args.clock:
            continue
        start = match.start(2) + pin.start(1)
        text = text[:start] + args.clock + text[match.start(2) + pin.end(1):]
        open(args.copy, "w").write(text)
        print(f"{args.copy}: clock pin of {match.group(1)} moved from {pin.group(1)} onto {args.clock}")
        return 0
    sys.exit("clock_bypass.py: no flop with a clock pin off the clock port's net")


if __name__ == "__main__":
    sys.exit(main())
