// Sixteen chained lanes for resource counts

`default_nettype none

module lanes16 (
    input  wire logic        clk,
    input  wire logic        rst,
    input  wire logic [2:0]  seam_log2,
    input  wire logic [17:0] stripe_lines,
    input  wire logic [1:0]  bc_valid,
    input  wire logic [15:0] bc_ring,
    input  wire logic [13:0] bc_word,
    input  wire logic [63:0] bc_data,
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
    input  wire logic        line_go,
    input  wire logic [17:0] line_y,
    output logic             word_valid,
    output logic [15:0]      word_data,
    output logic [7:0]       word_addr
);

    logic        go [0:16];
    logic [17:0] y [0:16];
    logic        valid [0:16];
    logic [15:0] data [0:16];
    logic [7:0]  addr [0:16];

    assign go[0] = line_go;
    assign y[0] = line_y;
    assign valid[0] = 1'b0;
    assign data[0] = '0;
    assign addr[0] = '0;

    for (genvar lane = 0; lane < 16; lane++) begin : gen_lane
        localparam int CHANNEL = lane / 8;

        warp_lane #(
            .LANE(lane)
        ) warp (
            .clk,
            .rst,
            .seam_log2,
            .stripe_lines,
            .bc_valid(bc_valid[CHANNEL]),
            .bc_ring(bc_ring[8 * CHANNEL +: 8]),
            .bc_word(bc_word[7 * CHANNEL +: 7]),
            .bc_data(bc_data[32 * CHANNEL +: 32]),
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
            .line_go_in(go[lane]),
            .line_y_in(y[lane]),
            .line_go_out(go[lane + 1]),
            .line_y_out(y[lane + 1]),
            .chain_in_valid(valid[lane]),
            .chain_in_data(data[lane]),
            .chain_in_addr(addr[lane]),
            .chain_out_valid(valid[lane + 1]),
            .chain_out_data(data[lane + 1]),
            .chain_out_addr(addr[lane + 1])
        );
    end

    assign word_valid = valid[16];
    assign word_data = data[16];
    assign word_addr = addr[16];

endmodule

`default_nettype wire
