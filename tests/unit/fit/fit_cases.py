"""Fit unit cases from the reference model."""

import numpy as np

from ldimodel import fit as fitmodel
from ldimodel.fit import Fiducials, Grid
from ldimodel.panel import PROFILES, design_grid, make_warp, measure

GRID_MAX = fitmodel.GRID_MAX


class Case:
    def __init__(self, name, grid, fids, fid_count=None, margin_regs=None):
        self.name = name
        self.grid = grid
        self.fids = fids
        self.fid_count = len(fids) if fid_count is None else fid_count
        self.margin_regs = margin_regs
        self.result = fitmodel.fit(grid, fids, min(self.fid_count, len(fids)))

    def words(self):
        g = self.grid
        if self.margin_regs is None:
            margin = [0x80000000 if m is None else m for m in (g.margin_x, g.margin_y)]
        else:
            margin = list(self.margin_regs)
        result = self.result
        header = [g.nx, g.ny, g.origin_x, g.origin_y, g.pitch_x, g.pitch_y, g.seam_log2,
                  margin[0], margin[1], g.fid_min, g.resid_limit, self.fid_count,
                  len(self.fids), result.fit_status, result.detail, len(result.coef)]
        table = []
        for f in range(len(self.fids)):
            table += self.fids.table_words()[4 * f:4 * f + 3]
        zones = []
        for (i, j), values in sorted(result.coef.items(), key=lambda item: (item[0][1], item[0][0])):
            zones.append(j * GRID_MAX + i)
            zones += fitmodel.coef_words(values)[:6]
        return header + table + zones


def panel_case(name, rng, nx, ny, pitch_x, pitch_y, count, **grid_args):
    origin = (int(rng.integers(0, 4000)), int(rng.integers(0, 4000)))
    size = (nx * pitch_x, ny * pitch_y)
    profile = PROFILES["pcb"]
    centre = (origin[0] + size[0] / 2, origin[1] + size[1] / 2)
    warp = make_warp(rng, profile, centre, profile["size"])
    qx, qy = design_grid(rng, origin, size, count)
    grid = Grid(nx=nx, ny=ny, origin_x=origin[0], origin_y=origin[1], pitch_x=pitch_x,
                pitch_y=pitch_y, **grid_args)
    return Case(name, grid, measure(rng, warp, qx, qy))


def random_zone_case(name, rng, nx, ny, count, spread):
    """Unstructured fiducials with large displacements, accepted by a wide residual limit."""
    pitch_x = 2 * int(rng.integers(256, 8193))
    pitch_y = 2 * int(rng.integers(256, 8193))
    origin = (int(rng.integers(0, 1 << 19)), int(rng.integers(0, 1 << 19)))
    xm = rng.integers(origin[0], origin[0] + nx * pitch_x, count)
    ym = rng.integers(origin[1], origin[1] + ny * pitch_y, count)
    dx = rng.integers(-spread, spread + 1, count)
    dy = rng.integers(-spread, spread + 1, count)
    margin = [None if rng.random() < 0.5 else int(rng.integers(0, p + 1)) for p in (pitch_x, pitch_y)]
    grid = Grid(nx=nx, ny=ny, origin_x=origin[0], origin_y=origin[1], pitch_x=pitch_x,
                pitch_y=pitch_y, seam_log2=int(rng.integers(0, 8)), margin_x=margin[0],
                margin_y=margin[1], resid_limit=65535)
    return Case(name, grid, Fiducials(xm, ym, dx, dy))


def degenerate_case():
    grid = Grid(nx=1, ny=1, origin_x=10000, origin_y=20000, pitch_x=4096, pitch_y=15000,
                margin_x=0, margin_y=0)
    cx, cy = grid.cx(0), grid.cy(0)
    offsets = [(0, -7000), (20, 0), (0, 7000), (3, 5000)]
    xm = [cx + ox for ox, _ in offsets]
    ym = [cy + oy for _, oy in offsets]
    return Case("degenerate example", grid, Fiducials(xm, ym, [0] * 4, [0] * 4))


def threshold_case(name, rng, low, high):
    """A zone whose det * 2^10 / (N^3 (Qx Qy)^2) falls in [low, high)."""
    grid = Grid(nx=1, ny=1, origin_x=3000, origin_y=5000, pitch_x=2048, pitch_y=2048,
                margin_x=0, margin_y=0, resid_limit=65535)
    qx = grid.pitch_x >> grid.shift_x
    qy = grid.pitch_y >> grid.shift_y
    cx, cy = grid.cx(0), grid.cy(0)
    for _ in range(200000):
        spread = rng.uniform(0.05, 0.5)
        count = int(rng.integers(4, 9))
        u = rng.integers(-int(spread * 1024), int(spread * 1024) + 1, count)
        v = rng.integers(-int(spread * 1024), int(spread * 1024) + 1, count)
        fids = Fiducials(cx + 2 * u, cy + 2 * v, rng.integers(-500, 500, count),
                         rng.integers(-500, 500, count))
        info, _, _ = fitmodel.fit_zone(grid, fids, 0, 0, count)
        det = info.get("det")
        if det is None:
            continue
        n = info["sums"]["N"]
        if n < 4:
            continue
        ratio = det * 1024 / (n ** 3 * (qx * qy) ** 2)
        if low <= ratio < high:
            return Case(name, grid, fids)
    raise RuntimeError("no zone found near the degenerate threshold")


