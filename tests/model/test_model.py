#!/usr/bin/env python3
"""Self-test of the reference model"""

import os
import sys
import unittest

for _name in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(_name, "1")

import numpy as np  # noqa: E402

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import pde_model as model  # noqa: E402


def scalar_slice(image, slice_index, level, w1, w2, t1, t2):
    """Block-by-block scoring in raster order, written from the plan without numpy tricks."""
    height, width = image.shape
    first_window, owned = model.owned_windows(width, slice_index)
    cell_rows = height // 4
    if owned == 0 or cell_rows < 16:
        return [], 0
    first_column, columns = model.received_columns(width, slice_index)

    def pixel(x, y):
        x = min(max(x, 0), columns - 1)
        y = min(max(y, 0), height - 1)
        return int(image[y, first_column + x])

    def bin_and_magnitude(x, y):
        gx = pixel(x + 1, y) - pixel(x - 1, y)
        gy = pixel(x, y + 1) - pixel(x, y - 1)
        if gy < 0 or (gy == 0 and gx < 0):
            gx, gy = -gx, -gy
        ax, ay = abs(gx), gy
        if 256 * ay < 106 * ax:
            sector = 0
        elif ay < ax:
            sector = 1
        elif 256 * ay < 618 * ax:
            sector = 2
        else:
            sector = 3
        return (sector if gx >= 0 else 7 - sector), ax + ay

    def cell(i, j):
        histogram = [0] * 8
        for y in range(4 * j, 4 * j + 4):
            for x in range(4 * i, 4 * i + 4):
                b, m = bin_and_magnitude(x, y)
                histogram[b] += m
        return histogram

    cells = {(i, j): cell(i, j) for j in range(cell_rows) for i in range(owned + 5)}
    window_rows = cell_rows - 15
    s1 = {}
    s2 = {}
    alive = {}
    alive_count = 0
    records = []
    for row in range(cell_rows - 1):
        for column in range(owned + 4):
            h = []
            for i, j in ((column, row), (column + 1, row), (column, row + 1), (column + 1, row + 1)):
                h += [min(255, g >> 4) for g in cells[(i, j)]]
            total = sum(h)
            mask = [32 * v > total for v in h]
            selected = [(i, j) for i in range(32) for j in range(i + 1, 32) if mask[i] and mask[j]]
            x_value, exponent = model.reciprocal(sum(v * v for v in h))

            # Every window that contains the block, stage 1 then the drop
            windows = []
            for a in range(15):
                for d in range(5):
                    r, c = row - a, column - d
                    if 0 <= r < window_rows and 0 <= c < owned:
                        windows.append((r, c, a, d))
            live = []
            for r, c, a, d in windows:
                if a == 0 and d == 0:
                    s1[(r, c)] = 0
                    s2[(r, c)] = 0
                    alive[(r, c)] = True
                if not alive[(r, c)]:
                    continue
                b = 5 * a + d
                s1[(r, c)] += sum(h[v] * int(w1[b][v]) for v in range(32))
                if d == 4 and s1[(r, c)] < t1[a]:
                    alive[(r, c)] = False
                    continue
                live.append((r, c, a, d))

            # Stage 2 on the windows still alive
            for r, c, a, d in live:
                b = 5 * a + d
                total2 = 0
                for i, j in selected:
                    total2 += h[i] * h[j] * int(w2[b][model.pair_index(i, j)])
                s2[(r, c)] += (total2 * x_value) >> (exponent + 4)
                alive_count += 1

            # Decisions of the windows whose last block this is
            for r, c, a, d in live:
                if a == 14 and d == 4 and s2[(r, c)] >= t2:
                    records.append((r, c, s2[(r, c)]))
    records.sort()
    packed = [model.pack_record(model.RECORD_DETECTION, level, 4 * (first_window + c), 4 * r, s) for r, c, s in records]
    return packed, alive_count


class PyramidTest(unittest.TestCase):
    def test_busiest_slice(self):
        totals = [0] * model.SLICES
        for width, height in model.pyramid_sizes():
            for k in range(model.SLICES):
                totals[k] += model.scored_blocks(width, height, k)
        self.assertEqual(max(totals), 88244)
        self.assertEqual(model.pyramid_sizes()[-1], (120, 68))

    def test_empty_stripes(self):
        self.assertEqual(model.owned_windows(339, 7)[1], 0)
        self.assertGreater(model.owned_windows(360, 7)[1], 0)
        self.assertEqual(model.owned_windows(1920, 0), (0, 60))


