#!/usr/bin/env python3
"""Spare groups of a level, their figures, and how they are tied, clocked and chained."""

import argparse
import json
import os
import pathlib
import re
import sys

import numpy

# the plan's group: each kind and the cell it must be, in any Vt
KINDS = {
    "dff0": "SDFHx1", "dff1": "SDFHx1",
    "inv0": "INVx1", "inv1": "INVx1", "buf0": "BUFx2",
    "nand0": "NAND2x1", "nand1": "NAND2x1", "nor0": "NOR2x1", "nor1": "NOR2x1",
    "aoi21": "AOI21x1", "oai21": "OAI21x1", "aoi22": "AOI22x1", "ao22": "AO22x1", "xor2": "XOR2x1",
    "tiehi": "TIEHIx1", "tielo": "TIELOx1",
}
TIE_PIN = {"tiehi": "H", "tielo": "L"}
SPARE = re.compile(r"^spare_g(\d+)_(\w+)$")
CELL = re.compile(r"^(\w+?)_ASAP7_75t_(?:SL|L|R)$")
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINV")
CLOCK_GATES = ("ICG",)
SHOWN = 10


class Report:
    def __init__(self, level):
        self.level = level
        self.misses = []

    def line(self, ok, what, detail):
        print(f"{'pass' if ok else 'FAIL'}  spares {self.level} {what}: {detail}")
        if not ok:
            self.misses.append(f"{what}: {detail}")

    def note(self, what, detail):
        print(f"note  spares {self.level} {what}: {detail}")

    def misses_of(self, what, faults, passed):
        """One FAIL line for each fault, the first few of them, or one pass line."""
        for fault in faults[:SHOWN]:
            self.line(False, what, fault)
        if len(faults) > SHOWN:
            self.line(False, what, f"and {len(faults) - SHOWN} more")
        if not faults:
            self.line(True, what, passed)


def plain(name):
    return name.replace("\\", "") if "\\" in name else name


def read_lef(paths):
    """Class, size and pin directions of every macro in the files."""
    macros = {}
    for path in paths:
        name = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"class": "", "size": None, "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                macros[name]["pins"][pin] = words[1].rstrip(";")
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return macros


def section(text, keyword, path):
    start = re.search(rf"^{keyword} (\d+) ;", text, re.M)
    if not start:
        raise ValueError(f"{path} has no {keyword} section")
    end = text.find(f"\nEND {keyword}", start.end())
    if end < 0:
        raise ValueError(f"{path}: {keyword} has no end")
    return int(start.group(1)), text[start.end():end]


def read_def(path, with_nets=True):
    text = open(path).read()
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    if not design or not units:
        raise ValueError(f"{path} has no DESIGN or UNITS line")
    scale = float(units.group(1))
    layout = {"design": design.group(1), "components": {}, "pins": set(), "nets": {}, "net_of": {}}

    # components: name, master, status and place
    count, body = section(text, "COMPONENTS", path)
    place = re.compile(r"\+\s*(PLACED|FIXED|COVER|UNPLACED)(?:\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+))?")
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", body, re.M):
        status = place.search(match.group(3))
        if status and status.group(2) is not None:
            at = (int(status.group(2)) / scale, int(status.group(3)) / scale, status.group(4))
        else:
            at = None
        layout["components"][plain(match.group(1))] = (match.group(2), status.group(1) if status else "UNPLACED", at)
    if len(layout["components"]) != count:
        raise ValueError(f"{path}: read {len(layout['components'])} of {count} components")
    if not with_nets:
        return layout

    count, body = section(text, "PINS", path)
    layout["pins"] = {plain(name) for name in re.findall(r"^\s*-\s+(\S+)\s+\+\s*NET\b", body, re.M)}
    if len(layout["pins"]) != count:
        raise ValueError(f"{path}: read {len(layout['pins'])} of {count} pins")

    # nets: the ( instance pin ) pairs ahead of the first property, PIN entries included
    count, body = section(text, "NETS", path)
    pair = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    for match in re.finditer(r"^\s*-\s+(\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)", body, re.M):
        net = plain(match.group(1))
        pins = [(plain(inst), plain(pin)) for inst, pin in pair.findall(match.group(2))]
        for inst, pin in pins:
            if inst not in layout["components"] and (inst != "PIN" or pin not in layout["pins"]):
                raise ValueError(f"{path}: net {net} names {inst} {pin}, which the DEF does not hold")
        layout["nets"][net] = pins
        for key in pins:
            layout["net_of"][key] = net
    if len(layout["nets"]) != count:
        raise ValueError(f"{path}: read {len(layout['nets'])} of {count} nets")
    return layout


