// Warp lane chain testbench

`default_nettype none
`timescale 1ns/1ps

module tb_lane_spec;

  localparam int LANES = 16;
  localparam int WORDS = 68;
  localparam int LINE_WORDS = 256;
  localparam int LINE_CYCLES = 256;
  localparam int MAX_LINES = 512;
  localparam int MAX_ERRORS = 8;
  localparam int STALL_BUDGET = 150;

  localparam int CHECK_FILL = 0;
  localparam int CHECK_CHAIN = 1;
  localparam int CHECK_LATENCY = 2;
  localparam int CHECK_DATA = 3;
  localparam int CHECK_DESC = 4;
  localparam int CHECK_RUN = 5;
  localparam int CHECKS = 6;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #4.167 clk = ~clk;

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // options
  string dir;
  string fault = "none";
  string fill_mode = "paced";
  string desc_mode = "random";
  int lines = 0;
  int seam = 0;
  int first = 0;
  int last = 0;
  int seed = 1;
  int stall_percent = 25;
  int line_base = 0;

  // vectors
  logic [31:0]  source_a [MAX_LINES * WORDS];
  logic [31:0]  source_b [MAX_LINES * WORDS];
  logic [233:0] desc_mem [MAX_LINES * LANES];
  logic [15:0]  expect_mem [MAX_LINES * LINE_WORDS];

  // check bookkeeping
  int errors [CHECKS];
  string check_name [CHECKS] = '{"fill", "chain", "latency", "data", "descriptor", "run"};

  function automatic void report(int check, string message);
    errors[check]++;
    if (errors[check] <= MAX_ERRORS)
      $display("tb: ERROR %s at cycle %0d: %s", check_name[check], cycle, message);
  endfunction

  function automatic int unsigned step(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // lane chain
  logic [2:0]  seam_log2;
  logic [17:0] stripe_lines;

  logic        bc_valid [2];
  logic [7:0]  bc_ring [2];
  logic [6:0]  bc_word [2];
  logic [31:0] bc_data [2];

  logic         desc_valid;
  logic [3:0]   desc_lane;
  logic [233:0] desc_bus;

  logic [LANES:0]        go;
  logic [LANES:0][17:0]  go_y;
  logic [LANES:0]        chain_valid;
  logic [LANES:0][15:0]  chain_data;
  logic [LANES:0][7:0]   chain_addr;

  for (genvar k = 0; k < LANES; k++) begin : lane
    warp_lane #(.LANE(k)) dut (
      .clk(clk),
      .rst(rst),
      .seam_log2(seam_log2),
      .stripe_lines(stripe_lines),
      .bc_valid(bc_valid[k / 8]),
      .bc_ring(bc_ring[k / 8]),
      .bc_word(bc_word[k / 8]),
      .bc_data(bc_data[k / 8]),
      .desc_valid(desc_valid),
      .desc_lane(desc_lane),
      .v_lx(desc_bus[233:202]),
      .g_lx(desc_bus[201:178]),
      .v_rx(desc_bus[177:146]),
      .g_rx(desc_bus[145:122]),
      .v_ly(desc_bus[121:90]),
      .g_ly(desc_bus[89:66]),
      .v_ry(desc_bus[65:34]),
      .g_ry(desc_bus[33:10]),
      .n0(desc_bus[9:0]),
      .line_go_in(go[k]),
      .line_y_in(go_y[k]),
      .line_go_out(go[k + 1]),
      .line_y_out(go_y[k + 1]),
      .chain_in_valid(chain_valid[k]),
      .chain_in_data(chain_data[k]),
      .chain_in_addr(chain_addr[k]),
      .chain_out_valid(chain_valid[k + 1]),
      .chain_out_data(chain_data[k + 1]),
      .chain_out_addr(chain_addr[k + 1])
    );
  end

  // Count the text lines of a vector file, so that a short file fails the run.
  function automatic int count_lines(string path);
    int handle;
    int count = 0;
    string text;
    handle = $fopen(path, "r");
    if (handle == 0) return -1;
    while ($fgets(text, handle) > 0) count++;
    $fclose(handle);
    return count;
  endfunction

  function automatic bit load(string name, int expected);
    int count = count_lines({dir, "/", name});
    if (count != expected) begin
      report(CHECK_RUN, $sformatf("%s/%s has %0d lines, expected %0d", dir, name, count, expected));
      return 0;
    end
    return 1;
  endfunction

  // fill and line state seen by the monitors
  int  fill_count [2];
  int  finished [2];
  int  word_next [2];
  bit  filling [2];
  int  line_started = -1;
  longint go_cycle [MAX_LINES];
  bit  desc_ready = 0;
  bit  timing_done = 0;
  longint go_first = -1;
  int  lane_starts [LANES];
  int  lane_descs [LANES];
  bit  sent [2];
  bit  abort = 0;

  // Paced policy: line L is sent once line L-65 has started, the smallest margin
  // that the compute rule allows. Ahead policy: line L is sent as soon as the
  // ring rule lets it.
  function automatic bit may_send(int line);
    if (line >= lines) return 0;
    if (fill_mode == "ahead")
      return line < finished[0] + 192 + (fault == "ringover" ? 1 : 0) &&
             line < finished[1] + 192 + (fault == "ringover" ? 1 : 0);
    return line <= first + 64 || line <= line_started + 65;
  endfunction

  function automatic logic [31:0] source_word(int channel, int line, int w);
    return channel == 0 ? source_a[line * WORDS + w] : source_b[line * WORDS + w];
  endfunction

  // broadcast one channel
  task automatic broadcast(int channel);
    int unsigned state = step(32'h9e37_79b9 ^ (seed * 4 + channel + 1));
    int line = 0;
    int stalls;
    int ahead = fill_mode == "ahead" ? 192 + (fault == "ringover" ? 1 : 0) : 65;
    int limit = last + ahead < lines ? last + ahead : lines;
    logic [31:0] word;
    while (line < limit && !abort) begin
      if (fault == "skipline" && channel == 0 && line == first + 70) line++;
      while (!may_send(line)) begin
        state = step(state);
        bc_valid[channel] <= 1'b0;
        bc_ring[channel] <= state[7:0];
        bc_word[channel] <= state[14:8];
        bc_data[channel] <= step(state);
        @(posedge clk);
        if (abort) break;
      end
      stalls = 0;
      for (int w = 0; w < WORDS; w++) begin
        state = step(state);
        while (int'(state % 100) < stall_percent && stalls < STALL_BUDGET) begin
          stalls++;
          bc_valid[channel] <= 1'b0;
          bc_ring[channel] <= state[15:8];
          bc_word[channel] <= state[22:16];
          bc_data[channel] <= step(state);
          @(posedge clk);
          state = step(state);
        end
        word = source_word(channel, line, w);
        if (fault == "stale" && line >= 256) word = source_word(channel, line - 256, w);
        if (fault == "broadcast" && channel == 0 && line == first + 40 && w == 20) word = ~word;
        bc_valid[channel] <= !abort;
        bc_ring[channel] <= 8'(line + line_base);
        bc_word[channel] <= w[6:0];
        bc_data[channel] <= word;
        @(posedge clk);
      end
      line++;
      if (abort) break;
    end
    bc_valid[channel] <= 1'b0;
    sent[channel] = 1;
  endtask

  // send the descriptors of one line
  task automatic send_descriptors(int line, inout int unsigned state);
    int order [LANES];
    int pick;
    int swap;
    for (int k = 0; k < LANES; k++) order[k] = k;
    for (int k = LANES - 1; k > 0; k--) begin
      state = step(state);
      pick = int'(state % (k + 1));
      swap = order[k];
      order[k] = order[pick];
      order[pick] = swap;
    end
    for (int k = 0; k < LANES; k++) begin
      state = step(state);
      if (state[0]) begin
        desc_valid <= 1'b0;
        desc_lane <= state[7:4];
        desc_bus <= 234'({8{step(state)}});
        @(posedge clk);
      end
      desc_valid <= !abort;
      desc_lane <= order[k][3:0];
      desc_bus <= desc_mem[line * LANES + order[k]];
      @(posedge clk);
    end
    state = step(state);
    desc_valid <= 1'b0;
    desc_lane <= state[3:0];
    desc_bus <= 234'({8{state}});
  endtask

  // Wait for the edge at which the monitors read the given cycle number. A
  // value driven after that edge is sampled by the lanes one cycle later.
  task automatic wait_cycle(longint target);
    if (cycle > target)
      report(CHECK_RUN, $sformatf("descriptor slot at cycle %0d already passed", target));
    while (cycle < target && !abort) @(posedge clk);
  endtask

  // Random timing sends line y+1 between 40 and 200 cycles after lane 0
  // starts line y. Late timing samples lane k's descriptor in the cycle before
  // lane k starts the line, early timing in the cycle after lane k started the
  // line before.
  task automatic descriptors();
    int unsigned state = step(32'h5bd1_e995 ^ seed);
    int wait_cycles;
    longint start;
    send_descriptors(first, state);
    desc_ready = 1;
    while (go_first < 0 && !abort) @(posedge clk);
    for (int y = first + 1; y <= last && !abort; y++) begin
      start = go_first + longint'(LINE_CYCLES) * (y - first);
      if (desc_mode == "random") begin
        wait_cycle(start - LINE_CYCLES + 1);
        state = step(state);
        wait_cycles = 40 + int'(state % 160);
        repeat (wait_cycles) @(posedge clk);
        send_descriptors(y, state);
      end else begin
        for (int k = 0; k < LANES; k++) begin
          if (desc_mode == "late")
            wait_cycle(start + 2 * k - 2 + (fault == "desclate" && y == first + 3 ? 1 : 0));
          else
            wait_cycle(start - LINE_CYCLES + 2 * k - (fault == "descearly" && y == first + 3 ? 1 : 0));
          if (abort) break;
          desc_valid <= 1'b1;
          desc_lane <= 4'(k);
          desc_bus <= desc_mem[y * LANES + k];
          @(posedge clk);
          state = step(state);
          desc_valid <= 1'b0;
          desc_lane <= state[7:4];
          desc_bus <= 234'({8{step(state)}});
        end
      end
    end
  endtask

  // line_go every 256 cycles
  task automatic line_timing();
    int unsigned state = step(32'h2545_f491 ^ seed);
    int need = first + 65 < lines ? first + 65 : lines;
    while (!(desc_ready && fill_count[0] >= need && fill_count[1] >= need) && !abort)
      @(posedge clk);
    repeat (16) @(posedge clk);
    go_first = cycle + 1;
    for (int y = first; y <= last && !abort; y++) begin
      go[0] <= fault != "noline";
      go_y[0] <= 18'(y + line_base);
      @(posedge clk);
      for (int c = 1; c < LINE_CYCLES && !abort; c++) begin
        state = step(state);
        go[0] <= 1'b0;
        go_y[0] <= state[17:0];
        @(posedge clk);
      end
    end
    timing_done = 1;
  endtask

  // fill monitor and fill rules
  always @(posedge clk) if (!rst) begin
    for (int c = 0; c < 2; c++) begin
      if (bc_valid[c]) begin
        if (bc_word[c] == 0) begin
          if (filling[c])
            report(CHECK_FILL, $sformatf("channel %0d line %0d restarted at word %0d",
                                         c, fill_count[c], word_next[c]));
          if (bc_ring[c] != 8'(fill_count[c] + line_base))
            report(CHECK_FILL, $sformatf("channel %0d sends ring %0d, line %0d is due",
                                         c, bc_ring[c], fill_count[c]));
          if (fill_count[c] >= finished[c] + 192)
            report(CHECK_FILL, $sformatf("ring rule: channel %0d line %0d starts with %0d lines finished",
                                         c, fill_count[c], finished[c]));
          filling[c] <= 1'b1;
        end else if (!filling[c] || bc_word[c] != 7'(word_next[c])) begin
          report(CHECK_FILL, $sformatf("channel %0d word %0d out of order", c, bc_word[c]));
        end
        word_next[c] <= bc_word[c] + 1;
        if (bc_word[c] == WORDS - 1) begin
          fill_count[c] <= fill_count[c] + 1;
          filling[c] <= 1'b0;
        end
      end
    end
    if (go[0]) begin
      int need;
      int line;
      line = int'(go_y[0]) - line_base;
      need = line + 65 < lines ? line + 65 : lines;
      if (line != line_started + 1 && !(line_started < 0 && line == first))
        report(CHECK_FILL, $sformatf("line_go for line %0d after line %0d", line, line_started));
      for (int c = 0; c < 2; c++)
        if (fill_count[c] < need)
          report(CHECK_FILL, $sformatf("compute rule: line %0d starts with channel %0d at %0d lines",
                                       line, c, fill_count[c]));
      if (line >= 0 && line < MAX_LINES)
        go_cycle[line] <= (fault == "latency" && line == first + 7) ? cycle - 1 : cycle;
      line_started <= line;
      if ((line - first) % 50 == 0)
        $display("tb: line %0d (line_y %0d) starts at cycle %0d, fill A %0d B %0d", line,
                 go_y[0], cycle, fill_count[0], fill_count[1]);
    end

    // last lane of each channel finishes a line with its word 15
    if (chain_valid[8] && chain_addr[8] == 8'd127) finished[0] <= finished[0] + 1;
    if (chain_valid[LANES] && chain_addr[LANES] == 8'd255) finished[1] <= finished[1] + 1;
  end

  // one descriptor per lane between two starts of that lane
  always @(posedge clk) if (!rst) begin
    for (int k = 0; k < LANES; k++) begin
      if (desc_valid && desc_lane == 4'(k)) begin
        if (go[k])
          report(CHECK_DESC, $sformatf("lane %0d descriptor in the cycle of its start", k));
        if (lane_descs[k] != lane_starts[k])
          report(CHECK_DESC, $sformatf("lane %0d second descriptor after %0d starts", k, lane_starts[k]));
        lane_descs[k] <= lane_descs[k] + 1;
      end
      if (go[k]) begin
        if (lane_descs[k] != lane_starts[k] + 1)
          report(CHECK_DESC, $sformatf("lane %0d starts line %0d after %0d descriptors",
                                       k, go_y[k], lane_descs[k]));
        lane_starts[k] <= lane_starts[k] + 1;
      end
    end
  end

  // Stop a run that never reaches its last line, so that a hang fails.
  always @(posedge clk) if (cycle == 2_000_000) begin
    report(CHECK_RUN, $sformatf("time-out with line %0d started, fill A %0d B %0d",
                                line_started, fill_count[0], fill_count[1]));
    $fatal(1, "tb: FAIL");
  end

  // chain end monitor
  int      words = 0;
  int      reset_words = 0;
  bit      dropped = 0;
  longint  last_word_cycle;
  int      latency_first = -1;
  int      latency_min = 1 << 30;
  int      latency_max = -1;
  bit      seen [LINE_WORDS];

  always @(posedge clk) if (!rst && chain_valid[LANES]) begin
    int line;
    int offset;
    int address;
    int latency;
    logic [15:0] expected;
    line = first + words / LINE_WORDS;
    offset = words % LINE_WORDS;
    address = int'(chain_addr[LANES]);
    if (fault == "duplicate" && words == 6 * LINE_WORDS + 50) address = int'(chain_addr[LANES]) - 16;
    if (fault == "gap" && words == 5 * LINE_WORDS + 100 && !dropped) begin
      dropped = 1;
    end else if (line_started < 0) begin
      report(CHECK_CHAIN, $sformatf("word at address %0d before the first line_go", address));
    end else if (line > last) begin
      report(CHECK_CHAIN, $sformatf("word at address %0d after the last line", address));
    end else begin
      if (offset == 0) begin
        for (int a = 0; a < LINE_WORDS; a++) seen[a] = 0;
        latency = int'(cycle - go_cycle[line]);
        if (latency_first < 0) latency_first = latency;
        if (latency < latency_min) latency_min = latency;
        if (latency > latency_max) latency_max = latency;
        if (latency != latency_first)
          report(CHECK_LATENCY, $sformatf("line %0d first word %0d cycles after line_go, line %0d took %0d",
                                          line, latency, first, latency_first));
      end else if (cycle != last_word_cycle + 1) begin
        report(CHECK_CHAIN, $sformatf("line %0d word %0d comes %0d cycles after word %0d",
                                      line, offset, cycle - last_word_cycle, offset - 1));
      end
      if (address != 16 * (offset % 16) + offset / 16)
        report(CHECK_CHAIN, $sformatf("line %0d word %0d has address %0d, expected %0d",
                                      line, offset, address, 16 * (offset % 16) + offset / 16));
      if (seen[address & 8'hff])
        report(CHECK_CHAIN, $sformatf("line %0d address %0d written twice", line, address));
      seen[address & 8'hff] = 1;
      expected = expect_mem[line * LINE_WORDS + (address & 8'hff)];
      if (fault == "expect" && line == first + 3 && (address & 8'hff) == 37) expected ^= 16'h0020;
      if (chain_data[LANES] !== expected)
        report(CHECK_DATA, $sformatf("line %0d address %0d (columns %0d to %0d) is %04h, expected %04h",
                                     line, address, 16 * address, 16 * address + 15,
                                     chain_data[LANES], expected));
      if (offset == LINE_WORDS - 1)
        for (int a = 0; a < LINE_WORDS; a++)
          if (!seen[a]) report(CHECK_CHAIN, $sformatf("line %0d address %0d missing", line, a));
      last_word_cycle = cycle;
      words++;
    end
  end

  // run one stripe, as the first or a later one without a reset between
  task automatic run_stripe(string path, int from, int to, string policy, int reset_line);
    int handle;
    int fields;
    longint deadline;
    bit loaded;

    // read the case parameters
    dir = path;
    lines = 0;
    handle = $fopen({dir, "/params.txt"}, "r");
    fields = handle == 0 ? 0 : $fscanf(handle, "%d %d", lines, seam);
    if (handle != 0) $fclose(handle);
    first = from;
    last = to < 0 ? lines - 1 : to;
    fill_mode = policy;
    $display("tb: stripe %s lines %0d to %0d of %0d at line_y %0d, B = %0d, fill %s, stall %0d %%, seed %0d, fault %s",
             dir, first, last, lines, line_base, 1 << seam, fill_mode, stall_percent, seed, fault);
    if (fields != 2 || lines < 1 || lines > MAX_LINES || first < 0 || last < first ||
        last >= lines || (fill_mode != "paced" && fill_mode != "ahead") ||
        (desc_mode != "random" && desc_mode != "late" && desc_mode != "early")) begin
      report(CHECK_RUN, $sformatf("bad parameters for %s", dir));
      return;
    end

    // load the vectors
    loaded = load("source_a.mem", lines * WORDS) && load("source_b.mem", lines * WORDS) &&
             load("desc.mem", lines * LANES) && load("expect.mem", lines * LINE_WORDS);
    if (!loaded) return;
    $readmemh({dir, "/source_a.mem"}, source_a, 0, lines * WORDS - 1);
    $readmemh({dir, "/source_b.mem"}, source_b, 0, lines * WORDS - 1);
    $readmemh({dir, "/desc.mem"}, desc_mem, 0, lines * LANES - 1);
    $readmemh({dir, "/expect.mem"}, expect_mem, 0, lines * LINE_WORDS - 1);

    // clear the bookkeeping while every bus is idle
    seam_log2 = 3'(seam + (fault == "seam" ? 1 : 0));
    stripe_lines = 18'(line_base + lines - (fault == "short_stripe" ? 1 : 0));
    for (int c = 0; c < 2; c++) begin
      fill_count[c] = 0;
      finished[c] = first;
      filling[c] = 0;
      word_next[c] = 0;
      sent[c] = 0;
    end
    line_started = -1;
    desc_ready = 0;
    timing_done = 0;
    go_first = -1;
    for (int k = 0; k < LANES; k++) begin
      lane_starts[k] = 0;
      lane_descs[k] = 0;
    end
    words = 0;
    dropped = 0;
    latency_first = -1;
    latency_min = 1 << 30;
    latency_max = -1;
    repeat (16) @(posedge clk);

    // run the stripe
    fork
      broadcast(0);
      broadcast(1);
      descriptors();
      line_timing();
    join_none

    // Stop the stripe with a reset 100 cycles into the given line, then check
    // that the chain stays quiet. Only the lines before it must be complete.
    if (reset_line >= 0) begin
      while (line_started < reset_line) @(posedge clk);
      repeat (100) @(posedge clk);
      abort = 1;
      repeat (2) @(posedge clk);
      rst <= fault != "noreset";
      repeat (8) @(posedge clk);
      rst <= 1'b0;
      line_started = -1;
      $display("tb: reset at cycle %0d after %0d words", cycle, words);
      reset_words = words;
      repeat (2 * LINE_CYCLES) @(posedge clk);
      abort = 0;
      if (reset_words < (reset_line - first) * LINE_WORDS ||
          reset_words > (reset_line - first + 1) * LINE_WORDS)
        report(CHECK_CHAIN, $sformatf("%0d words before the reset in line %0d", reset_words,
                                      reset_line));
    end else begin

      // wait for the last word
      deadline = 0;
      while (words < (last - first + 1) * LINE_WORDS && (deadline == 0 || cycle < deadline)) begin
        @(posedge clk);
        if (timing_done && deadline == 0) deadline = cycle + 8 * LINE_CYCLES;
      end
      repeat (2 * LINE_CYCLES) @(posedge clk);
      if (words != (last - first + 1) * LINE_WORDS)
        report(CHECK_CHAIN, $sformatf("%0d words at the chain end, expected %0d",
                                      words, (last - first + 1) * LINE_WORDS));
      if (line_started != last)
        report(CHECK_RUN, $sformatf("time-out with line %0d started", line_started));
      if (!(sent[0] && sent[1]))
        report(CHECK_RUN, $sformatf("broadcast not finished, channel A %0d lines, B %0d lines",
                                    fill_count[0], fill_count[1]));
    end

    // report each check
    $display("tb: check fill: %s, %0d errors, channel A %0d lines, B %0d lines",
             errors[CHECK_FILL] ? "FAIL" : "PASS", errors[CHECK_FILL], fill_count[0], fill_count[1]);
    $display("tb: check chain: %s, %0d errors, %0d words for lines %0d to %0d",
             errors[CHECK_CHAIN] ? "FAIL" : "PASS", errors[CHECK_CHAIN], words, first,
             reset_line >= 0 ? reset_line : last);
    if (latency_first < 0)
      $display("tb: check latency: %s, %0d errors, no line seen",
               errors[CHECK_LATENCY] ? "FAIL" : "PASS", errors[CHECK_LATENCY]);
    else
      $display("tb: check latency: %s, %0d errors, line_go to first word %0d to %0d cycles",
               errors[CHECK_LATENCY] ? "FAIL" : "PASS", errors[CHECK_LATENCY], latency_min,
               latency_max);
    $display("tb: check data: %s, %0d errors", errors[CHECK_DATA] ? "FAIL" : "PASS",
             errors[CHECK_DATA]);
    $display("tb: check descriptor: %s, %0d errors, %s timing",
             errors[CHECK_DESC] ? "FAIL" : "PASS", errors[CHECK_DESC], desc_mode);
  endtask

  initial begin
    int unsigned state;
    string path;
    string next;
    string policy = "paced";
    int from = 0;
    int to = -1;
    int reset_line = -1;

    // read the options
    if (!$value$plusargs("dir=%s", path)) path = "";
    if (!$value$plusargs("next=%s", next)) next = "";
    void'($value$plusargs("first=%d", from));
    void'($value$plusargs("last=%d", to));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("fill=%s", policy));
    void'($value$plusargs("desc=%s", desc_mode));
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("line_base=%d", line_base));
    void'($value$plusargs("reset_line=%d", reset_line));
    void'($value$plusargs("fault=%s", fault));

    // reset with idle buses
    state = step(32'h1234_5677 ^ seed);
    for (int c = 0; c < 2; c++) begin
      bc_valid[c] = 1'b0;
      bc_ring[c] = '0;
      bc_word[c] = '0;
      bc_data[c] = '0;
    end
    seam_log2 = '0;
    stripe_lines = '0;
    desc_valid = 1'b0;
    desc_lane = '0;
    desc_bus = '0;
    go[0] = 1'b0;
    go_y[0] = '0;
    chain_valid[0] = 1'b0;
    chain_data[0] = '0;
    chain_addr[0] = '0;
    repeat (10) @(posedge clk);
    rst <= 1'b0;
    repeat (10) @(posedge clk);

    // Drive noise on lane 0's chain input, whose valid stays low.
    fork
      forever begin
        @(posedge clk);
        state = step(state);
        chain_data[0] <= state[15:0];
        chain_addr[0] <= state[23:16];
      end
    join_none

    // Put one word on lane 0's chain input before any line, as a planted fault.
    if (fault == "stray") begin
      chain_valid[0] <= 1'b1;
      @(posedge clk);
      chain_valid[0] <= 1'b0;
    end

    // run the stripes
    run_stripe(path, from, to, policy, reset_line);
    if (next != "") run_stripe(next, 0, -1, "paced", -1);

    $display("tb: check run: %s, %0d errors", errors[CHECK_RUN] ? "FAIL" : "PASS", errors[CHECK_RUN]);
    if (errors.sum() == 0) begin
      $display("tb: PASS");
      $finish;
    end else begin
      $fatal(1, "tb: FAIL");
    end
  end

endmodule
