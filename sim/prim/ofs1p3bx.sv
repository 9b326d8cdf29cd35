// OFS1P3BX output register

`timescale 1ns / 1ps
`default_nettype none

module OFS1P3BX #(
    parameter GSR = "ENABLED"
) (
    input  wire PD,
    input  wire D,
    input  wire SP,
    input  wire SCLK,
    output reg  Q
);

    initial Q = 1'b1;

    // preset asynchronously, load when enabled
    always @(posedge SCLK or posedge PD)
        if (PD)      Q <= 1'b1;
        else if (SP) Q <= D;

endmodule

`default_nettype wire
