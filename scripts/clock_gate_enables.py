#!/usr/bin/env python3
"""Counts the clock gates of a netlist and the source of each gate's test
enable (SE), traced back through buffers and inverters, so that a record can
say how many gates scan_en reaches and where the count was read.

    clock_gate_enables.py NETLIST.v
"""
import re
import sys
from collections import Counter


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: clock_gate_enables.py NETLIST.v")
    text = open(sys.argv[1]).read()
    instances = re.findall(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S)
    if not instances:
        sys.exit(f"FAIL: no instance read from {sys.argv[1]}")
    driver = {}
    gates = []
    for cell, name, body in instances:
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", body))
        if re.match(r"(BUF|INV|HB)", cell) and "Y" in pins and "A" in pins:
            driver[pins["Y"].strip()] = (cell, pins["A"].strip())
        if cell.startswith("ICG"):
            if "SE" not in pins:
                sys.exit(f"FAIL: clock gate {name} has no SE connection")
            gates.append((name, cell, pins["SE"].strip()))
    if not gates:
        sys.exit(f"FAIL: no clock gate in {sys.argv[1]}")

    def source(net):
        inverted = False
        for _ in range(64):
            if net not in driver:
                return net, inverted
            cell, net = driver[net]
            inverted ^= cell.startswith("INV")
        sys.exit(f"FAIL: the enable net {net} runs through more than 64 buffers")

    sources = Counter(source(se) for _, _, se in gates)
    cells = Counter(cell for _, cell, _ in gates)
    print(f"{sys.argv[1]}: {len(gates)} clock gates")
    for cell, count in sorted(cells.items()):
        print(f"  {count:4d} {cell}")
    for (net, inverted), count in sorted(sources.items()):
        print(f"  test enable from {'inverted ' if inverted else ''}{net}: {count}")


if __name__ == "__main__":
    main()
