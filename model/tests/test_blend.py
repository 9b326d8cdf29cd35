"""Seam blend and remap tests"""

import unittest

import numpy as np

from ldimodel import blend, fit

import reference

FIELDS = reference.FIELDS


def geometry(grid):
    return reference.Geometry(grid.nx, grid.ny, grid.origin_x, grid.origin_y, grid.pitch_x,
                              grid.pitch_y, grid.seam_log2, grid.margin_x, grid.margin_y,
                              grid.fid_min, grid.resid_limit)


def table_of(grid, coef):
    return fit.FitResult(True, coef=coef).coef_array(grid)


def plain(desc):
    return {key: int(value) for key, value in desc.items()}


def labelled_coef(grid):
    # distinct maps so that every zone, row weight and side shows in v and g
    coef = {}
    for j in range(grid.ny):
        for i in range(grid.nx):
            coef[(i, j)] = (((1000 * i + 100 * j + 7) << 16) + 12345, 37 + 11 * j - 5 * i, -13 + 3 * j,
                            ((50 * i - 300 * j) << 16) - 999, -21 - 7 * j + i, 5 - 4 * j)
    return coef


def mismatch(got, expected):
    """Describe the first differing columns, because a full list diff is slow."""
    got, expected = np.asarray(got), np.asarray(expected)
    wrong = np.flatnonzero(got != expected)
    if wrong.size == 0:
        return None
    return f"{wrong.size} columns differ, first at {wrong[:8].tolist()}"


def random_coef(rng, grid, spread=60):
    coef = {}
    for j in range(grid.ny):
        for i in range(grid.nx):
            coef[(i, j)] = (int(rng.integers(-spread << 24, spread << 24)), int(rng.integers(-1 << 14, 1 << 14)),
                            int(rng.integers(-1 << 14, 1 << 14)), int(rng.integers(-spread << 24, spread << 24)),
                            int(rng.integers(-1 << 14, 1 << 14)), int(rng.integers(-1 << 14, 1 << 14)))
    return coef


class RowCases(unittest.TestCase):
    # 4 x 3 zones of 1,024 px from (0, 5000), B = 64
    grid = fit.Grid(nx=4, ny=3, origin_x=0, origin_y=5000, pitch_x=1024, pitch_y=1024)
    cases = [(5000, 0, 0, 0), (5959, 0, 0, 0), (5960, 0, 1, 0), (6023, 0, 1, 63), (6024, 0, 1, 64),
             (6087, 0, 1, 127), (6088, 1, 1, 0), (6983, 1, 1, 0), (6984, 1, 2, 0), (7047, 1, 2, 63),
             (7048, 1, 2, 64), (7111, 1, 2, 127), (7112, 2, 2, 0), (8071, 2, 2, 0)]

    def test_hand_table(self):
        shape = geometry(self.grid)
        for big_y, j0, j1, wy in self.cases:
            self.assertEqual(reference.row_case(shape, big_y), (j0, j1, wy), f"line {big_y}")

    def test_descriptors(self):
        coef = labelled_coef(self.grid)
        for big_y, j0, j1, wy in self.cases:
            got = plain(blend.descriptor_exact(self.grid, coef, big_y, 256))
            self.assertEqual(got["n0"], 256)

            # v and g written out for side L = R = 0
            for axis, base in (("x", 0), ("y", 3)):
                e = [coef[(0, j)][base] + coef[(0, j)][base + 1] * (256 - 512)
                     + coef[(0, j)][base + 2] * (big_y - (5000 + 1024 * j + 512)) for j in (j0, j1)]
                g = [coef[(0, j)][base + 1] for j in (j0, j1)]
                self.assertEqual(got["v_l" + axis], e[0] + (((e[1] - e[0]) * wy) >> 7), f"line {big_y}")
                self.assertEqual(got["g_l" + axis], g[0] + (((g[1] - g[0]) * wy) >> 7), f"line {big_y}")
                self.assertEqual(got["v_r" + axis], got["v_l" + axis])

    def test_negative_products_floor(self):
        # the lane starts on the zone centre, so v is c0 alone
        # (-3 * 64) >>> 7 = -2 and (-5 * 64) >>> 7 = -3, where truncation would give -1 and -2
        coef = {key: (0, 0, 0, 0, 0, 0) for key in labelled_coef(self.grid)}
        coef[(0, 1)] = (-3, -5, 0, -1, -1, 0)
        desc = plain(blend.descriptor_exact(self.grid, coef, 6024, 512))
        self.assertEqual((desc["v_lx"], desc["g_lx"]), (-2, -3))
        self.assertEqual((desc["v_ly"], desc["g_ly"]), (-1, -1))

        # at wy = 1 the products -3 and -5 still floor to -1
        desc = plain(blend.descriptor_exact(self.grid, coef, 5961, 512))
        self.assertEqual((desc["v_lx"], desc["g_lx"]), (-1, -1))


