#!/usr/bin/env python3
"""Copy a gate-level netlist with one fault: a broken scan link, or an output that no reset reaches."""

import argparse
import re
import sys


def break_chain(lines, number):
    """The scan input of the chosen scan flop takes its functional input's net instead."""
    header = re.compile(r"^\s*SDFH\w+\s+(\S+)\s*\(")
    seen = 0
    for start, line in enumerate(lines):
        match = header.match(line)
        if not match:
            continue
        seen += 1
        if seen < number:
            continue
        end = start
        while not lines[end].rstrip().endswith(");"):
            end += 1
        block = "".join(lines[start : end + 1])
        data = re.search(r"\.D\(([^()]+)\)", block).group(1)
        block = re.sub(r"\.SI\(([^()]+)\)", f".SI({data})", block)
        lines[start : end + 1] = [block]
        return f"scan input of {match.group(1)} moved onto its D net {data}"
    sys.exit(f"netlist_fault.py: fewer than {number} scan flops")


def unreset(lines, port, clock):
    """The port is driven by a flop that toggles from its unknown start and has no reset."""
    driver = re.compile(rf"\.(Y|QN|Q)\({re.escape(port)}\)")
    for number, line in enumerate(lines):
        if driver.search(line):
            lines[number] = driver.sub(r".\1(fault_orphan)", line)
            break
    else:
        sys.exit(f"netlist_fault.py: no cell drives {port}")
    first_wire = next(number for number, line in enumerate(lines) if re.match(r"^\s*wire\b", line))
    lines.insert(first_wire, " wire fault_orphan;\n wire fault_state;\n")
    end = max(number for number, line in enumerate(lines) if line.strip() == "endmodule")
    lines.insert(end, f" DFFHQNx1_ASAP7_75t_R fault_flop (.CLK({clock}), .D(fault_state), .QN(fault_state));\n"
                      f" BUFx2_ASAP7_75t_R fault_buffer (.A(fault_state), .Y({port}));\n")
    return f"{port} driven by a flop with no reset"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("copy")
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--break-chain", type=int, metavar="N", help="break the scan link into the Nth scan flop")
    fault.add_argument("--unreset", metavar="PORT", help="drive the output port from a flop with no reset")
    parser.add_argument("--clock", default="core_clk")
    args = parser.parse_args()

    lines = open(args.netlist).readlines()
    if args.break_chain:
        done = break_chain(lines, args.break_chain)
    else:
        done = unreset(lines, args.unreset, args.clock)
    open(args.copy, "w").writelines(lines)
    print(f"{args.copy}: {done}")


if __name__ == "__main__":
    main()
