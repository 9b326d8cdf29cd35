// Crossing library bench wrapper

`default_nettype none

module cdc_bench (
  input  wire logic        wr_clk,
  input  wire logic        wr_rst,
  input  wire logic        rd_clk,
  input  wire logic        rd_rst,

  input  wire logic        f_wr_valid,
  output logic             f_wr_ready,
  input  wire logic [15:0] f_wr_data,
  output logic             f_wr_in_reset,
  output logic             f_rd_valid,
  input  wire logic        f_rd_ready,
  output logic      [15:0] f_rd_data,
  output logic             f_rd_in_reset,

  input  wire logic        g_wr_valid,
  output logic             g_wr_ready,
  input  wire logic [15:0] g_wr_data,
  input  wire logic        g_commit,
  input  wire logic        g_discard,
  output logic             g_cut,
  output logic             g_wr_in_reset,
  output logic             g_rd_valid,
  input  wire logic        g_rd_ready,
  output logic      [15:0] g_rd_data,
  output logic             g_rd_in_reset,

  input  wire logic        h_src_valid,
  output logic             h_src_ready,
  input  wire logic [31:0] h_src_data,
  output logic             h_src_in_reset,
  output logic             h_dst_valid,
  output logic      [31:0] h_dst_data,
  output logic             h_dst_in_reset,

  input  wire logic        p_src,
  output logic             p_ready,
  output logic             p_dst,

  input  wire logic        r_arst,
  output logic             r_rst
);

  logic f_cut;

  cdc_fifo #(.WIDTH(16), .DEPTH_LOG2(4), .FRAMED(1'b0)) plain (
    .wr_clk (wr_clk), .wr_rst (wr_rst), .wr_valid (f_wr_valid), .wr_reserve(1'b0), .wr_ready (f_wr_ready),
    .wr_data (f_wr_data), .wr_commit (1'b0), .wr_discard (1'b0), .wr_cut (f_cut), .wr_drained(),
    .wr_in_reset (f_wr_in_reset),
    .rd_clk (rd_clk), .rd_rst (rd_rst), .rd_valid (f_rd_valid), .rd_ready (f_rd_ready),
    .rd_data (f_rd_data), .rd_in_reset (f_rd_in_reset)
  );

  cdc_fifo #(.WIDTH(16), .DEPTH_LOG2(5), .FRAMED(1'b1)) framed (
    .wr_clk (wr_clk), .wr_rst (wr_rst), .wr_valid (g_wr_valid), .wr_reserve(1'b0), .wr_ready (g_wr_ready),
    .wr_data (g_wr_data), .wr_commit (g_commit), .wr_discard (g_discard), .wr_cut (g_cut), .wr_drained(),
    .wr_in_reset (g_wr_in_reset),
    .rd_clk (rd_clk), .rd_rst (rd_rst), .rd_valid (g_rd_valid), .rd_ready (g_rd_ready),
    .rd_data (g_rd_data), .rd_in_reset (g_rd_in_reset)
  );

  cdc_handshake #(.WIDTH(32)) handshake (
    .src_clk (wr_clk), .src_rst (wr_rst), .src_valid (h_src_valid), .src_ready (h_src_ready),
    .src_data (h_src_data), .src_in_reset (h_src_in_reset),
    .dst_clk (rd_clk), .dst_rst (rd_rst), .dst_valid (h_dst_valid), .dst_data (h_dst_data),
    .dst_in_reset (h_dst_in_reset)
  );

  cdc_pulse pulse (
    .src_clk (wr_clk), .src_rst (wr_rst), .src_pulse (p_src), .src_ready (p_ready),
    .dst_clk (rd_clk), .dst_rst (rd_rst), .dst_pulse (p_dst)
  );

  cdc_reset reset_sync (.clk (rd_clk), .arst (r_arst), .rst (r_rst));

endmodule

`default_nettype wire
