#!/usr/bin/env python3
"""East-west wires that pass the top's bank row, against the tracks of the north band."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import top_floorplan  # noqa: E402

KIT_LEF = top_floorplan.TECH_LEF.parent
BANKS = {"VTEP": "fakeram_256x64", "segment": "fakeram7_64x256"}
SLICES = 4

# share of a layer's tracks that the global router offers (fastroute.tcl)
ROUTER_SHARE = 0.75


def lef_pins(path):
    text = path.read_text()
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        if not re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
            pins[pin.group(1)] = pin.group(2)
    return pins


def lef_height(path):
    return float(re.search(r"^\s*SIZE\s+[\d.]+\s+BY\s+([\d.]+)", path.read_text(), re.M).group(1))


def count(pins, prefix):
    return sum(1 for name in pins if name.startswith(prefix))


def m2_tracks_per_row():
    # The platform lays M2 tracks row by row, and one of them lies under the rail.
    text = (KIT_LEF.parent / "openRoad" / "make_tracks.tcl").read_text()
    return len(re.findall(r"^make_tracks M2\b", text, re.M)) - 1


def tracks(band, blocked, grid):
    pitch = {layer: top_floorplan.track_pitch(layer) / 1000 for layer in ("M4", "M6")}
    m6_lost = 2 * (grid["m6_width"] + pitch["M6"]) / grid["m6_pitch"]
    open_height = max(0.0, band - blocked)
    return {
        "M2": open_height / top_floorplan.ROW_HEIGHT * m2_tracks_per_row(),
        "M4": open_height / pitch["M4"],
        "M6": band / pitch["M6"] * (1 - m6_lost),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice-lef", type=Path, required=True)
    parser.add_argument("--grid", type=Path, default=top_floorplan.ROOT / "flow" / "grid.tcl")
    args = parser.parse_args()

    grid = top_floorplan.read_grid(args.grid)
    plan = top_floorplan.derive(args.slice_lef, args.grid)
    band = plan["north_band"] / 1000
    slice_pins = lef_pins(args.slice_lef)
    bank_pins = {kind: lef_pins(KIT_LEF / f"{name}.lef") for kind, name in BANKS.items()}
    blocked = max(lef_height(KIT_LEF / f"{name}.lef") for name in BANKS.values())

    # Every slice reaches all eight banks, and the write data reaches all
    # banks of a table, so each of these bits runs the length of the row.
    # This bound puts them all through one cut across the band.
    wires = [
        ("VTEP lookup links", SLICES * count(slice_pins, "vtep_")),
        ("segment lookup links", SLICES * count(slice_pins, "seg_")),
        ("VTEP write data", count(bank_pins["VTEP"], "wd_in")),
        ("segment write data", count(bank_pins["segment"], "wd_in")),
    ]
    crossbar = sum(bits for _name, bits in wires)
    broadcast = sum(1 for name in slice_pins if re.match(r"tbl_(op|addr|data)\b", name))
    table_link = broadcast + SLICES * (count(slice_pins, "tbl_") - broadcast)

    available = tracks(band, blocked, grid)
    capacity = sum(available.values()) * ROUTER_SHARE

    print(f"north band {band:.2f} um, bank row blocks M1 to M4 over {blocked:.1f} um of it\n")
    print(f"{'wires past the bank row':<34}{'bits':>6}")
    for name, bits in wires:
        print(f"{name:<34}{bits:>6}")
    print(f"{'crossbar and write data':<34}{crossbar:>6}")
    print(f"{'slice table link, also':<34}{table_link:>6}\n")
    print(f"{'tracks across the band':<34}{'':>6}")
    for layer, value in available.items():
        print(f"{layer:<34}{value:>6.0f}")
    print(f"{'for the global router':<34}{capacity:>6.0f}\n")

    for name, bits in (("crossbar and write data", crossbar), ("with the table link", crossbar + table_link)):
        need = blocked
        while sum(tracks(need, blocked, grid).values()) * ROUTER_SHARE < bits:
            need += top_floorplan.ROW_HEIGHT
        print(f"{name}: {100 * bits / capacity:.0f}% of the router's tracks, band of {need:.1f} um needed")


if __name__ == "__main__":
    main()
