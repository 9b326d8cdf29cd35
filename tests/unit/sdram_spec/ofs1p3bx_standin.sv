// Output register stand-in

`timescale 1ns/1ps
`default_nettype none

// Used only while sim/prim has no OFS1P3BX model. PD presets Q at once and SP enables the clock.
module OFS1P3BX (
  input  wire PD,
  input  wire D,
  input  wire SP,
  input  wire SCLK,
  output reg  Q
);

  initial Q = 1'b1;

  always @(posedge SCLK or posedge PD)
    if (PD)
      Q <= 1'b1;
    else if (SP)
      Q <= D;

endmodule

`default_nettype wire
