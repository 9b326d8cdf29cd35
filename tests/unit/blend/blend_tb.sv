// Seam blender testbench

`timescale 1ns / 1ps
`default_nettype none

module blend_tb;

  localparam int GRID_MAX = 20;
  localparam int STORE_BITS = $clog2(GRID_MAX * GRID_MAX) + 1;

  logic clk = 1'b0;
  logic ctrl_clk = 1'b0;
  logic rst = 1'b1;
  always #4.167 clk = ~clk;
  always #8.333 ctrl_clk = ~ctrl_clk;

  logic [4:0]  nx, ny;
  logic [19:0] origin_x, origin_y, stripe_x0, stripe_y0;
  logic [14:0] pitch_x, pitch_y;
  logic [2:0]  seam_log2;

  logic        stripe_setup = 1'b0, setup_done;
  logic        blend_start = 1'b0, blend_busy, blend_done;
  logic [17:0] line = '0;

  logic                  ctrl_we = 1'b0;
  logic [STORE_BITS-1:0] ctrl_addr = '0, store_addr;
  logic [79:0]           ctrl_wdata = '0, ctrl_rdata, store_rdata;

  logic        desc_valid;
  logic [3:0]  desc_lane;
  logic [31:0] v_lx, v_rx, v_ly, v_ry;
  logic [23:0] g_lx, g_rx, g_ly, g_ry;
  logic [9:0]  n0;

  blend_unit #(.GRID_MAX(GRID_MAX)) dut (.*);

  coef_store #(.GRID_MAX(GRID_MAX)) store (
    .ctrl_clk   (ctrl_clk),
    .ctrl_we    (ctrl_we),
    .ctrl_addr  (ctrl_addr),
    .ctrl_wdata (ctrl_wdata),
    .ctrl_rdata (ctrl_rdata),
    .core_clk   (clk),
    .core_addr  (store_addr),
    .core_rdata (store_rdata)
  );

  logic [31:0] words [];
  int          word_index;

  function automatic logic [31:0] next_word();
    next_word = words[word_index];
    word_index++;
  endfunction

  // descriptors as they leave the blender
  logic [31:0] seen [16][9];
  int          seen_count, seen_order_errors;

  always @(posedge clk)
    if (desc_valid) begin
      if (32'(desc_lane) != 32'(seen_count))
        seen_order_errors++;
      seen[desc_lane][0] <= v_lx;
      seen[desc_lane][1] <= v_rx;
      seen[desc_lane][2] <= 32'(g_lx);
      seen[desc_lane][3] <= 32'(g_rx);
      seen[desc_lane][4] <= v_ly;
      seen[desc_lane][5] <= v_ry;
      seen[desc_lane][6] <= 32'(g_ly);
      seen[desc_lane][7] <= 32'(g_ry);
      seen[desc_lane][8] <= 32'(n0);
      seen_count++;
    end

  int passed = 0, failed = 0;
  int worst_line = 0, worst_setup = 0;

  initial begin
    string path;
    int    cases, file, count;
    logic [31:0] value;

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
    words = new[1 << 22];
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
      int zones, lines, errors, cycles;

      nx        = 5'(next_word());
      ny        = 5'(next_word());
      origin_x  = 20'(next_word());
      origin_y  = 20'(next_word());
      pitch_x   = 15'(next_word());
      pitch_y   = 15'(next_word());
      seam_log2 = 3'(next_word());
      stripe_x0 = 20'(next_word());
      stripe_y0 = 20'(next_word());
      zones     = int'(next_word());
      errors = 0;

      // load the store from the ctrl side
      for (int z = 0; z < zones; z++) begin
        logic [31:0] zone, c0x, c1x, c2x, c0y, c1y, c2y;
        zone = next_word();
        c0x = next_word();
        c1x = next_word();
        c2x = next_word();
        c0y = next_word();
        c1y = next_word();
        c2y = next_word();
        @(negedge ctrl_clk);
        ctrl_we    = 1'b1;
        ctrl_addr  = STORE_BITS'({zone, 1'b0});
        ctrl_wdata = {c2x[23:0], c1x[23:0], c0x};
        @(negedge ctrl_clk);
        ctrl_addr  = STORE_BITS'({zone, 1'b1});
        ctrl_wdata = {c2y[23:0], c1y[23:0], c0y};
        @(negedge ctrl_clk);
        ctrl_we = 1'b0;
      end
      repeat (4) @(negedge clk);

      // stripe setup
      @(negedge clk);
      stripe_setup = 1'b1;
      @(negedge clk);
      stripe_setup = 1'b0;
      cycles = 1;
      while (!setup_done && cycles < 1000) begin
        @(negedge clk);
        cycles++;
      end
      if (!setup_done) begin
        $display("  setup not done after %0d cycles", cycles);
        errors++;
      end
      if (cycles > worst_setup) worst_setup = cycles;

      lines = int'(next_word());
      for (int l = 0; l < lines; l++) begin
        logic [31:0] y;
        y = next_word();
        seen_count = 0;
        seen_order_errors = 0;
        @(negedge clk);
        blend_start = 1'b1;
        line        = 18'(y);
        @(negedge clk);
        blend_start = 1'b0;
        cycles = 1;
        while (!blend_done && cycles < 400) begin
          @(negedge clk);
          cycles++;
        end
        if (cycles > worst_line) worst_line = cycles;
        if (!blend_done || cycles > 256) begin
          $display("  line %0d took %0d cycles", y, cycles);
          errors++;
        end
        if (seen_count != 16 || seen_order_errors != 0) begin
          $display("  line %0d gave %0d descriptors, %0d out of order", y, seen_count,
                   seen_order_errors);
          errors++;
        end
        for (int k = 0; k < 16; k++)
          for (int f = 0; f < 9; f++) begin
            logic [31:0] expect_word;
            expect_word = next_word();
            if (seen[k][f] != expect_word) begin
              if (errors < 6)
                $display("  line %0d lane %0d field %0d got %h expected %h", y, k, f,
                         seen[k][f], expect_word);
              errors++;
            end
          end
      end

      if (errors == 0) begin
        $display("PASS case %0d lines %0d", c, lines);
        passed++;
      end else begin
        $display("FAIL case %0d errors %0d", c, errors);
        failed++;
      end
    end

    $display("longest setup %0d cycles, longest line %0d cycles", worst_setup, worst_line);
    $display("testbench %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule

`default_nettype wire