class ColumnCases(unittest.TestCase):
    grid = fit.Grid(nx=4, ny=1, origin_x=0, origin_y=0, pitch_x=1024, pitch_y=1024)
    cases = [(0, 0, 0, 256), (704, 0, 0, 256), (705, 0, 1, 255), (960, 0, 1, 0), (1000, 0, 1, -40),
             (1024, 0, 1, -64), (1087, 0, 1, -127), (1088, 1, 1, 256), (1728, 1, 1, 256),
             (1729, 1, 2, 255), (3072, 2, 3, -64), (3840, 3, 3, 256)]

    def test_hand_table(self):
        shape = geometry(self.grid)
        for lane_x, left, right, n0 in self.cases:
            self.assertEqual(reference.column_case(shape, lane_x), (left, right, n0), f"lane at {lane_x}")

    def test_descriptors(self):
        coef = labelled_coef(self.grid)
        for lane_x, left, right, n0 in self.cases:
            got = plain(blend.descriptor_exact(self.grid, coef, 300, lane_x))
            self.assertEqual(got["n0"], n0, f"lane at {lane_x}")
            for side, i in (("l", left), ("r", right)):
                for axis, base in (("x", 0), ("y", 3)):
                    c0, c1, c2 = coef[(i, 0)][base:base + 3]
                    e = c0 + c1 * (lane_x - (1024 * i + 512)) + c2 * (300 - 512)
                    self.assertEqual(got["v_" + side + axis], e, f"lane at {lane_x}, side {side}")
                    self.assertEqual(got["g_" + side + axis], c1)

    def test_lane_inside_left_band(self):
        # the lane at 1,024 starts 64 px into the band, so pixels 0 to 63 blend and 64 on read R
        coef = {key: (0, 0, 0, 0, 0, 0) for key in labelled_coef(self.grid)}
        coef[(0, 0)] = (10 << 16, 0, 0, 0, 0, 0)
        coef[(1, 0)] = (-20 << 16, 0, 0, 0, 0, 0)
        desc = blend.descriptor_exact(self.grid, coef, 0, 1024)
        got = [blend.pixel_exact(self.grid, desc, n)[0] for n in (0, 1, 63, 64, 255)]
        # 10 + (-30 * 64) >>> 7 = -5, 10 + (-30 * 65) >>> 7 = -6, 10 + (-30 * 127) >>> 7 = -20
        self.assertEqual(got, [-5, -6, -20, -20, -20])


class Pixels(unittest.TestCase):
    grid = fit.Grid(nx=4, ny=1, pitch_x=1024, pitch_y=1024)

    def desc(self, n0, left_x, right_x, left_y=0, right_y=0, g=(0, 0, 0, 0)):
        return {"n0": n0, "v_lx": left_x, "g_lx": g[0], "v_rx": right_x, "g_rx": g[1],
                "v_ly": left_y, "g_ly": g[2], "v_ry": right_y, "g_ry": g[3]}

    def check(self, desc, cases, grid=None):
        grid = grid or self.grid
        for n, expected in cases:
            self.assertEqual(tuple(int(v) for v in blend.pixel_exact(grid, desc, n)), expected, f"pixel {n}")
            self.assertEqual(reference.pixel(geometry(grid), desc, n), expected, f"pixel {n}")

    def test_band_cases(self):
        desc = self.desc(100, 10 << 16, -20 << 16, 3 << 16, 4 << 16)
        self.check(desc, [(0, (10, 3)), (99, (10, 3)), (100, (10, 3)), (101, (9, 3)), (164, (-5, 3)),
                          (227, (-20, 3)), (228, (-20, 4)), (255, (-20, 4))])

    def test_band_starts_before_lane(self):
        desc = self.desc(-64, 10 << 16, -20 << 16)
        self.check(desc, [(0, (-5, 0)), (63, (-20, 0)), (64, (-20, 0))])

    def test_no_seam(self):
        desc = self.desc(256, 10 << 16, -20 << 16)
        self.check(desc, [(0, (10, 0)), (255, (10, 0))])
        desc = self.desc(255, 10 << 16, -20 << 16)
        self.check(desc, [(254, (10, 0)), (255, (10, 0))])

    def test_narrow_seam(self):
        grid = fit.Grid(nx=4, ny=1, pitch_x=1024, pitch_y=1024, seam_log2=0)
        self.check(self.desc(10, 10 << 16, -20 << 16), [(10, (10, 0)), (11, (-5, 0)), (12, (-20, 0))], grid)
        self.check(self.desc(10, 10 << 16, -21 << 16), [(11, (-6, 0))], grid)

    def test_slope_and_floor(self):
        desc = self.desc(256, 0, 0, 0, 0, g=((2 << 16) + 1, 0, -65537, 0))
        self.check(desc, [(0, (0, 0)), (1, (2, -2)), (3, (6, -4)), (255, (510, -256))])
        desc = self.desc(256, -1, 0, -65536, 0)
        self.check(desc, [(0, (-1, -1))])
        desc = self.desc(256, -65537, 0, 65535, 0)
        self.check(desc, [(0, (-2, 0))])

    def test_start_value_wraps(self):
        desc = self.desc(256, (1 << 32) + (5 << 16), 0, -(1 << 32) - (3 << 16), 0)
        self.check(desc, [(0, (5, -3))])
        desc = self.desc(256, 1 << 31, 0, (1 << 31) - 1, 0, g=(0, 0, 1, 0))
        self.check(desc, [(0, (-32768, 32767)), (1, (-32768, -32768))])

    def test_wrap32(self):
        for value in (0, 1, -1, (1 << 31) - 1, 1 << 31, -(1 << 31), (1 << 32) + 7, -(1 << 40) - 3, 1 << 47):
            wrapped = int(blend.wrap32(value))
            self.assertEqual((wrapped - value) % (1 << 32), 0, f"{value}")
            self.assertTrue(-(1 << 31) <= wrapped < 1 << 31, f"{value}")

    def test_round_pixel(self):
        cases = [(0, 0), (127, 0), (128, 1), (255, 1), (383, 1), (384, 2), (-1, 0), (-127, 0), (-128, 0),
                 (-129, -1), (-384, -1), (-385, -2), (16384, 64), (-16384, -64), (16383, 64), (-16512, -64),
                 (-16513, -65)]
        for d, r in cases:
            self.assertEqual(reference.round_pixel(d), r)
            self.assertEqual(int(blend.round_pixel(d)), r, f"d = {d}")
        self.assertEqual(list(blend.round_pixel(np.array([128, -128, -129, 384, -384]))), [1, 0, -1, 2, -1])


