"""Flat timing sessions over a top and its blocks: inputs found per level and corner, and one run each."""

import functools
import hashlib
import os
import pathlib
import re
import shlex
import subprocess

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


@functools.lru_cache(maxsize=None)
def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 22), b""):
            hasher.update(chunk)
    return hasher.hexdigest()


def bare(name):
    return name.replace("\\", "")


@functools.lru_cache(maxsize=None)
def layout_cells(path):
    """Design name and the master of every cell of a DEF or a one-module netlist, taps, fill and decaps left out."""
    cells = {}
    design = None
    with open(path) as handle:
        if path.endswith(".def"):
            for line in handle:
                if line.startswith("DESIGN "):
                    design = line.split()[1]
                elif line.startswith("COMPONENTS "):
                    break
            for line in handle:
                if line.startswith("END COMPONENTS"):
                    break
                words = line.split()
                if len(words) > 2 and words[0] == "-":
                    cells[bare(words[1])] = words[2]
        else:
            text = handle.read()
            modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
            if len(modules) != 1:
                raise ValueError(f"{path} holds {len(modules)} modules, not one")
            design = modules[0]
            keywords = {"module", "input", "output", "inout", "wire", "assign"}
            for master, name in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
                if master not in keywords:
                    cells[bare(name)] = master
    return design, {name: master for name, master in cells.items() if not master.startswith(PHYSICAL)}


@functools.lru_cache(maxsize=None)
def spef_cells(path):
    """Design name of a SPEF and every instance on its nets, with its master where the SPEF gives one."""
    design = None
    names = {}
    cells = {}
    delimiter = ":"
    with open(path) as handle:
        for line in handle:
            if line.startswith("*I "):
                words = line.split()
                instance = words[1].rsplit(delimiter, 1)[0]
                master = words[words.index("*D") + 1] if "*D" in words[:-1] else None
                cells[instance] = master
            elif line.startswith("*DESIGN "):
                design = line.split('"')[1]
            elif line.startswith("*DELIMITER "):
                delimiter = line.split()[1]
            elif line[1:2].isdigit() and line[:1] == "*":
                key, name = line.split()[:2]
                names[key] = name
    return design, {bare(names.get(name, name)): master for name, master in cells.items()}


def stale(spef, layout, record):
    """Why the parasitics are not the extraction of the layout, or None where they are."""
    reasons = []
    if record and not os.path.exists(record):
        reasons.append(f"no {record}, the layout they were extracted from")
    elif record and not os.path.samefile(record, layout) and digest(record) != digest(layout):
        reasons.append(f"extracted from {record}, whose SHA-256 is not that of {layout}")
    design, cells = spef_cells(spef)
    layout_design, layout_masters = layout_cells(layout)
    if design != layout_design:
        reasons.append(f"design {design}, the layout's {layout_design}")
    else:
        missing = sum(name not in cells for name in layout_masters)
        extra = sum(name not in layout_masters for name in cells)
        other = sum(master is not None and name in layout_masters and layout_masters[name] != master
                    for name, master in cells.items())
        if missing or extra or other:
            reasons.append(f"{missing} of the layout's {len(layout_masters)} cells missing, {extra} not in it, "
                           f"{other} with another master")
    return "; ".join(reasons) or None


def level_inputs(level, corner, sources, stage, layout):
    """The first (parasitics, netlist) pair extracted from the level's layout, every path tried, and the stale ones."""
    tried = []
    passed = []
    for source in sources:
        spef_pattern, netlist_pattern, record_pattern = (source.split("=", 2) + [""])[:3]
        spef, netlist, record = (pattern.format(level=level, corner=corner, stage=stage)
                                 for pattern in (spef_pattern, netlist_pattern, record_pattern))
        tried.append(spef)
        if not os.path.exists(spef):
            continue
        reason = stale(spef, layout, record)
        if reason is None:
            return spef, netlist, tried, passed
        passed.append(f"{spef} ({reason})")
    return None, None, tried, passed


def design_inputs(top, blocks, corner, sources, stage, layouts):
    """Netlists and parasitics of the top and every block instance, or the reason they are missing.

    A level's parasitics are stale, and passed over, where the DEF that they were extracted from is not
    the layout judged, or where their design, instances or masters are not the layout's.
    """
    levels = {top: None}
    for instance, level in blocks:
        levels[level] = None
    missing = []
    for level in levels:
        layout = layouts.get(level)
        if layout is None or not os.path.exists(layout):
            missing.append(f"no layout of {level} ({layout or 'none given'}) to hold its parasitics against")
            continue
        try:
            spef, netlist, tried, passed = level_inputs(level, corner, sources, stage, layout)
        except (OSError, ValueError, IndexError) as error:
            missing.append(f"parasitics of {level} at {corner} unreadable: {error}")
            continue
        if spef is None and passed:
            stale_ones = "; ".join(passed)
            missing.append(f"stale parasitics of {level} at {corner}, none extracted from {layout}: {stale_ones}")
            continue
        for reason in passed:
            print(f"  passed over the stale parasitics of {level} at {corner}: {reason}")
        if spef is None:
            missing.append(f"no parasitics for {level} at {corner} (looked for {', '.join(tried)})")
        elif not os.path.exists(netlist):
            missing.append(f"no netlist {netlist} for the parasitics {spef}")
        else:
            print(f"  parasitics of {level} at {corner}: {spef}, with {netlist}")
        levels[level] = (spef, netlist)
    if missing:
        return None, missing
    spefs = ["-", levels[top][0]]
    for instance, level in blocks:
        spefs += [instance, levels[level][0]]
    netlists = [levels[level][1] for level in levels if level != top] + [levels[top][1]]
    return {"spefs": spefs, "netlists": netlists}, []


def libraries(patterns, corner):
    return [pattern.replace("{corner}", corner) for pattern in patterns]


def session(run, script, log, environment):
    """One timer session; its FIGURE lines as a dictionary, or None where it failed."""
    log.parent.mkdir(parents=True, exist_ok=True)
    env = dict(os.environ)
    env.update({key: " ".join(value) if isinstance(value, list) else str(value) for key, value in environment.items()})
    command = shlex.split(run) + [str(log), script]
    result = subprocess.run(command, env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    text = result.stdout + (log.read_text(errors="replace") if log.exists() else "")
    figures = {}
    for match in re.finditer(r"^FIGURE (\w+) (.*)$", text, re.M):
        figures[match.group(1)] = match.group(2).strip()
    if result.returncode != 0:
        figures["error"] = f"exit {result.returncode}, see {log}"
    return figures


def parse_blocks(values):
    """INSTANCE=LEVEL pairs."""
    return [tuple(value.split("=", 1)) for value in values]


def parse_layouts(values):
    """LEVEL=DEF (or netlist) pairs."""
    return dict(value.split("=", 1) for value in values)
