import argparse
import heapq
import sys
from collections import deque
from dataclasses import dataclass, field, fields
from pathlib import Path


# REGISTER MAP

ID = 0x000
BUILD = 0x004
CTRL = 0x008
SETTING = 0x010
OUT_SHIFT = 0x014
SUBBAND = 0x018
AVG_CFG = 0x01C
LAST_PRB = 0x020
THRESH = (0x024, 0x028, 0x02C)
WEIGHT_BASE = 0x040
DIRECT_WR = 0x0C0
SHAPE_ADDR = 0x0D0
SHAPE_WDATA0 = 0x0D4
SHAPE_WDATA1 = 0x0D8
SHAPE_CMD = 0x0DC
SHAPE_RDATA0 = 0x0E0
SHAPE_RDATA1 = 0x0E4
SHAPE_WDATA2 = 0x0E8
SHAPE_WDATA3 = 0x0EC
SHAPE_RDATA2 = 0x0F0
SHAPE_RDATA3 = 0x0F4
STATUS = 0x100
DROP_COUNT = 0x104
SKIP_COUNT = 0x108
REGEN_COUNT = 0x10C
REGEN_CYCLES = 0x110
PEAK_LOWER = 0x114
PEAK_UPPER = 0x118

ID_VALUE = 0x4D470100

CTRL_REGEN_ENABLE = 1 << 0
CTRL_SWAP_ENABLE = 1 << 1

STATUS_ACTIVE_BANK = 1 << 0
STATUS_SHADOW_COMPLETE = 1 << 1
STATUS_COEF_VALID = 1 << 2
STATUS_REGEN_RUNNING = 1 << 3
STATUS_LEVEL = 3 << 4
STATUS_AVG_CLEARING = 1 << 6
STATUS_OVERRUN = 1 << 8
STATUS_PHASE_ERROR = 1 << 9
STATUS_PARITY = 0xFF << 16

DIRECT_COMMIT = 1 << 31
DIRECT_INVERT = 1 << 30
DIRECT_TAP_HIGH = 1 << 28

SHAPE_WRITE = 1 << 0
SHAPE_READ = 1 << 1

COUNT_MASK = 0xFFFF
WORD_MASK = 0xFFFFFFFF
SETTINGS = 4
SHAPES = 8
WIDE_SLICES = 9              # 72 taps, 128-bit shape words and the pair rule
PAIR_SPACING = 18


def weight_address(level, index):
    return WEIGHT_BASE + 0x20 * level + 4 * index


def direct_tap(word, slices):
    tap = (word >> 20) & 0x3F
    if slices == WIDE_SLICES and word & DIRECT_TAP_HIGH:
        tap |= 0x40
    return tap


def direct_word(setting, tap, coefficient, invert=False):
    word = (setting << 26) | ((tap & 0x3F) << 20) | (coefficient & 0xFFFFF)
    if tap >> 6:
        word |= DIRECT_TAP_HIGH
    return word | DIRECT_INVERT if invert else word


# Reset value and implemented bits of every read-write register
READ_WRITE = {
    CTRL: (0x3, 0x3),
    SETTING: (0, 0x3),
    OUT_SHIFT: (19, 0x1F),
    SUBBAND: (0x00AB0064, 0x01FF01FF),
    AVG_CFG: (0x0804, 0xFF0F),
    LAST_PRB: (272, 0x1FF),
    SHAPE_ADDR: (0, 0xFF),
    SHAPE_WDATA0: (0, WORD_MASK),
    SHAPE_WDATA1: (0, WORD_MASK),
}
for _address in THRESH:
    READ_WRITE[_address] = (WORD_MASK, WORD_MASK)
for _level in range(4):
    for _index in range(SHAPES):
        READ_WRITE[weight_address(_level, _index)] = (0, 0xFFF)
WIDE_READ_WRITE = dict(READ_WRITE)
WIDE_READ_WRITE[SHAPE_WDATA2] = (0, WORD_MASK)
WIDE_READ_WRITE[SHAPE_WDATA3] = (0, WORD_MASK)
SHAPE_WDATA = (SHAPE_WDATA0, SHAPE_WDATA1, SHAPE_WDATA2, SHAPE_WDATA3)
SHAPE_RDATA = (SHAPE_RDATA0, SHAPE_RDATA1, SHAPE_RDATA2, SHAPE_RDATA3)


def status_parity(slices):
    return ((1 << slices) - 1) << 16


