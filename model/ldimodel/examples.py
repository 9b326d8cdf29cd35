# Worked rejection examples

import numpy as np

from . import blend
from .fit import Fiducials, fit, fit_zone, zone_map
from .stimulus import case_window_limit, degenerate_zone

PIXEL = 1 << 24


def degenerate(log, fault=False):
    grid = degenerate_zone()
    cx, cy = grid.cx(0), grid.cy(0)
    qx = grid.pitch_x >> grid.shift_x
    qy = grid.pitch_y >> grid.shift_y
    sets = {
        "nearly collinear": ((0, -7000), (20, 0), (0, 7000), (-1500 if fault else -15, 3500)),
        "well spread": ((0, -7000), (20, 0), (0, 7000), (-1500, 3500), (1500, -3500)),
        "three only": ((0, -7000), (20, 0), (0, 7000)),
    }
    expected = {"nearly collinear": 2, "well spread": 0, "three only": 1}
    failures = 0
    log(f"zone {grid.pitch_x} x {grid.pitch_y} px, Sx {grid.shift_x}, Sy {grid.shift_y}, "
        f"Qx {qx}, Qy {qy}")
    for name, points in sets.items():
        count = len(points)
        fids = Fiducials([cx + p[0] for p in points], [cy + p[1] for p in points],
                         [512] * count, [-256] * count)
        info, code, _ = fit_zone(grid, fids, 0, 0, count)
        threshold = count ** 3 * (qx * qy) ** 2
        det = info.get("det")
        ratio = f", det * 2^10 / threshold = {det * 1024 / threshold:.4g}" if det else ""
        log(f"{name}: N {count}, det {det}, N^3 (Qx Qy)^2 {threshold}{ratio}, code {code}")
        if code != expected[name]:
            failures += 1
            log(f"FAIL {name}: expected code {expected[name]}")
    return failures


def window_limit(log, fault=False):
    failures = 0
    grid, stripe, fids, _ = case_window_limit(None)
    if fault:
        fids = Fiducials(fids.xm, fids.ym, fids.dx - 8 * 256 * (fids.dx != 64 * 256), fids.dy)
    result = fit(grid, fids)
    log(f"window_limit fit: code {result.code} at zone {result.zone}")
    if result.code != 3 or result.zone != (2, 0):
        failures += 1
        log("FAIL window_limit: expected code 3 at zone (2, 0)")

    # fit every zone without stopping
    coef = {}
    for i in range(grid.nx):
        info, _, _ = fit_zone(grid, fids, i, 0, len(fids))
        coef[(i, 0)] = tuple(info["coef"])
    left = coef[(2, 0)]
    x_lo, y_lo = grid.x_lo(2), grid.y_lo(0)
    b = grid.seam
    cx, cy = grid.cx(2), grid.cy(0)
    for label, xs in (("zone", (x_lo, x_lo + grid.pitch_x - 1)),
                      ("grown zone", (x_lo - b, x_lo + grid.pitch_x + b - 1))):
        values = [zone_map(left[:3], x, y_lo, cx, cy) / PIXEL for x in xs]
        log(f"zone (2, 0) x map at {label} corners x = {xs[0]}, {xs[1]}: "
            f"{values[0]:.3f} px, {values[1]:.3f} px")

    # blend with the window test skipped
    table = np.zeros((1, grid.nx, 6), dtype=np.int64)
    for (i, j), values in coef.items():
        table[j, i] = values
    dx, _ = blend.stripe_displacement(grid, table, stripe)
    rx = blend.round_pixel(dx)
    first = int(np.argmax(rx[0]))
    peak = int(np.argmax(dx[0]))
    log(f"without the window test: r_x {int(rx[0, first])} from stripe column {first} "
        f"(panel x {stripe.x0 + first}, zone (3, 0) starts at {grid.x_lo(3)}), "
        f"largest d {dx[0, peak] / 256:.3f} px at panel x {stripe.x0 + peak}")
    if rx.max() <= 64:
        failures += 1
        log("FAIL window_limit: the blend stays inside the window")
    return failures


def main(args):
    failures = degenerate(print, args.fault) + window_limit(print, args.fault)
    print("examples " + ("PASS" if failures == 0 else f"FAIL ({failures})"))
    return 0 if failures == 0 else 1
