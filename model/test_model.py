import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import myna_model as model  # noqa: E402
from myna_model import Event  # noqa: E402


def pack(i_value, q_value):
    return ((i_value & 0xFFFF) << 16) | (q_value & 0xFFFF)


class Arithmetic(unittest.TestCase):
    def test_fir_two_taps(self):
        # h[0] = 3, h[5] = -2, so y[3] = 3 x[6] - 2 x[1]
        coefficients = [0] * 64
        coefficients[0] = 3
        coefficients[5] = -2
        words = [(pack(1, 2), pack(3, 4)),
                 (pack(100, -200), pack(5, 6)),
                 (pack(7, 8), pack(9, 10)),
                 (pack(11, 12), pack(-1000, 300))]
        self.assertEqual(model.fir_output(words, 3, coefficients, 0), 0xF3800514)
        self.assertEqual(model.fir_output(words, 3, coefficients, 2), 0xFCE00145)

    def test_accumulator_wraps_at_40_bits(self):
        self.assertEqual(model.fir_accumulate([-(1 << 19)] * 64, [-(1 << 15)] * 64), 0)
        self.assertEqual(model.fir_accumulate([-(1 << 19)] * 32, [-(1 << 15)] * 32), -(1 << 39))

    def test_round_saturate(self):
        self.assertEqual(model.round_saturate(3 << 18, 19), 2)
        self.assertEqual(model.round_saturate(-(3 << 18), 19), -1)
        self.assertEqual(model.round_saturate(1 << 30, 31), 1)
        self.assertEqual(model.round_saturate((1 << 39) - 1, 0), 32767)
        self.assertEqual(model.round_saturate(-(1 << 39), 0), -32768)
        self.assertEqual(model.round_saturate(32767 << 4 | 8, 4), 32767)

    def test_average_update(self):
        self.assertEqual(model.average_update(0x1000, 0x20, 4), 0x1100)
        self.assertEqual(model.average_update(0x3000, 0x10, 4), 0x2E00)
        self.assertEqual(model.average_update(0x2001, 0x10, 4), 0x1F00)
        self.assertEqual(model.average_update(0x12345600, 0x000001, 15), 0x12343197)

    def test_regen_tap(self):
        self.assertEqual(model.regen_tap([2047] * 8, [32767] * 8), 524287)
        self.assertEqual(model.regen_tap([-2048] * 8, [32767] * 8), -524288)
        self.assertEqual(model.regen_tap([64] + [0] * 7, [-5] + [0] * 7), -2)
        self.assertEqual(model.regen_tap([1024, 512] + [0] * 6, [1000, -300] + [0] * 6), 6800)


class SamplePath(unittest.TestCase):
    def test_pairing_rules(self):
        events = [
            Event(10, "S", (pack(1, 1),)),     # before the first slot_start: ignored
            Event(20, "T", (0,)),
            Event(20, "S", (pack(2, 2),)),     # same edge as slot_start: first of a pair
            Event(27, "S", (pack(3, 3),)),     # 7 cycles: dropped
            Event(28, "S", (pack(4, 4),)),     # 8 cycles: second, output 0
            Event(40, "S", (pack(5, 5),)),
            Event(88, "S", (pack(6, 6),)),     # 48 cycles: abandons 40, first
            Event(135, "S", (pack(7, 7),)),    # 47 cycles: second, output 1
            Event(150, "S", (pack(8, 8),)),
            Event(160, "T", (0,)),             # abandons 150
            Event(170, "S", (pack(9, 9),)),
            Event(180, "S", (pack(10, 10),)),  # output 2
            Event(300, "R", (model.STATUS, None, model.STATUS_OVERRUN)),
            Event(400, "E"),
        ]
        result = model.Model().run(events)
        self.assertEqual(result.outputs, [(0, 28), (0, 135), (0, 180)])
        self.assertEqual(result.figures["abandoned_pairs"], 2)
        self.assertEqual(result.figures["overrun_drops"], 1)
        self.assertEqual(result.reads, [model.STATUS_OVERRUN])


