#!/usr/bin/env python3
"""Flat timing of the top with the slice read as a netlist in each placement, for every mode at both corners."""

import argparse
import itertools
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "flat_timing.tcl"
MODES = ("func", "shift")
CORNERS = ("slow", "fast")
CHECKS = {"max": "setup", "min": "hold"}
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
WORST_PATHS = 10

# Each slice's mean register clock arrival must lie within this of the top
# registers' mean at the slow corner, and the four slices within this of
# each other (Kittiwake-MRE Integration, Balancing at the top).
BALANCE_PS = 10.0

NUMBER = r"(-?\d+(?:\.\d+)?|-?INF)"
PATH_ROW = re.compile(r"^(\S+) \(([^)]*)\)\s+(\S+) \(([^)]*)\)\s+" + NUMBER + r"$")
SLICE_MODEL = re.compile(r'\bcell\s*\(\s*"?mre_slice"?\s*\)')


class Unreadable(Exception):
    pass


def number(text):
    value = float(text.replace("INF", "inf"))
    if value != value or abs(value) == float("inf"):
        raise Unreadable(f"no constrained paths ({text})")
    return value


def read_report(path):
    """Figures of one run's report, or Unreadable if it is missing or cut off."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(str(error)) from None
    if not lines or lines[-1].strip() != "end":
        raise Unreadable(f"{path} has no end line, so the run stopped early")

    run = {"unmodelled": {}, "excluded": {}, "unannotated_drivers": [], "references": [], "spef": {},
           "paths": {"max": [], "min": []}, "clocks": {}, "clock_unread": []}
    section = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] in ("mode", "corner") and len(words) == 2:
            run[words[0]] = words[1]
        elif words[0] == "unmodelled" and len(words) == 3:
            run["unmodelled"][words[1]] = int(words[2])
        elif words[0] == "spef" and len(words) == 3:
            run["spef"][words[1]] = words[2]
        elif words[0] == "excluded" and len(words) >= 3:
            run["excluded"][words[1]] = (int(words[2]), words[3:])
        elif words[0] == "unannotated" and len(words) == 2:
            run["unannotated"] = int(words[1])
        elif words[0] == "unannotated_driver":
            run["unannotated_drivers"].append(" ".join(words[1:]))
        elif words[0] == "clock_group" and len(words) == 6:
            run["clocks"][words[1]] = (int(words[2]), *map(float, words[3:]))
        elif words[0] == "clock_group" and len(words) == 3 and words[2] == "0":
            run["clocks"][words[1]] = (0, 0.0, 0.0, 0.0)
        elif words[0] == "clock_unread":
            run["clock_unread"].append(words[1])
        elif words[0] == "reference" and len(words) == 3:
            run["references"].append(tuple(words[1:]))
        elif re.match(r"^worst slack (max|min) " + NUMBER + "$", line):
            run[f"wns_{words[2]}"] = number(words[3])
        elif re.match(r"^tns (max|min) " + NUMBER + "$", line):
            run[f"tns_{words[1]}"] = number(words[2])
        elif re.match(r"^failing (max|min) \d+$", line):
            run[f"failing_{words[1]}"] = int(words[2])
        elif words[0] == "paths" and len(words) == 2 and words[1] in CHECKS:
            section = words[1]
        elif section and PATH_ROW.match(line):
            start, _, end, _, slack = PATH_ROW.match(line).groups()
            run["paths"][section].append((number(slack), start, end))

    needed = ["mode", "corner", "unannotated"] + [f"{figure}_{side}" for side in CHECKS
                                                  for figure in ("wns", "tns", "failing")]
    missing = [key for key in needed if key not in run]
    missing += [f"paths {side}" for side in CHECKS if not run["paths"][side]]
    if run.get("mode") == "func" and ("top" not in run["clocks"] or len(run["clocks"]) < 2):
        missing.append("register clock arrivals")
    if missing:
        raise Unreadable(f"{path}: no {', '.join(missing)}")
    return run


def judge(run, top_spef_needed=True):
    """Reasons that the run fails."""
    reasons = []
    label = f"{run['mode']} {run['corner']}"
    for side, check in CHECKS.items():
        if run[f"wns_{side}"] < 0:
            reasons.append(f"{label} {check} WNS {run[f'wns_{side}']:.2f} ps, "
                           f"{run[f'failing_{side}']} failing endpoints")
    if run["unannotated"]:
        reasons.append(f"{label} {run['unannotated']} unannotated drivers")
    cells = [name for name in run["unmodelled"] if not name.startswith(PHYSICAL_ONLY)]
    if cells:
        reasons.append(f"{label} cells without timing model: {', '.join(sorted(cells))}")
    if top_spef_needed and run["spef"].get("top", "none") == "none":
        reasons.append(f"{label} read no top SPEF")
    if len(run["spef"]) < 2:
        reasons.append(f"{label} read no slice SPEF")
    reasons += judge_clocks(run)
    return reasons


def clock_offsets(run):
    """{slice: mean register arrival less the top registers' mean} in ps."""
    top = run["clocks"]["top"][1]
    return {group: figures[1] - top for group, figures in sorted(run["clocks"].items()) if group != "top"}


def judge_clocks(run):
    label = f"{run['mode']} {run['corner']}"
    reasons = []
    if run["mode"] != "func":
        return reasons
    if run["clock_unread"]:
        reasons.append(f"{label} no core_clk arrival at {len(run['clock_unread'])} register clock pins")
    empty = [group for group, figures in run["clocks"].items() if figures[0] == 0]
    if empty:
        reasons.append(f"{label} no core_clk registers in {', '.join(empty)}")
        return reasons
    if run["mode"] != "func" or run["corner"] != "slow":
        return reasons
    offsets = clock_offsets(run)
    for group, offset in offsets.items():
        if abs(offset) > BALANCE_PS:
            reasons.append(f"{label} {group} registers {offset:+.1f} ps from the top's mean clock arrival "
                           f"(at most {BALANCE_PS:.0f})")
    spread = max(offsets.values()) - min(offsets.values())
    if spread > BALANCE_PS:
        reasons.append(f"{label} slice clock arrivals spread over {spread:.1f} ps (at most {BALANCE_PS:.0f})")
    return reasons


def summary(runs, seconds):
    lines = [f"{'mode':6s} {'corner':6s} {'check':5s} {'WNS ps':>9s} {'TNS ps':>11s} {'failing':>8s} "
             f"{'unannotated':>11s} {'minutes':>7s}"]
    for (mode, corner), run in runs.items():
        for side, check in CHECKS.items():
            minutes = f"{seconds[(mode, corner)] / 60:7.1f}" if (mode, corner) in seconds else f"{'-':>7s}"
            lines.append(f"{mode:6s} {corner:6s} {check:5s} {run[f'wns_{side}']:9.2f} {run[f'tns_{side}']:11.2f} "
                         f"{run[f'failing_{side}']:8d} {run['unannotated']:11d} {minutes}")

    first = next(iter(runs.values()))
    excluded = ", ".join(f"{reason.replace('_', ' ')} {count}" for reason, (count, _) in first["excluded"].items())
    lines += ["", f"drivers left out of the annotation count: {excluded}"]
    unmodelled = ", ".join(f"{name} {count}" for name, count in first["unmodelled"].items())
    if unmodelled:
        lines.append(f"cells without timing model: {unmodelled}")
    lines.append("parasitics: " + ", ".join(f"{name} {Path(path).name}" for name, path in first["spef"].items()))
    for clock, pin in sorted(first["references"]):
        lines.append(f"port budgets of {clock} from the mean arrival, at {pin}")
    for (mode, corner), run in runs.items():
        for driver in run["unannotated_drivers"][:10]:
            lines.append(f"unannotated in {mode} at the {corner} corner: {driver}")

    lines += ["", "mean register clock arrival of core_clk, ps (from the top's mean)",
              f"{'mode':6s} {'corner':6s} {'group':10s} {'registers':>9s} {'mean':>8s} {'offset':>7s} "
              f"{'earliest':>8s} {'latest':>8s}"]
    for (mode, corner), run in runs.items():
        if mode != "func" or "top" not in run["clocks"]:
            continue
        offsets = clock_offsets(run)
        for group, (count, mean, earliest, latest) in sorted(run["clocks"].items()):
            offset = f"{offsets[group]:+7.1f}" if group in offsets else f"{'':7s}"
            lines.append(f"{mode:6s} {corner:6s} {group:10s} {count:9d} {mean:8.1f} {offset} "
                         f"{earliest:8.1f} {latest:8.1f}")
        spread = max(offsets.values()) - min(offsets.values())
        lines.append(f"{mode:6s} {corner:6s} slices spread over {spread:.1f} ps")

    for (mode, corner), run in runs.items():
        for side, check in CHECKS.items():
            lines += ["", f"worst {check} paths, {mode} at the {corner} corner"]
            for slack, start, end in sorted(run["paths"][side])[:WORST_PATHS]:
                lines.append(f"{slack:9.2f}  {start} -> {end}")
    return "\n".join(lines) + "\n"


def libraries(args, corner):
    return (args.slow_libs if corner == "slow" else args.fast_libs) + args.macro_libs


def run_all(args):
    inputs = [args.top_netlist, args.slice_netlist, args.slice_spef, *args.slow_libs, *args.fast_libs,
              *args.macro_libs, *(args.constraints / f"mre_top.{mode}.sdc" for mode in args.modes)]
    if not args.no_top_spef:
        inputs.append(args.top_spef)
    missing = [str(path) for path in inputs if path is None or not Path(path).is_file()]
    if missing:
        print(f"FAIL: missing input {', '.join(missing)}")
        return 2, {}, {}
    models = [str(path) for path in args.macro_libs if SLICE_MODEL.search(Path(path).read_text(errors="replace"))]
    if models:
        print(f"FAIL: {', '.join(models)} holds a timing model of the slice, which is read as a netlist")
        return 2, {}, {}

    args.out.mkdir(parents=True, exist_ok=True)
    waiting = list(itertools.product(args.modes, args.corners))
    running = {}
    seconds = {}
    failed = []
    while waiting or running:
        while waiting and len(running) < args.jobs:
            mode, corner = waiting.pop(0)
            stem = args.out / f"{mode}_{corner}"
            environment = dict(os.environ,
                               FLAT_MODE=mode, FLAT_CORNER=corner,
                               FLAT_LIBS=" ".join(map(str, libraries(args, corner))),
                               FLAT_TOP_NETLIST=str(args.top_netlist), FLAT_SLICE_NETLIST=str(args.slice_netlist),
                               FLAT_TOP_SPEF="" if args.no_top_spef else str(args.top_spef),
                               FLAT_SLICE_SPEF=str(args.slice_spef),
                               FLAT_SDC=str(args.constraints / f"mre_top.{mode}.sdc"),
                               FLAT_REPORT=str(stem.with_suffix(".rpt")))
            log = open(stem.with_suffix(".log"), "w")
            process = subprocess.Popen([args.sta, "-no_init", "-no_splash", "-threads", "1", "-exit", str(SCRIPT)],
                                       stdout=log, stderr=subprocess.STDOUT, env=environment)
            running[(mode, corner)] = (process, log, time.monotonic())
        time.sleep(2)
        for key, (process, log, started) in list(running.items()):
            if process.poll() is None:
                continue
            log.close()
            seconds[key] = time.monotonic() - started
            if process.returncode:
                failed.append(f"{' '.join(key)} timer exited with {process.returncode}")
            del running[key]

    runs = {}
    for mode, corner in itertools.product(args.modes, args.corners):
        try:
            runs[(mode, corner)] = read_report(args.out / f"{mode}_{corner}.rpt")
        except Unreadable as error:
            failed.append(f"{mode} {corner}: {error} (log {args.out / f'{mode}_{corner}.log'})")
    if failed:
        print("FAIL: " + "; ".join(failed))
        return 1, runs, seconds
    return 0, runs, seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", nargs="+", type=Path,
                        help="judge the reports of earlier runs instead of running the timer")
    parser.add_argument("--top-netlist", type=Path)
    parser.add_argument("--top-spef", type=Path)
    parser.add_argument("--no-top-spef", action="store_true",
                        help="development only: time the top without parasitics, which never passes")
    parser.add_argument("--slice-netlist", type=Path)
    parser.add_argument("--slice-spef", type=Path)
    parser.add_argument("--slow-libs", nargs="+", type=Path, default=[])
    parser.add_argument("--fast-libs", nargs="+", type=Path, default=[])
    parser.add_argument("--macro-libs", nargs="+", type=Path, default=[])
    parser.add_argument("--constraints", type=Path, default=ROOT / "constraints")
    parser.add_argument("--modes", nargs="+", choices=MODES, default=list(MODES))
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=list(CORNERS))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--out", type=Path, default=Path("build/flat_timing"))
    args = parser.parse_args()

    started = time.monotonic()
    if args.reports:
        runs = {}
        for path in args.reports:
            try:
                run = read_report(path)
            except Unreadable as error:
                print(f"FAIL: {error}")
                return 1
            runs[(run["mode"], run["corner"])] = run
        status, seconds = 0, {}
    else:
        status, runs, seconds = run_all(args)
        if status:
            return status

    text = summary(runs, seconds)
    reasons = [reason for run in runs.values() for reason in judge(run, not args.no_top_spef)]
    if args.no_top_spef:
        reasons.append("the top was timed without its SPEF (development run)")
    if not args.reports:
        args.out.mkdir(parents=True, exist_ok=True)
        text += f"\nwall time {(time.monotonic() - started) / 60:.1f} minutes for {len(runs)} runs\n"
        (args.out / "summary.txt").write_text(text)
    print(text, end="")
    if reasons:
        print("FAIL: " + "; ".join(reasons))
        return 1
    print(f"PASS: setup and hold met, every driver annotated and the slice clocks balanced, {len(runs)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
