#!/usr/bin/env bash
# Control unit and supervisor unit tests
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/ctl/unit}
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
  echo "ctl: TEST_JOBS must be a positive whole number, not '$job_limit'"
  exit 1
fi
if [ -n "${TEST_SLOTS:-}" ] && ! command -v flock > /dev/null; then
  echo "ctl: flock is missing, so the core slots in $TEST_SLOTS cannot be taken"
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

common="$root/rtl/common/cdc_sync.sv $root/rtl/common/cdc_reset.sv $root/rtl/common/cdc_unit_reset.sv $root/rtl/common/cdc_handshake.sv $root/rtl/common/cdc_pulse.sv $root/rtl/common/reset_copy.sv"
link_source=$root/rtl/eth/link_regs.sv
ctl_source=$root/rtl/ctl/ctl_unit.sv
bringup_source=$root/rtl/ctl/bringup_regs.sv
supervisor_source=$root/rtl/ctl/supervisor.sv

# Modules that the bring-up registers instantiate. The simulations take a
# model of the revision ROM, and only the synthesis read takes the ROM itself.
bringup_parts="$root/tests/unit/ctl/revision_rom_model.sv $root/rtl/eth/rx_delay_ctl.sv"
bringup_synthesis_parts="$root/rtl/ctl/revision_rom.sv $root/rtl/eth/rx_delay_ctl.sv"

