#!/usr/bin/env python3
"""Static IR drop of both rails of one level at 1.25 times peak power, with a heat map of each rail."""

import argparse
import csv
import gzip
import os
import re
import struct
import subprocess
import sys
import tomllib
import zlib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "ir_map.tcl"
NETS = ("VDD", "VSS")
LIMIT_PCT = 3.0
VOLTS = 0.7
PEAK = 1.25

POWER_UNITS = {"pw": 1e-12, "nw": 1e-9, "uw": 1e-6, "mw": 1e-3, "w": 1.0}


class Unreadable(Exception):
    pass


def read_sources(path):
    """{net: [(layer, x, y)]} from the [power] table of a sources file."""
    try:
        table = tomllib.loads(Path(path).read_text())["power"]["sources"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        raise Unreadable(f"{path}: no power sources ({error})") from None
    missing = [net for net in NETS if not table.get(net)]
    if missing:
        raise Unreadable(f"{path}: no sources for {', '.join(missing)}")
    return {net: [tuple(point) for point in table[net]] for net in NETS}


def read_voltages(path, net, volts):
    """[(drop in volts, instance, x, y)] of every instance pin on the rail."""
    rows = []
    try:
        with open(path, newline="") as stream:
            for row in csv.DictReader(stream):
                voltage = float(row["Voltage"])
                drop = volts - voltage if net == "VDD" else voltage
                rows.append((drop, row["Instance"], float(row["X location"]), float(row["Y location"])))
    except OSError as error:
        raise Unreadable(str(error)) from None
    except (KeyError, TypeError, ValueError) as error:
        raise Unreadable(f"{path}: unreadable row ({error})") from None
    if not rows:
        raise Unreadable(f"{path} holds no voltages")
    if any(abs(drop) > volts for drop, *_ in rows):
        raise Unreadable(f"{path} holds voltages outside the rails")
    return rows


def read_power(path):
    """Total power in watts from the timer's power report."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(str(error)) from None
    found = re.search(r"^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
    if not found:
        raise Unreadable(f"{path} has no Total line")
    return float(found.group(4))


def read_layout(path):
    die = None
    macros = []
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(str(error)) from None
    for line in lines:
        words = line.split()
        if words and words[0] == "die":
            die = tuple(map(float, words[1:5]))
        elif words and words[0] == "macro":
            macros.append((words[1].replace("\\", ""), *map(float, words[2:6])))
    return die, macros


def cell_block(text, name):
    """Start and end of the body of a Liberty cell group."""
    head = re.search(rf'\bcell\s*\(\s*"?{re.escape(name)}"?\s*\)\s*\{{', text)
    if not head:
        return None
    depth = 1
    for position in range(head.end(), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return head.end(), position
    raise Unreadable(f"cell {name} has no end")


def power_libraries(libraries, added_mw, folder):
    """Copies of the Liberty files in which each named master draws that much more power, as leakage."""
    left = dict(added_mw)
    paths = []
    for path in libraries:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        names = [name for name in left if cell_block(text, name)]
        if not names:
            paths.append(Path(path))
            continue
        unit = re.search(r'leakage_power_unit\s*:\s*"?1?\s*(\w+)"?', text)
        scale = POWER_UNITS[unit.group(1).lower()] if unit else 1e-9
        for name in names:
            extra = left.pop(name) * 1e-3 / scale
            start, end = cell_block(text, name)
            given = re.search(r"\bcell_leakage_power\s*:\s*([-\d.eE+]+)\s*;", text[start:end])
            if given:
                value = float(given.group(1)) + extra
                text = text[:start + given.start()] + f"cell_leakage_power : {value:.6g};" + text[start + given.end():]
            else:
                text = text[:start] + f"\n    cell_leakage_power : {extra:.6g};" + text[start:]
        copy = folder / Path(str(path)).name.removesuffix(".gz")
        copy.write_text(text)
        paths.append(copy)
    if left:
        raise Unreadable(f"no Liberty cell for {', '.join(left)}")
    return paths


# heat map

COLOURS = [(48, 18, 59), (70, 107, 227), (41, 187, 236), (49, 242, 153), (162, 252, 60), (237, 208, 58),
           (251, 128, 34), (208, 47, 5), (122, 4, 3)]
GLYPHS = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
    "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001010010010",
    "8": "111101111101111", "9": "111101111001111", ".": "000000000000010", " ": "000000000000000",
    "m": "000000111111101", "V": "101101101101010", "%": "101001010100101", "D": "110101101101110",
    "S": "111100111001111", "-": "000000111000000",
}


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0) * (len(COLOURS) - 1)
    low = int(fraction)
    high = min(low + 1, len(COLOURS) - 1)
    part = fraction - low
    return tuple(round(a + (b - a) * part) for a, b in zip(COLOURS[low], COLOURS[high]))


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def text_at(pixels, x, y, text, ink=(255, 255, 255), size=2):
    for character in text:
        glyph = GLYPHS.get(character, GLYPHS[" "])
        for index, bit in enumerate(glyph):
            if bit == "1":
                for dy in range(size):
                    for dx in range(size):
                        row, column = y + (index // 3) * size + dy, x + (index % 3) * size + dx
                        if 0 <= row < len(pixels) and 0 <= column < len(pixels[0]):
                            pixels[row][column] = ink
        x += 4 * size


def heat_map(path, rows, die, macros, net, volts, bins_across=240, zoom=2):
    """Worst drop in each bin, macros in grey, and a scale from 0 to the worst drop."""
    x0, y0, x1, y1 = die
    scale = bins_across / (x1 - x0)
    across = bins_across
    up = max(1, round((y1 - y0) * scale))
    worst = max(drop for drop, *_ in rows) or 1e-12
    grid = [[None] * across for _ in range(up)]
    for drop, _, x, y in rows:
        column = min(across - 1, max(0, int((x - x0) * scale)))
        row = min(up - 1, max(0, int((y1 - y) * scale)))
        if grid[row][column] is None or drop > grid[row][column]:
            grid[row][column] = drop

    # close the gaps between instance pins, a bin or two at most
    for _ in range(2):
        filled = [row[:] for row in grid]
        for row in range(up):
            for column in range(across):
                if grid[row][column] is None:
                    near = [grid[r][c] for r, c in ((row - 1, column), (row + 1, column), (row, column - 1),
                                                    (row, column + 1))
                            if 0 <= r < up and 0 <= c < across and grid[r][c] is not None]
                    if near:
                        filled[row][column] = max(near)
        grid = filled

    background = (24, 24, 24)
    width = across * zoom
    height = up * zoom
    pixels = []
    for values in grid:
        line = [background if value is None else colour(value / worst) for value in values for _ in range(zoom)]
        pixels += [line[:] for _ in range(zoom)]
    # a macro in the colour of the drop that the solver gives for it, if any
    drops = {instance.replace("\\", ""): drop for drop, instance, *_ in rows}
    for name, mx0, my0, mx1, my1 in macros:
        left, right = int((mx0 - x0) * scale * zoom), int((mx1 - x0) * scale * zoom)
        top, bottom = int((y1 - my1) * scale * zoom), int((y1 - my0) * scale * zoom)
        fill = colour(drops[name] / worst) if name in drops else (96, 96, 96)
        for row in range(max(0, top), min(height, bottom + 1)):
            for column in range(max(0, left), min(width, right + 1)):
                edge = row in (top, bottom) or column in (left, right)
                pixels[row][column] = (200, 200, 200) if edge else fill

    # scale bar at the right, labelled in mV and percent of the supply
    bar = 90
    canvas = [row + [background] * bar for row in pixels]
    for row in range(height):
        tint = colour(1 - row / max(1, height - 1))
        for column in range(width + 12, width + 30):
            canvas[row][column] = tint
    text_at(canvas, width + 34, 2, f"{worst * 1e3:.2f}")
    text_at(canvas, width + 34, 16, "mV")
    text_at(canvas, width + 34, 30, f"{100 * worst / volts:.2f}%")
    text_at(canvas, width + 34, height - 12, "0")
    text_at(canvas, width + 34, height // 2, net)
    write_png(path, canvas)


def judge(level, rows_by_net, volts, limit):
    lines = []
    failures = []
    for net, rows in rows_by_net.items():
        drop, instance, x, y = max(rows)
        share = 100 * drop / volts
        lines.append(f"{level:10s} {net:4s} {drop * 1e3:9.3f} {share:8.3f}% {limit:6.2f}%  "
                     f"{instance} ({x:.2f}, {y:.2f})")
        if share > limit:
            failures.append(f"{level} {net} drops {share:.3f}% ({drop * 1e3:.2f} mV), over {limit:g}%")
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--db", type=Path, help="routed database (.odb) or DEF")
    parser.add_argument("--lef", nargs="*", type=Path, default=[], help="LEFs when --db is a DEF")
    parser.add_argument("--spef", type=Path, help="parasitics for the switching power")
    parser.add_argument("--libs", nargs="*", type=Path, default=[], help="typical-corner Liberty files")
    parser.add_argument("--sdc", type=Path, help="functional-mode constraints")
    parser.add_argument("--rc", type=Path, help="Tcl that sets the layer resistances")
    parser.add_argument("--sources", type=Path, help="TOML with the [power] sources of each net")
    parser.add_argument("--source-size", type=float, default=0.544, help="side of each source square, um")
    parser.add_argument("--activity", type=float, default=0.1,
                        help="transitions per clock period on every input and register output")
    parser.add_argument("--added-mw", nargs="*", default=[], metavar="MASTER=MW",
                        help="power drawn by each instance of a master beyond its Liberty")
    parser.add_argument("--power-mw", type=float,
                        help="peak power of the level; cell currents are scaled to it from the timer's figure")
    parser.add_argument("--volts", type=float, default=VOLTS)
    parser.add_argument("--limit-pct", type=float, default=LIMIT_PCT)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--images", type=Path, default=ROOT / "doc" / "images")
    parser.add_argument("--pnr", default="openroad", help="program that runs the Tcl")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--reports-only", action="store_true",
                        help="judge and draw the voltage files already in --out")
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    try:
        if not args.reports_only:
            inputs = [args.db, args.sdc, args.rc, args.sources, *args.libs, *args.lef]
            inputs += [args.spef] if args.spef else []
            missing = [str(path) for path in inputs if path is None or not path.is_file()]
            if missing:
                print(f"FAIL: missing input {', '.join(missing)}")
                return 2
            added = {}
            for entry in args.added_mw:
                name, _, value = entry.partition("=")
                added[name] = float(value)
            libraries = power_libraries(args.libs, added, args.out)

            sources = read_sources(args.sources)
            for net in NETS:
                volts = args.volts if net == "VDD" else 0.0
                with open(args.out / f"{net}.vsrc", "w") as stream:
                    for _, x, y in sources[net]:
                        stream.write(f"{x:.4f}, {y:.4f}, {args.source_size:.4f}, {volts:g}\n")
                (args.out / f"{net}.csv").unlink(missing_ok=True)

            environment = dict(os.environ, IR_DB=str(args.db), IR_LEFS=" ".join(map(str, args.lef)),
                               IR_LIBS=" ".join(map(str, libraries)), IR_SPEF=str(args.spef or ""),
                               IR_SDC=str(args.sdc), IR_RC=str(args.rc), IR_ACTIVITY=str(args.activity),
                               IR_VOLTS=str(args.volts), IR_OUT=str(args.out))
            with open(args.out / "ir.log", "w") as log:
                result = subprocess.run([args.pnr, "-no_init", "-threads", str(args.threads), "-exit", str(SCRIPT)],
                                        stdout=log, stderr=subprocess.STDOUT, env=environment)
            if result.returncode:
                print(f"FAIL: {args.level}: the drop analysis exited with {result.returncode}, "
                      f"see {args.out / 'ir.log'}")
                return 1

        timer_watts = read_power(args.out / "power.rpt")
        # The static solution is linear in the cells' currents, so a drop
        # scales exactly with a common factor on every cell's power.
        peak_watts = args.power_mw * 1e-3 if args.power_mw else timer_watts
        factor = PEAK * peak_watts / timer_watts
        die, macros = read_layout(args.out / "layout.txt")
        rows_by_net = {}
        for net in NETS:
            rows = read_voltages(args.out / f"{net}.csv", net, args.volts)
            rows_by_net[net] = [(drop * factor, instance, x, y) for drop, instance, x, y in rows]
    except Unreadable as error:
        print(f"FAIL: {args.level}: {error}")
        return 1

    args.images.mkdir(parents=True, exist_ok=True)
    for net, rows in rows_by_net.items():
        extent = die or (min(row[2] for row in rows), min(row[3] for row in rows),
                         max(row[2] for row in rows), max(row[3] for row in rows))
        heat_map(args.images / f"ir_{args.level}_{net}.png", rows, extent, macros, net, args.volts)

    lines, failures = judge(args.level, rows_by_net, args.volts, args.limit_pct)
    text = [f"{args.level}: {timer_watts * 1e3:.3f} mW from the timer at activity {args.activity:g}, "
            f"peak {peak_watts * 1e3:.3f} mW, analysed at {PEAK:g} x peak = {PEAK * peak_watts * 1e3:.3f} mW "
            f"(drops x{factor:.4f} from the solver's)",
            f"{'level':10s} {'rail':4s} {'worst mV':>9s} {'drop':>9s} {'limit':>7s}  where"] + lines
    (args.out / "summary.txt").write_text("\n".join(text) + "\n")
    print("\n".join(text))
    if failures:
        print("FAIL: " + "; ".join(failures))
        return 1
    print(f"PASS: {args.level} drops at most {args.limit_pct:g}% of {args.volts:g} V on both rails")
    return 0


if __name__ == "__main__":
    sys.exit(main())
