#!/usr/bin/env python3
"""Write the footprint of a routed level as a DEF: its die, rows and pins, without standard cells or nets."""

import argparse
import hashlib
import pathlib
import re
import sys

HEADER = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="the routed level's final DEF")
    parser.add_argument("footprint", help="the DEF to write")
    parser.add_argument("--source", help="what the comment line calls the DEF read, by default its path")
    parser.add_argument("--sha256", help="the SHA-256 that the DEF read must have")
    parser.add_argument("--blocks", action="store_true", help="keep the macros and hardened blocks where they stand")
    args = parser.parse_args()

    data = pathlib.Path(args.def_file).read_bytes()
    digest = hashlib.sha256(data).hexdigest()
    if args.sha256 and digest != args.sha256:
        sys.exit(f"footprint_def.py: {args.def_file} has SHA-256 {digest}, not {args.sha256}")
    text = data.decode()

    # the header statements, each once, and the rows, all ahead of the first section
    end = re.search(r"^(?:VIAS|NONDEFAULTRULES|REGIONS|COMPONENTS|PINS) \d+ ;", text, re.M)
    head = text[: end.start()] if end else ""
    lines = []
    for keyword in HEADER:
        found = re.findall(rf"^{keyword}\b[^;]*;", head, re.M)
        if len(found) != 1:
            sys.exit(f"footprint_def.py: {args.def_file} has {len(found)} {keyword} statements")
        lines.append(found[0])
    rows = re.findall(r"^ROW\s[^;]*;", head, re.M)
    if not rows:
        sys.exit(f"footprint_def.py: {args.def_file} has no rows")
    start = re.search(r"^PINS (\d+) ;$", text, re.M)
    finish = text.find("\nEND PINS\n", start.end()) if start else -1
    if finish < 0:
        sys.exit(f"footprint_def.py: {args.def_file} has no PINS section")
    pins = text[start.start(): finish + len("\nEND PINS")]
    count = len(re.findall(r"^\s*-\s+\S+\s+\+\s*NET\b", pins, re.M))
    if count != int(start.group(1)):
        sys.exit(f"footprint_def.py: {args.def_file} declares {start.group(1)} pins and holds {count}")

    # macros and blocks are every component that is not one of the kit's standard cells
    blocks = []
    if args.blocks:
        components = re.search(r"^COMPONENTS \d+ ;\n", text, re.M)
        finish = text.find("\nEND COMPONENTS", components.end()) if components else -1
        if finish < 0:
            sys.exit(f"footprint_def.py: {args.def_file} has no COMPONENTS section")
        entries = re.findall(r"^\s*-\s+\S+\s+\S+[^;]*;", text[components.end():finish], re.M)
        kept = [entry.strip() for entry in entries if not re.match(r"-\s+\S+\s+\w+_ASAP7_75t_(?:R|L|SL)\s", entry.strip())]
        blocks = [f"COMPONENTS {len(kept)} ;"] + [f"    {entry}" for entry in kept] + ["END COMPONENTS"]

    source = args.source or args.def_file
    comment = f"# written by flow/footprint_def.py from {source} (SHA-256 {digest})"
    body = [comment] + lines + rows + blocks + [pins, "END DESIGN"]
    pathlib.Path(args.footprint).write_text("\n".join(body) + "\n")
    held = f", {len(blocks) - 2} macros and blocks" if blocks else ""
    print(f"{args.footprint}: {len(rows)} rows{held} and {count} pins of {source}")


if __name__ == "__main__":
    main()
