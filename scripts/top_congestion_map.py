#!/usr/bin/env python3
"""Draw the global router's overflow over a placed DEF as a PNG: cells in grey, macros outlined, overflow in red."""

import argparse
import re
import struct
import zlib
from pathlib import Path

POINT = r"\(\s*(-?[\d.]+)\s*,?\s+(-?[\d.]+)\s*\)"


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            block = re.search(r"CLASS\s+BLOCK", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)), bool(block))
    return sizes


def placed(def_text, sizes):
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", def_text).group(1))
    die = [int(value) / units for value in re.search(rf"DIEAREA\s*{POINT}\s*{POINT}", def_text).groups()]
    section = re.search(r"^COMPONENTS\b(.*?)^END COMPONENTS", def_text, re.M | re.S).group(1)
    boxes = []
    for master, x, y, orient in re.findall(
            rf"-\s+\S+\s+(\S+)[^;]*?\+\s*(?:PLACED|FIXED|FIRM)\s*{POINT}\s*(\w+)", section):
        if master not in sizes:
            continue
        width, height, block = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(x) / units, int(y) / units
        boxes.append((x, y, x + width, y + height, block))
    return die, boxes


# gcell edges over capacity, as (tracks over, box), one entry of the report each
def overflow(report_text):
    found = []
    for entry in report_text.split("violation type:")[1:]:
        over = re.search(r"congestion:(\d+)", entry)
        where = re.search(rf"bbox = {POINT} - {POINT}", entry)
        if over and where:
            found.append((int(over.group(1)), *(float(value) for value in where.groups())))
    return found


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--report", type=Path, required=True, help="the router's congestion report")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--png", type=Path, required=True)
    parser.add_argument("--width", type=int, default=800, help="picture width in pixels")
    args = parser.parse_args()

    die, boxes = placed(args.def_file.read_text(), lef_sizes(args.lef))
    scale = args.width / (die[2] - die[0])
    width = args.width
    height = round((die[3] - die[1]) * scale)

    # pixel columns or rows [first, last) that a span in microns covers, at least one
    def span(low, high, origin, limit):
        first = min(limit - 1, max(0, int((low - origin) * scale)))
        last = min(limit, max(first + 1, int((high - origin) * scale)))
        return first, last

    # cell area and overflow per pixel
    fill = [0.0] * (width * height)
    heat = [0.0] * (width * height)
    outlines = []
    for x0, y0, x1, y1, block in boxes:
        if block:
            outlines.append((x0, y0, x1, y1))
            continue
        left, right = span(x0, x1, die[0], width)
        bottom, top = span(y0, y1, die[1], height)
        share = (x1 - x0) * (y1 - y0) * scale * scale / max(1, (right - left) * (top - bottom))
        for py in range(bottom, top):
            for px in range(left, right):
                fill[py * width + px] += share
    edges = overflow(args.report.read_text())
    for over, x0, y0, x1, y1 in edges:
        left, right = span(x0, x1, die[0], width)
        bottom, top = span(y0, y1, die[1], height)
        share = over / max(1, (right - left) * (top - bottom))
        for py in range(bottom, top):
            for px in range(left, right):
                heat[py * width + px] += share
    hottest = max(heat) or 1.0

    # white ground, cells grey by density, macros outlined in black, overflow red
    pixels = bytearray(b"\xff" * (width * height * 3))
    for index in range(width * height):
        grey = 255 - int(120 * min(1.0, fill[index]))
        red = min(1.0, heat[index] / (0.25 * hottest)) if heat[index] else 0.0
        colour = (grey, int(grey * (1 - red)), int(grey * (1 - red)))
        row = height - 1 - index // width
        offset = (row * width + index % width) * 3
        pixels[offset:offset + 3] = bytes(colour)
    for x0, y0, x1, y1 in outlines + [tuple(die)]:
        left, right = span(x0, x1, die[0], width)
        bottom, top = span(y0, y1, die[1], height)
        right, top = min(right, width - 1), min(top, height - 1)
        for px in range(left, right + 1):
            for py in (bottom, top):
                offset = ((height - 1 - py) * width + px) * 3
                pixels[offset:offset + 3] = b"\x00\x00\x00"
        for py in range(bottom, top + 1):
            for px in (left, right):
                offset = ((height - 1 - py) * width + px) * 3
                pixels[offset:offset + 3] = b"\x00\x00\x00"
    write_png(args.png, width, height, pixels)
    print(f"{args.png}: {width} x {height} px, {len(edges)} gcell edges over capacity, "
          f"{sum(edge[0] for edge in edges)} tracks")


if __name__ == "__main__":
    main()
