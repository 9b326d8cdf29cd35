#!/usr/bin/env python3
"""Full-size place and route"""
import argparse
import os
import re
import subprocess
import sys
import time

CORE_NET = "$glbnet$clk_core"
CORE_MHZ = 120.0
ITERATION_LINE = re.compile(r"iter=(\d+) .*?overused=(\d+) .*?tmgfail=(\d+)")
RIPUP_OPTIONS = ("--tmg-ripup", "--router2-tmg-ripup")

# Router2 of nextpnr 0.11.1 reroutes the arcs under their slack at every
# iteration up to iteration 1,500 and never checks for progress. Stop a seed
# and count it as failing once its rip-up has made no progress for 50
# iterations without overuse, or 100 iterations after its overuse first
# reached zero. Routed again without the rip-up, seed 5 of the release
# netlist was still congested at the 100-minute limit. Iterations are
# counted rather than minutes, so the outcome depends on the seed alone.
STALL_ITERATIONS = 50

# A seed diverges when its overused wires climb back to four times their least
# count (at least 50) 20 iterations or more after that least. On the release
# netlist of release 1.2 the two diverging seeds cross it at iterations 68 and
# 73, and no converging seed came within a tenth of it (worst 0.40 times).
# The rule applies with and without the rip-up. A seed that keeps one or two
# overused wires for hundreds of iterations is not stopped: router2 ends it
# at iteration 1,500, which at the 1.7 s per iteration of such a seed is
# inside the limit.
DIVERGE_FACTOR = 4.0
DIVERGE_FLOOR = 50
DIVERGE_ITERATIONS = 20

# release bar: seeds of eight that meet every clock, and the committed seed's core margin
BAR_SEEDS = 8
BAR_PASSING = 6
BAR_MARGIN = 3.0

# Written before routing, so that a seed stopped by a rule still leaves its
# placement (cell, site and cell type per line) for the record.
PLACED_SCRIPT = """import os
with open(os.environ["PNR_PLACED"], "w") as handle:
    for name, cell in ctx.cells:
        handle.write(f"{name}\\t{cell.bel}\\t{cell.type}\\n")
print("pnr_run: placement written to " + os.environ["PNR_PLACED"])
"""

# clocks whose worst paths are listed from the SDF file, with their periods
PATH_CLOCKS = [("core", "$glbnet$clk_core", 1000.0 / 120.0), ("ctrl", "$glbnet$clk_ctrl", 1000.0 / 60.0)]

UNITS = [
    r"lanes_upper=u_lane\[[0-7]\]\.",
    r"lanes_lower=u_lane\[(8|9|1[0-5])\]\.",
    "blend=u_blend",
    "fit=u_fit|u_coef",
    "sdram_a=u_sdram_a",
    "sdram_b=u_sdram_b",
    "eth=u_eth|u_reg|u_link",
    "control=u_ctl|u_sup",
    "sequencer=u_seq|u_mod",
    "clocks=u_clocks",
]


def core_margin(log):
    """Core clock margin in percent from the figure after routing, None without one."""
    if not os.path.exists(log):
        return None
    with open(log, errors="replace") as handle:
        text = handle.read()
    found = re.findall(r"Max frequency for clock +'" + re.escape(CORE_NET) + r"': ([0-9.]+) MHz", text)
    if "Program finished normally" not in text or not found:
        return None
    return 100.0 * (float(found[-1]) / CORE_MHZ - 1.0)


