#!/usr/bin/env python3
"""Insertion delay and skew of the core clock from its pin to every flop of every level, flat, at one corner."""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import flat  # noqa: E402

INSERTION_LIMIT_PS = 595.0
SKEW_LIMIT_PS = 100.0


def untreed(netlist, port):
    """Cells of the netlist whose clock pin sits on the clock port's own net, and all clocked cells."""
    text = open(netlist).read()
    on_port = len(re.findall(rf"\.CLK\({re.escape(port)}\)", text))
    clocked = len(re.findall(r"\.CLK\(", text))
    return on_port, clocked


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the top's module")
    parser.add_argument("--level", help="the top's level, where it differs from its module")
    parser.add_argument("--block", action="append", default=[], help="INSTANCE=LEVEL of every block instance")
    parser.add_argument("--clock", default="core_clk", help="the clock, and its port at every level")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--sdc", default="constraints/{top}.{mode}.sdc")
    parser.add_argument("--netlist", action="append", required=True, help="LEVEL=NETLIST that the tree is looked for in")
    parser.add_argument("--source", action="append", required=True,
                        help="SPEF=NETLIST[=DEF] patterns with {level}, {corner} and {stage}, DEF the layout that "
                             "the SPEF was extracted from; the first found that is the layout's own is taken")
    parser.add_argument("--stage", default="")
    parser.add_argument("--layout", action="append", default=[],
                        help="LEVEL=DEF (or netlist) of every level, which its parasitics must have been extracted from")
    parser.add_argument("--libs", nargs="+", required=True, help="Liberty files, {corner} in the corner's place")
    parser.add_argument("--run", required=True, help="the timer's command line, before its log and script")
    parser.add_argument("--out", required=True)
    parser.add_argument("--insertion", type=float, default=INSERTION_LIMIT_PS)
    parser.add_argument("--skew", type=float, default=SKEW_LIMIT_PS)
    args = parser.parse_args()

    top_level = args.level or args.top
    name = f"clock-tree {top_level}"
    blocks = flat.parse_blocks(args.block)

    # a built tree leaves no clocked cell on the pin's own net
    problems = []
    for pair in args.netlist:
        level, netlist = pair.split("=", 1)
        if not pathlib.Path(netlist).exists():
            problems.append(f"no netlist {netlist}")
            continue
        on_port, clocked = untreed(netlist, args.clock)
        if clocked == 0:
            problems.append(f"{level} has no clocked cells in {netlist}")
        elif on_port:
            problems.append(f"no tree: {on_port} of {clocked} clocked cells of {level} hang on the {args.clock} pin's own net")
    inputs, missing = flat.design_inputs(top_level, blocks, args.corner, args.source, args.stage,
                                        flat.parse_layouts(args.layout))
    problems += missing
    sdc = args.sdc.format(top=args.top, mode=args.mode)
    if not pathlib.Path(sdc).exists():
        problems.append(f"no constraints {sdc}")
    if problems:
        for problem in problems:
            print(f"  {problem}")
        reason = "inputs missing"
        for kind in ("stale parasitics", "no tree"):
            if any(problem.startswith(kind) for problem in problems):
                reason = kind
        print(f"FAIL  {name}: {reason}, nothing measured")
        return 1

    log = pathlib.Path(args.out) / f"clock_tree_{args.corner}.log"
    figures = flat.session(args.run, str(pathlib.Path(__file__).resolve().parent / "clock_tree.tcl"), log, {
        "CHECK_LIBS": flat.libraries(args.libs, args.corner),
        "CHECK_NETLISTS": inputs["netlists"],
        "CHECK_TOP": args.top,
        "CHECK_SPEFS": inputs["spefs"],
        "CHECK_SDC": sdc,
        "CHECK_MODE": args.mode,
        "CHECK_CLOCK": args.clock,
    })
    if "error" in figures or not {"registers", "earliest", "latest", "unannotated"} <= set(figures):
        print(f"FAIL  {name}: the timer session failed ({figures.get('error', 'figures missing')}), see {log}")
        return 1

    registers = int(figures["registers"])
    earliest, first = figures["earliest"].split(" ", 1) if registers else ("0", "")
    latest, last = figures["latest"].split(" ", 1) if registers else ("0", "")
    insertion = float(latest)
    skew = float(latest) - float(earliest)
    print(f"  earliest {float(earliest):.1f} ps at {first}")
    print(f"  latest {insertion:.1f} ps at {last}")
    failed = []
    if registers == 0:
        failed.append(f"no flop on {args.clock}")
    if int(figures["unannotated"]) > 0:
        failed.append(f"{figures['unannotated']} drivers without parasitics")
    if insertion > args.insertion:
        failed.append(f"insertion {insertion:.1f} ps over {args.insertion:.0f}")
    if skew > args.skew:
        failed.append(f"skew {skew:.1f} ps over {args.skew:.0f}")
    verdict = "FAIL" if failed else "PASS"
    print(f"{verdict}  {name}: insertion {insertion:.1f} ps (limit {args.insertion:.0f}), skew {skew:.1f} ps "
          f"(limit {args.skew:.0f}) over {registers} flops at {args.corner}" + (f"; {', '.join(failed)}" if failed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
