// Control unit testbench

`timescale 1ns / 1ps
`default_nettype none

module tb_ctl_unit;

  import eth_pkg::*;

  logic clk = 1'b0;
  logic core_clk = 1'b0;
  logic rst = 1'b1;
  logic core_rst = 1'b1;

  always #8.333 clk = ~clk;
  always #4.1667 core_clk = ~core_clk;

  // register bus
  logic        reg_req = 1'b0, reg_we = 1'b0, reg_peek = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [1:0]  reg_status;

  // link registers
  logic        lr_req, lr_we, lr_ack;
  logic [15:0] lr_addr;
  logic [31:0] lr_wdata, lr_rdata;
  logic [1:0]  lr_status;
  logic        open_stripe, close_stripe, resume_rewind, clear_counters, stripe_open;
  logic [31:0] stripe_number;
  logic [1:0][31:0] seq_start;
  logic [47:0] mac_address;
  logic [1:0][31:0] resume, expect_seq, max_ahead, last_seq;
  logic [1:0]  ahead_seen, last_accepted, frame_accepted, frame_lost;
  logic [1:0]  ev_valid = '0, ev_ready;
  logic [1:0][EVENT_WIDTH-1:0] ev_data = '0;
  logic [1:0]  cfg_valid, cfg_ready;
  logic [1:0][CONFIG_WIDTH-1:0] cfg_data;
  logic [1:0]  resume_valid = '0;
  logic [1:0][31:0] resume_seq = '0;
  logic [1:0]  link_rx_reset = '0;
  logic [1:0]  qualified = 2'b11;
  logic [8:0]  event_bits;

  // fitter
  logic [4:0]  nx, ny;
  logic [19:0] origin_x, origin_y;
  logic [14:0] pitch_x, pitch_y;
  logic [2:0]  seam_log2;
  logic [31:0] margin_x, margin_y;
  logic [10:0] fid_min, fid_count;
  logic [15:0] resid_limit;
  logic        fit_start, fit_clear;
  logic        fit_busy = 1'b0, fit_done = 1'b0;
  logic [1:0]  fit_status = 2'd2;

  // supervisor
  logic        core_running = 1'b1, row_outage = 1'b0, long_outage = 1'b0;
  logic [5:0]  failure = '0;
  logic        failure_clear, set_underrun, set_modulator, force_shutter_low, led_test;
  logic [5:0]  failure_clear_mask;
  logic        mod_ready = 1'b1;

  // core side
  logic         seq_cmd_valid, wr_buffer;
  logic [143:0] seq_cmd;
  logic         seq_status_valid = 1'b0, seq_status_ready;
  logic [80:0]  seq_status = '0;

  // bring-up registers and their core side
  logic [1:0]       test_running, test_start_command, channel_start;
  logic             pattern_running, pattern_start_command, pattern_stop_command;
  logic [1:0]       channel_running = '0;
  logic [1:0][1:0]  channel_result = '0, channel_phase = '0;
  logic [1:0][24:0] channel_address = '0;
  logic [1:0][31:0] channel_expected = '0, channel_read = '0;
  logic             pattern_on, pattern_active = 1'b0;
  logic [1:0]       pattern_select;
  logic [1:0]       delay_loadn, delay_move, delay_direction;

  // page decode of the register bus
  logic        ctl_req, bringup_req, ctl_ack, bringup_ack;
  logic [31:0] ctl_rdata, bringup_rdata;
  logic [1:0]  ctl_status, bringup_status;

  assign ctl_req     = reg_req && reg_addr[15:8] == 8'h00;
  assign bringup_req = reg_req && reg_addr[15:8] == 8'h01;
  assign reg_ack     = ctl_ack || bringup_ack;
  assign reg_rdata   = bringup_ack ? bringup_rdata : ctl_rdata;
  assign reg_status  = bringup_ack ? bringup_status : ctl_status;

  ctl_unit dut (
    .clk, .rst,
    .reg_req(ctl_req), .reg_we, .reg_peek, .reg_addr, .reg_wdata, .reg_ack(ctl_ack), .reg_rdata(ctl_rdata),
    .reg_status(ctl_status),
    .lr_req, .lr_we, .lr_addr, .lr_wdata, .lr_ack, .lr_rdata, .lr_status,
    .open_stripe, .close_stripe, .resume_rewind, .clear_counters, .stripe_open, .stripe_number,
    .seq_start, .mac_address,
    .resume, .expect_seq, .max_ahead, .ahead_seen, .last_accepted, .last_seq,
    .resume_valid, .resume_seq,
    .link_cfg_valid(cfg_valid), .link_cfg_ready(cfg_ready), .link_rx_reset,
    .qualified, .event_bits,
    .nx, .ny, .origin_x, .origin_y, .pitch_x, .pitch_y, .seam_log2, .margin_x, .margin_y,
    .fid_min, .resid_limit, .fid_count,
    .fit_start, .fit_clear, .fit_busy, .fit_done, .fit_status,
    .fit_reason(3'd0), .fit_column(5'd0), .fit_row(5'd0), .fit_detail(32'd0), .fit_cycles(32'd0),
    .core_running, .row_outage, .long_outage, .outage_time(32'd0), .failure,
    .failure_clear, .failure_clear_mask, .set_underrun, .set_modulator,
    .force_shutter_low, .led_test, .shutter_enable(1'b1),
    .test_running, .pattern_running, .test_start_command, .pattern_start_command, .pattern_stop_command,
    .mod_ready,
    .core_clk, .core_rst,
    .seq_cmd_valid, .seq_cmd, .wr_buffer,
    .seq_status_valid, .seq_status_ready, .seq_status
  );

  bringup_regs bringup (
    .clk, .rst,
    .reg_req(bringup_req), .reg_we, .reg_addr, .reg_wdata, .reg_ack(bringup_ack), .reg_rdata(bringup_rdata),
    .reg_status(bringup_status),
    .core_running, .test_start_command, .pattern_start_command, .pattern_stop_command,
    .test_running, .pattern_running,
    .delay_loadn, .delay_move, .delay_direction, .delay_cflag(2'b00), .frame_passed(2'b00), .frame_failed(2'b00),
    .core_clk, .channel_rst({core_rst, core_rst}), .channel_start, .channel_running, .channel_result,
    .channel_phase, .channel_address, .channel_expected, .channel_read,
    .mod_rst(core_rst), .pattern_on, .pattern_select, .pattern_active
  );

  // revision words as the ROM holds them
  logic [31:0] revision_word;
  logic        revision_address = 1'b0;

  revision_rom revision_copy (.clk, .addr(revision_address), .data(revision_word));

  link_regs links (
    .clk, .rst,
    .reg_req(lr_req), .reg_we(lr_we), .reg_addr(lr_addr), .reg_wdata(lr_wdata),
    .reg_ack(lr_ack), .reg_rdata(lr_rdata), .reg_status(lr_status),
    .open_stripe, .close_stripe, .resume_rewind, .row_outage, .clear_counters, .stripe_open, .stripe_number,
    .seq_start, .mac_address,
    .qualified, .phy_status('0),
    .ev_valid, .ev_ready, .ev_data,
    .cfg_valid, .cfg_ready, .cfg_data,
    .resume_valid, .resume_seq,
    .resume, .expect_seq, .max_ahead, .ahead_seen, .last_accepted, .last_seq,
    .frame_accepted, .frame_lost, .frame_passed(), .frame_failed()
  );

  int errors = 0;
  int checks = 0;

  function automatic void check(logic condition, string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 30) $display("FAIL: %s (time %0t)", message, $time);
    end
  endfunction

  // rx side of each link: a handshake that is busy for four cycles per word
  logic [1:0] cfg_hold = '0;
  int cfg_busy [2] = '{0, 0};
  logic [1:0][CONFIG_WIDTH-1:0] rx_config;
  int opens_seen [2] = '{0, 0};

  for (genvar link = 0; link < 2; link++) begin : rx_links
    assign cfg_ready[link] = !cfg_hold[link] && cfg_busy[link] == 0;
    always @(posedge clk) begin
      if (cfg_busy[link] > 0) cfg_busy[link] <= cfg_busy[link] - 1;
      if (cfg_valid[link] && cfg_ready[link]) begin
        cfg_busy[link] <= 4;
        // a word that opens a new stripe must carry its expected number
        // fields: load 113, expected number 112:81, open 80, stripe 79:48
        if (cfg_data[link][80] && (!rx_config[link][80] || cfg_data[link][79:48] != rx_config[link][79:48]))
          check(cfg_data[link][113], $sformatf("link %0d opened without a load of EXPECT", link));
        if (cfg_data[link][80]) opens_seen[link]++;
        rx_config[link] <= cfg_data[link];
      end
    end
  end

  // register bus master
  task automatic bus(input logic write, input logic [15:0] address, input logic [31:0] data,
                     input logic peek, output logic [31:0] value, output logic [1:0] status);
    @(posedge clk);
    reg_req   <= 1'b1;
    reg_we    <= write;
    reg_peek  <= peek;
    reg_addr  <= address;
    reg_wdata <= data;
    do @(posedge clk); while (!reg_ack);
    value  = reg_rdata;
    status = reg_status;
    reg_req <= 1'b0;
  endtask

  task automatic write_reg(input logic [15:0] address, input logic [31:0] data, output logic [1:0] status);
    logic [31:0] value;
    bus(1'b1, address, data, 1'b0, value, status);
  endtask

  task automatic read_reg(input logic [15:0] address, output logic [31:0] value);
    logic [1:0] status;
    bus(1'b0, address, '0, 1'b0, value, status);
  endtask

  task automatic command(input int bit_index, input int expect_reason, input string name);
    logic [1:0] status;
    logic [31:0] reason;
    write_reg(16'h0002, 32'(1) << bit_index, status);
    if (expect_reason == 0) begin
      check(status == 2'd0, $sformatf("%s answered status %0d", name, status));
    end else begin
      check(status == 2'd3, $sformatf("%s not refused (status %0d)", name, status));
      read_reg(16'h0006, reason);
      check(reason == 32'(expect_reason), $sformatf("%s refused with reason %0d, expected %0d", name,
                                                    reason, expect_reason));
    end
  endtask

  localparam int FIT_START = 0, OPEN = 1, ARM = 2, ABORT = 3, CLOSE = 4, CLEAR_COUNTERS = 5, CLEAR_EVENTS = 6;

  task automatic command_bits(input logic [10:0] bits, input int expect_reason, input string name);
    logic [1:0] status;
    logic [31:0] reason;
    write_reg(16'h0002, 32'(bits), status);
    if (expect_reason == 0) begin
      check(status == 2'd0, $sformatf("%s answered status %0d", name, status));
    end else begin
      check(status == 2'd3, $sformatf("%s not refused (status %0d)", name, status));
      read_reg(16'h0006, reason);
      check(reason == 32'(expect_reason), $sformatf("%s refused with reason %0d, expected %0d", name,
                                                    reason, expect_reason));
    end
  endtask

  // addresses in the bring-up page that hold no register
  localparam logic [15:0] unlisted [9] = '{16'h0102, 16'h010F, 16'h0115, 16'h0117, 16'h011D, 16'h0121,
                                           16'h012F, 16'h0132, 16'h01FF};

  task automatic wait_delay(int port);
    logic [31:0] value;
    for (int tries = 0; tries < 100; tries++) begin
      read_reg(16'h0130 + 16'(port), value);
      if (!value[9]) return;
    end
    check(1'b0, $sformatf("RX_DELAY of port %0d stays busy", port));
  endtask

  task automatic expect_state(int buffer, int code, string what);
    logic [31:0] state;
    repeat (4) @(posedge clk);
    read_reg(16'h0003, state);
    check(state[4 * buffer +: 3] == 3'(code), $sformatf("%s: buffer %0d state %0d, expected %0d",
                                                         what, buffer, state[4 * buffer +: 3], code));
  endtask

  task automatic wait_state(int buffer, int code, int limit, string what);
    logic [31:0] state;
    for (int tries = 0; tries < limit; tries++) begin
      read_reg(16'h0003, state);
      if (state[4 * buffer +: 3] == 3'(code)) return;
    end
    check(1'b0, $sformatf("%s: buffer %0d never reached state %0d (now %0d)", what, buffer, code,
                          state[4 * buffer +: 3]));
  endtask

  // rx events and commits
  task automatic rx_event(int link, event_code_t code, logic last, int number, int expect_after);
    @(posedge clk);
    ev_valid[link] <= 1'b1;
    ev_data[link]  <= {code, last, 1'b1, 32'(number), 32'(expect_after)};
    @(posedge clk);
    ev_valid[link] <= 1'b0;
  endtask

  task automatic accept(int link, int number, logic last = 1'b0);
    rx_event(link, EV_ACCEPTED, last, number, number + 1);
  endtask

  task automatic commit(int link, int number);
    @(posedge clk);
    resume_valid[link] <= 1'b1;
    resume_seq[link]   <= 32'(number);
    @(posedge clk);
    resume_valid[link] <= 1'b0;
  endtask

  task automatic check_link(int link, int resume_value, int expect_value, string what);
    logic [31:0] value;
    read_reg(16'h0030 + 16'(16 * link), value);
    check(value == 32'(resume_value), $sformatf("%s: link %0d RESUME %0d, expected %0d", what, link, value,
                                                resume_value));
    read_reg(16'h0031 + 16'(16 * link), value);
    check(value == 32'(expect_value), $sformatf("%s: link %0d EXPECT %0d, expected %0d", what, link, value,
                                                expect_value));
  endtask

  task automatic check_ahead(int link, int max_value, string what);
    logic [31:0] value;
    read_reg(16'h003C + 16'(16 * link), value);
    check(value == 32'(max_value), $sformatf("%s: link %0d MAX_AHEAD %0h, expected %0h", what, link, value,
                                             max_value));
  endtask

  // A core outage as the supervisor reports it: core_running low, then the
  // 100 us pulse and, for a long one, the 30 ms pulse after a given gap.
  task automatic core_outage(bit row, bit long, int long_after = 8);
    core_running = 1'b0;
    repeat (8) @(posedge clk);
    if (row && long && long_after < 0) begin
      long_outage = 1'b1;
      repeat (-long_after) @(posedge clk);
      long_outage = 1'b0;
    end
    if (row) begin
      row_outage = 1'b1;
      @(posedge clk);
      row_outage = 1'b0;
    end
    if (long && !(row && long_after < 0)) begin
      repeat (long_after) @(posedge clk);
      long_outage = 1'b1;
      @(posedge clk);
      long_outage = 1'b0;
    end
    repeat (8) @(posedge clk);
    core_running = 1'b1;
  endtask

  // the reload that rx asks for once the core crossing leaves reset
  task automatic reload(int link, int expect_value, string what);
    rx_event(link, EV_RELOAD, 1'b0, 0, 0);
    repeat (10) @(posedge clk);
    check(rx_config[link][113] && rx_config[link][112:81] == 32'(expect_value),
          $sformatf("%s: link %0d reloaded EXPECT with %0h, expected %0h", what, link, rx_config[link][112:81],
                    expect_value));
    rx_event(link, EV_LOADED, 1'b0, 0, expect_value);
  endtask

  // sequencer in the core: records commands, sends status words
  int arm_commands = 0, abort_commands = 0;
  logic last_arm_buffer;
  logic [17:0] last_arm_lines;

  always @(posedge core_clk)
    if (seq_cmd_valid) begin
      if (seq_cmd[143:142] == 2'd1) begin
        arm_commands++;
        last_arm_buffer = seq_cmd[141];
        last_arm_lines  = seq_cmd[140:123];
      end
      if (seq_cmd[143:142] == 2'd2) abort_commands++;
    end

  task automatic core_status(logic primed, logic started, logic ended, logic exposed, logic underrun,
                             int underrun_line = 0, int trigger_count = 0);
    @(posedge core_clk);
    seq_status_valid <= 1'b1;
    seq_status       <= {primed, started, ended, 1'b0, 1'b0, exposed, underrun, 1'b0, 1'b0, 1'b0, 3'd0,
                         18'd0, 18'(underrun_line), 32'(trigger_count)};
    do @(posedge core_clk); while (!seq_status_ready);
    seq_status_valid <= 1'b0;
    repeat (20) @(posedge clk);
  endtask

  // a whole stripe of three frames per link
  task automatic receive_stripe(int start_a, int start_b);
    for (int frame = 0; frame < 3; frame++) begin
      accept(0, start_a + frame, frame == 2);
      accept(1, start_b + frame, frame == 2);
    end
    repeat (10) @(posedge clk);
    for (int frame = 0; frame < 3; frame++) begin
      commit(0, start_a + frame);
      commit(1, start_b + frame);
    end
  endtask


  // SDRAM channel tests in the core: run for test_length cycles, then pass or
  // fail at the given word
  int          test_length [2] = '{300, 300};
  bit          test_fails [2] = '{0, 0};
  int          test_left [2] = '{0, 0};
  int          test_starts [2] = '{0, 0};
  logic [24:0] fail_address = {1'b1, 13'h1234, 1'b1, 10'h2AB};

  for (genvar channel = 0; channel < 2; channel++) begin : channel_tests
    always @(posedge core_clk)
      if (core_rst) begin
        channel_running[channel] <= 1'b0;
        channel_result[channel]  <= 2'd0;
        channel_phase[channel]   <= 2'd0;
      end else if (channel_start[channel]) begin
        test_starts[channel]++;
        channel_running[channel] <= 1'b1;
        channel_result[channel]  <= 2'd1;
        channel_phase[channel]   <= 2'd0;
        test_left[channel]       <= test_length[channel];
      end else if (channel_running[channel]) begin
        test_left[channel]     <= test_left[channel] - 1;
        channel_phase[channel] <= 2'(3 - 4 * test_left[channel] / (test_length[channel] + 1));
        if (test_left[channel] == 1) begin
          channel_running[channel] <= 1'b0;
          channel_result[channel]  <= test_fails[channel] ? 2'd3 : 2'd2;
          if (test_fails[channel]) begin
            channel_phase[channel]    <= 2'd2;
            channel_address[channel]  <= fail_address;
            channel_expected[channel] <= 32'hA5A5_5A5A;
            channel_read[channel]     <= 32'hA5A5_5A4A;
          end
        end
      end
  end

  // modulator link: the pattern shows two core cycles after pattern_on
  logic pattern_on_seen;

  always @(posedge core_clk)
    if (core_rst) begin
      pattern_on_seen <= 1'b0;
      pattern_active  <= 1'b0;
    end else begin
      pattern_on_seen <= pattern_on;
      pattern_active  <= pattern_on_seen && pattern_on;
    end

  // the shutter enable is forced low whenever the link shows the pattern
  always @(posedge clk)
    if (!rst && pattern_active && !force_shutter_low)
      check(1'b0, "the link shows the pattern while the shutter enable is free");

  // receive delay pulses
  int delay_pulses = 0;

  always @(posedge clk)
    if (bringup.step_later[0] || bringup.step_earlier[0] || bringup.reload[0]) delay_pulses++;

  // A register access timed in ctrl cycles from the request to the answer.
  task automatic timed(input logic write, input logic [15:0] address, input logic [31:0] data, output int cycles,
                       output logic [31:0] value, output logic [1:0] status);
    @(posedge clk);
    reg_req   <= 1'b1;
    reg_we    <= write;
    reg_peek  <= 1'b0;
    reg_addr  <= address;
    reg_wdata <= data;
    cycles = 0;
    do begin
      @(posedge clk);
      cycles++;
    end while (!reg_ack);
    value  = reg_rdata;
    status = reg_status;
    reg_req <= 1'b0;
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] want, input string what);
    logic [31:0] value;
    read_reg(address, value);
    check(value == want, $sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h", what, address, value, want));
  endtask

  task automatic wait_test(int channel, logic [2:0] state, string what);
    logic [31:0] value;
    for (int tries = 0; tries < 200; tries++) begin
      read_reg(16'h0110 + 16'(8 * channel), value);
      if (value[2:0] == state) return;
    end
    check(1'b0, $sformatf("%s: test state of channel %0d is %0d, expected %0d", what, channel, value[2:0], state));
  endtask

  localparam int SDRAM_TEST_A = 7, SDRAM_TEST_B = 8, PATTERN_START = 9, PATTERN_STOP = 10;

  initial begin
    logic [1:0]  status;
    logic [31:0] value;

    repeat (5) @(posedge clk);
    rst <= 1'b0;
    repeat (5) @(posedge core_clk);
    core_rst <= 1'b0;
    repeat (20) @(posedge clk);

    $display("ctl: registers");
    read_reg(16'h0000, value);
    check(value == 32'h4C444931, "ID");
    read_reg(16'h0001, value);
    check(value == 32'h00001014, $sformatf("BUILD %h", value));
    bus(1'b0, 16'h001C, '0, 1'b0, value, status);
    check(status == 2'd1, "unmapped address not answered with status 1");
    fit_busy = 1'b1;
    write_reg(16'h0010, 32'd3, status);
    check(status == 2'd2, "grid write during a fit not answered busy");
    fit_busy = 1'b0;
    write_reg(16'h0024, 32'd100, status);
    write_reg(16'h0025, 32'd200, status);
    write_reg(16'h0012, 32'd1000, status);
    write_reg(16'h0013, 32'd0, status);
    write_reg(16'h0022, 32'd1000, status);
    write_reg(16'h0021, 32'd3000, status);
    write_reg(16'h0016, 32'd6, status);
    read_reg(16'h0012, value);
    check(value == 32'd1000, "ORIGIN_X readback");

    $display("ctl: OPEN takes buffer 0 and loads EXPECT and RESUME");
    write_reg(16'h0020, 32'd7, status);
    command(OPEN, 0, "OPEN 7");
    expect_state(0, 1, "after OPEN");
    read_reg(16'h0008, value);
    check(value == 32'd7, "BUFFER0_STRIPE");
    check(wr_buffer == 1'b0, "write buffer not 0");
    check_link(0, 100, 100, "after OPEN");
    check_link(1, 200, 200, "after OPEN");

    $display("ctl: frames, a gap and its resend");
    accept(0, 100);
    accept(1, 200);
    commit(0, 100);
    commit(1, 200);
    rx_event(0, EV_AHEAD, 1'b0, 103, 101);
    expect_state(0, 2, "after a frame ahead");
    accept(0, 101);
    accept(0, 102);
    commit(0, 101);
    expect_state(0, 2, "resend not yet past the gap");
    commit(0, 102);
    accept(0, 103);
    commit(0, 103);
    expect_state(0, 1, "resend past the gap");

    $display("ctl: last frames complete the stripe");
    accept(0, 104, 1'b1);
    accept(1, 201);
    accept(1, 202, 1'b1);
    commit(1, 201);
    commit(1, 202);
    expect_state(0, 1, "last frame of A not yet written");
    commit(0, 104);
    expect_state(0, 3, "both last frames written");
    check(event_bits[0], "EVENT stripe complete not set");
    check(!stripe_open, "links still open after COMPLETE");

    $display("ctl: ARM refused for each reason");
    core_running = 1'b0;
    repeat (3) @(posedge clk);
    command(ARM, 8, "ARM with the core down");
    command(OPEN, 8, "OPEN with the core down");
    core_running = 1'b1;
    write_reg(16'h0020, 32'd8, status);
    command(ARM, 2, "ARM of an unknown stripe");
    write_reg(16'h0020, 32'd7, status);
    fit_busy = 1'b1;
    command(ARM, 7, "ARM during a fit");
    fit_busy = 1'b0;
    fit_status = 2'd3;
    command(ARM, 3, "ARM with a rejected fit");
    fit_status = 2'd2;
    write_reg(16'h0022, 32'd999, status);
    command(ARM, 4, "ARM left of the grid");
    write_reg(16'h0022, 32'd1000, status);
    write_reg(16'h0021, 32'd4097, status);
    command(ARM, 4, "ARM below the grid");
    write_reg(16'h0021, 32'd3000, status);
    mod_ready = 1'b0;
    repeat (4) @(posedge clk);
    command(ARM, 6, "ARM with the modulator not ready");
    mod_ready = 1'b1;
    repeat (4) @(posedge clk);
    check(event_bits[6], "EVENT command refused not set");

    $display("ctl: ARM, priming, exposure");
    command(ARM, 0, "ARM 7");
    expect_state(0, 7, "after ARM");
    check(arm_commands == 1 && last_arm_buffer == 1'b0 && last_arm_lines == 18'd3000,
          "ARM command did not reach the core");
    command(ARM, 5, "second ARM while priming");
    command(FIT_START, 5, "FIT_START while priming");
    core_status(1'b1, 1'b0, 1'b0, 1'b0, 1'b0);
    expect_state(0, 5, "after priming");
    command(FIT_START, 5, "FIT_START while armed");
    core_status(1'b0, 1'b1, 1'b0, 1'b0, 1'b0);
    expect_state(0, 6, "after the trigger");
    core_status(1'b0, 1'b0, 1'b1, 1'b1, 1'b0);
    expect_state(0, 0, "after the exposure");
    check(event_bits[3], "EVENT exposure done not set");
    command(FIT_START, 0, "FIT_START after the exposure");

    $display("ctl: CLOSE after a lost last frame");
    write_reg(16'h0020, 32'd9, status);
    command(OPEN, 0, "OPEN 9");
    expect_state(0, 1, "OPEN 9");
    accept(0, 100);
    accept(1, 200);
    accept(1, 201);
    accept(1, 202, 1'b1);
    for (int frame = 0; frame < 3; frame++) commit(1, 200 + frame);
    commit(0, 100);
    // A's frames 101 and 102 are lost, 101 is still in flight when CLOSE comes
    accept(0, 101);
    command(CLOSE, 0, "CLOSE 9");
    repeat (200) @(posedge clk);
    expect_state(0, 1, "CLOSE waits for the frame in flight");
    command(CLOSE, 5, "CLOSE during the drain");
    command(OPEN, 5, "OPEN during the drain");
    commit(0, 101);
    expect_state(0, 4, "after the drain");
    check(event_bits[1], "EVENT stripe bad not set");
    check_link(0, 100, 100, "after CLOSE");
    check_link(1, 200, 200, "after CLOSE");

    $display("ctl: a last frame that commits during the drain ends BAD");
    command(OPEN, 0, "OPEN 9 again");
    expect_state(1, 1, "OPEN 9 again prefers the FREE buffer");
    accept(1, 200);
    accept(1, 201);
    accept(1, 202, 1'b1);
    for (int frame = 0; frame < 3; frame++) commit(1, 200 + frame);
    accept(0, 100);
    accept(0, 101);
    accept(0, 102, 1'b1);
    commit(0, 100);
    commit(0, 101);
    command(CLOSE, 0, "CLOSE with the last frame in flight");
    repeat (10) @(posedge clk);
    commit(0, 102);
    wait_state(1, 4, 100, "last frame committed during the drain");

    $display("ctl: OPEN while receiving closes the stripe and then opens");
    command(OPEN, 0, "OPEN 9 once more");
    expect_state(0, 1, "reopened");
    accept(0, 100);
    commit(0, 100);
    write_reg(16'h0020, 32'd10, status);
    write_reg(16'h0024, 32'd500, status);
    command(CLEAR_EVENTS, 0, "CLEAR_EVENTS");
    command(OPEN, 0, "OPEN 10 while 9 is receiving");
    repeat (300) @(posedge clk);
    check(event_bits[1], "implied close did not report a bad stripe");
    expect_state(0, 1, "pending OPEN took the closed buffer");
    expect_state(1, 4, "other buffer stays BAD");
    read_reg(16'h0008, value);
    check(value == 32'd10, "BUFFER0_STRIPE");
    check(wr_buffer == 1'b0, "write buffer not 0");
    check_link(0, 500, 500, "after the implied close");
    receive_stripe(500, 200);
    expect_state(0, 3, "stripe 10 complete");

    $display("ctl: OPEN with no free buffer");
    write_reg(16'h0020, 32'd11, status);
    write_reg(16'h0024, 32'd0, status);
    command(OPEN, 0, "OPEN 11 into buffer 1");
    expect_state(1, 1, "OPEN 11");
    check(wr_buffer == 1'b1, "write buffer not 1");
    receive_stripe(0, 200);
    expect_state(1, 3, "stripe 11 complete");
    command(OPEN, 1, "OPEN with both buffers complete");

    $display("ctl: core lock loss during arming and exposure");
    command(ARM, 0, "ARM 11");
    expect_state(1, 7, "ARM 11");
    check(last_arm_buffer == 1'b1, "ARM 11 named the wrong buffer");
    core_status(1'b1, 1'b0, 1'b0, 1'b0, 1'b0);
    expect_state(1, 5, "11 armed");
    core_running = 1'b0;
    repeat (4) @(posedge clk);
    core_running = 1'b1;
    expect_state(1, 3, "lock loss returns an armed stripe to COMPLETE");
    write_reg(16'h0020, 32'd10, status);
    command(ARM, 0, "ARM 10");
    core_status(1'b1, 1'b1, 1'b0, 1'b0, 1'b0);
    expect_state(0, 6, "10 exposing");
    core_running = 1'b0;
    repeat (4) @(posedge clk);
    core_running = 1'b1;
    expect_state(0, 0, "lock loss frees an exposing stripe");

    $display("ctl: underrun");
    write_reg(16'h0020, 32'd11, status);
    command(ARM, 0, "ARM 11 again");
    core_status(1'b1, 1'b1, 1'b0, 1'b0, 1'b0);
    core_status(1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 37);
    expect_state(1, 0, "underrun frees the stripe");
    read_reg(16'h0007, value);
    check(value == 32'd37, $sformatf("UNDERRUN_LINE %0d", value));
    check(set_underrun_seen, "FAILURE underrun not set");

    $display("ctl: ABORT while armed gives the stripe back");
    write_reg(16'h0020, 32'd12, status);
    command(OPEN, 0, "OPEN 12");
    receive_stripe(0, 200);
    expect_state(0, 3, "stripe 12 complete");
    command(ARM, 0, "ARM 12");
    core_status(1'b1, 1'b0, 1'b0, 1'b0, 1'b0);
    command(ABORT, 0, "ABORT");
    repeat (20) @(posedge clk);
    check(abort_commands == 1, "ABORT did not reach the core");
    core_status(1'b0, 1'b0, 1'b1, 1'b0, 1'b0);
    expect_state(0, 3, "aborted before the trigger");

    $display("ctl: outage over 30 ms");
    write_reg(16'h0020, 32'd13, status);
    command(OPEN, 0, "OPEN 13");
    expect_state(1, 1, "OPEN 13");
    accept(0, 0);
    core_running = 1'b0;
    @(posedge clk);
    long_outage = 1'b1;
    @(posedge clk);
    long_outage = 1'b0;
    repeat (5) @(posedge clk);
    core_running = 1'b1;
    expect_state(0, 0, "long outage frees buffer 0");
    expect_state(1, 0, "long outage frees buffer 1");
    check(!stripe_open, "stripe still open after a long outage");
    read_reg(16'h0030, value);
    check(value == 32'd0, $sformatf("RESUME %0d after the long outage", value));
    check(rx_config[0][113] && rx_config[0][112:81] == 32'd0 && !rx_config[0][80],
          "link A not closed and rewound after the long outage");

    $display("ctl: a drain ended by an rx reset and by a core reset");
    write_reg(16'h0020, 32'd14, status);
    command(OPEN, 0, "OPEN 14");
    wait_state(0, 1, 50, "OPEN 14");
    accept(0, 0);
    command(CLOSE, 0, "CLOSE 14 with a frame in flight");
    link_rx_reset[0] = 1'b1;
    repeat (2000) @(posedge clk);
    expect_state(0, 1, "drain waits while rx has been in reset for 2,000 cycles");
    repeat (2200) @(posedge clk);
    expect_state(0, 4, "drain ends after rx was held in reset for 4,096 cycles");
    link_rx_reset[0] = 1'b0;
    command(OPEN, 0, "OPEN 14 again");
    wait_state(1, 1, 50, "OPEN 14 again takes the FREE buffer");
    accept(0, 0);
    command(CLOSE, 0, "CLOSE 14 with a frame in flight again");
    repeat (200) @(posedge clk);
    expect_state(1, 1, "drain waits for the frame in flight");
    core_running = 1'b0;
    repeat (4) @(posedge clk);
    core_running = 1'b1;
    wait_state(1, 4, 50, "drain ends after a core reset");

    $display("ctl: FAILURE reads clear, peeks do not");
    failure = 6'b000101;
    repeat (3) @(posedge clk);
    check(event_bits[8], "EVENT failure not set");
    bus(1'b0, 16'h0004, '0, 1'b1, value, status);
    repeat (2) @(posedge clk);
    check(value == 32'h5 && !failure_clear_seen, "peek of FAILURE");
    read_reg(16'h0004, value);
    repeat (2) @(posedge clk);
    check(value == 32'h5 && failure_clear_seen && clear_mask_seen == 6'b000101, "read of FAILURE did not clear it");
    command(CLEAR_EVENTS, 0, "CLEAR_EVENTS");
    check(event_bits == '0, "EVENT not cleared");

    $display("ctl: outage over 100 us with an armed and a receiving stripe");
    failure = '0;
    command(CLEAR_EVENTS, 0, "CLEAR_EVENTS");
    write_reg(16'h0020, 32'd15, status);
    write_reg(16'h0024, 32'd0, status);
    command(OPEN, 0, "OPEN 15");
    wait_state(0, 1, 50, "OPEN 15 takes BAD buffer 0");
    receive_stripe(0, 200);
    expect_state(0, 3, "stripe 15 complete");
    command(ARM, 0, "ARM 15");
    core_status(1'b1, 1'b0, 1'b0, 1'b0, 1'b0);
    expect_state(0, 5, "15 armed");

    // link A starts 16 frames before the wrap and drops one frame ahead
    write_reg(16'h0020, 32'd16, status);
    write_reg(16'h0024, 32'hFFFF_FFF0, status);
    command(OPEN, 0, "OPEN 16");
    wait_state(1, 1, 50, "OPEN 16 takes BAD buffer 1");
    rx_event(0, EV_AHEAD, 1'b0, 32'hFFFF_FFF8, 32'hFFFF_FFF0);
    for (int frame = 0; frame < 32; frame++) accept(0, 32'hFFFF_FFF0 + frame);
    for (int frame = 0; frame < 32; frame++) commit(0, 32'hFFFF_FFF0 + frame);
    accept(0, 32'h10);
    accept(1, 200);
    accept(1, 201);
    commit(1, 200);
    commit(1, 201);
    expect_state(1, 1, "16 receiving past the wrap");
    check_link(0, 32'h10, 32'h11, "before the outage");
    check_link(1, 202, 202, "before the outage");

    core_outage(1'b1, 1'b0);
    expect_state(0, 4, "100 us outage ends the armed stripe BAD");
    expect_state(1, 2, "100 us outage puts the receiving stripe in GAP");
    check_link(0, 32'hD, 32'h11, "RESUME 3 frames back across the wrap");
    check_link(1, 200, 202, "RESUME back to SEQ_START");
    check_ahead(0, 32'hF, "raised across the wrap");
    check_ahead(1, 201, "raised from none");
    check(event_bits[1], "EVENT stripe bad not set by the outage");
    reload(0, 32'hD, "after the restart");
    reload(1, 200, "after the restart");
    check_link(0, 32'hD, 32'hD, "after the reload");

    // the resend clears GAP only once both links pass the old RESUME
    accept(1, 200);
    commit(1, 200);
    accept(1, 201);
    commit(1, 201);
    expect_state(1, 2, "link A still short of the old RESUME");
    for (int frame = 'hD; frame <= 'hF; frame++) begin
      accept(0, frame);
      commit(0, frame);
      if (frame < 'hF) expect_state(1, 2, $sformatf("link A resent up to %0h", frame));
    end
    expect_state(1, 1, "resend passed the old RESUME");
    accept(0, 32'h10, 1'b1);
    commit(0, 32'h10);
    accept(1, 202, 1'b1);
    commit(1, 202);
    expect_state(1, 3, "stripe 16 complete after the resend");
    write_reg(16'h0020, 32'd15, status);
    command(ARM, 2, "ARM of the stripe that the outage made BAD");

    $display("ctl: outage over 100 us with only complete stripes");
    write_reg(16'h0020, 32'd16, status);
    command(ARM, 0, "ARM 16");
    core_status(1'b1, 1'b0, 1'b0, 1'b0, 1'b0);
    expect_state(1, 5, "16 armed");
    core_outage(1'b0, 1'b0);
    expect_state(1, 3, "short outage gives 16 back");
    core_outage(1'b1, 1'b0);
    expect_state(1, 3, "16 given back earlier stays COMPLETE");
    check_link(0, 32'h11, 32'h11, "complete stripe keeps RESUME");
    check_ahead(0, 32'hF, "complete stripe keeps MAX_AHEAD");

    $display("ctl: outage over 100 us with a fresh stripe");
    write_reg(16'h0020, 32'd17, status);
    write_reg(16'h0024, 32'd1000, status);
    command(OPEN, 0, "OPEN 17");
    wait_state(0, 1, 50, "OPEN 17 takes BAD buffer 0");
    core_outage(1'b1, 1'b0);
    expect_state(0, 1, "nothing committed, no GAP");
    expect_state(1, 3, "16 stays COMPLETE");
    check_link(0, 1000, 1000, "nothing committed");
    check_ahead(0, 999, "nothing committed");

    $display("ctl: outage over 30 ms after the 100 us pulse");
    accept(0, 1000);
    accept(0, 1001);
    commit(0, 1000);
    commit(0, 1001);
    write_reg(16'h0020, 32'd16, status);
    command(ARM, 0, "ARM 16 again");
    core_status(1'b1, 1'b0, 1'b0, 1'b0, 1'b0);
    core_outage(1'b1, 1'b1);
    expect_state(0, 0, "30 ms rule frees the receiving buffer");
    expect_state(1, 0, "30 ms rule frees the armed buffer");
    check_link(0, 1000, 1002, "30 ms rule rewinds to SEQ_START");
    check(rx_config[0][113] && rx_config[0][112:81] == 32'd1000 && !rx_config[0][80],
          "link A not closed and rewound after the 30 ms outage");

    $display("ctl: 30 ms pulse in the cycle before the 100 us pulse");
    write_reg(16'h0020, 32'd18, status);
    command(OPEN, 0, "OPEN 18");
    wait_state(0, 1, 50, "OPEN 18");
    receive_stripe(1000, 200);
    expect_state(0, 3, "stripe 18 complete");
    command(ARM, 0, "ARM 18");
    core_status(1'b1, 1'b0, 1'b0, 1'b0, 1'b0);
    write_reg(16'h0020, 32'd19, status);
    command(OPEN, 0, "OPEN 19");
    wait_state(1, 1, 50, "OPEN 19");
    accept(0, 1000);
    commit(0, 1000);
    core_outage(1'b1, 1'b1, -1);
    expect_state(0, 0, "30 ms rule frees the armed buffer");
    expect_state(1, 0, "30 ms rule frees the receiving buffer");
    check_link(0, 1000, 1001, "30 ms rule rewinds to SEQ_START");

    $display("ctl: outage over 100 us while priming and while exposing");
    write_reg(16'h0020, 32'd20, status);
    command(OPEN, 0, "OPEN 20");
    wait_state(0, 1, 50, "OPEN 20");
    receive_stripe(1000, 200);
    expect_state(0, 3, "stripe 20 complete");
    command(ARM, 0, "ARM 20");
    expect_state(0, 7, "20 priming");
    core_outage(1'b1, 1'b0);
    expect_state(0, 4, "100 us outage ends the priming stripe BAD");
    write_reg(16'h0020, 32'd21, status);
    command(OPEN, 0, "OPEN 21");
    wait_state(1, 1, 50, "OPEN 21");
    receive_stripe(1000, 200);
    expect_state(1, 3, "stripe 21 complete");
    command(ARM, 0, "ARM 21");
    core_status(1'b1, 1'b1, 1'b0, 1'b0, 1'b0);
    expect_state(1, 6, "21 exposing");
    core_outage(1'b1, 1'b0);
    expect_state(1, 0, "100 us outage frees the exposing stripe");
    expect_state(0, 4, "20 stays BAD");

    $display("ctl: bring-up register page after reset");
    core_outage(1'b1, 1'b1);
    expect_state(0, 0, "30 ms rule frees buffer 0 for the bring-up cases");
    expect_state(1, 0, "30 ms rule frees buffer 1 for the bring-up cases");
    for (int word = 0; word < 2; word++) begin
      logic [31:0] want;
      @(posedge clk);
      revision_address <= 1'(word);
      repeat (2) @(posedge clk);
      want = word == 0 ? revision_word : {31'd0, revision_word[0]};
      expect_read(16'h0100 + 16'(word), want, word == 0 ? "REVISION" : "REVISION_FLAGS");
    end
    for (int channel = 0; channel < 2; channel++)
      for (int offset = 0; offset < 5; offset++)
        expect_read(16'h0110 + 16'(8 * channel + offset), 32'd0, "test register after reset");
    expect_read(16'h0120, 32'd0, "MOD_PATTERN after reset");
    expect_read(16'h0130, 32'd0, "RX_DELAY_A after reset");
    expect_read(16'h0131, 32'd0, "RX_DELAY_B after reset");
    for (int index = 0; index < 9; index++) begin
      bus(1'b0, unlisted[index], '0, 1'b0, value, status);
      check(status == 2'd1 && value == '0, $sformatf("read of unlisted 0x%04h answered status %0d, data 0x%0h",
                                                      unlisted[index], status, value));
      write_reg(unlisted[index], 32'hFFFF_FFFF, status);
      check(status == 2'd1, $sformatf("write of unlisted 0x%04h answered status %0d", unlisted[index], status));
    end
    write_reg(16'h0110, 32'd7, status);
    check(status == 2'd0, $sformatf("write of SDRAM_TEST_STATUS answered status %0d", status));
    expect_read(16'h0110, 32'd0, "SDRAM_TEST_STATUS after a write");
    write_reg(16'h0120, 32'hFFFF_FFFF, status);
    check(status == 2'd0, $sformatf("write of MOD_PATTERN answered status %0d", status));
    expect_read(16'h0120, 32'd3, "MOD_PATTERN reserved bits");
    write_reg(16'h0120, 32'd0, status);

    $display("ctl: access timing of the bring-up page and the new COMMAND bits");
    begin
      int ctl_cycles, bringup_cycles, clear_cycles, test_cycles;
      timed(1'b0, 16'h0000, '0, ctl_cycles, value, status);
      timed(1'b0, 16'h0120, '0, bringup_cycles, value, status);
      check(bringup_cycles == ctl_cycles - 1, $sformatf("bring-up read took %0d cycles, a control unit read %0d",
                                                        bringup_cycles, ctl_cycles));
      timed(1'b1, 16'h0120, 32'd1, bringup_cycles, value, status);
      check(bringup_cycles == ctl_cycles - 1, $sformatf("bring-up write took %0d cycles", bringup_cycles));
      timed(1'b1, 16'h0002, 32'h40, clear_cycles, value, status);
      timed(1'b1, 16'h0002, 32'h400, test_cycles, value, status);
      check(test_cycles == clear_cycles, $sformatf("PATTERN_STOP answered after %0d cycles, CLEAR_EVENTS after %0d",
                                                   test_cycles, clear_cycles));
      timed(1'b1, 16'h0002, 32'h440, test_cycles, value, status);
      check(test_cycles == clear_cycles + 1, $sformatf("two bits answered after %0d cycles, one after %0d",
                                                       test_cycles, clear_cycles));
      write_reg(16'h0120, 32'd0, status);
    end

    $display("ctl: bring-up commands with the core down");
    core_running = 1'b0;
    repeat (3) @(posedge clk);
    command(SDRAM_TEST_A, 8, "SDRAM_TEST_A with the core down");
    command(SDRAM_TEST_B, 8, "SDRAM_TEST_B with the core down");
    command(PATTERN_START, 8, "PATTERN_START with the core down");
    command(PATTERN_STOP, 0, "PATTERN_STOP with the core down");
    core_running = 1'b1;
    repeat (3) @(posedge clk);
    check(test_starts[0] == 0 && test_starts[1] == 0 && !pattern_on, "a refused command reached the core");

    $display("ctl: SDRAM board tests on both channels");
    test_fails = '{0, 1};
    test_length = '{400, 600};
    command(SDRAM_TEST_A, 0, "SDRAM_TEST_A");
    expect_read(16'h0110, 32'd1, "SDRAM_TEST_STATUS A right after the start");
    command(SDRAM_TEST_A, 9, "SDRAM_TEST_A while A runs");
    command(SDRAM_TEST_B, 0, "SDRAM_TEST_B while A runs");
    command(OPEN, 9, "OPEN during a test");
    command(ARM, 9, "ARM during a test with no stripe");
    wait_test(0, 3'd2, "channel A passes");
    read_reg(16'h0110, value);
    check(value == 32'h32, $sformatf("SDRAM_TEST_STATUS A 0x%0h after the pass, expected phase 3 and state 2", value));
    check(test_running == 2'b10, $sformatf("test_running %b while only B runs", test_running));
    command(OPEN, 9, "OPEN while B runs");
    wait_test(1, 3'd3, "channel B fails");
    expect_read(16'h0118, 32'h23, "SDRAM_TEST_STATUS B after the failure");
    expect_read(16'h0119, 32'h3123_42AB, "SDRAM_TEST_ADDRESS B");
    expect_read(16'h011A, 32'hA5A5_5A5A, "SDRAM_TEST_EXPECTED B");
    expect_read(16'h011B, 32'hA5A5_5A4A, "SDRAM_TEST_READ B");
    expect_read(16'h011C, 32'h0000_0010, "SDRAM_TEST_DIFFER B");
    expect_read(16'h0111, 32'd0, "SDRAM_TEST_ADDRESS A after a pass");
    check(test_running == 2'b00 && test_starts[0] == 1 && test_starts[1] == 1,
          $sformatf("after both tests: test_running %b, starts %0d and %0d", test_running, test_starts[0],
                    test_starts[1]));

    $display("ctl: a second run does not take the first run's result");
    test_fails = '{0, 0};
    command(SDRAM_TEST_B, 0, "SDRAM_TEST_B again");
    expect_read(16'h0118, 32'd1, "SDRAM_TEST_STATUS B right after the second start");
    expect_read(16'h0119, 32'd0, "SDRAM_TEST_ADDRESS B cleared by the start");
    repeat (40) @(posedge clk);
    expect_read(16'h0118, 32'd1, "SDRAM_TEST_STATUS B while the second run goes on");
    wait_test(1, 3'd2, "second run of B passes");

    $display("ctl: a core reset cuts a running test");
    test_length = '{3000, 3000};
    command(SDRAM_TEST_A, 0, "SDRAM_TEST_A before the core reset");
    repeat (100) @(posedge clk);
    core_running = 1'b0;
    core_rst = 1'b1;
    repeat (20) @(posedge clk);
    expect_read(16'h0110, 32'h4, "SDRAM_TEST_STATUS A after the core reset");
    check(test_running == 2'b00, "test_running held through a core reset");
    core_rst = 1'b0;
    repeat (3) @(posedge clk);
    core_running = 1'b1;
    test_length = '{300, 300};
    command(SDRAM_TEST_A, 0, "SDRAM_TEST_A right after the core restart");
    wait_test(0, 3'd2, "channel A passes after the core restart");

    $display("ctl: modulator link test pattern");
    write_reg(16'h0120, 32'd1, status);
    command(PATTERN_START, 0, "PATTERN_START of PRBS-31");
    expect_read(16'h0120, 32'h101, "MOD_PATTERN while the pattern runs");
    check(force_shutter_low, "shutter enable not forced low during the pattern");
    repeat (10) @(posedge clk);
    check(pattern_on && pattern_select == 2'd1, $sformatf("pattern_on %b, select %0d in the core", pattern_on,
                                                         pattern_select));
    command(PATTERN_START, 10, "PATTERN_START while a pattern runs");
    command(ARM, 10, "ARM during a pattern with no stripe");
    write_reg(16'h0120, 32'd2, status);
    repeat (10) @(posedge clk);
    check(pattern_select == 2'd1, "MOD_PATTERN write changed the running pattern");
    command(PATTERN_STOP, 0, "PATTERN_STOP");
    repeat (20) @(posedge clk);
    check(!pattern_on, "pattern_on still high after PATTERN_STOP");
    expect_read(16'h0120, 32'h2, "MOD_PATTERN after the stop");
    check(!force_shutter_low, "shutter enable still forced low after the stop");
    command(PATTERN_STOP, 0, "PATTERN_STOP with no pattern");
    command_bits(11'h600, 0, "PATTERN_START and PATTERN_STOP in one write");
    repeat (20) @(posedge clk);
    check(!pattern_on && !pattern_running, "pattern left running by a start and stop in one write");
    command(PATTERN_START, 0, "PATTERN_START before a core outage");
    repeat (10) @(posedge clk);
    check(pattern_on && pattern_select == 2'd2, "alignment pattern not on in the core");
    core_running = 1'b0;
    core_rst = 1'b1;
    repeat (10) @(posedge clk);
    expect_read(16'h0120, 32'h2, "MOD_PATTERN after a core reset during the pattern");
    core_rst = 1'b0;
    repeat (3) @(posedge clk);
    core_running = 1'b1;
    repeat (20) @(posedge clk);
    check(!pattern_on && !force_shutter_low, "pattern came back after the core reset");

    $display("ctl: bring-up commands against the stripe buffers");
    write_reg(16'h0020, 32'd30, status);
    command(OPEN, 0, "OPEN 30");
    wait_state(0, 1, 50, "OPEN 30");
    command(SDRAM_TEST_A, 5, "SDRAM_TEST_A while a stripe is received");
    command(PATTERN_START, 0, "PATTERN_START while a stripe is received");
    command(PATTERN_STOP, 0, "PATTERN_STOP while a stripe is received");
    repeat (20) @(posedge clk);
    core_running = 1'b0;
    repeat (3) @(posedge clk);
    command(SDRAM_TEST_B, 8, "SDRAM_TEST_B with the core down and a stripe received");
    core_running = 1'b1;
    repeat (20) @(posedge clk);
    receive_stripe(1000, 200);
    expect_state(0, 3, "stripe 30 complete");
    command(ARM, 0, "ARM 30");
    expect_state(0, 7, "30 priming");
    command(PATTERN_START, 5, "PATTERN_START while priming");
    core_status(1'b1, 1'b0, 1'b0, 1'b0, 1'b0);
    expect_state(0, 5, "30 armed");
    command(PATTERN_START, 5, "PATTERN_START while armed");
    command(SDRAM_TEST_A, 5, "SDRAM_TEST_A while armed");
    core_status(1'b0, 1'b1, 1'b0, 1'b0, 1'b0);
    command(PATTERN_START, 5, "PATTERN_START while exposing");
    core_status(1'b0, 1'b0, 1'b1, 1'b1, 1'b0);
    expect_state(0, 0, "30 exposed");
    command(SDRAM_TEST_A, 0, "SDRAM_TEST_A with both buffers free again");
    wait_test(0, 3'd2, "channel A passes once more");

    // a BAD buffer does not hold the test off and is freed by it
    write_reg(16'h0020, 32'd31, status);
    command(OPEN, 0, "OPEN 31");
    wait_state(0, 1, 50, "OPEN 31");
    command(CLOSE, 0, "CLOSE 31");
    wait_state(0, 4, 200, "31 closed BAD");
    command(SDRAM_TEST_B, 0, "SDRAM_TEST_B with a BAD buffer");
    expect_state(0, 0, "BAD buffer freed by the test");
    wait_test(1, 3'd2, "channel B passes with the BAD buffer freed");

    // a COMPLETE buffer is erased by the test
    write_reg(16'h0020, 32'd32, status);
    command(OPEN, 0, "OPEN 32");
    wait_state(0, 1, 50, "OPEN 32");
    receive_stripe(1000, 200);
    expect_state(0, 3, "stripe 32 complete");
    command(SDRAM_TEST_A, 0, "SDRAM_TEST_A with a complete stripe");
    expect_state(0, 0, "COMPLETE buffer freed by the test");
    wait_test(0, 3'd2, "channel A passes with the complete stripe erased");

    $display("ctl: receive delay registers");
    write_reg(16'h0130, 32'd1, status);
    check(status == 2'd0, $sformatf("RX_DELAY_A step later answered status %0d", status));
    wait_delay(0);
    // bit 11: the step arms the return guard, and this bench sends no frames
    expect_read(16'h0130, 32'h801, "RX_DELAY_A one step later");
    write_reg(16'h0130, 32'd2, status);
    wait_delay(0);
    write_reg(16'h0130, 32'd6, status);
    wait_delay(0);
    expect_read(16'h0130, 32'h8FF, "RX_DELAY_A one step earlier than the default");
    write_reg(16'h0130, 32'd4, status);
    wait_delay(0);
    expect_read(16'h0130, 32'h000, "RX_DELAY_A reloaded");
    expect_read(16'h0131, 32'h000, "RX_DELAY_B untouched by port A's writes");
    write_reg(16'h0131, 32'd7, status);
    wait_delay(1);
    expect_read(16'h0131, 32'h801, "RX_DELAY_B write of three bits acts on the lowest");
    force bringup.delay_busy = 2'b01;
    begin
      int pulses;
      pulses = delay_pulses;
      expect_read(16'h0130, 32'h200, "RX_DELAY_A busy bit");
      write_reg(16'h0130, 32'd1, status);
      check(status == 2'd2, $sformatf("RX_DELAY_A write while busy answered status %0d", status));
      repeat (4) @(posedge clk);
      check(delay_pulses == pulses, "RX_DELAY_A write while busy moved the delay");
    end
    release bringup.delay_busy;

    if (errors == 0) $display("PASS tb_ctl_unit: %0d checks", checks);
    else             $display("FAIL tb_ctl_unit: %0d errors in %0d checks", errors, checks);
    $finish;
  end

  logic set_underrun_seen = 1'b0, failure_clear_seen = 1'b0;
  logic [5:0] clear_mask_seen;
  always @(posedge clk) begin
    if (set_underrun) set_underrun_seen <= 1'b1;
    if (failure_clear) begin
      failure_clear_seen <= 1'b1;
      clear_mask_seen    <= failure_clear_mask;
    end
  end

  initial begin
    #20_000_000;
    $display("FAIL tb_ctl_unit: time-out");
    $finish;
  end

endmodule

`default_nettype wire
