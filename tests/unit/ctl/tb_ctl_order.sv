// Control unit order testbench

`timescale 1ns / 1ps
`default_nettype none

module tb_ctl_order;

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
  logic [1:0]  ahead_seen, last_accepted;
  logic [1:0]  ev_valid = '0, ev_ready;
  logic [1:0][EVENT_WIDTH-1:0] ev_data = '0;
  logic [1:0]  cfg_valid;
  logic [1:0][CONFIG_WIDTH-1:0] cfg_data;
  logic [1:0]  resume_valid = '0;
  logic [1:0][31:0] resume_seq = '0;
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
  logic [1:0]  fit_status = 2'd0;

  // supervisor
  logic        core_running = 1'b1;
  logic [5:0]  failure = '0;
  logic        failure_clear, set_underrun, set_modulator, force_shutter_low, led_test;
  logic [5:0]  failure_clear_mask;
  logic        mod_ready = 1'b1;

  // core side
  logic         seq_cmd_valid, wr_buffer;
  logic [143:0] seq_cmd;
  logic         seq_status_valid = 1'b0, seq_status_ready;
  logic [80:0]  seq_status = '0;

  ctl_unit dut (
    .clk, .rst,
    .reg_req, .reg_we, .reg_peek, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata, .reg_status,
    .lr_req, .lr_we, .lr_addr, .lr_wdata, .lr_ack, .lr_rdata, .lr_status,
    .open_stripe, .close_stripe, .resume_rewind, .clear_counters, .stripe_open, .stripe_number,
    .seq_start, .mac_address,
    .resume, .expect_seq, .max_ahead, .ahead_seen, .last_accepted, .last_seq,
    .resume_valid, .resume_seq,
    .link_cfg_valid(cfg_valid), .link_cfg_ready(2'b11), .link_rx_reset(2'b00),
    .qualified(2'b11), .event_bits,
    .nx, .ny, .origin_x, .origin_y, .pitch_x, .pitch_y, .seam_log2, .margin_x, .margin_y,
    .fid_min, .resid_limit, .fid_count,
    .fit_start, .fit_clear, .fit_busy, .fit_done, .fit_status,
    .fit_reason(3'd0), .fit_column(5'd0), .fit_row(5'd0), .fit_detail(32'd0), .fit_cycles(32'd0),
    .core_running, .row_outage(1'b0), .long_outage(1'b0), .outage_time(32'd0), .failure,
    .failure_clear, .failure_clear_mask, .set_underrun, .set_modulator,
    .force_shutter_low, .led_test, .shutter_enable(1'b1),
    .test_running(2'b00), .pattern_running(1'b0), .test_start_command(), .pattern_start_command(),
    .pattern_stop_command(),
    .mod_ready,
    .core_clk, .core_rst,
    .seq_cmd_valid, .seq_cmd, .wr_buffer,
    .seq_status_valid, .seq_status_ready, .seq_status
  );

  link_regs links (
    .clk, .rst,
    .reg_req(lr_req), .reg_we(lr_we), .reg_addr(lr_addr), .reg_wdata(lr_wdata),
    .reg_ack(lr_ack), .reg_rdata(lr_rdata), .reg_status(lr_status),
    .open_stripe, .close_stripe, .resume_rewind, .row_outage(1'b0), .clear_counters, .stripe_open,
    .stripe_number, .seq_start, .mac_address,
    .qualified(2'b11), .phy_status('0),
    .ev_valid, .ev_ready, .ev_data,
    .cfg_valid, .cfg_ready(2'b11), .cfg_data,
    .resume_valid, .resume_seq,
    .resume, .expect_seq, .max_ahead, .ahead_seen, .last_accepted, .last_seq,
    .frame_accepted(), .frame_lost(), .frame_passed(), .frame_failed()
  );

  int errors = 0;
  int checks = 0;

  function automatic void check(logic condition, string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 40) $display("FAIL: %s (time %0t)", message, $time);
    end
  endfunction

  // Fitter stand-in. It is busy from the cycle after fit_start, as a
  // registered fitter is, and accepts or rejects after fit_length cycles. A
  // clear while idle drops the accepted fit a cycle later. The settings that
  // the control unit gives are recorded at fit_start.
  int  fit_length = 60;
  bit  fit_accepts = 1'b1;
  int  fit_count_left = 0, fit_starts = 0, fit_clears = 0;
  logic [4:0]  fit_nx, fit_ny;
  logic [19:0] fit_origin_x, fit_origin_y;
  logic [14:0] fit_pitch_x, fit_pitch_y;
  logic [2:0]  fit_seam;
  logic [31:0] fit_margin_x, fit_margin_y;
  logic [10:0] fit_fid_min, fit_fid_count;
  logic [15:0] fit_resid;

  always @(posedge clk) begin
    fit_done <= 1'b0;
    if (fit_clear) fit_clears++;
    if (fit_start && !fit_busy) begin
      fit_starts++;
      fit_busy       <= 1'b1;
      fit_status     <= 2'd1;
      fit_count_left <= fit_length;
      {fit_nx, fit_ny, fit_origin_x, fit_origin_y, fit_pitch_x, fit_pitch_y} <=
        {nx, ny, origin_x, origin_y, pitch_x, pitch_y};
      {fit_seam, fit_margin_x, fit_margin_y, fit_fid_min, fit_fid_count, fit_resid} <=
        {seam_log2, margin_x, margin_y, fid_min, fid_count, resid_limit};
    end else if (fit_busy) begin
      if (fit_count_left == 1) begin
        fit_busy   <= 1'b0;
        fit_done   <= 1'b1;
        fit_status <= fit_accepts ? 2'd2 : 2'd3;
      end
      fit_count_left <= fit_count_left - 1;
    end else if (fit_clear) begin
      fit_status <= 2'd0;
    end
  end

  // supervisor stand-in: the failure latch clears the bits that a read returned
  logic [5:0] failure_latch = '0;
  assign failure = failure_latch;
  always @(posedge clk)
    if (failure_clear) failure_latch <= failure_latch & ~failure_clear_mask;

  // Sequencer stand-in. It records every command, reports priming a while
  // after an ARM and the end without exposure after an ABORT.
  int arm_commands = 0, abort_commands = 0;
  logic [17:0] arm_lines;
  logic [19:0] arm_x0, arm_y0;
  logic        arm_buffer;
  bit          prime_pending = 0, end_pending = 0;

  always @(posedge core_clk)
    if (seq_cmd_valid) begin
      if (seq_cmd[143:142] == 2'd1) begin
        arm_commands++;
        arm_buffer = seq_cmd[141];
        arm_lines  = seq_cmd[140:123];
        arm_x0     = seq_cmd[122:103];
        arm_y0     = seq_cmd[102:83];
        prime_pending = 1;
      end
      if (seq_cmd[143:142] == 2'd2) begin
        abort_commands++;
        end_pending = 1;
      end
    end

  // status word: primed, started, ended, two trigger flags, exposed, underrun,
  // modulator, abort, shutter, state, lines and the trigger count
  semaphore status_lock = new(1);

  task automatic send_status(logic primed, logic started, logic ended, logic exposed, logic aborted);
    status_lock.get();
    @(posedge core_clk);
    seq_status_valid <= 1'b1;
    seq_status       <= {primed, started, ended, 1'b0, 1'b0, exposed, 1'b0, 1'b0, aborted, 1'b0, 3'd0,
                         18'd0, 18'd0, 32'd0};
    do @(posedge core_clk); while (!seq_status_ready);
    seq_status_valid <= 1'b0;
    repeat (20) @(posedge clk);
    status_lock.put();
  endtask

  initial
    forever begin
      @(posedge core_clk);
      if (prime_pending || end_pending) begin
        if (!end_pending) repeat (40) @(posedge core_clk);
        if (end_pending) begin
          end_pending   = 0;
          prime_pending = 0;
          send_status(1'b0, 1'b0, 1'b1, 1'b0, 1'b1);
        end else begin
          prime_pending = 0;
          send_status(1'b1, 1'b0, 1'b0, 1'b0, 1'b0);
        end
      end
    end

  // rx stand-in: the configuration word last sent to each link
  logic [1:0][CONFIG_WIDTH-1:0] rx_config;
  for (genvar link = 0; link < 2; link++) begin : rx_links
    always @(posedge clk) if (cfg_valid[link]) rx_config[link] <= cfg_data[link];
  end

  // Register bus master. Like the register unit, it drops the request in
  // the cycle after the answer and raises the next one a cycle later.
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

  task automatic write_reg(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] value;
    logic [1:0]  status;
    bus(1'b1, address, data, 1'b0, value, status);
    check(status == 2'd0, $sformatf("write of 0x%04h answered status %0d", address, status));
  endtask

  task automatic read_reg(input logic [15:0] address, output logic [31:0] value);
    logic [1:0] status;
    bus(1'b0, address, '0, 1'b0, value, status);
  endtask

  localparam int FIT_START = 0, OPEN = 1, ARM = 2, ABORT = 3, CLOSE = 4, CLEAR_COUNTERS = 5, CLEAR_EVENTS = 6;

  // A COMMAND write of some bits: the reply status and, when refused, REFUSE
  // read right after it.
  task automatic command_bits(input logic [6:0] bits, input int expect_reason, input string name);
    logic [31:0] value;
    logic [1:0]  status;
    bus(1'b1, 16'h0002, 32'(bits), 1'b0, value, status);
    if (expect_reason == 0) begin
      check(status == 2'd0, $sformatf("%s answered status %0d, expected 0", name, status));
    end else begin
      check(status == 2'd3, $sformatf("%s answered status %0d, expected 3", name, status));
      read_reg(16'h0006, value);
      check(value == 32'(expect_reason), $sformatf("%s: REFUSE %0d right after the reply, expected %0d", name, value,
                                                   expect_reason));
    end
  endtask

  task automatic command(input int bit_index, input int expect_reason, input string name);
    command_bits(7'(1 << bit_index), expect_reason, name);
  endtask

  // Poll STATE until a buffer shows a state, as a host does.
  localparam logic [2:0] FREE = 3'd0, RECEIVING = 3'd1, COMPLETE = 3'd3, BAD = 3'd4, ARMED = 3'd5,
                         EXPOSING = 3'd6, PRIMING = 3'd7;

  task automatic wait_state(int buffer, logic [2:0] code, string what, int limit = 60);
    logic [31:0] state;
    for (int tries = 0; tries < limit; tries++) begin
      read_reg(16'h0003, state);
      if (state[4 * buffer +: 3] == code) return;
    end
    check(1'b0, $sformatf("%s: buffer %0d never showed state %0d (now %0d)", what, buffer, code,
                          state[4 * buffer +: 3]));
  endtask

  task automatic wait_fit(logic [1:0] code, string what);
    logic [31:0] value;
    for (int tries = 0; tries < 2000; tries++) begin
      read_reg(16'h000C, value);
      if (value[1:0] == code) return;
    end
    check(1'b0, $sformatf("%s: FIT_STATUS never showed %0d", what, code));
  endtask

  // Poll a link register until it reads a value.
  task automatic wait_link(int link, int offset, logic [31:0] want, string what);
    logic [31:0] value;
    for (int tries = 0; tries < 60; tries++) begin
      read_reg(16'h0030 + 16'(16 * link + offset), value);
      if (value == want) return;
    end
    check(1'b0, $sformatf("%s: link %0d offset %0d reads %0d, expected %0d", what, link, offset, value, want));
  endtask

  // rx events and commits
  task automatic rx_event(int link, event_code_t code, logic last, logic [31:0] number, logic [31:0] after);
    @(posedge clk);
    ev_valid[link] <= 1'b1;
    ev_data[link]  <= {code, last, 1'b1, number, after};
    @(posedge clk);
    ev_valid[link] <= 1'b0;
  endtask

  task automatic commit(int link, logic [31:0] number);
    @(posedge clk);
    resume_valid[link] <= 1'b1;
    resume_seq[link]   <= number;
    @(posedge clk);
    resume_valid[link] <= 1'b0;
  endtask

  // receive a stripe of two frames per link into the receiving buffer
  task automatic receive_frames(logic [31:0] start_a, logic [31:0] start_b);
    for (int frame = 0; frame < 2; frame++) begin
      rx_event(0, EV_ACCEPTED, frame == 1, start_a + 32'(frame), start_a + 32'(frame + 1));
      rx_event(1, EV_ACCEPTED, frame == 1, start_b + 32'(frame), start_b + 32'(frame + 1));
    end
    repeat (4) @(posedge clk);
    for (int frame = 0; frame < 2; frame++) begin
      commit(0, start_a + 32'(frame));
      commit(1, start_b + 32'(frame));
    end
  endtask

  task automatic complete_stripe(logic [31:0] number, int buffer, logic [31:0] start_a, logic [31:0] start_b);
    write_reg(16'h0020, number);
    write_reg(16'h0024, start_a);
    write_reg(16'h0025, start_b);
    command(OPEN, 0, $sformatf("OPEN %0d", number));
    wait_state(buffer, RECEIVING, $sformatf("OPEN %0d", number));
    receive_frames(start_a, start_b);
    wait_state(buffer, COMPLETE, $sformatf("stripe %0d", number));
  endtask

  task automatic run_fit(string what);
    command(FIT_START, 0, what);
    wait_fit(2'd2, what);
  endtask

  // ARM, wait for ARMED, then ABORT and wait for COMPLETE again
  task automatic arm_and_abort(int buffer, string what);
    command(ARM, 0, what);
    wait_state(buffer, ARMED, what);
    command(ABORT, 0, {what, ", ABORT"});
    wait_state(buffer, COMPLETE, {what, ", ABORT"});
  endtask

  initial begin
    logic [31:0] value;
    logic [1:0]  status;
    int arms, starts;

    repeat (5) @(posedge clk);
    rst <= 1'b0;
    repeat (5) @(posedge core_clk);
    core_rst <= 1'b0;
    repeat (20) @(posedge clk);

    // one zone column of 4,096 and 20 rows of 16,384, so a 240,000-line stripe fits
    $display("ctl_order: grid and a first fit");
    write_reg(16'h0011, 32'd20);
    write_reg(16'h0015, 32'd16384);
    run_fit("first FIT_START");

    $display("ctl_order: STRIPE_NUMBER and SEQ_START written right before OPEN");
    write_reg(16'h0021, 32'd1000);
    write_reg(16'h0020, 32'd21);
    write_reg(16'h0024, 32'd300);
    write_reg(16'h0025, 32'd400);
    command(OPEN, 0, "OPEN 21");
    wait_state(0, RECEIVING, "OPEN 21");
    read_reg(16'h0008, value);
    check(value == 32'd21, $sformatf("BUFFER0_STRIPE %0d after OPEN 21", value));
    check(rx_config[0][79:48] == 32'd21 && rx_config[1][79:48] == 32'd21,
          "the links were not given stripe 21");
    wait_link(0, 1, 32'd300, "EXPECT after OPEN");
    wait_link(0, 0, 32'd300, "RESUME after OPEN");
    wait_link(1, 1, 32'd400, "EXPECT after OPEN");
    wait_link(1, 0, 32'd400, "RESUME after OPEN");

    // an ahead drop sets MAX_AHEAD, which the next OPEN clears
    rx_event(0, EV_AHEAD, 1'b0, 32'd305, 32'd300);
    wait_link(0, 12, 32'd305, "MAX_AHEAD after an ahead drop");
    receive_frames(32'd300, 32'd400);
    wait_state(0, COMPLETE, "stripe 21");

    $display("ctl_order: STRIPE_NUMBER written right before ARM");
    write_reg(16'h0020, 32'd22);
    command(ARM, 2, "ARM 22 with only stripe 21 complete");
    write_reg(16'h0020, 32'd21);
    arms = arm_commands;
    command(ARM, 0, "ARM 21 right after STRIPE_NUMBER");
    wait_state(0, ARMED, "ARM 21");
    check(arm_commands == arms + 1 && arm_buffer == 1'b0 && arm_lines == 18'd1000,
          $sformatf("ARM 21 reached the core as %0d commands, buffer %0d, %0d lines", arm_commands - arms,
                    arm_buffer, arm_lines));

    $display("ctl_order: geometry written while armed does not change the armed stripe");
    write_reg(16'h0021, 32'd2000);
    write_reg(16'h0022, 32'd1);
    repeat (50) @(posedge clk);
    check(arm_commands == arms + 1, "a geometry write sent a command to the core");
    command(ABORT, 0, "ABORT 21");
    wait_state(0, COMPLETE, "ABORT 21");

    $display("ctl_order: geometry written right before ARM");
    command(ARM, 4, "ARM with STRIPE_X0 outside the grid");
    write_reg(16'h0022, 32'd0);
    write_reg(16'h0023, 32'd327_681 - 32'd2000);
    command(ARM, 4, "ARM with STRIPE_Y0 below the grid");
    write_reg(16'h0023, 32'd7);
    arm_and_abort(0, "ARM right after STRIPE_Y0");
    check(arm_x0 == 20'd0 && arm_y0 == 20'd7 && arm_lines == 18'd2000,
          $sformatf("ARM carried x0 %0d, y0 %0d, %0d lines", arm_x0, arm_y0, arm_lines));
    write_reg(16'h0023, 32'd0);
    write_reg(16'h0021, 32'd0);
    command(ARM, 4, "ARM with STRIPE_LINES 0");
    write_reg(16'h0021, 32'd240_001);
    command(ARM, 4, "ARM with STRIPE_LINES 240,001");
    write_reg(16'h0021, 32'd240_000);
    arm_and_abort(0, "ARM right after STRIPE_LINES 240,000");
    check(arm_lines == 18'd240_000, $sformatf("ARM carried %0d lines", arm_lines));
    write_reg(16'h0021, 32'd1000);

    $display("ctl_order: a grid write right before ARM clears the fit");
    write_reg(16'h0010, 32'd1);
    command(ARM, 3, "ARM right after a grid write");
    run_fit("FIT_START after the grid write");
    write_reg(16'h001A, 32'd300);
    command(ARM, 3, "ARM right after a fit setting");
    run_fit("FIT_START after the fit setting");

    $display("ctl_order: grid and fit settings written right before FIT_START");
    write_reg(16'h0012, 32'd11);
    write_reg(16'h0013, 32'd12);
    write_reg(16'h0016, 32'd5);
    write_reg(16'h0017, 32'd1500);
    write_reg(16'h0018, 32'h8000_0000);
    write_reg(16'h0019, 32'd9);
    write_reg(16'h001A, 32'd320);
    write_reg(16'h001B, 32'd700);
    command(FIT_START, 0, "FIT_START right after FID_COUNT");
    repeat (4) @(posedge clk);
    check(fit_origin_x == 20'd11 && fit_origin_y == 20'd12 && fit_seam == 3'd5 && fit_margin_x == 32'd1500 &&
          fit_margin_y == 32'h8000_0000 && fit_fid_min == 11'd9 && fit_resid == 16'd320 && fit_fid_count == 11'd700,
          "FIT_START did not take the settings written before it");
    wait_fit(2'd2, "fit with the new settings");
    write_reg(16'h0012, 32'd0);
    write_reg(16'h0014, 32'd4096);
    write_reg(16'h0013, 32'd0);
    command(FIT_START, 0, "FIT_START right after ORIGIN_Y");
    repeat (4) @(posedge clk);
    check(fit_origin_x == 20'd0 && fit_origin_y == 20'd0 && fit_pitch_x == 15'd4096 && fit_nx == 5'd1 &&
          fit_ny == 5'd20 && fit_pitch_y == 15'd16384, "FIT_START did not take the grid written before it");
    wait_fit(2'd2, "fit with the grid restored");

    $display("ctl_order: SEQ_START written right before CLOSE with no receiving stripe");
    write_reg(16'h0024, 32'd555);
    write_reg(16'h0025, 32'd666);
    command(CLOSE, 0, "CLOSE with no receiving stripe");
    wait_link(0, 1, 32'd555, "EXPECT after CLOSE");
    wait_link(0, 0, 32'd555, "RESUME after CLOSE");
    wait_link(1, 1, 32'd666, "EXPECT after CLOSE");
    wait_state(0, COMPLETE, "CLOSE with no receiving stripe keeps the complete stripe");

    $display("ctl_order: replies and the status read after them");
    command(CLEAR_EVENTS, 0, "CLEAR_EVENTS");
    read_reg(16'h0005, value);
    check(value == 32'd0, $sformatf("EVENT 0x%03h right after CLEAR_EVENTS", value));
    write_reg(16'h0020, 32'd23);
    command(ARM, 2, "ARM 23");
    read_reg(16'h0005, value);
    check(value[6], "EVENT command refused not set right after the refusal");
    command(ABORT, 0, "ABORT with nothing armed");
    read_reg(16'h0006, value);
    check(value == 32'd2, $sformatf("REFUSE %0d after an ABORT that did nothing, expected 2", value));
    command(CLEAR_EVENTS, 0, "CLEAR_EVENTS");
    read_reg(16'h0005, value);
    check(!value[6], "EVENT command refused set by an ABORT with nothing armed");

    for (int frame = 0; frame < 5; frame++) rx_event(1, EV_FCS, 1'b0, 32'd0, 32'd0);
    wait_link(1, 3, 32'd5, "DROP_FCS after five bad frames");
    command(CLEAR_COUNTERS, 0, "CLEAR_COUNTERS");
    read_reg(16'h0043, value);
    check(value == 32'd0, $sformatf("DROP_FCS %0d right after CLEAR_COUNTERS", value));
    read_reg(16'h000E, value);
    check(value == 32'd0, $sformatf("TRIGGER_COUNT %0d right after CLEAR_COUNTERS", value));

    failure_latch = 6'b000101;
    repeat (4) @(posedge clk);
    bus(1'b0, 16'h0004, '0, 1'b1, value, status);
    check(value == 32'h5, $sformatf("peek of FAILURE 0x%0h", value));
    read_reg(16'h0004, value);
    check(value == 32'h5, $sformatf("read of FAILURE 0x%0h after a peek", value));
    read_reg(16'h0004, value);
    check(value == 32'h0, $sformatf("FAILURE 0x%0h right after the read that returned it", value));

    $display("ctl_order: ARM refusal reasons in order 8, 5, 2, 7, 3, 4, 6");
    // stripe 21 complete in buffer 0, stripe 24 complete in buffer 1
    complete_stripe(32'd24, 1, 32'd0, 32'd0);
    wait_link(0, 12, 32'd0, "MAX_AHEAD after OPEN 24");
    write_reg(16'h0020, 32'd99);
    write_reg(16'h0022, 32'd1);
    mod_ready = 1'b0;
    fit_accepts = 1'b0;
    fit_length  = 3000;
    command(FIT_START, 0, "FIT_START that will reject");
    core_running = 1'b0;
    repeat (4) @(posedge clk);
    command(ARM, 8, "ARM with the core down, no stripe 99, a fit running, outside, not ready");
    core_running = 1'b1;
    repeat (4) @(posedge clk);
    command(ARM, 2, "ARM of stripe 99 with a fit running, outside, not ready");
    write_reg(16'h0020, 32'd24);
    command(ARM, 7, "ARM with a fit running, outside, not ready");
    wait_fit(2'd3, "rejected fit");
    command(ARM, 3, "ARM with a rejected fit, outside, not ready");
    fit_accepts = 1'b1;
    fit_length  = 60;
    run_fit("FIT_START that accepts");
    command(ARM, 4, "ARM outside the grid, not ready");
    write_reg(16'h0022, 32'd0);
    command(ARM, 6, "ARM with the modulator not ready");
    mod_ready = 1'b1;
    repeat (4) @(posedge clk);
    command(ARM, 0, "ARM 24");
    wait_state(1, ARMED, "ARM 24");
    write_reg(16'h0020, 32'd99);
    write_reg(16'h0022, 32'd1);
    mod_ready = 1'b0;
    repeat (4) @(posedge clk);
    command(ARM, 5, "ARM while armed, no stripe 99, outside, not ready");
    write_reg(16'h0010, 32'd1);
    command(ARM, 5, "ARM while armed with the fit cleared");

    $display("ctl_order: FIT_START and OPEN refusal reasons");
    fit_busy = 1'b0;
    command(FIT_START, 5, "FIT_START while armed");
    command(ARM, 5, "ARM while armed");
    command(ABORT, 0, "ABORT 24");
    wait_state(1, COMPLETE, "ABORT 24");
    mod_ready = 1'b1;
    write_reg(16'h0022, 32'd0);
    command(OPEN, 1, "OPEN with both buffers complete");
    core_running = 1'b0;
    repeat (4) @(posedge clk);
    command(OPEN, 8, "OPEN with the core down and both buffers complete");
    core_running = 1'b1;
    repeat (4) @(posedge clk);
    command(FIT_START, 0, "FIT_START with both buffers complete");
    command(FIT_START, 7, "FIT_START right after FIT_START");
    wait_fit(2'd2, "fit after the grid write");
    write_reg(16'h0020, 32'd24);
    command(ARM, 0, "ARM 24 again");
    wait_state(1, ARMED, "ARM 24 again");
    command(OPEN, 1, "OPEN with one buffer armed and one complete");
    command(ABORT, 0, "ABORT 24 again");
    wait_state(1, COMPLETE, "ABORT 24 again");

    $display("ctl_order: several bits in one COMMAND write act from bit 0 upwards");
    write_reg(16'h0020, 32'd98);
    command_bits(7'b000_0110, 2, "OPEN and ARM, both refused");
    read_reg(16'h0005, value);
    check(value[6], "EVENT command refused not set by OPEN and ARM");
    command_bits(7'b100_0100, 2, "ARM refused, then CLEAR_EVENTS");
    read_reg(16'h0005, value);
    check(!value[6], "CLEAR_EVENTS in the same write did not clear the refusal event");
    write_reg(16'h0020, 32'd24);
    command_bits(7'b000_1100, 0, "ARM then ABORT");
    repeat (100) @(posedge clk);
    wait_state(1, COMPLETE, "ARM then ABORT in one write");
    starts = fit_starts;
    command_bits(7'b000_0101, 7, "FIT_START then ARM");
    check(fit_starts == starts + 1, "FIT_START then ARM did not start the fit");
    read_reg(16'h0003, value);
    check(value[6:4] == COMPLETE && value[2:0] == COMPLETE,
          $sformatf("FIT_START then ARM left the buffers in states %0d and %0d", value[2:0], value[6:4]));
    wait_fit(2'd2, "fit of FIT_START then ARM");

    // give the stripe back if the ARM was taken, so that the tests below still run
    read_reg(16'h0003, value);
    if (value[6:4] != COMPLETE) begin
      command(ABORT, 0, "ABORT after FIT_START then ARM");
      wait_state(1, COMPLETE, "ABORT after FIT_START then ARM");
    end

    $display("ctl_order: OPEN and CLOSE during the close drain");
    command(ARM, 0, "ARM 24 to free buffer 1 by its exposure");
    wait_state(1, ARMED, "ARM 24");
    send_status(1'b0, 1'b1, 1'b0, 1'b0, 1'b0);
    send_status(1'b0, 1'b0, 1'b1, 1'b1, 1'b0);
    wait_state(1, FREE, "exposure of 24");
    write_reg(16'h0020, 32'd25);
    write_reg(16'h0024, 32'd10);
    write_reg(16'h0025, 32'd20);
    command(OPEN, 0, "OPEN 25");
    wait_state(1, RECEIVING, "OPEN 25");
    rx_event(0, EV_ACCEPTED, 1'b0, 32'd10, 32'd11);
    command(CLOSE, 0, "CLOSE 25 with a frame in flight");
    command(CLOSE, 5, "CLOSE right after CLOSE");
    command(OPEN, 5, "OPEN during the drain");
    commit(0, 32'd10);
    wait_state(1, BAD, "drain of 25");
    command(OPEN, 0, "OPEN 25 into the BAD buffer");
    wait_state(1, RECEIVING, "OPEN 25 again");
    read_reg(16'h0009, value);
    check(value == 32'd25, $sformatf("BUFFER1_STRIPE %0d", value));

    if (errors == 0) $display("PASS tb_ctl_order: %0d checks", checks);
    else             $display("FAIL tb_ctl_order: %0d errors in %0d checks", errors, checks);
    $finish;
  end

  initial begin
    #20_000_000;
    $display("FAIL tb_ctl_order: time-out");
    $finish;
  end

endmodule

`default_nettype wire
