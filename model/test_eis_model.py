"""Reference model checks"""

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import eis_model  # noqa: E402


class CoefficientTable(unittest.TestCase):
    def test_phases_sum_to_unity(self):
        for taps in eis_model.coefficient_table():
            self.assertEqual(sum(taps), 64)
            self.assertTrue(all(-128 <= tap < 128 for tap in taps))

    def test_phase_zero_and_half(self):
        table = eis_model.coefficient_table()
        self.assertEqual(table[0], [0, 64, 0, 0])
        self.assertEqual(table[16], [-4, 36, 36, -4])

    def test_word_packing(self):
        self.assertEqual(eis_model.coefficient_word([-4, 36, 36, -4]), 0xFC2424FC)


class ProjectiveDivide(unittest.TestCase):
    def test_identity_vertices(self):
        words = eis_model.keyframe_words(eis_model.homography(), 0, True, False)
        row = eis_model.vertex_row(words, 3, 1)
        self.assertEqual(len(row), 9)
        for i, (x, y) in enumerate(row):
            self.assertEqual((x, y), ((32 * i) << 16, 96 << 16))

    def test_quotient_truncates_toward_zero(self):
        self.assertEqual(eis_model.divide(-3, 1 << 29), -1)
        self.assertEqual(eis_model.divide(3, 1 << 29), 1)

    def test_quotient_saturates(self):
        self.assertEqual(eis_model.divide(1 << 40, 1 << 26), (1 << 31) - 1)
        self.assertEqual(eis_model.divide(-(1 << 40), 1 << 26), -((1 << 31) - 1))

    def test_flags(self):
        words = eis_model.keyframe_words(eis_model.homography(), 1, False, True)
        self.assertEqual(words[6] & 0xFF, 0b101)
        self.assertEqual(words[7] & 0xFF, 0)


class WindowAndFilter(unittest.TestCase):
    def test_window_inside(self):
        self.assertEqual(eis_model.window((10 << 16) + (3 << 11), 256), (9, 0, 3))

    def test_window_clamped_at_both_edges(self):
        self.assertEqual(eis_model.window(-(40 << 16), 256), (0, -3, 0))
        self.assertEqual(eis_model.window(0, 256), (0, -1, 0))
        self.assertEqual(eis_model.window(255 << 16, 256), (252, 2, 0))

    def test_flat_block_passes_through(self):
        table = eis_model.coefficient_table()
        block = [[700] * 4 for _ in range(4)]
        for phase in range(32):
            self.assertEqual(eis_model.bicubic(block, 0, 0, phase, 31 - phase, table), 700)

    def test_output_clamps(self):
        table = eis_model.coefficient_table()
        block = [[1023, 0, 0, 1023] for _ in range(4)]
        self.assertEqual(eis_model.bicubic(block, 0, 0, 16, 0, table), 0)


class Streams(unittest.TestCase):
    def test_identity_reproduces_source(self):
        matrix = eis_model.homography()
        frame = eis_model.Frame(1, 1, 3, 0, [matrix, matrix])
        table = eis_model.coefficient_table()
        stream = list(frame.lane_stream(2, table))
        self.assertEqual(len(stream), 3072)
        for index in range(2048):
            row, col = divmod(index, 64)
            self.assertEqual(stream[index][0], eis_model.source_sample(3, 0, 128 + col, row))
        for index in range(1024):
            row, rest = divmod(index, 64)
            pair, comp = divmod(rest, 2)
            self.assertEqual(stream[2048 + index][0],
                             eis_model.source_sample(3, 1, 2 * (64 + pair) + comp, row))

    def test_generation_changes_content(self):
        matrix = eis_model.homography()
        frame = eis_model.Frame(1, 1, 3, 0, [matrix, matrix], generation=2)
        stream = list(frame.lane_stream(1, eis_model.coefficient_table(), 2048))
        changed = 0
        for index in range(2048):
            row, col = divmod(index, 64)
            self.assertEqual(stream[index][0], eis_model.source_sample(3, 0, 64 + col, row, 2))
            changed += stream[index][0] != eis_model.source_sample(3, 0, 64 + col, row)
        self.assertGreater(changed, 2000)

    def test_last_flags(self):
        matrix = eis_model.homography()
        frame = eis_model.Frame(2, 1, 0, 0, [matrix, matrix])
        stream = list(frame.lane_stream(0, eis_model.coefficient_table()))
        lasts = [index for index, (_, last) in enumerate(stream) if last]
        self.assertEqual(lasts, [2047, 4095, 5119, 6143])


if __name__ == "__main__":
    unittest.main()
