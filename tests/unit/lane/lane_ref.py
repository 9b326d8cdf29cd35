#!/usr/bin/env python3
"""Warp lane reference and test vectors."""

import argparse
import random
from pathlib import Path

WINDOW = 64
LINE_WORDS = 68
RING = 256
LIMIT = 64 << 24


def wrap32(value):
    return ((value + (1 << 31)) & 0xFFFFFFFF) - (1 << 31)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def displacement(desc, seam_log2, n):
    """Blended displacement (d_x, d_y) in 2^-8 pixel for pixel n of a lane."""
    seam = 1 << seam_log2
    result = []
    for axis in ("x", "y"):
        t_left = wrap32(desc["v_l" + axis] + n * desc["g_l" + axis]) >> 16
        t_right = wrap32(desc["v_r" + axis] + n * desc["g_r" + axis]) >> 16
        n0 = desc["n0"]
        if n < n0:
            d = t_left
        elif n >= n0 + 2 * seam:
            d = t_right
        else:
            d = t_left + (((t_right - t_left) * (n - n0)) >> (seam_log2 + 1))
        result.append(d)
    return tuple(result)


def round_pixel(d):
    return (d + 128) >> 8


def source_pixel(line_data, lane, column):
    """Pixel at cache column (0 to 383) of a half-stripe line of the lane's channel."""
    half_column = 256 * (lane % 8) + column
    word = line_data[half_column // 32]
    return (word >> (31 - half_column % 32)) & 1


def lane_line(desc, seam_log2, lane, y, lines, source, coverage=None):
    """The 256 pixels of one lane and line. A source address outside the
    64-pixel window reads zero, as does a line outside the stripe."""
    pixels = []
    for n in range(256):
        d_x, d_y = displacement(desc, seam_log2, n)
        r_x, r_y = round_pixel(d_x), round_pixel(d_y)
        line = y + r_y
        if coverage is not None:
            coverage["pixels"] += 1
            coverage["band"] += desc["n0"] <= n < desc["n0"] + (2 << seam_log2)
            coverage["r=+64"] += WINDOW in (r_x, r_y)
            coverage["r=-64"] += -WINDOW in (r_x, r_y)
            coverage["outside window"] += abs(r_x) > WINDOW or abs(r_y) > WINDOW
            coverage["line outside stripe"] += abs(r_y) <= WINDOW and not 0 <= line < lines
        if abs(r_x) > WINDOW or abs(r_y) > WINDOW or not 0 <= line < lines:
            pixels.append(0)
        else:
            pixels.append(source_pixel(source(line), lane, n + r_x + WINDOW))
    return pixels


def pack_words(pixels):
    words = []
    for m in range(16):
        value = 0
        for bit in pixels[16 * m:16 * m + 16]:
            value = (value << 1) | bit
        words.append(value)
    return words


# Descriptor generation

def in_window(desc, seam_log2):
    for n in range(256):
        d_x, d_y = displacement(desc, seam_log2, n)
        if abs(round_pixel(d_x)) > WINDOW or abs(round_pixel(d_y)) > WINDOW:
            return False
    return True


def side_ramp(rng):
    """Start value and slope whose map stays inside the window over 256 pixels."""
    while True:
        start = rng.randint(-LIMIT, LIMIT)
        end = rng.randint(-LIMIT, LIMIT)
        slope = (end - start) // 255
        slope = max(-(1 << 23), min((1 << 23) - 1, slope))
        if all(abs(start + n * slope) <= LIMIT for n in (0, 255)):
            return start, slope


def pick_n0(rng, seam_log2):
    choice = rng.random()
    if choice < 0.15:
        return -255
    if choice < 0.3:
        return 256
    if choice < 0.45:
        edges = [-(2 << seam_log2), -(2 << seam_log2) + 1, 0, 255, 256 - (2 << seam_log2)]
        return rng.choice([edge for edge in edges if edge >= -255])
    return rng.randint(-255, 256)


def make_descriptor(rng, seam_log2):
    kind = rng.random()
    desc = {}
    if kind < 0.12:
        # edge of the window, r = +64 or -64 on each side
        for key in ("lx", "rx", "ly", "ry"):
            desc["v_" + key] = rng.choice([LIMIT, -LIMIT, LIMIT - 1, -LIMIT + (1 << 16) - 1])
            desc["g_" + key] = 0
        desc["n0"] = pick_n0(rng, seam_log2)
        return desc
    if kind < 0.2:
        # no valid map anywhere, out-of-window pixels read zero
        for key in ("lx", "rx", "ly", "ry"):
            desc["v_" + key] = rng.getrandbits(32)
            desc["g_" + key] = signed(rng.getrandbits(24), 24)
        desc["n0"] = rng.randint(-255, 256)
        return desc
    if kind < 0.32:
        # no band, the right side is never used
        for key in ("lx", "ly"):
            desc["v_" + key], desc["g_" + key] = side_ramp(rng)
        for key in ("rx", "ry"):
            desc["v_" + key] = rng.getrandbits(32)
            desc["g_" + key] = signed(rng.getrandbits(24), 24)
        desc["n0"] = 256
        return desc
    while True:
        for key in ("lx", "rx", "ly", "ry"):
            desc["v_" + key], desc["g_" + key] = side_ramp(rng)
        desc["n0"] = pick_n0(rng, seam_log2)
        if in_window(desc, seam_log2):
            return desc


# Scenario files

SETS = {
    # name: (first lane, lane count, [(seam_log2, stripe lines, first line, line count)])
    "lane5": (5, 1, [(6, 240000, 0, 10), (7, 240000, 239990, 10), (2, 100000, 40000, 8)]),
    "lane13": (13, 1, [(0, 1000, 500, 8), (4, 129, 60, 8)]),
    "lane0": (0, 1, [(3, 3, 0, 3), (1, 70, 0, 70)]),
    "lane15": (15, 1, [(5, 200, 120, 12), (7, 1, 0, 1)]),
    "chain0": (0, 3, [(4, 100000, 5000, 6), (7, 300, 290, 10)]),
    "chain13": (13, 3, [(6, 240000, 100, 6), (0, 65, 0, 65)]),
    "chain16": (0, 16, [(5, 2000, 1000, 4), (3, 240000, 239996, 4)]),
}


def write_hex(path, values, digits):
    mask = (1 << (4 * digits)) - 1
    path.write_text("".join(f"{value & mask:0{digits}x}\n" for value in values))


def generate(name, out, seed):
    rng = random.Random(seed)
    out.mkdir(parents=True, exist_ok=True)
    first, lanes, scenarios = SETS[name]
    coverage = dict.fromkeys(["pixels", "band", "r=+64", "r=-64", "outside window",
                              "line outside stripe", "n0=-255", "n0=256"], 0)
    for index, (seam_log2, lines, y0, count) in enumerate(scenarios):
        # assign every ring slot the line of the window that maps to it
        line_data = {}
        ring = []
        for slot in range(RING):
            line = y0 - WINDOW + ((slot - (y0 - WINDOW)) % RING)
            data = [rng.getrandbits(32) for _ in range(LINE_WORDS)]
            if 0 <= line < lines:
                line_data[line] = data
            ring.extend(data)

        descriptors = []
        expected = []
        for y in range(y0, y0 + count):
            for position in range(lanes):
                lane = first + position
                desc = make_descriptor(rng, seam_log2)
                coverage["n0=-255"] += desc["n0"] == -255
                coverage["n0=256"] += desc["n0"] == 256
                descriptors.extend([desc["v_lx"], desc["v_rx"], desc["v_ly"], desc["v_ry"],
                                    desc["g_lx"], desc["g_rx"], desc["g_ly"], desc["g_ry"],
                                    desc["n0"]])
                pixels = lane_line(desc, seam_log2, lane, y, lines, line_data.__getitem__, coverage)
                expected.extend(pack_words(pixels))

        stem = out / f"s{index}"
        write_hex(Path(f"{stem}_cfg.hex"), [seam_log2, lines, y0, count], 8)
        write_hex(Path(f"{stem}_ring.hex"), ring, 8)
        write_hex(Path(f"{stem}_desc.hex"), descriptors, 8)
        write_hex(Path(f"{stem}_exp.hex"), expected, 4)
        print(f"lane_ref: {name} scenario {index}: lanes {first}..{first + lanes - 1}, "
              f"b={seam_log2}, lines={lines}, y={y0}..{y0 + count - 1}")
    print(f"lane_ref: {name} coverage: " + ", ".join(f"{key} {value}" for key, value in coverage.items()))
    (out / "count.txt").write_text(f"{len(scenarios)}\n")
    return scenarios


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("set", choices=sorted(SETS))
    parser.add_argument("out", type=Path)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    generate(args.set, args.out, args.seed)


if __name__ == "__main__":
    main()
