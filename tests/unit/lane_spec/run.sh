#!/usr/bin/env bash
# Warp lane chain tests
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/lane_spec
out=$root/build/lane_spec
mkdir -p "$out"
export OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 MKL_NUM_THREADS=1

passed=0
failed=0
failures=()

# pick the tests, the faults or both (the default)
mode=${1:-all}
case $mode in
  tests|faults|all) ;;
  *) echo "run: unknown mode $mode"; echo "0 passed, 1 failed"; exit 1 ;;
esac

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
if ! verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_lane_spec -Mdir "$out/obj" -o sim \
    "$root/rtl/lane/warp_lane.sv" "$root/rtl/lane/lane_cache.sv" "$root/rtl/common/dsp_multiply.sv" "$root/sim/prim/pdpw16kd.sv" "$root/sim/prim/mult18x18d.sv" \
    "$here/tb_lane_spec.sv" > "$out/build.log" 2>&1; then
  echo "run: build FAILED, see build/lane_spec/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# write the vectors: folder, case, then any vectors.py options
vectors=(
  "full_seams|full_seams|"
  "window_edge|window_edge|"
  "full_seams_40|full_seams|--lines 40"
  "window_edge_48|window_edge|--lines 48"
  "full_seams_b0|full_seams|--seam-log2 0"
  "full_seams_b3|full_seams|--seam-log2 3"
  "full_seams_b7|full_seams|--seam-log2 7"
  "window_edge_b0|window_edge|--seam-log2 0"
  "window_edge_b5|window_edge|--seam-log2 5"
)
for entry in "${vectors[@]}"; do
  IFS='|' read -r folder name options <<< "$entry"
  echo "run: vectors $folder"
  rm -rf "${out:?}/$folder"
  # shellcheck disable=SC2086
  if ! PYTHONPATH=$root/model python3 "$here/vectors.py" --cases "$root/tests/cases" \
      --case "$name" --out "$out/$folder" $options > "$out/vectors_$folder.log" 2>&1; then
    tail -1 "$out/vectors_$folder.log"
    echo "run: vectors.py FAILED, see build/lane_spec/vectors_$folder.log"
    echo "0 passed, 1 failed"
    exit 1
  fi
  grep -E "model equals|cut to|formed with" "$out/vectors_$folder.log" | sed 's/^vectors: /run:   /'
done

# Run one test: name, case, then plusargs. A pass needs the PASS line, every
# check line, no error from an assertion in the RTL and a zero exit status.
# Assertion errors do not stop the run, so that the checks still report.
simulate() {
  local name=$1 case=$2
  shift 2
  timeout 120 "$out/obj/sim" +verilator+error+limit+1000 +dir="$out/$case" "$@" \
    > "$out/$name.log" 2>&1
  local status=$?
  local stripes=1
  case " $* " in *" +next="*) stripes=2 ;; esac
  [ $status -eq 0 ] && grep -q "^tb: PASS$" "$out/$name.log" &&
    ! grep -q "%Error" "$out/$name.log" &&
    [ "$(grep -c "^tb: check [a-z]*: PASS" "$out/$name.log")" -eq $((5 * stripes + 1)) ]
}

# name, case, plusargs
tests=(
  "full_seams_paced|full_seams|+fill=paced +seed=1"
  "full_seams_ahead|full_seams|+fill=ahead +stall=0 +desc=early +seed=2"
  "full_seams_late|full_seams|+fill=paced +stall=60 +desc=late +seed=3"
  "window_edge_paced|window_edge|+fill=paced +seed=4"
  "window_edge_ahead|window_edge|+fill=ahead +stall=0 +desc=late +seed=5"
  "window_edge_early|window_edge|+fill=paced +stall=60 +desc=early +seed=6"
  "full_seams_wrap_paced|full_seams|+first=200 +fill=paced +seed=7"
  "full_seams_wrap_ahead|full_seams|+first=200 +fill=ahead +desc=early +seed=8"
  "stripe_pair|full_seams|+next=$out/window_edge +seed=9"
  "reset_mid_stripe|full_seams|+reset_line=20 +fill=ahead +desc=early +next=$out/window_edge +seed=10"
  "full_seams_short|full_seams_40|+fill=paced +desc=late +seed=11"
  "window_edge_short|window_edge_48|+fill=ahead +desc=early +stall=60 +seed=12"
  "full_seams_top|full_seams|+line_base=239700 +fill=paced +seed=13"
  "full_seams_top_ahead|full_seams|+line_base=239700 +fill=ahead +desc=late +stall=0 +seed=14"
  "full_seams_seam1|full_seams_b0|+fill=paced +seed=15"
  "full_seams_seam8|full_seams_b3|+fill=ahead +desc=early +seed=16"
  "full_seams_seam128|full_seams_b7|+fill=paced +desc=late +seed=17"
  "window_edge_seam1|window_edge_b0|+fill=ahead +seed=18"
  "window_edge_seam32|window_edge_b5|+fill=paced +desc=early +seed=19"
)

