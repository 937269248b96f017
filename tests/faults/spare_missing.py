#!/usr/bin/env python3
"""Copy a DEF with one cell of its first spare group taken out, with its pins on every net."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("copy")
    parser.add_argument("--kind", default="xor2", help="the kind of cell to take out of the group")
    args = parser.parse_args()

    text = open(args.def_file).read()
    components = re.search(r"^COMPONENTS (\d+) ;\n", text, re.M)
    end = text.index("\nEND COMPONENTS", components.end())
    names = re.findall(rf"^\s*-\s+(spare_g(\d+)_{args.kind})\s", text[components.end():end], re.M)
    if not names:
        sys.exit(f"spare_missing.py: {args.def_file} has no spare_gNN_{args.kind}")
    name = min(names, key=lambda found: int(found[1]))[0]

    # the component, then its pins in the nets' connection lists
    entry = re.compile(rf"^\s*-\s+{name}\s[^;]*;\n", re.M)
    body = entry.sub("", text[components.end():end], count=1)
    head = f"COMPONENTS {int(components.group(1)) - 1} ;\n"
    text = text[: components.start()] + head + body + text[end:]
    nets = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = text.index("\nEND NETS", nets.end())
    body, pins = re.subn(rf"\s*\(\s*{name}\s+\S+\s*\)", "", text[nets.end():end])
    open(args.copy, "w").write(text[: nets.end()] + body + text[end:])
    print(f"{args.copy}: {name} taken out, and its {pins} pins from the nets")


if __name__ == "__main__":
    main()
