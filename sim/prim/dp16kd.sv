// DP16KD simulation model

`timescale 1ns / 1ps
`default_nettype none

// The DP16KD of the installed yosys cell library is an empty blackbox, so the
// benches bring this model. It covers the revision ROM and what synth_ecp5
// writes for the design: both ports 18 bits wide, both 9 bits wide, or 36 bits in pseudo
// dual-port use with port A writing {DIB, DIA} and port B reading {DOB, DOA}, as the yosys
// ECP5 memory library maps them. Byte enables come on AD[1:0] (AD[3:0] at 36 bits). A 9-bit
// word takes DI[8:0] and DO[8:0], its address is AD[13:3], and it is the low (AD[3] = 0) or
// high half of the 18-bit word at AD[13:4].
// Contents start from the INITVAL parameters, sixteen 18-bit words in each,
// every word padded to 20 bits, word 0 in the lowest bits of INITVAL_00.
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
    parameter [319:0] INITVAL_00 = 320'h0, parameter [319:0] INITVAL_01 = 320'h0,
    parameter [319:0] INITVAL_02 = 320'h0, parameter [319:0] INITVAL_03 = 320'h0,
    parameter [319:0] INITVAL_04 = 320'h0, parameter [319:0] INITVAL_05 = 320'h0,
    parameter [319:0] INITVAL_06 = 320'h0, parameter [319:0] INITVAL_07 = 320'h0,
    parameter [319:0] INITVAL_08 = 320'h0, parameter [319:0] INITVAL_09 = 320'h0,
    parameter [319:0] INITVAL_0A = 320'h0, parameter [319:0] INITVAL_0B = 320'h0,
    parameter [319:0] INITVAL_0C = 320'h0, parameter [319:0] INITVAL_0D = 320'h0,
    parameter [319:0] INITVAL_0E = 320'h0, parameter [319:0] INITVAL_0F = 320'h0,
    parameter [319:0] INITVAL_10 = 320'h0, parameter [319:0] INITVAL_11 = 320'h0,
    parameter [319:0] INITVAL_12 = 320'h0, parameter [319:0] INITVAL_13 = 320'h0,
    parameter [319:0] INITVAL_14 = 320'h0, parameter [319:0] INITVAL_15 = 320'h0,
    parameter [319:0] INITVAL_16 = 320'h0, parameter [319:0] INITVAL_17 = 320'h0,
    parameter [319:0] INITVAL_18 = 320'h0, parameter [319:0] INITVAL_19 = 320'h0,
    parameter [319:0] INITVAL_1A = 320'h0, parameter [319:0] INITVAL_1B = 320'h0,
    parameter [319:0] INITVAL_1C = 320'h0, parameter [319:0] INITVAL_1D = 320'h0,
    parameter [319:0] INITVAL_1E = 320'h0, parameter [319:0] INITVAL_1F = 320'h0,
    parameter [319:0] INITVAL_20 = 320'h0, parameter [319:0] INITVAL_21 = 320'h0,
    parameter [319:0] INITVAL_22 = 320'h0, parameter [319:0] INITVAL_23 = 320'h0,
    parameter [319:0] INITVAL_24 = 320'h0, parameter [319:0] INITVAL_25 = 320'h0,
    parameter [319:0] INITVAL_26 = 320'h0, parameter [319:0] INITVAL_27 = 320'h0,
    parameter [319:0] INITVAL_28 = 320'h0, parameter [319:0] INITVAL_29 = 320'h0,
    parameter [319:0] INITVAL_2A = 320'h0, parameter [319:0] INITVAL_2B = 320'h0,
    parameter [319:0] INITVAL_2C = 320'h0, parameter [319:0] INITVAL_2D = 320'h0,
    parameter [319:0] INITVAL_2E = 320'h0, parameter [319:0] INITVAL_2F = 320'h0,
    parameter [319:0] INITVAL_30 = 320'h0, parameter [319:0] INITVAL_31 = 320'h0,
    parameter [319:0] INITVAL_32 = 320'h0, parameter [319:0] INITVAL_33 = 320'h0,
    parameter [319:0] INITVAL_34 = 320'h0, parameter [319:0] INITVAL_35 = 320'h0,
    parameter [319:0] INITVAL_36 = 320'h0, parameter [319:0] INITVAL_37 = 320'h0,
    parameter [319:0] INITVAL_38 = 320'h0, parameter [319:0] INITVAL_39 = 320'h0,
    parameter [319:0] INITVAL_3A = 320'h0, parameter [319:0] INITVAL_3B = 320'h0,
    parameter [319:0] INITVAL_3C = 320'h0, parameter [319:0] INITVAL_3D = 320'h0,
    parameter [319:0] INITVAL_3E = 320'h0, parameter [319:0] INITVAL_3F = 320'h0,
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
    // their lowest bit. The bits are taken by shifts, because Icarus aborts on
    // bit selects of a string parameter.
    localparam logic [2:0] SELECT_A = 3'(((CSDECODE_A >> 14) & 4) | ((CSDECODE_A >> 7) & 2) | (CSDECODE_A & 1));
    localparam logic [2:0] SELECT_B = 3'(((CSDECODE_B >> 14) & 4) | ((CSDECODE_B >> 7) & 2) | (CSDECODE_B & 1));
    localparam bit WIDE = DATA_WIDTH_A == 36;
    localparam bit NINE = DATA_WIDTH_A == 9;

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
        if (!(DATA_WIDTH_A == 18 && DATA_WIDTH_B == 18) && !(DATA_WIDTH_A == 36 && DATA_WIDTH_B == 36) &&
            !(DATA_WIDTH_A == 9 && DATA_WIDTH_B == 9))
            $fatal(1, "DP16KD model: only widths 9/9, 18/18 and 36/36 are modelled");
        if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG")
            $fatal(1, "DP16KD model: only REGMODE NOREG is modelled");
        if (CLKAMUX != "CLKA" || CLKBMUX != "CLKB")
            $fatal(1, "DP16KD model: inverted clocks are not modelled");
        for (int index = 0; index < 1024; index++) words[index] = initial_word(index);
        out_a = '0;
        out_b = '0;
    end

    // Pick a word from its INITVAL
    function automatic logic [17:0] initial_word(input int index);
        logic [319:0] row;
        case (index / 16)
            0: row = INITVAL_00;
            1: row = INITVAL_01;
            2: row = INITVAL_02;
            3: row = INITVAL_03;
            4: row = INITVAL_04;
            5: row = INITVAL_05;
            6: row = INITVAL_06;
            7: row = INITVAL_07;
            8: row = INITVAL_08;
            9: row = INITVAL_09;
            10: row = INITVAL_0A;
            11: row = INITVAL_0B;
            12: row = INITVAL_0C;
            13: row = INITVAL_0D;
            14: row = INITVAL_0E;
            15: row = INITVAL_0F;
            16: row = INITVAL_10;
            17: row = INITVAL_11;
            18: row = INITVAL_12;
            19: row = INITVAL_13;
            20: row = INITVAL_14;
            21: row = INITVAL_15;
            22: row = INITVAL_16;
            23: row = INITVAL_17;
            24: row = INITVAL_18;
            25: row = INITVAL_19;
            26: row = INITVAL_1A;
            27: row = INITVAL_1B;
            28: row = INITVAL_1C;
            29: row = INITVAL_1D;
            30: row = INITVAL_1E;
            31: row = INITVAL_1F;
            32: row = INITVAL_20;
            33: row = INITVAL_21;
            34: row = INITVAL_22;
            35: row = INITVAL_23;
            36: row = INITVAL_24;
            37: row = INITVAL_25;
            38: row = INITVAL_26;
            39: row = INITVAL_27;
            40: row = INITVAL_28;
            41: row = INITVAL_29;
            42: row = INITVAL_2A;
            43: row = INITVAL_2B;
            44: row = INITVAL_2C;
            45: row = INITVAL_2D;
            46: row = INITVAL_2E;
            47: row = INITVAL_2F;
            48: row = INITVAL_30;
            49: row = INITVAL_31;
            50: row = INITVAL_32;
            51: row = INITVAL_33;
            52: row = INITVAL_34;
            53: row = INITVAL_35;
            54: row = INITVAL_36;
            55: row = INITVAL_37;
            56: row = INITVAL_38;
            57: row = INITVAL_39;
            58: row = INITVAL_3A;
            59: row = INITVAL_3B;
            60: row = INITVAL_3C;
            61: row = INITVAL_3D;
            62: row = INITVAL_3E;
            63: row = INITVAL_3F;
            default: row = '0;
        endcase
        initial_word = row[20 * (index % 16) +: 18];
    endfunction

    // Merge the enabled 9-bit bytes of new data into a word
    function automatic logic [17:0] merge(input logic [17:0] old, input logic [17:0] incoming, input logic [1:0] enable);
        merge = old;
        if (enable[0]) merge[8:0] = incoming[8:0];
        if (enable[1]) merge[17:9] = incoming[17:9];
    endfunction

    // Replace one 9-bit half of a word
    function automatic logic [17:0] merge_half(input logic [17:0] old, input logic [8:0] incoming, input logic high);
        merge_half = old;
        if (high) merge_half[17:9] = incoming;
        else      merge_half[8:0] = incoming;
    endfunction

    // Take one 9-bit half of a word
    function automatic logic [8:0] half(input logic [17:0] word, input logic high);
        half = high ? word[17:9] : word[8:0];
    endfunction

    // Write on port A, read back at 18 bits
    always @(posedge CLKA or posedge reset_now_a) begin
        if (RSTA) begin
            if (!WIDE) out_a <= '0;
        end else if (CEA && selected_a) begin
            if (NINE) begin
                if (WEA) words[address_a[13:4]] <= merge_half(words[address_a[13:4]], data_a[8:0], address_a[3]);
                if (!WEA || WRITEMODE_A == "READBEFOREWRITE") out_a <= {9'd0, half(words[address_a[13:4]], address_a[3])};
                else if (WRITEMODE_A == "WRITETHROUGH") out_a <= {9'd0, data_a[8:0]};
            end else if (WIDE) begin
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
            if (NINE) begin
                if (WEB) words[address_b[13:4]] <= merge_half(words[address_b[13:4]], data_b[8:0], address_b[3]);
                if (!WEB || WRITEMODE_B == "READBEFOREWRITE") out_b <= {9'd0, half(words[address_b[13:4]], address_b[3])};
                else if (WRITEMODE_B == "WRITETHROUGH") out_b <= {9'd0, data_b[8:0]};
            end else if (WIDE) begin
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
