#!/usr/bin/env python3
"""Place-and-route report"""
import argparse
import json
import re
import sys

FMAX_LINE = re.compile(r"Max frequency for clock\s+'([^']+)':\s+([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
CONSTRAINT_LINE = re.compile(r"constraining clock net '([^']+)' to ([\d.]+) MHz")
CROSS_LINE = re.compile(r"Max delay (<async>|posedge \S+|negedge \S+)\s+-> (<async>|posedge \S+|negedge \S+)\s*: ([\d.]+) ns")
HOLD_LINE = re.compile(r"(\d+) Hold/min time violations")
BEL_PATTERN = re.compile(r"X(\d+)/Y(\d+)/")
UPPER_LAST_ROW = 46

# RGMII receive inputs, each through a DELAYF in SCLK_CENTERED mode, for which
# nextpnr writes the delay value 39 (Pin and bank plan, RGMII receive), with
# the delay's control pins on nets of the receive delay controller
RECEIVE_PINS = [f"eth{port}_{pin}" for port in (0, 1) for pin in ("rx_ctl", "rxd[0]", "rxd[1]", "rxd[2]", "rxd[3]")]
CENTERED_DELAY = 39
DELAY_CONTROLS = ("LOADN", "MOVE", "DIRECTION", "CFLAG")
CONFIG_DELAY = re.compile(r"^word: IOLOGIC[A-D]\.DELAY\.DEL_VALUE ([01]+)$", re.M)

# domain, constrained net, target MHz, global net in the timing tables
CLOCKS = [
    ("core", "clk_core", 120.0, "$glbnet$clk_core"),
    ("edge", "clk_edge", 240.0, None),
    ("rx0", "eth0_rxc", 125.0, "$glbnet$eth0_rxc$TRELLIS_IO_IN"),
    ("rx1", "eth1_rxc", 125.0, "$glbnet$eth1_rxc$TRELLIS_IO_IN"),
    ("tx", "clk_tx", 125.0, "$glbnet$clk_tx"),
    ("tx90", "clk_tx90", 125.0, None),
    ("ctrl", "clk_ctrl", 60.0, "$glbnet$clk_ctrl"),
]

# Clocks that drive only IOLOGIC gearing, so nextpnr times no fabric path on
# them. The named nets and the cell ports that may load them.
IOLOGIC_ONLY = {
    "edge": (["clk_edge", "clk_edge$eclk"], {("TRELLIS_ECLKBUF", "ECLKI"), ("IOLOGIC", "ECLK"), ("CLKDIVF", "CLKI")},
             "core to edge inside ODDRX2F, gearbox budget (Clock and reset plan, Edge clock)"),
    "tx90": (["$glbnet$clk_tx90", "clk_tx90"], {("IOLOGIC", "CLK"), ("DCCA", "CLKI")},
             "tx to tx90 at the TXC ODDRX1F, transmit clock budget (Clock and reset plan, Transmit clock)"),
}

# crossings of the clock plan (Clock and reset plan, Clock-domain crossings)
CROSSINGS = {
    ("rx0", "core"): "accepted stripe data frames, asynchronous FIFO",
    ("rx1", "core"): "accepted stripe data frames, asynchronous FIFO",
    ("core", "rx0"): "data FIFO read pointer, resume point handshake",
    ("core", "rx1"): "data FIFO read pointer, resume point handshake",
    ("rx0", "ctrl"): "register frames and drop reasons FIFO, first busy record handshake, clock activity toggle",
    ("rx1", "ctrl"): "register frames and drop reasons FIFO, first busy record handshake, clock activity toggle",
    ("ctrl", "rx0"): "register FIFO read pointer, busy record acknowledge, rx reset",
    ("ctrl", "rx1"): "register FIFO read pointer, busy record acknowledge, rx reset",
    ("ctrl", "tx"): "reply and status FIFO",
    ("tx", "ctrl"): "reply FIFO read pointer, clock activity toggle",
    ("ctrl", "core"): "configuration and commands handshake, coefficient store, gearbox reset",
    ("core", "ctrl"): "status, events and resume points handshake, clock activity toggle",
    ("async", "core"): "asynchronous resets and pins, two-register synchronizers",
    ("async", "ctrl"): "asynchronous resets and pins, two-register synchronizers",
    ("async", "tx"): "asynchronous resets, two-register synchronizers",
    ("async", "rx0"): "asynchronous resets, two-register synchronizers",
    ("async", "rx1"): "asynchronous resets, two-register synchronizers",
    ("core", "async"): "output pins and the shutter gate",
    ("ctrl", "async"): "output pins and the shutter gate",
    ("tx", "async"): "output pins",
    ("rx0", "async"): "output pins",
    ("rx1", "async"): "output pins",
}


def fail(message):
    print("pnr_report: FAIL: " + message)
    sys.exit(1)


def domain_of(endpoint):
    if endpoint == "<async>":
        return "async"
    net = endpoint.split(" ", 1)[1]
    for domain, _, _, glbnet in CLOCKS:
        if glbnet == net:
            return domain
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--unit", action="append", default=[], help="LABEL=REGEX")
    parser.add_argument("--markdown", required=True)
    parser.add_argument("--config", help="configuration text, for the receive input delays")
    args = parser.parse_args()

    # read the log
    with open(args.log, errors="replace") as handle:
        log = handle.read()
    if "Program finished normally" not in log:
        fail("nextpnr did not finish normally")
    routing = log.split("Running router2")[-1] if "Running router2" in log else log.split("Routing")[-1]
    constrained = {net: float(mhz) for net, mhz in CONSTRAINT_LINE.findall(log)}
    fmax = {clock: (float(achieved), float(target), verdict)
            for clock, achieved, verdict, target in FMAX_LINE.findall(routing)}
    if not fmax:
        fail("no clock frequencies in the log")
    hold = sum(int(count) for count in HOLD_LINE.findall(routing))
    crossings = [(source, sink, float(delay)) for source, sink, delay in CROSS_LINE.findall(routing)]

    # read utilization
    with open(args.report) as handle:
        report = json.load(handle)
    if "utilization" not in report or "fmax" not in report:
        fail("report lacks utilization or fmax")
    used = {kind: value["used"] for kind, value in report["utilization"].items() if value["used"]}
    available = {kind: value["available"] for kind, value in report["utilization"].items()}

    # read the routed netlist
    with open(args.routed) as handle:
        netlist = json.load(handle)
    module = next(iter(netlist["modules"].values()))

    # find the loads of the IOLOGIC-only clocks
    bit_net = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            bit_net.setdefault(bit, name)
    loads = {}
    for cell in module["cells"].values():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "output":
                continue
            for bit in bits:
                if bit in bit_net:
                    loads.setdefault(bit_net[bit], set()).add((cell["type"], port))

    # judge every clock of the plan
    problems = []
    lines = ["| Domain | Net | Target (MHz) | Achieved (MHz) | Result |", "|---|---|---|---|---|"]
    for domain, net, target, glbnet in CLOCKS:
        if constrained.get(net) != target:
            problems.append(f"{domain}: net {net} is not constrained to {target:.0f} MHz in the log")
            lines.append(f"| {domain} | {net} | {target:.2f} | not constrained | FAIL |")
            continue
        if glbnet is not None:
            if glbnet not in fmax:
                problems.append(f"{domain}: no frequency line for {glbnet}")
                lines.append(f"| {domain} | {net} | {target:.2f} | missing from the log | FAIL |")
                continue
            achieved, _, verdict = fmax[glbnet]
            lines.append(f"| {domain} | {net} | {target:.2f} | {achieved:.2f} | {verdict} |")
            if verdict != "PASS":
                problems.append(f"{domain} at {achieved:.2f} MHz")
            continue
        nets, allowed, budget = IOLOGIC_ONLY[domain]
        found = {name: loads.get(name, set()) for name in loads if any(name.startswith(prefix) for prefix in nets)}
        seen = set().union(*found.values()) if found else set()
        stray = seen - allowed
        if not found or not seen:
            problems.append(f"{domain}: no loads found for {net}")
            lines.append(f"| {domain} | {net} | {target:.2f} | no loads found | FAIL |")
        elif stray:
            problems.append(f"{domain}: {net} drives {sorted(stray)}, which nextpnr would time")
            lines.append(f"| {domain} | {net} | {target:.2f} | fabric loads | FAIL |")
        elif any(glb for glb in fmax if net in glb):
            problems.append(f"{domain}: nextpnr times {net}, the report expects IOLOGIC loads only")
            lines.append(f"| {domain} | {net} | {target:.2f} | timed, unexpected | FAIL |")
        else:
            kinds = ", ".join(sorted(f"{kind}.{port}" for kind, port in seen))
            lines.append(f"| {domain} | {net} | {target:.2f} | not timed, loads {kinds} only, {budget} | budget |")
    lines.append("")
    lines.append(f"Hold violations reported after routing: {hold}")
    if hold:
        problems.append(f"{hold} hold violations")

    # match every cross-domain path to the plan
    lines.append("")
    lines.append("| From | To | Max delay (ns) | Limit (ns) | Crossing of the plan |")
    lines.append("|---|---|---|---|---|")
    period = {domain: 1000.0 / target for domain, _, target, _ in CLOCKS}
    if not crossings:
        problems.append("no cross-domain delays in the log")
    for source, sink, delay in crossings:
        key = (domain_of(source), domain_of(sink))
        plan = CROSSINGS.get(key)
        if None in key or plan is None:
            problems.append(f"cross-domain path {source} -> {sink} is not a crossing of the plan")
            lines.append(f"| {source} | {sink} | {delay:.2f} | | not in the plan |")
            continue
        # Gray pointers need less skew than one source period, and data
        # written before a pointer must settle within two destination periods.
        # Paths from or to a pin or an asynchronous reset have no such limit.
        limit = None
        if key[0] in period and key[1] in period:
            limit = min(period[key[0]], 2.0 * period[key[1]])
        shown = f"{limit:.2f}" if limit else "none"
        lines.append(f"| {key[0]} | {key[1]} | {delay:.2f} | {shown} | {plan} |")
        if limit and delay > limit:
            problems.append(f"cross-domain path {key[0]} -> {key[1]} takes {delay:.2f} ns, limit {limit:.2f} ns")

    # check the receive input delays in the netlist and the configuration
    delayed = {}
    for name, cell in module["cells"].items():
        if cell["type"] != "IOLOGIC":
            continue
        value = int(cell.get("parameters", {}).get("DELAY.DEL_VALUE", "0") or "0", 2)
        if value:
            delayed[name] = (value, cell.get("parameters", {}).get("MODE", ""),
                             cell.get("attributes", {}).get("NEXTPNR_BEL", ""),
                             [pin for pin in DELAY_CONTROLS
                              if not isinstance((cell.get("connections", {}).get(pin) or ["0"])[0], int)])
    lines.append("")
    lines.append("| Receive input | IOLOGIC site | Mode | Delay value | Delay controls |")
    lines.append("|---|---|---|---|---|")
    for pin in RECEIVE_PINS:
        found = [name for name in delayed if name.startswith(pin + "$")]
        if len(found) != 1:
            problems.append(f"receive input {pin} has no input delay in its IOLOGIC")
            lines.append(f"| {pin} | | | missing | |")
            continue
        value, mode, bel, unconnected = delayed.pop(found[0])
        lines.append(f"| {pin} | {bel} | {mode} | {value} | "
                     f"{'connected' if not unconnected else 'open: ' + ' '.join(unconnected)} |")
        if value != CENTERED_DELAY or "IDDRX1" not in mode:
            problems.append(f"receive input {pin} has delay {value} in mode {mode}, "
                            f"expected {CENTERED_DELAY} with IDDRX1")
        if unconnected:
            problems.append(f"receive input {pin} has no net on its delay control {' '.join(unconnected)}")
    for name, (value, _, _, _) in delayed.items():
        problems.append(f"IOLOGIC {name} has an input delay of {value} that the plan does not have")
    if args.config:
        with open(args.config) as handle:
            words = [int(bits, 2) for bits in CONFIG_DELAY.findall(handle.read())]
        nonzero = [value for value in words if value]
        lines.append("")
        lines.append(f"Configuration text: {len(nonzero)} IOLOGIC delay words set, values {sorted(set(nonzero))}")
        if len(nonzero) != len(RECEIVE_PINS) or set(nonzero) != {CENTERED_DELAY}:
            problems.append(f"configuration text has {len(nonzero)} input delays set ({sorted(set(nonzero))}), "
                            f"expected {len(RECEIVE_PINS)} of {CENTERED_DELAY}")

    # split logic between the fabric halves and the units
    units = [(label, re.compile(regex)) for label, _, regex in (item.partition("=") for item in args.unit)]
    halves = {"upper": {"LUT4": 0, "FF": 0}, "lower": {"LUT4": 0, "FF": 0}}
    by_unit = {}
    for name, cell in module["cells"].items():
        match = BEL_PATTERN.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if not match:
            continue
        kind = {"TRELLIS_COMB": "LUT4", "TRELLIS_FF": "FF"}.get(cell["type"], cell["type"])
        half = "upper" if int(match.group(2)) <= UPPER_LAST_ROW else "lower"
        if kind in ("LUT4", "FF"):
            halves[half][kind] += 1
        label = next((unit for unit, pattern in units if pattern.search(name)), "other")
        by_unit.setdefault(label, {}).setdefault(kind, 0)
        by_unit[label][kind] += 1

    # write the summary
    lines.append("")
    lines.append("| Resource | Used | Available |")
    lines.append("|---|---|---|")
    for kind in sorted(used):
        lines.append(f"| {kind} | {used[kind]} | {available[kind]} |")
    lines.append("")
    lines.append(f"| Half (rows) | LUT4 | FF |")
    lines.append("|---|---|---|")
    for half, rows in (("upper", f"0 to {UPPER_LAST_ROW}"), ("lower", f"{UPPER_LAST_ROW + 1} to 95")):
        lines.append(f"| {half} ({rows}) | {halves[half]['LUT4']} | {halves[half]['FF']} |")
    lines.append("")
    lines.append("| Unit | LUT4 | FF | DP16KD | MULT18X18D |")
    lines.append("|---|---|---|---|---|")
    for label in sorted(by_unit):
        counts = by_unit[label]
        lines.append(f"| {label} | {counts.get('LUT4', 0)} | {counts.get('FF', 0)} | "
                     f"{counts.get('DP16KD', 0)} | {counts.get('MULT18X18D', 0)} |")
    text = "\n".join(lines) + "\n"
    with open(args.markdown, "w") as handle:
        handle.write(text)
    print(text)

    if problems:
        fail("; ".join(problems))
    print("pnr_report: PASS")


if __name__ == "__main__":
    main()
