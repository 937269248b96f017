#!/usr/bin/env python3
"""Plan a level's spare groups on its routed layout: their places, clock leaves, scan enables and chain places."""

import argparse
import csv
import json
import math
import sys

import numpy


def read_table(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def write_table(path, header, rows):
    with open(path, "w") as handle:
        handle.write("\t".join(header) + "\n")
        handle.writelines("\t".join(str(word) for word in row) + "\n" for row in rows)


def points(rows):
    return numpy.array([[float(row["x"]), float(row["y"])] for row in rows])


def farthest(cells, centres):
    """Distance from each cell to its nearest centre, and the index of that centre."""
    distance = numpy.hypot(cells[:, None, 0] - centres[None, :, 0], cells[:, None, 1] - centres[None, :, 1])
    nearest = distance.argmin(axis=1)
    return distance[numpy.arange(len(cells)), nearest], nearest


def outside(point, keepouts, margin):
    """The point, or the nearest point beyond the margin of the keep-out that it falls in."""
    x, y = point
    for x0, y0, x1, y1 in keepouts:
        if x0 - margin < x < x1 + margin and y0 - margin < y < y1 + margin:
            moves = [(x0 - margin - x, 0.0), (x1 + margin - x, 0.0), (0.0, y0 - margin - y), (0.0, y1 + margin - y)]
            dx, dy = min(moves, key=lambda move: abs(move[0]) + abs(move[1]))
            x, y = x + dx, y + dy
    return x, y


def place_groups(cells, count, keepouts, core, margin):
    """Centres that keep the farthest logic cell near: farthest-point seeds, then each cluster's enclosing circle."""
    seed = numpy.argmin(numpy.hypot(*(cells - cells.mean(axis=0)).T))
    centres = [cells[seed]]
    for _ in range(count - 1):
        reach, _ = farthest(cells, numpy.array(centres))
        centres.append(cells[reach.argmax()])
    centres = numpy.array(centres, dtype=float)

    best, best_reach = centres.copy(), math.inf
    for _ in range(60):
        reach, nearest = farthest(cells, centres)
        if reach.max() < best_reach:
            best, best_reach = centres.copy(), reach.max()
        for index in range(count):
            members = cells[nearest == index]
            if not len(members):
                continue
            # the centre of the smallest circle around the cluster, by steps towards its farthest member
            centre = members.mean(axis=0)
            for step in range(1, 200):
                far = members[numpy.hypot(*(members - centre).T).argmax()]
                centre = centre + (far - centre) / (step + 1)
            centres[index] = centre
    placed = []
    for x, y in best:
        x = min(max(x, core[0] + margin), core[2] - margin)
        y = min(max(y, core[1] + margin), core[3] - margin)
        placed.append(outside((x, y), keepouts, margin))
    return numpy.array(placed)


def groups(args):
    cells = points(read_table(args.cells))
    keepouts = [tuple(float(value) for value in (row["x0"], row["y0"], row["x1"], row["y1"])) for row in read_table(args.keepouts)]
    core = [float(value) for value in args.core.split()]
    centres = place_groups(cells, args.count, keepouts, core, args.margin)
    reach, _ = farthest(cells, centres)
    # the legalizer spreads a group over a few um around its centre, so the plan keeps that much in hand
    if reach.max() > args.reach - args.spread:
        sys.exit(f"spare_plan: a logic cell lies {reach.max():.1f} um from the nearest planned group, "
                 f"over {args.reach - args.spread:.1f}")

    leaves = read_table(args.leaves)
    leaf_pins = {}
    for row in read_table(args.leaf_pins):
        leaf_pins.setdefault(row["net"], []).append((float(row["x"]), float(row["y"])))
    enables = read_table(args.scan_enables)

    # a leaf takes one group at most, and only where every path that its flops launch or capture has room
    # for the later clock, and its slew has room below the limit
    usable = [leaf for leaf in leaves
              if float(leaf["setup_ps"]) >= args.clock_room and float(leaf["hold_ps"]) >= args.clock_room
              and float(leaf["slew_ps"]) <= args.slew_limit - args.slew_room]
    taken = set()
    rows = []
    for index, (x, y) in enumerate(centres):
        def leaf_distance(leaf):
            return min(math.hypot(x - px, y - py) for px, py in leaf_pins[leaf["net"]])
        free = [leaf for leaf in usable if leaf["net"] not in taken]
        if not free:
            sys.exit(f"spare_plan: no clock leaf with room is left for group {index}")
        leaf = min(free, key=leaf_distance)
        taken.add(leaf["net"])
        enable = min(enables, key=lambda row: math.hypot(x - float(row["x"]), y - float(row["y"])))
        rows.append([index, f"{x:.3f}", f"{y:.3f}", leaf["net"], f"{leaf_distance(leaf):.1f}", leaf["setup_ps"],
                     leaf["hold_ps"], leaf["slew_ps"], enable["net"]])
    write_table(args.out, ["group", "x", "y", "clock", "clock_um", "setup_ps", "hold_ps", "slew_ps", "scan_enable"], rows)
    print(f"spare_plan: {args.count} groups, farthest logic cell {reach.max():.1f} um from a planned centre, "
          f"{len(usable)} of {len(leaves)} clock leaves with room")


def reach(args):
    cells = points(read_table(args.cells))
    spares = read_table(args.spares)
    members = {}
    for row in spares:
        members.setdefault(row["group"], []).append((float(row["x"]), float(row["y"])))
    centroids = numpy.array([numpy.mean(member, axis=0) for member in members.values()])
    distance, _ = farthest(cells, centroids)
    worst = distance.max()
    verdict = "pass" if worst <= args.reach else "FAIL"
    print(f"{verdict}  spare reach: {len(members)} groups, farthest logic cell {worst:.1f} um from a group's centroid "
          f"(limit {args.reach:.0f})")
    spread = max(max(math.hypot(x - cx, y - cy) for x, y in member)
                 for member, (cx, cy) in zip(members.values(), centroids))
    print(f"note  spare groups: farthest cell {spread:.1f} um from its group's centroid")
    return 0 if verdict == "pass" else 1


def chains(args):
    with open(args.chains) as handle:
        definition = json.load(handle)
    flops = {row["instance"]: (float(row["x"]), float(row["y"])) for row in read_table(args.flops)}
    spares = read_table(args.spares)
    lengths = {chain["index"]: chain["length"] for chain in definition["chains"]}
    place = {}
    for chain in definition["chains"]:
        for position, cell in enumerate(chain["cells"]):
            place[cell["instance"]] = (chain["index"], position)

    # Each spare follows the nearest flop of a chain. The last flop of a chain drives its scan output
    # and stays last, and a chain that would grow past the spread takes no more.
    floor = min(lengths.values())
    ceiling = math.floor(floor * (1.0 + args.spread)) if args.spread else floor + len(spares)
    after = {}
    for spare in sorted(spares, key=lambda row: row["instance"]):
        x, y = float(spare["x"]), float(spare["y"])
        candidates = sorted(
            (name for name, (index, position) in place.items()
             if position < lengths[index] - 1 and name in flops),
            key=lambda name: math.hypot(flops[name][0] - x, flops[name][1] - y))
        for name in candidates:
            index, _ = place[name]
            if lengths[index] + 1 <= ceiling:
                break
        else:
            sys.exit(f"spare_plan: no chain can take {spare['instance']}")
        lengths[index] += 1
        after.setdefault(name, []).append(spare)

    spare_names = {spare["instance"] for spare in spares}
    rows = []
    for chain in definition["chains"]:
        cells = []
        for cell in chain["cells"]:
            cells.append(cell)
            previous = cell
            for spare in after.get(cell["instance"], []):
                # a spare on another clock branch than the cell before it would need a lockup latch
                if spare["branch"] != previous["clock"]:
                    sys.exit(f"spare_plan: {spare['instance']} on {spare['branch']} would follow "
                             f"{previous['instance']} on {previous['clock']} without a lockup latch")
                entry = {"instance": spare["instance"], "kind": "flop", "clock": spare["branch"]}
                cells.append(entry)
                previous = entry
        for position, cell in enumerate(cells):
            if cell["instance"] in spare_names:
                rows.append([cell["instance"], cells[position - 1]["instance"], cells[position + 1]["instance"], chain["index"]])
        chain["cells"] = cells
        chain["length"] = len(cells)
        chain["lockups"] = sum(1 for cell in cells if cell["kind"] == "lockup")

    with open(args.json, "w") as handle:
        json.dump(definition, handle, indent=1)
    write_table(args.stitch, ["spare", "after", "next", "chain"], rows)
    # the chains in shift order, in the form that the check against the clock tree reads
    with open(args.order, "w") as handle:
        for chain in definition["chains"]:
            handle.write(f"chain\t{chain['index']}\t{chain['scan_in']}\t{chain['scan_out']}\n")
            for cell in chain["cells"]:
                handle.write(f"{cell['kind']}\t{cell['instance']}\n")
    counts = [chain["length"] for chain in definition["chains"]]
    print(f"spare_plan: {len(spares)} spare flops stitched, chain lengths {min(counts)} to {max(counts)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    plan = commands.add_parser("groups", help="group centres, each with its clock leaf and scan enable")
    plan.add_argument("--cells", required=True, help="logic cells: name, x, y")
    plan.add_argument("--keepouts", required=True, help="macros with their halo: x0, y0, x1, y1")
    plan.add_argument("--core", required=True, help="x0 y0 x1 y1 in um")
    plan.add_argument("--leaves", required=True, help="clock leaves: net, sinks, setup_ps, hold_ps, slew_ps")
    plan.add_argument("--leaf-pins", required=True, help="pins of each clock leaf: net, x, y")
    plan.add_argument("--scan-enables", required=True, help="scan enable nets: net, x, y of the driver")
    plan.add_argument("--count", type=int, required=True)
    plan.add_argument("--reach", type=float, required=True, help="um from a logic cell to a group's centroid")
    plan.add_argument("--spread", type=float, default=3.0, help="um that legalizing may move a group's centroid")
    plan.add_argument("--margin", type=float, default=2.0, help="um kept from the core's edge and the keep-outs")
    plan.add_argument("--clock-room", type=float, required=True, help="ps of setup and hold that a leaf's flops keep")
    plan.add_argument("--slew-limit", type=float, required=True, help="ps")
    plan.add_argument("--slew-room", type=float, required=True, help="ps kept below the slew limit")
    plan.add_argument("--out", required=True)

    check = commands.add_parser("reach", help="the farthest logic cell from the placed groups")
    check.add_argument("--cells", required=True)
    check.add_argument("--spares", required=True, help="spare cells: instance, group, x, y")
    check.add_argument("--reach", type=float, required=True)

    stitch = commands.add_parser("chains", help="each spare flop after the nearest flop of a chain")
    stitch.add_argument("--chains", required=True, help="scan_chains.json of the start")
    stitch.add_argument("--flops", required=True, help="chain flops: instance, x, y")
    stitch.add_argument("--spares", required=True, help="spare flops: instance, x, y, branch")
    stitch.add_argument("--spread", type=float, default=0.05, help="longest chain over the shortest, less one")
    stitch.add_argument("--json", required=True)
    stitch.add_argument("--stitch", required=True)
    stitch.add_argument("--order", required=True)

    args = parser.parse_args()
    return {"groups": groups, "reach": reach, "chains": chains}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
