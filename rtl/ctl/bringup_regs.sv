// Bring-up registers

`default_nettype none

module bringup_regs #(
  parameter int RX_RETURN_CYCLES = 2**26
) (
  input  wire logic              clk,
  input  wire logic              rst,

  // register bus slave for 0x0100 to 0x01FF
  input  wire logic              reg_req,
  input  wire logic              reg_we,
  input  wire logic [15:0]       reg_addr,
  input  wire logic [31:0]       reg_wdata,
  output logic                   reg_ack,
  output logic      [31:0]       reg_rdata,
  output logic      [1:0]        reg_status,

  // control unit
  input  wire logic              core_running,
  input  wire logic [1:0]        test_start_command,
  input  wire logic              pattern_start_command,
  input  wire logic              pattern_stop_command,
  output logic      [1:0]        test_running,
  output logic                   pattern_running,

  // receive delay of each port
  output logic      [1:0]        delay_loadn,
  output logic      [1:0]        delay_move,
  output logic      [1:0]        delay_direction,
  input  wire logic [1:0]        delay_cflag,
  input  wire logic [1:0]        frame_passed,
  input  wire logic [1:0]        frame_failed,

  // SDRAM channel tests, core clock, each on its channel's reset
  input  wire logic              core_clk,
  input  wire logic [1:0]        channel_rst,
  output logic      [1:0]        channel_start,
  input  wire logic [1:0]        channel_running,
  input  wire logic [1:0][1:0]   channel_result,
  input  wire logic [1:0][1:0]   channel_phase,
  input  wire logic [1:0][24:0]  channel_address,
  input  wire logic [1:0][31:0]  channel_expected,
  input  wire logic [1:0][31:0]  channel_read,

  // modulator link test pattern, core clock
  input  wire logic              mod_rst,
  output logic                   pattern_on,
  output logic      [1:0]        pattern_select,
  input  wire logic              pattern_active
);

  // test states
  localparam logic [2:0] NOT_RUN = 3'd0;
  localparam logic [2:0] RUNNING = 3'd1;
  localparam logic [2:0] PASSED  = 3'd2;
  localparam logic [2:0] FAILED  = 3'd3;
  localparam logic [2:0] CUT     = 3'd4;

  // SDRAM board tests
  logic [1:0][2:0]  test_state;
  logic [1:0][1:0]  test_phase;
  logic [1:0][24:0] test_address;
  logic [1:0][31:0] test_expected, test_read;

  for (genvar channel = 0; channel < 2; channel++) begin : tests
    logic start_pending, start_ready, start_pulse;

    cdc_pulse start_crossing (
      .src_clk   (clk),
      .src_rst   (rst),
      .src_pulse (start_pending && start_ready),
      .src_ready (start_ready),
      .dst_clk   (core_clk),
      .dst_rst   (channel_rst[channel]),
      .dst_pulse (start_pulse)
    );

    // The run toggle flips in the cycle that the channel raises its
    // test_running, so a snapshot carries both or neither.
    logic start_core, run_toggle;

    always_ff @(posedge core_clk or posedge channel_rst[channel])
      if (channel_rst[channel]) begin
        start_core <= 1'b0;
        run_toggle <= 1'b0;
      end else begin
        start_core <= start_pulse;
        if (start_core) run_toggle <= ~run_toggle;
      end

    assign channel_start[channel] = start_core;

    // snapshot of the channel, core to ctrl
    logic        status_valid, status_in_reset;
    logic [94:0] status_word;
    logic        seen_toggle, seen_running;
    logic [1:0]  seen_result, seen_phase;
    logic [24:0] seen_address;
    logic [31:0] seen_expected, seen_read;

    cdc_handshake #(.WIDTH(95)) status_crossing (
      .src_clk      (core_clk),
      .src_rst      (channel_rst[channel]),
      .src_valid    (1'b1),
      .src_ready    (),
      .src_data     ({run_toggle, channel_running[channel], channel_result[channel], channel_phase[channel],
                      channel_address[channel], channel_expected[channel], channel_read[channel]}),
      .src_in_reset (),
      .dst_clk      (clk),
      .dst_rst      (rst),
      .dst_valid    (status_valid),
      .dst_data     (status_word),
      .dst_in_reset (status_in_reset)
    );

    assign {seen_toggle, seen_running, seen_result, seen_phase, seen_address, seen_expected, seen_read} =
           status_word;

    // The start crossing leaves reset no earlier than the status crossing's
    // ctrl side, so a pending start never meets a status crossing in reset
    // once it is sent.
    logic sent_toggle;

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        start_pending          <= 1'b0;
        sent_toggle            <= 1'b0;
        test_running[channel]  <= 1'b0;
        test_state[channel]    <= NOT_RUN;
        test_phase[channel]    <= '0;
        test_address[channel]  <= '0;
        test_expected[channel] <= '0;
        test_read[channel]     <= '0;
      end else begin
        if (start_pending && start_ready) begin
          start_pending <= 1'b0;
          sent_toggle   <= ~sent_toggle;
        end
        if (status_in_reset) sent_toggle <= 1'b0;

        if (test_start_command[channel]) begin
          start_pending          <= 1'b1;
          test_running[channel]  <= 1'b1;
          test_state[channel]    <= RUNNING;
          test_phase[channel]    <= '0;
          test_address[channel]  <= '0;
          test_expected[channel] <= '0;
          test_read[channel]     <= '0;
        end else if (test_running[channel] &&
                     (!core_running || (status_in_reset && !start_pending))) begin
          start_pending         <= 1'b0;
          test_running[channel] <= 1'b0;
          test_state[channel]   <= CUT;
        end else if (test_running[channel] && !start_pending && status_valid && seen_toggle == sent_toggle) begin
          test_phase[channel] <= seen_phase;

          // A run that ends with no result counts as cut.
          if (!seen_running) begin
            test_running[channel] <= 1'b0;
            test_state[channel]   <= seen_result == 2'd2 ? PASSED : seen_result == 2'd3 ? FAILED : CUT;
            if (seen_result == 2'd3) begin
              test_address[channel]  <= seen_address;
              test_expected[channel] <= seen_expected;
              test_read[channel]     <= seen_read;
            end
          end
        end
      end
  end

  // modulator link test pattern
  logic [1:0] pattern_register, pattern_choice;
  logic       pattern_request;
  logic [2:0] pattern_word, pattern_sent;
  logic       pattern_known, pattern_valid, pattern_ready, pattern_in_reset, pattern_delivered;
  logic       active_sync;
  logic [2:0] pattern_core;

  assign pattern_word      = {pattern_request, pattern_choice};
  assign pattern_valid     = !pattern_known || pattern_sent != pattern_word;
  assign pattern_delivered = !pattern_valid && pattern_ready;

  // resend the word after every reset of the crossing
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pattern_sent  <= '0;
      pattern_known <= 1'b0;
    end else if (pattern_in_reset) begin
      pattern_known <= 1'b0;
    end else if (pattern_valid && pattern_ready) begin
      pattern_sent  <= pattern_word;
      pattern_known <= 1'b1;
    end

  cdc_handshake #(.WIDTH(3)) pattern_crossing (
    .src_clk      (clk),
    .src_rst      (rst),
    .src_valid    (pattern_valid),
    .src_ready    (pattern_ready),
    .src_data     (pattern_word),
    .src_in_reset (pattern_in_reset),
    .dst_clk      (core_clk),
    .dst_rst      (mod_rst),
    .dst_valid    (),
    .dst_data     (pattern_core),
    .dst_in_reset ()
  );

  assign pattern_on     = pattern_core[2];
  assign pattern_select = pattern_core[1:0];

  cdc_sync active_synchronizer (
    .clk (clk),
    .rst (rst),
    .d   (pattern_active),
    .q   (active_sync)
  );

  // A stop has taken effect once the core holds the word without the
  // pattern and the link no longer shows it active.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pattern_request <= 1'b0;
      pattern_choice  <= '0;
      pattern_running <= 1'b0;
    end else if (!core_running) begin
      pattern_request <= 1'b0;
      pattern_running <= 1'b0;
    end else if (pattern_start_command) begin
      pattern_request <= 1'b1;
      pattern_choice  <= pattern_register;
      pattern_running <= 1'b1;
    end else begin
      if (pattern_stop_command) pattern_request <= 1'b0;
      if (!pattern_request && pattern_delivered && !active_sync) pattern_running <= 1'b0;
    end

  // receive delay controllers
  logic [1:0]      step_later, step_earlier, reload, clear_returned;
  logic [1:0]      delay_busy, delay_at_end, delay_returned, delay_armed, delay_step_cflag;
  logic [1:0][7:0] delay_position;

  for (genvar port = 0; port < 2; port++) begin : delays
    rx_delay_ctl #(
      .RETURN_CYCLES (RX_RETURN_CYCLES)
    ) delay (
      .clk             (clk),
      .rst             (rst),
      .step_later      (step_later[port]),
      .step_earlier    (step_earlier[port]),
      .reload          (reload[port]),
      .frame_passed    (frame_passed[port]),
      .frame_failed    (frame_failed[port]),
      .clear_returned  (clear_returned[port]),
      .busy            (delay_busy[port]),
      .position        (delay_position[port]),
      .at_end          (delay_at_end[port]),
      .returned        (delay_returned[port]),
      .guard_armed     (delay_armed[port]),
      .step_cflag      (delay_step_cflag[port]),
      .delay_loadn     (delay_loadn[port]),
      .delay_move      (delay_move[port]),
      .delay_direction (delay_direction[port]),
      .delay_cflag     (delay_cflag[port])
    );
  end

  // revision word, one cycle after its address
  logic [31:0] revision_data;

  revision_rom revision (
    .clk  (clk),
    .addr (reg_addr[0]),
    .data (revision_data)
  );

  // The access takes two cycles. The first registers the decode and the
  // read value of every register but the revision, which the ROM gives a
  // cycle after its address. The second writes and answers.
  logic [7:0]  offset;
  logic        address_ok;
  logic [31:0] read_value;
  logic [31:0] address_field [2];

  assign offset = reg_addr[7:0];

  for (genvar channel = 0; channel < 2; channel++) begin : address_fields
    assign address_field[channel] = {2'd0, test_address[channel][24], test_address[channel][10], 3'd0,
                                     test_address[channel][23:11], 2'd0, test_address[channel][9:0]};
  end

  always_comb begin
    address_ok = reg_addr[15:8] == 8'h01;
    read_value = '0;
    case (offset)
      8'h00, 8'h01: ;
      8'h10, 8'h18: read_value = {26'd0, test_phase[offset[3]], 1'b0, test_state[offset[3]]};
      8'h11, 8'h19: read_value = address_field[offset[3]];
      8'h12, 8'h1A: read_value = test_expected[offset[3]];
      8'h13, 8'h1B: read_value = test_read[offset[3]];
      8'h14, 8'h1C: read_value = test_expected[offset[3]] ^ test_read[offset[3]];
      8'h20:        read_value = {23'd0, pattern_running, 6'd0, pattern_register};
      8'h30, 8'h31: read_value = {19'd0, delay_step_cflag[offset[0]], delay_armed[offset[0]], delay_returned[offset[0]],
                                  delay_busy[offset[0]], delay_at_end[offset[0]], delay_position[offset[0]]};
      default:      address_ok = 1'b0;
    endcase
  end

  logic        bus_decode;
  logic [31:0] read_value_q;
  logic        address_ok_q, revision_q, flags_q, pattern_q, delay_q, delay_port_q;
  logic [2:0]  delay_action;

  // lowest action bit of an RX_DELAY write
  assign delay_action = reg_wdata[0] ? 3'b001 : reg_wdata[1] ? 3'b010 : reg_wdata[2] ? 3'b100 : 3'b000;

  always_ff @(posedge clk) begin
    read_value_q <= read_value;
    address_ok_q <= address_ok;
    revision_q   <= offset[7:1] == 7'd0;
    flags_q      <= offset == 8'h01;
    pattern_q    <= offset == 8'h20;
    delay_q      <= offset[7:1] == 7'h18;
    delay_port_q <= offset[0];
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      bus_decode       <= 1'b0;
      reg_ack          <= 1'b0;
      reg_rdata        <= '0;
      reg_status       <= '0;
      pattern_register <= '0;
      step_later       <= '0;
      step_earlier     <= '0;
      reload           <= '0;
      clear_returned   <= '0;
    end else begin
      reg_ack        <= 1'b0;
      step_later     <= '0;
      step_earlier   <= '0;
      reload         <= '0;
      clear_returned <= '0;

      if (!bus_decode) begin
        if (reg_req && !reg_ack) bus_decode <= 1'b1;
      end else begin
        bus_decode <= 1'b0;
        reg_ack    <= 1'b1;
        reg_rdata  <= !address_ok_q || reg_we ? '0 :
                      revision_q ? (flags_q ? {31'd0, revision_data[0]} : revision_data) : read_value_q;
        reg_status <= !address_ok_q ? 2'd1 : reg_we && delay_q && delay_busy[delay_port_q] ? 2'd2 : 2'd0;

        if (reg_we && address_ok_q) begin
          if (pattern_q) pattern_register <= reg_wdata[1:0];
          if (delay_q && !delay_busy[delay_port_q]) begin
            step_later[delay_port_q]     <= delay_action[0];
            step_earlier[delay_port_q]   <= delay_action[1];
            reload[delay_port_q]         <= delay_action[2];
            clear_returned[delay_port_q] <= 1'b1;
          end
        end
      end
    end

endmodule

`default_nettype wire
