#!/usr/bin/env python3
"""List the worst register-to-register paths of one clock of a routed run.

nextpnr prints only the single worst path of each clock. This script reads
the SDF delay file that nextpnr writes for a routed design (--sdf) and the
routed JSON netlist, and times every path whose launch and capture cells sit
on the given clock net, with the same maximum delays that nextpnr reports:
clock to out, LUT and carry delays, routing of every net, and the setup of
the capturing pin. It lists the endpoints with the least slack, each with its
start, its logic levels, its routing and the tile of every cell on the path,
and a count of failing endpoints by unit.

It is a reading aid for the run records. The verdict of a run stays with
nextpnr's own timing report (scripts/pnr_report.py). Any line of the SDF file
that it cannot parse stops it with an error.
"""

import argparse
import collections
import json
import re
import sys

TRIPLE = r"\((-?\d+):(-?\d+):(-?\d+)\)"
RE_CELL = re.compile(r"^\s*\(CELL\s*$")
RE_CELLTYPE = re.compile(r'^\s*\(CELLTYPE "([^"]*)"\)\s*$')
RE_INSTANCE = re.compile(r"^\s*\(INSTANCE\s*(.*?)\)\s*$")
RE_INTERCONNECT = re.compile(r"^\s*\(INTERCONNECT (\S+) (\S+) " + TRIPLE + r" " + TRIPLE + r"\)\s*$")
RE_IOPATH = re.compile(r"^\s*\(IOPATH (\S+) (\S+) " + TRIPLE + r" " + TRIPLE + r"\)\s*$")
RE_SETUPHOLD = re.compile(r"^\s*\(SETUPHOLD \((posedge|negedge) (\S+)\) \((posedge|negedge) (\S+)\) "
                          + TRIPLE + r" " + TRIPLE + r"\)\s*$")
RE_SKIP = re.compile(r"^\s*(\(DELAYFILE|\(SDFVERSION|\(DESIGN|\(VENDOR|\(PROGRAM|\(DIVIDER|\(TIMESCALE|"
                     r"\(DELAY|\(ABSOLUTE|\(TIMINGCHECK|\)|$)")

CLOCK_PINS = {"CLK", "CLKA", "CLKB", "WCK", "CLK0", "CLK1", "CLK2", "CLK3", "SCLK", "ECLK"}


def unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


def split_pin(text):
    """Split 'instance/pin' at the last separator that is not escaped."""
    k = len(text) - 1
    while k >= 0:
        if text[k] == "/" and (k == 0 or text[k - 1] != "\\"):
            return unescape(text[:k]), text[k + 1:]
        k -= 1
    raise ValueError(f"no pin in {text}")


def parse_sdf(path):
    wires = collections.defaultdict(list)      # (inst, pin) -> [((inst, pin), ps)]
    arcs = collections.defaultdict(list)       # (inst, in) -> [(out, ps)]
    launches = collections.defaultdict(list)   # (inst, clockpin) -> [(out, ps)]
    setups = {}                                # (inst, pin) -> (clockpin, ps)
    instance = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            m = RE_INTERCONNECT.match(line)
            if m:
                source, sink = split_pin(m.group(1)), split_pin(m.group(2))
                wires[source].append((sink, int(m.group(5))))
                continue
            m = RE_IOPATH.match(line)
            if m:
                pin_in, pin_out, delay = m.group(1), m.group(2), int(m.group(5))
                if pin_in in CLOCK_PINS:
                    launches[(instance, pin_in)].append((pin_out, delay))
                else:
                    arcs[(instance, pin_in)].append((pin_out, delay))
                continue
            m = RE_SETUPHOLD.match(line)
            if m:
                key = (instance, m.group(2))
                setup = int(m.group(7))
                old = setups.get(key)
                if old is None or setup > old[1]:
                    setups[key] = (m.group(4), setup)
                continue
            m = RE_INSTANCE.match(line)
            if m:
                instance = unescape(m.group(1).strip())
                continue
            if RE_CELL.match(line) or RE_CELLTYPE.match(line) or RE_SKIP.match(line):
                continue
            raise SystemExit(f"sta_paths: line {number} of {path} not understood: {line.strip()[:120]}")
    return wires, arcs, launches, setups


