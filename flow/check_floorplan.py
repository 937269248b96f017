#!/usr/bin/env python3
"""Hold a placed level and its flow settings to the floorplan and scan targets."""

import argparse
import json
import os
import pathlib
import re
import sys

# the specification's floorplan and scan targets
UTILIZATION_PCT = 54.0
UTILIZATION_TOLERANCE = 2.0
CHAIN_SPREAD = 0.05
CHANNEL_MAX_UM = 12.0
CORNER_REACH_UM = 60.0
ORIENTATION = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}

LEVELS = {
    "rpc_bank": {
        "routing_top": "M6",
        "supply_layers": {"M1", "M2", "M5", "M6"},
        "pin_layers": {"M3", "M5"},
        "chains_constant": "BANK_SCAN_CHAINS",
    },
    "genista_rpc": {
        "routing_top": "M7",
        "supply_layers": {"M1", "M2", "M5", "M6", "M7", "M8", "M9"},
        "pin_layers": {"M4", "M5", "M6", "M7"},
        "chains_constant": "TOP_SCAN_CHAINS",
    },
}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


class Check:
    def __init__(self):
        self.failed = 0

    def __call__(self, ok, what, detail=""):
        print(f"{'pass' if ok else 'FAIL'}  {what}{': ' + detail if detail else ''}")
        if not ok:
            self.failed += 1
        return ok


def read_lef(paths):
    """Size, class and pin boxes (in the macro's own frame) of every macro in the files."""
    macros = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS":
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "USE" and pin and words[1].rstrip(";") in ("POWER", "GROUND"):
                pin = None
            elif words[0] == "RECT" and pin:
                box = tuple(float(word) for word in words[1:5])
                macros[name]["pins"].setdefault(pin, []).append(box)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return macros


def read_def(path):
    # names as the netlist has them: DEF escapes brackets and other marks with a backslash
    text = re.sub(r"\\(.)", r"\1", open(path).read())
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "supply_layers": set()}
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / scale for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design["die"] = die
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (float(value) for value in match.groups())
        design["rows"].append((x / scale, y / scale, (x + count * step) / scale, y / scale))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", section, re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", rest)
        if place:
            location = (float(place.group(2)) / scale, float(place.group(3)) / scale, place.group(4))
        else:
            location = None
        design["components"][name] = {"master": master, "place": location}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for match in re.finditer(r"-\s+(\S+)\s+\+ NET(.*?);", section, re.S):
        name, rest = match.groups()
        layer = re.search(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", rest)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", rest)
        special = "+ SPECIAL" in rest or "USE POWER" in rest or "USE GROUND" in rest
        design["pins"][name] = {
            "layer": layer.group(1) if layer else None,
            "at": (float(place.group(1)) / scale, float(place.group(2)) / scale) if place else None,
            "special": special,
        }
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if section:
        for match in re.finditer(r"-\s+(\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)", section.group(1)):
            net, body = match.groups()
            design["nets"][net] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        # straps and rails only: a via's entry names the layer below it, and a via stack's patches are DRCFILL
        wire = r"(?:ROUTED|NEW)\s+(M\d+)\s+\d+(?:\s+\+\s+SHAPE\s+(?!DRCFILL)\w+)?\s+\(\s*\S+\s+\S+\s*\)\s+\("
        design["supply_layers"] = set(re.findall(wire, section.group(1)))
    return design


def placed_box(component, macro):
    """Die box of a placed instance and its orientation in the kit's names."""
    x, y, orient = component["place"]
    width, height = macro["size"]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height), ORIENTATION[orient]


def pin_side(macro, orientation):
    """Edge of the placed macro that its signal pins sit on: west, east, south or north."""
    width, height = macro["size"]
    xs = [(box[0] + box[2]) / 2 for boxes in macro["pins"].values() for box in boxes]
    ys = [(box[1] + box[3]) / 2 for boxes in macro["pins"].values() for box in boxes]
    if not xs:
        return None
    distances = {
        "west": sum(xs) / len(xs),
        "east": width - sum(xs) / len(xs),
        "south": sum(ys) / len(ys),
        "north": height - sum(ys) / len(ys),
    }
    side = min(distances, key=distances.get)
    flips = {
        "R0": {},
        "MY": {"west": "east", "east": "west"},
        "MX": {"south": "north", "north": "south"},
        "R180": {"west": "east", "east": "west", "south": "north", "north": "south"},
    }
    return flips.get(orientation, {}).get(side, side)


