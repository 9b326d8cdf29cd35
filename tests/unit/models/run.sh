#!/usr/bin/env bash
# Model self-tests
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/models"
models="${MODELS_DIR:-$root/sim/models}"
tests="$root/tests/unit/models"
mkdir -p "$build"

passed=0
failed=0
failures=()

# Record one result
result() {
  local name=$1 ok=$2 detail=$3
  if [ "$ok" = 1 ]; then
    passed=$((passed + 1))
    echo "  PASS  $name $detail"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "  FAIL  $name $detail"
  fi
}

# Run only the benches named on the command line, or all
wanted() {
  [ ${#selected[@]} -eq 0 ] && return 0
  local name
  for name in "${selected[@]}"; do [ "$name" = "$1" ] && return 0; done
  return 1
}
selected=("$@")

# Build one testbench, then run each named test in its own process
run_bench() {
  local bench=$1
  shift
  wanted "$bench" || return
  local sources=("$@")
  local names=()
  local source
  for source in "${sources[@]}"; do
    case "$source" in
      +*) names+=("${source#+}") ;;
    esac
  done
  local files=()
  for source in "${sources[@]}"; do
    case "$source" in
      +*) ;;
      *) files+=("$source") ;;
    esac
  done

  echo "building $bench"
  mkdir -p "$build/$bench"
  local start=$SECONDS
  if ! command -v verilator >/dev/null; then
    result "$bench build" 0 "(verilator not found)"
  elif timeout 1200 verilator --binary --timing -j 2 -Wno-WIDTH -Wno-fatal \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" --top-module "$bench" -Mdir "$build/$bench/obj" \
      "${files[@]}" >"$build/$bench/build.log" 2>&1 && [ -x "$build/$bench/obj/V$bench" ]; then
    result "$bench build" 1 "($((SECONDS - start)) s)"
  else
    result "$bench build" 0 "(see build/models/$bench/build.log)"
    for name in "${names[@]}"; do result "$bench $name" 0 "(not built)"; done
    return
  fi

  local name rc
  for name in "${names[@]}"; do
    start=$SECONDS
    (cd "$build/$bench" && timeout 600 "./obj/V$bench" +test="$name" >"$name.log" 2>&1)
    rc=$?
    if [ $rc -eq 0 ] && grep -qx "PASS $name" "$build/$bench/$name.log" \
        && ! grep -q "^FAIL" "$build/$bench/$name.log"; then
      result "$bench $name" 1 "($((SECONDS - start)) s)"
    else
      result "$bench $name" 0 "(exit $rc, see build/models/$bench/$name.log)"
      grep -E "FAIL" "$build/$bench/$name.log" | head -5 | sed 's/^/        /'
    fi
  done
}

run_bench tb_sdram "$models/sdram_model.sv" "$tests/tb_sdram.sv" \
  +basic +read_timing +full_page +peek_poke +auto_precharge +read_mask +tras_max +trcd +trp +tras +trc +twr +trrd +trfc +tmrd +powerup \
  +init_order +bank_state +mode +setup +hold +dq_setup +dq_hold +contention +contention_value +refresh_kept +refresh_missed \
  +refresh_late

run_bench tb_rgmii_phy "$models/rgmii_phy_model.sv" "$tests/tb_rgmii_phy.sv" \
  +receive +clock_offset +clock_drift +faults +preamble_error +rxc_stop +link_drop +fast_ethernet +hex_file +transmit +transmit_fcs \
  +transmit_fast_ethernet +transmit_nibble +transmit_error \
  +transmit_preamble +transmit_short +transmit_gap +transmit_setup +transmit_hold +mdio +mdio_turnaround +reset

run_bench tb_modulator_rx "$models/modulator_rx.sv" "$models/trigger_source.sv" "$tests/tb_modulator_rx.sv" \
  +stripes +pixel +late_line +early_line +alignment +frame_pattern +latency +shutter +missing +unexpected \
  +bad_file +idle_data +skew +pairs +ready

# Compile with Icarus where the model avoids associative arrays, then run a smoke test
if wanted iverilog; then
  echo "compiling with iverilog"
  for model in rgmii_phy_model modulator_rx trigger_source; do
    if ! command -v iverilog >/dev/null; then
      result "iverilog $model" 0 "(iverilog not found)"
    elif iverilog -g2012 -o "$build/$model.vvp" "$models/$model.sv" >"$build/$model.iverilog.log" 2>&1; then
      result "iverilog $model" 1 ""
    else
      result "iverilog $model" 0 "(see build/models/$model.iverilog.log)"
    fi
  done

  mkdir -p "$build/tb_icarus_smoke"
  log="$build/tb_icarus_smoke/smoke.log"
  if iverilog -g2012 -o "$build/tb_icarus_smoke/smoke.vvp" "$models/rgmii_phy_model.sv" "$models/modulator_rx.sv" \
      "$models/trigger_source.sv" "$tests/tb_icarus_smoke.sv" >"$log" 2>&1 \
      && (cd "$build/tb_icarus_smoke" && timeout 300 vvp -n smoke.vvp >>"$log" 2>&1) \
      && grep -qx "PASS smoke" "$log" && ! grep -q "^FAIL" "$log"; then
    result "iverilog smoke" 1 ""
  else
    result "iverilog smoke" 0 "(see build/models/tb_icarus_smoke/smoke.log)"
  fi
fi

echo
[ $failed -gt 0 ] && printf 'failed: %s\n' "${failures[@]}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
