#!/usr/bin/env python3
"""Test suite runner"""
import argparse
import concurrent.futures
import fcntl
import glob
import os
import re
import shutil
import signal
import subprocess
import sys
import time

SUMMARY = re.compile(r"^(?:\w+:\s*)?(\d+) passed, (\d+) failed")
FAIL_NAME = re.compile(r"\bFAIL:?\s+([\w.:-]+)")
PASS_NAME = re.compile(r"\bPASS:?\s+([\w.:-]+)")
KNOWN = "tests/known_failures.txt"

# Keep to four core slots even on a larger machine. Synthesis and the planted
# faults run beside the suites in make ci without slots, and most benches
# compile on two cores, so eight slots on 15 cores raised the load to 33 and
# made ci slower (223 s against 210 s).
CORE_LIMIT = 4

# Seconds that each suite took in make ci on three cores, which order the
# suites when the build folder holds no time from a passing run.
TYPICAL_SECONDS = {
    "ctl": 1173, "top": 1012, "seq": 549, "sdram_spec": 310, "eth_spec": 280, "eth": 257, "lane": 232,
    "models": 219, "lane_spec": 166, "fit_spec": 91, "common": 70, "prim": 49, "mod": 360, "sdram": 41,
    "fit": 23, "blend": 20, "model": 6, "pnr": 2, "rx_delay": 35, "sdram_test": 60,
}


def read_known():
    known = {}
    if os.path.exists(KNOWN):
        with open(KNOWN) as handle:
            for line in handle:
                fields = line.split("#")[0].split()
                if len(fields) >= 2:
                    known.setdefault(fields[0], {})[fields[1]] = " ".join(fields[2:])
    return known


def runner_of(folder):
    for name in ("run.sh", "run.py"):
        path = os.path.join(folder, name)
        if os.path.exists(path):
            return ["bash", path] if name.endswith(".sh") else [sys.executable, path]
    return None


def make_slots(folder, cores):
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    for index in range(cores):
        open(os.path.join(folder, f"slot.{index}"), "w").close()


def take_slot(folder):
    """Hold one core slot until the returned file is closed."""
    while True:
        for name in sorted(os.listdir(folder)):
            handle = open(os.path.join(folder, name))
            try:
                fcntl.flock(handle, fcntl.LOCK_EX | fcntl.LOCK_NB)
                return handle
            except BlockingIOError:
                handle.close()
        time.sleep(1)


def kill_session(session):
    """End every process of a session. Note that coreutils timeout moves its
    bench into a process group of its own, so killing the group is not enough."""
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as handle:
                fields = handle.read().rsplit(")", 1)[1].split()
            if int(fields[3]) == session:
                os.kill(int(entry), signal.SIGKILL)
        except (OSError, IndexError, ValueError):
            continue


def previous_seconds(build, name):
    try:
        with open(os.path.join(build, name, "seconds.txt")) as handle:
            return float(handle.read())
    except (OSError, ValueError):
        return TYPICAL_SECONDS.get(name)


def default_cores():
    """One core slot for each core of the machine, up to CORE_LIMIT."""
    return max(1, min(os.cpu_count() or 1, CORE_LIMIT))


