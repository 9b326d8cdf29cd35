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
    .wr_data(wr_data), .wr_commit(wr_commit), .wr_discard(wr_discard), .wr_cut(wr_cut), .wr_drained(),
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
    .wr_data(plain_wr_data), .wr_commit(1'b0), .wr_discard(1'b0), .wr_cut(), .wr_drained(),
    .wr_in_reset(plain_wr_in_reset),
    .rd_clk(mid_clk), .rd_rst(plain_rd_rst), .rd_valid(plain_rd_valid), .rd_ready(plain_rd_ready),
    .rd_data(plain_rd_data), .rd_in_reset(plain_rd_in_reset));

  // register crossing clocks of 125 and 60 MHz, which drift in the random traffic
  logic link_wr_clk = 0, link_rd_clk = 0;
  bit   link_clocks = 0, drift = 0;
  real  link_wr_half = 4.0, link_rd_half = 8.333;
  real  link_wr_step = 0.0023, link_rd_step = -0.0041;

  initial forever begin
    wait (link_clocks);
    #(link_wr_half + (drift ? 0.001 * $urandom_range(30) : 0.0)) link_wr_clk = ~link_wr_clk;
  end

  initial forever begin
    wait (link_clocks);
    #(link_rd_half + (drift ? 0.001 * $urandom_range(50) : 0.0)) link_rd_clk = ~link_rd_clk;
  end

  initial forever begin
    #157.3;
    if (drift) begin
      link_wr_half += link_wr_step;
      link_rd_half += link_rd_step;
      if (link_wr_half > 4.2 || link_wr_half < 3.8) link_wr_step = -link_wr_step;
      if (link_rd_half > 9.0 || link_rd_half < 7.7) link_rd_step = -link_rd_step;
    end
  end

  // framed FIFOs with a reserve, a small one and one of the register crossing's size
  reserve_lane #(.NAME("fifo_reserve"), .DEPTH_LOG2(5), .RESERVE(10)) shallow (
    .wr_clk(link_wr_clk), .rd_clk(link_rd_clk));

  reserve_lane #(.NAME("fifo_reserve_link"), .DEPTH_LOG2(12), .RESERVE(eth_pkg::REGISTER_RESERVE)) crossing (
    .wr_clk(link_wr_clk), .rd_clk(link_rd_clk));

  // checks
  string test = "fifo";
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
    void'($value$plusargs("test=%s", test));
    say(plant ? "start with every expectation altered" : "start");

    // reserve tests
    if (test == "fifo_reserve" || test == "fifo_reserve_link" || test == "fifo_commit_refused") begin
      link_clocks = 1;
      if (test == "fifo_commit_refused") begin
        shallow.run_commit_refused();
        shallow.final_checks();
        checks = shallow.checks;
        failures = shallow.failures;
        design_failures = shallow.design_failures;
      end else if (test == "fifo_reserve") begin
        shallow.run_directed();
        drift = 1;
        shallow.run_random(3000);
        shallow.final_checks();
        checks = shallow.checks;
        failures = shallow.failures;
        design_failures = shallow.design_failures;
      end else begin
        crossing.run_directed();
        drift = 1;
        crossing.run_random(200);
        crossing.final_checks();
        checks = crossing.checks;
        failures = crossing.failures;
        design_failures = crossing.design_failures;
      end
      $display("%s: %0d checks, %0d failed, %0d against the design", test, checks, failures, design_failures);
      if (failures == 0 && checks > 0) $display("PASS %s", test);
      else $display("FAIL %s", test);
      $finish;
    end else if (test != "fifo") begin
      $display("FAIL %s: unknown test", test);
      $finish;
    end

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
    #40ms;
    $display("FAIL %s: time-out", test);
    $finish;
  end

endmodule

`default_nettype wire

// Framed FIFO with a reserve, its writer, reader and scoreboard
`default_nettype none

