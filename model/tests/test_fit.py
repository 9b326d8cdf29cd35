"""Zone fit tests"""

import unittest

import numpy as np

from ldimodel import fit

import reference

WINDOW = 64 << 24


def fiducials(rows):
    rows = list(rows)
    columns = list(zip(*rows)) if rows else [(), (), (), ()]
    return fit.Fiducials(*(np.array(column, dtype=np.int64) for column in columns))


def geometry(grid):
    return reference.Geometry(grid.nx, grid.ny, grid.origin_x, grid.origin_y, grid.pitch_x,
                              grid.pitch_y, grid.seam_log2, grid.margin_x, grid.margin_y,
                              grid.fid_min, grid.resid_limit)


def square(cx, cy, a, b, dx=0, dy=0):
    return [(cx + su * a, cy + sv * b, dx, dy) for su in (-1, 1) for sv in (-1, 1)]


def status_word(code, i, j):
    return 3 | code << 4 | i << 8 | j << 16


class Rounding(unittest.TestCase):
    def test_rdiv_cases(self):
        cases = [
            (0, 5, 0), (1, 3, 0), (2, 3, 1), (-1, 3, 0), (-2, 3, -1),
            (3, 2, 2), (-3, 2, -2), (5, 2, 3), (-5, 2, -3), (7, 2, 4), (-7, 2, -4),
            (4, 2, 2), (-4, 2, -2), (9, 4, 2), (-9, 4, -2), (10, 4, 3), (-10, 4, -3),
            (11, 4, 3), (-11, 4, -3), (6, 4, 2), (-6, 4, -2),
            ((1 << 100) + 1, 2, (1 << 99) + 1), (-(1 << 100) - 1, 2, -(1 << 99) - 1),
        ]
        for numerator, denominator, expected in cases:
            self.assertEqual(reference.rdiv(numerator, denominator), expected)
            self.assertEqual(fit.rdiv(numerator, denominator), expected, f"rdiv({numerator}, {denominator})")

    def test_clog2_and_shifts(self):
        # pitch, clog2, shift, pitch in fit units
        cases = [(512, 9, 0, 512), (1024, 10, 0, 1024), (1026, 11, 1, 513), (2048, 11, 1, 1024),
                 (2050, 12, 2, 512), (3000, 12, 2, 750), (3750, 12, 2, 937), (4096, 12, 2, 1024),
                 (4098, 13, 3, 512), (15000, 14, 4, 937), (16384, 14, 4, 1024)]
        for pitch, log, shift, units in cases:
            self.assertEqual(fit.clog2(pitch), log, f"clog2({pitch})")
            grid = fit.Grid(pitch_x=pitch, pitch_y=pitch)
            self.assertEqual((grid.shift_x, grid.shift_y), (shift, shift), f"pitch {pitch}")
            self.assertEqual(pitch >> shift, units)
            self.assertLessEqual(units, 1024)


