# Testbench cases

import json
import os

import numpy as np

from . import blend, frames
from .fit import Fiducials, Grid, coef_words, fit
from .panel import make_panel

CASES = ("full_seams", "reject_residual", "window_limit", "reject_few", "degenerate",
         "window_edge")
SEED = 2024
STRIPE_NUMBER = 7
SEQ_START = (0x1000, 0x2000)
SHORT_STRIPE = 16
ENGINE_MACS = frames.engine_macs()

# Bench panels vary far more across a stripe than real ones, so that the lanes see
# a spread of source offsets and visible seams.
BENCH_PROFILE = {"size": 6000, "scale_ppm": 3000.0, "rotation_urad": 3000.0, "offset": 50.0,
                 "modes": 3, "amplitude": (0.5, 1.5), "wavelength": (1.0, 2.0)}


def hex_word(value, digits):
    return f"{value & ((1 << (4 * digits)) - 1):0{digits}x}"


def source_pattern(rng, lines):
    """Full source stripe, columns -64 to 4,159: a ruled grid, rings, a checkerboard and noise."""
    y, x = np.mgrid[0:lines, -blend.OVERLAP:blend.STRIPE_WIDTH + blend.OVERLAP]
    image = ((x % 64) == 0) | ((y % 32) == 0)
    image |= ((x + 2 * y) % 97) < 3
    ring = np.hypot((x % 256) - 128, (y % 160) - 80)
    image |= (ring.astype(np.int64) % 24) < 2
    board = ((x // 8 + y // 8) % 2 == 0) & ((x // 512) % 2 == 1) & ((y // 64) % 2 == 0)
    image ^= board
    image ^= rng.random(image.shape) < 0.02
    return image.astype(np.uint8)


def half_stripes(image):
    width = blend.SOURCE_WIDTH
    return image[:, :width], image[:, blend.HALF_WIDTH:blend.HALF_WIDTH + width]


def register_values(grid, stripe, count):
    margin = lambda value: 0x80000000 if value is None else value
    return {
        "GRID_NX": grid.nx, "GRID_NY": grid.ny, "ORIGIN_X": grid.origin_x,
        "ORIGIN_Y": grid.origin_y, "PITCH_X": grid.pitch_x, "PITCH_Y": grid.pitch_y,
        "SEAM_LOG2": grid.seam_log2, "MARGIN_X": margin(grid.margin_x),
        "MARGIN_Y": margin(grid.margin_y), "FID_MIN": grid.fid_min,
        "RESID_LIMIT": grid.resid_limit, "FID_COUNT": count,
        "STRIPE_NUMBER": STRIPE_NUMBER, "STRIPE_LINES": stripe.lines, "STRIPE_X0": stripe.x0,
        "STRIPE_Y0": stripe.y0, "SEQ_START_A": SEQ_START[0], "SEQ_START_B": SEQ_START[1],
    }


# case geometry

def seam_grid(**changes):
    values = dict(nx=6, ny=3, origin_x=2000, origin_y=3000, pitch_x=1000, pitch_y=512,
                  seam_log2=6, resid_limit=512)
    values.update(changes)
    return Grid(**values)


def case_full_seams(rng):
    grid = seam_grid()
    stripe = blend.Stripe(x0=grid.origin_x + 700, y0=grid.origin_y + grid.pitch_y - 150,
                          lines=300)
    panel = make_panel(rng, BENCH_PROFILE, (grid.origin_x, grid.origin_y), 64, 0,
                       size=(grid.nx * grid.pitch_x, grid.ny * grid.pitch_y))
    note = ("Column seams at stripe columns 300, 1,300, 2,300 and 3,300, row seam at line 150, "
            "bench warp profile.")
    return grid, stripe, panel.fiducials, note


def subset(fids, keep):
    return Fiducials(fids.xm[keep], fids.ym[keep], fids.dx[keep], fids.dy[keep])


def members(grid, fids, i, j):
    x_lo, y_lo = grid.x_lo(i), grid.y_lo(j)
    return np.nonzero((fids.xm >= x_lo - grid.mx) & (fids.xm < x_lo + grid.pitch_x + grid.mx)
                      & (fids.ym >= y_lo - grid.my) & (fids.ym < y_lo + grid.pitch_y + grid.my))[0]


def case_reject_residual(rng):
    grid = seam_grid(margin_x=250, margin_y=128)
    stripe = blend.Stripe(x0=grid.origin_x + 700, y0=grid.origin_y + grid.pitch_y - 8,
                          lines=SHORT_STRIPE)
    size = (grid.nx * grid.pitch_x, grid.ny * grid.pitch_y)
    fids = make_panel(rng, BENCH_PROFILE, (grid.origin_x, grid.origin_y), 64, 0,
                      size=size).fiducials
    target = (3, 1)
    x_lo, y_lo = grid.x_lo(target[0]), grid.y_lo(target[1])

    # thin the target zone to five members, keeping every zone fit
    inner = members(grid, fids, *target)
    reached_first = [f for f in inner if fids.xm[f] >= x_lo + grid.mx
                     and fids.ym[f] >= y_lo + grid.my and fids.xm[f] < x_lo + grid.pitch_x
                     and fids.ym[f] < y_lo + grid.pitch_y]
    if not reached_first:
        raise RuntimeError("no fiducial in the target zone")
    bad = reached_first[0]
    keep = np.ones(len(fids), dtype=bool)
    for f in inner:
        if f == bad:
            continue
        if len(members(grid, subset(fids, keep), *target)) <= 5:
            break
        keep[f] = False
        if not fit(grid, subset(fids, keep)).accepted:
            keep[f] = True
    bad = int(np.count_nonzero(keep[:bad]))
    fids = subset(fids, keep)
    base = fit(grid, fids)
    if not base.accepted:
        raise RuntimeError(f"reject_residual base panel rejected, code {base.code} "
                           f"zone {base.zone}")

    # move one member by 3 px
    dx = fids.dx.copy()
    dx[bad] += 3 * 256
    fids = Fiducials(fids.xm, fids.ym, dx, fids.dy)
    result = fit(grid, fids)
    if result.code != 4 or result.zone != target:
        raise RuntimeError(f"reject_residual gives code {result.code} at zone {result.zone}")
    count = len(members(grid, fids, *target))
    note = (f"Fiducial {bad} moved by +3 px in x, zone {target} thinned to {count} members, "
            f"margins 250 and 128 px.")
    return grid, stripe, fids, note


def case_window_limit(rng):
    grid = Grid(nx=8, ny=1, origin_x=1000, origin_y=1000, pitch_x=512, pitch_y=512,
                seam_log2=7, margin_x=0, margin_y=0)
    stripe = blend.Stripe(x0=grid.origin_x, y0=grid.origin_y + 100, lines=SHORT_STRIPE)
    xm, ym, dx = [], [], []
    for i in range(grid.nx):
        for fy in (64, 256, 448):
            for fx in (64, 256, 448):
                xm.append(grid.x_lo(i) + fx)
                ym.append(grid.y_lo(0) + fy)
                if i == 2:
                    dx.append(round(256 * (38.4 + 0.05 * fx)))
                else:
                    dx.append(64 * 256)
    fids = Fiducials(xm, ym, dx, [0] * len(xm))
    note = ("Zone (2, 0) runs from 38.4 px to 64 px in x across its width, every other zone "
            "sits at 64 px. B = 128.")
    return grid, stripe, fids, note


def case_window_edge(rng):
    grid = Grid(nx=8, ny=1, origin_x=1000, origin_y=1000, pitch_x=512, pitch_y=512,
                seam_log2=7, margin_x=0, margin_y=0)
    stripe = blend.Stripe(x0=grid.origin_x, y0=grid.origin_y + 200, lines=128)
    xm, ym, dx, dy = [], [], [], []
    for i in range(grid.nx):
        sign = 1 if i % 2 == 0 else -1
        for fy in (64, 256, 448):
            for fx in (64, 256, 448):
                xm.append(grid.x_lo(i) + fx)
                ym.append(grid.y_lo(0) + fy)
                dx.append(sign * 64 * 256)
                dy.append(-sign * 64 * 256)
    fids = Fiducials(xm, ym, dx, dy)
    note = ("Zones alternate between (+64, -64) px and (-64, +64) px, B = 128, so the "
            "lanes read the whole window.")
    return grid, stripe, fids, note


def case_reject_few(rng):
    grid = seam_grid(margin_x=0, margin_y=0, fid_min=5)
    stripe = blend.Stripe(x0=grid.origin_x + 700, y0=grid.origin_y + 100, lines=SHORT_STRIPE)
    xm, ym = [], []
    for j in range(grid.ny):
        for i in range(grid.nx):
            spots = ((100, 60), (900, 60), (500, 256), (100, 450), (900, 450), (300, 300))
            if (i, j) == (4, 1):
                spots = spots[:4]
            for fx, fy in spots:
                xm.append(grid.x_lo(i) + fx + int(rng.integers(-20, 21)))
                ym.append(grid.y_lo(j) + fy + int(rng.integers(-20, 21)))
    count = len(xm)
    dx = np.rint(rng.normal(0, 0.1, count) * 256 + 5 * 256).astype(np.int64)
    dy = np.rint(rng.normal(0, 0.1, count) * 256 - 3 * 256).astype(np.int64)
    fids = Fiducials(xm, ym, dx, dy)
    note = "FID_MIN = 5, margins 0, zone (4, 1) has 4 fiducials."
    return grid, stripe, fids, note


def degenerate_zone():
    return Grid(nx=1, ny=1, origin_x=1000, origin_y=1000, pitch_x=4096, pitch_y=15000)


def case_degenerate(rng):
    grid = degenerate_zone()
    stripe = blend.Stripe(x0=grid.origin_x, y0=grid.origin_y + 7000, lines=SHORT_STRIPE)
    cx, cy = grid.cx(0), grid.cy(0)
    points = ((0, -7000), (20, 0), (0, 7000), (-15, 3500))
    fids = Fiducials([cx + p[0] for p in points], [cy + p[1] for p in points],
                     [512, 515, 509, 511], [-256, -250, -262, -255])
    note = "Fiducials at (0, -7000), (20, 0), (0, 7000) and (-15, 3500) from the zone centre."
    return grid, stripe, fids, note


BUILDERS = {"full_seams": case_full_seams, "reject_residual": case_reject_residual,
            "window_limit": case_window_limit, "reject_few": case_reject_few,
            "degenerate": case_degenerate, "window_edge": case_window_edge}


# output files

def write_svh(path, name, params, registers):
    lines = [f"// {name} case parameters", ""]
    lines.append(f'localparam string CASE_NAME = "{name}";')
    for key, value in params.items():
        if isinstance(value, bool):
            value = int(value)
        if isinstance(value, int):
            lines.append(f"localparam longint CASE_{key.upper()} = {value};")
    names = list(registers)[::-1]
    count = len(names)
    addresses = ", ".join(f"16'h{frames.REGISTERS[n]:04x}" for n in names)
    values = ", ".join(f"32'h{registers[n] & 0xFFFFFFFF:08x}" for n in names)
    lines.append(f"localparam int CASE_REG_COUNT = {count};")
    lines.append("// register n is CASE_REG_ADDR[16*n +: 16] and CASE_REG_DATA[32*n +: 32]")
    lines.append(f"localparam logic [{16 * count - 1}:0] CASE_REG_ADDR = {{{addresses}}};")
    lines.append(f"localparam logic [{32 * count - 1}:0] CASE_REG_DATA = {{{values}}};")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def json_ready(info):
    out = {}
    for key, value in info.items():
        if isinstance(value, tuple):
            value = list(value)
        out[key] = value
    return out


def build_case(name, out_dir, log=print):
    rng = np.random.default_rng(np.random.SeedSequence([SEED, CASES.index(name)]))
    grid, stripe, fids, note = BUILDERS[name](rng)
    stripe.check(grid)
    folder = os.path.join(out_dir, name)
    os.makedirs(folder, exist_ok=True)
    for stale in os.listdir(folder):
        os.remove(os.path.join(folder, stale))

    # run the fit
    result = fit(grid, fids)
    log(f"{name}: fit {'accepted' if result.accepted else 'rejected'}, code {result.code}, "
        f"zone {result.zone}, detail {result.detail}")
    with open(os.path.join(folder, "fit.json"), "w") as handle:
        zones = [json_ready(z) for z in result.zones]
        json.dump({"fit_status": result.fit_status, "fit_detail": result.detail,
                   "zones": zones}, handle, indent=1, default=str)
        handle.write("\n")
    with open(os.path.join(folder, "coef.hex"), "w") as handle:
        for j in range(grid.ny):
            for i in range(grid.nx):
                if (i, j) in result.coef:
                    words = coef_words(result.coef[(i, j)])[:6]
                    handle.write(" ".join(hex_word(w, 8) for w in words) + "\n")

    # build the source and stripe frames
    image = source_pattern(rng, stripe.lines)
    source_a, source_b = half_stripes(image)
    stripe_a = frames.stripe_frames(source_a, STRIPE_NUMBER, SEQ_START[0], 0,
                                    ENGINE_MACS[0], frames.HOST_MACS[0])
    stripe_b = frames.stripe_frames(source_b, STRIPE_NUMBER, SEQ_START[1], 1,
                                    ENGINE_MACS[1], frames.HOST_MACS[1])
    frames.write_wire_file(os.path.join(folder, "stripe_a.hex"), stripe_a)
    frames.write_wire_file(os.path.join(folder, "stripe_b.hex"), stripe_b)
    for link, source in (("a", source_a), ("b", source_b)):
        with open(os.path.join(folder, f"source_{link}.hex"), "w") as handle:
            for row in np.packbits(source, axis=1, bitorder="big"):
                handle.write(row.tobytes().hex() + "\n")

    # build the register phases on link A
    port = frames.HostPort(0, ENGINE_MACS[0], frames.HOST_MACS[0])
    registers = register_values(grid, stripe, len(fids))
    config = port.write(frames.FIDUCIAL_TABLE, fids.table_words()) if len(fids) else []
    config += port.write(frames.REGISTERS["GRID_NX"],
                         [registers[n] for n in list(registers)[:12]])
    config += port.write(frames.REGISTERS["STRIPE_NUMBER"],
                         [registers[n] for n in list(registers)[12:]])
    fit_start = port.command("FIT_START")
    readback_words = [result.fit_status, result.detail]
    readback = port.read(frames.REGISTERS["FIT_STATUS"], 2)
    if result.accepted:
        for j in range(grid.ny):
            readback += port.read(frames.COEF_STORE + 8 * (j * 20), 8 * grid.nx)
            for i in range(grid.nx):
                readback_words += coef_words(result.coef[(i, j)])
    phases = {"config": config, "fit_start": fit_start, "readback": readback}
    phases["open"] = port.command("OPEN")
    phases["arm"] = port.command("ARM")
    for phase, items in phases.items():
        frames.write_wire_file(os.path.join(folder, f"reg_{phase}.hex"), items)
    with open(os.path.join(folder, "readback.hex"), "w") as handle:
        handle.write("".join(hex_word(w, 8) + "\n" for w in readback_words))

    params = {
        "grid_nx": grid.nx, "grid_ny": grid.ny, "origin_x": grid.origin_x,
        "origin_y": grid.origin_y, "pitch_x": grid.pitch_x, "pitch_y": grid.pitch_y,
        "seam_log2": grid.seam_log2, "margin_x": grid.mx, "margin_y": grid.my,
        "fid_min": grid.fid_min, "resid_limit": grid.resid_limit, "fid_count": len(fids),
        "stripe_number": STRIPE_NUMBER, "stripe_lines": stripe.lines, "stripe_x0": stripe.x0,
        "stripe_y0": stripe.y0, "seq_start_a": SEQ_START[0], "seq_start_b": SEQ_START[1],
        "frames_a": len(stripe_a), "frames_b": len(stripe_b),
        "accepted": result.accepted, "fit_status": result.fit_status,
        "fit_detail": result.detail, "reject_code": result.code,
        "reject_zone_x": result.zone[0], "reject_zone_y": result.zone[1],
        "arm_refuse": 0 if result.accepted else 3,
    }
    for phase, items in phases.items():
        params[f"reg_{phase}_frames"] = len(items)
    params["readback_words"] = len(readback_words)
    params.update(rx_min=0, rx_max=0, ry_min=0, ry_max=0)

    # write descriptors and the exposed bitmap
    if result.accepted:
        table = result.coef_array(grid)
        desc = blend.stripe_descriptors(grid, table, stripe)
        with open(os.path.join(folder, "descriptors.hex"), "w") as handle:
            widths = (8, 6, 8, 6, 8, 6, 8, 6, 3)
            for y in range(stripe.lines):
                for k in range(blend.LANES):
                    handle.write(" ".join(hex_word(int(desc[key][y, k]), w)
                                          for key, w in zip(blend.FIELDS, widths)) + "\n")
        bitmap = blend.exposed_bitmap(grid, table, stripe, source_a, source_b, desc)
        packed = np.packbits(bitmap, axis=1, bitorder="big")
        with open(os.path.join(folder, "bitmap.hex"), "w") as handle:
            for row in packed:
                handle.write(row.tobytes().hex() + "\n")
        dx, dy = blend.stripe_displacement(grid, table, stripe, desc)
        rx, ry = blend.round_pixel(dx), blend.round_pixel(dy)
        params.update(rx_min=int(rx.min()), rx_max=int(rx.max()), ry_min=int(ry.min()),
                      ry_max=int(ry.max()))

        # check a few lines against the exact path
        probe = sorted({0, stripe.lines // 2, stripe.lines - 1})
        for y in probe:
            for k in range(blend.LANES):
                ref = blend.descriptor_exact(grid, result.coef, stripe.y0 + y,
                                             stripe.x0 + 256 * k)
                if any(int(desc[key][y, k]) != ref[key] for key in blend.FIELDS):
                    raise RuntimeError(f"{name}: descriptor mismatch at line {y} lane {k}")
            exact = blend.exposed_line_exact(grid, result.coef, stripe, y, source_a, source_b)
            if not np.array_equal(exact, bitmap[y]):
                raise RuntimeError(f"{name}: bitmap mismatch at line {y}")
        log(f"{name}: r_x {params['rx_min']} to {params['rx_max']}, "
            f"r_y {params['ry_min']} to {params['ry_max']}, exact path agrees on lines {probe}")

    with open(os.path.join(folder, "case.json"), "w") as handle:
        json.dump({"name": name, "note": note, "params": params, "registers": registers},
                  handle, indent=1)
        handle.write("\n")
    write_svh(os.path.join(folder, "case.svh"), name, params, registers)
    size = sum(os.path.getsize(os.path.join(folder, f)) for f in os.listdir(folder))
    log(f"{name}: {len(os.listdir(folder))} files, {size / 1e6:.2f} MB")
    return result


def main(args):
    names = list(CASES) if args.all else args.cases
    if not names:
        raise SystemExit("name a case or give --all")
    failures = 0
    for name in names:
        if name not in BUILDERS:
            print(f"FAIL unknown case {name}")
            failures += 1
            continue
        try:
            build_case(name, args.out)
        except (RuntimeError, ValueError) as error:
            print(f"FAIL {name}: {error}")
            failures += 1
    print("stimulus " + ("PASS" if failures == 0 else f"FAIL ({failures})"))
    return 0 if failures == 0 else 1