def use_compiler_cache(build):
    """Let every Verilator build of the run share one ccache folder."""
    if "OBJCACHE" in os.environ:
        cache = os.environ["OBJCACHE"] or "no compiler cache"
    elif shutil.which("ccache"):
        os.environ["OBJCACHE"] = cache = "ccache"
    else:
        print("run_tests: ccache not found, every bench compiles its C++ in full", flush=True)
        return
    os.environ.setdefault("CCACHE_DIR", os.path.abspath(os.path.join(build, "ccache")))
    print(f"run_tests: C++ builds through {cache}, cache in {os.environ['CCACHE_DIR']}", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--only", nargs="*", help="suite folders to run")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--jobs", type=int, help="suites at a time, as many as --cores when not given")
    parser.add_argument("--cores", type=int, default=default_cores(),
                        help="core slots shared by the suites and their benches")
    args = parser.parse_args()
    if args.jobs is None:
        args.jobs = args.cores
    if args.jobs < 1 or args.cores < 1:
        parser.error("--jobs and --cores must be at least 1")

    suites = sorted(glob.glob("tests/unit/*/")) + sorted(glob.glob("tests/top/"))
    if args.only:
        suites = [suite for suite in suites if os.path.basename(suite.rstrip("/")) in args.only]
    total_passed = total_failed = total_known = 0
    broken = []
    known = read_known()

    # Every running suite holds one core slot. A suite that runs benches side
    # by side takes further slots from TEST_SLOTS for them, so the suites and
    # their benches together keep to --cores.
    slots = os.path.abspath(os.path.join(args.build, "slots"))
    make_slots(slots, args.cores)
    use_compiler_cache(args.build)
    print(f"run_tests: {len(suites)} suites, up to {args.jobs} at a time on {args.cores} core slots "
          f"of {os.cpu_count()} cores", flush=True)
    started = time.time()
    inner_jobs = min(args.cores, int(os.environ.get("TEST_JOBS", args.cores)))

    def run_suite(suite):
        name = os.path.basename(suite.rstrip("/"))
        command = runner_of(suite)
        if command is None:
            return name, None, "", 0.0
        environment = dict(os.environ, BUILD=os.path.abspath(os.path.join(args.build, name)),
                           TEST_SLOTS=slots, TEST_JOBS=str(inner_jobs))
        os.makedirs(environment["BUILD"], exist_ok=True)
        slot = take_slot(slots)
        start = time.time()
        print(f"run_tests: {name}: running", flush=True)

        # Run the suite in a session of its own, so that a time-out also ends
        # the benches that it started in the background.
        process = subprocess.Popen(command, env=environment, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True, errors="replace",
                                   start_new_session=True)
        try:
            output, _ = process.communicate(timeout=args.timeout)
            code = process.returncode
        except subprocess.TimeoutExpired:
            kill_session(process.pid)
            output, _ = process.communicate()
            output += f"\nrun_tests: timed out after {args.timeout} s\n"
            code = -1
        seconds = time.time() - start
        slot.close()
        # Verilator's precompiled headers serve only a bench's build and take
        # about 147 MB each, so they are removed when the suite ends.
        for header in glob.glob(os.path.join(environment["BUILD"], "**", "*.gch"), recursive=True):
            os.remove(header)
        with open(os.path.join(environment["BUILD"], "output.log"), "w") as handle:
            handle.write(output)
        if code == 0:
            with open(os.path.join(environment["BUILD"], "seconds.txt"), "w") as handle:
                handle.write(f"{seconds:.0f}\n")
        return name, code, output, seconds

    # Start the suites that took longest on the last passing run first, so that
    # a long one does not start last. A suite with neither a recorded nor a
    # typical time counts as the longest. Report them in their usual order.
    def longest_first(suite):
        seconds = previous_seconds(args.build, os.path.basename(suite.rstrip("/")))
        return -(float("inf") if seconds is None else seconds)

    order = sorted(suites, key=longest_first)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        finished = dict(zip(order, pool.map(run_suite, order)))
    results = [finished[suite] for suite in suites]

    for name, code, output, seconds in results:
        if code is None:
            print(f"run_tests: {name}: no runner")
            broken.append(name)
            continue

        # read its closing count
        counts = None
        for line in output.splitlines():
            match = SUMMARY.match(line.strip())
            if match:
                counts = (int(match.group(1)), int(match.group(2)))
        if counts is None or code < 0:
            print(f"run_tests: {name}: no result line (exit {code}), counted as failed")
            print("\n".join(output.splitlines()[-15:]))
            broken.append(name)
            continue
        passed, failed = counts
        if code != 0 and failed == 0:
            failed = 1

        # set apart the failures that the known issues list
        expected = known.get(name, {})
        failing = set(FAIL_NAME.findall(output))
        listed = failing & set(expected)
        if expected and failed == len(listed) and failed > 0:
            for test in sorted(listed):
                print(f"run_tests: {name}: {test} fails as listed in the known issues ({expected[test]})")
            total_known += failed
            failed = 0
        # A listed test that this run left out (a top-level case outside CI)
        # is named and not counted, and one that passed fails the run.
        passing = set(PASS_NAME.findall(output))
        for test in sorted(set(expected) - failing):
            if test not in passing:
                print(f"run_tests: {name}: {test} is listed as failing and was not run here")
                continue
            print(f"run_tests: {name}: {test} is listed as failing but did not fail, update the known issues")
            failed += 1
        total_passed += passed
        total_failed += failed
        print(f"run_tests: {name}: {passed} passed, {failed} failed in {seconds:.0f} s", flush=True)
        if failed:
            print("\n".join(output.splitlines()[-25:]))

    total_failed += len(broken)
    print(f"run_tests: {len(results)} suites in {time.time() - started:.0f} s of wall time", flush=True)
    if total_known:
        print(f"run_tests: {total_known} known failures, each listed in the known issues")
    print(f"{total_passed} passed, {total_failed} failed")
    sys.exit(1 if total_failed else 0)


if __name__ == "__main__":
    main()
