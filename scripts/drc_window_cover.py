#!/usr/bin/env python3
"""Windows that sign-off's drc runs drew, and how much of the die they cover together."""

import argparse
import glob
import os
import sys

import klayout.db as db

WINDOW_UM = 10.0

# A window drawn twice is clipped alike and gives the same centre, and
# neighbouring windows lie 5 um or more apart.
SAME_UM = 2.0
STRAP_HALF_UM = 0.9


def centre(path):
    """Middle of a window, from the middle decile range of its shapes' centres."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    xs, ys = [], []
    for layer in layout.layer_indexes():
        for shape in top.shapes(layer).each():
            box = shape.bbox()
            if box.width() * layout.dbu > WINDOW_UM * 2 or box.height() * layout.dbu > WINDOW_UM * 2:
                continue
            xs.append(box.center().x * layout.dbu)
            ys.append(box.center().y * layout.dbu)
    if not xs:
        raise ValueError(f"{path} holds no shapes")
    xs.sort()
    ys.sort()
    low, high = len(xs) // 10, len(xs) * 9 // 10
    return ((xs[low] + xs[high]) / 2, (ys[low] + ys[high]) / 2)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--windows", type=int, required=True, help="windows on the die, as the drc check reports")
    parser.add_argument("--strap-x", type=float, nargs="*", default=[],
                        help="centres (um) of north-south straps, 1.8 um wide, whose windows are counted")
    parser.add_argument("folders", nargs="+", help="drc folders of the runs")
    args = parser.parse_args()

    drawn = []
    for folder in args.folders:
        paths = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not paths:
            print(f"FAIL: no windows in {folder}")
            return 1
        try:
            centres = [centre(path) for path in paths]
        except (OSError, RuntimeError, ValueError) as error:
            print(f"FAIL: {error}")
            return 1
        drawn.append((folder, centres))

    distinct = []
    for folder, centres in drawn:
        new = 0
        for x, y in centres:
            if not any(abs(x - a) < SAME_UM and abs(y - b) < SAME_UM for a, b in distinct):
                distinct.append((x, y))
                new += 1
        print(f"{folder}: {len(centres)} windows, {new} not drawn before")
        if args.strap_x:
            holding = [x for x, _y in centres if any(abs(x - strap) < WINDOW_UM / 2 + STRAP_HALF_UM
                                                     for strap in args.strap_x)]
            print(f"{folder}: {len(holding)} windows hold one of the {len(args.strap_x)} straps")
    share = 100.0 * len(distinct) / args.windows
    print(f"together: {len(distinct)} of {args.windows} windows, {share:.1f}% of the die")
    if args.strap_x:
        holding = [x for x, _y in distinct if any(abs(x - strap) < WINDOW_UM / 2 + STRAP_HALF_UM
                                                  for strap in args.strap_x)]
        print(f"together: {len(holding)} windows hold one of the {len(args.strap_x)} straps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
