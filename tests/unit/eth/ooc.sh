#!/bin/sh
# Out-of-context synthesis, placement and routing of the link units
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
out="$root/build/eth/ooc"
seeds="${SEEDS:-1 2}"
designs="${DESIGNS:-eth_link reg_unit link_regs}"
mkdir -p "$out"
cd "$root"

common="rtl/common/cdc_sync.sv rtl/common/cdc_reset.sv rtl/common/reset_copy.sv rtl/common/cdc_unit_reset.sv rtl/common/cdc_handshake.sv rtl/common/cdc_fifo.sv"
status=0

# eth_link holds every fabric register of a port, the IOLOGIC stays outside
echo "read_slang rtl/eth/eth_pkg.sv $common rtl/eth/eth_rx.sv rtl/eth/eth_tx.sv rtl/eth/eth_link.sv --top eth_link" > "$out/eth_link.ys"
echo "read_slang rtl/eth/eth_pkg.sv rtl/common/cdc_sync.sv rtl/eth/eth_mdio.sv rtl/eth/reg_unit.sv --top reg_unit" > "$out/reg_unit.ys"
echo "read_slang rtl/eth/eth_pkg.sv rtl/eth/link_regs.sv --top link_regs" > "$out/link_regs.ys"

for design in $designs; do
  echo "synthesizing $design"
  echo "synth_ecp5 -top $design -json $out/$design.json" >> "$out/$design.ys"
  echo "tee -o $out/$design.stat stat" >> "$out/$design.ys"
  rm -f "$out/$design.json" "$out/$design.stat"
  if ! TMPDIR=/tmp yosys -q -l "$out/$design.syn.log" "$out/$design.ys" > /dev/null 2>&1; then
    echo "FAIL $design synthesis"
    tail -5 "$out/$design.syn.log"
    status=1
  fi
done

# clock targets, a third above the 125 MHz and 120 MHz clocks and 80 MHz ctrl
cat > "$out/eth_link.clocks.py" <<'PY'
ctx.addClock("rx_clk", 167)
ctx.addClock("tx_clk", 167)
ctx.addClock("core_clk", 160)
ctx.addClock("ctrl_clk", 80)
PY
echo 'ctx.addClock("clk", 80)' > "$out/reg_unit.clocks.py"
echo 'ctx.addClock("clk", 80)' > "$out/link_regs.clocks.py"

# two seeds of each design side by side
for design in $designs; do
  for seed in $seeds; do
    echo "placing and routing $design with seed $seed"
    timeout 1800 nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 167 \
      --placer static --seed "$seed" --json "$out/$design.json" \
      --pre-pack "$out/$design.clocks.py" --report "$out/$design.seed$seed.report.json" \
      > "$out/$design.seed$seed.log" 2>&1 &
  done
  wait
done

# summary from the logs, a missing figure fails the run
summary="$out/summary.md"
echo "| Design | Seed | Clock | Fmax (MHz) | Target (MHz) | Result |" > "$summary"
echo "|---|---|---|---|---|---|" >> "$summary"
for design in $designs; do
  for seed in $seeds; do
    log="$out/$design.seed$seed.log"
    if ! grep -q "Program finished normally" "$log"; then
      echo "FAIL $design seed $seed: nextpnr did not finish"
      status=1
      continue
    fi
    lines=$(grep "Max frequency for clock" "$log" | sed -n "s/.*clock *'\([^']*\)'.*/\1/p" | sort -u)
    if [ -z "$lines" ]; then
      echo "FAIL $design seed $seed: no clock figures"
      status=1
      continue
    fi
    for clock in $lines; do
      last=$(grep "Max frequency for clock *'$clock'" "$log" | tail -1)
      fmax=$(echo "$last" | sed -n 's/.*: *\([0-9.]*\) MHz (\([A-Z]*\) at \([0-9.]*\) MHz).*/\1 \3 \2/p')
      if [ -z "$fmax" ]; then
        echo "FAIL $design seed $seed: unparsed line: $last"
        status=1
        continue
      fi
      set -- $fmax
      echo "| $design | $seed | $clock | $1 | $2 | $3 |" >> "$summary"
      [ "$3" = PASS ] || status=1
    done
  done
  for kind in LUT4 TRELLIS_FF DP16KD TRELLIS_DPR16X4 CCU2C; do
    count=$(awk -v k="$kind" '$2 == k {print $1}' "$out/$design.stat" | tail -1)
    echo "$design $kind ${count:-0}"
  done
done
cat "$summary"
if [ "$status" -eq 0 ]; then echo "ooc: PASS"; else echo "ooc: FAIL"; fi
exit "$status"
