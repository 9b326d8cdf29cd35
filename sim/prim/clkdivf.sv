// Clock divider model

`timescale 1ns / 1ps
`default_nettype none

// DIV is a string parameter compared against literals, and GSR is ignored
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off UNUSEDPARAM */

module CLKDIVF #(
    parameter GSR = "DISABLED",
    parameter DIV = "2.0"
) (
    input  wire CLKI,
    input  wire RST,
    input  wire ALIGNWD,
    output reg  CDIVX
);

    // count half cycles of CLKI
    localparam integer HALVES = (DIV == "2.0") ? 4 : (DIV == "3.5") ? 7 : (DIV == "4.0") ? 8 : 0;
    localparam integer HIGH_HALVES = (HALVES + 1) / 2;

    initial begin
        if (HALVES == 0)
            $fatal(1, "CLKDIVF model: DIV %s is not a divider of the primitive", DIV);
    end

    integer phase;
    logic started;
    logic align_seen;
    logic slip;

    initial begin
        CDIVX = 1'b0;
        phase = 0;
        started = 1'b0;
        align_seen = 1'b0;
        slip = 1'b0;
    end

    always @(posedge CLKI or negedge CLKI or posedge RST) begin
        if (RST) begin
            CDIVX <= 1'b0;
            phase <= 0;
            started <= 1'b0;
            align_seen <= 1'b0;
            slip <= 1'b0;
        end else if (!started) begin
            if (CLKI) begin
                started <= 1'b1;
                phase <= 0;
                CDIVX <= 1'b1;
            end
        end else if (slip) begin
            // hold for one full CLKI cycle on ALIGNWD
            if (CLKI)
                slip <= 1'b0;
        end else begin
            phase <= (phase + 1) % HALVES;
            CDIVX <= ((phase + 1) % HALVES) < HIGH_HALVES;
            if (CLKI) begin
                align_seen <= ALIGNWD;
                if (ALIGNWD && !align_seen)
                    slip <= 1'b1;
            end
        end
    end

endmodule

`default_nettype wire
