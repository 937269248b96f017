#!/usr/bin/env python3
"""Nets across each vertical cut of the top's spine, against the horizontal tracks there."""

import argparse
import os
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).parent))
from check_floorplan import placed_box, read_def, read_lef  # noqa: E402

# the banks close M1 to M6 and a spine macro M1 to M4, so east-west nets cross a cut of the spine
# on M2, M4 and M6, and over a macro on M6 alone; M2 counts at half for the cells' own wiring, with
# the seven tracks of a 270 nm row that the specification counts
PITCH_UM = {"M2": 0.27 / 7, "M4": 0.048, "M6": 0.064}
M2_SHARE = 0.5
M6_SUPPLY_SHARE = 2 * (0.288 + 0.096) / 5.4
TARGET = 0.70


def pin_point(component, macro, pin):
    """Die position of a pin of a placed macro, at the middle of its first shape."""
    (x0, y0, x1, y1), orientation = placed_box(component, macro)
    box = macro["pins"][pin][0]
    px, py = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    width, height = macro["size"]
    if orientation in ("MY", "R180"):
        px = width - px
    if orientation in ("MX", "R180"):
        py = height - py
    return x0 + px, y0 + py


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--step", type=float, default=5.0, help="distance between cuts in um")
    args = parser.parse_args()

    platform = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
    lefs = sorted(platform.glob("asap7sc7p5t_28_*_1x_220121a.lef")) + sorted(platform.glob("fake*.lef"))
    macros = read_lef(lefs + [pathlib.Path(path) for path in args.lef])
    design = read_def(args.def_file)

    components = design["components"]
    banks = [c for c in components.values() if c["master"] == "rpc_bank"]
    spine_macros = [
        placed_box(c, macros[c["master"]])[0]
        for c in components.values()
        if macros[c["master"]]["class"].startswith("BLOCK") and c["master"] != "rpc_bank"
    ]
    bank_boxes = [placed_box(c, macros["rpc_bank"])[0] for c in banks]
    spine_bottom = max(box[3] for box in bank_boxes if box[1] < design["die"][3] / 2)
    spine_top = min(box[1] for box in bank_boxes if box[1] > design["die"][3] / 2)
    spine = spine_top - spine_bottom

    # horizontal extent of each signal net, from its pins
    spans = []
    for net, connections in design["nets"].items():
        xs = []
        for inst, pin in connections:
            if inst == "PIN":
                at = design["pins"].get(pin, {}).get("at")
                if at:
                    xs.append(at[0])
                continue
            component = components.get(inst)
            macro = macros.get(component["master"]) if component else None
            if not component or not macro or not component["place"]:
                continue
            if macro["class"].startswith("BLOCK") and pin in macro["pins"]:
                xs.append(pin_point(component, macro, pin)[0])
            else:
                xs.append(component["place"][0] + macro["size"][0] / 2)
        if len(xs) > 1 and net not in ("VDD", "VSS"):
            spans.append((min(xs), max(xs)))

    def tracks(x, height):
        blocked = sum(box[3] - box[1] for box in spine_macros if box[0] <= x <= box[2])
        open_height = max(0.0, height - blocked)
        return (
            M2_SHARE * open_height / PITCH_UM["M2"]
            + open_height / PITCH_UM["M4"]
            + (1 - M6_SUPPLY_SHARE) * height / PITCH_UM["M6"]
        )

    print(f"spine {spine:.2f} um high, target {100 * TARGET:.0f}% of the tracks")
    print(f"{'cut x':>8} {'nets':>6} {'tracks':>7} {'use':>6} {'height at target':>17}")
    worst = (0.0, 0.0, 0.0)
    x = design["die"][0] + args.step
    while x < design["die"][2]:
        nets = sum(1 for low, high in spans if low < x < high)
        capacity = tracks(x, spine)
        use = nets / capacity if capacity else float("inf")
        need = spine
        while tracks(x, need) * TARGET < nets:
            need += 0.27
        while need > 0.27 and tracks(x, need - 0.27) * TARGET >= nets:
            need -= 0.27
        print(f"{x:8.1f} {nets:6d} {capacity:7.0f} {100 * use:5.1f}% {need:14.1f} um")
        if use > worst[0]:
            worst = (use, x, need)
        x += args.step
    print(f"worst cut at x = {worst[1]:.1f} um: {100 * worst[0]:.1f}% of the tracks; "
          f"{worst[2]:.1f} um of spine would give {100 * TARGET:.0f}%")


if __name__ == "__main__":
    main()
