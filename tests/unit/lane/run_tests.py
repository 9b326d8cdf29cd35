#!/usr/bin/env python3
"""Warp lane unit tests."""

import concurrent.futures
import fcntl
import os
import random
import shutil
import subprocess
import sys
import threading
import time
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


class Job:
    """A bench or planted fault that runs on a core slot of its own. Its lines
    are held until every job listed before it has been printed."""

    def __init__(self, header, name, work, seconds, after=None):
        self.header = header
        self.name = name
        self.work = work
        self.seconds = seconds
        self.after = after
        self.lines = []
        self.results = []
        self.done = threading.Event()

    def say(self, text):
        self.lines.append(text)

    def report(self, name, passed, detail=""):
        self.results.append((name, passed))
        self.say(f"[{'PASS' if passed else 'FAIL'}] {name}" + (f": {detail}" if detail else ""))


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


def build(job, name, top, sources, parameters, root=ROOT):
    directory = BUILD / name
    if directory.exists():
        shutil.rmtree(directory)
    directory.mkdir(parents=True)

    # Compile tb_lane and tb_ring at -O0, which takes 3 to 20 s off their
    # builds and adds at most 3 s to their runs. tb_cache stays at -Os because
    # it runs about 2 s longer at -O0, which is as much as its build saves.
    optimize = [] if top == "tb_cache" else ["-MAKEFLAGS", "OPT_FAST=-O0", "-MAKEFLAGS", "OPT_GLOBAL=-O0"]
    command = ["verilator", "--binary", "--timing", "-j", "1", "--timescale", "1ns/1ps", *optimize,
               "--top-module", top, "--Mdir", str(directory / "obj"), "-o", "sim"]
    command += [f"-G{key}={value}" for key, value in parameters.items()]
    command += [str(root / source) for source in sources]
    start = time.time()
    code, _ = run(command, directory / "build.log")
    job.say(f"lane: built {name} ({top}) in {time.time() - start:.1f} s")
    binary = directory / "obj" / "sim"
    return binary if code == 0 and binary.exists() else None


def simulate(job, name, command, log):
    start = time.time()
    code, output = run(command, log)
    job.say(f"lane: ran {name} in {time.time() - start:.1f} s")
    return code, output


def lane_test(job, name, vector_set, root=ROOT):
    """Build and run tb_lane for one lane set. Returns (passed, output)."""
    first, lanes, scenarios = lane_ref.SETS[vector_set]
    binary = build(job, name, "tb_lane", [MODEL, MULTIPLIER] + RTL + [LANE_TB],
                   {"FIRST_LANE": first, "LANES": lanes}, root)
    if binary is None:
        return False, "build failed"

    # Generate the vectors in the bench's own folder
    vectors = BUILD / name / "vectors"
    code, output = run([sys.executable, str(HERE / "lane_ref.py"), vector_set, str(vectors),
                        "--seed", str(len(vector_set))], BUILD / name / "vectors.log")
    job.lines.extend(output.splitlines())
    if code != 0:
        return False, "vector generation failed"

    code, output = simulate(job, name, [str(binary), f"+dir={vectors}", f"+scenarios={len(scenarios)}"],
                            BUILD / name / "run.log")
    passed = code == 0 and "tb_lane: PASS" in output
    return passed, output


def cache_test(job, name, channel_lane, root=ROOT):
    binary = build(job, name, "tb_cache", [MODEL, RTL[0], CACHE_TB], {"CHANNEL_LANE": channel_lane}, root)
    if binary is None:
        return False, "build failed"
    code, output = simulate(job, name, [str(binary)], BUILD / name / "run.log")
    return code == 0 and "tb_cache: PASS" in output, output


def last_line(output, prefix):
    lines = [line for line in output.splitlines() if prefix in line]
    return lines[-1].strip() if lines else "no result line"


def lint(job):
    code, output = run(["verilator", "--lint-only", "-Wall", "--timescale", "1ns/1ps", "-Wno-UNUSEDSIGNAL",
                        "-Wno-UNUSEDPARAM", "-Wno-DECLFILENAME", "--top-module", "warp_lane",
                        MODEL, MULTIPLIER] + RTL, BUILD / "lint.log")
    job.report("verilator lint", code == 0, "clean" if code == 0 else last_line(output, "%"))


def elaborate(job):
    datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True)
    library = Path(datdir.stdout.strip()) / "lattice" / "cells_bb_ecp5.v"
    code, output = run(["yosys", "-q", "-p",
                        f"read_slang -D SYNTHESIS --empty-blackboxes -v {library} "
                        + " ".join(RTL) + " --top warp_lane -G LANE=9; hierarchy -check"],
                       BUILD / "slang.log")
    job.report("yosys read_slang", code == 0 and library.exists(), "elaborated" if code == 0 else
               last_line(output, "rror"))


