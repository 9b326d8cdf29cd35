#!/usr/bin/env python3
"""Where the logic of one place-and-route seed sits.

Reads the placement that pnr_run.py writes before routing (placed.tsv: cell,
site and cell type per line), so that it also serves a seed that a stop rule
ended, or the NEXTPNR_BEL attributes of a routed.json. Prints the LUT4 count
of every 8-by-8 block of tiles (512 LUT4 sites a block) and, with --box, the
units whose LUT4 and registers sit in a rectangle of tiles.

It exits 1 when the file is missing or empty, or when a line does not parse.
"""

import argparse
import collections
import json
import os
import re
import sys

SITE_RE = re.compile(r"^X(\d+)/Y(\d+)/")
LOGIC = ("TRELLIS_COMB", "TRELLIS_FF")
BLOCK = 8


def fail(message):
    print(f"placement_map: FAIL: {message}")
    sys.exit(1)


def read_cells(path):
    """Yield (name, x, y, type) of every placed LUT4 and register."""
    if not os.path.isfile(path):
        fail(f"no file {path}")
    cells = []
    if path.endswith(".json"):
        module = next(iter(json.load(open(path))["modules"].values()))
        for name, cell in module["cells"].items():
            if cell["type"] not in LOGIC:
                continue
            match = SITE_RE.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
            if not match:
                fail(f"cell {name} has no site")
            cells.append((name, int(match[1]), int(match[2]), cell["type"]))
    else:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 3:
                    fail(f"{path}:{number}: not three fields")
                name, site, kind = fields
                if kind not in LOGIC:
                    continue
                match = SITE_RE.match(site)
                if not match:
                    fail(f"{path}:{number}: no site for {name}")
                cells.append((name, int(match[1]), int(match[2]), kind))
    if not cells:
        fail(f"no placed LUT4 or register in {path}")
    return cells


def unit_of(name, depth):
    parts = name.split(".")
    key = ".".join(parts[:depth])
    return re.sub(r"^u_lane\[\d+\]", "u_lane[*]", key)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placement", help="placed.tsv or routed.json of one seed")
    parser.add_argument("--box", help="x0,y0,x1,y1 in tiles: list the units placed inside")
    parser.add_argument("--depth", type=int, default=2, help="name levels that make a unit")
    parser.add_argument("--top", type=int, default=15)
    args = parser.parse_args()
    cells = read_cells(args.placement)

    luts = collections.Counter((y // BLOCK, x // BLOCK) for _, x, y, kind in cells if kind == "TRELLIS_COMB")
    rows = max(y for _, _, y, _ in cells) // BLOCK + 1
    columns = max(x for _, x, _, _ in cells) // BLOCK + 1
    print(f"LUT4 per {BLOCK}-by-{BLOCK} block of tiles (512 sites), rows down, columns across")
    print("row  " + " ".join(f"{c * BLOCK:4d}" for c in range(columns)))
    for r in range(rows):
        print(f"{r * BLOCK:3d}  " + " ".join(f"{luts[(r, c)]:4d}" for c in range(columns)))
    bands = collections.Counter()
    for _, _, y, kind in cells:
        if kind == "TRELLIS_COMB":
            bands["rows 0 to 46" if y <= 46 else "rows 47 to 82" if y <= 82 else "rows 83 and below"] += 1
    print("LUT4 by band: " + ", ".join(f"{band} {count}" for band, count in sorted(bands.items())))

    if args.box:
        x0, y0, x1, y1 = (int(value) for value in args.box.split(","))
        inside = collections.Counter()
        for name, x, y, kind in cells:
            if x0 <= x <= x1 and y0 <= y <= y1:
                inside[(unit_of(name, args.depth), kind)] += 1
        total = sum(inside.values())
        print(f"cells in columns {x0} to {x1}, rows {y0} to {y1}: {total}")
        for (unit, kind), count in inside.most_common(args.top):
            print(f"  {count:6d}  {kind:12s} {unit}")


if __name__ == "__main__":
    main()
