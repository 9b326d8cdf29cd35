#!/usr/bin/env python3
"""Warp lane unit tests."""

import os
import random
import re
import shutil
import subprocess
import sys
import types
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent
BUILD = ROOT / "build" / "lane" / "unit"

RTL = ["rtl/lane/lane_cache.sv", "rtl/common/dsp_multiply.sv", "rtl/lane/warp_lane.sv"]
MODEL = "sim/prim/pdpw16kd.sv"
MULTIPLIER = "sim/prim/mult18x18d.sv"
LANE_TB = "tests/unit/lane/tb_lane.sv"
CACHE_TB = "tests/unit/lane/tb_cache.sv"
RING_TB = "tests/unit/lane/tb_ring.sv"

sys.path.insert(0, str(HERE))
import lane_ref  # noqa: E402

results = []


def report(name, passed, detail=""):
    results.append((name, passed))
    print(f"[{'PASS' if passed else 'FAIL'}] {name}" + (f": {detail}" if detail else ""), flush=True)


def run(command, log, cwd=ROOT, timeout=900):
    environment = dict(os.environ, TMPDIR="/tmp")
    try:
        result = subprocess.run(command, cwd=cwd, env=environment, capture_output=True, text=True,
                                timeout=timeout)
        output = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired as error:
        output = f"{error}\ntime-out after {timeout} s\n"
        code = -1
    except FileNotFoundError as error:
        output = f"{error}\n"
        code = -1
    log.write_text(output)
    return code, output


def build(name, top, sources, parameters, root=ROOT):
    directory = BUILD / name
    if directory.exists():
        shutil.rmtree(directory)
    directory.mkdir(parents=True)
    command = ["verilator", "--binary", "--timing", "-j", "2", "--timescale", "1ns/1ps",
               "--top-module", top, "--Mdir", str(directory / "obj"), "-o", "sim"]
    command += [f"-G{key}={value}" for key, value in parameters.items()]
    command += [str(root / source) for source in sources]
    code, _ = run(command, directory / "build.log")
    binary = directory / "obj" / "sim"
    return binary if code == 0 and binary.exists() else None


def lane_test(name, vector_set, root=ROOT, vectors=None):
    """Build and run tb_lane for one lane set. Returns (passed, output)."""
    first, lanes, scenarios = lane_ref.SETS[vector_set]
    if vectors is None:
        vectors = BUILD / f"vectors_{vector_set}"
        lane_ref.generate(vector_set, vectors, seed=len(vector_set))
    binary = build(name, "tb_lane", [MODEL, MULTIPLIER] + RTL + [LANE_TB],
                   {"FIRST_LANE": first, "LANES": lanes}, root)
    if binary is None:
        return False, "build failed"
    code, output = run([str(binary), f"+dir={vectors}", f"+scenarios={len(scenarios)}"],
                       BUILD / name / "run.log")
    passed = code == 0 and "tb_lane: PASS" in output
    return passed, output


def cache_test(name, channel_lane, root=ROOT):
    binary = build(name, "tb_cache", [MODEL, RTL[0], CACHE_TB], {"CHANNEL_LANE": channel_lane}, root)
    if binary is None:
        return False, "build failed"
    code, output = run([str(binary)], BUILD / name / "run.log")
    return code == 0 and "tb_cache: PASS" in output, output


def last_line(output, prefix):
    lines = [line for line in output.splitlines() if prefix in line]
    return lines[-1].strip() if lines else "no result line"


def mutant(name, path, old, new, check):
    """Copy the tree's lane sources, plant one fault, and expect the check to fail."""
    tree = BUILD / (name.replace(" ", "_") + "_tree")
    if tree.exists():
        shutil.rmtree(tree)
    for source in RTL + [MODEL, MULTIPLIER, LANE_TB, CACHE_TB]:
        (tree / source).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(ROOT / source, tree / source)
    text = (tree / path).read_text()
    if text.count(old) != 1:
        report(name, False, f"fault site not found exactly once in {path}")
        return
    (tree / path).write_text(text.replace(old, new))
    caught, reason = check(tree)
    report(name, caught, reason)


