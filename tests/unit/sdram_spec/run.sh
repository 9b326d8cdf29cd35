#!/usr/bin/env bash
# SDRAM channel tests against the SDRAM model
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/sdram_spec
out=$root/build/sdram_spec
mkdir -p "$out"

passed=0
failed=0
failures=()

# check the tools
for tool in verilator python3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "run: $tool not found"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Use the project's primitive models, and a stand-in only for a cell that sim/prim lacks.
prims=()
for cell in ODDRX1F IDDRX1F BB OFS1P3BX; do
  found=$(grep -l "^module $cell\b" "$root"/sim/prim/*.sv 2> /dev/null | head -1)
  if [ -n "$found" ]; then
    prims+=("$found")
  elif [ "$cell" = OFS1P3BX ]; then
    echo "run: sim/prim has no $cell, using the test stand-in"
    prims+=("$here/ofs1p3bx_standin.sv")
  else
    echo "run: sim/prim has no $cell"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Build one simulator: name, RTL folder, then any +define+ options.
build() {
  local name=$1 rtl=$2
  shift 2
  local dir=$out/$name
  echo "run: build $name"
  rm -rf "$dir"
  if ! verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
      --top-module tb_sdram_spec -Mdir "$dir" -o sim "$@" \
      "${prims[@]}" "$root/sim/models/sdram_model.sv" \
      "$rtl/sdram_ctrl.sv" "$rtl/sdram_wdma.sv" "$rtl/sdram_rdma.sv" \
      "$rtl/sdram_test.sv" "$rtl/sdram_core.sv" "$rtl/sdram_io.sv" "$rtl/sdram_chan.sv" "$root/rtl/common/reset_copy.sv" "$root/rtl/common/fanout_register.sv" \
      "$here/tb_sdram_spec.sv" > "$dir.build.log" 2>&1; then
    echo "run: build $name FAILED, see build/sdram_spec/$name.build.log"
    return 1
  fi
}

# Copy the RTL with text changes in one file, given as pairs, failing unless each text occurs exactly once.
mutant() {
  local name=$1 file=$2
  shift 2
  local dir=$out/rtl-$name
  rm -rf "$dir"
  cp -r "$root/rtl/sdram" "$dir"
  python3 - "$dir/$file" "$@" <<'PY' || return 1
import sys
path, *pairs = sys.argv[1:]
text = open(path).read()
for old, new in zip(pairs[0::2], pairs[1::2]):
    if text.count(old) != 1:
        sys.exit(f"run: mutant text found {text.count(old)} times in {path}")
    text = text.replace(old, new)
open(path, "w").write(text)
PY
  echo "$dir"
}

record() {
  local name=$1 ok=$2 detail=$3
  if [ "$ok" = 1 ]; then
    passed=$((passed + 1))
    echo "run: PASS $name $detail"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "run: FAIL $name $detail"
  fi
}

# Run one test: name, simulator, time limit in ms, then plusargs. Passes on tb PASS only.
check() {
  local name=$1 sim=$2 limit=$3
  shift 3
  local log=$out/$name.log
  echo "run: $name"
  if [ ! -x "$sim" ]; then
    record "$name" 0 "(no simulator)"
    return
  fi
  local start=$SECONDS
  timeout 3000 "$sim" "+limit_ms=$limit" "$@" > "$log" 2>&1
  local status=$?
  grep -E "tb: (start-up|[0-9]+ |full rate|buffer|read back|restart|idle|lines|reads|core|stop|frames|RESUME|line reads)|^sdram:" "$log" |
    sed "s/^/run:   /"

  # The testbench names a model check that its core stops must trip and compares the count itself.
  local allowed problems
  allowed=$(sed -n 's/.*tb: allow \(.*\): [0-9]* expected$/\1/p' "$log" | head -1)
  problems=$(grep "FAIL\|%Error\|ERROR" "$log" | { if [ -n "$allowed" ]; then grep -vF "ERROR $allowed:"; else cat; fi; })
  if [ -n "$allowed" ]; then
    grep "tb: allow" "$log" | sed "s/^/run:   /"
  fi
  if [ $status -eq 0 ] && grep -q "^tb: PASS" "$log" && [ -z "$problems" ]; then
    record "$name" 1 "($((SECONDS - start)) s)"
  else
    printf "%s\n" "$problems" | head -5 | sed "s/^/run:   /"
    record "$name" 0 "(exit $status, $((SECONDS - start)) s, see build/sdram_spec/$name.log)"
  fi
}

# Run a planted fault: name, simulator, time limit, pattern that must appear, plusargs.
# The fault passes when the run ends with tb FAIL and the named check is among the messages.
fault() {
  local name=$1 sim=$2 limit=$3 pattern=$4
  shift 4
  local log=$out/fault-$name.log
  echo "run: fault $name"
  if [ ! -x "$sim" ]; then
    record "fault-$name" 0 "(no simulator)"
    return
  fi
  local start=$SECONDS
  timeout 3000 "$sim" "+limit_ms=$limit" "$@" > "$log" 2>&1
  if grep -q "^tb: FAIL" "$log" && grep -qE "$pattern" "$log" && ! grep -q "%Error" "$log"; then
    grep -m 2 -E "$pattern" "$log" | sed "s/^/run:   caught: /"
    record "fault-$name" 1 "($((SECONDS - start)) s)"
  else
    grep -m 3 "FAIL\|ERROR\|%Error" "$log" | sed "s/^/run:   /"
    record "fault-$name" 0 "(not caught as expected, see build/sdram_spec/fault-$name.log)"
  fi
}

tests=(init write lines fullrate refresh reset outage retention)
declare -A limits=([init]=1 [write]=2 [lines]=2 [fullrate]=2 [refresh]=3 [reset]=3 [outage]=8 [retention]=40)

run_tests() {
  local sim=$out/main/sim
  local name
  for name in "$@"; do
    check "$name" "$sim" "${limits[$name]:-5}" "+test=$name"
  done
}

# Build a simulator from a changed copy of the RTL. A failed change or build leaves no simulator,
# so the fault that uses it is recorded as failed.
variant() {
  local name=$1 dir
  rm -rf "$out/fault-$name"
  dir=$(mutant "$@") || return 0
  build "fault-$name" "$dir" || return 0
}

run_faults() {
  local sim=$out/main/sim
  fault line "$sim" 2 "broadcast ring" +test=lines +plant=line
  fault done "$sim" 2 "bc_line_done" +test=lines +plant=done
  fault address "$sim" 2 "commit of sequence .* reads" +test=write +plant=address
  fault reset-late "$sim" 3 "no row open when the reset was asserted in the line read" +test=reset +plant=reset-late
  fault step-back "$sim" 8 "line .* buffer 1 .* read .* expected" +test=outage +plant=step-back
  fault stop-shorter "$sim" 8 "tRAS max check flagged 0 banks after a stop of 125 us" +test=outage +plant=stop-shorter
  fault stop-longer "$sim" 8 "tRAS max check flagged [1-9][0-9]* banks after a stop of 100 us, expected 0" \
    +test=outage +plant=stop-longer
  fault keep-data "$sim" 3 "line 30 buffer 0 word 5 .* read deadbeef" +test=reset +plant=keep
  fault overload "$sim" 2 "frame .* taken .* after it was due" +test=fullrate +frame_interval=400

  fault watchdog "$sim" 0.1 "time-out after 0.1 ms" +test=write

  variant trcd sdram_ctrl.sv "T_RCD          = 3," "T_RCD          = 2,"
  fault trcd "$out/fault-trcd/sim" 2 "ERROR sdram tRCD" +test=write

  # the commit no longer waits for a cycle with every bank closed
  variant commit sdram_wdma.sv "end else if (rows_closed) begin" "end else if (1'b1) begin"
  fault commit "$out/fault-commit/sim" 2 "commit of sequence .* before every row was closed" +test=write

  # each commit reports a sequence number 2 frames on, so RESUME runs ahead of the open rows
  variant resume sdram_wdma.sv "commit_seq  <= commit_seq_q[commit_head];" \
    "commit_seq  <= commit_seq_q[commit_head] + 32'd2;"
  fault resume "$out/fault-resume/sim" 8 "page .* open at the stop holds frame" +test=outage

  variant idle sdram_ctrl.sv "IDLE_CLOSE     = 2," "IDLE_CLOSE     = 4096,"
  fault idle "$out/fault-idle/sim" 8 "open at a stop between transfers|outside a line read|between paced lines" \
    +test=outage

  variant commit-last sdram_wdma.sv "header_last <= fs_data[31];" "header_last <= fs_data[30];"
  fault commit-last "$out/fault-commit-last/sim" 2 "commit sequence .* last .* expected" +test=write

  variant buffer sdram_wdma.sv "next_addr <= {wr_buffer," "next_addr <= {1'b0,"
  fault buffer "$out/fault-buffer/sim" 2 "commit of sequence .* reads" +test=write

  variant wrap sdram_rdma.sv "next.addr    = {now.addr[24], now.addr[23:0] + 1'b1};" \
    "next.addr    = {now.addr[24:10], now.addr[9:0] + 1'b1};"
  fault wrap "$out/fault-wrap/sim" 2 "line .* read .* expected" +test=lines

  variant ring sdram_rdma.sv "queue_ring[0] <= fill_line[7:0];" "queue_ring[0] <= fill_line[8:1];"
  fault ring "$out/fault-ring/sim" 2 "broadcast ring" +test=lines

  variant priority sdram_ctrl.sv "wire         read_mode  = rd_valid;" \
    "wire         read_mode  = rd_valid && !wr_valid;"
  fault priority "$out/fault-priority/sim" 2 "done .* cycles after its request" +test=fullrate

  variant select sdram_io.sv "OFS1P3BX select_out (.PD(pin_rst[4])" "OFS1P3BX select_out (.PD(1'b0)"
  fault select "$out/fault-select/sim" 3 "chip select low at the pin during reset" +test=reset
  fault select-command "$out/fault-select/sim" 3 "reached the SDRAM while the core is in reset" +test=reset

  variant dq-reset sdram_io.sv "OFS1P3BX  data_enable (.PD(pin_rst[i / 8])" "OFS1P3BX  data_enable (.PD(1'b0)"
  fault dq-reset "$out/fault-dq-reset/sim" 3 "FPGA drives DQ lanes .* during reset" +test=reset

  variant keep sdram_ctrl.sv "if (first_cycle && keep_content) begin" "if (first_cycle && 1'b0) begin"
  fault keep "$out/fault-keep/sim" 3 "ready not raised" +test=reset

  variant keep-inverted sdram_ctrl.sv "if (first_cycle && keep_content) begin" \
    "if (first_cycle && !keep_content) begin"
  fault keep-inverted "$out/fault-keep-inverted/sim" 1 "PRECHARGE ALL .* cycles after reset, minimum 24000" +test=init

  variant init-refresh sdram_ctrl.sv "INIT_REFRESHES = 8," "INIT_REFRESHES = 2,"
  fault init-refresh "$out/fault-init-refresh/sim" 1 "2 REFRESH commands in the start-up" +test=init

  variant mode sdram_ctrl.sv "MODE_WORD = 13'b000_0_00_011_0_000;" "MODE_WORD = 13'b000_0_00_010_0_000;"
  fault mode "$out/fault-mode/sim" 1 "LOAD MODE BA 00 A 0x020" +test=init

  variant dqm sdram_ctrl.sv "assign pin_dqm = {4{dqm_idle}} |" "assign pin_dqm = {4{1'b0}} |"
  fault dqm "$out/fault-dqm/sim" 1 "DQM 0000 before the mode register" +test=init

  # Quiet close and refresh both bound the age of an open row, so this fault removes both.
  variant row-age sdram_ctrl.sv "IDLE_CLOSE     = 2," "IDLE_CLOSE     = 4096," \
    "else if (run && ((refresh_count" "else if (1'b0 && ((refresh_count"
  fault row-age "$out/fault-row-age/sim" 8 "opened .* cycles before the stop, limit 452" +test=outage

  build fault-refresh "$root/rtl/sdram" +define+REFRESH_SOFT=470 +define+REFRESH_HARD=476
  fault refresh "$out/fault-refresh/sim" 3 "REFRESH .* cycles after the previous one, limit 468" +test=refresh
  fault retention "$out/fault-refresh/sim" 40 "ERROR sdram refresh late" +test=retention
  fault retention-age "$out/fault-refresh/sim" 40 "FAIL row .* not refreshed for" +test=retention

  variant turnaround sdram_ctrl.sv "READ_TO_WRITE  = 5," "READ_TO_WRITE  = 1,"
  fault turnaround "$out/fault-turnaround/sim" 2 "ERROR sdram dq contention" +test=fullrate

  # three 2 ns steps on the return path give a round trip of 8 ns, beyond the 7.1 ns limit
  build fault-window "$root/rtl/sdram" +define+BACK_STAGES=3
  fault window "$out/fault-window/sim" 2 "line .* read .* expected" +test=lines
}

# run the tests, the planted faults, both, or the tests named on the command line
mode=${1:-tests}
if build main "$root/rtl/sdram"; then
  case $mode in
    tests)  run_tests "${tests[@]}" ;;
    faults) run_faults ;;
    all)    run_tests "${tests[@]}"; run_faults ;;
    *)      run_tests "$@" ;;
  esac
else
  record build 0 "(main simulator)"
fi

[ ${#failures[@]} -gt 0 ] && echo "run: failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
