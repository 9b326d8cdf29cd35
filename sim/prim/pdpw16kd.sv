// PDPW16KD simulation model

`default_nettype none

module PDPW16KD #(
    parameter DATA_WIDTH_W = 36,
    parameter DATA_WIDTH_R = 36,
    parameter string REGMODE = "NOREG",
    parameter string RESETMODE = "SYNC",
    parameter string ASYNC_RESET_RELEASE = "SYNC",
    parameter CSDECODE_W = "0b000",
    parameter CSDECODE_R = "0b000",
    parameter string CLKWMUX = "CLKW",
    parameter string CLKRMUX = "CLKR",
    parameter string GSR = "ENABLED",
    parameter string INIT_DATA = "STATIC"
) (
    input wire DI35, DI34, DI33, DI32, DI31, DI30, DI29, DI28, DI27,
    input wire DI26, DI25, DI24, DI23, DI22, DI21, DI20, DI19, DI18,
    input wire DI17, DI16, DI15, DI14, DI13, DI12, DI11, DI10, DI9,
    input wire DI8, DI7, DI6, DI5, DI4, DI3, DI2, DI1, DI0,
    input wire ADW8, ADW7, ADW6, ADW5, ADW4, ADW3, ADW2, ADW1, ADW0,
    input wire BE3, BE2, BE1, BE0,
    input wire CEW, CLKW, CSW2, CSW1, CSW0,
    input wire ADR13, ADR12, ADR11, ADR10, ADR9, ADR8, ADR7,
    input wire ADR6, ADR5, ADR4, ADR3, ADR2, ADR1, ADR0,
    input wire CER, OCER, CLKR, CSR2, CSR1, CSR0, RST,
    output wire DO35, DO34, DO33, DO32, DO31, DO30, DO29, DO28, DO27,
    output wire DO26, DO25, DO24, DO23, DO22, DO21, DO20, DO19, DO18,
    output wire DO17, DO16, DO15, DO14, DO13, DO12, DO11, DO10, DO9,
    output wire DO8, DO7, DO6, DO5, DO4, DO3, DO2, DO1, DO0
);

    // The last character of "0bxyz" is bit 0, and ASCII '0' and '1' differ in
    // their lowest bit, so bit 0 of each character is the decode bit.
    localparam logic [2:0] SELECT_W = {CSDECODE_W[16], CSDECODE_W[8], CSDECODE_W[0]};
    localparam logic [2:0] SELECT_R = {CSDECODE_R[16], CSDECODE_R[8], CSDECODE_R[0]};
    localparam bit OUTPUT_REGISTER = (REGMODE == "OUTREG");

    logic [35:0] write_data;
    logic [8:0] write_address;
    logic [3:0] byte_enable;
    logic [13:0] read_address;

    assign write_data = {DI35, DI34, DI33, DI32, DI31, DI30, DI29, DI28, DI27,
                         DI26, DI25, DI24, DI23, DI22, DI21, DI20, DI19, DI18,
                         DI17, DI16, DI15, DI14, DI13, DI12, DI11, DI10, DI9,
                         DI8, DI7, DI6, DI5, DI4, DI3, DI2, DI1, DI0};
    assign write_address = {ADW8, ADW7, ADW6, ADW5, ADW4, ADW3, ADW2, ADW1, ADW0};
    assign byte_enable = {BE3, BE2, BE1, BE0};
    assign read_address = {ADR13, ADR12, ADR11, ADR10, ADR9, ADR8, ADR7,
                           ADR6, ADR5, ADR4, ADR3, ADR2, ADR1, ADR0};

    // Map the bits. The block holds 2,048 words of 9 bits. A 36-bit write at ADW
    // fills 9-bit words 4*ADW to 4*ADW+3 from DI[8:0], DI[17:9], DI[26:18] and
    // DI[35:27]. A 1-bit read at ADR returns bit ADR[2:0] of 9-bit word ADR[13:3],
    // so bit 8 of every 9-bit word is never read. Sources:
    //   the nextpnr-ecp5 packer, which lowers PDPW16KD to DP16KD with DI[17:0] on
    //   DIA, DI[35:18] on DIB, ADW on ADA[13:5], BE on ADA[3:0], ADR on ADB and
    //   DO[17:0] on DOB;
    //   the yosys ECP5 memory library, whose mixed-width rule builds each 9-bit
    //   word from two 4-bit words plus one extra bit on top;
    //   the width and address-pin table of the ECP5 and ECP5-5G Family Data Sheet
    //   (sysMEM section, AD[13:0] at x1 down to AD[13:5] at x36), read in a public
    //   summary.
    // tests/unit/lane/ebr_map_probe.py checks the mapping against the installed
    // yosys.
    logic [8:0] array [0:2047];
    logic read_latch;
    logic read_register;

    // Reject other configurations
    initial begin
        if (DATA_WIDTH_W != 36 || DATA_WIDTH_R != 1)
            $fatal(1, "PDPW16KD model: only DATA_WIDTH_W=36 with DATA_WIDTH_R=1 is modelled");
        if (RESETMODE != "SYNC")
            $fatal(1, "PDPW16KD model: only RESETMODE=SYNC is modelled");
        if (REGMODE != "NOREG" && REGMODE != "OUTREG")
            $fatal(1, "PDPW16KD model: REGMODE must be NOREG or OUTREG");
        if (CLKWMUX != "CLKW" || CLKRMUX != "CLKR")
            $fatal(1, "PDPW16KD model: inverted clocks are not modelled");
        for (int word = 0; word < 2048; word++)
            array[word] = '0;
        read_latch = 1'b0;
        read_register = 1'b0;
    end

    // Write four 9-bit groups
    always @(posedge CLKW) begin
        if (CEW && {CSW2, CSW1, CSW0} == SELECT_W) begin
            for (int group = 0; group < 4; group++)
                if (byte_enable[group])
                    array[{write_address, 2'(group)}] <= write_data[9 * group +: 9];
        end
    end

    // Read one bit
    always @(posedge CLKR) begin
        if (RST) begin
            read_latch <= 1'b0;
        end else if (CER && {CSR2, CSR1, CSR0} == SELECT_R) begin
            read_latch <= array[read_address[13:3]][{1'b0, read_address[2:0]}];
        end
        if (RST)
            read_register <= 1'b0;
        else if (OCER)
            read_register <= read_latch;
    end

    // Flag a read of the word being written on the same edge
    always @(posedge CLKR) begin
        if (CLKW && CER && {CSR2, CSR1, CSR0} == SELECT_R
                && CEW && {CSW2, CSW1, CSW0} == SELECT_W
                && read_address[13:5] == write_address
                && byte_enable[read_address[4:3]])
            $error("PDPW16KD model: read and write of one word on one edge (ADR %0d)", read_address);
    end

    assign DO0 = OUTPUT_REGISTER ? read_register : read_latch;
    assign {DO35, DO34, DO33, DO32, DO31, DO30, DO29, DO28, DO27,
            DO26, DO25, DO24, DO23, DO22, DO21, DO20, DO19, DO18,
            DO17, DO16, DO15, DO14, DO13, DO12, DO11, DO10, DO9,
            DO8, DO7, DO6, DO5, DO4, DO3, DO2, DO1} = '0;

endmodule

`default_nettype wire
