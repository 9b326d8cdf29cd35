#!/usr/bin/env python3
"""Case files of the full-length rate run, written by the reference model."""

import argparse
import json
import sys
import time
import zlib
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from ldimodel import blend, frames  # noqa: E402
from ldimodel.fit import Fiducials, Grid, coef_words, fit  # noqa: E402

SEED = 2412
FULL_LINES = 240000
STRIPE_NUMBER = 21
SEQ_START = (0x10000, 0x20000)
WORDS = frames.LINE_BYTES // 4
FULL_WORDS = blend.STRIPE_WIDTH // 32 + 4
CHUNK = 1024

# The grid covers a stripe of 240,000 lines whatever length is run.
GRID = Grid(nx=6, ny=16, origin_x=2000, origin_y=3000, pitch_x=1000, pitch_y=16000,
            seam_log2=6, resid_limit=512)
STRIPE_X0 = GRID.origin_x + 700
STRIPE_Y0 = GRID.origin_y + 500


def say(message):
    print(f"rate_case: {message}", flush=True)


# source content

def mix32(value):
    value = value.astype(np.uint32)
    value ^= value >> np.uint32(16)
    value *= np.uint32(0x85EBCA6B)
    value ^= value >> np.uint32(13)
    value *= np.uint32(0xC2B2AE35)
    value ^= value >> np.uint32(16)
    return value


def source_words(stripe, first, count):
    """Words of full source lines, columns -64 to 4,159, as the testbench forms them."""
    lines = np.arange(first, first + count, dtype=np.uint64)[:, None]
    words = np.arange(FULL_WORDS, dtype=np.uint64)[None, :]
    key = (np.uint64(stripe) * np.uint64(0x9E3779B9) + lines * np.uint64(FULL_WORDS) + words)
    key = (key & np.uint64(0xFFFFFFFF)).astype(np.uint32) ^ np.uint32(0x5BD1E995)
    return mix32(key)


def source_bits(stripe, first, count):
    """Half-stripes A and B of full lines as (count, 2,176) arrays of 0 and 1."""
    words = source_words(stripe, first, count).astype(">u4")
    bits = np.unpackbits(words.view(np.uint8).reshape(count, -1), axis=1, bitorder="big")
    return bits[:, :blend.SOURCE_WIDTH], bits[:, blend.HALF_WIDTH:blend.HALF_WIDTH + blend.SOURCE_WIDTH]


# fiducials on a smooth warp

def warp(x, y):
    """Displacement D = Q - M in pixels, far inside the cache window."""
    dx = 6.0 + 22.0 * np.sin(2 * np.pi * y / 520000.0 + 0.4) + 5.0 * np.sin(2 * np.pi * x / 21000.0 + 1.1)
    dy = -4.0 + 18.0 * np.cos(2 * np.pi * y / 430000.0 + 0.9) + 4.0 * np.sin(2 * np.pi * x / 17000.0 + 0.2)
    dx += 3.0e-4 * (x - 5000.0)
    dy += -3.0e-4 * (x - 5000.0)
    return dx, dy


def make_fiducials(rng):
    qx, qy = [], []
    for j in range(GRID.ny):
        for i in range(GRID.nx):
            for fy in (1, 3, 5):
                for fx in (1, 3, 5):
                    qx.append(GRID.x_lo(i) + GRID.pitch_x * fx / 6 + rng.uniform(-60, 60))
                    qy.append(GRID.y_lo(j) + GRID.pitch_y * fy / 6 + rng.uniform(-900, 900))
    qx, qy = np.array(qx), np.array(qy)
    dx, dy = warp(qx, qy)
    mx = qx - dx + rng.normal(0, 0.1, len(qx))
    my = qy - dy + rng.normal(0, 0.1, len(qy))
    return Fiducials(np.rint(mx).astype(np.int64), np.rint(my).astype(np.int64),
                     np.rint((qx - mx) * 256).astype(np.int64), np.rint((qy - my) * 256).astype(np.int64))


# expected lines

