#!/usr/bin/env python3
"""Copy a placed DEF with every other logic cell taken out, which halves its utilization."""

import argparse
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("copy")
    args = parser.parse_args()

    text = open(args.def_file).read()
    match = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    entries = re.findall(r"^\s*-\s+\S+\s+\S+.*?;\n", match.group(2), re.M | re.S)
    kept, dropped = [], 0
    for entry in entries:
        master = entry.split()[2]
        if "_ASAP7_75t_" in master and not master.startswith("TAPCELL") and dropped * 2 < len(kept) + dropped + 1:
            dropped += 1
            continue
        kept.append(entry)
    section = f"COMPONENTS {len(kept)} ;\n" + "".join(kept)
    open(args.copy, "w").write(text[: match.start()] + section + text[match.end() - len("END COMPONENTS"):])
    print(f"{args.copy}: {dropped} of {len(entries)} components taken out")


if __name__ == "__main__":
    main()
