#!/usr/bin/env python3
"""Patch a routed netlist with the changed register cones of a new synthesis.

The start netlist is the final netlist of the routed database. Endpoints
(register, clock gate and SRAM inputs, output ports) whose fan-in cone
differs between the old and the new synthesis get the new cone, copied
from the new synthesis, with its leaves (register outputs, SRAM outputs,
input ports) taken from the start netlist by register name. Registers that
only the new synthesis has are added, mapped to scan flops. Gates that
drive nothing any more are removed. The patched netlist is written for the
layout tool's netlist update, with a report and a Tcl file of what the
layout stage must still do (clocks and scan of the new registers).
"""

import argparse
import hashlib
import re
import sys
from collections import defaultdict

# LIBERTY


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        group = None
        depth = 0
        with open(path) as handle:
            for line in handle:
                text = line.strip()
                match = re.match(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)', text)
                if match and depth == 1:
                    cell = {"pins": {}, "kind": "logic", "clocks": set(), "functions": {}}
                    cells[match.group(1)] = cell
                match = re.match(r'(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)', text)
                if match and cell is not None and depth == 2:
                    group = match.group(2)
                    cell["pins"].setdefault(group, "input")
                if cell is not None and depth == 2:
                    if re.match(r'(ff|latch|ff_bank|latch_bank)\s*\(', text):
                        cell["kind"] = "register"
                    if re.match(r'memory\s*\(', text):
                        cell["kind"] = "macro"
                    if "clock_gating_integrated_cell" in text:
                        cell["kind"] = "clock_gate"
                if cell is not None and group is not None and depth == 3:
                    match = re.match(r'direction\s*:\s*"?(\w+)', text)
                    if match:
                        cell["pins"][group] = match.group(1)
                    if re.match(r'clock\s*:\s*true', text):
                        cell["clocks"].add(group)
                    match = re.match(r'function\s*:\s*"([^"]*)"', text)
                    if match:
                        cell["functions"][group] = compile_function(match.group(1))
                depth += text.count("{") - text.count("}")
                if depth <= 2:
                    group = None
                if depth <= 1:
                    cell = None
    return cells


