// Receive delay control testbench

`timescale 1ns / 1ps
`default_nettype none

module tb_rx_delay #(
    parameter real MOVE_MIN_HIGH = 10.0,
    parameter int BUSY_LIMIT = 64
);

    localparam real PERIOD = 1000.0 / 60.0;
    localparam int TOP = 127;

    logic clk = 1'b0;
    logic rst = 1'b1;

    always #(PERIOD / 2.0) clk = ~clk;

    logic       step_later = 1'b0;
    logic       step_earlier = 1'b0;
    logic       reload = 1'b0;
    logic       busy;
    logic [7:0] position;
    logic       at_end;
    logic       delay_loadn, delay_move, delay_direction, delay_cflag;

    rx_delay_ctl dut (
        .clk, .rst,
        .step_later, .step_earlier, .reload,
        .frame_passed(1'b0), .frame_failed(1'b0), .clear_returned(1'b0),
        .busy, .position, .at_end,
        .returned(), .guard_armed(), .step_cflag(),
        .delay_loadn, .delay_move, .delay_direction, .delay_cflag
    );

    logic pad = 1'b0;
    wire  delayed;

    DELAYF #(.DEL_MODE("SCLK_CENTERED"), .MOVE_MIN_HIGH(MOVE_MIN_HIGH)) delay (
        .A(pad), .LOADN(delay_loadn), .MOVE(delay_move), .DIRECTION(delay_direction), .Z(delayed), .CFLAG(delay_cflag)
    );

    int errors = 0;
    int checks = 0;

    task automatic check(input bit condition, input string message);
        checks++;
        if (!condition) begin
            errors++;
            if (errors <= 20) $display("FAIL: %s", message);
        end
    endtask

    // Position from the taps of the model
    function automatic int expected_position();
        return delay.taps - delay.default_taps;
    endfunction

    function automatic int signed_position();
        return int'($signed(position));
    endfunction

    // Pulse one request, then wait for busy to fall
    // Inputs change 1 ns after an edge and outputs are read there, which keeps both simulators in step.
    int busy_cycles;

    task automatic request(input int kind);
        @(posedge clk);
        #1;
        step_later = kind == 0;
        step_earlier = kind == 1;
        reload = kind == 2;
        @(posedge clk);
        #1;
        step_later = 1'b0;
        step_earlier = 1'b0;
        reload = 1'b0;
        check(busy === 1'b1, $sformatf("busy low in the cycle after request %0d", kind));
        busy_cycles = 1;
        while (busy !== 1'b0 && busy_cycles < BUSY_LIMIT) begin
            @(posedge clk);
            #1;
            busy_cycles++;
        end
        check(busy === 1'b0, $sformatf("busy still high %0d cycles after request %0d", BUSY_LIMIT, kind));
    endtask

    // Request one step and compare the tap change and the registers
    task automatic step(input bit later, input string label);
        int taps_before;
    int violations_before;
        int expected_taps;
        taps_before = delay.taps;
        expected_taps = later ? (taps_before < TOP ? taps_before + 1 : TOP) : (taps_before > 0 ? taps_before - 1 : 0);
        request(later ? 0 : 1);
        check(delay.taps == expected_taps, $sformatf("%s: %0d taps, expected %0d", label, delay.taps, expected_taps));
        check(signed_position() == expected_position(),
              $sformatf("%s: position %0d, taps say %0d", label, signed_position(), expected_position()));
        check(at_end === (expected_taps == (later ? TOP : 0)),
              $sformatf("%s: at_end %b at %0d taps", label, at_end, delay.taps));
    endtask

    task automatic do_reload(input string label);
        request(2);
        check(delay.taps == delay.default_taps, $sformatf("%s: %0d taps after reload", label, delay.taps));
        check(position === 8'd0 && at_end === 1'b0, $sformatf("%s: position %0d, at_end %b after reload", label,
                                                             signed_position(), at_end));
    endtask

    // Registers and model at rest
    task automatic check_rest(input string label);
        check(busy === 1'b0 && delay_move === 1'b0 && delay_loadn === 1'b1,
              $sformatf("%s: busy %b, MOVE %b, LOADN %b", label, busy, delay_move, delay_loadn));
        check(delay.taps == delay.default_taps && position === 8'd0 && at_end === 1'b0,
              $sformatf("%s: %0d taps, position %0d, at_end %b", label, delay.taps, signed_position(), at_end));
    endtask

    int steps;
    int moves_before;
    int held;
    int violations_before;
    int taps_before;

    initial begin
        $display("tb_rx_delay: reset");
        repeat (5) @(posedge clk);
        #1;
        check(busy !== 1'b1 && delay_move !== 1'b1, "no request and no MOVE during reset");
        rst <= 1'b0;
        repeat (10) @(posedge clk);
        #1;
        check_rest("after reset");

        $display("tb_rx_delay: single steps");
        step(1'b1, "first step later");
        step(1'b1, "second step later");
        step(1'b1, "third step later");
        step(1'b0, "step earlier");
        check(signed_position() == 2, $sformatf("position %0d after three later and one earlier", signed_position()));
        do_reload("reload after steps");

        $display("tb_rx_delay: later to the end of the range");
        steps = 0;
        while (at_end !== 1'b1 && steps < 200) begin
            step(1'b1, $sformatf("later %0d", steps + 1));
            steps++;
        end
        check(steps == TOP - delay.default_taps, $sformatf("%0d steps later to the end", steps));
        check(delay_cflag === 1'b1, "CFLAG high at the top");
        step(1'b1, "later beyond the end");
        step(1'b1, "later beyond the end again");
        step(1'b0, "earlier from the end");
        do_reload("reload from the top");

        $display("tb_rx_delay: earlier to the end of the range");
        steps = 0;
        while (at_end !== 1'b1 && steps < 200) begin
            step(1'b0, $sformatf("earlier %0d", steps + 1));
            steps++;
        end
        check(steps == delay.default_taps, $sformatf("%0d steps earlier to the end", steps));
        check(position === 8'(-delay.default_taps), $sformatf("position %02h at the bottom", position));
        step(1'b0, "earlier beyond the end");
        step(1'b1, "later from the end");
        do_reload("reload from the bottom");

        // every request while busy must be dropped
        $display("tb_rx_delay: requests while busy");
        for (int kind = 0; kind < 3; kind++) begin
            moves_before = delay.moves;
            taps_before = delay.taps;
            @(posedge clk);
            #1;
            step_later = 1'b1;
            @(posedge clk);
            #1;
            step_later = 1'b0;

            // Drive after each edge from the settled busy, so that the request lands on an edge with busy high
            held = 0;
            while (busy === 1'b1 && held < BUSY_LIMIT) begin
                held++;
                step_later = kind == 0;
                step_earlier = kind == 1;
                reload = kind == 2;
                @(posedge clk);
                #1;
            end
            step_later = 1'b0;
            step_earlier = 1'b0;
            reload = 1'b0;
            check(held < BUSY_LIMIT, $sformatf("request %0d held: busy high for %0d cycles", kind, held));
            repeat (2) @(posedge clk);
            #1;
            check(delay.moves == moves_before + 1 && delay.taps == taps_before + 1,
                  $sformatf("request %0d held while busy: %0d moves, %0d taps change", kind,
                            delay.moves - moves_before, delay.taps - taps_before));
            check(signed_position() == expected_position(),
                  $sformatf("request %0d held while busy: position %0d, taps say %0d", kind, signed_position(),
                            expected_position()));
            do_reload($sformatf("reload after request %0d held while busy", kind));
        end

        check(delay.violations == 0, $sformatf("%0d DELAYF control timing violations", delay.violations));

        // A reset can cut a MOVE pulse short, which LOADN then overrides, so the model may count a violation
        // here that is only reported.
        $display("tb_rx_delay: reset during a request");
        @(posedge clk);
        #1;
        step_earlier = 1'b1;
        @(posedge clk);
        #1;
        step_earlier = 1'b0;
        @(posedge clk);
        rst <= 1'b1;
        repeat (3) @(posedge clk);
        rst <= 1'b0;
        repeat (10) @(posedge clk);
        #1;
        check_rest("after reset during a request");
        $display("tb_rx_delay: %0d DELAYF violations from the reset during a request", delay.violations);
        violations_before = delay.violations;
        step(1'b1, "later after reset");
        step(1'b1, "later after reset again");
        @(posedge clk);
        rst <= 1'b1;
        repeat (3) @(posedge clk);
        rst <= 1'b0;
        repeat (10) @(posedge clk);
        #1;
        check_rest("after reset from two steps later");

        check(delay.violations == violations_before,
              $sformatf("%0d DELAYF control timing violations after the reset", delay.violations - violations_before));

        $display("tb_rx_delay: %0d model moves, %0d loads", delay.moves, delay.loads);
        if (errors == 0) $display("PASS tb_rx_delay: %0d checks", checks);
        else             $display("FAIL tb_rx_delay: %0d errors in %0d checks", errors, checks);
        $finish;
    end

    initial begin
        #5_000_000;
        $display("FAIL tb_rx_delay: time-out");
        $finish;
    end

endmodule

`default_nettype wire
