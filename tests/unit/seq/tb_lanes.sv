// Sequencer with the sixteen lanes and the modulator link

`timescale 1ns / 1ps
`default_nettype none

module tb_lanes #(
  parameter int LINES = 300
);

  localparam real EDGE_PERIOD = 1000.0 / 240.0;

  logic edge_clk = 1'b0;
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #(EDGE_PERIOD / 2.0) edge_clk = ~edge_clk;
  always @(posedge edge_clk) clk <= ~clk;

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  logic         cmd_valid = 1'b0;
  logic [143:0] cmd_data = '0;
  logic         status_valid;
  logic [80:0]  status_data;
  logic         trigger = 1'b0;
  logic         stripe_setup, blend_start, blend_done;
  logic [17:0]  stripe_lines, blend_line;
  logic [19:0]  stripe_x0, stripe_y0;
  logic [82:0]  stripe_grid;
  logic [2:0]   seam_log2;
  logic [1:0]   fill_req, fill_ready, bc_line_done;
  logic [17:0]  fill_line [2];
  logic         fill_buffer;
  logic         line_go, line_start, link_stop, shutter;
  logic [17:0]  line_y;
  logic         chain_valid;
  logic [15:0]  chain_data;
  logic [7:0]   chain_addr;
  wire  [3:0]   mod_data;
  wire          mod_frame, mod_clock;

  line_seq sequencer (
    .clk, .rst,
    .cmd_valid, .cmd_data,
    .status_valid, .status_ready(1'b1), .status_data,
    .trigger, .mod_ready(1'b1),
    .stripe_setup, .stripe_lines, .stripe_x0, .stripe_y0, .stripe_grid, .seam_log2,
    .blend_start, .blend_line, .blend_done,
    .fill_req, .fill_ready, .fill_line_a(fill_line[0]), .fill_line_b(fill_line[1]), .fill_buffer,
    .bc_line_done,
    .line_go, .line_y,
    .line_start, .link_stop,
    .shutter
  );

  // broadcast of both channels
  logic [1:0]  bc_valid;
  logic [15:0] bc_ring;
  logic [13:0] bc_word;
  logic [63:0] bc_data;

  // descriptors, zero displacement
  logic       desc_valid = 1'b0;
  logic [3:0] desc_lane = '0;

  lanes16 lanes (
    .clk, .rst,
    .seam_log2, .stripe_lines,
    .bc_valid, .bc_ring, .bc_word, .bc_data,
    .desc_valid, .desc_lane,
    .v_lx(32'd0), .v_rx(32'd0), .g_lx(24'd0), .g_rx(24'd0),
    .v_ly(32'd0), .v_ry(32'd0), .g_ly(24'd0), .g_ry(24'd0),
    .n0(10'd256),
    .line_go, .line_y,
    .word_valid(chain_valid), .word_data(chain_data), .word_addr(chain_addr)
  );

  mod_link link (
    .clk, .rst, .edge_clk, .gearbox_reset(rst),
    .chain_valid, .chain_data, .chain_addr,
    .line_start, .link_stop,
    .mod_data, .mod_frame, .mod_clock
  );

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("FAIL: %s (cycle %0d)", message, cycle);
  endfunction

  // Check the ring counts at every lane read. A line counts as finished only
  // after the channel's last lane has read it at the block RAM, and a line is
  // read only when its window is filled.
  int ring_reads = 0;

  for (genvar lane = 0; lane < 16; lane++) begin : ring_checks
    localparam int CHANNEL = lane / 8;

    function automatic void check_line(string stage, int line);
      int finished, filled, need;
      finished = int'(sequencer.finished[CHANNEL]);
      filled   = int'(sequencer.filled[CHANNEL]);
      need     = line + 65 < int'(stripe_lines) ? line + 65 : int'(stripe_lines);
      ring_reads++;
      if (finished > line)
        fail($sformatf("lane %0d reads line %0d at stage %s with %0d lines finished", lane, line,
                       stage, finished));
      if (filled < need)
        fail($sformatf("lane %0d reads line %0d at stage %s with %0d lines filled", lane, line,
                       stage, filled));
    endfunction

    always @(posedge clk) if (!rst) begin
      if (lanes.gen_lane[lane].warp.valid[7]) check_line("7", lanes.gen_lane[lane].warp.read_line);
      if (lanes.gen_lane[lane].warp.fetch_valid) check_line("8", lanes.gen_lane[lane].warp.fetch_line);
    end
  end

  // source word w of a half-stripe line
  function automatic logic [31:0] source_word(int channel, int line, int word);
    return {8'(line), 8'(word * 7 + channel), 8'(line * 3 + word), 8'hA5 ^ 8'(word)};
  endfunction

  // pixel of output column x on line y, with zero displacement
  function automatic logic output_pixel(int line, int column);
    int channel, local_column;
    channel      = column / 2048;
    local_column = column % 2048 + 64;
    return source_word(channel, line, local_column / 32)[31 - local_column % 32];
  endfunction

  // channels: two requests held, one word a cycle
  for (genvar channel = 0; channel < 2; channel++) begin : channels
    int queue [$];
    int held = 0;
    int word = -1;
    int line = 0;
    logic done_next = 1'b0;

    assign fill_ready[channel] = held < 2;

    always @(posedge clk) begin
      automatic logic accept = fill_req[channel] && fill_ready[channel];
      automatic logic finished = 1'b0;
      bc_valid[channel]     <= 1'b0;
      bc_line_done[channel] <= done_next;
      done_next = 1'b0;
      if (accept) queue.push_back(int'(fill_line[channel]));
      if (word < 0 && queue.size() > 0) begin
        line = queue[0];
        word = 0;
      end
      if (word >= 0) begin
        bc_valid[channel]           <= 1'b1;
        bc_ring[8 * channel +: 8]   <= 8'(line);
        bc_word[7 * channel +: 7]   <= 7'(word);
        bc_data[32 * channel +: 32] <= source_word(channel, line, word);
        word++;
        if (word == 68) begin
          word = -1;
          void'(queue.pop_front());
          done_next = 1'b1;
          finished = 1'b1;
        end
      end
      held <= held + int'(accept) - int'(finished);
    end
  end

  // blender: descriptors after lane 15 has started the previous line
  initial begin
    blend_done = 1'b0;
    forever begin
      @(posedge clk);
      if (blend_start) begin
        repeat (40) @(posedge clk);
        for (int lane = 0; lane < 16; lane++) begin
          desc_valid <= 1'b1;
          desc_lane  <= 4'(lane);
          @(posedge clk);
        end
        desc_valid <= 1'b0;
        blend_done <= 1'b1;
        @(posedge clk);
        blend_done <= 1'b0;
      end
    end
  end

  // pins
  logic [5:0] history [$];
  int line_count = 0;
  int bad_lines = 0;
  real line_time [$];

  always @(edge_clk) begin
    #(EDGE_PERIOD / 4.0);
    history.push_back({mod_clock, mod_frame, mod_data});
    if (history.size() > 1100) void'(history.pop_front());
    if (history.size() >= 2 && history[history.size() - 1][4] && !history[history.size() - 2][4])
      line_time.push_back($realtime);
    if (line_time.size() > line_count && $realtime >= line_time[line_count] + 1022.5 * EDGE_PERIOD / 2.0) begin
      int first, bad;
      first = history.size() - 1024;
      bad = 0;
      for (int c = 0; c < 256; c++)
        for (int t = 0; t < 4; t++)
          for (int p = 0; p < 4; p++)
            if (history[first + 4 * c + t][p] !== output_pixel(line_count, 16 * c + 4 * t + p)) bad++;
      if (bad != 0) begin
        bad_lines++;
        fail($sformatf("line %0d has %0d wrong pixels", line_count, bad));
      end
      line_count++;
    end
  end

  logic primed = 1'b0, ended = 1'b0;
  always @(posedge clk) if (status_valid) begin
    if (status_data[80]) primed = 1'b1;
    if (status_data[78]) ended = 1'b1;
  end

  initial begin
    repeat (10) @(posedge clk);
    rst <= 1'b0;
    repeat (10) @(posedge clk);
    $display("lanes: arming a stripe of %0d lines", LINES);
    cmd_valid <= 1'b1;
    cmd_data  <= {2'd1, 1'b0, 18'(LINES), 20'd0, 20'd0, 83'd6};
    @(posedge clk);
    cmd_valid <= 1'b0;
    wait (primed);
    $display("lanes: armed at cycle %0d", cycle);
    repeat (50) @(posedge clk);
    #1.3 trigger = 1'b1;
    repeat (20) @(posedge clk);
    trigger = 1'b0;
    wait (ended);
    repeat (600) @(posedge clk);
    $display("lanes: %0d lines received, %0d with wrong pixels", line_count, bad_lines);
    $display("lanes: %0d lane reads checked against the ring counts", ring_reads);
    if (ring_reads < LINES * 16 * 256) fail($sformatf("only %0d lane reads checked", ring_reads));
    if (line_count != LINES) fail($sformatf("%0d lines received, expected %0d", line_count, LINES));
    if (errors == 0) $display("PASS tb_lanes: %0d lines through the real lanes", line_count);
    else             $display("FAIL tb_lanes: %0d errors", errors);
    $finish;
  end

  initial begin
    #20_000_000;
    $display("FAIL tb_lanes: time-out");
    $finish;
  end

endmodule

`default_nettype wire
