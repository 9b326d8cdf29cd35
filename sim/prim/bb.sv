// Bidirectional buffer model

`timescale 1ns / 1ps
`default_nettype none

module BB (
    input  wire I,
    input  wire T,
    output wire O,
    inout  wire B
);

    // T high releases the pad
    assign B = T ? 1'bz : I;
    assign O = B;

endmodule

`default_nettype wire
