// Link receive MAC and frame filter

`default_nettype none

module eth_rx
  import eth_pkg::*;
(
  input  wire logic        clk,
  input  wire logic        rst,
  input  wire logic        ctrl_rst,

  input  wire logic        rx_dv,
  input  wire logic        rx_er,
  input  wire logic [7:0]  rx_byte,

  input  wire logic        qualified,
  input  wire logic        cfg_valid,
  input  wire logic [CONFIG_WIDTH-1:0] cfg_data,
  input  wire logic        cfg_in_reset,

  output logic             sd_valid,
  input  wire logic        sd_ready,
  output logic [33:0]      sd_data,
  output logic             sd_commit,
  output logic             sd_discard,
  input  wire logic        sd_cut,
  input  wire logic        sd_in_reset,

  output logic             rf_valid,
  input  wire logic        rf_ready,
  output logic [32:0]      rf_data,
  output logic             rf_commit,
  output logic             rf_discard,
  input  wire logic        rf_cut,
  output logic             rf_reserve,
  input  wire logic        rf_drained,

  output logic             early_valid,
  input  wire logic        early_ready,
  output logic [111:0]     early_data,

  output logic             ev_valid,
  input  wire logic        ev_ready,
  output logic [EVENT_WIDTH-1:0] ev_data,
  input  wire logic        ev_in_reset,

  output logic [31:0]      expect_seq
);

  // configuration from ctrl
  logic        cfg_load, cfg_open;
  logic [31:0] cfg_expect, cfg_stripe;
  logic [47:0] cfg_mac;
  logic        stripe_open;
  logic [31:0] stripe_number;
  logic [47:0] own_mac;

  assign {cfg_load, cfg_expect, cfg_open, cfg_stripe, cfg_mac} = cfg_data;

  // receive state
  typedef enum logic [1:0] {IDLE, PREAMBLE, FRAME, NOSFD} state_t;

  state_t      state;
  logic [10:0] count;
  logic [49:0] position;
  logic        word_due;
  logic [31:0] crc;
  logic        error_seen;
  logic        dst_own, dst_broadcast;
  logic [47:0] src_mac;
  logic [15:0] ethertype, magic;
  logic [7:0]  version, frame_type, flags;
  logic [31:0] stripe, sequence_number, address;
  logic [15:0] offset, valid_bytes;
  logic [23:0] shift;
  logic [8:0]  data_words;
  logic        finish, finish_nosfd, startup, burst_cut, reset_held, leaving_reset;

  logic ethertype_ok, magic_ok, version_ok, dst_ok, type_known;
  assign ethertype_ok = ethertype == ETHERTYPE;
  assign magic_ok     = magic == MAGIC;
  assign version_ok   = version == VERSION;
  assign dst_ok       = dst_own | dst_broadcast;
  assign type_known   = frame_type == TYPE_STRIPE || frame_type == TYPE_WRITE ||
                        frame_type == TYPE_READ;

  // header verdict, latched once the header is in
  logic        stripe_header_ok, header_qualified, header_open, header_match;
  logic        write_stripe, write_register, reload_during_frame;
  logic [31:0] sequence_difference;
  logic [8:0]  register_words;
  logic        need_reload;

  logic in_frame_byte;
  assign in_frame_byte = state == FRAME && rx_dv;

  // reset_held is also high in the first cycle after the reset, and
  // leaving_reset pulses in the second.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state         <= IDLE;
      count         <= '0;
      position      <= '0;
      word_due      <= 1'b0;
      crc           <= '1;
      error_seen    <= 1'b0;
      finish        <= 1'b0;
      finish_nosfd  <= 1'b0;
      startup       <= 1'b1;
      burst_cut     <= 1'b0;
      reset_held    <= 1'b1;
      leaving_reset <= 1'b0;
    end else begin
      finish        <= 1'b0;
      finish_nosfd  <= 1'b0;
      reset_held    <= 1'b0;
      leaving_reset <= reset_held;
      if (!rx_dv) startup <= 1'b0;
      case (state)
        IDLE:
          if (rx_dv) begin
            count      <= '0;
            position   <= 50'd1;
            word_due   <= 1'b0;
            crc        <= '1;
            error_seen <= rx_er;
            burst_cut  <= startup;
            // a frame already under way when the reset ends was cut by it
            if (startup)               state <= NOSFD;
            else if (rx_byte == 8'h55) state <= PREAMBLE;
            else if (rx_byte == 8'hD5) state <= FRAME;
            else                       state <= NOSFD;
          end
        PREAMBLE:
          if (!rx_dv) begin
            state        <= IDLE;
            finish_nosfd <= 1'b1;
          end else begin
            if (rx_er) error_seen <= 1'b1;
            if (rx_byte == 8'hD5)      state <= FRAME;
            else if (rx_byte != 8'h55) state <= NOSFD;
          end
        FRAME:
          if (!rx_dv) begin
            state  <= IDLE;
            finish <= 1'b1;
          end else begin
            crc <= crc32_byte(crc, rx_byte);
            if (count != '1) count <= count + 1'b1;
            position <= {position[48:0], 1'b0};
            word_due <= count >= 11'd48 && count[1:0] == 2'b00;
            if (rx_er) error_seen <= 1'b1;
          end
        default:
          if (!rx_dv) begin
            state        <= IDLE;
            finish_nosfd <= 1'b1;
          end
      endcase
    end

  // header fields
  // Clear at the start of a burst, so that the decision after the frame
  // still sees this frame's fields.
  logic burst_start;
  assign burst_start = state == IDLE && rx_dv;

  // Hold the address byte due next in a register, so that the destination
  // compare needs no byte select.
  logic [7:0] own_byte;
  logic       in_destination;

  always_ff @(posedge clk) begin
    if (burst_start) begin
      own_byte       <= own_mac[47:40];
      in_destination <= 1'b1;
    end else if (in_frame_byte) begin
      if (position[0]) own_byte <= own_mac[39:32];
      if (position[1]) own_byte <= own_mac[31:24];
      if (position[2]) own_byte <= own_mac[23:16];
      if (position[3]) own_byte <= own_mac[15:8];
      if (position[4]) own_byte <= own_mac[7:0];
      if (position[5]) in_destination <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (burst_start) begin
      dst_own       <= 1'b1;
      dst_broadcast <= 1'b1;
      ethertype     <= '0;
      magic         <= '0;
      version       <= '0;
      frame_type    <= '0;
    end else if (in_frame_byte) begin
      if (in_destination) begin
        dst_own       <= dst_own && rx_byte == own_byte;
        dst_broadcast <= dst_broadcast && rx_byte == 8'hFF;
      end
      if (|position[11:6])              src_mac         <= {src_mac[39:0], rx_byte};
      if (|position[13:12])             ethertype       <= {ethertype[7:0], rx_byte};
      if (|position[15:14])             magic           <= {magic[7:0], rx_byte};
      if (position[16])                 version         <= rx_byte;
      if (position[17])                 frame_type      <= rx_byte;
      if (|position[21:18])             stripe          <= {stripe[23:0], rx_byte};
      if (|position[25:22])             sequence_number <= {sequence_number[23:0], rx_byte};
      if (|position[29:26])             address         <= {address[23:0], rx_byte};
      if (|position[31:30])             offset          <= {offset[7:0], rx_byte};
      if (|position[33:32])             valid_bytes     <= {valid_bytes[7:0], rx_byte};
      if (position[34])                 flags           <= rx_byte;
      shift <= {shift[15:0], rx_byte};
    end
  end

  // Latch the verdict inputs at byte 35 so that the sequence_number test sees one
  // EXPECT value for the whole frame.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stripe_header_ok    <= 1'b0;
      header_qualified    <= 1'b0;
      header_open         <= 1'b0;
      header_match        <= 1'b0;
      sequence_difference <= '0;
      data_words          <= '0;
      register_words      <= '0;
      write_stripe        <= 1'b0;
      write_register      <= 1'b0;
      reload_during_frame <= 1'b0;
    end else if (burst_start) begin
      stripe_header_ok    <= 1'b0;
      header_qualified    <= 1'b0;
      write_stripe        <= 1'b0;
      write_register      <= 1'b0;
      reload_during_frame <= 1'b0;
    end else if (in_frame_byte) begin
      if (cfg_valid && cfg_load) reload_during_frame <= 1'b1;
      if (position[18])
        write_register <= dst_ok && ethertype_ok && magic_ok && version_ok && qualified &&
                          (frame_type == TYPE_WRITE || frame_type == TYPE_READ);
      if (position[33])
        register_words <= offset > 16'(DATA_WORDS) ? 9'(DATA_WORDS) : offset[8:0];
      if (position[35]) begin
        stripe_header_ok    <= offset[1:0] == 2'b00 && offset < 16'(LINE_BYTES) &&
                               address[31:18] == '0 && valid_bytes != '0 &&
                               valid_bytes <= 16'(DATA_BYTES);
        header_qualified    <= qualified;
        header_open         <= stripe_open;
        header_match        <= stripe == stripe_number;
        sequence_difference <= sequence_number - expect_seq;
        data_words          <= 9'((valid_bytes + 16'd3) >> 2);
      end
      if (position[36])
        write_stripe <= dst_ok && ethertype_ok && magic_ok && version_ok &&
                        frame_type == TYPE_STRIPE && stripe_header_ok &&
                        header_qualified && header_open && header_match && !need_reload &&
                        sequence_difference == '0;
    end

  // crossing writes
  logic data_byte_done;
  assign data_byte_done = in_frame_byte && word_due;

  // words still to write, counted down so that no compare sits in the path
  logic [8:0] stripe_left, register_left;
  logic       stripe_more, register_more;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stripe_left   <= '0;
      register_left <= '0;
      stripe_more   <= 1'b0;
      register_more <= 1'b0;
    end else begin
      stripe_more   <= stripe_left != '0;
      register_more <= register_left != '0;
      if (in_frame_byte) begin
        if (position[36]) stripe_left <= data_words;
        else if (data_byte_done && stripe_more) stripe_left <= stripe_left - 1'b1;
        if (position[34]) register_left <= register_words;
        else if (data_byte_done && register_more) register_left <= register_left - 1'b1;
      end
    end

  // Decode each crossing write into a registered slot first and build the
  // word from the slot two cycles later, so that neither the count decode
  // nor the header checks reach the word registers or the FIFO write enable.
  // The verdict still comes at least two bytes after the last write.
  typedef enum logic [2:0] {
    SLOT_DATA, SLOT_TYPE, SLOT_SOURCE, SLOT_SEQUENCE, SLOT_ADDRESS, SLOT_COUNT,
    SLOT_POSITION, SLOT_LENGTH
  } slot_t;

  logic        sd_take, rf_take, sd_take_last, rf_take_last;
  slot_t       sd_slot, rf_slot;
  logic [31:0] data_word;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      sd_take      <= 1'b0;
      rf_take      <= 1'b0;
      sd_slot      <= SLOT_DATA;
      rf_slot      <= SLOT_DATA;
      sd_take_last <= 1'b0;
      rf_take_last <= 1'b0;
      data_word    <= '0;
    end else begin
      sd_take      <= 1'b0;
      rf_take      <= 1'b0;
      sd_slot      <= SLOT_DATA;
      rf_slot      <= SLOT_DATA;
      sd_take_last <= stripe_left == 9'd1;
      rf_take_last <= register_left == 9'd1;
      data_word    <= {shift, rx_byte};

      if (in_frame_byte && write_stripe) begin
        sd_take <= position[46] || position[47] || position[48] || (data_byte_done && stripe_more);
        if (position[46]) sd_slot <= SLOT_SEQUENCE;
        if (position[47]) sd_slot <= SLOT_POSITION;
        if (position[48]) sd_slot <= SLOT_LENGTH;
      end

      if (in_frame_byte && write_register) begin
        rf_take <= position[19] || position[20] || position[26] || position[30] || position[34] ||
                   (data_byte_done && register_more);
        if (position[19]) rf_slot <= SLOT_TYPE;
        if (position[20]) rf_slot <= SLOT_SOURCE;
        if (position[26]) rf_slot <= SLOT_SEQUENCE;
        if (position[30]) rf_slot <= SLOT_ADDRESS;
        if (position[34]) rf_slot <= SLOT_COUNT;
      end
    end

  // Copy the slot, take and word once more before the word registers. The
  // slot decode is placed with the control logic by the crossings and the
  // word registers by the header fields, and a slot select across that gap
  // missed the rx clock. The copy leaves the gap to a path without logic.
  logic        sd_take_near, rf_take_near, sd_take_last_near, rf_take_last_near;
  slot_t       sd_slot_near, rf_slot_near;
  logic [31:0] data_word_near;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      sd_take_near      <= 1'b0;
      rf_take_near      <= 1'b0;
      sd_slot_near      <= SLOT_DATA;
      rf_slot_near      <= SLOT_DATA;
      sd_take_last_near <= 1'b0;
      rf_take_last_near <= 1'b0;
      data_word_near    <= '0;
    end else begin
      sd_take_near      <= sd_take;
      rf_take_near      <= rf_take;
      sd_slot_near      <= sd_slot;
      rf_slot_near      <= rf_slot;
      sd_take_last_near <= sd_take_last;
      rf_take_last_near <= rf_take_last;
      data_word_near    <= data_word;
    end

  // Keep the header of each frame as a busy record, which replaces a
  // register frame that the crossing could not take. It is written from the
  // reserve of the crossing once the frame is discarded.
  logic [4:0][32:0] busy_words;
  logic [2:0]       busy_left;
  logic             busy_send, busy_verdict, rf_busy_last, busy_pending;
  logic [3:0]       busy_done;

  always_ff @(posedge clk)
    if (finish && !busy_pending)
      busy_words <= {{1'b1, 16'd0, offset},
                     {1'b0, address},
                     {1'b0, sequence_number},
                     {1'b0, src_mac[31:0]},
                     {1'b0, frame_type, 7'd0, 1'b1, src_mac[47:32]}};
    else if (busy_send)
      busy_words <= busy_words >> 33;

  assign busy_send = busy_left != '0;

  // Load the word registers in every cycle, so that they need no enable.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      sd_valid <= 1'b0;
      sd_data  <= '0;
      rf_valid <= 1'b0;
      rf_data  <= '0;
    end else begin
      sd_valid <= sd_take_near;
      case (sd_slot_near)
        SLOT_SEQUENCE: sd_data <= {1'b1, 1'b0, sequence_number};
        SLOT_POSITION: sd_data <= {2'b00, address[17:0], offset[8:2], 7'd0};
        SLOT_LENGTH:   sd_data <= {2'b00, flags[1], 22'd0, data_words};
        default:       sd_data <= {1'b0, sd_take_last_near, data_word_near};
      endcase

      rf_valid <= rf_take_near || busy_send;
      if (busy_send) rf_data <= busy_words[0];
      else case (rf_slot_near)
        SLOT_TYPE:     rf_data <= {1'b0, frame_type, 8'd0, src_mac[47:32]};
        SLOT_SOURCE:   rf_data <= {1'b0, src_mac[31:0]};
        SLOT_SEQUENCE: rf_data <= {1'b0, sequence_number};
        SLOT_ADDRESS:  rf_data <= {1'b0, address};
        SLOT_COUNT:    rf_data <= {register_words == '0, 16'd0, offset};
        default:       rf_data <= {rf_take_last_near, data_word_near};
      endcase
    end

  // Decide one cycle after the frame ends, from checks registered at its
  // end, and apply the registered decision one cycle later still. The FIFO refuses a
  // commit that a reset has cut in between, and the reset forces a reload.
  logic frame_format_ok, crc_ok, format_ok, address_ok, nosfd_end, cut_burst;
  logic qualified_at_end, sequence_equal, decide, stripe_match;
  logic register_at_end, header_qualified_at_end, header_usable_at_end;
  logic write_stripe_at_end, reload_at_end, burst_at_finish, register_written_at_end;

  assign frame_format_ok = count == 11'(FRAME_BYTES) && ethertype_ok && magic_ok &&
                           version_ok && type_known &&
                           (frame_type != TYPE_STRIPE || stripe_header_ok);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      crc_ok           <= 1'b0;
      format_ok        <= 1'b0;
      address_ok       <= 1'b0;
      nosfd_end        <= 1'b0;
      cut_burst        <= 1'b0;
      qualified_at_end <= 1'b0;
      stripe_match     <= 1'b0;
      sequence_equal   <= 1'b0;
      decide           <= 1'b0;
      register_at_end         <= 1'b0;
      header_qualified_at_end <= 1'b0;
      header_usable_at_end    <= 1'b0;
      write_stripe_at_end     <= 1'b0;
      reload_at_end           <= 1'b0;
      burst_at_finish         <= 1'b0;
      register_written_at_end <= 1'b0;
    end else begin
      decide          <= finish | finish_nosfd;
      burst_at_finish <= burst_start;
      if (finish | finish_nosfd) begin
        crc_ok           <= crc == CRC_RESIDUE && !error_seen;
        format_ok        <= frame_format_ok;
        address_ok       <= dst_ok;
        nosfd_end        <= finish_nosfd;
        cut_burst        <= burst_cut;
        qualified_at_end <= qualified;
        stripe_match     <= frame_type == TYPE_STRIPE && stripe == stripe_number;

        // Copy every header field that the decision reads, because the
        // next burst can start in this cycle and clear them.
        register_at_end         <= frame_type != TYPE_STRIPE;
        header_qualified_at_end <= header_qualified;
        header_usable_at_end    <= header_open && header_match;
        write_stripe_at_end     <= write_stripe;
        reload_at_end           <= reload_during_frame || (cfg_valid && cfg_load);
        register_written_at_end <= write_register;
      end
      if (in_frame_byte && position[36]) sequence_equal <= sequence_difference == '0;
    end

  // Forget a burst from before a ctrl reset, because that reset cleared the
  // counters it would go to. The flag holds up to the release, because the
  // RGMII input registers still hold the tail of the last frame when RXC
  // returns. Its preset is released while rx is still held in reset, so the
  // input equals the preset value then.
  logic counters_cleared;

  always_ff @(posedge clk or posedge ctrl_rst)
    if (ctrl_rst)         counters_cleared <= 1'b1;
    else if (!reset_held) counters_cleared <= 1'b0;

  // A burst under way when the reset began, or one that ran inside the
  // reset, leaves this flag set, because it has no reset. When rx leaves
  // reset with the line idle, that burst is counted as cut at once. A burst
  // still running then is counted at its end instead, as the startup burst.
  // release_cut also shows while the reset is held, so the flag is cleared
  // only from the registered verdict, whose flops are held in reset.
  logic burst_open, release_cut, release_counted;

  initial burst_open = 1'b0;

  always_ff @(posedge clk)
    if (counters_cleared)               burst_open <= 1'b0;
    else if (burst_start)               burst_open <= 1'b1;
    else if ((decide && !burst_at_finish) || release_counted) burst_open <= 1'b0;

  // Note a burst whose type showed it not to be stripe data, so that a cut
  // register frame is not taken for one of the stripe frames in the gap.
  // Bursts that start inside the reset keep the note, because the stale
  // input registers start one there as RXC returns.
  logic burst_not_stripe;

  initial burst_not_stripe = 1'b0;

  always_ff @(posedge clk)
    if ((burst_start && !reset_held) || decide) burst_not_stripe <= 1'b0;
    else if (in_frame_byte && position[17]) burst_not_stripe <= rx_byte != TYPE_STRIPE;

  assign release_cut = reset_held && burst_open && !rx_dv;

  event_code_t decision, verdict;
  logic        sequenced, decision_match, decision_busy, busy_latched;

  always_comb begin
    decision      = EV_NONE;
    sequenced     = 1'b0;
    decision_busy = 1'b0;
    if (decide) begin
      if (nosfd_end)                           decision = cut_burst ? EV_CUT :
                                                         qualified_at_end ? EV_FCS : EV_UNQUAL;
      else if (!crc_ok)                        decision = EV_FCS;
      else if (!address_ok)                    decision = EV_NONE;
      else if (!format_ok)                     decision = EV_FCS;
      else if (!header_qualified_at_end)       decision = EV_UNQUAL;
      else if (register_at_end && !register_written_at_end)
                                               decision = EV_UNQUAL;
      else if (register_at_end) begin
        decision      = rf_cut || busy_latched ? EV_CUT : EV_REGISTER;
        decision_busy = rf_cut || busy_latched;
      end
      else if (!header_usable_at_end)          decision = EV_NOSTRIPE;
      else begin
        sequenced = 1'b1;
        if (need_reload || reload_at_end || (cfg_valid && cfg_load))
                                               decision = EV_CUT;
        else if (sequence_difference[31])      decision = EV_BEHIND;
        else if (!sequence_equal)              decision = EV_AHEAD;
        else if (sd_cut || !write_stripe_at_end) decision = EV_CUT;
        else                                   decision = EV_ACCEPTED;
      end
    end else if (release_cut) begin
      decision = EV_CUT;
    end
  end

  assign decision_match = decide && stripe_match;

`ifndef SYNTHESIS
  // Check the copies against the header fields they replace, unless the
  // next burst started as the frame ended and cleared the fields.
  always_ff @(posedge clk)
    if (decide && !burst_at_finish)
      assert (register_at_end == (frame_type != TYPE_STRIPE) &&
              header_qualified_at_end == header_qualified &&
              header_usable_at_end == (header_open && header_match) &&
              write_stripe_at_end == write_stripe)
        else $error("eth_rx: header copies differ from the header at the decision");
