#!/usr/bin/env python3
"""DP16KD model against the RTL memories that synth_ecp5 maps onto it."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from collections import Counter
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
sys.path.insert(0, str(HERE))

from netlist_smoke import adapt, declarations  # noqa: E402


def say(message):
    print(f"probe: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    print("0 passed, 1 failed", flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=str(ROOT / "build" / "gate" / "probe"))
    parser.add_argument("--cycles", type=int, default=20000)
    parser.add_argument("--plant", action="store_true",
                        help="swap the halves of a 36-bit read and of a 9-bit word, which must fail")
    options = parser.parse_args()

    build = Path(options.build)
    build.mkdir(parents=True, exist_ok=True)
    for tool in ("yosys", "yosys-config", "verilator"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    share = Path(subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True).stdout.strip()) / "ecp5"
    cells = [share / "common_sim.vh", share / "ccu2c_sim.vh"]

    # model under test, planted on request
    model = ROOT / "sim" / "prim" / "dp16kd.sv"
    if options.plant:
        text = model.read_text()
        planted = re.sub(r"out_a <= words\[\{address_b\[13:5\], 1'b0\}\];\n(\s+)out_b <= words\[\{address_b\[13:5\], 1'b1\}\];",
                         r"out_a <= words[{address_b[13:5], 1'b1}];\n\1out_b <= words[{address_b[13:5], 1'b0}];", text)
        if planted == text:
            fail("the 36-bit read of the model was not found for the planted fault")
        say("planted: the two halves of a 36-bit read swapped in a copy of the model")

        # Invert the half select of port B in 9-bit mode, so a 9-bit read takes the other half of its 18-bit word.
        text = planted
        planted = re.sub(r"(wire \[13:0\] address_b = \{[^}]*ADB4, )ADB3(, ADB2)", r"\1ADB3 ^ (DATA_WIDTH_B == 9)\2", text)
        if planted == text:
            fail("the port B address of the model was not found for the planted fault")
        say("planted: the two 9-bit halves of a word swapped for port B reads in 9-bit mode")
        model = build / "dp16kd_planted.sv"
        model.write_text(planted)

    # synthesize the probe memories
    netlist = build / "probe_netlist.v"
    say("synthesizing tests/gate/dp16kd_probe.sv with synth_ecp5")
    result = subprocess.run(["yosys", "-q", "-l", str(build / "yosys.log"), "-p",
                             f"read_verilog -sv {HERE / 'dp16kd_probe.sv'}; synth_ecp5 -top dp16kd_probe -nowidelut; "
                             f"rename dp16kd_probe dp16kd_probe_netlist; write_verilog -noattr {netlist}"],
                            capture_output=True, text=True, env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0 or not netlist.exists():
        fail("synthesis of the probe failed")

    # check the DP16KD configurations
    blocks = re.findall(r"DP16KD #\((.*?)\) \S+\s*\(", netlist.read_text(), re.S)
    widths = Counter("/".join(re.search(rf"\.DATA_WIDTH_{port}\(32'd(\d+)\)", block).group(1) for port in "AB")
                     for block in blocks)
    expected = Counter({"18/18": 1, "36/36": 1, "9/9": 8})
    if widths != expected:
        fail(f"the probe maps to DP16KD widths {dict(widths)}, expected {dict(expected)}")
    say("ten DP16KD: one at 18/18 bits, one at 36/36 and eight at 9/9 for the 4,096 by 33-bit memory")

    adapted = build / "probe_netlist_sim.v"
    instances, unknown, dropped_params, dropped_pins, problems = adapt(
        netlist, declarations(cells + [model]), adapted)
    if unknown or problems:
        fail("cannot adapt the probe netlist: " + ", ".join(sorted(unknown) + problems))

    # build and run
    command = ["verilator", "--binary", "--timing", "-j", "1", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-SPECIFYIGN", "-Wno-MULTIDRIVEN", "-DNO_INCLUDES", "--top-module", "tb_dp16kd_probe",
               "-Mdir", str(build / "obj"), "-o", "sim"] + [str(path) for path in cells] + [
               str(model), str(HERE / "dp16kd_probe.sv"), str(adapted), str(HERE / "tb_dp16kd_probe.sv")]
    with open(build / "build.log", "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        fail(f"Verilator build failed, see {os.path.relpath(build / 'build.log', ROOT)}")
    say("built, running")
    result = subprocess.run([str(build / "obj" / "sim"), f"+cycles={options.cycles}"], capture_output=True, text=True,
                            timeout=600)
    lines = (result.stdout + result.stderr).splitlines()
    for line in lines:
        if line.startswith(("probe:", "PASS", "FAIL")) or "%Fatal" in line:
            print("    " + line, flush=True)
    passed = result.returncode == 0 and any(line.startswith("PASS probe") for line in lines) and \
        not any("FAIL" in line for line in lines)
    if result.returncode != 0:
        say(f"simulation stopped with exit code {result.returncode}")

    # Each planted fault must show on its own memory, and the 18-bit memory must stay clean.
    if options.plant:
        counts = [re.fullmatch(r"probe: narrow (\d+), wide (\d+), deep (\d+) mismatches", line) for line in lines]
        counts = [tuple(int(value) for value in match.groups()) for match in counts if match]
        narrow, wide, deep = counts[-1] if result.returncode == 0 and counts else (None, None, None)
        for fault, caught in (("36-bit", bool(wide)), ("9-bit", bool(deep))):
            say(f"planted {fault} fault {'caught' if caught else 'NOT caught'}")
        passed = narrow == 0 and bool(wide) and bool(deep)
        if narrow:
            say(f"the 18-bit memory differs by {narrow} reads under the planted faults")
    print(f"{1 if passed else 0} passed, {0 if passed else 1} failed", flush=True)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
