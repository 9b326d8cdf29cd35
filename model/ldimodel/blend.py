# Seam blend and remap

from dataclasses import dataclass

import numpy as np

LANES = 16
LANE_WIDTH = 256
STRIPE_WIDTH = LANES * LANE_WIDTH
HALF_WIDTH = 2048
OVERLAP = 64
SOURCE_WIDTH = HALF_WIDTH + 2 * OVERLAP
FIELDS = ("v_lx", "g_lx", "v_rx", "g_rx", "v_ly", "g_ly", "v_ry", "g_ry", "n0")


@dataclass(frozen=True)
class Stripe:
    x0: int
    y0: int
    lines: int

    def check(self, grid):
        inside = (self.x0 >= grid.origin_x
                  and self.x0 + STRIPE_WIDTH <= grid.origin_x + grid.nx * grid.pitch_x
                  and self.y0 >= grid.origin_y
                  and self.y0 + self.lines <= grid.origin_y + grid.ny * grid.pitch_y)
        if not inside:
            raise ValueError("stripe outside the grid")
        if not 1 <= self.lines <= 240000:
            raise ValueError("stripe lines out of range")


def wrap32(value):
    return ((value + (1 << 31)) & 0xFFFFFFFF) - (1 << 31)


# exact path, one lane and line at a time

def descriptor_exact(grid, coef, big_y, lane_x):
    b = grid.seam
    shift = grid.seam_log2 + 1

    # pick the zone rows and weight
    j = (big_y - grid.origin_y) // grid.pitch_y
    y_lo = grid.y_lo(j)
    y_hi = y_lo + grid.pitch_y
    if j > 0 and big_y < y_lo + b:
        j0, j1, wy = j - 1, j, big_y - y_lo + b
    elif j < grid.ny - 1 and big_y >= y_hi - b:
        j0, j1, wy = j, j + 1, big_y - y_hi + b
    else:
        j0, j1, wy = j, j, 0

    # pick the seam sides and band start
    i = (lane_x - grid.origin_x) // grid.pitch_x
    x_lo = grid.x_lo(i)
    x_hi = x_lo + grid.pitch_x
    if i > 0 and lane_x < x_lo + b:
        left, right, n0 = i - 1, i, x_lo - b - lane_x
    elif i < grid.nx - 1 and lane_x + 255 >= x_hi - b:
        left, right, n0 = i, i + 1, x_hi - b - lane_x
    else:
        left, right, n0 = i, i, 256

    out = {"n0": n0}
    for axis, base in (("x", 0), ("y", 3)):
        for side, zone in (("l", left), ("r", right)):
            k0 = coef[(zone, j0)][base:base + 3]
            k1 = coef[(zone, j1)][base:base + 3]
            e0 = k0[0] + k0[1] * (lane_x - grid.cx(zone)) + k0[2] * (big_y - grid.cy(j0))
            e1 = k1[0] + k1[1] * (lane_x - grid.cx(zone)) + k1[2] * (big_y - grid.cy(j1))
            out["v_" + side + axis] = e0 + (((e1 - e0) * wy) >> shift)
            out["g_" + side + axis] = k0[1] + (((k1[1] - k0[1]) * wy) >> shift)
    return out


def pixel_exact(grid, desc, n):
    shift = grid.seam_log2 + 1
    result = []
    for axis in ("x", "y"):
        t_left = wrap32(desc["v_l" + axis] + n * desc["g_l" + axis]) >> 16
        t_right = wrap32(desc["v_r" + axis] + n * desc["g_r" + axis]) >> 16
        n0 = desc["n0"]
        if n < n0:
            d = t_left
        elif n >= n0 + 2 * grid.seam:
            d = t_right
        else:
            d = t_left + (((t_right - t_left) * (n - n0)) >> shift)
        result.append(d)
    return tuple(result)


def round_pixel(d):
    return (d + 128) >> 8


# vectorized path

