#!/usr/bin/env python3
"""The layout flow's estimate of each slice's mean register clock arrival, read on the routed top at the
slow corner, against the mean that flat timing measured, split into the clock pin's arrival and the
insertion delay inside the slice."""
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "slice_clock_offset.tcl"
NUMBER = r"-?\d+(?:\.\d+)?"
SLICE_LINE = re.compile(r"^slice (\S+) pin ({n}) slew ({n}) shortest ({n}) longest ({n}) model_mean ({n}) "
                        r"flat_mean ({n}) flat_earliest ({n}) flat_latest ({n})$".format(n=NUMBER))


class Unreadable(Exception):
    pass


def read_report(path):
    """Every line is one of the three kinds, or a comment after '#', and the last is 'end'."""
    try:
        lines = [line.strip() for line in Path(path).read_text().splitlines()
                 if line.strip() and not line.lstrip().startswith("#")]
    except OSError as error:
        raise Unreadable(str(error)) from None
    if not lines or lines[-1] != "end":
        raise Unreadable(f"{path} has no end line, so the run stopped early")
    top = None
    slices = {}
    for line in lines[:-1]:
        words = line.split()
        match = SLICE_LINE.match(line)
        if words[0] == "top_mean" and len(words) == 2 and re.fullmatch(NUMBER, words[1]):
            top = float(words[1])
        elif match:
            name, *figures = match.groups()
            keys = ("pin", "slew", "shortest", "longest", "model_mean", "flat_mean", "flat_earliest", "flat_latest")
            slices[name] = dict(zip(keys, map(float, figures)))
        else:
            raise Unreadable(f"{path}: unparsed line: {line}")
    if top is None or not slices:
        raise Unreadable(f"{path}: no {'top mean' if top is None else 'slice'} line")
    return top, slices


def summary(top, slices):
    lines = ["slice clock estimate against flat timing, slow corner, ps",
             f"top registers' mean clock arrival read flat: {top:.1f}",
             f"{'slice':9s} {'pin':>7s} {'slew':>6s} {'model':>7s} {'estimate':>8s} {'flat':>7s} {'offset':>7s} "
             f"{'inside':>7s} {'excess':>7s} {'shortest':>8s} {'longest':>8s} {'earliest':>8s} {'latest':>8s}"]
    for name, s in sorted(slices.items()):
        estimate = s["pin"] + s["model_mean"]
        inside = s["flat_mean"] - s["pin"]
        lines.append(f"{name:9s} {s['pin']:7.1f} {s['slew']:6.1f} {s['model_mean']:7.1f} {estimate:8.1f} "
                     f"{s['flat_mean']:7.1f} {s['flat_mean'] - estimate:+7.1f} {inside:7.1f} "
                     f"{s['model_mean'] - inside:+7.1f} {s['shortest']:8.1f} {s['longest']:8.1f} "
                     f"{s['flat_earliest'] - s['pin']:8.1f} {s['flat_latest'] - s['pin']:8.1f}")
    lines += ["",
              "pin: rising arrival at the slice's clock pin in the top with the slice's model, midway between",
              "early and late; model: the model's mean insertion delay at the pin's slew, midway between its",
              "shortest and longest clock tree path; estimate: pin plus model; flat: the registers' mean read",
              "flat; offset: flat less estimate; inside: the registers' mean insertion read flat, flat less pin;",
              "excess: model less inside; earliest and latest: the registers read flat, less pin."]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", type=Path, help="summarize an earlier run's report instead of running the timer")
    parser.add_argument("--top-netlist", type=Path)
    parser.add_argument("--top-spef", type=Path)
    parser.add_argument("--sdc", type=Path)
    parser.add_argument("--model", type=Path)
    parser.add_argument("--flat-report", type=Path)
    parser.add_argument("--libs", nargs="+", type=Path, default=[])
    parser.add_argument("--out", type=Path)
    parser.add_argument("--sta", default="sta")
    args = parser.parse_args()

    report = args.report
    if report is None:
        inputs = [args.top_netlist, args.top_spef, args.sdc, args.model, args.flat_report, *args.libs]
        missing = [str(path) for path in inputs if path is None or not Path(path).is_file()]
        if missing or not args.libs or args.out is None:
            print(f"FAIL: missing input {', '.join(missing) or '--libs or --out'}")
            return 2
        args.out.mkdir(parents=True, exist_ok=True)
        report = args.out / "slice_clock_offset.rpt"
        environment = dict(os.environ, OFFSET_LIBS=" ".join(map(str, args.libs)), OFFSET_MODEL=str(args.model),
                           OFFSET_TOP_NETLIST=str(args.top_netlist), OFFSET_TOP_SPEF=str(args.top_spef),
                           OFFSET_SDC=str(args.sdc), OFFSET_FLAT_REPORT=str(args.flat_report),
                           OFFSET_REPORT=str(report))
        with open(args.out / "slice_clock_offset.log", "w") as log:
            code = subprocess.call([args.sta, "-no_init", "-no_splash", "-threads", "1", "-exit", str(SCRIPT)],
                                   stdout=log, stderr=subprocess.STDOUT, env=environment)
        if code:
            print(f"FAIL: the timer exited with {code} (log {args.out / 'slice_clock_offset.log'})")
            return 1
    try:
        top, slices = read_report(report)
    except Unreadable as error:
        print(f"FAIL: {error}")
        return 1
    text = summary(top, slices)
    if args.out is not None:
        (args.out / "slice_clock_offset.txt").write_text(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
