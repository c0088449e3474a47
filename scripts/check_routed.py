#!/usr/bin/env python3
"""Slack and router DRC of a routed level against the pending list."""

import argparse
import re
import sys
from pathlib import Path

SLACK_ROW = re.compile(r"^(\w+)\s+(setup|hold)\s+(-?[\d.]+|inf|-inf)\s+(-?[\d.]+)\s+(\d+)\s*$")
VIOLATION = re.compile(r"^\s*violation type", re.M)


def pending_rows(path, level):
    rows = set()
    for line in Path(path).read_text().splitlines():
        name = line.split()[0] if line.strip() else ""
        if name.startswith(level + ":"):
            rows.add(name.split(":", 1)[1])
    return rows


def slack_rows(path):
    text = Path(path).read_text()
    block = re.search(r"^corner check .*?\n(.*?)(?:\n\s*\n|\Z)", text, re.M | re.S)
    if not block:
        raise ValueError(f"{path}: no slack table")
    rows = []
    for line in block.group(1).splitlines():
        match = SLACK_ROW.match(line)
        if not match:
            raise ValueError(f"{path}: unparsed line {line!r}")
        corner, check, worst, total, failing = match.groups()
        rows.append((corner, check, float(worst), float(total), int(failing)))
    checks = {(corner, check) for corner, check, *_ in rows}
    if not {"setup", "hold"} <= {check for _, check in checks} or len(checks) < 4:
        raise ValueError(f"{path}: setup and hold at two corners expected, found {sorted(checks)}")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--summary", required=True, help="final stage summary with the slack table")
    parser.add_argument("--drc", required=True, help="DRC report of the last detailed route")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    try:
        open_rows = pending_rows(args.pending, args.level)
        rows = slack_rows(args.summary)
        drc_text = Path(args.drc).read_text()
    except (OSError, ValueError) as error:
        print(f"FAIL  {args.level}: {error}")
        return 1

    failed = False
    for corner, check, worst, total, failing in rows:
        listed = "slack" in open_rows
        verdict = "pass" if worst >= 0 else ("pending" if listed else "FAIL")
        failed |= verdict == "FAIL"
        print(f"{verdict:8s}{args.level} {check} at {corner}: worst {worst:+.1f} ps, "
              f"total {total:.1f} ps, {failing} ends")

    violations = len(VIOLATION.findall(drc_text))
    listed = bool({"drc", "routing"} & open_rows)
    verdict = "pass" if violations == 0 else ("pending" if listed else "FAIL")
    failed |= verdict == "FAIL"
    print(f"{verdict:8s}{args.level} router DRC: {violations} violations in {args.drc}")

    print(f"{'FAIL' if failed else 'PASS'}  {args.level} routed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
