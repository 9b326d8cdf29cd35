// 2:1 output DDR model

`timescale 1ns / 1ps
`default_nettype none

module ODDRX1F (
    input  wire SCLK,
    input  wire RST,
    input  wire D0,
    input  wire D1,
    output reg  Q
);

    // D0 drives the high phase and D1 the low phase of the same cycle
    logic low_phase;

    initial begin
        Q = 1'b0;
        low_phase = 1'b0;
    end

    always @(posedge SCLK or negedge SCLK or posedge RST) begin
        if (RST) begin
            Q <= 1'b0;
            low_phase <= 1'b0;
        end else if (SCLK) begin
            Q <= D0;
            low_phase <= D1;
        end else
            Q <= low_phase;
    end

endmodule

`default_nettype wire
