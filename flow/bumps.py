#!/usr/bin/env python3
"""Feed points of the supply bumps on the top's M9 straps, for the sign-off's power sources."""

import argparse
import re

# bumps on a 50 um grid, VDD and VSS alternating like a chessboard, each over the straps under its pad
PITCH_UM = 50.0
PAD_UM = 16.0
STEPS = 2


def m9_straps(path):
    """x centre of every M9 strap of each supply net, from the DEF's special nets."""
    text = re.sub(r"\\(.)", r"\1", open(path).read())
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / scale for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S).group(1)
    straps = {}
    for net, body in re.findall(r"-\s+(\S+)(.*?);", section, re.S):
        for width, x in re.findall(r"(?:ROUTED|NEW)\s+M9\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(\d+)\s+\S+\s*\)\s+\(", body):
            straps.setdefault(net, set()).add(float(x) / scale)
    return die, {net: sorted(xs) for net, xs in straps.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    die, straps = m9_straps(args.def_file)
    if set(straps) != {"VDD", "VSS"}:
        raise SystemExit(f"M9 straps found for {sorted(straps)}, not for VDD and VSS")
    columns = int(die[2] // PITCH_UM)
    rows = int(die[3] // PITCH_UM)
    sources = {"VDD": [], "VSS": []}
    for row in range(rows):
        for column in range(columns):
            x = die[0] + (column + 0.5) * PITCH_UM
            y = die[1] + (row + 0.5) * PITCH_UM
            net = "VDD" if (row + column) % 2 == 0 else "VSS"
            under = [strap for strap in straps[net] if abs(strap - x) <= PAD_UM / 2]
            if not under:
                raise SystemExit(f"no {net} strap under the bump at ({x}, {y})")
            # the pad joins each strap under it along its whole height, not at one point
            for strap in under:
                for step in range(-STEPS, STEPS + 1):
                    sources[net].append(["M9", round(strap, 3), round(y + step * PAD_UM / (2 * STEPS + 1), 3)])
    for net, points in sources.items():
        print(f"sources.{net} = [")
        for point in points:
            print(f'    ["{point[0]}", {point[1]}, {point[2]}],')
        print("]")


if __name__ == "__main__":
    main()
