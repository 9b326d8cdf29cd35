// Crossing FIFO random traffic

`timescale 1ns/1ps
`default_nettype none

module tb_fifo_random #(
  parameter bit OUTPUT_REGISTER = 1'b0,
  parameter int PHASES          = 24,
  parameter int PHASE_CYCLES    = 20000
);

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

  // Unrelated clocks: each half period drifts on its own and every edge has
  // a little jitter, so the ratio passes through 1 and the edges meet in
  // every phase.
  logic wr_clk = 0, rd_clk = 0;
  real  wr_half = 4.0, rd_half = 5.3;
  real  wr_step = 0.0131, rd_step = -0.0173;

  initial forever #(wr_half + 0.001 * $urandom_range(40)) wr_clk = ~wr_clk;
  initial forever #(rd_half + 0.001 * $urandom_range(60)) rd_clk = ~rd_clk;

  initial forever begin
    #211.3;
    wr_half += wr_step;
    rd_half += rd_step;
    if (wr_half > 6.5 || wr_half < 3.0) wr_step = -wr_step;
    if (rd_half > 7.1 || rd_half < 2.9) rd_step = -rd_step;
  end

  // domain resets
  logic wr_request = 1, rd_request = 1;
  logic wr_rst, rd_rst;

  cdc_reset wr_reset (.clk(wr_clk), .arst(wr_request), .rst(wr_rst));
  cdc_reset rd_reset (.clk(rd_clk), .arst(rd_request), .rst(rd_rst));

  // plain FIFO of 16 words
  logic        p_wr_valid = 0, p_wr_ready, p_wr_in_reset;
  logic [15:0] p_wr_data = 0;
  logic        p_rd_valid, p_rd_ready = 0, p_rd_in_reset;
  logic [15:0] p_rd_data;

  cdc_fifo #(.WIDTH(16), .DEPTH_LOG2(4), .FRAMED(1'b0), .OUTPUT_REGISTER(OUTPUT_REGISTER)) plain (
    .wr_clk(wr_clk), .wr_rst(wr_rst), .wr_valid(p_wr_valid), .wr_reserve(1'b0), .wr_ready(p_wr_ready), .wr_data(p_wr_data),
    .wr_commit(1'b0), .wr_discard(1'b0), .wr_cut(), .wr_drained(), .wr_in_reset(p_wr_in_reset),
    .rd_clk(rd_clk), .rd_rst(rd_rst), .rd_valid(p_rd_valid), .rd_ready(p_rd_ready), .rd_data(p_rd_data),
    .rd_in_reset(p_rd_in_reset));

  // framed FIFO of 32 words, words {last, frame[15:0], index[15:0]}
  localparam int DEPTH = 32;

  logic        f_want = 0, f_wait = 0, f_commit_now = 0, f_discard_now = 0, f_with_word = 0;
  logic [32:0] f_wr_data = 0;
  logic        f_wr_valid, f_wr_ready, f_commit, f_discard, f_cut, f_wr_in_reset;
  logic        f_rd_valid, f_rd_ready = 0, f_rd_in_reset;
  logic [32:0] f_rd_data;

  // A writer that waits raises wr_valid only together with wr_ready, and its
  // commit or discard with the last word only when that word is taken.
  assign f_wr_valid = f_want && (!f_wait || f_wr_ready);
  assign f_commit   = f_commit_now && (!f_with_word || f_wr_valid);
  assign f_discard  = f_discard_now && (!f_with_word || f_wr_valid);

  cdc_fifo #(.WIDTH(33), .DEPTH_LOG2(5), .FRAMED(1'b1), .OUTPUT_REGISTER(OUTPUT_REGISTER)) framed (
    .wr_clk(wr_clk), .wr_rst(wr_rst), .wr_valid(f_wr_valid), .wr_reserve(1'b0), .wr_ready(f_wr_ready), .wr_data(f_wr_data),
    .wr_commit(f_commit), .wr_discard(f_discard), .wr_cut(f_cut), .wr_drained(), .wr_in_reset(f_wr_in_reset),
    .rd_clk(rd_clk), .rd_rst(rd_rst), .rd_valid(f_rd_valid), .rd_ready(f_rd_ready), .rd_data(f_rd_data),
    .rd_in_reset(f_rd_in_reset));

  // framed FIFO of 32 words with a reserve of 10, words {last, reserve, frame[14:0], index[15:0]}
  localparam int RESERVE = 10;

  logic        r_want = 0, r_wait = 0, r_reserve = 0, r_commit_now = 0, r_discard_now = 0, r_with_word = 0;
  logic [32:0] r_wr_data = 0;
  logic        r_wr_valid, r_wr_ready, r_commit, r_discard, r_cut, r_wr_in_reset;
  logic        r_rd_valid, r_rd_ready = 0, r_rd_in_reset;
  logic [32:0] r_rd_data;

  assign r_wr_valid = r_want && (!r_wait || r_wr_ready);
  assign r_commit   = r_commit_now && (!r_with_word || r_wr_valid);
  assign r_discard  = r_discard_now && (!r_with_word || r_wr_valid);

  cdc_fifo #(.WIDTH(33), .DEPTH_LOG2(5), .FRAMED(1'b1), .OUTPUT_REGISTER(OUTPUT_REGISTER), .RESERVE(RESERVE)) reserved (
    .wr_clk(wr_clk), .wr_rst(wr_rst), .wr_valid(r_wr_valid), .wr_reserve(r_reserve), .wr_ready(r_wr_ready),
    .wr_data(r_wr_data), .wr_commit(r_commit), .wr_discard(r_discard), .wr_cut(r_cut), .wr_drained(),
    .wr_in_reset(r_wr_in_reset),
    .rd_clk(rd_clk), .rd_rst(rd_rst), .rd_valid(r_rd_valid), .rd_ready(r_rd_ready), .rd_data(r_rd_data),
    .rd_in_reset(r_rd_in_reset));

  // traffic settings of the current phase
  bit run = 0;
  int p_write_percent = 70, p_read_percent = 70, f_read_percent = 70, mac_percent = 30;

  // read edge count, the time base of the stall check
  longint rd_edges = 0;
  always @(posedge rd_clk) rd_edges++;

  // A word that has been visible and first in line for this many read cycles
  // and is not offered to a ready reader is a stall. The bound covers one
  // write cycle, the synchronizer, the registered empty flag, the fetch and an
  // output register, with margin. In the phases with a reader that is always
  // ready, any cycle without a word while one has been visible that long is a
  // bubble, because such a reader must get a word every cycle.
  localparam int STALL_CYCLES = 12;

  bit     always_ready = 0;
  longint p_last_take = 0, f_last_take = 0;

  // reference queues, each word with the read edge count when it became visible
  typedef struct { logic [32:0] data; longint visible; } entry_t;
  entry_t p_queue [$];
  entry_t f_queue [$];
  entry_t f_frame [$];

  int p_written = 0, p_read = 0, p_wrong = 0, p_extra = 0, p_stalls = 0, p_bubbles = 0;
  int f_read = 0, f_wrong = 0, f_extra = 0, f_stalls = 0, f_bubbles = 0;
  int f_commits = 0, f_discards = 0, f_cuts = 0, f_reset_cuts = 0, f_cut_wrong = 0;
  int f_full_refusals = 0, f_words_published = 0, max_depth = 0;
  int ready_in_reset = 0, valid_in_reset = 0;
  bit f_frame_cut = 0;

  // reserve reference
  logic [32:0] r_queue [$];
  logic [32:0] r_frame [$];
  bit r_frame_cut = 0, r_taken = 0;
  int r_read = 0, r_wrong = 0, r_extra = 0, r_commits = 0, r_cuts = 0, r_cut_wrong = 0;
  int r_normal_refused = 0, r_reserved_in_reserve = 0, r_normal_in_reserve = 0;

  // Memory words in use at a write: committed words not yet read and the
  // open frame. The word on rd_data and the word in the output register have
  // already left the memory.
  function automatic int r_held();
    int outside;
    outside = int'(r_rd_valid) + int'(OUTPUT_REGISTER);
    if (outside > r_queue.size()) outside = r_queue.size();
    return r_queue.size() + r_frame.size() - outside;
  endfunction

  always @(posedge wr_clk) begin
    r_taken <= r_wr_valid && r_wr_ready;
    if (r_wr_ready && (r_wr_in_reset || r_rd_in_reset)) ready_in_reset++;
    if (r_wr_valid && r_wr_ready) begin
      if (r_held() >= DEPTH - RESERVE) begin
        if (r_reserve) r_reserved_in_reserve++;
        else begin
          r_normal_in_reserve++;
          if (r_normal_in_reserve <= 5)
            $display("[%0.3f ns] reserved: word 0x%09h without wr_reserve taken with %0d of %0d words in use",
                     $realtime, r_wr_data, r_held(), DEPTH);
        end
      end
      r_frame.push_back(r_wr_data);
    end
    if (r_wr_valid && !r_wr_ready) begin
      if (!r_wr_in_reset && !r_frame_cut && !r_reserve) r_normal_refused++;
      r_frame_cut = 1;
    end
    if (r_wr_in_reset && r_frame.size() != 0) r_frame_cut = 1;
    if (r_commit) begin
      if (r_cut !== r_frame_cut) begin
        r_cut_wrong++;
        if (r_cut_wrong <= 5)
          $display("[%0.3f ns] reserved: wr_cut %b at the commit of frame %0d, expected %b", $realtime, r_cut,
                   r_wr_data[30:16], r_frame_cut);
      end
      if (r_frame_cut) r_cuts++;
      else begin
        r_commits++;
        foreach (r_frame[index]) r_queue.push_back(r_frame[index]);
      end
    end
    if (r_commit || r_discard) begin
      r_frame.delete();
      r_frame_cut = 0;
    end
  end

  // plain writer and reference
  always @(posedge wr_clk) begin
    if (p_wr_valid && p_wr_ready) begin
      p_queue.push_back('{data: 33'(p_wr_data), visible: rd_edges});
      p_written++;
      p_wr_data <= p_wr_data + 16'd1;
    end
    if (p_wr_ready && (p_wr_in_reset || p_rd_in_reset)) ready_in_reset++;
    p_wr_valid <= run && $urandom_range(99) < p_write_percent;
  end

  // framed reference: words of the open frame, cut by a refused write or a reset
  always @(posedge wr_clk) begin
    if (f_wr_ready && (f_wr_in_reset || f_rd_in_reset)) ready_in_reset++;
    if (f_wr_valid && f_wr_ready) f_frame.push_back('{data: f_wr_data, visible: 0});
    if (f_wr_valid && !f_wr_ready) begin
      if (!f_wr_in_reset && !f_frame_cut) f_full_refusals++;
      f_frame_cut = 1;
    end
    if (f_wr_in_reset && f_frame.size() != 0 && !f_frame_cut) begin
      f_frame_cut = 1;
      f_reset_cuts++;
    end
    if (f_commit) begin
      if (f_cut !== f_frame_cut) begin
        f_cut_wrong++;
        if (f_cut_wrong <= 5)
          $display("[%0.3f ns] framed: wr_cut %b at the commit of frame %0d, expected %b", $realtime, f_cut,
                   f_wr_data[31:16], f_frame_cut);
      end
      if (f_frame_cut) begin
        f_cuts++;
      end else begin
        f_commits++;
        foreach (f_frame[index]) f_queue.push_back('{data: f_frame[index].data, visible: rd_edges});
        f_words_published += f_frame.size();
      end
    end
    if (f_commit || f_discard) begin
      if (f_discard) f_discards++;
      f_frame.delete();
      f_frame_cut = 0;
    end
    if (f_queue.size() + f_frame.size() > max_depth) max_depth = f_queue.size() + f_frame.size();
  end

  // A reset of either side drops every word that the reader has not taken.
  always @(posedge p_wr_in_reset or posedge p_rd_in_reset) begin
    p_queue.delete();
    p_last_take = rd_edges;
  end

  always @(posedge f_wr_in_reset or posedge f_rd_in_reset) begin
    f_queue.delete();
    f_last_take = rd_edges;
  end

  always @(posedge r_wr_in_reset or posedge r_rd_in_reset) r_queue.delete();

  function automatic longint waiting(longint visible, longint last_take);
    return rd_edges - (visible > last_take ? visible : last_take);
  endfunction

  // readers, the stall check and the read-side reset check
  always @(posedge rd_clk) begin
    if (p_rd_valid && p_rd_ready) begin
      p_read++;
      if (p_queue.size() == 0) p_extra++;
      else begin
        if (p_queue[0].data[15:0] !== p_rd_data) begin
          p_wrong++;
          if (p_wrong <= 5)
            $display("[%0.3f ns] plain: read 0x%04h, expected 0x%04h", $realtime, p_rd_data, p_queue[0].data[15:0]);
        end
        void'(p_queue.pop_front());
      end
      p_last_take = rd_edges;
    end else if (p_rd_ready && !p_rd_in_reset && p_queue.size() != 0) begin
      if (waiting(p_queue[0].visible, p_last_take) > STALL_CYCLES) p_stalls++;
      if (always_ready && rd_edges - p_queue[0].visible > STALL_CYCLES) p_bubbles++;
    end
    if (p_rd_valid && p_rd_in_reset) valid_in_reset++;
    p_rd_ready <= $urandom_range(99) < p_read_percent;
  end

  always @(posedge rd_clk) begin
    if (f_rd_valid && f_rd_ready) begin
      f_read++;
      if (f_queue.size() == 0) begin
        f_extra++;
        if (f_extra <= 5) $display("[%0.3f ns] framed: read 0x%09h with nothing committed", $realtime, f_rd_data);
      end else begin
        if (f_queue[0].data !== f_rd_data) begin
          f_wrong++;
          if (f_wrong <= 5)
            $display("[%0.3f ns] framed: read 0x%09h, expected 0x%09h", $realtime, f_rd_data, f_queue[0].data);
        end
        void'(f_queue.pop_front());
      end
      f_last_take = rd_edges;
    end else if (f_rd_ready && !f_rd_in_reset && f_queue.size() != 0) begin
      if (waiting(f_queue[0].visible, f_last_take) > STALL_CYCLES) begin
        f_stalls++;
        if (f_stalls <= 5)
          $display("[%0.3f ns] framed: reader ready, word 0x%09h first in line for %0d read cycles not offered",
                   $realtime, f_queue[0].data, waiting(f_queue[0].visible, f_last_take));
      end
      if (always_ready && rd_edges - f_queue[0].visible > STALL_CYCLES) begin
        f_bubbles++;
        if (f_bubbles <= 5)
          $display("[%0.3f ns] framed: no word for a reader that is always ready, word 0x%09h committed %0d read cycles ago",
                   $realtime, f_queue[0].data, rd_edges - f_queue[0].visible);
      end
    end
    if (f_rd_valid && f_rd_in_reset) valid_in_reset++;
    f_rd_ready <= $urandom_range(99) < f_read_percent;
  end

  always @(posedge rd_clk) begin
    if (r_rd_valid && r_rd_ready) begin
      r_read++;
      if (r_queue.size() == 0) begin
        r_extra++;
        if (r_extra <= 5) $display("[%0.3f ns] reserved: read 0x%09h with nothing committed", $realtime, r_rd_data);
      end else begin
        if (r_queue[0] !== r_rd_data) begin
          r_wrong++;
          if (r_wrong <= 5)
            $display("[%0.3f ns] reserved: read 0x%09h, expected 0x%09h", $realtime, r_rd_data, r_queue[0]);
        end
        void'(r_queue.pop_front());
      end
    end
    if (r_rd_valid && r_rd_in_reset) valid_in_reset++;
    r_rd_ready <= $urandom_range(99) < f_read_percent;
  end

  // Framed writer. A writer that does not wait (like the receive MAC) writes
  // whether or not wr_ready is high and commits or discards in a later cycle.
  // A waiting writer may also commit or discard with its last word.
  int frame_number = 0;
  bit frame_running = 0, hold_frame = 0, writer_held = 0;
  bit f_wr_valid_taken = 0;

  always @(posedge wr_clk) f_wr_valid_taken <= f_wr_valid && f_wr_ready;

  task automatic write_frame();
    int length, commit_delay;
    bit keep, mac;
    frame_running = 1;
    mac    = $urandom_range(99) < mac_percent;
    length = mac ? $urandom_range(1, 40) : $urandom_range(1, DEPTH);
    keep   = $urandom_range(9) != 0;
    commit_delay = mac ? $urandom_range(1, 4) : $urandom_range(0, 3);
    @(negedge wr_clk);
    f_wait = !mac;
    for (int index = 0; index < length; index++) begin
      // pause inside the frame, at random or while a reset is due
      while ((!mac && $urandom_range(99) < 15) || (hold_frame && index != 0 && !f_frame_cut)) begin
        writer_held = hold_frame && index != 0 && !f_frame_cut;
        f_want = 0;
        @(negedge wr_clk);
      end
      writer_held = 0;
      f_want    = 1;
      f_wr_data = {index == length - 1, 16'(frame_number), 16'(index)};
      if (index == length - 1 && commit_delay == 0) begin
        f_with_word   = 1;
        f_commit_now  = keep;
        f_discard_now = !keep;
      end
      @(negedge wr_clk);
      while (f_wait && !f_wr_valid_taken && !f_cut) @(negedge wr_clk);

      // a waiting writer ends a frame that a reset has cut
      if (f_wait && f_cut && !f_wr_valid_taken) begin
        f_with_word   = 0;
        f_commit_now  = 0;
        f_discard_now = 0;
        if (commit_delay == 0) commit_delay = 1;
        break;
      end
    end
    f_want = 0;
    if (commit_delay != 0) begin
      repeat (commit_delay - 1) @(negedge wr_clk);
      f_with_word   = 0;
      f_commit_now  = keep;
      f_discard_now = !keep;
      @(negedge wr_clk);
    end
    f_with_word   = 0;
    f_commit_now  = 0;
    f_discard_now = 0;
    frame_number++;
    frame_running = 0;
  endtask

  initial
    forever begin
      wait (run);
      write_frame();
      if ($urandom_range(3) == 0) repeat ($urandom_range(1, 8)) @(negedge wr_clk);
    end

  // Writer of the FIFO with a reserve, each frame without wr_reserve, with it
  // or with it on random words. A waiting writer keeps its frames to
  // DEPTH - RESERVE - 3 words, because a longer open frame can wait for room
  // that never comes. It ends a frame that a reset has cut, like the framed
  // writer.
  bit r_frame_running = 0;
  int r_frame_number = 0;

  task automatic write_reserved_frame();
    int length, mode, commit_delay;
    bit keep, mac;
    r_frame_running = 1;
    mac    = $urandom_range(99) < mac_percent;
    mode   = $urandom_range(2);
    length = mac ? $urandom_range(1, DEPTH + 4) : $urandom_range(1, DEPTH - RESERVE - 3);
    keep   = $urandom_range(9) != 0;
    commit_delay = mac ? $urandom_range(1, 4) : $urandom_range(0, 3);
    @(negedge wr_clk);
    r_wait = !mac;
    for (int index = 0; index < length; index++) begin
      while (!mac && $urandom_range(99) < 15) begin
        r_want = 0;
        @(negedge wr_clk);
      end
      r_want    = 1;
      r_reserve = mode == 1 || (mode == 2 && $urandom_range(1));
      r_wr_data = {index == length - 1, r_reserve, 15'(r_frame_number), 16'(index)};
      if (index == length - 1 && commit_delay == 0) begin
        r_with_word   = 1;
        r_commit_now  = keep;
        r_discard_now = !keep;
      end
      @(negedge wr_clk);
      while (r_wait && !r_taken && !r_cut) @(negedge wr_clk);
      if (r_wait && r_cut && !r_taken) begin
        r_with_word   = 0;
        r_commit_now  = 0;
        r_discard_now = 0;
        if (commit_delay == 0) commit_delay = 1;
        break;
      end
    end
    r_want = 0;
    if (commit_delay != 0) begin
      repeat (commit_delay - 1) @(negedge wr_clk);
      r_with_word   = 0;
      r_commit_now  = keep;
      r_discard_now = !keep;
      @(negedge wr_clk);
    end
    r_with_word   = 0;
    r_commit_now  = 0;
    r_discard_now = 0;
    r_frame_number++;
    r_frame_running = 0;
  endtask

  initial
    forever begin
      wait (run);
      write_reserved_frame();
      if ($urandom_range(3) == 0) repeat ($urandom_range(1, 8)) @(negedge wr_clk);
    end

  // Reset the write side while a waiting writer holds a frame open, and
  // check that wr_cut shows the cut at once.
  bit cut_at_reset = 0;

  task automatic reset_write_side();
    hold_frame = 1;
    wait (writer_held && f_frame.size() != 0 && !f_frame_cut);
    @(posedge rd_clk);
    #0.31 wr_request = 1;
    #0.5 cut_at_reset = f_cut;
    repeat (9) @(posedge wr_clk);
    #0.29 wr_request = 0;
    hold_frame = 0;
  endtask

  initial begin
    int mark;
    $display("crossing FIFO random traffic, output register %0d", OUTPUT_REGISTER);
    #100;
    wr_request = 0;
    #100;
    rd_request = 0;
    #200;

    for (int phase = 0; phase < PHASES; phase++) begin
      always_ready    = 0;
      p_write_percent = $urandom_range(20, 100);
      p_read_percent  = phase % 4 == 3 ? 100 : $urandom_range(5, 100);
      f_read_percent  = phase % 4 == 3 ? 100 : $urandom_range(2, 100);
      mac_percent     = phase % 3 == 0 ? 0 : $urandom_range(10, 80);
      $display("[%0.3f ns] phase %0d: plain write %0d %%, plain read %0d %%, framed read %0d %%, no-wait frames %0d %%",
               $realtime, phase, p_write_percent, p_read_percent, f_read_percent, mac_percent);
      run = 1;
      if (phase == PHASES / 2) begin
        $display("[%0.3f ns] resetting the write side with a frame open", $realtime);
        mac_percent = 0;
        mark = f_reset_cuts;
        reset_write_side();
      end
      repeat (STALL_CYCLES + 4) @(posedge rd_clk);
      always_ready = phase % 4 == 3;
      repeat (PHASE_CYCLES) @(posedge rd_clk);
    end
    always_ready = 0;

    // stop the writers and drain
    run = 0;
    repeat (2) @(negedge wr_clk);
    wait (!frame_running && !r_frame_running);
    p_read_percent = 100;
    f_read_percent = 100;
    repeat (400) @(posedge rd_clk);
    $display("plain: %0d words written, %0d read, %0d left", p_written, p_read, p_queue.size());
    $display("framed: %0d frames published (%0d words), %0d discarded, %0d cut (%0d by the reset), %0d read, %0d left",
             f_commits, f_words_published, f_discards, f_cuts, f_reset_cuts, f_read, f_queue.size());
    $display("framed: %0d writes refused on a full FIFO, highest fill %0d words", f_full_refusals, max_depth);
    $display("reserved: %0d frames published, %0d cut, %0d refused a word without wr_reserve, %0d read, %0d left",
             r_commits, r_cuts, r_normal_refused, r_read, r_queue.size());
    $display("reserved: %0d reserved words among the last %0d words", r_reserved_in_reserve, RESERVE);

    check("plain_words_in_order", p_wrong == 0, $sformatf("%0d words wrong", p_wrong));
    check("plain_no_word_lost_or_added", p_queue.size() == 0 && p_extra == 0,
          $sformatf("%0d words never read, %0d read beyond the written ones", p_queue.size(), p_extra));
    check("plain_no_stall", p_stalls == 0, $sformatf("%0d stalls", p_stalls));
    check("plain_word_every_cycle_when_always_ready", p_bubbles == 0, $sformatf("%0d bubbles", p_bubbles));
    check("framed_words_in_order", f_wrong == 0, $sformatf("%0d words wrong", f_wrong));
    check("framed_no_word_lost_or_added", f_queue.size() == 0 && f_extra == 0,
          $sformatf("%0d words never read, %0d read beyond the committed ones", f_queue.size(), f_extra));
    check("framed_no_stall", f_stalls == 0, $sformatf("%0d stalls", f_stalls));
    check("framed_word_every_cycle_when_always_ready", f_bubbles == 0, $sformatf("%0d bubbles", f_bubbles));
    check("framed_cut_flag_at_commit", f_cut_wrong == 0, $sformatf("%0d commits with a wrong wr_cut", f_cut_wrong));
    check("framed_traffic_covered", f_commits > 500 && f_discards > 20 && f_cuts > 20 && f_full_refusals > 20,
          "too few commits, discards, cuts or refused writes");
    check("reset_cuts_the_open_frame", cut_at_reset && f_reset_cuts > mark,
          $sformatf("wr_cut %0d at the reset", cut_at_reset));
    check("reserved_words_in_order", r_wrong == 0, $sformatf("%0d words wrong", r_wrong));
    check("reserved_no_word_lost_or_added", r_queue.size() == 0 && r_extra == 0,
          $sformatf("%0d words never read, %0d read beyond the committed ones", r_queue.size(), r_extra));
    check("reserved_cut_flag_at_commit", r_cut_wrong == 0, $sformatf("%0d commits with a wrong wr_cut", r_cut_wrong));
    check("reserved_normal_words_outside_reserve", r_normal_in_reserve == 0,
          $sformatf("%0d words without wr_reserve among the last %0d", r_normal_in_reserve, RESERVE));
    check("reserved_traffic_covered", r_commits > 500 && r_cuts > 20 && r_normal_refused > 20 && r_reserved_in_reserve > 100,
          "too few commits, cuts, refused words without wr_reserve or reserved words in the reserve");
    check("not_ready_in_reset", ready_in_reset == 0, $sformatf("%0d cycles ready in reset", ready_in_reset));
    check("no_word_offered_in_reset", valid_in_reset == 0, $sformatf("%0d cycles", valid_in_reset));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule

`default_nettype wire
