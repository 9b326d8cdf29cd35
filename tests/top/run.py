#!/usr/bin/env python3
"""Top-level testbench runner."""

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = ROOT / "tests" / "top"
BUILD = Path(os.environ.get("BUILD", ROOT / "build" / "top"))
CASES_DIR = ROOT / "tests" / "cases"



def planted(channel, fault, line, other=0, level=0):
    """Plusargs of a board fault in one SDRAM model, and the same fault for the case to expect."""
    model = f"+sdram_{'ab'[channel]}_fault"
    return [f"{model}={fault}", f"{model}_line={line}", f"{model}_other={other}", f"{model}_level={level}",
            f"+planted_fault={fault}", f"+planted_channel={channel}", f"+planted_line={line}",
            f"+planted_other={other}"]


def revision_placeholder():
    """REVISION and REVISION_FLAGS of an image that still holds the placeholder, from its generator."""
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "revision.py"), "placeholder", "--check"],
                            capture_output=True, text=True)
    found = re.search(r"word 0 = 0x([0-9a-f]{8}), word 1 = 0x([0-9a-f]{8})", result.stdout)
    if result.returncode != 0 or not found:
        say("revision.py gave no placeholder words, so the revision case fails for want of its parameters")
        return []
    # only bit 0 of the flags word is defined, and reserved bits read 0
    return [f"+revision={int(found.group(1), 16)}", f"+revision_flags={int(found.group(2), 16) & 1}"]


