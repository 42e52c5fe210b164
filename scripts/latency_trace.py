#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

BENCH = "myna_gbf_tb"
DUT = BENCH + ".dut"


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# SIGNALS
def wanted_signals(slices):
    names = [
        f"{BENCH}.clk_core",
        f"{BENCH}.edge_count",
        f"{DUT}.u_smp_in.sample_valid",
        f"{DUT}.u_smp_in.take_first",
        f"{DUT}.u_smp_in.take_second",
        f"{DUT}.u_smp_in.word_index",
        f"{DUT}.u_smp_in.hist_write_a",
        f"{DUT}.u_smp_in.hist_write_b",
        f"{DUT}.u_fir_seq.pair_start",
        f"{DUT}.u_fir_seq.word_written",
        f"{DUT}.u_fir_seq.scheduled",
        f"{DUT}.u_fir_seq.issue",
        f"{DUT}.u_fir_seq.current_slice",
        f"{DUT}.u_fir_seq.current_pass",
        f"{DUT}.u_fir_seq.last_one",
        f"{DUT}.u_fir_seq.ready_now",
        f"{DUT}.u_fir_seq.current_word_ready",
        f"{DUT}.u_fir_seq.step_valid",
        f"{DUT}.u_fir_seq.step_slice",
        f"{DUT}.u_fir_seq.step_pass",
        f"{DUT}.u_fir_seq.hist_read",
        f"{DUT}.u_fir_seq.read_data",
        f"{DUT}.u_fir_out.round_valid",
        f"{DUT}.u_fir_out.smp_out_valid",
    ]
    for memory in ("a", "b"):
        names.append(f"{DUT}.u_hist_{memory}.write")
        names.append(f"{DUT}.u_hist_{memory}.read")
    for index in range(slices):
        slice_scope = f"{DUT}.g_slice[{index}].u_slice"
        for name in ("command", "step_active", "step_count", "read_now", "read_miss", "lane2_valid",
                     "lane2_count", "lane3_valid", "lane3_last", "lane3_quadrature", "mul1_valid",
                     "mul1_last", "mul1_quadrature", "mul2_valid", "mul2_last", "mul2_quadrature",
                     "finish_q", "sum_valid"):
            names.append(f"{slice_scope}.{name}")
    return names


# WAVE FILE
def read_header(stream, wanted):
    scope = []
    ids = {}
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            name = ".".join(scope + [words[4]])
            if name in wanted:
                ids.setdefault(words[3], []).append(name)
        elif words[0] == "$enddefinitions":
            found = {name for names in ids.values() for name in names}
            missing = sorted(wanted - found)
            if missing:
                fail(f"the wave file has no signal {missing[0]} ({len(missing)} missing)")
            return ids
    fail("the wave file ends before its definitions")


def to_int(text):
    try:
        return int(text, 2)
    except ValueError:
        return None


def read_cycles(path, slices):
    """Values of the wanted signals in every core cycle, keyed by the
    bench's edge count and sampled at the falling clock edge, after every
    register of that cycle has settled and before the bench drives."""
    wanted = set(wanted_signals(slices))
    clock = f"{BENCH}.clk_core"
    counter = f"{BENCH}.edge_count"
    values = {}
    cycles = {}
    sample_now = False
    if not path.is_file():
        fail(f"{path} is missing")
    with open(path) as stream:
        ids = read_header(stream, wanted)
        for line in stream:
            head = line[0]
            if head == "#":
                if sample_now:
                    cycles[values.get(counter)] = dict(values)
                    sample_now = False
                continue
            if head == "b":
                bits, code = line[1:].split()
            elif head in "01xz":
                bits, code = head, line[1:].strip()
            else:
                continue
            names = ids.get(code)
            if names is None:
                continue
            value = to_int(bits)
            for name in names:
                if name == clock and values.get(clock) == 1 and value == 0:
                    sample_now = True
                values[name] = value
    if not cycles:
        fail(f"{path} holds no core cycle")
    return cycles


# OUTPUTS
def match_outputs(cycles):
    """Each output paired with the capture edges of its two newest samples,
    in order: every second sample of a pair gives one output."""
    pending = []
    outputs = []
    first = None
    for cycle in sorted(cycles):
        values = cycles[cycle]
        if values.get(f"{DUT}.u_fir_out.smp_out_valid") == 1:
            if not pending:
                fail(f"output in cycle {cycle} has no second sample before it")
            outputs.append(pending.pop(0) + (cycle,))
        if values.get(f"{DUT}.u_smp_in.take_first") == 1:
            first = cycle
        if values.get(f"{DUT}.u_smp_in.take_second") == 1:
            pending.append((first, cycle))
    if not outputs:
        fail("no output in the wave file")
    return outputs