def main():
    BUILD.mkdir(parents=True, exist_ok=True)

    # Lint
    print("== lint and elaboration", flush=True)
    code, output = run(["verilator", "--lint-only", "-Wall", "--timescale", "1ns/1ps", "-Wno-UNUSEDSIGNAL",
                        "-Wno-UNUSEDPARAM", "-Wno-DECLFILENAME", "--top-module", "warp_lane",
                        MODEL, MULTIPLIER] + RTL, BUILD / "lint.log")
    report("verilator lint", code == 0, "clean" if code == 0 else last_line(output, "%"))

    datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True)
    library = Path(datdir.stdout.strip()) / "lattice" / "cells_bb_ecp5.v"
    code, output = run(["yosys", "-q", "-p",
                        f"read_slang -D SYNTHESIS --empty-blackboxes -v {library} "
                        + " ".join(RTL) + " --top warp_lane -G LANE=9; hierarchy -check"],
                       BUILD / "slang.log")
    report("yosys read_slang", code == 0 and library.exists(), "elaborated" if code == 0 else
           last_line(output, "rror"))

    # Block RAM mapping against yosys
    print("== block RAM mapping", flush=True)
    code, output = run([sys.executable, str(HERE / "ebr_map_probe.py"), str(BUILD / "probe")],
                       BUILD / "probe.log")
    report("ebr map probe", code == 0 and "PASS" in output, last_line(output, "ebr_map_probe"))

    # Cache
    print("== cache", flush=True)
    for channel_lane in (0, 7):
        passed, output = cache_test(f"cache_k{channel_lane}", channel_lane)
        report(f"cache k'={channel_lane}", passed, last_line(output, "tb_cache: "))

    # Lanes and chains
    print("== lane against the reference", flush=True)
    for vector_set in ("lane5", "lane13", "lane0", "lane15"):
        passed, output = lane_test(vector_set, vector_set)
        report(f"lane {vector_set}", passed, last_line(output, "tb_lane: "))
    print("== chain", flush=True)
    for vector_set in ("chain0", "chain13", "chain16"):
        passed, output = lane_test(vector_set, vector_set)
        report(f"chain {vector_set}", passed, last_line(output, "tb_lane: "))

    # Ring rules at the read, each case against the message it must give
    print("== ring rules", flush=True)
    binary = build("ring", "tb_ring", [MODEL, MULTIPLIER] + RTL + [RING_TB], {"LANE": 7})
    for case, message in (("clean", None), ("after_read", None),
                          ("read_open", "while a fill writes it"),
                          ("window_fill", "starts inside the window of line 300"),
                          ("last_read", "starts before the last read of line 300")):
        if binary is None:
            report(f"ring {case}", False, "build failed")
            continue
        code, output = run([str(binary), f"+case={case}"], BUILD / "ring" / f"{case}.log")
        if message is None:
            passed = code == 0 and "tb_ring: PASS" in output and "%Error" not in output
            report(f"ring {case}", passed, last_line(output, "tb_ring: " if passed else "%Error"))
        else:
            passed = code != 0 and message in output and "tb_ring: PASS" not in output
            report(f"ring {case} caught", passed, last_line(output, message))

    # Reference model package
    print("== reference model package", flush=True)
    compare_model()

    # Checks that cannot run
    print("== missing input", flush=True)
    empty = BUILD / "empty_vectors"
    empty.mkdir(exist_ok=True)
    binary = BUILD / "lane5" / "obj" / "sim"
    code, output = run([str(binary), f"+dir={empty}", "+scenarios=1"], BUILD / "empty.log")
    report("missing vectors fail", code != 0 and "no valid configuration" in output,
           last_line(output, "tb_lane: "))

    # Planted faults
    print("== planted faults", flush=True)

    def lane_fails(tree):
        passed, output = lane_test("mutant_lane", "lane5", tree)
        return not passed and "tb_lane: FAIL" in output, last_line(output, "tb_lane: ")

    def chain_collides(tree):
        passed, output = lane_test("mutant_chain", "chain0", tree)
        return not passed and "collides" in output, last_line(output, "collides")

    def lane_reports(message):
        def check(tree):
            passed, output = lane_test("mutant_lane", "lane5", tree)
            return not passed and message in output, last_line(output, message)
        return check

    def cache_fails(tree):
        passed, output = cache_test("mutant_cache", 3, tree)
        return not passed and "tb_cache: FAIL" in output, last_line(output, "tb_cache: ")

    mutant("fault rounding constant", "rtl/lane/warp_lane.sv",
           "17'sd16512", "17'sd16511", lane_fails)
    mutant("fault stripe end", "rtl/lane/warp_lane.sv",
           "20'sd63", "20'sd64", lane_fails)
    mutant("fault band weight shift", "rtl/lane/warp_lane.sv",
           "product_x5 >>> ({1'b0, lane_seam_log2} + 4'd1)", "product_x5 >>> {1'b0, lane_seam_log2}",
           lane_fails)
    mutant("fault one-register stagger", "rtl/lane/warp_lane.sv",
           "line_go_out <= go_stage;", "line_go_out <= line_go_in;", chain_collides)
    mutant("fault missing descriptor", LANE_TB,
           "if (line + 1 < line_count)", "if (line + 1 < line_count && line != 0)",
           lane_reports("without a new descriptor"))
    mutant("fault early line start", LANE_TB,
           "wait_cycle(go_cycle + 256 * line);", "wait_cycle(go_cycle + 255 * line);",
           lane_reports("of the previous line"))
    mutant("fault cache bit order", "rtl/lane/lane_cache.sv",
           "write_data[9 * (p / 8) + p % 8]", "write_data[9 * (p / 8) + 7 - p % 8]", cache_fails)
    mutant("fault model group order", MODEL,
           "array[{write_address, 2'(group)}]", "array[{write_address, 2'(3 - group)}]",
           cache_fails)
    compare_model(plant=True)
    code, output = run([sys.executable, str(HERE / "ebr_map_probe.py"), str(BUILD / "probe_plant"),
                        "--plant"], BUILD / "probe_plant.log")
    report("fault probe mapping", code != 0 and "FAIL" in output, last_line(output, "ebr_map_probe"))

    passed = sum(1 for _, ok in results if ok)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


