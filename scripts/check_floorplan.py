# Run under openroad -python, which provides odb, with the arguments after "--".

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

import odb

# south pins west to east, north port prefixes
SLICE_SOUTH = ["hdr_data", "hdr_meta", "hdr_valid", "hdr_ready",
               "cp_hdr", "cp_desc", "cp_valid", "cp_ready"]
SLICE_NORTH = ["core_clk", "core_rst_n", "scan_", "vtep_", "seg_", "tbl_"]

RULES = {
    "mre_slice": {
        "south": SLICE_SOUTH,
        "north": SLICE_NORTH,
        "south_layers": {"M3", "M5"},
        "utilization": 62.0,
        "orientations": {"R0", "MY"},
    },
    "mre_top": {
        "south": [f"{link}{pipe}_{field}" for pipe in range(4)
                  for link, fields in (("hdr", ["data", "meta", "valid", "ready"]),
                                       ("cp", ["hdr", "desc", "valid", "ready"]))
                  for field in fields],
        "north": ["core_clk", "reg_clk", "core_rst_n", "reg_rst_n", "cfg_", "scan_"],
        "south_layers": {"M3", "M5"},
        "utilization": None,
        "orientations": {"R0", "MY"},
    },
}

# signal pin sides of slices and SRAMs
MACRO_PIN_SIDES = {"mre_slice": [{"north", "south"}]}
SRAM_PIN_SIDES = [{"west"}, {"east"}]

UTILIZATION_TOLERANCE = 5.0
PIN_FRONT = 14.0
CLOCK_GATE_MODULE = "mre_clock_gate"
FLOP = re.compile(r"^(DFFHQN|DFFHQ|DFFLQN|DFFLQ)x")
SCAN_FLOP = re.compile(r"^SDFHx")
RESET_FLOP = re.compile(r"^DFFASRHQNx")
CLOCK_GATE = re.compile(r"^ICGx")

failures = []


