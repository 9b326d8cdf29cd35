// Warp lane testbench

`default_nettype none

module tb_lane #(
    parameter int FIRST_LANE = 5,
    parameter int LANES = 1,
    parameter int LATENCY = 27
);

    localparam int MAX_LINES = 128;
    localparam int RING_WORDS = 256 * 68;

    logic clk = 1'b0;
    logic rst = 1'b1;
    int unsigned cycle = 0;

    always #4 clk = !clk;
    always @(posedge clk) cycle <= cycle + 1;

    // Common inputs
    logic [2:0]  seam_log2 = '0;
    logic [17:0] stripe_lines = 18'd1;
    logic        bc_valid = 1'b0;
    logic [7:0]  bc_ring = '0;
    logic [6:0]  bc_word = '0;
    logic [31:0] bc_data = '0;
    logic        desc_valid = 1'b0;
    logic [3:0]  desc_lane = '0;
    logic [31:0] v_lx = '0, v_rx = '0, v_ly = '0, v_ry = '0;
    logic [23:0] g_lx = '0, g_rx = '0, g_ly = '0, g_ry = '0;
    logic [9:0]  n0 = '0;

    // Lane chain
    logic        go [0:LANES];
    logic [17:0] line_y [0:LANES];
    logic        chain_valid [0:LANES];
    logic [15:0] chain_data [0:LANES];
    logic [7:0]  chain_addr [0:LANES];

    logic        first_go = 1'b0;
    logic [17:0] first_y = '0;

    assign go[0] = first_go;
    assign line_y[0] = first_y;
    assign chain_valid[0] = 1'b0;
    assign chain_data[0] = '0;
    assign chain_addr[0] = '0;

    for (genvar position = 0; position < LANES; position++) begin : gen_lane
        warp_lane #(
            .LANE(FIRST_LANE + position)
        ) lane (
            .clk,
            .rst,
            .seam_log2,
            .stripe_lines,
            .bc_valid,
            .bc_ring,
            .bc_word,
            .bc_data,
            .desc_valid,
            .desc_lane,
            .v_lx,
            .v_rx,
            .g_lx,
            .g_rx,
            .v_ly,
            .v_ry,
            .g_ly,
            .g_ry,
            .n0,
            .line_go_in(go[position]),
            .line_y_in(line_y[position]),
            .line_go_out(go[position + 1]),
            .line_y_out(line_y[position + 1]),
            .chain_in_valid(chain_valid[position]),
            .chain_in_data(chain_data[position]),
            .chain_in_addr(chain_addr[position]),
            .chain_out_valid(chain_valid[position + 1]),
            .chain_out_data(chain_data[position + 1]),
            .chain_out_addr(chain_addr[position + 1])
        );
    end

    // Scenario data
    logic [31:0] config_words [0:3];
    logic [31:0] ring [0:RING_WORDS - 1];
    logic [31:0] descriptors [0:MAX_LINES * LANES * 9 - 1];
    logic [15:0] expected [0:MAX_LINES * LANES * 16 - 1];

    int unsigned first_word_cycle = 0;
    int          line_count = 0;
    bit          checking = 1'b0;
    int          received = 0;
    int          errors = 0;

    // Check the chain end against the slot schedule
    always @(negedge clk) begin
        if (checking) begin
            automatic int offset = int'(cycle) - int'(first_word_cycle);
            automatic int line = offset >= 0 ? offset / 256 : -1;
            automatic int slot = offset >= 0 ? offset % 256 : 0;
            automatic int position = slot % 16;
            automatic int word = slot / 16;
            automatic bit due = offset >= 0 && line < line_count && position < LANES;

            if (chain_valid[LANES] != due) begin
                errors++;
                if (errors <= 10)
                    $display("tb_lane: cycle %0d: chain end valid %0b, schedule says %0b",
                             cycle, chain_valid[LANES], due);
            end else if (due) begin
                automatic int index = (line * LANES + position) * 16 + word;
                automatic logic [7:0] address = 8'(16 * (FIRST_LANE + position) + word);
                received++;
                if (chain_addr[LANES] !== address || chain_data[LANES] !== expected[index]) begin
                    errors++;
                    if (errors <= 10)
                        $display("tb_lane: line %0d lane %0d word %0d: got addr %0d data %04h, expected addr %0d data %04h",
                                 line, FIRST_LANE + position, word, chain_addr[LANES],
                                 chain_data[LANES], address, expected[index]);
                end
            end
        end
    end

    task automatic wait_cycle(input int unsigned target);
        while (cycle < target)
            @(negedge clk);
    endtask

    task automatic send_descriptors(input int line);
        for (int position = 0; position < LANES; position++) begin
            automatic int base = (line * LANES + position) * 9;
            @(negedge clk);
            desc_valid = 1'b1;
            desc_lane = 4'(FIRST_LANE + position);
            v_lx = descriptors[base];
            v_rx = descriptors[base + 1];
            v_ly = descriptors[base + 2];
            v_ry = descriptors[base + 3];
            g_lx = descriptors[base + 4][23:0];
            g_rx = descriptors[base + 5][23:0];
            g_ly = descriptors[base + 6][23:0];
            g_ry = descriptors[base + 7][23:0];
            n0 = descriptors[base + 8][9:0];
        end
        @(negedge clk);
        desc_valid = 1'b0;
    endtask

    initial begin
        string dir;
        int scenarios;
        int total;
        int unsigned go_cycle;

        if (!$value$plusargs("dir=%s", dir))
            $fatal(1, "tb_lane: +dir= is missing");
        if (!$value$plusargs("scenarios=%d", scenarios) || scenarios < 1)
            $fatal(1, "tb_lane: +scenarios= is missing");
        total = 0;

        repeat (4) @(negedge clk);
        rst = 1'b0;

        for (int scenario = 0; scenario < scenarios; scenario++) begin
            // Load the scenario
            config_words[3] = 'x;
            $readmemh($sformatf("%s/s%0d_cfg.hex", dir, scenario), config_words);
            $readmemh($sformatf("%s/s%0d_ring.hex", dir, scenario), ring);
            $readmemh($sformatf("%s/s%0d_desc.hex", dir, scenario), descriptors);
            $readmemh($sformatf("%s/s%0d_exp.hex", dir, scenario), expected);
            if ($isunknown(config_words[3]) || config_words[3] < 1 || config_words[3] > MAX_LINES)
                $fatal(1, "tb_lane: scenario %0d has no valid configuration", scenario);
            seam_log2 = config_words[0][2:0];
            stripe_lines = config_words[1][17:0];
            line_count = int'(config_words[3]);
            $display("tb_lane: scenario %0d: b=%0d lines=%0d y=%0d count=%0d", scenario,
                     seam_log2, stripe_lines, config_words[2], line_count);

            // Fill the ring through the broadcast
            for (int slot = 0; slot < 256; slot++) begin
                for (int word = 0; word < 68; word++) begin
                    @(negedge clk);
                    bc_valid = 1'b1;
                    bc_ring = 8'(slot);
                    bc_word = 7'(word);
                    bc_data = ring[slot * 68 + word];
                end
            end
            @(negedge clk);
            bc_valid = 1'b0;

            // Run the lines back to back
            send_descriptors(0);
            go_cycle = cycle + 4;
            first_word_cycle = go_cycle + LATENCY + LANES - 1;
            received = 0;
            checking = 1'b1;
            for (int line = 0; line < line_count; line++) begin
                wait_cycle(go_cycle + 256 * line);
                first_go = 1'b1;
                first_y = 18'(config_words[2] + line);
                @(negedge clk);
                first_go = 1'b0;
                wait_cycle(go_cycle + 256 * line + 2 * LANES + 4);
                if (line + 1 < line_count)
                    send_descriptors(line + 1);
            end
            wait_cycle(go_cycle + 256 * line_count + LATENCY + LANES + 64);
            checking = 1'b0;

            if (received != line_count * LANES * 16) begin
                errors++;
                $display("tb_lane: scenario %0d: %0d words received, %0d expected", scenario,
                         received, line_count * LANES * 16);
            end
            $display("tb_lane: scenario %0d: %0d words checked, %0d errors so far", scenario,
                     received, errors);
            total += received;
        end

        if (errors != 0)
            $fatal(1, "tb_lane: FAIL, %0d errors in %0d words", errors, total);
        $display("tb_lane: PASS, %0d words in %0d scenarios, latency %0d cycles", total, scenarios,
                 LATENCY);
        $finish;
    end

endmodule

`default_nettype wire
