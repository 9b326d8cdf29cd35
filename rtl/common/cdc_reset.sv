// Reset synchronizer

`default_nettype none

module cdc_reset #(
  parameter int STAGES = 2
) (
  input  wire logic clk,
  input  wire logic arst,
  output logic      rst
);

  (* async_reg = "true" *) logic [STAGES-1:0] chain;

  // assert at once, release after STAGES clean edges
  always_ff @(posedge clk or posedge arst)
    if (arst) chain <= '1;
    else      chain <= {chain[STAGES-2:0], 1'b0};

  assign rst = chain[STAGES-1];

endmodule

`default_nettype wire
