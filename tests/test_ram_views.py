import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
VIEWS = Path(os.environ.get("RAM_VIEWS", ROOT / "views"))
CASES = Path(__file__).resolve().parent / "cases"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
TECH_LEF = PLATFORM / "lef" / "asap7_tech_1x_201209.lef"
MAKE_TRACKS = PLATFORM / "openRoad" / "make_tracks.tcl"
KIT = "fakeram7_64x256"
KIT_MACROS = ("fakeram_256x128", "fakeram_256x64", "fakeram7_64x256")
NAME = "ram_1r1w_64x256"
CLOCK_GHZ = 1.45
READ_POWER_MW = 4.0
DATABASE = 1000


def to_db(text):
    return round(float(text) * DATABASE)


# lef

def read_lef(path):
    macro = {"pins": {}}
    pin = None
    layer = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            macro["size"] = (to_db(words[1]), to_db(words[3]))
        elif words[0] == "PIN":
            pin = {"name": words[1], "rects": []}
            macro["pins"][words[1]] = pin
        elif words[0] == "END" and pin is not None and words[1:] == [pin["name"]]:
            pin = None
        elif pin is None:
            continue
        elif words[0] == "DIRECTION":
            pin["direction"] = words[1].lower()
        elif words[0] == "USE":
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            pin["rects"].append((layer, *[to_db(word) for word in words[1:5]]))
    return macro


def m4_tracks():
    block = re.search(r"^LAYER M4\s*$(.*?)^END M4", TECH_LEF.read_text(), re.M | re.S).group(1)
    pitch = to_db(re.search(r"^\s*PITCH\s+([\d.]+)", block, re.M).group(1))
    width = to_db(re.search(r"^\s*WIDTH\s+([\d.]+)", block, re.M).group(1))

    # The platform lays the M4 tracks at its own offset, which the kit's macros
    # follow, and not at the technology LEF's OFFSET.
    line = re.search(r"^make_tracks M4 .*$", MAKE_TRACKS.read_text(), re.M).group(0)
    offset = to_db(re.search(r"-y_offset ([\d.]+)", line).group(1))
    assert to_db(re.search(r"-y_pitch ([\d.]+)", line).group(1)) == pitch
    return {"pitch": pitch, "width": width, "offset": offset}


