#!/usr/bin/env python3
# Fitter and blender test scripts

import argparse
import json
import os
import sys

import numpy as np

from ldimodel import blend
from ldimodel.fit import GRID_MAX, Fiducials, Grid, fit
from ldimodel.panel import PROFILES, make_panel

FID_BASE = 0x1000
COEF_BASE = 0x2000
COEF_END = 0x2C7F
CASES = ("full_seams", "reject_residual", "window_limit", "window_edge", "reject_few",
         "degenerate")
SETTINGS = ("nx", "ny", "origin_x", "origin_y", "pitch_x", "pitch_y", "seam_log2",
            "margin_x", "margin_y", "fid_min", "resid_limit", "fid_count")
REGISTERS = {0x0010: ("nx", "GRID_NX"), 0x0011: ("ny", "GRID_NY"),
             0x0012: ("origin_x", "ORIGIN_X"), 0x0013: ("origin_y", "ORIGIN_Y"),
             0x0014: ("pitch_x", "PITCH_X"), 0x0015: ("pitch_y", "PITCH_Y"),
             0x0016: ("seam_log2", "SEAM_LOG2"), 0x0017: ("margin_x", "MARGIN_X"),
             0x0018: ("margin_y", "MARGIN_Y"), 0x0019: ("fid_min", "FID_MIN"),
             0x001A: ("resid_limit", "RESID_LIMIT"), 0x001B: ("fid_count", "FID_COUNT"),
             0x0021: ("stripe_lines", "STRIPE_LINES"), 0x0022: ("stripe_x0", "STRIPE_X0"),
             0x0023: ("stripe_y0", "STRIPE_Y0")}
PLANTS = ("status", "detail", "coefficient", "sign", "busy_read", "busy_write",
          "address", "fid_min", "margin", "refit", "descriptor", "band", "lane_count",
          "syntax", "refit_store")


class Script:
    """One testbench command script, written one command a line."""

    def __init__(self, name, plant):
        self.name = name
        self.plant = plant
        self.lines = []

    def add(self, *words):
        self.lines.append(" ".join(str(w) for w in words))

    def note(self, text):
        self.add("note", text.replace(" ", "_"))

    def settings(self, values):
        for name, value in values.items():
            self.add("set", name, f"{value & 0xFFFFFFFF:x}")

    def write(self, address, data, status=0):
        self.add("write", f"{address:x}", f"{data & 0xFFFFFFFF:x}", status)

    def read(self, address, data, status=0):
        self.add("read", f"{address:x}", f"{data & 0xFFFFFFFF:x}", status)

    def probe(self, address, status):
        self.add("probe", f"{address:x}", status)

    def save(self, folder):
        if self.plant == "syntax" and self.name in ("bus", "blend_window_edge"):
            # cut the first command of each kind short, add unknown words, leave out the end
            for kind in ("read", "write", "probe", "set", "result", "busy", "status", "desc",
                         "line"):
                found = [n for n, text in enumerate(self.lines) if text.startswith(kind + " ")]
                if found:
                    cut = found[-1] if kind == "line" else found[0]
                    keep = 1 if kind in ("busy", "status") else 2
                    self.lines[cut] = " ".join(self.lines[cut].split()[:keep])
            self.lines.insert(1, "frobnicate 1")
            self.lines.insert(1, "set frobnication 1")
        else:
            self.add("end")
        path = os.path.join(folder, self.name + ".txt")
        with open(path, "w") as handle:
            handle.write("\n".join(self.lines) + "\n")
        return path


# register values of a model grid

def grid_settings(grid, count, margins=None):
    margin_x, margin_y = margins or (
        0x80000000 if grid.margin_x is None else grid.margin_x,
        0x80000000 if grid.margin_y is None else grid.margin_y)
    return {"nx": grid.nx, "ny": grid.ny, "origin_x": grid.origin_x,
            "origin_y": grid.origin_y, "pitch_x": grid.pitch_x, "pitch_y": grid.pitch_y,
            "seam_log2": grid.seam_log2, "margin_x": margin_x, "margin_y": margin_y,
            "fid_min": grid.fid_min, "resid_limit": grid.resid_limit, "fid_count": count}


def grid_from_settings(values):
    margin = lambda value: None if value & 0x80000000 else value & 0x7FFF
    return Grid(nx=values["nx"], ny=values["ny"], origin_x=values["origin_x"],
                origin_y=values["origin_y"], pitch_x=values["pitch_x"],
                pitch_y=values["pitch_y"], seam_log2=values["seam_log2"],
                margin_x=margin(values["margin_x"]), margin_y=margin(values["margin_y"]),
                fid_min=values["fid_min"], resid_limit=values["resid_limit"])


# case folder reader

def wire_frames(path):
    frames = []
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.strip()
            if not text:
                continue
            raw = bytes.fromhex(text)
            if len(raw) != 8 + 1518 or raw[:8] != b"\x55" * 7 + b"\xd5":
                raise ValueError(f"{path}:{number}: not a wire frame")
            frames.append(raw[8:])
    return frames


