// Modulator link testbench

`timescale 1ns / 1ps
`default_nettype none

module tb_mod_link #(
  parameter int LATENCY = 5,
  parameter int PATTERN_CYCLES = 6000,
  parameter int ACTIVE_LIMIT = 8
);

  localparam real EDGE_PERIOD = 1000.0 / 240.0;

  logic edge_clk = 1'b0;
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic gearbox_reset = 1'b1;

  // core clock divided from the edge clock, rising with it
  always #(EDGE_PERIOD / 2.0) edge_clk = ~edge_clk;
  always @(posedge edge_clk) clk <= ~clk;

  logic        chain_valid = 1'b0;
  logic [15:0] chain_data = '0;
  logic [7:0]  chain_addr = '0;
  logic        line_start = 1'b0;
  logic        link_stop = 1'b0;
  logic        pattern_on = 1'b0;
  logic [1:0]  pattern_select = 2'd0;
  logic        pattern_active;
  wire  [3:0]  mod_data;
  wire         mod_frame, mod_clock;

  mod_link dut (
    .clk, .rst, .edge_clk, .gearbox_reset,
    .chain_valid, .chain_data, .chain_addr,
    .line_start, .link_stop,
    .pattern_on, .pattern_select, .pattern_active,
    .mod_data, .mod_frame, .mod_clock
  );

  // receiver on the pins, used for the patterns only
  modulator_rx #(.NAME("receiver")) receiver (
    .clock_p (mod_clock), .clock_n (1'b0),
    .data_p (mod_data), .data_n (4'b0000),
    .frame_p (mod_frame), .frame_n (1'b0),
    .shutter (1'b0), .marker (1'b0),
    .ready ()
  );

  int errors = 0;
  int checks = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 10) $display("FAIL: %s", message);
  endtask

  // core cycle counter
  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // sample every pin in the middle of each bit
  localparam int MAX_BITS = 8192;
  logic [5:0] samples [MAX_BITS];
  longint     sample_cycle [MAX_BITS];
  int         sample_count = 0;
  logic       sampling = 1'b0;

  always @(edge_clk) begin
    #(EDGE_PERIOD / 4.0);
    if (sampling && sample_count < MAX_BITS) begin
      samples[sample_count]      = {mod_clock, mod_frame, mod_data};
      sample_cycle[sample_count] = cycle;
      sample_count++;
    end
  end

  // Serializer inputs of the data pairs and the frame pair, bit t of a nibble being D_t
  logic [3:0] serializer_inputs [5];

  always_comb begin
    serializer_inputs[0] = {dut.data_pairs[0].serializer.D3, dut.data_pairs[0].serializer.D2,
                            dut.data_pairs[0].serializer.D1, dut.data_pairs[0].serializer.D0};
    serializer_inputs[1] = {dut.data_pairs[1].serializer.D3, dut.data_pairs[1].serializer.D2,
                            dut.data_pairs[1].serializer.D1, dut.data_pairs[1].serializer.D0};
    serializer_inputs[2] = {dut.data_pairs[2].serializer.D3, dut.data_pairs[2].serializer.D2,
                            dut.data_pairs[2].serializer.D1, dut.data_pairs[2].serializer.D0};
    serializer_inputs[3] = {dut.data_pairs[3].serializer.D3, dut.data_pairs[3].serializer.D2,
                            dut.data_pairs[3].serializer.D1, dut.data_pairs[3].serializer.D0};
    serializer_inputs[4] = {dut.frame_serializer.D3, dut.frame_serializer.D2, dut.frame_serializer.D1,
                            dut.frame_serializer.D0};
  end

  // Record pattern_active and the serializer inputs in the middle of each core cycle
  logic       active_before = 1'b0;
  logic [3:0] inputs_before [5];
  logic [3:0] inputs_at_rise [5];
  logic [3:0] inputs_ahead_of_rise [5];
  logic [3:0] inputs_at_fall [5];
  longint     rise_cycle = -1;
  longint     fall_cycle = -1;
  int         active_rises = 0;

  initial for (int pair = 0; pair < 5; pair++) inputs_before[pair] = '0;

  always @(negedge clk) begin
    if (pattern_active === 1'b1 && active_before !== 1'b1) begin
      rise_cycle = cycle;
      active_rises++;
      inputs_at_rise = serializer_inputs;
      inputs_ahead_of_rise = inputs_before;
    end
    if (pattern_active !== 1'b1 && active_before === 1'b1) begin
      fall_cycle = cycle;
      inputs_at_fall = serializer_inputs;
    end
    active_before = pattern_active;
    inputs_before = serializer_inputs;
  end

  // First nibble of each pair, which is seed bits 0 to 3
  function automatic logic [3:0] first_nibble(input int select, input int pair);
    logic [3:0] short_seeds [5];
    logic [3:0] long_seeds [5];
    short_seeds = '{4'hF, 4'h5, 4'hA, 4'h2, 4'hB};
    long_seeds  = '{4'hF, 4'h0, 4'h7, 4'hF, 4'h6};
    if (select >= 2) return pair < 4 ? 4'b0011 : 4'b0000;
    return select == 1 ? long_seeds[pair] : short_seeds[pair];
  endfunction

  // check the pins at every bit for a number of core cycles
  task automatic expect_idle(input int cycles, input string label);
    int busy_bits;
    busy_bits = 0;
    repeat (2 * cycles) begin
      @(edge_clk);
      #(EDGE_PERIOD / 4.0);
      if (mod_data !== 4'b0000 || mod_frame !== 1'b0) busy_bits++;
    end
    checks++;
    if (busy_bits != 0) fail($sformatf("%s: pairs not idle at %0d of %0d bits", label, busy_bits, 4 * cycles));
  endtask

  task automatic start_pattern(input int select);
    longint on_cycle;
    receiver.check_pattern(select == 0 ? receiver.PATTERN_PRBS7 : select == 1 ? receiver.PATTERN_PRBS31
                                                                       : receiver.PATTERN_ALIGNMENT);
    active_rises = 0;
    @(posedge clk);
    pattern_select <= 2'(select);
    pattern_on <= 1'b1;
    on_cycle = cycle + 1;
    repeat (ACTIVE_LIMIT + 2) @(posedge clk);

    // pattern_active rises with the first pattern nibble at the serializer inputs
    checks++;
    if (rise_cycle < on_cycle || rise_cycle - on_cycle > ACTIVE_LIMIT)
      fail($sformatf("pattern %0d: pattern_active rose %0d cycles after pattern_on", select, rise_cycle - on_cycle));
    else $display("mod_link: pattern %0d, pattern_active rose %0d core cycles after pattern_on", select,
                  rise_cycle - on_cycle);
    for (int pair = 0; pair < 5; pair++) begin
      checks++;
      if (inputs_ahead_of_rise[pair] !== 4'b0000)
        fail($sformatf("pattern %0d pair %0d: inputs %b in the cycle before pattern_active", select, pair,
                       inputs_ahead_of_rise[pair]));
      if (pair < 4 || select < 2) begin
        checks++;
        if (inputs_at_rise[pair] !== first_nibble(select, pair))
          fail($sformatf("pattern %0d pair %0d: first nibble D3..D0 %b with pattern_active, expected %b", select,
                         pair, inputs_at_rise[pair], first_nibble(select, pair)));
      end
    end
  endtask

  task automatic stop_pattern(input int select);
    longint off_cycle;
    receiver.check_pattern(receiver.PATTERN_OFF);
    @(posedge clk);
    pattern_on <= 1'b0;
    off_cycle = cycle + 1;
    repeat (ACTIVE_LIMIT + 2) @(posedge clk);
    checks++;
    if (fall_cycle < off_cycle || fall_cycle - off_cycle > ACTIVE_LIMIT || active_rises != 1)
      fail($sformatf("pattern %0d: pattern_active fell %0d cycles after pattern_on, %0d rises", select,
                     fall_cycle - off_cycle, active_rises));
    for (int pair = 0; pair < 5; pair++) begin
      checks++;
      if (inputs_at_fall[pair] !== 4'b0000)
        fail($sformatf("pattern %0d pair %0d: inputs %b once pattern_active fell", select, pair, inputs_at_fall[pair]));
    end
    repeat (LATENCY) @(posedge clk);
    expect_idle(100, $sformatf("after pattern %0d", select));
  endtask

  // every pair checked for the whole run, with errors only where planted
  task automatic check_counts(input int select, input int flipped, input longint least_bits);
    for (int pair = 0; pair < 5; pair++) begin
      checks++;
      if (receiver.pattern_bits[pair] < least_bits || receiver.pattern_errors[pair] != (pair == flipped)
          || receiver.seed_errors[pair] != 0 || receiver.relocks[pair] != 0)
        fail($sformatf("pattern %0d pair %0d: %0d bits, %0d errors (%0d expected), %0d seed errors, %0d relocks",
                       select, pair, receiver.pattern_bits[pair], receiver.pattern_errors[pair], pair == flipped,
                       receiver.seed_errors[pair], receiver.relocks[pair]));
    end
  endtask

  task automatic run_pattern(input int select, input int flipped);
    $display("mod_link: pattern %0d for %0d core cycles%s", select, PATTERN_CYCLES,
             flipped >= 0 ? $sformatf(", one bit flipped on pair %0d", flipped) : "");
    start_pattern(select);
    repeat (PATTERN_CYCLES / 2) @(posedge clk);
    if (flipped >= 0) receiver.flip_next_bit(flipped);
    repeat (PATTERN_CYCLES / 2) @(posedge clk);
    check_counts(select, flipped, 4 * (PATTERN_CYCLES - 40));
    receiver.pattern_report();
    stop_pattern(select);
  endtask

  // expected lines, word a holds columns 16a to 16a+15, column 16a in bit 15
  logic [15:0] lines [4][256];

  task automatic write_line(int line);
    // end-of-chain order: lane k word m at step k + 16m, address 16k + m
    for (int step = 0; step < 256; step++) begin
      int lane, word;
      lane = step % 16;
      word = step / 16;
      @(posedge clk);
      chain_valid <= 1'b1;
      chain_addr  <= 8'(16 * lane + word);
      chain_data  <= lines[line][16 * lane + word];
    end
    @(posedge clk);
    chain_valid <= 1'b0;
  endtask

  // record each line start as the DUT sees it
  longint starts_seen [$];
  always @(posedge clk) if (line_start) starts_seen.push_back(cycle);

  // decode the line that starts at sample index first
  task automatic check_line(int line, int first);
    int bad;
    bad = 0;
    for (int c = 0; c < 256; c++)
      for (int t = 0; t < 4; t++) begin
        int index;
        logic frame_expected;
        index = first + 4 * c + t;
        for (int p = 0; p < 4; p++) begin
          int column;
          logic expected;
          column   = 16 * c + 4 * t + p;
          expected = lines[line][column / 16][15 - column % 16];
          checks++;
          if (samples[index][p] !== expected) begin
            bad++;
            if (bad <= 3) fail($sformatf("line %0d column %0d pair %0d: got %b, expected %b",
                                         line, column, p, samples[index][p], expected));
          end
        end
        frame_expected = c == 0;
        checks++;
        if (samples[index][4] !== frame_expected) begin
          bad++;
          if (bad <= 3) fail($sformatf("line %0d cycle %0d bit %0d: frame %b", line, c, t, samples[index][4]));
        end
      end
    if (bad > 3) fail($sformatf("line %0d: %0d bit errors in all", line, bad));
  endtask

  int     edge_errors [5];
  longint edge_bits [5];

  initial begin
    int starts [$];
    for (int line = 0; line < 4; line++)
      for (int word = 0; word < 256; word++)
        lines[line][word] = 16'($urandom);
    // a marker pattern: column 0 only in line 3
    for (int word = 0; word < 256; word++) lines[3][word] = '0;
    lines[3][0] = 16'h8000;

    receiver.compare_enable = 0;
    repeat (8) @(posedge clk);
    gearbox_reset <= 1'b0;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (4) @(posedge clk);

    // patterns, each for at least 10,000 edge cycles
    run_pattern(0, -1);
    run_pattern(1, 2);
    run_pattern(2, 4);
    run_pattern(3, -1);

    // An edge reset stops the serializers and the forwarded clock, so the receiver misses the bits of those
    // cycles. Every pair must then lose its place, relock by itself and see no error afterwards.
    $display("mod_link: edge reset during pattern 0");
    start_pattern(0);
    repeat (500) @(posedge clk);
    gearbox_reset <= 1'b1;
    repeat (8) @(posedge clk);
    gearbox_reset <= 1'b0;
    repeat (200) @(posedge clk);
    for (int pair = 0; pair < 5; pair++) begin
      checks++;
      if (receiver.relocks[pair] < 1 || receiver.pattern_errors[pair] == 0)
        fail($sformatf("edge reset pair %0d: %0d relocks, %0d errors", pair, receiver.relocks[pair],
                       receiver.pattern_errors[pair]));
      edge_errors[pair] = receiver.pattern_errors[pair];
      edge_bits[pair] = receiver.pattern_bits[pair];
    end
    repeat (PATTERN_CYCLES) @(posedge clk);
    for (int pair = 0; pair < 5; pair++) begin
      checks++;
      if (receiver.pattern_errors[pair] != edge_errors[pair]
          || receiver.pattern_bits[pair] - edge_bits[pair] < 4 * (PATTERN_CYCLES - 40))
        fail($sformatf("edge reset pair %0d: %0d errors over %0d bits after the relock", pair,
                       receiver.pattern_errors[pair] - edge_errors[pair], receiver.pattern_bits[pair] - edge_bits[pair]));
    end
    receiver.pattern_report();
    stop_pattern(0);

    // A core reset stops the pattern although pattern_on stays high, and a new rise is needed to start again.
    $display("mod_link: core reset during pattern 1");
    start_pattern(1);
    repeat (500) @(posedge clk);
    receiver.check_pattern(receiver.PATTERN_OFF);
    rst <= 1'b1;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (2) @(posedge clk);
    checks++;
    if (pattern_active !== 1'b0) fail("pattern_active high after a core reset");
    repeat (LATENCY) @(posedge clk);
    expect_idle(200, "core reset with pattern_on high");
    checks++;
    if (pattern_active !== 1'b0) fail("pattern_active rose again without a new pattern_on rise");
    @(posedge clk);
    pattern_on <= 1'b0;
    repeat (20) @(posedge clk);
    run_pattern(1, -1);

    $display("mod_link: writing line 0 into the idle write bank");
    write_line(0);
    repeat (20) @(posedge clk);
    sampling = 1'b1;
    repeat (8) @(posedge clk);

    // line 0 is sent while line 1 arrives, and so on, back to back
    $display("mod_link: sending four lines back to back");
    @(posedge clk);
    line_start <= 1'b1;
    for (int line = 0; line < 4; line++)
      for (int step = 0; step < 256; step++) begin
        @(posedge clk);
        line_start  <= step == 255 && line < 3;
        chain_valid <= line < 3;
        chain_addr  <= 8'(16 * (step % 16) + step / 16);
        chain_data  <= line < 3 ? lines[line + 1][16 * (step % 16) + step / 16] : 16'h0;
      end
    @(posedge clk);
    chain_valid <= 1'b0;
    repeat (300) @(posedge clk);
    sampling = 1'b0;

    // find the line starts on the frame pair
    for (int index = 1; index < sample_count; index++)
      if (samples[index][4] && !samples[index - 1][4]) starts.push_back(index);

    $display("mod_link: %0d bits sampled, %0d line starts", sample_count, starts.size());
    if (starts.size() != 4) fail($sformatf("%0d line starts, expected 4", starts.size()));

    // word alignment, spacing and latency
    foreach (starts[line]) begin
      if (starts[line] % 4 != starts[0] % 4) fail($sformatf("line %0d starts off the word boundary", line));
      if (line > 0 && starts[line] - starts[line - 1] != 1024)
        fail($sformatf("line %0d starts %0d bits after line %0d", line, starts[line] - starts[line - 1], line - 1));
      if (line < 4) check_line(line, starts[line]);
    end
    if (starts.size() > 0)
      $display("mod_link: first bit of line 0 in core cycle %0d after line_start (cycle %0d)",
               sample_cycle[starts[0]] - starts_seen[0], starts_seen[0]);
    if (starts.size() > 0 && sample_cycle[starts[0]] - starts_seen[0] != LATENCY)
      fail($sformatf("latency %0d core cycles, expected %0d", sample_cycle[starts[0]] - starts_seen[0], LATENCY));

    // clock pattern 1010 from the first bit of each word, idle data zero
    for (int index = 0; index < sample_count; index++) begin
      checks++;
      if (samples[index][5] !== ((index - starts[0]) % 2 == 0))
        fail($sformatf("clock pair wrong at bit %0d", index));
    end
    for (int index = starts[3] + 1024; index < sample_count; index++)
      if (samples[index][4:0] !== 5'd0) begin
        fail($sformatf("link not idle at bit %0d after the last line", index));
        break;
      end
    for (int index = 0; index < starts[0]; index++)
      if (samples[index][4:0] !== 5'd0) begin
        fail($sformatf("link not idle at bit %0d before the first line", index));
        break;
      end

    checks++;
    if (receiver.error_count() != 0) begin
      receiver.report();
      fail($sformatf("%0d receiver errors, %0d of them pattern start or seed errors", receiver.error_count(),
                     receiver.violation_count("pattern")));
    end

    if (errors == 0) $display("PASS tb_mod_link: %0d checks", checks);
    else             $display("FAIL tb_mod_link: %0d errors", errors);
    $finish;
  end

  initial begin
    #10_000_000;
    $display("FAIL tb_mod_link: time-out");
    $finish;
  end

endmodule

`default_nettype wire
