// 1:2 input DDR model

`timescale 1ns / 1ps
`default_nettype none

module IDDRX1F (
    input  wire D,
    input  wire SCLK,
    input  wire RST,
    output reg  Q0,
    output reg  Q1
);

    // sample both edges, present both on the next rising edge
    logic rising_sample;
    logic falling_sample;

    initial begin
        Q0 = 1'b0;
        Q1 = 1'b0;
        rising_sample = 1'b0;
        falling_sample = 1'b0;
    end

    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            rising_sample <= 1'b0;
            Q0 <= 1'b0;
            Q1 <= 1'b0;
        end else begin
            rising_sample <= D;
            Q0 <= rising_sample;
            Q1 <= falling_sample;
        end
    end

    always @(negedge SCLK or posedge RST) begin
        if (RST)
            falling_sample <= 1'b0;
        else
            falling_sample <= D;
    end

endmodule

`default_nettype wire
