#!/usr/bin/env python3
"""Summarize where the router overuses wires in one place-and-route seed.

pnr_run.py passes --router2-heatmap to nextpnr, which writes, for each
routing iteration N, heat_congestion_by_coordinate_N.csv (one row per tile
column X, one value per tile row Y: overused wires in that tile) and
heat_congestion_by_net_N.csv (net name, overused wires on that net). This
script reads the overuse of each iteration from nextpnr.log, takes the
iteration with the least overuse (or the one given), and prints the tile
blocks and net groups that hold the most overuse there.

Net names are grouped by dropping bit indices and the cell names that the
packer appends (the part from the first _LUT4, _TRELLIS, _CCU2C, _PFUMX or
_L6MUX on), so that the nets of one RTL signal's logic cone add up.

It exits 1 when a file is missing, when a line does not parse or when the
log has no routing iteration.
"""

import argparse
import collections
import csv
import os
import re
import sys

ITER_RE = re.compile(r"^Info:\s+iter=(\d+) wires=(\d+) overused=(\d+) overuse=(\d+)")
# the static placer's own iteration lines, which come before routing
PLACER_ITER_RE = re.compile(r"^Info:\s+iter=\d+ steplen=")
CELL_SUFFIX_RE = re.compile(r"_(LUT4|TRELLIS|CCU2C|PFUMX|L6MUX).*")


def fail(message):
    print(f"route_heat: FAIL: {message}")
    sys.exit(1)


def read_iterations(log_path):
    if not os.path.isfile(log_path):
        fail(f"no log {log_path}")
    iterations = []
    with open(log_path) as log:
        for line in log:
            if "iter=" not in line or PLACER_ITER_RE.match(line):
                continue
            match = ITER_RE.match(line)
            if not match:
                fail(f"unparsed iteration line: {line.strip()}")
            iterations.append(tuple(int(v) for v in match.groups()))
    if not iterations:
        fail(f"no routing iteration in {log_path}")
    return iterations


def read_grid(path):
    if not os.path.isfile(path):
        fail(f"no heatmap {path}")
    grid = []
    with open(path) as handle:
        for number, row in enumerate(csv.reader(handle), 1):
            values = [v for v in row if v != ""]
            if not all(v.isdigit() for v in values):
                fail(f"{path} line {number} does not parse")
            grid.append([int(v) for v in values])
    return grid


def read_nets(path):
    if not os.path.isfile(path):
        fail(f"no heatmap {path}")
    nets = collections.Counter()
    with open(path) as handle:
        for number, row in enumerate(csv.reader(handle), 1):
            if len(row) != 2 or not row[1].isdigit():
                fail(f"{path} line {number} does not parse")
            name = re.sub(r"\[\d+\]", "[]", row[0])
            nets[CELL_SUFFIX_RE.sub("~", name)] += int(row[1])
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("seed_folder", help="one seed's folder of a place-and-route run")
    parser.add_argument("--iteration", type=int, help="iteration to map (default: least overuse)")
    parser.add_argument("--block", type=int, default=8, help="tile block edge (default 8)")
    parser.add_argument("--top", type=int, default=12, help="rows to print (default 12)")
    args = parser.parse_args()

    iterations = read_iterations(os.path.join(args.seed_folder, "nextpnr.log"))
    best = min(iterations, key=lambda i: (i[2], i[0]))
    last = iterations[-1]
    print(f"route_heat: {len(iterations)} iterations, least overuse at iteration {best[0]} "
          f"({best[2]} wires overused), last iteration {last[0]} ({last[2]} wires overused)")
    chosen = args.iteration if args.iteration is not None else best[0]
    if chosen not in {i[0] for i in iterations}:
        fail(f"iteration {chosen} is not in the log")

    grid = read_grid(os.path.join(args.seed_folder, f"heat_congestion_by_coordinate_{chosen}.csv"))
    total = sum(map(sum, grid))
    blocks = collections.Counter()
    for x, column in enumerate(grid):
        for y, value in enumerate(column):
            blocks[(x // args.block * args.block, y // args.block * args.block)] += value
    print(f"route_heat: iteration {chosen}, {total} overused wire-tiles on a grid of "
          f"{len(grid)} by {max(map(len, grid))} tiles")
    print(f"| Tile block (X, Y), {args.block} by {args.block} | Overused | Share |")
    print("|---|---|---|")
    for (x, y), value in blocks.most_common(args.top):
        print(f"| {x}-{x + args.block - 1}, {y}-{y + args.block - 1} | {value} | "
              f"{100.0 * value / total if total else 0.0:.1f} % |")

    nets = read_nets(os.path.join(args.seed_folder, f"heat_congestion_by_net_{chosen}.csv"))
    net_total = sum(nets.values())
    print(f"route_heat: {len(nets)} net groups, {net_total} overused wires on nets")
    print("| Net group | Overused | Share |")
    print("|---|---|---|")
    for name, value in nets.most_common(args.top):
        print(f"| `{name}` | {value} | {100.0 * value / net_total if net_total else 0.0:.1f} % |")


if __name__ == "__main__":
    main()