class ArithmeticTest(unittest.TestCase):
    def test_reciprocal_error(self):
        worst = 0.0
        for mantissa in range(32768, 65536):
            x_value, exponent = model.reciprocal(mantissa << 5)
            self.assertEqual(exponent, 20)
            worst = max(worst, abs(x_value / 32768.0 - 65536.0 / mantissa) * mantissa / 65536.0)
        self.assertLess(worst, 2.0 ** -14)
        self.assertEqual(model.reciprocal(0), (0, 0))
        self.assertEqual(model.reciprocal(1)[1], 0)
        self.assertEqual(model.reciprocal(2080800)[1], 20)

    def test_pair_index(self):
        seen = sorted(model.pair_index(i, j) for i in range(32) for j in range(i + 1, 32))
        self.assertEqual(seen, list(range(496)))
        self.assertEqual(model.pair_index(0, 1), 0)
        self.assertEqual(model.pair_index(1, 2), 31)
        self.assertEqual(model.pair_index(30, 31), 495)

    def test_bins(self):
        # Horizontal, 45, vertical and 135 degree ramps
        ramps = {
            0: lambda y, x: 4 * x,
            2: lambda y, x: 4 * x + 4 * y,
            3: lambda y, x: 4 * y,
            5: lambda y, x: 100 - 4 * x + 4 * y,
        }
        for expected, ramp in ramps.items():
            image = np.fromfunction(np.vectorize(ramp), (6, 6), dtype=np.int64)
            bins, magnitudes = model.gradients(image)
            self.assertEqual(int(bins[2, 2]), expected)
            self.assertGreater(int(magnitudes[2, 2]), 0)

        # Sector edges of tan(22.5) as 106/256
        image = np.array([[0, 0, 0], [0, 0, 256], [0, 106, 0]])
        bins, magnitudes = model.gradients(image)
        self.assertEqual(int(bins[1, 1]), 1)
        self.assertEqual(int(magnitudes[1, 1]), 362)

    def test_block_statistics(self):
        values = np.zeros(32, dtype=np.int64)
        values[[0, 5, 9]] = [40, 10, 1]
        self.assertEqual(np.nonzero(model.block_mask(values))[0].tolist(), [0, 5])
        self.assertEqual(int(model.block_square_sum(values)), 1701)
        self.assertEqual(int(model.selected_pairs(model.block_mask(values))), 1)

    def test_stage2_rounding(self):
        values = np.zeros((1, 32), dtype=np.int64)
        values[0, [0, 1]] = [100, 100]
        values[0, 2] = 1
        mask = model.block_mask(values)
        w2 = np.zeros((75, 496), dtype=np.int64)
        w2[0, model.pair_index(0, 1)] = -1
        x_value, exponent = model.reciprocal(20001)
        terms = model.stage2_terms(values, mask, np.array([x_value]), np.array([exponent]), w2)
        self.assertEqual(int(terms[0, 0]), (-10000 * x_value) >> (exponent + 4))
        self.assertLess(int(terms[0, 0]), 0)
        self.assertEqual(int(terms[0, 0]), -2048)


class LayoutTest(unittest.TestCase):
    def test_stage1_words(self):
        w1 = np.zeros((75, 32), dtype=np.int64)
        w1[1, 11] = -3
        words = model.stage1_words(w1)
        self.assertEqual(words[5], 0xFD << 24)
        self.assertEqual(model.stage1_weights(words)[1, 11], -3)

    def test_stage2_words(self):
        w2 = np.zeros((75, 496), dtype=np.int64)
        w2[2, 13] = -2
        banks = model.stage2_words(w2)
        self.assertEqual(banks[3][6], 0xE << 20)
        self.assertEqual(model.stage2_weights(banks)[2, 13], -2)
        self.assertEqual(max(i for i, w in enumerate(model.stage2_words(np.ones((75, 496), dtype=np.int64))[9]) if w), 234)