# name, case folder, CI case, limit in simulated us, extra plusargs (a function gives them at run time)
CASES = [
    ("selftest", "full_seams", True, 1000, []),
    ("ring_selftest", None, True, 0, []),
    ("grid16", "grid16", False, 20000, []),
    ("grid20", "grid20", False, 25000, []),
    ("full_seams", "full_seams", True, 12000, []),
    ("reject_residual", "reject_residual", True, 6000, []),
    ("window_limit", "window_limit", True, 6000, []),
    ("link_100m", "full_seams", True, 8000, []),
    ("reset_rx0", "full_seams", True, 12000, []),
    ("trigger_in_priming", "full_seams", True, 12000, []),
    ("reject_few", "reject_few", False, 6000, []),
    ("degenerate", "degenerate", False, 6000, []),
    ("link_drop", "full_seams", False, 12000, []),
    ("link_1000_half", "full_seams", False, 8000, []),
    ("reset_core", "full_seams", False, 12000, ["+short_outage_us=60"]),
    ("reset_rx1", "full_seams", False, 12000, []),
    ("reset_tx", "full_seams", False, 12000, []),
    ("reset_ctrl", "full_seams", False, 30000, []),
    ("reset_edge", "full_seams", False, 15000, []),
    ("rx_reset_register_cut", "full_seams", False, 12000, []),
    ("rx_reset_tail_lost", "full_seams", False, 15000, []),
    ("core_lock_loss", "full_seams", False, 15000, []),
    ("edge_clock_stop", "full_seams", False, 15000, []),
    ("all_locks_lost", "full_seams", False, 30000, []),
    ("long_outage", "full_seams", False, 90000, []),
    ("lost_last_frame", "full_seams", False, 12000, []),
    ("gap_resend", "full_seams", False, 12000, []),
    ("open_during_priming", "full_seams", False, 12000, []),
    ("close_with_frames_in_flight", "full_seams", False, 12000, []),
    ("reopen_resets_resume", "full_seams", False, 12000, []),
    ("rx_reset_with_frames_in_crossing", "full_seams", False, 12000, []),
    ("late_commit_after_long_outage", "full_seams", False, 20000, ["+long_outage_us=1000"]),
    ("frames_after_long_outage", "full_seams", False, 20000, ["+long_outage_us=1000"]),
    ("resume_only_on_commit", "full_seams", False, 12000, []),
    ("gap_clears_after_resend", "full_seams", False, 12000, []),
    ("close_after_lost_last_frame", "full_seams", False, 12000, []),
    ("underrun_exact", "full_seams", False, 12000, ["+stall_line=250", "+stall_long=48000", "+stall_short=16000"]),
    ("priming_short_stripes", "full_seams", False, 12000, []),
    ("trigger_at_armed", "full_seams", False, 12000, []),
    ("meet_both_links_write", "full_seams", True, 3000, []),
    ("meet_fit_in_exposure", "full_seams", False, 12000, []),
    ("meet_read_in_fit", "full_seams", False, 6000, []),
    ("meet_trigger_in_arming", "full_seams", False, 12000, []),
    ("meet_sdram_read_write", "full_seams", False, 12000, []),
    ("meet_coef_fit", "full_seams", False, 12000, []),
    ("meet_reset_in_frame", "full_seams", False, 12000, []),
    ("registers_at_full_rate", "full_seams", False, 20000, []),
    ("outage_mid_transfer", "full_seams", False, 20000, []),
    ("outage_in_priming", "full_seams", False, 20000, []),
    ("rx_window_early", "full_seams", False, 8000, []),
    ("rx_window_late", "full_seams", False, 8000, []),
    ("phy_mdio_sequence", "full_seams", True, 3000, []),
    ("phy_strapped_wrong", "full_seams", False, 8000, []),
    ("phy_ignores_writes", "full_seams", False, 8000, []),
    ("phy_power_cycle", "full_seams", False, 12000, []),
    ("revision", "full_seams", True, 2000, revision_placeholder),
    ("sdram_test", "full_seams", False, 4000, []),
    ("sdram_fault_dq_stuck_0", "full_seams", False, 3000, planted(0, "dq_stuck_0", 5)),
    ("sdram_fault_dq_stuck_1", "full_seams", False, 3000, planted(1, "dq_stuck_1", 30)),
    ("sdram_fault_dq_short", "full_seams", False, 3000, planted(0, "dq_short", 17, 22)),
    ("sdram_fault_address_open", "full_seams", False, 3000, planted(1, "address_open", 12, 0, 1)),
    ("sdram_fault_bank_short", "full_seams", False, 3000, planted(0, "bank_short", 1, 11)),
    ("sdram_test_cut", "full_seams", False, 12000, ["+short_outage_us=60"]),
    ("mod_pattern", "full_seams", False, 12000, []),
    ("rx_delay", "full_seams", False, 20000, []),
    ("rx_delay_return", "full_seams", False, 6000, []),
    ("rxc_pause_after_frame", "full_seams", True, 3000, []),
    ("rxc_stop_mid_frame", "full_seams", False, 3000, []),
    ("rx_error_in_preamble", "full_seams", True, 3000, []),
    ("reference_offset_txc", "full_seams", True, 3000,
     ["+ref_clk_core_ppm=37", "+ref_clk_eth_ppm=28", "+ref_clk_ctrl_ppm=-45"]),
    ("register_write_burst", "full_seams", False, 6000, []),
    ("register_write_burst_both", "full_seams", False, 4000, []),
    ("register_write_flood", "full_seams", True, 4000, []),
    ("register_rx_reset_in_write", "full_seams", True, 3000, []),
    ("register_rx_reset_in_header", "full_seams", False, 6000, []),
    ("register_read_flood", "full_seams", False, 4000, []),
    ("register_mixed_flood", "full_seams", False, 6000, []),
    ("register_busy_order", "full_seams", False, 4000, []),
    ("register_busy_resend", "full_seams", False, 8000, []),
    ("status_during_register_flood", "full_seams", False, 4000, []),
    ("register_busy_then_runt", "full_seams", False, 4000, []),
]

def say(message):
    print(f"run: {message}", flush=True)


RTL = Path(os.environ.get("RTL_DIR", ROOT / "rtl"))


def rtl_files():
    files = []
    for line in (RTL / "files.f").read_text().split():
        path = Path(line)
        if not path.is_absolute():
            path = RTL / path.relative_to("rtl") if path.parts[0] == "rtl" else ROOT / path
        files.append(str(path))
    return files


def defines():
    """Extra build options and the items that stop the build.

    tb_top.sv names every instance and signal that it reaches in ldi_top and
    takes the shortened timers from sim_short_pkg, so a renamed item fails the
    compile and nothing here reads the RTL."""
    return [], []


