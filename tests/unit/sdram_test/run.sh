#!/usr/bin/env bash
# SDRAM board test suite
set -u

# Check the tools
for tool in verilator timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "run: $tool not found"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/sdram_test
out=${BUILD:-$root/build/sdram_test}
array_log2=${ARRAY_WORDS_LOG2:-13}
mkdir -p "$out"

passed=0
failed=0
failures=()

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

# Find the primitive models
prims=()
for cell in ODDRX1F IDDRX1F BB OFS1P3BX; do
  found=$(grep -l "^module $cell\b" "$root"/sim/prim/*.sv 2> /dev/null | head -1)
  if [ -z "$found" ]; then
    echo "run: sim/prim has no $cell"
    echo "0 passed, 1 failed"
    exit 1
  fi
  prims+=("$found")
done
rtl=${SDRAM_RTL:-$root/rtl/sdram}

# Build one simulator: name, top module, then sources and options
build() {
  local name=$1 top=$2
  shift 2
  rm -rf "$out/$name"
  echo "run: build $name"
  if verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
      --top-module "$top" -Mdir "$out/$name" -o sim "$@" > "$out/$name.build.log" 2>&1 && [ -x "$out/$name/sim" ]; then
    echo "run: built $name"
  else
    echo "run: build $name FAILED, see $out/$name.build.log"
    grep -m 5 "%Error" "$out/$name.build.log" | sed "s/^/run:   /"
  fi
}

chan_sources=("${prims[@]}" "$root/sim/models/sdram_model.sv" "$rtl/sdram_ctrl.sv" "$rtl/sdram_wdma.sv"
  "$rtl/sdram_rdma.sv" "$rtl/sdram_test.sv" "$rtl/sdram_core.sv" "$rtl/sdram_io.sv" "$rtl/sdram_chan.sv"
  "$root/rtl/common/reset_copy.sv" "$root/rtl/common/fanout_register.sv" "$here/tb_sdram_test.sv")

start=$SECONDS
build board tb_board_faults "$root/sim/models/sdram_model.sv" "$here/tb_board_faults.sv"
build chan tb_sdram_test "+define+ARRAY_WORDS_LOG2=$array_log2" "${chan_sources[@]}"
echo "run: builds took $((SECONDS - start)) s"

# Run one case: name, simulator, wanted verdict (PASS or FAIL), message, then plusargs.
# A case that wants FAIL shows that a check rejects a bad input, so it also needs the check's message.
run_case() {
  local name=$1 sim=$2 want=$3 message=$4
  shift 4
  local log=$out/$name.log
  if [ ! -x "$out/$sim/sim" ]; then
    record "$name" 0 "(no simulator)"
    return
  fi
  local begin=$SECONDS
  timeout 900 "$out/$sim/sim" "$@" > "$log" 2>&1
  local status=$?
  grep -E "tb: (phase|phases|result|differ|address|SDRAM saw|line|core reset|the board fault)|board fault" "$log" |
    grep -v "from cycle" |
    sed "s/^\[[0-9.]* ns\] //; s/^/run:   /"
  local verdict=BROKEN
  if [ $status -eq 0 ] && grep -q "^tb: PASS" "$log" && ! grep -q "tb: FAIL\|%Error" "$log"; then
    verdict=PASS
  elif [ $status -eq 0 ] && grep -q "tb: FAIL" "$log" && ! grep -q "%Error" "$log"; then
    verdict=FAIL
  fi
  if [ "$verdict" = "$want" ] && { [ -z "$message" ] || grep -qE "$message" "$log"; }; then
    [ "$want" = FAIL ] && grep -m 2 -E "$message" "$log" | sed "s/^\[[0-9.]* ns\] //; s/^/run:   caught: /"
    record "$name" 1 "($verdict as wanted, $((SECONDS - begin)) s)"
  else
    grep -m 4 "FAIL\|%Error\|ERROR" "$log" | sed "s/^/run:   /"
    record "$name" 0 "($verdict, wanted $want, $((SECONDS - begin)) s, see $log)"
  fi
}

# Model faults on their own
run_case model-none board PASS "" +test=none
run_case model-dq-stuck-0 board PASS "" +test=dq_stuck_0 +sdram_fault=dq_stuck_0 +sdram_fault_line=5
run_case model-dq-stuck-1 board PASS "" +test=dq_stuck_1 +sdram_fault=dq_stuck_1 +sdram_fault_line=30
run_case model-dq-short board PASS "" +test=dq_short +sdram_fault=dq_short +sdram_fault_line=3 +sdram_fault_other=17
run_case model-dqm-ignored board PASS "" +test=dqm_ignored +sdram_fault=dqm_ignored +sdram_fault_line=2
run_case model-address-open board PASS "" +test=address_open +sdram_fault=address_open +sdram_fault_line=12
run_case model-address-open-high board PASS "" +test=address_open +level=1 \
  +sdram_fault=address_open +sdram_fault_line=12 +sdram_fault_level=1
run_case model-bank-short board PASS "" +test=bank_short +sdram_fault=bank_short +sdram_fault_line=1 \
  +sdram_fault_other=12
run_case model-dq-open board PASS "" +test=dq_open +sdram_fault=dq_open +sdram_fault_line=9
run_case model-dq-open-high board PASS "" +test=dq_open +level=1 +sdram_fault=dq_open +sdram_fault_line=9 \
  +sdram_fault_level=1
run_case model-dqm-stuck-high board PASS "" +test=dqm_stuck_high +sdram_fault=dqm_stuck_high +sdram_fault_line=1
run_case model-a10-stuck-high board PASS "" +test=a10_stuck_high +sdram_fault=a10_stuck_high
run_case model-missing-fault board FAIL "FAIL word 0 stored" +test=dq_stuck_0
run_case model-missing-open board FAIL "FAIL word 0 (stored|read)" +test=dq_open
run_case model-unplanned-fault board FAIL "FAIL word 1 at" +test=none +sdram_fault=bank_short \
  +sdram_fault_line=1 +sdram_fault_other=12

# Board test on a clean board, and a core reset in each phase
run_case clean chan PASS "" +test=clean
for phase in 0 1 2 3; do
  run_case reset-phase-$phase chan PASS "" +test=reset +reset_phase=$phase +reset_delay=20
done

# Each board fault is caught and its line named
caught() {
  local name=$1 fault=$2 line=$3 other=$4
  shift 4
  run_case "$name" chan PASS "" +test=fault "+expect=$fault" "+expect_line=$line" "+expect_other=$other" \
    "+sdram_fault=$fault" "+sdram_fault_line=$line" "+sdram_fault_other=$other" "$@"
}
caught dq-stuck-0 dq_stuck_0 5 0
caught dq-stuck-1 dq_stuck_1 30 0
caught dq-short dq_short 3 17
caught dq-short-lanes dq_short 8 31
caught address-open address_open 11 0
caught address-open-column address_open 3 0
caught address-open-high address_open 12 0 +sdram_fault_level=1
caught bank-short bank_short 1 12
caught bank-short-low bank_short 0 11
caught dqm-ignored dqm_ignored 2 0
caught dqm-ignored-lane-0 dqm_ignored 0 0
caught dqm-ignored-lane-3 dqm_ignored 3 0
caught dq-stuck-0-top dq_stuck_0 31 0
caught dq-open dq_open 9 0
caught dq-open-line-0 dq_open 0 0
caught dq-open-high dq_open 31 0 +sdram_fault_level=1
caught dqm-stuck-high dqm_stuck_high 1 0
caught dqm-stuck-high-lane-0 dqm_stuck_high 0 0
caught dqm-stuck-high-lane-3 dqm_stuck_high 3 0
caught a10-stuck-high a10_stuck_high 0 0

# Each check rejects a bad input
run_case bad-start chan FAIL "test_running not high in the cycle after test_start" +test=clean +plant=no_start
run_case bad-running-result chan FAIL "result 2 while running" +test=clean +plant=running_result
run_case bad-end-result chan FAIL "result 1 after the test ended" +test=clean +plant=end_result
run_case bad-order chan FAIL "ran in place" +test=clean +plant=order
run_case bad-count chan FAIL "expected .* for 2\^$((array_log2 + 1)) words" +test=clean \
  "+array_log2=$((array_log2 + 1))"
run_case bad-item chan FAIL "item 0 command 2 is WRITE 0000000 data fffffffe" +test=clean +plant=item
run_case bad-glitch chan FAIL "outputs changed with no test running" +test=clean +plant=glitch
run_case bad-no-fault chan FAIL "expected 3 \(failed\)" +test=fault +expect=dq_stuck_0 +expect_line=5
run_case bad-dq-line chan FAIL "reaches beyond the faulty lines" +test=fault +expect=dq_stuck_0 +expect_line=6 \
  +sdram_fault=dq_stuck_0 +sdram_fault_line=5
run_case bad-dqm-lane chan FAIL "reaches beyond the faulty lines" +test=fault +expect=dqm_ignored +expect_line=1 \
  +sdram_fault=dqm_ignored +sdram_fault_line=2
run_case bad-open-line chan FAIL "expected exactly the undriven lines" +test=fault +expect=dq_open +expect_line=10 \
  +sdram_fault=dq_open +sdram_fault_line=9
run_case bad-stuck-lane chan FAIL "expected exactly the undriven lines" +test=fault +expect=dqm_stuck_high \
  +expect_line=2 +sdram_fault=dqm_stuck_high +sdram_fault_line=1
run_case bad-first-item chan FAIL "expected the first item" +test=fault +expect=dq_open +expect_line=5 \
  +sdram_fault=dq_stuck_0 +sdram_fault_line=5
run_case bad-phase chan FAIL "failed in phase 0, expected phase 1" +test=fault +expect=dq_stuck_1 +expect_line=30 \
  +expect_phase=1 +sdram_fault=dq_stuck_1 +sdram_fault_line=30
run_case bad-address-line chan FAIL "does not differ in a faulty line" +test=fault +expect=address_open \
  +expect_line=12 +sdram_fault=address_open +sdram_fault_line=11
run_case bad-reset chan FAIL "running 1 into a reset|after the reset" +test=reset +plant=no_reset
run_case bad-stuck-result chan FAIL "result 1 2 cycles into a reset" +test=reset +plant=stuck_result
run_case bad-access chan FAIL "line 3 word 5 read deadbeef" +test=reset +plant=corrupt
run_case bad-quiet chan FAIL "reads and 0 writes after the test ended" +test=clean +plant=access_after
run_case bad-model chan FAIL "SDRAM model checks" +test=clean +sdram_fault=bank_short +sdram_fault_line=1 \
  +sdram_fault_other=12

echo "run: $((SECONDS - start)) s in all"
[ ${#failures[@]} -gt 0 ] && echo "run: failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
