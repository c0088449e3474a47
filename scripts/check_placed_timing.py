#!/usr/bin/env python3
import argparse
import re
import sys


def read_pending(path):
    rows = {}
    try:
        lines = open(path).read().splitlines()
    except FileNotFoundError:
        return rows
    for line in lines:
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key, _, reason = line.strip().partition(" ")
        rows[key] = reason.strip()
    return rows


def read_report(path):
    figures = {}
    for line in open(path):
        match = re.match(r"^(setup_wns|setup_tns|failing)\s+(-?[0-9.]+)", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    missing = {"setup_wns", "setup_tns", "failing"} - figures.keys()
    if missing:
        raise ValueError(f"{path}: no {', '.join(sorted(missing))} line")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    try:
        figures = read_report(args.report)
    except (OSError, ValueError) as error:
        print(f"FAIL  {args.level}: {error}")
        return 1

    key = f"placed-setup-{args.level}"
    summary = (f"WNS {figures['setup_wns']:.1f} ps, TNS {figures['setup_tns']:.1f} ps, "
               f"{figures['failing']:.0f} failing endpoints")
    if figures["setup_wns"] >= 0.0:
        print(f"PASS  {args.level}: placed setup met, {summary}")
        return 0

    # a negative slack passes only while the pending list carries it
    pending = read_pending(args.pending)
    if key in pending:
        print(f"OPEN  {args.level}: {summary}, listed as {key}: {pending[key]}")
        return 0
    print(f"FAIL  {args.level}: {summary}, and {args.pending} has no row {key}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
