"""Flat timing sessions over a top and its blocks: inputs found per level and corner, and one run each."""

import os
import pathlib
import re
import shlex
import subprocess


def level_inputs(level, corner, sources, stage):
    """The first (parasitics, netlist) pair of the level whose parasitics exist, and every path tried."""
    tried = []
    for source in sources:
        spef_pattern, netlist_pattern = source.split("=", 1)
        spef = spef_pattern.format(level=level, corner=corner, stage=stage)
        netlist = netlist_pattern.format(level=level, corner=corner, stage=stage)
        tried.append(spef)
        if os.path.exists(spef):
            return spef, netlist, tried
    return None, None, tried


def design_inputs(top, blocks, corner, sources, stage):
    """Netlists and parasitics of the top and every block instance, or the reason they are missing."""
    levels = {top: None}
    for instance, level in blocks:
        levels[level] = None
    missing = []
    for level in levels:
        spef, netlist, tried = level_inputs(level, corner, sources, stage)
        if spef is None:
            missing.append(f"no parasitics for {level} at {corner} (looked for {', '.join(tried)})")
        elif not os.path.exists(netlist):
            missing.append(f"no netlist {netlist} for the parasitics {spef}")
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
