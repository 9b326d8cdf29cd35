// Receive delay control

`default_nettype none

module rx_delay_ctl #(
  parameter int RETURN_CYCLES = 2**26
) (
  input  wire logic       clk,
  input  wire logic       rst,

  input  wire logic       step_later,
  input  wire logic       step_earlier,
  input  wire logic       reload,
  input  wire logic       frame_passed,
  input  wire logic       frame_failed,
  input  wire logic       clear_returned,
  output logic            busy,
  output logic [7:0]      position,
  output logic            at_end,
  output logic            returned,
  output logic            guard_armed,
  output logic            step_cflag,

  output logic            delay_loadn,
  output logic            delay_move,
  output logic            delay_direction,
  input  wire logic       delay_cflag
);

  // Whole ctrl cycles of 16.7 ns for each phase of a move or a reload
  localparam int SETUP_CYCLES  = 2;
  localparam int PULSE_CYCLES  = 2;
  localparam int SETTLE_CYCLES = 4;
  localparam int LOAD_CYCLES   = 2;

  // position range from the default of 39 taps
  localparam logic [7:0] LATEST   = 8'd88;
  localparam logic [7:0] EARLIEST = 8'(-39);

  typedef enum logic [2:0] {IDLE, SETUP, PULSE, SETTLE, LOAD, LOAD_SETTLE} state_t;

  state_t     state;
  logic [2:0] count;
  logic       cflag;
  logic       skip, reaching, end_later;

  cdc_sync flag_sync (
    .clk (clk),
    .rst (rst),
    .d   (delay_cflag),
    .q   (cflag)
  );

  assign busy = state != IDLE;

  // A step towards an end already reached, or past the range, goes through
  // the same phases without a MOVE pulse, so the delay and the position never
  // disagree.
  logic toward_end, reaches_end;

  assign toward_end  = step_later ? (at_end && end_later) || position == LATEST
                                  : (at_end && !end_later) || position == EARLIEST;
  assign reaches_end = step_later ? position == LATEST - 8'd1 : position == EARLIEST + 8'd1;

  // The timer is preloaded so that its top bit, the carry of the count,
  // rises RETURN_CYCLES cycles after the step and no compare is needed. The
  // set top bit also stops the count until the next step.
  localparam int TIMER_BITS  = $clog2(RETURN_CYCLES);
  localparam int TIMER_WIDTH = TIMER_BITS + 1;
  localparam logic [TIMER_BITS:0] TIMER_START = TIMER_WIDTH'(2**TIMER_BITS - RETURN_CYCLES);

  logic [TIMER_BITS:0] timer;
  logic                failed_seen, starting, returning;

  assign starting  = !busy && (step_later || step_earlier);
  assign returning = !busy && !step_later && !step_earlier && !reload &&
                     guard_armed && failed_seen && timer[TIMER_BITS];

  // return guard
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      timer       <= '1;
      failed_seen <= 1'b0;
      guard_armed <= 1'b0;
      returned    <= 1'b0;
    end else begin
      if (!timer[TIMER_BITS]) timer <= timer + 1'b1;
      if (frame_failed && guard_armed) failed_seen <= 1'b1;
      if (frame_passed || (!busy && reload) || returning) guard_armed <= 1'b0;

      if (starting) begin
        timer       <= TIMER_START;
        failed_seen <= 1'b0;
        guard_armed <= 1'b1;
      end

      // A write without an action bit can meet a return, which then wins.
      if (clear_returned) returned <= 1'b0;
      if (returning)      returned <= 1'b1;
    end

  // The ctrl reset holds LOADN low for its whole length, so the delay returns
  // to its default along with the position.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state           <= IDLE;
      count           <= '0;
      skip            <= 1'b0;
      reaching        <= 1'b0;
      end_later       <= 1'b0;
      position        <= '0;
      at_end          <= 1'b0;
      step_cflag      <= 1'b0;
      delay_loadn     <= 1'b0;
      delay_move      <= 1'b0;
      delay_direction <= 1'b0;
    end else begin
      delay_loadn <= 1'b1;

      case (state)
        // take the lowest request bit, then a return
        IDLE:
          if (step_later || step_earlier) begin
            delay_direction <= !step_later;
            skip            <= toward_end;
            reaching        <= reaches_end;
            count           <= 3'(SETUP_CYCLES - 1);
            state           <= SETUP;
          end else if (reload || returning) begin
            delay_loadn <= 1'b0;
            count       <= 3'(LOAD_CYCLES - 1);
            state       <= LOAD;
          end

        // hold DIRECTION before MOVE rises
        SETUP:
          if (count != 0) count <= count - 1'b1;
          else begin
            delay_move <= !skip;
            count      <= 3'(PULSE_CYCLES - 1);
            state      <= PULSE;
          end

        // pulse MOVE, the delay steps as it falls
        PULSE:
          if (count != 0) count <= count - 1'b1;
          else begin
            delay_move <= 1'b0;
            count      <= 3'(SETTLE_CYCLES - 1);
            state      <= SETTLE;
          end

        // hold DIRECTION and wait for CFLAG through its synchronizer
        SETTLE:
          if (count != 0) count <= count - 1'b1;
          else begin
            if (!skip) position <= delay_direction ? position - 1'b1 : position + 1'b1;
            at_end     <= skip || reaching || cflag;
            step_cflag <= cflag;
            end_later  <= !delay_direction;
            state      <= IDLE;
          end

        // hold LOADN low
        LOAD:
          if (count != 0) begin
            delay_loadn <= 1'b0;
            count       <= count - 1'b1;
          end else begin
            count <= 3'(SETTLE_CYCLES - 1);
            state <= LOAD_SETTLE;
          end

        // let CFLAG clear before the next request
        LOAD_SETTLE:
          if (count != 0) count <= count - 1'b1;
          else begin
            position   <= '0;
            at_end     <= 1'b0;
            step_cflag <= 1'b0;
            state      <= IDLE;
          end

        default: state <= IDLE;
      endcase
    end

endmodule

`default_nettype wire
