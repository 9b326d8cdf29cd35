// Edge clock stop model

`timescale 1ns / 1ps
`default_nettype none

module ECLKSYNCB (
    input  wire ECLKI,
    input  wire STOP,
    output wire ECLKO
);

    // STOP is taken on falling edges so that the gate only switches while
    // ECLKI is low, which keeps ECLKO free of runt pulses.
    logic stop_meta;
    logic stop_gate;

    initial begin
        stop_meta = 1'b0;
        stop_gate = 1'b0;
    end

    always @(negedge ECLKI) begin
        stop_meta <= STOP;
        stop_gate <= stop_meta;
    end

    assign ECLKO = ECLKI & ~stop_gate;

endmodule

`default_nettype wire