def build():
    BUILD.mkdir(parents=True, exist_ok=True)
    if not (RTL / "files.f").exists():
        say("build FAILED, rtl/files.f is missing")
        return False
    flags, missing = defines()
    for item in missing:
        say(f"FAIL {item}")
    if missing:
        say("build FAILED, the testbench depends on every item above")
        return False
    prims = sorted(str(p) for p in (ROOT / "sim" / "prim").glob("*.sv"))
    sources = prims + sorted(str(p) for p in (ROOT / "sim" / "models").glob("*.sv"))
    sources += [str(HERE / "host_pkg.sv"), str(HERE / "ring_check.sv")]
    sources += [str(HERE / "tb_top.sv")] + rtl_files()
    # Compile the model at -O1, because full_seams ran 134 s at the default -Os
    # after a 200 s build and 125 s at -O1 after a 140 s build.
    command = ["verilator", "--binary", "--timing", "--assert", "-j", "2", "-MAKEFLAGS", "OPT_FAST=-O1",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--top-module", "tb_top",
               "-Mdir", str(BUILD / "obj"), "-o", "sim", f"-I{HERE}"] + flags
    say(f"build from rtl/files.f into {os.path.relpath(BUILD / 'obj', ROOT)}")
    started = time.time()
    log = BUILD / "build.log"
    env = dict(os.environ, TMPDIR="/tmp")
    with open(log, "w") as out:
        result = subprocess.run(command + sources, stdout=out, stderr=subprocess.STDOUT, env=env)
    if result.returncode != 0 or not (BUILD / "obj" / "sim").exists():
        say(f"build FAILED after {time.time() - started:.0f} s, see {log_name('build')}")
        for line in log.read_text().splitlines():
            if "%Error" in line:
                print("    " + line)
        return False
    say(f"build done in {time.time() - started:.0f} s")
    return True


