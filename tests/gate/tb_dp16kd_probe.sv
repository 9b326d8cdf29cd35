// DP16KD model against the RTL memories

`timescale 1ns/1ps
`default_nettype none

module tb_dp16kd_probe;

  logic clk = 0;
  logic read_clk = 0;
  logic write_narrow = 0;
  logic [1:0] enable_narrow = 0;
  logic [9:0] write_address_narrow = 0;
  logic [17:0] write_data_narrow = 0;
  logic [9:0] read_address_narrow = 0;
  logic write_wide = 0;
  logic [3:0] enable_wide = 0;
  logic [8:0] write_address_wide = 0;
  logic [35:0] write_data_wide = 0;
  logic [8:0] read_address_wide = 0;
  logic write_deep = 0;
  logic [11:0] write_address_deep = 0;
  logic [32:0] write_data_deep = 0;
  logic read_deep = 0;
  logic [11:0] read_address_deep = 0;
  wire [17:0] rtl_narrow, netlist_narrow;
  wire [35:0] rtl_wide, netlist_wide;
  wire [32:0] rtl_deep, netlist_deep;

  dp16kd_probe rtl (
    .clk, .write_narrow, .enable_narrow, .write_address_narrow, .write_data_narrow, .read_address_narrow,
    .read_data_narrow(rtl_narrow), .write_wide, .enable_wide, .write_address_wide, .write_data_wide,
    .read_address_wide, .read_data_wide(rtl_wide), .read_clk, .write_deep, .write_address_deep,
    .write_data_deep, .read_deep, .read_address_deep, .read_data_deep(rtl_deep));

  dp16kd_probe_netlist netlist (
    .clk, .write_narrow, .enable_narrow, .write_address_narrow, .write_data_narrow, .read_address_narrow,
    .read_data_narrow(netlist_narrow), .write_wide, .enable_wide, .write_address_wide, .write_data_wide,
    .read_address_wide, .read_data_wide(netlist_wide), .read_clk, .write_deep, .write_address_deep,
    .write_data_deep, .read_deep, .read_address_deep, .read_data_deep(netlist_deep));

  // The read clock of the deep memory runs at 13 ns against 10 ns, so its
  // edges never meet those of clk and no write races a read.
  always #5 clk = !clk;
  always #6.5 read_clk = !read_clk;

  int cycles = 20000;
  int compared = 0;
  int compared_deep = 0;
  int mismatches_narrow = 0;
  int mismatches_wide = 0;
  int mismatches_deep = 0;

  // Deep addresses come from 16 pairs that differ in bit 0 only: zero, every
  // higher bit set alone, all ones and three random ones. A read of the wrong
  // 9-bit half or of the wrong block then differs from the RTL.
  logic [11:0] pool [0:31];

  initial begin
    for (int pair = 0; pair < 16; pair++) begin
      pool[2 * pair] = pair == 0 ? 12'd0 : pair < 12 ? 12'(1) << pair : pair == 12 ? 12'hfff : 12'($urandom);
      pool[2 * pair + 1] = pool[2 * pair] ^ 12'd1;
    end
  end

  // Random traffic on a small address window, so reads often meet earlier writes
  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    $display("probe: %0d cycles of random writes and reads", cycles);
    repeat (4) @(posedge clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      if (cycle > 4) begin
        compared++;
        if (rtl_narrow !== netlist_narrow) begin
          mismatches_narrow++;
          if (mismatches_narrow <= 5)
            $display("FAIL probe: cycle %0d narrow %05h against %05h", cycle, netlist_narrow, rtl_narrow);
        end
        if (rtl_wide !== netlist_wide) begin
          mismatches_wide++;
          if (mismatches_wide <= 5)
            $display("FAIL probe: cycle %0d wide %09h against %09h", cycle, netlist_wide, rtl_wide);
        end
      end
      write_narrow = $urandom_range(1, 0);
      enable_narrow = 2'($urandom);
      write_address_narrow = 10'($urandom_range(40, 0));
      write_data_narrow = 18'($urandom);
      read_address_narrow = 10'($urandom_range(40, 0));
      write_wide = $urandom_range(1, 0);
      enable_wide = 4'($urandom);
      write_address_wide = 9'($urandom_range(20, 0));
      write_data_wide = {4'($urandom), 32'($urandom)};
      read_address_wide = 9'($urandom_range(20, 0));
      write_deep = $urandom_range(1, 0);
      write_address_deep = pool[$urandom_range(31, 0)];
      write_data_deep = {1'($urandom), 32'($urandom)};
      if (cycle % 5000 == 0)
        $display("probe: cycle %0d, %0d narrow, %0d wide and %0d deep mismatches", cycle, mismatches_narrow,
                 mismatches_wide, mismatches_deep);
    end
    $display("probe: narrow %0d, wide %0d, deep %0d mismatches", mismatches_narrow, mismatches_wide,
             mismatches_deep);
    if (mismatches_narrow + mismatches_wide + mismatches_deep == 0 && compared > 0 && compared_deep > 0)
      $display("PASS probe (%0d cycles and %0d deep reads compared)", compared, compared_deep);
    else
      $display("FAIL probe (%0d narrow and %0d wide in %0d cycles, %0d deep in %0d reads differ)",
               mismatches_narrow, mismatches_wide, compared, mismatches_deep, compared_deep);
    $finish;
  end

  // Deep reads on their own clock, three in four cycles enabled
  initial begin
    repeat (4) @(posedge read_clk);
    for (int cycle = 0; ; cycle++) begin
      @(negedge read_clk);
      if (cycle > 4) begin
        compared_deep++;
        if (rtl_deep !== netlist_deep) begin
          mismatches_deep++;
          if (mismatches_deep <= 5)
            $display("FAIL probe: read cycle %0d deep %09h against %09h", cycle, netlist_deep, rtl_deep);
        end
      end
      read_deep = $urandom_range(3, 0) != 0;
      read_address_deep = pool[$urandom_range(31, 0)];
    end
  end

endmodule

`default_nettype wire
