// Crossing FIFO tests
`timescale 1ns/1ps
`default_nettype none

module tb_fifo_spec;

  // clocks, the framed writer faster than its reader and the plain one slower
  logic fast_clk = 0, slow_clk = 0, mid_clk = 0;
  always #4.0 fast_clk = ~fast_clk;
  always #10.65 slow_clk = ~slow_clk;
  always #4.167 mid_clk = ~mid_clk;

  logic wr_reset_request = 1, rd_reset_request = 1;
  logic framed_wr_rst, framed_rd_rst, plain_wr_rst, plain_rd_rst;

  cdc_reset framed_wr_reset (.clk(fast_clk), .arst(wr_reset_request), .rst(framed_wr_rst));
  cdc_reset framed_rd_reset (.clk(slow_clk), .arst(rd_reset_request), .rst(framed_rd_rst));
  cdc_reset plain_wr_reset  (.clk(slow_clk), .arst(wr_reset_request), .rst(plain_wr_rst));
  cdc_reset plain_rd_reset  (.clk(mid_clk),  .arst(rd_reset_request), .rst(plain_rd_rst));

  // framed FIFO of 32 words, words {last, frame[6:0], index[7:0]}
  logic wr_valid = 0, wr_commit = 0, wr_discard = 0, rd_ready = 0;
  logic [15:0] wr_data = 0;
  logic wr_ready, wr_cut, wr_in_reset, rd_valid, rd_in_reset;
  logic [15:0] rd_data;

  cdc_fifo #(.WIDTH(16), .DEPTH_LOG2(5), .FRAMED(1'b1)) framed (
    .wr_clk(fast_clk), .wr_rst(framed_wr_rst), .wr_valid(wr_valid), .wr_reserve(1'b0), .wr_ready(wr_ready),
    .wr_data(wr_data), .wr_commit(wr_commit), .wr_discard(wr_discard), .wr_cut(wr_cut),
    .wr_in_reset(wr_in_reset),
    .rd_clk(slow_clk), .rd_rst(framed_rd_rst), .rd_valid(rd_valid), .rd_ready(rd_ready),
    .rd_data(rd_data), .rd_in_reset(rd_in_reset));

  // plain FIFO of 16 words
  logic plain_wr_valid = 0, plain_rd_ready = 0;
  logic [15:0] plain_wr_data = 0;
  logic plain_wr_ready, plain_rd_valid, plain_wr_in_reset, plain_rd_in_reset;
  logic [15:0] plain_rd_data;

  cdc_fifo #(.WIDTH(16), .DEPTH_LOG2(4), .FRAMED(1'b0)) plain (
    .wr_clk(slow_clk), .wr_rst(plain_wr_rst), .wr_valid(plain_wr_valid), .wr_reserve(1'b0), .wr_ready(plain_wr_ready),
    .wr_data(plain_wr_data), .wr_commit(1'b0), .wr_discard(1'b0), .wr_cut(),
    .wr_in_reset(plain_wr_in_reset),
    .rd_clk(mid_clk), .rd_rst(plain_rd_rst), .rd_valid(plain_rd_valid), .rd_ready(plain_rd_ready),
    .rd_data(plain_rd_data), .rd_in_reset(plain_rd_in_reset));

  // checks
  bit plant = 0;
  int checks = 0;
  int failures = 0;
  int design_failures = 0;

  function automatic void check(input string label, input logic [63:0] got, input logic [63:0] want);
    checks++;
    if (got !== want) design_failures++;
    if (plant) want = want ^ 64'd1;
    if (got !== want) begin
      failures++;
      $display("[%0.3f ns] FAIL check %s: got 0x%0h, expected 0x%0h", $realtime, label, got, want);
    end
  endfunction

  task automatic say(input string message);
    $display("[%0.3f ns] fifo: %s", $realtime, message);
  endtask

  // framed reader: random ready, bubbles inside a frame, words seen before their commit
  int ready_percent = 70;
  logic [15:0] expected [$];
  logic [15:0] received [$];
  realtime commit_time [128];
  int early_words = 0;
  int bubbles = 0;
  bit inside_frame = 0;

  always @(posedge slow_clk) begin
    if (rd_valid && rd_ready) begin
      received.push_back(rd_data);
      if ($realtime < commit_time[rd_data[14:8]]) early_words++;
      inside_frame = !rd_data[15];
    end else if (rd_ready && !rd_valid && inside_frame) bubbles++;
    rd_ready <= $urandom_range(99) < ready_percent;
  end

  // Framed writer: one word a cycle, the commit or discard with the last word.
  // Inputs change at the falling edge, where ready and cut are also sampled.
  // A writer that waits must keep wr_valid low while wr_ready is low, because
  // a write attempted then cuts the frame.
  task automatic write_frame(input int frame, input int length, input bit keep, input bit wait_ready,
                             output bit cut);
    for (int index = 0; index < length; index++) begin
      @(negedge fast_clk);
      while (wait_ready && !wr_ready) begin
        wr_valid = 0;
        wr_commit = 0;
        wr_discard = 0;
        @(negedge fast_clk);
      end
      wr_valid = 1;
      wr_data = {index == length - 1, 7'(frame), 8'(index)};
      wr_commit = keep && index == length - 1;
      wr_discard = !keep && index == length - 1;
      if (index == length - 1) cut = wr_cut;
    end
    @(negedge fast_clk);
    wr_valid = 0;
    wr_commit = 0;
    wr_discard = 0;
    if (keep) commit_time[frame] = $realtime;
    if (keep && !cut)
      for (int index = 0; index < length; index++) expected.push_back({index == length - 1, 7'(frame), 8'(index)});
  endtask

  task automatic compare_framed(input string label);
    int wrong;
    wrong = received.size() != expected.size();
    foreach (expected[index]) if (index >= received.size() || received[index] !== expected[index]) wrong++;
    if (wrong) $display("[%0.3f ns] %s: received %0d words, expected %0d", $realtime, label, received.size(),
                        expected.size());
    check({label, ": words received against committed frames"}, wrong, 0);
    received = {};
    expected = {};
  endtask

  // plain reader and writer
  logic [15:0] plain_written [$];
  logic [15:0] plain_received [$];

  always @(posedge mid_clk) begin
    if (plain_rd_valid && plain_rd_ready) plain_received.push_back(plain_rd_data);
    plain_rd_ready <= $urandom_range(99) < 40;
  end

  initial begin
    bit cut;
    int frame;
    plant = $test$plusargs("plant");
    say(plant ? "start with every expectation altered" : "start");
    for (int index = 0; index < 128; index++) commit_time[index] = 0;
    #50;
    check("framed in reset while both resets are held", {wr_in_reset, rd_in_reset, wr_ready}, 3'b110);
    wr_reset_request = 0;
    #200;
    check("write side waits for the read side", {wr_in_reset, wr_ready}, 2'b10);
    rd_reset_request = 0;
    #300;
    check("out of reset", {wr_in_reset, rd_in_reset, wr_ready}, 3'b001);

    say("plain FIFO, 3,000 words, slow writer against a part-time reader");
    fork
      begin
        for (int index = 0; index < 3000; index++) begin
          @(negedge slow_clk);
          plain_wr_valid = 1;
          plain_wr_data = 16'(index * 7 + 1);
          while (!plain_wr_ready) @(negedge slow_clk);
          plain_written.push_back(16'(index * 7 + 1));
          if ($urandom_range(3) == 0) begin
            @(negedge slow_clk);
            plain_wr_valid = 0;
          end
        end
        @(negedge slow_clk);
        plain_wr_valid = 0;
      end
    join
    #2000;
    check("plain words received", plain_received.size(), 3000);
    begin
      int wrong;
      wrong = 0;
      foreach (plain_written[index]) if (index >= plain_received.size() || plain_received[index] !== plain_written[index]) wrong++;
      check("plain words in order", wrong, 0);
      if (wrong) for (int index = 0; index < 4; index++)
        $display("plain word %0d: written 0x%04h, received 0x%04h", index, plain_written[index], plain_received[index]);
    end

    say("framed FIFO, 200 frames of 1 to 12 words, one in ten discarded");
    for (frame = 0; frame < 200; frame++) begin
      write_frame(frame % 128, $urandom_range(1, 12), $urandom_range(9) != 0, 1, cut);
      if ($urandom_range(1) == 0) repeat ($urandom_range(1, 6)) @(posedge fast_clk);
    end
    #3000;
    compare_framed("framed traffic");
    check("words seen before their frame's commit", early_words, 0);
    check("bubbles inside a frame with the reader ready", bubbles, 0);

    say("reader stopped, four frames of 10 words written without waiting");
    ready_percent = 0;
    #100;
    for (frame = 0; frame < 4; frame++) begin
      write_frame(frame + 10, 10, 1, 0, cut);
      check($sformatf("wr_cut at the commit of frame %0d", frame), cut, frame == 3);
    end
    check("wr_ready again after the cut frame's commit", wr_ready, 1);
    #500;
    ready_percent = 100;
    #3000;
    compare_framed("frames around a full FIFO");
    write_frame(20, 10, 1, 1, cut);
    #2000;
    compare_framed("frame after the cut");

    say("read reset with a frame open and a committed frame unread");
    ready_percent = 0;
    #100;
    write_frame(30, 6, 1, 1, cut);
    expected = {};
    for (int index = 0; index < 4; index++) begin
      @(negedge fast_clk);
      wr_valid = 1;
      wr_data = {1'b0, 7'd31, 8'(index)};
    end
    @(negedge fast_clk);
    wr_valid = 0;
    rd_reset_request = 1;
    #30;
    check("read reset passed to the write side at once", {wr_in_reset, wr_ready, wr_cut}, 3'b101);
    rd_reset_request = 0;
    #600;
    check("out of the read reset, ready low while the frame is cut", {wr_in_reset, rd_in_reset, wr_ready}, 3'b000);
    ready_percent = 100;
    for (int index = 4; index < 8; index++) begin
      @(negedge fast_clk);
      wr_valid = 1;
      wr_data = {index == 7, 7'd31, 8'(index)};
      wr_commit = index == 7;
      if (index == 7) cut = wr_cut;
    end
    @(negedge fast_clk);
    wr_valid = 0;
    wr_commit = 0;
    check("wr_cut at the commit of the frame open across the reset", cut, 1);
    #2000;
    compare_framed("after the read reset");
    write_frame(32, 5, 1, 1, cut);
    #2000;
    compare_framed("frame after the read reset");

    say("write reset with a frame open");
    for (int index = 0; index < 4; index++) begin
      @(negedge fast_clk);
      wr_valid = 1;
      wr_data = {1'b0, 7'd35, 8'(index)};
    end
    @(negedge fast_clk);
    wr_valid = 0;
    wr_reset_request = 1;
    #30;
    check("wr_cut with the write reset and a frame open", wr_cut, 1);
    wr_reset_request = 0;
    #600;
    for (int index = 4; index < 8; index++) begin
      @(negedge fast_clk);
      wr_valid = 1;
      wr_data = {index == 7, 7'd35, 8'(index)};
      wr_commit = index == 7;
      if (index == 7) cut = wr_cut;
    end
    @(negedge fast_clk);
    wr_valid = 0;
    wr_commit = 0;
    check("wr_cut at the commit of the frame open across the write reset", cut, 1);
    #2000;
    compare_framed("after the write reset with a frame open");

    say("write reset with a committed frame unread");
    ready_percent = 0;
    #100;
    write_frame(33, 7, 1, 1, cut);
    expected = {};
    wr_reset_request = 1;
    #30;
    check("write reset passed to the read side at once", {wr_in_reset, rd_in_reset, wr_ready}, 3'b110);
    wr_reset_request = 0;
    #600;
    check("both sides out of the write reset", {wr_in_reset, rd_in_reset, wr_ready}, 3'b001);
    ready_percent = 100;
    #2000;
    compare_framed("after the write reset");
    write_frame(34, 7, 1, 1, cut);
    #2000;
    compare_framed("frame after the write reset");

    $display("fifo: %0d checks, %0d failed, %0d against the design", checks, failures, design_failures);
    if (failures == 0 && checks > 0) $display("PASS fifo");
    else $display("FAIL fifo");
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL fifo: time-out");
    $finish;
  end

endmodule

`default_nettype wire
