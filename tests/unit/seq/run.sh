#!/usr/bin/env bash
# Line sequencer unit tests
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/ctl/seq
mkdir -p "$out/faults"
export TMPDIR=${TMPDIR:-/tmp}
passed=0
failed=0

verdict() {
  if [ "$2" -eq 0 ]; then echo "PASS $1"; else echo "FAIL $1"; fi
  echo "$2" > "$results/$job_index.verdict"
  return "$2"
}

# Bench pool
job_limit=${TEST_JOBS:-4}
if ! [[ $job_limit =~ ^[1-9][0-9]*$ ]]; then
  echo "seq: TEST_JOBS must be a positive whole number, not '$job_limit'"
  exit 1
fi
if [ -n "${TEST_SLOTS:-}" ] && ! command -v flock > /dev/null; then
  echo "seq: flock is missing, so the core slots in $TEST_SLOTS cannot be taken"
  exit 1
fi
results=$out/results
rm -rf "$results"
mkdir -p "$results"
: > "$out/own.slot"
job_names=()
next_report=0

# Take a core slot before a job starts when run_tests hands them out. The
# suite's own slot stands for the one that run_tests holds for the whole suite.
# The lock stays with the job's processes, so a killed job frees its slot.
take_slot() {
  [ -n "${TEST_SLOTS:-}" ] || return 0
  local file
  while true; do
    for file in "$out/own.slot" "$TEST_SLOTS"/slot.*; do
      [ -e "$file" ] || continue
      exec {slot}< "$file"
      flock -n "$slot" && return 0
      exec {slot}<&-
    done
    sleep 1
  done
}

# Print the finished jobs in the order they were started. A job that ends
# without a failing verdict of its own, for example a killed one, fails here.
report_done() {
  local status verdict_status
  while [ "$next_report" -lt "${#job_names[@]}" ] && [ -e "$results/$next_report.status" ]; do
    cat "$results/$next_report.log"
    status=$(cat "$results/$next_report.status")
    verdict_status=$(cat "$results/$next_report.verdict" 2>/dev/null)
    if [ "$status" = 0 ] && [ "$verdict_status" = 0 ]; then
      passed=$((passed + 1))
    else
      [ -n "$verdict_status" ] && [ "$verdict_status" != 0 ] ||
        echo "FAIL ${job_names[$next_report]} (ended without a verdict, exit $status)"
      failed=$((failed + 1))
    fi
    next_report=$((next_report + 1))
  done
}

