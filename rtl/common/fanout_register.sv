// Register copy for fan-out

`default_nettype none

module fanout_register #(
  parameter int WIDTH = 1
) (
  input  wire logic             clk,
  input  wire logic [WIDTH-1:0] d,
  output logic      [WIDTH-1:0] q
);

  // The synthesis script marks fanout_copy keep, so that copies which load
  // the same word stay apart, each next to the logic it feeds.
  logic [WIDTH-1:0] fanout_copy;

  always_ff @(posedge clk)
    fanout_copy <= d;

  assign q = fanout_copy;

endmodule

`default_nettype wire