def plain_names(definition):
    """The database writes escaped names into the chain file; the checks compare plain ones."""
    for chain in definition["chains"]:
        for cell in chain["cells"]:
            cell["instance"] = re.sub(r"\\(.)", r"\1", cell["instance"])
            cell["clock"] = re.sub(r"\\(.)", r"\1", cell["clock"])
    return definition


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^([A-Z_]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def package_constant(name, package="rtl/rpc_pkg.sv"):
    text = open(package).read()
    match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", text)
    return int(match.group(1)) if match else None


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_level(check, level, design, macros, settings, chains, other_chains):
    targets = LEVELS[level]
    die = design["die"]
    rows = design["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows) + 0.27)
    halo = float(settings.get("MACRO_HALO", "0"))

    blocks, cells = {}, {}
    for name, component in design["components"].items():
        macro = macros.get(component["master"])
        if macro is None:
            check(False, "views", f"{component['master']} of {name} is in no LEF")
            return
        if component["place"] is None:
            check(False, "placement", f"{name} is not placed")
            continue
        box, orientation = placed_box(component, macro)
        entry = {"name": name, "master": component["master"], "box": box, "orientation": orientation, "macro": macro}
        (blocks if macro["class"].startswith("BLOCK") else cells)[name] = entry

    # utilization: standard cells and taps, no fill, over the core less the macros
    cell_area = sum(
        (c["box"][2] - c["box"][0]) * (c["box"][3] - c["box"][1])
        for c in cells.values()
        if "SPACER" not in c["macro"]["class"]
    )
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = 0.0
    for block in blocks.values():
        box = block["box"]
        inside = (max(box[0], core[0]), max(box[1], core[1]), min(box[2], core[2]), min(box[3], core[3]))
        if inside[2] > inside[0] and inside[3] > inside[1]:
            macro_area += (inside[2] - inside[0]) * (inside[3] - inside[1])
    if level == "rpc_bank":
        utilization = 100.0 * cell_area / (core_area - macro_area)
        check(abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE, "utilization",
              f"{utilization:.1f}% against {UTILIZATION_PCT:.0f}% +- {UTILIZATION_TOLERANCE:.0f}")
    else:
        print(f"note  utilization {100.0 * cell_area / (core_area - macro_area):.1f}% (the top has no target)")

    # keep-outs: no cell within the halo of a macro
    intruders = []
    for block in blocks.values():
        box = block["box"]
        keep_out = (box[0] - halo + 1e-3, box[1] - halo + 1e-3, box[2] + halo - 1e-3, box[3] + halo - 1e-3)
        intruders.extend(c["name"] for c in cells.values() if overlaps(c["box"], keep_out))
    check(not intruders, "macro keep-outs", f"{len(intruders)} cells inside, such as {intruders[:3]}" if intruders else f"{halo} um")

    # macros
    if level == "rpc_bank":
        words = sorted(blocks.values(), key=lambda b: b["box"][0])
        check(len(words) == 4 and all(b["master"] == "fakeram_256x128" for b in words), "word macros", f"{len(words)} found")
        check([b["orientation"] for b in words] == ["MY", "R0", "MY", "R0"], "macro orientation",
              " ".join(b["orientation"] for b in words))
        check(all(abs(b["box"][3] - core[3]) <= 0.1 for b in words), "macros at the north edge",
              " ".join(f"{core[3] - b['box'][3]:.3f}" for b in words))
        facing = []
        for block in words:
            side = pin_side(block["macro"], block["orientation"])
            box = block["box"]
            reach = 2 * halo + 1.0
            probe = (box[2], box[1], box[2] + reach, box[3]) if side == "east" else (box[0] - reach, box[1], box[0], box[3])
            blocked = probe[0] < core[0] - 1e-3 or probe[2] > core[2] + 1e-3
            blocked = blocked or any(overlaps(probe, other["box"]) for other in words if other is not block)
            if blocked:
                facing.append(f"{block['name']} ({side})")
        check(not facing, "macro pins face a logic column", ", ".join(facing))
    else:
        banks = {b["name"]: b for b in blocks.values() if b["master"] == "rpc_bank"}
        check(sorted(banks) == [f"u_bank{k}" for k in range(4)], "banks", " ".join(sorted(banks)))
        if len(banks) == 4:
            b = [banks[f"u_bank{k}"] for k in range(4)]
            check([x["orientation"] for x in b] == ["R0", "R0", "MX", "MX"], "bank orientation",
                  " ".join(x["orientation"] for x in b))
            rows_ok = b[0]["box"][1] > b[2]["box"][3] and b[1]["box"][1] > b[3]["box"][3]
            columns_ok = b[0]["box"][2] < b[1]["box"][0] and b[2]["box"][2] < b[3]["box"][0]
            check(rows_ok and columns_ok, "banks in a 2x2 array, u_bank0 north-west")
            channel = max(b[1]["box"][0] - b[0]["box"][2], b[3]["box"][0] - b[2]["box"][2])
            check(channel <= CHANNEL_MAX_UM + 1e-3, "vertical channel", f"{channel:.2f} um")
            lanes = [
                (b[0]["box"][2], b[0]["box"][1], b[1]["box"][0], b[0]["box"][3]),
                (b[2]["box"][2], b[2]["box"][1], b[3]["box"][0], b[2]["box"][3]),
            ]
            in_channel = [c["name"] for c in cells.values() if any(overlaps(c["box"], lane) for lane in lanes)]
            check(not in_channel, "plain channel", f"{len(in_channel)} cells in it" if in_channel else "")
            faces = [pin_side(x["macro"], x["orientation"]) for x in b]
            check(faces == ["south", "south", "north", "north"], "bank pins face the spine", " ".join(map(str, faces)))
        others = [x for x in blocks.values() if x["master"] != "rpc_bank"]
        spine = (core[0], max(banks[k]["box"][3] for k in ("u_bank2", "u_bank3")) if len(banks) == 4 else core[1],
                 core[2], min(banks[k]["box"][1] for k in ("u_bank0", "u_bank1")) if len(banks) == 4 else core[3])
        outside = [x["name"] for x in others if x["box"][1] < spine[1] - 1e-3 or x["box"][3] > spine[3] + 1e-3]
        check(not outside, "spine macros in the spine", ", ".join(outside))

    # pins
    signal_pins = {name: pin for name, pin in design["pins"].items() if not pin["special"]}
    unplaced = [name for name, pin in signal_pins.items() if pin["at"] is None]
    check(not unplaced, "pins placed", f"{len(unplaced)} not placed")

    def edge(pin):
        x, y = pin["at"]
        gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        return min(gaps, key=gaps.get)

    wrong = []
    for name, pin in signal_pins.items():
        if pin["at"] is None:
            continue
        if level == "rpc_bank":
            if edge(pin) != "south":
                wrong.append(f"{name} on {edge(pin)}")
        elif name.startswith(("trv_", "shd_")):
            if edge(pin) != "north":
                wrong.append(f"{name} on {edge(pin)}")
        elif name.startswith("axi_"):
            if edge(pin) != "east":
                wrong.append(f"{name} on {edge(pin)}")
        else:
            x, y = pin["at"]
            if x - die[0] > CORNER_REACH_UM or y - die[1] > CORNER_REACH_UM:
                wrong.append(f"{name} at ({x:.1f}, {y:.1f})")
    check(not wrong, "pin sides", f"{len(wrong)} wrong, such as {wrong[:3]}" if wrong else "")
    bad_layers = sorted({pin["layer"] for pin in signal_pins.values()} - targets["pin_layers"])
    check(not bad_layers, "pin layers", " ".join(map(str, bad_layers)) or " ".join(sorted(targets["pin_layers"])))

    # routing layers: the flow's settings and the supply grid
    top = settings.get("ROUTING_LAYER_TOP")
    check(top == targets["routing_top"], "signal routing layers", f"settings end at {top}, target {targets['routing_top']}")
    extra = sorted(design["supply_layers"] - targets["supply_layers"])
    check(design["supply_layers"] and not extra, "supply layers", " ".join(sorted(design["supply_layers"])))
    supply_pins = {pin["layer"] for pin in design["pins"].values() if pin["special"]}
    if level == "rpc_bank":
        check(supply_pins == {"M6"}, "supply pins", " ".join(sorted(map(str, supply_pins))))

    # scan chains
    # the flow takes the count from the package, or names it outright
    setting = settings.get("SCAN_CHAINS", "")
    constant = package_constant(targets["chains_constant"])
    count = constant or 0
    check(constant is not None and (setting == str(constant) or targets["chains_constant"] in setting),
          "chain count", f"{targets['chains_constant']} = {constant}")
    check(len(chains["chains"]) == count, "chains stitched", f"{len(chains['chains'])} of {count}")
    lengths = [chain["length"] for chain in chains["chains"]]
    for other in other_chains:
        lengths += [chain["length"] for chain in other["chains"]]
    if lengths:
        spread = max(lengths) / min(lengths) - 1.0
        check(spread <= CHAIN_SPREAD, "chain lengths", f"{min(lengths)} to {max(lengths)} ({100 * spread:.1f}%)")
    scan_flops = {name for name, c in cells.items() if c["master"].startswith("SDFH")}
    in_chains = [cell["instance"] for chain in chains["chains"] for cell in chain["cells"] if cell["kind"] == "flop"]
    check(set(in_chains) == scan_flops and len(in_chains) == len(scan_flops), "every scan flop on one chain",
          f"{len(scan_flops)} scan flops, {len(in_chains)} chain places")

    # the chains in the netlist: each shift input hangs on the output before it, with a lockup
    # latch wherever the clock net changes
    net_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net

    def reach(net):
        """The net and every net that buffers or pairs of inverters repeat it on, unchanged."""
        found, waiting = set(), [(net, 0)]
        while waiting:
            current, inverted = waiting.pop()
            if current is None or (current, inverted) in found:
                continue
            found.add((current, inverted))
            for inst, pin in design["nets"].get(current, []):
                master = design["components"].get(inst, {}).get("master", "")
                if pin == "A" and master.startswith(("BUF", "HB", "INV", "CKINV")):
                    waiting.append((net_of.get((inst, "Y")), inverted ^ master.startswith(("INV", "CKINV"))))
        return {current for current, inverted in found if not inverted}

    broken = []
    for chain in chains["chains"]:
        previous = ("PIN", chain["scan_in"])
        previous_clock = None
        for cell in chain["cells"]:
            if cell["kind"] == "lockup":
                target, output = (cell["instance"], "D"), (cell["instance"], "Q")
            else:
                target, output = (cell["instance"], "SI"), (cell["instance"], "QN")
                if previous_clock is not None and cell["clock"] != previous_clock and previous[1] != "Q":
                    broken.append(f"{cell['instance']}: clock branch changes without a lockup latch")
                previous_clock = cell["clock"]
            if net_of.get(target) not in reach(net_of.get(previous)):
                broken.append(f"{target[0]}/{target[1]} not on {previous[0]}/{previous[1]}")
            previous = output
        if net_of.get(("PIN", chain["scan_out"])) not in reach(net_of.get(previous)):
            broken.append(f"{chain['scan_out']} not on {previous[0]}/{previous[1]}")
    check(not broken, "chains in the netlist", f"{len(broken)} faults, such as {broken[:2]}" if broken else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True, help="the level's chain definition (JSON)")
    parser.add_argument("--other-chains", action="append", default=[], help="chain definitions of the other levels")
    parser.add_argument("--settings", required=True, help="the level's flow settings (make include)")
    parser.add_argument("--lef", action="append", default=[], help="LEF views beyond the kit's cells and macros")
    args = parser.parse_args()

    check = Check()
    platform = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
    try:
        lefs = sorted(platform.glob("asap7sc7p5t_28_*_1x_220121a.lef")) + sorted(platform.glob("fake*.lef"))
        macros = read_lef(lefs + [pathlib.Path(path) for path in args.lef])
        design = read_def(args.def_file)
        settings = read_settings(args.settings)
        chains = plain_names(json.load(open(args.chains)))
        other_chains = [plain_names(json.load(open(path))) for path in args.other_chains]
    except (OSError, AttributeError, ValueError, KeyError) as error:
        check(False, "inputs", str(error))
        sys.exit(1)

    check_level(check, args.level, design, macros, settings, chains, other_chains)
    print(f"{'FAIL' if check.failed else 'PASS'}  {args.level}: {check.failed} checks failed")
    sys.exit(1 if check.failed else 0)


if __name__ == "__main__":
    main()