class ScoringTest(unittest.TestCase):
    def test_matches_block_order(self):
        rng = np.random.default_rng(11)
        image = rng.integers(0, 256, (68, 112))
        image[20:50, 30:60] //= 4
        w1 = rng.integers(-100, 101, (75, 32))
        w2 = rng.integers(-7, 8, (75, 496))
        levels = model.score_level(image, 3, True, w1, w2, [model.T1_RESET] * 15, 0)
        t1 = [-2000 + 500 * a for a in range(15)]
        for thresholds in (([model.T1_RESET] * 15, 0), (t1, -300000)):
            for k in range(model.SLICES):
                fast = model.score_slice(image, k, 3, w1, w2, *thresholds)
                slow, alive = scalar_slice(image, k, 3, w1, w2, *thresholds)
                self.assertEqual(fast.records, slow, f"slice {k}")
                self.assertEqual(fast.alive, alive, f"slice {k}")
        self.assertEqual(levels.end_record() >> 61, model.RECORD_END)


class EngineTest(unittest.TestCase):
    def test_stream_and_registers(self):
        rng = np.random.default_rng(5)
        image = rng.integers(0, 256, (64, 96))
        w1 = rng.integers(-100, 101, (75, 32))
        w2 = rng.integers(-7, 8, (75, 496))
        engine = model.Engine()

        # Loads and a level through the stream
        beats = [(model.KIND_LOAD, 0, model.load_header_word(0, 0, 300))]
        beats += [(model.KIND_DATA, int(n == 299), word) for n, word in enumerate(model.stage1_words(w1))]
        flat = [word for bank in model.stage2_words(w2) for word in bank]
        beats += [(model.KIND_LOAD, 0, model.load_header_word(1, 0, len(flat)))]
        beats += [(model.KIND_DATA, int(n == len(flat) - 1), word) for n, word in enumerate(flat)]
        self.assertEqual(engine.write_register(model.REG_T2_NEXT, 5), model.STATUS_DONE)
        self.assertEqual(engine.write_register(model.REG_COMMIT, 1), model.STATUS_DONE)
        self.assertEqual(engine.read_register(model.REG_STATUS), (0, 0x200))
        beats += [(model.KIND_LEVEL, 0, model.level_header_word(96, 64, 7, True, True))]
        beats += model.image_to_beats(image)
        results = [engine.beat(*beat) for beat in beats]
        level = results[-1]
        self.assertTrue(all(r is None for r in results[:-1]))
        direct = model.score_level(image, 7, True, w1, w2, [model.T1_RESET] * 15, 5)
        self.assertEqual([s.records for s in level.slices], [s.records for s in direct.slices])
        self.assertEqual(engine.read_register(model.REG_T2), (0, 5))
        self.assertEqual(engine.read_register(model.REG_STATUS), (0, 0))
        self.assertEqual(engine.read_register(model.REG_DETECTIONS), (0, level.detections()))

        # Framing and bad addresses
        engine.beat(model.KIND_PIXELS, 0, 0)
        self.assertEqual(engine.read_register(model.REG_STATUS), (0, 0x100))
        self.assertEqual(engine.write_register(model.REG_ID, 1), model.STATUS_BAD_ADDRESS)
        self.assertEqual(engine.read_register(0x30)[0], model.STATUS_BAD_ADDRESS)

        # Write-only registers read as zero and reads have no effect
        self.assertEqual(engine.read_register(model.REG_CLEAR), (0, 0))
        self.assertEqual(engine.read_register(model.REG_COMMIT), (0, 0))
        self.assertEqual(engine.read_register(model.REG_STATUS), (0, 0x100))

        # A core reset drops the stream up to a frame or load header
        engine.reset()
        self.assertEqual(engine.read_register(model.REG_T2), (0, 0))
        self.assertIsNone(engine.beat(model.KIND_LEVEL, 0, model.level_header_word(96, 64, 1, False, True)))
        self.assertEqual(engine.state, "drop")

        # Beats dropped after the reset are no framing error
        engine.beat(model.KIND_PIXELS, 1, 0)
        engine.beat(model.KIND_DATA, 0, 0)
        self.assertEqual(engine.read_register(model.REG_STATUS), (0, 0))
        engine.beat(model.KIND_LOAD, 0, model.load_header_word(2, 0, 1))
        engine.beat(model.KIND_DATA, 1, 0)
        self.assertEqual(engine.state, "idle")


if __name__ == "__main__":
    unittest.main(verbosity=2)
