#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

LAYERS = {"M5": "x", "M6": "y"}
NETS = ("VDD", "VSS")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def def_units(text):
    return int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))


# a strap as (net, layer, centre across it, width, low end, high end), in nm
def strap(net, layer, x0, y0, x1, y1):
    if LAYERS[layer] == "x":
        return (net, layer, (x0 + x1) // 2, x1 - x0, y0, y1)
    return (net, layer, (y0 + y1) // 2, y1 - y0, x0, x1)


def def_straps(text):
    scale = 1000 / def_units(text)
    section = re.search(r"^SPECIALNETS\b(.*?)^END SPECIALNETS", text, re.M | re.S).group(1)
    found = []
    for statement in section.split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head or head.group(1) not in NETS:
            continue
        net = head.group(1)
        for piece in re.split(r"\+ ROUTED|\bNEW\b|\+ FIXED|\+ COVER", statement)[1:]:
            words = piece.split()
            if len(words) < 2 or words[0] not in LAYERS:
                continue
            layer = words[0]
            points = POINT.findall(piece)
            if len(points) != 2 or re.search(r"\)\s*\w+\s*$", piece.strip()):
                continue
            half = int(words[1]) / 2
            (xa, ya), (xb, yb) = points
            xb = xa if xb == "*" else xb
            yb = ya if yb == "*" else yb
            xa, ya, xb, yb = (float(value) for value in (xa, ya, xb, yb))
            if xa == xb:
                box = (xa - half, min(ya, yb), xa + half, max(ya, yb))
            else:
                box = (min(xa, xb), ya - half, max(xa, xb), ya + half)
            found.append(strap(net, layer, *(round(value * scale) for value in box)))
        for layer, x0, y0, x1, y1 in re.findall(
                r"\+\s*RECT\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            if layer in LAYERS:
                found.append(strap(net, layer, *(round(int(v) * scale) for v in (x0, y0, x1, y1))))
    return found


def def_origin(text):
    scale = 1000 / def_units(text)
    x, y = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()
    return round(int(x) * scale), round(int(y) * scale)


def lef_straps(text):
    found = []
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        if pin.group(1) not in NETS:
            continue
        layer = None
        for line in pin.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer in LAYERS:
                x0, y0, x1, y1 = (round(float(value) * 1000) for value in words[1:5])
                found.append(strap(pin.group(1), layer, x0, y0, x1, y1))
    return found


def slice_straps(path):
    text = path.read_text()
    if path.suffix == ".lef":
        straps = lef_straps(text)
        origin = (0, 0)
    else:
        straps = def_straps(text)
        origin = def_origin(text)
    moved = []
    for net, layer, centre, width, low, high in straps:
        shift = origin[0] if LAYERS[layer] == "x" else origin[1]
        along = origin[1] if LAYERS[layer] == "x" else origin[0]
        moved.append((net, layer, centre - shift, width, low - along, high - along))
    return moved


def placements(text, master):
    scale = 1000 / def_units(text)
    section = re.search(r"^COMPONENTS\b(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    found = []
    for name, x, y, orient in re.findall(
            rf"-\s+(\S+)\s+{master}\b[^;]*?\+\s*(?:FIXED|PLACED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)",
            section):
        found.append((name, round(int(x) * scale), round(int(y) * scale), orient))
    return sorted(found)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-def", type=Path, required=True)
    parser.add_argument("--slice", type=Path, required=True,
                        help="the slice's DEF (M5 and M6 straps) or its LEF (M6 supply pins only)")
    parser.add_argument("--master", default="mre_slice")
    args = parser.parse_args()

    top_text = args.top_def.read_text()
    top = {}
    for net, layer, centre, width, low, high in def_straps(top_text):
        top.setdefault((net, layer, centre, width), []).append((low, high))
    inside = slice_straps(args.slice)
    slices = placements(top_text, args.master)
    if not slices:
        sys.exit(f"no instance of {args.master} in {args.top_def}")
    if not inside:
        sys.exit(f"no M5 or M6 supply straps in {args.slice}")
    layers = sorted({layer for _net, layer, *_rest in inside})
    if args.slice.suffix == ".lef":
        print("note: the slice LEF gives its M6 supply pins alone, so its M5 straps are not checked")

    misses = 0
    for name, x, y, orient in slices:
        if orient != "N":
            print(f"{name}: orientation {orient}, only R0 (N) is allowed")
            misses += 1
            continue
        for net, layer, centre, width, low, high in inside:
            across, along = (x, y) if LAYERS[layer] == "x" else (y, x)
            key = (net, layer, centre + across, width)
            start, end = low + along, high + along
            outside = [span for span in top.get(key, []) if span[1] <= start or span[0] >= end]
            if not outside:
                axis = LAYERS[layer]
                print(f"{name}: {net} {layer} strap at {axis} = {(centre + across) / 1000:.3f} um "
                      f"(width {width / 1000:.3f}) continues no top strap")
                misses += 1
        print(f"{name} at ({x / 1000:.3f}, {y / 1000:.3f}) um: "
              f"{len(inside)} straps on {' and '.join(layers)} checked")

    if misses:
        print(f"FAIL: {misses} misses")
        sys.exit(1)
    print(f"PASS: every slice strap continues a top strap in all {len(slices)} placements")


if __name__ == "__main__":
    main()