# build and run a bench, expect pass or fail
run_bench() {
  local name=$1 bench=$2 expect=$3 dir=$out/$1
  local sources ctl_sources="$root/rtl/eth/eth_pkg.sv $common $link_source $ctl_source" optimize=""
  case $bench in
    # Compile tb_ctl_unit and tb_ctl_order at -O0, because their C++ takes
    # about a minute to build at the default -Os and then runs for well
    # under a second.
    tb_ctl_unit) sources="$ctl_sources $bringup_source $bringup_parts"
                 optimize="-MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_GLOBAL=-O0" ;;
    tb_ctl_order)
                 sources="$ctl_sources"
                 optimize="-MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_GLOBAL=-O0" ;;
    tb_ctl_seq)  sources="$ctl_sources $root/rtl/seq/line_seq.sv" ;;
    *)           sources="$common $supervisor_source" ;;
  esac
  echo "ctl: building $name ($bench)"
  rm -rf "$dir"
  if ! verilator --binary --timing -j "${JOBS:-1}" $optimize -Wno-fatal -Wno-lint -Wno-style --top-module "$bench" \
      --Mdir "$dir" -o tb $sources "$root/tests/unit/ctl/$bench.sv" > "$dir.build.log" 2>&1; then
    tail -5 "$dir.build.log"
    verdict "$name" 1
    return 1
  fi
  # The precompiled headers take about 147 MB per bench and serve only the
  # build, so they go before the run to keep the build folder small.
  rm -f "$dir"/*.gch
  echo "ctl: running $name"
  timeout 600 "$dir/tb" > "$dir.log" 2>&1
  grep -E "^(ctl|ctl_seq|supervisor|PASS|FAIL)|%Error" "$dir.log" | head -30
  if [ "$expect" = pass ]; then
    grep -q "^PASS $bench" "$dir.log" && ! grep -q "%Error" "$dir.log"
  else
    # a time-out never counts as the fault being found
    grep -E "^FAIL $bench|%Error" "$dir.log" | grep -qv "time-out"
  fi
  verdict "$name (expect $expect)" $?
}

# lint with both tools; empty pins, unused status fields and the crossings'
# mixed reset use are waived
lint_verilator() {
  local top=$1 status parts=""
  [ "$top" = bringup_regs ] && parts=$bringup_parts
  echo "ctl: lint $top with verilator"
  verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-PINCONNECTEMPTY -Wno-UNUSEDSIGNAL -Wno-SYNCASYNCNET \
    $common $parts "$root/rtl/ctl/$top.sv" --top-module "$top" > "$out/lint.$top.log" 2>&1
  status=$?
  [ $status -eq 0 ] || head -10 "$out/lint.$top.log"
  verdict "lint_verilator_$top" $status
}

lint_slang() {
  local top=$1 status parts=""
  [ "$top" = bringup_regs ] && parts=$bringup_synthesis_parts
  echo "ctl: read $top with yosys read_slang"
  rm -f "$out/slang.$top.log"
  yosys -q -l "$out/slang.$top.log" -p "read_verilog -lib +/ecp5/cells_bb.v; read_slang $common $parts $root/rtl/ctl/$top.sv --top $top; hierarchy -check -top $top" > /dev/null 2>&1
  status=$?
  grep -q "Build succeeded: 0 errors, 0 warnings" "$out/slang.$top.log" 2>/dev/null || status=1
  verdict "lint_slang_$top" $status
}

echo "ctl: up to $job_limit benches at a time"
for top in ctl_unit supervisor bringup_regs; do
  start "lint_verilator_$top" lint_verilator "$top"
  start "lint_slang_$top" lint_slang "$top"
done

start control run_bench control tb_ctl_unit pass
start control_order run_bench control_order tb_ctl_order pass
start supervisor run_bench supervisor tb_supervisor pass
start control_sequencer run_bench control_sequencer tb_ctl_seq pass

# planted faults: name, bench, unit, sed expression
plant_fault() {
  local name=$1 bench=$2 unit=$3 expression=$4
  local source=$root/rtl/ctl/$unit.sv file=$out/faults/$1.sv
  sed "$expression" "$source" > "$file"
  if cmp -s "$file" "$source"; then
    echo "ctl: fault $name was not planted"
    verdict "fault_$name" 1
    return 1
  fi
  case $unit in
    ctl_unit)     ctl_source=$file run_bench "fault_$name" "$bench" fail ;;
    bringup_regs) bringup_source=$file run_bench "fault_$name" "$bench" fail ;;
    *)            supervisor_source=$file run_bench "fault_$name" "$bench" fail ;;
  esac
}

plant() {
  start "fault_$1" plant_fault "$@"
}

plant open_takes_complete tb_ctl_unit ctl_unit 's/if (buffer_state\[index\] == BAD)  begin/if (buffer_state[index] == BAD || buffer_state[index] == COMPLETE) begin/'
plant close_without_drain tb_ctl_unit ctl_unit 's/if (\&link_drained || core_reset_seen) begin/if (1'"'"'b1) begin/'
plant open_before_load tb_ctl_unit ctl_unit 's/^            open_stripe                 <= 1.b1;/            open_stripe <= 1'"'"'b1; stripe_open <= 1'"'"'b1;/'
plant gap_sticky tb_ctl_unit ctl_unit 's/\$signed(resume\[link\] - max_ahead\[link\]) <= 0/1'"'"'b1/'
plant lock_loss_keeps_armed tb_ctl_unit ctl_unit 's/<= buffer_state\[sequence_buffer\] == EXPOSING ? FREE : COMPLETE;/<= buffer_state[sequence_buffer];/'
plant arm_with_core_down tb_ctl_unit ctl_unit 's/^        if (!core_running)     refuse_reason = CORE_DOWN;/        if (1'"'"'b0) refuse_reason = CORE_DOWN;/'
plant outage_keeps_open tb_ctl_unit ctl_unit 's/^        stripe_open     <= 1.b0;$//'
plant drain_rx_reset_short tb_ctl_unit ctl_unit 's/parameter int DRAIN_RESET_CYCLES = 4096/parameter int DRAIN_RESET_CYCLES = 1000/'
plant drain_ignores_core_reset tb_ctl_unit ctl_unit 's/if (!core_running) core_reset_seen <= 1.b1;//'
plant status_order tb_ctl_seq ctl_unit 's/assign {st_primed, st_started, st_ended,/assign {st_started, st_primed, st_ended,/'
plant peek_clears_failure tb_ctl_unit ctl_unit 's/if (failure_q \&\& !reg_we \&\& !reg_peek)/if (failure_q \&\& !reg_we)/'
plant monitor_slow tb_supervisor supervisor 's/parameter int CORE_IDLE_LIMIT  = 16/parameter int CORE_IDLE_LIMIT  = 100/'
plant latch_in_reset tb_supervisor supervisor 's/else if (!powered || (failure_clear/else if (!powered || ctrl_rst || (failure_clear/'
plant outage_limit_low tb_supervisor supervisor 's/outage_time == 32.(LONG_OUTAGE_US)/outage_time == 32'"'"'(LONG_OUTAGE_US - 200)/'
plant keep_after_outage tb_supervisor supervisor 's/if (long_outage) keep_ctrl <= 1.b0;//'
plant no_settling tb_supervisor supervisor 's/core_hold    <= hold_condition || settle != .0;/core_hold    <= hold_condition;/'
plant row_limit_low tb_supervisor supervisor 's/outage_time == 32.(ROW_OUTAGE_US)/outage_time == 32'"'"'(ROW_OUTAGE_US - 40)/'
plant row_limit_high tb_supervisor supervisor 's/outage_time == 32.(ROW_OUTAGE_US)/outage_time == 32'"'"'(ROW_OUTAGE_US + 20)/'
plant row_keeps_armed tb_ctl_unit ctl_unit 's/^        buffer_state\[returned_buffer\] <= BAD;//'
plant row_ignores_marker tb_ctl_unit ctl_unit 's/if (row_outage \&\& returned \&\& /if (row_outage \&\& /'
plant row_marker_kept tb_ctl_unit ctl_unit 's/^        returned <= 1.b0;$//'
plant row_bad_exposed tb_ctl_unit ctl_unit 's/<= buffer_state\[sequence_buffer\] != EXPOSING;/<= 1'"'"'b1;/;s/ \&\& buffer_state\[returned_buffer\] == COMPLETE) begin/) begin/'
plant test_ignores_buffers tb_ctl_unit ctl_unit 's/else if (buffers_in_use)                 refuse_reason = BUSY;//'
plant test_wrong_channel tb_ctl_unit ctl_unit 's/test_running\[command_index == 4.d8\]/test_running[command_index == 4'"'"'d7]/'
plant arm_during_test tb_ctl_unit ctl_unit 's/^        else if (|test_running) refuse_reason = TEST_RUNNING;//'
plant pattern_keeps_shutter tb_ctl_unit ctl_unit 's/assign force_shutter_low = test_bits\[0\] || pattern_running;/assign force_shutter_low = test_bits[0];/'
plant cut_lost tb_ctl_unit bringup_regs 's/test_state\[channel\]   <= CUT;/test_state[channel]   <= NOT_RUN;/'
plant stale_result tb_ctl_unit bringup_regs 's/ \&\& seen_toggle == sent_toggle//'
plant busy_write_acts tb_ctl_unit bringup_regs 's/if (delay_q \&\& !delay_busy\[delay_port_q\]) begin/if (delay_q) begin/'
plant unlisted_answers tb_ctl_unit bringup_regs 's/8.h20:        read_value/8'"'"'h20, 8'"'"'h21: read_value/'
plant stop_before_idle tb_ctl_unit bringup_regs 's/if (!pattern_request \&\& pattern_delivered \&\& !active_sync)/if (!pattern_request)/'
plant pattern_survives_reset tb_ctl_unit bringup_regs '/end else if (!core_running) begin/,/end else if/ s/pattern_running <= 1.b0;//'

# planted faults in the link registers, run against the control unit bench
plant_link_fault() {
  local name=$1 expression=$2
  local file=$out/faults/link_$1.sv
  sed "$expression" "$root/rtl/eth/link_regs.sv" > "$file"
  if cmp -s "$file" "$root/rtl/eth/link_regs.sv"; then
    echo "ctl: fault $name was not planted"
    verdict "fault_$name" 1
    return 1
  fi
  link_source=$file run_bench "fault_$name" tb_ctl_unit fail
}

plant_link() {
  start "fault_$1" plant_link_fault "$@"
}

plant_link step_unsigned 's/if (\$signed(resume\[link\] - seq_start\[link\]) >= 3)/if (resume[link] - 32'"'"'d3 >= seq_start[link])/'
plant_link step_no_floor 's/if (\$signed(resume\[link\] - seq_start\[link\]) >= 3)/if (1'"'"'b1)/'
plant_link step_two 's/resume\[link\] <= resume\[link\] - 32.d3;/resume[link] <= resume[link] - 32'"'"'d2;/'
plant_link ahead_unsigned 's/\$signed(resume\[link\] - 1.b1 - max_ahead\[link\]) > 0/resume[link] - 1'"'"'b1 > max_ahead[link]/'
plant_link ahead_not_raised 's/if (!ahead_seen\[link\] || \$signed(resume\[link\] - 1.b1 - max_ahead\[link\]) > 0)/if (1'"'"'b0)/'
plant_link step_when_closed 's/if (row_outage \&\& stripe_open)/if (row_outage)/'

finish
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
