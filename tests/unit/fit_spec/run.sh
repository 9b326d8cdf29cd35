#!/usr/bin/env bash
# Fitter, coefficient store and blender tests
#   run.sh               every test
#   run.sh faults        every planted fault, each of which must make its check fail
#   run.sh all           both
#   run.sh bus refit     only the named tests
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/fit_spec
out=$root/build/fit_spec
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

# build the simulator
echo "run: build"
rm -rf "$out/obj"
if ! verilator --binary --timing --assert -j 2 --timescale 1ps/1ps -Wno-fatal -Wno-lint \
    -Wno-style --top-module tb_fit_spec -Mdir "$out/obj" -o sim \
    "$root/rtl/fit/fit_mac.sv" "$root/rtl/fit/fit_div.sv" "$root/rtl/fit/fit_unit.sv" \
    "$root/rtl/fit/coef_store.sv" "$root/sim/prim/mult18x18d.sv" "$root/rtl/common/dsp_multiply.sv" \
    "$root/rtl/common/fanout_register.sv" "$root/rtl/blend/blend_unit.sv" \
    "$here/tb_fit_spec.sv" > "$out/build.log" 2>&1; then
  echo "run: build FAILED, see build/fit_spec/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# Write the scripts: folder, then any vectors.py options.
vectors() {
  local folder=$1
  shift
  PYTHONPATH=$root/model python3 "$here/vectors.py" --cases "$root/tests/cases" \
    --out "$folder" "$@" > "$folder.log" 2>&1
}

echo "run: write the test scripts"
rm -rf "$out/vectors"
if ! vectors "$out/vectors"; then
  tail -5 "$out/vectors.log"
  echo "run: vectors.py FAILED, see build/fit_spec/vectors.log"
  echo "0 passed, 1 failed"
  exit 1
fi
grep -E "model fit|stripe with" "$out/vectors.log" | sed 's/^vectors: /run: /'

# Run one script: test name, script folder, log file, then any plusargs.
simulate() {
  local name=$1 folder=$2 log=$3
  shift 3
  timeout 120 "$out/obj/sim" +script="$folder/$name.txt" +name="$name" "$@" > "$log" 2>&1
  grep -q "^fit_spec: PASS $name\$" "$log"
}

tests=(case_full_seams case_reject_residual case_window_limit case_window_edge
       case_reject_few case_degenerate panel16 panel20 bus margins fid_min refit
       limits random_fits blend blend_window_edge blend_far blend_random)

run_tests() {
  local name
  for name in "${selected[@]}"; do
    echo "run: test $name"
    if simulate "$name" "$out/vectors" "$out/$name.log"; then
      grep -E "fit done|longest" "$out/$name.log" | tail -4 | sed 's/^fit_spec: /run:   /'
      echo "run: PASS $name"
      passed=$((passed + 1))
    else
      grep -E "ERROR|FAIL|fit done" "$out/$name.log" | head -8 | sed 's/^fit_spec: /run:   /'
      echo "run: FAIL $name, see build/fit_spec/$name.log"
      failed=$((failed + 1))
      failures+=("$name")
    fi
  done
}

