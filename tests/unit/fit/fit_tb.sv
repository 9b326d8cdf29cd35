// Fit unit testbench

`timescale 1ns / 1ps
`default_nettype none

module fit_tb;

  localparam int GRID_MAX = 20;
  localparam int STORE_BITS = $clog2(GRID_MAX * GRID_MAX) + 1;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #8.333 clk = ~clk;

  logic        reg_req = 1'b0, reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [1:0]  reg_status;

  logic [4:0]  nx, ny;
  logic [19:0] origin_x, origin_y;
  logic [14:0] pitch_x, pitch_y;
  logic [2:0]  seam_log2;
  logic [31:0] margin_x, margin_y;
  logic [10:0] fid_min, fid_count;
  logic [15:0] resid_limit;

  logic        fit_start = 1'b0, fit_clear = 1'b0;
  logic        fit_busy, fit_done;
  logic [1:0]  fit_status;
  logic [2:0]  fit_reason;
  logic [4:0]  fit_column, fit_row;
  logic [31:0] fit_detail, fit_cycles;

  logic                  store_we;
  logic [STORE_BITS-1:0] store_addr;
  logic [79:0]           store_wdata, store_rdata, core_rdata;

  fit_unit #(.GRID_MAX(GRID_MAX)) dut (.*);

  coef_store #(.GRID_MAX(GRID_MAX)) store (
    .ctrl_clk   (clk),
    .ctrl_we    (store_we),
    .ctrl_addr  (store_addr),
    .ctrl_wdata (store_wdata),
    .ctrl_rdata (store_rdata),
    .core_clk   (clk),
    .core_addr  ('0),
    .core_rdata (core_rdata)
  );

  // one request on the register bus
  task automatic bus(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                     output logic [31:0] rdata, output logic [1:0] status);
    int wait_cycles;
    @(negedge clk);
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = addr;
    reg_wdata = wdata;
    wait_cycles = 0;
    do begin
      @(negedge clk);
      wait_cycles++;
      if (wait_cycles > 100) begin
        $display("FAIL bus timeout at %h", addr);
        $finish;
      end
    end while (!reg_ack);
    rdata   = reg_rdata;
    status  = reg_status;
    reg_req = 1'b0;
  endtask

  // compare the microcode register with the decode of pc
  int uop_mismatches = 0;
  always @(negedge clk)
    if (!rst && dut.executing && dut.uop != dut.microcode(dut.pc))
      uop_mismatches++;

  logic [31:0] words [];
  int          word_index;

  function automatic logic [31:0] next_word();
    next_word = words[word_index];
    word_index++;
  endfunction

  int passed = 0, failed = 0;

  initial begin
    string path;
    int    cases, file, count;
    logic [31:0] value, rdata;
    logic [1:0]  status;

    if (!$value$plusargs("cases=%s", path)) begin
      $display("FAIL no +cases= file");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot open %s", path);
      $finish;
    end
    count = 0;
    words = new[1 << 20];
    while ($fscanf(file, "%h\n", value) == 1) begin
      words[count] = value;
      count++;
    end
    $fclose(file);
    word_index = 0;
    cases = int'(next_word());
    $display("%0d cases, %0d words", cases, count);

    repeat (4) @(negedge clk);
    rst = 1'b0;

    for (int c = 0; c < cases; c++) begin
      int entries, zones, errors;
      logic [31:0] expect_status, expect_detail, got_status;

      // configuration
      nx          = 5'(next_word());
      ny          = 5'(next_word());
      origin_x    = 20'(next_word());
      origin_y    = 20'(next_word());
      pitch_x     = 15'(next_word());
      pitch_y     = 15'(next_word());
      seam_log2   = 3'(next_word());
      margin_x    = next_word();
      margin_y    = next_word();
      fid_min     = 11'(next_word());
      resid_limit = 16'(next_word());
      fid_count   = 11'(next_word());
      entries       = int'(next_word());
      expect_status = next_word();
      expect_detail = next_word();
      zones         = int'(next_word());
      errors = 0;

      // write the table and read a few entries back
      for (int f = 0; f < entries; f++)
        for (int r = 0; r < 3; r++) begin
          bus(1'b1, 16'h1000 + 16'(4 * f + r), words[word_index + 3 * f + r], rdata, status);
          if (status != 2'd0) errors++;
        end
      for (int f = 0; f < entries; f += 37)
        for (int r = 0; r < 4; r++) begin
          bus(1'b0, 16'h1000 + 16'(4 * f + r), 32'd0, rdata, status);
          if (status != 2'd0 || rdata != (r == 3 ? 32'd0 : words[word_index + 3 * f + r])) begin
            if (errors < 4)
              $display("  entry %0d register %0d read %h status %0d", f, r, rdata, status);
            errors++;
          end
        end
      word_index += 3 * entries;

      // run the fit, with refused requests while it runs
      uop_mismatches = 0;
      @(negedge clk);
      fit_start = 1'b1;
      @(negedge clk);
      fit_start = 1'b0;
      if (!fit_busy || fit_status != 2'd1) begin
        $display("  fit not running after FIT_START");
        errors++;
      end
      bus(1'b0, 16'h2000, 32'd0, rdata, status);
      if (fit_busy && (status != 2'd2 || rdata != 32'd0)) begin
        $display("  coefficient read while running gave status %0d", status);
        errors++;
      end
      bus(1'b1, 16'h1000, 32'd5, rdata, status);
      if (fit_busy && status != 2'd2) begin
        $display("  fiducial write while running gave status %0d", status);
        errors++;
      end
      bus(1'b0, 16'h1004, 32'd0, rdata, status);
      if (status != 2'd0) begin
        $display("  fiducial read while running gave status %0d", status);
        errors++;
      end
      begin
        int run_cycles;
        run_cycles = 0;
        while (fit_busy && run_cycles < 2000000) begin
          @(negedge clk);
          run_cycles++;
        end
        if (fit_busy) begin
          $display("FAIL case %0d fit still running after %0d cycles", c, run_cycles);
          $finish;
        end
      end

      got_status = {11'd0, fit_row, 3'd0, fit_column, 1'b0, fit_reason, 2'd0, fit_status};
      if (got_status != expect_status || fit_detail != expect_detail) begin
        $display("  status %h detail %0d, expected %h detail %0d", got_status, fit_detail,
                 expect_status, expect_detail);
        errors++;
      end

      if (uop_mismatches != 0) begin
        $display("  microcode word differs from the decode of pc on %0d cycles", uop_mismatches);
        errors++;
      end

      // coefficients of every fitted zone
      for (int z = 0; z < zones; z++) begin
        int zone;
        zone = int'(next_word());
        for (int k = 0; k < 8; k++) begin
          logic [31:0] expect_word;
          expect_word = k < 6 ? next_word() : 32'd0;
          bus(1'b0, 16'h2000 + 16'(8 * zone + k), 32'd0, rdata, status);
          if (status != 2'd0 || rdata != expect_word) begin
            if (errors < 8)
              $display("  zone %0d word %0d read %h status %0d, expected %h", zone, k, rdata,
                       status, expect_word);
            errors++;
          end
        end
      end

      // address checks
      bus(1'b0, 16'h2C80, 32'd0, rdata, status);
      if (status != 2'd1) errors++;
      bus(1'b1, 16'h2000, 32'd0, rdata, status);
      if (status != 2'd1) errors++;

      if (errors == 0) begin
        $display("PASS case %0d cycles %0d", c, fit_cycles);
        passed++;
      end else begin
        $display("FAIL case %0d errors %0d", c, errors);
        failed++;
      end
    end

    $display("testbench %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule

`default_nettype wire