def report(rule, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {rule:14s} {detail}")
    if not passed:
        failures.append(rule)


def flow_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def bus_key(name, order):
    match = re.match(r"^(.*?)(\[(\d+)\])?$", name)
    base, index = match.group(1), int(match.group(3) or 0)
    return order.index(base), index


# Shapes that only touch do not overlap. The tolerance absorbs the rounding
# of microns, since rows end exactly at the halo.
def overlaps(a, b, tolerance=1e-6):
    return (a[0] < b[2] - tolerance and b[0] < a[2] - tolerance
            and a[1] < b[3] - tolerance and b[1] < a[3] - tolerance)


# strip of the given depth outside one edge of an outline
def beside(outline, side, depth):
    x0, y0, x1, y1 = outline
    return {"west": (x0 - depth, y0, x0, y1), "east": (x1, y0, x1 + depth, y1),
            "south": (x0, y0 - depth, x1, y0), "north": (x0, y1, x1, y1 + depth)}[side]


# the edge that each pin shape touches, or lies nearest to
def pin_sides(pins, outline):
    sides = set()
    for x0, y0, x1, y1 in pins:
        gaps = {"west": x0 - outline[0], "east": outline[2] - x1,
                "south": y0 - outline[1], "north": outline[3] - y1}
        sides.add(min(gaps, key=gaps.get))
    return sides


# modules reached in the RTL, hardened macros not entered
def rtl_reaches(design_path, module, hardened):
    design = json.loads(Path(design_path).read_text())
    bodies = {}
    for path in design["files"]:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            bodies[name] = body
    children = {name: {other for other in bodies if other != name
                       and re.search(rf"^\s*{other}\s*(#|\w)", body, re.M)}
                for name, body in bodies.items()}
    seen = set()
    waiting = [design["top"]]
    while waiting:
        name = waiting.pop()
        if name in seen or name in hardened:
            continue
        seen.add(name)
        waiting.extend(children.get(name, ()))
    return module in seen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(RULES))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--limits", help="locked limits; default signoff/LEVEL.limits.toml")
    parser.add_argument("--design", help="the level's design description; default designs/LEVEL.json")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args(sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:])
    rules = RULES[args.level]
    settings = flow_settings(args.config)
    with open(args.limits or f"signoff/{args.level}.limits.toml", "rb") as limits_file:
        limits = tomllib.load(limits_file)

    db = odb.dbDatabase.create()
    for lef in args.lef:
        odb.read_lef(db, lef)
    chip = odb.read_def(db.getTech(), args.def_file)
    if chip is None:
        print(f"FAIL  read           {args.def_file} could not be read")
        return 1
    block = chip.getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()

    def box(rect):
        return (rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu, rect.yMax() / dbu)

    die = box(block.getDieArea())
    core = box(block.getCoreArea())
    instances = list(block.getInsts())
    macros = [inst for inst in instances if inst.getMaster().isBlock()]
    cells = [inst for inst in instances if not inst.getMaster().isBlock()]

    # utilization, macros counted
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in instances) / dbu ** 2
    utilization = 100.0 * used / core_area
    target = rules["utilization"]
    if target is not None:
        report("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
               f"{utilization:.1f}% of {core_area:.0f} um2, target {target:.0f}% within {UTILIZATION_TOLERANCE:.0f}")

    # macro orientation, pin edges, halos and keep-outs
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "2"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", settings.get("MACRO_ROWS_HALO_X", "2")))
    outlines = {inst.getName(): box(inst.getBBox()) for inst in macros}
    soft = [box(blockage.getBBox()) for blockage in block.getBlockages() if blockage.isSoft()]
    for inst in macros:
        name = inst.getName()
        outline = outlines[name]
        orientation = inst.getOrient()
        report("orientation", orientation in rules["orientations"], f"{name} {orientation}")

        pins = [box(iterm.getBBox()) for iterm in inst.getITerms() if iterm.getSigType() == "SIGNAL"]
        if not pins:
            continue
        sides = pin_sides(pins, outline)
        allowed = MACRO_PIN_SIDES.get(inst.getMaster().getName(), SRAM_PIN_SIDES)
        report("pin sides", sides in allowed,
               f"{name} pins on {', '.join(sorted(sides))}"
               + ("" if sides in allowed else f", expected {' or '.join(', '.join(sorted(a)) for a in allowed)}"))

        # A front runs to the core's edge where that is nearer, as under
        # the slices, whose south pins meet the top's pins at the die edge.
        for side in sorted(sides):
            room = {"west": outline[0] - core[0], "east": core[2] - outline[2],
                    "south": outline[1] - core[1], "north": core[3] - outline[3]}[side]
            front = beside(outline, side, min(PIN_FRONT, room))
            blocked = [other for other, shape in outlines.items() if other != name and overlaps(front, shape)]
            report("pin edge", room > 1e-3 and not blocked,
                   f"{name} {side} pins face {min(PIN_FRONT, room):.1f} um of core"
                   + (f", toward {blocked[0]}" if blocked else ""))
            keepout = [shape for shape in soft if overlaps(shape, front)]
            report("keep-out", bool(keepout), f"{name}: {len(keepout)} soft blockage before its {side} pins")

        intruders = set()
        for side, depth in (("west", halo_x), ("east", halo_x), ("south", halo_y), ("north", halo_y)):
            ring = beside(outline, side, depth)
            intruders |= {cell.getName() for cell in cells if overlaps(ring, box(cell.getBBox()))}
        report("halo", not intruders,
               f"{name}: {len(intruders)} cells within {halo_x:g} um east and west or {halo_y:g} um north and south"
               + (f", first {sorted(intruders)[0]}" if intruders else ""))

    # pin sides, layers and south order
    pins = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                pins[bterm.getName()] = (box(shape), shape.getTechLayer().getName())
    south = sorted((name for name in pins if any(re.fullmatch(rf"{base}(\[\d+\])?", name)
                                                 for base in rules["south"])),
                   key=lambda name: bus_key(name, rules["south"]))
    wrong_side = [name for name in south if pins[name][0][1] > die[1] + 1e-3]
    report("south side", not wrong_side,
           f"{len(south)} link pins" + (f", {len(wrong_side)} off the south edge, first {wrong_side[0]}"
                                        if wrong_side else ""))
    wrong_layer = [name for name in south if pins[name][1] not in rules["south_layers"]]
    report("south layers", not wrong_layer,
           f"on {sorted(rules['south_layers'])}" + (f", {wrong_layer[0]} on {pins[wrong_layer[0]][1]}"
                                                    if wrong_layer else ""))
    placed = [pins[name][0][0] for name in south]
    disorder = [south[i] for i in range(1, len(south)) if placed[i] <= placed[i - 1]]
    report("south order", not disorder,
           "west to east as the pipeline" + (f", {len(disorder)} out of order, first {disorder[0]}"
                                              if disorder else ""))
    north = [name for name in pins if any(name.startswith(prefix) for prefix in rules["north"])]
    off_north = [name for name in north if pins[name][0][3] < die[3] - 1e-3]
    report("north side", bool(north) and not off_north,
           f"{len(north)} pins" + (f", {len(off_north)} off the north edge, first {off_north[0]}"
                                   if off_north else ""))
    others = [name for name in pins if name not in north and name not in south]
    report("other pins", not others, f"{len(others)} pins on neither list" + (f", first {others[0]}" if others else ""))

    # routing layers against the locked limit
    def level(layer_name):
        return tech.findLayer(layer_name).getRoutingLevel()

    top_layer = limits.get("routing", {}).get("top_layer")
    top_supply = limits.get("routing", {}).get("top_supply_layer", top_layer)
    lowest = settings.get("MIN_ROUTING_LAYER", "")
    highest = settings.get("MAX_ROUTING_LAYER", "")
    report("routing layers", bool(top_layer and highest and lowest)
           and level(highest) <= level(top_layer) and level(lowest) >= 1,
           f"{lowest} to {highest}, limit {top_layer}")
    high_pins = [name for name, (shape, layer) in pins.items() if level(layer) > level(top_layer)]
    report("pin layers", not high_pins, f"limit {top_layer}" + (f", {high_pins[0]} above it" if high_pins else ""))
    supply_layers = {wire.getTechLayer().getName() for net in block.getNets() if net.isSpecial()
                     for swire in net.getSWires() for wire in swire.getWires() if not wire.isVia()}
    high_supply = sorted(layer for layer in supply_layers if level(layer) > level(top_supply))
    report("grid layers", not high_supply,
           f"{', '.join(sorted(supply_layers, key=level)) or 'none'}, limit {top_supply}")

    # scan and clock gates
    masters = [cell.getMaster().getName() for cell in cells]
    plain = [name for name in masters if FLOP.match(name)]
    scan = [name for name in masters if SCAN_FLOP.match(name)]
    resets = [name for name in masters if RESET_FLOP.match(name)]
    gates = [name for name in masters if CLOCK_GATE.match(name)]
    report("scan flops", bool(scan) and not plain,
           f"{len(scan)} scan, {len(plain)} plain, {len(resets)} with asynchronous reset")
    hardened = {inst.getMaster().getName() for inst in macros}
    gated = rtl_reaches(args.design or f"designs/{args.level}.json", CLOCK_GATE_MODULE, hardened)
    report("clock gates", bool(gates) == gated,
           f"{len(gates)} kept, {'some' if gated else 'none'} in the RTL outside hardened blocks")

    print(f"{'FAIL' if failures else 'PASS'}  {args.level}: {len(failures)} rules missed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