class Vectorized(unittest.TestCase):
    def test_descriptors_and_pixels_against_reference(self):
        rng = np.random.default_rng(21)
        for trial in range(6):
            pitch = int(rng.integers(256, 1200)) * 2
            nx = -(-4096 // pitch) + 1
            ny = 3
            grid = fit.Grid(nx=nx, ny=ny, origin_x=1000, origin_y=3000, pitch_x=pitch, pitch_y=pitch,
                            seam_log2=int(rng.integers(0, 8)))
            shape = geometry(grid)
            coef = random_coef(rng, grid)
            table = table_of(grid, coef)
            x0 = 1000 + int(rng.integers(0, nx * pitch - 4096 + 1))
            lines = rng.integers(3000, 3000 + ny * pitch, 40)
            big_y = np.repeat(lines, 16)
            lane_x = np.tile(x0 + 256 * np.arange(16), 40)
            vector = blend.descriptors(grid, table, big_y, lane_x)
            n = rng.integers(0, 256, big_y.size)
            dx, dy = blend.pixels(grid, vector, n)
            for k in range(big_y.size):
                expected = reference.descriptor(shape, coef, int(big_y[k]), int(lane_x[k]))
                self.assertEqual({key: int(vector[key][k]) for key in FIELDS}, expected,
                                 f"trial {trial}, line {big_y[k]}, lane at {lane_x[k]}")
                self.assertEqual(plain(blend.descriptor_exact(grid, coef, int(big_y[k]), int(lane_x[k]))), expected)
                self.assertEqual((int(dx[k]), int(dy[k])), reference.pixel(shape, expected, int(n[k])))

    def test_stripe_displacement(self):
        rng = np.random.default_rng(22)
        grid = fit.Grid(nx=5, ny=2, origin_x=500, origin_y=700, pitch_x=1024, pitch_y=512, seam_log2=7)
        shape = geometry(grid)
        coef = random_coef(rng, grid)
        stripe = blend.Stripe(600, 700 + 512 - 130, 4)
        dx, dy = blend.stripe_displacement(grid, table_of(grid, coef), stripe)
        self.assertEqual(dx.shape, (4, 4096))
        for y in range(4):
            for lane in range(16):
                desc = reference.descriptor(shape, coef, stripe.y0 + y, stripe.x0 + 256 * lane)
                expected = np.array([reference.pixel(shape, desc, n) for n in range(256)])
                columns = slice(256 * lane, 256 * lane + 256)
                self.assertIsNone(mismatch(dx[y, columns], expected[:, 0]), f"x, line {y}, lane {lane}")
                self.assertIsNone(mismatch(dy[y, columns], expected[:, 1]), f"y, line {y}, lane {lane}")


class Exposure(unittest.TestCase):
    grid = fit.Grid(nx=4, ny=2, origin_x=1000, origin_y=2000, pitch_x=1024, pitch_y=1024)

    def sources(self, lines, seed):
        rng = np.random.default_rng(seed)
        return (rng.integers(0, 2, (lines, 2176), dtype=np.uint8),
                rng.integers(0, 2, (lines, 2176), dtype=np.uint8))

    def uniform(self, shift_x, shift_y):
        return {(i, j): (shift_x << 24, 0, 0, shift_y << 24, 0, 0) for i in range(4) for j in range(2)}

    def expected_uniform(self, source_a, source_b, shift_x, shift_y):
        lines = source_a.shape[0]
        out = np.zeros((lines, 4096), dtype=np.uint8)
        for y in range(lines):
            line = y + shift_y
            if not 0 <= line < lines:
                continue
            columns = np.arange(4096) + shift_x
            out[y, :2048] = source_a[line, columns[:2048] + 64]
            out[y, 2048:] = source_b[line, columns[2048:] - 1984]
        return out

    def run_uniform(self, shift_x, shift_y, lines=12):
        source_a, source_b = self.sources(lines, 1000 + shift_x + 7 * shift_y)
        stripe = blend.Stripe(1000, 2000, lines)
        coef = self.uniform(shift_x, shift_y)
        expected = self.expected_uniform(source_a, source_b, shift_x, shift_y)
        got = blend.exposed_bitmap(self.grid, table_of(self.grid, coef), stripe, source_a, source_b)
        np.testing.assert_array_equal(got, expected)
        for y in (0, lines - 1):
            line = blend.exposed_line_exact(self.grid, coef, stripe, y, source_a, source_b)
            np.testing.assert_array_equal(np.asarray(line, dtype=np.uint8), expected[y])
        return expected

    def test_shift_and_lines_outside(self):
        expected = self.run_uniform(3, -2)
        self.assertFalse(expected[:2].any())
        self.assertTrue(expected[2:].any())
        expected = self.run_uniform(-5, 5)
        self.assertFalse(expected[-5:].any())

    def test_overlap_edges(self):
        # -64 px puts column 0 on source -64 (A, bit 0) and 2,048 on 1,984 (B, bit 0)
        self.run_uniform(-64, 0)

        # +64 px puts column 2,047 on 2,111 (A, bit 2,175) and 4,095 on 4,159 (B, bit 2,175)
        self.run_uniform(64, 0)

    def test_channel_follows_lane(self):
        lines = 4
        source_a = np.zeros((lines, 2176), dtype=np.uint8)
        source_b = np.ones((lines, 2176), dtype=np.uint8)
        stripe = blend.Stripe(1000, 2000, lines)
        for shift in (-64, -10, 10, 64):
            got = blend.exposed_bitmap(self.grid, table_of(self.grid, self.uniform(shift, 0)), stripe,
                                       source_a, source_b)
            self.assertFalse(got[:, :2048].any(), f"shift {shift}")
            self.assertTrue(got[:, 2048:].all(), f"shift {shift}")

    def test_seams_against_reference(self):
        rng = np.random.default_rng(33)
        grid = fit.Grid(nx=5, ny=2, origin_x=1000, origin_y=2000, pitch_x=1024, pitch_y=512, seam_log2=6)
        coef = random_coef(rng, grid, spread=40)
        lines = 140
        source_a, source_b = self.sources(lines, 34)
        stripe = blend.Stripe(1000 + 600, 2000 + 400, lines)
        got = blend.exposed_bitmap(grid, table_of(grid, coef), stripe, source_a, source_b)
        for y in (0, 1, 60, 111, 112, 139):
            expected = reference.exposed_line(geometry(grid), coef, stripe.x0, stripe.y0, lines, y,
                                              source_a, source_b)
            self.assertIsNone(mismatch(got[y], expected), f"line {y}")


class Arming(unittest.TestCase):
    grid = fit.Grid(nx=5, ny=3, origin_x=1000, origin_y=2000, pitch_x=1024, pitch_y=1024)

    def test_inside(self):
        for x0, y0, lines in ((1000, 2000, 3072), (2024, 2000, 1), (1500, 4000, 1072), (2024, 2000, 3072)):
            blend.Stripe(x0, y0, lines).check(self.grid)

    def test_outside(self):
        for x0, y0, lines in ((999, 2000, 10), (2025, 2000, 10), (1000, 1999, 10), (1000, 2000, 3073),
                              (1000, 5071, 2)):
            with self.assertRaises(ValueError, msg=f"stripe at ({x0}, {y0}), {lines} lines"):
                blend.Stripe(x0, y0, lines).check(self.grid)


if __name__ == "__main__":
    unittest.main()
