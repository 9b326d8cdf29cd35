// 2:1 output and 1:2 input DDR test

`timescale 1ns / 1ps
`default_nettype none

module tb_ddr;

    localparam real PERIOD = 1000.0 / 120.0;

    int errors = 0;

    task automatic check(input bit condition, input string message);
        if (condition)
            $display("  ok    %s", message);
        else begin
            $display("  FAIL  %s", message);
            errors++;
        end
    endtask

    logic clock = 1'b0;
    always #(PERIOD / 2.0) clock = ~clock;

    logic reset = 1'b1;
    logic [1:0] pair = 2'b00;
    logic ddr_out;
    logic sdram_clock;
    logic ddr_in = 1'b0;
    logic rising_bit;
    logic falling_bit;

    ODDRX1F data_out (.SCLK(clock), .RST(reset), .D0(pair[0]), .D1(pair[1]), .Q(ddr_out));
    ODDRX1F clock_out (.SCLK(clock), .RST(reset), .D0(1'b0), .D1(1'b1), .Q(sdram_clock));
    IDDRX1F data_in (.D(ddr_in), .SCLK(clock), .RST(reset), .Q0(rising_bit), .Q1(falling_bit));

    // new output pair after every rising edge
    always @(posedge clock)
        pair <= 2'($urandom);

    // input pattern: bit a around a rising edge, bit b around the next falling edge
    logic [1:0] sent [$];
    logic [1:0] next_pair = 2'b00;

    initial begin
        forever begin
            @(posedge clock);
            #(PERIOD / 4.0);
            ddr_in = next_pair[0];
            #(PERIOD / 2.0);
            next_pair = 2'($urandom);
            ddr_in = next_pair[1];
            sent.push_back(next_pair);
        end
    end

    int out_checked = 0;
    int out_wrong = 0;
    int clock_wrong = 0;
    int in_checked = 0;
    int in_wrong = 0;
    logic [1:0] held;
    logic [1:0] expected;

    initial begin
        $display("tb_ddr: start");

        $display("tb_ddr: reset");
        #20.0;
        check(ddr_out === 1'b0 && rising_bit === 1'b0 && falling_bit === 1'b0, "outputs low during RST");
        @(negedge clock);
        reset = 1'b0;

        // D0 in the high phase, D1 in the low phase of the same cycle
        $display("tb_ddr: ODDRX1F");
        repeat (100) begin
            @(posedge clock);
            held = pair;
            #(PERIOD / 4.0);
            if (ddr_out !== held[0]) out_wrong++;
            if (sdram_clock !== 1'b0) clock_wrong++;
            #(PERIOD / 2.0);
            if (ddr_out !== held[1]) out_wrong++;
            if (sdram_clock !== 1'b1) clock_wrong++;
            out_checked += 2;
        end
        check(out_wrong == 0, $sformatf("%0d bits, D0 while SCLK is high and D1 while low, %0d wrong", out_checked, out_wrong));
        check(clock_wrong == 0, "D0 = 0, D1 = 1 gives the inverted SCLK");

        // Q0 from the rising edge and Q1 from the following falling edge
        $display("tb_ddr: IDDRX1F");
        @(posedge clock);
        sent.delete();
        @(posedge clock);
        repeat (100) begin
            @(posedge clock);
            #0.5;
            expected = sent.pop_front();
            if (rising_bit !== expected[1] || falling_bit !== expected[0]) in_wrong++;
            in_checked++;
        end
        check(in_wrong == 0, $sformatf("%0d pairs, Q0 rising sample and Q1 falling sample on the next edge, %0d wrong", in_checked, in_wrong));

        if (errors == 0)
            $display("tb_ddr: PASS");
        else
            $display("tb_ddr: FAIL (%0d errors)", errors);
        $finish;
    end

    initial begin
        #20000.0;
        $display("tb_ddr: FAIL (time-out)");
        $finish;
    end

endmodule

`default_nettype wire
