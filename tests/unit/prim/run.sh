#!/usr/bin/env bash
# Primitive model tests

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
tests="$root/tests/unit/prim"
models=${PRIM_MODELS:-$root/sim/prim}
out=${PRIM_BUILD:-${BUILD:-$root/build/pins/prim}}
mkdir -p "$out"

# testbench and the files that it needs
cases=(
    "tb_pll:$models/ehxplll.sv"
    "tb_gearbox:$models/eclksyncb.sv $models/clkdivf.sv $models/oddrx2f.sv"
    "tb_ddr:$models/oddrx1f.sv $models/iddrx1f.sv"
    "tb_buffers:$models/ob.sv $models/ib.sv $models/bb.sv"
    "tb_clocks:$models/ehxplll.sv $models/eclksyncb.sv $models/clkdivf.sv $root/rtl/clocks/ldi_clocks.sv"
)

passed=0
failed=0
total=$(( ${#cases[@]} * 2 ))
index=0

# judge one run from its log
judge() {
    local name=$1 simulator=$2 log=$3 status=$4
    if [ "$status" -eq 0 ] && grep -q "^$name: PASS$" "$log" && ! grep -q "FAIL" "$log"; then
        echo "    passed"
        passed=$((passed + 1))
    else
        echo "    FAILED (exit $status), log $log"
        grep -E "FAIL|rror" "$log" | head -10 | sed 's/^/    | /'
        failed=$((failed + 1))
    fi
}

for entry in "${cases[@]}"; do
    name=${entry%%:*}
    read -r -a sources <<< "${entry#*:}"

    index=$((index + 1))
    echo "[$index/$total] $name, iverilog"
    log="$out/$name.iverilog.log"
    if command -v iverilog > /dev/null && command -v vvp > /dev/null; then
        iverilog -g2012 -o "$out/$name.vvp" -s "$name" "${sources[@]}" "$tests/$name.sv" > "$log" 2>&1 \
            && timeout 300 vvp -n "$out/$name.vvp" >> "$log" 2>&1
        judge "$name" iverilog "$log" $?
    else
        echo "iverilog not found" > "$log"
        judge "$name" iverilog "$log" 127
    fi

    index=$((index + 1))
    echo "[$index/$total] $name, verilator"
    log="$out/$name.verilator.log"
    if command -v verilator > /dev/null; then
        rm -rf "$out/$name.obj"
        verilator --binary --timing --build-jobs 2 \
            -Mdir "$out/$name.obj" --top-module "$name" \
            "${sources[@]}" "$tests/$name.sv" > "$log" 2>&1 \
            && timeout 300 "$out/$name.obj/V$name" >> "$log" 2>&1
        judge "$name" verilator "$log" $?
    else
        echo "verilator not found" > "$log"
        judge "$name" verilator "$log" 127
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
