#!/usr/bin/env python3
"""Write a stage's input record, touching it only when the content of an input or a setting changed."""

import hashlib
import pathlib
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main(argv):
    if len(argv) < 2:
        sys.exit("usage: stamp.py RECORD FILE.. [-- SETTING..]")
    record = pathlib.Path(argv[1])
    words = argv[2:]
    files = words[: words.index("--")] if "--" in words else words
    settings = words[words.index("--") + 1 :] if "--" in words else []

    lines = []
    for name in files:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stamp.py: {name} is not a file")
        lines.append(f"{digest(path)}  {name}")
    lines.extend(f"setting  {word}" for word in settings)
    text = "\n".join(lines) + "\n"

    if not record.is_file() or record.read_text() != text:
        record.parent.mkdir(parents=True, exist_ok=True)
        record.write_text(text)


if __name__ == "__main__":
    main(sys.argv)
