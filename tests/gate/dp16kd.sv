// DP16KD block RAM model

`timescale 1ns / 1ps
`default_nettype none

// The DP16KD of the installed yosys cell library is an empty blackbox, so the
// netlist bench brings this model. It covers what synth_ecp5 writes for the
// design: both ports 18 bits wide, or 36 bits in pseudo dual-port use with
// port A writing {DIB, DIA} and port B reading {DOB, DOA}, as the yosys ECP5
// memory library maps them. Byte enables come on AD[1:0] (AD[3:0] at 36 bits).
// Contents start at zero, and the netlist runner refuses a nonzero INITVAL.
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off WIDTHEXPAND */
module DP16KD #(
    parameter DATA_WIDTH_A = 18,
    parameter DATA_WIDTH_B = 18,
    parameter REGMODE_A = "NOREG",
    parameter REGMODE_B = "NOREG",
    parameter RESETMODE = "SYNC",
    parameter ASYNC_RESET_RELEASE = "SYNC",
    parameter CSDECODE_A = "0b000",
    parameter CSDECODE_B = "0b000",
    parameter WRITEMODE_A = "NORMAL",
    parameter WRITEMODE_B = "NORMAL",
    parameter CLKAMUX = "CLKA",
    parameter CLKBMUX = "CLKB",
    parameter GSR = "ENABLED",
    parameter INIT_DATA = "STATIC"
) (
    input wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
    input wire DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7,
    input wire ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input wire CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
    output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
    output wire DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
    input wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
    input wire DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7,
    input wire ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input wire CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
    output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
    output wire DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

    // The last character of "0bxyz" is bit 0, and ASCII '0' and '1' differ in
    // their lowest bit.
    localparam logic [2:0] SELECT_A = {CSDECODE_A[16], CSDECODE_A[8], CSDECODE_A[0]};
    localparam logic [2:0] SELECT_B = {CSDECODE_B[16], CSDECODE_B[8], CSDECODE_B[0]};
    localparam bit WIDE = DATA_WIDTH_A == 36;

    wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                          DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                          DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7,
                             ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7,
                             ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
    wire selected_a = {CSA2, CSA1, CSA0} == SELECT_A;
    wire selected_b = {CSB2, CSB1, CSB0} == SELECT_B;
    wire reset_now_a = RESETMODE == "ASYNC" && RSTA;
    wire reset_now_b = RESETMODE == "ASYNC" && RSTB;

    logic [17:0] words [0:1023];
    logic [17:0] out_a;
    logic [17:0] out_b;

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
            DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = out_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
            DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = out_b;

    // Reject other configurations
    initial begin
        if (!(DATA_WIDTH_A == 18 && DATA_WIDTH_B == 18) && !(DATA_WIDTH_A == 36 && DATA_WIDTH_B == 36))
            $fatal(1, "DP16KD model: only widths 18/18 and 36/36 are modelled");
        if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG")
            $fatal(1, "DP16KD model: only REGMODE NOREG is modelled");
        if (CLKAMUX != "CLKA" || CLKBMUX != "CLKB")
            $fatal(1, "DP16KD model: inverted clocks are not modelled");
        for (int index = 0; index < 1024; index++) words[index] = '0;
        out_a = '0;
        out_b = '0;
    end

    // Merge the enabled 9-bit bytes of new data into a word
    function automatic logic [17:0] merge(input logic [17:0] old, input logic [17:0] data, input logic [1:0] enable);
        merge = old;
        if (enable[0]) merge[8:0] = data[8:0];
        if (enable[1]) merge[17:9] = data[17:9];
    endfunction

    // Write on port A, read back at 18 bits
    always @(posedge CLKA or posedge reset_now_a) begin
        if (RSTA) begin
            if (!WIDE) out_a <= '0;
        end else if (CEA && selected_a) begin
            if (WIDE) begin
                if (WEA) begin
                    words[{address_a[13:5], 1'b0}] <= merge(words[{address_a[13:5], 1'b0}], data_a, address_a[1:0]);
                    words[{address_a[13:5], 1'b1}] <= merge(words[{address_a[13:5], 1'b1}], data_b, address_a[3:2]);
                end
            end else begin
                if (WEA) words[address_a[13:4]] <= merge(words[address_a[13:4]], data_a, address_a[1:0]);
                if (!WEA || WRITEMODE_A == "READBEFOREWRITE") out_a <= words[address_a[13:4]];
                else if (WRITEMODE_A == "WRITETHROUGH") out_a <= merge(words[address_a[13:4]], data_a, address_a[1:0]);
            end
        end
    end

    // Port B, the read side at 36 bits
    always @(posedge CLKB or posedge reset_now_b) begin
        if (RSTB) begin
            out_b <= '0;
            if (WIDE) out_a <= '0;
        end else if (CEB && selected_b) begin
            if (WIDE) begin
                if (WEB) $fatal(1, "DP16KD model: port B writes at 36 bits are not modelled");
                out_a <= words[{address_b[13:5], 1'b0}];
                out_b <= words[{address_b[13:5], 1'b1}];
            end else begin
                if (WEB) words[address_b[13:4]] <= merge(words[address_b[13:4]], data_b, address_b[1:0]);
                if (!WEB || WRITEMODE_B == "READBEFOREWRITE") out_b <= words[address_b[13:4]];
                else if (WRITEMODE_B == "WRITETHROUGH") out_b <= merge(words[address_b[13:4]], data_b, address_b[1:0]);
            end
        end
    end

endmodule

`default_nettype wire