def probe(job, plant=False):
    folder = "probe_plant" if plant else "probe"
    code, output = run([sys.executable, str(HERE / "ebr_map_probe.py"), str(BUILD / folder)]
                       + (["--plant"] if plant else []), BUILD / f"{folder}.log")
    if plant:
        job.report("fault probe mapping", code != 0 and "FAIL" in output, last_line(output, "ebr_map_probe"))
    else:
        job.report("ebr map probe", code == 0 and "PASS" in output, last_line(output, "ebr_map_probe"))


def cache_bench(channel_lane):
    def work(job):
        passed, output = cache_test(job, f"cache_k{channel_lane}", channel_lane)
        job.report(job.name, passed, last_line(output, "tb_cache: "))
    return work


def lane_bench(vector_set):
    def work(job):
        passed, output = lane_test(job, vector_set, vector_set)
        job.report(job.name, passed, last_line(output, "tb_lane: "))
    return work


def ring_rules(job):
    """Run each ring case against the message it must give."""
    binary = build(job, "ring", "tb_ring", [MODEL, MULTIPLIER] + RTL + [RING_TB], {"LANE": 7})
    for case, message in (("clean", None), ("after_read", None),
                          ("read_open", "while a fill writes it"),
                          ("window_fill", "starts inside the window of line 300"),
                          ("last_read", "starts before the last read of line 300")):
        if binary is None:
            job.report(f"ring {case}", False, "build failed")
            continue
        code, output = simulate(job, f"ring {case}", [str(binary), f"+case={case}"],
                                BUILD / "ring" / f"{case}.log")
        if message is None:
            passed = code == 0 and "tb_ring: PASS" in output and "%Error" not in output
            job.report(f"ring {case}", passed, last_line(output, "tb_ring: " if passed else "%Error"))
        else:
            passed = code != 0 and message in output and "tb_ring: PASS" not in output
            job.report(f"ring {case} caught", passed, last_line(output, message))


def missing_vectors(job):
    """Run the lane5 bench on an empty folder, which must fail."""
    empty = BUILD / "empty_vectors"
    empty.mkdir(exist_ok=True)
    binary = BUILD / "lane5" / "obj" / "sim"
    code, output = run([str(binary), f"+dir={empty}", "+scenarios=1"], BUILD / "empty.log")
    job.report("missing vectors fail", code != 0 and "no valid configuration" in output,
               last_line(output, "tb_lane: "))


def mutant(job, path, old, new, check):
    """Copy the tree's lane sources, plant one fault, and expect the check to fail."""
    folder = job.name.replace(" ", "_")
    tree = BUILD / (folder + "_tree")
    if tree.exists():
        shutil.rmtree(tree)
    for source in RTL + [MODEL, MULTIPLIER, LANE_TB, CACHE_TB]:
        (tree / source).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(ROOT / source, tree / source)
    text = (tree / path).read_text()
    if text.count(old) != 1:
        job.report(job.name, False, f"fault site not found exactly once in {path}")
        return
    (tree / path).write_text(text.replace(old, new))
    caught, reason = check(job, folder, tree)
    job.report(job.name, caught, reason)


def planted(path, old, new, check):
    def work(job):
        mutant(job, path, old, new, check)
    return work


def lane_fails(job, folder, tree):
    passed, output = lane_test(job, folder, "lane5", tree)
    return not passed and "tb_lane: FAIL" in output, last_line(output, "tb_lane: ")


def chain_collides(job, folder, tree):
    passed, output = lane_test(job, folder, "chain0", tree)
    return not passed and "collides" in output, last_line(output, "collides")


def lane_reports(message):
    def check(job, folder, tree):
        passed, output = lane_test(job, folder, "lane5", tree)
        return not passed and message in output, last_line(output, message)
    return check


def cache_fails(job, folder, tree):
    passed, output = cache_test(job, folder, 3, tree)
    return not passed and "tb_cache: FAIL" in output, last_line(output, "tb_cache: ")


def compare_model(job, plant=False):
    """Compare lane_ref with the package's exact blend functions. With plant,
    lane_ref rounds with 127 instead of 128 and the comparison must differ."""
    name = "fault reference rounding" if plant else "ldimodel blend comparison"
    sys.path.insert(0, str(ROOT / "model"))
    try:
        from ldimodel import blend
    except Exception as error:  # report any import failure as a failed check
        job.report(name, False, f"cannot import ldimodel.blend ({error})")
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
        job.report(name, differences > 0, f"{pixels} pixels, {differences} differences")
    else:
        job.report(name, differences == 0 and pixels > 0, f"{pixels} pixels, {differences} differences")