def compare_model(plant=False):
    """Compare lane_ref with the package's exact blend functions. With plant,
    lane_ref rounds with 127 instead of 128 and the comparison must differ."""
    name = "fault reference rounding" if plant else "ldimodel blend comparison"
    sys.path.insert(0, str(ROOT / "model"))
    try:
        from ldimodel import blend
    except Exception as error:  # report any import failure as a failed check
        report(name, False, f"cannot import ldimodel.blend ({error})")
        return
    ours_round = (lambda d: (d + 127) >> 8) if plant else lane_ref.round_pixel
    rng = random.Random(7)
    pixels = 0
    differences = 0
    for trial in range(400):
        seam_log2 = rng.randint(0, 7)
        grid = types.SimpleNamespace(seam_log2=seam_log2, seam=1 << seam_log2)
        desc = lane_ref.make_descriptor(rng, seam_log2)
        for n in range(256):
            ours = lane_ref.displacement(desc, seam_log2, n)
            theirs = blend.pixel_exact(grid, desc, n)
            pixels += 1
            if tuple(ours) != tuple(theirs) or any(
                    ours_round(a) != blend.round_pixel(b) for a, b in zip(ours, theirs)):
                differences += 1
    if plant:
        report(name, differences > 0, f"{pixels} pixels, {differences} differences")
    else:
        report(name, differences == 0 and pixels > 0, f"{pixels} pixels, {differences} differences")


if __name__ == "__main__":
    sys.exit(main())