def compile_function(text):
    """A Liberty function as a Python expression over 64-bit words in v."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*&+|^()']|[01]", text)
    words = []
    for token in tokens:
        if token in ("*", "&"):
            words.append("&")
        elif token in ("+", "|"):
            words.append("|")
        elif token == "^":
            words.append("^")
        elif token == "!":
            words.append("~")
        elif token in "()":
            words.append(token)
        elif token == "1":
            words.append("MASK")
        elif token == "0":
            words.append("0")
        elif token == "'":
            raise SystemExit(f"postfix inversion in Liberty function {text!r} is not supported")
        else:
            words.append(f"v[{token!r}]")
    return compile(" ".join(words), text, "eval")


MASK = (1 << 64) - 1


def cell_kind(cells, master):
    if master.startswith(("TIEHI", "TIELO")):
        return "tie"
    if master.startswith(("fakeram", "fakeregfile")):
        return "macro"
    return cells[master]["kind"]


def base_function(master):
    match = re.match(r"^(.*?)(x\d+p?\d*|xp\d+)?_ASAP7_75t_(L|R|SL)$", master)
    return match.group(1) if match else master


# NETLIST


class Netlist:
    def __init__(self, path):
        self.ports = []            # (direction, name, msb, lsb)
        self.insts = {}            # name -> [master, {pin: [bit nets, msb first]}]
        self.order = []
        text = open(path).read()
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output", "inout"):
                match = re.match(r"(\w+)\s*(\[(\d+):(\d+)\])?\s*(\S+)$", statement)
                msb = int(match.group(3)) if match.group(2) else None
                lsb = int(match.group(4)) if match.group(2) else None
                self.ports.append((match.group(1), match.group(5), msb, lsb))
                continue
            if words[0] == "wire":
                continue
            if words[0] == "assign":
                raise SystemExit(f"{path}: assign statements are not supported")
            master, rest = words
            if rest.startswith("\\"):
                name, rest = rest[1:].split(None, 1)
            else:
                match = re.match(r"([^\s(]+)\s*(.*)$", rest, re.S)
                name, rest = match.group(1), match.group(2)
            rest = rest.strip()
            if not (rest.startswith("(") and rest.endswith(")")):
                raise SystemExit(f"{path}: cannot read instance {name}")
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\}|[^()]*?))\s*\)", rest[1:-1]):
                pins[pin] = parse_expression(expression, path, name)
            self.insts[name] = [master, pins]
            self.order.append(name)

    def port_bits(self):
        for direction, name, msb, lsb in self.ports:
            if msb is None:
                yield direction, name
            else:
                step = 1 if lsb >= msb else -1
                for index in range(msb, lsb + step, step):
                    yield direction, f"{name}[{index}]"


def parse_expression(expression, path, inst):
    expression = expression.strip()
    if expression.startswith("{"):
        items = [item.strip() for item in expression[1:-1].split(",")]
    else:
        items = [expression]
    bits = []
    for item in items:
        if item == "":
            bits.append(None)
        elif re.fullmatch(r"1'b[01]", item):
            bits.append(item)
        else:
            bits.append(item[1:].strip() if item.startswith("\\") else item)
    return bits


def pin_bits(pins):
    """(pin bit name, net) for each bit: a bus pin of width n lists msb first."""
    for pin, nets in pins.items():
        if len(nets) == 1:
            yield pin, nets[0]
        else:
            width = len(nets)
            for position, net in enumerate(nets):
                yield f"{pin}[{width - 1 - position}]", net


def bus_pin(cells, master, pin_bit):
    pin = pin_bit.split("[")[0]
    return cells[master]["pins"].get(pin) if master in cells else None


def register_name(inst):
    return inst.split("$")[0]


# CONES


class Graph:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}           # net -> (inst, pin bit) or ("port", name)
        self.loads = defaultdict(list)
        for direction, name in netlist.port_bits():
            if direction == "input":
                self.driver[name] = ("port", name)
            else:
                self.loads[name].append(("port", name))
        for inst, (master, pins) in netlist.insts.items():
            for pin, net in pin_bits(pins):
                if net is None or net.startswith("1'b"):
                    continue
                if bus_pin(cells, master, pin) == "output":
                    if net in self.driver:
                        raise SystemExit(f"net {net} has several drivers")
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))
        self.memo = {}
        self.values = {}
        self.leaf_sets = {}

    def kind(self, inst):
        return cell_kind(self.cells, self.netlist.insts[inst][0])

    def leaf(self, net):
        """A cone leaf of the net, or None for a gate output."""
        if net is None:
            return ("open",)
        if net.startswith("1'b"):
            return ("const", net[-1])
        source = self.driver.get(net)
        if source is None:
            return ("undriven", net)
        if source[0] == "port":
            return ("port", source[1])
        inst, pin = source
        kind = self.kind(inst)
        if kind == "tie":
            return ("const", "1" if self.netlist.insts[inst][0].startswith("TIEHI") else "0")
        if kind == "register":
            return ("register", register_name(inst), pin)
        if kind in ("macro", "clock_gate"):
            return (kind, inst, pin)
        return None

    def signature(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.memo[current] = "|".join(leaf)
                stack.pop()
                continue
            inst, _ = self.driver[current]
            master, pins = self.netlist.insts[inst]
            inputs = [(pin, bit) for pin, bit in pin_bits(pins) if bus_pin(self.cells, master, pin) != "output"]
            waiting = [bit for _, bit in inputs if bit not in self.memo and bit is not None]
            if waiting:
                stack.extend(waiting)
                continue
            parts = [base_function(master)] + [f"{pin}={self.memo.get(bit, 'open')}" for pin, bit in sorted(inputs)]
            self.memo[current] = hashlib.sha1("(".join(parts).encode()).hexdigest()
            stack.pop()
        return self.memo[net]

    def value(self, net, rounds):
        """Words of the net's function on random leaf values, one per round."""
        memo = self.values
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                if leaf[0] == "const":
                    memo[current] = [MASK if leaf[1] == "1" else 0] * rounds
                else:
                    seed = hashlib.sha256("|".join(leaf).encode()).digest()
                    memo[current] = [int.from_bytes(seed[8 * r % 32:8 * r % 32 + 8], "little") ^ (r * 0x9E3779B97F4A7C15 & MASK)
                                     for r in range(rounds)]
                stack.pop()
                continue
            inst, pin = self.driver[current]
            master, pins = self.netlist.insts[inst]
            inputs = {p: bit for p, bit in pin_bits(pins) if bus_pin(self.cells, master, p) != "output"}
            waiting = [bit for bit in inputs.values() if bit is not None and bit not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            function = self.cells[master]["functions"].get(pin)
            if function is None:
                raise SystemExit(f"no function for {master}/{pin}")
            words = []
            for r in range(rounds):
                v = {p: (memo[bit][r] if bit is not None else 0) for p, bit in inputs.items()}
                words.append(eval(function, {"MASK": MASK}, {"v": v}) & MASK)
            memo[current] = words
            stack.pop()
        return memo[net]

    def leaf_set(self, net):
        """Names of the leaves that the net's cone reads."""
        memo = self.leaf_sets
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                memo[current] = frozenset() if leaf[0] == "const" else frozenset(["|".join(leaf)])
                stack.pop()
                continue
            inst, _ = self.driver[current]
            master, pins = self.netlist.insts[inst]
            inputs = [bit for p, bit in pin_bits(pins) if bus_pin(self.cells, master, p) != "output" and bit is not None]
            waiting = [bit for bit in inputs if bit not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            memo[current] = frozenset().union(*(memo[bit] for bit in inputs))
            stack.pop()
        return memo[net]

    def cone(self, net):
        """Gates of the cone behind a net, in no particular order."""
        found = []
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen or self.leaf(current) is not None:
                continue
            seen.add(current)
            inst, _ = self.driver[current]
            found.append(inst)
            master, pins = self.netlist.insts[inst]
            for pin, bit in pin_bits(pins):
                if bus_pin(self.cells, master, pin) != "output":
                    stack.append(bit)
        return found


def endpoints(graph):
    """Endpoint key -> net, for register, clock gate and SRAM inputs and output ports."""
    found = {}
    for inst, (master, pins) in graph.netlist.insts.items():
        kind = graph.kind(inst)
        if kind not in ("register", "clock_gate", "macro"):
            continue
        clocks = graph.cells[master]["clocks"] if master in graph.cells else set()
        name = register_name(inst) if kind == "register" else inst
        for pin, net in pin_bits(pins):
            if bus_pin(graph.cells, master, pin) == "output" or pin.split("[")[0] in clocks:
                continue
            found[(kind, name, pin)] = net
    for direction, name in graph.netlist.port_bits():
        if direction == "output":
            found[("port", name, "")] = name
    return found


# PATCH


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="synthesized netlist of the start")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--start", required=True, help="final netlist of the routed start")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--scan-map", default="DFFHQNx1:SDFHx1,DFFHQNx2:SDFHx2,DFFHQNx3:SDFHx3")
    parser.add_argument("--scan-mux-flops", default="DFFASRHQNx1")
    parser.add_argument("--scan-mux-master", default="AO22x1_ASAP7_75t_L")
    parser.add_argument("--scan-mux-prefix", default="scan_mux_")
    parser.add_argument("--out", required=True, help="patched netlist")
    parser.add_argument("--report", required=True)
    parser.add_argument("--tcl", required=True, help="what the layout stage does next")
    args = parser.parse_args()

    cells = read_liberty(args.lib)
    old = Graph(Netlist(args.old), cells)
    new = Graph(Netlist(args.new), cells)
    start_netlist = Netlist(args.start)
    start = Graph(start_netlist, cells)
    scan_map = dict(item.split(":") for item in args.scan_map.split(","))
    mux_flops = set(args.scan_mux_flops.split(","))

    # CHANGED ENDPOINTS
    old_ends = endpoints(old)
    new_ends = endpoints(new)
    # Structure differs widely between two syntheses, so a cone counts as
    # changed when it reads other leaves, or when its function differs on
    # the same random leaf values. Random values alone missed the upper bits
    # of a counter whose enable had changed, since those differ only when
    # every lower bit is one. A cone taken as equal by mistake fails the
    # equivalence check of the final netlist.
    rounds = 16
    changed = sorted(key for key, net in new_ends.items()
                     if key not in old_ends or old.leaf_set(old_ends[key]) != new.leaf_set(net)
                     or old.value(old_ends[key], rounds) != new.value(net, rounds))
    lost = sorted(key for key in old_ends if key not in new_ends)
    if lost:
        raise SystemExit(f"endpoints only in the old synthesis: {lost[:10]}")
    start_registers = defaultdict(list)
    for inst in start_netlist.insts:
        if start.kind(inst) == "register":
            start_registers[register_name(inst)].append(inst)
    new_register_insts = {register_name(inst): inst for inst in new.netlist.insts if new.kind(inst) == "register"}
    old_registers = {register_name(inst) for inst in old.netlist.insts if old.kind(inst) == "register"}
    added_registers = sorted(name for name in new_register_insts if name not in old_registers)
    for name in sorted(set(new_register_insts) & old_registers):
        if len(start_registers.get(name, [])) != 1:
            raise SystemExit(f"register {name} of both syntheses has {len(start_registers.get(name, []))} "
                             "matches in the start netlist")
    for name in added_registers:
        if name in start_registers:
            raise SystemExit(f"new register {name} is already in the start netlist")

    # NEW REGISTERS
    insts = start_netlist.insts
    created = []
    net_count = [0]

    def new_net(hint):
        net_count[0] += 1
        return f"eco_net_{net_count[0]}"

    register_output = {}
    added_info = []
    for name in added_registers:
        inst = new_register_insts[name]
        master, pins = new.netlist.insts[inst]
        match = re.match(r"^(\w+?)_(ASAP7_75t_\w+)$", master)
        base, suffix = match.group(1), match.group(2)
        output = new_net(name)
        register_output[name] = output
        if base in scan_map:
            scan_master = f"{scan_map[base]}_{suffix}"
            insts[inst] = [scan_master, {"CLK": [None], "QN": [output], "SE": ["scan_en"], "SI": [None]}]
            added_info.append((inst, "flop", ""))
        elif base in mux_flops:
            mux = args.scan_mux_prefix + inst
            mux_out = f"{args.scan_mux_prefix}{inst}_out"
            insts[inst] = [master, {"CLK": [None], "QN": [output], "D": [mux_out]}]
            for pin in pins:
                if pin not in ("CLK", "QN", "D"):
                    insts[inst][1][pin] = [None]
            insts[mux] = [args.scan_mux_master, {"A1": [None], "A2": ["scan_en_inverted"], "B1": [None],
                                                 "B2": ["scan_en"], "Y": [mux_out]}]
            created.append(mux)
            added_info.append((inst, "muxed", mux))
        else:
            raise SystemExit(f"no scan equivalent for new register {inst} ({master})")
        created.append(inst)

    # CONES
    gate_names = {}
    net_names = {}
    leaves_used = set()

    def start_net(leaf):
        kind = leaf[0]
        if kind == "register":
            _, name, pin = leaf
            if name in register_output:
                return register_output[name]
            found = start_registers.get(name, [])
            if len(found) != 1:
                raise SystemExit(f"register {name} has {len(found)} matches in the start netlist")
            nets = dict(pin_bits(insts[found[0]][1]))
            if nets.get(pin) is None:
                raise SystemExit(f"register {found[0]} has no net on {pin}")
            return nets[pin]
        if kind in ("macro", "clock_gate"):
            _, name, pin = leaf
            if name not in insts:
                raise SystemExit(f"{kind} {name} is missing in the start netlist")
            return dict(pin_bits(insts[name][1]))[pin]
        if kind == "port":
            return leaf[1]
        if kind == "const":
            tie = f"eco_tie_{len(created)}"
            net = new_net("tie")
            master = "TIEHIx1_ASAP7_75t_L" if leaf[1] == "1" else "TIELOx1_ASAP7_75t_L"
            insts[tie] = [master, {"H" if leaf[1] == "1" else "L": [net]}]
            created.append(tie)
            return net
        raise SystemExit(f"cannot map cone leaf {leaf}")

    def map_net(net):
        """Start-netlist net for a net of the new synthesis."""
        leaf = new.leaf(net)
        if leaf is not None:
            leaves_used.add(leaf)
            return start_net(leaf)
        if net not in net_names:
            net_names[net] = new_net(net)
        return net_names[net]

    copied = []
    for key in changed:
        for gate in new.cone(new_ends[key]):
            if gate in gate_names:
                continue
            gate_names[gate] = f"eco_{len(gate_names) + 1}"
            copied.append(gate)
    for gate in copied:
        master, pins = new.netlist.insts[gate]
        new_pins = {}
        for pin, nets in pins.items():
            new_pins[pin] = [map_net(net) if net is not None else None for net in nets]
        insts[gate_names[gate]] = [master, new_pins]
        created.append(gate_names[gate])

    # ENDPOINT CONNECTIONS
    # A flop with an asynchronous clear takes its data through its scan mux.
    old_nets = set()
    connections = []
    for kind, name, pin in changed:
        source = map_net(new_ends[(kind, name, pin)])
        if kind == "register":
            inst = start_registers[name][0] if name in start_registers else new_register_insts[name]
            target_inst, target_pin = inst, pin
            mux = args.scan_mux_prefix + inst
            if pin == "D" and mux in insts and insts[inst][0].split("_")[0] in mux_flops:
                target_inst, target_pin = mux, "A1"
        elif kind == "port":
            raise SystemExit(f"output port {name} changed, which the patch does not handle")
        else:
            target_inst, target_pin = name, pin
        master, pins = insts[target_inst]
        pin_name, index = (target_pin.split("[")[0], None)
        if "[" in target_pin:
            index = int(target_pin.split("[")[1].rstrip("]"))
        nets = pins.setdefault(pin_name, [None])
        position = 0 if index is None else len(nets) - 1 - index
        if nets[position] is not None:
            old_nets.add(nets[position])
        nets[position] = source
        connections.append((kind, name, pin, target_inst, target_pin, source))

    # DEAD GATES
    patched = Graph(start_netlist, cells)
    removed = []
    queue = sorted(old_nets)
    while queue:
        net = queue.pop()
        if patched.loads.get(net) or net not in patched.driver:
            continue
        source = patched.driver[net]
        if source[0] == "port":
            continue
        inst, _ = source
        if inst not in insts or patched.kind(inst) not in ("logic", "tie"):
            continue
        master, pins = insts[inst]
        outputs = [bit for pin, bit in pin_bits(pins) if bus_pin(cells, master, pin) == "output"]
        if any(patched.loads.get(bit) for bit in outputs if bit):
            continue
        del insts[inst]
        removed.append(inst)
        for pin, bit in pin_bits(pins):
            if bus_pin(cells, master, pin) != "output" and bit:
                patched.loads[bit] = [load for load in patched.loads[bit] if load[0] != inst]
                queue.append(bit)
        for bit in outputs:
            patched.driver.pop(bit, None)

    # CLOCK AND SCAN PEERS
    # Each new register takes the clock net of the nearest start register
    # that shares its clock in the new synthesis; the layout stage picks it.
    clock_net_registers = defaultdict(list)
    for inst, (master, pins) in new.netlist.insts.items():
        if new.kind(inst) == "register" and register_name(inst) in start_registers:
            clock_net_registers[pins["CLK"][0]].append(start_registers[register_name(inst)][0])
    peers = {}
    for inst, kind, mux in added_info:
        clock = new.netlist.insts[inst][1]["CLK"][0]
        if not clock_net_registers.get(clock):
            raise SystemExit(f"new register {inst} shares its clock with no start register")
        peers[inst] = (kind, mux, clock_net_registers[clock])

    # OUTPUTS
    write_netlist(args.out, start_netlist, insts)
    with open(args.tcl, "w") as handle:
        handle.write("# generated by scripts/eco_netlist.py\n")
        handle.write("set eco_new_registers {\n")
        for inst, (kind, mux, names) in sorted(peers.items()):
            handle.write(f"    {{{{{inst}}} {kind} {{{mux}}} {{{' '.join('{' + name + '}' for name in names)}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_removed_cells {\n")
        for inst in sorted(removed):
            handle.write(f"    {{{inst}}}\n")
        handle.write("}\n")
        handle.write("set eco_created_cells {\n")
        for inst in created:
            handle.write(f"    {{{inst}}}\n")
        handle.write("}\n")
    with open(args.report, "w") as handle:
        handle.write(f"changed endpoints {len(changed)}\n")
        for item in connections:
            handle.write("  endpoint %s %s %s -> %s/%s from %s\n" % item)
        handle.write(f"new registers {len(added_registers)}\n")
        for inst, kind, mux in added_info:
            handle.write(f"  register {inst} {kind} {mux}\n")
        handle.write(f"copied gates {len(copied)}\n")
        for gate in copied:
            handle.write(f"  gate {gate_names[gate]} {new.netlist.insts[gate][0]} (new synthesis {gate})\n")
        handle.write(f"cells added {len(created)}\n")
        handle.write(f"cells removed {len(removed)}\n")
        for inst in sorted(removed):
            handle.write(f"  removed {inst}\n")
    print(f"eco netlist: {len(changed)} changed endpoints, {len(added_registers)} new registers, "
          f"{len(copied)} copied gates, {len(created)} cells added, {len(removed)} removed")


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def net_text(net, ports):
    if net is None:
        return ""
    if net.startswith("1'b") or net in ports:
        return net
    return escaped(net)