def shape_lanes(slices):
    """Unique taps in one shape memory word."""
    return 8 if slices == WIDE_SLICES else 4


def shape_location(slices, setting, shape, tap):
    """Address and bit offset of one unique tap in the shape memory."""
    lanes = shape_lanes(slices)
    return 64 * setting + 8 * shape + tap // lanes, 16 * (tap % lanes)


# ARITHMETIC

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def round_saturate(accumulator, shift):
    rounded = accumulator + ((1 << (shift - 1)) if shift > 0 else 0)
    return saturate(rounded >> shift, 16)


def fir_accumulate(coefficients, samples):
    return to_signed(sum(c * x for c, x in zip(coefficients, samples)), 40)


def sample_at(words, index, oldest=0):
    word = (index + 1) >> 1
    if word < oldest:
        return 0
    first, second = words[word]
    return second if index % 2 == 0 else first


def fir_output(words, m, coefficients, shift, oldest=0):
    window = [sample_at(words, 2 * m - k, oldest) for k in range(len(coefficients))]
    in_phase = [to_signed(x >> 16, 16) for x in window]
    quadrature = [to_signed(x, 16) for x in window]
    i_out = round_saturate(fir_accumulate(coefficients, in_phase), shift)
    q_out = round_saturate(fir_accumulate(coefficients, quadrature), shift)
    return ((i_out & 0xFFFF) << 16) | (q_out & 0xFFFF)


def average_update(average, power, alpha):
    return average + (((power << 8) - average) >> alpha)


def regen_tap(weights, shape_values):
    total = sum(w * s for w, s in zip(weights, shape_values))
    return saturate((total + 64) >> 7, 20)


# EVENTS

@dataclass(frozen=True)
class Event:
    cycle: int
    op: str
    args: tuple = ()


ARGUMENT_COUNT = {"S": 1, "T": 1, "D": 1, "L": 2, "W": 2, "R": 3, "P": 3, "X": 2, "E": 0}
ARGUMENT_WIDTH = {"S": (8,), "T": (1,), "D": (1,), "L": (6, 3), "W": (3, 8),
                  "R": (3, 8, 8), "P": (3, 8, 8), "X": (1, 2), "E": ()}


