"""Acceptance metric tests"""

import unittest

import numpy as np

from ldimodel import accept, fit, panel

import reference


def geometry(grid):
    return reference.Geometry(grid.nx, grid.ny, grid.origin_x, grid.origin_y, grid.pitch_x,
                              grid.pitch_y, grid.seam_log2, grid.margin_x, grid.margin_y,
                              grid.fid_min, grid.resid_limit)


def table_of(grid, coef):
    return fit.FitResult(True, coef=coef).coef_array(grid)


def linear_warp(offset, scale=(0.0, 0.0), rotation=0.0, centre=(3000.0, 2000.0)):
    return panel.Warp(centre=centre, offset=np.array(offset, dtype=float), scale=np.array(scale, dtype=float),
                      rotation=rotation, amplitude=np.zeros((2, 0)), wavenumber=np.zeros((2, 0, 2)),
                      phase=np.zeros((2, 0)))


def true_displacement(warp, x, y):
    # P = Q + o + A (Q - c), solved for Q
    a = np.array([[warp.scale[0], -warp.rotation], [warp.rotation, warp.scale[1]]])
    centre = np.array(warp.centre)
    right = np.array([x, y], dtype=float) - warp.offset + a @ centre
    q = np.linalg.solve(np.eye(2) + a, right)
    return q[0] - x, q[1] - y


def make_panel(warp, check_x, check_y):
    empty = fit.Fiducials(*(np.zeros(0, dtype=np.int64) for _ in range(4)))
    return panel.Panel(origin=(1000, 1000), size=(5120, 2048), warp=warp, fiducials=empty,
                       check_x=np.array(check_x), check_y=np.array(check_y))


def reference_d(grid, coef, x0, x, y):
    shape = geometry(grid)
    lane = (x - x0) // 256
    desc = reference.descriptor(shape, coef, y, x0 + 256 * lane)
    return reference.pixel(shape, desc, (x - x0) % 256)


class Bars(unittest.TestCase):
    def test_limits(self):
        self.assertEqual(accept.LAND_LIMIT, 0.5)
        self.assertEqual(accept.STEP_LIMIT, 0.25)
        self.assertEqual(accept.PASS_FRACTION, 0.95)
        self.assertEqual(accept.ORIGIN, (1000, 1000))


class Tiling(unittest.TestCase):
    def test_two_stripes(self):
        # 5 zones of 1,024 px: the second stripe is set back to 2,024
        grid = fit.Grid(nx=5, ny=2, origin_x=1000, origin_y=1000, pitch_x=1024, pitch_y=1024)
        layout = accept.Layout(grid, 5120)
        for x, x0 in ((1000, 1000), (5095, 1000), (5096, 2024), (6119, 2024)):
            self.assertEqual(int(layout.stripe_x0(x)), x0, f"column {x}")

    def test_four_stripes(self):
        grid = fit.Grid(nx=13, ny=1, origin_x=1000, origin_y=1000, pitch_x=1024, pitch_y=1024)
        layout = accept.Layout(grid, 13312)
        for x, x0 in ((1000, 1000), (5096, 5096), (9191, 5096), (9192, 9192), (13287, 9192),
                      (13288, 10216), (14311, 10216)):
            self.assertEqual(int(layout.stripe_x0(x)), x0, f"column {x}")


class EngineDisplacement(unittest.TestCase):
    def test_against_reference(self):
        rng = np.random.default_rng(41)
        grid = fit.Grid(nx=5, ny=2, origin_x=1000, origin_y=1000, pitch_x=1024, pitch_y=1024, seam_log2=5)
        coef = {(i, j): (int(rng.integers(-5 << 24, 5 << 24)), int(rng.integers(-2000, 2000)),
                         int(rng.integers(-2000, 2000)), int(rng.integers(-5 << 24, 5 << 24)),
                         int(rng.integers(-2000, 2000)), int(rng.integers(-2000, 2000)))
                for i in range(5) for j in range(2)}
        layout = accept.Layout(grid, 5120)
        x = np.concatenate([rng.integers(1000, 6120, 200), [1000, 5095, 5096, 6119, 1984, 2048, 2111]])
        y = np.concatenate([rng.integers(1000, 3048, 200), [1000, 3047, 1960, 2023, 2024, 2087, 2000]])
        dx, dy = layout.displacement(grid, table_of(grid, coef), x, y)
        for k in range(x.size):
            x0 = 1000 if x[k] < 5096 else 2024
            self.assertEqual((int(dx[k]), int(dy[k])), reference_d(grid, coef, x0, int(x[k]), int(y[k])),
                             f"point ({x[k]}, {y[k]})")