def check_lef_pins(macro, tracks):
    faults = []
    width, height = macro["size"]
    for pin in macro["pins"].values():
        if pin["use"] != "SIGNAL":
            continue
        name = pin["name"]
        if not pin["rects"]:
            faults.append(f"{name}: no shape")
        for layer, x1, y1, x2, y2 in pin["rects"]:
            if layer != "M4":
                faults.append(f"{name}: on {layer}, not on M4")
            if (y1 + y2) % 2 or ((y1 + y2) // 2 - tracks["offset"]) % tracks["pitch"]:
                faults.append(f"{name}: off track at y {(y1 + y2) / 2 / DATABASE:.4f}")
            if y2 - y1 != tracks["width"]:
                faults.append(f"{name}: {y2 - y1} nm high, M4 is {tracks['width']} nm wide")
            if x1 != 0:
                faults.append(f"{name}: not on the left edge (x {x1 / DATABASE:.3f})")
            if x1 < 0 or y1 < 0 or x2 > width or y2 > height:
                faults.append(f"{name}: outside the outline")
    return faults


def check_footprint(macro, kit):
    if macro["size"] != kit["size"]:
        return [f"footprint {macro['size']} differs from {KIT}'s {kit['size']}"]
    return []


def lef_ports(macro):
    ports = {}
    for pin in macro["pins"].values():
        if pin["use"] != "SIGNAL":
            continue
        found = re.fullmatch(r"(\w+)\[(\d+)\]", pin["name"])
        base, bit = (found.group(1), int(found.group(2))) if found else (pin["name"], None)
        entry = ports.setdefault(base, {"direction": set(), "bits": set()})
        entry["direction"].add(pin["direction"])
        entry["bits"].add(bit)
    result = {}
    for base, entry in ports.items():
        direction = "/".join(sorted(entry["direction"]))
        bits = entry["bits"]
        if bits == {None}:
            result[base] = (direction, 1)
        elif None not in bits and bits == set(range(len(bits))):
            result[base] = (direction, len(bits))
        else:
            result[base] = (direction, f"bits {sorted(bit for bit in bits if bit is not None)}")
    return result


# liberty

TOKEN = re.compile(r'"[^"]*"|/\*.*?\*/|\\|[{}():;,]|[^\s{}():;,"\\]+', re.S)


def read_liberty(path):
    tokens = [token for token in TOKEN.findall(path.read_text())
              if not token.startswith("/*") and token != "\\"]
    position = 0

    def group(kind, args):
        nonlocal position
        node = {"kind": kind, "args": args, "attributes": {}, "groups": []}
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                end = tokens.index(";", position)
                node["attributes"][name] = " ".join(tokens[position + 1:end]).strip('"')
                position = end + 1
                continue
            end = tokens.index(")", position)
            values = [token.strip('"') for token in tokens[position + 1:end] if token != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                position += 1
                node["groups"].append(group(name, values))
                position += 1
            else:
                node["attributes"][name] = values
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
        return node

    return group("file", [])["groups"][0]


def children(node, kind):
    return [child for child in node["groups"] if child["kind"] == kind]


def liberty_cell(library):
    return children(library, "cell")[0]


def liberty_ports(library):
    widths = {item["args"][0]: int(item["attributes"]["bit_width"])
              for item in children(library, "type")}
    ports = {}
    for node in liberty_cell(library)["groups"]:
        if node["kind"] == "pin":
            ports[node["args"][0]] = (node["attributes"]["direction"], 1)
        elif node["kind"] == "bus":
            width = widths.get(node["attributes"].get("bus_type"), "no type")
            ports[node["args"][0]] = (node["attributes"]["direction"], width)
    return ports


def check_liberty_header(library, kit):
    faults = []
    cell_names = [cell["args"][0] for cell in children(library, "cell")]
    if library["args"] != [NAME] or cell_names != [NAME]:
        faults.append(f"library name {library['args']} and cells {cell_names}, "
                      f"where the kit names the library after its one cell")
    for key in ("time_unit", "capacitive_load_unit", "voltage_unit", "leakage_power_unit"):
        if library["attributes"].get(key) != kit["attributes"][key]:
            faults.append(f"{key} {library['attributes'].get(key)}, {kit['args'][0]} has {kit['attributes'][key]}")
    conditions = [node["args"] for node in children(library, "operating_conditions")]
    if conditions != [node["args"] for node in children(kit, "operating_conditions")]:
        faults.append(f"operating conditions {conditions} differ from {kit['args'][0]}'s")
    return faults


# model

def model_ports(path):
    text = re.sub(r"//.*", "", path.read_text())
    header = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);", text, re.S)
    ports = {}
    for item in header.group(2).split(","):
        found = re.fullmatch(r"\s*(input|output)\s+(?:logic\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*", item)
        if not found:
            ports[item.strip()] = ("unreadable", 0)
            continue
        direction, high, low, name = found.groups()
        width = abs(int(high) - int(low)) + 1 if high else 1
        ports[name] = (direction, width)
    return header.group(1), ports


def check_pin_agreement(lef, lib, model):
    faults = []
    for name in sorted(set(lef) | set(lib) | set(model)):
        seen = {"LEF": lef.get(name), "Liberty": lib.get(name), "model": model.get(name)}
        if len({value for value in seen.values()}) > 1:
            found = ", ".join(f"{view} {value}" for view, value in seen.items())
            faults.append(f"{name}: direction or width differs ({found})")
    return faults


# power

def when_holds(expression, state):
    if not expression:
        return True
    python = []
    for token in re.findall(r"\w+|[!&|()']", expression):
        if token == "!":
            python.append(" not ")
        elif token == "&":
            python.append(" and ")
        elif token == "|":
            python.append(" or ")
        elif token in "()":
            python.append(token)
        elif token in state:
            python.append(str(bool(state[token])))
        else:
            raise ValueError(f"unknown term {token} in when {expression!r}")
    return eval("".join(python), {"__builtins__": {}})


def energy_unit_joules(library):
    prefixes = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}
    voltage = re.fullmatch(r"([\d.]+)([munpf]?)V", library["attributes"]["voltage_unit"])
    scale, unit = library["attributes"]["capacitive_load_unit"]
    return (float(voltage.group(1)) * prefixes[voltage.group(2)]
            * float(scale) * prefixes[unit.lower()[:-1]])