def first_cycle(cycles, start, stop, test, what):
    for cycle in range(start, stop + 1):
        if cycle in cycles and test(cycles[cycle]):
            return cycle
    fail(f"{what}: not seen in cycles {start} to {stop}")


# TRACE OF ONE OUTPUT
def trace(cycles, first, capture, output, slices):
    seq = f"{DUT}.u_fir_seq"
    smp = f"{DUT}.u_smp_in"
    zero = f"{DUT}.g_slice[0].u_slice"
    one = f"{DUT}.g_slice[1].u_slice"
    top = f"{DUT}.g_slice[{slices - 1}].u_slice"
    events = []

    def note(cycle, text):
        events.append((cycle, text))

    note(first, "x[2m-1] in the port register (u_smp_in.sample_valid), take_first")
    note(capture, f"x[2m] in the port register, take_second, word {cycles[capture][f'{smp}.word_index']} "
                  f"to history {'a' if cycles[capture][f'{smp}.hist_write_a'] == 1 else 'b'}")
    written = first_cycle(cycles, capture + 1, output, lambda v: v[f"{seq}.word_written"] == 1, "word_written")
    note(written, "history write done, word_written")

    start = first_cycle(cycles, first + 1, output, lambda v: v[f"{seq}.pair_start"] == 1, "pair_start")
    note(start, "pair_start, schedule starts")
    issued = []
    stalls = []
    last = None
    for cycle in range(start, output + 1):
        values = cycles[cycle]
        if values[f"{seq}.scheduled"] != 1:
            break
        if values[f"{seq}.issue"] == 1:
            issued.append((cycle, values[f"{seq}.current_slice"], values[f"{seq}.current_pass"]))
            if values[f"{seq}.last_one"] == 1:
                last = cycle
                break
        else:
            stalls.append(cycle)
    if last is None:
        fail(f"the schedule that started in cycle {start} issued no last step")
    for step, (cycle, slice_index, step_pass) in enumerate(issued):
        note(cycle, f"step {step} issued: slice {slice_index}, pass {step_pass}")
    for cycle in stalls:
        values = cycles[cycle]
        note(cycle, f"no issue: ready_now {values[f'{seq}.ready_now']:0{slices}b}, "
                    f"word ready {values[f'{seq}.current_word_ready']}, word_written {values[f'{seq}.word_written']}")

    command = first_cycle(cycles, last + 1, output,
                          lambda v: v[f"{seq}.step_valid"] == 1 and v[f"{seq}.step_slice"] == 0
                          and v[f"{seq}.step_pass"] == 1, "step command to slice 0")
    note(command, "step_valid to slice 0 (pass 1), hist_read")
    read = first_cycle(cycles, command, output,
                       lambda v: v[f"{DUT}.u_hist_a.read"] == 1 or v[f"{DUT}.u_hist_b.read"] == 1, "history read")
    note(read + 1, "history SRAMs read (rdata_out)")
    data = read + 2
    note(data, "read_data registered")
    loaded = first_cycle(cycles, command + 1, output,
                         lambda v: v[f"{zero}.step_active"] == 1 and v[f"{zero}.step_count"] == 1,
                         "slice 0 at step count 1") + 1
    note(loaded, "slice 0 samples register loaded")
    for cycle in range(command + 1, output + 1):
        values = cycles[cycle]
        if values[f"{zero}.read_now"] == 1:
            source = "SRAM" if values[f"{zero}.read_miss"] == 1 else "coefficient register"
            note(cycle, f"slice 0 coefficient read, count {values[f'{zero}.step_count']}, from the {source}")
        if values[f"{zero}.step_active"] == 1 and values[f"{zero}.step_count"] == 7:
            break
    operand = first_cycle(cycles, loaded, output,
                          lambda v: v[f"{zero}.lane2_valid"] == 1 and v[f"{zero}.lane2_count"] == 7,
                          "last operand selected") + 1
    note(operand, "slice 0 last operand registered (operand)")
    partial = first_cycle(cycles, operand, output,
                          lambda v: v[f"{zero}.mul1_valid"] == 1 and v[f"{zero}.mul1_last"] == 1
                          and v[f"{zero}.mul1_quadrature"] == 1, "multiplier stage 1")
    note(partial, "multiplier stage 1 (partial_high, partial_low)")
    product = first_cycle(cycles, partial, output,
                          lambda v: v[f"{zero}.mul2_valid"] == 1 and v[f"{zero}.mul2_last"] == 1
                          and v[f"{zero}.mul2_quadrature"] == 1, "multiplier stage 2")
    note(product, "multiplier stage 2 (product)")
    accumulated = first_cycle(cycles, product, output, lambda v: v[f"{zero}.finish_q"] == 1, "accumulator")
    note(accumulated, "slice 0 accumulator acc_q, finish_q")
    summed = first_cycle(cycles, accumulated, output, lambda v: v[f"{zero}.sum_valid"] == 1, "cascade add")
    note(summed, "slice 0 cascade_out_q, sum_valid")
    for index, scope in ((slices - 1, top), (1, one)):
        step = [cycle for cycle, slice_index, step_pass in issued if slice_index == index and step_pass == 1]
        cycle = first_cycle(cycles, step[0] + 1, output, lambda v: v[f"{scope}.sum_valid"] == 1,
                            f"slice {index} sum")
        note(cycle, f"slice {index} cascade_out_q, sum_valid")
    rounded = first_cycle(cycles, summed, output, lambda v: v[f"{DUT}.u_fir_out.round_valid"] == 1, "rounding")
    note(rounded, "u_fir_out round_q, round_valid")
    note(output, "smp_out_valid launched")

    steps = [
        ("history write", capture, written),
        ("earliest issue of slice 0's second step", written, written + 1),
        ("wait for the schedule", written + 1, command),
        ("history read and read_data register", command, data),
        ("slice 0 samples register", data, loaded),
        ("operand sequence to the last operand", loaded, operand),
        ("multiplier, two stages", operand, product),
        ("accumulator", product, accumulated),
        ("cascade add in slice 0", accumulated, summed),
        ("rounding", summed, rounded),
        ("shift, saturation, output port register", rounded, output),
    ]
    for name, begin, end in steps:
        if end < begin:
            fail(f"step '{name}' ends at edge {end}, before it begins at edge {begin}")
    return sorted(events), steps, issued, stalls


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd", type=Path, help="wave file of one bench run")
    parser.add_argument("--slices", type=int, required=True)
    parser.add_argument("--expect", type=int, help="worst latency that the bench printed")
    parser.add_argument("--nth", type=int, default=-1, help="which output at the worst latency to trace")
    args = parser.parse_args()

    cycles = read_cycles(args.vcd, args.slices)
    outputs = match_outputs(cycles)
    latencies = [output - capture for first, capture, output in outputs]
    worst = max(latencies)
    print(f"outputs: {len(outputs)}, worst latency {worst}, mean {sum(latencies) / len(latencies):.2f} core cycles")
    by_spacing = {}
    for first, capture, output in outputs:
        by_spacing.setdefault(capture - first, []).append(output - capture)
    for spacing, found in sorted(by_spacing.items()):
        print(f"x[2m] {spacing} cycles after x[2m-1]: {len(found)} outputs, latency {min(found)} to {max(found)}")

    at_worst = [pair for pair, latency in zip(outputs, latencies) if latency == worst]
    first, capture, output = at_worst[args.nth]
    events, steps, issued, stalls = trace(cycles, first, capture, output, args.slices)
    print(f"traced output: x[2m] captured at edge {capture}, smp_out_valid launched at edge {output}, "
          f"x[2m-1] at edge {first} (spacing {capture - first})")
    print(f"schedule: {len(issued)} steps in cycles {issued[0][0]} to {issued[-1][0]}, {len(stalls)} cycles without issue")
    print()
    for cycle, text in events:
        print(f"  cycle {cycle:6d}  {cycle - capture:+4d}  {text}")
    print()
    total = 0
    for name, begin, end in steps:
        print(f"  {name:42s} {end - begin:3d}  (edge {begin} to {end})")
        total += end - begin
    print(f"  {'total':42s} {total:3d}")

    if total != worst:
        fail(f"the steps add up to {total}, not to the latency {worst}")
    if args.expect is not None and worst != args.expect:
        fail(f"worst latency {worst} in the wave file, the bench printed {args.expect}")
    print("latency trace: passed")


if __name__ == "__main__":
    main()
