#!/usr/bin/env python3
"""Groups endpoint slacks (from scripts/endpoint_families.tcl) by register
family: the register's name with slice and bit indices taken out. Prints an
RST table of each family's endpoint count, worst slack and the count under a
margin, worst first."""
import argparse
import csv
import re
import sys


def family(pin):
    name = pin.rsplit("/", 1)[0]
    name = re.sub(r"\$_[A-Z0-9_]+$", "", name)       # synthesis cell suffix
    name = re.sub(r"\[\d+\]", "[*]", name)            # slice and bit indices
    name = re.sub(r"_reg$", "", name)
    return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tsv")
    parser.add_argument("--margin", type=float, default=0.0,
                        help="also count endpoints under this slack, in ps")
    parser.add_argument("--clock", default=None)
    args = parser.parse_args()
    groups = {}
    with open(args.tsv) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"{args.tsv}: no endpoints")
    for row in rows:
        if args.clock and row["clock"] != args.clock:
            continue
        key = (row["clock"], family(row["endpoint"]))
        slack = float(row["slack_ps"])
        entry = groups.setdefault(key, [0, slack, 0])
        entry[0] += 1
        entry[1] = min(entry[1], slack)
        entry[2] += slack < args.margin
    width = max(len(name) for _, name in groups) + 4
    rule = f"{'=' * 9} {'=' * width} {'=' * 9} {'=' * 10} {'=' * 12}"
    print(rule)
    print(f"{'Clock':9} {'Family':{width}} {'Endpoints':9} {'Worst ps':10} {'Under ' + format(args.margin, 'g'):12}")
    print(rule)
    for (clock, name), (count, worst, under) in sorted(groups.items(), key=lambda item: item[1][1]):
        print(f"{clock:9} {'``' + name + '``':{width}} {count:9d} {worst:10.1f} {under:12d}")
    print(rule)


if __name__ == "__main__":
    main()
