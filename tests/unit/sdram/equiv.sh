#!/usr/bin/env bash
# Equivalence of the SDRAM channel logic with an earlier commit
#   equiv.sh COMMIT    compare the working tree with COMMIT
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/sdram
out=${OUT:-$root/build/sdram/equiv}
if [ $# -ne 1 ]; then
  echo "equiv: FAIL, give the commit to compare with"
  exit 1
fi
commit=$1

for tool in yosys git; do
  if ! command -v "$tool" > /dev/null; then
    echo "equiv: FAIL, $tool not found"
    exit 1
  fi
done

# gather both versions
echo "equiv: working tree against $commit"
rm -rf "$out"
mkdir -p "$out/old" "$out/new"
files=(rtl/sdram/sdram_ctrl.sv rtl/sdram/sdram_wdma.sv rtl/sdram/sdram_rdma.sv rtl/sdram/sdram_test.sv
       rtl/sdram/sdram_core.sv rtl/common/fanout_register.sv)
for file in "${files[@]}"; do
  if ! git -C "$root" show "$commit:$file" > "$out/old/$(basename "$file")"; then
    echo "equiv: FAIL, no $file in $commit"
    exit 1
  fi
  cp "$root/$file" "$out/new/"
done

# prove every matched register input and output
echo "equiv: yosys"
if (cd "$out" && yosys -q -l yosys.log -s "$here/equiv.ys"); then
  if ! diff <(sort "$out/gold_regs.txt") <(sort "$out/gate_regs.txt") > "$out/regs.diff"; then
    echo "equiv: FAIL, the register sets differ, see $out/regs.diff"
    exit 1
  fi
  echo "equiv:   $(wc -l < "$out/gate_regs.txt") register signals alike"
  grep -E "Found [0-9]+ \\\$equiv cells|Of those cells|unproven" "$out/status.txt" | sed "s/^ */equiv:   /"
  echo "equiv: PASS"
else
  grep -hE "Of those cells|Unproven" "$out/status.txt" "$out/yosys.log" 2>/dev/null |
    head -12 | sed "s/^ */equiv:   /" || true
  echo "equiv: FAIL, see $out/yosys.log"
  exit 1
fi
