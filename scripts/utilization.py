#!/usr/bin/env python3
"""Standard-cell utilization of each level's placeable area, from its DEF and the LEF views."""

import argparse
import re
import sys
from pathlib import Path

# the floorplan's target in the specification (Floorplan, Outline)
BAND_PCT = (0.0, 62.0)

SWAPPED = {"E", "W", "FE", "FW"}
STATEMENT_END = re.compile(r";\s*$")


class Unreadable(Exception):
    pass


def read_lefs(paths):
    """{master: (class, width, height)} in um, and {site: (width, height)}."""
    masters = {}
    sites = {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise Unreadable(str(error)) from None
        for kind, name, body in re.findall(r"^\s*(MACRO|SITE)\s+(\S+)(.*?)^\s*END\s+\2\b", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                continue
            width, height = float(size.group(1)), float(size.group(2))
            if kind == "SITE":
                sites[name] = (width, height)
                continue
            found = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            masters[name] = (" ".join(found.group(1).split()) if found else "CORE", width, height)
    return masters, sites


def section(lines, name):
    inside = False
    for line in lines:
        if not inside:
            inside = re.match(rf"^{name}\b", line) is not None
        elif line.startswith("END " + name):
            return
        else:
            yield line


def statements(lines):
    text = []
    for line in lines:
        text.append(line.strip())
        if STATEMENT_END.search(line):
            yield " ".join(text)
            text = []


def read_def(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(str(error)) from None
    head = "\n".join(line for line in lines[:200] if not line.startswith("ROW"))
    design = re.search(r"^DESIGN\s+(\S+)\s*;", head, re.M)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", head, re.M)
    if not design or not units:
        raise Unreadable(f"{path} has no DESIGN or UNITS line")
    scale = int(units.group(1))

    rows = []
    for line in lines:
        found = re.match(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                         r"(?:\s+STEP\s+(\d+)\s+(\d+))?", line)
        if found:
            site, x, y, across, up, step_x, step_y = found.groups()
            rows.append((site, int(x) / scale, int(y) / scale, int(across), int(up),
                         int(step_x or 0) / scale, int(step_y or 0) / scale))

    components = []
    for statement in statements(section(lines, "COMPONENTS")):
        found = re.match(r"^-\s+(\S+)\s+(\S+)", statement)
        if not found:
            continue
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        position = (int(place.group(1)) / scale, int(place.group(2)) / scale, place.group(3)) if place else None
        components.append((found.group(1), found.group(2), position))
    if not components:
        raise Unreadable(f"{path} has no COMPONENTS")
    if not rows:
        raise Unreadable(f"{path} has no ROW")
    return design.group(1), rows, components


def union_area(boxes):
    """Area covered by axis-aligned boxes, counting overlaps once."""
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def measure(def_path, masters, sites, count_taps):
    design, rows, components = read_def(def_path)

    # core as the rows' extent, and the placeable area as the rows themselves
    placeable = 0.0
    boxes = []
    for site, x, y, across, up, step_x, step_y in rows:
        if site not in sites:
            raise Unreadable(f"{def_path}: site {site} is in no LEF")
        width, height = sites[site]
        row_width = (across - 1) * step_x + width if across > 1 else width
        row_height = (up - 1) * step_y + height if up > 1 else height
        placeable += across * up * width * height
        boxes.append((x, y, x + row_width, y + row_height))
    core = (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    cells = 0.0
    taps = 0.0
    fill = 0
    macro_boxes = []
    unknown = set()
    for name, master, position in components:
        if master not in masters:
            unknown.add(master)
            continue
        kind, width, height = masters[master]
        if kind.startswith("BLOCK") or kind.startswith("PAD") or kind.startswith("RING"):
            if position is None:
                raise Unreadable(f"{def_path}: macro {name} is not placed")
            x, y, orient = position
            if orient in SWAPPED:
                width, height = height, width
            box = (max(x, core[0]), max(y, core[1]), min(x + width, core[2]), min(y + height, core[3]))
            if box[0] < box[2] and box[1] < box[3]:
                macro_boxes.append(box)
        elif kind == "CORE SPACER":
            fill += 1
        elif kind == "CORE WELLTAP" and not count_taps:
            taps += width * height
        else:
            cells += width * height
    if unknown:
        raise Unreadable(f"{def_path}: masters in no LEF: {', '.join(sorted(unknown)[:5])}")
    macros = union_area(macro_boxes)
    return {"design": design, "cells": cells, "taps": taps, "fill": fill, "core": core_area,
            "macros": macros, "macro_count": len(macro_boxes), "placeable": placeable,
            "utilization": 100.0 * cells / placeable if placeable else float("inf"),
            "with_macros": 100.0 * (cells + taps + macros) / core_area}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="defs", nargs="+", type=Path, required=True, help="DEF of each level")
    parser.add_argument("--lef", nargs="+", type=Path, required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--band", nargs=2, type=float, default=BAND_PCT, metavar=("LOW", "HIGH"),
                        help="allowed utilization in percent")
    parser.add_argument("--count-taps", action="store_true", help="count tap and end cells as standard cells")
    args = parser.parse_args()

    try:
        masters, sites = read_lefs(args.lef)
        levels = [measure(path, masters, sites, args.count_taps) for path in args.defs]
    except Unreadable as error:
        print(f"FAIL: {error}")
        return 2

    low, high = args.band
    taps = "with" if args.count_taps else "without"
    print(f"standard cells {taps} taps and end cells, no fill, over the rows left once macros and their "
          f"halos are cut out")
    print(f"{'level':12s} {'cells um2':>10s} {'rows um2':>10s} {'core um2':>10s} {'macros um2':>10s} "
          f"{'macros':>6s} {'fill':>7s} {'util':>7s} {'with macros':>11s}")
    failures = []
    for level in levels:
        print(f"{level['design']:12s} {level['cells']:10.0f} {level['placeable']:10.0f} {level['core']:10.0f} "
              f"{level['macros']:10.0f} {level['macro_count']:6d} {level['fill']:7d} {level['utilization']:6.1f}% "
              f"{level['with_macros']:10.1f}%")
        if not low <= level["utilization"] <= high:
            failures.append(f"{level['design']} at {level['utilization']:.1f}%, outside {low:g} to {high:g}%")
    print("with macros: cells, taps and macros over the core, as the floorplan is sized")

    if failures:
        print("FAIL: " + "; ".join(failures))
        return 1
    print(f"PASS: every level within {low:g} to {high:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
