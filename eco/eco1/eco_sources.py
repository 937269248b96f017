#!/usr/bin/env python3
"""Copy the released sources into the build folder and apply an ECO's patches to the copy.

The copy is redone only when the content of a source or a patch changed.
"""
import hashlib
import pathlib
import shutil
import subprocess
import sys

SOURCES = ["rtl", "tb", "models", "model", "tests"]


def digest(root, patches):
    hasher = hashlib.sha256()
    for folder in SOURCES:
        for path in sorted((root / folder).rglob("*")):
            if path.is_file() and "__pycache__" not in path.parts:
                hasher.update(str(path.relative_to(root)).encode())
                hasher.update(path.read_bytes())
    for patch in patches:
        hasher.update(patch.name.encode())
        hasher.update(patch.read_bytes())
    return hasher.hexdigest()


def main():
    root = pathlib.Path.cwd()
    patch_dir = root / sys.argv[1]
    out = root / sys.argv[2]
    patches = sorted(patch_dir.glob("*.patch"))
    if not patches:
        sys.exit(f"no patch in {patch_dir}")
    stamp = out / ".inputs"
    wanted = digest(root, patches)
    if stamp.exists() and stamp.read_text().strip() == wanted:
        return
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for folder in SOURCES:
        shutil.copytree(root / folder, out / folder,
                        ignore=shutil.ignore_patterns("__pycache__", "obj_dir"))
    for patch in patches:
        result = subprocess.run(["patch", "-p1", "-s", "--fuzz=0", "--no-backup-if-mismatch",
                                 "-d", str(out), "-i", str(patch)], capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"{patch.name} does not apply:\n{result.stdout}{result.stderr}")
    stamp.write_text(wanted + "\n")
    print(f"{out}: {len(patches)} patches applied")


if __name__ == "__main__":
    main()
