// DP16KD model against the RTL memories

`timescale 1ns/1ps
`default_nettype none

module tb_dp16kd_probe;

  logic clk = 0;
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
  wire [17:0] rtl_narrow, netlist_narrow;
  wire [35:0] rtl_wide, netlist_wide;

  dp16kd_probe rtl (
    .clk, .write_narrow, .enable_narrow, .write_address_narrow, .write_data_narrow, .read_address_narrow,
    .read_data_narrow(rtl_narrow), .write_wide, .enable_wide, .write_address_wide, .write_data_wide,
    .read_address_wide, .read_data_wide(rtl_wide));

  dp16kd_probe_netlist netlist (
    .clk, .write_narrow, .enable_narrow, .write_address_narrow, .write_data_narrow, .read_address_narrow,
    .read_data_narrow(netlist_narrow), .write_wide, .enable_wide, .write_address_wide, .write_data_wide,
    .read_address_wide, .read_data_wide(netlist_wide));

  always #5 clk = !clk;

  int cycles = 20000;
  int compared = 0;
  int mismatches = 0;

  // Random traffic on a small address window, so reads often meet earlier writes
  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    $display("probe: %0d cycles of random writes and reads", cycles);
    repeat (4) @(posedge clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      if (cycle > 4) begin
        compared++;
        if (rtl_narrow !== netlist_narrow || rtl_wide !== netlist_wide) begin
          mismatches++;
          if (mismatches <= 10)
            $display("FAIL probe: cycle %0d narrow %05h against %05h, wide %09h against %09h", cycle, netlist_narrow,
                     rtl_narrow, netlist_wide, rtl_wide);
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
      if (cycle % 5000 == 0) $display("probe: cycle %0d, %0d mismatches", cycle, mismatches);
    end
    if (mismatches == 0 && compared > 0) $display("PASS probe (%0d cycles compared)", compared);
    else $display("FAIL probe (%0d of %0d cycles differ)", mismatches, compared);
    $finish;
  end

endmodule

`default_nettype wire
