# Zone fit

from dataclasses import dataclass, field

import numpy as np

GRID_MAX = 20
WINDOW = 64 << 24

CODE_FEW = 1
CODE_DEGENERATE = 2
CODE_WINDOW = 3
CODE_RESIDUAL = 4


def clog2(value):
    return (value - 1).bit_length()


def rdiv(numerator, denominator):
    if denominator <= 0:
        raise ValueError("rdiv needs a positive divisor")
    quotient = (2 * abs(numerator) + denominator) // (2 * denominator)
    return -quotient if numerator < 0 else quotient


@dataclass(frozen=True)
class Grid:
    nx: int = 1
    ny: int = 1
    origin_x: int = 0
    origin_y: int = 0
    pitch_x: int = 4096
    pitch_y: int = 4096
    seam_log2: int = 6
    margin_x: int | None = None
    margin_y: int | None = None
    fid_min: int = 4
    resid_limit: int = 128

    def __post_init__(self):
        if not (1 <= self.nx <= GRID_MAX and 1 <= self.ny <= GRID_MAX):
            raise ValueError("grid size out of range")
        for pitch in (self.pitch_x, self.pitch_y):
            if pitch % 2 or not 512 <= pitch <= 16384:
                raise ValueError(f"pitch {pitch} not even in 512..16384")
        if not 0 <= self.seam_log2 <= 7:
            raise ValueError("SEAM_LOG2 out of range")
        if not 0 <= self.mx <= self.pitch_x or not 0 <= self.my <= self.pitch_y:
            raise ValueError("margin out of range")
        for origin in (self.origin_x, self.origin_y):
            if not 0 <= origin < 1 << 20:
                raise ValueError("origin out of range")

    @property
    def mx(self):
        return self.pitch_x // 2 if self.margin_x is None else self.margin_x

    @property
    def my(self):
        return self.pitch_y // 2 if self.margin_y is None else self.margin_y

    @property
    def seam(self):
        return 1 << self.seam_log2

    @property
    def shift_x(self):
        return max(0, clog2(self.pitch_x) - 10)

    @property
    def shift_y(self):
        return max(0, clog2(self.pitch_y) - 10)

    def x_lo(self, i):
        return self.origin_x + i * self.pitch_x

    def y_lo(self, j):
        return self.origin_y + j * self.pitch_y

    def cx(self, i):
        return self.x_lo(i) + self.pitch_x // 2

    def cy(self, j):
        return self.y_lo(j) + self.pitch_y // 2

    def with_seam(self, seam_log2):
        values = dict(self.__dict__)
        values["seam_log2"] = seam_log2
        return Grid(**values)


@dataclass
class Fiducials:
    xm: np.ndarray
    ym: np.ndarray
    dx: np.ndarray
    dy: np.ndarray

    def __post_init__(self):
        self.xm = np.asarray(self.xm, dtype=np.int64)
        self.ym = np.asarray(self.ym, dtype=np.int64)
        self.dx = np.asarray(self.dx, dtype=np.int64)
        self.dy = np.asarray(self.dy, dtype=np.int64)
        count = len(self.xm)
        if count > 1024 or any(len(a) != count for a in (self.ym, self.dx, self.dy)):
            raise ValueError("fiducial table size")
        for a in (self.xm, self.ym):
            if count and (a.min() < 0 or a.max() >= 1 << 20):
                raise ValueError("fiducial position outside 20 bits")
        for a in (self.dx, self.dy):
            if count and (a.min() < -32768 or a.max() > 32767):
                raise ValueError("fiducial displacement outside 16 bits")

    def __len__(self):
        return len(self.xm)

    def table_words(self):
        words = []
        for f in range(len(self)):
            words.append(int(self.xm[f]) & 0xFFFFF)
            words.append(int(self.ym[f]) & 0xFFFFF)
            words.append(((int(self.dy[f]) & 0xFFFF) << 16) | (int(self.dx[f]) & 0xFFFF))
            words.append(0)
        return words


@dataclass
class FitResult:
    accepted: bool
    code: int = 0
    zone: tuple = (0, 0)
    detail: int = 0
    coef: dict = field(default_factory=dict)
    zones: list = field(default_factory=list)

    @property
    def fit_status(self):
        if self.accepted:
            return 2
        i, j = self.zone
        return 3 | (self.code << 4) | (i << 8) | (j << 16)

    def coef_array(self, grid):
        table = np.zeros((grid.ny, grid.nx, 6), dtype=np.int64)
        for (i, j), values in self.coef.items():
            table[j, i] = values
        return table


def zone_map(coefs, x, y, cx, cy):
    c0, c1, c2 = coefs
    return c0 + c1 * (x - cx) + c2 * (y - cy)


