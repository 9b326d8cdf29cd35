#!/usr/bin/env python3
"""Model unit test runner"""

import argparse
import faulthandler
import os
import sys
import time
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))


TEST_TIMEOUT = float(os.environ.get("MODEL_TEST_TIMEOUT", "300"))


class ProgressResult(unittest.TestResult):
    def __init__(self, stream):
        super().__init__()
        self.stream = stream
        self.passed = 0
        self.started = 0.0

    # A stalled test ends the run with a traceback and no closing count, so it cannot pass.
    def startTest(self, test):
        super().startTest(test)
        self.started = time.time()
        self.stream.write(f"  {test.id()} ... ")
        self.stream.flush()
        faulthandler.dump_traceback_later(TEST_TIMEOUT, exit=True)

    def stopTest(self, test):
        faulthandler.cancel_dump_traceback_later()
        super().stopTest(test)

    def addSuccess(self, test):
        super().addSuccess(test)
        self.passed += 1
        self.stream.write(f"ok ({time.time() - self.started:.2f} s)\n")

    def addFailure(self, test, err):
        super().addFailure(test, err)
        self.stream.write("FAIL\n")

    def addError(self, test, err):
        super().addError(test, err)
        self.stream.write("ERROR\n")

    def addSkip(self, test, reason):
        super().addSkip(test, reason)
        self.stream.write(f"SKIPPED ({reason}), counted as failed\n")

    def addExpectedFailure(self, test, err):
        super().addExpectedFailure(test, err)
        self.stream.write("expected failure, counted as failed\n")

    def addUnexpectedSuccess(self, test):
        super().addUnexpectedSuccess(test)
        self.stream.write("unexpected success, counted as failed\n")

    def failed(self):
        return (len(self.failures) + len(self.errors) + len(self.skipped)
                + len(self.expectedFailures) + len(self.unexpectedSuccesses))


def run(pattern="test_*.py", names=None, stream=sys.stdout):
    loader = unittest.TestLoader()
    if names:
        suite = loader.loadTestsFromNames(names)
    else:
        suite = loader.discover(HERE, pattern=pattern, top_level_dir=HERE)
    if loader.errors:
        for error in loader.errors:
            stream.write(error + "\n")
    result = ProgressResult(stream)
    stream.write(f"model tests: {suite.countTestCases()} tests\n")
    suite.run(result)

    # print the details of every failure
    for test, text in result.failures + result.errors:
        stream.write(f"\n=== {test.id()}\n{text}")
    failed = result.failed() + len(loader.errors)
    stream.write(f"{result.passed} passed, {failed} failed\n")
    return result.passed, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", default=os.path.join(HERE, ".."),
                        help="folder that holds the ldimodel package")
    parser.add_argument("--scratch", default=os.environ.get("BUILD", ""),
                        help="folder for temporary files")
    parser.add_argument("--pattern", default="test_*.py")
    parser.add_argument("names", nargs="*", help="test names, for example test_fit.Rounding")
    args = parser.parse_args()

    sys.path.insert(0, os.path.abspath(args.model))
    sys.path.insert(0, HERE)
    if args.scratch:
        os.makedirs(args.scratch, exist_ok=True)
        os.environ["MODEL_TEST_SCRATCH"] = os.path.abspath(args.scratch)
    passed, failed = run(args.pattern, args.names)
    sys.exit(1 if failed or not passed else 0)


if __name__ == "__main__":
    main()
