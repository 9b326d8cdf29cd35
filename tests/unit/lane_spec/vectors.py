#!/usr/bin/env python3
# Warp lane test vectors

import argparse
import json
import os
import sys

import numpy as np

from ldimodel import blend
from ldimodel.fit import Grid

FIELD_WIDTHS = (8, 6, 8, 6, 8, 6, 8, 6, 3)
BUS_WIDTHS = (32, 24, 32, 24, 32, 24, 32, 24, 10)
SOURCE_WORDS = 68


def read_lines(path):
    with open(path) as handle:
        lines = [line.strip() for line in handle]
    while lines and not lines[-1]:
        lines.pop()
    return lines


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def fail(message):
    print(f"vectors: FAIL {message}")
    sys.exit(1)


def load_source(path, lines):
    rows = read_lines(path)
    if len(rows) != lines:
        fail(f"{path} has {len(rows)} lines, expected {lines}")
    bits = np.zeros((lines, blend.SOURCE_WIDTH), dtype=np.uint8)
    for y, row in enumerate(rows):
        if len(row) != SOURCE_WORDS * 8 or any(c not in "0123456789abcdef" for c in row):
            fail(f"{path} line {y + 1} is not 544 hex digits")
        bits[y] = np.unpackbits(np.frombuffer(bytes.fromhex(row), dtype=np.uint8))
    return rows, bits


def load_descriptors(path, lines):
    rows = read_lines(path)
    if len(rows) != lines * blend.LANES:
        fail(f"{path} has {len(rows)} lines, expected {lines * blend.LANES}")
    raw = np.zeros((lines, blend.LANES, len(FIELD_WIDTHS)), dtype=np.int64)
    for number, row in enumerate(rows):
        fields = row.split()
        if len(fields) != len(FIELD_WIDTHS) or any(
                len(f) != w for f, w in zip(fields, FIELD_WIDTHS)):
            fail(f"{path} line {number + 1} does not hold the nine fields")
        y, lane = divmod(number, blend.LANES)
        for index, (field, width) in enumerate(zip(fields, BUS_WIDTHS)):
            raw[y, lane, index] = int(field, 16) & ((1 << width) - 1)
    return raw


def load_bitmap(path, lines):
    rows = read_lines(path)
    if len(rows) != lines:
        fail(f"{path} has {len(rows)} lines, expected {lines}")
    bits = np.zeros((lines, blend.STRIPE_WIDTH), dtype=np.uint8)
    for y, row in enumerate(rows):
        if len(row) != 1024:
            fail(f"{path} line {y + 1} is not 1,024 hex digits")
        bits[y] = np.unpackbits(np.frombuffer(bytes.fromhex(row), dtype=np.uint8))
    return bits


def load_coefficients(path, grid):
    rows = read_lines(path)
    if len(rows) != grid.nx * grid.ny:
        fail(f"{path} has {len(rows)} zones, expected {grid.nx * grid.ny}")
    table = np.zeros((grid.ny, grid.nx, 6), dtype=np.int64)
    for number, row in enumerate(rows):
        fields = row.split()
        if len(fields) != 6 or any(len(f) != 8 for f in fields):
            fail(f"{path} line {number + 1} does not hold six words")
        j, i = divmod(number, grid.nx)
        table[j, i] = [signed(int(f, 16), 32) for f in fields]
    return table


def bus_fields(desc, lines):
    raw = np.zeros((lines, blend.LANES, len(FIELD_WIDTHS)), dtype=np.int64)
    for index, (key, width) in enumerate(zip(blend.FIELDS, BUS_WIDTHS)):
        raw[:, :, index] = np.asarray(desc[key], dtype=np.int64) & ((1 << width) - 1)
    return raw


