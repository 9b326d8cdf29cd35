"""Specification arithmetic for the model tests"""

FIELDS = ("v_lx", "g_lx", "v_rx", "g_rx", "v_ly", "g_ly", "v_ry", "g_ry", "n0")


# Ethernet CRC-32, reflected, bit by bit
def crc32_register(data, register=0xFFFFFFFF):
    for byte in data:
        register ^= byte
        for _ in range(8):
            register = (register >> 1) ^ (0xEDB88320 if register & 1 else 0)
    return register


def crc32(data):
    return crc32_register(data) ^ 0xFFFFFFFF


def rdiv(numerator, denominator):
    assert denominator > 0
    sign = -1 if numerator < 0 else 1
    return sign * ((2 * abs(numerator) + denominator) // (2 * denominator))


def clog2(value):
    k = 0
    while (1 << k) < value:
        k += 1
    return k


def signed32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


class Geometry:
    def __init__(self, nx=1, ny=1, origin_x=0, origin_y=0, pitch_x=4096, pitch_y=4096,
                 seam_log2=6, margin_x=None, margin_y=None, fid_min=4, resid_limit=128):
        self.nx, self.ny = nx, ny
        self.origin_x, self.origin_y = origin_x, origin_y
        self.pitch_x, self.pitch_y = pitch_x, pitch_y
        self.b = seam_log2
        self.seam = 1 << seam_log2
        self.mx = pitch_x // 2 if margin_x is None else margin_x
        self.my = pitch_y // 2 if margin_y is None else margin_y
        self.fid_min = fid_min
        self.resid_limit = resid_limit
        self.sx = max(0, clog2(pitch_x) - 10)
        self.sy = max(0, clog2(pitch_y) - 10)
        self.qx = pitch_x >> self.sx
        self.qy = pitch_y >> self.sy

    def x_lo(self, i):
        return self.origin_x + i * self.pitch_x

    def y_lo(self, j):
        return self.origin_y + j * self.pitch_y

    def cx(self, i):
        return self.x_lo(i) + self.pitch_x // 2

    def cy(self, j):
        return self.y_lo(j) + self.pitch_y // 2


def members(geometry, table, i, j, count=None):
    count = len(table) if count is None else count
    x_lo, y_lo = geometry.x_lo(i), geometry.y_lo(j)
    x_hi, y_hi = x_lo + geometry.pitch_x, y_lo + geometry.pitch_y
    return [f for f in range(count)
            if x_lo - geometry.mx <= table[f][0] < x_hi + geometry.mx
            and y_lo - geometry.my <= table[f][1] < y_hi + geometry.my]


def zone_map(coef, x, y, cx, cy):
    c0, c1, c2 = coef
    return c0 + c1 * (x - cx) + c2 * (y - cy)


def fit_zone(geometry, table, i, j, count=None):
    """Return (code, detail, record) for one zone. table rows are (xm, ym, dx, dy)."""
    cx, cy = geometry.cx(i), geometry.cy(j)
    chosen = members(geometry, table, i, j, count)
    record = {"members": chosen}

    # sums
    n = len(chosen)
    su = sv = suu = suv = svv = 0
    s = {"x": [0, 0, 0], "y": [0, 0, 0]}
    for f in chosen:
        xm, ym, dx, dy = table[f]
        u = (xm - cx) >> geometry.sx
        v = (ym - cy) >> geometry.sy
        su += u
        sv += v
        suu += u * u
        suv += u * v
        svv += v * v
        for axis, d in (("x", dx), ("y", dy)):
            s[axis][0] += d
            s[axis][1] += u * d
            s[axis][2] += v * d
    record["sums"] = {"N": n, "Su": su, "Sv": sv, "Suu": suu, "Suv": suv, "Svv": svv,
                      "Sx": s["x"][0], "Sux": s["x"][1], "Svx": s["x"][2],
                      "Sy": s["y"][0], "Suy": s["y"][1], "Svy": s["y"][2]}
    if n < max(4, geometry.fid_min):
        return 1, n, record

    # cofactors and determinant
    a00 = suu * svv - suv * suv
    a01 = sv * suv - su * svv
    a02 = su * suv - suu * sv
    a11 = n * svv - sv * sv
    a12 = su * sv - n * suv
    a22 = n * suu - su * su
    det = n * a00 + su * a01 + sv * a02
    record["cofactors"] = [a00, a01, a02, a11, a12, a22]
    record["det"] = det
    if det * (1 << 10) < n ** 3 * (geometry.qx * geometry.qy) ** 2:
        return 2, 0, record

    # coefficients
    coef = []
    for axis in ("x", "y"):
        s0, s1, s2 = s[axis]
        n0 = a00 * s0 + a01 * s1 + a02 * s2
        n1 = a01 * s0 + a11 * s1 + a12 * s2
        n2 = a02 * s0 + a12 * s1 + a22 * s2
        coef += [rdiv(n0 << 16, det), rdiv(n1 << (16 - geometry.sx), det),
                 rdiv(n2 << (16 - geometry.sy), det)]
    record["coef"] = coef

    # window
    window = 64 << 24
    if any(abs(coef[k]) >= 1 << 31 for k in (0, 3)) or any(abs(coef[k]) >= 1 << 23 for k in (1, 2, 4, 5)):
        return 3, 0, record
    x_lo, y_lo = geometry.x_lo(i), geometry.y_lo(j)
    corners_x = (x_lo - geometry.seam, x_lo + geometry.pitch_x + geometry.seam - 1)
    corners_y = (y_lo - geometry.seam, y_lo + geometry.pitch_y + geometry.seam - 1)
    for x in corners_x:
        for y in corners_y:
            for axis in (0, 3):
                if abs(zone_map(coef[axis:axis + 3], x, y, cx, cy)) > window:
                    return 3, 0, record

    # residual
    limit = geometry.resid_limit << 16
    for f in chosen:
        xm, ym, dx, dy = table[f]
        ex = zone_map(coef[0:3], xm, ym, cx, cy)
        ey = zone_map(coef[3:6], xm, ym, cx, cy)
        if abs((dx << 16) - ex) > limit or abs((dy << 16) - ey) > limit:
            return 4, f, record
    return 0, 0, record


def fit(geometry, table, count=None):
    """Row-major fit. Return (code, zone, detail, coef by zone)."""
    accepted = {}
    for j in range(geometry.ny):
        for i in range(geometry.nx):
            code, detail, record = fit_zone(geometry, table, i, j, count)
            if code:
                return code, (i, j), detail, accepted
            accepted[(i, j)] = tuple(record["coef"])
    return 0, (0, 0), 0, accepted


def zone_of(lo, pitch, count, position):
    return min(max((position - lo) // pitch, 0), count - 1)


def row_case(geometry, big_y):
    j = zone_of(geometry.origin_y, geometry.pitch_y, geometry.ny, big_y)
    y_lo = geometry.y_lo(j)
    y_hi = y_lo + geometry.pitch_y
    if j > 0 and big_y < y_lo + geometry.seam:
        return j - 1, j, big_y - y_lo + geometry.seam
    if j < geometry.ny - 1 and big_y >= y_hi - geometry.seam:
        return j, j + 1, big_y - y_hi + geometry.seam
    return j, j, 0


def column_case(geometry, lane_x):
    i = zone_of(geometry.origin_x, geometry.pitch_x, geometry.nx, lane_x)
    x_lo = geometry.x_lo(i)
    x_hi = x_lo + geometry.pitch_x
    if i > 0 and lane_x < x_lo + geometry.seam:
        return i - 1, i, x_lo - geometry.seam - lane_x
    if i < geometry.nx - 1 and lane_x + 255 >= x_hi - geometry.seam:
        return i, i + 1, x_hi - geometry.seam - lane_x
    return i, i, 256


def descriptor(geometry, coef, big_y, lane_x):
    """Descriptor of one line and lane with v exact. coef maps (i, j) to six values."""
    j0, j1, wy = row_case(geometry, big_y)
    left, right, n0 = column_case(geometry, lane_x)
    shift = geometry.b + 1
    out = {"n0": n0}
    for side, i in (("l", left), ("r", right)):
        for axis, base in (("x", 0), ("y", 3)):
            maps = []
            for j in (j0, j1):
                c = coef[(i, j)][base:base + 3]
                maps.append((zone_map(c, lane_x, big_y, geometry.cx(i), geometry.cy(j)), c[1]))
            (e0, g0), (e1, g1) = maps
            out["v_" + side + axis] = e0 + (((e1 - e0) * wy) >> shift)
            out["g_" + side + axis] = g0 + (((g1 - g0) * wy) >> shift)
    return out


def pixel(geometry, desc, n):
    """Per-pixel d of both axes from a descriptor."""
    shift = geometry.b + 1
    n0 = desc["n0"]
    result = []
    for axis in ("x", "y"):
        t_left = signed32(desc["v_l" + axis] + n * desc["g_l" + axis]) >> 16
        t_right = signed32(desc["v_r" + axis] + n * desc["g_r" + axis]) >> 16
        if n < n0:
            result.append(t_left)
        elif n >= n0 + 2 * geometry.seam:
            result.append(t_right)
        else:
            result.append(t_left + (((t_right - t_left) * (n - n0)) >> shift))
    return tuple(result)


def round_pixel(d):
    return (d + 128) >> 8


def exposed_line(geometry, coef, x0, y0, lines, y, source_a, source_b):
    """One exposed line of 4,096 pixels from the two half-stripes (lines, 2176)."""
    out = [0] * 4096
    for lane in range(16):
        desc = descriptor(geometry, coef, y0 + y, x0 + 256 * lane)
        for n in range(256):
            column = 256 * lane + n
            dx, dy = pixel(geometry, desc, n)
            source_column = column + round_pixel(dx)
            line = y + round_pixel(dy)
            if not 0 <= line < lines:
                continue
            if lane < 8:
                out[column] = int(source_a[line][source_column + 64])
            else:
                out[column] = int(source_b[line][source_column - 1984])
    return out


def ceil_div(a, b):
    return -(-a // b)


def frame_plan(lines):
    """Line index, byte offset and valid bytes of every frame of a half-stripe."""
    total = 272 * lines
    count = ceil_div(total, 1468)
    return [(1468 * n // 272, 1468 * n % 272, min(1468, total - 1468 * n)) for n in range(count)]