# Planted faults: kind, argument, test, message that the failing check must print.
# A plant changes one expectation in the scripts, a fault corrupts what the checks see.
faults=(
  "plant|status|case_full_seams|fit status 2 reason 0 .* expected 2 1"
  "plant|detail|case_reject_residual|detail 34, expected 3 4 \(3, 1\) 35"
  "plant|coefficient|case_window_edge|read 2000: .* expected"
  "plant|sign|case_full_seams|read 200[125]: ff"
  "plant|coefficient|panel16|read 2000: .* expected"
  "plant|coefficient|panel20|read 2000: .* expected"
  "plant|busy_read|bus|read 2000: 00000000 status 2, expected 00000000 status 0"
  "plant|busy_write|bus|write 1000: status 2, expected 0"
  "plant|address|bus|read 2c80: status 1, expected 0"
  "plant|syntax|bus|unparsed read"
  "plant|syntax|bus|unknown command frobnicate"
  "plant|syntax|bus|script ends without end"
  "plant|syntax|bus|unparsed write"
  "plant|syntax|bus|unparsed probe"
  "plant|syntax|bus|unparsed set"
  "plant|syntax|bus|unparsed result"
  "plant|syntax|bus|unknown setting frobnication"
  "plant|syntax|bus|unparsed busy"
  "plant|syntax|bus|unparsed status"
  "plant|syntax|blend_window_edge|unparsed desc"
  "plant|syntax|blend_window_edge|unparsed line"
  "plant|fid_min|fid_min|fit status 3 reason 1 zone \(1, 0\) detail 3, expected 2"
  "plant|margin|margins|read 2[0-9a-f]*: .* expected"
  "plant|refit|refit|fit_status 1, expected 3"
  "plant|refit_store|refit|read 2[0-9a-f]*: .* expected"
  "plant|status|limits|fit status 2 reason 0 .* expected 2 1"
  "plant|coefficient|random_fits|read 2000: .* expected"
  "plant|descriptor|blend_random|lane 5 v_rx"
  "plant|descriptor|blend_far|lane 5 v_rx"
  "plant|descriptor|blend|lane 5 v_rx"
  "plant|band|blend|line 0 lane 0 n0"
  "plant|lane_count|blend|line 0 lane 15: 1 descriptors"
  "fault|ack_long|case_degenerate|ack longer than one cycle"
  "fault|ack_long|case_degenerate|ack cycles for"
  "fault|ack_early|case_degenerate|ack in the cycle of the request"
  "fault|no_ack|case_degenerate|no ack to the request"
  "fault|no_busy|case_degenerate|fit_busy not raised"
  "fault|no_busy|bus|fit_busy 0, expected 1"
  "fault|busy_stuck|fid_min|fit_busy still high after fit_done"
  "fault|no_fit_done|case_degenerate|fit_done not seen"
  "fault|reset_status|case_degenerate|fit_status 1 after reset"
  "fault|no_setup_done|blend_window_edge|setup_done not seen"
  "fault|no_blend_done|blend_window_edge|blend_done not seen for line 0"
  "fault|blend_busy|blend_window_edge|blend_busy high after blend_done"
  "fault|stray_desc|blend_window_edge|descriptor cycles"
  "fault|lane_alias|blend_window_edge|lane 0: 2 descriptors"
  "budget|8|blend_window_edge|more than a line time"
  "script|none|case_degenerate|cannot open the script"
)

run_faults() {
  local entry kind argument name pattern folder log
  rm -rf "$out"/plant_*
  for entry in "${faults[@]}"; do
    IFS='|' read -r kind argument name pattern <<< "$entry"
    echo "run: fault $kind $argument on $name"
    log=$out/fault_${kind}_${argument}_$name.log
    folder=$out/vectors
    case $kind in
      plant)
        folder=$out/plant_$argument
        if [ ! -d "$folder" ] && ! vectors "$folder" --plant "$argument"; then
          echo "run: vectors.py FAILED for plant $argument"
          failed=$((failed + 1))
          failures+=("plant $argument")
          continue
        fi
        simulate "$name" "$folder" "$log"
        ;;
      fault) simulate "$name" "$folder" "$log" +fault="$argument" ;;
      budget) simulate "$name" "$folder" "$log" +line_cycles="$argument" ;;
      script) simulate "$name" "$out/$argument" "$log" ;;
    esac
    if ! grep -q "^fit_spec: PASS $name\$" "$log" && grep -qE "$pattern" "$log"; then
      grep -E "$pattern" "$log" | head -1 | sed 's/^fit_spec: /run:   caught: /'
      passed=$((passed + 1))
    else
      echo "run: MISSED $kind $argument on $name, see build/fit_spec/$(basename "$log")"
      failed=$((failed + 1))
      failures+=("$kind $argument")
    fi
  done

  # a case folder that disagrees with the model must stop the script writer
  local cases=$out/bad_cases file change
  for entry in 'full_seams/coef.hex|1s/^/1/' 'full_seams/descriptors.hex|1s/^/1/' \
               'reject_residual/case.json|s/"fit_detail": 34/"fit_detail": 35/'; do
    IFS='|' read -r file change <<< "$entry"
    echo "run: fault changed $file"
    rm -rf "$cases"
    cp -r "$root/tests/cases" "$cases"
    sed -i "$change" "$cases/$file"
    if cmp -s "$cases/$file" "$root/tests/cases/$file"; then
      echo "run: MISSED changed $file, the change did not apply"
      failed=$((failed + 1))
      failures+=("changed $file")
    elif PYTHONPATH=$root/model python3 "$here/vectors.py" --cases "$cases" \
        --out "$out/bad_vectors" > "$out/bad_vectors.log" 2>&1; then
      echo "run: MISSED changed $file, the script writer ended without error"
      failed=$((failed + 1))
      failures+=("changed $file")
    else
      tail -1 "$out/bad_vectors.log" | sed 's/^/run:   caught: /'
      passed=$((passed + 1))
    fi
  done
}

mode=${1:-tests}
case $mode in
  tests) selected=("${tests[@]}"); run_tests ;;
  faults) run_faults ;;
  all) selected=("${tests[@]}"); run_tests; run_faults ;;
  *) selected=("$@"); run_tests ;;
esac

if [ ${#failures[@]} -gt 0 ]; then
  echo "run: failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
