// Lane ring rule testbench

`default_nettype none

module tb_ring #(
    parameter int LANE = 0
);

    localparam int LINE = 300;
    localparam int FIRST_OWN = 8 * (LANE % 8);

    logic clk = 1'b0;
    logic rst = 1'b1;
    int unsigned cycle = 0;

    always #4 clk = !clk;
    always @(posedge clk) cycle <= cycle + 1;

    logic        bc_valid = 1'b0;
    logic [7:0]  bc_ring = '0;
    logic [6:0]  bc_word = '0;
    logic        desc_valid = 1'b0;
    logic        go = 1'b0;
    logic [17:0] go_y = '0;
    logic        chain_valid;
    logic [15:0] chain_data;
    logic [7:0]  chain_addr;

    // Zero displacement, so every pixel of line y reads ring slot y mod 256
    warp_lane #(
        .LANE(LANE)
    ) lane (
        .clk,
        .rst,
        .seam_log2(3'd0),
        .stripe_lines(18'd1000),
        .bc_valid,
        .bc_ring,
        .bc_word,
        .bc_data(32'h5a5a_0ff0),
        .desc_valid,
        .desc_lane(4'(LANE)),
        .v_lx(32'd0),
        .v_rx(32'd0),
        .g_lx(24'd0),
        .g_rx(24'd0),
        .v_ly(32'd0),
        .v_ry(32'd0),
        .g_ly(24'd0),
        .g_ry(24'd0),
        .n0(10'd0),
        .line_go_in(go),
        .line_y_in(go_y),
        .line_go_out(),
        .line_y_out(),
        .chain_in_valid(1'b0),
        .chain_in_data(16'd0),
        .chain_in_addr(8'd0),
        .chain_out_valid(chain_valid),
        .chain_out_data(chain_data),
        .chain_out_addr(chain_addr)
    );

    task automatic wait_cycle(input int unsigned target);
        while (cycle < target)
            @(negedge clk);
    endtask

    // Broadcast one line into a slot so that the lane's first own word
    // arrives in the given cycle, and stall after that word if asked
    task automatic fill(input int slot, input int unsigned own_cycle, input int stall = 0);
        if (cycle >= own_cycle - FIRST_OWN - 1)
            $fatal(1, "tb_ring: fill of slot %0d cannot reach cycle %0d", slot, own_cycle);
        wait_cycle(own_cycle - FIRST_OWN - 1);
        for (int word = 0; word < 68; word++) begin
            if (word == FIRST_OWN + 1)
                repeat (stall) begin
                    @(negedge clk);
                    bc_valid = 1'b0;
                end
            @(negedge clk);
            bc_valid = 1'b1;
            bc_ring = 8'(slot);
            bc_word = 7'(word);
        end
        @(negedge clk);
        bc_valid = 1'b0;
    endtask

    initial begin
        string name;
        int unsigned go_cycle;

        if (!$value$plusargs("case=%s", name))
            $fatal(1, "tb_ring: +case= is missing");
        $display("tb_ring: case %s, lane %0d, line %0d", name, LANE, LINE);
        repeat (4) @(negedge clk);
        rst = 1'b0;

        // Fill the line's own slot and send its descriptor
        fill(LINE % 256, cycle + 100);
        @(negedge clk);
        desc_valid = 1'b1;
        @(negedge clk);
        desc_valid = 1'b0;

        // Start the line in go_cycle, so its reads run from go_cycle + 8 to
        // go_cycle + 263 at the block RAM
        go_cycle = cycle + 100;
        fork
            begin
                wait_cycle(go_cycle - 1);
                @(negedge clk);
                go = 1'b1;
                go_y = 18'(LINE);
                @(negedge clk);
                go = 1'b0;
            end
            begin
                case (name)
                    "clean":        fill((LINE + 65) % 256, go_cycle + 100);
                    "after_read":   fill((LINE - 64) % 256, go_cycle + 264);
                    "last_read":    fill((LINE - 64) % 256, go_cycle + 263);
                    "window_fill":  fill((LINE - 64) % 256, go_cycle + 100);
                    "read_open":    fill(LINE % 256, go_cycle - 4, 40);
                    default:        $fatal(1, "tb_ring: unknown case %s", name);
                endcase
            end
        join
        wait_cycle(go_cycle + 400);
        $display("tb_ring: PASS, case %s ran without a ring error", name);
        $finish;
    end

endmodule

`default_nettype wire
