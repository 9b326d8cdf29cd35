#!/usr/bin/env bash
# Fitter and coefficient store out of context
set -u

root=$(git -C "$(dirname "$0")" rev-parse --show-toplevel)
out=$root/build/fit/ooc
mkdir -p "$out"
export TMPDIR=${TMPDIR:-/tmp}
rtl=$root/rtl
seeds=${SEEDS:-1 2}
units=${UNITS:-fit_unit coef_store}
sources="$rtl/common/reset_copy.sv $rtl/fit/fit_mac.sv $rtl/fit/fit_div.sv $rtl/fit/fit_unit.sv"
sources="$sources $rtl/fit/coef_store.sv $root/tests/unit/fit/ooc_top.sv"

# clock targets, a third above 60 MHz ctrl and 120 MHz core
echo 'ctx.addClock("clk", 80)' > "$out/fit_unit.clocks.py"
printf 'ctx.addClock("ctrl_clk", 80)\nctx.addClock("core_clk", 160)\n' > "$out/coef_store.clocks.py"
# Give the store the block RAM sites of the full-size floorplan
cat > "$out/coef_store.sites.py" <<'PY'
columns = [51, 53, 55, 58, 60]
blocks = []
for name, cell in ctx.cells:
    if cell.type == "DP16KD":
        blocks.append(name)
blocks.sort()
if len(blocks) != 5:
    raise RuntimeError(f"ooc: {len(blocks)} block RAMs in the store, 5 expected")
for index, name in enumerate(blocks):
    ctx.cells[name].setAttr("BEL", f"X{columns[index]}/Y46/EBR{(21 + index) % 4}")
print(f"ooc: {len(blocks)} block RAMs given sites")
PY
echo "" > "$out/fit_unit.sites.py"

# The static placer of nextpnr 0.11.1 does not converge on the store, even with
# its block RAMs on fixed sites, so the store is placed with the heap placer.
declare -A placers=([fit_unit]=static [coef_store]=heap)
declare -A targets=([fit_unit]="--target clk=80"
                    [coef_store]="--target ctrl_clk=80 --target core_clk=160")

# synthesize
for unit in $units; do
  echo "ooc: $unit synthesis"
  rm -f "$out/$unit.json"
  if ! yosys -q -l "$out/$unit.yosys.log" -p "
      read_slang $sources --top ${unit}_ooc;
      hierarchy -top ${unit}_ooc; proc;
      setattr -set keep 1 w:*.copy_hold %ci1 c:* %i;
      synth_ecp5 -top ${unit}_ooc -json $out/$unit.json;
      tee -q -o $out/$unit.stat.txt stat" > /dev/null 2>&1; then
    echo "ooc: $unit FAIL, synthesis, see $out/$unit.yosys.log"
  fi
done

# place and route, the seeds side by side
for unit in $units; do
  [ -s "$out/$unit.json" ] || continue
  for seed in $seeds; do
    echo "ooc: $unit place and route, seed $seed"
    timeout 1800 nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer "${placers[$unit]}" \
      --threads 1 --seed "$seed" --freq 80 --pre-pack "$out/$unit.clocks.py" --pre-place "$out/$unit.sites.py" --timing-allow-fail \
      --json "$out/$unit.json" --detailed-timing-report --report "$out/$unit.seed$seed.report.json" \
      > "$out/$unit.seed$seed.log" 2>&1 &
  done
  wait
done

# judge every seed, a missing figure fails
passed=0
failed=0
for unit in $units; do
  for seed in $seeds; do
    # shellcheck disable=SC2086
    if python3 "$root/tests/unit/ctl/ooc_report.py" --name "$unit seed $seed" \
        --log "$out/$unit.seed$seed.log" --report "$out/$unit.seed$seed.report.json" \
        ${targets[$unit]}; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
