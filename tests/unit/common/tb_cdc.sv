// Crossing library testbench

`timescale 1ns/1ps
`default_nettype none

module tb_cdc;

  int passed = 0, failed = 0;

  task automatic check(input string name, input bit ok, input string detail = "");
    if (ok) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s %s", name, detail);
    end
  endtask

  // drifting clocks, write near 125 MHz and read near 60 MHz
  logic wr_clk = 0, rd_clk = 0;
  real  wr_half = 4.0, rd_half = 8.3;
  real  wr_step = 0.013, rd_step = -0.021;

  initial forever #(wr_half) wr_clk = ~wr_clk;
  initial forever #(rd_half) rd_clk = ~rd_clk;

  initial forever begin
    #397.1;
    wr_half += wr_step;
    rd_half += rd_step;
    if (wr_half > 4.6 || wr_half < 3.1) wr_step = -wr_step;
    if (rd_half > 9.1 || rd_half < 3.3) rd_step = -rd_step;
  end

  logic wr_rst = 0, rd_rst = 0;

  // crossings under test
  logic        f_wr_valid, f_wr_ready, f_wr_in_reset;
  logic [15:0] f_wr_data;
  logic        f_rd_valid, f_rd_ready, f_rd_in_reset;
  logic [15:0] f_rd_data;
  logic        g_wr_valid, g_wr_ready, g_commit, g_discard, g_cut, g_wr_in_reset;
  logic [15:0] g_wr_data;
  logic        g_rd_valid, g_rd_ready, g_rd_in_reset;
  logic [15:0] g_rd_data;
  logic        h_src_valid, h_src_ready, h_src_in_reset, h_dst_valid, h_dst_in_reset;
  logic [31:0] h_src_data, h_dst_data;
  logic        p_src, p_ready, p_dst;
  logic        r_arst = 0, r_rst;

  cdc_bench bench (.*);

  // plain FIFO traffic and scoreboard
  bit          f_run = 0;
  int          f_written = 0, f_read = 0, f_errors = 0;
  logic [15:0] f_next = 0;
  logic [15:0] f_queue [$];
  bit          f_marker_pending = 0;
  logic [15:0] f_marker = 16'hBEEF;
  bit          f_marker_seen = 0, f_marker_first = 0, f_after_reset = 0;
  bit          f_ready_in_reset = 0;

  always_ff @(posedge wr_clk) begin
    if (f_wr_valid && f_wr_ready) begin
      f_queue.push_back(f_wr_data);
      f_written++;
      if (f_marker_pending && f_wr_data == f_marker) f_marker_pending <= 0;
      else f_next <= f_next + 1;
    end
    if ((wr_rst || rd_rst) && f_wr_ready) f_ready_in_reset <= 1;
  end

  always_comb begin
    f_wr_valid = f_run && (f_marker_pending || ($urandom % 3 != 0));
    f_wr_data  = f_marker_pending ? f_marker : f_next;
  end


  always_ff @(posedge rd_clk) begin
    f_rd_ready <= $urandom % 4 != 0;
    if (f_rd_valid && f_rd_ready) begin
      f_read++;
      if (f_after_reset) begin
        f_marker_first <= f_rd_data == f_marker;
        f_after_reset  <= 0;
        f_marker_seen  <= 1;
      end
      if (f_queue.size() == 0) f_errors++;
      else begin
        if (f_queue[0] != f_rd_data) f_errors++;
        void'(f_queue.pop_front());
      end
    end
  end

  task automatic plain_reset(input bit write_side, input int cycles);
    // reset away from clock edges, drop what was in flight
    #0.37;
    if (write_side) wr_rst = 1; else rd_rst = 1;
    f_queue.delete();
    f_marker_pending = 1;
    f_after_reset = 1;
    f_marker_seen = 0;
    repeat (cycles) @(posedge rd_clk);
    #0.37;
    if (write_side) wr_rst = 0; else rd_rst = 0;
  endtask

  // framed FIFO writes and reads
  logic [15:0] g_seen [$];

  always_ff @(posedge rd_clk)
    if (g_rd_valid && g_rd_ready) g_seen.push_back(g_rd_data);

  task automatic framed_write(input logic [15:0] first, input int words,
                              input bit commit, output bit cut_at_end);
    for (int i = 0; i < words; i++) begin
      @(negedge wr_clk);
      g_wr_valid = 1;
      g_wr_data  = first + 16'(i);
      g_commit   = commit && i == words - 1;
      g_discard  = !commit && i == words - 1;
      if (i == words - 1) cut_at_end = g_cut;
      @(negedge wr_clk);
      g_wr_valid = 0;
      g_commit   = 0;
      g_discard  = 0;
    end
  endtask

  // handshake traffic
  bit          h_run = 0;
  logic [31:0] h_queue [$];
  int          h_errors = 0, h_received = 0;
  logic [31:0] h_next = 32'h1000;
  bit          h_ready_in_reset = 0;

  always_ff @(posedge wr_clk) begin
    if (h_src_valid && h_src_ready) begin
      h_queue.push_back(h_src_data);
      h_next <= h_next + 1;
    end
    if ((wr_rst || rd_rst) && h_src_ready) h_ready_in_reset <= 1;
  end

  assign h_src_valid = h_run;
  assign h_src_data  = h_next;

  always_ff @(posedge rd_clk)
    if (h_dst_valid) begin
      h_received++;
      if (h_queue.size() == 0 || h_queue[0] != h_dst_data) h_errors++;
      if (h_queue.size() != 0) void'(h_queue.pop_front());
    end

  // the write side must never be ready while the read side is in reset
  bit early_ready = 0;

  always_ff @(posedge wr_clk)
    if ((f_wr_ready && f_rd_in_reset) || (g_wr_ready && g_rd_in_reset) ||
        (h_src_ready && h_dst_in_reset))
      early_ready <= 1;

  // pulse counting
  int p_sent = 0, p_seen = 0;
  always_ff @(posedge rd_clk) if (p_dst) p_seen++;

  initial begin
    bit cut;
    int mark;

    f_rd_ready = 0;
    g_wr_valid = 0; g_wr_data = 0; g_commit = 0; g_discard = 0; g_rd_ready = 1;
    p_src = 0;

    $display("crossing library testbench");

    // reset synchronizer: asserts without a clock edge, releases after two
    #1.1;
    r_arst = 1; wr_rst = 1; rd_rst = 1;
    #0.1;
    check("reset_sync_assert_async", r_rst === 1'b1);
    @(posedge rd_clk); #0.5 r_arst = 0;
    @(posedge rd_clk); #0.1;
    check("reset_sync_held_one_edge", r_rst === 1'b1);
    @(posedge rd_clk); #0.1;
    check("reset_sync_released", r_rst === 1'b0);
    #1.3 r_arst = 1; #0.1;
    check("reset_sync_reassert_async", r_rst === 1'b1);

    // crossings held while both sides are in reset
    repeat (4) @(posedge rd_clk);
    check("fifo_not_ready_in_reset", f_wr_ready === 1'b0 && f_wr_in_reset === 1'b1);
    #0.3 wr_rst = 0;
    repeat (6) @(posedge rd_clk);
    check("fifo_held_by_other_side", f_wr_ready === 1'b0 && h_src_ready === 1'b0,
          "write side released while read side in reset");
    #0.3 rd_rst = 0;

    // plain FIFO under drifting clocks
    $display("running plain FIFO traffic");
    f_run = 1;
    wait (f_read >= 4000);
    check("fifo_drifting_clocks_order", f_errors == 0,
          $sformatf("%0d mismatches in %0d words", f_errors, f_read));

    // write side reset in mid-traffic
    $display("resetting the write side in mid-traffic");
    f_ready_in_reset = 0;
    plain_reset(1, 7);
    mark = f_read;
    wait (f_read >= mark + 500);
    check("fifo_write_reset_no_stale_word", f_errors == 0 && f_marker_first,
          $sformatf("errors %0d, first word after reset is marker %0d", f_errors, f_marker_first));
    check("fifo_write_reset_refused", !f_ready_in_reset);

    // read side reset in mid-traffic
    $display("resetting the read side in mid-traffic");
    f_ready_in_reset = 0;
    plain_reset(0, 5);
    mark = f_read;
    wait (f_read >= mark + 500);
    check("fifo_read_reset_no_stale_word", f_errors == 0 && f_marker_first,
          $sformatf("errors %0d, first word after reset is marker %0d", f_errors, f_marker_first));
    check("fifo_read_reset_refused", !f_ready_in_reset);
    f_run = 0;
    repeat (40) @(posedge rd_clk);

    // framed FIFO: commit, discard, cut by reset, cut by overflow
    $display("running framed FIFO cases");
    g_seen.delete();
    framed_write(16'h0100, 6, 1, cut);
    framed_write(16'h0200, 5, 0, cut);
    framed_write(16'h0300, 4, 1, cut);
    repeat (20) @(posedge rd_clk);
    check("framed_commit_and_discard",
          g_seen.size() == 10 && g_seen[0] == 16'h0100 && g_seen[5] == 16'h0105 &&
          g_seen[6] == 16'h0300 && g_seen[9] == 16'h0303,
          $sformatf("%0d words seen", g_seen.size()));

    g_seen.delete();
    fork
      framed_write(16'h0400, 12, 1, cut);
      begin
        repeat (6) @(posedge wr_clk);
        #0.41 rd_rst = 1;
        repeat (3) @(posedge rd_clk);
        #0.41 rd_rst = 0;
      end
    join
    repeat (20) @(posedge rd_clk);
    check("framed_cut_by_read_reset", cut && g_seen.size() == 0,
          $sformatf("cut %0d, %0d words seen", cut, g_seen.size()));
    framed_write(16'h0500, 3, 1, cut);
    repeat (20) @(posedge rd_clk);
    check("framed_first_frame_after_reset", !cut && g_seen.size() == 3 && g_seen[0] == 16'h0500);

    g_seen.delete();
    g_rd_ready = 0;
    framed_write(16'h0600, 20, 1, cut);
    framed_write(16'h0700, 20, 1, cut);
    check("framed_overflow_cut", cut === 1'b1);
    g_rd_ready = 1;
    repeat (60) @(posedge rd_clk);
    check("framed_overflow_frame_whole",
          g_seen.size() == 20 && g_seen[19] == 16'h0613,
          $sformatf("%0d words seen", g_seen.size()));

    // handshake with resets of either side
    $display("running handshake traffic");
    h_run = 1;
    wait (h_received >= 300);
    check("handshake_order", h_errors == 0, $sformatf("%0d errors", h_errors));
    h_ready_in_reset = 0;
    #0.29 wr_rst = 1; h_queue.delete();
    repeat (5) @(posedge wr_clk);
    #0.29 wr_rst = 0;
    mark = h_received;
    wait (h_received >= mark + 100);
    check("handshake_write_reset", h_errors == 0 && !h_ready_in_reset,
          $sformatf("%0d errors", h_errors));
    #0.29 rd_rst = 1; h_queue.delete();
    repeat (5) @(posedge rd_clk);
    #0.29 rd_rst = 0;
    mark = h_received;
    wait (h_received >= mark + 100);
    check("handshake_read_reset", h_errors == 0 && !h_ready_in_reset,
          $sformatf("%0d errors", h_errors));
    h_run = 0;

    // pulse synchronizer, pulses four read cycles apart
    $display("running pulse synchronizer");
    repeat (10) @(posedge rd_clk);
    p_seen = 0;
    for (int i = 0; i < 50; i++) begin
      @(negedge wr_clk) p_src = 1;
      @(negedge wr_clk) p_src = 0;
      p_sent++;
      repeat (4) @(posedge rd_clk);
    end
    repeat (10) @(posedge rd_clk);
    check("pulse_count", p_seen == p_sent, $sformatf("sent %0d seen %0d", p_sent, p_seen));

    check("write_side_released_after_read_side", !early_ready);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule

`default_nettype wire