class Membership(unittest.TestCase):
    # zone (1, 1) of a 3 x 3 grid of 1,024 px at (10000, 20000)
    def zone(self, rows, **settings):
        grid = fit.Grid(nx=3, ny=3, origin_x=10000, origin_y=20000, pitch_x=1024, pitch_y=1024,
                        **settings)
        info, code, detail = fit.fit_zone(grid, fiducials(rows), 1, 1, len(rows))
        return info["sums"]

    def test_geometry(self):
        grid = fit.Grid(nx=3, ny=3, origin_x=10000, origin_y=20000, pitch_x=1024, pitch_y=1024)
        self.assertEqual((grid.x_lo(1), grid.y_lo(1)), (11024, 21024))
        self.assertEqual((grid.cx(1), grid.cy(1)), (11536, 21536))
        self.assertEqual((grid.mx, grid.my), (512, 512))

    def test_default_margin_bounds(self):
        rows = [(10511, 21500, 0, 0), (10512, 21500, 0, 0), (12559, 21500, 0, 0), (12560, 21500, 0, 0),
                (11500, 20511, 0, 0), (11500, 20512, 0, 0), (11500, 22559, 0, 0), (11500, 22560, 0, 0)]
        sums = self.zone(rows)
        self.assertEqual(sums["N"], 4)
        self.assertEqual(sums["Su"], -1024 + 1023 - 36 - 36)
        self.assertEqual(sums["Sv"], -36 - 36 - 1024 + 1023)

    def test_zero_margin_bounds(self):
        rows = [(11023, 21500, 0, 0), (11024, 21500, 0, 0), (12047, 21500, 0, 0), (12048, 21500, 0, 0),
                (11500, 21023, 0, 0), (11500, 21024, 0, 0), (11500, 22047, 0, 0), (11500, 22048, 0, 0)]
        sums = self.zone(rows, margin_x=0, margin_y=0)
        self.assertEqual(sums["N"], 4)
        self.assertEqual(sums["Su"], -512 + 511 - 36 - 36)
        self.assertEqual(sums["Sv"], -36 - 36 - 512 + 511)

    def test_full_pitch_margin_bounds(self):
        rows = [(9999, 21500, 0, 0), (10000, 21500, 0, 0), (13071, 21500, 0, 0), (13072, 21500, 0, 0),
                (11500, 19999, 0, 0), (11500, 20000, 0, 0), (11500, 23071, 0, 0), (11500, 23072, 0, 0)]
        sums = self.zone(rows, margin_x=1024, margin_y=1024)
        self.assertEqual(sums["N"], 4)
        self.assertEqual(sums["Su"], -1536 + 1535 - 72)
        self.assertEqual(sums["Sv"], -72 - 1536 + 1535)

    def test_unequal_margins(self):
        rows = [(10999, 21500, 0, 0), (11000, 21500, 0, 0), (11500, 20523, 0, 0), (11500, 20524, 0, 0)]
        sums = self.zone(rows, margin_x=24, margin_y=500)
        self.assertEqual(sums["N"], 2)
        self.assertEqual(sums["Su"], -536 - 36)

    def test_fid_count_limits_members(self):
        rows = [(11536 + 10 * k, 21536, 0, 0) for k in range(6)]
        grid = fit.Grid(nx=3, ny=3, origin_x=10000, origin_y=20000, pitch_x=1024, pitch_y=1024)
        info, code, detail = fit.fit_zone(grid, fiducials(rows), 1, 1, 3)
        self.assertEqual(info["sums"]["N"], 3)
        self.assertEqual(info["sums"]["Su"], 0 + 10 + 20)
        self.assertEqual((code, detail), (1, 3))


class Shifts(unittest.TestCase):
    def test_floor_shift_of_negative_offsets(self):
        # Sx = 2 for 4,096 px and Sy = 4 for 16,384 px
        grid = fit.Grid(pitch_x=4096, pitch_y=16384)
        cx, cy = grid.cx(0), grid.cy(0)
        self.assertEqual((cx, cy), (2048, 8192))
        cases = [((-1, -1), (-1, -1)), ((-4, -16), (-1, -1)), ((-5, -17), (-2, -2)),
                 ((3, 15), (0, 0)), ((5, 17), (1, 1)), ((-8, -32), (-2, -2)), ((-9, -33), (-3, -3)),
                 ((0, 0), (0, 0))]
        for (ox, oy), (u, v) in cases:
            rows = [(cx + ox, cy + oy, 3, -2)]
            info, code, detail = fit.fit_zone(grid, fiducials(rows), 0, 0, 1)
            sums = info["sums"]
            self.assertEqual((sums["Su"], sums["Sv"]), (u, v), f"offset ({ox}, {oy})")
            self.assertEqual((sums["Suu"], sums["Suv"], sums["Svv"]), (u * u, u * v, v * v))
            self.assertEqual((sums["Sux"], sums["Svx"], sums["Suy"], sums["Svy"]),
                             (3 * u, 3 * v, -2 * u, -2 * v))


