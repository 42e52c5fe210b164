#!/usr/bin/env python3
"""Split the per-instance power of one sign-off run by SRAM kind, flops, clock cells and other logic."""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

SRAMS = {
    "fakeram7_64x21": "coefficient SRAMs",
    "fakeregfile_128x64": "history SRAMs",
    "fakeram7_256x32": "averager SRAMs",
    "fakeram_256x64": "shape SRAM",
    "fakeram_256x128": "shape SRAM",
}
ESTIMATES = "the specification's SRAM estimates"
SRAM_GROUPS = list(dict.fromkeys(SRAMS.values()))
GROUPS = [*SRAM_GROUPS, ESTIMATES, "flops", "clock buffers and muxes", "clock gates", "other logic", "fill and tap cells"]
CORE_CLOCK = "clk_core"

# ASAP7 clock cells drive Y, or GCLK for a clock gate
CLOCK_OUTPUTS = {"Y", "GCLK"}


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def lines_of(path):
    if not path.is_file():
        fail(f"{path} is missing")
    return path.read_text().splitlines()


def unreadable(path, number, line):
    fail(f"{path}:{number}: cannot read: {line}")


def number(text, path, index, line):
    try:
        return float(text)
    except ValueError:
        unreadable(path, index, line)


# POWER TABLE

def read_instances(run):
    path = run / "power" / "instances.tsv"
    rows = lines_of(path)
    if not rows or rows[0] != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
        unreadable(path, 1, rows[0] if rows else "(empty file)")
    instances = []
    for index, line in enumerate(rows[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            unreadable(path, index, line)
        watts = [number(field, path, index, line) for field in fields[2:]]
        instances.append((fields[0], fields[1], watts[3]))
    if not instances:
        fail(f"{path} lists no instance")
    return instances


def read_groups(run):
    path = run / "power" / "clocks.log"
    groups, finished = {}, False
    for index, line in enumerate(lines_of(path), 1):
        if match := re.fullmatch(r"GROUP (sequential|clock) (\S+)", line):
            # An instance that drives a clock is a clock cell, even where it is also a register.
            if groups.get(match[2]) != "clock":
                groups[match[2]] = match[1]
        elif line == "SCRIPT FINISHED":
            finished = True
        elif not re.fullmatch(r"CLOCK \S+ \S+ \d+", line):
            unreadable(path, index, line)
    if not finished:
        fail(f"{path} has no line SCRIPT FINISHED")
    return groups


def read_figures(run):
    path = run / "report.json"
    if not path.is_file():
        fail(f"{path} is missing")
    try:
        figures = json.loads(path.read_text())["checks"]["power"]["figures"]
        return {name: float(figures[name]["value"]) for name in ("power_mw", "macro_power_mw")}
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{path} has no power figures ({error!r})")


def read_macro_clocks(run):
    """{master: [clock pins]} of every macro Liberty that the power session read."""
    paths = sorted((run / "power").glob("macro*.lib"))
    if not paths:
        fail(f"{run / 'power'} holds no macro Liberty")
    clocks = {}
    for path in paths:
        text = path.read_text()
        cell = re.search(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)
        if not cell:
            fail(f"{path} has no cell")
        pins = re.split(r"\b(?:pin|bus)\s*\(", text[cell.end():])[1:]
        clocks[cell[1]] = [re.match(r"\s*\"?(\w+)", pin)[1] for pin in pins if re.search(r"\bclock\s*:\s*true\b", pin.split("}")[0])]
        if not clocks[cell[1]]:
            fail(f"{path} gives {cell[1]} no clock pin")
    return clocks


def split(instances, groups, macros):
    table = {group: [0, 0.0] for group in GROUPS}
    for name, cell, watts in instances:
        if cell in macros and cell not in SRAMS:
            fail(f"{name} is a {cell}, which is not one of the design's SRAM kinds")
        if cell in SRAMS:
            group = SRAMS[cell]
        elif cell.startswith("ICG"):
            group = "clock gates"
        elif groups.get(name) == "clock":
            group = "clock buffers and muxes"
        elif groups.get(name) == "sequential":
            group = "flops"
        elif watts == 0:
            group = "fill and tap cells"
        else:
            group = "other logic"
        table[group][0] += 1
        table[group][1] += watts * 1e3
    return table


# TOGGLE RATES

def read_activity(run):
    """{pin as inst.pin or port: toggles per second} from the activity that the power session was annotated with."""
    path = run / "activity" / "activity.tcl"
    rates = {}
    for index, line in enumerate(lines_of(path), 1):
        # The fixed annotation loop follows the last pin.
        if line.startswith("foreach {objects setter}"):
            return rates
        match = re.fullmatch(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}', line)
        if not match:
            unreadable(path, index, line)
        rates[re.sub(r"\\(.)", r"\1", match[1])] = number(match[2], path, index, line)
    fail(f"{path} ends before its annotation loop")


def read_clock_sources(run):
    """{clock: its source as port or inst.pin} from the power session's SDC."""
    path = run / "power" / "mode.sdc"
    sources = {}
    for index, line in enumerate(lines_of(path), 1):
        if not line.startswith(("create_clock", "create_generated_clock")):
            continue
        match = re.fullmatch(r"create_(?:generated_)?clock -name (\S+) .*\[get_(?:ports|pins) \{(\S+)\}\]", line)
        if not match:
            unreadable(path, index, line)
        sources[match[1]] = match[2].replace("/", ".")
    if CORE_CLOCK not in sources:
        fail(f"{path} defines no {CORE_CLOCK}")
    return sources


def read_netlist(run, wanted):
    """{instance: {pin: net}} of the wanted instances in the run's final netlist, scalar pins only."""
    path = run / "layout" / "final.v"
    if not path.is_file():
        fail(f"{path} is missing")
    netlist = {}
    for statement in path.read_text().split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("module", "input", "output", "inout", "wire", "endmodule"):
            continue
        match = re.fullmatch(r"(\S+)\s+\\?(\S+)\s*\((.*)\)", statement, re.S)
        if not match:
            fail(f"{path}: cannot read: {statement.splitlines()[0]}")
        if match[2] in wanted:
            netlist[match[2]] = {pin: net.lstrip("\\") for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^\s(){},]+)\s*\)", match[3])}
    if missing := wanted - netlist.keys():
        fail(f"{path} lacks {len(missing)} clock cells and SRAMs, such as {sorted(missing)[0]}")
    return netlist