def register_writes(path):
    writes = []
    for frame in wire_frames(path):
        if int.from_bytes(frame[12:14], "big") != 0x88B5:
            raise ValueError(f"{path}: EtherType is not 0x88B5")
        payload = frame[14:14 + 1500]
        if int.from_bytes(payload[0:2], "big") != 0x4C44 or payload[3] != 0x02:
            raise ValueError(f"{path}: not a register write")
        first = int.from_bytes(payload[12:16], "big")
        count = int.from_bytes(payload[16:18], "big")
        for n in range(count):
            word = int.from_bytes(payload[32 + 4 * n:36 + 4 * n], "big")
            writes.append((first + n, word))
    return writes


def read_case(folder):
    with open(os.path.join(folder, "case.json")) as handle:
        case = json.load(handle)
    writes = register_writes(os.path.join(folder, "reg_config.hex"))
    table = {}
    values = {}
    for address, word in writes:
        if FID_BASE <= address < FID_BASE + 4096:
            table[address - FID_BASE] = word
        elif address in REGISTERS:
            name, title = REGISTERS[address]
            if case["registers"][title] != word:
                raise RuntimeError(f"{folder}: {title} differs between case.json and reg_config.hex")
            values[name] = word
    entries = max(table) // 4 + 1 if table else 0
    sign = lambda word: word - 0x10000 if word & 0x8000 else word
    fids = Fiducials([table.get(4 * f, 0) & 0xFFFFF for f in range(entries)],
                     [table.get(4 * f + 1, 0) & 0xFFFFF for f in range(entries)],
                     [sign(table.get(4 * f + 2, 0) & 0xFFFF) for f in range(entries)],
                     [sign(table.get(4 * f + 2, 0) >> 16) for f in range(entries)])
    coefs = []
    with open(os.path.join(folder, "coef.hex")) as handle:
        for text in handle:
            if text.strip():
                coefs.append([int(word, 16) for word in text.split()])
    descriptors = None
    path = os.path.join(folder, "descriptors.hex")
    if os.path.exists(path):
        with open(path) as handle:
            descriptors = [text.split() for text in handle if text.strip()]
    return case, values, table, fids, coefs, descriptors


# common steps

def load_table(script, fids):
    script.note(f"write {len(fids)} fiducials")
    for f, word in enumerate(fids.table_words()):
        if f % 4 != 3:
            script.write(FID_BASE + f, word)


def expect_result(script, result, plant=None):
    status = 2 if result.accepted else 3
    reason = 0 if result.accepted else result.code
    column, row = (0, 0) if result.accepted else result.zone
    detail = result.detail if not result.accepted else 0
    if plant == "status":
        reason ^= 1
    if plant == "detail":
        detail += 1
    script.add("result", status, reason, column, row, f"{detail:x}")


def coef_address(i, j, word=0):
    return COEF_BASE + 8 * (j * GRID_MAX + i) + word


def expect_store(script, grid, coef, plant=None):
    script.note(f"read {len(coef)} zones of coefficients")
    first = True
    for j in range(grid.ny):
        for i in range(grid.nx):
            if (i, j) not in coef:
                continue
            words = [c & 0xFFFFFFFF for c in coef[(i, j)]] + [0, 0]
            if first and plant == "coefficient":
                words[0] ^= 1
            if plant == "sign":
                words = [w & 0x00FFFFFF if k in (1, 2, 4, 5) else w for k, w in enumerate(words)]
            first = False
            for word, value in enumerate(words):
                script.read(coef_address(i, j, word), value)


def run_fit(script, grid, fids, count, plant=None, margins=None):
    script.settings(grid_settings(grid, count, margins))
    result = fit(grid, fids, count)
    script.add("start")
    script.add("status", 1)
    script.add("wait")
    expect_result(script, result, plant)
    return result


# tests

def test_case(name, folder, plant):
    script = Script("case_" + name, plant)
    case, values, table, fids, coefs, _ = read_case(folder)
    params = case["params"]
    grid = grid_from_settings(values)
    result = fit(grid, fids, values["fid_count"])

    # check the model against the case folder
    if result.fit_status != params["fit_status"] or result.detail != params["fit_detail"]:
        raise RuntimeError(f"{name}: model result differs from case.json")
    rows = [[c & 0xFFFFFFFF for c in result.coef[key]]
            for key in sorted(result.coef, key=lambda k: (k[1], k[0]))]
    if rows != coefs:
        raise RuntimeError(f"{name}: model coefficients differ from coef.hex")

    script.note(f"case {name}")
    script.settings({k: values[k] for k in SETTINGS})
    script.note(f"write {len(table)} table words")
    for address in sorted(table):
        script.write(FID_BASE + address, table[address])
    script.add("start")
    script.add("status", 1)
    script.add("wait")

    # expected result from case.json
    status = params["fit_status"]
    reason = params["reject_code"]
    detail = params["fit_detail"]
    if plant == "status":
        reason ^= 1
    if plant == "detail":
        detail += 1
    script.add("result", status & 3, reason, params["reject_zone_x"], params["reject_zone_y"],
               f"{detail:x}")

    # expected store from coef.hex, row-major over the zones that passed
    zones = [(i, j) for j in range(grid.ny) for i in range(grid.nx)][:len(coefs)]
    script.note(f"read {len(coefs)} zones of coefficients")
    for n, ((i, j), words) in enumerate(zip(zones, coefs)):
        words = words + [0, 0]
        if n == 0 and plant == "coefficient":
            words[0] ^= 1
        if plant == "sign":
            words = [w & 0x00FFFFFF if k in (1, 2, 4, 5) else w for k, w in enumerate(words)]
        for word, value in enumerate(words):
            script.read(coef_address(i, j, word), value)
    return script


