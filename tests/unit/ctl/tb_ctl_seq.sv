// Control unit with the line sequencer across the crossings

`timescale 1ns / 1ps
`default_nettype none

module tb_ctl_seq #(
  parameter int LINES = 100
);

  import eth_pkg::*;

  logic clk = 1'b0, core_clk = 1'b0;
  logic rst = 1'b1, core_rst = 1'b1;

  always #8.333 clk = ~clk;
  always #4.1667 core_clk = ~core_clk;

  // register bus and link registers
  logic        reg_req = 1'b0, reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [1:0]  reg_status;
  logic        lr_req, lr_we, lr_ack;
  logic [15:0] lr_addr;
  logic [31:0] lr_wdata, lr_rdata;
  logic [1:0]  lr_status;
  logic        open_stripe, close_stripe, resume_rewind, clear_counters, stripe_open;
  logic [31:0] stripe_number;
  logic [1:0][31:0] seq_start, resume, expect_seq, max_ahead, last_seq;
  logic [47:0] mac_address;
  logic [1:0]  ahead_seen, last_accepted, cfg_valid;
  logic [1:0]  ev_valid = '0;
  logic [1:0][EVENT_WIDTH-1:0] ev_data = '0;
  logic [1:0][CONFIG_WIDTH-1:0] cfg_data;
  logic [1:0]  resume_valid = '0;
  logic [1:0][31:0] resume_seq = '0;
  logic [8:0]  event_bits;

  // core side
  logic         seq_cmd_valid, wr_buffer, seq_status_valid, seq_status_ready;
  logic [143:0] seq_cmd;
  logic [80:0]  seq_status;
  logic         trigger = 1'b0;
  logic         blend_start, blend_done;
  logic [1:0]   fill_req, fill_ready, bc_line_done;
  logic         line_go, line_start, link_stop, shutter;

  ctl_unit dut (
    .clk, .rst,
    .reg_req, .reg_we, .reg_peek(1'b0), .reg_addr, .reg_wdata, .reg_ack, .reg_rdata, .reg_status,
    .lr_req, .lr_we, .lr_addr, .lr_wdata, .lr_ack, .lr_rdata, .lr_status,
    .open_stripe, .close_stripe, .resume_rewind, .clear_counters, .stripe_open, .stripe_number,
    .seq_start, .mac_address,
    .resume, .expect_seq, .max_ahead, .ahead_seen, .last_accepted, .last_seq,
    .resume_valid, .resume_seq,
    .link_cfg_valid(cfg_valid), .link_cfg_ready(2'b11), .link_rx_reset(2'b00),
    .qualified(2'b11), .event_bits,
    .nx(), .ny(), .origin_x(), .origin_y(), .pitch_x(), .pitch_y(), .seam_log2(), .margin_x(), .margin_y(),
    .fid_min(), .resid_limit(), .fid_count(),
    .fit_start(), .fit_clear(), .fit_busy(1'b0), .fit_done(1'b0), .fit_status(2'd2),
    .fit_reason(3'd0), .fit_column(5'd0), .fit_row(5'd0), .fit_detail(32'd0), .fit_cycles(32'd0),
    .core_running(1'b1), .row_outage(1'b0), .long_outage(1'b0), .outage_time(32'd0), .failure(6'd0),
    .failure_clear(), .failure_clear_mask(), .set_underrun(), .set_modulator(),
    .force_shutter_low(), .led_test(), .shutter_enable(1'b1),
    .test_running(2'b00), .pattern_running(1'b0), .test_start_command(), .pattern_start_command(),
    .pattern_stop_command(),
    .mod_ready(1'b1),
    .core_clk, .core_rst,
    .seq_cmd_valid, .seq_cmd, .wr_buffer,
    .seq_status_valid, .seq_status_ready, .seq_status
  );

  link_regs links (
    .clk, .rst,
    .reg_req(lr_req), .reg_we(lr_we), .reg_addr(lr_addr), .reg_wdata(lr_wdata),
    .reg_ack(lr_ack), .reg_rdata(lr_rdata), .reg_status(lr_status),
    .open_stripe, .close_stripe, .resume_rewind, .row_outage(1'b0), .clear_counters, .stripe_open, .stripe_number,
    .seq_start, .mac_address,
    .qualified(2'b11), .phy_status('0),
    .ev_valid, .ev_ready(), .ev_data,
    .cfg_valid, .cfg_ready(2'b11), .cfg_data,
    .resume_valid, .resume_seq,
    .resume, .expect_seq, .max_ahead, .ahead_seen, .last_accepted, .last_seq,
    .frame_accepted(), .frame_lost(), .frame_passed(), .frame_failed()
  );

  line_seq sequencer (
    .clk(core_clk), .rst(core_rst),
    .cmd_valid(seq_cmd_valid), .cmd_data(seq_cmd),
    .status_valid(seq_status_valid), .status_ready(seq_status_ready), .status_data(seq_status),
    .trigger, .mod_ready(1'b1),
    .stripe_setup(), .stripe_lines(), .stripe_x0(), .stripe_y0(), .stripe_grid(), .seam_log2(),
    .blend_start, .blend_line(), .blend_done,
    .fill_req, .fill_ready, .fill_line_a(), .fill_line_b(), .fill_buffer(),
    .bc_line_done,
    .line_go, .line_y(),
    .line_start, .link_stop,
    .shutter
  );

  // blender and channels
  int blend_count = 0;
  assign blend_done = blend_count == 1;
  always @(posedge core_clk) begin
    if (blend_count > 0) blend_count <= blend_count - 1;
    if (blend_start) blend_count <= 60;
  end

  for (genvar channel = 0; channel < 2; channel++) begin : channels
    int held = 0, timer = 0;
    logic done;
    assign fill_ready[channel] = held < 2;
    assign done = held > 0 && timer == 79;
    always @(posedge core_clk) begin
      timer <= held > 0 ? (timer == 79 ? 0 : timer + 1) : 0;
      bc_line_done[channel] <= done;
      held <= held + int'(fill_req[channel] && fill_ready[channel]) - int'(done);
    end
  end

  int errors = 0, checks = 0;

  function automatic void check(logic condition, string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL: %s (time %0t)", message, $time);
    end
  endfunction

  task automatic bus(input logic write, input logic [15:0] address, input logic [31:0] data,
                     output logic [31:0] value, output logic [1:0] status);
    @(posedge clk);
    reg_req   <= 1'b1;
    reg_we    <= write;
    reg_addr  <= address;
    reg_wdata <= data;
    do @(posedge clk); while (!reg_ack);
    value  = reg_rdata;
    status = reg_status;
    reg_req <= 1'b0;
  endtask

  task automatic wait_state(int code, int limit, string what);
    logic [31:0] value;
    logic [1:0] status;
    for (int tries = 0; tries < limit; tries++) begin
      bus(1'b0, 16'h0003, '0, value, status);
      if (value[2:0] == 3'(code)) return;
      repeat (20) @(posedge clk);
    end
    check(1'b0, $sformatf("%s: buffer 0 never reached state %0d (now %0d)", what, code, value[2:0]));
  endtask

  task automatic rx_event(int link, logic last, int number);
    @(posedge clk);
    ev_valid[link] <= 1'b1;
    ev_data[link]  <= {EV_ACCEPTED, last, 1'b1, 32'(number), 32'(number + 1)};
    @(posedge clk);
    ev_valid[link] <= 1'b0;

    // A frame's commit comes from the core long after its acceptance, and
    // link_regs shows the accepted frame in EXPECT a cycle after the event.
    repeat (4) @(posedge clk);
    resume_valid[link] <= 1'b1;
    resume_seq[link]   <= 32'(number);
    @(posedge clk);
    resume_valid[link] <= 1'b0;
  endtask

  task automatic fire();
    @(posedge core_clk);
    #2.0 trigger = 1'b1;
    repeat (10) @(posedge core_clk);
    trigger = 1'b0;
  endtask

  initial begin
    logic [31:0] value;
    logic [1:0]  status;
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    core_rst <= 1'b0;
    repeat (20) @(posedge clk);

    $display("ctl_seq: OPEN, two frames per link, COMPLETE");
    bus(1'b1, 16'h0020, 32'd5, value, status);
    bus(1'b1, 16'h0021, 32'(LINES), value, status);
    bus(1'b1, 16'h0002, 32'h2, value, status);
    check(status == 2'd0, "OPEN refused");
    wait_state(1, 50, "OPEN");
    for (int frame = 0; frame < 2; frame++) begin
      rx_event(0, frame == 1, frame);
      rx_event(1, frame == 1, frame);
    end
    wait_state(3, 50, "frames");

    $display("ctl_seq: ARM, a trigger while priming, then the exposure");
    bus(1'b1, 16'h0002, 32'h4, value, status);
    check(status == 2'd0, "ARM refused");
    wait_state(7, 50, "ARM");
    fire();
    wait_state(5, 2000, "priming");
    bus(1'b0, 16'h0005, '0, value, status);
    check(value[4], "trigger during priming not in EVENT");
    check(!value[3], "exposure done before the trigger");
    fire();
    wait_state(6, 200, "trigger");
    wait_state(0, 20000, "exposure");
    bus(1'b0, 16'h0005, '0, value, status);
    check(value[3], "EVENT exposure done not set");
    bus(1'b0, 16'h000A, '0, value, status);
    check(value == 32'(LINES), $sformatf("EXPOSE_LINE %0d, expected %0d", value, LINES));
    bus(1'b0, 16'h000E, '0, value, status);
    check(value == 32'd2, $sformatf("TRIGGER_COUNT %0d, expected 2", value));

    if (errors == 0) $display("PASS tb_ctl_seq: %0d checks", checks);
    else             $display("FAIL tb_ctl_seq: %0d errors in %0d checks", errors, checks);
    $finish;
  end

  initial begin
    #20_000_000;
    $display("FAIL tb_ctl_seq: time-out");
    $finish;
  end

endmodule

`default_nettype wire