def plan():
    """List the jobs in the order they are printed, each with a rough length in
    seconds that decides which start first."""
    jobs = [Job("lint and elaboration", "verilator lint", lint, 10),
            Job("lint and elaboration", "yosys read_slang", elaborate, 10),
            Job("block RAM mapping", "ebr map probe", probe, 10)]

    for channel_lane in (0, 7):
        jobs.append(Job("cache", f"cache k'={channel_lane}", cache_bench(channel_lane), 20))

    for vector_set in ("lane5", "lane13", "lane0", "lane15"):
        jobs.append(Job("lane against the reference", f"lane {vector_set}", lane_bench(vector_set), 20))
    for vector_set, seconds in (("chain0", 20), ("chain13", 20), ("chain16", 40)):
        jobs.append(Job("chain", f"chain {vector_set}", lane_bench(vector_set), seconds))
    lane5 = next(job for job in jobs if job.name == "lane lane5")

    jobs.append(Job("ring rules", "ring", ring_rules, 20))
    jobs.append(Job("reference model package", "ldimodel blend comparison", compare_model, 10))
    jobs.append(Job("missing input", "missing vectors fail", missing_vectors, 1, after=lane5))

    # Planted faults
    for name, path, old, new, check in (
            ("fault rounding constant", "rtl/lane/warp_lane.sv", "17'sd16512", "17'sd16511", lane_fails),
            ("fault stripe end", "rtl/lane/warp_lane.sv", "20'sd63", "20'sd64", lane_fails),
            ("fault band weight shift", "rtl/lane/warp_lane.sv",
             "product_x5 >>> ({1'b0, lane_seam_log2} + 4'd1)", "product_x5 >>> {1'b0, lane_seam_log2}",
             lane_fails),
            ("fault one-register stagger", "rtl/lane/warp_lane.sv",
             "line_go_out <= go_stage;", "line_go_out <= line_go_in;", chain_collides),
            ("fault missing descriptor", LANE_TB,
             "if (line + 1 < line_count)", "if (line + 1 < line_count && line != 0)",
             lane_reports("without a new descriptor")),
            ("fault early line start", LANE_TB,
             "wait_cycle(go_cycle + 256 * line);", "wait_cycle(go_cycle + 255 * line);",
             lane_reports("of the previous line")),
            ("fault cache bit order", "rtl/lane/lane_cache.sv",
             "write_data[9 * (p / 8) + p % 8]", "write_data[9 * (p / 8) + 7 - p % 8]", cache_fails),
            ("fault model group order", MODEL,
             "array[{write_address, 2'(group)}]", "array[{write_address, 2'(3 - group)}]", cache_fails)):
        jobs.append(Job("planted faults", name, planted(path, old, new, check), 20))
    jobs.append(Job("planted faults", "fault reference rounding",
                    lambda job: compare_model(job, plant=True), 10))
    jobs.append(Job("planted faults", "fault probe mapping", lambda job: probe(job, plant=True), 10))
    return jobs


def job_limit():
    text = os.environ.get("TEST_JOBS", "4")
    if not text.isdigit() or int(text) < 1:
        sys.exit(f"lane: TEST_JOBS must be a positive whole number, not '{text}'")
    return int(text)


def take_slot():
    """Hold a core slot while a job runs, when run_tests hands them out. The
    suite's own slot stands for the one that run_tests holds for the suite."""
    folder = os.environ.get("TEST_SLOTS")
    if not folder:
        return None
    while True:
        for path in [BUILD / "own.slot"] + sorted(Path(folder).glob("slot.*")):
            handle = open(path)
            try:
                fcntl.flock(handle, fcntl.LOCK_EX | fcntl.LOCK_NB)
                return handle
            except BlockingIOError:
                handle.close()
        time.sleep(1)


def execute(job):
    """Run one job. A job that raises or ends without a verdict fails."""
    slot = None
    try:
        if job.after is not None:
            job.after.done.wait()
        slot = take_slot()
        job.work(job)
    except Exception as error:  # report any crash as a failed check
        job.report(job.name, False, f"crashed ({error!r})")
    finally:
        if slot is not None:
            slot.close()
        if not job.results:
            job.report(job.name, False, "ended without a verdict")
        job.done.set()


def main():
    limit = job_limit()
    BUILD.mkdir(parents=True, exist_ok=True)
    if os.environ.get("TEST_SLOTS") and not Path(os.environ["TEST_SLOTS"]).is_dir():
        sys.exit(f"lane: the core slot folder {os.environ['TEST_SLOTS']} does not exist")
    (BUILD / "own.slot").touch()
    jobs = plan()
    print(f"lane: {len(jobs)} jobs, up to {limit} at a time", flush=True)

    # Start the long builds first and print every job in its listed order
    header = None
    with concurrent.futures.ThreadPoolExecutor(max_workers=limit) as pool:
        for job in sorted(jobs, key=lambda job: -job.seconds):
            pool.submit(execute, job)
        for job in jobs:
            job.done.wait()
            if job.header != header:
                header = job.header
                print(f"== {header}")
            print("\n".join(job.lines), flush=True)

    results = [result for job in jobs for result in job.results]
    passed = sum(1 for _, ok in results if ok)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
