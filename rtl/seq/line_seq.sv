// Line sequencer

`default_nettype none

module line_seq #(
  parameter int LINE_CYCLES     = 256,
  // cycles from line_go to a lane's first word on the chain, and the pipeline
  // stage of a lane that reads its cache, both as warp_lane has them
  parameter int LANE_LATENCY    = 27,
  parameter int LANE_READ_STAGE = 7,
  // registers on the start and the chain between lanes 7 and 8
  parameter int TURN_STAGES     = 0,
  // cycles from line_start to the word entering the serializers
  parameter int LINK_LATENCY    = 4,
  parameter int HALF_WINDOW     = 64,
  parameter int FILL_LEAD       = 192,
  parameter int FLUSH_CYCLES    = 320
) (
  input  wire logic         clk,
  input  wire logic         rst,

  // commands from ctrl
  input  wire logic         cmd_valid,
  input  wire logic [143:0] cmd_data,

  // status to ctrl
  output logic              status_valid,
  input  wire logic         status_ready,
  output logic [80:0]       status_data,

  // pins, not yet synchronized
  input  wire logic         trigger,
  input  wire logic         mod_ready,

  // blender
  output logic              stripe_setup,
  output logic [17:0]       stripe_lines,
  output logic [19:0]       stripe_x0,
  output logic [19:0]       stripe_y0,
  output logic [82:0]       stripe_grid,
  output logic [2:0]        seam_log2,
  output logic              blend_start,
  output logic [17:0]       blend_line,
  input  wire logic         blend_done,

  // SDRAM channels A and B
  /* verilator lint_off MULTIDRIVEN */
  output logic      [1:0]   fill_req,
  /* verilator lint_on MULTIDRIVEN */
  input  wire logic [1:0]   fill_ready,
  output logic      [17:0]  fill_line_a,
  output logic      [17:0]  fill_line_b,
  output logic              fill_buffer,
  input  wire logic [1:0]   bc_line_done,

  // lanes
  output logic              line_go,
  output logic [17:0]       line_y,

  // modulator link
  output logic              line_start,
  output logic              link_stop,

  output logic              shutter
);

  localparam logic [1:0] CMD_ARM   = 2'd1;
  localparam logic [1:0] CMD_ABORT = 2'd2;

  // Lane 0's first word passes fifteen more chain registers. Lane k starts
  // 2k cycles after lane 0 and reads its last cache word at LANE_READ_STAGE
  // + 255, so lanes 7 and 15 have finished a line one cycle later.
  localparam int CHAIN_LATENCY = LANE_LATENCY + 15 + TURN_STAGES;
  localparam int DONE_DELAY_A  = 2 * 7 + LANE_READ_STAGE + LINE_CYCLES;
  localparam int DONE_DELAY_B  = 2 * 15 + LANE_READ_STAGE + LINE_CYCLES + TURN_STAGES;
  localparam int START_PHASE   = CHAIN_LATENCY - 1;
  localparam int SHUTTER_PHASE = START_PHASE + LINK_LATENCY;

  typedef enum logic [2:0] {
    IDLE, SETUP, PRIMING, LINE_ZERO, ARMED, EXPOSING, STOPPING
  } state_t;

  // synchronize the pins
  logic trigger_sync, trigger_seen, trigger_rise, ready_sync;

  cdc_sync trigger_synchronizer (
    .clk (clk),
    .rst (rst),
    .d   (trigger),
    .q   (trigger_sync)
  );

  cdc_sync ready_synchronizer (
    .clk (clk),
    .rst (rst),
    .d   (mod_ready),
    .q   (ready_sync)
  );

  // Three more registers after the synchronizer, because the synchronizer
  // sits by the trigger pin and the start decision by the sequencer, far
  // apart. The placer keeps the rise register by the pin as well, so the
  // rise passes one more register before the decision takes it.
  logic trigger_near, trigger_edge;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      trigger_near <= 1'b0;
      trigger_seen <= 1'b0;
      trigger_edge <= 1'b0;
      trigger_rise <= 1'b0;
    end else begin
      trigger_near <= trigger_sync;
      trigger_seen <= trigger_near;
      trigger_edge <= trigger_near && !trigger_seen;
      trigger_rise <= trigger_edge;
    end

  // command fields
  logic [1:0]  cmd_kind;
  logic        cmd_buffer;
  logic [17:0] cmd_lines;
  logic [19:0] cmd_x0, cmd_y0;
  logic [82:0] cmd_grid;

  assign {cmd_kind, cmd_buffer, cmd_lines, cmd_x0, cmd_y0, cmd_grid} = cmd_data;

  logic arm_command, abort_command;

  assign arm_command   = cmd_valid && cmd_kind == CMD_ARM;
  assign abort_command = cmd_valid && cmd_kind == CMD_ABORT;

  state_t      state;
  logic [17:0] lines;
  logic [7:0]  phase;
  logic        phase_end;
  logic [17:0] period;
  logic [17:0] go_next;
  logic [17:0] send_limit;
  logic [17:0] lines_sent;
  logic [17:0] underrun_line;
  logic [8:0]  wait_count;
  logic        fill_enable;
  logic        blend_pending;

  // fill pointers and finished lines per channel; each channel's elements
  // take that channel's reset copy
  /* verilator lint_off MULTIDRIVEN */
  logic [1:0][17:0] requested, filled, finished;
  logic [17:0] window_need, window_end, line_zero_need;
  logic [1:0]  window_ready, line_zero_ready, fill_drained;
  /* verilator lint_on MULTIDRIVEN */

  // The compute rule is registered, so it is checked on fill counts two
  // cycles before line_go rises. The counts only grow, so the check errs
  // towards an underrun by at most those two cycles of fill.
  // The window end is a register of its own, so the sum and the compare
  // take a cycle each. go_next changes only when a line starts, at least 256
  // cycles before the next check.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      window_end  <= '0;
      window_need <= '0;
    end else begin
      window_end  <= go_next + 18'(HALF_WINDOW + 1);
      window_need <= window_end > lines ? lines : window_end;
    end

  for (genvar channel = 0; channel < 2; channel++) begin : channels
    localparam int DONE_DELAY = channel == 0 ? DONE_DELAY_A : DONE_DELAY_B;

    logic [17:0] lead_limit;
    logic        request_allowed;

    // Each channel's registers take their reset from a copy of their own,
    // because they sit by their SDRAM channel, far from the sequencer's
    // other registers (9.98 ns of routing from one copy in a full-size run).
    // The copy asserts with rst at once and releases a cycle after it; the
    // registers are cleared while the sequencer is IDLE anyway.
    logic channel_rst;

    reset_copy channel_reset (.clk, .arst(rst), .rst(channel_rst));

    assign lead_limit      = finished[channel] + 18'(FILL_LEAD);
    assign request_allowed = fill_enable && requested[channel] < lead_limit && requested[channel] < lines;

    // request the next line while the lead and the stripe allow
    always_ff @(posedge clk or posedge channel_rst)
      if (channel_rst) begin
        fill_req[channel]  <= 1'b0;
        requested[channel] <= '0;
      end else if (state == IDLE) begin
        fill_req[channel]  <= 1'b0;
        requested[channel] <= '0;
      end else if (fill_req[channel]) begin
        if (fill_ready[channel]) begin
          fill_req[channel]  <= 1'b0;
          requested[channel] <= requested[channel] + 1'b1;
        end
      end else begin
        fill_req[channel] <= request_allowed;
      end

    always_ff @(posedge clk or posedge channel_rst)
      if (channel_rst)                          filled[channel] <= '0;
      else if (state == IDLE)           filled[channel] <= '0;
      else if (bc_line_done[channel])   filled[channel] <= filled[channel] + 1'b1;

    // Lines start at least LINE_CYCLES apart and the delay is below two line
    // times, so two timers cover every line still being read.
    logic [1:0][9:0] timer, timer_next;
    logic            timer_select;
    logic            line_go_q, idle_q, line_ending;

    // The timers take the line start and the idle state from registers of
    // their own, so that they can sit by the SDRAM channel with the finished
    // count. A timer loaded a cycle later with one less ends in the same
    // cycle as before.
    always_comb begin
      for (int slot = 0; slot < 2; slot++)
        timer_next[slot] = timer[slot] != '0 ? timer[slot] - 1'b1 : '0;
      if (line_go_q) timer_next[timer_select] = 10'(DONE_DELAY - 1);
      if (idle_q) timer_next = '0;
    end

    // flag a timer reaching 1 a cycle ahead
    always_ff @(posedge clk or posedge channel_rst)
      if (channel_rst) begin
        line_go_q         <= 1'b0;
        idle_q            <= 1'b1;
        timer             <= '0;
        timer_select      <= 1'b0;
        line_ending       <= 1'b0;
        finished[channel] <= '0;
      end else begin
        line_go_q   <= line_go;
        idle_q      <= state == IDLE;
        timer       <= timer_next;
        line_ending <= timer_next[0] == 10'd1 || timer_next[1] == 10'd1;
        if (line_go_q) timer_select <= ~timer_select;
        if (idle_q) timer_select <= 1'b0;
        if (state == IDLE) begin
          finished[channel] <= '0;
        end else if (line_ending) begin
          finished[channel] <= finished[channel] + 1'b1;
        end
      end

    always_ff @(posedge clk or posedge channel_rst)
      if (channel_rst) begin
        window_ready[channel]    <= 1'b0;
        line_zero_ready[channel] <= 1'b0;
        fill_drained[channel]    <= 1'b0;
      end else begin
        window_ready[channel]    <= filled[channel] >= window_need;
        line_zero_ready[channel] <= filled[channel] >= line_zero_need;
        fill_drained[channel]    <= !fill_req[channel] && filled[channel] == requested[channel];
      end
  end

  assign fill_line_a = requested[0];
  assign fill_line_b = requested[1];

  // Comparisons for the line decisions, registered. Their operands change
  // only at phase 255, at the trigger and at ARM, a cycle or more before the
  // phases that use them.
  logic        go_allowed, blend_next, send_allowed, stripe_done, lines_above_one;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      line_zero_need  <= '0;
      go_allowed      <= 1'b0;
      blend_next      <= 1'b0;
      send_allowed    <= 1'b0;
      stripe_done     <= 1'b0;
      lines_above_one <= 1'b0;
    end else begin
      line_zero_need  <= lines > 18'(HALF_WINDOW + 1) ? 18'(HALF_WINDOW + 1) : lines;
      go_allowed      <= go_next < send_limit;
      blend_next      <= go_next + 1'b1 < lines;
      send_allowed    <= period < send_limit;
      stripe_done     <= period == send_limit;
      lines_above_one <= lines > 18'd1;
    end

  // events and status fields
  logic ev_primed, ev_started, ev_ended, ev_trigger_early, ev_trigger_late;
  logic end_exposed, end_underrun, end_modulator, end_abort;
  logic [31:0] trigger_count;

  logic stop_request, stop_modulator;

  assign stop_request   = abort_command || !ready_sync;
  assign stop_modulator = !ready_sync && !abort_command;

  // Register the line decisions a cycle ahead, so the line enables add only
  // the fill flags. trigger_edge is trigger_rise a cycle early and the two are
  // never high together, and lines and go_allowed hold in the cycle before use.
  // line_due leaves out the stop request to keep the trigger path short. A
  // stop raises link_stop, which is low in every state that starts lines, so
  // link_stop masks line_due in the next cycle.
  logic priming_due, line_due, priming_go;

  assign priming_go = priming_due && &line_zero_ready && !blend_pending;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      priming_due <= 1'b0;
      line_due    <= 1'b0;
    end else begin
      priming_due <= state == PRIMING && !priming_go && !stop_request;
      line_due    <= trigger_edge && lines_above_one &&
                     (state == ARMED ||
                      state == LINE_ZERO && wait_count == 9'(CHAIN_LATENCY + LINE_CYCLES + 2)) ||
                     go_allowed && state == EXPOSING && phase == 8'(LINE_CYCLES - 2) &&
                     !(phase == 8'(SHUTTER_PHASE + 1) && stripe_done);
    end

  // start a line where the ring holds its window, else end the stripe
  logic launch, short_window;

  always_comb begin
    launch       = priming_go;
    short_window = 1'b0;
    if (line_due && !link_stop) begin
      if (&window_ready) begin
        launch = 1'b1;
      end else begin
        short_window = 1'b1;
      end
    end
  end

  // sequencer
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state          <= IDLE;
      lines          <= 18'd1;
      stripe_lines   <= 18'd1;
      stripe_x0      <= '0;
      stripe_y0      <= '0;
      stripe_grid    <= '0;
      seam_log2      <= '0;
      fill_buffer    <= 1'b0;
      stripe_setup   <= 1'b0;
      blend_start    <= 1'b0;
      blend_line     <= '0;
      blend_pending  <= 1'b0;
      line_go        <= 1'b0;
      line_y         <= '0;
      line_start     <= 1'b0;
      link_stop      <= 1'b1;
      shutter        <= 1'b0;
      phase          <= '0;
      phase_end      <= 1'b0;
      period         <= '0;
      go_next        <= '0;
      send_limit     <= '0;
      lines_sent     <= '0;
      underrun_line  <= '0;
      wait_count     <= '0;
      fill_enable    <= 1'b0;
      ev_primed      <= 1'b0;
      ev_started     <= 1'b0;
      ev_ended       <= 1'b0;
      end_exposed    <= 1'b0;
      end_underrun   <= 1'b0;
      end_modulator  <= 1'b0;
      end_abort      <= 1'b0;
    end else begin
      stripe_setup <= 1'b0;
      blend_start  <= 1'b0;
      line_go      <= 1'b0;
      line_start   <= 1'b0;
      if (blend_done) blend_pending <= 1'b0;

      // clear the events that the word just taken carried
      if (status_valid && status_ready) begin
        if (status_data[80]) ev_primed  <= 1'b0;
        if (status_data[79]) ev_started <= 1'b0;
        if (status_data[78]) ev_ended   <= 1'b0;
      end

      case (state)
        IDLE: begin
          link_stop   <= 1'b1;
          fill_enable <= 1'b0;
          if (arm_command) begin
            state        <= SETUP;
            lines        <= cmd_lines;
            stripe_lines <= cmd_lines;
            stripe_x0    <= cmd_x0;
            stripe_y0    <= cmd_y0;
            stripe_grid  <= cmd_grid;
            seam_log2    <= cmd_grid[2:0];
            fill_buffer  <= cmd_buffer;
            stripe_setup <= 1'b1;
            link_stop    <= 1'b0;
            lines_sent   <= '0;
            end_exposed   <= 1'b0;
            end_underrun  <= 1'b0;
            end_modulator <= 1'b0;
            end_abort     <= 1'b0;
          end
        end

        // blender setup and line 0's descriptors, then the priming fill
        SETUP: begin
          state         <= PRIMING;
          blend_start   <= 1'b1;
          blend_line    <= '0;
          blend_pending <= 1'b1;
          fill_enable   <= 1'b1;
        end

        PRIMING:
          if (priming_go) begin
            state      <= LINE_ZERO;
            wait_count <= '0;
          end

        // line 0 is in the line buffer once the chain has delivered it
        LINE_ZERO: begin
          wait_count <= wait_count + 1'b1;
          if (wait_count == 9'(CHAIN_LATENCY + LINE_CYCLES + 2)) begin
            state     <= ARMED;
            ev_primed <= 1'b1;
          end
        end

        ARMED:
          if (trigger_rise) begin
            state      <= EXPOSING;
            ev_started <= 1'b1;
            phase      <= '0;
            phase_end  <= LINE_CYCLES == 1;
            period     <= '0;
            send_limit <= lines;
          end

        EXPOSING: begin
          // flag the last phase of a line a cycle ahead, for the line decisions
          phase     <= phase + 1'b1;
          phase_end <= phase == 8'(LINE_CYCLES - 2);
          if (phase_end) period <= period + 1'b1;

          // send the line computed a period ago
          if (phase == 8'(START_PHASE - 1) && send_allowed)
            line_start <= 1'b1;
          if (line_start)
            lines_sent <= period + 1'b1;

          // Open the shutter as the serializers load word 0 of line 0, and
          // close it one cycle after the last line's final word, which then
          // has left the pins.
          if (phase == 8'(SHUTTER_PHASE) && period == '0)
            shutter <= 1'b1;
          if (phase == 8'(SHUTTER_PHASE + 1) && stripe_done) begin
            shutter     <= 1'b0;
            state       <= STOPPING;
            fill_enable <= 1'b0;
            wait_count  <= '0;
            end_exposed <= 1'b1;
          end
        end

        // let the fill and the lanes run dry before the next stripe
        STOPPING: begin
          fill_enable <= 1'b0;
          if (wait_count != 9'(FLUSH_CYCLES)) wait_count <= wait_count + 1'b1;
          if (wait_count == 9'(FLUSH_CYCLES) && &fill_drained) begin
            state     <= IDLE;
            ev_ended  <= 1'b1;
            link_stop <= 1'b1;
          end
        end

        default: state <= IDLE;
      endcase

      // Line 0 starts from PRIMING, line 1 at the trigger while line 0 is
      // sent, and each later line at a line end. go_next is 0 in PRIMING and 1
      // in ARMED, so every start loads line_y from go_next.
      if (launch) begin
        line_go <= 1'b1;
        line_y  <= go_next;
        go_next <= go_next + 1'b1;
        if (blend_next) begin
          blend_start   <= 1'b1;
          blend_line    <= go_next + 1'b1;
          blend_pending <= 1'b1;
        end
      end

      // end the stripe at an underrun
      if (short_window) begin
        send_limit    <= go_next;
        underrun_line <= go_next;
        end_underrun  <= 1'b1;
        fill_enable   <= 1'b0;
      end

      // Clear go_next while link_stop is high, which it is in every IDLE
      // cycle, so that its enable takes no state decode. No line starts then.
      if (link_stop) go_next <= '0;

      // abort or modulator lost ends the stripe at once
      if (stop_request && state != IDLE && state != STOPPING) begin
        state         <= STOPPING;
        shutter       <= 1'b0;
        link_stop     <= 1'b1;
        fill_enable   <= 1'b0;
        wait_count    <= '0;
        end_exposed   <= state == EXPOSING;
        end_modulator <= stop_modulator;
        end_abort     <= abort_command;
      end
    end

  // triggers
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      trigger_count    <= '0;
      ev_trigger_early <= 1'b0;
      ev_trigger_late  <= 1'b0;
    end else begin
      if (status_valid && status_ready) begin
        if (status_data[77]) ev_trigger_early <= 1'b0;
        if (status_data[76]) ev_trigger_late  <= 1'b0;
      end
      if (trigger_rise) begin
        trigger_count <= trigger_count + 1'b1;
        if (state == EXPOSING || state == STOPPING) ev_trigger_late <= 1'b1;
        else if (state != ARMED)                    ev_trigger_early <= 1'b1;
      end
    end

  // status word, sent whenever something changed
  logic [2:0]  state_code;
  logic [17:0] expose_line;
  logic [80:0] status_word, status_sent;
  logic        events_pending;

  assign state_code     = state == ARMED ? 3'd5 : state == EXPOSING ? 3'd6 :
                          state == IDLE ? 3'd0 : state == STOPPING ? 3'd1 : 3'd7;
  assign expose_line    = state == EXPOSING ? period : lines_sent;
  assign events_pending = ev_primed | ev_started | ev_ended | ev_trigger_early | ev_trigger_late;

  assign status_word = {ev_primed, ev_started, ev_ended, ev_trigger_early, ev_trigger_late,
                        end_exposed, end_underrun, end_modulator, end_abort,
                        shutter, state_code, expose_line, underrun_line, trigger_count};

  // The change test is registered, so a word can follow an unchanged one.
  // Events are cleared by the mask of the word taken, so none is counted twice.
  // Each nine-bit field group is compared into a register of its own and the
  // groups are ORed in the send decision. A single 81-bit compare mapped to
  // nine LUT levels in full-size run 23.
  localparam int GROUP_BITS = 9;
  localparam int GROUPS     = 81 / GROUP_BITS;

  logic [GROUPS-1:0] group_changed;
  logic              status_changed;

  assign status_changed = |group_changed;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      status_valid  <= 1'b0;
      status_data   <= '0;
      status_sent   <= '0;
      group_changed <= '0;
    end else begin
      for (int group = 0; group < GROUPS; group++)
        group_changed[group] <= status_word[group*GROUP_BITS +: GROUP_BITS] !=
                                status_sent[group*GROUP_BITS +: GROUP_BITS];
      if (status_valid && status_ready) begin
        status_valid <= 1'b0;
        status_sent  <= status_data;
      end else if (!status_valid && (events_pending || status_changed)) begin
        status_valid <= 1'b1;
        status_data  <= status_word;
      end
    end

`ifndef SYNTHESIS
  // check the grouped change test against the whole word of the last cycle,
  // from the second cycle after a reset
  logic [80:0] word_last, sent_last;
  logic        compare_armed, compare_valid;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      compare_armed <= 1'b1;
      compare_valid <= 1'b0;
    end else
      compare_valid <= compare_armed;

  always_ff @(posedge clk) begin
    word_last <= status_word;
    sent_last <= status_sent;
    if (compare_valid && status_changed != (word_last != sent_last))
      $error("line_seq: grouped change test differs from the word compare");
  end

  // check the registered line end against the phase
  always_ff @(posedge clk)
    if (compare_valid && phase_end != (phase == 8'(LINE_CYCLES - 1)))
      $error("line_seq: registered line end differs from the phase");

  // check the line decisions taken a cycle ahead, which assume a line of
  // three phases or more
  if (LINE_CYCLES < 3) begin : line_length_check
    $error("line_seq: LINE_CYCLES is %0d, below 3", LINE_CYCLES);
  end

  always_ff @(posedge clk)
    if (compare_valid) begin
      if (priming_due != (state == PRIMING && !blend_start))
        $error("line_seq: registered priming decision differs from the state");
      if ((line_due && !link_stop) != (state == ARMED && trigger_rise && lines_above_one ||
                                       state == EXPOSING && phase_end && go_allowed))
        $error("line_seq: registered line decision differs from the state");
      if (trigger_edge && trigger_rise)
        $error("line_seq: trigger edge and rise high together");
      if (state != STOPPING && link_stop == (state == SETUP || state == PRIMING || state == LINE_ZERO ||
                                             state == ARMED || state == EXPOSING))
        $error("line_seq: link_stop is %b in state %s", link_stop, state.name());
      if (state == PRIMING && go_next != '0 || state == ARMED && go_next != 18'd1)
        $error("line_seq: go_next is %0d in state %s", go_next, state.name());
    end

  // every line starts with its descriptors delivered
  always_ff @(posedge clk)
    if (state == EXPOSING && phase == 8'(LINE_CYCLES - 1) && go_allowed &&
        blend_pending && !blend_done)
      $error("line_seq: line %0d is due before its blend_done", go_next);
`endif

endmodule

`default_nettype wire
