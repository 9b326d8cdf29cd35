// Clock module test

`timescale 1ns / 1ps
`default_nettype none

module tb_clocks;

    int errors = 0;

    task automatic check(input bit condition, input string message);
        if (condition)
            $display("  ok    %s", message);
        else begin
            $display("  FAIL  %s", message);
            errors++;
        end
    endtask

    // one oscillator fanned out to the three reference pins
    logic oscillator = 1'b0;
    always #20.0 oscillator = ~oscillator;

    logic clk_edge;
    logic clk_core;
    logic clk_tx;
    logic clk_tx90;
    logic clk_ctrl;
    logic core_locked;
    logic eth_locked;
    logic ctrl_locked;
    logic gearbox_reset;
    logic gearbox_ready;

    ldi_clocks #(.SETTLE_CYCLES(16)) clocks (
        .ref_clk_core(oscillator),
        .ref_clk_eth(oscillator),
        .ref_clk_ctrl(oscillator),
        .clk_edge(clk_edge),
        .clk_core(clk_core),
        .clk_tx(clk_tx),
        .clk_tx90(clk_tx90),
        .clk_ctrl(clk_ctrl),
        .core_locked(core_locked),
        .eth_locked(eth_locked),
        .ctrl_locked(ctrl_locked),
        .gearbox_reset(gearbox_reset),
        .gearbox_ready(gearbox_ready)
    );

    // sequence order of STOP and RST, counted once the sequencer is out of X
    logic monitoring = 1'b0;
    int order_errors = 0;
    int stops = 0;
    int releases = 0;
    int starts = 0;

    always @(posedge clocks.gearbox_stop) if (monitoring) begin
        stops++;
        if (gearbox_reset !== 1'b1) order_errors++;
    end

    always @(negedge gearbox_reset) if (monitoring) begin
        releases++;
        if (clocks.gearbox_stop !== 1'b1) order_errors++;
    end

    always @(negedge clocks.gearbox_stop) if (monitoring) begin
        starts++;
        if (gearbox_reset !== 1'b0) order_errors++;
    end

    // core and edge edges
    realtime edge_rise = 0.0, core_rise = 0.0, core_period = 0.0;
    realtime tx_rise = 0.0, tx90_rise = 0.0, ctrl_rise = 0.0, ctrl_period = 0.0;
    int misaligned = 0;
    int core_rises = 0;

    always @(posedge clk_edge)
        edge_rise = $realtime;

    always @(posedge clk_core) begin
        core_period = $realtime - core_rise;
        core_rise = $realtime;
        core_rises++;
        #0.001;
        if (edge_rise != core_rise) misaligned++;
    end

    always @(posedge clk_tx)
        tx_rise = $realtime;

    always @(posedge clk_tx90)
        tx90_rise = $realtime;

    always @(posedge clk_ctrl) begin
        ctrl_period = $realtime - ctrl_rise;
        ctrl_rise = $realtime;
    end

    function automatic bit near(input real value, input real target);
        return value > target - 0.002 && value < target + 0.002;
    endfunction

    realtime loss_time;
    int rises_before;

    initial begin
        $display("tb_clocks: start");

        // power-up
        $display("tb_clocks: power-up");
        #300.0;
        check(!core_locked && gearbox_reset === 1'b1 && gearbox_ready === 1'b0 && clocks.gearbox_stop === 1'b0,
              "gearbox held in reset before lock");
        monitoring = 1'b1;
        check(clk_core === 1'b0 && core_rises == 0, "no core clock before the gearbox starts");
        wait (gearbox_ready === 1'b1);
        $display("  gearbox ready at %0.1f ns", $realtime);
        check(core_locked && eth_locked && ctrl_locked, "every PLL locked");
        check(stops == 1 && releases == 1 && starts == 1 && order_errors == 0,
              "STOP raised, RST released while stopped, STOP released, in that order");

        // frequencies and phases
        $display("tb_clocks: frequencies and phases");
        repeat (20) @(posedge clk_core);
        check(near(core_period, 1000.0 / 120.0), $sformatf("core clock period %0.4f ns", core_period));
        check(misaligned == 0, "every core rising edge on an edge clock rising edge");
        @(posedge clk_tx90);
        #0.001;
        check(near(tx90_rise - tx_rise, 2.0), $sformatf("tx90 lags tx by %0.4f ns", tx90_rise - tx_rise));
        check(near(ctrl_period, 1000.0 / 60.0), $sformatf("ctrl clock period %0.4f ns", ctrl_period));

        // core PLL lock loss and restart
        $display("tb_clocks: core PLL lock loss");
        fork
            clocks.core_pll.lose_lock(2000.0);
        join_none
        loss_time = $realtime;
        #1.0;
        check(gearbox_reset === 1'b1 && gearbox_ready === 1'b0, "lock loss resets the gearbox at once");
        rises_before = core_rises;
        #1000.0;
        check(core_rises == rises_before, "no core clock while the gearbox is in reset");
        wait (gearbox_ready === 1'b1);
        $display("  gearbox ready again %0.1f ns after the loss", $realtime - loss_time);
        check(stops == 2 && releases == 2 && starts == 2 && order_errors == 0, "sequence repeated in order");
        repeat (20) @(posedge clk_core);
        check(near(core_period, 1000.0 / 120.0) && misaligned == 0, "core clock back and aligned");

        // control PLL lock loss clears the sequencer too
        $display("tb_clocks: control PLL lock loss");
        fork
            clocks.ctrl_pll.lose_lock(1000.0);
        join_none
        #1.0;
        check(gearbox_reset === 1'b1 && gearbox_ready === 1'b0, "control lock loss resets the gearbox");
        wait (gearbox_ready === 1'b1);
        check(order_errors == 0, "sequence in order after the control PLL relocks");

        if (errors == 0)
            $display("tb_clocks: PASS");
        else
            $display("tb_clocks: FAIL (%0d errors)", errors);
        $finish;
    end

    initial begin
        #200000.0;
        $display("tb_clocks: FAIL (time-out)");
        $finish;
    end

endmodule

`default_nettype wire