def base_name(master):
    match = CELL.match(master)
    return match.group(1) if match else None


def center(component, macro):
    master, status, at = component
    x, y, orient = at
    width, height = macro["size"]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return x + width / 2, y + height / 2


def cell_area(layout, macros):
    """Standard-cell area less fill and decaps (spacers in the kit's LEF), taps included."""
    total = 0.0
    for master, status, at in layout["components"].values():
        macro = macros[master]
        if macro["class"].startswith("CORE") and "SPACER" not in macro["class"]:
            total += macro["size"][0] * macro["size"][1]
    return total


def reached(layout, start, stages):
    """Every net that a net reaches forward through the (cell prefixes, input, output) stages,
    with the count of inverters passed, mod 2."""
    components, nets, net_of = layout["components"], layout["nets"], layout["net_of"]
    found, waiting = set(), [(start, 0)]
    while waiting:
        net, inverted = waiting.pop()
        if net is None or (net, inverted) in found:
            continue
        found.add((net, inverted))
        for inst, pin in nets.get(net, ()):
            name = "" if inst == "PIN" else base_name(components[inst][0]) or ""
            for prefixes, input_pin, output_pin in stages:
                if pin == input_pin and name.startswith(prefixes):
                    waiting.append((net_of.get((inst, output_pin)), inverted ^ name.startswith(INVERTERS)))
    return found


def repeated(layout, net):
    """The net and every net that buffers or pairs of inverters repeat it on, unchanged."""
    found = reached(layout, net, [(BUFFERS + INVERTERS, "A", "Y")])
    return {current for current, inverted in found if not inverted}


def clock_tree(layout, port):
    """Every net of the port's tree, through clock buffers, inverters and clock gates."""
    stages = [(BUFFERS + INVERTERS, "A", "Y"), (CLOCK_GATES, "CLK", "GCLK")]
    return {net for net, inverted in reached(layout, layout["net_of"].get(("PIN", port)), stages)}


def check_groups(report, layout, macros, groups):
    """Each group whole, its gates and ties FIXED with open outputs and their inputs on the group's ties."""
    components, nets, net_of = layout["components"], layout["nets"], layout["net_of"]
    faults = []
    for index, cells in sorted(groups.items()):
        group = f"spare_g{index}"
        for kind in KINDS:
            if kind not in cells:
                faults.append(f"{group} has no {kind}")
        for kind, name in sorted(cells.items()):
            master = components[name][0]
            if kind not in KINDS:
                faults.append(f"{name} is of no kind of the group")
            elif base_name(master) != KINDS[kind]:
                faults.append(f"{name} is {master}, not {KINDS[kind]}")

        ties = {}
        for kind, pin in TIE_PIN.items():
            if kind in cells:
                ties[kind] = net_of.get((cells[kind], pin))
                if ties[kind] is None:
                    faults.append(f"{cells[kind]} drives no net")
        tie_nets = {net for net in ties.values() if net}
        for net in sorted(tie_nets):
            strangers = [inst for inst, pin in nets[net] if inst not in cells.values()]
            if strangers:
                faults.append(f"{net} also reaches {strangers[0]}")

        for kind, name in sorted(cells.items()):
            if kind not in KINDS or base_name(components[name][0]) != KINDS[kind] or kind.startswith("dff"):
                continue
            if components[name][1] != "FIXED":
                faults.append(f"{name} is {components[name][1]}, not FIXED")
            if kind in TIE_PIN:
                continue
            for pin, direction in macros[components[name][0]]["pins"].items():
                net = net_of.get((name, pin))
                if direction == "INPUT" and net not in tie_nets:
                    faults.append(f"{name}/{pin} is on {net}, not on its group's ties")
                if direction == "OUTPUT" and net is not None and len(nets[net]) > 1:
                    faults.append(f"{name}/{pin} drives {net}")
    complete = sum(1 for cells in groups.values() if set(cells) == set(KINDS))
    report.misses_of("groups whole", faults, f"{complete} of {len(groups)}, gates and ties FIXED on their own ties")


def chain_places(chains):
    """Chain, place and neighbours of every cell of the chain file: what drives its shift input, and
    what its output must reach."""
    places = {}
    for chain in chains["chains"]:
        cells = chain["cells"]
        for position, cell in enumerate(cells):
            before = ("PIN", plain(chain["scan_in"]))
            if position:
                previous = cells[position - 1]
                before = (plain(previous["instance"]), "Q" if previous["kind"] == "lockup" else "QN")
            after = ("PIN", plain(chain["scan_out"]))
            if position + 1 < len(cells):
                following = cells[position + 1]
                after = (plain(following["instance"]), "D" if following["kind"] == "lockup" else "SI")
            places[plain(cell["instance"])] = (chain["index"], position, before, after)
    return places


