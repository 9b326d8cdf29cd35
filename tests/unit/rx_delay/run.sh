#!/usr/bin/env bash
# Receive delay control tests

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd) || exit 1
tests=$root/tests/unit/rx_delay
models=$root/sim/prim
control=${RX_DELAY_CTL:-$root/rtl/eth/rx_delay_ctl.sv}
synchronizer=$root/rtl/common/cdc_sync.sv
out=${RX_DELAY_BUILD:-$root/build/rx_delay}
mkdir -p "$out/faults"
passed=0
failed=0

verdict() {
    if [ "$2" -eq 0 ]; then echo "PASS $1"; passed=$((passed + 1));
    else echo "FAIL $1"; failed=$((failed + 1)); fi
}

# judge a log by its result line, a time-out never counting as a found fault
judge() {
    local name=$1 log=$2 status=$3 expect=$4 bench=$5
    grep -E "^(PASS|FAIL)|: PASS|: FAIL" "$log" | head -3 | sed 's/^/    | /'
    if [ "$expect" = pass ]; then
        [ "$status" -eq 0 ] && grep -Eq "^PASS $bench|^$bench: PASS$" "$log" && ! grep -q "FAIL" "$log"
    else
        grep -Eq "^FAIL $bench|^$bench: FAIL" "$log" && ! grep -q "time-out" "$log"
    fi
    verdict "$name (expect $expect)" $?
}

# run one bench with Icarus, then the sources, then extra options
run_icarus() {
    local name=$1 bench=$2 expect=$3 delay=$4 log=$out/$1.iverilog.log
    shift 4
    echo "rx_delay: $name with iverilog"
    if ! command -v iverilog > /dev/null; then
        echo "iverilog not found" | tee "$log"
        verdict "$name" 1
        return
    fi
    if iverilog -g2012 -s "$bench" -o "$out/$name.vvp" "$delay" "$@" > "$log" 2>&1; then
        timeout 300 vvp -n "$out/$name.vvp" >> "$log" 2>&1
        judge "$name" "$log" $? "$expect" "$bench"
    else
        tail -5 "$log"
        verdict "$name" 1
    fi
}

run_verilator() {
    local name=$1 bench=$2 delay=$3 log=$out/$1.verilator.log
    shift 3
    echo "rx_delay: $name with verilator"
    rm -rf "$out/$name.obj"
    if verilator --binary --timing --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style --top-module "$bench" \
        -Mdir "$out/$name.obj" -o sim "$delay" "$@" > "$log" 2>&1; then
        timeout 300 "$out/$name.obj/sim" >> "$log" 2>&1
        judge "$name" "$log" $? pass "$bench"
    else
        tail -5 "$log"
        verdict "$name" 1
    fi
}

# The control unit is written beside this suite, so a missing file fails.
if [ ! -f "$control" ]; then
    echo "rx_delay: $control not found"
    verdict "rx_delay_ctl present" 1
    echo "$passed passed, $failed failed"
    exit 1
fi

run_icarus tb_rx_delay tb_rx_delay pass "$models/delayf.sv" "$control" "$synchronizer" "$tests/tb_rx_delay.sv"
run_verilator tb_rx_delay tb_rx_delay "$models/delayf.sv" "$control" "$synchronizer" "$tests/tb_rx_delay.sv"
run_icarus tb_delay tb_delay pass "$models/delayf.sv" "$models/delayg.sv" "$root/tests/unit/prim/tb_delay.sv"
run_icarus tb_rx_guard tb_rx_guard pass "$models/delayf.sv" "$control" "$synchronizer" "$tests/tb_rx_guard.sv"
run_verilator tb_rx_guard tb_rx_guard "$models/delayf.sv" "$control" "$synchronizer" "$tests/tb_rx_guard.sv"

# Planted model faults, which both benches must catch
plant() {
    local name=$1 expression=$2
    sed "$expression" "$models/delayf.sv" > "$out/faults/$name.sv"
    if cmp -s "$out/faults/$name.sv" "$models/delayf.sv"; then
        echo "rx_delay: fault $name was not planted"
        verdict "fault_$name" 1
        return 1
    fi
}

