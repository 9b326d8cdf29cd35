// Tile cache testbench

`default_nettype none

module tb_cache #(
    parameter int CHANNEL_LANE = 0
);

    localparam int LATENCY = 4;

    logic clk = 1'b0;
    logic rst = 1'b1;

    always #4 clk = !clk;

    int errors = 0;

    // Lane cache with its own read path
    logic        bc_valid = 1'b0;
    logic [7:0]  bc_ring = '0;
    logic [6:0]  bc_word = '0;
    logic [31:0] bc_data = '0;
    logic        read_enable = 1'b0;
    logic [7:0]  read_ring = '0;
    logic [8:0]  read_column = '0;
    logic        read_zero = 1'b0;
    logic        pixel;

    lane_cache #(
        .CHANNEL_LANE(CHANNEL_LANE)
    ) cache (
        .clk,
        .rst,
        .bc_valid,
        .bc_ring,
        .bc_word,
        .bc_data,
        .read_enable,
        .read_ring,
        .read_column,
        .read_zero,
        .pixel
    );

    // One bare block for the primitive mapping
    logic [35:0] di = '0;
    logic [8:0]  adw = '0;
    logic        cew = 1'b0;
    logic [13:0] adr = '0;
    logic [35:0] do_bits;

    PDPW16KD #(
        .DATA_WIDTH_W(36),
        .DATA_WIDTH_R(1),
        .REGMODE("NOREG")
    ) block (
        .DI35(di[35]), .DI34(di[34]), .DI33(di[33]), .DI32(di[32]), .DI31(di[31]),
        .DI30(di[30]), .DI29(di[29]), .DI28(di[28]), .DI27(di[27]), .DI26(di[26]),
        .DI25(di[25]), .DI24(di[24]), .DI23(di[23]), .DI22(di[22]), .DI21(di[21]),
        .DI20(di[20]), .DI19(di[19]), .DI18(di[18]), .DI17(di[17]), .DI16(di[16]),
        .DI15(di[15]), .DI14(di[14]), .DI13(di[13]), .DI12(di[12]), .DI11(di[11]),
        .DI10(di[10]), .DI9(di[9]), .DI8(di[8]), .DI7(di[7]), .DI6(di[6]),
        .DI5(di[5]), .DI4(di[4]), .DI3(di[3]), .DI2(di[2]), .DI1(di[1]), .DI0(di[0]),
        .ADW8(adw[8]), .ADW7(adw[7]), .ADW6(adw[6]), .ADW5(adw[5]), .ADW4(adw[4]),
        .ADW3(adw[3]), .ADW2(adw[2]), .ADW1(adw[1]), .ADW0(adw[0]),
        .BE3(1'b1), .BE2(1'b1), .BE1(1'b1), .BE0(1'b1),
        .CEW(cew), .CLKW(clk), .CSW2(1'b0), .CSW1(1'b0), .CSW0(1'b0),
        .ADR13(adr[13]), .ADR12(adr[12]), .ADR11(adr[11]), .ADR10(adr[10]),
        .ADR9(adr[9]), .ADR8(adr[8]), .ADR7(adr[7]), .ADR6(adr[6]), .ADR5(adr[5]),
        .ADR4(adr[4]), .ADR3(adr[3]), .ADR2(adr[2]), .ADR1(adr[1]), .ADR0(adr[0]),
        .CER(1'b1), .OCER(1'b1), .CLKR(clk), .CSR2(1'b0), .CSR1(1'b0), .CSR0(1'b0),
        .RST(1'b0),
        .DO35(do_bits[35]), .DO34(do_bits[34]), .DO33(do_bits[33]), .DO32(do_bits[32]),
        .DO31(do_bits[31]), .DO30(do_bits[30]), .DO29(do_bits[29]), .DO28(do_bits[28]),
        .DO27(do_bits[27]), .DO26(do_bits[26]), .DO25(do_bits[25]), .DO24(do_bits[24]),
        .DO23(do_bits[23]), .DO22(do_bits[22]), .DO21(do_bits[21]), .DO20(do_bits[20]),
        .DO19(do_bits[19]), .DO18(do_bits[18]), .DO17(do_bits[17]), .DO16(do_bits[16]),
        .DO15(do_bits[15]), .DO14(do_bits[14]), .DO13(do_bits[13]), .DO12(do_bits[12]),
        .DO11(do_bits[11]), .DO10(do_bits[10]), .DO9(do_bits[9]), .DO8(do_bits[8]),
        .DO7(do_bits[7]), .DO6(do_bits[6]), .DO5(do_bits[5]), .DO4(do_bits[4]),
        .DO3(do_bits[3]), .DO2(do_bits[2]), .DO1(do_bits[1]), .DO0(do_bits[0])
    );

    // Every line of the ring as it was broadcast
    logic [31:0] lines [0:255][0:67];

    // Carry the expected pixel along with the read
    logic want_now = 1'b0;
    logic check_now = 1'b0;
    logic [LATENCY - 1:0] want_pipe = '0;
    logic [LATENCY - 1:0] check_pipe = '0;
    int   reads = 0;

    always @(posedge clk) begin
        want_pipe <= {want_pipe[LATENCY - 2:0], want_now};
        check_pipe <= {check_pipe[LATENCY - 2:0], check_now};
    end

    always @(negedge clk) begin
        if (check_pipe[LATENCY - 1]) begin
            reads++;
            if (pixel !== want_pipe[LATENCY - 1]) begin
                errors++;
                if (errors <= 10)
                    $display("tb_cache: read %0d: pixel %0b, expected %0b", reads, pixel,
                             want_pipe[LATENCY - 1]);
            end
        end
    end

    task automatic fill(input bit invert);
        for (int ring = 0; ring < 256; ring++) begin
            for (int word = 0; word < 68; word++) begin
                @(negedge clk);
                bc_valid = 1'b1;
                bc_ring = 8'(ring);
                bc_word = 7'(word);
                bc_data = invert ? ~lines[ring][word] : $urandom;
                lines[ring][word] = bc_data;
            end
        end
        @(negedge clk);
        bc_valid = 1'b0;
    endtask

    task automatic read_all();
        for (int ring = 0; ring < 256; ring++) begin
            for (int column = 0; column < 384; column++) begin
                automatic int half_column = 256 * CHANNEL_LANE + column;
                automatic bit zero = ($urandom % 16) == 0;
                @(negedge clk);
                read_enable = 1'b1;
                read_ring = 8'(ring);
                read_column = 9'(column);
                read_zero = zero;
                check_now = 1'b1;
                want_now = zero ? 1'b0 : lines[ring][half_column / 32][31 - half_column % 32];
            end
        end
        @(negedge clk);
        read_enable = 1'b0;
        check_now = 1'b0;
        repeat (LATENCY + 2) @(negedge clk);
    endtask

    // Check the primitive model against the documented bit positions
    task automatic check_primitive();
        int failures = 0;
        for (int bit_index = 0; bit_index < 36; bit_index++) begin
            automatic int address = int'($urandom % 512);
            @(negedge clk);
            di = 36'd1 << bit_index;
            adw = 9'(address);
            cew = 1'b1;
            @(negedge clk);
            cew = 1'b0;
            for (int read = 0; read < 32; read++) begin
                automatic bit want = bit_index % 9 != 8 && read == 8 * (bit_index / 9) + bit_index % 9;
                adr = 14'(32 * address + read);
                @(negedge clk);
                if (do_bits[0] !== want) begin
                    failures++;
                    if (failures <= 10)
                        $display("tb_cache: primitive DI%0d at ADW %0d: ADR offset %0d reads %0b",
                                 bit_index, address, read, do_bits[0]);
                end
            end
            @(negedge clk);
            adr = 14'(32 * ((address + 1) % 512));
            di = '0;
            cew = 1'b1;
            @(negedge clk);
            cew = 1'b0;
        end
        errors += failures;
        $display("tb_cache: primitive mapping, 36 bits x 32 reads, %0d errors", failures);
    endtask

    initial begin
        repeat (4) @(negedge clk);
        rst = 1'b0;

        check_primitive();

        $display("tb_cache: lane k'=%0d, random fill of 256 lines x 68 words", CHANNEL_LANE);
        fill(1'b0);
        read_all();
        $display("tb_cache: %0d reads checked, %0d errors", reads, errors);

        $display("tb_cache: inverted fill");
        fill(1'b1);
        read_all();
        $display("tb_cache: %0d reads checked, %0d errors", reads, errors);

        if (reads != 2 * 256 * 384)
            $fatal(1, "tb_cache: FAIL, %0d reads checked instead of %0d", reads, 2 * 256 * 384);
        if (errors != 0)
            $fatal(1, "tb_cache: FAIL, %0d errors", errors);
        $display("tb_cache: PASS, every write address of six blocks and every 1-bit read address");
        $finish;
    end

endmodule

`default_nettype wire
