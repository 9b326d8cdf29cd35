// Link registers and counters

`default_nettype none

module link_regs
  import eth_pkg::*;
(
  input  wire logic              clk,
  input  wire logic              rst,

  // register bus slave for 0x0030 to 0x004F
  input  wire logic              reg_req,
  input  wire logic              reg_we,
  input  wire logic [15:0]       reg_addr,
  input  wire logic [31:0]       reg_wdata,
  output logic                   reg_ack,
  output logic      [31:0]       reg_rdata,
  output logic      [1:0]        reg_status,

  // from the control unit
  input  wire logic              open_stripe,
  input  wire logic              close_stripe,
  input  wire logic              resume_rewind,
  input  wire logic              row_outage,
  input  wire logic              clear_counters,
  input  wire logic              stripe_open,
  input  wire logic [31:0]       stripe_number,
  input  wire logic [1:0][31:0]  seq_start,
  input  wire logic [47:0]       mac_address,

  // from the register unit
  input  wire logic [1:0]        qualified,
  input  wire logic [1:0][15:0]  phy_status,
  input  wire logic [1:0][3:0]   phy_info,

  // per link, from and to eth_port
  input  wire logic [1:0]        ev_valid,
  output logic      [1:0]        ev_ready,
  input  wire logic [1:0][EVENT_WIDTH-1:0] ev_data,
  output logic      [1:0]        cfg_valid,
  input  wire logic [1:0]        cfg_ready,
  output logic      [1:0][CONFIG_WIDTH-1:0] cfg_data,
  input  wire logic [1:0]        resume_valid,
  input  wire logic [1:0][31:0]  resume_seq,

  // to the control unit
  output logic      [1:0][31:0]  resume,
  output logic      [1:0][31:0]  expect_seq,
  output logic      [1:0][31:0]  max_ahead,
  output logic      [1:0]        ahead_seen,
  output logic      [1:0]        last_accepted,
  output logic      [1:0][31:0]  last_seq,
  output logic      [1:0]        frame_accepted,
  output logic      [1:0]        frame_lost,

  // to the receive delay controllers
  output logic      [1:0]        frame_passed,
  output logic      [1:0]        frame_failed
);

  localparam int COUNTERS = 9;

  // counter slots, in register order from offset 0x2
  localparam int C_ACCEPTED = 0;
  localparam int C_FCS      = 1;
  localparam int C_UNQUAL   = 2;
  localparam int C_NOSTRIPE = 3;
  localparam int C_AHEAD    = 4;
  localparam int C_BEHIND   = 5;
  localparam int C_CUT      = 6;
  localparam int C_LOST     = 7;
  localparam int C_REGISTER = 8;

  logic [1:0][COUNTERS-1:0][31:0] counter;

  assign ev_ready = 2'b11;

  // The counters clear one cycle late, in step with the event register, so
  // that a clear still takes every event before it and none after.
  logic clear_late, open_late;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      clear_late <= 1'b0;
      open_late  <= 1'b0;
    end else begin
      clear_late <= clear_counters;
      open_late  <= open_stripe;
    end

  for (genvar link = 0; link < 2; link++) begin : per_link
    event_code_t code;
    logic        event_last, event_match;
    logic [31:0] event_seq, event_expect;
    logic        take;
    logic [COUNTERS-1:0] bump;
    logic [31:0] cut_amount, lost_amount;

    // register the event ahead of its decode
    logic                   event_valid;
    logic [EVENT_WIDTH-1:0] event_data;
    logic                   event_superseded, reload_superseded;
    logic [31:0]            reload_value;

    // An event is decoded one cycle after it arrives. An OPEN, CLOSE or
    // rewind in its arrival cycle must still win over it, so that is kept
    // with the event, and so is the RESUME that a reload takes.
    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        event_valid       <= 1'b0;
        event_data        <= '0;
        event_superseded  <= 1'b0;
        reload_superseded <= 1'b0;
        reload_value      <= '0;
      end else begin
        event_valid       <= ev_valid[link];
        event_data        <= ev_data[link];
        event_superseded  <= open_stripe || close_stripe;
        reload_superseded <= open_stripe || close_stripe || resume_rewind;
        reload_value      <= resume_valid[link] && $signed(resume_seq[link] - resume[link]) >= 0
                             ? resume_seq[link] + 1'b1 : resume[link];
      end

    assign {code, event_last, event_match, event_seq, event_expect} = event_data;
    assign take = event_valid;

    always_comb begin
      bump = '0;
      if (take)
        case (code)
          EV_ACCEPTED: bump[C_ACCEPTED] = 1'b1;
          EV_FCS:      bump[C_FCS]      = 1'b1;
          EV_UNQUAL:   bump[C_UNQUAL]   = 1'b1;
          EV_NOSTRIPE: bump[C_NOSTRIPE] = 1'b1;
          EV_AHEAD:    bump[C_AHEAD]    = 1'b1;
          EV_BEHIND:   bump[C_BEHIND]   = 1'b1;
          EV_CUT:      bump[C_CUT]      = 1'b1;
          EV_REGISTER: bump[C_REGISTER] = 1'b1;
          EV_LOST: begin
            bump[C_CUT]  = event_seq != '0;
            bump[C_LOST] = event_expect != '0;
          end
          default: ;
        endcase
      if (take && event_match &&
          (code == EV_UNQUAL || code == EV_NOSTRIPE || code == EV_AHEAD || code == EV_CUT))
        bump[C_LOST] = 1'b1;
    end

    assign cut_amount  = take && code == EV_LOST ? event_seq : 32'd1;
    assign lost_amount = take && code == EV_LOST ? event_expect : 32'd1;

    logic ahead_raise;

    assign ahead_raise = take && code == EV_AHEAD && !event_superseded &&
                         (!ahead_seen[link] || $signed(event_seq - max_ahead[link]) > 0);

    assign frame_accepted[link] = take && code == EV_ACCEPTED;
    assign frame_lost[link]     = bump[C_LOST];

    // Every frame that the counters take as accepted or dropped has passed
    // its FCS, but those in DROP_FCS and DROP_CUT. The pulses are registered
    // off the counters' paths and come in the cycle in which the counters
    // show the event.
    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        frame_passed[link] <= 1'b0;
        frame_failed[link] <= 1'b0;
      end else begin
        frame_passed[link] <= bump[C_ACCEPTED] || bump[C_UNQUAL] || bump[C_NOSTRIPE] || bump[C_AHEAD] ||
                              bump[C_BEHIND] || bump[C_REGISTER];
        frame_failed[link] <= bump[C_FCS];
      end

    // saturating counters, the cut and lost ones by more than one frame
    for (genvar slot = 0; slot < COUNTERS; slot++) begin : count
      logic [31:0] amount;
      logic [32:0] sum;

      assign amount = slot == C_CUT ? cut_amount : slot == C_LOST ? lost_amount : 32'd1;
      assign sum    = {1'b0, counter[link][slot]} + {1'b0, amount};

      always_ff @(posedge clk or posedge rst)
        if (rst) counter[link][slot] <= '0;
        else if (clear_late || (slot == C_LOST && open_late)) counter[link][slot] <= '0;
        else if (bump[slot]) counter[link][slot] <= sum[32] ? '1 : sum[31:0];
    end

    // resume point, expected number and configuration for rx
    logic        load_pending;
    logic [31:0] load_value;
    logic        sent_open;
    logic [31:0] sent_stripe;
    logic [47:0] sent_mac;
    logic [47:0] link_mac;

    // The link's MAC address is a register, so that the 48-bit sum is not
    // in the path from the control unit's MAC registers through the change
    // compare into the configuration crossing. A new address is sent one
    // cycle later.
    always_ff @(posedge clk or posedge rst)
      if (rst) link_mac <= '0;
      else     link_mac <= mac_address + 48'(link);

    assign cfg_valid[link] = load_pending || sent_open != stripe_open ||
                             sent_stripe != stripe_number || sent_mac != link_mac;
    assign cfg_data[link]  = {load_pending, load_value, stripe_open, stripe_number, link_mac};

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        resume[link]        <= '0;
        expect_seq[link]    <= '0;
        max_ahead[link]     <= '0;
        ahead_seen[link]    <= 1'b0;
        last_accepted[link] <= 1'b0;
        last_seq[link]      <= '0;
        load_pending        <= 1'b0;
        load_value          <= '0;
        sent_open           <= 1'b0;
        sent_stripe         <= '0;
        sent_mac            <= '0;
      end else begin
        if (cfg_valid[link] && cfg_ready[link]) begin
          load_pending <= 1'b0;
          sent_open    <= stripe_open;
          sent_stripe  <= stripe_number;
          sent_mac     <= link_mac;
        end

        // Commits arrive in order but the crossing may merge them, so take any
        // commit at or past RESUME and ignore one behind it.
        if (resume_valid[link] && $signed(resume_seq[link] - resume[link]) >= 0)
          resume[link] <= resume_seq[link] + 1'b1;

        if (take) begin
          case (code)
            EV_ACCEPTED: begin
              if (!event_superseded) expect_seq[link] <= event_expect;
              if (event_last) begin
                if (!event_superseded) last_accepted[link] <= 1'b1;
                last_seq[link] <= event_seq;
              end
            end
            EV_AHEAD:
              if (ahead_raise) begin
                ahead_seen[link] <= 1'b1;
                max_ahead[link]  <= event_seq;
              end
            EV_LOADED: if (!event_superseded) expect_seq[link] <= event_expect;
            EV_RELOAD:
              if (!reload_superseded) begin
                load_pending <= 1'b1;
                load_value   <= reload_value;
              end
            default: ;
          endcase
        end

        // After an outage above 100 us the 3 frames before RESUME may sit in
        // a row that stayed open past tRAS, so step RESUME back over them,
        // never below SEQ_START, and hold GAP until the resend passes the old
        // RESUME.
        if (row_outage && stripe_open) begin
          if ($signed(resume[link] - seq_start[link]) >= 3) resume[link] <= resume[link] - 32'd3;
          else if ($signed(resume[link] - seq_start[link]) > 0) resume[link] <= seq_start[link];
          if (!ahead_seen[link] || $signed(resume[link] - 1'b1 - max_ahead[link]) > 0) begin
            ahead_seen[link] <= 1'b1;
            max_ahead[link]  <= resume[link] - 1'b1;
          end
        end

        // keep the higher of an ahead drop and an outage in the same cycle
        if (ahead_raise && row_outage && stripe_open && $signed(event_seq - resume[link] + 1'b1) > 0)
          max_ahead[link] <= event_seq;

        // A rewind or a new stripe overrides whatever was pending.
        if (resume_rewind) begin
          resume[link]  <= seq_start[link];
          load_pending  <= 1'b1;
          load_value    <= seq_start[link];
        end

        if (open_stripe || close_stripe) begin
          resume[link]        <= seq_start[link];
          expect_seq[link]    <= seq_start[link];
          max_ahead[link]     <= '0;
          ahead_seen[link]    <= 1'b0;
          last_accepted[link] <= 1'b0;
          load_pending        <= 1'b1;
          load_value          <= seq_start[link];
        end
      end
  end

  // register reads
  logic        link;
  logic [3:0]  offset;
  logic [31:0] read_value;
  logic        in_range;

  assign link     = reg_addr[6];
  assign offset   = reg_addr[3:0];
  assign in_range = (reg_addr[15:4] == 12'h003 || reg_addr[15:4] == 12'h004) && offset <= 4'hC;

  always_comb begin
    case (offset)
      4'h0:    read_value = resume[link];
      4'h1:    read_value = expect_seq[link];
      4'hA:    read_value = {11'd0, phy_info[link], qualified[link], phy_status[link]};
      4'hB:    read_value = counter[link][C_REGISTER];
      4'hC:    read_value = max_ahead[link];
      default: read_value = counter[link][offset - 4'h2];
    endcase
  end

  // Writes to these read-only registers are ignored and answered as done.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      reg_ack    <= 1'b0;
      reg_rdata  <= '0;
      reg_status <= '0;
    end else begin
      reg_ack    <= reg_req && !reg_ack;
      reg_rdata  <= in_range && !reg_we ? read_value : 32'd0;
      reg_status <= in_range ? 2'd0 : 2'd1;
    end

endmodule

`default_nettype wire