def write_netlist(path, netlist, insts):
    nets = set()
    ports = set(name for _, name in netlist.port_bits())
    port_names = set(name for _, name, _, _ in netlist.ports)
    for master, pins in insts.values():
        for bits in pins.values():
            for bit in bits:
                if bit and not bit.startswith("1'b") and bit not in ports:
                    nets.add(bit)
    with open(path, "w") as out:
        out.write("// generated by scripts/eco_netlist.py\n")
        out.write(f"module myna_gbf ({', '.join(name for _, name, _, _ in netlist.ports)});\n")
        for direction, name, msb, lsb in netlist.ports:
            width = f" [{msb}:{lsb}]" if msb is not None else ""
            out.write(f"  {direction}{width} {name};\n")
        for net in sorted(nets):
            out.write(f"  wire {escaped(net)};\n")
        for name, (master, pins) in insts.items():
            connections = []
            for pin, bits in pins.items():
                if len(bits) == 1:
                    connections.append(f".{pin}({net_text(bits[0], ports)})")
                else:
                    connections.append(f".{pin}({{{', '.join(net_text(bit, ports) for bit in bits)}}})")
            out.write(f"  {master} {escaped(name)} ({', '.join(connections)});\n")
        out.write("endmodule\n")


if __name__ == "__main__":
    sys.exit(main())
