#!/usr/bin/env bash
# Link unit tests from the specification
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/eth_spec
out=${BUILD:-$root/build/eth_spec}
mkdir -p "$out"
out=$(cd "$out" && pwd)
shown=${out#"$root"/}

mdio_tests="delay_first_poll delay_strap delay_ignored delay_link delay_reset phy_power_cycle phy_writes_link_drop"
all_tests="stripe_order commit_spacing drop_format drop_unqualified drop_nostripe drop_sequence addressing
  register_frames mdio_qualify drift_offset drift_triangle rx_reset_mid rx_reset_long fifo
  fifo_reserve fifo_reserve_link fifo_commit_refused
  $mdio_tests link_order link_count"

passed=0
failed=0
failures=()

record() {
  if [ "$2" = 1 ]; then
    echo "PASS $1"
    passed=$((passed + 1))
  else
    echo "FAIL $1${3:+: $3}"
    failed=$((failed + 1))
    failures+=("$1")
  fi
}

finish() {
  echo
  [ ${#failures[@]} -eq 0 ] || echo "failed: ${failures[*]}"
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
  exit $?
}

# check the tools
for tool in verilator python3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    record "tool_$tool" 0 "not found"
    finish
  fi
done

# write the frame files
echo "run: write frames"
if ! PYTHONPATH=$root/model python3 "$here/make_frames.py" "$out/frames" > "$out/frames.log" 2>&1; then
  cat "$out/frames.log"
  record frames 0 "frame builder failed"
  finish
fi
cat "$out/frames.log"

# Build one simulator from an RTL tree: name, tree, top module, testbench.
build() {
  local name=$1 tree=$2 top=$3 bench=$4
  local dir=$out/$name
  echo "run: build $name"
  rm -rf "$dir"
  if ! timeout 600 verilator --binary --timing -j 2 --output-split 20000 -MAKEFLAGS OPT_FAST=-O1 \
      -Wno-fatal -Wno-lint -Wno-style --top-module "$top" --Mdir "$dir" -o sim \
      "$tree/eth/eth_pkg.sv" "$tree/common/cdc_sync.sv" "$tree/common/cdc_reset.sv" "$tree/common/reset_copy.sv" \
      "$tree/common/cdc_unit_reset.sv" "$tree/common/cdc_pulse.sv" "$tree/common/cdc_handshake.sv" \
      "$tree/common/cdc_fifo.sv" "$tree/eth/eth_rgmii_rx.sv" "$tree/eth/eth_rgmii_tx.sv" \
      "$tree/eth/eth_rx.sv" "$tree/eth/eth_tx.sv" "$tree/eth/eth_link.sv" "$tree/eth/eth_port.sv" \
      "$tree/eth/eth_mdio.sv" "$tree/eth/reg_unit.sv" "$tree/eth/link_regs.sv" \
      "$root/sim/prim/iddrx1f.sv" "$root/sim/prim/oddrx1f.sv" "$root/sim/prim/delayf.sv" \
      "$root/sim/models/rgmii_phy_model.sv" \
      "$here/$bench" > "$dir.build.log" 2>&1; then
    echo "run: build $name FAILED, see $shown/$name.build.log"
    return 1
  fi
}

# Run one test of a simulator: simulator, test, log, then plusargs.
simulate() {
  local name=$1 test=$2 log=$3
  shift 3
  if [[ "$test" == fifo* ]]; then
    (cd "$out" && timeout 300 "$out/$name-fifo/sim" +test="$test" "$@") > "$log" 2>&1
  elif [ "$test" = link_order ]; then
    (cd "$out" && timeout 300 "$out/$name-link/sim" "$@") > "$log" 2>&1
  elif [ "$test" = link_count ]; then
    (cd "$out" && timeout 300 "$out/$name-count/sim" "$@") > "$log" 2>&1
  elif [[ " $mdio_tests " == *" $test "* ]]; then
    (cd "$out" && timeout 300 "$out/$name-mdio/sim" +test="$test" "$@") > "$log" 2>&1
  else
    (cd "$out" && timeout 300 "$out/$name/sim" +test="$test" +frames=frames "$@") > "$log" 2>&1
  fi
}

# A test passes when its process ends cleanly with its PASS line and no FAIL.
verdict() {
  local test=$1 log=$2 status=$3
  if [ "$status" -eq 0 ] && grep -q "^PASS $test\$" "$log" && ! grep -q "FAIL" "$log"; then
    record "$test" 1
  else
    grep -m 8 "FAIL\|reply word\|record .*word\|%Error" "$log" | sed 's/^/    /'
    record "$test" 0 "see $shown/$(basename "$log")"
  fi
}

# Run tests two at a time and judge each with a function: tree name, judge, tests, plusargs.
run_tests() {
  local name=$1 judge=$2 tests=$3 plus=$4
  local running=() test
  for test in $tests; do
    echo "run: $name $test $plus"
    (simulate "$name" "$test" "$out/$name.$test.log" $plus; echo $? > "$out/$name.$test.status") &
    running+=("$test")
    if [ ${#running[@]} -ge 2 ]; then
      wait
      for test in "${running[@]}"; do $judge "$test" "$out/$name.$test.log" "$(cat "$out/$name.$test.status")"; done
      running=()
    fi
  done
  wait
  for test in "${running[@]}"; do $judge "$test" "$out/$name.$test.log" "$(cat "$out/$name.$test.status")"; done
}

build_tree() {
  local name=$1 tree=$2
  build "$name" "$tree" tb_eth_spec tb_eth_spec.sv || return 1
  build "$name-fifo" "$tree" tb_fifo_spec tb_fifo_spec.sv || return 1
  build "$name-mdio" "$tree" tb_mdio_spec tb_mdio_spec.sv || return 1
  build "$name-link" "$tree" tb_link_order tb_link_order.sv || return 1
  build "$name-count" "$tree" tb_link_count tb_link_count.sv || return 1
}

mode=${1:-}
if [ "$mode" != faults ]; then
  tests=${*:-$all_tests}
  build_tree main "$root/rtl" || { record build 0; finish; }
  run_tests main verdict "$tests" ""
  finish
fi

# Planted expectation: every check of every test must fail, except a check
# that already fails against the design, which then matches the altered value.
planted() {
  local test=$1 log=$2
  local line checks failed design
  line=$(grep -E "^$test: [0-9]+ checks, [0-9]+ failed, [0-9]+ against the design" "$log" | tail -1)
  checks=$(echo "$line" | awk '{print $2}')
  failed=$(echo "$line" | awk '{print $4}')
  design=$(echo "$line" | awk '{print $6}')
  if [ -n "$line" ] && [ "$checks" -gt 0 ] && [ $((failed + design)) -ge "$checks" ]; then
    record "planted_$test" 1
    echo "    $line"
  else
    record "planted_$test" 0 "${line:-no check count}"
  fi
}

# Planted RTL fault: the test must fail.
caught() {
  local test=$1 log=$2
  if grep -q "^FAIL $test\$" "$log"; then
    record "$current_mutant/$test" 1
    grep -m 2 "FAIL check\|FAIL $test:" "$log" | sed 's/^/    /'
  else
    record "$current_mutant/$test" 0 "fault not detected"
  fi
}

# Copy the RTL with one text change, which must occur exactly once.
mutant() {
  local name=$1 file=$2 from=$3 to=$4
  local tree=$out/rtl-$name
  rm -rf "$tree"
  mkdir -p "$tree"
  cp -r "$root/rtl/eth" "$root/rtl/common" "$tree/"
  python3 - "$tree/$file" "$from" "$to" <<'PY' || return 1
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"run: mutant text found {text.count(old)} times in {path}")
open(path, "w").write(text.replace(old, new))
PY
  echo "$tree"
}

build_tree main "$root/rtl" || { record build 0; finish; }
run_tests main planted "$all_tests" "+plant"

current_mutant=""
while IFS='@' read -r name file from to tests; do
  [ -n "$name" ] || continue
  current_mutant=$name
  tree=$(mutant "$name" "$file" "$from" "$to") || { record "$name" 0 "mutant text"; continue; }
  build_tree "$name" "$tree" || { record "$name" 0 "build"; continue; }
  run_tests "$name" caught "$tests" ""
done <<'LIST'
ethertype@eth/eth_pkg.sv@ETHERTYPE   = 16'h88B5@ETHERTYPE   = 16'h88B6@stripe_order drop_format
magic@eth/eth_pkg.sv@MAGIC       = 16'h4C44@MAGIC       = 16'h4C45@drop_format
broadcast@eth/eth_rx.sv@assign dst_ok       = dst_own | dst_broadcast;@assign dst_ok       = dst_own;@addressing
counter_slot@eth/link_regs.sv@C_AHEAD    = 4;@C_AHEAD    = 5;@drop_sequence
resume@eth/link_regs.sv@resume[link] <= resume_seq[link] + 1'b1;@resume[link] <= resume_seq[link];@stripe_order
tag@eth/reg_unit.sv@status_count[port] : request_tag;@status_count[port] : ~request_tag;@register_frames
duplex@eth/eth_mdio.sv@return value[2] && value[3] && value[5:4] == 2'b10;@return value[2] && value[5:4] == 2'b10;@mdio_qualify
crossing_depth@eth/eth_link.sv@.WIDTH(34), .DEPTH_LOG2(10)@.WIDTH(34), .DEPTH_LOG2(8)@drift_offset
cut_commit@common/cdc_fifo.sv@assign wr_pointer_rewind = wr_discard || (wr_commit && cut);@assign wr_pointer_rewind = wr_discard;@fifo
reserve_compare@common/cdc_fifo.sv@used >= pointer_t'(DEPTH - RESERVE - 1)@used >= pointer_t'(DEPTH - RESERVE)@fifo_reserve fifo_reserve_link
saturation@eth/link_regs.sv@counter[link][slot] <= sum[32] ? '1 : sum[31:0];@counter[link][slot] <= sum[31:0];@link_count
LIST
finish
