#!/usr/bin/env bash
# Modulator link unit tests
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${MOD_BUILD:-$root/build/ctl/mod}
receiver=$root/sim/models/modulator_rx.sv
mkdir -p "$out"
export TMPDIR=${TMPDIR:-/tmp}
passed=0
failed=0

verdict() {
  if [ "$2" -eq 0 ]; then echo "PASS $1"; passed=$((passed + 1));
  else echo "FAIL $1"; failed=$((failed + 1)); fi
}

# build and run one bench on the given mod_link and receiver sources, expect PASS or FAIL
run_bench() {
  local name=$1 source=$2 expect=$3 model=${4:-$receiver} dir=$out/$1
  echo "mod: building $name"
  rm -rf "$dir"
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_mod_link \
      --Mdir "$dir" -o tb "$root/sim/prim/oddrx2f.sv" "$source" "$model" "$root/tests/unit/mod/tb_mod_link.sv" \
      > "$dir.build.log" 2>&1; then
    tail -5 "$dir.build.log"
    verdict "$name" 1
    return
  fi
  # The precompiled headers take about 147 MB per bench and serve only the
  # build, so they go before the run to keep the build folder small.
  rm -f "$dir"/*.gch
  echo "mod: running $name"
  timeout 300 "$dir/tb" > "$dir.log" 2>&1
  grep -E "^(mod_link|PASS|FAIL)" "$dir.log" | head -40
  if [ "$expect" = pass ]; then
    grep -q "^PASS tb_mod_link" "$dir.log"
  else
    # a time-out never counts as the fault being found
    grep "^FAIL tb_mod_link" "$dir.log" | grep -qv "time-out"
  fi
  verdict "$name (expect $expect)" $?
}

# lint with both tools
echo "mod: lint with verilator"
verilator --lint-only -Wall -Wno-DECLFILENAME "$root/sim/prim/oddrx2f.sv" "$root/rtl/mod/mod_link.sv" \
  --top-module mod_link > "$out/lint.log" 2>&1
verdict "lint_verilator" $?
echo "mod: read with yosys read_slang"
rm -f "$out/slang.log"
yosys -q -l "$out/slang.log" -p "read_verilog -lib +/ecp5/cells_bb.v; read_slang $root/rtl/mod/mod_link.sv --top mod_link; hierarchy -check -top mod_link" > /dev/null 2>&1
status=$?
grep -q "Build succeeded: 0 errors, 0 warnings" "$out/slang.log" 2>/dev/null || status=1
verdict "lint_slang" $status

run_bench bit_order "$root/rtl/mod/mod_link.sv" pass

# planted faults, each must fail
mkdir -p "$out/faults"
sed 's/read_word\[15 - 4 \* slot - pair\]/read_word[15 - slot - 4 * pair]/' "$root/rtl/mod/mod_link.sv" > "$out/faults/pair_order.sv"
sed "s/frame_bits <= {4{word_first \&\& !link_stop}};/frame_bits <= {2'b00, {2{word_first \&\& !link_stop}}};/" "$root/rtl/mod/mod_link.sv" > "$out/faults/frame.sv"
sed 's/write_bank <= ~write_bank;/write_bank <= write_bank;/' "$root/rtl/mod/mod_link.sv" > "$out/faults/bank.sv"
for fault in pair_order frame bank; do
  if cmp -s "$out/faults/$fault.sv" "$root/rtl/mod/mod_link.sv"; then
    echo "mod: fault $fault was not planted"
    verdict "fault_$fault" 1
  else
    run_bench "fault_$fault" "$out/faults/$fault.sv" fail
  fi
done

# planted pattern faults in the link
sed "s/31'h1FCD80A0 : 31'h45;/31'h1FCD80A0 : 31'h46;/" "$root/rtl/mod/mod_link.sv" > "$out/faults/seed.sv"
sed "s/else           advance\[3 + k\]  = window\[1 + k\] ^ window\[k\];/else           advance[3 + k]  = window[2 + k] ^ window[k];/" \
  "$root/rtl/mod/mod_link.sv" > "$out/faults/taps.sv"
sed "s/      pattern_active <= 1'b0;\$/      pattern_active <= pattern_active;/" "$root/rtl/mod/mod_link.sv" > "$out/faults/active.sv"
sed "s/      on_seen       <= 1'b1;/      on_seen       <= 1'b0;/" "$root/rtl/mod/mod_link.sv" > "$out/faults/restart.sv"
for fault in seed taps active restart; do
  if cmp -s "$out/faults/$fault.sv" "$root/rtl/mod/mod_link.sv"; then
    echo "mod: fault $fault was not planted"
    verdict "fault_$fault" 1
  else
    run_bench "fault_$fault" "$out/faults/$fault.sv" fail
  fi
done

# planted faults in the receiver, which the same bench must notice
sed "s/history\[pair\]\[5\] ^ history\[pair\]\[6\]/history[pair][4] ^ history[pair][6]/" "$receiver" > "$out/faults/rx_taps.sv"
sed "s/        bits\[pair\] = ~bits\[pair\];/        bits[pair] = bits[pair];/" "$receiver" > "$out/faults/rx_flip.sv"
sed "s/      1: return pattern_mode == PATTERN_PRBS7 ? 31'h45/      1: return pattern_mode == PATTERN_PRBS7 ? 31'h44/" "$receiver" > "$out/faults/rx_seed.sv"
sed "s/    if (recent_errors\[pair\] >= RELOCK_ERRORS) begin/    if (recent_errors[pair] < 0) begin/" "$receiver" > "$out/faults/rx_relock.sv"
for fault in rx_taps rx_flip rx_seed rx_relock; do
  if cmp -s "$out/faults/$fault.sv" "$receiver"; then
    echo "mod: fault $fault was not planted"
    verdict "fault_$fault" 1
  else
    run_bench "fault_$fault" "$root/rtl/mod/mod_link.sv" fail "$out/faults/$fault.sv"
  fi
done

# compare the seeds of the link and the specification with their generator
echo "mod: seed table"
python3 "$root/scripts/prbs_seeds.py" --check "$root/rtl/mod/mod_link.sv" "$root/doc/specification.rst" > "$out/seed_table.log" 2>&1
status=$?
tail -3 "$out/seed_table.log"
verdict seed_table $status

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
