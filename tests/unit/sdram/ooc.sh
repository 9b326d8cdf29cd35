#!/usr/bin/env bash
# Out-of-context build of the SDRAM channel logic
set -euo pipefail

root=$(git -C "$(dirname "$0")" rev-parse --show-toplevel)
out=${OUT:-$root/build/sdram/ooc}
mkdir -p "$out"
export TMPDIR=${TMPDIR:-/tmp}
freq=${FREQ:-160}
rtl=${RTL:-$root/rtl/sdram}

# synthesize
echo "ooc: synthesis"
yosys -q -l "$out/yosys.log" -p "
  read_slang $rtl/sdram_ctrl.sv $rtl/sdram_wdma.sv $rtl/sdram_rdma.sv $rtl/sdram_core.sv --top sdram_core;
  synth_ecp5 -top sdram_core -json $out/sdram_core.json;
  tee -o $out/stat.txt stat"

# place and route two seeds side by side
for seed in 1 2; do
  echo "ooc: place and route, seed $seed"
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq "$freq" --placer static \
    --timing-allow-fail --seed "$seed" --json "$out/sdram_core.json" --report "$out/report-$seed.json" \
    > "$out/pnr-$seed.log" 2>&1 &
done
status=0
wait %1 || status=1
wait %2 || status=1

# summarize
for seed in 1 2; do
  log=$out/pnr-$seed.log
  fmax=$(grep -E "Max frequency for clock" "$log" | tail -1 || true)
  if [ -z "$fmax" ]; then
    echo "ooc: seed $seed FAIL, no Fmax line in $log"
    status=1
    continue
  fi
  echo "ooc: seed $seed ${fmax#Info: }"
  grep -E "^Info:[[:space:]]+(TRELLIS_COMB|TRELLIS_FF|DP16KD|TRELLIS_RAMW):" "$log" | tail -4 |
    sed -E "s/^Info:[[:space:]]*/ooc:   /" || true
  mhz=$(echo "$fmax" | sed -E 's/.*: *([0-9.]+) MHz.*/\1/')
  if ! awk -v f="$mhz" -v t="$freq" 'BEGIN { exit !(f >= t) }'; then
    echo "ooc: seed $seed FAIL, $mhz MHz below $freq MHz"
    status=1
  fi
done
grep -E "LUT4|TRELLIS_FF|DP16KD|TRELLIS_DPR16X4|CCU2C" "$out/stat.txt" | sed "s/^ */ooc: stat /" || true
if [ $status -eq 0 ]; then echo "ooc: PASS"; else echo "ooc: FAIL"; fi
exit $status
