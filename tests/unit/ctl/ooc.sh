#!/usr/bin/env bash
# Out-of-context builds of the control unit, supervisor, sequencer and link
set -u

root=$(git -C "$(dirname "$0")" rev-parse --show-toplevel)
out=$root/build/ctl/ooc
mkdir -p "$out"
export TMPDIR=${TMPDIR:-/tmp}
rtl=$root/rtl
common="$rtl/common/cdc_sync.sv $rtl/common/cdc_reset.sv $rtl/common/cdc_unit_reset.sv $rtl/common/cdc_handshake.sv"

passed=0
failed=0

# unit, source, target MHz
units="ctl_unit:$rtl/ctl/ctl_unit.sv:80
supervisor:$rtl/ctl/supervisor.sv:80
line_seq:$rtl/seq/line_seq.sv:160
mod_line_buffer:$rtl/mod/mod_link.sv:160"

build() {
  local top=$1 source=$2 freq=$3
  echo "ooc: $top synthesis"
  if ! yosys -q -l "$out/$top.yosys.log" -p "
      read_verilog -lib +/ecp5/cells_bb.v;
      read_slang $common $source --top $top;
      synth_ecp5 -top $top -json $out/$top.json;
      tee -o $out/$top.stat.txt stat" > /dev/null 2>&1; then
    echo "ooc: $top FAIL, synthesis, see $out/$top.yosys.log"
    return 1
  fi
  echo "ooc: $top place and route at $freq MHz"
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq "$freq" --placer static \
    --timing-allow-fail --seed 1 --json "$out/$top.json" --report "$out/$top.report.json" \
    > "$out/$top.pnr.log" 2>&1 || { echo "ooc: $top FAIL, nextpnr, see $out/$top.pnr.log"; return 1; }
}

# two builds at a time
pids=()
names=()
for entry in $units; do
  IFS=: read -r top source freq <<< "$entry"
  build "$top" "$source" "$freq" &
  pids+=($!)
  names+=("$top")
  if [ ${#pids[@]} -eq 2 ]; then
    for index in 0 1; do wait "${pids[$index]}" || echo "ooc: ${names[$index]} build failed"; done
    pids=()
    names=()
  fi
done
for pid in "${pids[@]}"; do wait "$pid"; done

# summarize, every clock must meet the unit's target
for entry in $units; do
  IFS=: read -r top source freq <<< "$entry"
  log=$out/$top.pnr.log
  stat=$out/$top.stat.txt
  status=0
  if [ ! -s "$log" ] || ! grep -q "Max frequency for clock" "$log"; then
    echo "ooc: $top FAIL, no Fmax line in $log"
    failed=$((failed + 1))
    continue
  fi
  lut=$(awk '$2 == "LUT4" {n = $1} END {print n + 0}' "$stat")
  ff=$(awk '$2 == "TRELLIS_FF" {n = $1} END {print n + 0}' "$stat")
  ebr=$(awk '$2 == "DP16KD" || $2 == "PDPW16KD" {n += $1} END {print n + 0}' "$stat")
  ccu=$(awk '$2 == "CCU2C" {n = $1} END {print n + 0}' "$stat")
  echo "ooc: $top LUT4 $lut CCU2C $ccu FF $ff EBR $ebr"
  while read -r line; do
    clock=$(echo "$line" | sed -E "s/.*clock +'([^']+)'.*/\1/")
    mhz=$(echo "$line" | sed -E 's/.*: *([0-9.]+) MHz.*/\1/')
    # core logic aims at 160 MHz, the 125 MHz Ethernet clocks at a third above
    target=$freq
    case $clock in
      core_clk) target=160 ;;
      rx_clk*|tx_clk) target=167 ;;
    esac
    if awk -v f="$mhz" -v t="$target" 'BEGIN { exit !(f >= t) }'; then
      echo "ooc: $top clock $clock $mhz MHz (target $target)"
    else
      echo "ooc: $top clock $clock $mhz MHz FAIL, target $target"
      status=1
    fi
  done < <(grep -E "Max frequency for clock" "$log" | tac | awk -F"'" '!seen[$2]++')
  if [ $status -eq 0 ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