def clock_domains(netlist, clock_cells, sources):
    """Walk back from each net through the clock cells to the clock sources that it reaches."""
    drivers = {}
    for name in clock_cells:
        outputs = [pin for pin in netlist[name] if pin in CLOCK_OUTPUTS]
        if len(outputs) != 1:
            fail(f"cannot tell the clock output of {name} (pins {', '.join(netlist[name])})")
        drivers[netlist[name][outputs[0]]] = name
    source_nets = {}
    for clock, source in sources.items():
        instance, _, pin = source.rpartition(".")
        net = netlist.get(instance, {}).get(pin) if instance else source
        if net is None:
            fail(f"the source {source} of {clock} is not a clock cell's pin in the netlist")
        source_nets[net] = clock

    def reached(net, seen):
        if net in source_nets:
            return {source_nets[net]}
        driver = drivers.get(net)
        if driver is None or driver in seen:
            return set()
        seen.add(driver)
        return set().union(*(reached(into, seen) for pin, into in netlist[driver].items() if pin not in CLOCK_OUTPUTS))

    return lambda net: reached(net, set())


def toggles(run, instances, groups, macros):
    rates, sources = read_activity(run), read_clock_sources(run)
    srams = [(name, cell) for name, cell, _ in instances if cell in SRAMS]
    clock_cells = {name for name, group in groups.items() if group == "clock"}
    netlist = read_netlist(run, clock_cells | {name for name, _ in srams})
    domains = clock_domains(netlist, clock_cells, sources)
    for clock, source in sources.items():
        if not rates.get(source):
            fail(f"the source {source} of {clock} does not toggle in the workload")
    core_cycles = rates[sources[CORE_CLOCK]] / 2
    rows = []
    for name, cell in sorted(srams):
        for pin in macros[cell]:
            reached = domains(netlist[name].get(pin))
            if len(reached) != 1:
                fail(f"{name}/{pin} reaches the clocks {sorted(reached) or 'none'}, not exactly one")
            domain = reached.pop()
            if f"{name}.{pin}" not in rates:
                fail(f"the activity has no rate for {name}/{pin}")
            rate = rates[f"{name}.{pin}"]
            rows.append((f"{name}/{pin}", domain, rate / (rates[sources[domain]] / 2), rate / core_cycles))
    return rows


# OUTPUT

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="a sign-off run folder, build/signoff/NAME")
    parser.add_argument("--csv", type=Path, help="also write both tables here")
    args = parser.parse_args()

    instances, groups = read_instances(args.run), read_groups(args.run)
    macros = read_macro_clocks(args.run)
    table = split(instances, groups, macros)
    sram_liberty = sum(table[group][1] for group in SRAM_GROUPS)
    figures = read_figures(args.run)
    total_name = "sign-off total (power_mw)"
    table[ESTIMATES] = [sum(table[group][0] for group in SRAM_GROUPS), figures["macro_power_mw"] - sram_liberty]
    pins = toggles(args.run, instances, groups, macros)

    total = figures["power_mw"]
    summed = sum(mw for _, mw in table.values())
    print(f"{'group':<36} {'count':>7} {'mW':>9} {'share':>7}")
    for group in GROUPS:
        count, mw = table[group]
        print(f"{group:<36} {count:>7} {mw:>9.3f} {100 * mw / total:>6.1f}%")
    print(f"{'sum of the groups':<36} {'':>7} {summed:>9.3f} {100 * summed / total:>6.1f}%")
    print(f"{total_name:<36} {'':>7} {total:>9.3f} {100.0:>6.1f}%")
    print()
    print(f"{'SRAM clock pin':<42} {'domain':<9} {'toggles/domain cycle':>20} {'toggles/core cycle':>18}")
    for pin, domain, per_domain, per_core in pins:
        print(f"{pin:<42} {domain:<9} {per_domain:>20.3f} {per_core:>18.3f}")
    print("A clock pin that runs in every cycle of its domain toggles 2.000 times a cycle.")

    if args.csv:
        with open(args.csv, "w", newline="") as file:
            writer = csv.writer(file)
            writer.writerow(["table", "name", "count", "mw", "share_pct", "domain", "toggles_per_domain_cycle", "toggles_per_core_cycle"])
            for group in GROUPS:
                count, mw = table[group]
                writer.writerow(["power", group, count, f"{mw:.4f}", f"{100 * mw / total:.2f}", "", "", ""])
            writer.writerow(["power", "sum of the groups", "", f"{summed:.4f}", f"{100 * summed / total:.2f}", "", "", ""])
            writer.writerow(["power", total_name, "", f"{total:.4f}", "100.00", "", "", ""])
            for pin, domain, per_domain, per_core in pins:
                writer.writerow(["toggles", pin, "", "", "", domain, f"{per_domain:.4f}", f"{per_core:.4f}"])

    if abs(summed - total) > 0.01:
        fail(f"the groups add up to {summed:.3f} mW, and the sign-off's total is {total:.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
