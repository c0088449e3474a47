#!/usr/bin/env python3
"""Outline of mre_top and the origins of its four slices, from the slice's LEF and the grid settings."""

import argparse
import math
import os
import re
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
TECH_LEF = FLOW_HOME / "platforms" / "asap7" / "lef" / "asap7_tech_1x_201209.lef"

NM = 1000
SLICES = 4

# bands and channels, um
SOUTH_BAND = 5.0
NORTH_BAND = 75.0
MAX_CHANNEL = 12.0
MIN_END_MARGIN = 5.0
ASPECT = 2.0

# site and row of the cell library, and the core's inset from the die
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
CORE_INSET = 0.54


def nm(value):
    return round(float(value) * NM)


def um(value):
    return f"{value / NM:.3f}".rstrip("0").rstrip(".")


def read_grid(path):
    return {name: float(value) for name, value in
            re.findall(r"^\s*variable\s+(\w+)\s+([-\d.]+)\s*$", path.read_text(), re.M)}


def read_slice(path):
    text = path.read_text()
    width, height = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M).groups()
    layers = set()
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        body = pin.group(2)
        if re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        for layer, y0, y1 in re.findall(r"LAYER\s+(\w+)\s*;\s*RECT\s+[\d.]+\s+([\d.]+)\s+[\d.]+\s+([\d.]+)", body):
            if float(y0) == 0.0:
                layers.add(layer)
    return nm(width), nm(height), sorted(layers)


def track_pitch(layer):
    text = TECH_LEF.read_text()
    block = re.search(rf"^LAYER {layer}\s*$(.*?)^END {layer}\s*$", text, re.M | re.S).group(1)
    return nm(re.search(r"^\s*PITCH\s+([\d.]+)", block, re.M).group(1))


def lcm(*values):
    result = 1
    for value in values:
        result = result * value // math.gcd(result, value)
    return result


def snap_up(value, step):
    return -(-value // step) * step


def snap_nearest(value, step):
    return round(value / step) * step


def derive(slice_lef, grid_tcl):
    grid = read_grid(grid_tcl)
    width, height, pin_layers = read_slice(slice_lef)

    # Slice origins sit on the strap step, so that slice straps continue top
    # straps, and on the tracks of the south pin layers, so that each top pin
    # at the x of its slice pin is on a track too.
    x_step = lcm(nm(grid["step"]), nm(SITE_WIDTH), *(track_pitch(layer) for layer in pin_layers))
    y_step = lcm(nm(grid["step"]), 2 * nm(ROW_HEIGHT))

    slice_y = snap_up(nm(SOUTH_BAND), y_step)
    die_height = snap_nearest(slice_y + height + nm(NORTH_BAND), 2 * nm(ROW_HEIGHT))

    # The die is twice as wide as high, or as wide as the closest row of
    # slices needs, whichever is wider. A die that the row widens grows in
    # height to keep the aspect, and the north band takes the growth, since
    # the wires past the bank row need more than the least band.
    margin = snap_up(nm(MIN_END_MARGIN), x_step)
    pitches = [k * x_step for k in range(width // x_step + 1, (width + nm(MAX_CHANNEL)) // x_step + 1)]
    if not pitches:
        raise SystemExit("no slice pitch on the grid leaves a channel of at most 12 um")
    closest = (SLICES - 1) * pitches[0] + width + 2 * margin
    die_width = max(snap_nearest(round(ASPECT * die_height), nm(SITE_WIDTH)), snap_up(closest, nm(SITE_WIDTH)))
    die_height = max(die_height, snap_nearest(round(die_width / ASPECT), 2 * nm(ROW_HEIGHT)))

    # widest channel that still leaves both ends of the row their margin
    pitch = max(p for p in pitches if (SLICES - 1) * p + width + 2 * margin <= die_width)
    row = (SLICES - 1) * pitch + width
    west = min(max(snap_nearest((die_width - row) / 2, x_step), margin),
               (die_width - row - margin) // x_step * x_step)

    core = (nm(CORE_INSET), nm(CORE_INSET),
            (die_width - nm(CORE_INSET)) // nm(SITE_WIDTH) * nm(SITE_WIDTH),
            nm(CORE_INSET) + (die_height - 2 * nm(CORE_INSET)) // nm(ROW_HEIGHT) * nm(ROW_HEIGHT))
    return {
        "die": (0, 0, die_width, die_height),
        "core": core,
        "slices": [(west + k * pitch, slice_y) for k in range(SLICES)],
        "slice_size": (width, height),
        "x_step": x_step,
        "y_step": y_step,
        "channel": pitch - width,
        "north_band": die_height - slice_y - height,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice-lef", type=Path, required=True)
    parser.add_argument("--grid", type=Path, default=ROOT / "flow" / "grid.tcl")
    parser.add_argument("what", choices=["die", "core", "slices", "report"])
    args = parser.parse_args()

    plan = derive(args.slice_lef, args.grid)
    if args.what in ("die", "core"):
        print(" ".join(um(value) for value in plan[args.what]))
    elif args.what == "slices":
        print(" ".join(f"{um(x)} {um(y)}" for x, y in plan["slices"]))
    else:
        die = plan["die"]
        width, height = plan["slice_size"]
        rows = [
            ("die", f"{um(die[2])} x {um(die[3])} um"),
            ("slice", f"{um(width)} x {um(height)} um"),
            ("origin step, x and y", f"{um(plan['x_step'])} and {um(plan['y_step'])} um"),
            ("channel", f"{um(plan['channel'])} um"),
            ("south band", f"{um(plan['slices'][0][1])} um"),
            ("north band", f"{um(plan['north_band'])} um"),
        ]
        rows += [(f"u_slice{k}", f"({um(x)}, {um(y)})") for k, (x, y) in enumerate(plan["slices"])]
        for name, value in rows:
            print(f"{name:<22} {value}")


if __name__ == "__main__":
    main()