def build_ring():
    """The cache ring checker against a lane stand-in, in its own binary."""
    command = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "tb_ring", "-Mdir", str(BUILD / "ring"), "-o", "sim",
               str(HERE / "ring_check.sv"), str(HERE / "tb_ring.sv")]
    with open(BUILD / "ring_build.log", "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env=dict(os.environ, TMPDIR="/tmp"))
    return result.returncode == 0


def run_ring(timeout):
    started = time.time()
    if not build_ring():
        return False, time.time() - started, [f"build failed, see {log_name('ring_build')}"]
    log = BUILD / "ring_selftest.log"
    with open(log, "w") as out:
        try:
            code = subprocess.run([str(BUILD / "ring" / "sim")], stdout=out, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            code = None
    lines = log.read_text(errors="replace").splitlines()
    problems = [l for l in lines if "FAIL" in l]
    passed = code == 0 and "PASS ring_selftest" in lines and not problems
    if code != 0:
        problems.append(f"exit status {code}")
    return passed, time.time() - started, problems


def case_arguments(folder):
    data = json.loads((folder / "case.json").read_text())
    arguments = []
    for name, value in data["params"].items():
        if isinstance(value, bool):
            value = int(value)
        arguments.append(f"+{name}={value}")
    return arguments


def run_case(name, folder, limit_us, extra, timeout):
    log = BUILD / f"{name}.log"
    arguments = [f"+case={name}", f"+case_dir={os.path.relpath(folder, ROOT)}", f"+limit_us={limit_us}"]
    arguments += case_arguments(folder) + (extra() if callable(extra) else extra)
    started = time.time()
    with open(log, "w") as out:
        try:
            result = subprocess.run([str(BUILD / "obj" / "sim")] + arguments, stdout=out, stderr=subprocess.STDOUT,
                                    cwd=ROOT, timeout=timeout)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = None
    seconds = time.time() - started
    text = log.read_text(errors="replace")
    lines = text.splitlines()
    passed = code == 0 and any(re.search(r"\bPASS " + re.escape(arguments[0][6:]) + r"\b", l) for l in lines)
    # a case may declare model checks that it expects to fire
    allowed = [m.group(1) for m in (re.match(r"ALLOW (.+?): \d+ expected", l) for l in lines) if m]
    problems = [l for l in lines if re.search(r"\bFAIL\b|%Error|ERROR", l)
                and not any(f"ERROR {a}:" in l for a in allowed)]
    if problems:
        passed = False
    if code is None:
        problems.append(f"wall time limit of {timeout} s reached")
    elif code != 0:
        problems.append(f"exit status {code}")
    if not passed and not problems:
        problems.append("no PASS line")
    return passed, seconds, problems


def log_name(name):
    return os.path.relpath(BUILD / f"{name}.log", ROOT)


def plant(folder, name):
    """Copy a case folder with one fault that the case must catch."""
    planted = BUILD / "planted" / name
    if planted.exists():
        shutil.rmtree(planted)
    shutil.copytree(folder, planted)
    if name == "selftest":
        frame = (planted / "reg_fit_start.hex").read_text()
        position = 16 + 2 * (14 + 32) + 7
        frame = frame[:position] + format(int(frame[position], 16) ^ 0x2, "x") + frame[position + 1:]
        (planted / "reg_fit_start.hex").write_text(frame)
        say("planted: bit 1 of the FIT_START data word inverted in reg_fit_start.hex")
        return planted
    lines = (planted / "bitmap.hex").read_text().splitlines()
    line = lines[150]
    lines[150] = line[:500] + format(int(line[500], 16) ^ 0x4, "x") + line[501:]
    (planted / "bitmap.hex").write_text("\n".join(lines) + "\n")
    words = (planted / "coef.hex").read_text().split("\n")
    fields = words[4].split()
    fields[1] = format(int(fields[1], 16) ^ 0x1, "08x")
    words[4] = " ".join(fields)
    (planted / "coef.hex").write_text("\n".join(words))
    say("planted: bitmap.hex line 150 column 2001 and coef.hex zone 4 c1x bit 0 inverted")
    return planted


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", help="case names, CI cases when none")
    parser.add_argument("--all", action="store_true", help="run every case")
    parser.add_argument("--no-build", action="store_true", help="reuse build/top/obj")
    parser.add_argument("--plant", action="store_true", help="run selftest and full_seams on planted faults, which must be caught")
    parser.add_argument("--timeout", type=int, default=1800, help="wall seconds per case")
    parser.add_argument("--jobs", type=int, default=2, help="simulations at a time")
    options = parser.parse_args()

    if RTL != ROOT / "rtl":
        say(f"RTL from {RTL}")
    if shutil.which("verilator") is None:
        say("FAIL verilator not found")
        print("0 passed, 1 failed")
        return 1
    known = {case[0]: case for case in CASES}
    if options.plant:
        selected = [known["selftest"], known["full_seams"]]
    elif options.cases:
        unknown = [name for name in options.cases if name not in known]
        if unknown:
            say(f"FAIL unknown case {' '.join(unknown)}")
            print("0 passed, 1 failed")
            return 1
        selected = [known[name] for name in options.cases]
    else:
        selected = [case for case in CASES if options.all or case[2]]

    if not options.no_build and not build():
        print(f"0 passed, {len(selected)} failed")
        return 1

    # run two simulations side by side, one core each
    jobs = []
    for name, folder_name, ci, limit_us, extra in selected:
        folder = CASES_DIR / folder_name if folder_name else None
        if options.plant:
            folder = plant(folder, name)
        jobs.append((name, folder_name, folder, ci, limit_us, extra))
    passed = 0
    failed = 0
    timings = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = {}
        for name, folder_name, folder, ci, limit_us, extra in jobs:
            say(f"case {name} ({'CI' if ci else 'all'}){' from ' + folder_name if folder_name else ''} started")
            if folder is None:
                futures[name] = pool.submit(run_ring, options.timeout)
            else:
                futures[name] = pool.submit(run_case, name, folder, limit_us, extra, options.timeout)
        for name, folder_name, folder, ci, limit_us, extra in jobs:
            ok, seconds, problems = futures[name].result()
            timings.append((name, seconds))
            if options.plant:
                caught = [p for p in problems if re.search(r"bitmap\.hex|coef\.hex|line mismatch|FIT_START frame", p)]
                ok = not ok and len(caught) > 0
                say(f"planted fault in {name} {'caught' if ok else 'NOT caught'}")
                problems = caught or problems
            label = "planted " + name if options.plant else name
            if ok:
                passed += 1
                say(f"  PASS {label} in {seconds:.0f} s")
            else:
                failed += 1
                say(f"  FAIL {label} in {seconds:.0f} s, see {log_name(name)}")
            # The suite runner reads names after FAIL, so the excerpts leave that word out.
            for line in problems[:8]:
                print("      " + re.sub(r"\bFAIL\s+[\w.-]+:?\s*", "", line.strip()), flush=True)
    say("wall time per case: " + ", ".join(f"{name} {seconds:.0f} s" for name, seconds in timings))
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