`endif

  logic applied, verdict_match, verdict_sequenced, verdict_startup, first_busy;
  logic verdict_accepted, verdict_register, startup_stripe;

  assign release_counted = verdict_startup && !applied;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      verdict           <= EV_NONE;
      applied           <= 1'b0;
      verdict_match     <= 1'b0;
      verdict_sequenced <= 1'b0;
      verdict_startup   <= 1'b0;
      startup_stripe    <= 1'b0;
      verdict_accepted  <= 1'b0;
      verdict_register  <= 1'b0;
      busy_verdict      <= 1'b0;
      first_busy        <= 1'b0;
    end else begin
      verdict           <= decision;
      applied           <= decide;
      verdict_match     <= decision_match;
      verdict_sequenced <= sequenced;
      verdict_startup   <= release_cut || (decide && nosfd_end && cut_burst);
      startup_stripe    <= !(release_cut && burst_not_stripe);
      verdict_accepted  <= decision == EV_ACCEPTED;
      verdict_register  <= decision == EV_REGISTER;
      busy_verdict      <= decision_busy;
      first_busy        <= decision_busy && !busy_latched;
    end

  // Send the first busy record of a busy state to the register unit on a
  // path of its own, so that its reply goes ahead of the records waiting in
  // the crossing and reaches the host long before the crossing drains. Send
  // every later one after the discard of its frame, its words aligned with
  // rf_valid.
  // Once a frame is answered busy, answer every later register frame busy
  // until the register unit has taken the first busy record and every
  // record of the crossing, so the host can resend from the first busy frame
  // in order. Hold the busy words from the decision to the last word, so a
  // runt ending meanwhile cannot load them.
  always_ff @(posedge clk)
    if (applied && first_busy)
      early_data <= {busy_words[0][15:0], busy_words[1][31:0], busy_words[2][31:0],
                     busy_words[3][31:0]};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      busy_left    <= '0;
      busy_done    <= '0;
      busy_pending <= 1'b0;
      busy_latched <= 1'b0;
      early_valid  <= 1'b0;
      rf_reserve   <= 1'b0;
      rf_busy_last <= 1'b0;
    end else begin
      if (applied && busy_verdict && !first_busy) busy_left <= 3'd5;
      else if (busy_send)                         busy_left <= busy_left - 1'b1;
      if (applied && first_busy)             early_valid <= 1'b1;
      else if (early_ready)                  early_valid <= 1'b0;
      // clear the pending flag once the drained flag has seen the commit
      busy_done <= {busy_done[2:0], rf_busy_last};
      if (decision_busy)                                 busy_pending <= 1'b1;
      else if (busy_done[3] || (applied && first_busy)) busy_pending <= 1'b0;
      if (decision_busy) busy_latched <= 1'b1;
      else if (rf_drained && !busy_pending && !early_valid && early_ready)
        busy_latched <= 1'b0;
      rf_reserve   <= busy_send;
      rf_busy_last <= busy_left == 3'd1;
    end

  // Discard once on leaving reset, so that a frame left open in a crossing
  // by the reset is dropped before the first new word.
  assign sd_commit  = applied && verdict_accepted;
  assign sd_discard = (applied && !verdict_accepted) || leaving_reset;
  assign rf_commit  = (applied && verdict_register) || rf_busy_last;
  assign rf_discard = (applied && !verdict_register) || leaving_reset;

  // Frames lost inside an rx reset show as a gap in the sequence numbers
  // of the first frame judged after it. The number after the last stripe
  // data frame judged before the reset has no reset, so it survives.
  logic [31:0] wire_next;
  logic        wire_known;

  initial begin
    wire_next  = '0;
    wire_known = 1'b0;
  end

  always_ff @(posedge clk)
    if (verdict_sequenced) begin
      wire_next  <= sequence_number + 1'b1;
      wire_known <= 1'b1;
    end else if (cfg_valid && cfg_load && !need_reload) begin
      wire_next  <= cfg_expect;
      wire_known <= 1'b1;
    end

  // gap of this frame, less the burst already counted as cut if it may have
  // been one of the stripe frames in the gap
  logic        gap_armed, startup_counted, gap_seen;
  logic [31:0] wire_gap, gap_cut;
  logic        gap_cut_seen;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      gap_armed       <= 1'b1;
      startup_counted <= 1'b0;
      wire_gap        <= '0;
      gap_cut         <= '0;
      gap_seen        <= 1'b0;
      gap_cut_seen    <= 1'b0;
    end else begin
      if (in_frame_byte && position[36]) wire_gap <= sequence_number - wire_next;
      if (in_frame_byte && position[37]) begin
        gap_cut  <= wire_gap - 32'(startup_counted);
        gap_seen <= !wire_gap[31] && wire_gap != '0;
      end
      if (in_frame_byte && position[38]) gap_cut_seen <= !gap_cut[31] && gap_cut != '0;

      if (verdict_startup && startup_stripe) startup_counted <= 1'b1;
      if ((applied && !verdict_startup) || (cfg_valid && cfg_load && !need_reload))
        gap_armed <= 1'b0;
    end

  logic gap_found;
  assign gap_found = verdict_sequenced && gap_armed && wire_known && gap_seen;

  // expected sequence number, open stripe and reload
  logic reload_requested, loaded_pending, verdict_pending, lost_pending;
  logic crossing_reset;
  logic [EVENT_WIDTH-1:0] verdict_event, lost_event;

  assign crossing_reset = sd_in_reset | ev_in_reset | cfg_in_reset;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      expect_seq       <= '0;
      need_reload      <= 1'b1;
      reload_requested <= 1'b0;
    end else begin
      if (verdict == EV_ACCEPTED) expect_seq <= sequence_number + 1'b1;

      if (cfg_valid && cfg_load) expect_seq <= cfg_expect;

      if (crossing_reset) begin
        need_reload      <= 1'b1;
        reload_requested <= 1'b0;
      end else begin
        if (cfg_valid && cfg_load) need_reload <= 1'b0;
        if (need_reload && !reload_requested && !verdict_pending && !loaded_pending &&
            (!ev_valid || ev_ready))
          reload_requested <= 1'b1;
      end
    end

  // Keep the link configuration through an rx reset, so that frames right
  // after it are judged against the same address and stripe until ctrl
  // sends the reload.
  initial begin
    stripe_open   = 1'b0;
    stripe_number = '0;
    own_mac       = '0;
  end

  always_ff @(posedge clk)
    if (cfg_valid) begin
      stripe_open   <= cfg_open;
      stripe_number <= cfg_stripe;
      own_mac       <= cfg_mac;
    end

  // events to ctrl through an output register, the frame verdict first
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      verdict_pending <= 1'b0;
      verdict_event   <= '0;
      lost_pending    <= 1'b0;
      lost_event      <= '0;
      loaded_pending  <= 1'b0;
      ev_valid        <= 1'b0;
      ev_data         <= '0;
    end else begin
      if (verdict != EV_NONE) begin
        verdict_pending <= 1'b1;
        verdict_event   <= {verdict, flags[1], verdict_match, sequence_number,
                            verdict == EV_ACCEPTED ? sequence_number + 1'b1 : expect_seq};
      end
      if (gap_found) begin
        lost_pending <= 1'b1;
        lost_event   <= {EV_LOST, 2'b00, gap_cut_seen ? gap_cut : 32'd0, wire_gap};
      end
      if (cfg_valid && cfg_load) loaded_pending <= 1'b1;

      if (!ev_valid || ev_ready) begin
        ev_valid <= 1'b0;
        if (verdict_pending) begin
          ev_valid        <= 1'b1;
          ev_data         <= verdict_event;
          verdict_pending <= verdict != EV_NONE;
        end else if (lost_pending) begin
          ev_valid     <= 1'b1;
          ev_data      <= lost_event;
          lost_pending <= gap_found;
        end else if (loaded_pending) begin
          ev_valid       <= 1'b1;
          ev_data        <= {EV_LOADED, 2'b00, 32'd0, expect_seq};
          loaded_pending <= cfg_valid && cfg_load;
        end else if (need_reload && !reload_requested && !crossing_reset) begin
          ev_valid <= 1'b1;
          ev_data  <= {EV_RELOAD, 2'b00, 32'd0, expect_seq};
        end
      end
    end

endmodule

`default_nettype wire
