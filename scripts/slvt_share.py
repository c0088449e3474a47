#!/usr/bin/env python3
"""Share of SLVT standard cells in the netlists of one or more levels."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

LIMIT_PCT = 32.0
STANDARD_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")
SLVT_CELL = re.compile(r"_ASAP7_75t_SL$")
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
DECLARATIONS = {
    "input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1",
    "assign", "parameter", "localparam", "defparam", "specparam", "genvar", "timeunit",
    "timeprecision",
}

COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
ATTRIBUTE = re.compile(r"\(\*.*?\*\)", re.S)
DIRECTIVE = re.compile(r"^\s*`[^\n]*", re.M)
MODULE = re.compile(r"\bmodule\s+(\\\S+|[A-Za-z_][\w$]*)(.*?)\bendmodule\b", re.S)
ESCAPED = re.compile(r"\\\S+")
FIRST_WORD = re.compile(r"\s*([A-Za-z_][\w$]*)")
# an instance name is the only identifier in a statement that is directly
# followed by a parenthesis, because pin names start with a dot
INSTANCE = re.compile(r"(?<![.\w$])[A-Za-z_][\w$]*\s*\(")


def read_modules(path):
    """Instance counts by master for every module in one netlist."""
    text = Path(path).read_text()
    text = COMMENT.sub(" ", text)
    text = ATTRIBUTE.sub(" ", text)
    text = DIRECTIVE.sub(" ", text)

    modules = {}
    for name, body in MODULE.findall(text):
        body = ESCAPED.sub("escaped_name", body)
        masters = Counter()
        for statement in body.split(";"):
            first = FIRST_WORD.match(statement)
            if not first or first.group(1) in DECLARATIONS:
                continue
            master = first.group(1)
            rest = statement[first.end():]
            if rest.lstrip().startswith("#"):
                rest = skip_parameters(rest)
            count = len(INSTANCE.findall(rest))
            if count:
                masters[master] += count
        modules[name.lstrip("\\")] = masters
    return modules


def skip_parameters(text):
    """Text after a parameter list such as #(.WIDTH(8))."""
    start = text.index("(")
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "(":
            depth += 1
        elif text[position] == ")":
            depth -= 1
            if depth == 0:
                return text[position + 1:]
    return ""


def physical_kind(master):
    return next((kind for kind in PHYSICAL_ONLY if master.startswith(kind)), None)


class Tally:
    def __init__(self):
        self.cells = 0
        self.slvt = 0
        self.physical = Counter()
        self.excluded = Counter()
        self.levels = Counter()

    def add(self, other, times):
        self.cells += other.cells * times
        self.slvt += other.slvt * times
        for field in ("physical", "excluded", "levels"):
            counter = getattr(self, field)
            for key, value in getattr(other, field).items():
                counter[key] += value * times

    def share(self):
        return 100.0 * self.slvt / self.cells if self.cells else 0.0


def tally(name, modules, stop, memo):
    """Cells below one module, leaving out the modules in stop."""
    key = (name, stop)
    if key in memo:
        return memo[key]
    result = Tally()
    for master, count in modules[name].items():
        if master in stop:
            result.excluded[master] += count
            result.levels[master] += count
        elif master in modules:
            result.add(tally(master, modules, stop, memo), count)
        elif physical_kind(master):
            result.physical[physical_kind(master)] += count
        elif STANDARD_CELL.search(master):
            result.cells += count
            if SLVT_CELL.search(master):
                result.slvt += count
        else:
            result.excluded[master] += count
    memo[key] = result
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="Verilog netlist of each level")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest SLVT share in percent")
    args = parser.parse_args()

    # modules, with empty ones taken as black boxes
    modules = {}
    file_of = {}
    for path in args.netlists:
        try:
            found = read_modules(path)
        except OSError as error:
            print(f"FAIL: {error}")
            return 2
        for name, masters in found.items():
            if not masters:
                continue
            if name in modules:
                print(f"FAIL: module {name} is defined in {file_of[name]} and {path}")
                return 2
            modules[name] = masters
            file_of[name] = path

    # a level is a module that no other module of its own netlist instantiates
    levels = []
    for path in args.netlists:
        own = [name for name in modules if file_of[name] == path]
        inner = {master for name in own for master in modules[name]}
        levels += [name for name in own if name not in inner]
    if not levels:
        print("FAIL: no module with instances found")
        return 2

    memo = {}
    rows = []
    for level in levels:
        rows.append((level, tally(level, modules, frozenset(levels) - {level}, memo)))
    every = {master for name in modules for master in modules[name]}
    for root in levels:
        if root in every:
            continue
        whole = tally(root, modules, frozenset(), memo)
        inside = tally(root, modules, frozenset(levels) - {root}, memo).levels
        if inside:
            parts = ", ".join(f"{name} x{count}" for name, count in sorted(inside.items()))
            rows.append((f"{root} with {parts}", whole))

    print(f"{'level':40s} {'cells':>9s} {'slvt':>9s} {'share':>8s}")
    failures = []
    for label, result in rows:
        print(f"{label:40s} {result.cells:9d} {result.slvt:9d} {result.share():7.2f}%")
        if result.cells == 0:
            failures.append(f"{label} has no standard cells")
        elif result.slvt * 100 > args.limit * result.cells:
            failures.append(f"{label} at {result.share():.2f}% SLVT, above {args.limit:g}%")

    physical = Counter()
    excluded = Counter()
    for label, result in rows[:len(levels)]:
        physical.update(result.physical)
        excluded.update({name: count for name, count in result.excluded.items() if name not in levels})
    names = ", ".join(f"{name} {physical[name]}" for name in PHYSICAL_ONLY)
    print(f"physical-only cells left out: {names}")
    if excluded:
        print("macros and blocks left out: " + ", ".join(f"{name} {count}" for name, count in sorted(excluded.items())))

    if failures:
        print("FAIL: " + "; ".join(failures))
        return 1
    print(f"PASS: SLVT share at most {args.limit:g}% at every level")
    return 0


if __name__ == "__main__":
    sys.exit(main())
