# Acceptance runs

import json
import time

import numpy as np

from . import blend
from .fit import Grid, fit
from .panel import PROFILES, make_panel

ORIGIN = (1000, 1000)
LAND_LIMIT = 0.5
STEP_LIMIT = 0.25
PASS_FRACTION = 0.95
CHUNK = 4096


class Layout:
    """Stripes tile the grid from its left edge, the last one set back to end on the grid edge."""

    def __init__(self, grid, width):
        self.grid = grid
        self.width = width
        self.count = -(-width // blend.STRIPE_WIDTH)

    def stripe_x0(self, x):
        index = np.minimum((x - self.grid.origin_x) // blend.STRIPE_WIDTH, self.count - 1)
        return self.grid.origin_x + np.minimum(blend.STRIPE_WIDTH * index,
                                               self.width - blend.STRIPE_WIDTH)

    def displacement(self, grid, table, x, y):
        x, y = np.broadcast_arrays(np.asarray(x, dtype=np.int64), np.asarray(y, dtype=np.int64))
        x0 = self.stripe_x0(x)
        lane_x = x0 + blend.LANE_WIDTH * ((x - x0) // blend.LANE_WIDTH)
        n = (x - x0) % blend.LANE_WIDTH
        desc = blend.descriptors(grid, table, y, lane_x)
        return blend.pixels(grid, desc, n)

    def displacement_mesh(self, grid, table, xs, ys):
        """Displacement on the mesh of columns xs and lines ys, one descriptor per lane and line."""
        xs = np.asarray(xs, dtype=np.int64)
        ys = np.asarray(ys, dtype=np.int64)
        x0 = self.stripe_x0(xs)
        lane_x = x0 + blend.LANE_WIDTH * ((xs - x0) // blend.LANE_WIDTH)
        n = (xs - x0) % blend.LANE_WIDTH
        lanes, inverse = np.unique(lane_x, return_inverse=True)
        desc = blend.descriptors(grid, table, ys[:, None], lanes[None, :])
        wide = {key: value[:, inverse] for key, value in desc.items()}
        return blend.pixels(grid, wide, n[None, :])


def held_out_errors(layout, grid, table, panel):
    dx, dy = layout.displacement(grid, table, panel.check_x, panel.check_y)
    tx, ty = panel.warp.true_displacement(panel.check_x, panel.check_y)
    return dx / 256.0 - tx, dy / 256.0 - ty


def band_steps(layout, grids, table, panel, stride):
    """Largest seam step per grid over the column and row seam bands of grids[0]."""
    grid = grids[0]
    b = grid.seam
    height = grid.ny * grid.pitch_y
    width = grid.nx * grid.pitch_x

    # choose sampled lines and columns
    lines = set(range(grid.origin_y, grid.origin_y + height, stride))
    columns = set(range(grid.origin_x, grid.origin_x + width, stride))
    for j in range(1, grid.ny):
        lines.update(range(grid.y_lo(j) - b, grid.y_lo(j) + b))
    for i in range(1, grid.nx):
        columns.update(range(grid.x_lo(i) - b, grid.x_lo(i) + b))
    lines = np.array(sorted(lines), dtype=np.int64)
    columns = np.array(sorted(columns), dtype=np.int64)

    worst = [0.0] * len(grids)
    pairs = 0
    seams = [("x", grid.x_lo(i)) for i in range(1, grid.nx)]
    seams += [("y", grid.y_lo(j)) for j in range(1, grid.ny)]
    for direction, edge in seams:
        band = np.arange(edge - b, edge + b, dtype=np.int64)
        across = lines if direction == "x" else columns
        axis = 1 if direction == "x" else 0
        for start in range(0, len(across), CHUNK):
            part = across[start:start + CHUNK]
            xs, ys = (band, part) if direction == "x" else (part, band)
            tx, ty = panel.warp.true_displacement_mesh(xs, ys, axis)
            true_step = (np.diff(tx, axis=axis), np.diff(ty, axis=axis))
            pairs += true_step[0].size
            for index, config in enumerate(grids):
                dx, dy = layout.displacement_mesh(config, table, xs, ys)
                for d, t in zip((dx, dy), true_step):
                    step = np.abs(np.diff(d, axis=axis) / 256.0 - t).max()
                    worst[index] = max(worst[index], float(step))
    return worst, pairs


def percentile_95(values):
    """95th percentile, or None when rejected panels (infinite errors) reach it."""
    if np.isfinite(values).all():
        return float(np.percentile(values, 95))
    value = float(np.percentile(values, 95, method="higher"))
    return value if np.isfinite(value) else None


def run(grid_size, fiducials, panels, seed, profile_name, checks, stride, fault=False, log=print):
    profile = PROFILES[profile_name]
    size = profile["size"]
    pitch = size // grid_size
    if pitch * grid_size != size:
        raise ValueError("panel size is not a whole number of zones")
    grid = Grid(nx=grid_size, ny=grid_size, origin_x=ORIGIN[0], origin_y=ORIGIN[1],
                pitch_x=pitch, pitch_y=pitch, seam_log2=6, resid_limit=256)
    hard = grid.with_seam(0)
    layout = Layout(grid, grid_size * pitch)
    log(f"grid {grid_size} x {grid_size}, pitch {pitch} px, B {grid.seam}, "
        f"margin {grid.mx} px, RESID_LIMIT {grid.resid_limit}, profile {profile_name}")

    errors = []
    records = []
    rejected = 0
    worst_step = 0.0
    worst_hard = 0.0
    pairs_total = 0
    start = time.time()
    for index in range(panels):
        rng = np.random.default_rng(np.random.SeedSequence([seed, index]))
        panel = make_panel(rng, profile, ORIGIN, fiducials, checks)
        result = fit(grid, panel.fiducials)
        record = {"panel": index, "accepted": result.accepted}
        if not result.accepted:
            rejected += 1
            record.update(code=result.code, zone=list(result.zone), detail=result.detail)
            errors.append(np.full((checks, 2), np.inf))
            log(f"panel {index:3d} rejected, code {result.code} zone {result.zone} "
                f"detail {result.detail}")
            records.append(record)
            continue

        table = result.coef_array(grid)
        if fault:
            sign = 1 - 2 * ((np.arange(grid.nx)[None, :] + np.arange(grid.ny)[:, None]) % 2)
            table[:, :, 0] += sign * (40 << 24)
        ex, ey = held_out_errors(layout, grid, table, panel)
        error = np.stack([ex, ey], axis=1)
        errors.append(error)
        (step, step_hard), pairs = band_steps(layout, [grid, hard], table, panel, stride)
        pairs_total += pairs
        worst_step = max(worst_step, step)
        worst_hard = max(worst_hard, step_hard)
        per_point = np.abs(error).max(axis=1)
        landed = float(np.mean(per_point <= LAND_LIMIT))
        worst = int(np.argmax(per_point))
        record.update(landed=landed, worst=float(per_point.max()),
                      worst_at=[int(panel.check_x[worst]), int(panel.check_y[worst])],
                      p95=float(np.percentile(per_point, 95)), step=step, step_b1=step_hard,
                      pairs=pairs)
        records.append(record)
        log(f"panel {index:3d} landed {100 * landed:6.2f} %, worst {per_point.max():.3f} px, "
            f"step {step:.4f} px (B = 1: {step_hard:.4f} px), {time.time() - start:.0f} s")

    per_point = np.abs(np.concatenate(errors)).max(axis=1)
    finite = per_point[np.isfinite(per_point)]
    summary = {
        "grid": grid_size, "pitch": pitch, "panel_size": size, "profile": profile_name,
        "fiducials": fiducials, "panels": panels, "seed": seed, "checks_per_panel": checks,
        "seam_log2": grid.seam_log2, "margin": grid.mx, "resid_limit": grid.resid_limit,
        "sample_stride": stride,
        "rejected": rejected,
        "landed_fraction": float(np.mean(per_point <= LAND_LIMIT)),
        "worst_error": float(finite.max()) if finite.size else None,
        "p95_error": percentile_95(per_point),
        "rms_error": float(np.sqrt(np.mean(np.concatenate(
            [e for e in errors if np.isfinite(e).all()]) ** 2))) if finite.size else None,
        "worst_step": worst_step,
        "worst_step_b1": worst_hard,
        "step_pairs": pairs_total,
        "seconds": round(time.time() - start, 1),
        "panel_records": records,
    }
    summary["land_pass"] = summary["landed_fraction"] >= PASS_FRACTION
    summary["step_pass"] = rejected < panels and worst_step <= STEP_LIMIT
    return summary


def main(args):
    summary = run(args.grid, args.fiducials, args.panels, args.seed, args.profile,
                  args.checks, args.stride, args.fault)
    verdict = lambda ok: "PASS" if ok else "FAIL"
    print(f"landed {100 * summary['landed_fraction']:.2f} % of "
          f"{summary['panels'] * summary['checks_per_panel']} held-out points "
          f"(bar 95 %): {verdict(summary['land_pass'])}")
    if summary["worst_error"] is not None:
        p95 = summary["p95_error"]
        p95 = "in rejected panels" if p95 is None else f"{p95:.3f} px"
        print(f"worst error {summary['worst_error']:.3f} px in accepted panels, 95th percentile "
              f"{p95}, rms {summary['rms_error']:.3f} px")
    if summary["rejected"] < summary["panels"]:
        print(f"worst seam step {summary['worst_step']:.4f} px (bar 0.25 px): "
              f"{verdict(summary['step_pass'])}")
        print(f"worst seam step without blending (B = 1): {summary['worst_step_b1']:.4f} px")
    else:
        print("worst seam step: no accepted panel: FAIL")
    print(f"rejected panels {summary['rejected']}, {summary['seconds']} s")
    print("accept " + verdict(summary["land_pass"] and summary["step_pass"]))
    if args.out:
        with open(args.out, "w") as handle:
            json.dump(summary, handle, indent=1)
            handle.write("\n")
    return 0 if summary["land_pass"] and summary["step_pass"] else 1
