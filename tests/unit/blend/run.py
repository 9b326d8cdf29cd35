#!/usr/bin/env python3
"""Seam blender tests against the reference model."""

import argparse
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
HERE = pathlib.Path(__file__).resolve().parent
SOURCES = ["sim/prim/mult18x18d.sv", "rtl/common/dsp_multiply.sv", "rtl/common/fanout_register.sv",
           "rtl/blend/blend_unit.sv",
           "rtl/fit/coef_store.sv", "tests/unit/blend/blend_tb.sv"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plant", action="store_true",
                        help="spoil one expected value in every case, so every case must fail")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rtl", type=pathlib.Path, help="directory with another copy of the unit sources")
    args = parser.parse_args()

    build = ROOT / "build" / "fit" / "blend-unit"
    build.mkdir(parents=True, exist_ok=True)

    # generate cases
    sys.path.insert(0, str(ROOT / "model"))
    sys.path.insert(0, str(HERE))
    import blend_cases as cases_module
    print("generating cases from the reference model", flush=True)
    cases = cases_module.all_cases(args.seed)
    vectors = build / ("planted.hex" if args.plant else "cases.hex")
    cases_module.write(cases, vectors, plant=args.plant)
    for k, case in enumerate(cases):
        g = case.grid
        print(f"  case {k}: {case.name}, {g.nx}x{g.ny} zones of {g.pitch_x}x{g.pitch_y}, "
              f"B {g.seam}, {len(case.lines)} lines", flush=True)

    # build the testbench
    sources = [str(args.rtl / pathlib.Path(s).name) if args.rtl and s.startswith("rtl/")
               else str(ROOT / s) for s in SOURCES]
    print("sources: " + " ".join(sources), flush=True)
    obj = build / ("obj_mutant" if args.rtl else "obj")
    print("building with verilator", flush=True)
    subprocess.run(["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal",
                    "--top-module", "blend_tb", "-Mdir", str(obj), *sources],
                   check=True, stdout=subprocess.DEVNULL)

    # run
    print("running", flush=True)
    proc = subprocess.Popen([str(obj / "Vblend_tb"), f"+cases={vectors}"],
                            stdout=subprocess.PIPE, text=True)
    results = {}
    for line in proc.stdout:
        line = line.rstrip()
        m = re.match(r"(PASS|FAIL) case (\d+)(.*)", line)
        if m:
            k = int(m.group(2))
            results[k] = m.group(1)
            print(f"{m.group(1)} {cases[k].name}{m.group(3)}", flush=True)
        else:
            print(line, flush=True)
    proc.wait()

    passed = sum(1 for k in range(len(cases)) if results.get(k) == "PASS")
    failed = len(cases) - passed
    if proc.returncode != 0:
        print(f"testbench exited with {proc.returncode}")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and proc.returncode == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
