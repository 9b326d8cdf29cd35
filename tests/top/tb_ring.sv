// Cache ring check self-test

`timescale 1ns/1ps
`default_nettype none

// lane stand-in with the ports that the ring monitor binds to
module warp_lane #(
  parameter int unsigned LANE = 0
) (
  input wire clk,
  input wire rst,
  input wire line_go_in,
  input wire [17:0] line_y_in,
  input wire bc_valid,
  input wire [7:0] bc_ring,
  input wire [6:0] bc_word
);
endmodule

module tb_ring;

  logic clk = 0;
  logic rst = 1;
  logic [15:0] go = '0;
  logic [17:0] line_y [16];
  logic [1:0] bc_valid = '0;
  logic [7:0] bc_ring [2];
  logic [6:0] bc_word [2];
  int failures = 0;

  initial forever #4.1667 clk = !clk;

  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    warp_lane #(.LANE(lane)) lane_model (
      .clk(clk), .rst(rst), .line_go_in(go[lane]), .line_y_in(line_y[lane]),
      .bc_valid(bc_valid[lane / 8]), .bc_ring(bc_ring[lane / 8]), .bc_word(bc_word[lane / 8])
    );
  end

  // Broadcast one line on both channels
  task automatic broadcast(input int line);
    for (int word = 0; word < 68; word++) begin
      @(negedge clk);
      bc_valid = 2'b11;
      bc_ring[0] = 8'(line);
      bc_ring[1] = 8'(line);
      bc_word[0] = 7'(word);
      bc_word[1] = 7'(word);
    end
    @(negedge clk);
    bc_valid = 2'b00;
  endtask

  // Start line y on every lane with the two-cycle stagger
  task automatic start_line(input int y);
    fork
      for (int lane = 0; lane < 8; lane++) begin
        @(negedge clk);
        go[lane] = 1;
        go[lane + 8] = 1;
        line_y[lane] = 18'(y);
        line_y[lane + 8] = 18'(y);
        @(negedge clk);
        go[lane] = 0;
        go[lane + 8] = 0;
      end
    join_none
  endtask

  // Expose a stripe, filling each line as far ahead as lead allows
  task automatic run_stripe(input int lines, input int lead);
    int filled;
    filled = 0;
    while (filled < 65) begin
      broadcast(filled);
      filled++;
    end
    for (int y = 0; y < lines; y++) begin
      start_line(y);
      repeat (2) begin
        if (filled < lines && filled < y + lead) begin
          broadcast(filled);
          filled++;
        end
      end
      repeat (256 - 2 * 69) @(negedge clk);
    end
    repeat (300) @(negedge clk);
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst = 0;

    // a legal fill keeps every rule
    run_stripe(400, 192 - 1);
    if (ring_pkg::violations != 0) begin
      $display("FAIL legal fill gave %0d violations", ring_pkg::violations);
      failures++;
    end else $display("PASS legal fill, %0d lines broadcast", ring_pkg::broadcasts[0]);

    // one line further breaks the lead and overwrites a window line
    ring_pkg::violations = 0;
    run_stripe(400, 192 + 1);
    if (ring_pkg::violations == 0) begin
      $display("FAIL fill past the lead gave no violation");
      failures++;
    end else $display("PASS fill past the lead gave %0d violations", ring_pkg::violations);

    if (failures == 0) $display("PASS ring_selftest");
    else $display("FAIL ring_selftest");
    $finish;
  end

endmodule

`default_nettype wire
