#!/usr/bin/env python3
import argparse
import re
import sys

BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
AND_GATE = re.compile(r"^AND2\w*_ASAP7_75t_\w+$")
SCAN_IN = re.compile(r"^scan_in\[(\d+)\]$")
SCAN_OUT = re.compile(r"^scan_out\[(\d+)\]$")


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    masters = {}
    nets = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS":
                masters[unescape(statement[1])] = statement[2]
            else:
                connections = []
                index = 2
                while index + 3 < len(statement) and statement[index] == "(":
                    connections.append((unescape(statement[index + 1]), statement[index + 2]))
                    index += 4
                nets[unescape(statement[1])] = connections
            statement = []
    if not masters or not nets:
        sys.exit(f"{path}: no COMPONENTS or NETS section")
    return masters, nets


class Design:
    def __init__(self, masters, nets, mux_prefix):
        self.masters = masters
        self.nets = nets
        self.mux_prefix = mux_prefix
        self.net_of = {}
        for net, connections in nets.items():
            for inst, pin in connections:
                self.net_of[(inst, pin)] = net

    def output_net(self, inst, pin):
        net = self.net_of.get((inst, pin))
        if net is None:
            raise ChainError(f"{inst} has nothing on {pin}")
        return net

    def scan_loads(self, net):
        """Scan inputs that a net reaches through buffers and inverters, each
        as (kind, instance or port, inversions on the way)."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in self.nets.get(net, []):
                if inst == "PIN":
                    continue
                master = self.masters.get(inst, "")
                if master.startswith("SDF") and pin == "SI":
                    found.append(("flop", inst, inversions))
                elif inst.startswith(self.mux_prefix) and pin == "B1":
                    flop = inst[len(self.mux_prefix):]
                    if flop not in self.masters:
                        raise ChainError(f"scan mux {inst} has no flop {flop}")
                    found.append(("flop", flop, inversions))
                elif AND_GATE.match(master) and pin == "B":
                    for port, port_inversions in self.ports_after(self.net_of.get((inst, "Y"))):
                        match = SCAN_OUT.match(port)
                        if match:
                            found.append(("out", int(match.group(1)), inversions + port_inversions))
                elif BUFFER.match(master) and pin == "A":
                    pending.append((self.output_net(inst, "Y"), inversions))
                elif INVERTER.match(master) and pin == "A":
                    pending.append((self.output_net(inst, "Y"), inversions + 1))
        return found


    def ports_after(self, net):
        """Ports that a net reaches through buffers and inverters, such as the
        port buffers that the clock tree stage adds."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for inst, pin in self.nets.get(net, []):
                if inst == "PIN":
                    found.append((pin, inversions))
                    continue
                master = self.masters.get(inst, "")
                if BUFFER.match(master) and pin == "A":
                    pending.append((self.output_net(inst, "Y"), inversions))
                elif INVERTER.match(master) and pin == "A":
                    pending.append((self.output_net(inst, "Y"), inversions + 1))
        return found


class ChainError(Exception):
    pass


def trace(design, index):
    net = f"scan_in[{index}]"
    if net not in design.nets:
        raise ChainError(f"scan_in[{index}] drives no net")
    flops = []
    inversions = 0
    visited = set()
    while True:
        loads = design.scan_loads(net)
        if len(loads) != 1:
            where = flops[-1][0] if flops else f"scan_in[{index}]"
            names = ", ".join(str(load[1]) for load in loads) or "nothing"
            raise ChainError(f"chain {index}: {where} reaches {len(loads)} scan inputs ({names})")
        kind, target, path_inversions = loads[0]
        inversions += path_inversions
        if kind == "out":
            if target != index:
                raise ChainError(f"chain {index} ends at scan_out[{target}]")
            return flops, inversions % 2
        if target in visited:
            raise ChainError(f"chain {index} loops at {target}")
        visited.add(target)
        flops.append((target, inversions % 2))
        inversions += 1
        net = design.output_net(target, "QN")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True, help="SystemVerilog include to write")
    parser.add_argument("--mux-prefix", default="scan_mux_")
    parser.add_argument("--list", help="chain order, one flop a line")
    args = parser.parse_args()

    masters, nets = read_def(args.def_file)
    design = Design(masters, nets, args.mux_prefix)

    indices = sorted(int(m.group(1)) for m in map(SCAN_IN.match, nets) if m)
    if not indices or indices != list(range(len(indices))):
        sys.exit(f"{args.def_file}: scan_in pins are missing or not numbered from 0")

    chains = []
    try:
        for index in indices:
            chains.append(trace(design, index))
    except ChainError as error:
        sys.exit(f"scan chains: {error}")

    # Every scan flop must sit on exactly one chain.
    scan_flops = {inst for inst, master in masters.items() if master.startswith("SDF")}
    scan_flops |= {inst[len(args.mux_prefix):] for inst in masters if inst.startswith(args.mux_prefix)}
    stitched = [flop for flops, _ in chains for flop, _ in flops]
    if len(stitched) != len(set(stitched)):
        sys.exit("scan chains: a flop is on two chains")
    missing = scan_flops - set(stitched)
    if missing:
        sys.exit(f"scan chains: {len(missing)} scan flops on no chain, for example {sorted(missing)[0]}")

    lengths = ", ".join(str(len(flops)) for flops, _ in chains)
    inverting = ", ".join(f"1'b{invert}" for _, invert in chains)
    with open(args.out, "w") as handle:
        handle.write(f"localparam int SCAN_CHAINS = {len(chains)};\n")
        handle.write(f"localparam int SCAN_LENGTH [{len(chains)}] = '{{{lengths}}};\n")
        handle.write(f"localparam bit SCAN_INVERTING [{len(chains)}] = '{{{inverting}}};\n")

        # Flop checks in chain order, each with the parity of the
        # inversions from scan_in to its scan input
        handle.write("task automatic check_cells(int cycle);\n")
        for index, (flops, _) in enumerate(chains):
            for position, (flop, parity) in enumerate(flops):
                handle.write(f"  check_cell({index}, {position}, 1'b{parity}, \"{flop}\", dut.\\{flop} .QN, cycle);\n")
        handle.write("endtask\n")

    if args.list:
        with open(args.list, "w") as handle:
            for index, (flops, _) in enumerate(chains):
                for position, (flop, _) in enumerate(flops):
                    handle.write(f"{index} {position} {flop}\n")

    for index, (flops, invert) in enumerate(chains):
        print(f"scan chain {index}: {len(flops)} flops, {'inverting' if invert else 'non-inverting'}")
    print(f"scan chains: {len(stitched)} flops on {len(chains)} chains")


if __name__ == "__main__":
    main()