class Errors(unittest.TestCase):
    grid = fit.Grid(nx=5, ny=2, origin_x=1000, origin_y=1000, pitch_x=1024, pitch_y=1024)

    def test_hand_case(self):
        # D = (-2.25, 3.5) px and d = (-570, 900), so the errors are 6/256 and 4/256 px
        coef = {(i, j): (-570 << 16, 0, 0, 900 << 16, 0, 0) for i in range(5) for j in range(2)}
        checks = make_panel(linear_warp((2.25, -3.5)), [1000, 3000, 6119], [1000, 2500, 3047])
        layout = accept.Layout(self.grid, 5120)
        error_x, error_y = accept.held_out_errors(layout, self.grid, table_of(self.grid, coef), checks)
        np.testing.assert_allclose(error_x, [6 / 256] * 3, rtol=0, atol=1e-9)
        np.testing.assert_allclose(error_y, [4 / 256] * 3, rtol=0, atol=1e-9)

    def test_linear_warp(self):
        rng = np.random.default_rng(42)
        warp = linear_warp((1.5, -0.75), scale=(150e-6, -120e-6), rotation=90e-6)
        coef = {(i, j): (int(rng.integers(-3 << 24, 3 << 24)), int(rng.integers(-3000, 3000)),
                         int(rng.integers(-3000, 3000)), int(rng.integers(-3 << 24, 3 << 24)),
                         int(rng.integers(-3000, 3000)), int(rng.integers(-3000, 3000)))
                for i in range(5) for j in range(2)}
        x = rng.integers(1000, 6120, 60)
        y = rng.integers(1000, 3048, 60)
        layout = accept.Layout(self.grid, 5120)
        error_x, error_y = accept.held_out_errors(layout, self.grid, table_of(self.grid, coef),
                                                  make_panel(warp, x, y))
        for k in range(x.size):
            x0 = 1000 if x[k] < 5096 else 2024
            dx, dy = reference_d(self.grid, coef, x0, int(x[k]), int(y[k]))
            true_x, true_y = true_displacement(warp, float(x[k]), float(y[k]))
            self.assertAlmostEqual(float(error_x[k]), dx / 256 - true_x, delta=1e-6)
            self.assertAlmostEqual(float(error_y[k]), dy / 256 - true_y, delta=1e-6)


class SeamSteps(unittest.TestCase):
    def test_step_across_seams(self):
        # every column seam steps 300/256 px right and the row seam 200/256 px up, so d moves
        # by at most ceil(300 / 128) = 3 units a pixel with B = 64 and by 150 with B = 1
        grids = [fit.Grid(nx=5, ny=2, origin_x=1000, origin_y=1000, pitch_x=1024, pitch_y=1024,
                          seam_log2=log) for log in (6, 0)]
        coef = {(i, j): ((300 * i) << 16, 0, 0, (-200 * j) << 16, 0, 0) for i in range(5) for j in range(2)}

        # a scale of 200 ppm in x changes D by 1 / (1 + s) - 1 a pixel, against the step
        scale = 200e-6
        checks = make_panel(linear_warp((0.4, -0.2), scale=(scale, 0.0)), [2000], [2000])
        slope = abs(1 / (1 + scale) - 1)
        layout = accept.Layout(grids[0], 5120)
        steps, pairs = accept.band_steps(layout, grids, table_of(grids[0], coef), checks, 32)
        self.assertEqual(len(steps), 2)
        self.assertGreater(pairs, 0)
        self.assertAlmostEqual(float(steps[0]), 3 / 256 + slope, delta=1e-8)
        self.assertAlmostEqual(float(steps[1]), 150 / 256 + slope, delta=1e-8)

    def test_row_seam_dominates(self):
        # with 100/256 px between columns and 1,000/256 px between rows the row seam sets the step
        grids = [fit.Grid(nx=5, ny=2, origin_x=1000, origin_y=1000, pitch_x=1024, pitch_y=1024,
                          seam_log2=log) for log in (6, 0)]
        coef = {(i, j): ((100 * (i % 2)) << 16, 0, 0, (1000 * j) << 16, 0, 0) for i in range(5) for j in range(2)}
        checks = make_panel(linear_warp((0.0, 0.0)), [2000], [2000])
        layout = accept.Layout(grids[0], 5120)
        steps, pairs = accept.band_steps(layout, grids, table_of(grids[0], coef), checks, 32)
        self.assertAlmostEqual(float(steps[0]), 8 / 256, delta=1e-9)
        self.assertAlmostEqual(float(steps[1]), 500 / 256, delta=1e-9)


if __name__ == "__main__":
    unittest.main()
