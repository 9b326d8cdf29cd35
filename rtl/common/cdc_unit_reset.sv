// Crossing unit reset

`default_nettype none

module cdc_unit_reset (
  input  wire logic wr_clk,
  input  wire logic wr_rst,
  input  wire logic rd_clk,
  input  wire logic rd_rst,
  output logic      wr_unit_rst,
  output logic      rd_unit_rst
);

  // Assert both sides together and release the read side first. The write
  // side waits until it has seen the read side out of reset, so nothing is
  // accepted before both sides run.
  cdc_reset read_side (
    .clk  (rd_clk),
    .arst (wr_rst | rd_rst),
    .rst  (rd_unit_rst)
  );

  cdc_reset write_side (
    .clk  (wr_clk),
    .arst (wr_rst | rd_rst | rd_unit_rst),
    .rst  (wr_unit_rst)
  );

endmodule

`default_nettype wire