run_tests() {
  local entry name case plusargs
  for entry in "${tests[@]}"; do
    IFS='|' read -r name case plusargs <<< "$entry"
    echo "run: test $name"
    # shellcheck disable=SC2086
    if simulate "$name" "$case" $plusargs; then
      grep -E "^tb: check (chain|latency)" "$out/$name.log" | sed 's/^tb: /run:   /'
      echo "run: PASS $name"
      passed=$((passed + 1))
    else
      grep -E "ERROR|FAIL|Error|Fatal" "$out/$name.log" | head -8 | sed 's/^tb: /run:   /'
      echo "run: FAIL $name, see build/lane_spec/$name.log"
      failed=$((failed + 1))
      failures+=("$name")
    fi
  done
}

# name, case, plusargs, message that the failing check must print
faults=(
  "expect|full_seams|+last=47 +fault=expect|ERROR data .*line 3 address 37 "
  "broadcast|full_seams|+last=47 +fault=broadcast|ERROR data .*line [0-9]+ address"
  "stale|full_seams|+first=200 +fault=stale|ERROR data .*line 219 address"
  "gap|full_seams|+last=47 +fault=gap|ERROR chain .*line 5 word 100 comes 2 cycles after"
  "duplicate|full_seams|+last=47 +fault=duplicate|ERROR chain .*line 6 address 19 written twice"
  "missing|full_seams|+last=47 +fault=duplicate|ERROR chain .*line 6 address 35 missing"
  "latency|full_seams|+last=47 +fault=latency|ERROR latency .*line 7 first word"
  "compute_rule|full_seams|+last=47 +fault=skipline|ERROR fill .*compute rule: line 6 "
  "ring_rule|full_seams|+last=79 +fill=ahead +fault=ringover|ERROR fill .*ring rule"
  "desc_late|full_seams|+last=47 +desc=late +fault=desclate|ERROR descriptor .*lane 0 descriptor in the cycle of its start"
  "desc_early|full_seams|+last=47 +desc=early +fault=descearly|ERROR descriptor .*lane 0 descriptor in the cycle of its start"
  "short_stripe|full_seams|+line_base=239700 +fault=short_stripe|ERROR data .*line 2[67][0-9] address"
  "stray_word|full_seams|+last=47 +fault=stray|ERROR chain .*before the first line_go"
  "seam_log2|full_seams_b3|+last=79 +fault=seam|ERROR data "
  "no_reset|full_seams|+reset_line=20 +fault=noreset +next=$out/window_edge|ERROR chain .*before the first line_go"
  "no_line_go|full_seams|+last=47 +fault=noline|ERROR chain .* 0 words at the chain end"
  "no_vectors|no_such_case|+last=47|ERROR run .*bad parameters for .*no_such_case"
)

run_faults() {
  local entry name case plusargs pattern
  for entry in "${faults[@]}"; do
    IFS='|' read -r name case plusargs pattern <<< "$entry"
    echo "run: fault $name"
    # shellcheck disable=SC2086
    if ! simulate "fault_$name" "$case" $plusargs && grep -qE "$pattern" "$out/fault_$name.log"; then
      grep -E "$pattern" "$out/fault_$name.log" | head -1 | sed 's/^tb: /run:   caught: /'
      passed=$((passed + 1))
    else
      echo "run: MISSED $name, see build/lane_spec/fault_$name.log"
      failed=$((failed + 1))
      failures+=("fault $name")
    fi
  done

  # a bitmap or coefficient that disagrees with the model must stop the vector writer
  local kind
  for kind in bitmap coef; do
    echo "run: fault $kind"
    if PYTHONPATH=$root/model python3 "$here/vectors.py" --cases "$root/tests/cases" \
        --case full_seams --seam-log2 3 --out "$out/bad_vectors" --fault "$kind" \
        > "$out/fault_$kind.log" 2>&1; then
      echo "run: MISSED $kind, the vector writer ended without error"
      failed=$((failed + 1))
      failures+=("fault $kind")
    else
      tail -1 "$out/fault_$kind.log" | sed 's/^/run:   caught: /'
      passed=$((passed + 1))
    fi
  done
}

# run them
case $mode in
  tests) run_tests ;;
  faults) run_faults ;;
  all) run_tests; run_faults ;;
esac

if [ ${#failures[@]} -gt 0 ]; then
  echo "run: failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
