// Request and acknowledge word crossing

`default_nettype none

module cdc_handshake #(
  parameter int WIDTH = 32
) (
  input  wire logic             src_clk,
  input  wire logic             src_rst,
  input  wire logic             src_valid,
  output logic                  src_ready,
  input  wire logic [WIDTH-1:0] src_data,
  output logic                  src_in_reset,

  input  wire logic             dst_clk,
  input  wire logic             dst_rst,
  output logic                  dst_valid,
  output logic      [WIDTH-1:0] dst_data,
  output logic                  dst_in_reset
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

  assign src_in_reset = src_unit_rst;
  assign dst_in_reset = dst_unit_rst;

  // source side
  logic             request, acknowledge_sync;
  logic [WIDTH-1:0] hold;

  assign src_ready = ~src_unit_rst & (request == acknowledge_sync);

  always_ff @(posedge src_clk or posedge src_unit_rst)
    if (src_unit_rst) begin
      request <= 1'b0;
      hold    <= '0;
    end else if (src_valid && src_ready) begin
      request <= ~request;
      hold    <= src_data;
    end

  // destination side
  logic request_sync, acknowledge;

  cdc_sync request_synchronizer (
    .clk (dst_clk),
    .rst (dst_unit_rst),
    .d   (request),
    .q   (request_sync)
  );

  // Hold is stable from the request edge until the acknowledge returns, so
  // it is sampled here without a synchronizer.
  always_ff @(posedge dst_clk or posedge dst_unit_rst)
    if (dst_unit_rst) begin
      acknowledge <= 1'b0;
      dst_valid   <= 1'b0;
      dst_data    <= '0;
    end else begin
      dst_valid <= 1'b0;
      if (request_sync != acknowledge) begin
        acknowledge <= request_sync;
        dst_valid   <= 1'b1;
        dst_data    <= hold;
      end
    end

  cdc_sync acknowledge_synchronizer (
    .clk (src_clk),
    .rst (src_unit_rst),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

endmodule

`default_nettype wire
