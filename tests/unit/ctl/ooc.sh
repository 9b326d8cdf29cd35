#!/usr/bin/env bash
# Out-of-context builds of the control unit, supervisor, sequencer and link
set -uf

root=$(git -C "$(dirname "$0")" rev-parse --show-toplevel)
out=$root/build/ctl/ooc
mkdir -p "$out"
export TMPDIR=${TMPDIR:-/tmp}
rtl=$root/rtl
seeds=${SEEDS:-1 2}
units=${UNITS:-ctl_unit supervisor line_seq mod_line_buffer}
common="$rtl/common/cdc_sync.sv $rtl/common/cdc_reset.sv $rtl/common/cdc_unit_reset.sv"
common="$common $rtl/common/cdc_handshake.sv $rtl/common/reset_copy.sv"

# sources and top of each unit
declare -A sources=([ctl_unit]="$rtl/ctl/ctl_unit.sv $root/tests/unit/ctl/ooc_top.sv"
                    [supervisor]="$rtl/ctl/supervisor.sv"
                    [line_seq]="$rtl/seq/line_seq.sv"
                    [mod_line_buffer]="$rtl/mod/mod_link.sv")
declare -A tops=([ctl_unit]=ctl_unit_ooc [supervisor]=supervisor [line_seq]=line_seq
                 [mod_line_buffer]=mod_line_buffer)

# Clock targets are a third above 60 MHz ctrl, 120 MHz core and the 125 MHz
# Ethernet clocks. The sequencer and the link buffer run on the core clock
# under the port name clk.
declare -A clocks=([ctl_unit]="clk=80 core_clk=160"
                   [supervisor]="clk=80 core_clk=160 tx_clk=167 rx_clk[0]=167 rx_clk[1]=167"
                   [line_seq]="clk=160"
                   [mod_line_buffer]="clk=160")

# synthesize, two units at a time
synthesize() {
  local unit=$1 top=${tops[$1]}
  echo "ooc: $unit synthesis"
  rm -f "$out/$unit.json"
  # shellcheck disable=SC2086
  if ! yosys -q -l "$out/$unit.yosys.log" -p "
      read_verilog -lib +/ecp5/cells_bb.v;
      read_slang $common ${sources[$unit]} --top $top;
      hierarchy -top $top; proc;
      setattr -set keep 1 w:*.copy_hold %ci1 c:* %i;
      synth_ecp5 -top $top -json $out/$unit.json;
      tee -q -o $out/$unit.stat.txt stat" > /dev/null 2>&1; then
    echo "ooc: $unit FAIL, synthesis, see $out/$unit.yosys.log"
  fi
}

running=0
for unit in $units; do
  synthesize "$unit" &
  running=$((running + 1))
  if [ $running -eq 2 ]; then wait; running=0; fi
done
wait

# place and route, the seeds side by side
for unit in $units; do
  [ -s "$out/$unit.json" ] || continue
  : > "$out/$unit.clocks.py"
  for entry in ${clocks[$unit]}; do
    echo "ctx.addClock(\"${entry%=*}\", ${entry#*=})" >> "$out/$unit.clocks.py"
  done
  for seed in $seeds; do
    echo "ooc: $unit place and route, seed $seed"
    timeout 1800 nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
      --threads 1 --seed "$seed" --freq 80 --pre-pack "$out/$unit.clocks.py" --timing-allow-fail \
      --json "$out/$unit.json" --detailed-timing-report --report "$out/$unit.seed$seed.report.json" \
      > "$out/$unit.seed$seed.log" 2>&1 &
  done
  wait
done

# judge every seed, every clock must meet its target
passed=0
failed=0
for unit in $units; do
  targets=()
  for entry in ${clocks[$unit]}; do targets+=(--target "$entry"); done
  for seed in $seeds; do
    if python3 "$root/tests/unit/ctl/ooc_report.py" --name "$unit seed $seed" \
        --log "$out/$unit.seed$seed.log" --report "$out/$unit.seed$seed.report.json" \
        "${targets[@]}"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
