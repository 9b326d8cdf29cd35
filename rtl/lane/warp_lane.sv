// Warp lane

`default_nettype none

module warp_lane #(
    parameter int unsigned LANE = 0,
    // Set when bc_valid already marks only this lane's own words
    parameter bit OWN_STROBE = 1'b0
) (
    input  wire logic        clk,
    input  wire logic        rst,

    input  wire logic [2:0]  seam_log2,
    input  wire logic [17:0] stripe_lines,

    input  wire logic        bc_valid,
    input  wire logic [7:0]  bc_ring,
    input  wire logic [6:0]  bc_word,
    input  wire logic [31:0] bc_data,

    input  wire logic        desc_valid,
    input  wire logic [3:0]  desc_lane,
    input  wire logic [31:0] v_lx,
    input  wire logic [31:0] v_rx,
    input  wire logic [23:0] g_lx,
    input  wire logic [23:0] g_rx,
    input  wire logic [31:0] v_ly,
    input  wire logic [31:0] v_ry,
    input  wire logic [23:0] g_ly,
    input  wire logic [23:0] g_ry,
    input  wire logic [9:0]  n0,

    input  wire logic        line_go_in,
    input  wire logic [17:0] line_y_in,
    output logic             line_go_out,
    output logic [17:0]      line_y_out,

    input  wire logic        chain_in_valid,
    input  wire logic [15:0] chain_in_data,
    input  wire logic [7:0]  chain_in_addr,
    output logic             chain_out_valid,
    output logic [15:0]      chain_out_data,
    output logic [7:0]       chain_out_addr
);

    localparam logic [3:0] LANE_INDEX = 4'(LANE);

    // Rounding half (128) plus the 64-pixel window offset (64 * 256). Adding
    // both before the shift gives r + 64 directly, which is the cache column
    // offset and keeps the window test unsigned.
    localparam logic signed [16:0] BIAS = 17'sd16512;

    // Pass line_go on with the two-cycle stagger
    logic        go_stage;
    logic [17:0] y_stage;

    always_ff @(posedge clk) begin
        if (rst) begin
            go_stage <= 1'b0;
            line_go_out <= 1'b0;
        end else begin
            go_stage <= line_go_in;
            line_go_out <= go_stage;
        end
        y_stage <= line_y_in;
        line_y_out <= y_stage;
    end

    // Hold the next line's descriptor
    logic [31:0] next_v_lx, next_v_rx, next_v_ly, next_v_ry;
    logic [23:0] next_g_lx, next_g_rx, next_g_ly, next_g_ry;
    logic signed [9:0] next_n0;
    logic        next_loaded;

    // Take a copy of the stripe settings with each descriptor. The settings
    // only change at a stripe setup, before the stripe's first descriptor, so
    // the copy holds the stripe's values from its first line on. The copy
    // sits in the lane, so the band width and the seam shift start next to
    // the logic they feed.
    logic [2:0]  lane_seam_log2;
    logic [17:0] lane_stripe_lines;

    always_ff @(posedge clk) begin
        if (desc_valid && desc_lane == LANE_INDEX) begin
            lane_seam_log2 <= seam_log2;
            lane_stripe_lines <= stripe_lines;
            next_v_lx <= v_lx;
            next_v_rx <= v_rx;
            next_v_ly <= v_ly;
            next_v_ry <= v_ry;
            next_g_lx <= g_lx;
            next_g_rx <= g_rx;
            next_g_ly <= g_ly;
            next_g_ry <= g_ry;
            next_n0 <= n0;
        end
    end

    always_ff @(posedge clk) begin
        if (rst)
            next_loaded <= 1'b0;
        else if (desc_valid && desc_lane == LANE_INDEX)
            next_loaded <= 1'b1;
        else if (line_go_in)
            next_loaded <= 1'b0;
    end

    // Count pixels
    logic       active;
    logic [7:0] pixel;

    always_ff @(posedge clk) begin
        if (rst)
            active <= 1'b0;
        else if (line_go_in)
            active <= 1'b1;
        else if (pixel == 8'd255)
            active <= 1'b0;
        pixel <= line_go_in ? 8'd0 : pixel + 8'd1;
    end

    // Set up the line
    logic [23:0] step_lx, step_rx, step_ly, step_ry;
    logic signed [10:0] band_start, band_end;
    logic signed [19:0] lines_limit, lines_left;
    logic [7:0] line_ring, ring_base;
    logic signed [8:0] line_low, line_high, low_y, high_y;
    logic [5:0] go_delay;

    always_ff @(posedge clk) begin
        if (line_go_in) begin
            step_lx <= next_g_lx;
            step_rx <= next_g_rx;
            step_ly <= next_g_ly;
            step_ry <= next_g_ry;
            band_start <= 11'(next_n0);
            band_end <= 11'(next_n0) + (11'sd2 <<< lane_seam_log2);
        end
    end

    // Work out the line limits over the next cycles from the staged line
    // index, because the path from the previous lane's register through two
    // carry chains and the clamp did not fit one cycle with sixteen lanes.
    always_ff @(posedge clk) begin
        if (rst)
            go_delay <= '0;
        else
            go_delay <= {go_delay[4:0], line_go_in};
        lines_limit <= $signed({2'b00, lane_stripe_lines}) + 20'sd63;
        if (go_delay[0]) begin
            line_ring <= y_stage[7:0] - 8'd64;
            line_low <= y_stage >= 18'd64 ? 9'sd0 : 9'sd64 - $signed({1'b0, y_stage[7:0]});
            lines_left <= lines_limit - $signed({2'b00, y_stage});
        end
        if (go_delay[1])
            line_high <= lines_left > 20'sd128 ? 9'sd128
                       : lines_left < 20'sd0 ? -9'sd1 : 9'(lines_left);
    end

    // Switch the line limits when pixel 0 reaches stage 7, because the
    // previous line's last pixels are still in stages 2 to 7 until then.
    always_ff @(posedge clk) begin
        if (go_delay[5]) begin
            ring_base <= line_ring;
            low_y <= line_low;
            high_y <= line_high;
        end
    end

    // Step the four accumulators
    logic [31:0] acc_lx, acc_rx, acc_ly, acc_ry;

    always_ff @(posedge clk) begin
        if (line_go_in) begin
            acc_lx <= next_v_lx;
            acc_rx <= next_v_rx;
            acc_ly <= next_v_ly;
            acc_ry <= next_v_ry;
        end else begin
            acc_lx <= acc_lx + {{8{step_lx[23]}}, step_lx};
            acc_rx <= acc_rx + {{8{step_rx[23]}}, step_rx};
            acc_ly <= acc_ly + {{8{step_ly[23]}}, step_ly};
            acc_ry <= acc_ry + {{8{step_ry[23]}}, step_ry};
        end
    end

    // Form the side difference, biased sides and band position
    logic signed [15:0] t_lx, t_rx, t_ly, t_ry;
    logic signed [16:0] diff_x2, diff_y2, left_x2, left_y2, right_x2, right_y2;
    logic       below2, above2;
    logic [7:0] alpha2, pixel2;

    assign t_lx = acc_lx[31:16];
    assign t_rx = acc_rx[31:16];
    assign t_ly = acc_ly[31:16];
    assign t_ry = acc_ry[31:16];

    always_ff @(posedge clk) begin
        diff_x2 <= 17'(t_rx) - 17'(t_lx);
        diff_y2 <= 17'(t_ry) - 17'(t_ly);
        left_x2 <= 17'(t_lx) + BIAS;
        left_y2 <= 17'(t_ly) + BIAS;
        right_x2 <= 17'(t_rx) + BIAS;
        right_y2 <= 17'(t_ry) + BIAS;
        below2 <= $signed({3'b000, pixel}) < band_start;
        above2 <= $signed({3'b000, pixel}) >= band_end;
        alpha2 <= pixel - band_start[7:0];
        pixel2 <= pixel;
    end

    // Carry the sides and the pixel index along the pipeline
    logic signed [16:0] left_x [3:6], left_y [3:6], right_x [3:6], right_y [3:6];
    logic below [3:6], above [3:6];
    logic [7:0] pixel_index [3:11];
    logic valid [2:11];

    always_ff @(posedge clk) begin
        left_x[3] <= left_x2;
        left_y[3] <= left_y2;
        right_x[3] <= right_x2;
        right_y[3] <= right_y2;
        below[3] <= below2;
        above[3] <= above2;
        for (int stage = 4; stage <= 6; stage++) begin
            left_x[stage] <= left_x[stage - 1];
            left_y[stage] <= left_y[stage - 1];
            right_x[stage] <= right_x[stage - 1];
            right_y[stage] <= right_y[stage - 1];
            below[stage] <= below[stage - 1];
            above[stage] <= above[stage - 1];
        end
        pixel_index[3] <= pixel2;
        for (int stage = 4; stage <= 11; stage++)
            pixel_index[stage] <= pixel_index[stage - 1];
    end

    always_ff @(posedge clk) begin
        for (int stage = 2; stage <= 11; stage++)
            valid[stage] <= rst ? 1'b0 : stage == 2 ? active : valid[stage - 1];
    end

    // Multiply across the band in the DSP block's own input and output
    // registers, which take the place of the operand and product registers.
    logic signed [35:0] full_x, full_y;
    logic signed [24:0] product_x4, product_y4, product_x5, product_y5;

    dsp_multiply multiply_x (
        .clk(clk),
        .a(18'(diff_x2)),
        .b({10'd0, alpha2}),
        .p(full_x)
    );

    dsp_multiply multiply_y (
        .clk(clk),
        .a(18'(diff_y2)),
        .b({10'd0, alpha2}),
        .p(full_y)
    );

    assign product_x4 = full_x[24:0];
    assign product_y4 = full_y[24:0];

    always_ff @(posedge clk) begin
        product_x5 <= product_x4;
        product_y5 <= product_y4;
    end

    // Apply the band weight shift
    logic signed [24:0] scaled_x6, scaled_y6;

    always_ff @(posedge clk) begin
        scaled_x6 <= product_x5 >>> ({1'b0, lane_seam_log2} + 4'd1);
        scaled_y6 <= product_y5 >>> ({1'b0, lane_seam_log2} + 4'd1);
    end

    // Blend the biased displacement
    logic signed [24:0] blend_x7, blend_y7;

    always_ff @(posedge clk) begin
        blend_x7 <= below[6] ? 25'(left_x[6])
                  : above[6] ? 25'(right_x[6])
                  : 25'(left_x[6]) + scaled_x6;
        blend_y7 <= below[6] ? 25'(left_y[6])
                  : above[6] ? 25'(right_y[6])
                  : 25'(left_y[6]) + scaled_y6;
    end

    // Find the source column and ring line
    logic signed [16:0] offset_x, offset_y;

    assign offset_x = blend_x7[24:8];
    assign offset_y = blend_y7[24:8];

    // Register the four window compares and give the cache the pixel's zero
    // flag a cycle after its address, so that the compares and the flag's
    // route to the cache each take a cycle of their own.
    logic [3:0] window_flags;
    logic       outside_window;

    always_ff @(posedge clk)
        window_flags <= {offset_x >= 17'sd0, offset_x <= 17'sd128,
                         offset_y >= 17'(low_y), offset_y <= 17'(high_y)};

    assign outside_window = !(&window_flags);

    logic pixel_value;

    lane_cache #(
        .CHANNEL_LANE(LANE % 8),
        .OWN_STROBE(OWN_STROBE),
        .ZERO_LATE(1'b1)
    ) cache (
        .clk,
        .rst,
        .bc_valid,
        .bc_ring,
        .bc_word,
        .bc_data,
        .read_enable(valid[7]),
        .read_ring(ring_base + offset_y[7:0]),
        .read_column(9'(pixel_index[7]) + offset_x[8:0]),
        .read_zero(outside_window),
        .pixel(pixel_value)
    );

    // Pack sixteen pixels, pixel 16m in bit 15
    logic [14:0] packed_bits;
    logic        insert;

    always_ff @(posedge clk) begin
        packed_bits <= {packed_bits[13:0], pixel_value};
    end

    // Decide the insertion one stage early to give the chain multiplexer a
    // registered select, because the chain registers sit between two lanes
    always_ff @(posedge clk) begin
        insert <= !rst && valid[10] && pixel_index[10][3:0] == 4'd15;
    end

    // Insert the own word or pass the chain on
    always_ff @(posedge clk) begin
        if (rst)
            chain_out_valid <= 1'b0;
        else
            chain_out_valid <= insert || chain_in_valid;
        chain_out_data <= insert ? {packed_bits, pixel_value} : chain_in_data;
        chain_out_addr <= insert ? {LANE_INDEX, pixel_index[11][7:4]} : chain_in_addr;
    end

`ifndef SYNTHESIS
    // Follow the line at the read stage (7) and at the block RAM read (8).
    // Ring slots are followed through this lane's own words only, because a
    // lane group in the top level sees only the words of its own lanes.
    localparam int FIRST_OWN = 8 * (LANE % 8);

    int                go_line, read_line, fetch_line;
    logic              fetch_valid, fetch_zero;
    logic [7:0]        fetch_ring, fetch_base;
    logic signed [8:0] fetch_low, fetch_high;
    logic [255:0]      slot_open;
    int                closing_slot;

    assign fetch_zero = outside_window;

    always_ff @(posedge clk) begin
        if (line_go_in)
            go_line <= int'(line_y_in);
        if (go_delay[5])
            read_line <= go_line;
        fetch_valid <= !rst && valid[7];
        fetch_ring <= ring_base + offset_y[7:0];
        fetch_base <= ring_base;
        fetch_low <= low_y;
        fetch_high <= high_y;
        fetch_line <= read_line;
    end

    function automatic bit in_ring_window(logic [7:0] slot, logic [7:0] base,
                                          logic signed [8:0] low, logic signed [8:0] high);
        logic [7:0] distance;
        distance = slot - base;
        return $signed({1'b0, distance}) >= low && $signed({1'b0, distance}) <= high;
    endfunction

    // Mark a slot open from this lane's first own word of a fill until the
    // block RAM has written its last own word, one cycle after it arrives.
    always_ff @(posedge clk) begin
        if (rst) begin
            slot_open <= '0;
            closing_slot <= -1;
        end else begin
            closing_slot <= -1;
            if (closing_slot >= 0)
                slot_open[closing_slot] <= 1'b0;
            if (bc_valid && bc_word == 7'(FIRST_OWN))
                slot_open[bc_ring] <= 1'b1;
            if (bc_valid && bc_word == 7'(FIRST_OWN + 11))
                closing_slot <= int'(bc_ring);
        end
    end

    // Check the ring rules at the read
    always_ff @(posedge clk) begin
        if (!rst) begin
            if (fetch_valid && !fetch_zero && slot_open[fetch_ring])
                $error("warp_lane %0d: line %0d reads ring slot %0d while a fill writes it",
                       LANE, fetch_line, fetch_ring);
            if (bc_valid && bc_word == 7'(FIRST_OWN)) begin
                if (valid[7] && in_ring_window(bc_ring, ring_base, low_y, high_y))
                    $error("warp_lane %0d: fill of ring slot %0d starts inside the window of line %0d",
                           LANE, bc_ring, read_line);
                else if (fetch_valid && in_ring_window(bc_ring, fetch_base, fetch_low, fetch_high))
                    $error("warp_lane %0d: fill of ring slot %0d starts before the last read of line %0d",
                           LANE, bc_ring, fetch_line);
            end
        end
    end

    // Check the slot schedule and the line protocol
    always_ff @(posedge clk) begin
        if (!rst) begin
            if (insert && chain_in_valid)
                $error("warp_lane %0d: own word collides with a passing chain word (addr %0d)",
                       LANE, chain_in_addr);
            if (line_go_in && !next_loaded)
                $error("warp_lane %0d: line %0d starts without a new descriptor", LANE, line_y_in);
            if (line_go_in && (seam_log2 != lane_seam_log2 || stripe_lines != lane_stripe_lines))
                $error("warp_lane %0d: line %0d starts with stripe settings that changed after its descriptor",
                       LANE, line_y_in);
            if (line_go_in && active && pixel != 8'd255)
                $error("warp_lane %0d: line %0d starts at pixel %0d of the previous line",
                       LANE, line_y_in, pixel);
        end
    end
`endif

endmodule

`default_nettype wire
