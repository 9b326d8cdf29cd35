// Edge clock, divider and 4:1 serializer test

`timescale 1ns / 1ps
`default_nettype none

module tb_gearbox;

    localparam real EDGE_PERIOD = 1000.0 / 240.0;

    int errors = 0;

    task automatic check(input bit condition, input string message);
        if (condition)
            $display("  ok    %s", message);
        else begin
            $display("  FAIL  %s", message);
            errors++;
        end
    endtask

    // 240 MHz source
    logic source = 1'b0;
    always #(EDGE_PERIOD / 2.0) source = ~source;

    logic stop = 1'b0;
    logic divider_reset = 1'b1;
    logic align = 1'b0;
    logic edge_clock;
    logic core_clock;
    logic [3:0] word = 4'b0000;
    logic [3:0] pattern = 4'b0101;
    logic data_out;
    logic clock_out;

    ECLKSYNCB edge_sync (.ECLKI(source), .STOP(stop), .ECLKO(edge_clock));

    CLKDIVF #(.DIV("2.0")) divider (.CLKI(edge_clock), .RST(divider_reset), .ALIGNWD(align), .CDIVX(core_clock));

    ODDRX2F data_serializer (
        .SCLK(core_clock), .ECLK(edge_clock), .RST(divider_reset),
        .D0(word[0]), .D1(word[1]), .D2(word[2]), .D3(word[3]), .Q(data_out)
    );

    ODDRX2F clock_serializer (
        .SCLK(core_clock), .ECLK(edge_clock), .RST(divider_reset),
        .D0(pattern[0]), .D1(pattern[1]), .D2(pattern[2]), .D3(pattern[3]), .Q(clock_out)
    );

    // edge bookkeeping
    realtime edge_rise = 0.0, edge_fall = 0.0, shortest_high = 1.0e9;
    realtime core_rise = 0.0, core_period = 0.0, clock_out_rise = 0.0;
    int edge_rises = 0;
    int core_rises = 0;

    always @(posedge edge_clock) begin
        edge_rise = $realtime;
        edge_rises++;
    end

    always @(negedge edge_clock) begin
        edge_fall = $realtime;
        if (edge_fall - edge_rise < shortest_high)
            shortest_high = edge_fall - edge_rise;
    end

    always @(posedge core_clock) begin
        core_period = $realtime - core_rise;
        core_rise = $realtime;
        core_rises++;
    end

    always @(posedge clock_out)
        clock_out_rise = $realtime;

    // new random word after every core edge
    always @(negedge core_clock)
        word <= 4'($urandom);

    // check each word bit by bit, D0 first
    int bits_checked = 0;
    int bit_errors = 0;
    logic checking = 1'b0;

    task automatic check_word(input logic [3:0] sent);
        #(EDGE_PERIOD + 0.5);
        for (int position = 0; position < 4; position++) begin
            if (data_out !== sent[position])
                bit_errors++;
            bits_checked++;
            #(EDGE_PERIOD / 2.0);
        end
    endtask

    always @(posedge core_clock)
        if (checking)
            fork
                check_word(word);
            join_none

    int rises_before;

    initial begin
        $display("tb_gearbox: start");

        // stop the edge clock
        $display("tb_gearbox: ECLKSYNCB stop");
        #50.0;
        check(core_clock === 1'b0, "CDIVX low while CLKDIVF is in reset");
        @(posedge source);
        stop = 1'b1;
        repeat (3) @(negedge source);
        #0.1;
        rises_before = edge_rises;
        #40.0;
        check(edge_rises == rises_before, "ECLKO stops within two falling edges of STOP");

        // release the divider while stopped, then start
        $display("tb_gearbox: start sequence");
        divider_reset = 1'b0;
        #20.0;
        check(core_clock === 1'b0, "CDIVX stays low until the edge clock starts");
        stop = 1'b0;
        @(posedge core_clock);
        #0.001;
        check(core_rise == edge_rise, "CDIVX rises with the first ECLKO rising edge");
        repeat (4) @(posedge core_clock);
        #0.001;
        check(core_period > 2.0 * EDGE_PERIOD - 0.002 && core_period < 2.0 * EDGE_PERIOD + 0.002,
              $sformatf("CDIVX period %0.4f ns is two ECLK periods", core_period));
        check(core_rise == edge_rise, "CDIVX rising edges stay on ECLKO rising edges");
        check(shortest_high > EDGE_PERIOD / 2.0 - 0.002,
              $sformatf("no runt pulse on ECLKO (shortest high time %0.4f ns)", shortest_high));

        // bit order
        $display("tb_gearbox: ODDRX2F bit order");
        checking = 1'b1;
        repeat (200) @(posedge core_clock);
        checking = 1'b0;
        #20.0;
        check(bit_errors == 0 && bits_checked > 700,
              $sformatf("%0d bits in order D0, D1, D2, D3, %0d wrong", bits_checked, bit_errors));
        @(posedge clock_out);
        #0.001;
        check(clock_out_rise == edge_rise, "pattern 1010 on D0..D3 gives a clock rising with ECLK");

        // word slip
        $display("tb_gearbox: ALIGNWD");
        @(posedge core_clock);
        align = 1'b1;
        @(posedge core_clock);
        align = 1'b0;
        @(posedge core_clock);
        check(core_period > 3.0 * EDGE_PERIOD - 0.002 && core_period < 3.0 * EDGE_PERIOD + 0.002,
              $sformatf("one ALIGNWD pulse stretches one CDIVX period to %0.4f ns", core_period));
        @(posedge core_clock);
        check(core_period > 2.0 * EDGE_PERIOD - 0.002 && core_period < 2.0 * EDGE_PERIOD + 0.002,
              "CDIVX period returns to two ECLK periods");

        // reset clears the serializer
        $display("tb_gearbox: reset");
        divider_reset = 1'b1;
        #1.0;
        check(data_out === 1'b0 && clock_out === 1'b0 && core_clock === 1'b0, "RST clears Q and CDIVX");

        if (errors == 0)
            $display("tb_gearbox: PASS");
        else
            $display("tb_gearbox: FAIL (%0d errors)", errors);
        $finish;
    end

    initial begin
        #20000.0;
        $display("tb_gearbox: FAIL (time-out)");
        $finish;
    end

endmodule

`default_nettype wire