def test_panel(size, seed, plant):
    script = Script(f"panel{size}", plant)
    profile = PROFILES["pcb"]
    pitch = profile["size"] // size
    grid = Grid(nx=size, ny=size, origin_x=1000, origin_y=1000, pitch_x=pitch, pitch_y=pitch,
                seam_log2=6, resid_limit=256)
    rng = np.random.default_rng(np.random.SeedSequence([seed, 0]))
    panel = make_panel(rng, profile, (1000, 1000), 1024, 0)
    script.note(f"panel {size}x{size} pitch {pitch} seed {seed}")
    load_table(script, panel.fiducials)
    result = run_fit(script, grid, panel.fiducials, 1024, plant)
    expect_store(script, grid, result.coef, plant)
    return script, result


def test_bus(folder, plant):
    script = Script("bus", plant)
    _, values, _, fids, _, _ = read_case(folder)
    grid = grid_from_settings(values)
    count = values["fid_count"]
    script.note("reserved bits of the fiducial table")
    load_table(script, fids)
    script.write(FID_BASE + 3, 0xFFFFFFFF)
    script.read(FID_BASE + 3, 0)
    script.write(FID_BASE + 4 * count, 0xFFF12345)
    script.write(FID_BASE + 4 * count + 1, 0xABC6789A)
    script.read(FID_BASE + 4 * count, 0x12345)
    script.read(FID_BASE + 4 * count + 1, 0x6789A)
    script.read(FID_BASE + 0xFFF, 0)
    for f in (0, count - 1):
        for word in range(3):
            script.read(FID_BASE + 4 * f + word, fids.table_words()[4 * f + word])

    # requests while the fit runs
    script.note("requests while the fit runs")
    script.settings(grid_settings(grid, count))
    script.add("start")
    script.add("status", 1)
    script.read(COEF_BASE, 0, 2 if plant != "busy_read" else 0)
    script.read(COEF_END, 0, 2)
    script.write(FID_BASE, fids.xm[0] + 1, 2 if plant != "busy_write" else 0)
    script.write(FID_BASE + 2, 0x7FFF7FFF, 2)
    script.read(FID_BASE + 1, int(fids.ym[0]))
    script.add("busy", 1)
    script.add("wait")
    result = fit(grid, fids, count)
    expect_result(script, result)
    script.read(FID_BASE, int(fids.xm[0]))
    script.read(FID_BASE + 2, fids.table_words()[2])
    expect_store(script, grid, result.coef)

    # address errors in the coefficient area
    script.note("addresses outside the coefficient store")
    edge = 1 if plant != "address" else 0
    for address in (COEF_END + 1, 0x2CFF, 0x2D00, 0x2FFF):
        script.probe(address, edge)
    script.read(COEF_END, 0)
    script.probe(COEF_END - 7, 0)
    return script


def bench_fiducials(rng, grid, count, extra=0, boundary=True):
    """Fiducials of a mild affine warp with 0.1 px noise, plus fiducials on every member boundary."""
    x_lo, x_hi = grid.origin_x - grid.mx, grid.origin_x + grid.nx * grid.pitch_x + grid.mx
    y_lo, y_hi = grid.origin_y - grid.my, grid.origin_y + grid.ny * grid.pitch_y + grid.my
    xm = list(rng.integers(max(0, x_lo), x_hi, count))
    ym = list(rng.integers(max(0, y_lo), y_hi, count))

    # put pairs just inside and just outside every member boundary
    edges = []
    if boundary:
        for i in range(grid.nx):
            for x in (grid.x_lo(i) - grid.mx - 1, grid.x_lo(i) - grid.mx,
                      grid.x_lo(i) + grid.pitch_x + grid.mx - 1,
                      grid.x_lo(i) + grid.pitch_x + grid.mx):
                if x >= 0:
                    edges.append((x, int(rng.integers(grid.origin_y,
                                                      grid.origin_y + grid.ny * grid.pitch_y))))
        for j in range(grid.ny):
            for y in (grid.y_lo(j) - grid.my - 1, grid.y_lo(j) - grid.my,
                      grid.y_lo(j) + grid.pitch_y + grid.my - 1,
                      grid.y_lo(j) + grid.pitch_y + grid.my):
                if y >= 0:
                    edges.append((int(rng.integers(grid.origin_x,
                                                   grid.origin_x + grid.nx * grid.pitch_x)), y))
    xm += [e[0] for e in edges]
    ym += [e[1] for e in edges]
    xm = np.array(xm, dtype=np.int64)
    ym = np.array(ym, dtype=np.int64)
    cx = grid.origin_x + grid.nx * grid.pitch_x / 2
    cy = grid.origin_y + grid.ny * grid.pitch_y / 2
    px = 4.0 + 0.002 * (xm - cx) - 0.001 * (ym - cy) + rng.normal(0, 0.1, len(xm))
    py = -3.0 + 0.001 * (xm - cx) + 0.0015 * (ym - cy) + rng.normal(0, 0.1, len(xm))

    # boundary fiducials sit 3 px off, so that a wrong member test moves the fit
    px[count:] += 3.0
    py[count:] -= 3.0
    dx = np.rint(px * 256).astype(np.int64)
    dy = np.rint(py * 256).astype(np.int64)

    # entries past FID_COUNT are outliers that reject any zone they join
    if extra:
        xm = np.concatenate([xm, rng.integers(max(0, x_lo), x_hi, extra)])
        ym = np.concatenate([ym, rng.integers(max(0, y_lo), y_hi, extra)])
        dx = np.concatenate([dx, np.full(extra, 20000)])
        dy = np.concatenate([dy, np.full(extra, -20000)])
    return Fiducials(xm, ym, dx, dy), len(xm) - extra


