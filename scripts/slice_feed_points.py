#!/usr/bin/env python3
"""Print the points where the top's M7 straps land on a slice's M6 supply pins, in slice coordinates, as TOML power sources."""

import argparse
import re
from pathlib import Path

NETS = ("VDD", "VSS")
PIN_LAYER = "M6"
FEED_LAYER = "M7"
CELL = "mre_slice"

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
RECT = re.compile(r"\+\s*RECT\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def section(lines, name):
    inside = False
    for line in lines:
        if line.startswith(name):
            inside = True
        elif line.startswith("END " + name):
            return
        elif inside:
            yield line


def statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


# strap boxes by net and layer, and M6-M7 via positions by net, in nm
def read_def(path, layers):
    lines = path.read_text().splitlines()
    scale = None
    for line in lines[:50]:
        found = re.match(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
        if found:
            scale = 1000 / int(found.group(1))
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", "\n".join(lines[:50]))
    die = tuple(round(int(value) * scale) for value in die.groups())

    via_layers = {}
    for statement in statements(section(lines, "VIAS")):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head:
            continue
        found = re.search(r"\+\s*LAYERS\s+(\S+)\s+\S+\s+(\S+)", statement)
        if found:
            via_layers[head.group(1)] = set(found.groups())
        else:
            via_layers[head.group(1)] = {layer for layer, *_ in RECT.findall(statement)}

    boxes = {(net, layer): [] for net in NETS for layer in layers}
    vias = {net: [] for net in NETS}
    for statement in statements(section(lines, "SPECIALNETS")):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head or head.group(1) not in NETS:
            continue
        net = head.group(1)
        for piece in re.split(r"\+ ROUTED|\bNEW\b|\+ FIXED|\+ COVER", statement)[1:]:
            words = piece.split()
            points = POINT.findall(piece)
            if len(words) < 2 or not points:
                continue
            (xa, ya), (xb, yb) = points[0], points[-1]
            xb = xa if xb == "*" else xb
            yb = ya if yb == "*" else yb
            xa, ya, xb, yb = (float(value) * scale for value in (xa, ya, xb, yb))

            ending = re.search(r"\)\s*(\w+)\s*;?\s*$", piece)
            if ending and ending.group(1) in via_layers:
                vias[net].append((ending.group(1), round(xb), round(yb)))

            if words[0] not in layers or len(points) != 2:
                continue
            half = int(words[1]) * scale / 2
            if xa == xb:
                box = (xa - half, min(ya, yb), xa + half, max(ya, yb))
            else:
                box = (min(xa, xb), ya - half, max(xa, xb), ya + half)
            boxes[(net, words[0])].append(tuple(round(value) for value in box))
        for layer, *corners in RECT.findall(statement):
            if layer in layers:
                boxes[(net, layer)].append(tuple(round(int(value) * scale) for value in corners))

    landings = {net: {(x, y) for name, x, y in vias[net] if via_layers.get(name, set()) >= {PIN_LAYER, FEED_LAYER}}
                for net in NETS}
    return lines, scale, die, boxes, landings


def placements(lines, scale):
    found = []
    for statement in statements(section(lines, "COMPONENTS")):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s*(?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        if match and match.group(2) == CELL:
            name, _, x, y, orient = match.groups()
            if orient != "N":
                raise SystemExit(f"{name} is placed {orient}; only R0 placements are handled")
            found.append((name, round(int(x) * scale), round(int(y) * scale)))
    return found


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# a crossing is the centre of the overlap of an M7 strap and an M6 pin strap
def crossings(feeds, pins, origin):
    ox, oy = origin
    found = set()
    for fx0, fy0, fx1, fy1 in feeds:
        feed = (fx0 - ox, fy0 - oy, fx1 - ox, fy1 - oy)
        for pin in pins:
            if overlap(feed, pin):
                x0, y0 = max(feed[0], pin[0]), max(feed[1], pin[1])
                x1, y1 = min(feed[2], pin[2]), min(feed[3], pin[3])
                found.add(((x0 + x1) // 2, (y0 + y1) // 2))
    return found


def um(value):
    return f"{value / 1000:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-def", type=Path, default=Path("build/mre_top/placed.def"))
    parser.add_argument("--slice-def", type=Path, default=Path("build/mre_slice/final/mre_slice.def"))
    args = parser.parse_args()

    top_lines, top_scale, _, top_boxes, landings = read_def(args.top_def, {FEED_LAYER})
    _, _, slice_die, slice_boxes, _ = read_def(args.slice_def, {PIN_LAYER})
    instances = placements(top_lines, top_scale)
    if not instances:
        raise SystemExit(f"no {CELL} instances in {args.top_def}")

    # points per placement, checked against the top's M6-M7 vias
    points = {}
    for name, x, y in instances:
        points[name] = {}
        for net in NETS:
            pins = slice_boxes[(net, PIN_LAYER)]
            if not pins:
                raise SystemExit(f"no {PIN_LAYER} straps of {net} in {args.slice_def}")
            found = crossings(top_boxes[(net, FEED_LAYER)], pins, (x, y))
            vias = {(vx - x, vy - y) for vx, vy in landings[net]
                    if slice_die[0] <= vx - x <= slice_die[2] and slice_die[1] <= vy - y <= slice_die[3]}
            if found != vias:
                raise SystemExit(f"{name} {net}: {len(found)} crossings but {len(vias)} {PIN_LAYER}-{FEED_LAYER} vias; "
                                 f"crossings without a via: {len(found - vias)}, vias off a crossing: {len(vias - found)}")
            points[name][net] = found

    # Every placement should give the same points when the slice origins sit
    # on the M7 pitch. Otherwise the placement with the fewest points is used,
    # because its pins are fed worst.
    first = instances[0][0]
    same = all(points[name] == points[first] for name, *_ in instances)
    if same:
        chosen = first
        note = f"all {len(instances)} placements give the same points"
    else:
        chosen = min(points, key=lambda name: (sum(len(points[name][net]) for net in NETS), name))
        note = f"placements differ and {chosen} has the fewest points"

    print(f"# {note}: {len(points[chosen]['VDD'])} VDD and {len(points[chosen]['VSS'])} VSS landings "
          f"of {FEED_LAYER} on {PIN_LAYER}, from {args.top_def.name} and {args.slice_def.name}")
    for name, x, y in instances:
        counts = ", ".join(f"{len(points[name][net])} {net}" for net in NETS)
        print(f"# {name} at ({um(x)}, {um(y)}): {counts}")
    print("[power]")
    for net in NETS:
        rows = {}
        for x, y in sorted(points[chosen][net], key=lambda point: (point[1], point[0])):
            rows.setdefault(y, []).append(f'["{PIN_LAYER}", {um(x)}, {um(y)}]')
        print(f"sources.{net} = [")
        for row in rows.values():
            print("  " + ", ".join(row) + ",")
        print("]")


if __name__ == "__main__":
    main()
