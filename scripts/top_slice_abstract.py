#!/usr/bin/env python3
"""Provisional LEF and Liberty of mre_slice, for the top until the slice's own views exist."""

import argparse
import math
import re
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

WIDTH = 150.0
HEIGHT = 240.0

# ports, in the order in which they sit from west to east on each edge
SOUTH = [
    ("hdr_data", 1024, "input"),
    ("hdr_meta", 128, "input"),
    ("hdr_valid", 1, "input"),
    ("hdr_ready", 1, "output"),
    ("cp_hdr", 512, "output"),
    ("cp_desc", 128, "output"),
    ("cp_valid", 1, "output"),
    ("cp_ready", 1, "input"),
]
NORTH_WEST = [
    ("tbl_valid", 1, "input"),
    ("tbl_op", 2, "input"),
    ("tbl_addr", 10, "input"),
    ("tbl_data", 128, "input"),
    ("tbl_done", 1, "output"),
    ("tbl_rdata", 32, "output"),
    ("tbl_drained", 1, "output"),
    ("scan_in", 8, "input"),
    ("core_rst_n", 1, "input"),
]
NORTH_EAST = [
    ("scan_en", 1, "input"),
    ("scan_out", 8, "output"),
    ("vtep_req_valid", 1, "output"),
    ("vtep_req_bank", 2, "output"),
    ("vtep_req_row", 8, "output"),
    ("vtep_req_sel", 7, "output"),
    ("vtep_req_ctx", 5, "output"),
    ("vtep_rsp_valid", 1, "input"),
    ("vtep_rsp_ctx", 5, "input"),
    ("vtep_rsp_data", 64, "input"),
    ("seg_req_valid", 1, "output"),
    ("seg_req_index", 8, "output"),
    ("seg_req_ctx", 5, "output"),
    ("seg_rsp_valid", 1, "input"),
    ("seg_rsp_ctx", 5, "input"),
    ("seg_rsp_data", 152, "input"),
]
CLOCK = "core_clk"

# pin slots every 0.144 um on M3 and on M5, as the slice lays its pins
SLOT_PITCH = 0.144
SLOT_START = {"M3": 0.009, "M5": 0.060}
PIN_WIDTH = {"M3": 0.018, "M5": 0.024}
PIN_LENGTH = 0.3
EDGE_CLEARANCE = 1.0

# Timing estimates in ps and fF, for the top's first placement only. The
# slice's own timing model replaces them.
SETUP_PS = 50.0
HOLD_PS = 5.0
CLOCK_TO_OUTPUT_PS = 90.0
OUTPUT_SLEW_PS = 20.0
INPUT_CAP_FF = 0.6


def read_grid(path):
    values = {}
    for name, value in re.findall(r"^\s*variable\s+(\w+)\s+([-\d.]+)\s*$", path.read_text(), re.M):
        values[name] = float(value)
    return values


def bits(name, width):
    if width == 1:
        return [name]
    return [f"{name}[{index}]" for index in range(width)]


def phase(x, pitch, offset):
    return (x - offset) % pitch


def slots(west, east, layers, grid):
    strap_span = 2 * grid["m5_width"] + grid["m5_spacing"]
    found = []
    for layer in layers:
        start = SLOT_START[layer]
        k = math.ceil((west - start) / SLOT_PITCH)
        x = start + k * SLOT_PITCH
        while x <= east + 1e-9:
            free = phase(x, grid["m5_pitch"], grid["m5_offset"])
            if layer == "M3" or (strap_span + 0.1 < free < grid["m5_pitch"] - 0.1):
                found.append((round(x, 3), layer))
            x += SLOT_PITCH
    return sorted(found)


def spread(pins, room):
    if len(pins) > len(room):
        raise SystemExit(f"{len(pins)} pins for {len(room)} slots")
    return [(pin, room[int((i + 0.5) * len(room) / len(pins))]) for i, pin in enumerate(pins)]


def place_pins(grid):
    west = EDGE_CLEARANCE
    east = WIDTH - EDGE_CLEARANCE
    centre = WIDTH / 2
    placed = []

    south = [(bit, direction) for name, width, direction in SOUTH for bit in bits(name, width)]
    for (pin, direction), (x, layer) in spread(south, slots(west, east, ["M3", "M5"], grid)):
        placed.append((pin, direction, layer, x, "south"))

    clock_slot = slots(centre - 0.2, centre + 0.2, ["M5"], grid)[0]
    placed.append((CLOCK, "input", clock_slot[1], clock_slot[0], "north"))
    for group, low, high in ((NORTH_WEST, west, centre - 1.0), (NORTH_EAST, centre + 1.0, east)):
        pins = [(bit, direction) for name, width, direction in group for bit in bits(name, width)]
        for (pin, direction), (x, layer) in spread(pins, slots(low, high, ["M5"], grid)):
            placed.append((pin, direction, layer, x, "north"))
    return placed


