#!/usr/bin/env python3
"""Cache bit mapping probe."""

import argparse
import json
import os
import subprocess
import sys
from pathlib import Path

# Infer one mixed-width block RAM, written a word at a time and read a bit at a
# time, and compare yosys's choice of DI bit and read address pin for every bit
# with the mapping of the lane and the PDPW16KD model.
PROBE = """\
module probe (input logic clk, input logic we, input logic [8:0] wa, input logic [31:0] wd,
              input logic [13:0] ra, output logic q);
  (* no_rw_check *) logic mem [0:16383];
  always_ff @(posedge clk) if (we) for (int i = 0; i < 32; i++) mem[{wa, i[4:0]}] <= wd[i];
  always_ff @(posedge clk) q <= mem[ra];
endmodule
"""


def lane_position(bit, plant):
    # bit p of a word sits on DI[9*(p/8) + p%8], read at offset p
    if plant:
        return 8 * (bit // 8) + bit % 8
    return 9 * (bit // 8) + bit % 8


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", type=Path)
    parser.add_argument("--plant", action="store_true", help="compare with a wrong mapping")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    # Synthesize the probe
    source = args.out / "probe.sv"
    netlist = args.out / "probe.json"
    source.write_text(PROBE)
    print("ebr_map_probe: synthesizing the probe memory")
    environment = dict(os.environ, TMPDIR="/tmp")
    result = subprocess.run(["yosys", "-q", "-l", str(args.out / "probe.log"), "-p",
                             f"read_verilog -sv {source}; synth_ecp5 -top probe; "
                             f"write_json {netlist}"],
                            env=environment, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        print("ebr_map_probe: FAIL, yosys did not finish")
        return 1

    # Map net bits back to port bits
    module = json.loads(netlist.read_text())["modules"]["probe"]
    names = {}
    for port, info in module["ports"].items():
        for index, net in enumerate(info["bits"]):
            names[net] = (port, index)
    blocks = [cell for cell in module["cells"].values() if cell["type"] == "DP16KD"]
    others = sorted({cell["type"] for cell in module["cells"].values()} - {"DP16KD"})
    if len(blocks) != 1 or others:
        print(f"ebr_map_probe: FAIL, expected one DP16KD alone, got {len(blocks)} and {others}")
        return 1
    block = blocks[0]
    width = (int(block["parameters"]["DATA_WIDTH_A"], 2), int(block["parameters"]["DATA_WIDTH_B"], 2))
    print(f"ebr_map_probe: one DP16KD, write width {width[0]}, read width {width[1]}")
    if width != (36, 1):
        print("ebr_map_probe: FAIL, not a 36-bit write with a 1-bit read")
        return 1

    # Compare the data bits, DIA as DI[17:0] and DIB as DI[35:18]
    errors = 0
    for half, offset in (("A", 0), ("B", 18)):
        for pin in range(18):
            net = block["connections"][f"DI{half}{pin}"][0]
            port = names.get(net)
            if port is None:
                continue
            if port[0] != "wd" or lane_position(port[1], args.plant) != offset + pin:
                errors += 1
                print(f"ebr_map_probe: DI{offset + pin} carries {port}, lane mapping differs")
    for pin in range(14):
        net = block["connections"][f"ADB{pin}"][0]
        if names.get(net) != ("ra", pin):
            errors += 1
            print(f"ebr_map_probe: ADB{pin} carries {names.get(net)}, expected ra[{pin}]")
    mapped = sum(1 for half in "AB" for pin in range(18)
                 if names.get(block["connections"][f"DI{half}{pin}"][0], ("",))[0] == "wd")
    if mapped != 32:
        errors += 1
        print(f"ebr_map_probe: {mapped} data bits reach DI, expected 32")

    if errors:
        print(f"ebr_map_probe: FAIL, {errors} differences")
        return 1
    print("ebr_map_probe: PASS, 32 data bits and 14 read address bits agree")
    return 0


if __name__ == "__main__":
    sys.exit(main())
