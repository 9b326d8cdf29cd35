#!/usr/bin/env bash
# SDRAM channel unit tests
#   run.sh           run every test
#   run.sh faults    run every planted fault, each of which must make its check fail
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/sdram
out=${OUT:-$root/build/sdram/unit}
mkdir -p "$out"
mode=${1:-tests}

passed=0
failed=0

# Use the project's primitive models where they exist, otherwise write test stand-ins.
prims=()
missing=()
for cell in ODDRX1F IDDRX1F OFS1P3BX BB; do
  found=$(grep -l "^module $cell\b" "$root"/sim/prim/*.sv 2>/dev/null | head -1 || true)
  if [ -n "$found" ]; then prims+=("$found"); else missing+=("$cell"); fi
done
if [ ${#missing[@]} -gt 0 ]; then
  echo "run: test stand-ins for ${missing[*]}"
  standin=$out/prim_standin.sv
  echo '`timescale 1ns / 1ps' > "$standin"
  for cell in "${missing[@]}"; do
    case $cell in
      ODDRX1F) cat >> "$standin" <<'EOF'
module ODDRX1F (input wire SCLK, input wire RST, input wire D0, input wire D1, output wire Q);
  logic first, second;
  always @(posedge SCLK or posedge RST)
    if (RST) begin first <= 0; second <= 0; end
    else begin first <= D0; second <= D1; end
  assign Q = SCLK ? first : second;
endmodule
EOF
      ;;
      IDDRX1F) cat >> "$standin" <<'EOF'
module IDDRX1F (input wire D, input wire SCLK, input wire RST, output logic Q0, output logic Q1);
  always @(posedge SCLK or posedge RST) if (RST) Q0 <= 0; else Q0 <= D;
  always @(negedge SCLK or posedge RST) if (RST) Q1 <= 0; else Q1 <= D;
endmodule
EOF
      ;;
      OFS1P3BX) cat >> "$standin" <<'EOF'
module OFS1P3BX (input wire PD, input wire D, input wire SP, input wire SCLK, output logic Q);
  always @(posedge SCLK or posedge PD) if (PD) Q <= 1; else if (SP) Q <= D;
endmodule
EOF
      ;;
      BB) cat >> "$standin" <<'EOF'
module BB (input wire I, input wire T, output wire O, inout wire B);
  assign B = T ? 1'bz : I;
  assign O = B;
endmodule
EOF
      ;;
    esac
  done
  prims+=("$standin")
fi

# Build one simulator from an RTL folder, refresh limits and round trip in ns.
build() {
  local name=$1 rtl=$2 soft=${3:-400} hard=${4:-440} trip=${5:-4.5}
  local dir=$out/$name
  echo "run: build $name"
  rm -rf "$dir"
  if ! verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
      --top-module tb_sdram_chan -Mdir "$dir" -o sim \
      -DREFRESH_SOFT="$soft" -DREFRESH_HARD="$hard" -DROUND_TRIP="$trip" \
      "${prims[@]}" "$rtl"/sdram_ctrl.sv "$rtl"/sdram_wdma.sv "$rtl"/sdram_rdma.sv \
      "$rtl"/sdram_test.sv "$rtl"/sdram_core.sv "$rtl"/sdram_io.sv "$rtl"/sdram_chan.sv "$root"/rtl/common/reset_copy.sv "$root"/rtl/common/fanout_register.sv \
      "$here"/sdram_standin.sv "$here"/tb_sdram_chan.sv > "$dir.build.log" 2>&1; then
    echo "run: build $name FAILED, see $dir.build.log"
    failed=$((failed + 1))
    return 1
  fi
}

# Run one test and expect PASS (or FAIL for a planted fault).
check() {
  local name=$1 sim=$2 want=$3; shift 3
  local log=$out/$name.log
  echo "run: $name"
  if [ ! -x "$sim" ]; then
    echo "run: $name FAIL, no simulator"
    failed=$((failed + 1))
    return
  fi
  timeout 600 "$sim" "$@" > "$log" 2>&1
  grep -E "^tb: (utilization|longest|worst|rows|banks|[0-9]+ (refreshes|cycles|lines|frames|stops)|ready)" "$log" | sed "s/^/run:   /"
  local verdict
  if grep -q "^tb: PASS" "$log" && ! grep -q "^tb: FAIL\|%Error" "$log"; then verdict=PASS
  elif grep -q "^tb: FAIL\|%Error" "$log"; then verdict=FAIL
  else verdict=BROKEN
  fi
  if [ "$verdict" = "$want" ]; then
    [ "$want" = FAIL ] && grep -m 3 "FAIL\|%Error\|sdram_standin:" "$log" | sed "s/^/run:   caught: /"
    echo "run: $name passed ($verdict as expected)"
    passed=$((passed + 1))
  else
    echo "run: $name FAILED ($verdict, expected $want), see $log"
    failed=$((failed + 1))
  fi
}

# Copy the RTL with one line changed, and fail if the change did not apply.
mutant() {
  local name=$1 file=$2 from=$3 to=$4
  local dir=$out/mutant-$name
  rm -rf "$dir"
  cp -r "$root/rtl/sdram" "$dir"
  # Record a change that did not apply, because the subshell cannot count it.
  python3 - "$dir/$file" "$from" "$to" <<'EOF' || { echo "fault-$name" >> "$out/unplanted"; return 1; }
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"mutant: '{old}' found {text.count(old)} times in {path}")
open(path, "w").write(text.replace(old, new))
EOF
  echo "$dir"
}

rm -f "$out/unplanted"
if [ "$mode" = tests ]; then
  build main "$root/rtl/sdram" || exit 1
  for t in data straddle crossing refresh reset stop bandwidth; do
    check "$t" "$out/main/sim" PASS "+test=$t"
  done
elif [ "$mode" = faults ]; then
  build main "$root/rtl/sdram" || exit 1
  check fault-corrupt-word "$out/main/sim" FAIL +test=data +corrupt
  check fault-overload "$out/main/sim" FAIL +test=overload

  dir=$(mutant buffer sdram_wdma.sv "next_addr <= {wr_buffer," "next_addr <= {1'b0,") &&
    build fault-buffer "$dir" && check fault-buffer "$out/fault-buffer/sim" FAIL +test=data
  dir=$(mutant wrap sdram_rdma.sv "next.addr    = {now.addr[24], now.addr[23:0] + 1'b1};" "next.addr    = {now.addr[24:10], now.addr[9:0] + 1'b1};") &&
    build fault-wrap "$dir" && check fault-wrap "$out/fault-wrap/sim" FAIL +test=straddle
  dir=$(mutant page sdram_rdma.sv "next.newpage = now.next_newpage;" "next.newpage = 1'b0;") &&
    build fault-page "$dir" && check fault-page "$out/fault-page/sim" FAIL +test=crossing
  dir=$(mutant select sdram_io.sv "OFS1P3BX select_out (.PD(pin_rst[4])" "OFS1P3BX select_out (.PD(1'b0)") &&
    build fault-select "$dir" && check fault-select "$out/fault-select/sim" FAIL +test=reset
  dir=$(mutant collide sdram_ctrl.sv "issue_read  = col_ok && read_ready;" "issue_read  = serving && read_ready;") &&
    build fault-collide "$dir" && check fault-collide "$out/fault-collide/sim" FAIL +test=crossing
  build fault-refresh "$root/rtl/sdram" 470 476 &&
    check fault-refresh "$out/fault-refresh/sim" FAIL +test=refresh
  dir=$(mutant capture sdram_core.sv ".READ_LATENCY(READ_LATENCY)
  ) ctrl" ".READ_LATENCY(READ_LATENCY + 1)
  ) ctrl") && build fault-capture "$dir" && check fault-capture "$out/fault-capture/sim" FAIL +test=data
  build fault-window "$root/rtl/sdram" 400 440 8.0 &&
    check fault-window "$out/fault-window/sim" FAIL +test=data
  dir=$(mutant idle sdram_ctrl.sv "IDLE_CLOSE     = 2," "IDLE_CLOSE     = 4096,") &&
    build fault-idle "$dir" && check fault-idle "$out/fault-idle/sim" FAIL +test=bandwidth &&
    check fault-idle-reset "$out/fault-idle/sim" FAIL +test=reset
  dir=$(mutant restart sdram_ctrl.sv "end else if (first_cycle && started) begin" "end else if (first_cycle && 1'b0) begin") &&
    build fault-restart "$dir" && check fault-restart "$out/fault-restart/sim" FAIL +test=reset
  dir=$(mutant close-one sdram_ctrl.sv "pre_all  = close_pre || !run;" "pre_all  = close_pre;") &&
    build fault-close-one "$dir" && check fault-close-one "$out/fault-close-one/sim" FAIL +test=reset
  dir=$(mutant started sdram_ctrl.sv "initial started = 1'b0;" "initial started = 1'b1;") &&
    build fault-started "$dir" && check fault-started "$out/fault-started/sim" FAIL +test=data
  dir=$(mutant stream-close sdram_ctrl.sv "|(stream_open & quiet & ~{rd_valid, wr_valid})" "&(quiet & ~{rd_valid, wr_valid})") &&
    build fault-stream-close "$dir" && check fault-stream-close "$out/fault-stream-close/sim" FAIL +test=bandwidth
  dir=$(mutant commit-open sdram_wdma.sv "end else if (rows_closed) begin" "end else if (1'b1) begin") &&
    build fault-commit-open "$dir" && check fault-commit-open "$out/fault-commit-open/sim" FAIL +test=data
else
  echo "run: unknown mode $mode"
  exit 2
fi

# count every planted fault whose text was not found
if [ -f "$out/unplanted" ]; then
  while read -r name; do
    echo "run: $name FAILED, its change did not apply"
    failed=$((failed + 1))
  done < "$out/unplanted"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
