#!/usr/bin/env python3
"""Check that the specification's crossing table names every launching register."""

import argparse
import re
import sys


def signal(register):
    name = register.split("$")[0]
    name = re.sub(r"\[\d+\]", "", name)
    return name.split(".")[-1]


def table_names(spec):
    text = open(spec).read()
    match = re.search(r"\nCrossings to slower clocks\n~+\n(.*?)\n\S[^\n]*\n[~=-]+\n", text, re.S)
    if not match:
        raise SystemExit(f"FAIL: {spec} has no section 'Crossings to slower clocks'")
    rows = re.split(r"\n   \* - ", match.group(1))[2:]
    names = set()
    for row in rows:
        first = row.split("\n     - ")[0]
        names.update(re.findall(r"``([A-Za-z_0-9]+)``", first))
    if not names:
        raise SystemExit("FAIL: the crossing table has no rows")
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("pairs", help="file of crossing_list.tcl")
    parser.add_argument("--spec", default="doc/specification.rst")
    args = parser.parse_args()
    names = table_names(args.spec)
    found = {}
    for line in open(args.pairs):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 4:
            raise SystemExit(f"FAIL: cannot read line {line!r}")
        launch, capture, start, end = fields
        found.setdefault((launch, capture, signal(start)), set()).add(end.split("/")[0].rsplit(".", 1)[0])
    if not found:
        raise SystemExit("FAIL: no crossing found")
    missing = 0
    for (launch, capture, name), ends in sorted(found.items()):
        listed = name in names
        missing += not listed
        print(f"{'listed ' if listed else 'MISSING'} {launch} > {capture}  {name}  ({', '.join(sorted(ends))})")
    if missing:
        print(f"FAIL: {missing} launching signals are not in the specification's crossing table")
        return 1
    print(f"PASS: all {len(found)} launching signals are in the specification's crossing table")
    return 0


if __name__ == "__main__":
    sys.exit(main())
