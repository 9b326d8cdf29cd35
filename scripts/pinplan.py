#!/usr/bin/env python3
# Pin plan checker and LPF writer

import argparse
import copy
import csv
import json
import os
import re
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLAN = ROOT / "constraints" / "pins.csv"
LPF = ROOT / "constraints" / "ldi.lpf"
TOP = ROOT / "rtl" / "ldi_top.sv"

DEVICE = "LFE5U-85F"
PACKAGE = "CABGA381"
COLUMNS = ["port", "ball", "bank", "vccio", "io_type", "drive", "slew", "differential", "notes"]

# board supply of every bank that carries pins
BANK_VCCIO = {0: "3.3", 1: "3.3", 2: "2.5", 3: "3.3", 6: "3.3", 7: "1.8", 8: "3.3"}

IO_VCCIO = {"LVCMOS33": "3.3", "LVCMOS25": "2.5", "LVCMOS18": "1.8", "LVDS": "2.5"}
# the toolchain sets DRIVE on 3.3 V pins only, other outputs keep the default
IO_DRIVE = {"LVCMOS33": {"4", "8", "12", "16"}, "LVCMOS25": {""}, "LVCMOS18": {""}}
SLEWS = {"FAST", "SLOW"}

# true LVDS drivers sit on the A/B pairs of the left and right banks
LVDS_BANKS = {2, 3, 6, 7}

# balls with a fixed clock function
PCLK_BALLS = {"eth0_rxc": "PCLKT7_0", "eth1_rxc": "PCLKT7_1"}
PLL_REFERENCES = {"ref_clk_core": "URC", "ref_clk_eth": "ULC", "ref_clk_ctrl": "LRC"}

# sysCONFIG functions that a ball must not carry
CONFIG_FUNCTION = re.compile(
    r"(^|/)(D\d|IO\d|MOSI2?|MISO2?|SN|CSN|CS1N|CSSPIN|HOLDN|DI|BUSY|CEN|DOUT|CSON|WRITEN|"
    r"INITN|DONE|PROGRAMN|CCLK|MCLK|CFG_\d|TCK|TDI|TDO|TMS)(/|$)")

# clocks, by domain
CLOCKS = [
    ("PLL references", "PORT", "ref_clk_core", 25),
    ("PLL references", "PORT", "ref_clk_eth", 25),
    ("PLL references", "PORT", "ref_clk_ctrl", 25),
    ("Core PLL", "NET", "clk_edge", 240),
    ("Core PLL", "NET", "clk_core", 120),
    ("Receive clocks", "PORT", "eth0_rxc", 125),
    ("Receive clocks", "PORT", "eth1_rxc", 125),
    ("Ethernet PLL", "NET", "clk_tx", 125),
    ("Ethernet PLL", "NET", "clk_tx90", 125),
    ("Control PLL", "NET", "clk_ctrl", 60),
]

# interfaces, in LPF order
INTERFACES = [
    ("ref_clk_", "PLL reference inputs, banks 0, 1 and 3"),
    ("mod_", "Modulator link, bank 2"),
    ("eth0_", "Ethernet port 0, bank 7"),
    ("eth1_", "Ethernet port 1, bank 7"),
    ("eth_", "PHY management, bank 7"),
    ("sdram_a_", "SDRAM channel A, banks 0 and 1"),
    ("sdram_b_", "SDRAM channel B, banks 3 and 6"),
    ("encoder_trigger", "Trigger and LEDs, bank 3"),
    ("led", "Trigger and LEDs, bank 3"),
]


class PlanError(Exception):
    pass


def find_iodb():
    candidates = []
    if os.environ.get("TRELLIS_DB"):
        candidates.append(Path(os.environ["TRELLIS_DB"]))
    for tool in ("ecppack", "ecppll", "nextpnr-ecp5"):
        found = shutil.which(tool)
        if found:
            prefix = Path(found).resolve().parent.parent
            candidates.append(prefix / "share" / "trellis" / "database")
    for base in candidates:
        path = base / "ECP5" / DEVICE / "iodb.json"
        if path.is_file():
            return path
    raise PlanError("cannot find the Trellis database (set TRELLIS_DB or install prjtrellis)")


