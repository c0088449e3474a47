#!/usr/bin/env python3
"""Insertion delay of a timing model at a clock pin.

Reads the rising min_clock_tree_path and max_clock_tree_path tables of the
given pin in each Liberty file and prints the shortest and longest paths and
their mean, in the file's time unit, at the given input slew (Kittiwake-MRE
Integration, Clocks).
"""
import argparse
import re
import sys


def pin_block(text, pin):
    for form in (f'pin("{pin}")', f'pin({pin})', f'pin ("{pin}")', f'pin ({pin})'):
        start = text.find(form)
        if start >= 0:
            end = text.find("\n    pin(", start + len(form))
            return text[start:end if end > 0 else len(text)]
    raise ValueError(f"no pin {pin}")


def rise_table(text, block, timing_type):
    at = block.find(f"timing_type : {timing_type};")
    if at < 0:
        raise ValueError(f"no {timing_type} arc")
    arc = block[at:at + 2000]
    match = re.search(r'cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"', arc)
    if not match:
        raise ValueError(f"no rising table for {timing_type}")
    template, values = match.group(1), [float(v) for v in match.group(2).split(",")]
    head = text.find(f"lu_table_template({template})")
    index = re.search(r'index_1\s*\(\s*"([^"]*)"', text[head:head + 1000]) if head >= 0 else None
    if not index:
        raise ValueError(f"no index of template {template}")
    slews = [float(v) for v in index.group(1).split(",")]
    if len(slews) != len(values):
        raise ValueError(f"{timing_type}: {len(values)} values for {len(slews)} slews")
    return slews, values


def at_slew(slews, values, slew):
    if not slews[0] <= slew <= slews[-1]:
        raise ValueError(f"slew {slew} outside the table's {slews[0]} to {slews[-1]}")
    for k in range(len(slews) - 1):
        if slews[k] <= slew <= slews[k + 1]:
            part = (slew - slews[k]) / (slews[k + 1] - slews[k])
            return values[k] + part * (values[k + 1] - values[k])
    return values[-1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pin", required=True)
    parser.add_argument("--slew", type=float, default=30.0)
    parser.add_argument("libs", nargs="+")
    args = parser.parse_args()
    failed = 0
    for path in args.libs:
        try:
            text = open(path).read()
            block = pin_block(text, args.pin)
            short = at_slew(*rise_table(text, block, "min_clock_tree_path"), args.slew)
            long = at_slew(*rise_table(text, block, "max_clock_tree_path"), args.slew)
        except (OSError, ValueError) as error:
            print(f"FAIL  {path}: {error}")
            failed = 1
            continue
        print(f"{path}  {args.pin}  shortest {short:.1f}  longest {long:.1f}  mean {(short + long) / 2:.1f}")
    return failed


if __name__ == "__main__":
    sys.exit(main())