def descriptors(grid, coef_table, big_y, lane_x):
    big_y, lane_x = np.broadcast_arrays(np.asarray(big_y, dtype=np.int64),
                                        np.asarray(lane_x, dtype=np.int64))
    b = grid.seam
    shift = grid.seam_log2 + 1

    # pick the zone rows and weight
    j = (big_y - grid.origin_y) // grid.pitch_y
    y_lo = grid.origin_y + j * grid.pitch_y
    y_hi = y_lo + grid.pitch_y
    upper = (j > 0) & (big_y < y_lo + b)
    lower = ~upper & (j < grid.ny - 1) & (big_y >= y_hi - b)
    j0 = np.where(upper, j - 1, j)
    j1 = np.where(lower, j + 1, j)
    wy = np.where(upper, big_y - y_lo + b, np.where(lower, big_y - y_hi + b, 0))

    # pick the seam sides and band start
    i = (lane_x - grid.origin_x) // grid.pitch_x
    x_lo = grid.origin_x + i * grid.pitch_x
    x_hi = x_lo + grid.pitch_x
    on_left = (i > 0) & (lane_x < x_lo + b)
    on_right = ~on_left & (i < grid.nx - 1) & (lane_x + 255 >= x_hi - b)
    left = np.where(on_left, i - 1, i)
    right = np.where(on_right, i + 1, i)
    n0 = np.where(on_left, x_lo - b - lane_x, np.where(on_right, x_hi - b - lane_x, 256))

    out = {"n0": n0}
    cy0 = grid.origin_y + j0 * grid.pitch_y + grid.pitch_y // 2
    cy1 = grid.origin_y + j1 * grid.pitch_y + grid.pitch_y // 2
    for side, zone in (("l", left), ("r", right)):
        cx = grid.origin_x + zone * grid.pitch_x + grid.pitch_x // 2
        k0 = coef_table[j0, zone]
        k1 = coef_table[j1, zone]
        for axis, base in (("x", 0), ("y", 3)):
            e0 = k0[..., base] + k0[..., base + 1] * (lane_x - cx) + k0[..., base + 2] * (big_y - cy0)
            e1 = k1[..., base] + k1[..., base + 1] * (lane_x - cx) + k1[..., base + 2] * (big_y - cy1)
            out["v_" + side + axis] = e0 + (((e1 - e0) * wy) >> shift)
            slope0 = k0[..., base + 1]
            out["g_" + side + axis] = slope0 + (((k1[..., base + 1] - slope0) * wy) >> shift)
    return out


def pixels(grid, desc, n):
    shift = grid.seam_log2 + 1
    n = np.asarray(n, dtype=np.int64)
    n0 = desc["n0"]
    before = n < n0
    after = n >= n0 + 2 * grid.seam
    result = []
    for axis in ("x", "y"):
        t_left = wrap32(desc["v_l" + axis] + n * desc["g_l" + axis]) >> 16
        t_right = wrap32(desc["v_r" + axis] + n * desc["g_r" + axis]) >> 16
        mixed = t_left + (((t_right - t_left) * (n - n0)) >> shift)
        result.append(np.where(before, t_left, np.where(after, t_right, mixed)))
    return tuple(result)


def stripe_descriptors(grid, coef_table, stripe):
    big_y = stripe.y0 + np.arange(stripe.lines, dtype=np.int64)[:, None]
    lane_x = stripe.x0 + LANE_WIDTH * np.arange(LANES, dtype=np.int64)[None, :]
    return descriptors(grid, coef_table, big_y, lane_x)


def stripe_displacement(grid, coef_table, stripe, desc=None):
    if desc is None:
        desc = stripe_descriptors(grid, coef_table, stripe)
    lines = stripe.lines
    wide = {key: value[:, :, None] for key, value in desc.items()}
    n = np.arange(LANE_WIDTH, dtype=np.int64)[None, None, :]
    dx, dy = pixels(grid, wide, n)
    return dx.reshape(lines, STRIPE_WIDTH), dy.reshape(lines, STRIPE_WIDTH)


def exposed_bitmap(grid, coef_table, stripe, source_a, source_b, desc=None):
    """Return the exposed stripe as uint8 (lines, 4096) from the two half-stripes."""
    dx, dy = stripe_displacement(grid, coef_table, stripe, desc)
    rx, ry = round_pixel(dx), round_pixel(dy)
    if rx.min() < -64 or rx.max() > 64 or ry.min() < -64 or ry.max() > 64:
        raise ValueError("source address outside the cache window")

    column = np.arange(STRIPE_WIDTH, dtype=np.int64)[None, :] + rx
    line = np.arange(stripe.lines, dtype=np.int64)[:, None] + ry
    inside = (line >= 0) & (line < stripe.lines)
    line = np.clip(line, 0, stripe.lines - 1)
    from_a = np.arange(STRIPE_WIDTH)[None, :] < HALF_WIDTH
    value_a = source_a[line, np.clip(column + OVERLAP, 0, SOURCE_WIDTH - 1)]
    value_b = source_b[line, np.clip(column - (HALF_WIDTH - OVERLAP), 0, SOURCE_WIDTH - 1)]
    return np.where(inside, np.where(from_a, value_a, value_b), 0).astype(np.uint8)


def exposed_line_exact(grid, coef, stripe, y, source_a, source_b):
    out = np.zeros(STRIPE_WIDTH, dtype=np.uint8)
    for k in range(LANES):
        desc = descriptor_exact(grid, coef, stripe.y0 + y, stripe.x0 + LANE_WIDTH * k)
        for n in range(LANE_WIDTH):
            dx, dy = pixel_exact(grid, desc, n)
            rx, ry = round_pixel(dx), round_pixel(dy)
            column = LANE_WIDTH * k + n
            line = y + ry
            if not 0 <= line < stripe.lines:
                continue
            if column < HALF_WIDTH:
                out[column] = source_a[line, column + rx + OVERLAP]
            else:
                out[column] = source_b[line, column + rx - (HALF_WIDTH - OVERLAP)]
    return out


def exposed_bitmap_exact(grid, coef, stripe, source_a, source_b):
    return np.stack([exposed_line_exact(grid, coef, stripe, y, source_a, source_b)
                     for y in range(stripe.lines)])
