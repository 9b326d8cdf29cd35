"""Seam blender cases from the reference model."""

import numpy as np

from ldimodel import blend
from ldimodel.fit import GRID_MAX, Grid

FIELDS = ("v_lx", "v_rx", "g_lx", "g_rx", "v_ly", "v_ry", "g_ly", "g_ry", "n0")
MASKS = {"v": 0xFFFFFFFF, "g": 0xFFFFFF, "n": 0x3FF}


class Case:
    def __init__(self, name, grid, coef, x0, y0, lines):
        self.name = name
        self.grid = grid
        self.coef = coef
        self.x0 = x0
        self.y0 = y0
        self.lines = list(lines)

    def words(self):
        g = self.grid
        out = [g.nx, g.ny, g.origin_x, g.origin_y, g.pitch_x, g.pitch_y, g.seam_log2,
               self.x0, self.y0, len(self.coef)]
        for (i, j), values in sorted(self.coef.items()):
            out.append(j * GRID_MAX + i)
            out += [v & 0xFFFFFFFF for v in values]
        out.append(len(self.lines))
        for y in self.lines:
            out.append(y)
            for k in range(blend.LANES):
                desc = blend.descriptor_exact(g, self.coef, self.y0 + y,
                                              self.x0 + blend.LANE_WIDTH * k)
                out += [desc[f] & MASKS[f[0]] for f in FIELDS]
        return out


def random_coef(rng, grid, scale=1.0):
    coef = {}
    for j in range(grid.ny):
        for i in range(grid.nx):
            c0 = int(rng.integers(-(1 << 31), 1 << 31) * scale)
            c = [int(rng.integers(-(1 << 23), 1 << 23) * scale) for _ in range(2)]
            d0 = int(rng.integers(-(1 << 31), 1 << 31) * scale)
            d = [int(rng.integers(-(1 << 23), 1 << 23) * scale) for _ in range(2)]
            coef[(i, j)] = (c0, c[0], c[1], d0, d[0], d[1])
    return coef


def seam_lines(grid, y0, count, rng, extra=24):
    """Lines of the stripe around every row seam it crosses, plus a few random ones."""
    b = grid.seam
    lines = set()
    for j in range(1, grid.ny):
        edge = grid.y_lo(j) - y0
        for y in (edge - b - 1, edge - b, edge - 1, edge, edge + b - 1, edge + b):
            if 0 <= y < count:
                lines.add(y)
    lines.update(int(y) for y in rng.integers(0, count, extra))
    lines.update((0, count - 1))
    return sorted(lines)


def make_case(name, rng, nx, ny, pitch_x, pitch_y, seam_log2, x_offset=None, scale=1.0,
              lines=None):
    origin = (int(rng.integers(0, 1 << 18)), int(rng.integers(0, 1 << 18)))
    grid = Grid(nx=nx, ny=ny, origin_x=origin[0], origin_y=origin[1], pitch_x=pitch_x,
                pitch_y=pitch_y, seam_log2=seam_log2)
    width = nx * pitch_x
    if x_offset is None:
        x_offset = int(rng.integers(0, width - blend.STRIPE_WIDTH + 1))
    height = ny * pitch_y
    count = min(height, 240000)
    y_offset = int(rng.integers(0, height - count + 1))
    if lines is None:
        lines = seam_lines(grid, grid.origin_y + y_offset, count, rng)
    return Case(name, grid, random_coef(rng, grid, scale), grid.origin_x + x_offset,
                grid.origin_y + y_offset, lines)


def all_cases(seed=1):
    rng = np.random.default_rng(seed)
    cases = []

    # seams in both directions
    cases.append(make_case("pitch 512, B 128", rng, 10, 6, 512, 512, 7, x_offset=300))
    cases.append(make_case("lane start inside the left band", rng, 4, 3, 3000, 2000, 6,
                           x_offset=3000 - 256 * 11 + 40))
    cases.append(make_case("lane end inside the right band", rng, 4, 3, 3000, 2000, 6,
                           x_offset=6000 - 256 * 11 - 200))
    for name, offset in (("lane end on the right band edge", 6000 - 64 - 255 - 256 * 11),
                         ("lane start on the left band edge", 3000 + 63 - 256 * 11),
                         ("lane start just past the left band", 3000 + 64 - 256 * 11)):
        cases.append(make_case(name, rng, 4, 3, 3000, 2000, 6, x_offset=offset))
    cases.append(make_case("single zone", rng, 1, 1, 16384, 16384, 0, x_offset=5000))
    cases.append(make_case("grid edges", rng, 8, 20, 512, 512, 5, x_offset=0))
    cases.append(make_case("right grid edge", rng, 9, 2, 512, 16384, 3, x_offset=9 * 512 - 4096))
    cases.append(make_case("large values", rng, 3, 3, 4096, 4096, 7, x_offset=2000, scale=0.999))
    for k in range(6):
        pitch_x = 2 * int(rng.integers(256, 8193))
        pitch_y = 2 * int(rng.integers(256, 8193))
        nx = max(int(np.ceil(blend.STRIPE_WIDTH / pitch_x)), int(rng.integers(1, GRID_MAX + 1)))
        nx = min(nx, GRID_MAX)
        if nx * pitch_x < blend.STRIPE_WIDTH:
            pitch_x = 2 * ((blend.STRIPE_WIDTH + 2 * nx - 1) // (2 * nx))
        ny = int(rng.integers(1, GRID_MAX + 1))
        cases.append(make_case(f"random grid {k}", rng, nx, ny, pitch_x, pitch_y,
                               int(rng.integers(0, 8))))

    # lines out of order, so the zone row steps back and jumps
    base = make_case("lines out of order", rng, 5, 12, 1024, 600, 6, x_offset=500,
                     lines=[])
    order = [int(y) for y in rng.integers(0, 12 * 600, 40)]
    base.lines = order
    cases.append(base)
    return cases


def write(cases, path, plant=False):
    words = [len(cases)]
    for case in cases:
        block = case.words()
        if plant:
            # spoil v_lx of lane 5 on the first line of every case
            head = 10 + 7 * len(case.coef) + 1
            block[head + 1 + 9 * 5] ^= 1
        words += block
    with open(path, "w") as out:
        for word in words:
            out.write(f"{word & 0xFFFFFFFF:08x}\n")
