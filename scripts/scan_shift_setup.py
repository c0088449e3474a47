#!/usr/bin/env python3
"""Inputs of the scan shift testbench for one level's netlist."""

import argparse
import re
import sys
from pathlib import Path

SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def read_chains(path):
    chains = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["chain", "position", "instance"]:
            sys.exit(f"{path}: unexpected header {header}")
        for line in table:
            chain, position, instance = line.rstrip("\n").split("\t")
            chains.setdefault(int(chain), {})[int(position)] = re.sub(r"\\(.)", r"\1", instance)
    ordered = {}
    for chain, flops in sorted(chains.items()):
        if sorted(flops) != list(range(len(flops))):
            sys.exit(f"{path}: chain {chain} has gaps in its positions")
        ordered[chain] = [flops[position] for position in range(len(flops))]
    return ordered


def read_ports(netlist, module):
    ports = []
    inside = False
    declaration = re.compile(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(.+?);")
    with open(netlist) as text:
        for line in text:
            if not inside:
                inside = re.match(rf"^module\s+{re.escape(module)}\b", line) is not None
                continue
            if line.startswith("endmodule"):
                break
            match = declaration.match(line)
            if match:
                for name in match.group(3).split(","):
                    ports.append((match.group(1), name.strip(), match.group(2) or ""))
    if not ports:
        sys.exit(f"{netlist}: no ports found for module {module}")
    return ports


def write_includes(arguments):
    # chains by the scan bit that they use, the level's own and those of
    # the blocks that it places
    lengths_by_bit = {}
    sources = [(arguments.chains, arguments.port_base)]
    sources += [(path, int(base)) for path, base in arguments.block_chains or []]
    for path, base in sources:
        for chain, flops in read_chains(path).items():
            if base + chain in lengths_by_bit:
                sys.exit(f"two chains on scan bit {base + chain}")
            lengths_by_bit[base + chain] = len(flops)
    ports = read_ports(arguments.netlist, arguments.level)
    widths = {name: width for _, name, width in ports}
    scan_width = int(re.match(r"\[(\d+):0\]", widths["scan_in"]).group(1)) + 1
    bits = sorted(lengths_by_bit)
    if max(bits) >= scan_width:
        sys.exit(f"chain on scan_in[{max(bits)}], but the port has {scan_width} bits")

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    lengths = [lengths_by_bit[bit] for bit in bits]
    (out / "chain_count").write_text(f"{len(bits)}\n")
    with open(out / "scan_shift_chains.svh", "w") as table:
        table.write(f"localparam int SCAN_WIDTH = {scan_width};\n")
        table.write(f"localparam int CHAINS = {len(bits)};\n")
        table.write(f"localparam int LONGEST = {max(lengths)};\n")
        table.write(f"localparam int CHAIN_ID [CHAINS] = '{{{', '.join(map(str, bits))}}};\n")
        table.write(f"localparam int CHAIN_BIT [CHAINS] = '{{{', '.join(map(str, bits))}}};\n")
        table.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")

    # Every clock input gets the shift clock and every reset is held
    # inactive. Other inputs are tied low, since shift ignores them.
    connections = []
    for direction, name, _ in ports:
        if name in ("scan_en", "scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction != "input":
            connections.append(f".{name}()")
        elif name.endswith("_clk"):
            connections.append(f".{name}(shift_clk)")
        elif name.endswith("_rst_n"):
            connections.append(f".{name}(1'b1)")
        else:
            connections.append(f".{name}('0)")
    with open(out / "scan_shift_dut.svh", "w") as instance:
        instance.write(f"{arguments.level} dut (\n    ")
        instance.write(",\n    ".join(connections))
        instance.write("\n);\n")


def write_vt_cells(arguments):
    header = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\);")
    declaration = re.compile(r"^\s*(input|output)\s+([^;]+);")
    cells = []
    for model in sorted(Path(arguments.models).glob("asap7sc7p5t_*_RVT_*.v")):
        current = None
        for line in open(model):
            match = header.match(line)
            if match:
                current = {"name": match.group(1), "pins": [p.strip() for p in match.group(2).split(",")],
                           "declarations": []}
                cells.append(current)
                continue
            if current is None:
                continue
            match = declaration.match(line)
            if match:
                current["declarations"].append(f"{match.group(1)} {match.group(2).strip()};")
            elif line.strip() and not line.lstrip().startswith("//"):
                current = None

    with open(arguments.out, "w") as out:
        out.write("`timescale 1ns/10ps\n\n")
        for vt in ("L", "SL"):
            for cell in cells:
                pins = ", ".join(cell["pins"])
                out.write(f"module {cell['name']}_ASAP7_75t_{vt} ({pins});\n")
                for line in cell["declarations"]:
                    out.write(f"  {line}\n")
                connections = ", ".join(f".{pin}({pin})" for pin in cell["pins"])
                out.write(f"  {cell['name']}_ASAP7_75t_R rvt ({connections});\n")
                out.write("endmodule\n\n")
    print(f"{len(cells)} RVT cells wrapped for LVT and SLVT")


def find_statement(text, instance):
    name = re.escape(instance if SIMPLE_NAME.match(instance) else "\\" + instance)
    match = re.search(rf"^ \S+ {name} +\(.*?\);", text, re.MULTILINE | re.DOTALL)
    if match is None:
        sys.exit(f"instance {instance} not found in the netlist")
    return match


def shift_input(statement):
    match = re.search(r"\.SI\(([^()]*)\)", statement)
    if match is None:
        sys.exit(f"no SI pin in: {statement.splitlines()[0]}")
    return match


def break_chain(arguments):
    chains = read_chains(arguments.chains)
    chain = arguments.chain if arguments.chain is not None else list(chains)[len(chains) // 2]
    flops = chains[chain]
    skipped = len(flops) // 2
    text = Path(arguments.netlist).read_text()

    # The next flip-flop reads the skipped one's own shift input.
    source = shift_input(find_statement(text, flops[skipped]).group(0)).group(1)
    target = find_statement(text, flops[skipped + 1])
    statement = target.group(0)
    pin = shift_input(statement)
    edited = statement[:pin.start(1)] + source + statement[pin.end(1):]
    Path(arguments.out).write_text(text[:target.start()] + edited + text[target.end():])
    print(f"chain {chain}: {flops[skipped + 1]} (position {skipped + 1}) reads {source.strip()}, "
          f"skipping {flops[skipped]} (position {skipped})")
    print(f"broken chain {chain}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    includes = commands.add_parser("includes", help="chain table and DUT instance for the testbench")
    includes.add_argument("--level", required=True)
    includes.add_argument("--netlist", required=True)
    includes.add_argument("--chains", required=True)
    includes.add_argument("--port-base", type=int, default=0)
    includes.add_argument("--block-chains", nargs=2, action="append", metavar=("CHAINS", "BASE"),
                          help="chain table of a placed block whose chains start at scan bit BASE")
    includes.add_argument("--out", required=True)
    includes.set_defaults(run=write_includes)

    vt_cells = commands.add_parser("vt-cells", help="LVT and SLVT cells wrapping the RVT models")
    vt_cells.add_argument("--models", required=True)
    vt_cells.add_argument("--out", required=True)
    vt_cells.set_defaults(run=write_vt_cells)

    broken = commands.add_parser("break", help="netlist copy with one flip-flop cut out of a chain")
    broken.add_argument("--netlist", required=True)
    broken.add_argument("--chains", required=True)
    broken.add_argument("--chain", type=int)
    broken.add_argument("--out", required=True)
    broken.set_defaults(run=break_chain)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
