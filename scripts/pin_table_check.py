#!/usr/bin/env python3
"""Checks an abstract against a layout's own pin table: the LEF must have
the die size given and, for each signal pin of the table (scripts/pin_table.py),
a pin of that name on the table's layer whose shape holds the table's
location on the die edge; and no signal pin that the table lacks. Power and
ground pins are left out.

    pin_table_check.py ABSTRACT.lef PINS.tcl --die WIDTH HEIGHT
"""
import argparse
import re
import sys

from lef_compare import read_abstract

TOLERANCE = 0.0005


def read_table(path):
    pins = {}
    pattern = re.compile(r"place_pin -pin_name \{(\S+)\} -layer (\w+) -location \{(-?[\d.]+) (-?[\d.]+)\}"
                         r" -force_to_die_boundary")
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = pattern.fullmatch(line)
            if not match:
                sys.exit(f"FAIL: {path}:{number}: unparsed line: {line}")
            name = match[1]
            if name in pins:
                sys.exit(f"FAIL: {path}:{number}: pin {name} twice")
            pins[name] = (match[2], float(match[3]), float(match[4]))
    if not pins:
        sys.exit(f"FAIL: {path} has no pin")
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("table")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    args = parser.parse_args()
    size, lef_pins = read_abstract(args.lef)
    table = read_table(args.table)
    problems = []
    if abs(size[0] - args.die[0]) > TOLERANCE or abs(size[1] - args.die[1]) > TOLERANCE:
        problems.append(f"size {size[0]} x {size[1]} is not {args.die[0]} x {args.die[1]}")
    signal = {name: data for name, data in lef_pins.items() if data["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(table) - set(signal)):
        problems.append(f"pin {name} of the table is not in the abstract")
    for name in sorted(set(signal) - set(table)):
        problems.append(f"pin {name} of the abstract is not in the table")
    for name in sorted(set(table) & set(signal)):
        layer, x, y = table[name]
        held = [s for s in signal[name]["shapes"]
                if s[0] == layer and s[1] - TOLERANCE <= x <= s[3] + TOLERANCE
                and s[2] - TOLERANCE <= y <= s[4] + TOLERANCE]
        if not held:
            problems.append(f"pin {name}: no {layer} shape holds ({x:.3f}, {y:.3f}); "
                            f"it has {signal[name]['shapes']}")
    for problem in problems[:20]:
        print(f"FAIL: {problem}")
    if problems:
        print(f"FAIL: {len(problems)} differences between {args.lef} and {args.table}")
        sys.exit(1)
    print(f"abstract check: {args.lef} has the die {size[0]} x {size[1]} um and the {len(table)} pins of {args.table}")


if __name__ == "__main__":
    main()