def test_margins(plant):
    script = Script("margins", plant)
    rng = np.random.default_rng(7001)
    runs = (("margin 0", 0, 0), ("margin of a full pitch", 1024, 768),
            ("half pitch in x, 100 px in y", 0x80000123, 100))
    for label, margin_x, margin_y in runs:
        grid = grid_from_settings({"nx": 3, "ny": 2, "origin_x": 0, "origin_y": 200,
                                   "pitch_x": 1024, "pitch_y": 768, "seam_log2": 5,
                                   "margin_x": margin_x, "margin_y": margin_y, "fid_min": 4,
                                   "resid_limit": 3072, "fid_count": 0})
        fids, count = bench_fiducials(rng, grid, 160, extra=12)
        result = fit(grid, fids, count)
        if not result.accepted:
            raise RuntimeError(f"margins: model rejects the {label} panel")
        script.note(label)
        load_table(script, fids)
        run_fit(script, grid, fids, count, None, (margin_x, margin_y))
        coef = dict(result.coef)
        if plant == "margin" and label == "margin 0":
            # expect the fit of the other margin to show that the member test is seen
            other = fit(grid_from_settings({**grid_settings(grid, count), "margin_x": 1,
                                            "margin_y": 0}), fids, count)
            coef = dict(other.coef)
        expect_store(script, grid, coef)
    return script


def test_fid_min(plant):
    script = Script("fid_min", plant)
    grid_values = {"nx": 2, "ny": 1, "origin_x": 5000, "origin_y": 7000, "pitch_x": 1024,
                   "pitch_y": 1024, "seam_log2": 6, "margin_x": 0, "margin_y": 0,
                   "fid_min": 4, "resid_limit": 256, "fid_count": 0}

    # four spread fiducials in zone 0, three in zone 1, then a fourth for zone 1
    points = [(5100, 7100), (5900, 7150), (5150, 7900), (5880, 7870),
              (6200, 7200), (6900, 7300), (6500, 7950), (6950, 7800)]
    xm = np.array([p[0] for p in points])
    ym = np.array([p[1] for p in points])
    dx = np.rint((2.0 + 0.001 * (xm - 6000)) * 256).astype(np.int64)
    dy = np.rint((-1.0 + 0.002 * (ym - 7500)) * 256).astype(np.int64)
    fids = Fiducials(xm, ym, dx, dy)
    load_table(script, fids)
    for fid_min in (0, 1, 2, 3, 4, 5):
        grid = grid_from_settings({**grid_values, "fid_min": fid_min})
        result = fit(grid, fids, 7)
        want = (1, (1, 0), 3) if fid_min <= 4 else (1, (0, 0), 4)
        if (result.code, result.zone, result.detail) != want:
            raise RuntimeError(f"fid_min: model gives {result.code} for FID_MIN {fid_min}")
        script.note(f"FID_MIN {fid_min} with three members")
        run_fit(script, grid, fids, 7)
        if plant == "fid_min" and fid_min == 3:
            script.lines[-1] = "result 2 0 0 0 0"
    for fid_min in (0, 3):
        grid = grid_from_settings({**grid_values, "fid_min": fid_min})
        result = fit(grid, fids, 8)
        if not result.accepted:
            raise RuntimeError("fid_min: model rejects four members")
        script.note(f"FID_MIN {fid_min} with four members")
        run_fit(script, grid, fids, 8)
        expect_store(script, grid, result.coef)
    return script


