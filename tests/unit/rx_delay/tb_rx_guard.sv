// Receive delay range and return guard testbench

`timescale 1ns / 1ps
`default_nettype none

module tb_rx_guard #(
    parameter int RETURN_CYCLES = 200,
    parameter int BUSY_LIMIT = 64
);

    localparam real PERIOD = 1000.0 / 60.0;
    localparam int TOP = 127;
    localparam int LATEST = 88;
    localparam int EARLIEST = -39;
    localparam int LATER = 0;
    localparam int EARLIER = 1;
    localparam int RELOAD = 2;

    // The specification starts the timer at the step without saying whether at the command or at the end of
    // its 8 busy cycles, so a return is accepted from 2 cycles before RETURN_CYCLES after the command to 12 after.
    localparam int EARLY_SLACK = 2;
    localparam int LATE_SLACK = 12;

    // CFLAG sources: the model, a cell that flags only a move past an end, and one that flags early
    localparam int CFLAG_MODEL = 0;
    localparam int CFLAG_PAST_END = 1;
    localparam int CFLAG_EARLY = 2;
    localparam int EARLY_LATER_TAPS = 119;
    localparam int EARLY_EARLIER_TAPS = 9;

    logic clk = 1'b0;
    logic rst = 1'b1;

    always #(PERIOD / 2.0) clk = ~clk;

    logic       step_later = 1'b0;
    logic       step_earlier = 1'b0;
    logic       reload = 1'b0;
    logic       frame_passed = 1'b0;
    logic       frame_failed = 1'b0;
    logic       clear_returned = 1'b0;
    logic       busy;
    logic [7:0] position;
    logic       at_end;
    logic       returned;
    logic       guard_armed;
    logic       step_cflag;
    logic       delay_loadn, delay_move, delay_direction;
    wire        delay_cflag;
    wire        model_cflag;

    rx_delay_ctl #(.RETURN_CYCLES(RETURN_CYCLES)) dut (
        .clk, .rst,
        .step_later, .step_earlier, .reload,
        .frame_passed, .frame_failed, .clear_returned,
        .busy, .position, .at_end, .returned, .guard_armed, .step_cflag,
        .delay_loadn, .delay_move, .delay_direction, .delay_cflag
    );

    logic pad = 1'b0;
    wire  delayed;

    DELAYF #(.DEL_MODE("SCLK_CENTERED")) delay (
        .A(pad), .LOADN(delay_loadn), .MOVE(delay_move), .DIRECTION(delay_direction), .Z(delayed), .CFLAG(model_cflag)
    );

    // CFLAG of a cell that flags a move from an end
    int  cflag_mode = CFLAG_MODEL;
    int  taps_at_rise;
    bit  down_at_rise;
    bit  passed_end = 1'b0;
    int  move_rises = 0;

    always @(posedge delay_move) begin
        move_rises++;
        taps_at_rise = delay.taps;
        down_at_rise = delay_direction === 1'b1;
    end

    always @(negedge delay_move)
        if (delay_loadn === 1'b1) passed_end = down_at_rise ? taps_at_rise == 0 : taps_at_rise == TOP;

    always @(delay_loadn)
        if (delay_loadn !== 1'b1) passed_end = 1'b0;

    assign delay_cflag = cflag_mode == CFLAG_PAST_END ? passed_end :
                         cflag_mode == CFLAG_EARLY ? delay.taps >= EARLY_LATER_TAPS || delay.taps <= EARLY_EARLIER_TAPS :
                         model_cflag;

    // Count edges and LOADN falls half a nanosecond after each edge, ahead of the tasks at 1 ns
    int cycle = 0;
    int loads_seen = 0;
    int load_cycle = -1;
    logic loadn_before = 1'b0;

    always @(posedge clk) begin
        #0.5;
        cycle++;
        if (loadn_before === 1'b1 && delay_loadn === 1'b0) begin
            loads_seen++;
            load_cycle = cycle;
        end
        loadn_before = delay_loadn;
    end

    int errors = 0;
    int checks = 0;

    task automatic check(input bit condition, input string message);
        checks++;
        if (!condition) begin
            errors++;
            if (errors <= 40) $display("FAIL: %s", message);
        end
    endtask

    function automatic int signed_position();
        return int'($signed(position));
    endfunction

    function automatic int tap_position();
        return delay.taps - delay.default_taps;
    endfunction

    // Cases
    string case_name;
    int case_errors;

    task automatic begin_case(input string name);
        case_name = name;
        case_errors = errors;
        $display("tb_rx_guard: case %s", name);
    endtask

    task automatic end_case();
        if (errors == case_errors) $display("tb_rx_guard: case %s ok", case_name);
        else $display("tb_rx_guard: case %s found %0d errors", case_name, errors - case_errors);
    endtask

    // Inputs change 1 ns after an edge, and outputs are read there.
    task automatic wait_until(input int target);
        while (cycle < target) begin
            @(posedge clk);
            #1;
        end
    endtask

    task automatic wait_cycles(input int count);
        repeat (count) @(posedge clk);
        #1;
    endtask

    // Pulse an event input so that the edge numbered target takes it
    task automatic pulse_at(input int kind, input int target);
        wait_until(target - 1);
        frame_passed = kind == 0;
        frame_failed = kind == 1;
        clear_returned = kind == 2;
        @(posedge clk);
        #1;
        frame_passed = 1'b0;
        frame_failed = 1'b0;
        clear_returned = 1'b0;
    endtask

    task automatic frame_pass_at(input int target);
        pulse_at(0, target);
    endtask

    task automatic frame_fail_at(input int target);
        pulse_at(1, target);
    endtask

    task automatic clear_at(input int target);
        pulse_at(2, target);
    endtask

    // Ctrl reset, held for three edges
    task automatic restart();
        @(posedge clk);
        #1;
        rst = 1'b1;
        wait_cycles(3);
        rst = 1'b0;
        wait_cycles(10);
    endtask

    // Drive one request for one edge, then wait for busy to fall
    int command_cycle;
    int busy_cycles;

    task automatic command(input int kind);
        @(posedge clk);
        #1;
        step_later = kind == LATER;
        step_earlier = kind == EARLIER;
        reload = kind == RELOAD;
        command_cycle = cycle + 1;
        @(posedge clk);
        #1;
        step_later = 1'b0;
        step_earlier = 1'b0;
        reload = 1'b0;
        check(busy === 1'b1, $sformatf("%s: busy low in the cycle after request %0d", case_name, kind));
        busy_cycles = 1;
        while (busy !== 1'b0 && busy_cycles < BUSY_LIMIT) begin
            @(posedge clk);
            #1;
            busy_cycles++;
        end
        check(busy === 1'b0, $sformatf("%s: busy still high %0d cycles after request %0d", case_name, BUSY_LIMIT,
                                       kind));
    endtask

    // Step, and compare the position, end flag and CFLAG bit with the model
    int expected;

    task automatic step(input int kind, input string label);
        int rises_before;
        bit blocked;
        rises_before = move_rises;
        blocked = kind == LATER ? expected >= LATEST : expected <= EARLIEST;
        command(kind);
        if (blocked) begin
            check(move_rises == rises_before, $sformatf("%s, %s: %0d MOVE pulses from the end at %0d", case_name,
                                                        label, move_rises - rises_before, expected));
        end else begin
            check(move_rises == rises_before + 1, $sformatf("%s, %s: %0d MOVE pulses", case_name, label,
                                                            move_rises - rises_before));
            expected += kind == LATER ? 1 : -1;
        end
        check(signed_position() == expected, $sformatf("%s, %s: position %0d, expected %0d", case_name, label,
                                                       signed_position(), expected));
        check(signed_position() == tap_position(), $sformatf("%s, %s: position %0d, the model holds %0d taps",
                                                             case_name, label, signed_position(), delay.taps));
        if (cflag_mode != CFLAG_EARLY)
            check(at_end === (expected == LATEST || expected == EARLIEST),
                  $sformatf("%s, %s: end flag %b at position %0d", case_name, label, at_end, expected));
        check(step_cflag === delay_cflag, $sformatf("%s, %s: CFLAG bit %b, CFLAG %b", case_name, label, step_cflag,
                                                    delay_cflag));
        check(guard_armed === 1'b1, $sformatf("%s, %s: guard not armed after the step", case_name, label));
    endtask

    task automatic steps(input int kind, input int count, input string label);
        for (int index = 0; index < count; index++) step(kind, $sformatf("%s %0d", label, index + 1));
    endtask

    task automatic do_reload(input string label);
        command(RELOAD);
        expected = 0;
        check(delay.taps == delay.default_taps && position === 8'd0 && at_end === 1'b0,
              $sformatf("%s, %s: %0d taps, position %0d, end flag %b", case_name, label, delay.taps, signed_position(),
                        at_end));
        check(guard_armed === 1'b0, $sformatf("%s, %s: guard armed after a reload", case_name, label));
    endtask

    // Both ends of the range with one CFLAG source
    task automatic range(input int mode);
        int rises_before;
        cflag_mode = mode;
        restart();
        expected = 0;
        steps(LATER, LATEST - 1, "later");
        check(at_end === 1'b0, $sformatf("%s: end flag %b at +87", case_name, at_end));
        step(LATER, "later to the end");
        check(at_end === 1'b1 && delay.taps == TOP, $sformatf("%s: end flag %b and %0d taps at +88", case_name, at_end,
                                                              delay.taps));
        check(step_cflag === (mode == CFLAG_MODEL), $sformatf("%s: CFLAG bit %b at +88", case_name, step_cflag));
        rises_before = move_rises;
        step(LATER, "later past the end");
        step(LATER, "later past the end again");
        check(move_rises == rises_before && signed_position() == LATEST,
              $sformatf("%s: %0d MOVE pulses past +88, position %0d", case_name, move_rises - rises_before,
                        signed_position()));
        step(EARLIER, "earlier from the late end");
        check(at_end === 1'b0, $sformatf("%s: end flag %b after a step back from +88", case_name, at_end));
        do_reload("reload from the late end");

        steps(EARLIER, -EARLIEST - 1, "earlier");
        check(at_end === 1'b0, $sformatf("%s: end flag %b at -38", case_name, at_end));
        step(EARLIER, "earlier to the end");
        check(at_end === 1'b1 && delay.taps == 0, $sformatf("%s: end flag %b and %0d taps at -39", case_name, at_end,
                                                            delay.taps));
        check(step_cflag === (mode == CFLAG_MODEL), $sformatf("%s: CFLAG bit %b at -39", case_name, step_cflag));
        rises_before = move_rises;
        step(EARLIER, "earlier past the end");
        check(move_rises == rises_before && signed_position() == EARLIEST,
              $sformatf("%s: %0d MOVE pulses past -39, position %0d", case_name, move_rises - rises_before,
                        signed_position()));
        step(LATER, "later from the early end");
        check(at_end === 1'b0, $sformatf("%s: end flag %b after a step back from -39", case_name, at_end));
        do_reload("reload from the early end");
        cflag_mode = CFLAG_MODEL;
    endtask

    // A CFLAG seen before the end sets the end flag
    task automatic range_early_cflag();
        cflag_mode = CFLAG_EARLY;
        restart();
        expected = 0;
        steps(LATER, EARLY_LATER_TAPS - 40, "later");
        check(at_end === 1'b0 && step_cflag === 1'b0, $sformatf("%s: end flag %b, CFLAG bit %b one step before CFLAG",
                                                                case_name, at_end, step_cflag));
        step(LATER, "later to CFLAG");
        check(at_end === 1'b1 && step_cflag === 1'b1, $sformatf("%s: end flag %b, CFLAG bit %b at %0d with CFLAG",
                                                                case_name, at_end, step_cflag, expected));
        do_reload("reload");
        steps(EARLIER, 39 - EARLY_EARLIER_TAPS - 1, "earlier");
        check(at_end === 1'b0 && step_cflag === 1'b0, $sformatf("%s: end flag %b, CFLAG bit %b one step before CFLAG",
                                                                case_name, at_end, step_cflag));
        step(EARLIER, "earlier to CFLAG");
        check(at_end === 1'b1 && step_cflag === 1'b1, $sformatf("%s: end flag %b, CFLAG bit %b at %0d with CFLAG",
                                                                case_name, at_end, step_cflag, expected));
        do_reload("reload");
        cflag_mode = CFLAG_MODEL;
    endtask

    // Wait until a cycle and check that LOADN did not fall on the way
    task automatic expect_no_return(input int loads_before, input int deadline, input string label,
                                    input bit flag = 1'b0);
        wait_until(deadline);
        check(loads_seen == loads_before, $sformatf("%s: %s, LOADN fell %0d cycles after the step", case_name, label,
                                                    load_cycle - command_cycle));
        check(returned === flag && signed_position() == expected && signed_position() == tap_position(),
              $sformatf("%s: %s, return flag %b, position %0d, model %0d taps, expected position %0d", case_name, label,
                        returned, signed_position(), delay.taps, expected));
    endtask

    // Wait for a return and check its timing from the step at start and the state it leaves
    int return_offset = RETURN_CYCLES;

    task automatic expect_return(input int loads_before, input int start, input string label);
        int low_cycles;
        int rises_before;
        rises_before = move_rises;
        while (loads_seen == loads_before && cycle < start + RETURN_CYCLES + 10 * LATE_SLACK) wait_cycles(1);
        check(loads_seen == loads_before + 1, $sformatf("%s: %s, %0d LOADN falls within %0d cycles of the step",
                                                        case_name, label, loads_seen - loads_before,
                                                        RETURN_CYCLES + 10 * LATE_SLACK));
        if (loads_seen == loads_before) return;
        return_offset = load_cycle - start;
        $display("tb_rx_guard: %s, LOADN fell %0d cycles after the step command", label, return_offset);
        check(return_offset >= RETURN_CYCLES - EARLY_SLACK && return_offset <= RETURN_CYCLES + LATE_SLACK,
              $sformatf("%s: %s, LOADN fell %0d cycles after the step, expected %0d to %0d", case_name, label,
                        return_offset, RETURN_CYCLES - EARLY_SLACK, RETURN_CYCLES + LATE_SLACK));

        // LOADN held for the reload phase, then the settle
        low_cycles = 0;
        while (delay_loadn !== 1'b1 && low_cycles < BUSY_LIMIT) begin
            wait_cycles(1);
            low_cycles++;
        end
        check(low_cycles == 2, $sformatf("%s: %s, LOADN low for %0d cycles", case_name, label, low_cycles));
        while (busy !== 1'b0 && low_cycles < BUSY_LIMIT) begin
            wait_cycles(1);
            low_cycles++;
        end
        wait_cycles(1);
        expected = 0;
        check(busy === 1'b0 && move_rises == rises_before,
              $sformatf("%s: %s, busy %b, %0d MOVE pulses in the return", case_name, label, busy,
                        move_rises - rises_before));
        check(delay.taps == delay.default_taps && position === 8'd0 && at_end === 1'b0,
              $sformatf("%s: %s, %0d taps, position %0d, end flag %b after the return", case_name, label, delay.taps,
                        signed_position(), at_end));
        check(returned === 1'b1 && guard_armed === 1'b0,
              $sformatf("%s: %s, return flag %b, guard armed %b after the return", case_name, label, returned,
                        guard_armed));
    endtask

    // One step, failed frames, a return
    task automatic return_after_failures();
        int loads_before;
        int start;
        restart();
        expected = 0;
        step(LATER, "step later");
        start = command_cycle;
        check(returned === 1'b0, $sformatf("%s: return flag set by a step", case_name));
        loads_before = loads_seen;
        frame_fail_at(start + 20);
        frame_fail_at(start + 60);
        frame_fail_at(start + RETURN_CYCLES - 30);
        expect_return(loads_before, start, "one step later");

        // no second return, the flag held
        loads_before = loads_seen;
        frame_fail_at(cycle + 10);
        expect_no_return(loads_before, cycle + 3 * RETURN_CYCLES, "three timer lengths after the return", 1'b1);
    endtask

    // A step at an end arms the guard as well
    task automatic return_from_end();
        int loads_before;
        int start;
        restart();
        expected = 0;
        steps(EARLIER, -EARLIEST, "earlier");
        step(EARLIER, "earlier past the end");
        start = command_cycle;
        loads_before = loads_seen;
        frame_fail_at(start + RETURN_CYCLES / 2);
        expect_return(loads_before, start, "step from the early end");
    endtask

    // Frames that keep the delay
    task automatic no_return_after_pass();
        int loads_before;
        int start;
        restart();
        expected = 0;
        step(LATER, "step later");
        start = command_cycle;
        loads_before = loads_seen;
        frame_fail_at(start + 20);
        frame_pass_at(start + 40);
        wait_cycles(3);
        check(guard_armed === 1'b0, $sformatf("%s: guard still armed after a passed frame", case_name));
        frame_fail_at(start + 60);
        check(guard_armed === 1'b0, $sformatf("%s: guard armed again by a failed frame", case_name));
        expect_no_return(loads_before, start + 3 * RETURN_CYCLES, "failed, passed, failed");
        check(guard_armed === 1'b0, $sformatf("%s: guard armed %b at the end", case_name, guard_armed));
    endtask

    task automatic no_return_when_idle();
        int loads_before;
        int start;
        restart();
        expected = 0;
        step(EARLIER, "step earlier");
        start = command_cycle;
        loads_before = loads_seen;
        expect_no_return(loads_before, start + 5 * RETURN_CYCLES, "no frames");
        check(guard_armed === 1'b1, $sformatf("%s: guard armed %b five timer lengths after the step", case_name,
                                              guard_armed));
    endtask

    task automatic timer_restarts();
        int loads_before;
        int first;
        int second;

        // failed frames after both steps, the return timed from the second
        restart();
        expected = 0;
        step(LATER, "first step");
        first = command_cycle;
        loads_before = loads_seen;
        frame_fail_at(first + 20);
        wait_until(first + RETURN_CYCLES - 40);
        step(LATER, "second step");
        second = command_cycle;
        frame_fail_at(second + 20);
        expect_no_return(loads_before, first + RETURN_CYCLES + 2 * LATE_SLACK, "past the first timer");
        expect_return(loads_before, second, "failed frame after the second step");

        // a failed frame only before the second step
        restart();
        expected = 0;
        step(LATER, "first step");
        first = command_cycle;
        loads_before = loads_seen;
        frame_fail_at(first + 20);
        wait_until(first + RETURN_CYCLES - 40);
        step(LATER, "second step");
        second = command_cycle;
        expect_no_return(loads_before, second + 3 * RETURN_CYCLES, "failed frame only before the second step");
    endtask

    task automatic failure_before_step();
        int loads_before;
        int start;
        restart();
        expected = 0;
        frame_fail_at(cycle + 5);
        frame_fail_at(cycle + 5);
        step(LATER, "step later");
        start = command_cycle;
        loads_before = loads_seen;
        expect_no_return(loads_before, start + 3 * RETURN_CYCLES, "failed frames before the step only");
    endtask

    // Return flag, reload and reset
    task automatic clear_flag();
        int loads_before;
        int start;
        restart();
        expected = 0;
        step(LATER, "step later");
        start = command_cycle;
        loads_before = loads_seen;
        frame_fail_at(start + 20);
        expect_return(loads_before, start, "return");
        wait_cycles(2 * RETURN_CYCLES);
        check(returned === 1'b1, $sformatf("%s: return flag %b two timer lengths after the return", case_name,
                                           returned));
        clear_at(cycle + 1);
        wait_cycles(2);
        check(returned === 1'b0, $sformatf("%s: return flag %b after a register write", case_name, returned));
        check(position === 8'd0 && guard_armed === 1'b0 && busy === 1'b0,
              $sformatf("%s: position %0d, guard armed %b, busy %b after the write", case_name, signed_position(),
                        guard_armed, busy));
    endtask

    task automatic reload_disarms();
        int loads_before;
        int start;
        restart();
        expected = 0;
        step(LATER, "step later");
        start = command_cycle;
        frame_fail_at(start + 20);
        wait_until(start + 40);
        loads_before = loads_seen;
        do_reload("reload after a failed frame");
        check(loads_seen == loads_before + 1, $sformatf("%s: %0d LOADN falls in a reload", case_name,
                                                        loads_seen - loads_before));
        loads_before = loads_seen;
        frame_fail_at(cycle + 20);
        expect_no_return(loads_before, start + 3 * RETURN_CYCLES, "after the reload");
        check(guard_armed === 1'b0, $sformatf("%s: guard armed %b after the reload", case_name, guard_armed));
    endtask

    task automatic reset_clears();
        int loads_before;
        int start;
        int low;
        int samples;
        restart();
        expected = 0;
        step(LATER, "step later");
        start = command_cycle;
        loads_before = loads_seen;
        frame_fail_at(start + 20);
        expect_return(loads_before, start, "return");

        // every flag set, a failed frame seen
        steps(LATER, LATEST, "later");
        check(returned === 1'b1 && guard_armed === 1'b1 && at_end === 1'b1 && step_cflag === 1'b1,
              $sformatf("%s: return flag %b, guard armed %b, end flag %b, CFLAG bit %b before the reset", case_name,
                        returned, guard_armed, at_end, step_cflag));
        frame_fail_at(cycle + 10);

        // reset, LOADN low throughout
        rst = 1'b1;
        low = 0;
        samples = 0;
        repeat (4) begin
            wait_cycles(1);
            samples++;
            if (delay_loadn === 1'b0) low++;
        end
        check(low == samples, $sformatf("%s: LOADN low in %0d of %0d reset cycles", case_name, low, samples));
        rst = 1'b0;
        wait_cycles(2);
        expected = 0;
        check(delay_loadn === 1'b1 && busy === 1'b0 && position === 8'd0 && at_end === 1'b0 && step_cflag === 1'b0 &&
              returned === 1'b0 && guard_armed === 1'b0,
              $sformatf("%s: LOADN %b, busy %b, position %0d, end flag %b, CFLAG bit %b, return flag %b, guard armed %b after the reset",
                        case_name, delay_loadn, busy, signed_position(), at_end, step_cflag, returned, guard_armed));
        check(delay.taps == delay.default_taps, $sformatf("%s: %0d taps after the reset", case_name, delay.taps));
        loads_before = loads_seen;
        frame_fail_at(cycle + 10);
        expect_no_return(loads_before, cycle + 3 * RETURN_CYCLES, "failed frames after the reset");
    endtask

    // A command in the cycle in which the timer ends
    task automatic command_at_timer_end(input int kind);
        int start;
        int loads_before;
        int rises_before;
        int taken;
        int dropped;
        int last_taken;
        bit idle;
        taken = 0;
        dropped = 0;
        last_taken = -1;
        for (int offset = return_offset - 4; offset <= return_offset + 2; offset++) begin
            restart();
            expected = 0;
            step(LATER, "step later");
            start = command_cycle;
            loads_before = loads_seen;
            frame_fail_at(start + 20);

            // request so that the edge at offset takes it
            wait_until(start + offset - 1);
            idle = busy === 1'b0 && delay_loadn === 1'b1;
            rises_before = move_rises;
            step_later = kind == LATER;
            reload = kind == RELOAD;
            @(posedge clk);
            #1;
            step_later = 1'b0;
            reload = 1'b0;
            while (busy !== 1'b0 && cycle < start + offset + BUSY_LIMIT) wait_cycles(1);
            wait_cycles(1);

            if (idle) begin
                taken++;
                last_taken = offset;
                if (kind == LATER) begin
                    expected = 2;
                    check(move_rises == rises_before + 1 && loads_seen == loads_before,
                          $sformatf("%s: step at %0d cycles gave %0d MOVE pulses and %0d LOADN falls", case_name,
                                    offset, move_rises - rises_before, loads_seen - loads_before));
                    check(guard_armed === 1'b1, $sformatf("%s: guard not armed after the step at %0d cycles",
                                                          case_name, offset));
                end else begin
                    expected = 0;
                    check(move_rises == rises_before && loads_seen == loads_before + 1,
                          $sformatf("%s: reload at %0d cycles gave %0d MOVE pulses and %0d LOADN falls", case_name,
                                    offset, move_rises - rises_before, loads_seen - loads_before));
                    check(guard_armed === 1'b0, $sformatf("%s: guard armed after the reload at %0d cycles", case_name,
                                                          offset));
                    loads_before = loads_seen;
                end
                expect_no_return(loads_before, start + offset + 3 * RETURN_CYCLES,
                                 $sformatf("command taken at %0d cycles", offset));
            end else begin
                dropped++;
                check(loads_seen == loads_before + 1 && move_rises == rises_before && position === 8'd0 &&
                      returned === 1'b1,
                      $sformatf("%s: command in the return at %0d cycles, %0d LOADN falls, %0d MOVE pulses, position %0d, return flag %b",
                                case_name, offset, loads_seen - loads_before, move_rises - rises_before,
                                signed_position(), returned));
            end
        end
        $display("tb_rx_guard: %s, last command carried out at %0d cycles after the step, %0d carried out, %0d in the return",
                 case_name, last_taken, taken, dropped);
        check(taken > 0 && dropped > 0, $sformatf("%s: the commands did not reach the start of the return", case_name));
    endtask

    initial begin
        $display("tb_rx_guard: RETURN_CYCLES %0d", RETURN_CYCLES);
        wait_cycles(5);
        rst = 1'b0;
        wait_cycles(10);

        begin_case("range");
        range(CFLAG_MODEL);
        end_case();
        begin_case("range_cflag_past_end");
        range(CFLAG_PAST_END);
        end_case();
        begin_case("range_cflag_early");
        range_early_cflag();
        end_case();

        begin_case("return");
        return_after_failures();
        end_case();
        begin_case("return_from_end");
        return_from_end();
        end_case();

        begin_case("no_return_after_pass");
        no_return_after_pass();
        end_case();
        begin_case("no_return_when_idle");
        no_return_when_idle();
        end_case();
        begin_case("timer_restarts");
        timer_restarts();
        end_case();
        begin_case("failure_before_step");
        failure_before_step();
        end_case();

        begin_case("clear_returned");
        clear_flag();
        end_case();
        begin_case("reload_disarms");
        reload_disarms();
        end_case();
        begin_case("reset_clears");
        reset_clears();
        end_case();

        begin_case("step_at_timer_end");
        command_at_timer_end(LATER);
        end_case();
        begin_case("reload_at_timer_end");
        command_at_timer_end(RELOAD);
        end_case();

        check(delay.violations == 0, $sformatf("%0d DELAYF control timing violations", delay.violations));
        $display("tb_rx_guard: %0d model moves, %0d loads", delay.moves, delay.loads);
        if (errors == 0) $display("PASS tb_rx_guard: %0d checks", checks);
        else             $display("FAIL tb_rx_guard: %0d errors in %0d checks", errors, checks);
        $finish;
    end

    initial begin
        #50_000_000;
        $display("FAIL tb_rx_guard: time-out");
        $finish;
    end

endmodule

`default_nettype wire