def fit_zone(grid, fids, i, j, count):
    xm, ym = fids.xm[:count], fids.ym[:count]
    x_lo, y_lo = grid.x_lo(i), grid.y_lo(j)
    x_hi, y_hi = x_lo + grid.pitch_x, y_lo + grid.pitch_y
    cx, cy = grid.cx(i), grid.cy(j)
    info = {"zone": (i, j)}

    # gather members
    member = ((xm >= x_lo - grid.mx) & (xm < x_hi + grid.mx)
              & (ym >= y_lo - grid.my) & (ym < y_hi + grid.my))
    index = np.nonzero(member)[0]
    u = (xm[index] - cx) >> grid.shift_x
    v = (ym[index] - cy) >> grid.shift_y
    dx = fids.dx[index]
    dy = fids.dy[index]

    # accumulate sums
    n = len(index)
    su, sv = int(u.sum()), int(v.sum())
    suu, suv, svv = int((u * u).sum()), int((u * v).sum()), int((v * v).sum())
    sums_x = (int(dx.sum()), int((u * dx).sum()), int((v * dx).sum()))
    sums_y = (int(dy.sum()), int((u * dy).sum()), int((v * dy).sum()))
    info["sums"] = {"N": n, "Su": su, "Sv": sv, "Suu": suu, "Suv": suv, "Svv": svv,
                    "Sx": sums_x[0], "Sux": sums_x[1], "Svx": sums_x[2],
                    "Sy": sums_y[0], "Suy": sums_y[1], "Svy": sums_y[2]}

    if n < max(4, grid.fid_min):
        info["code"] = CODE_FEW
        return info, CODE_FEW, n

    # form cofactors and determinant
    a00 = suu * svv - suv * suv
    a01 = sv * suv - su * svv
    a02 = su * suv - suu * sv
    a11 = n * svv - sv * sv
    a12 = su * sv - n * suv
    a22 = n * suu - su * su
    det = n * a00 + su * a01 + sv * a02
    info["cofactors"] = [a00, a01, a02, a11, a12, a22]
    info["det"] = det

    qx = grid.pitch_x >> grid.shift_x
    qy = grid.pitch_y >> grid.shift_y
    if det * 1024 < n ** 3 * (qx * qy) ** 2:
        info["code"] = CODE_DEGENERATE
        return info, CODE_DEGENERATE, 0

    # solve both axes
    coefs = []
    numerators = []
    for s0, s1, s2 in (sums_x, sums_y):
        n0 = a00 * s0 + a01 * s1 + a02 * s2
        n1 = a01 * s0 + a11 * s1 + a12 * s2
        n2 = a02 * s0 + a12 * s1 + a22 * s2
        numerators.append([n0, n1, n2])
        coefs.append((rdiv(n0 << 16, det),
                      rdiv(n1 << (16 - grid.shift_x), det),
                      rdiv(n2 << (16 - grid.shift_y), det)))
    info["numerators"] = numerators
    info["coef"] = list(coefs[0]) + list(coefs[1])

    # test the map at the grown corners
    b = grid.seam
    corners = [(x, y) for y in (y_lo - b, y_hi + b - 1) for x in (x_lo - b, x_hi + b - 1)]
    for c0, c1, c2 in coefs:
        if abs(c0) >= 1 << 31 or abs(c1) >= 1 << 23 or abs(c2) >= 1 << 23:
            info["code"] = CODE_WINDOW
            return info, CODE_WINDOW, 0
        for x, y in corners:
            if abs(zone_map((c0, c1, c2), x, y, cx, cy)) > WINDOW:
                info["code"] = CODE_WINDOW
                return info, CODE_WINDOW, 0

    # test residuals
    # The window test bounds the coefficients, so int64 holds every term here.
    limit = grid.resid_limit << 16
    bad = np.zeros(n, dtype=bool)
    for (c0, c1, c2), d in zip(coefs, (dx, dy)):
        model = c0 + c1 * (xm[index] - cx) + c2 * (ym[index] - cy)
        bad |= np.abs((d << 16) - model) > limit
    if bad.any():
        info["code"] = CODE_RESIDUAL
        return info, CODE_RESIDUAL, int(index[np.argmax(bad)])

    info["code"] = 0
    return info, 0, 0


def fit(grid, fids, count=None):
    count = len(fids) if count is None else count
    result = FitResult(accepted=False)
    for j in range(grid.ny):
        for i in range(grid.nx):
            info, code, detail = fit_zone(grid, fids, i, j, count)
            result.zones.append(info)
            if code:
                result.code, result.zone, result.detail = code, (i, j), detail
                return result
            result.coef[(i, j)] = tuple(info["coef"])
    result.accepted = True
    return result


def coef_words(values):
    c0x, c1x, c2x, c0y, c1y, c2y = values
    return [c & 0xFFFFFFFF for c in (c0x, c1x, c2x, c0y, c1y, c2y)] + [0, 0]