faults=(
    "direction:s/down = DIRECTION === 1'b1;/down = DIRECTION === 1'b0;/"
    "no_flag:s/end_flag = down ? taps == 0 : taps == TAPS - 1;/end_flag = 1'b0;/"
    "no_load:s/^            taps = default_taps;/            end_flag = 1'b0;/"
)
for entry in "${faults[@]}"; do
    name=${entry%%:*}
    plant "$name" "${entry#*:}" || continue
    run_icarus "fault_${name}_rx_delay" tb_rx_delay fail "$out/faults/$name.sv" "$control" "$synchronizer" \
        "$tests/tb_rx_delay.sv"
    run_icarus "fault_${name}_model" tb_delay fail "$out/faults/$name.sv" "$models/delayg.sv" \
        "$root/tests/unit/prim/tb_delay.sv"
done

# The control unit sends no MOVE past an end, so only the model test sees a delay line that wraps.
if plant wrap "s/if (!down \&\& taps < TAPS - 1) taps++;/if (!down) taps = (taps + 1) % TAPS;/"; then
    run_icarus fault_wrap_model tb_delay fail "$out/faults/wrap.sv" "$models/delayg.sv" \
        "$root/tests/unit/prim/tb_delay.sv"
fi

# A model that needs a longer MOVE pulse than the control unit gives
run_icarus fault_long_move tb_rx_delay fail "$models/delayf.sv" -Ptb_rx_delay.MOVE_MIN_HIGH=1000.0 "$control" \
    "$synchronizer" "$tests/tb_rx_delay.sv"

# a model without its timing checks
if plant no_checks "s/        violations++;/        violations += 0;/"; then
    run_icarus fault_no_checks_model tb_delay fail "$out/faults/no_checks.sv" "$models/delayg.sv" \
        "$root/tests/unit/prim/tb_delay.sv"
fi

# Planted control faults, which the guard bench must catch
plant_control() {
    local name=$1 expression=$2
    sed "$expression" "$control" > "$out/faults/control_$name.sv"
    if cmp -s "$out/faults/control_$name.sv" "$control"; then
        echo "rx_delay: fault $name was not planted"
        verdict "fault_$name" 1
        return 1
    fi
}

control_faults=(
    "pass_ignored:s/if (frame_passed || (!busy \&\& reload) || returning) guard_armed/if ((!busy \&\& reload) || returning) guard_armed/"
    "no_clamp:s/ || position == LATEST\$//; s/ || position == EARLIEST;/;/; s/assign reaches_end = .*/assign reaches_end = 1'b0;/"
    "no_return_flag:s/if (returning)      returned <= 1'b1;/if (returning)      returned <= 1'b0;/"
    "no_restart:s/        timer       <= TIMER_START;/        timer       <= timer;/"
    "failure_kept:s/^        failed_seen <= 1'b0;/        failed_seen <= failed_seen;/"
    "reload_armed:s/if (frame_passed || (!busy \&\& reload) || returning) guard_armed/if (frame_passed || returning) guard_armed/"
    "return_wins:s/assign returning = !busy \&\& !step_later \&\& !step_earlier \&\& !reload \&\&/assign returning = !busy \&\&/"
    "cflag_bit:s/step_cflag <= cflag;/step_cflag <= skip || reaching || cflag;/"
    "long_timer:s/(2\*\*TIMER_BITS - RETURN_CYCLES)/(2**TIMER_BITS - RETURN_CYCLES - 20)/"
)
for entry in "${control_faults[@]}"; do
    name=${entry%%:*}
    plant_control "$name" "${entry#*:}" || continue
    run_icarus "fault_${name}_guard" tb_rx_guard fail "$models/delayf.sv" "$out/faults/control_$name.sv" \
        "$synchronizer" "$tests/tb_rx_guard.sv"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