class HandCase(unittest.TestCase):
    # four fiducials at (u, v) = 256 * (1, 0), (0, 1), (2, 3), (-1, 1), pitch 1,024
    rows = [(768, 512, 10, -5), (512, 768, -20, 0), (1024, 1280, 30, 12), (256, 768, 7, 3)]

    def setUp(self):
        self.grid = fit.Grid(pitch_x=1024, pitch_y=1024)
        self.info, self.code, self.detail = fit.fit_zone(self.grid, fiducials(self.rows), 0, 0, 4)

    def test_sums(self):
        expected = {"N": 4, "Su": 512, "Sv": 1280, "Suu": 6 << 16, "Suv": 5 << 16, "Svv": 11 << 16,
                    "Sx": 27, "Sux": 63 * 256, "Svx": 77 * 256,
                    "Sy": 10, "Suy": 16 * 256, "Svy": 39 * 256}
        self.assertEqual(reference.fit_zone(geometry(self.grid), self.rows, 0, 0)[2]["sums"], expected)
        self.assertEqual({key: int(value) for key, value in self.info["sums"].items()}, expected)

    def test_cofactors_and_det(self):
        # unscaled: A00 41, A01 3, A02 -20, A11 19, A12 -10, A22 20, det 70
        expected = [41 << 32, 3 << 24, -20 << 24, 19 << 16, -10 << 16, 20 << 16]
        self.assertEqual(list(self.info["cofactors"]), expected)
        self.assertEqual(self.info["det"], 70 << 32)
        self.assertEqual(4 * 41 + 2 * 3 + 5 * -20, 70)

    def test_numerators(self):
        expected = [[-244 << 32, 508 << 24, 370 << 24], [-322 << 32, -56 << 24, 420 << 24]]
        self.assertEqual([list(axis) for axis in self.info["numerators"]], expected)

    def test_coefficients(self):
        # -244 * 2^16 / 70 = -228439.77, 508 * 256 / 70 = 1857.83, 370 * 256 / 70 = 1353.14
        # -322 * 2^16 / 70 = -301465.6, -56 * 256 / 70 = -204.8, 420 * 256 / 70 = 1536
        expected = [-228440, 1858, 1353, -301466, -205, 1536]
        self.assertEqual(list(self.info["coef"]), expected)
        self.assertEqual(reference.fit_zone(geometry(self.grid), self.rows, 0, 0)[2]["coef"], expected)
        self.assertEqual((self.code, self.detail), (0, 0))

    def test_accepted(self):
        result = fit.fit(self.grid, fiducials(self.rows))
        self.assertTrue(result.accepted)
        self.assertEqual(result.fit_status, 2)
        self.assertEqual(tuple(result.coef[(0, 0)]), (-228440, 1858, 1353, -301466, -205, 1536))


class HalfRounding(unittest.TestCase):
    # 64 fiducials at each corner of (u, v) = (+-1024, +-1024) give c1 = rdiv(K, 4)
    def make(self, weight):
        grid = fit.Grid(origin_x=2048, origin_y=2048, pitch_x=1024, pitch_y=1024,
                        margin_x=1024, margin_y=1024)
        rows = []
        for _ in range(64):
            rows += square(grid.cx(0), grid.cy(0), 1024, 1024)
        rows[3] = rows[3][:2] + (weight, weight)
        return grid, rows

    def test_exact_halves(self):
        for weight, c0, c12 in ((2, 512, 1), (-2, -512, -1), (6, 1536, 2), (-6, -1536, -2),
                                (1, 256, 0), (-1, -256, 0), (3, 768, 1), (-3, -768, -1)):
            grid, rows = self.make(weight)
            self.assertEqual(rows[3][:2], (grid.cx(0) + 1024, grid.cy(0) + 1024))
            result = fit.fit(grid, fiducials(rows))
            self.assertTrue(result.accepted, f"weight {weight}")
            self.assertEqual(tuple(result.coef[(0, 0)]), (c0, c12, c12, c0, c12, c12), f"weight {weight}")
            self.assertEqual(reference.fit(geometry(grid), rows)[3][(0, 0)], (c0, c12, c12, c0, c12, c12))