# Start a job once the pool has room: name, command
start() {
  local index=${#job_names[@]}
  while [ "$(jobs -rp | wc -l)" -ge "$job_limit" ]; do
    wait -n
    report_done
  done
  job_names+=("$1")
  shift
  {
    job_index=$index
    ( take_slot; "$@" ) > "$results/$index.log" 2>&1
    echo $? > "$results/$index.status.part"
    mv "$results/$index.status.part" "$results/$index.status"
  } &
  report_done
}

# Wait for every job and fail the ones that ended without a verdict
finish() {
  wait
  report_done
  while [ "$next_report" -lt "${#job_names[@]}" ]; do
    cat "$results/$next_report.log" 2>/dev/null
    echo "FAIL ${job_names[$next_report]} (ended without a verdict)"
    failed=$((failed + 1))
    next_report=$((next_report + 1))
  done
}

common="$root/sim/prim/oddrx2f.sv $root/rtl/common/cdc_sync.sv $root/rtl/common/reset_copy.sv $root/rtl/mod/mod_link.sv"
lanes="$root/sim/prim/pdpw16kd.sv $root/sim/prim/mult18x18d.sv $root/rtl/common/dsp_multiply.sv $root/rtl/lane/lane_cache.sv $root/rtl/lane/warp_lane.sv $root/tests/unit/lane/lanes16.sv"

# build and run a bench against a line_seq source, expect pass or fail
run_bench() {
  local name=$1 bench=$2 source=$3 expect=$4 dir=$out/$1
  local extra="" optimize=""

  # Compile the real lanes at -O0, which saves more build time than it adds
  # to the run.
  if [ "$bench" = tb_lanes ]; then
    extra=$lanes
    optimize="-MAKEFLAGS OPT_FAST=-O0"
  fi

  echo "seq: building $name ($bench)"
  rm -rf "$dir"
  if ! verilator --binary --timing -j "${JOBS:-1}" $optimize -Wno-fatal -Wno-lint -Wno-style --top-module "$bench" \
      --Mdir "$dir" -o tb $common $extra "$source" "$root/tests/unit/seq/$bench.sv" \
      > "$dir.build.log" 2>&1; then
    tail -5 "$dir.build.log"
    verdict "$name" 1
    return 1
  fi
  echo "seq: running $name"
  timeout 600 "$dir/tb" > "$dir.log" 2>&1
  grep -E "^(seq|lanes|PASS|FAIL)" "$dir.log" | head -14
  if [ "$expect" = pass ]; then
    grep -q "^PASS $bench" "$dir.log" && ! grep -q "%Error" "$dir.log"
  else
    # a time-out never counts as the fault being found
    grep -E "^FAIL $bench|%Error" "$dir.log" | grep -qv "time-out"
  fi
  verdict "$name (expect $expect)" $?
}

source=$root/rtl/seq/line_seq.sv

# Run only the sequencer with the real lanes, for the planted-fault table
if [ "${1:-}" = lanes ]; then
  start lanes run_bench lanes tb_lanes "$source" pass
  finish
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
fi

# lint with both tools
lint_verilator() {
  local status
  echo "seq: lint with verilator"
  verilator --lint-only -Wall -Wno-DECLFILENAME "$root/rtl/common/cdc_sync.sv" "$root/rtl/common/reset_copy.sv" "$root/rtl/seq/line_seq.sv" \
    --top-module line_seq > "$out/lint.log" 2>&1
  status=$?
  [ $status -eq 0 ] || head -10 "$out/lint.log"
  verdict "lint_verilator" $status
}

lint_slang() {
  local status
  echo "seq: read with yosys read_slang"
  rm -f "$out/slang.log"
  yosys -q -l "$out/slang.log" -p "read_slang $root/rtl/common/cdc_sync.sv $root/rtl/common/reset_copy.sv $root/rtl/seq/line_seq.sv --top line_seq; hierarchy -check -top line_seq" > /dev/null 2>&1
  status=$?
  grep -q "Build succeeded: 0 errors, 0 warnings" "$out/slang.log" 2>/dev/null || status=1
  verdict "lint_slang" $status
}

echo "seq: up to $job_limit benches at a time"
start lint_verilator lint_verilator
start lint_slang lint_slang

start sequencer run_bench sequencer tb_line_seq "$source" pass
start lanes run_bench lanes tb_lanes "$source" pass

# planted faults: name, bench, sed expression
plant_fault() {
  local name=$1 bench=$2 expression=$3 file=$out/faults/$1.sv
  sed "$expression" "$source" > "$file"
  if cmp -s "$file" "$source"; then
    echo "seq: fault $name was not planted"
    verdict "fault_$name" 1
    return 1
  fi
  run_bench "fault_$name" "$bench" "$file" fail
}

plant() {
  start "fault_$1" plant_fault "$@"
}

plant chain_late tb_lanes 's/parameter int LANE_LATENCY    = 27/parameter int LANE_LATENCY    = 28/'
plant read_stage_early tb_lanes 's/parameter int LANE_READ_STAGE = 7/parameter int LANE_READ_STAGE = 5/'
plant gate_short tb_line_seq 's/go_next + 18.(HALF_WINDOW + 1)/go_next + 18'"'"'(HALF_WINDOW)/'
plant lead_plus_one tb_line_seq 's/finished\[channel\] + 18.(FILL_LEAD)/finished[channel] + 18'"'"'(FILL_LEAD + 1)/'
plant lane0_oldest tb_line_seq 's/DONE_DELAY_A  = 2 \* 7 + /DONE_DELAY_A  = 2 * 0 + /'
plant trigger_unsynchronized tb_line_seq 's/trigger_edge <= trigger_near \&\& !trigger_seen;/trigger_edge <= trigger \&\& !trigger_seen;/'
plant priming_trigger_silent tb_line_seq 's/else if (state != ARMED)/else if (state == IDLE)/'
plant spacing tb_line_seq 's/if (phase == 8.(START_PHASE - 1) \&\& send_allowed)/if (phase[6:0] == 7'"'"'(START_PHASE - 1) \&\& send_allowed)/'
plant no_underrun tb_line_seq 's/if (&window_ready) begin/if (1'"'"'b1) begin/'
plant armed_early tb_line_seq 's/wait_count == 9.(CHAIN_LATENCY + LINE_CYCLES + 2)/wait_count == 9'"'"'(2)/'
plant shutter_early tb_line_seq 's/phase == 8.(SHUTTER_PHASE) \&\& period == .0/phase == 8'"'"'(SHUTTER_PHASE - 4) \&\& period == '"'"'0/'

finish
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
