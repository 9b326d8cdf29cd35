// Line sequencer and modulator link testbench

`timescale 1ns / 1ps
`default_nettype none

module tb_line_seq #(
  parameter int LANE_LATENCY    = 27,
  parameter int LANE_READ_STAGE = 7,
  parameter int FILL_CYCLES     = 90
);

  localparam int CHAIN_LATENCY = LANE_LATENCY + 15;

  localparam real EDGE_PERIOD = 1000.0 / 240.0;
  localparam real CORE_PERIOD = 2.0 * EDGE_PERIOD;

  logic edge_clk = 1'b0;
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #(EDGE_PERIOD / 2.0) edge_clk = ~edge_clk;
  always @(posedge edge_clk) clk <= ~clk;

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // DUT ports
  logic         cmd_valid = 1'b0;
  logic [143:0] cmd_data = '0;
  logic         status_valid, status_ready;
  logic [80:0]  status_data;
  logic         trigger = 1'b0;
  logic         mod_ready = 1'b1;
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

  line_seq dut (
    .clk, .rst,
    .cmd_valid, .cmd_data,
    .status_valid, .status_ready, .status_data,
    .trigger, .mod_ready,
    .stripe_setup, .stripe_lines, .stripe_x0, .stripe_y0, .stripe_grid, .seam_log2,
    .blend_start, .blend_line, .blend_done,
    .fill_req, .fill_ready, .fill_line_a(fill_line[0]), .fill_line_b(fill_line[1]), .fill_buffer,
    .bc_line_done,
    .line_go, .line_y,
    .line_start, .link_stop,
    .shutter
  );

  mod_link link (
    .clk, .rst, .edge_clk, .gearbox_reset(rst),
    .chain_valid, .chain_data, .chain_addr,
    .line_start, .link_stop,
    .mod_data, .mod_frame, .mod_clock
  );

  int errors = 0;
  int checks = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("FAIL: %s (cycle %0d)", message, cycle);
  endfunction

  function automatic void check(logic condition, string message);
    checks++;
    if (!condition) fail(message);
  endfunction

  // status handshake, ready three cycles after valid
  int status_wait = 0;
  int ev_primed = 0, ev_started = 0, ev_ended = 0, ev_early = 0, ev_late = 0;
  logic last_exposed, last_underrun, last_modulator, last_abort;
  int last_underrun_line, last_lines_sent;
  int trigger_total;

  assign status_ready = status_wait == 3;

  always @(posedge clk) begin
    if (status_valid && status_wait < 3) status_wait <= status_wait + 1;
    else status_wait <= 0;
    if (status_valid && status_ready) begin
      if (status_data[80]) ev_primed++;
      if (status_data[79]) ev_started++;
      if (status_data[78]) begin
        ev_ended++;
        last_exposed       = status_data[75];
        last_underrun      = status_data[74];
        last_modulator     = status_data[73];
        last_abort         = status_data[72];
        last_underrun_line = int'(status_data[49:32]);
        last_lines_sent    = int'(status_data[67:50]);
      end
      if (status_data[77]) ev_early++;
      if (status_data[76]) ev_late++;
      trigger_total = int'(status_data[31:0]);
    end
  end

  // blender, descriptors done BLEND_CYCLES after each start
  localparam int BLEND_CYCLES = 120;
  longint blend_start_cycle [int];
  int blend_countdown = 0;

  assign blend_done = blend_countdown == 1;

  always @(posedge clk) begin
    if (blend_countdown > 0) blend_countdown <= blend_countdown - 1;
    if (blend_start) begin
      check(blend_countdown == 0, "blend_start while the blender is busy");
      blend_countdown <= BLEND_CYCLES;
      blend_start_cycle[int'(blend_line)] = cycle;
    end
  end

  // line_go times, as lane 0 sees them
  longint go_cycle [int];
  int go_count = 0;

  // lines finished by lane 7 (channel A) and lane 15 (channel B) at this cycle
  function automatic int finished(int channel);
    int count;
    count = 0;
    foreach (go_cycle[line])
      if (cycle >= go_cycle[line] + 2 * (8 * channel + 7) + LANE_READ_STAGE + 256) count++;
    return count;
  endfunction

  // SDRAM channels, two requests held, one line every FILL_CYCLES
  int filled [2];
  int requested [2];
  int stall_after [2];
  int queue_count [2];
  int served [2];
  int line_timer [2];
  int stripe_lines_now = 1;

  for (genvar channel = 0; channel < 2; channel++) begin : channels
    assign fill_ready[channel] = queue_count[channel] < 2;

    always @(posedge clk) begin
      automatic logic accept = fill_req[channel] && fill_ready[channel];
      automatic logic done = 1'b0;
      if (bc_line_done[channel]) filled[channel]++;
      if (accept) begin
        check(int'(fill_line[channel]) == requested[channel],
              $sformatf("channel %0d requests line %0d, expected %0d", channel, fill_line[channel],
                        requested[channel]));
        check(int'(fill_line[channel]) < finished(channel) + 192,
              $sformatf("channel %0d requests line %0d with %0d lines finished", channel,
                        fill_line[channel], finished(channel)));
        check(int'(fill_line[channel]) < stripe_lines_now,
              $sformatf("channel %0d requests line %0d past the stripe", channel, fill_line[channel]));
        requested[channel]++;
      end
      if (queue_count[channel] > 0 && served[channel] < stall_after[channel]) begin
        if (line_timer[channel] == FILL_CYCLES - 1) begin
          line_timer[channel] = 0;
          done = 1'b1;
          served[channel]++;
        end else begin
          line_timer[channel]++;
        end
      end
      bc_line_done[channel] <= done;
      queue_count[channel]  <= queue_count[channel] + int'(accept) - int'(done);
    end
  end

  // lanes: the chain delivers word m of lane k at go + CHAIN_LATENCY + k + 16m
  localparam int CHAIN_SLOTS = 1024;
  logic [16:0] chain_slot [CHAIN_SLOTS];
  logic [7:0]  chain_slot_addr [CHAIN_SLOTS];

  initial for (int slot = 0; slot < CHAIN_SLOTS; slot++) chain_slot[slot] = '0;

  always @(posedge clk) begin
    automatic int slot = int'(cycle % CHAIN_SLOTS);
    chain_valid <= chain_slot[slot][16];
    chain_data  <= chain_slot[slot][15:0];
    chain_addr  <= chain_slot_addr[slot];
    chain_slot[slot] = '0;
    if (line_go) begin
      int y;
      y = int'(line_y);
      check(!go_cycle.exists(y), $sformatf("line_go for line %0d twice", y));
      check(y == 0 || go_cycle.exists(y - 1), $sformatf("line_go for line %0d out of order", y));
      if (y > 0 && go_cycle.exists(y - 1) && ev_started > 0)
        check(cycle - go_cycle[y - 1] >= 256, $sformatf("line_go for line %0d only %0d cycles after the previous",
                                                       y, cycle - go_cycle[y - 1]));
      check(blend_start_cycle.exists(y) && blend_countdown <= 1,
            $sformatf("line %0d starts before its descriptors", y));
      if (y > 0 && ev_started > 0)
        check(blend_start_cycle.exists(y) && cycle - blend_start_cycle[y] >= 256,
              $sformatf("blend_start for line %0d only %0d cycles ahead", y, cycle - blend_start_cycle[y]));
      for (int channel = 0; channel < 2; channel++) begin
        automatic int need = y + 65 < stripe_lines_now ? y + 65 : stripe_lines_now;
        check(filled[channel] >= need, $sformatf("line %0d computed with channel %0d at %0d lines",
                                                 y, channel, filled[channel]));
      end
      go_cycle[y] = cycle;
      go_count++;
      for (int step = 0; step < 256; step++) begin
        automatic int lane = step % 16;
        automatic int word = step / 16;
        automatic int at = int'((cycle + CHAIN_LATENCY + step - 1) % CHAIN_SLOTS);
        chain_slot[at]      = {1'b1, 8'(y), 8'(16 * lane + word)};
        chain_slot_addr[at] = 8'(16 * lane + word);
      end
    end
  end

  // pins: every bit in the middle of its time
  int     line_count = 0;
  int     received [$];
  real    line_time [$];
  longint line_cycle [$];
  int     bit_index = 0;
  int     frame_run = 0;
  logic [5:0] history [$];
  int     word_errors = 0;
  real    shutter_rise [$];
  real    shutter_fall [$];
  logic   cut_allowed = 1'b0;

  always @(shutter) begin
    if (shutter) shutter_rise.push_back($realtime);
    else         shutter_fall.push_back($realtime);
  end

  always @(edge_clk) begin
    #(EDGE_PERIOD / 4.0);
    history.push_back({mod_clock, mod_frame, mod_data});
    if (history.size() > 1100) void'(history.pop_front());
    // a frame rise marks a line; decode the line 1024 bits later
    if (history.size() >= 2 && history[history.size() - 1][4] && !history[history.size() - 2][4]) begin
      line_time.push_back($realtime);
      line_cycle.push_back(cycle);
    end
  end

  // decode each line once all of its bits are in
  always @(edge_clk) begin
    #(EDGE_PERIOD / 4.0 + 0.01);
    if (line_time.size() > line_count && $realtime >= line_time[line_count] + 1022.5 * EDGE_PERIOD / 2.0) begin
      int first, line_index, bad;
      first = history.size() - 1024;
      line_index = -1;
      bad = 0;
      for (int c = 0; c < 256; c++) begin
        logic [15:0] word;
        for (int t = 0; t < 4; t++)
          for (int p = 0; p < 4; p++)
            word[15 - 4 * t - p] = history[first + 4 * c + t][p];
        if (c == 0) line_index = int'(word[15:8]);
        if (word !== {8'(line_index), 8'(c)}) bad++;
      end
      received.push_back(line_index);
      checks++;
      if (bad != 0 && cut_allowed) begin
        $display("seq: line %0d cut after %0d words", line_index, 256 - bad);
      end else if (bad != 0) begin
        word_errors++;
        fail($sformatf("received line %0d has %0d bad words", line_index, bad));
      end
      line_count++;
    end
  end

  // commands
  task automatic arm(int lines, int buffer);
    @(posedge clk);
    cmd_valid <= 1'b1;
    cmd_data  <= {2'd1, 1'(buffer), 18'(lines), 20'd0, 20'd0, 83'd6};
    stripe_lines_now = lines;
    @(posedge clk);
    cmd_valid <= 1'b0;
  endtask

  task automatic abort_stripe();
    @(posedge clk);
    cmd_valid <= 1'b1;
    cmd_data  <= {2'd2, 142'd0};
    @(posedge clk);
    cmd_valid <= 1'b0;
  endtask

  task automatic reset_stripe_model();
    go_cycle.delete();
    blend_start_cycle.delete();
    go_count = 0;
    for (int channel = 0; channel < 2; channel++) begin
      filled[channel] = 0;
      served[channel] = 0;
      requested[channel] = 0;
      queue_count[channel] <= 0;
      line_timer[channel] = 0;
      stall_after[channel] = 1 << 30;
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_event(ref int counter, input int target, input int limit, input string name);
    int waited;
    waited = 0;
    while (counter < target && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (counter < target) fail($sformatf("no %s event within %0d cycles", name, limit));
  endtask

  // trigger with its rise at a chosen time after a core edge
  real trigger_time;
  real sample_edge_time;

  task automatic fire(real offset);
    @(posedge clk);
    #(offset);
    trigger = 1'b1;
    trigger_time = $realtime;
    @(posedge clk);
    sample_edge_time = $realtime;
    #(CORE_PERIOD * 10.5);
    trigger = 1'b0;
  endtask

  // run one stripe from ARM to the end and check what the pins show
  real latencies [$];

  task automatic run_stripe(int lines, real offset, int stall_channel, int stall_line, output int sent);
    int lines_before, primed_before, ended_before, expected_sent;
    lines_before  = line_count;
    primed_before = ev_primed;
    ended_before  = ev_ended;
    reset_stripe_model();
    if (stall_channel >= 0) begin
      stall_after[stall_channel] = stall_line;
      // the channel catches up once the shutter has closed
      fork
        begin
          wait (ev_started > 0 && shutter);
          @(negedge shutter);
          stall_after[stall_channel] = 1 << 30;
        end
      join_none
    end
    arm(lines, 0);
    wait_event(ev_primed, primed_before + 1, 40000, "primed");
    check(go_count == 1, $sformatf("%0d lines computed while priming", go_count));
    check(go_cycle.exists(0) && cycle >= go_cycle[0] + CHAIN_LATENCY + 256,
          "ARMED before line 0 is in the line buffer");
    for (int channel = 0; channel < 2; channel++)
      check(filled[channel] >= (lines < 65 ? lines : 65), $sformatf("armed with channel %0d at %0d lines",
                                                                    channel, filled[channel]));
    check(shutter == 1'b0, "shutter open while armed");
    wait_cycles(37);
    fire(offset);
    wait_event(ev_ended, ended_before + 1, 256 * lines + 4000, "ended");
    wait_cycles(400);
    sent = line_count - lines_before;
    expected_sent = lines;
    if (stall_channel >= 0 && stall_line - 65 + 1 < lines) expected_sent = stall_line - 65 + 1;
    check(sent == expected_sent, $sformatf("%0d lines sent, expected %0d", sent, expected_sent));
    check(last_lines_sent == expected_sent, $sformatf("status reports %0d lines sent", last_lines_sent));
    for (int line = 0; line < sent; line++)
      check(received[lines_before + line] == (line % 256), $sformatf("line %0d arrived as %0d", line,
                                                                     received[lines_before + line]));
    // fixed latency from the sampling edge, back-to-back spacing
    if (sent > 0) begin
      latencies.push_back(line_time[lines_before] - sample_edge_time);
      $display("seq: trigger %.2f ns after an edge, first bit %.3f ns after the sampling edge (%.2f core cycles)",
               offset, line_time[lines_before] - sample_edge_time,
               (line_time[lines_before] - sample_edge_time) / CORE_PERIOD);
      for (int line = 1; line < sent; line++)
        check(line_cycle[lines_before + line] - line_cycle[lines_before + line - 1] == 256,
              $sformatf("line %0d starts %0d cycles after line %0d", line,
                        line_cycle[lines_before + line] - line_cycle[lines_before + line - 1], line - 1));
      // shutter rises with line 0 and falls after the last line
      check(shutter_rise.size() > 0 && line_time[lines_before] - shutter_rise[$] >= 0.0 &&
            line_time[lines_before] - shutter_rise[$] < CORE_PERIOD,
            $sformatf("shutter rise %.2f ns before line 0", line_time[lines_before] - shutter_rise[$]));
      check(shutter_fall.size() > 0 &&
            shutter_fall[$] - (line_time[lines_before + sent - 1] + 256.0 * CORE_PERIOD) >= -0.01 &&
            shutter_fall[$] - (line_time[lines_before + sent - 1] + 256.0 * CORE_PERIOD) < CORE_PERIOD,
            $sformatf("shutter fall %.2f ns after the end of the last line",
                      shutter_fall[$] - (line_time[lines_before + sent - 1] + 256.0 * CORE_PERIOD)));
    end
  endtask

  initial begin
    int sent, early_before, late_before;
    real spread;
    real offsets [5] = '{0.3, 2.1, 4.2, 6.3, 8.2};
    reset_stripe_model();
    repeat (10) @(posedge clk);
    rst <= 1'b0;
    repeat (10) @(posedge clk);

    $display("seq: stripes with triggers at five phases of the core cycle");
    for (int index = 0; index < 5; index++) begin
      run_stripe(70 + 20 * index, offsets[index], -1, 0, sent);
      check(!last_underrun && last_exposed, "stripe did not end as exposed without underrun");
    end
    spread = 0.0;
    foreach (latencies[index])
      if (latencies[index] - latencies[0] > spread || latencies[0] - latencies[index] > spread)
        spread = latencies[index] > latencies[0] ? latencies[index] - latencies[0] : latencies[0] - latencies[index];
    $display("seq: latency spread from the sampling edge %.3f ns", spread);
    // Five synchronizer, register, rise, edge and decision cycles, the chain
    // latency, four link cycles to the serializer edge, then one edge clock
    // period to D0. The 1 ps time step shortens the simulated periods a
    // little, so allow a quarter of a bit time.
    check(latencies[0] - (real'(CHAIN_LATENCY + 9) * CORE_PERIOD + EDGE_PERIOD + EDGE_PERIOD / 4.0) < 0.5 &&
          (real'(CHAIN_LATENCY + 9) * CORE_PERIOD + EDGE_PERIOD + EDGE_PERIOD / 4.0) - latencies[0] < 0.5,
          $sformatf("latency %.3f ns is not %0d core cycles plus one edge period", latencies[0],
                    CHAIN_LATENCY + 9));
    check(spread < 0.01, "latency from the sampling edge varies");

    $display("seq: trigger during priming");
    early_before = ev_early;
    reset_stripe_model();
    arm(40, 1);
    wait_cycles(600);
    fire(1.0);
    wait_event(ev_primed, ev_primed + 1, 40000, "primed");
    check(ev_early == early_before + 1, "trigger during priming not reported");
    check(ev_started == 5, "trigger during priming started an exposure");
    check(ev_primed == 6, "priming did not go on after the early trigger");
    wait_cycles(100);
    fire(3.0);
    wait_event(ev_ended, 6, 256 * 40 + 4000, "ended");
    wait_cycles(400);

    $display("seq: trigger while exposing is counted and ignored");
    late_before = ev_late;
    reset_stripe_model();
    arm(60, 0);
    wait_event(ev_primed, 7, 40000, "primed");
    fire(2.0);
    wait_cycles(3000);
    fire(5.0);
    wait_event(ev_ended, 7, 256 * 60 + 4000, "ended");
    wait_cycles(400);
    check(ev_late == late_before + 1, "trigger while exposing not reported");
    check(last_lines_sent == 60, "second trigger changed the stripe");

    $display("seq: underrun on a late line");
    run_stripe(200, 1.5, 1, 101, sent);
    check(last_underrun, "underrun not reported");
    check(last_underrun_line == 37, $sformatf("underrun at line %0d, expected 37", last_underrun_line));
    $display("seq: underrun at line %0d, %0d lines sent", last_underrun_line, sent);

    $display("seq: next stripe after the underrun runs normally");
    run_stripe(400, 7.0, -1, 0, sent);
    check(!last_underrun, "underrun after a normal stripe");

    $display("seq: abort while exposing");
    reset_stripe_model();
    arm(100, 0);
    wait_event(ev_primed, ev_primed + 1, 40000, "primed");
    fire(2.5);
    wait_cycles(256 * 10 + 100);
    cut_allowed = 1'b1;
    abort_stripe();
    wait_cycles(2);
    check(shutter == 1'b0, "shutter open after abort");
    wait_event(ev_ended, ev_ended + 1, 4000, "ended");
    check(last_abort && last_exposed, "abort not reported as an exposed stripe");
    sent = line_count;
    wait_cycles(1200);
    check(line_count == sent, "lines still sent after abort");
    cut_allowed = 1'b0;

    $display("seq: modulator not ready while exposing");
    reset_stripe_model();
    arm(100, 0);
    wait_event(ev_primed, ev_primed + 1, 40000, "primed");
    fire(2.5);
    wait_cycles(256 * 10 + 100);
    cut_allowed = 1'b1;
    mod_ready = 1'b0;
    wait_cycles(4);
    check(shutter == 1'b0, "shutter open after the modulator dropped ready");
    wait_event(ev_ended, ev_ended + 1, 4000, "ended");
    check(last_modulator && last_exposed, "modulator loss not reported");
    mod_ready = 1'b1;
    wait_cycles(400);
    cut_allowed = 1'b0;

    check(trigger_total == 13, $sformatf("trigger count %0d, expected 13", trigger_total));
    if (errors == 0) $display("PASS tb_line_seq: %0d checks, %0d lines received", checks, line_count);
    else             $display("FAIL tb_line_seq: %0d errors in %0d checks", errors, checks);
    $finish;
  end

  initial begin
    #50_000_000;
    $display("FAIL tb_line_seq: time-out");
    $finish;
  end

endmodule

`default_nettype wire