def load_netlist(path):
    with open(path) as handle:
        design = json.load(handle)
    modules = design["modules"]
    top = modules.get("top") or next(iter(modules.values()))
    names = {}
    for name, net in top["netnames"].items():
        for k, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                label = name if len(net["bits"]) == 1 else f"{name}[{k}]"
                if bit not in names or (names[bit][1] and not net.get("hide_name", 0)):
                    names[bit] = (label, net.get("hide_name", 0))
    names = {bit: label for bit, (label, _) in names.items()}
    cells = {}
    for name, cell in top["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        m = re.match(r"X(\d+)/Y(\d+)", bel)
        source = cell.get("attributes", {}).get("src", "")
        cells[name] = {
            "src": source.split("|")[0],
            "type": cell["type"],
            "tile": (int(m.group(1)), int(m.group(2))) if m else None,
            "clocks": {pin: names.get(bits[0]) for pin, bits in cell["connections"].items()
                       if pin in CLOCK_PINS and bits and isinstance(bits[0], int)},
            "nets": {pin: names.get(bits[0]) for pin, bits in cell["connections"].items()
                     if bits and isinstance(bits[0], int)},
        }
    return cells


def unit_of(instance):
    """The unit of an instance: its first name part, with a lane or group index kept."""
    m = re.match(r"(u_lane\[\d+\]|[A-Za-z_]+\[\d+\]|[^.]+)", instance)
    return m.group(1) if m else instance


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--clock", default="$glbnet$clk_core", help="global clock net name")
    parser.add_argument("--period", type=float, required=True, help="clock period in ns")
    parser.add_argument("--worst", type=int, default=40, help="endpoints to list")
    parser.add_argument("--detail", default="",
                        help="print every step of the listed paths whose end matches this regular expression")
    parser.add_argument("--expect-worst", type=float,
                        help="worst path delay in ns that nextpnr reported; fail when the worst found here differs by more than 1 %%")
    args = parser.parse_args()

    wires, arcs, launches, setups = parse_sdf(args.sdf)
    cells = load_netlist(args.routed)
    period = round(args.period * 1000)

    def on_clock(instance, pin):
        cell = cells.get(instance)
        return cell is not None and cell["clocks"].get(pin) == args.clock

    # arrival times from every launch on the clock, in topological order
    arrival = {}
    previous = {}
    indegree = collections.Counter()
    nodes = set()
    stack = []
    for (instance, clock_pin), outputs in launches.items():
        if on_clock(instance, clock_pin):
            for pin, delay in outputs:
                node = (instance, pin)
                if delay > arrival.get(node, -1):
                    arrival[node] = delay
                    previous[node] = None
                stack.append(node)
    # find the reachable graph
    seen = set(stack)
    order_stack = list(stack)
    while order_stack:
        node = order_stack.pop()
        nodes.add(node)
        for sink, _ in wires.get(node, ()):
            indegree[sink] += 1
            if sink not in seen:
                seen.add(sink)
                order_stack.append(sink)
        instance, pin = node
        for out, _ in arcs.get(node, ()):
            target = (instance, out)
            indegree[target] += 1
            if target not in seen:
                seen.add(target)
                order_stack.append(target)
    ready = [node for node in seen if indegree[node] == 0]
    visited = 0
    while ready:
        node = ready.pop()
        visited += 1
        time = arrival.get(node)
        instance, pin = node
        successors = [(sink, delay, "route") for sink, delay in wires.get(node, ())]
        successors += [((instance, out), delay, "logic") for out, delay in arcs.get(node, ())]
        for target, delay, kind in successors:
            if time is not None and time + delay > arrival.get(target, -1):
                arrival[target] = time + delay
                previous[target] = (node, delay, kind)
            indegree[target] -= 1
            if indegree[target] == 0:
                ready.append(target)
    if visited != len(seen):
        raise SystemExit(f"sta_paths: {len(seen) - visited} nodes lie on a combinational loop")

    # endpoints captured on the clock
    results = []
    for (instance, pin), (clock_pin, setup) in setups.items():
        if (instance, pin) in arrival and on_clock(instance, clock_pin):
            data = arrival[(instance, pin)]
            results.append((period - setup - data, data + setup, instance, pin))
    if not results:
        raise SystemExit(f"sta_paths: no endpoint found on {args.clock}")
    results.sort()

    def trace(node):
        steps = []
        while node is not None:
            step = previous.get(node)
            steps.append((node, step))
            node = step[0] if step else None
        return list(reversed(steps))

    worst = results[0][1] / 1000
    print(f"clock {args.clock}, period {args.period:.3f} ns, {len(results)} endpoints timed")
    print(f"worst path {worst:.3f} ns ({1000 / worst:.2f} MHz)")
    failing = [r for r in results if r[0] < 0]
    print(f"failing endpoints: {len(failing)}, total negative slack {sum(r[0] for r in failing) / 1000:.2f} ns")
    by_pair = collections.Counter()
    for slack, _, instance, pin in failing:
        steps = trace((instance, pin))
        by_pair[(unit_of(steps[0][0][0]), unit_of(instance))] += 1
    print("failing endpoints by start unit -> end unit:")
    for (start, end), count in by_pair.most_common(25):
        print(f"  {count:6d}  {start} -> {end}")
    print()
    print(f"worst {args.worst} endpoints:")
    listed = 0
    for slack, delay, instance, pin in results[:args.worst]:
        steps = trace((instance, pin))
        logic = sum(s[1] for _, s in steps if s and s[2] == "logic")
        route = sum(s[1] for _, s in steps if s and s[2] == "route")
        levels = sum(1 for _, s in steps if s and s[2] == "logic")
        start = steps[0][0]
        tiles = []
        for (inst, _), _step in steps:
            tile = cells.get(inst, {}).get("tile")
            if tile and (not tiles or tiles[-1] != tile):
                tiles.append(tile)
        longest = max((s[1] for _, s in steps if s and s[2] == "route"), default=0)
        print(f"  slack {slack / 1000:7.3f}  {delay / 1000:6.3f} ns  levels {levels:2d}  "
              f"logic {logic / 1000:5.2f}  route {route / 1000:5.2f} (longest {longest / 1000:4.2f})")
        print(f"      from {start[0]}.{start[1]}  ({cells.get(start[0], {}).get('src', '')})")
        print(f"      to   {instance}.{pin}  ({cells.get(instance, {}).get('src', '')})")
        print(f"      tiles {' '.join(f'({x},{y})' for x, y in tiles)}")
        if args.detail and re.search(args.detail, instance):
            for (inst, pin), step in steps:
                tile = cells.get(inst, {}).get("tile")
                kind = f"{step[2]:5s} {step[1] / 1000:5.2f}" if step else "start"
                net = cells.get(inst, {}).get("nets", {}).get(pin, "")
                print(f"        {kind}  {tile}  {inst}.{pin}  net {net}")
        listed += 1
    # Carry chains come out up to about 0.4 % slower here than in nextpnr's
    # own analysis, so the check allows 1 %.
    if args.expect_worst is not None and abs(worst - args.expect_worst) > 0.01 * args.expect_worst:
        raise SystemExit(f"sta_paths: worst path {worst:.3f} ns differs from nextpnr's {args.expect_worst:.3f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
