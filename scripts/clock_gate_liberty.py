#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

ENABLED = 'when : "(ENA) + (!ENA * SE)";'     # GCLK follows CLK


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("output")
    args = parser.parse_args()

    # Open groups by kind and name. The kit's files open at most one group
    # on a line, and always at its start.
    groups = []
    gates = {}
    out = []
    for line in pathlib.Path(args.source).read_text().splitlines(keepends=True):
        text = line.strip()
        if "{" in text:
            header = re.match(r"(\w+)\s*\(([^)]*)\)", text)
            groups.append(header.groups() if header else ("", ""))
        if "}" in text:
            groups.pop()
        if text == "clock_gating_integrated_cell : latch_posedge_precontrol;":
            gates[groups[-1][1]] = 0

        # The enabled arc of a clock gate output
        kinds = [kind for kind, _ in groups]
        if text == ENABLED and kinds[-3:] == ["cell", "pin", "timing"] and groups[-2][1] == "GCLK" \
                and groups[-3][1] in gates:
            gates[groups[-3][1]] += 1
            continue
        out.append(line)

    failures = [f"{cell}: {count} enabled arcs" for cell, count in gates.items() if count != 1]
    if not gates:
        failures.append("no clock gate")
    if groups:
        failures.append(f"{len(groups)} groups left open")
    for failure in failures:
        print(f"FAIL: {args.source}: {failure}")
    if failures:
        return 1
    pathlib.Path(args.output).write_text("".join(out))
    print(f"{args.output}: condition dropped on {len(gates)} clock gates")
    return 0


if __name__ == "__main__":
    sys.exit(main())
