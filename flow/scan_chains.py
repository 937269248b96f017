#!/usr/bin/env python3
"""Order the scan flops of a placed level into balanced chains and write the chain definition."""

import argparse
import csv
import json
import math


def read_table(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def serpentine(flops, band, start=None):
    """Flops in bands of the given height, left to right and back, nearest end first."""
    rows = {}
    for flop in flops:
        rows.setdefault(int(flop["y"] // band), []).append(flop)
    order = []
    for number, row_index in enumerate(sorted(rows)):
        row = sorted(rows[row_index], key=lambda flop: flop["x"])
        order.extend(row if number % 2 == 0 else reversed(row))
    if start and len(order) > 1:
        if distance(start, order[-1]) < distance(start, order[0]):
            order.reverse()
    return order


def distance(a, b):
    return abs(a["x"] - b["x"]) + abs(a["y"] - b["y"])


def order_flops(flops, band):
    """One path through every flop that keeps each clock branch in one piece."""
    branches = {}
    for flop in flops:
        branches.setdefault(flop["clock"], []).append(flop)
    centres = []
    for clock, members in branches.items():
        x = sum(flop["x"] for flop in members) / len(members)
        y = sum(flop["y"] for flop in members) / len(members)
        centres.append({"clock": clock, "x": x, "y": y})
    # the walk over the branches takes about as many bands as a side of a square of them
    span = max(flop["y"] for flop in flops) - min(flop["y"] for flop in flops)
    centre_band = max(band, span / max(1, round(math.sqrt(len(centres)))) + 1e-6)
    path = []
    for centre in serpentine(centres, centre_band):
        path.extend(serpentine(branches[centre["clock"]], band, path[-1] if path else None))
    return path


def split(path, count):
    """count chains whose lengths differ by one flop at most."""
    size, extra = divmod(len(path), count)
    chains, first = [], 0
    for index in range(count):
        length = size + (1 if index < extra else 0)
        chains.append(path[first : first + length])
        first += length
    return chains


def terminals(flops, ports, count):
    """For each chain, the free flop nearest its scan input and the one nearest its scan output."""
    own = [ports[f"scan_{side}[{index}]"] for index in range(count) for side in ("in", "out")]
    centre = {"x": sum(port["x"] for port in own) / len(own), "y": sum(port["y"] for port in own) / len(own)}
    near = sorted(flops, key=lambda flop: distance(flop, centre))[: 2 * count]
    heads, tails = [], []
    for index in range(count):
        for port, chosen in ((f"scan_in[{index}]", heads), (f"scan_out[{index}]", tails)):
            best = min(near, key=lambda flop: distance(flop, ports[port]))
            near.remove(best)
            chosen.append(best)
    return heads, tails


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--flops", required=True)
    parser.add_argument("--ports", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--band", type=float, default=2.16, help="band height in um")
    parser.add_argument("--design", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--stitch", required=True)
    args = parser.parse_args()

    flops = read_table(args.flops)
    for flop in flops:
        flop["x"], flop["y"] = float(flop["x"]), float(flop["y"])
    ports = {row["name"]: {"x": float(row["x"]), "y": float(row["y"])} for row in read_table(args.ports)}
    if len(flops) < args.chains:
        raise SystemExit(f"{len(flops)} scan flops for {args.chains} chains")

    # Chain k takes the scan port pair k. It starts and ends on flops next to its scan ports and
    # covers a stretch of the placement in between: in the functional modes a scan output carries
    # its last flop's value under a port budget, and a scan input reaches its first flop.
    for port in [f"scan_{side}[{index}]" for index in range(args.chains) for side in ("in", "out")]:
        if port not in ports:
            raise SystemExit(f"no port {port}")
    heads, tails = terminals(flops, ports, args.chains)
    ends = {flop["instance"] for flop in heads + tails}
    stretches = split(order_flops([flop for flop in flops if flop["instance"] not in ends], args.band), args.chains)
    definition = {"design": args.design, "cell": "SDFHx1", "inverting": True, "chains": []}
    rows = []
    for index, stretch in enumerate(stretches):
        scan_in, scan_out = f"scan_in[{index}]", f"scan_out[{index}]"
        if stretch and distance(heads[index], stretch[-1]) < distance(heads[index], stretch[0]):
            stretch.reverse()
        chain = [heads[index]] + stretch + [tails[index]]
        cells = []
        rows.append(["chain", str(index), scan_in, scan_out])
        for position, flop in enumerate(chain):
            if position and flop["clock"] != chain[position - 1]["clock"]:
                source = chain[position - 1]
                name = f"scan_lockup_{index}_{position}"
                cells.append({"instance": name, "kind": "lockup", "clock": source["clock"]})
                rows.append(["lockup", name, source["clock"]])
            cells.append({"instance": flop["instance"], "kind": "flop", "clock": flop["clock"]})
            rows.append(["flop", flop["instance"]])
        definition["chains"].append({
            "index": index,
            "scan_in": scan_in,
            "scan_out": scan_out,
            "length": len(chain),
            "lockups": sum(1 for cell in cells if cell["kind"] == "lockup"),
            "cells": cells,
        })

    with open(args.json, "w") as handle:
        json.dump(definition, handle, indent=1)
    with open(args.stitch, "w") as handle:
        handle.writelines("\t".join(row) + "\n" for row in rows)

    lengths = [chain["length"] for chain in definition["chains"]]
    lockups = sum(chain["lockups"] for chain in definition["chains"])
    print(f"chains {len(lengths)}, length {min(lengths)} to {max(lengths)}, lockup latches {lockups}")


if __name__ == "__main__":
    main()
