#!/usr/bin/env python3
"""Placement picture"""
import argparse
import json
import re
import struct
import sys
import zlib

PALETTE = [
    (230, 25, 75), (60, 180, 75), (255, 225, 25), (0, 130, 200), (245, 130, 48),
    (145, 30, 180), (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 212),
    (0, 128, 128), (220, 190, 255), (170, 110, 40), (255, 250, 200), (128, 0, 0),
    (170, 255, 195), (128, 128, 0), (255, 215, 180), (0, 0, 128), (128, 128, 128),
]
BEL_PATTERN = re.compile(r"X(\d+)/Y(\d+)/")


def write_png(path, width, height, pixels):
    raw = bytearray()
    for row in range(height):
        raw.append(0)
        raw.extend(pixels[row * width * 3:(row + 1) * width * 3])

    def chunk(tag, data):
        body = tag + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
        handle.write(chunk(b"IEND", b""))


def unit_of(name, groups):
    for label, pattern in groups:
        if pattern.search(name):
            return label
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed")
    parser.add_argument("png")
    parser.add_argument("--group", action="append", default=[],
                        help="LABEL=REGEX, first match wins")
    parser.add_argument("--scale", type=int, default=4)
    parser.add_argument("--grid", default="126x95", help="device tiles, COLUMNSxROWS")
    args = parser.parse_args()

    groups = []
    for item in args.group:
        label, _, regex = item.partition("=")
        groups.append((label, re.compile(regex)))

    # collect placed cells
    with open(args.routed) as handle:
        netlist = json.load(handle)
    module = next(iter(netlist["modules"].values()))
    cells = []
    for name, cell in module["cells"].items():
        match = BEL_PATTERN.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if match:
            cells.append((int(match.group(1)), int(match.group(2)), unit_of(name, groups), cell["type"]))
    if not cells:
        sys.exit("placement_png: no placed cells in " + args.routed)

    # draw one square per tile, coloured by its main unit
    width, height = (int(value) for value in args.grid.split("x"))
    width = max(width, max(x for x, _, _, _ in cells) + 1)
    height = max(height, max(y for _, y, _, _ in cells) + 1)
    labels = [label for label, _ in groups] + ["other"]
    colour = {label: PALETTE[index % len(PALETTE)] for index, label in enumerate(labels)}
    tiles = {}
    for x, y, label, _ in cells:
        tiles.setdefault((x, y), {}).setdefault(label, 0)
        tiles[(x, y)][label] += 1
    scale = args.scale
    pixels = bytearray([24, 24, 24] * (width * scale * height * scale))
    for (x, y), counts in tiles.items():
        label = max(counts, key=counts.get)
        red, green, blue = colour[label]
        for dy in range(scale - 1):
            for dx in range(scale - 1):
                offset = ((y * scale + dy) * width * scale + x * scale + dx) * 3
                pixels[offset:offset + 3] = bytes((red, green, blue))
    write_png(args.png, width * scale, height * scale, pixels)

    # print the legend
    print(f"placement_png: {len(cells)} cells on {len(tiles)} tiles, grid {width} x {height}")
    for label in labels:
        count = sum(1 for _, _, unit, _ in cells if unit == label)
        print(f"  {label:12s} rgb{colour[label]}  {count} cells")


if __name__ == "__main__":
    main()
