#!/usr/bin/env python3
"""Four-state start-up run of the whole top level under Icarus Verilog."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = ROOT / "tests" / "gate"
RTL = Path(os.environ.get("RTL_DIR", ROOT / "rtl"))


def say(message):
    print(f"four_state: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    print("0 passed, 1 failed", flush=True)
    sys.exit(1)


def struct_pattern(text, match):
    """A named assignment pattern of a packed struct as a concatenation in field order."""
    fields = re.search(r"typedef\s+struct\s+packed\s*\{(.*?)\}\s*uop_t\s*;", text, flags=re.S)
    order = re.findall(r"(\w+)\s*;", fields.group(1))
    items = {}
    for item in match.group(1).split(","):
        name, value = item.split(":", 1)
        items[name.strip()] = " ".join(value.split())
    if set(items) != set(order):
        raise ValueError(f"pattern fields {sorted(items)} differ from uop_t {order}")
    return "{" + ", ".join(items[name] for name in order) + "}"


def unroll_lanes(text, match):
    """Unroll a loop over the sixteen lanes into constant indices."""
    body = match.group(2)
    declarations = re.findall(r"^\s*logic [^;]*;\n", body, flags=re.M)
    statements = body
    for declaration in declarations:
        statements = statements.replace(declaration, "")
    unrolled = "".join(re.sub(r"\blane\b", str(lane), statements) for lane in range(16))
    # a loop body with its own begin keeps the end that follows the match
    closing = "" if match.group(0).rstrip("\n").split("\n")[1].rstrip().endswith("begin") else \
        match.group(1) + "end\n"
    return match.group(1) + "begin\n" + "".join(declarations) + unrolled + closing


def unroll_byte_lanes(text, match):
    """Unroll a one-statement loop over the four byte lanes into constant indices."""
    return match.group(1).join(re.sub(r"\blane\b", str(lane), match.group(2)) + "\n" for lane in range(4))


def unrolled_addresses(text, match):
    """The write address table as constants in sixteen-bit compares, one per write select."""
    values = [value.strip() for value in match.group(1).split(",")]
    compares = "".join(f"{match.group(3)}write_select_q[{k}] <= address == {value};\n"
                       for k, value in enumerate(values))
    return match.group(2) + compares.lstrip()


# Icarus 13 rejects these lines of the RTL. Each rewrite keeps the meaning and must match
# exactly as often as given, so that a changed line stops the run instead of passing unseen.
REWRITES = [
    ("rtl/ctl/ctl_unit.sv", r"'\{default: FREE\}", lambda text, match: "{2{FREE}}", 2,
     "default pattern of the two buffer states as a replication"),
    ("rtl/fit/fit_unit.sv", r"'\{(op:[^}]*)\}", struct_pattern, 3,
     "named uop_t patterns as concatenations"),
    ("rtl/fit/fit_unit.sv", r"(fit_state\s*<= )(fid_total == 0 \? FIT_DRAIN : FIT_SCAN);",
     lambda text, match: f"{match.group(1)}fit_state_t'({match.group(2)});", 1,
     "enum conditional with an explicit cast"),
    ("rtl/eth/eth_rx.sv", r"(decision = )(cut_burst \? EV_CUT :\s*qualified_at_end \? EV_FCS : EV_UNQUAL);",
     lambda text, match: f"{match.group(1)}event_code_t'({match.group(2)});", 1,
     "enum conditional with an explicit cast"),
    ("rtl/eth/eth_rx.sv", r"(decision\s*= )(rf_cut \|\| busy_latched \? EV_CUT : EV_REGISTER);",
     lambda text, match: f"{match.group(1)}event_code_t'({match.group(2)});", 1,
     "enum conditional with an explicit cast"),
    ("rtl/eth/reg_unit.sv", r"(state\s*<= )(\w+ \? \w+ : \w+);",
     lambda text, match: f"{match.group(1)}state_t'({match.group(2)});", 5,
     "enum conditionals with an explicit cast"),
    ("rtl/ldi_top.sv", r"(\n[ ]*)for \(int lane = 0; lane < 16; lane\+\+\)(?: begin)?\n((?:[^\n]*\n)*?)(?=[ ]*end\n\n|\n)",
     unroll_lanes, 2, "loops over the lanes with a variable index into packed arrays as sixteen constant indices"),
    ("rtl/ctl/ctl_unit.sv",
     r"localparam logic \[15:0\] WRITE_ADDRESS \[WRITES\] = '\{([^}]*)\};(.*?)for \(int k = 0; k < WRITES; k\+\+\)\n"
     r"(\s*)write_select_q\[k\] <= address == WRITE_ADDRESS\[k\];\n",
     unrolled_addresses, 1, "localparam array of write addresses as constants in the write select compares"),
    ("rtl/common/dsp_multiply.sv", r"localparam string INPUT_CLOCK = ",
     lambda text, match: "localparam INPUT_CLOCK = ", 1,
     "string localparam from a conditional as an untyped localparam"),
    ("rtl/sdram/sdram_ctrl.sv", r"idle_count(\s*)<= '\{default: '0\};",
     lambda text, match: f"idle_count[0]{match.group(1)}<= '0; idle_count[1] <= '0;", 1,
     "default pattern of the two idle counters as two assignments"),
    ("rtl/sdram/sdram_rdma.sv", r"head_t head \[2\];", lambda text, match: "head_t head_0, head_1;", 1,
     "array of the two read heads as two variables"),
    ("rtl/sdram/sdram_rdma.sv",
     r"always_comb\n\s*for \(int h = 0; h < 2; h\+\+\) begin\n\s*head\[h\]\s*= head_data\[h\];\n"
     r"\s*head\[h\]\.valid = head_valid\[h\];\n\s*head\[h\]\.start = head_start\[h\];\n\s*end\n",
     lambda text, match: "".join(f"  always_comb begin\n    head_{h} = head_data[{h}];\n"
                                 f"    head_{h}.valid = head_valid[{h}];\n    head_{h}.start = head_start[{h}];\n  end\n"
                                 for h in range(2)), 1,
     "loop over the two read heads as two blocks"),
    ("rtl/sdram/sdram_rdma.sv", r"\bhead\[([01])\]", lambda text, match: f"head_{match.group(1)}", 3,
     "reads of the two read heads by name"),
    ("rtl/sdram/sdram_rdma.sv", r"head_t kept \[2\];\n(\s*)\(\* keep \*\) head_t after \[2\];",
     lambda text, match: f"head_t kept_0, kept_1;\n{match.group(1)}(* keep *) head_t after_0, after_1;", 1,
     "arrays of the two kept and following read heads as two variables each"),
    ("rtl/sdram/sdram_rdma.sv",
     r"(\s*)for \(int h = 0; h < 2; h\+\+\) begin\n\s*if \(!head\[h\]\.valid && queue_valid\[0\]\) begin\n"
     r"\s*kept\[h\]  = line_first;\n\s*after\[h\] = after_first;\n\s*end else begin\n"
     r"\s*kept\[h\]  = head\[h\];\n\s*after\[h\] = follow\(head\[h\], line_first\);\n\s*end\n"
     r"\s*kept\[h\]\.start = 1'b0;\n\s*end\n",
     lambda text, match: "".join(f"{match.group(1)}if (!head_{h}.valid && queue_valid[0]) begin\n"
                                 f"      kept_{h}  = line_first;\n      after_{h} = after_first;\n"
                                 f"    end else begin\n      kept_{h}  = head_{h};\n"
                                 f"      after_{h} = follow(head_{h}, line_first);\n    end\n"
                                 f"    kept_{h}.start = 1'b0;\n" for h in range(2)), 1,
     "loop over the two kept and following read heads as two blocks"),
    ("rtl/sdram/sdram_rdma.sv", r"\b(kept|after)\[([01])\]", lambda text, match: f"{match.group(1)}_{match.group(2)}", 4,
     "reads of the kept and following read heads by name"),
    ("rtl/sdram/sdram_test.sv", r"\(\* keep \*\) word_t after \[2\];",
     lambda text, match: "(* keep *) word_t after_0, after_1;", 1,
     "array of the two following words as two variables"),
    ("rtl/sdram/sdram_test.sv", r"\bafter\[([01])\]", lambda text, match: f"after_{match.group(1)}", 8,
     "reads of the two following words by name"),
    ("rtl/sdram/sdram_test.sv", r"(state\s*<= )(reading \? S_READ : S_WRITE);",
     lambda text, match: f"{match.group(1)}state_t'({match.group(2)});", 1,
     "enum conditional with an explicit cast"),
    ("rtl/sdram/sdram_test.sv",
     r"for \(int lane = 0; lane < 4; lane\+\+\)\n(\s*)(differ_lane\[lane\] <= [^\n]*;)\n", unroll_byte_lanes, 1,
     "loop over the four byte lanes with a variable index into packed words as four constant indices"),
    ("rtl/sdram/sdram_ctrl.sv", r"\$countones\(\{([\w, ]+)\}\) <= 1",
     lambda text, match: " + ".join(f"3'({name.strip()})" for name in match.group(1).split(",")) + " <= 3'd1", 1,
     "one-command check as a sum, because Icarus 13 gives a wrong $countones inside an assertion"),
    ("rtl/eth/link_regs.sv", r"(read_value = )counter\[link\]\[([^\]]+)\]",
     lambda text, match: f"{match.group(1)}(link ? counter[1][{match.group(2)}] : counter[0][{match.group(2)}])", 2,
     "read of a packed counter by a variable link as a select of two constants"),
]

ICARUS_MODEL_MESSAGE = "internal error: 18vvp_fun_anyedge_aa: recv_object(...) not implemented"

PRIMITIVE_REWRITES = [
    ("sim/prim/pdpw16kd.sv", r"\{CSDECODE_([WR])\[16\], CSDECODE_\1\[8\], CSDECODE_\1\[0\]\}",
     lambda text, match: (f"3'(((CSDECODE_{match.group(1)} >> 14) & 4) | ((CSDECODE_{match.group(1)} >> 7) & 2) | "
                          f"(CSDECODE_{match.group(1)} & 1))"), 2,
     "chip select decode of the string parameter by shifts, because Icarus 13 aborts on its bit selects"),
]


# A register left without its reset, which the run must catch.
PLANTED = ("rtl/ctl/ctl_unit.sv", r"(test_bits\s*<= )'0;", lambda text, match: f"{match.group(1)}2'bxx;", 1,
           "planted: test register left unknown at reset")


def rewrite(name, target, pattern, replace, count, reason):
    text = target.read_text()
    matches = list(re.finditer(pattern, text, flags=re.S))
    if len(matches) != count:
        fail(f"{name}: '{reason}' matches {len(matches)} times, expected {count}")
    target.write_text(re.sub(pattern, lambda match: replace(text, match), text, flags=re.S))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=str(ROOT / "build" / "gate" / "four"))
    parser.add_argument("--run-us", type=float, default=150.0)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--plant", action="store_true", help="leave the test register without reset, which must fail")
    options = parser.parse_args()

    started = time.time()
    build = Path(options.build)
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")

    # copy the RTL and the primitives, then apply the rewrites
    copy = build / "src"
    if copy.exists():
        shutil.rmtree(copy)
    if RTL != ROOT / "rtl":
        say(f"RTL from {RTL}")
    files = [line for line in (RTL / "files.f").read_text().split() if line]
    for name in files + [str(path.relative_to(ROOT)) for path in (ROOT / "sim" / "prim").glob("*.sv")]:
        target = copy / name
        target.parent.mkdir(parents=True, exist_ok=True)
        source = RTL / Path(name).relative_to("rtl") if name.startswith("rtl/") else ROOT / name
        shutil.copy(source, target)
    for name, pattern, replace, count, reason in REWRITES + PRIMITIVE_REWRITES + ([PLANTED] if options.plant else []):
        rewrite(name, copy / name, pattern, replace, count, reason)
        say(f"rewrote {name}: {reason} ({count})")

    # compile
    prims = sorted(str(path) for path in (copy / "sim" / "prim").glob("*.sv"))
    models = [str(ROOT / "sim" / "models" / name) for name in
              ("rgmii_phy_model.sv", "modulator_rx.sv", "trigger_source.sv")]
    sources = prims + models + [str(copy / name) for name in files] + [str(HERE / "tb_four_state.sv")]
    command = ["iverilog", "-g2012", "-s", "tb_four_state", "-o", str(build / "four_state.vvp")] + sources
    log = build / "compile.log"
    say("compiling ldi_top with SIM_SHORT 1, the primitives of sim/prim and the PHY, modulator and trigger models")
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT)
    errors = [line for line in log.read_text(errors="replace").splitlines()
              if re.search(r": error:|assert|Aborted|I give up", line)]
    for line in errors[:20]:
        print("    " + line)
    if result.returncode != 0 or errors:
        fail(f"iverilog failed with {len(errors)} error lines, see {os.path.relpath(log, ROOT)}")
    say(f"compiled in {time.time() - started:.0f} s")

    # run
    log = build / "four_state.log"
    say(f"running {options.run_us:.0f} us of simulated time, log {os.path.relpath(log, ROOT)}")
    run_started = time.time()
    code = None
    with open(log, "w") as out:
        process = subprocess.Popen(["vvp", "-n", str(build / "four_state.vvp"), f"+run_us={options.run_us}"],
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            out.write(line)
            out.flush()
            print("    " + line.rstrip(), flush=True)
            if time.time() - run_started > options.timeout:
                process.kill()
                break
        code = process.wait()
    seconds = time.time() - run_started
    lines = log.read_text(errors="replace").splitlines()

    # Icarus 13 prints this once for the board models alone as well (tb_icarus_smoke), so it is noted, not counted.
    known = [line for line in lines if line == ICARUS_MODEL_MESSAGE]
    if known:
        say(f"noted {len(known)} Icarus message from the board models: {ICARUS_MODEL_MESSAGE}")
    lines = [line for line in lines if line != ICARUS_MODEL_MESSAGE]
    problems = [line for line in lines if re.search(r"\bFAIL\b|ERROR|error", line)]
    if len(known) > 1:
        problems.append(f"the Icarus model message came {len(known)} times, once is known")
    table = [line for line in lines
             if re.match(r"four_state: \S+\s+(never|[\d.]+)\s+[01XZ-]\s+[01XZ-]\s+[01XZ]\s+\d+", line)]
    passed = code == 0 and any(line.startswith("PASS four_state") for line in lines) and not problems
    if len(table) != 21:
        problems.append(f"the output table has {len(table)} rows, expected 21")
        passed = False
    if seconds > options.timeout:
        problems.append(f"wall time limit of {options.timeout} s reached")
    elif code != 0:
        problems.append(f"exit status {code}")
    if not passed and not problems:
        problems.append("no PASS line")
    if options.plant:
        caught = [line for line in lines if re.search(r"FAIL unknown", line)]
        passed = code == 0 and len(caught) > 0 and len(table) == 21
        say(f"planted fault {'caught' if passed else 'NOT caught'}")
        problems = caught or problems
    say(f"simulation took {seconds:.0f} s of wall time, {time.time() - started:.0f} s in all")
    for problem in problems[:10]:
        print("      " + re.sub(r"\bFAIL\s+[\w.-]+:?\s*", "", problem.strip()), flush=True)
    print(f"{1 if passed else 0} passed, {0 if passed else 1} failed", flush=True)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
