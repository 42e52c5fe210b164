import sys
import unittest
from pathlib import Path
from types import SimpleNamespace

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases  # noqa: E402
import myna_model as model  # noqa: E402
from myna_model import Event  # noqa: E402


def data_write(event):
    return event.op == "W" and event.args[0] == model.DIRECT_WR and not event.args[1] & model.DIRECT_COMMIT


def tap_of(event):
    return (event.args[1] >> 20) & 0x3F, (event.args[1] >> 26) & 0x3


def ordered(events):
    return gen_cases.sorted_events(SimpleNamespace(events=list(events)))


class CoefficientRegisterCase(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.events = gen_cases.sorted_events(gen_cases.build_coef_reg(None))
        cls.probe = gen_cases.coefficient_record(cls.events)
        resets = {event.args[0]: event for event in cls.events if event.op == "X"}
        cls.core_reset = resets[model.RESET_CORE]
        cls.div2_reset = resets[model.RESET_DIV2]
        cls.first_slot = min(event.cycle for event in cls.events if event.op == "T")

    def refused(self, events, message):
        with self.assertRaisesRegex(ValueError, message):
            gen_cases.check_coef_reg(gen_cases.coefficient_record(events), events)

    def split_write(self):
        return next(event for event in self.events if data_write(event) and event.cycle > self.first_slot)

    def test_case_passes(self):
        gen_cases.check_coef_reg(self.probe, self.events)

    def test_split_write_outside_the_gap(self):
        write = self.split_write()
        moved = Event(write.cycle + 20, write.op, write.args)
        self.refused(ordered([moved if event is write else event for event in self.events]),
                     "direct write into slice 0")

    def test_split_without_the_setting_change(self):
        write = self.split_write()
        boundary = next(event for event in self.events if event.op == "T" and event.cycle > write.cycle)
        self.refused([event for event in self.events if event is not boundary], "new setting between its passes")

    def test_split_without_the_abandoned_pair(self):
        write = self.split_write()
        samples = [event for event in self.events if event.op == "S" and event.cycle < write.cycle]
        abandoned = samples[-2]
        self.refused([event for event in self.events if event is not abandoned], "abandoned pair")

    def test_settings_that_agree_in_slice_0(self):
        # Taps 0 to 3 of setting 1 written with the values of setting 2
        values = {tap_of(event): event.args[1] & 0xFFFFF for event in self.events
                  if data_write(event) and event.cycle < self.first_slot}
        events = []
        for event in self.events:
            tap, setting = tap_of(event) if data_write(event) else (None, None)
            if setting == 1 and tap < 4 and event.cycle < self.first_slot:
                event = Event(event.cycle, "W", (model.DIRECT_WR, model.direct_word(1, tap, values[(tap, 2)])))
            events.append(event)
        self.refused(events, "taps of the old setting")

    def test_swap_back_with_a_slice_left_as_it_was(self):
        rewrites = [event for event in self.events
                    if data_write(event) and tap_of(event)[1] == gen_cases.COEF_SETTING
                    and event.cycle > self.first_slot]
        self.assertEqual(len(rewrites), 8)
        self.refused([event for event in self.events if event is not rewrites[5]], "slice 5 was not rewritten")

    def test_parity_never_cleared(self):
        clear = next(event for event in self.events if event.op == "W" and event.args[0] == model.STATUS)
        self.refused([event for event in self.events if event is not clear], "parity_error")

    def test_parity_word_not_inverted(self):
        events = [Event(event.cycle, "W", (model.DIRECT_WR, event.args[1] & ~model.DIRECT_INVERT))
                  if data_write(event) else event for event in self.events]
        self.refused(events, "parity_error")

    def test_core_reset_without_an_open_pair(self):
        opened = max(event.cycle for event in self.events
                     if event.op == "S" and event.cycle < self.core_reset.cycle)
        self.refused([event for event in self.events if not (event.op == "S" and event.cycle == opened)],
                     "no core reset comes with a pair open")

    def test_core_reset_with_bank_0_unknown(self):
        spoil = [event for event in self.events if data_write(event) and tap_of(event)[1] == 0
                 and self.div2_reset.cycle < event.cycle < self.core_reset.cycle]
        self.assertEqual(len(spoil), 4)
        self.refused([event for event in self.events if event not in spoil], "unknown")

    def test_clk_div2_reset_with_no_regeneration(self):
        self.refused([event for event in self.events if event.op != "L"], "stops a regeneration 100 cycles")


class ResetEvents(unittest.TestCase):
    def writes(self, start, pairs):
        return [Event(start + 64 * n, "W", pair) for n, pair in enumerate(pairs)]

    def test_format(self):
        event = Event(100, "X", (model.RESET_CORE, 16))
        self.assertEqual(model.format_event(event), "100 X 1 10")
        self.assertEqual(model.parse_events(["100 X 1 10"]), [event])

    def test_core_reset_keeps_the_banks_and_clears_the_rest(self):
        # h[0] = 2 in bank 1, swapped in before the reset and again after it
        taps = [(model.DIRECT_WR, model.direct_word(0, tap, 2 if tap == 0 else 0)) for tap in range(64)]
        events = self.writes(0, taps + [(model.DIRECT_WR, model.DIRECT_COMMIT), (model.OUT_SHIFT, 0)])
        events += [Event(9000, "T", (0,)), Event(9100, "S", (1 << 16,)), Event(9110, "S", (2 << 16,)),
                   Event(9500, "R", (model.STATUS, None, 0x7)),
                   Event(10000, "X", (model.RESET_CORE, 16)),
                   Event(10200, "R", (model.STATUS, None, 0x7)),
                   Event(10300, "T", (0,)), Event(10400, "S", (3 << 16,)), Event(10410, "S", (4 << 16,)),
                   Event(10500, "W", (model.DIRECT_WR, model.DIRECT_COMMIT)),
                   Event(10600, "W", (model.OUT_SHIFT, 0)),
                   Event(15200, "T", (0,)), Event(15300, "S", (5 << 16,)), Event(15310, "S", (6 << 16,)),
                   Event(15400, "R", (model.STATUS, None, 0x7)), Event(16000, "E")]
        result = model.run_corners(ordered(events))
        self.assertEqual(result.reads, [0x5, 0x0, 0x5])
        self.assertEqual([data for data, _ in result.outputs], [0x00040000, 0, 0x000C0000])

    def test_activity_in_flight_is_refused(self):
        events = [Event(0, "T", (0,)), Event(100, "R", (model.STATUS, None, 0x7)),
                  Event(300, "X", (model.RESET_DIV2, 8)), Event(1000, "E")]
        with self.assertRaisesRegex(model.ModelError, "too close to the reset"):
            model.Model().run(events)
        events = [Event(0, "T", (0,)), Event(100, "S", (1,)), Event(110, "S", (2,)),
                  Event(115, "X", (model.RESET_CORE, 16)), Event(1000, "E")]
        with self.assertRaisesRegex(model.ModelError, "in flight at the reset"):
            model.Model().run(events)

    def test_short_or_unknown_resets_are_refused(self):
        for args in ((model.RESET_CORE, 8), (4, 16), (model.RESET_CORE | model.RESET_DIV2, 16)):
            with self.subTest(args=args), self.assertRaises(model.ModelError):
                model.Model().run([Event(0, "T", (0,)), Event(500, "X", args), Event(2000, "E")])

    def test_div2_reset_stops_a_regeneration(self):
        events = [Event(100, "T", (1,)), Event(300, "T", (1,)), Event(400, "L", (5, 272)),
                  Event(700, "X", (model.RESET_DIV2, 8)),
                  Event(800, "R", (model.STATUS, None, 0x3F)), Event(4000, "E")]
        result = model.run_corners(events)
        self.assertEqual(result.regenerations, [])
        self.assertEqual(result.reads, [0x0])


if __name__ == "__main__":
    unittest.main()