def bus_values(raw):
    desc = {}
    for index, (key, width) in enumerate(zip(blend.FIELDS, BUS_WIDTHS)):
        field = raw[:, :, index]
        desc[key] = np.where(field >> (width - 1), field - (1 << width), field).astype(np.int64)
    return desc


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", required=True)
    parser.add_argument("--case", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lines", type=int,
                        help="cut the stripe to its first LINES lines")
    parser.add_argument("--seam-log2", type=int,
                        help="form the descriptors again from coef.hex with this SEAM_LOG2")
    parser.add_argument("--fault", choices=("bitmap", "coef"),
                        help="flip one bitmap or coefficient bit before the model comparisons")
    args = parser.parse_args()

    # read the case
    folder = os.path.join(args.cases, args.case)
    print(f"vectors: read {folder}")
    with open(os.path.join(folder, "case.json")) as handle:
        case = json.load(handle)
    params = case["params"]
    if not params.get("accepted"):
        fail(f"{args.case} is not an accepted case")
    lines = params["stripe_lines"]
    grid = Grid(nx=params["grid_nx"], ny=params["grid_ny"], origin_x=params["origin_x"],
                origin_y=params["origin_y"], pitch_x=params["pitch_x"],
                pitch_y=params["pitch_y"], seam_log2=params["seam_log2"],
                margin_x=params["margin_x"], margin_y=params["margin_y"])
    stripe = blend.Stripe(params["stripe_x0"], params["stripe_y0"], lines)
    rows_a, source_a = load_source(os.path.join(folder, "source_a.hex"), lines)
    rows_b, source_b = load_source(os.path.join(folder, "source_b.hex"), lines)
    raw = load_descriptors(os.path.join(folder, "descriptors.hex"), lines)
    bitmap = load_bitmap(os.path.join(folder, "bitmap.hex"), lines)
    if args.fault == "bitmap":
        bitmap[lines // 2, 1000] ^= 1

    # remap with the model from the descriptors as the bus carries them
    print(f"vectors: remap {lines} lines with ldimodel.blend")
    desc = bus_values(raw)
    model = blend.exposed_bitmap(grid, None, stripe, source_a, source_b, desc)
    differ = np.argwhere(model != bitmap)
    if len(differ):
        y, x = differ[0]
        fail(f"model and bitmap.hex differ in {len(differ)} pixels, first at line {y} column {x}")
    dx, dy = blend.stripe_displacement(grid, None, stripe, desc)
    rx, ry = blend.round_pixel(dx), blend.round_pixel(dy)
    print(f"vectors: model equals bitmap.hex, rx {rx.min()} to {rx.max()}, "
          f"ry {ry.min()} to {ry.max()}")

    # Form the descriptors again with another seam width. The coefficients are
    # checked first by forming the case's own descriptors from them.
    if args.seam_log2 is not None:
        table = load_coefficients(os.path.join(folder, "coef.hex"), grid)
        if args.fault == "coef":
            table[0, 1, 0] ^= 1 << 20
        again = bus_fields(blend.stripe_descriptors(grid, table, stripe), lines)
        if not np.array_equal(again, raw):
            fail("descriptors formed from coef.hex differ from descriptors.hex")
        grid = grid.with_seam(args.seam_log2)
        raw = bus_fields(blend.stripe_descriptors(grid, table, stripe), lines)
        desc = bus_values(raw)
        try:
            model = blend.exposed_bitmap(grid, None, stripe, source_a, source_b, desc)
        except ValueError as error:
            fail(f"SEAM_LOG2 {args.seam_log2}: {error}")
        dx, dy = blend.stripe_displacement(grid, None, stripe, desc)
        rx, ry = blend.round_pixel(dx), blend.round_pixel(dy)
        print(f"vectors: descriptors formed with SEAM_LOG2 {args.seam_log2}, "
              f"{int(np.count_nonzero(model != bitmap))} pixels differ from the case, "
              f"rx {rx.min()} to {rx.max()}, ry {ry.min()} to {ry.max()}")

    # Cut the stripe where asked. Lines past the new end then read zero, so the
    # model remaps the shorter stripe again.
    if args.lines is not None:
        if not 1 <= args.lines <= lines:
            fail(f"--lines {args.lines} outside 1 to {lines}")
        lines = args.lines
        rows_a, rows_b = rows_a[:lines], rows_b[:lines]
        raw = raw[:lines]
        desc = {key: value[:lines] for key, value in desc.items()}
        stripe = blend.Stripe(params["stripe_x0"], params["stripe_y0"], lines)
        model = blend.exposed_bitmap(grid, None, stripe, source_a[:lines], source_b[:lines], desc)
        print(f"vectors: stripe cut to {lines} lines, {int(np.count_nonzero(model != bitmap[:lines]))} "
              f"pixels differ from the full stripe")

    # write the memory images
    os.makedirs(args.out, exist_ok=True)
    for name, rows in (("source_a.mem", rows_a), ("source_b.mem", rows_b)):
        with open(os.path.join(args.out, name), "w") as handle:
            for row in rows:
                for w in range(SOURCE_WORDS):
                    handle.write(row[8 * w:8 * w + 8] + "\n")
    with open(os.path.join(args.out, "desc.mem"), "w") as handle:
        for y in range(lines):
            for lane in range(blend.LANES):
                packed = 0
                for index, width in enumerate(BUS_WIDTHS):
                    packed = (packed << width) | int(raw[y, lane, index])
                handle.write(f"{packed:059x}\n")
    packed = np.packbits(model, axis=1, bitorder="big")
    with open(os.path.join(args.out, "expect.mem"), "w") as handle:
        for y in range(lines):
            for address in range(256):
                handle.write(f"{packed[y, 2 * address]:02x}{packed[y, 2 * address + 1]:02x}\n")
    with open(os.path.join(args.out, "params.txt"), "w") as handle:
        handle.write(f"{lines} {grid.seam_log2}\n")
    print(f"vectors: wrote {args.out}")
    print("vectors: PASS")


if __name__ == "__main__":
    main()