def direct_case(slices):
    """Every tap of every setting written, setting 0 holding 3 at taps 0 and T-1, then samples."""
    taps = 8 * slices
    events = []
    cycle = 0
    writes = [(model.OUT_SHIFT, 0), (model.DIRECT_WR, model.direct_word(0, 63, 0x7FFFF))]
    for setting in range(4):
        for tap in range(taps):
            value = 3 if setting == 0 and tap in (0, taps - 1) else 0
            writes.append((model.DIRECT_WR, model.direct_word(setting, tap, value)))
    writes.append((model.DIRECT_WR, model.DIRECT_COMMIT))
    for address, data in writes:
        events.append(Event(cycle, "W", (address, data)))
        cycle += 64
    events.append(Event(cycle, "R", (model.BUILD, None, model.WORD_MASK)))
    start = cycle + 1000
    events.append(Event(start, "T", (0,)))
    for k in range(80):
        events.append(Event(start + 10 * k, "S", (pack(k + 1, -(k + 1)),)))
    events.append(Event(start + 1000, "E"))
    return events


class Slices(unittest.TestCase):
    # y[30] = 3 x[60] + 3 x[60 - (T-1)], where sample x[n] carries n + 2
    OUTPUT_30 = {6: 0x00E7FF19, 7: 0x00CFFF31, 8: 0x00BAFF46}
    BUILD_VALUE = {6: 0x3006, 7: 0x3807, 8: 0x4008}

    def test_filter_length_follows_slices(self):
        for slices in (6, 7, 8):
            with self.subTest(slices=slices):
                result = model.Model(slices).run(direct_case(slices))
                self.assertEqual(len(result.outputs), 40)
                self.assertEqual(result.outputs[0][0], 0x0006FFFA)
                self.assertEqual(result.outputs[30][0], self.OUTPUT_30[slices])
                self.assertEqual(result.reads, [self.BUILD_VALUE[slices]])

    def test_regeneration_mirrors_taps(self):
        for slices in (6, 7, 8):
            with self.subTest(slices=slices):
                taps = 8 * slices
                block = model.Model(slices)
                block.shape = [0] * 256
                block.shape[0] = 1000                 # setting 0, shape 0, tap 0
                block.shape[64 + slices - 1] = 0x7FFF << 48            # setting 1, last unique tap
                block.shape[64 + 8 * 7 + slices - 1] = 0x7FFF << 48
                block.registers[model.weight_address(0, 0)] = 128
                block.registers[model.weight_address(0, 7)] = 0x7FF
                events = [Event(100, "T", (1,)), Event(300, "T", (1,)), Event(400, "L", (0, 272)),
                          Event(3000, "E")]
                result = block.run(events)
                self.assertEqual(len(result.regenerations), 1)
                shadow = block.banks[1]
                self.assertNotIn(None, shadow)
                self.assertEqual(shadow[0], (1000, True))
                self.assertEqual(shadow[taps - 1], (1000, True))
                self.assertEqual(shadow[1], (0, True))
                middle = taps + taps // 2
                self.assertEqual(shadow[middle - 1], (524287, True))
                self.assertEqual(shadow[middle], (524287, True))


class Trigger(unittest.TestCase):
    def test_period_end_uses_previous_slot_dl(self):
        events = [
            Event(100, "T", (0,)),
            Event(1000, "T", (1,)),        # uplink to downlink: no period end
            Event(1200, "L", (5, 272)),
            Event(3000, "T", (1,)),        # downlink to downlink: period end
            Event(3200, "L", (5, 272)),
            Event(6000, "D", (0,)),        # fall: period end
            Event(6200, "L", (5, 272)),
            Event(9000, "E"),
        ]
        result = model.Model().run(events)
        self.assertEqual([record[0] for record in result.regenerations], [3200, 6200])

    def test_timing_dependent_read_is_refused(self):
        events = [Event(0, "T", (1,)), Event(500, "T", (1,)), Event(600, "L", (5, 272)),
                  Event(1200, "R", (model.REGEN_COUNT, None, 0xFFFF)), Event(4000, "E")]
        with self.assertRaises(model.ModelError):
            model.run_corners(events)
        events[3] = Event(2800, "R", (model.REGEN_COUNT, None, 0xFFFF))
        self.assertEqual(model.run_corners(events).reads, [1])