def load_iodb(path):
    data = json.loads(path.read_text())
    try:
        package = data["packages"][PACKAGE]
    except KeyError:
        raise PlanError(f"{path} has no package {PACKAGE}")
    meta = {(m["row"], m["col"], m["pio"]): m for m in data["pio_metadata"]}
    width = max(m["col"] for m in data["pio_metadata"])
    balls = {}
    for ball, site in package.items():
        info = meta.get((site["row"], site["col"], site["pio"]))
        if info is None:
            raise PlanError(f"ball {ball} has no PIO metadata in {path}")
        balls[ball] = {"row": site["row"], "col": site["col"], "pio": site["pio"],
                       "bank": info["bank"], "function": info.get("function", ""),
                       "side": "left" if site["col"] == 0 else "right" if site["col"] == width else "edge"}
    return balls


def load_plan(path):
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        try:
            header = next(reader)
        except StopIteration:
            raise PlanError(f"{path} is empty")
        if header != COLUMNS:
            raise PlanError(f"{path}: header is {header}, expected {COLUMNS}")
        rows = []
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(COLUMNS):
                raise PlanError(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
            row = dict(zip(COLUMNS, (field.strip() for field in fields)))
            row["line"] = number
            rows.append(row)
    return rows


def parse_ports(path):
    text = path.read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    match = re.search(r"\bmodule\s+ldi_top\s*(#\s*\(.*?\)\s*)?\((.*?)\)\s*;", text, flags=re.S)
    if not match:
        raise PlanError(f"{path}: cannot find the port list of module ldi_top")
    ports = {}
    direction = None
    for item in match.group(2).split(","):
        item = " ".join(item.split())
        if not item:
            raise PlanError(f"{path}: empty entry in the port list")
        declaration = re.fullmatch(
            r"(?:(input|output|inout)\s+)?(?:(?:wire|var|reg)\s+)?(?:logic\s+)?(?:signed\s+)?"
            r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([A-Za-z_]\w*)", item)
        if not declaration:
            raise PlanError(f"{path}: cannot parse port declaration '{item}'")
        if declaration.group(1):
            direction = declaration.group(1)
        elif direction is None:
            raise PlanError(f"{path}: port '{item}' has no direction")
        name = declaration.group(4)
        if declaration.group(2) is None:
            ports[name] = direction
        else:
            high, low = int(declaration.group(2)), int(declaration.group(3))
            for bit in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{bit}]"] = direction
    return ports, text


def interface_of(port):
    for prefix, title in INTERFACES:
        if port.startswith(prefix):
            return title
    return None


def check(rows, ports, top_text, balls):
    errors = []
    used = {}

    for row in rows:
        where = f"line {row['line']} ({row['port']})"
        port, ball = row["port"], row["ball"]

        # ball and bank
        info = balls.get(ball)
        if info is None:
            errors.append(f"{where}: ball {ball} is not a user I/O of the {DEVICE} {PACKAGE} "
                          "(dedicated, supply or missing ball)")
            continue
        if not row["bank"].isdigit() or int(row["bank"]) != info["bank"]:
            errors.append(f"{where}: bank {row['bank']} given, database has ball {ball} in bank {info['bank']}")
        if CONFIG_FUNCTION.search(info["function"]):
            errors.append(f"{where}: ball {ball} carries configuration function {info['function']}")

        # standard and supply
        io_type = row["io_type"]
        if io_type not in IO_VCCIO:
            errors.append(f"{where}: unknown io_type {io_type}")
        elif IO_VCCIO[io_type] != row["vccio"]:
            errors.append(f"{where}: {io_type} needs VCCIO {IO_VCCIO[io_type]}, row gives {row['vccio']}")
        board = BANK_VCCIO.get(info["bank"])
        if board is None:
            errors.append(f"{where}: bank {info['bank']} has no supply in the board plan")
        elif row["vccio"] != board:
            errors.append(f"{where}: VCCIO {row['vccio']} clashes with bank {info['bank']} at {board} V")

        # direction, drive and slew
        direction = ports.get(port)
        is_output = direction in ("output", "inout")
        if io_type in IO_DRIVE and is_output:
            if row["drive"] not in IO_DRIVE[io_type]:
                allowed = " ".join(sorted(IO_DRIVE[io_type], key=lambda value: int(value or 0))) or "empty"
                errors.append(f"{where}: drive '{row['drive']}' for {io_type} must be {allowed}")
            if row["slew"] not in SLEWS:
                errors.append(f"{where}: slew '{row['slew']}' is not FAST or SLOW")
        elif row["drive"] or row["slew"]:
            errors.append(f"{where}: drive and slew apply only to LVCMOS outputs")

        # differential pairs
        balls_here = [ball]
        if io_type == "LVDS":
            pair = re.fullmatch(r"T:(\w+)", row["differential"])
            if direction != "output":
                errors.append(f"{where}: LVDS is planned for outputs only, port is {direction}")
            if info["bank"] not in LVDS_BANKS:
                errors.append(f"{where}: bank {info['bank']} has no true LVDS drivers")
            if info["pio"] != "A":
                errors.append(f"{where}: ball {ball} is PIO {info['pio']}, a true LVDS output needs the A ball of an A/B pair")
            if not pair:
                errors.append(f"{where}: differential column must be T:<complement ball>")
            else:
                partner = pair.group(1)
                other = balls.get(partner)
                if (other is None or other["pio"] != "B" or other["row"] != info["row"]
                        or other["col"] != info["col"]):
                    errors.append(f"{where}: {partner} is not the B ball of the pair of {ball}")
                balls_here.append(partner)
        elif row["differential"]:
            errors.append(f"{where}: differential column set on a single-ended port")

        # clock balls
        if port in PCLK_BALLS and info["function"] != PCLK_BALLS[port]:
            errors.append(f"{where}: must sit on {PCLK_BALLS[port]}, ball {ball} is '{info['function']}'")
        if port in PLL_REFERENCES:
            wanted = re.compile(rf"^{PLL_REFERENCES[port]}_GPLL\dT_IN$")
            if not wanted.match(info["function"]):
                errors.append(f"{where}: must sit on a dedicated {PLL_REFERENCES[port]} PLL input, "
                              f"ball {ball} is '{info['function']}'")

        # ball use
        for taken in balls_here:
            if taken in used:
                errors.append(f"{where}: ball {taken} already used by {used[taken]}")
            else:
                used[taken] = port

        if interface_of(port) is None:
            errors.append(f"{where}: port belongs to no interface of the LPF")

    # one VCCIO per bank
    supplies = {}
    for row in rows:
        info = balls.get(row["ball"])
        if info:
            supplies.setdefault(info["bank"], set()).add(row["vccio"])
    for bank, values in sorted(supplies.items()):
        if len(values) > 1:
            errors.append(f"bank {bank}: more than one VCCIO ({', '.join(sorted(values))})")

    # ports against pins
    planned = {}
    for row in rows:
        planned[row["port"]] = planned.get(row["port"], 0) + 1
    for port in ports:
        if port not in planned:
            errors.append(f"port {port} of ldi_top has no pin")
    for port, count in planned.items():
        if port not in ports:
            errors.append(f"pin row for {port}, which is not a port of ldi_top")
        if count > 1:
            errors.append(f"port {port} has {count} pin rows")

    # clock names
    for _, kind, name, _ in CLOCKS:
        if kind == "PORT" and name not in ports:
            errors.append(f"clock port {name} is not a port of ldi_top")
        if kind == "NET" and not re.search(rf"\b(wire|logic)\b[^;]*\b{name}\b", top_text):
            errors.append(f"clock net {name} is not declared in ldi_top")

    return errors


def render_lpf(rows):
    lines = ["# Generated by scripts/pinplan.py from constraints/pins.csv, do not edit.", ""]

    group = None
    for title, kind, name, mhz in CLOCKS:
        if title != group:
            lines.append(f"# {title}")
            group = title
        lines.append(f'FREQUENCY {kind} "{name}" {mhz} MHz;')
        if name == CLOCKS[-1][2]:
            lines.append("")

    group = None
    for _, title in INTERFACES:
        members = [row for row in rows if interface_of(row["port"]) == title]
        if not members or title == group:
            continue
        group = title
        lines.append(f"# {title}")
        for row in members:
            attributes = [f"IO_TYPE={row['io_type']}"]
            if row["drive"]:
                attributes.append(f"DRIVE={row['drive']}")
            if row["slew"]:
                attributes.append(f"SLEWRATE={row['slew']}")
            lines.append(f'LOCATE COMP "{row["port"]}" SITE "{row["ball"]}";')
            lines.append(f'IOBUF PORT "{row["port"]}" {" ".join(attributes)};')
        lines.append("")

    return "\n".join(lines)


def run_check(plan_path, top_path, iodb_path, lpf_path=None):
    balls = load_iodb(iodb_path)
    rows = load_plan(plan_path)
    ports, top_text = parse_ports(top_path)
    errors = check(rows, ports, top_text, balls)
    if lpf_path is not None and not errors:
        if not lpf_path.is_file():
            errors.append(f"{lpf_path} is missing, run scripts/pinplan.py --write")
        elif lpf_path.read_text() != render_lpf(rows):
            errors.append(f"{lpf_path} differs from the plan, run scripts/pinplan.py --write")
    return rows, ports, errors


def find_row(rows, port):
    for row in rows:
        if row["port"] == port:
            return row
    raise PlanError(f"selftest: plan has no row for {port}")


def selftest(plan_path, top_path, iodb_path):
    balls = load_iodb(iodb_path)
    rows = load_plan(plan_path)
    ports, top_text = parse_ports(top_path)

    print("selftest: unchanged plan")
    errors = check(rows, ports, top_text, balls)
    if errors:
        for error in errors:
            print(f"  {error}")
        print("selftest: the unchanged plan must pass")
        return False

    # mutations and the word that the message must contain
    def swap_balls(plan, first, second):
        a, b = find_row(plan, first), find_row(plan, second)
        a["ball"], b["ball"] = b["ball"], a["ball"]

    def rxc_off_pclk(plan):
        swap_balls(plan, "eth0_rxc", "eth0_rx_ctl")

    def lvds_off_pair(plan):
        swap_balls(plan, "mod_data_p[0]", "mod_shutter")

    def duplicate_ball(plan):
        find_row(plan, "led[1]")["ball"] = find_row(plan, "led[0]")["ball"]

    def vccio_clash(plan):
        row = find_row(plan, "sdram_a_dq[0]")
        row["vccio"], row["io_type"] = "2.5", "LVCMOS25"

    def missing_port(plan):
        plan.remove(find_row(plan, "sdram_b_addr[12]"))

    def reference_off_pll(plan):
        swap_balls(plan, "ref_clk_core", "sdram_a_dqm[3]")

    def configuration_ball(plan):
        row = find_row(plan, "led[3]")
        row["ball"], row["bank"] = "R1", "8"

    def wrong_bank(plan):
        find_row(plan, "encoder_trigger")["bank"] = "2"

    def dedicated_ball(plan):
        find_row(plan, "led[2]")["ball"] = "A1"

    mutations = [
        ("RXC off its PCLK ball", rxc_off_pclk, "PCLKT7_0"),
        ("LVDS pair on a non-differential ball", lvds_off_pair, "A/B pair"),
        ("ball used twice", duplicate_ball, "already used"),
        ("VCCIO clash in bank 0", vccio_clash, "more than one VCCIO"),
        ("port without a pin", missing_port, "has no pin"),
        ("PLL reference off its dedicated input", reference_off_pll, "dedicated URC PLL input"),
        ("configuration ball", configuration_ball, "configuration function"),
        ("bank column wrong", wrong_bank, "database has ball"),
        ("ball that is not a user I/O", dedicated_ball, "not a user I/O"),
    ]

    missed = 0
    for title, mutate, expected in mutations:
        plan = copy.deepcopy(rows)
        mutate(plan)
        errors = check(plan, ports, top_text, balls)
        hits = [error for error in errors if expected in error]
        if hits:
            print(f"selftest: {title}: caught ({hits[0]})")
        else:
            print(f"selftest: {title}: MISSED, messages were {errors}")
            missed += 1

    print(f"selftest: {len(mutations) - missed} of {len(mutations)} mutations caught")
    return missed == 0


def main():
    parser = argparse.ArgumentParser(description="Check the pin plan and write the LPF.")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--check", action="store_true", help="check the plan and the committed LPF")
    action.add_argument("--write", action="store_true", help="check the plan and write the LPF")
    action.add_argument("--selftest", action="store_true", help="show that broken plans are caught")
    parser.add_argument("--plan", type=Path, default=PLAN)
    parser.add_argument("--top", type=Path, default=TOP)
    parser.add_argument("--lpf", type=Path, default=LPF)
    arguments = parser.parse_args()

    try:
        iodb = find_iodb()
        print(f"pinplan: database {iodb}")
        if arguments.selftest:
            return 0 if selftest(arguments.plan, arguments.top, iodb) else 1

        rows, ports, errors = run_check(arguments.plan, arguments.top, iodb,
                                        arguments.lpf if arguments.check else None)
        print(f"pinplan: {len(rows)} pins for {len(ports)} port bits")
        for error in errors:
            print(f"pinplan: error: {error}")
        if errors:
            print(f"pinplan: {len(errors)} errors")
            return 1

        if arguments.write:
            arguments.lpf.write_text(render_lpf(rows))
            print(f"pinplan: wrote {arguments.lpf}")
        else:
            print("pinplan: plan and LPF are consistent")
        return 0
    except (PlanError, OSError, ValueError) as problem:
        print(f"pinplan: cannot run: {problem}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
