# Panel generator

from dataclasses import dataclass

import numpy as np

from .fit import Fiducials

NOISE_RMS = 0.1
JITTER = 0.3

PROFILES = {
    "pcb": {"size": 60000, "scale_ppm": 200.0, "rotation_urad": 200.0, "offset": 20.0,
            "modes": 3, "amplitude": (0.5, 1.5), "wavelength": (0.5, 2.0)},
    "fanout": {"size": 60000, "scale_ppm": 200.0, "rotation_urad": 200.0, "offset": 20.0,
               "modes": 4, "amplitude": (0.5, 1.5), "wavelength": (0.5, 1.0)},
}


@dataclass
class Warp:
    centre: tuple
    offset: np.ndarray
    scale: np.ndarray
    rotation: float
    amplitude: np.ndarray
    wavenumber: np.ndarray
    phase: np.ndarray

    def forward(self, qx, qy):
        """Displacement w(Q) in pixels of a design point Q, so that M = Q + w(Q)."""
        rx = np.asarray(qx, dtype=np.float64) - self.centre[0]
        ry = np.asarray(qy, dtype=np.float64) - self.centre[1]
        wx = self.offset[0] + self.scale[0] * rx - self.rotation * ry
        wy = self.offset[1] + self.scale[1] * ry + self.rotation * rx
        for m in range(self.amplitude.shape[1]):
            kx, ky = self.wavenumber[0, m], self.wavenumber[1, m]
            wx = wx + self.amplitude[0, m] * np.cos(kx[0] * rx + kx[1] * ry + self.phase[0, m])
            wy = wy + self.amplitude[1, m] * np.cos(ky[0] * rx + ky[1] * ry + self.phase[1, m])
        return wx, wy

    def true_displacement(self, px, py, iterations=3, guess=None):
        """D(P) = Q - P with M(Q) = P, by fixed-point iteration.

        Each iteration shrinks the error by the warp gradient (below 1e-3), so three
        iterations from Q = P leave less than 1e-7 px for a 60 px displacement, and one
        iteration from a guess within 1e-4 px leaves less than 1e-7 px.
        """
        px, py = np.broadcast_arrays(np.asarray(px, dtype=np.float64),
                                     np.asarray(py, dtype=np.float64))
        if guess is None:
            qx, qy = px.copy(), py.copy()
        else:
            qx, qy = px + guess[0], py + guess[1]
        for _ in range(iterations):
            wx, wy = self.forward(qx, qy)
            qx, qy = px - wx, py - wy
        return qx - px, qy - py

    def true_displacement_mesh(self, xs, ys, axis, step=16):
        """True displacement on a mesh, solved in full every step pixels along axis."""
        count = (len(xs), len(ys))[1 - axis]
        coarse = np.unique(np.append(np.arange(0, count, step), count - 1))
        mesh_x, mesh_y = (xs[coarse], ys) if axis == 1 else (xs, ys[coarse])
        cx, cy = self.true_displacement(mesh_x[None, :], mesh_y[:, None])

        # interpolate along axis, then refine once
        fine = np.arange(count)
        upper = np.clip(np.searchsorted(coarse, fine, side="right"), 1, len(coarse) - 1)
        lower = upper - 1
        weight = (fine - coarse[lower]) / (coarse[upper] - coarse[lower])
        if axis == 1:
            guess = [c[:, lower] * (1 - weight) + c[:, upper] * weight for c in (cx, cy)]
        else:
            guess = [c[lower, :] * (1 - weight[:, None]) + c[upper, :] * weight[:, None]
                     for c in (cx, cy)]
        return self.true_displacement(xs[None, :], ys[:, None], iterations=1, guess=guess)


def make_warp(rng, profile, centre, size):
    offset = rng.uniform(-profile["offset"], profile["offset"], 2)
    scale = rng.uniform(-1, 1, 2) * profile["scale_ppm"] * 1e-6
    rotation = rng.uniform(-1, 1) * profile["rotation_urad"] * 1e-6
    modes = profile["modes"]
    amplitude = rng.uniform(*profile["amplitude"], (2, modes))
    wavelength = rng.uniform(*profile["wavelength"], (2, modes)) * size
    direction = rng.uniform(0, 2 * np.pi, (2, modes))
    k = 2 * np.pi / wavelength
    wavenumber = np.stack([k * np.cos(direction), k * np.sin(direction)], axis=-1)
    phase = rng.uniform(0, 2 * np.pi, (2, modes))
    return Warp(centre, offset, scale, rotation, amplitude, wavenumber, phase)


@dataclass
class Panel:
    origin: tuple
    size: tuple
    warp: Warp
    fiducials: Fiducials
    check_x: np.ndarray
    check_y: np.ndarray


def design_grid(rng, origin, size, count):
    side = int(np.ceil(np.sqrt(count)))
    cell_x = size[0] / side
    cell_y = size[1] / side
    gy, gx = np.mgrid[0:side, 0:side]
    gx, gy = gx.ravel(), gy.ravel()

    # leave out cells spread over the panel when the count is not a square
    if side * side > count:
        keep = np.sort(rng.choice(side * side, count, replace=False))
        gx, gy = gx[keep], gy[keep]
    qx = origin[0] + (gx + 0.5 + rng.uniform(-JITTER, JITTER, count)) * cell_x
    qy = origin[1] + (gy + 0.5 + rng.uniform(-JITTER, JITTER, count)) * cell_y
    return qx, qy


def measure(rng, warp, qx, qy, noise=NOISE_RMS):
    wx, wy = warp.forward(qx, qy)
    mx = qx + wx + rng.normal(0, noise, len(qx))
    my = qy + wy + rng.normal(0, noise, len(qy))
    xm = np.rint(mx).astype(np.int64)
    ym = np.rint(my).astype(np.int64)
    dx = np.clip(np.rint((qx - mx) * 256), -32768, 32767).astype(np.int64)
    dy = np.clip(np.rint((qy - my) * 256), -32768, 32767).astype(np.int64)
    return Fiducials(xm, ym, dx, dy)


def make_panel(rng, profile, origin, fiducial_count, check_count, size=None, warp_size=None):
    size = size or (profile["size"], profile["size"])
    centre = (origin[0] + size[0] / 2, origin[1] + size[1] / 2)
    warp = make_warp(rng, profile, centre, warp_size or max(size))
    qx, qy = design_grid(rng, origin, size, fiducial_count)
    fids = measure(rng, warp, qx, qy)
    check_x = rng.integers(origin[0], origin[0] + size[0], check_count)
    check_y = rng.integers(origin[1], origin[1] + size[1], check_count)
    return Panel(origin, size, warp, fids, check_x, check_y)
