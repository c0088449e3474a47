#!/usr/bin/env python3
"""Print the bump pads of the top's DEF as the sign-off's power sources, in TOML."""

import argparse
import math
import re
from pathlib import Path

PAD_UM = 16.0
BAR_UM = 1.8
LAYER = "M9"
NETS = ("VDD", "VSS")

# A pad is five north-south bars crossed by five east-west ones, and the
# bump contacts the whole pad. Each north-south bar is fed at one point,
# between two crossing bars, so that the point lies on that bar alone.
POINT_OFFSET_UM = -(PAD_UM - BAR_UM) / 8

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def pads(text):
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    section = re.search(r"^SPECIALNETS\b(.*?)^END SPECIALNETS", text, re.M | re.S).group(1)
    found = {net: set() for net in NETS}
    for statement in section.split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head or head.group(1) not in NETS:
            continue
        boxes = []
        for piece in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
            words = piece.split()
            points = POINT.findall(piece)
            if len(words) < 2 or words[0] != LAYER or len(points) != 2:
                continue
            half = int(words[1]) / 2
            (xa, ya), (xb, yb) = points
            xb = xa if xb == "*" else xb
            yb = ya if yb == "*" else yb
            xa, ya, xb, yb = (float(value) for value in (xa, ya, xb, yb))
            if xa == xb:
                boxes.append((xa - half, min(ya, yb), xa + half, max(ya, yb)))
            else:
                boxes.append((min(xa, xb), ya - half, max(xa, xb), ya + half))
        for layer, *corners in re.findall(
                r"\+\s*RECT\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            if layer == LAYER:
                boxes.append(tuple(float(value) for value in corners))
        for x0, y0, x1, y1 in boxes:
            if abs((x1 - x0) / units - BAR_UM) < 1e-3 and abs((y1 - y0) / units - PAD_UM) < 1e-3:
                found[head.group(1)].add(((x0 + x1) / 2 / units, (y0 + y1) / 2 / units + POINT_OFFSET_UM))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--along-bars", action="store_true",
                        help="points a bar's width apart along each bar, for a solver fed at squares")
    args = parser.parse_args()

    found = pads(args.def_file.read_text())
    for net in NETS:
        if not found[net]:
            raise SystemExit(f"no {PAD_UM:g} um {LAYER} pad bars of {net} in {args.def_file}")

    print(f"# {len(found['VDD'])} VDD and {len(found['VSS'])} VSS pad bars of {args.def_file.name}")
    print("[power]")
    for net in NETS:
        points = sorted(found[net])
        if args.along_bars:
            count = math.ceil(PAD_UM / BAR_UM)
            pitch = (PAD_UM - BAR_UM) / (count - 1)
            points = [(x, y - POINT_OFFSET_UM - PAD_UM / 2 + BAR_UM / 2 + pitch * step) for x, y in points
                      for step in range(count)]
        print(f"sources.{net} = [")
        for x, y in points:
            print(f'  ["{LAYER}", {x:.3f}, {y:.3f}],')
        print("]")


if __name__ == "__main__":
    main()
