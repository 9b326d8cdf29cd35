// Lane tile cache

`default_nettype none

module lane_cache #(
    parameter int unsigned CHANNEL_LANE = 0,
    // With OWN_STROBE set, bc_valid is high only for this lane's own words,
    // because the engine decodes them one register stage before the lane.
    parameter bit OWN_STROBE = 1'b0,
    // With ZERO_LATE set, read_zero comes one cycle after its read address.
    parameter bit ZERO_LATE = 1'b0
) (
    input  wire logic        clk,
    input  wire logic        rst,

    input  wire logic        bc_valid,
    input  wire logic [7:0]  bc_ring,
    input  wire logic [6:0]  bc_word,
    input  wire logic [31:0] bc_data,

    input  wire logic        read_enable,
    input  wire logic [7:0]  read_ring,
    input  wire logic [8:0]  read_column,
    input  wire logic        read_zero,
    output logic             pixel
);

    localparam int unsigned FIRST_WORD = 8 * CHANNEL_LANE;

    // Register the broadcast
    logic       write_valid;
    logic [3:0] write_word;
    logic [7:0] write_ring;
    logic [35:0] write_data;
    logic [6:0] word_offset;

    assign word_offset = bc_word - 7'(FIRST_WORD);

    // Load the write registers only for this lane's own words. Registers that
    // loaded every word would be the same in every lane of a channel, and
    // synthesis would merge them into one register driving eight lanes.
    logic own_word;

    if (OWN_STROBE) begin : gen_own_strobe
        assign own_word = bc_valid;
    end else begin : gen_own_compare
        assign own_word = bc_valid && word_offset < 7'd12;
    end

`ifndef SYNTHESIS
    always_ff @(posedge clk)
        if (!rst && OWN_STROBE && bc_valid && word_offset >= 7'd12)
            $error("lane_cache %0d: own-word strobe on word %0d, which is not this lane's",
                   CHANNEL_LANE, bc_word);
`endif

    always_ff @(posedge clk) begin
        if (rst)
            write_valid <= 1'b0;
        else
            write_valid <= own_word;
        if (own_word) begin
            write_word <= word_offset[3:0];
            write_ring <= bc_ring;
        end
    end

    // Spread the word over the 1-bit-readable bits. Column 32w+p of the line
    // is bc_data[31-p], and it goes to DI[9*(p/8) + p%8] so that the 1-bit read
    // address of column p within a 36-bit word is p.
    always_ff @(posedge clk) begin
        if (own_word)
            for (int p = 0; p < 32; p++)
                write_data[9 * (p / 8) + p % 8] <= bc_data[31 - p];
        write_data[8] <= 1'b0;
        write_data[17] <= 1'b0;
        write_data[26] <= 1'b0;
        write_data[35] <= 1'b0;
    end

    // Register the read address
    logic        read_active;
    logic [13:0] read_address;
    logic [2:0]  select_address;
    logic        zero_address;

    always_ff @(posedge clk) begin
        if (rst)
            read_active <= 1'b0;
        else
            read_active <= read_enable;
        read_address <= {read_ring, read_column[5:0]};
        select_address <= read_column[8:6];
        zero_address <= read_zero;
    end

    // Store 64 columns in each of six blocks
    logic [7:0] block_out;
    logic [8:0] write_address;

    assign write_address = {write_ring, write_word[0]};
    assign block_out[7:6] = '0;

    for (genvar block = 0; block < 6; block++) begin : gen_block
        logic write_enable;
        logic [35:0] unused_out;

        assign write_enable = write_valid && write_word[3:1] == 3'(block);

        PDPW16KD #(
            .DATA_WIDTH_W(36),
            .DATA_WIDTH_R(1),
            .REGMODE("OUTREG"),
            .RESETMODE("SYNC"),
            .CSDECODE_W("0b000"),
            .CSDECODE_R("0b000"),
            .GSR("DISABLED")
        ) ebr (
            .DI35(write_data[35]), .DI34(write_data[34]), .DI33(write_data[33]),
            .DI32(write_data[32]), .DI31(write_data[31]), .DI30(write_data[30]),
            .DI29(write_data[29]), .DI28(write_data[28]), .DI27(write_data[27]),
            .DI26(write_data[26]), .DI25(write_data[25]), .DI24(write_data[24]),
            .DI23(write_data[23]), .DI22(write_data[22]), .DI21(write_data[21]),
            .DI20(write_data[20]), .DI19(write_data[19]), .DI18(write_data[18]),
            .DI17(write_data[17]), .DI16(write_data[16]), .DI15(write_data[15]),
            .DI14(write_data[14]), .DI13(write_data[13]), .DI12(write_data[12]),
            .DI11(write_data[11]), .DI10(write_data[10]), .DI9(write_data[9]),
            .DI8(write_data[8]), .DI7(write_data[7]), .DI6(write_data[6]),
            .DI5(write_data[5]), .DI4(write_data[4]), .DI3(write_data[3]),
            .DI2(write_data[2]), .DI1(write_data[1]), .DI0(write_data[0]),
            .ADW8(write_address[8]), .ADW7(write_address[7]), .ADW6(write_address[6]),
            .ADW5(write_address[5]), .ADW4(write_address[4]), .ADW3(write_address[3]),
            .ADW2(write_address[2]), .ADW1(write_address[1]), .ADW0(write_address[0]),
            .BE3(1'b1), .BE2(1'b1), .BE1(1'b1), .BE0(1'b1),
            .CEW(write_enable), .CLKW(clk), .CSW2(1'b0), .CSW1(1'b0), .CSW0(1'b0),
            .ADR13(read_address[13]), .ADR12(read_address[12]), .ADR11(read_address[11]),
            .ADR10(read_address[10]), .ADR9(read_address[9]), .ADR8(read_address[8]),
            .ADR7(read_address[7]), .ADR6(read_address[6]), .ADR5(read_address[5]),
            .ADR4(read_address[4]), .ADR3(read_address[3]), .ADR2(read_address[2]),
            .ADR1(read_address[1]), .ADR0(read_address[0]),
            .CER(read_active), .OCER(1'b1), .CLKR(clk), .CSR2(1'b0), .CSR1(1'b0), .CSR0(1'b0),
            .RST(1'b0),
            .DO35(unused_out[35]), .DO34(unused_out[34]), .DO33(unused_out[33]),
            .DO32(unused_out[32]), .DO31(unused_out[31]), .DO30(unused_out[30]),
            .DO29(unused_out[29]), .DO28(unused_out[28]), .DO27(unused_out[27]),
            .DO26(unused_out[26]), .DO25(unused_out[25]), .DO24(unused_out[24]),
            .DO23(unused_out[23]), .DO22(unused_out[22]), .DO21(unused_out[21]),
            .DO20(unused_out[20]), .DO19(unused_out[19]), .DO18(unused_out[18]),
            .DO17(unused_out[17]), .DO16(unused_out[16]), .DO15(unused_out[15]),
            .DO14(unused_out[14]), .DO13(unused_out[13]), .DO12(unused_out[12]),
            .DO11(unused_out[11]), .DO10(unused_out[10]), .DO9(unused_out[9]),
            .DO8(unused_out[8]), .DO7(unused_out[7]), .DO6(unused_out[6]),
            .DO5(unused_out[5]), .DO4(unused_out[4]), .DO3(unused_out[3]),
            .DO2(unused_out[2]), .DO1(unused_out[1]), .DO0(block_out[block])
        );
    end

    // Delay the select by the block latency
    logic [2:0] select_latch, select_output;
    logic       zero_latch, zero_output;

    always_ff @(posedge clk) begin
        select_latch <= select_address;
        select_output <= select_latch;
        zero_latch <= ZERO_LATE ? read_zero : zero_address;
        zero_output <= zero_latch;
    end

    // Pick the block and mask the pixel
    always_ff @(posedge clk) begin
        pixel <= !zero_output && block_out[select_output];
    end

endmodule

`default_nettype wire