class RegenerationLog(model.Model):
    def __init__(self, latency=model.EARLY):
        super().__init__(latency=latency)
        self.log = []
        self.completed = []

    def _regen_start(self, cycle, snapshot, source, deadline_source):
        super()._regen_start(cycle, snapshot, source, deadline_source)
        self.log.append(("begin", cycle))

    def _regen_finish(self, cycle, token, coefficients, record):
        if token == self.regen_token:
            self.log.append(("finish", cycle))
            self.completed.append((self.regen_begin, cycle))
        super()._regen_finish(cycle, token, coefficients, record)

    def _direct_write(self, cycle, data, source):
        self.log.append(("direct", cycle))
        super()._direct_write(cycle, data, source)

    def cycles(self, kind):
        return [cycle for name, cycle in self.log if name == kind]


def close_triggers(first, spacing, count):
    """End-of-symbol reports every spacing cycles, each after a downlink period end."""
    events = [Event(first - spacing, "T", (1,))]
    for k in range(count):
        report = first + spacing * k
        events.append(Event(report - spacing // 2, "T", (1,)))
        events.append(Event(report, "L", (5, 272)))
    return events


def run_log(events, latency=model.EARLY):
    block = RegenerationLog(latency)
    result = block.run(sorted(events, key=lambda event: event.cycle))
    return block, result


class HeldTrigger(unittest.TestCase):
    def test_one_restart_then_held(self):
        # 400 begins, 600 restarts, 800 and 1000 are held for one more
        events = close_triggers(400, 200, 4)
        events += [Event(3800, "R", (model.REGEN_COUNT, None, 0xFFFF)), Event(4000, "E")]
        block, result = run_log(events)
        self.assertEqual([record[0] for record in result.regenerations], [600, 1000])
        self.assertEqual(result.reads, [2])
        self.assertEqual(block.cycles("begin"), [410, 610, 1130])
        self.assertEqual(block.cycles("finish"), [1130, 1650])

    def test_held_regeneration_cannot_restart(self):
        # 400 begins, 600 restarts, 800 is held, 1300 meets the held one and waits again
        events = close_triggers(400, 200, 3) + close_triggers(1300, 200, 1) + [Event(4000, "E")]
        block, result = run_log(events)
        self.assertEqual([record[0] for record in result.regenerations], [600, 800, 1300])
        self.assertEqual(block.cycles("begin"), [410, 610, 1130, 1650])

    def test_direct_write_goes_before_held(self):
        events = close_triggers(400, 200, 3)
        events += [Event(900, "W", (model.DIRECT_WR, model.direct_word(0, 0, 5))), Event(4000, "E")]
        block, _ = run_log(events)
        self.assertEqual(block.log[2:], [("finish", 1130), ("direct", 1130), ("begin", 1130), ("finish", 1650)])

    def test_close_triggers_keep_completing(self):
        first, spacing, count = 1000, 300, 20
        events = close_triggers(first, spacing, count) + [Event(first + spacing * count + 3000, "E")]
        for latency in model.latency_corners():
            with self.subTest(latency=latency):
                block, _ = run_log(events, latency)
                for report in range(first, first + spacing * count, spacing):
                    ends = [end for begin, end in block.completed if begin > report]
                    self.assertLessEqual(min(ends), report + 4 + model.REGEN_DEADLINE)


if __name__ == "__main__":
    unittest.main()
