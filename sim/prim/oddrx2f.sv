// 4:1 output DDR model

`timescale 1ns / 1ps
`default_nettype none

module ODDRX2F (
    input  wire SCLK,
    input  wire ECLK,
    input  wire RST,
    input  wire D0,
    input  wire D1,
    input  wire D2,
    input  wire D3,
    output reg  Q
);

    // capture on SCLK
    logic [3:0] word;
    logic word_toggle;

    initial begin
        word = 4'b0000;
        word_toggle = 1'b0;
    end

    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            word <= 4'b0000;
            word_toggle <= 1'b0;
        end else begin
            word <= {D3, D2, D1, D0};
            word_toggle <= ~word_toggle;
        end
    end

    // A new word is loaded on the ECLK falling edge after the SCLK rising
    // edge, half an ECLK cycle clear of the SCLK edge, so the model does not
    // depend on the order of events within one time step. D0 leaves on the
    // next ECLK rising edge.
    logic [3:0] shift;
    logic loaded_toggle;

    initial begin
        Q = 1'b0;
        shift = 4'b0000;
        loaded_toggle = 1'b0;
    end

    always @(posedge ECLK or negedge ECLK or posedge RST) begin
        if (RST) begin
            Q <= 1'b0;
            shift <= 4'b0000;
            loaded_toggle <= 1'b0;
        end else begin
            Q <= shift[0];
            if (!ECLK && word_toggle != loaded_toggle) begin
                shift <= word;
                loaded_toggle <= word_toggle;
            end else
                shift <= {1'b0, shift[3:1]};
        end
    end

endmodule

`default_nettype wire
