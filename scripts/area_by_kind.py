#!/usr/bin/env python3
"""Area of a layout by kind of cell, read from its DEF files.

Each DEF is one stage of the same layout (floorplan, placement, clock tree,
route, final). The cells are sorted into kinds by master and instance name:
macros, taps, flops, clock gates, clock tree, hold buffers, port buffers,
repair buffers, scan cells, spares, fill and the remaining logic. The sizes
come from the LEF files given with --lef. Prints one reStructuredText table
with a column a stage, in um2 and in points of the core's area, and exits 1
on a DEF or master that it cannot read.

    area_by_kind.py --lef A.lef [--lef B.lef ...] --stage NAME=FILE.def ...
"""
import argparse
import re
import sys

KINDS = [
    ("macros", "SRAMs"),
    ("taps", "taps and end caps"),
    ("flops", "flops (scan flops after the swap)"),
    ("clock_gates", "clock gates"),
    ("logic", "logic"),
    ("scan", "scan muxes and gates"),
    ("port_buffers", "port buffers"),
    ("repair", "repair buffers (placement and later)"),
    ("clock_tree", "clock tree buffers"),
    ("hold", "hold buffers"),
    ("spares", "spare cells"),
    ("fill", "fill"),
]


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = float(words[1]) * float(words[3])
                elif master and len(words) >= 2 and words[0] == "END" and words[1] == master:
                    master = None
    return sizes


def kind_of(name, master, macros):
    if master in macros:
        return "macros"
    if master.startswith("FILLER"):
        return "fill"
    if re.match(r"(TAP|PHY)_", name):
        return "taps"
    if name.startswith("spare_"):
        return "spares"
    if name.startswith("hold"):
        return "hold"
    if re.match(r"(clkbuf|clkload|clk_)", name) or name.startswith("clkroot"):
        return "clock_tree"
    if re.match(r"(input|output)\d", name):
        return "port_buffers"
    if re.match(r"(rebuffer|load_slew|wire|split|max_length|fanout|max_cap)", name):
        return "repair"
    if name.startswith("scan_"):
        return "scan"
    if master.startswith("ICG"):
        return "clock_gates"
    if re.match(r"(DFF|SDF|ASYNC_DFF|DHL|DLL)", master):
        return "flops"
    return "logic"


def read_def(path, sizes, macro_masters):
    areas = {key: 0.0 for key, _ in KINDS}
    counts = {key: 0 for key, _ in KINDS}
    units = None
    rows = []
    in_components = False
    unknown = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and "MICRONS" in words:
                units = float(words[words.index("MICRONS") + 1])
            elif words[0] == "ROW":
                rows.append(words)
            elif words[0] == "COMPONENTS":
                in_components = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                in_components = False
            elif in_components and words[0] == "-":
                name, master = words[1], words[2]
                if master not in sizes:
                    unknown.add(master)
                    continue
                kind = kind_of(name, master, macro_masters)
                areas[kind] += sizes[master]
                counts[kind] += 1
    if units is None or not rows:
        raise ValueError(f"{path}: no UNITS or ROW lines")
    if unknown:
        raise ValueError(f"{path}: masters without a LEF size: {' '.join(sorted(unknown))}")
    # The core is the box of the rows as the floorplan made them: the first
    # and last rows span it, since only rows beside macros are cut.
    x0 = min(float(r[3]) for r in rows) / units
    y0 = min(float(r[4]) for r in rows) / units
    top = max(rows, key=lambda r: float(r[4]))
    y1 = (float(top[4])) / units
    return areas, counts, (x0, y0, y1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--macro-lef", action="append", default=[])
    parser.add_argument("--core", type=float, required=True, help="core area in um2")
    parser.add_argument("--stage", action="append", required=True, help="NAME=FILE.def")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef + args.macro_lef)
    macro_masters = set(read_lef_sizes(args.macro_lef))
    stages = []
    for item in args.stage:
        label, _, path = item.partition("=")
        if not path:
            sys.exit(f"area_by_kind: --stage {item} is not NAME=FILE")
        try:
            areas, counts, _ = read_def(path, sizes, macro_masters)
        except (OSError, ValueError) as error:
            sys.exit(f"area_by_kind: {error}")
        stages.append((label, areas, counts))

    core = args.core
    head = ["Kind"] + [label for label, _, _ in stages]
    rows = []
    for key, title in KINDS:
        rows.append([title] + [f"{a[key]:,.1f} ({100 * a[key] / core:.2f})" for _, a, _ in stages])
    cells = [sum(v for k, v in a.items() if k not in ("fill",)) for _, a, _ in stages]
    rows.append(["cells, taps and macros"] + [f"{c:,.1f} ({100 * c / core:.2f})" for c in cells])
    std = [sum(v for k, v in a.items() if k not in ("fill", "macros")) for _, a, _ in stages]
    rows.append(["standard cells and taps"] + [f"{c:,.1f} ({100 * c / core:.2f})" for c in std])
    widths = [max(len(str(r[i])) for r in rows + [head]) for i in range(len(head))]
    rule = "  ".join("=" * w for w in widths)
    print(f"Area by kind in um2 (points of the {core:,.1f} um2 core)\n")
    print(rule)
    print("  ".join(h.ljust(w) for h, w in zip(head, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