def test_refit(folder, plant):
    script = Script("refit", plant)
    _, values, _, fids, _, _ = read_case(folder)
    count = values["fid_count"]
    strict = grid_from_settings(values)
    loose = grid_from_settings({**values, "resid_limit": 2048})
    first = fit(strict, fids, count)
    second = fit(loose, fids, count)
    if first.accepted or not second.accepted:
        raise RuntimeError("refit: model results do not suit the test")
    load_table(script, fids)

    script.note("rejected fit")
    run_fit(script, strict, fids, count)
    expect_store(script, strict, first.coef)

    script.note("second FIT_START with RESID_LIMIT 2048")
    if plant == "refit":
        script.settings(grid_settings(loose, count))
        script.add("start")
        script.add("status", 3)
        script.add("wait")
        expect_result(script, second)
    else:
        run_fit(script, loose, fids, count)
    expect_store(script, loose, second.coef)

    script.note("fit_clear after the accepted fit")
    script.add("clear")
    script.add("status", 0)

    # shift every dx by 1 px, so that the zones the third fit leaves alone show older values
    shifted = Fiducials(fids.xm, fids.ym, fids.dx + 256, fids.dy)
    third = fit(strict, shifted, count)
    if third.accepted or third.zone != first.zone:
        raise RuntimeError("refit: the shifted table does not reject the same zone")
    script.note("third FIT_START at RESID_LIMIT 512 with dx shifted by 1 px")
    for f in range(len(shifted)):
        script.write(FID_BASE + 4 * f + 2, shifted.table_words()[4 * f + 2])
    run_fit(script, strict, shifted, count)
    kept = {zone: third.coef.get(zone, values) for zone, values in second.coef.items()}
    if plant == "refit_store":
        kept[third.zone] = tuple(v + 1 for v in kept[third.zone])
    expect_store(script, strict, kept)
    return script


def single_zone(values, points, dx, dy, count=None):
    fids = Fiducials([p[0] for p in points], [p[1] for p in points], dx, dy)
    return grid_from_settings(values), fids, len(fids) if count is None else count


