#!/usr/bin/env python3
"""Combined static drop per rail, from the bumps through the top and a slice, at 1.25 times peak power."""

import argparse
import re
import sys
from pathlib import Path

NETS = ("VDD", "VSS")
LIMIT_PCT = 3.0
ROW = re.compile(r"^(\S+)\s+(VDD|VSS)\s+(-?[\d.]+)\s+(-?[\d.]+)%\s+([\d.]+)%\s+(.*)$")


class Unreadable(Exception):
    pass


def worst_drops(path, level):
    """{net: (mV, percent, where)} from a drop map's summary."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(str(error)) from None
    found = {}
    for line in lines[2:]:
        if not line.strip():
            continue
        match = ROW.match(line)
        if not match or match.group(1) != level:
            raise Unreadable(f"{path}: unparsed line: {line}")
        found[match.group(2)] = (float(match.group(3)), float(match.group(4)), match.group(6))
    missing = [net for net in NETS if net not in found]
    if missing:
        raise Unreadable(f"{path}: no drop of {', '.join(missing)} for {level}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", type=Path, required=True, help="summary of the top's map")
    parser.add_argument("--slice", type=Path, required=True, help="summary of the slice's map")
    parser.add_argument("--limit-pct", type=float, default=LIMIT_PCT)
    args = parser.parse_args()

    try:
        top = worst_drops(args.top, "mre_top")
        block = worst_drops(args.slice, "mre_slice")
    except Unreadable as error:
        print(f"FAIL  {error}")
        return 1

    # The top's worst point and the slice's worst point are added, which
    # bounds the drop at every slice cell from above.
    failures = 0
    print("rail  top %    slice %  combined %  limit")
    for net in NETS:
        combined = top[net][1] + block[net][1]
        print(f"{net:4s} {top[net][1]:6.3f}   {block[net][1]:6.3f}   {combined:8.3f}   {args.limit_pct:5.2f}%")
        if combined > args.limit_pct:
            failures += 1
            print(f"FAIL  {net} drops {combined:.3f}% from the bumps to a slice cell, over {args.limit_pct:g}%")
    if failures:
        return 1
    print(f"PASS  combined drop of both rails within {args.limit_pct:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
