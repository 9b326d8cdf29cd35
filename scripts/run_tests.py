#!/usr/bin/env python3
"""Test suite runner"""
import argparse
import concurrent.futures
import glob
import os
import re
import subprocess
import sys
import time

SUMMARY = re.compile(r"^(?:\w+:\s*)?(\d+) passed, (\d+) failed")
FAIL_NAME = re.compile(r"\bFAIL:?\s+([\w.:-]+)")
PASS_NAME = re.compile(r"\bPASS:?\s+([\w.:-]+)")
KNOWN = "tests/known_failures.txt"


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--only", nargs="*", help="suite folders to run")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    suites = sorted(glob.glob("tests/unit/*/")) + sorted(glob.glob("tests/top/"))
    if args.only:
        suites = [suite for suite in suites if os.path.basename(suite.rstrip("/")) in args.only]
    total_passed = total_failed = total_known = 0
    broken = []
    known = read_known()

    def run_suite(suite):
        name = os.path.basename(suite.rstrip("/"))
        command = runner_of(suite)
        if command is None:
            return name, None, "", 0.0
        environment = dict(os.environ, BUILD=os.path.abspath(os.path.join(args.build, name)))
        os.makedirs(environment["BUILD"], exist_ok=True)
        start = time.time()
        print(f"run_tests: {name}: running", flush=True)
        try:
            result = subprocess.run(command, env=environment, stdout=subprocess.PIPE,
                                    stderr=subprocess.STDOUT, text=True, timeout=args.timeout)
            output, code = result.stdout, result.returncode
        except subprocess.TimeoutExpired as expired:
            partial = expired.stdout or ""
            output = partial.decode(errors="replace") if isinstance(partial, bytes) else partial
            output += f"\nrun_tests: timed out after {args.timeout} s\n"
            code = -1
        with open(os.path.join(environment["BUILD"], "output.log"), "w") as handle:
            handle.write(output)
        return name, code, output, time.time() - start

    # run the suites side by side, report them in order
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(run_suite, suites))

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
    if total_known:
        print(f"run_tests: {total_known} known failures, each listed in the known issues")
    print(f"{total_passed} passed, {total_failed} failed")
    sys.exit(1 if total_failed else 0)


if __name__ == "__main__":
    main()