def test_limits(plant):
    script = Script("limits", plant)
    base = {"nx": 1, "ny": 1, "origin_x": 20000, "origin_y": 30000, "pitch_x": 512,
            "pitch_y": 512, "seam_log2": 6, "margin_x": 0, "margin_y": 0, "fid_min": 4,
            "resid_limit": 0, "fid_count": 0}
    cx, cy = 20256, 30256
    spread = [(cx + a, cy + b) for a in (-200, -60, 92, 232) for b in (-180, 20, 212)]
    runs = []

    # window edge at exactly 64 px, then one step beyond, in each axis
    for dx, dy, label in ((16384, -16384, "64 px at every corner"),
                          (16385, 0, "64 px and 1/256 in x"),
                          (0, -16385, "64 px and 1/256 in y")):
        runs.append((label, *single_zone(base, spread, [dx] * 12, [dy] * 12)))

    # exact affine field with RESID_LIMIT 0, then one fiducial a step off
    affine_x = [300 + (x - cx) // 2 - (y - cy) // 4 for x, y in spread]
    affine_y = [-500 + (x - cx) // 4 + (y - cy) // 2 for x, y in spread]
    runs.append(("exact affine field, RESID_LIMIT 0", *single_zone(base, spread, affine_x, affine_y)))
    off = list(affine_y)
    off[7] += 1
    runs.append(("one fiducial 1/256 px off", *single_zone(base, spread, affine_x, off)))

    # determinant exactly at the degenerate threshold, then just below it
    for b, label in ((64, "det at the degenerate threshold"), (63, "det below the threshold")):
        corners = [(cx + u, cy + v) for u in (-128, 128) for v in (-b, b)]
        runs.append((label, *single_zone({**base, "resid_limit": 256}, corners,
                                         [100] * 4, [100] * 4)))

    # FID_MIN equal to N, then N + 1
    for fid_min in (12, 13):
        runs.append((f"FID_MIN {fid_min} with 12 members",
                     *single_zone({**base, "fid_min": fid_min, "resid_limit": 256}, spread,
                                  affine_x, affine_y)))

    # top of the 20-bit range and a member boundary below zero
    top = {**base, "origin_x": (1 << 20) - 512, "origin_y": 0, "margin_x": 0x80000000,
           "margin_y": 0x80000000, "resid_limit": 256}
    edge_points = [((1 << 20) - 1, 0), ((1 << 20) - 1, 700), ((1 << 20) - 700, 0),
                   ((1 << 20) - 768, 767), ((1 << 20) - 769, 300), ((1 << 20) - 300, 768)]
    runs.append(("fiducials at the top of the 20-bit range",
                 *single_zone(top, edge_points, [10, 20, 30, 40, 50, 60], [5, 4, 3, 2, 1, 0])))

    # widest sums, 1,024 fiducials in one zone of 16,384 px grown by a pitch
    rng = np.random.default_rng(7003)
    wide = {**base, "origin_x": 300000, "origin_y": 400000, "pitch_x": 16384,
            "pitch_y": 16384, "margin_x": 16384, "margin_y": 16384, "resid_limit": 65535,
            "seam_log2": 7}
    points = list(zip(rng.integers(300000 - 16384, 300000 + 2 * 16384, 1024),
                      rng.integers(400000 - 16384, 400000 + 2 * 16384, 1024)))
    runs.append(("1,024 fiducials with the widest sums",
                 *single_zone(wide, points, rng.integers(-16000, 16000, 1024),
                              rng.integers(-16000, 16000, 1024))))

    # an empty table
    runs.append(("FID_COUNT 0", *single_zone({**base, "nx": 3, "ny": 2}, spread, affine_x,
                                             affine_y, 0)))

    wanted = ["accept", 3, 3, "accept", 4, "accept", 2, "accept", 1, "accept", "accept", 1]
    for (label, grid, fids, count), want in zip(runs, wanted):
        result = fit(grid, fids, count)
        if (want == "accept") != result.accepted or (not result.accepted and result.code != want):
            raise RuntimeError(f"limits: model gives code {result.code} for {label}")
        script.note(label)
        load_table(script, fids)
        run_fit(script, grid, fids, count, plant)
        expect_store(script, grid, result.coef)
    return script


def random_grid(rng, max_zones):
    pitches = (512, 514, 1000, 1024, 1026, 2048, 3000, 4096, 8190, 16384)
    while True:
        pitch_x = int(rng.choice(pitches)) if rng.random() < 0.5 else 2 * int(rng.integers(256, 8193))
        pitch_y = int(rng.choice(pitches)) if rng.random() < 0.5 else 2 * int(rng.integers(256, 8193))
        nx = int(rng.integers(1, 21))
        ny = int(rng.integers(1, 21))
        if nx * ny > max_zones:
            continue
        margin = lambda pitch: int(rng.choice([0x80000000, 0, pitch, rng.integers(0, pitch + 1)]))
        width, height = nx * pitch_x, ny * pitch_y
        origin_x = int(rng.integers(0, max(1, (1 << 20) - width)))
        origin_y = int(rng.integers(0, max(1, (1 << 20) - height)))
        return {"nx": nx, "ny": ny, "origin_x": origin_x, "origin_y": origin_y,
                "pitch_x": pitch_x, "pitch_y": pitch_y, "seam_log2": int(rng.integers(0, 8)),
                "margin_x": margin(pitch_x), "margin_y": margin(pitch_y),
                "fid_min": int(rng.choice([0, 3, 4, 5, 8])),
                "resid_limit": int(rng.choice([64, 128, 256, 512, 4096])), "fid_count": 0}


def smooth_fiducials(rng, grid, count, tilt):
    """Fiducials of a random smooth field over the grown grid, with 0.1 px noise."""
    x0, y0 = max(0, grid.origin_x - grid.mx), max(0, grid.origin_y - grid.my)
    x1 = min((1 << 20) - 1, grid.origin_x + grid.nx * grid.pitch_x + grid.mx)
    y1 = min((1 << 20) - 1, grid.origin_y + grid.ny * grid.pitch_y + grid.my)
    xm = rng.integers(x0, x1, count)
    ym = rng.integers(y0, y1, count)
    fx = (xm - x0) / max(1, x1 - x0)
    fy = (ym - y0) / max(1, y1 - y0)
    px = rng.uniform(-20, 20) + tilt * rng.uniform(-1, 1) * (fx - 0.5) * grid.pitch_x / 512
    py = rng.uniform(-20, 20) + tilt * rng.uniform(-1, 1) * (fy - 0.5) * grid.pitch_y / 512
    px = px + 2 * np.sin(6 * fx + rng.uniform(0, 6)) + rng.normal(0, 0.1, count)
    py = py + 2 * np.cos(5 * fy + rng.uniform(0, 6)) + rng.normal(0, 0.1, count)
    dx = np.clip(np.rint(px * 256), -32768, 32767).astype(np.int64)
    dy = np.clip(np.rint(py * 256), -32768, 32767).astype(np.int64)
    return Fiducials(xm, ym, dx, dy)


def test_random_fits(plant, fits):
    script = Script("random_fits", plant)
    rng = np.random.default_rng(7005)
    outcomes = {}
    for number in range(fits):
        values = random_grid(rng, 120)
        grid = grid_from_settings(values)
        count = int(rng.integers(1, 1025))
        fids = smooth_fiducials(rng, grid, count, float(rng.choice([0, 1, 5, 40])))
        result = fit(grid, fids, count)
        key = "accepted" if result.accepted else f"code {result.code}"
        outcomes[key] = outcomes.get(key, 0) + 1
        script.note(f"random fit {number}, {grid.nx}x{grid.ny} pitch {grid.pitch_x}x{grid.pitch_y}, "
                    f"{count} fiducials, {key}")
        load_table(script, fids)
        run_fit(script, grid, fids, count, plant, (values["margin_x"], values["margin_y"]))
        expect_store(script, grid, result.coef, plant)
    return script, outcomes


def descriptor_words(desc):
    words = []
    for field in blend.FIELDS:
        bits = {"v": 32, "g": 24, "n": 10}[field[0]]
        words.append(int(desc[field]) & ((1 << bits) - 1))
    return words


def file_words(texts):
    words = [int(text, 16) for text in texts]
    words[8] &= 0x3FF
    return words


def stripe_block(script, grid, coef_table, x0, y0, lines, label, plant=None, given=None):
    stripe = blend.Stripe(x0=x0, y0=y0, lines=lines)
    stripe.check(grid)
    desc = blend.stripe_descriptors(grid, coef_table, stripe)
    script.note(f"{label} x0 {x0} y0 {y0} lines {lines} B {grid.seam}")
    script.add("set", "seam_log2", grid.seam_log2)
    script.add("set", "stripe_x0", f"{x0:x}")
    script.add("set", "stripe_y0", f"{y0:x}")
    script.add("setup")
    bands = {"row": 0, "column_left": 0, "column_right": 0}
    for y in range(lines):
        script.add("line", f"{y:x}", 16 if plant != "lane_count" or y else 15)
        for lane in range(16):
            one = {field: desc[field][y, lane] for field in blend.FIELDS}
            words = descriptor_words(one)
            if given is not None:
                if words != file_words(given[16 * y + lane]):
                    raise RuntimeError(f"{label}: model differs from descriptors.hex "
                                       f"at line {y} lane {lane}")
            if plant == "descriptor" and y == lines // 2 and lane == 5:
                words[2] = (words[2] + 1) & 0xFFFFFFFF
            if plant == "band" and y == 0 and lane == 0:
                words[8] ^= 0x200
            if plant == "lane_count" and y == 0 and lane == 15:
                continue
            script.add("desc", lane, *(f"{w:x}" for w in words))
            n0 = int(one["n0"])
            if n0 < 0:
                bands["column_left"] += 1
            elif n0 < 256:
                bands["column_right"] += 1
        big_y = y0 + y
        j = (big_y - grid.origin_y) // grid.pitch_y
        if (j > 0 and big_y < grid.y_lo(j) + grid.seam) or (
                j < grid.ny - 1 and big_y >= grid.y_lo(j) + grid.pitch_y - grid.seam):
            bands["row"] += 1
    return bands


def test_blend(folder, plant):
    script = Script("blend", plant)
    _, values, _, fids, _, given = read_case(folder)
    count = values["fid_count"]
    grid = grid_from_settings(values)
    load_table(script, fids)
    result = run_fit(script, grid, fids, count)
    expect_store(script, grid, result.coef)
    table = result.coef_array(grid)
    summary = []

    # case stripe, then stripes that start lanes in left bands and reach the grid edges
    summary.append(stripe_block(script, grid, table, values["stripe_x0"], values["stripe_y0"],
                                values["stripe_lines"], "case stripe", plant, given))
    summary.append(stripe_block(script, grid, table, 3020, 3950, 586, "left-band stripe"))
    summary.append(stripe_block(script, grid, table, 2010, 3000, 80, "top-left stripe"))
    summary.append(stripe_block(script, grid, table, 3904, 4460, 76, "bottom-right stripe"))
    summary.append(stripe_block(script, grid.with_seam(0), table, 2700, 3500, 24,
                                "B of one pixel"))
    summary.append(stripe_block(script, grid.with_seam(7), table, 3020, 3380, 264,
                                "B of 128 pixels"))
    return script, summary


def test_blend_edge(folder, plant):
    script = Script("blend_window_edge", plant)
    _, values, _, fids, _, given = read_case(folder)
    count = values["fid_count"]
    grid = grid_from_settings(values)
    load_table(script, fids)
    result = run_fit(script, grid, fids, count)
    table = result.coef_array(grid)
    summary = [stripe_block(script, grid, table, values["stripe_x0"], values["stripe_y0"],
                            values["stripe_lines"], "case stripe", None, given)]
    return script, summary


def test_blend_random(plant, grids):
    script = Script("blend_random", plant)
    rng = np.random.default_rng(7007)
    summary = []
    # a single zone exactly as wide as the stripe
    values = {"nx": 1, "ny": 1, "origin_x": 9000, "origin_y": 1000, "pitch_x": 4096,
              "pitch_y": 4096, "seam_log2": 7, "margin_x": 0x80000000, "margin_y": 0x80000000,
              "fid_min": 4, "resid_limit": 65535, "fid_count": 0}
    grid = grid_from_settings(values)
    fids = smooth_fiducials(rng, grid, 64, 40.0)
    result = fit(grid, fids, 64)
    if not result.accepted:
        raise RuntimeError("blend_random: model rejects the single zone")
    script.note("single zone of 4096 px")
    load_table(script, fids)
    run_fit(script, grid, fids, 64)
    summary.append(stripe_block(script, grid, result.coef_array(grid), 9000, 1000, 16,
                                "stripe on the whole zone", plant))
    summary.append(stripe_block(script, grid, result.coef_array(grid), 9000, 5096 - 16, 16,
                                "stripe at the grid bottom", plant))

    made = 0
    while made < grids:
        values = random_grid(rng, 80)
        values.update(fid_min=4, resid_limit=65535, margin_x=0x80000000, margin_y=0x80000000)
        grid = grid_from_settings(values)
        if grid.nx * grid.pitch_x < blend.STRIPE_WIDTH:
            continue
        fids = smooth_fiducials(rng, grid, 1024, float(rng.choice([5, 40])))
        result = fit(grid, fids, 1024)
        if not result.accepted:
            continue
        made += 1
        script.note(f"grid {grid.nx}x{grid.ny} pitch {grid.pitch_x}x{grid.pitch_y}")
        load_table(script, fids)
        run_fit(script, grid, fids, 1024)
        table = result.coef_array(grid)

        # stripes anywhere in the grid, most across a row seam
        for _ in range(3):
            seam_grid = grid.with_seam(int(rng.integers(0, 8)))
            lines = int(rng.integers(8, 64))
            x0 = int(rng.integers(grid.origin_x,
                                  grid.origin_x + grid.nx * grid.pitch_x - blend.STRIPE_WIDTH + 1))
            top = grid.origin_y + grid.ny * grid.pitch_y - lines
            if grid.ny > 1 and rng.random() < 0.7:
                seam = grid.y_lo(int(rng.integers(1, grid.ny)))
                y0 = min(max(grid.origin_y, seam - int(rng.integers(0, lines + 1))), top)
            else:
                y0 = int(rng.integers(grid.origin_y, top + 1))
            summary.append(stripe_block(script, seam_grid, table, x0, y0, lines,
                                        "random stripe", plant))
    return script, summary


def test_blend_far(plant):
    script = Script("blend_far", plant)
    rng = np.random.default_rng(7009)
    lines = 240000
    values = {"nx": 3, "ny": 20, "origin_x": (1 << 20) - 3 * 2048,
              "origin_y": (1 << 20) - lines, "pitch_x": 2048, "pitch_y": 12000,
              "seam_log2": 7, "margin_x": 0x80000000, "margin_y": 0x80000000, "fid_min": 4,
              "resid_limit": 65535, "fid_count": 0}
    grid = grid_from_settings(values)
    fids = smooth_fiducials(rng, grid, 1024, 1.0)
    result = fit(grid, fids, 1024)
    if not result.accepted:
        raise RuntimeError(f"blend_far: model rejects the grid with code {result.code}")
    script.note("grid at the top of the 20-bit range")
    load_table(script, fids)
    run_fit(script, grid, fids, 1024)
    table = result.coef_array(grid)

    # pick single lines over the whole stripe, at every row seam band edge
    x0 = grid.origin_x + 2 * 2048 - blend.STRIPE_WIDTH + 100
    stripe = blend.Stripe(x0=x0, y0=grid.origin_y, lines=lines)
    stripe.check(grid)
    picks = {0, 1, 131071, 131072, lines - 2, lines - 1}
    for j in range(1, grid.ny):
        seam = j * grid.pitch_y
        picks.update(seam + offset for offset in (-grid.seam - 1, -grid.seam, -1, 0,
                                                  grid.seam - 1, grid.seam))
    picks = sorted(picks)
    desc = blend.descriptors(grid, table, grid.origin_y + np.array(picks)[:, None],
                             x0 + blend.LANE_WIDTH * np.arange(blend.LANES)[None, :])
    script.note(f"{len(picks)} lines out of {lines}, x0 {x0}")
    script.add("set", "seam_log2", grid.seam_log2)
    script.add("set", "stripe_x0", f"{x0:x}")
    script.add("set", "stripe_y0", f"{grid.origin_y:x}")
    script.add("setup")
    for row, y in enumerate(picks):
        script.add("line", f"{y:x}", 16)
        for lane in range(16):
            words = descriptor_words({field: desc[field][row, lane] for field in blend.FIELDS})
            if plant == "descriptor" and row == len(picks) // 2 and lane == 5:
                words[2] = (words[2] + 1) & 0xFFFFFFFF
            script.add("desc", lane, *(f"{w:x}" for w in words))
    return script


def main():
    parser = argparse.ArgumentParser(description="write the fit_spec test scripts")
    parser.add_argument("--cases", required=True, help="folder of the case folders")
    parser.add_argument("--out", required=True, help="folder for the scripts")
    parser.add_argument("--plant", choices=PLANTS, help="change one expectation of every test")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    plant = args.plant

    def save(script):
        path = script.save(args.out)
        print(f"vectors: {script.name}, {len(script.lines)} commands")
        return path

    for name in CASES:
        save(test_case(name, os.path.join(args.cases, name), plant))
    for size, seed in ((16, 1), (20, 2)):
        script, result = test_panel(size, seed, plant)
        state = "accepted" if result.accepted else f"rejected code {result.code}"
        print(f"vectors: panel {size}x{size} model fit {state}")
        save(script)
    save(test_bus(os.path.join(args.cases, "full_seams"), plant))
    save(test_margins(plant))
    save(test_fid_min(plant))
    save(test_refit(os.path.join(args.cases, "reject_residual"), plant))
    save(test_limits(plant))
    script, outcomes = test_random_fits(plant, 100)
    print("vectors: random fits " + ", ".join(f"{v} {k}" for k, v in sorted(outcomes.items())))
    save(script)
    script, summary = test_blend(os.path.join(args.cases, "full_seams"), plant)
    for bands in summary:
        print(f"vectors: stripe with {bands['row']} row band lines, "
              f"{bands['column_left']} left-band and {bands['column_right']} "
              f"right-band descriptors")
    save(script)
    script, summary = test_blend_edge(os.path.join(args.cases, "window_edge"), plant)
    save(script)
    save(test_blend_far(plant))
    script, summary = test_blend_random(plant, 10)
    rows = sum(bands["row"] for bands in summary)
    left = sum(bands["column_left"] for bands in summary)
    print(f"vectors: random stripes {len(summary)}, {rows} row band lines, "
          f"{left} left-band descriptors")
    save(script)
    print("vectors: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