def check_flops(report, layout, groups, places, clock, scan_enable):
    """Spare flops: D low, SE on the scan enable's buffers, CLK on a leaf of the tree, on a chain."""
    net_of = layout["net_of"]
    for port in (clock, scan_enable):
        if ("PIN", port) not in net_of:
            report.line(False, "ports", f"no net on {port}")
            return
    tree = clock_tree(layout, clock)
    root = net_of[("PIN", clock)]
    enables = repeated(layout, net_of[("PIN", scan_enable)])

    flops = [name for cells in groups.values() for kind, name in sorted(cells.items()) if kind.startswith("dff")]
    tie_faults, enable_faults, clock_faults, chain_faults = [], [], [], []
    for name in flops:
        group = SPARE.match(name).group(1)
        low = net_of.get((groups[group].get("tielo"), "L"))
        if low is None or net_of.get((name, "D")) != low:
            tie_faults.append(f"{name}/D is on {net_of.get((name, 'D'))}, not on its group's low net")
        if net_of.get((name, "SE")) not in enables:
            enable_faults.append(f"{name}/SE is on {net_of.get((name, 'SE'))}, which no buffer of {scan_enable} drives")
        net = net_of.get((name, "CLK"))
        if net not in tree:
            clock_faults.append(f"{name}/CLK is on {net}, off the tree of {clock}")
        elif net == root:
            clock_faults.append(f"{name}/CLK is on the port net of {clock}, not on a leaf of its tree")

        if name not in places:
            chain_faults.append(f"{name} is on no chain of the chain file")
            continue
        index, position, before, after = places[name]
        if net_of.get((name, "SI")) not in repeated(layout, net_of.get(before)):
            chain_faults.append(f"{name}/SI is not on {before[0]}/{before[1]} (chain {index}, place {position})")
        if net_of.get(after) not in repeated(layout, net_of.get((name, "QN"))):
            chain_faults.append(f"{name}/QN does not reach {after[0]}/{after[1]} (chain {index}, place {position})")

    count = len(flops)
    report.misses_of("flops tied", tie_faults, f"D low on {count - len(tie_faults)} of {count}")
    report.misses_of("flops scan-enabled", enable_faults, f"SE from {scan_enable} through buffers on {count} of {count}")
    report.misses_of("flops clocked", clock_faults, f"{count} of {count} on leaves of the {clock} tree")
    report.misses_of("flops chained", chain_faults, f"{count} of {count} between the neighbours that the chain file names")
    return count - len(clock_faults), count - len(chain_faults), count