module reserve_lane #(
  parameter string NAME       = "reserve",
  parameter int    DEPTH_LOG2 = 5,
  parameter int    RESERVE    = 10
) (
  input wire logic wr_clk,
  input wire logic rd_clk
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  // A write without wr_reserve may be refused this many words early.
  localparam int EARLY = 3;

  logic wr_request = 1, rd_request = 1;
  logic wr_rst, rd_rst;

  cdc_reset wr_reset (.clk(wr_clk), .arst(wr_request), .rst(wr_rst));
  cdc_reset rd_reset (.clk(rd_clk), .arst(rd_request), .rst(rd_rst));

  // words {last, reserve, frame[14:0], index[15:0]}
  logic        want = 0, waiting = 0, wr_reserve = 0, commit_now = 0, discard_now = 0, with_word = 0;
  logic [32:0] wr_data = 0;
  logic        wr_valid, wr_commit, wr_discard, wr_ready, wr_cut, wr_in_reset;
  logic        rd_valid, rd_ready = 0, rd_in_reset;
  logic [32:0] rd_data;

  // A writer that waits raises wr_valid only together with wr_ready, and its
  // commit or discard with the last word only when that word is taken.
  assign wr_valid   = want && (!waiting || wr_ready);
  assign wr_commit  = commit_now && (!with_word || wr_valid);
  assign wr_discard = discard_now && (!with_word || wr_valid);

  cdc_fifo #(.WIDTH(33), .DEPTH_LOG2(DEPTH_LOG2), .FRAMED(1'b1), .RESERVE(RESERVE)) fifo (
    .wr_clk(wr_clk), .wr_rst(wr_rst), .wr_valid(wr_valid), .wr_reserve(wr_reserve), .wr_ready(wr_ready),
    .wr_data(wr_data), .wr_commit(wr_commit), .wr_discard(wr_discard), .wr_cut(wr_cut), .wr_drained(),
    .wr_in_reset(wr_in_reset),
    .rd_clk(rd_clk), .rd_rst(rd_rst), .rd_valid(rd_valid), .rd_ready(rd_ready),
    .rd_data(rd_data), .rd_in_reset(rd_in_reset));

  // checks
  bit plant = 0;
  int checks = 0;
  int failures = 0;
  int design_failures = 0;

  initial plant = $test$plusargs("plant");

  function automatic void check(input string label, input logic [63:0] got, input logic [63:0] want);
    checks++;
    if (got !== want) design_failures++;
    if (plant) want = want ^ 64'd1;
    if (got !== want) begin
      failures++;
      $display("[%0.3f ns] FAIL check %s %s: got 0x%0h, expected 0x%0h", $realtime, NAME, label, got, want);
    end
  endfunction

  task automatic say(input string message);
    $display("[%0.3f ns] %s: %s", $realtime, NAME, message);
  endtask

  // scoreboard
  logic [32:0] expected [$];
  logic [32:0] open_frame [$];
  bit frame_cut = 0, took = 0;
  int words_taken = 0, words_read = 0, wrong = 0, extra = 0, cut_wrong = 0;
  int commits = 0, cuts = 0, reset_cuts = 0, normal_refused = 0, reserved_in_reserve = 0, normal_in_reserve = 0;

  // Memory words in use: committed words not yet read and the open frame.
  // The word on rd_data has already left the memory.
  function automatic int held();
    return expected.size() + open_frame.size() - ((expected.size() != 0 && rd_valid) ? 1 : 0);
  endfunction

  always @(posedge wr_clk) begin
    took <= wr_valid && wr_ready;
    if (wr_valid && wr_ready) begin
      if (held() >= DEPTH - RESERVE) begin
        if (wr_reserve) reserved_in_reserve++;
        else begin
          normal_in_reserve++;
          if (normal_in_reserve <= 5)
            $display("[%0.3f ns] %s: word 0x%09h without wr_reserve taken with %0d of %0d words in use",
                     $realtime, NAME, wr_data, held(), DEPTH);
        end
      end
      open_frame.push_back(wr_data);
      words_taken++;
    end
    if (wr_valid && !wr_ready) begin
      if (!wr_in_reset && !frame_cut && !wr_reserve) normal_refused++;
      frame_cut = 1;
    end
    if (wr_in_reset && open_frame.size() != 0 && !frame_cut) begin
      frame_cut = 1;
      reset_cuts++;
    end
    if (wr_commit) begin
      if (wr_cut !== frame_cut) begin
        cut_wrong++;
        if (cut_wrong <= 5)
          $display("[%0.3f ns] %s: wr_cut %b at a commit, expected %b", $realtime, NAME, wr_cut, frame_cut);
      end
      if (frame_cut) cuts++;
      else begin
        commits++;
        foreach (open_frame[index]) expected.push_back(open_frame[index]);
      end
    end
    if (wr_commit || wr_discard) begin
      open_frame.delete();
      frame_cut = 0;
    end
  end

  // A reset of either side drops every word that the reader has not taken.
  always @(posedge wr_in_reset or posedge rd_in_reset) expected.delete();

  // reader, stopped while read_allowance is zero
  int read_allowance = 0;
  int read_percent = 100;

  always @(posedge rd_clk) begin
    if (rd_valid && rd_ready) begin
      words_read++;
      read_allowance--;
      if (expected.size() == 0) begin
        extra++;
        if (extra <= 5) $display("[%0.3f ns] %s: read 0x%09h with nothing committed", $realtime, NAME, rd_data);
      end else begin
        if (expected[0] !== rd_data) begin
          wrong++;
          if (wrong <= 5)
            $display("[%0.3f ns] %s: read 0x%09h, expected 0x%09h", $realtime, NAME, rd_data, expected[0]);
        end
        void'(expected.pop_front());
      end
    end
    rd_ready <= read_allowance > 0 && $urandom_range(99) < read_percent;
  end

  // let the pointers cross both ways
  task automatic settle();
    repeat (24) @(posedge rd_clk);
    repeat (24) @(posedge wr_clk);
  endtask

  // Take count words, or fewer if the FIFO runs dry.
  task automatic read(input int count);
    read_allowance = count;
    for (int cycle = 0; cycle < 4 * count + 100 && read_allowance > 0; cycle++) @(posedge rd_clk);
    read_allowance = 0;
    settle();
  endtask

  // read until nothing is left
  task automatic drain();
    int quiet = 0;
    read_percent = 100;
    read_allowance = 1 << 30;
    for (int cycle = 0; cycle < 4 * DEPTH + 400 && quiet < 64; cycle++) begin
      @(posedge rd_clk);
      quiet = rd_valid || expected.size() != 0 ? 0 : quiet + 1;
    end
    read_allowance = 0;
    settle();
  endtask

  // Write up to count words into the open frame, with a gap of idle cycles
  // after each. A waiting writer gives up once wr_ready has been low for 16
  // cycles. Returns the words taken.
  int frame = 0, index = 0;

  task automatic fill(input bit reserved, input bit wait_ready, input int count, input int gap, output int taken);
    int start, low;
    start = words_taken;
    low = 0;
    @(negedge wr_clk);
    wr_reserve = reserved;
    waiting = wait_ready;
    for (int attempt = 0; attempt < count && low < 16;) begin
      want = 1;
      wr_data = {1'b0, reserved, 15'(frame), 16'(index)};
      @(negedge wr_clk);
      if (!wait_ready || took) begin
        attempt++;
        index++;
        low = 0;
        if (gap != 0) begin
          want = 0;
          repeat (gap) @(negedge wr_clk);
        end
      end else low++;
    end
    want = 0;
    taken = words_taken - start;
  endtask

  // commit or discard the open frame without a word, wr_cut sampled in that cycle
  task automatic close(input bit keep, output bit cut);
    @(negedge wr_clk);
    want = 0;
    with_word = 0;
    commit_now = keep;
    discard_now = !keep;
    cut = wr_cut;
    @(negedge wr_clk);
    commit_now = 0;
    discard_now = 0;
    frame++;
    index = 0;
  endtask

  // Fill the free memory words of a settled FIFO, first without wr_reserve
  // and then with it, both into one open frame, and commit it.
  task automatic room(input string label);
    int free_words, normal, reserved;
    bit cut;
    settle();
    free_words = DEPTH - held();
    fill(0, 1, DEPTH + 1, 0, normal);
    fill(1, 1, DEPTH + 1, 0, reserved);
    say($sformatf("%s: %0d words free, %0d taken without wr_reserve, %0d more with it", label, free_words, normal,
                  reserved));
    if (free_words > RESERVE)
      check({label, ": words without wr_reserve leave RESERVE free and stop at most EARLY short"},
            normal <= free_words - RESERVE && normal >= free_words - RESERVE - EARLY, 1);
    else
      check({label, ": no word without wr_reserve with RESERVE or fewer free"}, normal, 0);
    check({label, ": words with wr_reserve fill the FIFO exactly"}, normal + reserved, free_words);
    check({label, ": wr_ready low on a full FIFO with wr_reserve high"}, wr_ready, 0);
    close(1, cut);
    check({label, ": frame committed whole"}, cut, 0);
  endtask

  // reset one side while a frame holds words of the reserve
  task automatic reset_in_reserve(input bit write_side);
    string side;
    int taken, previous;
    bit cut;
    side = write_side ? "write reset" : "read reset";
    say({side, " with a committed frame unread and reserved words open"});
    fill(0, 1, DEPTH - RESERVE - 6, 0, taken);
    close(1, cut);
    fill(0, 1, DEPTH, 0, taken);
    fill(1, 0, 3, 0, taken);
    check({side, ": reserved words taken after the normal fill"}, taken, 3);
    previous = words_read;
    @(negedge wr_clk);
    if (write_side) wr_request = 1;
    else rd_request = 1;
    #30;
    check({side, ": frame cut at once, not ready"}, {wr_in_reset, rd_in_reset, wr_cut, wr_ready}, 4'b1110);
    wr_request = 0;
    rd_request = 0;
    #600;
    check({side, ": out of reset, not ready while the frame is cut"}, {wr_in_reset, rd_in_reset, wr_ready}, 3'b000);
    close(1, cut);
    check({side, ": wr_cut at the commit of the frame open across the reset"}, cut, 1);
    drain();
    check({side, ": committed frame dropped by the reset"}, words_read - previous, 0);
    room({"after the ", side});
    drain();
  endtask

  task automatic run_directed();
    int taken, previous;
    bit cut;
    say($sformatf("framed FIFO of %0d words with a reserve of %0d", DEPTH, RESERVE));
    wr_request = 0;
    #200;
    rd_request = 0;
    #400;
    check("out of reset", {wr_in_reset, rd_in_reset, wr_ready}, 3'b001);

    say("frame without wr_reserve written without waiting until it is cut");
    fill(0, 0, DEPTH, 0, taken);
    say($sformatf("%0d words taken before the cut", taken));
    check("words before the cut leave RESERVE free and stop at most EARLY short",
          taken <= DEPTH - RESERVE && taken >= DEPTH - RESERVE - EARLY, 1);
    close(1, cut);
    check("wr_cut at the commit of the frame cut for room", cut, 1);

    say("the same with an idle cycle after every word");
    fill(0, 0, DEPTH, 1, taken);
    say($sformatf("%0d words taken before the cut", taken));
    check("words with gaps before the cut leave RESERVE free and stop at most EARLY short",
          taken <= DEPTH - RESERVE && taken >= DEPTH - RESERVE - EARLY, 1);
    close(1, cut);
    check("wr_cut at the commit of the frame with gaps cut for room", cut, 1);
    previous = words_read;
    drain();
    check("nothing of the cut frames read", words_read - previous, 0);

    say("frame with wr_reserve of DEPTH words written without waiting");
    fill(1, 0, DEPTH, 0, taken);
    check("reserved frame of DEPTH words taken whole", taken, DEPTH);
    check("wr_ready low on a full FIFO with wr_reserve high", wr_ready, 0);
    close(1, cut);
    check("wr_cut low at the commit of the reserved frame", cut, 0);
    previous = words_read;
    drain();
    check("reserved frame of DEPTH words read", words_read - previous, DEPTH);

    say("frame with wr_reserve one word longer than DEPTH");
    fill(1, 0, DEPTH + 1, 0, taken);
    check("reserved words taken up to DEPTH", taken, DEPTH);
    close(1, cut);
    check("wr_cut at the commit of the reserved frame that overran", cut, 1);

    say("reserved frame after a normal frame cut for room");
    fill(0, 1, DEPTH - RESERVE - 6, 0, taken);
    close(1, cut);
    check("normal frame short of the reserve committed whole", cut, 0);
    fill(0, 0, 10, 0, taken);
    close(1, cut);
    check("normal frame of 10 words cut for room", cut, 1);
    fill(1, 0, RESERVE, 0, taken);
    close(1, cut);
    check("reserved frame of RESERVE words taken whole", {taken == RESERVE, cut}, 2'b10);
    previous = words_read;
    drain();
    check("both committed frames read", words_read - previous, DEPTH - 6);

    say("room from an empty FIFO and after reads");
    room("empty FIFO");
    read(RESERVE + 5);
    room("after RESERVE + 5 reads");
    read(RESERVE / 2);
    room("after RESERVE / 2 reads");
    drain();

    reset_in_reserve(1);
    reset_in_reserve(0);
  endtask

  // Commit a frame in the cycle of a write that is refused, once for want of
  // room outside the reserve and once on a full FIFO. The write cuts the
  // frame, so the commit must be taken as a discard.
  task automatic run_commit_refused();
    int taken, previous;
    bit cut;
    wr_request = 0;
    #200;
    rd_request = 0;
    #400;
    for (int full = 0; full < 2; full++) begin
      say(full ? "commit with a write refused on a full FIFO" :
                 "commit with a write without wr_reserve refused for the reserve");
      fill(0, 1, DEPTH + 1, 0, taken);
      if (full) fill(1, 1, DEPTH + 1, 0, taken);
      @(negedge wr_clk);
      waiting = 0;
      want = 1;
      wr_reserve = full;
      wr_data = {1'b1, 1'(full), 15'(frame), 16'(index)};
      with_word = 1;
      commit_now = 1;
      check(full ? "wr_ready low on the full FIFO" : "wr_ready low for a word without wr_reserve", wr_ready, 0);
      cut = wr_cut;
      @(negedge wr_clk);
      want = 0;
      with_word = 0;
      commit_now = 0;
      frame++;
      index = 0;
      previous = words_read;
      drain();
      say($sformatf("wr_cut %0d in the commit cycle, %0d words read", cut, words_read - previous));
      check(full ? "frame with its commit refused on a full FIFO not published" :
                   "frame with its commit refused for the reserve not published", words_read - previous, 0);
    end
  endtask

  // Random frames from a writer that waits or one that does not, each frame
  // without wr_reserve, with it, or with it on random words. A waiting
  // writer keeps its frames short of DEPTH - RESERVE - EARLY words, because
  // a longer open frame can wait for room that never comes. A writer that
  // does not wait commits one to four cycles after its last word, because a
  // commit with a refused write is tested on its own.
  task automatic random_frame();
    int length, mode, commit_delay;
    bit keep, mac;
    mac = $urandom_range(1);
    mode = $urandom_range(2);
    length = $urandom_range(3) == 0 ? $urandom_range(1, mac ? DEPTH + 4 : DEPTH - RESERVE - EARLY)
                                    : $urandom_range(1, DEPTH / 4 + 1);
    keep = $urandom_range(9) != 0;
    commit_delay = mac ? $urandom_range(1, 4) : $urandom_range(0, 3);
    @(negedge wr_clk);
    waiting = !mac;
    for (int number = 0; number < length; number++) begin
      while ($urandom_range(99) < 10) begin
        want = 0;
        @(negedge wr_clk);
      end
      want = 1;
      wr_reserve = mode == 1 || (mode == 2 && $urandom_range(1));
      wr_data = {number == length - 1, wr_reserve, 15'(frame), 16'(number)};
      if (number == length - 1 && commit_delay == 0) begin
        with_word = 1;
        commit_now = keep;
        discard_now = !keep;
      end
      @(negedge wr_clk);
      while (waiting && !took && !wr_cut) @(negedge wr_clk);

      // a waiting writer ends a frame that a reset has cut
      if (waiting && !took && wr_cut) begin
        with_word = 0;
        commit_now = 0;
        discard_now = 0;
        if (commit_delay == 0) commit_delay = 1;
        break;
      end
    end
    want = 0;
    if (commit_delay != 0) begin
      repeat (commit_delay - 1) @(negedge wr_clk);
      with_word = 0;
      commit_now = keep;
      discard_now = !keep;
      @(negedge wr_clk);
    end
    with_word = 0;
    commit_now = 0;
    discard_now = 0;
    frame++;
  endtask

  // pulse one side's reset request at a random time
  task automatic random_reset(input bit write_side);
    repeat ($urandom_range(20, 200)) @(posedge wr_clk);
    #0.7;
    say(write_side ? "write reset in random traffic" : "read reset in random traffic");
    if (write_side) wr_request = 1;
    else rd_request = 1;
    repeat (8) @(posedge rd_clk);
    #0.3;
    wr_request = 0;
    rd_request = 0;
  endtask

  task automatic run_random(input int frames);
    int percent [5] = '{3, 10, 30, 60, 100};
    int resets;
    say($sformatf("%0d random frames with drifting clocks", frames));
    resets = reset_cuts;
    read_allowance = 1 << 30;
    for (int number = 0; number < frames; number++) begin
      if (number % (frames / 10) == 0) begin
        read_percent = percent[$urandom_range(4)];
        say($sformatf("frame %0d: reader ready %0d %%", number, read_percent));
      end
      if (number == frames / 3) fork random_reset(1); join_none
      if (number == 2 * frames / 3) fork random_reset(0); join_none
      random_frame();
      if ($urandom_range(3) == 0) repeat ($urandom_range(1, 8)) @(negedge wr_clk);
    end
    drain();
    say($sformatf("%0d frames committed, %0d cut (%0d by a reset), %0d frames refused a word without wr_reserve",
                  commits, cuts, reset_cuts - resets, normal_refused));
    say($sformatf("%0d reserved words among the last RESERVE words", reserved_in_reserve));
    check("random traffic reached the reserve", normal_refused > 20 && reserved_in_reserve > 20, 1);
  endtask

  // checks over the whole run
  task automatic final_checks();
    say($sformatf("%0d words written, %0d read, %0d left", words_taken, words_read, expected.size()));
    check("words in order and unchanged", wrong, 0);
    check("no word lost or added", {expected.size() == 0, extra == 0}, 2'b11);
    check("wr_cut at every commit as the reference", cut_wrong, 0);
    check("no word without wr_reserve among the last RESERVE words", normal_in_reserve, 0);
  endtask

endmodule

`default_nettype wire
