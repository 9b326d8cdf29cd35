// SDRAM channel testbench

`timescale 1ns/1ps
`default_nettype none

module tb_sdram_chan;

  localparam real HALF_PERIOD  = 4.1665;
  localparam int  FRAME_WORDS  = 367;
  localparam int  LINE_WORDS   = 68;
  localparam int  REFRESH_SOFT = `REFRESH_SOFT;
  localparam int  REFRESH_HARD = `REFRESH_HARD;
  localparam int  INIT_WAIT    = 24_000;
  localparam int  CLOSE_LIMIT  = 40;
  localparam int  IDLE_LIMIT   = 9;
  localparam int  QUIET_LIMIT  = 12;

  string test;
  int    errors = 0;

  // clock that can be stopped
  logic clk = 0;
  bit   clock_run = 1;
  always #(HALF_PERIOD) clk = clock_run ? !clk : clk;

  longint cycle = 0;
  always @(posedge clk) cycle++;

  logic        rst = 1;
  logic        keep_content = 0;
  logic        ready;
  logic        fs_valid = 0, fs_first = 0, fs_last = 0;
  logic [31:0] fs_data = 0;
  logic        fs_ready;
  logic        wr_buffer = 0;
  logic        commit_valid, commit_last;
  logic [31:0] commit_seq;
  logic        fill_req = 0, fill_buffer = 0;
  logic [17:0] fill_line = 0;
  logic        fill_ready;
  logic        bc_valid, bc_line_done;
  logic [7:0]  bc_ring;
  logic [6:0]  bc_word;
  logic [31:0] bc_data;
  logic        stat_refresh;

  wire  [1:0]  sd_clk;
  wire         sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n;
  wire  [1:0]  sd_ba;
  wire  [12:0] sd_addr;
  wire  [3:0]  sd_dqm;
  wire  [31:0] sd_dq;

  sdram_chan #(.REFRESH_SOFT(REFRESH_SOFT), .REFRESH_HARD(REFRESH_HARD)) dut (
    .clk, .rst, .keep_content, .ready,
    .fs_valid, .fs_ready, .fs_data, .fs_first, .fs_last, .wr_buffer,
    .commit_valid, .commit_seq, .commit_last,
    .fill_req, .fill_ready, .fill_line, .fill_buffer,
    .bc_valid, .bc_ring, .bc_word, .bc_data, .bc_line_done,
    .sd_clk, .sd_cke, .sd_cs_n, .sd_ras_n, .sd_cas_n, .sd_we_n, .sd_ba, .sd_addr, .sd_dqm, .sd_dq,
    .stat_refresh
  );

  sdram_standin #(.ROUND_TRIP(`ROUND_TRIP)) sdram (
    .clk(sd_clk[0]), .cke(sd_cke), .cs_n(sd_cs_n), .ras_n(sd_ras_n), .cas_n(sd_cas_n),
    .we_n(sd_we_n), .ba(sd_ba), .a(sd_addr), .dqm(sd_dqm), .dq(sd_dq),
    .fpga_drive(!dut.io.g_dq[0].dq_t)
  );

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("%t tb: FAIL %s", $realtime, message);
  endtask

  // expected content: the stand-in's fill pattern until written
  logic [31:0] expected [longint];

  function automatic logic [31:0] expect_word(input longint address);
    return expected.exists(address) ? expected[address] : sdram.fill_word(address);
  endfunction

  function automatic logic [31:0] frame_word(input longint address, input int pass);
    return 32'(address * 2654435761 + pass * 40503) ^ 32'(pass << 24);
  endfunction

  // chip select inactive whenever the core is in reset
  always @(rst, sd_cs_n)
    #0.01 if (rst && sd_cs_n !== 1'b1)
      fail("chip select active during reset");

  // frame stream
  typedef struct {
    int     seq;
    bit     last;
    longint last_address;
    longint sent;
  } commit_t;
  commit_t commits [$];
  int      commits_seen = 0;

  int     stall = 0;
  int     worst_stall = 0;

  always @(posedge clk) begin
    if (fs_valid && !fs_ready && !rst) begin
      stall++;
      if (stall > worst_stall) worst_stall = stall;
    end else
      stall = 0;
  end

  task automatic put_word(input logic [31:0] value, input bit first, input bit last);
    fs_valid = 1;
    fs_data  = value;
    fs_first = first;
    fs_last  = last;
    while (!fs_ready) @(negedge clk);
    @(negedge clk);
    fs_valid = 0;
  endtask

  // Send frame n of a half-stripe at the layout of the link frames.
  task automatic send_frame(input bit buffer, input int first_line, input int n, input int lines,
                            input int seq, input int pass);
    int     byte_start = 1468 * n;
    int     total      = 272 * lines;
    int     bytes      = (total - byte_start < 1468) ? total - byte_start : 1468;
    int     words      = bytes / 4;
    int     line       = first_line + byte_start / 272;
    int     offset     = (byte_start % 272) / 4;
    bit     last       = byte_start + 1468 >= total;
    longint base       = longint'(buffer) << 24;
    longint address    = base + 68 * longint'(line) + offset;
    wr_buffer = buffer;
    put_word(32'(seq), 1, 0);
    put_word({18'(line), 7'(offset), 7'd0}, 0, 0);
    put_word({last, 22'd0, 9'(words)}, 0, 0);
    for (int w = 0; w < words; w++) begin
      logic [31:0] value = frame_word(address + w, pass);
      expected[address + w] = value;
      if (w == words - 1)
        commits.push_back('{seq, last, address + w, cycle});
      put_word(value, 0, w == words - 1);
    end
  endtask

  function automatic int frame_count(input int lines);
    return (272 * lines + 1467) / 1468;
  endfunction

  // commits arrive in order once the last word is in the SDRAM at its layout address
  always @(posedge clk)
    if (commit_valid) begin
      if (commits.size() == 0)
        fail("commit without a frame");
      else begin
        commit_t c;
        c = commits.pop_front();
        commits_seen++;
        if (commit_seq != 32'(c.seq) || commit_last != c.last)
          fail($sformatf("commit %0d/%0d, expected %0d/%0d", commit_seq, commit_last, c.seq, c.last));
        if (sdram.peek(c.last_address) !== expected[c.last_address])
          fail($sformatf("commit of frame %0d before its last word is at word %0h", c.seq,
                         c.last_address));
        else if (sdram.all_closed_at <= sdram.written_at[c.last_address])
          fail($sformatf("commit of frame %0d before every row was closed after its last WRITE", c.seq));
      end
    end

  // line requests and broadcast check
  typedef struct {
    int     line;
    bit     buffer;
    longint asked;
  } line_t;
  line_t  lines_asked [$];
  int     lines_done = 0;
  int     word_index = 0;
  longint worst_latency = 0;
  int     word_errors = 0;

  task automatic ask_line(input int line, input bit buffer);
    fill_req    = 1;
    fill_line   = 18'(line);
    fill_buffer = buffer;
    while (!fill_ready) @(negedge clk);
    lines_asked.push_back('{line, buffer, cycle + 1});
    @(negedge clk);
    fill_req = 0;
  endtask

  always @(posedge clk)
    if (!rst) begin
      if (bc_valid) begin
        if (lines_asked.size() == 0)
          fail("broadcast without a request");
        else begin
          line_t  l;
          longint address;
          l = lines_asked[0];
          address = (longint'(l.buffer) << 24) + 68 * longint'(l.line) + word_index;
          if (bc_ring != 8'(l.line) || bc_word != 7'(word_index))
            fail($sformatf("broadcast ring %0d word %0d, expected %0d %0d", bc_ring, bc_word,
                           8'(l.line), word_index));
          if (bc_data !== expect_word(address)) begin
            word_errors++;
            fail($sformatf("line %0d buffer %0d word %0d: %h, expected %h", l.line, l.buffer,
                           word_index, bc_data, expect_word(address)));
          end
          if (word_index == LINE_WORDS - 1 && cycle - l.asked > worst_latency)
            worst_latency = cycle - l.asked;
          word_index++;
        end
      end
      if (bc_line_done) begin
        if (word_index != LINE_WORDS)
          fail($sformatf("line done after %0d words", word_index));
        void'(lines_asked.pop_front());
        word_index = 0;
        lines_done++;
      end
    end

  task automatic wait_idle(input int limit);
    longint start = cycle;
    while ((lines_asked.size() != 0 || commits.size() != 0) && cycle - start < limit)
      @(negedge clk);
    if (lines_asked.size() != 0 || commits.size() != 0)
      fail($sformatf("%0d lines and %0d commits still open", lines_asked.size(), commits.size()));
  endtask

  // The first start after configuration must keep the SDRAM deselected for the power-up wait.
  task automatic start_up(input bit keep);
    longint released;
    keep_content = keep;
    rst = 1;
    repeat (4) @(negedge clk);
    sdram.mark();
    rst = 0;
    released = sdram.cycle;
    while (!ready) @(negedge clk);
    $display("tb: ready at cycle %0d, first command %0d cycles after reset", cycle,
             sdram.first_command_cycle - released);
    if (!keep && sdram.first_command_cycle - released < INIT_WAIT)
      fail($sformatf("first command %0d cycles after the first reset, power-up needs %0d",
                     sdram.first_command_cycle - released, INIT_WAIT));
  endtask

  task automatic write_stripe(input bit buffer, input int first_line, input int lines, input int pass,
                              input int seq);
    for (int n = 0; n < frame_count(lines); n++)
      send_frame(buffer, first_line, n, lines, seq + n, pass);
  endtask

  // utilization counters
  longint busy = 0;
  longint window = 0;
  bit     measure = 0;
  always @(posedge clk)
    if (measure) begin
      window++;
      if (fs_valid || dut.core.wr_valid || dut.core.rd_valid || dut.core.rdma.queue_valid != 0 ||
          dut.core.ctrl.refresh_pending || dut.core.ctrl.bank_cmd_q)
        busy++;
    end

  // Time how long a buffer's rows stay open at the SDRAM after the last cycle with work for it. The limit
  // is the scheduler's 9 cycles plus the two registers and half a cycle to the SDRAM, rounded up.
  longint buffer_work [2] = '{0, 0};
  int     worst_quiet_open = 0;
  always @(posedge clk)
    if (measure)
      for (int b = 0; b < 2; b++) begin
        if ((dut.core.wr_valid && dut.core.wr_addr[24] == 1'(b)) || (dut.core.rd_valid && dut.core.rd_addr[24] == 1'(b)))
          buffer_work[b] = cycle;
        else if (sdram.open[2 * b +: 2] != 0 && int'(cycle - buffer_work[b]) > worst_quiet_open)
          worst_quiet_open = int'(cycle - buffer_work[b]);
      end

  // tests
  task automatic test_data();
    $display("tb: data, both buffers");
    start_up(0);
    write_stripe(0, 0, 60, 1, 100);
    write_stripe(1, 0, 60, 2, 500);
    wait_idle(20000);
    $display("tb: %0d frames committed, reading back", commits_seen);
    for (int y = 0; y < 60; y++) begin
      ask_line(y, 0);
      ask_line(y, 1);
    end
    wait_idle(40000);
    $display("tb: %0d lines compared", lines_done);
    if (lines_done != 120) fail("line count");
  endtask

  task automatic test_straddle();
    int starts [3] = '{15, 60_230, 239_950};
    $display("tb: lines across page and row boundaries");
    start_up(0);
    for (int i = 0; i < 3; i++) begin
      write_stripe(i[0], starts[i], 50, 3 + i, 1000 * i);
      wait_idle(20000);
      for (int y = starts[i]; y < starts[i] + 50; y++)
        ask_line(y, i[0]);
      wait_idle(20000);
    end
    $display("tb: %0d lines compared", lines_done);
    if (lines_done != 150) fail("line count");
  endtask

  // Read straddling lines back to back, so the forced refreshes land at every point of a page change.
  task automatic test_crossing();
    int lines [4] = '{15, 30, 45, 60};
    $display("tb: page changes cut by refresh");
    start_up(0);
    write_stripe(0, 0, 61, 9, 0);
    write_stripe(1, 0, 61, 10, 100);
    wait_idle(20000);
    for (int n = 0; n < 2400; n++) begin
      ask_line(lines[n % 4], n[2]);
      if (n % 400 == 399)
        $display("tb: %0d lines read, %0d refreshes", n + 1, sdram.refreshes);
    end
    wait_idle(20000);
    $display("tb: %0d lines compared", lines_done);
    if (lines_done != 2400) fail("line count");
  endtask

  task automatic test_refresh();
    $display("tb: refresh spacing under back-to-back reads, writes and idle");
    start_up(0);
    fork
      write_stripe(0, 0, 200, 4, 0);
      for (int y = 0; y < 65; y++) ask_line(y, 1);
    join
    repeat (3000) @(negedge clk);
    for (int y = 0; y < 200; y++) ask_line(y, 0);
    wait_idle(40000);
    $display("tb: %0d refreshes, widest gap %0d cycles", sdram.refreshes, sdram.worst_refresh_gap);
    if (sdram.worst_refresh_gap == 0) fail("no refresh gap measured");
  endtask

  task automatic test_reset();
    longint released;
    int     refreshes_before;
    $display("tb: chip select in reset, content kept over a core reset");
    start_up(0);
    write_stripe(1, 0, 30, 5, 0);
    wait_idle(20000);
    fork
      write_stripe(0, 0, 30, 6, 0);
      for (int y = 0; y < 30; y++) ask_line(y, 1);
      begin
        repeat (700) @(negedge clk);
        #1.3 rst = 1;
      end
    join_any
    disable fork;
    fs_valid = 0;
    fill_req = 0;
    repeat (5) @(negedge clk);
    $display("tb: clock stopped in reset");
    clock_run = 0;
    #3000;
    clock_run = 1;
    repeat (8) @(negedge clk);
    commits.delete();
    lines_asked.delete();
    word_index = 0;
    refreshes_before = sdram.refreshes;
    keep_content = 1;
    rst = 0;
    released = cycle;
    while (!ready) @(negedge clk);
    $display("tb: ready %0d cycles after reset", cycle - released);
    if (cycle - released > 40) fail("restart took a power-up wait");
    if (sdram.refreshes == refreshes_before) fail("no refresh on restart");
    for (int y = 0; y < 30; y++) ask_line(y, 1);
    wait_idle(20000);
    $display("tb: %0d lines kept", lines_done);

    // a stop just after a transfer must find every row closed
    ask_line(31, 1);
    wait_idle(2000);
    while (sdram.cycle - sdram.last_column < IDLE_LIMIT) @(negedge clk);
    $display("tb: banks open %0d cycles after the last READ %b", sdram.cycle - sdram.last_column, sdram.open);
    if (sdram.open != 0) fail("a row is still open after the line read ended");

    // reset in a line read, so a row is open
    $display("tb: reset without keeping content, in a line read");
    ask_line(3, 1);
    repeat (20) @(negedge clk);
    $display("tb: banks open at reset %b", sdram.open);
    if (sdram.open == 0) fail("no row open at the reset, so the restart close is not tested");
    // The reset rises at the SDRAM clock edge, so the chip select's preset
    // may cut a command there once.
    sdram.hold_allowed = 1;
    rst = 1;
    repeat (4) @(negedge clk);
    sdram.hold_allowed = 0;
    lines_asked.delete();
    word_index = 0;
    keep_content = 0;
    sdram.forget();
    sdram.mark();
    rst = 0;
    released = cycle;
    begin
      longint released_sdram = sdram.cycle;
      while (!ready) @(negedge clk);
      $display("tb: ready %0d cycles after reset, PRECHARGE ALL after %0d, first REFRESH after %0d", cycle - released,
               sdram.first_command_cycle - released_sdram, sdram.first_refresh_cycle - released_sdram);
      if (cycle - released < INIT_WAIT) fail("power-up wait skipped");
      if (sdram.first_command != 3'b010 || !sdram.first_all)
        fail($sformatf("first command after reset %b (A10 %b), expected PRECHARGE ALL", sdram.first_command,
                       sdram.first_all));
      if (sdram.first_command_cycle - released_sdram > CLOSE_LIMIT)
        fail($sformatf("rows closed %0d cycles after reset, limit %0d", sdram.first_command_cycle - released_sdram,
                       CLOSE_LIMIT));
      if (sdram.first_refresh_cycle - sdram.first_command_cycle < INIT_WAIT)
        fail($sformatf("first REFRESH %0d cycles after PRECHARGE ALL, power-up wait is %0d",
                       sdram.first_refresh_cycle - sdram.first_command_cycle, INIT_WAIT));
    end
  endtask

  // Stop the core at many points of a stripe write and of line reads. A row left open in the receiving
  // buffer must lie in the page of word 367 r or later, where r frames have been committed, and a row of
  // the read buffer may be open only while a line is read.
  task automatic test_stop();
    int stops = 0, write_open = 0, read_open = 0, outside = 0;
    $display("tb: core stops in the middle of transfers");
    start_up(0);
    write_stripe(1, 0, 200, 12, 0);
    wait_idle(40000);
    for (int round = 0; round < 40; round++) begin
      int committed = commits_seen;
      int cut = 150 + 97 * round;
      int bound;
      fork
        write_stripe(0, 0, 60, 20 + round, 1000 * round);
        for (int y = 0; y < 200; y++) begin
          ask_line(y, 1);
          repeat (round % 3 == 0 ? 0 : 180) @(negedge clk);
        end
        begin
          repeat (cut) @(negedge clk);
          #1.3 rst = 1;
        end
      join_any
      disable fork;
      #1;
      stops++;
      bound = 367 * (commits_seen - committed) / 1024;
      for (int b = 0; b < 2; b++)
        if (sdram.open[b]) begin
          int page = 2 * int'(sdram.row[b]) + b;
          write_open++;
          if (page < bound) outside++;
          if (page < bound)
            fail($sformatf("stop %0d: page %0d open in the receiving buffer with %0d frames committed, first page %0d",
                           round, page, commits_seen - committed, bound));
        end
      if (sdram.open[3:2] != 0) begin
        read_open++;
        if (lines_asked.size() == 0 && sdram.cycle - sdram.last_column > IDLE_LIMIT) begin
          outside++;
          fail($sformatf("stop %0d: a row of the read buffer open with no line in progress", round));
        end
      end

      // restart with the content kept
      fs_valid = 0;
      fill_req = 0;
      repeat (4) @(negedge clk);
      commits.delete();
      lines_asked.delete();
      word_index = 0;
      keep_content = 1;
      rst = 0;
      while (!ready) @(negedge clk);
      keep_content = 0;
    end
    $display("tb: %0d stops, %0d rows open in the receiving buffer, %0d stops with a read row open, %0d outside the bound",
             stops, write_open, read_open, outside);
    if (write_open == 0 || read_open == 0) fail("no stop found a row open, so the bound is not tested");
  endtask

  task automatic test_bandwidth(input int frame_period, input int frames);
    longint start, worst_backlog = 0;
    int     line_next = 0;
    int     reads0, writes0, refresh0;
    longint open0, open1;
    $display("tb: full rate, a frame every %0d cycles and a line every 256", frame_period);
    start_up(0);
    write_stripe(1, 0, 300, 7, 0);
    wait_idle(40000);
    reads0 = sdram.reads;
    writes0 = sdram.writes;
    refresh0 = sdram.refreshes;
    open0 = sdram.open_cycles;
    worst_stall = 0;
    measure = 1;
    start = cycle;
    fork
      for (int n = 0; n < frames; n++) begin
        longint due = start + longint'(n) * frame_period;
        while (cycle < due) @(negedge clk);
        send_frame(0, 0, n, 2000, 2000 + n, 8);
        if (cycle - due > worst_backlog) worst_backlog = cycle - due;
      end
      while (cycle < start + longint'(frames) * frame_period) begin
        ask_line(line_next % 300, 1);
        line_next++;
        while (cycle < start + longint'(line_next) * 256) @(negedge clk);
      end
    join
    measure = 0;
    open1 = sdram.open_cycles;
    wait_idle(20000);
    begin
      real use_busy = 100.0 * real'(busy) / real'(window);
      real use_data = 100.0 * real'(sdram.reads - reads0 + sdram.writes - writes0) / real'(window);
      real use_read = 100.0 * real'(sdram.reads - reads0) / real'(window);
      real use_write = 100.0 * real'(sdram.writes - writes0) / real'(window);
      $display("tb: %0d cycles, %0d frames, %0d lines, %0d refreshes", window, frames, line_next,
               sdram.refreshes - refresh0);
      $display("tb: utilization %0.1f %% busy, %0.1f %% data (read %0.1f %%, write %0.1f %%)",
               use_busy, use_data, use_read, use_write);
      $display("tb: longest write stall %0d cycles, longest frame transfer %0d cycles", worst_stall,
               worst_backlog);
      $display("tb: worst fill_req to last word %0d cycles", worst_latency);
      $display("tb: rows open %0.1f %% of the cycles, longest open row without a column command %0d cycles",
               100.0 * real'(open1 - open0) / real'(window), sdram.worst_idle_open);
      $display("tb: longest open row after the last work for its buffer %0d cycles", worst_quiet_open);
      if (sdram.worst_idle_open > IDLE_LIMIT)
        fail($sformatf("a row stayed open %0d cycles without a column command, limit %0d", sdram.worst_idle_open,
                       IDLE_LIMIT));
      if (worst_quiet_open > QUIET_LIMIT)
        fail($sformatf("a row stayed open %0d cycles after the last work for its buffer, limit %0d",
                       worst_quiet_open, QUIET_LIMIT));
      if (use_busy > 70.0) fail("utilization above the 70 % budget");
      if (worst_latency >= 256) fail("a line takes a line period or more");
      if (worst_backlog >= frame_period) fail("frames fall behind");
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "data";
    if ($test$plusargs("corrupt")) begin
      fork begin
        wait (sdram.writes > 1000);
        sdram.corrupt_next_write = 1;
      end join_none
    end
    case (test)
      "data":      test_data();
      "straddle":  test_straddle();
      "crossing":  test_crossing();
      "refresh":   test_refresh();
      "reset":     test_reset();
      "stop":      test_stop();
      "bandwidth": test_bandwidth(1476, 20);
      "overload":  test_bandwidth(850, 20);
      default:     fail({"unknown test ", test});
    endcase
    repeat (50) @(negedge clk);
    $display("tb: stand-in saw %0d commands, %0d reads, %0d writes, %0d refreshes", sdram.commands,
             sdram.reads, sdram.writes, sdram.refreshes);
    if (sdram.errors != 0) begin
      errors += sdram.errors;
      $display("tb: FAIL %0d stand-in checks", sdram.errors);
    end
    if (errors == 0) $display("tb: PASS %s", test);
    else             $display("tb: FAIL %s, %0d errors", test, errors);
    $finish;
  end

  initial begin
    #50ms;
    $display("tb: FAIL time-out");
    $finish;
  end

endmodule

`default_nettype wire