def check_reach(report, layout, macros, groups, limit):
    """Worst distance from a logic cell's centre to the centroid of its nearest group."""
    components = layout["components"]
    centroids, names = [], []
    for index, cells in sorted(groups.items()):
        points = [center(components[name], macros[components[name][0]]) for name in cells.values()]
        centroids.append((sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)))
        names.append(f"spare_g{index}")
    # taps, fill, decaps and ties have classes of their own in the kit's LEF, and blocks are no CORE
    logic, points = [], []
    for name, component in components.items():
        macro = macros[component[0]]
        if macro["class"] != "CORE" or SPARE.match(name):
            continue
        if component[2] is None:
            report.line(False, "reach", f"{name} is not placed")
            return
        logic.append(name)
        points.append(center(component, macro))
    if not logic or not centroids:
        report.line(False, "reach", f"{len(logic)} logic cells and {len(centroids)} groups")
        return
    cells = numpy.array(points)
    groups_at = numpy.array(centroids)
    nearest = numpy.empty(len(cells))
    which = numpy.empty(len(cells), dtype=int)
    for start in range(0, len(cells), 65536):
        block = cells[start:start + 65536]
        distance = numpy.hypot(block[:, None, 0] - groups_at[None, :, 0], block[:, None, 1] - groups_at[None, :, 1])
        which[start:start + 65536] = distance.argmin(axis=1)
        nearest[start:start + 65536] = distance.min(axis=1)
    worst = int(nearest.argmax())
    x, y = cells[worst]
    outside = int((nearest > limit).sum())
    detail = (f"worst {nearest[worst]:.1f} um from {logic[worst]} at ({x:.1f}, {y:.1f}) to {names[which[worst]]}, "
              f"{outside} of {len(logic)} logic cells beyond {limit:g} um")
    report.line(outside == 0, "reach", detail)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="the design that the DEF holds")
    parser.add_argument("--def", dest="def_file", required=True, help="the level's final DEF")
    parser.add_argument("--chains", required=True, help="the level's chain definition (JSON)")
    parser.add_argument("--groups", type=int, nargs=2, required=True, metavar=("MIN", "MAX"), help="count of groups")
    parser.add_argument("--reach", type=float, required=True, help="largest distance in um from a logic cell to a group")
    parser.add_argument("--base", help="DEF of the level before its spares were added")
    parser.add_argument("--added-area", type=float, help="largest cell area in um2 that the DEF adds to the base")
    parser.add_argument("--lef", action="append", default=[], help="LEF views beyond the kit's cells and macros")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--scan-enable", default="scan_en")
    args = parser.parse_args()
    if (args.base is None) != (args.added_area is None):
        parser.error("--base and --added-area go together")

    report = Report(args.level)
    platform = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
    try:
        lefs = sorted(platform.glob("asap7sc7p5t_28_*_1x_220121a.lef")) + sorted(platform.glob("fake*.lef"))
        macros = read_lef(lefs + [pathlib.Path(path) for path in args.lef])
        layout = read_def(args.def_file)
        chains = json.load(open(args.chains))
        places = chain_places(chains)
        base = read_def(args.base, with_nets=False) if args.base else None
        for view in [layout] + ([base] if base else []):
            unknown = sorted({master for master, _, _ in view["components"].values()
                              if master not in macros or macros[master]["size"] is None})
            if unknown:
                raise ValueError(f"{len(unknown)} masters are in no LEF, such as {unknown[0]}")
        if layout["design"] != args.level or chains["design"] != args.level:
            raise ValueError(f"the DEF holds {layout['design']} and the chain file {chains['design']}, not {args.level}")
    except KeyError as error:
        print(f"FAIL  spares {args.level}: {args.chains} has an entry without {error}")
        return 1
    except (OSError, ValueError, IndexError, TypeError) as error:
        print(f"FAIL  spares {args.level}: {error}")
        return 1

    # groups by name
    groups, strays = {}, []
    for name in layout["components"]:
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        if not match:
            strays.append(name)
            continue
        groups.setdefault(match.group(1), {})[match.group(2)] = name
    low, high = args.groups
    report.line(low <= len(groups) <= high, "groups", f"{len(groups)} (plan {low} to {high})" if low != high
                else f"{len(groups)} (plan {low})")
    if strays:
        report.misses_of("names", [f"{name} is named as a spare but not as spare_gNN_KIND" for name in strays], "")
    unplaced = [name for cells in groups.values() for name in cells.values() if layout["components"][name][2] is None]
    if unplaced:
        report.misses_of("placed", [f"{name} is not placed" for name in unplaced], "")
        groups = {}
    counts = {kind: sum(1 for cells in groups.values() if kind in cells) for kind in KINDS}
    report.note("cells", ", ".join(f"{kind} {count}" for kind, count in counts.items()))

    # area
    sizes = [macros[layout["components"][name][0]]["size"] for cells in groups.values() for name in cells.values()]
    spare_area = sum(width * height for width, height in sizes)
    total = cell_area(layout, macros)
    report.note("area", f"{spare_area:.1f} um2 of spares, {100 * spare_area / total:.2f}% of {total:.1f} um2 of standard cells")
    if base:
        added = total - cell_area(base, macros)
        names = {name for name, (master, _, _) in layout["components"].items() if "SPACER" not in macros[master]["class"]}
        before = {name for name, (master, _, _) in base["components"].items() if "SPACER" not in macros[master]["class"]}
        report.line(added <= args.added_area, "added area",
                    f"{added:.1f} um2 over {args.base} (limit {args.added_area:g}), "
                    f"{len(names - before)} cells added and {len(before - names)} removed")

    if groups:
        check_groups(report, layout, macros, groups)
        check_reach(report, layout, macros, groups, args.reach)
        on_tree, on_chains, flops = check_flops(report, layout, groups, places, args.clock, args.scan_enable) or (0, 0, 0)
        report.note("flops", f"{on_tree} of {flops} spare flops on the {args.clock} tree, {on_chains} on their chains")

    if report.misses:
        count = len(report.misses)
        print(f"FAIL  spares {args.level}: {count} {'miss' if count == 1 else 'misses'} ({report.misses[0]})")
        return 1
    print(f"PASS  spares {args.level}: {len(groups)} groups, every figure within the plan")
    return 0


if __name__ == "__main__":
    sys.exit(main())
