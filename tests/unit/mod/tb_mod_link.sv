// Modulator link testbench

`timescale 1ns / 1ps
`default_nettype none

module tb_mod_link #(
  parameter int LATENCY = 5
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
  wire  [3:0]  mod_data;
  wire         mod_frame, mod_clock;

  mod_link dut (
    .clk, .rst, .edge_clk, .gearbox_reset,
    .chain_valid, .chain_data, .chain_addr,
    .line_start, .link_stop,
    .mod_data, .mod_frame, .mod_clock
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

  initial begin
    int starts [$];
    for (int line = 0; line < 4; line++)
      for (int word = 0; word < 256; word++)
        lines[line][word] = 16'($urandom);
    // a marker pattern: column 0 only in line 3
    for (int word = 0; word < 256; word++) lines[3][word] = '0;
    lines[3][0] = 16'h8000;

    repeat (8) @(posedge clk);
    gearbox_reset <= 1'b0;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (4) @(posedge clk);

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

    if (errors == 0) $display("PASS tb_mod_link: %0d checks", checks);
    else             $display("FAIL tb_mod_link: %0d errors", errors);
    $finish;
  end

  initial begin
    #2_000_000;
    $display("FAIL tb_mod_link: time-out");
    $finish;
  end

endmodule

`default_nettype wire
