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
  if [ "$2" -eq 0 ]; then echo "PASS $1"; passed=$((passed + 1));
  else echo "FAIL $1"; failed=$((failed + 1)); fi
}

common="$root/sim/prim/oddrx2f.sv $root/rtl/common/cdc_sync.sv $root/rtl/common/reset_copy.sv $root/rtl/mod/mod_link.sv"
lanes="$root/sim/prim/pdpw16kd.sv $root/sim/prim/mult18x18d.sv $root/rtl/common/dsp_multiply.sv $root/rtl/lane/lane_cache.sv $root/rtl/lane/warp_lane.sv $root/tests/unit/lane/lanes16.sv"

# build and run a bench against a line_seq source, expect pass or fail
run_bench() {
  local name=$1 bench=$2 source=$3 expect=$4 dir=$out/$1
  local extra=""
  [ "$bench" = tb_lanes ] && extra=$lanes
  echo "seq: building $name ($bench)"
  rm -rf "$dir"
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module "$bench" \
      --Mdir "$dir" -o tb $common $extra "$source" "$root/tests/unit/seq/$bench.sv" \
      > "$dir.build.log" 2>&1; then
    tail -5 "$dir.build.log"
    verdict "$name" 1
    return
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
  run_bench lanes tb_lanes "$source" pass
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
fi

# lint with both tools
echo "seq: lint with verilator"
verilator --lint-only -Wall -Wno-DECLFILENAME "$root/rtl/common/cdc_sync.sv" "$root/rtl/common/reset_copy.sv" "$root/rtl/seq/line_seq.sv" \
  --top-module line_seq > "$out/lint.log" 2>&1
status=$?
[ $status -eq 0 ] || head -10 "$out/lint.log"
verdict "lint_verilator" $status
echo "seq: read with yosys read_slang"
rm -f "$out/slang.log"
yosys -q -l "$out/slang.log" -p "read_slang $root/rtl/common/cdc_sync.sv $root/rtl/common/reset_copy.sv $root/rtl/seq/line_seq.sv --top line_seq; hierarchy -check -top line_seq" > /dev/null 2>&1
status=$?
grep -q "Build succeeded: 0 errors, 0 warnings" "$out/slang.log" 2>/dev/null || status=1
verdict "lint_slang" $status

run_bench sequencer tb_line_seq "$source" pass
run_bench lanes tb_lanes "$source" pass

# planted faults: name, bench, sed expression
plant() {
  local name=$1 bench=$2 expression=$3 file=$out/faults/$1.sv
  sed "$expression" "$source" > "$file"
  if cmp -s "$file" "$source"; then
    echo "seq: fault $name was not planted"
    verdict "fault_$name" 1
    return
  fi
  run_bench "fault_$name" "$bench" "$file" fail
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

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
