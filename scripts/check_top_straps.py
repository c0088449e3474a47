#!/usr/bin/env python3
"""Check the top's M9 straps beside each bump column and their feeds from the pads."""

import argparse
import re
import sys
from pathlib import Path

STRAP_PITCH_UM = 3.0
GROUP_OFFSET_UM = 13.5
BAR_UM = 1.8
PAD_UM = 16.0
STRAP_MIN_UM = 50.0
TOLERANCE_UM = 0.01
BARS_PER_PAD = 5
LAYER = "M9"
NETS = ("VDD", "VSS")
GROUP_SIDE = {"VDD": -1, "VSS": 1}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}

# SHAPE, STYLE and MASK belong to the wire they follow; every other
# "+ KEYWORD" and each NEW starts a new piece of the net
PIECE = re.compile(r"\bNEW\b|\+\s*(?!(?:SHAPE|STYLE|MASK)\b)([A-Z]+)\b")
RECT = re.compile(r"^\s*(\S+)\s*(?:\+\s*MASK\s+\d+\s*)?"
                  r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*$")
INTEGER = re.compile(r"-?\d+$")


class DefError(Exception):
    pass


def close(a, b):
    return abs(a - b) <= TOLERANCE_UM


def wire_boxes(body, units, where):
    words = body.replace("(", " ( ").replace(")", " ) ").split()
    if len(words) < 2 or not INTEGER.match(words[1]) or int(words[1]) < 0:
        raise DefError(f"{where}: no width")
    half = int(words[1]) / 2
    rest = words[2:]

    # wire options
    while rest[:1] == ["+"]:
        if len(rest) < 3 or rest[1] not in ("SHAPE", "STYLE", "MASK"):
            raise DefError(f"{where}: unknown wire option")
        rest = rest[3:]

    # points, then at most one via
    points = []
    via = None
    while rest:
        if rest[0] == "MASK" and len(rest) > 1 and INTEGER.match(rest[1]):
            rest = rest[2:]
        elif rest[0] == "(" and via is None:
            if ")" not in rest:
                raise DefError(f"{where}: unclosed point")
            end = rest.index(")")
            values = rest[1:end]
            rest = rest[end + 1:]
            if len(values) not in (2, 3) or not all(INTEGER.match(v) or (v == "*" and points) for v in values[:2]):
                raise DefError(f"{where}: bad point ( {' '.join(values)} )")
            if len(values) == 3 and not INTEGER.match(values[2]):
                raise DefError(f"{where}: bad extension in ( {' '.join(values)} )")
            x, y = (points[-1][i] if v == "*" else int(v) for i, v in enumerate(values[:2]))
            points.append((x, y, int(values[2]) if len(values) == 3 else 0))
        elif points and via is None and re.match(r"[A-Za-z_]\S*$", rest[0]):
            via = rest[0]
            rest = rest[2:] if rest[1:2] and rest[1] in ORIENTATIONS else rest[1:]
        else:
            raise DefError(f"{where}: unexpected '{rest[0]}'")
    if not points or (len(points) == 1 and via is None):
        raise DefError(f"{where}: no segment")

    boxes = []
    for (xa, ya, ea), (xb, yb, eb) in zip(points, points[1:]):
        if half == 0 or (xa == xb) == (ya == yb):
            raise DefError(f"{where}: segment ( {xa} {ya} ) ( {xb} {yb} ) is not a bar")
        if xa == xb:
            (low, low_ext), (high, high_ext) = sorted([(ya, ea), (yb, eb)])
            boxes.append((xa - half, low - low_ext, xa + half, high + high_ext))
        else:
            (low, low_ext), (high, high_ext) = sorted([(xa, ea), (xb, eb)])
            boxes.append((low - low_ext, ya - half, high + high_ext, ya + half))
    return [tuple(value / units for value in box) for box in boxes]


def m9_shapes(text):
    text = re.sub(r"#[^\n]*", "", text)
    units = re.search(r"\bUNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    if not units or int(units.group(1)) == 0:
        raise DefError("no UNITS DISTANCE MICRONS")
    units = int(units.group(1))
    section = re.search(r"^\s*SPECIALNETS\b.*?;(.*?)^\s*END\s+SPECIALNETS\b", text, re.M | re.S)
    if not section:
        raise DefError("no SPECIALNETS section")

    shapes = {net: [] for net in NETS}
    for statement in re.finditer(r"[^;]+", section.group(1)):
        body_text = statement.group()
        head = re.match(r"\s*-\s+(\S+)", body_text)
        if not head or head.group(1) not in NETS:
            continue
        net = head.group(1)
        marks = list(PIECE.finditer(body_text))
        for mark, after in zip(marks, marks[1:] + [None]):
            body = body_text[mark.end():after.start() if after else None]
            keyword = mark.group(1) or "NEW"
            if keyword == "SHIELD":
                body = body.split(None, 1)[1] if len(body.split()) > 1 else ""
            elif keyword not in ("NEW", "ROUTED", "FIXED", "COVER", "RECT", "POLYGON"):
                continue
            if body.split()[:1] != [LAYER]:
                continue
            line = text.count("\n", 0, section.start(1) + statement.start() + mark.start()) + 1
            where = f"line {line}, {net} {' '.join((mark.group() + ' ' + body).split())}"
            if keyword == "POLYGON":
                raise DefError(f"{where}: {LAYER} polygons are not read")
            if keyword == "RECT":
                match = RECT.match(body)
                if not match:
                    raise DefError(f"{where}: bad rectangle")
                x0, y0, x1, y1 = (int(value) / units for value in match.groups()[1:])
                shapes[net].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            else:
                shapes[net].extend(wire_boxes(body, units, where))
    return shapes


def sort_shapes(shapes):
    straps, pad_bars, bridges, findings = [], [], [], []
    for net in NETS:
        for x0, y0, x1, y1 in shapes[net]:
            width, height = x1 - x0, y1 - y0
            if close(width, BAR_UM) and height > STRAP_MIN_UM:
                straps.append((net, (x0 + x1) / 2, y0, y1))
            elif close(width, BAR_UM) and close(height, PAD_UM):
                pad_bars.append((net, (x0 + x1) / 2, y0, y1))
            elif close(height, BAR_UM):
                bridges.append((net, x0, y0, x1, y1))
            else:
                findings.append(f"odd shape: {net} {LAYER} ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f}) um "
                                f"is neither a strap nor a pad bar")
    return straps, pad_bars, bridges, findings


def group_pads(pad_bars):
    rows = {}
    for net, x, y0, y1 in pad_bars:
        rows.setdefault((net, round(y0, 4), round(y1, 4)), []).append(x)

    pads, findings = [], []
    for (net, y0, y1), xs in sorted(rows.items()):
        xs.sort()
        groups = [[xs[0]]]
        for x in xs[1:]:
            if x - groups[-1][0] > PAD_UM - BAR_UM + TOLERANCE_UM:
                groups.append([])
            groups[-1].append(x)
        for group in groups:
            centre = ((group[0] + group[-1]) / 2, (y0 + y1) / 2)
            if len(group) == BARS_PER_PAD:
                pads.append((net, *centre))
            else:
                findings.append(f"odd pad: {net} pad at ({centre[0]:.3f}, {centre[1]:.3f}) um "
                                f"has {len(group)} north-south bars, not {BARS_PER_PAD}")
    return pads, findings


def distinct(values):
    found = []
    for value in sorted(values):
        if not found or not close(value, found[-1]):
            found.append(value)
    return found


def check(shapes, pitch, offset):
    straps, pad_bars, bridges, findings = sort_shapes(shapes)
    pads, pad_findings = group_pads(pad_bars)
    findings += pad_findings
    for net in NETS:
        if not any(pad[0] == net for pad in pads):
            raise DefError(f"no {net} pads on {LAYER}")
        if not any(strap[0] == net for strap in straps):
            raise DefError(f"no {net} straps on {LAYER}")

    columns = distinct(x for _net, x, _y in pads)
    strap_xs = {net: distinct(x for strap_net, x, _y0, _y1 in straps if strap_net == net) for net in NETS}

    # groups beside each column
    reach = pitch + BAR_UM
    for column in columns:
        for net in NETS:
            centre = column + GROUP_SIDE[net] * offset
            expected = [centre - pitch, centre, centre + pitch]
            for x in expected:
                if not any(close(x, strap) for strap in strap_xs[net]):
                    findings.append(f"missing: {net} strap at x = {x:.3f} um beside column x = {column:.3f} um")
            for x in strap_xs[net]:
                if abs(x - centre) < reach and not any(close(x, place) for place in expected):
                    findings.append(f"stray: {net} strap at x = {x:.3f} um in the {net} group "
                                    f"of column x = {column:.3f} um")
            other = NETS[1 - NETS.index(net)]
            for x in strap_xs[other]:
                if abs(x - centre) < reach:
                    findings.append(f"short: {other} strap at x = {x:.3f} um in the {net} group "
                                    f"of column x = {column:.3f} um")

    # pad feeds
    for net, x, y0, y1 in straps:
        if not any(bridge_net == net and left - TOLERANCE_UM <= x <= right + TOLERANCE_UM
                   and bottom >= y0 - TOLERANCE_UM and top <= y1 + TOLERANCE_UM
                   for bridge_net, left, bottom, right, top in bridges):
            findings.append(f"unreached: {net} strap at x = {x:.3f} um (y {y0:.3f} to {y1:.3f} um) "
                            f"is crossed by no {net} pad bar")

    # overlaps with the other net
    for net, x, y0, y1 in straps:
        other = NETS[1 - NETS.index(net)]
        hits = [box for box in shapes[other]
                if box[0] < x + BAR_UM / 2 - TOLERANCE_UM and box[2] > x - BAR_UM / 2 + TOLERANCE_UM
                and box[1] < y1 - TOLERANCE_UM and box[3] > y0 + TOLERANCE_UM]
        if hits:
            x0, hit_y0, x1, hit_y1 = hits[0]
            findings.append(f"short: {net} strap at x = {x:.3f} um overlaps {len(hits)} {other} {LAYER} shapes, "
                            f"first ({x0:.3f}, {hit_y0:.3f}) to ({x1:.3f}, {hit_y1:.3f}) um")

    counts = {net: (len(strap_xs[net]), sum(pad[0] == net for pad in pads)) for net in NETS}
    return columns, counts, findings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--strap-pitch", type=float, default=STRAP_PITCH_UM, help="um between straps of a group")
    parser.add_argument("--group-offset", type=float, default=GROUP_OFFSET_UM,
                        help="um from a bump column to the centre of each net's group")
    args = parser.parse_args()
    if args.strap_pitch <= BAR_UM or args.group_offset <= 0:
        parser.error("the strap pitch must exceed the bar width and the group offset must be positive")

    try:
        shapes = m9_shapes(args.def_file.read_text())
        columns, counts, findings = check(shapes, args.strap_pitch, args.group_offset)
    except (OSError, UnicodeDecodeError, DefError) as error:
        print(f"error: {args.def_file}: {error}", file=sys.stderr)
        return 2

    for finding in findings:
        print(finding)
    print(f"{len(columns)} columns; straps {', '.join(f'{net} {counts[net][0]}' for net in NETS)}; "
          f"pads {', '.join(f'{net} {counts[net][1]}' for net in NETS)}; findings {len(findings)}")
    print("FAIL" if findings else "PASS")
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main())