def parse_events(lines):
    events = []
    for number, line in enumerate(lines, start=1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        op = fields[1]
        if op not in ARGUMENT_COUNT or len(fields) != 2 + ARGUMENT_COUNT[op]:
            raise ValueError(f"line {number}: cannot read '{line}'")
        events.append(Event(int(fields[0]), op, tuple(int(x, 16) for x in fields[2:])))
    return events


def format_event(event):
    widths = ARGUMENT_WIDTH[event.op]
    text = " ".join(f"{value:0{width}X}" for value, width in zip(event.args, widths))
    return f"{event.cycle} {event.op} {text}".rstrip()


# LATENCY CORNERS

AXI_ACCESS = 6
AXI_LATE = 400
AXI_BUSY = 16
REGEN_SHORTEST = 520
# 288 half-word sums against 256 shape reads, at one a clk_div2 cycle
WIDE_REGEN_SHORTEST = REGEN_SHORTEST + 2 * 32
REGEN_DEADLINE = 2048
POLL_INTERVAL = 16
POLL_TIMEOUT = 20000

# Resets of a case: X DOMAINS CYCLES, with rst_core_n in bit 0 and
# rst_div2_n in bit 1, held low for CYCLES core cycles
RESET_CORE = 1
RESET_DIV2 = 2
RESET_LENGTH = {RESET_CORE: 16, RESET_DIV2: 8}
RESET_AXI_BEFORE = AXI_LATE + 50
RESET_QUIET_AFTER = 64
RESET_SLOT_BEFORE = 32
AVERAGER_CLEAR = 4 * 256 + 64


class ModelError(Exception):
    pass


@dataclass(frozen=True)
class Latency:
    late_axi: bool       # writes land and reads sample 400 cycles after their event
    report: int          # report capture edge to averager update
    crossing: int        # core event to the averager's view of it
    trigger: int         # averager trigger to level select
    late_regen: bool     # regeneration ends at its deadline instead of its shortest length
    write: int           # write channel entry to the slice SRAM
    output: int          # x[2m] capture to the last coefficient read of output m


EARLY = Latency(False, 2, 2, 4, False, 4, 12)
LATE = Latency(True, 12, 24, 48, True, 40, 32)


def latency_corners():
    names = [item.name for item in fields(Latency)]
    corners = []
    for row in range(8):
        values = {}
        for column, name in enumerate(names, start=1):
            late = bin(row & column).count("1") & 1
            values[name] = getattr(LATE if late else EARLY, name)
        corners.append(Latency(**values))
    corners.append(LATE)
    return corners


# MODEL

PRIORITY_RESET = -1
PRIORITY_REGEN_END = 0
PRIORITY_WRITE_LAND = 1
PRIORITY_AXI = 2
PRIORITY_SLOT = 3
PRIORITY_SAMPLE = 4
PRIORITY_CROSSING = 5
PRIORITY_REPORT = 6
PRIORITY_REGEN_START = 7
PRIORITY_MARK = 8
PRIORITY_AXI_ARRIVE = 9
PRIORITY_AXI_DONE = 10


@dataclass
class Tag:
    bank: list
    coef_valid: bool
    setting: int
    shift: int


@dataclass
class Result:
    outputs: list = field(default_factory=list)
    reads: list = field(default_factory=list)
    figures: dict = field(default_factory=dict)
    swaps: list = field(default_factory=list)
    regenerations: list = field(default_factory=list)
    axi_finish: int = 0

    def observable(self):
        return (self.outputs, self.reads, self.figures, self.swaps, self.regenerations)


class Model:
    def __init__(self, slices=8, latency=EARLY):
        if slices not in (6, 7, 8, 9):
            raise ValueError("SLICES must be 6, 7, 8 or 9")
        self.slices = slices
        self.taps = 8 * slices
        self.wide = slices == WIDE_SLICES
        self.history_count = 4 * slices
        self.latency = latency
        self.queue = []
        self.sequence = 0

        self.read_write = WIDE_READ_WRITE if self.wide else READ_WRITE
        self.registers = {address: reset for address, (reset, _) in self.read_write.items()}

        # sample path
        self.started = False
        self.slot_dl = 0
        self.last_accepted = None
        self.last_pair_start = None
        self.open_pair = None
        self.words = []
        self.drops = []

        # coefficient banks
        self.banks = [[None] * (SETTINGS * self.taps) for _ in range(2)]
        self.active = 0
        self.coef_valid = False
        self.shadow_complete = False
        self.complete_source = None
        self.writes_in_flight = 0
        self.core_setting = self.registers[SETTING]
        self.core_shift = self.registers[OUT_SHIFT]

        # averager
        self.averages = [[0] * 256 for _ in range(2)]
        self.peaks = [0, 0]
        self.last_report_index = None
        self.pending = False
        self.averager_config = self._averager_config()

        # regenerator
        self.shape = [None] * 256
        self.regen_running = False
        self.regenerating = False
        self.restart_spent = False
        self.held = None
        self.regen_token = 0
        self.regen_begin = None
        self.regen_end = None
        self.regen_deadline_source = None
        self.regen_result = None
        self.regen_waiting = []
        self.level = 0
        self.peak_registers = [0, 0]

        # status and counters
        self.overrun = False
        self.parity_set = 0
        self.parity_unknown = 0
        self.drop_count = 0
        self.skip_count = 0
        self.regen_count = 0
        self.shape_rdata = 0

        # register port
        self.axi_waiting = deque()
        self.axi_busy = False
        self.end_cycle = None

        self.result = Result()
        self.totals = dict.fromkeys(
            ["regenerations", "skipped_swaps", "dropped_reports", "outputs",
             "accepted_samples", "overrun_drops", "abandoned_pairs"], 0)
        self.accepted_cycles = []

    # scheduling

    def _schedule(self, cycle, priority, action, *args):
        heapq.heappush(self.queue, (cycle, priority, self.sequence, action, args))
        self.sequence += 1

    def run(self, events):
        check_reset_windows(events)
        read_index = 0
        previous = None
        for event in events:
            if previous is not None and event.cycle < previous:
                raise ModelError(f"events out of order at cycle {event.cycle}")
            previous = event.cycle
            if event.op in ("T", "D"):
                self._schedule(event.cycle, PRIORITY_SLOT, self._slot, event)
            elif event.op == "S":
                self._schedule(event.cycle, PRIORITY_SAMPLE, self._sample, event)
            elif event.op == "L":
                if event.cycle % 4:
                    raise ModelError(f"report at cycle {event.cycle} is not on a clk_div4 edge")
                capture = event.cycle + 4 + self.latency.report
                self._schedule(capture, PRIORITY_REPORT, self._report, event)
            elif event.op in ("W", "R", "P"):
                slot = None
                if event.op == "R":
                    slot = read_index
                    read_index += 1
                    self.result.reads.append(None)
                self._schedule(event.cycle, PRIORITY_AXI_ARRIVE, self._axi_arrive, event, slot)
            elif event.op == "X":
                self._schedule(event.cycle, PRIORITY_RESET, self._reset, event)
            elif event.op == "E":
                self.end_cycle = event.cycle
        while self.queue:
            cycle, _, _, action, args = heapq.heappop(self.queue)
            action(cycle, *args)
        if self.axi_waiting or self.axi_busy:
            raise ModelError("register accesses still waiting at the end")
        if self.end_cycle is not None and self.result.axi_finish > self.end_cycle:
            raise ModelError(f"register accesses run until cycle {self.result.axi_finish}, after the end")
        self._finish()
        return self.result

    def _finish(self):
        figures = dict(self.totals)
        if len(self.accepted_cycles) > 1:
            span = self.accepted_cycles[-1] - self.accepted_cycles[0]
            figures["cycles_per_sample"] = f"{span / (len(self.accepted_cycles) - 1):.3f}"
        self.result.figures = figures

    # slot timing

    def _slot(self, cycle, event):
        dl = event.args[0]
        period_end = self.slot_dl == 1 and (event.op == "T" or dl == 0)
        self.slot_dl = dl
        if period_end:
            self._schedule(cycle + self.latency.crossing, PRIORITY_CROSSING, self._set_pending)
        if event.op == "D":
            return

        self.started = True
        if self.open_pair is not None:
            self.open_pair = None
            self.totals["abandoned_pairs"] += 1

        swap = (self.registers[CTRL] & CTRL_SWAP_ENABLE and self.shadow_complete
                and not self.regen_running and self.writes_in_flight == 0)
        if swap:
            self.active ^= 1
            self.coef_valid = True
            self.shadow_complete = False
            self.result.swaps.append((cycle, self.complete_source))
        else:
            self.skip_count = min(self.skip_count + 1, COUNT_MASK)
            self.totals["skipped_swaps"] += 1
        self.core_setting = self.registers[SETTING]
        self.core_shift = self.registers[OUT_SHIFT]
        self._schedule(cycle + self.latency.crossing, PRIORITY_CROSSING, self._copy_averager_config)

    def _set_pending(self, cycle):
        self.pending = True

    def _copy_averager_config(self, cycle):
        self.averager_config = self._averager_config()

    def _averager_config(self):
        subband = self.registers[SUBBAND]
        config = self.registers[AVG_CFG]
        return {
            "lo": subband & 0x1FF,
            "hi": (subband >> 16) & 0x1FF,
            "alpha": config & 0xF,
            "width": (config >> 8) & 0xFF,
            "last": self.registers[LAST_PRB] & 0x1FF,
        }

    # sample path

    def _sample(self, cycle, event):
        if not self.started:
            return
        if self.open_pair is not None and cycle >= self.open_pair[0] + 48:
            self.open_pair = None
            self.totals["abandoned_pairs"] += 1
        if self.last_accepted is not None and cycle - self.last_accepted < 8:
            self._drop(cycle, "spacing")
            return

        # A pair's 18 read steps must end before the next pair's begin.
        if (self.wide and self.open_pair is None and self.last_pair_start is not None
                and cycle - self.last_pair_start < PAIR_SPACING):
            self._drop(cycle, "pair")
            return

        self.last_accepted = cycle
        self.accepted_cycles.append(cycle)
        self.totals["accepted_samples"] += 1
        data = event.args[0]
        if self.open_pair is None:
            self.last_pair_start = cycle
            tag = Tag(self.banks[self.active], self.coef_valid, self.core_setting, self.core_shift)
            self.open_pair = (cycle, data, tag)
            if not tag.coef_valid:
                self._schedule(cycle, PRIORITY_MARK, self._mark_parity_unknown)
            return
        first_cycle, first_data, tag = self.open_pair
        self.open_pair = None
        self.words.append((first_data, data))
        m = len(self.words) - 1
        self._output(cycle, m, tag)

    def _drop(self, cycle, rule):
        self.overrun = True
        self.totals["overrun_drops"] += 1
        self.drops.append((cycle, rule))

    def _output(self, cycle, m, tag):
        mark = cycle + self.latency.output
        if not tag.coef_valid:
            self.result.outputs.append((0, cycle))
            self._schedule(mark, PRIORITY_MARK, self._mark_parity_unknown)
        else:
            start = tag.setting * self.taps
            entries = tag.bank[start:start + self.taps]
            if any(entry is None for entry in entries):
                raise ModelError(f"output {m} (x[2m] at cycle {cycle}) reads unwritten coefficients")
            bad = 0
            for tap, (_, parity_good) in enumerate(entries):
                if not parity_good:
                    bad |= 1 << (tap >> 3)
            if bad:
                self._schedule(mark, PRIORITY_MARK, self._mark_parity_error, bad)
            coefficients = [value for value, _ in entries]
            written = min(len(self.words), self.history_count)
            data = fir_output(self.words, m, coefficients, tag.shift, m + 1 - written)
            self.result.outputs.append((data, cycle))
        self.totals["outputs"] += 1

    def _mark_parity_unknown(self, cycle):
        self.parity_unknown |= (1 << self.slices) - 1

    def _mark_parity_error(self, cycle, bits):
        self.parity_set |= bits

    # averager

    def _report(self, cycle, event):
        power, prb = event.args
        index = event.cycle // 4
        if self.last_report_index is not None and index == self.last_report_index + 1:
            self.drop_count = min(self.drop_count + 1, COUNT_MASK)
            self.totals["dropped_reports"] += 1
            return
        self.last_report_index = index

        config = self.averager_config
        edge = None
        if prb < config["lo"]:
            edge, distance = 0, config["lo"] - 1 - prb
        elif prb > config["hi"]:
            edge, distance = 1, prb - config["hi"] - 1
        if edge is not None and distance < 256:
            updated = average_update(self.averages[edge][distance], power, config["alpha"])
            self.averages[edge][distance] = updated
            if distance < config["width"]:
                self.peaks[edge] = max(self.peaks[edge], updated)

        if prb == config["last"] and self.pending and self.registers[CTRL] & CTRL_REGEN_ENABLE:
            snapshot = tuple(self.peaks)
            self.peaks = [0, 0]
            self.pending = False
            start = cycle + self.latency.trigger
            self._schedule(start, PRIORITY_REGEN_START, self._regen_trigger, snapshot, event.cycle)

    # regenerator

    def _regen_trigger(self, cycle, snapshot, source):
        # Triggers held behind a running regeneration share one new
        # regeneration, with the last snapshot and the first deadline.
        if self.held is not None or (self.regenerating and self.restart_spent):
            first = source if self.held is None else self.held[2]
            self.held = (snapshot, source, first)
            self._hasten_for_held(first)
        elif self.regenerating:
            self.restart_spent = True
            self._regen_start(cycle, snapshot, source, self.regen_deadline_source)
        else:
            self.restart_spent = False
            self._regen_start(cycle, snapshot, source, source)

    def _hasten_for_held(self, first):
        # At the late corner the running regeneration ends early enough for
        # the held one to meet the deadline of the first held report.
        if not self.latency.late_regen or self.held[2] != self.held[1]:
            return
        end = max(self.regen_begin + self._regen_length(), first + 4 + REGEN_DEADLINE - self._regen_length())
        if end < self.regen_end:
            self.regen_token += 1
            self.regen_end = end
            self._schedule(end, PRIORITY_REGEN_END, self._regen_finish, self.regen_token, *self.regen_result)

    def _regen_length(self):
        return WIDE_REGEN_SHORTEST if self.wide else REGEN_SHORTEST

    def _regen_begin_held(self, cycle):
        snapshot, source, first = self.held
        self.held = None
        self.restart_spent = True
        self._regen_start(cycle, snapshot, source, first)

    def _regen_start(self, cycle, snapshot, source, deadline_source):
        self.regen_token += 1
        self.regen_running = True
        self.regenerating = True
        self.shadow_complete = False

        thresholds = [self.registers[address] for address in THRESH]
        peak = max(snapshot)
        level = sum(1 for threshold in thresholds if peak > threshold)
        weights = [to_signed(self.registers[weight_address(level, j)], 12) for j in range(SHAPES)]
        self.level = level
        self.peak_registers = list(snapshot)

        coefficients = [None] * (SETTINGS * self.taps)
        for setting in range(SETTINGS):
            for tap in range(self.taps // 2):
                values = []
                for shape in range(SHAPES):
                    address, offset = shape_location(self.slices, setting, shape, tap)
                    word = self.shape[address]
                    values.append(None if word is None else to_signed(word >> offset, 16))
                entry = None if None in values else (regen_tap(weights, values), True)
                coefficients[setting * self.taps + tap] = entry
                coefficients[setting * self.taps + self.taps - 1 - tap] = entry

        end = cycle + self._regen_length()
        if self.latency.late_regen:
            end = max(end, deadline_source + 4 + REGEN_DEADLINE)
        self.regen_begin = cycle
        self.regen_end = end
        self.regen_deadline_source = deadline_source
        record = (source, level, snapshot[0], snapshot[1])
        self.regen_result = (coefficients, record)
        self._schedule(end, PRIORITY_REGEN_END, self._regen_finish, self.regen_token, coefficients, record)

    def _regen_finish(self, cycle, token, coefficients, record):
        if token != self.regen_token:
            return
        self.banks[self.active ^ 1] = coefficients
        self.shadow_complete = True
        self.complete_source = record[0]
        self.regenerating = False
        self.regen_count = min(self.regen_count + 1, COUNT_MASK)
        self.totals["regenerations"] += 1
        self.result.regenerations.append(record)

        # A waiting SHAPE_CMD or DIRECT_WR goes before the held regeneration,
        # so the held one begins after the register accesses of this cycle.
        for event, slot in self.regen_waiting:
            self._schedule(cycle, PRIORITY_AXI, self._axi_effect, event, slot)
        self.regen_waiting = []
        if self.held is None:
            self.regen_running = False
        else:
            self._schedule(cycle, PRIORITY_REGEN_START, self._regen_begin_held)

    # resets

    def _reset(self, cycle, event):
        domains = event.args[0]
        core = domains == RESET_CORE
        if self.axi_busy or self.axi_waiting:
            raise ModelError(f"register access in flight at the reset at cycle {cycle}")

        # The model can't order these against the reset, so a case may not
        # leave them in flight. Parity marks of the core go on through a lone
        # clk_div2 reset.
        in_flight = {Model._land_write, Model._land_commit, Model._regen_trigger, Model._regen_begin_held,
                     Model._copy_averager_config}
        if core:
            in_flight |= {Model._mark_parity_unknown, Model._mark_parity_error, Model._set_pending}
        for _, _, _, action, _ in self.queue:
            if action.__func__ in in_flight:
                raise ModelError(f"{action.__name__} in flight at the reset at cycle {cycle}")

        # a regeneration that the reset stops leaves the shadow bank written in part
        if self.regen_running:
            self.regen_token += 1
            self.regen_running = False
            self.regenerating = False
            self.shadow_complete = False
            self.banks[self.active ^ 1] = [None] * (SETTINGS * self.taps)
        self.held = None
        self.restart_spent = False

        self.registers = {address: reset for address, (reset, _) in self.read_write.items()}
        self.level = 0
        self.peak_registers = [0, 0]
        self.overrun = False
        self.parity_set = 0
        self.parity_unknown = 0
        self.drop_count = 0
        self.skip_count = 0
        self.regen_count = 0
        self.shape_rdata = 0
        if not core:
            return

        # The SRAMs keep their contents. The averager memories are cleared.
        self.started = False
        self.last_accepted = None
        self.last_pair_start = None
        self.open_pair = None
        self.words = []
        self.active = 0
        self.coef_valid = False
        self.shadow_complete = False
        self.complete_source = None
        self.core_setting = self.registers[SETTING]
        self.core_shift = self.registers[OUT_SHIFT]
        self.averages = [[0] * 256 for _ in range(2)]
        self.peaks = [0, 0]
        self.last_report_index = None
        self.pending = False
        self.averager_config = self._averager_config()

    # register port

    def _axi_arrive(self, cycle, event, slot):
        self.axi_waiting.append((event, slot))
        if not self.axi_busy:
            self._axi_start(cycle)

    def _axi_start(self, cycle):
        event, slot = self.axi_waiting.popleft()
        self.axi_busy = True
        effect = cycle + AXI_ACCESS
        if self.latency.late_axi:
            effect = max(effect, event.cycle + AXI_LATE)
        self._schedule(effect, PRIORITY_AXI, self._axi_effect, event, slot)

    def _axi_done(self, cycle):
        self.axi_busy = False
        self.result.axi_finish = cycle
        if self.axi_waiting:
            self._axi_start(cycle)

    def _axi_effect(self, cycle, event, slot):
        address = event.args[0] & 0xFFC
        if event.op == "W":
            if address in (DIRECT_WR, SHAPE_CMD) and self.regenerating:
                self.regen_waiting.append((event, slot))
                return
            self._write(cycle, address, event.args[1], event.cycle)
        elif event.op == "R":
            value, unknown = self.read(address)
            mask = event.args[2]
            if unknown & mask:
                raise ModelError(f"read of 0x{address:03X} at cycle {event.cycle} has unknown bits "
                                 f"0x{unknown & mask:08X}")
            self.result.reads[slot] = value & mask
        else:
            value, unknown = self.read(address)
            mask, expected = event.args[1], event.args[2]
            if unknown & mask:
                raise ModelError(f"poll of 0x{address:03X} at cycle {event.cycle} has unknown bits")
            if value & mask != expected:
                if cycle - event.cycle > POLL_TIMEOUT:
                    raise ModelError(f"poll of 0x{address:03X} at cycle {event.cycle} never ends")
                self._schedule(cycle + POLL_INTERVAL, PRIORITY_AXI, self._axi_effect, event, slot)
                return
        self._schedule(cycle + AXI_BUSY, PRIORITY_AXI_DONE, self._axi_done)

    def _write(self, cycle, address, data, source):
        if address in self.read_write:
            self.registers[address] = data & self.read_write[address][1]
        elif address == STATUS:
            if data & STATUS_OVERRUN:
                self.overrun = False
            cleared = (data & status_parity(self.slices)) >> 16
            self.parity_set &= ~cleared
            self.parity_unknown &= ~cleared
        elif address == DROP_COUNT:
            self.drop_count = 0
        elif address == SKIP_COUNT:
            self.skip_count = 0
        elif address == REGEN_COUNT:
            self.regen_count = 0
        elif address == DIRECT_WR:
            self._direct_write(cycle, data, source)
        elif address == SHAPE_CMD:
            location = self.registers[SHAPE_ADDR]
            if data & SHAPE_WRITE:
                parts = SHAPE_WDATA if self.wide else SHAPE_WDATA[:2]
                self.shape[location] = sum(self.registers[part] << (32 * index)
                                           for index, part in enumerate(parts))
            elif data & SHAPE_READ:
                self.shape_rdata = self.shape[location]

    def _direct_write(self, cycle, data, source):
        land = cycle + self.latency.write
        if data & DIRECT_COMMIT:
            self.writes_in_flight += 1
            self._schedule(land, PRIORITY_WRITE_LAND, self._land_commit, source)
            return
        tap = direct_tap(data, self.slices)
        if tap >= self.taps:
            return
        setting = (data >> 26) & 0x3
        entry = (to_signed(data, 20), not data & DIRECT_INVERT)
        self.writes_in_flight += 1
        self._schedule(land, PRIORITY_WRITE_LAND, self._land_write, setting * self.taps + tap, entry)

    def _land_write(self, cycle, index, entry):
        bank = list(self.banks[self.active ^ 1])
        bank[index] = entry
        self.banks[self.active ^ 1] = bank
        self.shadow_complete = False
        self.writes_in_flight -= 1

    def _land_commit(self, cycle, source):
        self.shadow_complete = True
        self.complete_source = source
        self.writes_in_flight -= 1

    def read(self, address):
        """Return (value, unknown bits) of a register read now."""
        address &= 0xFFC
        if address in self.read_write:
            return self.registers[address], 0
        if address == ID:
            return ID_VALUE, 0
        if address == BUILD:
            return self.slices | (self.taps << 8), 0
        if address == STATUS:
            value = self.active
            value |= STATUS_SHADOW_COMPLETE if self.shadow_complete else 0
            value |= STATUS_COEF_VALID if self.coef_valid else 0
            value |= STATUS_REGEN_RUNNING if self.regen_running else 0
            value |= self.level << 4
            value |= STATUS_OVERRUN if self.overrun else 0
            value |= self.parity_set << 16
            return value, (self.parity_unknown & ~self.parity_set) << 16
        if address == DROP_COUNT:
            return self.drop_count, 0
        if address == SKIP_COUNT:
            return self.skip_count, 0
        if address == REGEN_COUNT:
            return self.regen_count, 0
        if address == REGEN_CYCLES:
            return 0, COUNT_MASK
        if address == PEAK_LOWER:
            return self.peak_registers[0], 0
        if address == PEAK_UPPER:
            return self.peak_registers[1], 0
        readable = SHAPE_RDATA if self.wide else SHAPE_RDATA[:2]
        if address in readable:
            if self.shape_rdata is None:
                return 0, WORD_MASK
            shift = 32 * readable.index(address)
            return (self.shape_rdata >> shift) & WORD_MASK, 0
        if address in (DIRECT_WR, SHAPE_CMD):
            return 0, WORD_MASK
        return 0, 0


def check_reset_windows(events):
    """Refuse events that meet a reset, whose outcome the specification leaves to timing."""
    for reset in (event for event in events if event.op == "X"):
        domains, length = reset.args
        if domains not in RESET_LENGTH:
            raise ModelError(f"reset at cycle {reset.cycle}: domains {domains} are not modelled")
        if length < RESET_LENGTH[domains]:
            raise ModelError(f"reset at cycle {reset.cycle} shorter than {RESET_LENGTH[domains]} cycles")
        release = reset.cycle + length
        report_end = release + (AVERAGER_CLEAR if domains == RESET_CORE else RESET_QUIET_AFTER)
        for event in events:
            if event is reset:
                continue
            window = None
            if event.op in ("W", "R", "P", "X"):
                window = (reset.cycle - RESET_AXI_BEFORE, release + RESET_QUIET_AFTER)
            elif event.op in ("T", "D"):
                window = (reset.cycle - RESET_SLOT_BEFORE, release + RESET_QUIET_AFTER)
            elif event.op == "L":
                window = (reset.cycle - RESET_QUIET_AFTER, report_end)
            elif event.op == "S" and domains == RESET_CORE:
                window = (reset.cycle, release + RESET_QUIET_AFTER)
            if window and window[0] <= event.cycle <= window[1]:
                raise ModelError(f"{event.op} event at cycle {event.cycle} too close to the reset "
                                 f"at cycle {reset.cycle}")


def run_corners(events, slices=8, corners=None):
    """Run every latency corner and return the result, or raise if any observable differs."""
    results = []
    for latency in corners or latency_corners():
        results.append((latency, Model(slices, latency).run(events)))
    reference_latency, reference = results[0]
    for latency, result in results[1:]:
        if result.observable() != reference.observable():
            raise ModelError(f"result depends on latency: {describe_difference(reference, result)} "
                             f"({reference_latency} against {latency})")
    return reference


def describe_difference(first, second):
    names = ["outputs", "reads", "figures", "swaps", "regenerations"]
    for name, a, b in zip(names, first.observable(), second.observable()):
        if a == b:
            continue
        if isinstance(a, list):
            for index, (x, y) in enumerate(zip(a, b)):
                if x != y:
                    return f"{name}[{index}] {x} against {y}"
            return f"{name} count {len(a)} against {len(b)}"
        return f"{name} {a} against {b}"
    return "nothing"


# CASE CHECK

def check_case(directory, slices):
    directory = Path(directory)
    events = parse_events((directory / "events.txt").read_text().splitlines())
    result = run_corners(events, slices)
    failures = []

    expected = []
    for line in (directory / "expect.txt").read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            data, cycle = line.split()
            expected.append((int(data, 16), int(cycle)))
    if expected != result.outputs:
        failures.append(f"outputs: {len(expected)} in the file, {len(result.outputs)} from the model, "
                        f"first difference {describe_difference_list(expected, result.outputs)}")

    reads = [event for event in events if event.op == "R"]
    for event, value in zip(reads, result.reads):
        if event.args[1] != value:
            failures.append(f"read of 0x{event.args[0]:03X} at cycle {event.cycle}: "
                            f"file 0x{event.args[1]:08X}, model 0x{value:08X}")
    return result, failures


def describe_difference_list(first, second):
    for index, (a, b) in enumerate(zip(first, second)):
        if a != b:
            return f"at output {index}"
    return "in length"


def main():
    parser = argparse.ArgumentParser(description="Run the reference model on a test case folder.")
    parser.add_argument("case", nargs="+", help="folder holding events.txt and expect.txt")
    parser.add_argument("--slices", type=int, default=8)
    arguments = parser.parse_args()
    status = 0
    for case in arguments.case:
        try:
            result, failures = check_case(case, arguments.slices)
        except (ModelError, ValueError, OSError) as error:
            print(f"{case}: ERROR {error}")
            status = 1
            continue
        for failure in failures:
            print(f"{case}: {failure}")
        verdict = "FAIL" if failures else "PASS"
        print(f"{case}: {verdict} ({result.figures['outputs']} outputs, "
              f"{result.figures['regenerations']} regenerations)")
        status |= bool(failures)
    return status


if __name__ == "__main__":
    sys.exit(main())
