#!/bin/sh
# Link port unit tests
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
out="$root/build/eth/unit"
benches="${*:-lint tb_eth tb_mdio_timing}"
mkdir -p "$out"

# ECP5 DDR register models from sim/prim, or local stand-ins in the build folder
prims=$(ls "$root"/sim/prim/iddrx1f.sv "$root"/sim/prim/oddrx1f.sv 2>/dev/null | tr '\n' ' ')
[ -n "$prims" ] || prims=$(ls "$root"/build/eth/prim/*.sv 2>/dev/null | tr '\n' ' ')
if [ -z "$prims" ]; then
  echo "FAIL primitive_models: no IDDRX1F/ODDRX1F simulation models found"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "using primitive models: $prims"

rtl="$root/rtl/eth/eth_pkg.sv $root/rtl/common/cdc_sync.sv $root/rtl/common/cdc_reset.sv $root/rtl/common/reset_copy.sv
  $root/rtl/common/cdc_unit_reset.sv $root/rtl/common/cdc_pulse.sv $root/rtl/common/cdc_handshake.sv
  $root/rtl/common/cdc_fifo.sv $root/rtl/eth/eth_rgmii_rx.sv $root/rtl/eth/eth_rgmii_tx.sv
  $root/rtl/eth/eth_rx.sv $root/rtl/eth/eth_tx.sv $root/rtl/eth/eth_link.sv $root/rtl/eth/eth_port.sv
  $root/rtl/eth/eth_mdio.sv $root/rtl/eth/reg_unit.sv $root/rtl/eth/link_regs.sv"

passed=0
failed=0
verdict() {
  if [ "$2" -eq 0 ]; then echo "PASS $1"; passed=$((passed + 1));
  else echo "FAIL $1"; failed=$((failed + 1)); fi
}

for bench in $benches; do
  if [ "$bench" = lint ]; then
    # Unused ports and package constants are waived, every other warning fails.
    for top in eth_port reg_unit link_regs; do
      echo "linting $top with verilator"
      verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY \
        -Wno-DECLFILENAME -Wno-TIMESCALEMOD --top-module "$top" $rtl $prims \
        > "$out/lint.$top.log" 2>&1
      status=$?
      grep -q '%Warning\|%Error' "$out/lint.$top.log" && status=1
      [ "$status" -eq 0 ] || head -20 "$out/lint.$top.log"
      verdict "lint_verilator_$top" "$status"

      echo "reading $top with yosys read_slang"
      TMPDIR=/tmp yosys -q -l "$out/slang.$top.log" -p "read_verilog -lib +/ecp5/cells_bb.v;
        read_slang $(echo $rtl) --top $top; hierarchy -check -top $top" > /dev/null 2>&1
      status=$?
      grep -q 'Build succeeded: 0 errors, 0 warnings' "$out/slang.$top.log" || status=1
      [ "$status" -eq 0 ] || grep -i 'error\|warning' "$out/slang.$top.log" | head -20
      verdict "lint_slang_$top" "$status"
    done
    continue
  fi

  echo "building $bench"
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
      --top-module "$bench" --Mdir "$out/$bench" -o "$bench" \
      $rtl $prims "$root/tests/unit/eth/$bench.sv" > "$out/$bench.build.log" 2>&1; then
    tail -20 "$out/$bench.build.log"
    verdict "build_$bench" 1
    continue
  fi
  echo "running $bench"
  "$out/$bench/$bench" | tee "$out/$bench.log"
  passed=$((passed + $(grep -c '^PASS ' "$out/$bench.log")))
  failed=$((failed + $(grep -c '^FAIL ' "$out/$bench.log")))
  if ! grep -q '^[0-9]* passed, [0-9]* failed$' "$out/$bench.log"; then
    verdict "summary_line_$bench" 1
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
