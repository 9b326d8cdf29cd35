// Unit reset copy

`default_nettype none

module reset_copy (
  input  wire logic clk,
  input  wire logic arst,
  output logic      rst
);

  // The synthesis script marks copy_hold keep, so that every unit keeps a
  // register of its own next to its logic instead of one shared driver.
  logic copy_hold;

  always_ff @(posedge clk or posedge arst)
    if (arst) copy_hold <= 1'b1;
    else      copy_hold <= 1'b0;

  assign rst = copy_hold;

endmodule

`default_nettype wire