def exposed_lines(table, stripe, first, count):
    """Exposed lines first to first + count - 1 of a stripe, by the model's blend and remap."""
    low = max(0, first - 64)
    high = min(stripe.lines, first + count + 64)
    source_a, source_b = source_bits(STRIPE_NUMBER, low, high - low)
    big_y = stripe.y0 + np.arange(first, first + count, dtype=np.int64)[:, None]
    lane_x = stripe.x0 + blend.LANE_WIDTH * np.arange(blend.LANES, dtype=np.int64)[None, :]
    desc = blend.descriptors(GRID, table, big_y, lane_x)
    wide = {key: value[:, :, None] for key, value in desc.items()}
    dx, dy = blend.pixels(GRID, wide, np.arange(blend.LANE_WIDTH, dtype=np.int64)[None, None, :])
    rx = blend.round_pixel(dx.reshape(count, blend.STRIPE_WIDTH))
    ry = blend.round_pixel(dy.reshape(count, blend.STRIPE_WIDTH))
    if rx.min() < -64 or rx.max() > 64 or ry.min() < -64 or ry.max() > 64:
        raise ValueError("source address outside the cache window")

    # gather as blend.exposed_bitmap does, on the loaded lines only
    columns = np.arange(blend.STRIPE_WIDTH, dtype=np.int64)[None, :]
    column = columns + rx
    line = np.arange(first, first + count, dtype=np.int64)[:, None] + ry
    inside = (line >= 0) & (line < stripe.lines)
    local = np.clip(line, low, high - 1) - low
    value_a = source_a[local, np.clip(column + blend.OVERLAP, 0, blend.SOURCE_WIDTH - 1)]
    value_b = source_b[local, np.clip(column - (blend.HALF_WIDTH - blend.OVERLAP), 0, blend.SOURCE_WIDTH - 1)]
    out = np.where(inside, np.where(columns < blend.HALF_WIDTH, value_a, value_b), 0).astype(np.uint8)
    return out, (int(rx.min()), int(rx.max()), int(ry.min()), int(ry.max()))


def line_crcs(bitmap):
    packed = np.packbits(bitmap, axis=1, bitorder="big")
    return [zlib.crc32(row.tobytes()) & 0xFFFFFFFF for row in packed]


def self_check(result, table):
    """Chunked expected lines against the model's own whole-stripe and exact paths."""
    stripe = blend.Stripe(x0=STRIPE_X0, y0=STRIPE_Y0 + 15400, lines=400)
    source_a, source_b = source_bits(STRIPE_NUMBER, 0, stripe.lines)
    whole = blend.exposed_bitmap(GRID, table, stripe, source_a, source_b)
    pieces = [exposed_lines(table, stripe, first, 100)[0] for first in range(0, 400, 100)]
    if not np.array_equal(whole, np.concatenate(pieces)):
        raise RuntimeError("chunked lines differ from blend.exposed_bitmap")
    for y in (0, 150, 399):
        exact = blend.exposed_line_exact(GRID, result.coef, stripe, y, source_a, source_b)
        if not np.array_equal(exact, whole[y]):
            raise RuntimeError(f"exact path differs at line {y}")
    say("chunked lines equal blend.exposed_bitmap on 400 lines across a row seam, exact path on 3 lines")


# frames the testbench must build alike

