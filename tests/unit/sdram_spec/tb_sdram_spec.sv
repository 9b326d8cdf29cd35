// SDRAM channel against the SDRAM model

`timescale 1ns/1ps
`default_nettype none

`ifndef WIRE_DELAY
`define WIRE_DELAY 2.0
`endif
`ifndef BACK_STAGES
`define BACK_STAGES 1
`endif
`ifndef REFRESH_SOFT
`define REFRESH_SOFT 400
`endif
`ifndef REFRESH_HARD
`define REFRESH_HARD 440
`endif

module tb_sdram_spec;

  localparam real PERIOD         = 8.333;
  localparam real WIRE           = `WIRE_DELAY;
  localparam int  LINE_WORDS     = 68;
  localparam int  FRAME_BYTES    = 1468;
  localparam int  LINE_BYTES     = 272;
  localparam int  FRAME_INTERVAL = 1476;
  localparam int  LINE_INTERVAL  = 256;
  localparam int  REFRESH_LIMIT  = 468;
  localparam int  INIT_CYCLES    = 24_000;
  localparam int  KEEP_READY     = 25;
  localparam int  KEEP_WAIT      = 8;
  localparam int  TRFC_CYCLES    = 8;
  localparam real WINDOW         = 32.0e6;
  localparam logic [31:0] FILL   = 32'h5A5A_A5A5;

  string test;
  string plant;
  int    errors = 0;

  // clock and cycle count
  // The clock stays low while clock_on is clear, as a stopped core PLL output would.
  logic clk = 0;
  bit   clock_on = 1;
  always #(PERIOD / 2) clk = clock_on ? !clk : 1'b0;

  longint cycle = 0;
  always @(posedge clk) cycle++;

  // channel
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

  sdram_chan #(.REFRESH_SOFT(`REFRESH_SOFT), .REFRESH_HARD(`REFRESH_HARD)) chan (
    .clk, .rst, .keep_content, .ready,
    .fs_valid, .fs_ready, .fs_data, .fs_first, .fs_last, .wr_buffer,
    .commit_valid, .commit_seq, .commit_last,
    .fill_req, .fill_ready, .fill_line, .fill_buffer,
    .bc_valid, .bc_ring, .bc_word, .bc_data, .bc_line_done,
    .sd_clk, .sd_cke, .sd_cs_n, .sd_ras_n, .sd_cas_n, .sd_we_n, .sd_ba, .sd_addr, .sd_dqm, .sd_dq,
    .stat_refresh
  );

  // Board traces, a transport delay each way
  // Keep every delay below the shortest time between two changes of its signal, because Verilator 5.046
  // keeps one pending intra-assignment delay per statement and takes the value when it matures.
  logic        m_clk = 0, m_cke = 0, m_cs_n = 1, m_ras_n = 1, m_cas_n = 1, m_we_n = 1;
  logic [1:0]  m_ba = 0;
  logic [12:0] m_a = 0;
  logic [3:0]  m_dqm = 4'hF;
  logic        m_rst = 1;
  wire  [31:0] m_dq;

  always @(sd_clk[0]) m_clk <= #(WIRE) sd_clk[0];
  always @(sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n, sd_ba, sd_addr, sd_dqm)
    {m_cke, m_cs_n, m_ras_n, m_cas_n, m_we_n, m_ba, m_a, m_dqm} <=
      #(WIRE) {sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n, sd_ba, sd_addr, sd_dqm};
  always @(rst) m_rst <= #(WIRE) rst;

  // Take the FPGA's DQ drive and enable from inside the I/O cells
  logic [31:0] fpga_value;
  logic [3:0]  fpga_enable;
  for (genvar i = 0; i < 32; i++) begin : g_bit
    assign fpga_value[i] = chan.io.g_dq[i].dq_o;
  end
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign fpga_enable[lane] = !chan.io.g_dq[8 * lane].dq_t;
  end

  logic [31:0] out_value = 0;
  logic [3:0]  out_enable = 0;
  logic [31:0] back_value;
  logic [3:0]  back_enable;

  always @(fpga_value, fpga_enable) {out_value, out_enable} <= #(WIRE) {fpga_value, fpga_enable};

  // Chain the return path in WIRE steps, so a longer trace keeps each step short
  for (genvar stage = 0; stage < `BACK_STAGES; stage++) begin : g_back
    logic [35:0] delayed = 0;
    if (stage == 0) begin : g_first
      always @(sdram.drive_value, sdram.drive_enable) delayed <= #(WIRE) {sdram.drive_enable, sdram.drive_value};
    end else begin : g_next
      always @(g_back[stage - 1].delayed) delayed <= #(WIRE) g_back[stage - 1].delayed;
    end
  end
  assign {back_enable, back_value} = g_back[`BACK_STAGES - 1].delayed;

  for (genvar lane = 0; lane < 4; lane++) begin : g_drive
    assign m_dq[8 * lane +: 8]  = out_enable[lane] ? out_value[8 * lane +: 8] : 8'bz;
    assign sd_dq[8 * lane +: 8] = back_enable[lane] ? back_value[8 * lane +: 8] : 8'bz;
  end

  sdram_model #(.NAME("sdram"), .INIT_REFRESHES(8), .T_REFRESH_WINDOW(WINDOW)) sdram (
    .clk(m_clk), .cke(m_cke), .cs_n(m_cs_n), .ras_n(m_ras_n), .cas_n(m_cas_n), .we_n(m_we_n),
    .ba(m_ba), .a(m_a), .dqm(m_dqm), .dq(m_dq), .fpga_dq_oe(out_enable)
  );

  // Report
  bit loud = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40 || loud)
      $display("[%0.3f ns] tb: FAIL %s", $realtime, message);
  endtask

  task automatic say(input string message);
    $display("[%0.3f ns] tb: %s", $realtime, message);
  endtask

  function automatic bit planted(input string name);
    return plant == name;
  endfunction

  // Commands seen at the SDRAM
  typedef struct {
    longint cycle;
    string  name;
    logic [1:0] ba;
    logic [12:0] a;
    logic [3:0] dqm;
  } command_t;

  command_t log_commands [$];
  bit       log_enable = 0;
  longint   refresh_last = -1;
  longint   refresh_worst = 0;
  longint   refresh_count = 0;
  longint   mode_cycle = -1;
  longint   read_commands = 0;
  longint   write_commands = 0;
  longint   last_read_cycle = -1000;
  realtime  write_time [int unsigned];
  realtime  closed_time = -1.0;

  function automatic string decode(input logic [2:0] code, input logic a10);
    case (code)
      3'b011: return "ACTIVE";
      3'b101: return "READ";
      3'b100: return "WRITE";
      3'b110: return "BURST TERMINATE";
      3'b010: return a10 ? "PRECHARGE ALL" : "PRECHARGE";
      3'b001: return "REFRESH";
      3'b000: return "LOAD MODE";
      default: return "NOP";
    endcase
  endfunction

  always @(posedge m_clk) begin
    string name;
    if (m_cke === 1'b1 && m_cs_n === 1'b0) begin
      name = decode({m_ras_n, m_cas_n, m_we_n}, m_a[10]);
      if (m_rst)
        fail($sformatf("%s reached the SDRAM while the core is in reset", name));
      if (log_enable)
        log_commands.push_back('{cycle, name, m_ba, m_a, m_dqm});
      if (name == "LOAD MODE")
        mode_cycle = cycle;
      if (name == "READ") begin
        read_commands++;
        last_read_cycle = cycle;
      end
      if (name == "WRITE") begin
        write_commands++;
        write_time[{7'd0, m_ba[1], 13'(sdram.open_row[m_ba]), m_ba[0], m_a[9:0]}] = $realtime;
      end
      if (name == "REFRESH") begin
        refresh_count++;
        if (refresh_last >= 0) begin
          if (cycle - refresh_last > refresh_worst)
            refresh_worst = cycle - refresh_last;
          if (cycle - refresh_last > REFRESH_LIMIT)
            fail($sformatf("REFRESH %0d cycles after the previous one, limit %0d", cycle - refresh_last,
                           REFRESH_LIMIT));
        end
        refresh_last = cycle;
      end
    end
    if (mode_cycle < 0 && m_dqm !== 4'hF && !m_rst)
      fail($sformatf("DQM %b before the mode register was loaded", m_dqm));
  end

  // Last moment with every bank closed at the SDRAM
  always @(negedge m_clk)
    if (!sdram.bank_active[0] && !sdram.bank_active[1] && !sdram.bank_active[2] && !sdram.bank_active[3])
      closed_time = $realtime;

  function automatic logic [3:0] open_banks();
    return {sdram.bank_active[3], sdram.bank_active[2], sdram.bank_active[1], sdram.bank_active[0]};
  endfunction

  // Chip select and DQ enables while in reset
  realtime reset_time = 0;
  always @(posedge rst) reset_time = $realtime;

  always @(clk, sd_cs_n, fpga_enable) begin
    #0.05;
    if (rst && $realtime - reset_time > 0.05) begin
      if (sd_cs_n !== 1'b1)
        fail("chip select low at the pin during reset");
      if (fpga_enable !== 4'b0)
        fail($sformatf("FPGA drives DQ lanes %b during reset", fpga_enable));
    end
  end

  // Expected SDRAM content
  logic [31:0] expected [int unsigned];
  bit          uncertain [int unsigned];

  function automatic int unsigned word_address(input bit buffer, input longint index);
    return {7'd0, buffer, 24'(index)};
  endfunction

  function automatic logic [31:0] pattern(input int unsigned address, input int pass);
    logic [31:0] value;
    value = address * 32'h9E37_79B1 + 32'(pass) * 32'h85EB_CA6B;
    return value ^ (value >> 15) ^ {8'(pass), 24'd0};
  endfunction

  // Frame stream
  typedef struct {
    int          seq;
    bit          last;
    bit          buffer;
    int unsigned start;
    int          words;
  } frame_t;

  frame_t commits_due [$];
  int     commits_seen = 0;
  bit     halt = 0;
  longint fs_stall = 0;
  longint fs_stall_worst = 0;

  always @(negedge clk) begin
    if (fs_valid && !fs_ready && !rst) begin
      fs_stall++;
      if (fs_stall > fs_stall_worst) fs_stall_worst = fs_stall;
    end else
      fs_stall = 0;
  end

  // Offer one word and wait until it is taken, or give up in reset
  task automatic put_word(input logic [31:0] value, input bit first, input bit last, output bit taken);
    bit ok;
    fs_valid = 1;
    fs_data  = value;
    fs_first = first;
    fs_last  = last;
    taken    = 0;
    forever begin
      if (rst || halt) break;
      ok = fs_ready;
      @(negedge clk);
      if (ok) begin
        taken = 1;
        break;
      end
    end
    fs_valid = 0;
    fs_first = 0;
    fs_last  = 0;
  endtask

  // Send one frame, three header words and its data words
  task automatic send_frame(input bit buffer, input int line, input int offset, input int words,
                            input int seq, input bit last, input int pass, output bit complete);
    int unsigned start;
    int unsigned address;
    bit taken;
    complete = 0;
    start = word_address(buffer, 68 * longint'(line) + offset);
    wr_buffer = buffer;
    put_word(32'(seq), 1, 0, taken);
    if (!taken) return;
    put_word({18'(line), 7'(offset), 7'd0}, 0, 0, taken);
    if (!taken) return;
    commits_due.push_back('{seq, last, buffer, start, words});
    put_word({last, 22'd0, 9'(words)}, 0, 0, taken);
    if (!taken) return;
    for (int index = 0; index < words; index++) begin
      address = word_address(buffer, 68 * longint'(line) + offset + index);
      expected[address] = pattern(address, pass);
      if (uncertain.exists(address)) uncertain.delete(address);
      put_word(pattern(address, pass), 0, index == words - 1, taken);
      if (!taken) return;
    end
    complete = 1;
  endtask

  // Place frame n of a half-stripe of the given length, as the link frames do
  task automatic frame_place(input int n, input int lines, output int line, output int offset,
                             output int words, output bit last);
    longint first_byte;
    longint total;
    first_byte = longint'(FRAME_BYTES) * n;
    total      = longint'(LINE_BYTES) * lines;
    line       = int'(first_byte / LINE_BYTES);
    offset     = int'((first_byte % LINE_BYTES) / 4);
    words      = int'((total - first_byte < FRAME_BYTES ? total - first_byte : FRAME_BYTES) / 4);
    last       = first_byte + FRAME_BYTES >= total;
  endtask

  function automatic int frames_of(input int lines);
    return int'((longint'(LINE_BYTES) * lines + FRAME_BYTES - 1) / FRAME_BYTES);
  endfunction

  // Send frames first to last of a half-stripe, one every interval cycles (0 for back to back)
  longint frame_take_worst = 0;
  int     frames_late = 0;

  task automatic send_frames(input bit buffer, input int lines, input int first, input int last_frame,
                             input int seq_start, input int pass, input int interval);
    int     line, offset, words;
    bit     last, complete;
    longint due, begin_cycle;
    due = cycle;
    for (int n = first; n <= last_frame && !halt && !rst; n++) begin
      if (interval > 0)
        while (cycle < due && !halt && !rst) @(negedge clk);
      frame_place(n, lines, line, offset, words, last);
      begin_cycle = cycle;
      send_frame(buffer, line, offset, words, seq_start + n, last, pass, complete);
      if (!complete) break;
      if (cycle - begin_cycle > frame_take_worst) frame_take_worst = cycle - begin_cycle;
      if (paced && interval > 0 && cycle > due + interval) begin
        frames_late++;
        fail($sformatf("frame %0d taken %0d cycles after it was due, interval %0d", n, cycle - due, interval));
      end
      due += interval;
    end
  endtask

  // Commits
  int resume_seq = 0;

  always @(negedge clk) begin
    frame_t frame;
    int unsigned address;
    int unsigned shown;
    int unsigned final_word;
    int missing;
    if (!rst && commit_valid) begin
      if (int'(commit_seq) + 1 > resume_seq) resume_seq = int'(commit_seq) + 1;
      if (commits_due.size() == 0)
        fail($sformatf("commit of sequence %0d with no frame outstanding", commit_seq));
      else begin
        frame = commits_due.pop_front();
        commits_seen++;
        if (commit_seq != 32'(frame.seq) || commit_last != frame.last)
          fail($sformatf("commit sequence %0d last %0d, expected sequence %0d last %0d", commit_seq,
                         commit_last, frame.seq, frame.last));

        // Check that every bank was closed at the SDRAM after the frame's last WRITE.
        final_word = word_address(frame.buffer, 24'(frame.start) + frame.words - 1);
        if (!write_time.exists(final_word))
          fail($sformatf("commit of sequence %0d, its last word 0x%07h was never written", frame.seq, final_word));
        else if (closed_time <= write_time[final_word])
          fail($sformatf("commit of sequence %0d before every row was closed after its last WRITE at %0.3f ns",
                         frame.seq, write_time[final_word]));

        // The address plant reads the neighbouring word and keeps this word's expected pattern.
        missing = 0;
        for (int index = 0; index < frame.words; index++) begin
          address = word_address(frame.buffer, 24'(frame.start) + index);
          shown = planted("address") ? word_address(frame.buffer, 24'(frame.start) + index + 1) : address;
          if (sdram.peek(shown) !== pattern_of(address)) begin
            if (missing == 0)
              fail($sformatf("commit of sequence %0d, word %0d at address 0x%07h reads %h, expected %h",
                             frame.seq, index, shown, sdram.peek(shown), pattern_of(address)));
            missing++;
          end
        end
      end
    end
  end

  function automatic logic [31:0] pattern_of(input int unsigned address);
    return expected.exists(address) ? expected[address] : FILL;
  endfunction

  // Line requests and broadcast
  typedef struct {
    int     line;
    bit     buffer;
    longint asked;
  } request_t;

  request_t lines_due [$];
  int       next_word = 0;
  bit       done_due = 0;
  bit       done_due_late = 0;
  int       lines_seen = 0;
  longint   line_latency_worst = 0;
  int       lines_slow = 0;
  int       word_errors = 0;
  bit       paced = 0;

  task automatic request_line(input int line, input bit buffer, output bit taken);
    bit ok;
    longint asked;
    fill_req    = 1;
    fill_line   = 18'(line);
    fill_buffer = buffer;
    asked       = cycle;
    taken       = 0;
    forever begin
      if (rst || halt) break;
      ok = fill_ready;
      @(negedge clk);
      if (ok) begin
        taken = 1;
        lines_due.push_back('{line, buffer, asked});
        break;
      end
    end
    fill_req = 0;
  endtask

  always @(negedge clk) begin
    request_t request;
    int unsigned address;
    logic [7:0] ring;
    if (!rst) begin
      // the done flag comes exactly one cycle after word 67
      if (planted("done")) begin
        if (bc_line_done && !done_due_late) fail("bc_line_done out of place");
        if (!bc_line_done && done_due_late) fail("bc_line_done missing two cycles after word 67");
        done_due_late = done_due;
      end else begin
        if (bc_line_done && !done_due) fail("bc_line_done without word 67 in the cycle before");
        if (!bc_line_done && done_due) fail("bc_line_done missing in the cycle after word 67");
      end
      done_due = 0;

      if (bc_valid) begin
        if (lines_due.size() == 0)
          fail($sformatf("broadcast word %0d of ring line %0d with no line requested", bc_word, bc_ring));
        else begin
          request = lines_due[0];
          ring = planted("line") ? 8'(request.line + 1) : 8'(request.line);
          if (bc_word != 7'(next_word) || bc_ring != ring) begin
            word_errors++;
            if (word_errors <= 10)
              fail($sformatf("broadcast ring %0d word %0d, expected ring %0d word %0d (line %0d)", bc_ring,
                             bc_word, ring, next_word, request.line));
          end
          address = word_address(request.buffer, 68 * longint'(request.line) + next_word);
          if (!uncertain.exists(address) && bc_data !== pattern_of(address)) begin
            word_errors++;
            if (word_errors <= 10)
              fail($sformatf("line %0d buffer %0d word %0d (address 0x%07h) read %h, expected %h",
                             request.line, request.buffer, next_word, address, bc_data, pattern_of(address)));
          end
          next_word++;
          if (next_word == LINE_WORDS) begin
            void'(lines_due.pop_front());
            next_word = 0;
            done_due  = 1;
            lines_seen++;
            if (cycle - request.asked > line_latency_worst) line_latency_worst = cycle - request.asked;
            if (paced && cycle - request.asked > LINE_INTERVAL) begin
              lines_slow++;
              fail($sformatf("line %0d done %0d cycles after its request, limit %0d", request.line,
                             cycle - request.asked, LINE_INTERVAL));
            end
          end
        end
      end
    end
  end

  // Request lines, back to back (interval 0) or one every interval cycles
  task automatic request_lines(input int first, input int count, input bit buffer, input int interval);
    longint due;
    bit taken;
    due = cycle;
    for (int index = 0; index < count && !halt && !rst; index++) begin
      if (interval > 0)
        while (cycle < due && !halt && !rst) @(negedge clk);
      request_line(first + index, buffer, taken);
      if (!taken) break;
      due += interval;
    end
  endtask

  task automatic request_list(input int list [$], input bit buffer);
    bit taken;
    foreach (list[index]) begin
      request_line(list[index], buffer, taken);
      if (!taken) break;
    end
  endtask

  // Wait until every requested line and every commit has arrived
  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while ((lines_due.size() != 0 || commits_due.size() != 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%0d lines and %0d commits still outstanding after %0d cycles", lines_due.size(),
                     commits_due.size(), limit));
  endtask

  // Fill lines in the model directly
  task automatic preload(input bit buffer, input int first, input int count, input int pass);
    int unsigned address;
    for (int line = first; line < first + count; line++)
      for (int word = 0; word < LINE_WORDS; word++) begin
        address = word_address(buffer, 68 * longint'(line) + word);
        expected[address] = pattern(address, pass);
        sdram.poke(address, expected[address]);
      end
  endtask

  // Reset
  task automatic enter_reset();
    @(posedge clk);
    #1.0;
    rst = 1;
    halt = 1;
    log_enable = 0;
  endtask

  // Forget what the reset abandoned
  task automatic abandon();
    int unsigned address;
    foreach (commits_due[index])
      for (int word = 0; word < commits_due[index].words; word++) begin
        address = word_address(commits_due[index].buffer, 24'(commits_due[index].start) + word);
        uncertain[address] = 1;
      end
    commits_due.delete();
    lines_due.delete();
    next_word = 0;
    done_due = 0;
    refresh_last = -1;
    mode_cycle = -1;
  endtask

  task automatic leave_reset(input bit keep, output longint restart);
    keep_content = keep;
    log_commands.delete();
    log_enable = 1;
    @(posedge clk);
    #1.0;
    rst = 0;
    halt = 0;
    restart = cycle;
    @(posedge clk);
    #1.0;
    keep_content = 0;
  endtask

  task automatic wait_ready(input longint restart, input int limit, output longint took);
    @(negedge clk);
    while (!ready && cycle - restart < limit) @(negedge clk);
    took = cycle - restart;
    if (!ready) fail($sformatf("ready not raised %0d cycles after reset", limit));
  endtask

  // Check the start-up commands against the power-up or the restart sequence
  task automatic check_start(input bit keep, input bit first, input longint restart, input longint took);
    int index;
    int refreshes;
    longint previous;
    longint wait_start;
    if (log_commands.size() == 0) begin
      fail("no command reached the SDRAM after reset");
      return;
    end
    index = 0;
    if (log_commands[0].name != "PRECHARGE ALL")
      fail($sformatf("first command %s, expected PRECHARGE ALL", log_commands[0].name));
    // A restart after the first start closes the rows at once and then waits.
    wait_start = first ? restart : log_commands[0].cycle;
    if (log_commands[0].cycle - restart < (keep || !first ? KEEP_WAIT : INIT_CYCLES))
      fail($sformatf("PRECHARGE ALL %0d cycles after reset, minimum %0d", log_commands[0].cycle - restart,
                     keep || !first ? KEEP_WAIT : INIT_CYCLES));
    if (!keep && !first && log_commands[0].cycle - restart > KEEP_READY)
      fail($sformatf("PRECHARGE ALL %0d cycles after a restart, rows left open", log_commands[0].cycle - restart));
    if (!keep && log_commands.size() > 1 && log_commands[1].cycle - wait_start < INIT_CYCLES - (first ? INIT_CYCLES : 0))
      fail($sformatf("first REFRESH %0d cycles after the start of the wait", log_commands[1].cycle - wait_start));
    index = 1;
    refreshes = 0;
    previous = log_commands[0].cycle;
    while (index < log_commands.size() && log_commands[index].name == "REFRESH") begin
      if (refreshes > 0 && log_commands[index].cycle - previous < TRFC_CYCLES)
        fail($sformatf("REFRESH %0d cycles after the previous one", log_commands[index].cycle - previous));
      previous = log_commands[index].cycle;
      refreshes++;
      index++;
    end
    if (refreshes != (keep ? 1 : 8))
      fail($sformatf("%0d REFRESH commands in the start-up, expected %0d", refreshes, keep ? 1 : 8));
    if (index >= log_commands.size() || log_commands[index].name != "LOAD MODE")
      fail("no LOAD MODE after the start-up refreshes");
    else if (log_commands[index].a != 13'h030 || log_commands[index].ba != 2'b00)
      fail($sformatf("LOAD MODE BA %b A 0x%03h, expected BA 00 A 0x030", log_commands[index].ba,
                     log_commands[index].a));
    if (keep && took > KEEP_READY)
      fail($sformatf("ready %0d cycles after a restart with keep_content, expected %0d", took, KEEP_READY));
    for (int i = 0; i <= index && i < log_commands.size(); i++)
      if (log_commands[i].dqm !== 4'hF)
        fail($sformatf("DQM %b with %s during the start-up", log_commands[i].dqm, log_commands[i].name));
    say($sformatf("start-up: PRECHARGE ALL %0d cycles after reset, %0d REFRESH, LOAD MODE 0x%03h, ready after %0d cycles",
                  log_commands[0].cycle - restart, refreshes,
                  index < log_commands.size() ? log_commands[index].a : 13'h0, took));
  endtask

  task automatic power_up();
    longint restart, took;
    repeat (20) @(posedge clk);
    leave_reset(0, restart);
    wait_ready(restart, INIT_CYCLES + 200, took);
    check_start(0, 1'b1, restart, took);
    log_enable = 0;
  endtask

  // Tests
  task automatic test_init();
    power_up();
    if (sdram.init_state != 2)
      fail($sformatf("the SDRAM model did not accept the initialization (state %0d)", sdram.init_state));
    repeat (2000) @(negedge clk);
  endtask

  // Frames of small stripes in both buffers, then a partial tail near the top of buffer 1
  task automatic test_write();
    int lines [$];
    power_up();
    say("buffer 0: 60-line half-stripe, 12 frames");
    send_frames(0, 60, 0, frames_of(60) - 1, 100, 1, 0);
    say("buffer 1: 45-line half-stripe, 9 frames");
    send_frames(1, 45, 0, frames_of(45) - 1, 7000, 2, 0);
    say("buffer 1: last 6 frames of a 240,000-line half-stripe");
    send_frames(1, 240_000, frames_of(240_000) - 6, frames_of(240_000) - 1, 50_000, 3, 0);
    say("buffer 0: frames 700 to 705 of a 240,000-line half-stripe");
    send_frames(0, 240_000, 700, 705, 900, 4, 0);
    drain(5000);
    say($sformatf("%0d commits", commits_seen));

    say("read back every line written");
    for (int line = 0; line < 60; line++) lines.push_back(line);
    request_list(lines, 0);
    lines.delete();
    for (int line = 0; line < 45; line++) lines.push_back(line);
    request_list(lines, 1);
    lines.delete();
    for (int line = 239_969; line < 240_000; line++) lines.push_back(line);
    request_list(lines, 1);
    lines.delete();
    for (int line = 3778; line <= 3806; line++) lines.push_back(line);
    request_list(lines, 0);
    drain(5000);
    say($sformatf("%0d lines read", lines_seen));
  endtask

  // Lines across page and row boundaries, at the top of the address range and in request order
  task automatic test_lines();
    int lines [$];
    power_up();
    for (int line = 0; line < 260; line++) lines.push_back(line);
    for (int line = 30_100; line < 30_130; line++) lines.push_back(line);
    for (int line = 239_900; line < 240_000; line++) lines.push_back(line);
    for (int line = 246_700; line < 246_723; line++) lines.push_back(line);
    foreach (lines[index]) begin
      preload(0, lines[index], 1, 10);
      preload(1, lines[index], 1, 11);
    end
    say($sformatf("%0d lines from each buffer, back to back", lines.size()));
    request_list(lines, 0);
    request_list(lines, 1);
    drain(5000);
    lines.delete();
    say("lines alternating between the buffers, one a line time");
    paced = 1;
    for (int index = 0; index < 40; index++) begin
      bit taken;
      request_line(239_960 + index, index % 2, taken);
      repeat (LINE_INTERVAL - 1) @(negedge clk);
    end
    drain(5000);
    say($sformatf("%0d lines read", lines_seen));
  endtask

  // Frames every 1,476 cycles and a line every 256 cycles
  task automatic test_fullrate();
    longint start;
    int     interval;
    if (!$value$plusargs("frame_interval=%d", interval)) interval = FRAME_INTERVAL;
    power_up();
    preload(0, 0, 160, 20);
    start = cycle;
    paced = 1;
    say($sformatf("full rate: 20 frames into buffer 1, one every %0d cycles, and 115 lines from buffer 0", interval));
    fork
      send_frames(1, 240_000, 0, 19, 1, 21, interval);
      request_lines(0, 115, 0, LINE_INTERVAL);
    join
    drain(5000);
    say($sformatf("%0d cycles, %0d frames committed, %0d lines, worst line %0d cycles, worst frame take %0d cycles, longest stall %0d cycles, %0d REFRESH, worst REFRESH gap %0d",
                  cycle - start, commits_seen, lines_seen, line_latency_worst, frame_take_worst,
                  fs_stall_worst, refresh_count, refresh_worst));
    if (commits_seen != 20) fail($sformatf("%0d frames committed, expected 20", commits_seen));
    if (lines_seen != 115) fail($sformatf("%0d lines read, expected 115", lines_seen));
  endtask

  // Refresh spacing under a continuous read load, during writes and when idle
  task automatic test_refresh();
    power_up();
    preload(0, 0, 400, 30);
    say("65 lines back to back during full-rate writes");
    fork
      request_lines(0, 65, 0, 0);
      send_frames(1, 240_000, 0, 4, 1, 31, 0);
    join
    drain(10_000);
    say("idle for 20,000 cycles");
    repeat (20_000) @(negedge clk);
    say("200 lines back to back");
    request_lines(100, 200, 0, 0);
    drain(10_000);
    say($sformatf("%0d REFRESH, worst gap %0d cycles, %0d lines", refresh_count, refresh_worst, lines_seen));
  endtask

  // Rows must not age past the model's window over more than one full refresh cycle
  task automatic test_retention();
    realtime oldest;
    int      row;
    longint  target;
    power_up();
    preload(0, 0, 256, 40);
    send_frames(1, 240_000, 0, 39, 1, 41, 0);
    drain(20_000);
    target = longint'(34.0e6 / PERIOD);
    say($sformatf("lines back to back up to %0.1f ms, so that every refresh waits for the hard limit",
                  target * PERIOD / 1.0e6));
    while (cycle < target) request_lines(0, 256, 0, 0);
    drain(20_000);
    say("read back the frames written at the start");
    request_lines(0, 215, 1, 0);
    drain(20_000);
    loud = 1;
    oldest = 0;
    row = 0;
    for (int index = 0; index < 8192; index++)
      if ($realtime - sdram.last_refresh[index] > oldest) begin
        oldest = $realtime - sdram.last_refresh[index];
        row = index;
      end
    say($sformatf("%0d REFRESH, worst gap %0d cycles, oldest row %0d at %0.3f ms, %0d lines", refresh_count,
                  refresh_worst, row, oldest / 1.0e6, lines_seen));
    if (oldest > WINDOW)
      fail($sformatf("row %0d not refreshed for %0.3f ms, window %0.3f ms", row, oldest / 1.0e6, WINDOW / 1.0e6));
    if (refresh_count < 8192 + 8)
      fail($sformatf("only %0d REFRESH commands, so the window was not covered", refresh_count));
  endtask

  // Restarts with and without keep_content, cutting traffic at several points
  task automatic test_reset();
    longint restart, took;
    longint reads_before;
    int     cut;
    int     lines [$];
    power_up();
    send_frames(0, 60, 0, frames_of(60) - 1, 100, 1, 0);
    drain(5000);
    preload(1, 0, 200, 2);

    for (int round = 0; round < 12; round++) begin
      cut = 50 + 113 * round;
      fork
        request_lines(0, 200, 1, round % 2 == 0 ? LINE_INTERVAL : 0);
        send_frames(0, 240_000, 1000 + 4 * round, 1003 + 4 * round, 1000, 3 + round, 0);
        begin
          repeat (cut) @(negedge clk);
          enter_reset();
        end
      join
      say($sformatf("reset %0d cycles into traffic, %0d commits so far", cut, commits_seen));
      abandon();
      repeat (round % 3 == 0 ? 100 : 1 + round % 3) @(posedge clk);
      leave_reset(1, restart);
      wait_ready(restart, 1000, took);
      check_start(1, 1'b0, restart, took);
      log_enable = 0;
    end

    say("read back buffer 0 after the restarts that kept the content");
    for (int line = 0; line < 60; line++) lines.push_back(line);
    for (int line = 5397; line < 5655; line++) lines.push_back(line);
    request_list(lines, 0);
    drain(5000);
    if (planted("keep")) sdram.poke(word_address(0, 68 * 30 + 5), 32'hDEAD_BEEF);
    request_list(lines, 0);
    drain(5000);

    say("restart without keep_content, reset in the middle of a line read");
    fork
      request_list('{77}, 0);
      begin
        reads_before = read_commands;
        if (planted("reset-late")) drain(1000);
        else
          for (int waited = 0; waited < 1000 && read_commands < reads_before + 30; waited++) @(negedge clk);
        enter_reset();
      end
    join
    say($sformatf("banks open at the SDRAM at reset: %b", open_banks()));
    if (open_banks() == 0) fail("no row open when the reset was asserted in the line read");
    abandon();
    repeat (50) @(posedge clk);
    leave_reset(0, restart);
    wait_ready(restart, INIT_CYCLES + 200, took);
    check_start(0, 1'b0, restart, took);
    log_enable = 0;
    send_frames(0, 60, 0, 3, 100, 50, 0);
    drain(5000);
    lines.delete();
    for (int line = 0; line < 16; line++) lines.push_back(line);
    request_list(lines, 0);
    drain(5000);
    say($sformatf("%0d commits, %0d lines", commits_seen, lines_seen));
  endtask

  // Core stops
  // A stop halts the clock, asserts the reset 1 us later, as ctrl notices a stopped clock, and
  // restarts the clock after the outage. The reset is released 20 cycles after the restart.
  localparam int  QUIET_CLOSE  = 9;
  localparam int  REFRESH_GAP  = 452;
  localparam int  STEP_BACK    = 3;
  localparam int  FRAME_WORDS  = FRAME_BYTES / 4;
  localparam int  PAGE_WORDS   = 1024;

  int     tras_allowed = 0;
  longint stop_cycle;
  realtime stop_at;
  logic [3:0] stop_banks;
  int     stop_rows [4];
  realtime stop_opened [4];

  task automatic stop_core(input real outage);
    @(negedge clk);
    stop_cycle = cycle;
    stop_at = $realtime;
    clock_on = 0;
    #1000.0;
    rst = 1;
    halt = 1;
    log_enable = 0;

    // Withdraw the stream and line requests, which the core reset empties at their sources too.
    fs_valid = 0;
    fill_req = 0;
    stop_banks = open_banks();
    for (int bank = 0; bank < 4; bank++) begin
      stop_rows[bank] = sdram.open_row[bank];
      stop_opened[bank] = sdram.activate_time[bank];
    end

    // The stop plants move the real stop away from the one that the checks expect.
    if (planted("stop-shorter")) #(outage - 15.0e3);
    else if (planted("stop-longer")) #(outage + 21.0e3);
    else #(outage);
    clock_on = 1;
    repeat (20) @(posedge clk);
  endtask

  // Restart with the content kept and count the banks that the model finds open past tRAS max
  task automatic restart_after_stop(input real outage, input bit past_tras);
    longint restart, took;
    int     flags_before, flagged, expected_flags;
    flags_before = sdram.violation_count("tRAS max");
    abandon();
    leave_reset(1, restart);
    wait_ready(restart, 1000, took);
    check_start(1, 1'b0, restart, took);
    log_enable = 0;
    flagged = sdram.violation_count("tRAS max") - flags_before;
    expected_flags = past_tras ? $countones(stop_banks) : 0;
    say($sformatf("stop of %0.0f us, banks %b open, %0d flagged by the tRAS max check", outage / 1000.0,
                  stop_banks, flagged));
    if (flagged != expected_flags)
      fail($sformatf("tRAS max check flagged %0d banks after a stop of %0.0f us, expected %0d", flagged,
                     outage / 1000.0, expected_flags));
    tras_allowed += flagged;
  endtask

  // Check the open rows against the receiving buffer's resume point and the read buffer's line reads
  task automatic check_open_rows(input bit receiving, input int resume, input bit reading);
    int page, first_page, oldest_frame;
    for (int bank = 0; bank < 4; bank++) begin
      if (!stop_banks[bank]) continue;
      if (stop_age(bank) > REFRESH_GAP)
        fail($sformatf("bank %0d row %0d opened %0d cycles before the stop, limit %0d", bank, stop_rows[bank],
                       stop_age(bank), REFRESH_GAP));
      if (bank[1] == receiving) begin
        page = stop_rows[bank] * 2 + bank[0];
        first_page = FRAME_WORDS * resume / PAGE_WORDS;
        oldest_frame = page * PAGE_WORDS / FRAME_WORDS;
        say($sformatf("buffer %0d page %0d open, RESUME frame %0d in page %0d", receiving, page, resume,
                      first_page));
        if (page < first_page || oldest_frame < resume - STEP_BACK)
          fail($sformatf("buffer %0d page %0d open at the stop holds frame %0d, RESUME frame %0d is in page %0d",
                         receiving, page, oldest_frame, resume, first_page));
      end else begin
        say($sformatf("buffer %0d row %0d open, %0d lines outstanding, last READ %0d cycles before the stop",
                      bank[1], stop_rows[bank], lines_due.size(), stop_cycle - last_read_cycle));
        if (!reading || (lines_due.size() == 0 && stop_cycle - last_read_cycle > QUIET_CLOSE))
          fail($sformatf("buffer %0d row %0d open at the stop outside a line read, last READ %0d cycles before",
                         bank[1], stop_rows[bank], stop_cycle - last_read_cycle));
      end
    end
  endtask

  function automatic int stop_age(input int bank);
    return int'((stop_at - stop_opened[bank]) / PERIOD);
  endfunction

  // Invert the words of every receiving row that the stop held open past tRAS max
  task automatic lose_rows(input bit receiving);
    int unsigned address;
    int lost;
    lost = 0;
    for (int bank = 0; bank < 4; bank++)
      if (stop_banks[bank] && bank[1] == receiving)
        for (int column = 0; column < PAGE_WORDS; column++) begin
          address = {7'd0, receiving, 13'(stop_rows[bank]), bank[0], 10'(column)};
          if (expected.exists(address)) begin
            sdram.poke(address, ~expected[address]);
            lost++;
          end
        end
    say($sformatf("%0d written words of the open rows inverted as lost", lost));
  endtask

  typedef struct {
    int writes;
    int interval;
    bit reading;
    bit past_tras;
  } round_t;

  // Stops between transfers, in a stripe write, in line reads and in both at once
  task automatic test_outage();
    localparam int SEQ = 500;
    localparam int LAST_FRAME = 29;
    real long_stop, short_stop;
    int  first, resume, cut, writes_before, reads_before;
    int  lines [$];
    string reads;
    round_t rounds [$];

    if (!$value$plusargs("long_stop_us=%f", long_stop)) long_stop = 125.0;
    if (!$value$plusargs("short_stop_us=%f", short_stop)) short_stop = 100.0;
    long_stop *= 1000.0;
    short_stop *= 1000.0;
    power_up();
    send_frames(0, 60, 0, frames_of(60) - 1, 100, 1, 0);
    drain(5000);

    // stop between transfers
    request_list('{20}, 0);
    drain(1000);
    repeat (20) @(negedge clk);
    say("core stopped for 1 ms, 20 cycles after a line read");
    stop_core(1.0e6);
    if (stop_banks != 0)
      fail($sformatf("banks %b open at a stop between transfers", stop_banks));
    restart_after_stop(1.0e6, 1);
    for (int line = 0; line < 60; line++) lines.push_back(line);
    request_list(lines, 0);
    drain(5000);
    lines.delete();

    // stops in a stripe write to buffer 1, resent from RESUME less 3 frames after a long one
    preload(0, 100, 300, 61);
    rounds = '{'{150, FRAME_INTERVAL, 0, 1}, '{1900, 0, 0, 1}, '{1200, FRAME_INTERVAL, 0, 0},
               '{2500, FRAME_INTERVAL, 0, 1}, '{1700, FRAME_INTERVAL, 1, 1}};
    first = 0;
    resume_seq = SEQ;
    foreach (rounds[index]) begin
      writes_before = write_commands;
      reads = rounds[index].reading ? "with line reads from buffer 0" : "without line reads";
      say($sformatf("frames %0d to %0d into buffer 1 %s, stop after %0d WRITEs", first, LAST_FRAME, reads,
                    rounds[index].writes));
      fork
        send_frames(1, 240_000, first, LAST_FRAME, SEQ, 62, rounds[index].interval);
        if (rounds[index].reading) request_lines(100, 300, 0, LINE_INTERVAL);
        begin
          while (write_commands < writes_before + rounds[index].writes) @(negedge clk);
          stop_core(rounds[index].past_tras ? long_stop : short_stop);
        end
      join
      resume = resume_seq - SEQ;
      if (stop_banks[3:2] == 0) fail("no row of buffer 1 open at a stop in the stripe write");
      check_open_rows(1, resume, rounds[index].reading);
      if (rounds[index].past_tras) lose_rows(1);
      restart_after_stop(rounds[index].past_tras ? long_stop : short_stop, rounds[index].past_tras);
      first = rounds[index].past_tras && !planted("step-back") ? resume - STEP_BACK : resume;
      if (first < 0) first = 0;
      say($sformatf("RESUME frame %0d, resending from frame %0d", resume, first));
    end
    send_frames(1, 240_000, first, LAST_FRAME, SEQ, 62, 0);
    drain(5000);

    // stops in line reads, one inside a line and one between paced lines
    for (int round = 0; round < 2; round++) begin
      reads_before = read_commands;
      say($sformatf("line reads from buffer 0, stop %s", round == 0 ? "inside a line" : "between lines"));
      fork
        request_lines(100, 40, 0, LINE_INTERVAL);
        begin
          if (round == 0)
            while (read_commands < reads_before + 500) @(negedge clk);
          else begin
            cut = lines_seen;
            while (lines_seen == cut) @(negedge clk);
            repeat (20) @(negedge clk);
          end
          stop_core(long_stop);
        end
      join
      if (round == 0 && stop_banks[1:0] == 0) fail("no row of buffer 0 open at a stop inside a line read");
      if (round == 1 && stop_banks != 0) fail($sformatf("banks %b open at a stop between paced lines", stop_banks));
      check_open_rows(1, resume_seq - SEQ, 1);
      restart_after_stop(long_stop, 1);
    end

    say("read back buffer 1 frames 0 to 29 and buffer 0 lines 100 to 399");
    for (int line = 0; line <= (FRAME_BYTES * (LAST_FRAME + 1) - 1) / LINE_BYTES; line++) lines.push_back(line);
    request_list(lines, 1);
    lines.delete();
    for (int line = 100; line < 400; line++) lines.push_back(line);
    request_list(lines, 0);
    drain(20_000);
    say($sformatf("%0d commits, %0d lines read back, %0d banks flagged past tRAS max", commits_seen, lines_seen,
                  tras_allowed));
  endtask

  // Watchdog
  initial begin
    real limit_ms;
    if (!$value$plusargs("limit_ms=%f", limit_ms)) limit_ms = 5.0;
    #(limit_ms * 1.0e6);
    fail($sformatf("time-out after %0.1f ms", limit_ms));
    $display("tb: FAIL %s", test);
    $finish;
  end

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "none";
    if (!$value$plusargs("plant=%s", plant)) plant = "";
    say($sformatf("test %s%s", test, plant == "" ? "" : {" with planted fault ", plant}));
    case (test)
      "init":      test_init();
      "write":     test_write();
      "lines":     test_lines();
      "fullrate":  test_fullrate();
      "refresh":   test_refresh();
      "retention": test_retention();
      "reset":     test_reset();
      "outage":    test_outage();
      default:     fail($sformatf("unknown test '%s'", test));
    endcase
    repeat (20) @(negedge clk);
    loud = 1;
    sdram.report();
    if (tras_allowed > 0)
      say($sformatf("allow sdram tRAS max: %0d expected", tras_allowed));
    if (sdram.violation_count("tRAS max") != tras_allowed)
      fail($sformatf("SDRAM model flagged %0d banks past tRAS max, the stops explain %0d",
                     sdram.violation_count("tRAS max"), tras_allowed));
    if (sdram.error_count() - sdram.violation_count("tRAS max") != 0)
      fail($sformatf("SDRAM model counted %0d violations", sdram.error_count() - sdram.violation_count("tRAS max")));
    if (errors == 0) $display("tb: PASS %s", test);
    else $display("tb: FAIL %s, %0d errors", test, errors);
    $finish;
  end

endmodule

`default_nettype wire