def read_cycle_power_mw(library):
    # Both clocks run every cycle, the read port selects, the write port idles,
    # and the read address changes on half its bits.
    state = {"csb0": 1, "csb1": 0}
    transitions = {"clk0": 2.0, "clk1": 2.0, "addr1": 0.5}
    energy = 0.0
    for node in liberty_cell(library)["groups"]:
        if node["kind"] not in ("pin", "bus"):
            continue
        for power in children(node, "internal_power"):
            if not when_holds(power["attributes"].get("when"), state):
                continue
            edges = [max(float(value) for row in edge["attributes"]["values"] for value in row.split(","))
                     for edge in power["groups"] if edge["kind"] in ("rise_power", "fall_power")]
            width = 1
            if node["kind"] == "bus":
                width = liberty_ports(library)[node["args"][0]][1]
            energy += transitions.get(node["args"][0], 0.0) * width * sum(edges) / len(edges)
    return energy * energy_unit_joules(library) * CLOCK_GHZ * 1e9 * 1e3


def check_read_power(library):
    power = read_cycle_power_mw(library)
    if abs(power - READ_POWER_MW) > 0.01 * READ_POWER_MW:
        return [f"read power {power:.3f} mW at {CLOCK_GHZ} GHz, not {READ_POWER_MW} mW"]
    return []


# the whole check

def check_views(folder):
    tracks = m4_tracks()
    macro = read_lef(folder / f"{NAME}.lef")
    kit_macro = read_lef(PLATFORM / "lef" / f"{KIT}.lef")
    library = read_liberty(folder / f"{NAME}.lib")
    module, model = model_ports(folder / f"{NAME}.sv")

    faults = check_lef_pins(macro, tracks)
    faults += check_footprint(macro, kit_macro)
    for kit in KIT_MACROS:
        faults += check_liberty_header(library, read_liberty(PLATFORM / "lib" / "NLDM" / f"{kit}.lib"))
    faults += check_pin_agreement(lef_ports(macro), liberty_ports(library), model)
    faults += check_read_power(library)
    if module != NAME:
        faults.append(f"model module {module}, not {NAME}")
    return faults


def test_views_pass():
    assert check_views(VIEWS) == []


def test_views_match_generator(tmp_path):
    subprocess.run([sys.executable, str(ROOT / "scripts" / "make_ram_views.py"), "--out", str(tmp_path)],
                   check=True, capture_output=True)
    for suffix in ("lef", "lib", "sv"):
        built = (tmp_path / f"{NAME}.{suffix}").read_bytes()
        assert built == (VIEWS / f"{NAME}.{suffix}").read_bytes(), f"{NAME}.{suffix} is stale"


def test_views_say_generated():
    for suffix in ("lef", "lib", "sv"):
        first = (VIEWS / f"{NAME}.{suffix}").read_text().splitlines()[0]
        assert "generated by scripts/make_ram_views.py" in first and "do not edit" in first


def test_kit_pins_pass_track_check():
    assert check_lef_pins(read_lef(PLATFORM / "lef" / f"{KIT}.lef"), m4_tracks()) == []


def test_signal_pins():
    ports = lef_ports(read_lef(VIEWS / f"{NAME}.lef"))
    assert ports == {
        "clk0": ("input", 1), "csb0": ("input", 1), "addr0": ("input", 6), "din0": ("input", 256),
        "clk1": ("input", 1), "csb1": ("input", 1), "addr1": ("input", 6), "dout1": ("output", 256),
    }


@pytest.mark.parametrize("kit", KIT_MACROS)
def test_kit_models_match_kit_views(kit):
    module, model = model_ports(VIEWS / f"{kit}.sv")
    assert module == kit
    lef = lef_ports(read_lef(PLATFORM / "lef" / f"{kit}.lef"))
    lib = liberty_ports(read_liberty(PLATFORM / "lib" / "NLDM" / f"{kit}.lib"))
    assert check_pin_agreement(lef, lib, model) == []


def test_read_power_figure():
    power = read_cycle_power_mw(read_liberty(VIEWS / f"{NAME}.lib"))
    assert power == pytest.approx(READ_POWER_MW, rel=0.01)


FAULTS = json.loads((CASES / "ram_view_faults.json").read_text())


@pytest.mark.parametrize("case", FAULTS, ids=[case["name"] for case in FAULTS])
def test_checker_reports_fault(case, tmp_path):
    for suffix in ("lef", "lib", "sv"):
        shutil.copy(VIEWS / f"{NAME}.{suffix}", tmp_path)
    damaged = tmp_path / f"{NAME}.{case['view']}"
    text = damaged.read_text()
    assert case["find"] in text, "the case no longer matches the view"
    damaged.write_text(text.replace(case["find"], case["replace"], 1))

    faults = check_views(tmp_path)
    assert any(case["reports"] in fault for fault in faults), faults
