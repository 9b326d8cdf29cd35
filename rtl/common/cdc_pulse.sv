// Toggle pulse synchronizer

`default_nettype none

module cdc_pulse (
  input  wire logic src_clk,
  input  wire logic src_rst,
  input  wire logic src_pulse,
  output logic      src_ready,

  input  wire logic dst_clk,
  input  wire logic dst_rst,
  output logic      dst_pulse
);

  logic src_unit_rst, dst_unit_rst;

  cdc_unit_reset unit_reset (
    .wr_clk      (src_clk),
    .wr_rst      (src_rst),
    .rd_clk      (dst_clk),
    .rd_rst      (dst_rst),
    .wr_unit_rst (src_unit_rst),
    .rd_unit_rst (dst_unit_rst)
  );

  logic toggle;

  always_ff @(posedge src_clk or posedge src_unit_rst)
    if (src_unit_rst) toggle <= 1'b0;
    else if (src_pulse) toggle <= ~toggle;

  assign src_ready = ~src_unit_rst;

  logic toggle_sync, toggle_seen;

  cdc_sync toggle_synchronizer (
    .clk (dst_clk),
    .rst (dst_unit_rst),
    .d   (toggle),
    .q   (toggle_sync)
  );

  always_ff @(posedge dst_clk or posedge dst_unit_rst)
    if (dst_unit_rst) toggle_seen <= 1'b0;
    else              toggle_seen <= toggle_sync;

  assign dst_pulse = toggle_sync ^ toggle_seen;

endmodule

`default_nettype wire
