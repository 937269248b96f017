#!/usr/bin/env python3
"""Setup and hold across the hierarchy, flat, in every mode at the slow and fast corners."""

import argparse
import concurrent.futures
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import flat  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the top's module")
    parser.add_argument("--level", help="the top's level, where it differs from its module")
    parser.add_argument("--block", action="append", default=[], help="INSTANCE=LEVEL of every block instance")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--sdc", default="constraints/{top}.{mode}.sdc")
    parser.add_argument("--source", action="append", required=True,
                        help="SPEF=NETLIST[=DEF] patterns with {level}, {corner} and {stage}, DEF the layout that "
                             "the SPEF was extracted from; the first found that is the layout's own is taken")
    parser.add_argument("--stage", default="")
    parser.add_argument("--layout", action="append", default=[],
                        help="LEVEL=DEF (or netlist) of every level, which its parasitics must have been extracted from")
    parser.add_argument("--libs", nargs="+", required=True, help="Liberty files, {corner} in the corner's place")
    parser.add_argument("--run", required=True, help="the timer's command line, before its log and script")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--script", help="a session script in place of the check's own, to report chosen paths; "
                                         "it must print the same FIGURE lines")
    args = parser.parse_args()

    blocks = flat.parse_blocks(args.block)
    top_level = args.level or args.top
    layouts = flat.parse_layouts(args.layout)
    name = f"flat-timing {top_level}"
    out = pathlib.Path(args.out)
    script = args.script or str(pathlib.Path(__file__).resolve().parent / "flat_timing.tcl")

    sessions = {}
    problems = []
    for corner in args.corners:
        inputs, missing = flat.design_inputs(top_level, blocks, corner, args.source, args.stage, layouts)
        problems += missing
        if inputs is None:
            continue
        for mode in args.modes:
            sdc = args.sdc.format(top=args.top, mode=mode)
            if not pathlib.Path(sdc).exists():
                problems.append(f"no constraints {sdc}")
                continue
            sessions[(mode, corner)] = {
                "CHECK_LIBS": flat.libraries(args.libs, corner),
                "CHECK_NETLISTS": inputs["netlists"],
                "CHECK_TOP": args.top,
                "CHECK_SPEFS": inputs["spefs"],
                "CHECK_SDC": sdc,
                "CHECK_MODE": mode,
            }
    if problems:
        for problem in problems:
            print(f"  {problem}")
        stale = any(problem.startswith("stale") for problem in problems)
        print(f"FAIL  {name}: {'stale parasitics' if stale else f'{len(problems)} inputs missing'}, nothing timed")
        return 1

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {key: pool.submit(flat.session, args.run, script, out / f"{key[0]}_{key[1]}.log", environment)
                   for key, environment in sessions.items()}
        results = {key: future.result() for key, future in futures.items()}

    failed = []
    print(f"  {'mode':8} {'corner':6} {'setup WNS':>10} {'setup TNS':>12} {'hold WNS':>10} {'hold TNS':>12} {'unannotated':>11}")
    worst = {"setup": None, "hold": None}
    for (mode, corner), figures in results.items():
        keys = ("setup_wns", "setup_tns", "hold_wns", "hold_tns", "unannotated")
        if "error" in figures or any(key not in figures for key in keys):
            failed.append(f"{mode} at {corner}: the session failed ({figures.get('error', 'figures missing')})")
            continue
        values = {key: float(figures[key]) for key in keys}
        print(f"  {mode:8} {corner:6} {values['setup_wns']:10.1f} {values['setup_tns']:12.1f} "
              f"{values['hold_wns']:10.1f} {values['hold_tns']:12.1f} {int(values['unannotated']):11d}")
        for side in ("setup", "hold"):
            if worst[side] is None or values[f"{side}_wns"] < worst[side][0]:
                worst[side] = (values[f"{side}_wns"], mode, corner)
            if values[f"{side}_wns"] < 0:
                failed.append(f"{side} {values[f'{side}_wns']:.1f} ps in {mode} at {corner}")
        if values["unannotated"] > 0:
            failed.append(f"{int(values['unannotated'])} drivers without parasitics in {mode} at {corner}")

    summary = ", ".join(f"worst {side} {value:.1f} ps ({mode}, {corner})"
                        for side, (value, mode, corner) in ((s, w) for s, w in worst.items() if w))
    if failed:
        for failure in failed:
            print(f"  {failure}")
        print(f"FAIL  {name}: {summary or 'no figures'}; {len(failed)} failures")
        return 1
    print(f"PASS  {name}: {summary}, in {len(results)} mode and corner sessions (slack in ps)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