def all_cases(seed=1, large=True):
    rng = np.random.default_rng(seed)
    cases = []

    # accepted panels
    cases.append(panel_case("panel 2x2", rng, 2, 2, 4096, 4096, 64))
    cases.append(panel_case("panel 3x2 odd pitch", rng, 3, 2, 5000, 3000, 200, seam_log2=7))
    cases.append(panel_case("panel 4x3 small pitch", rng, 4, 3, 512, 900, 300, seam_log2=0))
    cases.append(panel_case("panel 2x5 large pitch", rng, 2, 5, 16384, 12000, 400))
    for k in range(6):
        nx, ny = int(rng.integers(1, 4)), int(rng.integers(1, 4))
        cases.append(random_zone_case(f"random zones {k}", rng, nx, ny,
                                      int(rng.integers(40, 300)), 2000))

    # extreme sums, one zone full of fiducials at the edges with the largest displacements
    grid = Grid(nx=1, ny=1, origin_x=0, origin_y=0, pitch_x=16384, pitch_y=16384,
                resid_limit=65535, seam_log2=7)
    corners = rng.integers(0, 2, (1024, 2))
    xm = np.where(corners[:, 0] == 1, 16384 + 8191, 0) + rng.integers(0, 2, 1024)
    ym = np.where(corners[:, 1] == 1, 16384 + 8191, 0) + rng.integers(0, 2, 1024)
    xm = np.minimum(xm, 16384 + 8191)
    ym = np.minimum(ym, 16384 + 8191)
    big = rng.choice([-32768, 32767], (2, 1024))
    cases.append(Case("extreme sums", grid, Fiducials(xm, ym, big[0], big[1])))

    # reason 1, too few
    panel = panel_case("too few by FID_MIN", rng, 2, 2, 4096, 4096, 36, fid_min=40)
    cases.append(panel)
    few = panel_case("too few by FID_COUNT", rng, 3, 3, 2048, 2048, 256)
    cases.append(Case("too few by FID_COUNT", few.grid, few.fids, fid_count=3))
    cases.append(Case("empty table", few.grid, few.fids, fid_count=0))

    # reason 2, degenerate
    cases.append(degenerate_case())
    base = panel_case("collinear zone", rng, 3, 2, 4096, 4096, 200)
    fids = base.fids
    grid = base.grid
    keep = ~((fids.xm >= grid.x_lo(1) - grid.mx) & (fids.xm < grid.x_lo(2) + grid.mx)
             & (fids.ym >= grid.y_lo(1) - grid.my))
    xm = list(fids.xm[keep])
    ym = list(fids.ym[keep])
    dx = list(fids.dx[keep])
    dy = list(fids.dy[keep])
    for t in range(6):
        xm.append(grid.cx(1) + 40 * t)
        ym.append(grid.cy(1) + 41 * t)
        dx.append(0)
        dy.append(0)
    cases.append(Case("collinear zone", grid, Fiducials(xm, ym, dx, dy)))

    # degenerate threshold, one zone just above it and one just below
    for name, low, high in (("degenerate threshold, accepted", 1.0, 1.6),
                            ("degenerate threshold, rejected", 0.6, 1.0)):
        cases.append(threshold_case(name, rng, low, high))

    # reason 3, window
    base = panel_case("offset beyond 128 px", rng, 2, 2, 4096, 4096, 64)
    fids = base.fids
    cases.append(Case("offset beyond 128 px", base.grid,
                      Fiducials(fids.xm, fids.ym, np.full(len(fids), 32767), fids.dy)))
    tilt = np.clip(60 * 256 + (fids.ym - base.grid.cy(0)) * 2, -32768, 32767)
    cases.append(Case("corner beyond 64 px", base.grid, Fiducials(fids.xm, fids.ym, fids.dx, tilt)))
    cases.append(Case("corner below -64 px", base.grid,
                      Fiducials(fids.xm, fids.ym, fids.dx, -tilt)))
    steep = np.clip((fids.xm - base.grid.cx(0)) * 300, -32768, 32767)
    cases.append(Case("slope beyond 2^23", base.grid, Fiducials(fids.xm, fids.ym, steep, fids.dy)))

    # reason 4, residual
    base = panel_case("one outlier", rng, 3, 3, 4096, 4096, 144)
    fids = base.fids
    dy = fids.dy.copy()
    dy[100] += 256 * 3
    cases.append(Case("one outlier", base.grid, Fiducials(fids.xm, fids.ym, fids.dx, dy)))
    limit = Grid(**{**base.grid.__dict__, "resid_limit": 10})
    cases.append(Case("tight residual limit", limit, fids))

    if large:
        cases.append(panel_case("panel 16x16 1024 fiducials", rng, 16, 16, 3750, 3750, 1024))
        cases.append(panel_case("panel 20x20 1024 fiducials", rng, 20, 20, 3000, 3000, 1024))
    return cases


def write(cases, path, plant=False):
    words = [len(cases)]
    for k, case in enumerate(cases):
        block = case.words()
        if plant:
            # spoil one expected value of every case
            block[13] ^= 1 << 1 if case.result.accepted else 1 << 4
        words += block
    with open(path, "w") as out:
        for word in words:
            out.write(f"{word & 0xFFFFFFFF:08x}\n")