class StopRule:
    """The stop rules, fed one router iteration line at a time."""

    def __init__(self, stall_iterations, ripup):
        self.stall_iterations, self.ripup = stall_iterations, ripup
        self.iteration, self.best, self.best_at, self.since_best, self.converged = 0, None, 0, 0, None
        self.least, self.least_at = None, 0
        self.reason = None

    def feed(self, line):
        """Read one log line and return the reason to stop, None to go on."""
        match = ITERATION_LINE.search(line)
        if not match or self.reason:
            return self.reason
        self.iteration, overused, failing = (int(value) for value in match.groups())

        # divergence
        if self.least is None or overused < self.least:
            self.least, self.least_at = overused, self.iteration
        if (self.iteration - self.least_at >= DIVERGE_ITERATIONS
                and overused >= DIVERGE_FACTOR * max(self.least, DIVERGE_FLOOR)):
            self.reason = (f"router diverged at iteration {self.iteration}: {overused} wires overused, "
                           f"against {self.least} at iteration {self.least_at}")
            return self.reason

        # stalled rip-up
        if self.stall_iterations <= 0 or not self.ripup:
            return None
        if not overused and self.converged is None:
            self.converged = self.iteration
        if not overused and failing:
            if self.best is None or failing < self.best:
                self.best, self.best_at, self.since_best = failing, self.iteration, 0
            else:
                self.since_best += 1
        late = self.converged is not None and self.iteration - self.converged >= 2 * self.stall_iterations
        if self.since_best >= self.stall_iterations or late:
            self.reason = (f"timing-driven rip-up stopped at iteration {self.iteration}: {self.best} arcs under "
                           f"their slack, no fewer since iteration {self.best_at}, first iteration without overused "
                           f"wires {self.converged}")
        return self.reason


def replay(logs, stall_iterations, ripup):
    """Apply the stop rules to finished logs and print where each would stop."""
    for log in logs:
        rule = StopRule(stall_iterations, ripup)
        lines = 0
        with open(log, errors="replace") as handle:
            for line in handle:
                lines += ITERATION_LINE.search(line) is not None
                if rule.feed(line):
                    break
        if not lines:
            print(f"pnr_run: replay {log}: FAIL, no router iteration in the log")
            return 1
        print(f"pnr_run: replay {log}: " + (f"stop, {rule.reason}" if rule.reason else
                                          f"no stop in {rule.iteration} iterations"))
    return 0


class SeedRun:
    def __init__(self, seed, folder, command, stall_iterations):
        self.seed, self.folder, self.command = seed, folder, command
        self.rule = StopRule(stall_iterations, any(option in command for option in RIPUP_OPTIONS))
        self.log = os.path.join(folder, "nextpnr.log")
        self.process = None
        self.started = time.time()

    def start(self):
        print("pnr_run: " + " ".join(self.command), flush=True)
        if os.path.exists(self.log):
            os.remove(self.log)
        output = open(os.path.join(self.folder, "stdout.log"), "w")
        environment = dict(os.environ, PNR_PLACED=os.path.join(self.folder, "placed.tsv"))
        self.process = subprocess.Popen(self.command, stdout=output, stderr=subprocess.STDOUT, env=environment)
        self.offset, self.partial = 0, ""

    def stalled(self):
        """Read the new router lines and tell whether a stop rule has fired."""
        if not os.path.exists(self.log):
            return False
        with open(self.log, errors="replace") as handle:
            handle.seek(self.offset)
            text = self.partial + handle.read()
            self.offset = handle.tell()
        lines = text.split("\n")
        self.partial = lines.pop()
        return any(self.rule.feed(line) for line in lines)

    def stop(self):
        self.process.terminate()
        self.process.wait()
        note = f"{self.rule.reason}, after {(time.time() - self.started) / 60:.1f} min"
        print(f"pnr_run: seed {self.seed}: {note}", flush=True)
        with open(os.path.join(self.folder, "stopped.txt"), "w") as handle:
            handle.write(note + "\n")
        self.process = None

    def finish(self, code):
        print(f"pnr_run: seed {self.seed} exited {code} after {(time.time() - self.started) / 60:.1f} min",
              flush=True)
        self.process = None


