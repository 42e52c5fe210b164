import sys
import unittest
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases  # noqa: E402
import myna_model as model  # noqa: E402

TOP = (1 << 39) - 1


class RoundShiftCase(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        stimulus = gen_cases.build_round_shift(None)
        cls.outputs = gen_cases.round_accumulations(gen_cases.sorted_events(stimulus))

    def refused(self, outputs, message):
        with self.assertRaisesRegex(ValueError, message):
            gen_cases.check_round_shift(outputs)

    def replaced(self, old, new):
        return [(shift, *[new if value == old else value for value in lanes])
                for shift, *lanes in self.outputs]

    def test_case_passes(self):
        gen_cases.check_round_shift(self.outputs)

    def test_exact_values_at_shift_31(self):
        self.refused(self.replaced(TOP, TOP - 1), r"no accumulation of \[549755813887\]")
        self.refused(self.replaced(-1, -2), r"no accumulation of \[-1\]")

    def test_saturation(self):
        shift, first_i, first_q = next(output for output in self.outputs if output[0] == 0)
        outputs = [(0, 32768, first_q) if output == (shift, first_i, first_q) else output
                   for output in self.outputs]
        self.refused(outputs, "saturates at shift 0")

    def test_rounding_bit(self):
        # Every negative accumulation at shift 1 made even
        outputs = [(shift, *[value & ~1 if shift == 1 and value < 0 else value for value in lanes])
                   for shift, *lanes in self.outputs]
        self.refused(outputs, "negative with bit 0 = 1")

    def test_steps(self):
        self.refused([output for output in self.outputs if output[0] != 30], "steps through")
        self.refused([(None, 0, 0)] + self.outputs, "swapped-in filters")

    def test_first_output_after_a_step(self):
        index = next(n for n, output in enumerate(self.outputs) if output[0] == 30)
        outputs = list(self.outputs)
        outputs[index] = (30, 0, 0)
        self.refused(outputs, "step from 31 to 30")

    def test_bias_without_its_top_bit(self):
        # At shift 31 a bias decoded in 31 bits is zero. The first output of
        # each slot at shift 31 must then come out differently.
        for index, (shift, *lanes) in enumerate(self.outputs):
            if shift == 31 and (index == 0 or self.outputs[index - 1][0] != 31):
                wrong = [model.saturate(value >> 31, 16) for value in lanes]
                right = [model.round_saturate(value, 31) for value in lanes]
                self.assertNotEqual(wrong, right)


if __name__ == "__main__":
    unittest.main()
