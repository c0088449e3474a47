# openroad -python -exit scripts/check_floorplan.py -- --level LEVEL --def DEF --config CONFIG --lef LEF...

import argparse
import re
import sys
import tomllib

import odb

# Pin order on the south edge, west to east, and the ports of the north edge.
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

UTILIZATION_TOLERANCE = 5.0
PIN_FRONT = 14.0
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


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(RULES))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--limits", help="locked limits; default signoff/LEVEL.limits.toml")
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

    # macros: orientation, pin edge facing free core, halo and keep-out
    halo = float(settings.get("MACRO_ROWS_HALO_X", "2"))
    outlines = {inst.getName(): box(inst.getBBox()) for inst in macros}
    soft = [box(blockage.getBBox()) for blockage in block.getBlockages() if blockage.isSoft()]
    for inst in macros:
        name = inst.getName()
        outline = outlines[name]
        orientation = inst.getOrient()
        report("orientation", orientation in rules["orientations"], f"{name} {orientation}")

        pins_x = [box(iterm.getBBox())[0] for iterm in inst.getITerms()
                  if iterm.getSigType() == "SIGNAL"]
        if not pins_x:
            continue
        west = sum(pins_x) / len(pins_x) < (outline[0] + outline[2]) / 2
        if west:
            front = (outline[0] - PIN_FRONT, outline[1], outline[0], outline[3])
        else:
            front = (outline[2], outline[1], outline[2] + PIN_FRONT, outline[3])
        inside = front[0] >= core[0] - 1e-3 and front[2] <= core[2] + 1e-3
        blocked = [other for other, shape in outlines.items() if other != name and overlaps(front, shape)]
        report("pin edge", inside and not blocked,
               f"{name} pins face {'west' if west else 'east'}"
               + ("" if inside else ", toward the core edge")
               + (f", toward {blocked[0]}" if blocked else ""))

        ring = (outline[0] - halo, outline[1] - halo, outline[2] + halo, outline[3] + halo)
        intruders = [cell.getName() for cell in cells if overlaps(ring, box(cell.getBBox()))]
        report("halo", not intruders,
               f"{name}: {len(intruders)} cells within {halo:g} um"
               + (f", first {intruders[0]}" if intruders else ""))
        keepout = [shape for shape in soft if overlaps(shape, front)]
        report("keep-out", bool(keepout), f"{name}: {len(keepout)} soft blockage on its pin edge")

    # pins: sides, layers and the south order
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
    report("clock gates", bool(gates), f"{len(gates)} kept")

    print(f"{'FAIL' if failures else 'PASS'}  {args.level}: {len(failures)} rules missed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