def list_paths(folder, log, routed):
    """List the worst paths of the core and ctrl clocks from the SDF file.

    The listing is a reading aid for the run record; the verdict stays with
    pnr_report.py. Each listing must agree with the worst path of its clock
    in nextpnr's log, and a listing that cannot be made is reported as such.
    """
    sdf = os.path.join(folder, "ldi.sdf")
    text = open(log).read()
    for name, net, period in PATH_CLOCKS:
        found = re.findall(r"Max frequency for clock +'" + re.escape(net) + r"': ([0-9.]+) MHz", text)
        out = os.path.join(folder, f"paths_{name}.txt")
        if not found or not os.path.exists(sdf):
            print(f"pnr_run: paths of {name}: NOT LISTED (no final figure in the log or no SDF file)", flush=True)
            continue
        result = subprocess.run([sys.executable, os.path.join(os.path.dirname(__file__), "sta_paths.py"),
                                 "--sdf", sdf, "--routed", routed, "--clock", net, "--period", f"{period:.4f}",
                                 "--worst", "60", "--expect-worst", f"{1000.0 / float(found[-1]):.4f}"],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        with open(out, "w") as handle:
            handle.write(result.stdout)
        state = "listed" if result.returncode == 0 else f"FAILED (exit {result.returncode})"
        print(f"pnr_run: paths of {name}: {state} in {out}", flush=True)
        print("\n".join(result.stdout.splitlines()[:12]), flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--json", required=True)
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seeds", nargs="+", type=int, required=True)
    parser.add_argument("--committed", type=int, help="force the committed seed instead of choosing it")
    parser.add_argument("--placer", default="heap")
    parser.add_argument("--router", default="router2")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=float, default=100.0, help="minutes per seed")
    parser.add_argument("--stall-iterations", type=int, default=STALL_ITERATIONS,
                        help="router iterations without progress of the rip-up before a seed is stopped, "
                             "0 to let the router run on")
    parser.add_argument("--floorplan", default="", help="options of scripts/floorplan.py")
    parser.add_argument("--placer-options", default="", help="further nextpnr placer options")
    parser.add_argument("--router-options", default="", help="further nextpnr router options")
    parser.add_argument("--report-only", action="store_true",
                        help="judge the seeds already routed in --out")
    parser.add_argument("--release-bar", action="store_true",
                        help="fail unless the run meets the release bar")
    parser.add_argument("--replay", nargs="+", metavar="LOG",
                        help="apply the stop rules to finished nextpnr logs and exit")
    args = parser.parse_args()
    if args.replay:
        sys.exit(replay(args.replay, args.stall_iterations, any(option in args.router_options.split()
                                                                  for option in RIPUP_OPTIONS)))
    os.makedirs(args.out, exist_ok=True)

    # give the block RAMs their sites
    floorplan = os.path.join(args.out, "floorplan.py")
    if not args.report_only:
        subprocess.run([sys.executable, os.path.join(os.path.dirname(__file__), "floorplan.py"), args.json, floorplan]
                       + args.floorplan.split(), check=True)

    placed = os.path.join(args.out, "placed.py")
    if not args.report_only:
        with open(placed, "w") as handle:
            handle.write(PLACED_SCRIPT)

    # start one nextpnr per seed
    runs = {}
    for seed in args.seeds:
        folder = os.path.join(args.out, f"seed{seed}")
        os.makedirs(folder, exist_ok=True)
        if args.report_only:
            continue
        command = ["nextpnr-ecp5", "--85k", "--package", "CABGA381", "--speed", "8",
                   "--json", args.json, "--lpf", args.lpf, "--seed", str(seed),
                   "--placer", args.placer, "--router", args.router, *args.placer_options.split(),
                   *args.router_options.split(),
                   "--threads", str(args.threads), "--pre-place", floorplan, "--pre-route", placed,
                   "--router2-heatmap", os.path.join(folder, "heat"),
                   "--report", os.path.join(folder, "report.json"),
                   "--write", os.path.join(folder, "routed.json"),
                   "--textcfg", os.path.join(folder, "ldi.config"),
                   "--sdf", os.path.join(folder, "ldi.sdf"),
                   "-l", os.path.join(folder, "nextpnr.log")]
        for stale in ("stopped.txt", "ripup_stalled.txt", "routed.json", "report.json", "placed.tsv"):
            if os.path.exists(os.path.join(folder, stale)):
                os.remove(os.path.join(folder, stale))
        runs[seed] = SeedRun(seed, folder, command, args.stall_iterations)
        runs[seed].start()

    # wait for every seed, stopping one that diverges or whose rip-up stalls
    limit = 60.0 * args.timeout
    while any(run.process is not None for run in runs.values()):
        time.sleep(5.0)
        for run in runs.values():
            if run.process is None:
                continue
            code = run.process.poll()
            if code is not None:
                run.finish(code)
            elif time.time() - run.started > limit:
                run.process.terminate()
                run.finish(run.process.wait())
                print(f"pnr_run: seed {run.seed} stopped at the {args.timeout:.0f} min limit", flush=True)
            elif run.stalled():
                run.stop()
    verdicts = {}
    for seed in args.seeds:
        folder = os.path.join(args.out, f"seed{seed}")
        needed = [os.path.join(folder, name) for name in ("nextpnr.log", "report.json", "routed.json")]
        if os.path.exists(os.path.join(folder, "stopped.txt")):
            with open(os.path.join(folder, "stopped.txt")) as handle:
                verdicts[seed] = f"FAIL (stopped: {handle.read().strip()})"
            continue
        if not all(os.path.exists(path) for path in needed):
            verdicts[seed] = "no routed result"
            continue
        report = subprocess.run([sys.executable, os.path.join(os.path.dirname(__file__), "pnr_report.py"),
                                 "--log", needed[0], "--report", needed[1], "--routed", needed[2],
                                 "--markdown", os.path.join(folder, "summary.md"),
                                 "--config", os.path.join(folder, "ldi.config")]
                                + [f"--unit={unit}" for unit in UNITS],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        print(f"pnr_run: seed {seed}", flush=True)
        print(report.stdout, flush=True)
        verdicts[seed] = "PASS" if report.returncode == 0 else "FAIL"
        list_paths(folder, needed[0], needed[2])

    # choose the committed seed: the passing seed with the most core margin, the lower seed on a tie
    margins = {seed: core_margin(os.path.join(args.out, f"seed{seed}", "nextpnr.log")) for seed in args.seeds}
    for seed in args.seeds:
        shown = "no figure" if margins[seed] is None else f"{margins[seed]:+.1f} %"
        print(f"pnr_run: seed {seed}: {verdicts[seed]}, core margin {shown}")
    passed = [seed for seed in args.seeds if verdicts[seed] == "PASS" and margins[seed] is not None]
    record = os.path.join(args.out, "committed.txt")
    if os.path.exists(record):
        os.remove(record)
    if not passed:
        print("pnr_run: FAIL: no seed meets every clock with hold met, so there is no committed seed")
        sys.exit(1)
    if args.committed is not None:
        committed, rule = args.committed, "given on the command line"
    else:
        committed = max(passed, key=lambda seed: (round(margins[seed], 1), -seed))
        rule = "the most core margin among the passing seeds"
    if committed not in passed:
        print(f"pnr_run: FAIL: the committed seed {committed} does not meet every clock")
        sys.exit(1)
    with open(record, "w") as handle:
        handle.write(f"{committed}\n")
    print(f"pnr_run: committed seed {committed} ({rule}, core margin {margins[committed]:+.1f} %), "
          f"written to {record}", flush=True)

    # draw the committed seed
    subprocess.run([sys.executable, os.path.join(os.path.dirname(__file__), "placement_png.py"),
                    os.path.join(args.out, f"seed{committed}", "routed.json"),
                    os.path.join(args.out, "placement.png"), "--scale", "3"]
                   + [f"--group={unit}" for unit in UNITS], check=False)

    if len(passed) < 2:
        print("pnr_run: FAIL: the committed seed and at least one other must meet every clock")
        sys.exit(1)
    if args.release_bar:
        routed = [seed for seed in args.seeds if margins[seed] is not None]
        met = (len(args.seeds) >= BAR_SEEDS and len(routed) == len(args.seeds) and len(passed) >= BAR_PASSING
               and margins[committed] >= BAR_MARGIN)
        print(f"pnr_run: release bar {'MET' if met else 'NOT MET'}: {len(routed)} of {len(args.seeds)} seeds routed "
              f"(all of at least {BAR_SEEDS}), {len(passed)} meet every clock (at least {BAR_PASSING}), committed "
              f"seed core margin {margins[committed]:+.1f} % (at least {BAR_MARGIN:.0f} %)")
        if not met:
            sys.exit(1)
    print("pnr_run: PASS")

if __name__ == "__main__":
    main()
