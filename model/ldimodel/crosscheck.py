# Vectorized against exact paths

import numpy as np

from . import blend
from .fit import Fiducials, Grid, fit_zone, rdiv


def fit_exact(grid, fids):
    """Plain-integer fit of every zone, without numpy, for comparison."""
    out = []
    for j in range(grid.ny):
        for i in range(grid.nx):
            x_lo, y_lo = grid.x_lo(i), grid.y_lo(j)
            cx, cy = grid.cx(i), grid.cy(j)
            terms = []
            for f in range(len(fids)):
                xm, ym = int(fids.xm[f]), int(fids.ym[f])
                if (x_lo - grid.mx <= xm < x_lo + grid.pitch_x + grid.mx
                        and y_lo - grid.my <= ym < y_lo + grid.pitch_y + grid.my):
                    u = (xm - cx) // (1 << grid.shift_x)
                    v = (ym - cy) // (1 << grid.shift_y)
                    terms.append((u, v, int(fids.dx[f]), int(fids.dy[f])))
            n = len(terms)
            su = sum(t[0] for t in terms)
            sv = sum(t[1] for t in terms)
            suu = sum(t[0] * t[0] for t in terms)
            suv = sum(t[0] * t[1] for t in terms)
            svv = sum(t[1] * t[1] for t in terms)
            m = [[n, su, sv], [su, suu, suv], [sv, suv, svv]]
            det = (m[0][0] * (m[1][1] * m[2][2] - m[1][2] * m[2][1])
                   - m[0][1] * (m[1][0] * m[2][2] - m[1][2] * m[2][0])
                   + m[0][2] * (m[1][0] * m[2][1] - m[1][1] * m[2][0]))
            coefs = []
            for axis in (2, 3):
                rhs = [sum(t[axis] for t in terms), sum(t[0] * t[axis] for t in terms),
                       sum(t[1] * t[axis] for t in terms)]
                # solve by Cramer's rule
                numerators = []
                for column in range(3):
                    a = [row[:] for row in m]
                    for r in range(3):
                        a[r][column] = rhs[r]
                    numerators.append(
                        a[0][0] * (a[1][1] * a[2][2] - a[1][2] * a[2][1])
                        - a[0][1] * (a[1][0] * a[2][2] - a[1][2] * a[2][0])
                        + a[0][2] * (a[1][0] * a[2][1] - a[1][1] * a[2][0]))
                if det > 0:
                    coefs += [rdiv(numerators[0] << 16, det),
                              rdiv(numerators[1] << (16 - grid.shift_x), det),
                              rdiv(numerators[2] << (16 - grid.shift_y), det)]
            out.append({"zone": (i, j), "N": n, "det": det, "coef": coefs})
    return out


def random_case(rng):
    nx, ny = int(rng.integers(2, 5)), int(rng.integers(2, 4))
    pitch_x = 2 * int(rng.integers(256, 2400))
    pitch_y = 2 * int(rng.integers(256, 600))
    while nx * pitch_x < blend.STRIPE_WIDTH:
        nx += 1
    grid = Grid(nx=nx, ny=ny, origin_x=int(rng.integers(0, 5000)),
                origin_y=int(rng.integers(0, 5000)), pitch_x=pitch_x, pitch_y=pitch_y,
                seam_log2=int(rng.integers(0, 8)))
    coef = {}
    for j in range(ny):
        for i in range(nx):
            coef[(i, j)] = (int(rng.integers(-(40 << 24), 40 << 24)),
                            int(rng.integers(-(1 << 15), 1 << 15)),
                            int(rng.integers(-(1 << 15), 1 << 15)),
                            int(rng.integers(-(40 << 24), 40 << 24)),
                            int(rng.integers(-(1 << 15), 1 << 15)),
                            int(rng.integers(-(1 << 15), 1 << 15)))
    return grid, coef