def sample_frames(stripe_number, lines, link):
    total = -(-frames.LINE_BYTES * lines // frames.DATA)
    picks = sorted({0, 1, total - 1})
    out = []
    for n in picks:
        start = frames.DATA * n
        first_line = start // frames.LINE_BYTES
        count = min(lines, (start + frames.DATA) // frames.LINE_BYTES + 1) - first_line
        half = source_bits(stripe_number, first_line, count)[link]
        data = frames.pack_lines(half)[start % frames.LINE_BYTES:]
        chunk = data[:min(frames.DATA, frames.LINE_BYTES * lines - start)]
        flags = (frames.FLAG_FIRST if n == 0 else 0) | (frames.FLAG_LAST if n == total - 1 else 0)
        head = frames.header(frames.TYPE_STRIPE, stripe_number, SEQ_START[link] + n, first_line,
                             start % frames.LINE_BYTES, len(chunk), flags, link)
        out.append(frames.ethernet(frames.engine_macs()[link], frames.HOST_MACS[link], head + chunk))
    return picks, out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lines", type=int, default=FULL_LINES)
    parser.add_argument("--plant", action="store_true", help="invert one pixel of the expected line 100")
    options = parser.parse_args()
    started = time.time()
    folder = Path(options.out)
    folder.mkdir(parents=True, exist_ok=True)
    lines = options.lines
    stripe = blend.Stripe(x0=STRIPE_X0, y0=STRIPE_Y0, lines=lines)
    stripe.check(GRID)
    blend.Stripe(x0=STRIPE_X0, y0=STRIPE_Y0, lines=FULL_LINES).check(GRID)

    # fit
    rng = np.random.default_rng(SEED)
    fids = make_fiducials(rng)
    result = fit(GRID, fids)
    if not result.accepted:
        raise SystemExit(f"FAIL fit rejected with code {result.code} at zone {result.zone}")
    table = result.coef_array(GRID)
    say(f"{len(fids)} fiducials, {GRID.nx} x {GRID.ny} zones accepted")
    with open(folder / "coef.hex", "w") as handle:
        for j in range(GRID.ny):
            for i in range(GRID.nx):
                handle.write(" ".join(f"{w:08x}" for w in coef_words(result.coef[(i, j)])[:6]) + "\n")
    self_check(result, table)

    # register phases on port A
    port = frames.HostPort(0, frames.engine_macs()[0], frames.HOST_MACS[0])
    registers = [GRID.nx, GRID.ny, GRID.origin_x, GRID.origin_y, GRID.pitch_x, GRID.pitch_y, GRID.seam_log2,
                 0x80000000, 0x80000000, GRID.fid_min, GRID.resid_limit, len(fids)]
    config = port.write(frames.FIDUCIAL_TABLE, fids.table_words())
    config += port.write(frames.REGISTERS["GRID_NX"], registers)
    config += port.write(frames.REGISTERS["STRIPE_NUMBER"],
                         [STRIPE_NUMBER, lines, STRIPE_X0, STRIPE_Y0, SEQ_START[0], SEQ_START[1]])
    fit_start = port.command("FIT_START")
    readback = port.read(frames.REGISTERS["FIT_STATUS"], 2)
    readback_words = [result.fit_status, result.detail]
    for j in range(GRID.ny):
        readback += port.read(frames.COEF_STORE + 8 * (j * 20), 8 * GRID.nx)
        for i in range(GRID.nx):
            readback_words += coef_words(result.coef[(i, j)])
    for name, items in (("config", config), ("fit_start", fit_start), ("readback", readback)):
        frames.write_wire_file(folder / f"reg_{name}.hex", items)
    with open(folder / "readback.hex", "w") as handle:
        handle.write("".join(f"{w:08x}\n" for w in readback_words))

    # frames that the testbench compares with its own
    for link, name in ((0, "a"), (1, "b")):
        picks, items = sample_frames(STRIPE_NUMBER, lines, link)
        frames.write_wire_file(folder / f"sample_{name}.hex", items)
    picks_next, items = sample_frames(STRIPE_NUMBER + 1, lines, 0)
    frames.write_wire_file(folder / "sample_next.hex", items[:1])

    # one CRC per exposed line
    crcs = []
    reach = None
    for first in range(0, lines, CHUNK):
        count = min(CHUNK, lines - first)
        bitmap, span = exposed_lines(table, stripe, first, count)
        if reach is None:
            reach = list(span)
        reach = [min(reach[0], span[0]), max(reach[1], span[1]), min(reach[2], span[2]), max(reach[3], span[3])]
        crcs += line_crcs(bitmap)
        if first // CHUNK % 16 == 15:
            say(f"expected lines to {first + count} of {lines}, {time.time() - started:.0f} s")
    if options.plant:
        bitmap, _ = exposed_lines(table, stripe, 100, 1)
        bitmap[0, 1000] ^= 1
        crcs[100] = line_crcs(bitmap)[0]
        say("planted: pixel 1,000 of expected line 100 inverted")
    with open(folder / "crc.hex", "w") as handle:
        handle.write("".join(f"{c:08x}\n" for c in crcs))
    say(f"r_x {reach[0]} to {reach[1]}, r_y {reach[2]} to {reach[3]}")

    frames_per_link = -(-frames.LINE_BYTES * lines // frames.DATA)
    params = {
        "stripe_number": STRIPE_NUMBER, "stripe_lines": lines, "seq_start_a": SEQ_START[0],
        "seq_start_b": SEQ_START[1], "frames_a": frames_per_link, "frames_b": frames_per_link,
        "accepted": 1, "fit_status": result.fit_status, "fit_detail": result.detail,
        "reg_config_frames": len(config), "reg_readback_frames": len(readback),
        "readback_words": len(readback_words), "sample_frames": ",".join(str(n) for n in picks),
    }
    with open(folder / "case.json", "w") as handle:
        json.dump({"name": "rate", "params": params}, handle, indent=1)
        handle.write("\n")
    say(f"{lines} lines, {frames_per_link} frames a link, written in {time.time() - started:.0f} s")
    print("rate_case PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
