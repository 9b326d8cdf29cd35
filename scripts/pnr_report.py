#!/usr/bin/env python3
"""Place-and-route report"""
import argparse
import json
import re
import sys

FMAX_LINE = re.compile(r"Max frequency for clock\s+'([^']+)':\s+([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
HOLD_LINE = re.compile(r"(\d+) Hold/min time violations")
BEL_PATTERN = re.compile(r"X(\d+)/Y(\d+)/")
UPPER_LAST_ROW = 46


def fail(message):
    print("pnr_report: FAIL: " + message)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--unit", action="append", default=[], help="LABEL=REGEX")
    parser.add_argument("--markdown", required=True)
    args = parser.parse_args()

    # read the router's final timing
    with open(args.log, errors="replace") as handle:
        log = handle.read()
    if "Program finished normally" not in log and "Info: Program finished normally." not in log:
        fail("nextpnr did not finish normally")
    fmax = {}
    for clock, achieved, verdict, target in FMAX_LINE.findall(log):
        fmax[clock] = (float(achieved), float(target), verdict)
    if not fmax:
        fail("no clock frequencies in the log")
    hold = sum(int(count) for count in HOLD_LINE.findall(log.split("Routing")[-1]))

    # read utilization
    with open(args.report) as handle:
        report = json.load(handle)
    if "utilization" not in report or "fmax" not in report:
        fail("report lacks utilization or fmax")
    used = {kind: value["used"] for kind, value in report["utilization"].items() if value["used"]}
    available = {kind: value["available"] for kind, value in report["utilization"].items()}

    # split logic between the fabric halves and the units
    with open(args.routed) as handle:
        netlist = json.load(handle)
    module = next(iter(netlist["modules"].values()))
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
    lines = ["| Clock | Target (MHz) | Achieved (MHz) | Result |", "|---|---|---|---|"]
    failed = []
    for clock in sorted(fmax):
        achieved, target, verdict = fmax[clock]
        lines.append(f"| {clock} | {target:.2f} | {achieved:.2f} | {verdict} |")
        if verdict != "PASS":
            failed.append(clock)
    lines.append("")
    lines.append(f"Hold violations reported after routing: {hold}")
    lines.append("")
    lines.append("| Resource | Used | Available |")
    lines.append("|---|---|---|")
    for kind in sorted(used):
        lines.append(f"| {kind} | {used[kind]} | {available[kind]} |")
    lines.append("")
    lines.append("| Half | LUT4 | FF |")
    lines.append("|---|---|---|")
    for half in ("upper", "lower"):
        lines.append(f"| {half} | {halves[half]['LUT4']} | {halves[half]['FF']} |")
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

    if failed:
        fail("clocks below target: " + ", ".join(failed))
    if hold:
        fail(f"{hold} hold violations")
    print("pnr_report: PASS")


if __name__ == "__main__":
    main()