def main(args):
    rng = np.random.default_rng(args.seed)
    failures = 0

    # compare the fit with plain integers
    for trial in range(6):
        grid = Grid(nx=3, ny=3, origin_x=2000, origin_y=3000, pitch_x=2 * int(rng.integers(256, 8192)),
                    pitch_y=2 * int(rng.integers(256, 8192)), seam_log2=int(rng.integers(0, 8)))
        count = int(rng.integers(30, 120))
        fids = Fiducials(rng.integers(0, 2000 + 3 * grid.pitch_x + 4000, count),
                         rng.integers(0, 3000 + 3 * grid.pitch_y + 4000, count),
                         rng.integers(-3000, 3000, count), rng.integers(-3000, 3000, count))
        slow = fit_exact(grid, fids)
        codes = []
        for ref in slow:
            info, code, _ = fit_zone(grid, fids, *ref["zone"], len(fids))
            codes.append(code)
            same = info["sums"]["N"] == ref["N"] and info.get("det", ref["det"]) == ref["det"]
            if "coef" in info:
                same = same and list(info["coef"]) == ref["coef"]
            if args.fault and trial == 0 and ref["zone"] == (1, 1):
                same = same and info["sums"]["N"] == ref["N"] + 1
            if not same:
                failures += 1
                print(f"FAIL fit trial {trial} zone {ref['zone']}")
        print(f"fit trial {trial}: {len(slow)} zones compared, codes {codes}")

    # compare descriptors, pixels and bitmap
    for trial in range(4):
        grid, coef = random_case(rng)
        table = np.zeros((grid.ny, grid.nx, 6), dtype=np.int64)
        for (i, j), values in coef.items():
            table[j, i] = values
        span = grid.nx * grid.pitch_x - blend.STRIPE_WIDTH
        stripe = blend.Stripe(x0=grid.origin_x + int(rng.integers(0, span + 1)),
                              y0=grid.origin_y + grid.pitch_y - args.lines // 2 - int(rng.integers(0, 4)),
                              lines=args.lines)
        stripe.check(grid)
        desc = blend.stripe_descriptors(grid, table, stripe)
        if args.fault:
            desc["v_lx"][0, 0] += 1 << 16
        mismatched = 0
        for y in range(stripe.lines):
            for k in range(blend.LANES):
                ref = blend.descriptor_exact(grid, coef, stripe.y0 + y, stripe.x0 + 256 * k)
                if any(int(desc[key][y, k]) != ref[key] for key in blend.FIELDS):
                    mismatched += 1
        dx, dy = blend.stripe_displacement(grid, table, stripe, desc)
        for y in range(stripe.lines):
            for k in range(blend.LANES):
                ref = blend.descriptor_exact(grid, coef, stripe.y0 + y, stripe.x0 + 256 * k)
                for n in range(256):
                    if blend.pixel_exact(grid, ref, n) != (int(dx[y, 256 * k + n]), int(dy[y, 256 * k + n])):
                        mismatched += 1
        source_a = rng.integers(0, 2, (stripe.lines, blend.SOURCE_WIDTH), dtype=np.uint8)
        source_b = rng.integers(0, 2, (stripe.lines, blend.SOURCE_WIDTH), dtype=np.uint8)
        try:
            fast_map = blend.exposed_bitmap(grid, table, stripe, source_a, source_b, desc)
            slow_map = blend.exposed_bitmap_exact(grid, coef, stripe, source_a, source_b)
            bitmap_note = f"bitmap differs in {int((fast_map != slow_map).sum())} pixels"
            mismatched += int((fast_map != slow_map).sum())
        except ValueError as error:
            bitmap_note = f"bitmap skipped ({error})"
            failures += 1
        print(f"blend trial {trial}: B {grid.seam}, pitch {grid.pitch_x} x {grid.pitch_y}, "
              f"{stripe.lines} lines, {mismatched} mismatches, {bitmap_note}")
        failures += mismatched

    print("crosscheck " + ("PASS" if failures == 0 else f"FAIL ({failures})"))
    return 0 if failures == 0 else 1