class AffineField(unittest.TestCase):
    def test_exact_recovery(self):
        # offsets from the centres are multiples of 64 px, so the field is whole in 2^-8 px
        grid = fit.Grid(nx=2, ny=2, origin_x=4096, origin_y=8192, pitch_x=2048, pitch_y=4096)
        self.assertEqual((grid.shift_x, grid.shift_y), (1, 2))
        rng = np.random.default_rng(11)
        p, q, r = 300, 3, -5
        s, t, w = -700, -2, 7
        base_x, base_y = 4096 + 2048, 8192 + 4096
        rows = []
        for _ in range(400):
            x = base_x + 64 * int(rng.integers(-31, 32))
            y = base_y + 64 * int(rng.integers(-63, 64))
            rows.append((x, y, p + (q * (x - base_x) + r * (y - base_y)) // 64,
                         s + (t * (x - base_x) + w * (y - base_y)) // 64))
        result = fit.fit(grid, fiducials(rows))
        self.assertTrue(result.accepted)
        for (i, j), coef in result.coef.items():
            ox, oy = grid.cx(i) - base_x, grid.cy(j) - base_y
            expected = ((p * 64 + q * ox + r * oy) << 10, q << 10, r << 10,
                        (s * 64 + t * ox + w * oy) << 10, t << 10, w << 10)
            self.assertEqual(tuple(coef), expected, f"zone ({i}, {j})")
        self.assertEqual(len(result.coef), 4)

    def test_random_fields_against_reference(self):
        rng = np.random.default_rng(12)
        for trial in range(12):
            pitch_x = int(rng.integers(256, 8193)) * 2
            pitch_y = int(rng.integers(256, 8193)) * 2
            nx, ny = int(rng.integers(1, 4)), int(rng.integers(1, 4))
            margin_x = None if trial % 3 == 0 else int(rng.integers(0, pitch_x + 1))
            margin_y = None if trial % 3 == 0 else int(rng.integers(0, pitch_y + 1))
            grid = fit.Grid(nx=nx, ny=ny, origin_x=20000, origin_y=30000, pitch_x=pitch_x,
                            pitch_y=pitch_y, seam_log2=int(rng.integers(0, 8)), margin_x=margin_x,
                            margin_y=margin_y, resid_limit=512)
            count = int(rng.integers(40, 400))
            x = rng.integers(20000, 20000 + nx * pitch_x, count)
            y = rng.integers(30000, 30000 + ny * pitch_y, count)
            slope = rng.uniform(-2e-4, 2e-4, 4)
            dx = np.round(256 * (3 + slope[0] * (x - 20000) + slope[1] * (y - 30000)) + rng.normal(0, 20, count))
            dy = np.round(256 * (-2 + slope[2] * (x - 20000) + slope[3] * (y - 30000)) + rng.normal(0, 20, count))
            rows = [tuple(int(value) for value in row) for row in zip(x, y, dx, dy)]
            code, zone, detail, accepted = reference.fit(geometry(grid), rows)
            result = fit.fit(grid, fiducials(rows))
            self.assertEqual((result.code, tuple(result.zone), result.detail), (code, zone, detail),
                             f"trial {trial}")
            self.assertEqual({key: tuple(value) for key, value in result.coef.items()}, accepted,
                             f"trial {trial}")


class TooFew(unittest.TestCase):
    def run_fit(self, count, fid_min):
        grid = fit.Grid(pitch_x=1024, pitch_y=1024, fid_min=fid_min)
        rows = (square(512, 512, 256, 256) + [(512, 512, 0, 0), (600, 400, 0, 0)])[:count]
        return fit.fit(grid, fiducials(rows))

    def test_boundaries(self):
        # count, FID_MIN, code, detail
        cases = [(0, 4, 1, 0), (3, 0, 1, 3), (3, 3, 1, 3), (3, 4, 1, 3), (4, 0, 0, 0), (4, 3, 0, 0),
                 (4, 4, 0, 0), (4, 5, 1, 4), (5, 6, 1, 5), (6, 6, 0, 0)]
        for count, fid_min, code, detail in cases:
            result = self.run_fit(count, fid_min)
            self.assertEqual((result.code, result.detail), (code, detail), f"N {count}, FID_MIN {fid_min}")
            self.assertEqual(result.accepted, code == 0)
            self.assertEqual(result.fit_status, status_word(1, 0, 0) if code else 2)


class Degenerate(unittest.TestCase):
    def run_square(self, pitch_x, pitch_y, a, b):
        grid = fit.Grid(pitch_x=pitch_x, pitch_y=pitch_y)
        sx, sy = grid.shift_x, grid.shift_y
        rows = square(grid.cx(0), grid.cy(0), a << sx, b << sy)
        info, code, detail = fit.fit_zone(grid, fiducials(rows), 0, 0, 4)
        return info, code

    def test_boundary_power_of_two(self):
        # det = 64 a^2 b^2 against 64 (1024 * 1024)^2 / 1024, so ab = 32,768 is the edge
        for a, b, code in ((128, 256, 0), (128, 255, 2), (127, 256, 2), (256, 128, 0), (129, 255, 0)):
            info, result = self.run_square(1024, 1024, a, b)
            self.assertEqual(info["det"], 64 * a * a * b * b)
            self.assertEqual(result, code, f"a {a}, b {b}")

    def test_boundary_shifted_pitch(self):
        # Qx = 3000 >> 2 = 750 and Qy = 2048 >> 1 = 1024, so ab = 24,000 is the edge
        for a, b, code in ((120, 200, 0), (120, 199, 2), (119, 200, 2), (200, 120, 0)):
            info, result = self.run_square(3000, 2048, a, b)
            self.assertEqual(info["det"] * 1024 - 64 * (750 * 1024) ** 2,
                             64 * 1024 * (a * a * b * b - 24000 ** 2))
            self.assertEqual(result, code, f"a {a}, b {b}")

    def test_tall_zone_example(self):
        grid = fit.Grid(pitch_x=4096, pitch_y=15000)
        cx, cy = grid.cx(0), grid.cy(0)
        self.assertEqual((cx, cy), (2048, 7500))
        offsets = [(0, -7000), (20, 0), (0, 7000), (0, 3500)]
        rows = [(cx + ox, cy + oy, 0, 0) for ox, oy in offsets]

        # u = 0, 5, 0, 0 and v = -438, 0, 437, 218
        n, su, sv, suu, suv, svv = 4, 5, 217, 25, 0, 438 ** 2 + 437 ** 2 + 218 ** 2
        a00, a01, a02 = suu * svv - suv * suv, sv * suv - su * svv, su * suv - suu * sv
        det = n * a00 + su * a01 + sv * a02
        self.assertLess(det * 1024, n ** 3 * (1024 * 937) ** 2)

        info, code, detail = fit.fit_zone(grid, fiducials(rows), 0, 0, 4)
        self.assertEqual(info["det"], det)
        self.assertEqual(code, 2)
        result = fit.fit(grid, fiducials(rows))
        self.assertEqual((result.code, tuple(result.zone), result.detail), (2, (0, 0), 0))
        self.assertEqual(result.fit_status, status_word(2, 0, 0))

        # three fiducials stop at the count check first
        self.assertEqual(fit.fit(grid, fiducials(rows[:3])).code, 1)


def corner_rows(grid, target):
    """64 fiducials whose fit peaks at exactly target at the corner (x_hi + B - 1, y_lo - B)."""
    # c0 = 1024 S, c1 = sum(su dx) and c2 = sum(sv dx) exactly, with 16 fiducials a corner
    def choose():
        for c1 in range(1, 2048):
            for c2 in range(-1, -2048, -1):
                rest = target - 575 * c1 + 576 * c2
                if rest % 1024 == 0 and (rest // 1024 - c1) % 2 == 0 and (c1 - c2) % 2 == 0:
                    return rest // 1024, c1, c2
        raise AssertionError(f"no corner design for {target}")

    total, c1, c2 = choose()
    twist = next(t for t in (0, 1, -1, 2, -2, 3, -3) if (total + c1 + c2 + t) % 4 == 0
                 and (c1 + t) % 2 == 0)
    group = {(1, 1): total + c1 + c2 + twist, (1, -1): total + c1 - c2 - twist,
             (-1, 1): total - c1 + c2 - twist, (-1, -1): total - c1 - c2 + twist}
    rows = []
    for (su, sv), value in group.items():
        assert value % 4 == 0
        value //= 4
        for k in range(16):
            share = value // 16 + (1 if k < value % 16 else 0)
            rows.append((grid.cx(0) + 1024 * su, grid.cy(0) + 1024 * sv, share, 0))
    return rows, (total * 1024, c1, c2)


class Window(unittest.TestCase):
    def setUp(self):
        self.grid = fit.Grid(origin_x=2048, origin_y=2048, pitch_x=1024, pitch_y=1024,
                             margin_x=1024, margin_y=1024)

    def corner_fit(self, target, negate=False, axis="x"):
        rows, coef = corner_rows(self.grid, target)
        if negate:
            rows = [(x, y, -dx, dy) for x, y, dx, dy in rows]
            coef = tuple(-c for c in coef)
        if axis == "y":
            rows = [(x, y, dy, dx) for x, y, dx, dy in rows]
        peak = max(abs(reference.zone_map(coef, x, y, 0, 0)) for x in (-576, 575) for y in (-576, 575))
        self.assertEqual(peak, target)
        return fit.fit(self.grid, fiducials(rows)), coef

    def test_corner_at_limit(self):
        for negate in (False, True):
            for axis in ("x", "y"):
                result, coef = self.corner_fit(WINDOW, negate, axis)
                self.assertTrue(result.accepted, f"negate {negate}, axis {axis}")
                expected = coef + (0, 0, 0) if axis == "x" else (0, 0, 0) + coef
                self.assertEqual(tuple(result.coef[(0, 0)]), expected)

    def test_corner_just_above(self):
        for negate in (False, True):
            for axis in ("x", "y"):
                result, coef = self.corner_fit(WINDOW + 1, negate, axis)
                self.assertEqual((result.code, tuple(result.zone)), (3, (0, 0)), f"negate {negate}, axis {axis}")
                self.assertEqual(result.fit_status, status_word(3, 0, 0))
                self.assertEqual(result.detail, 0)

    def test_corner_uses_seam_width(self):
        # with B = 128 the same fit reaches 64 more pixels from the centre
        grid = fit.Grid(origin_x=2048, origin_y=2048, pitch_x=1024, pitch_y=1024, margin_x=1024,
                        margin_y=1024, seam_log2=7)
        rows, coef = corner_rows(self.grid, WINDOW)
        self.assertEqual(fit.fit(grid, fiducials(rows)).code, 3)
        grid = fit.Grid(origin_x=2048, origin_y=2048, pitch_x=1024, pitch_y=1024, margin_x=1024,
                        margin_y=1024, seam_log2=5)
        self.assertTrue(fit.fit(grid, fiducials(rows)).accepted)

    def test_slope_range(self):
        # u = +-64, v = +-512 and dx = 128 u give c1 = 2^23 exactly
        grid = fit.Grid(pitch_x=1024, pitch_y=1024, resid_limit=0)
        rows = [(x, y, 128 * (x - 512), 0) for x, y, _, _ in square(512, 512, 64, 512)]
        record = reference.fit_zone(geometry(grid), rows, 0, 0)[2]
        self.assertEqual(record["coef"][1], 1 << 23)
        self.assertEqual(fit.fit(grid, fiducials(rows)).code, 3)

        # the same in y
        rows = [(x, y, 0, 128 * (y - 512)) for x, y, _, _ in square(512, 512, 512, 64)]
        self.assertEqual(reference.fit_zone(geometry(grid), rows, 0, 0)[2]["coef"][5], 1 << 23)
        self.assertEqual(fit.fit(grid, fiducials(rows)).code, 3)

    def test_offset_range(self):
        # fiducials on the right edge only, with a slope that puts the centre beyond 128 px
        grid = fit.Grid(pitch_x=1024, pitch_y=1024)
        rows = [(x, y, 32000 - 20 * (x - 900), 0) for x in (900, 1500) for y in (12, 1012)] * 2
        code, detail, record = reference.fit_zone(geometry(grid), rows, 0, 0)
        self.assertGreaterEqual(abs(record["coef"][0]), 1 << 31)
        self.assertEqual(code, 3)
        self.assertEqual(fit.fit(grid, fiducials(rows)).code, 3)


def residual_of(grid, rows, index):
    coef = reference.fit_zone(geometry(grid), rows, 0, 0)[2]["coef"]
    xm, ym, dx, dy = rows[index]
    cx, cy = grid.cx(0), grid.cy(0)
    return ((dx << 16) - reference.zone_map(coef[0:3], xm, ym, cx, cy),
            (dy << 16) - reference.zone_map(coef[3:6], xm, ym, cx, cy))


class Residual(unittest.TestCase):
    # 16 fiducials at each corner of (+-1024, +-1024) after three outside the zone
    def make(self, limit, weight_x, weight_y, spare, index_x=42, index_y=None):
        grid = fit.Grid(origin_x=2048, origin_y=2048, pitch_x=1024, pitch_y=1024,
                        margin_x=1024, margin_y=1024, resid_limit=limit)
        rows = [(100, 100, 9999, 9999), (9000, 2500, -9999, 0), (2500, 9000, 0, 9999)]
        for _ in range(16):
            rows += square(grid.cx(0), grid.cy(0), 1024, 1024)
        high = grid.cx(0) + 1024, grid.cy(0) + 1024
        low = grid.cx(0) - 1024, grid.cy(0) - 1024
        for index in (index_x, index_y):
            if index is not None:
                self.assertEqual(rows[index][:2], high)
        rows[index_x] = high + (weight_x, 0)
        if index_y is not None:
            rows[index_y] = high + (0, weight_y)
        self.assertEqual(rows[3][:2], low)
        rows[3] = low + (spare, 0)
        return grid, rows

    def test_at_limit(self):
        # residual 64 * (65536 - 3072) = 61 * 2^16
        for weight in (64, -64):
            grid, rows = self.make(61, weight, 0, 0)
            self.assertEqual(abs(residual_of(grid, rows, 42)[0]), 61 << 16)
            self.assertTrue(fit.fit(grid, fiducials(rows)).accepted, f"weight {weight}")

    def test_just_above(self):
        # the far corner adds 1,024 units of 2^-24 px
        for weight, spare in ((64, 1), (-64, -1)):
            grid, rows = self.make(61, weight, 0, spare)
            self.assertEqual(abs(residual_of(grid, rows, 42)[0]), (61 << 16) + 1024)
            result = fit.fit(grid, fiducials(rows))
            self.assertEqual((result.code, tuple(result.zone), result.detail), (4, (0, 0), 42),
                             f"weight {weight}")
            self.assertEqual(result.fit_status, status_word(4, 0, 0))
            self.assertEqual(reference.fit(geometry(grid), rows)[:3], (4, (0, 0), 42))

    def test_lowest_failing_index(self):
        # a y failure at index 30 comes before an x failure at index 42
        grid, rows = self.make(60, 64, 64, 0, index_x=42, index_y=30)
        result = fit.fit(grid, fiducials(rows))
        self.assertEqual((result.code, result.detail), (4, 30))


class Order(unittest.TestCase):
    def test_few_before_residual(self):
        grid = fit.Grid(pitch_x=1024, pitch_y=1024, fid_min=6, resid_limit=1)
        rows = square(512, 512, 256, 256) + [(512, 512, 5000, 0)]
        result = fit.fit(grid, fiducials(rows))
        self.assertEqual((result.code, result.detail), (1, 5))

    def test_degenerate_before_window_and_residual(self):
        grid = fit.Grid(pitch_x=1024, pitch_y=1024, resid_limit=1)
        rows = [(512 + 8 * k, 512 + k % 2, 30000 * (k % 2), 0) for k in range(6)]
        self.assertEqual(reference.fit_zone(geometry(grid), rows, 0, 0)[0], 2)
        self.assertEqual(fit.fit(grid, fiducials(rows)).code, 2)

    def test_window_before_residual(self):
        grid = fit.Grid(origin_x=2048, origin_y=2048, pitch_x=1024, pitch_y=1024,
                        margin_x=1024, margin_y=1024, resid_limit=0)
        rows, coef = corner_rows(grid, WINDOW + 1)
        result = fit.fit(grid, fiducials(rows))
        self.assertEqual(result.code, 3)

        # the same rows inside the window fail only the residual
        rows, coef = corner_rows(grid, WINDOW)
        self.assertEqual(fit.fit(grid, fiducials(rows)).code, 4)


class RowMajor(unittest.TestCase):
    def grid_rows(self, few=None, flat=None):
        grid = fit.Grid(nx=3, ny=2, pitch_x=1024, pitch_y=1024, margin_x=0, margin_y=0)
        rows = []
        for j in range(2):
            for i in range(3):
                cx, cy = grid.cx(i), grid.cy(j)
                if (i, j) == few:
                    rows += square(cx, cy, 256, 256)[:3]
                elif (i, j) == flat:
                    rows += [(cx - 300 + 200 * k, cy, 0, 0) for k in range(4)]
                else:
                    rows += square(cx, cy, 256, 256, dx=i + 1, dy=-j)
        return grid, rows

    def test_first_rejected_zone_stops(self):
        grid, rows = self.grid_rows(few=(2, 0), flat=(0, 1))
        result = fit.fit(grid, fiducials(rows))
        self.assertEqual((result.code, tuple(result.zone), result.detail), (1, (2, 0), 3))
        self.assertEqual(result.fit_status, status_word(1, 2, 0))
        self.assertEqual(sorted(result.coef), [(0, 0), (1, 0)])
        self.assertEqual(len(result.zones), 3)

    def test_row_before_column(self):
        grid, rows = self.grid_rows(flat=(0, 1))
        result = fit.fit(grid, fiducials(rows))
        self.assertEqual((result.code, tuple(result.zone)), (2, (0, 1)))
        self.assertEqual(result.fit_status, status_word(2, 0, 1))
        self.assertEqual(sorted(result.coef), [(0, 0), (1, 0), (2, 0)])

    def test_all_accepted(self):
        grid, rows = self.grid_rows()
        result = fit.fit(grid, fiducials(rows))
        self.assertTrue(result.accepted)
        self.assertEqual(result.fit_status, 2)
        for j in range(2):
            for i in range(3):
                self.assertEqual(tuple(result.coef[(i, j)]), ((i + 1) << 16, 0, 0, -j << 16, 0, 0))


if __name__ == "__main__":
    unittest.main()