def supply_straps(grid, width, height):
    pitch = grid["m6_pitch"]
    shift = grid["m6_width"] + grid["m6_spacing"]
    half = grid["m6_width"] / 2
    straps = []
    y = grid["m6_offset"]
    while y + shift + half < height:
        for net, centre in (("VSS", y), ("VDD", y + shift)):
            straps.append((net, "M6", (1.08, centre - half, width - 1.08, centre + half)))
        y += pitch
    return straps


def estimated_layout(grid):
    pins = []
    for pin, direction, layer, x, edge in place_pins(grid):
        half = PIN_WIDTH[layer] / 2
        y0, y1 = (0.0, PIN_LENGTH) if edge == "south" else (HEIGHT - PIN_LENGTH, HEIGHT)
        pins.append((pin, direction, [(layer, (x - half, y0, x + half, y1))]))
    return WIDTH, HEIGHT, pins, supply_straps(grid, WIDTH, HEIGHT)


# Pins of a placed DEF, each shape moved to its place. A pin placed in any
# orientation other than N would need its shapes turned, and the slice's
# flow places none so.
def def_layout(path):
    text = path.read_text()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    x0, y0, x1, y1 = (int(value) for value in
                      re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                text).groups())
    section = re.search(r"^PINS\b.*?;(.*?)^END PINS", text, re.M | re.S).group(1)
    pins = []
    straps = []
    for statement in section.split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head:
            continue
        name = head.group(1)
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", statement).group(1).lower()
        use = re.search(r"\+\s*USE\s+(\w+)", statement)
        shapes = []
        for port in re.split(r"\+\s*PORT\b", statement)[1:] or [statement]:
            place = re.search(r"\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
            if not place:
                raise SystemExit(f"{path}: pin {name} is not placed")
            px, py, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            if orient != "N":
                raise SystemExit(f"{path}: pin {name} is placed {orient}, only N is read")
            for layer, a, b, c, d in re.findall(
                    r"\+\s*LAYER\s+(\w+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                box = (px + int(a) - x0, py + int(b) - y0, px + int(c) - x0, py + int(d) - y0)
                shapes.append((layer, tuple(value / units for value in box)))
        if use and use.group(1) in ("POWER", "GROUND"):
            straps += [(name, layer, box) for layer, box in shapes]
        else:
            pins.append((name, direction, shapes))
    return (x1 - x0) / units, (y1 - y0) / units, pins, straps


def rect(x0, y0, x1, y1):
    return f"RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;"


def port_shapes(shapes):
    lines = []
    current = None
    for layer, box in shapes:
        if layer != current:
            lines.append(f"      LAYER {layer} ;")
            current = layer
        lines.append(f"        {rect(*box)}")
    return lines


def write_lef(path, width, height, pins, straps):
    lines = [
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "",
        "MACRO mre_slice",
        "  CLASS BLOCK ;",
        "  ORIGIN 0 0 ;",
        "  FOREIGN mre_slice 0 0 ;",
        f"  SIZE {width:.3f} BY {height:.3f} ;",
    ]
    for pin, direction, shapes in pins:
        use = "CLOCK" if pin == CLOCK else "SIGNAL"
        lines += [f"  PIN {pin}", f"    DIRECTION {direction.upper()} ;", f"    USE {use} ;", "    PORT"]
        lines += port_shapes(shapes)
        lines += ["    END", f"  END {pin}"]
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT"]
        lines += port_shapes([(layer, box) for strap_net, layer, box in straps if strap_net == net])
        lines += ["    END", f"  END {net}"]
    lines.append("  OBS")
    for layer in ("M1", "M2", "M3", "M4", "M5", "M6"):
        lines += [f"    LAYER {layer} ;", f"      {rect(0, 0, width, height)}"]
    lines += ["  END", "END mre_slice", "", "END LIBRARY", ""]
    path.write_text("\n".join(lines))


def timing(direction):
    if direction == "input":
        lines = [f"      capacitance : {INPUT_CAP_FF} ;"]
        for kind, value in (("setup_rising", SETUP_PS), ("hold_rising", HOLD_PS)):
            lines += [
                "      timing () {",
                f'        related_pin : "{CLOCK}" ;',
                f"        timing_type : {kind} ;",
                f'        rise_constraint (scalar) {{ values ("{value}") ; }}',
                f'        fall_constraint (scalar) {{ values ("{value}") ; }}',
                "      }",
            ]
        return lines
    return [
        "      timing () {",
        f'        related_pin : "{CLOCK}" ;',
        "        timing_type : rising_edge ;",
        f'        cell_rise (scalar) {{ values ("{CLOCK_TO_OUTPUT_PS}") ; }}',
        f'        cell_fall (scalar) {{ values ("{CLOCK_TO_OUTPUT_PS}") ; }}',
        f'        rise_transition (scalar) {{ values ("{OUTPUT_SLEW_PS}") ; }}',
        f'        fall_transition (scalar) {{ values ("{OUTPUT_SLEW_PS}") ; }}',
        "      }",
    ]


def write_liberty(path, area):
    ports = [port for group in (SOUTH, NORTH_WEST, NORTH_EAST) for port in group]
    lines = [
        "library (mre_slice) {",
        "  delay_model : table_lookup ;",
        '  time_unit : "1ps" ;',
        '  voltage_unit : "1V" ;',
        '  current_unit : "1mA" ;',
        '  pulling_resistance_unit : "1kohm" ;',
        "  capacitive_load_unit (1, ff) ;",
        '  leakage_power_unit : "1nW" ;',
        "  nom_process : 1 ;",
        "  nom_voltage : 0.63 ;",
        "  nom_temperature : 100 ;",
        "  default_max_transition : 320 ;",
        "  input_threshold_pct_rise : 50 ;",
        "  input_threshold_pct_fall : 50 ;",
        "  output_threshold_pct_rise : 50 ;",
        "  output_threshold_pct_fall : 50 ;",
        "  slew_lower_threshold_pct_rise : 10 ;",
        "  slew_lower_threshold_pct_fall : 10 ;",
        "  slew_upper_threshold_pct_rise : 90 ;",
        "  slew_upper_threshold_pct_fall : 90 ;",
    ]
    for width in sorted({width for _name, width, _direction in ports if width > 1}):
        lines += [
            f"  type (bus_{width}) {{",
            "    base_type : array ;",
            "    data_type : bit ;",
            f"    bit_width : {width} ;",
            f"    bit_from : {width - 1} ;",
            "    bit_to : 0 ;",
            "    downto : true ;",
            "  }",
        ]
    lines += [
        "  cell (mre_slice) {",
        f"    area : {area:.1f} ;",
        "    interface_timing : true ;",
        "    dont_use : true ;",
        "    dont_touch : true ;",
        f"    pin ({CLOCK}) {{",
        "      direction : input ;",
        "      clock : true ;",
        f"      capacitance : {INPUT_CAP_FF} ;",
        "    }",
    ]
    for name, width, direction in ports:
        if width == 1:
            lines += [f"    pin ({name}) {{"]
        else:
            lines += [f"    bus ({name}) {{", f"      bus_type : bus_{width} ;"]
        lines += [f"      direction : {direction} ;"] + timing(direction) + ["    }"]
    lines += ["  }", "}", ""]
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--grid", type=Path, default=ROOT / "flow" / "grid.tcl")
    parser.add_argument("--def", dest="def_file", type=Path,
                        help="the slice's placed DEF, for its outline and pins; without it they are estimates")
    parser.add_argument("--out", type=Path, required=True, help="folder for mre_slice.lef and .lib")
    args = parser.parse_args()

    if args.def_file:
        width, height, pins, straps = def_layout(args.def_file)
    else:
        width, height, pins, straps = estimated_layout(read_grid(args.grid))
    expected = {bit for name, bits_wide, _direction in SOUTH + NORTH_WEST + NORTH_EAST
                for bit in bits(name, bits_wide)} | {CLOCK}
    found = {pin for pin, _direction, _shapes in pins}
    if found != expected:
        missing = sorted(expected - found) + sorted(found - expected)
        raise SystemExit(f"{len(missing)} ports differ from the slice's port list, first {missing[0]}")

    args.out.mkdir(parents=True, exist_ok=True)
    write_lef(args.out / "mre_slice.lef", width, height, pins, straps)
    write_liberty(args.out / "mre_slice.lib", width * height)
    source = args.def_file or "estimates"
    print(f"mre_slice {width:g} x {height:g} um, {len(pins)} signal pins, from {source}, in {args.out}")


if __name__ == "__main__":
    main()
