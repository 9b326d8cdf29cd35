// Case sequences

class case_runner extends host_driver;

  logic [31:0] stripe_number;
  int stripe_lines;
  logic [31:0] seq_start [2];

  // Read the case parameters and files
  task automatic load_parameters();
    real value;
    stripe_number = 32'(parameter_value("stripe_number"));
    stripe_lines = int'(parameter_value("stripe_lines"));
    seq_start[0] = 32'(parameter_value("seq_start_a"));
    seq_start[1] = 32'(parameter_value("seq_start_b"));
    if ($value$plusargs("reply_timeout_us=%f", value)) reply_timeout = 1000.0 * value;
    if ($value$plusargs("bringup_us=%f", value)) bringup_timeout = 1000.0 * value;
    load_case();
  endtask

  // Let both receive clocks drift against the engine's clocks
  task automatic drift_clocks();
    phy_a.set_clock(60.0, 40.0, 310000.0);
    phy_b.set_clock(-70.0, 35.0, 270000.0);
  endtask

  task automatic open_from_file();
    logic [31:0] words [$];
    int status;
    step = "open";
    send_phase("reg_open.hex", reg_open, words, status);
    check(status == STATUS_DONE, $sformatf("OPEN answered status %0d", status));
  endtask

  task automatic open_stripe(input logic [31:0] number, input int lines, input int expect_status = STATUS_DONE);
    int status;
    words_t data;
    step = "open";
    data = new [2];
    data[0] = number;
    data[1] = lines;
    write_registers(REG_STRIPE_NUMBER, data, status);
    check(status == STATUS_DONE, $sformatf("STRIPE_NUMBER write answered status %0d", status));
    command(CMD_OPEN, status);
    check(status == expect_status, $sformatf("OPEN of stripe %0d answered status %0d, expected %0d", number, status,
                                             expect_status));
  endtask

  // Send both half-stripes whole and wait for COMPLETE
  task automatic receive_whole(input bytes_t frames_a [$], input bytes_t frames_b [$], input logic [31:0] number,
                               output int buffer);
    step = "receive";
    send_frames(0, frames_a, 0, frames_a.size() - 1);
    send_frames(1, frames_b, 0, frames_b.size() - 1);
    wait_sent(4.0 * 12300.0 * (frames_a.size() + 10));
    wait_stripe(number, ST_COMPLETE, 2.0e6, buffer);
  endtask

  // Resend each link from its RESUME until the stripe completes
  task automatic resend_until_complete(input bytes_t frames_a [$], input bytes_t frames_b [$],
                                       input logic [31:0] number, output int buffer);
    logic [31:0] words [$];
    engine_state_t value;
    int first;
    int found;
    found = -1;
    for (int attempt = 0; attempt < 4 && found < 0; attempt++) begin
      step = $sformatf("resend %0d", attempt);
      read_state(value);
      found = holding_buffer(value, number, ST_COMPLETE);
      if (found >= 0) continue;
      for (int link = 0; link < 2; link++) begin
        read_link(link, words);
        first = int'(words[LINK_RESUME] - seq_start[link]);
        note($sformatf("link %s RESUME %0d EXPECT %0d, resending from frame %0d", link_name(link),
                       words[LINK_RESUME], words[LINK_EXPECT], first));
        check(words[LINK_RESUME] <= words[LINK_EXPECT],
              $sformatf("link %s RESUME %0d passes EXPECT %0d", link_name(link), words[LINK_RESUME],
                        words[LINK_EXPECT]));
        if (first >= 0) send_frames(link, link == 0 ? frames_a : frames_b, first, (link == 0 ? frames_a.size() :
                                                                                   frames_b.size()) - 1);
      end
      wait_sent(4.0 * 12300.0 * (frames_a.size() + 10));
    end
    wait_stripe(number, ST_COMPLETE, 200000.0, buffer);
  endtask

  // Counters after a clean stripe
  task automatic check_clean_links(input int frames_a, input int frames_b);
    check_link_untouched(0, frames_a);
    check_link_untouched(1, frames_b);
  endtask

  // Expose a stripe against bitmap.hex and check its shutter
  task automatic expose_and_compare(input logic [31:0] number, input int lines);
    int buffer;
    int first;
    int rises;
    int mismatched;
    logic [31:0] value;
    modulator.load_expected({case_dir, "/bitmap.hex"});
    modulator.compare_enable = 1;
    mismatched = modulator.mismatched_lines;
    first = modulator.lines;
    rises = shutter_rises.size();
    arm_stripe(number, buffer);
    expose(lines, first, 1000.0, 1000.0 + CORE_PERIOD);
    check(modulator.mismatched_lines == mismatched,
          $sformatf("%0d of %0d lines differ from bitmap.hex, last at stripe line %0d column %0d (%0d pixels)",
                    modulator.mismatched_lines - mismatched, lines, modulator.last_mismatch_line - first,
                    modulator.last_mismatch_column, modulator.last_mismatch_count));
    check_shutter(first, lines, rises);
    read_register(REG_EXPOSE_LINE, value);
    check(value == lines, $sformatf("EXPOSE_LINE %0d after the stripe, expected %0d", value, lines));
  endtask

  // Common start of every case
  task automatic start_case(input bit expect_b = 1, input bit fit = 1);
    load_parameters();
    drift_clocks();
    bring_up(expect_b);
    if (fit) configure_and_fit();
  endtask

  // Latency from the sampling core edge to the first pixel, per trigger
  task automatic check_latency(input int first_trigger);
    real stated;
    real spread_low;
    real spread_high;
    real edge_low;
    real edge_high;
    real edge_latency;
    int count;
    count = 0;
    for (int index = first_trigger; index < trigger_edges.size() && index < modulator.latencies.size() &&
                                    index < sampling_edges.size(); index++) begin
      edge_latency = trigger_edges[index] + modulator.latencies[index] - sampling_edges[index];
      note($sformatf("trigger %0d: %0.3f ns to the first pixel, %0.3f ns (%0.2f cycles) after its sampling edge",
                     index, modulator.latencies[index], edge_latency, edge_latency / CORE_PERIOD));
      if (count == 0) begin
        spread_low = modulator.latencies[index];
        spread_high = spread_low;
        edge_low = edge_latency;
        edge_high = edge_latency;
      end
      if (modulator.latencies[index] < spread_low) spread_low = modulator.latencies[index];
      if (modulator.latencies[index] > spread_high) spread_high = modulator.latencies[index];
      if (edge_latency < edge_low) edge_low = edge_latency;
      if (edge_latency > edge_high) edge_high = edge_latency;
      count++;
    end
    check(count >= 4, $sformatf("latency measured for %0d triggers, at least 4 needed", count));
    if (count == 0) return;
    note($sformatf("latency %0.3f to %0.3f ns, spread %0.3f ns (%0.2f core cycles)", spread_low, spread_high,
                   spread_high - spread_low, (spread_high - spread_low) / CORE_PERIOD));
    check(spread_high - spread_low <= 2.0 * CORE_PERIOD,
          $sformatf("trigger latency spread %0.3f ns exceeds two core cycles", spread_high - spread_low));
    check(edge_high - edge_low < 0.1,
          $sformatf("latency from the sampling edge varies from %0.3f to %0.3f ns", edge_low, edge_high));
    // take the figure of the specification (Exposure) unless a run overrides it
    if (!$value$plusargs("trigger_latency_cycles=%f", stated))
      stated = 53.0;
    check(edge_low >= stated * CORE_PERIOD && edge_low < (stated + 1.0) * CORE_PERIOD,
          $sformatf("first pixel %0.2f core cycles after the sampling edge, the specification states %0.0f",
                    edge_low / CORE_PERIOD, stated));
  endtask

  // full_seams: the whole flow, then short stripes for the trigger jitter
  task automatic case_full_seams();
    int buffer;
    int triggers;
    bytes_t short_a [$];
    bytes_t short_b [$];
    start_case();
    open_from_file();
    receive_whole(stripe_a, stripe_b, stripe_number, buffer);
    check_clean_links(stripe_a.size(), stripe_b.size());
    check_buffer(0, buffer, stripe_lines);
    check_buffer(1, buffer, stripe_lines);
    triggers = trigger_edges.size();
    expose_and_compare(stripe_number, stripe_lines);

    // short stripes at random trigger phases
    modulator.compare_enable = 0;
    for (int index = 0; index < 4; index++) begin
      short_a = stripe_a;
      short_b = stripe_b;
      cut_stripe(short_a, 20);
      cut_stripe(short_b, 20);
      renumber_stripe(short_a, 100 + index);
      renumber_stripe(short_b, 100 + index);
      open_stripe(100 + index, 20);
      receive_whole(short_a, short_b, 100 + index, buffer);
      arm_stripe(100 + index, buffer);
      expose(20, modulator.lines, 500.0 + 37.0 * index, 500.0 + 37.0 * index + 3.0 * CORE_PERIOD);
    end
    check_latency(triggers);
  endtask

  // rejected fits: status, reason, zone, and ARM refused
  task automatic case_rejected();
    int buffer;
    int status;
    logic [31:0] words [$];
    engine_state_t value;
    start_case();
    read_state(value);
    check(!value.state[STATE_FIT_ACCEPTED], "STATE shows the fit accepted");
    open_from_file();
    receive_whole(stripe_a, stripe_b, stripe_number, buffer);
    step = "arm refused";
    send_phase("reg_arm.hex", reg_arm, words, status);
    check(status == STATUS_REFUSED, $sformatf("ARM answered status %0d, expected %0d", status, STATUS_REFUSED));
    read_state(value);
    check(value.refuse == parameter_value("arm_refuse"),
          $sformatf("REFUSE %0d, expected %0d", value.refuse, parameter_value("arm_refuse")));
    check(value.events[EVENT_REFUSED], "EVENT shows no refused command");
    check(buffer_state(value.state, buffer) == ST_COMPLETE,
          $sformatf("buffer %0d %s after the refused ARM", buffer, state_name(buffer_state(value.state, buffer))));
    #(100 * 256 * CORE_PERIOD);
    check(modulator.lines == 0, $sformatf("%0d lines sent after a refused ARM", modulator.lines));
  endtask

  // Copies of the case stripe, renumbered and cut
  bytes_t copy_a [$];
  bytes_t copy_b [$];

  task automatic make_stripe(input logic [31:0] number, input int lines);
    copy_a = stripe_a;
    copy_b = stripe_b;
    if (lines < stripe_lines) begin
      cut_stripe(copy_a, lines);
      cut_stripe(copy_b, lines);
    end
    if (number != stripe_number) begin
      renumber_stripe(copy_a, number);
      renumber_stripe(copy_b, number);
    end
  endtask

  // Wait until a PHY has sent a number of frames
  task automatic wait_frames_sent(input int link, input int count, input real timeout);
    realtime deadline;
    deadline = $realtime + timeout;
    while ((link == 0 ? phy_a.frames_sent : phy_b.frames_sent) < count && $realtime < deadline) #100;
    if ((link == 0 ? phy_a.frames_sent : phy_b.frames_sent) < count)
      abort($sformatf("PHY %s sent fewer than %0d frames within %0.1f us", link_name(link), count, timeout / 1000.0));
  endtask

  // Outage durations
  real short_outage = 20000.0;
  real long_outage = 66.0e6;
  int core_resets = 0;

  task automatic read_outage_settings();
    real value;
    if ($value$plusargs("short_outage_us=%f", value)) short_outage = value * 1000.0;
    if ($value$plusargs("long_outage_us=%f", value)) long_outage = value * 1000.0;
  endtask

  // A reset at the SDRAM clock edge may cut one chip select setup, which the channel design accepts.
  // A core clock that stops in the middle of a cycle can cut the last command
  // at the SDRAM pins, on its setup or on its hold side.
  function automatic void allow_select_setup();
    if (sdram_a.violation_count("setup") <= core_resets) allow("sdram_a", "setup", sdram_a.violation_count("setup"));
    if (sdram_b.violation_count("setup") <= core_resets) allow("sdram_b", "setup", sdram_b.violation_count("setup"));
    if (sdram_a.violation_count("hold") <= core_resets) allow("sdram_a", "hold", sdram_a.violation_count("hold"));
    if (sdram_b.violation_count("hold") <= core_resets) allow("sdram_b", "hold", sdram_b.violation_count("hold"));
  endfunction

  // Shutter must fall together with the core lock, with no clock needed
  bit shutter_fell = 0;

  task automatic watch_shutter_at_lock_loss();
    @(negedge dut.core_locked);
    #0.5;
    shutter_fell = mod_shutter === 1'b0;
  endtask

  // A host that lost the engine stops sending
  task automatic stop_feeding();
    for (int link = 0; link < 2; link++) begin
      for (int id = (link == 0 ? phy_a.last_frame_id() : phy_b.last_frame_id()) - pending(link) + 1;
           id <= (link == 0 ? phy_a.last_frame_id() : phy_b.last_frame_id()); id++)
        if (link == 0) phy_a.drop_frame(id);
        else phy_b.drop_frame(id);
    end
    halt_feeding = 1;
    while (feeding[0] != 0 || feeding[1] != 0) #500;
    halt_feeding = 0;
  endtask

  // Poll STATE on one port until port A's qualified bit reads a value
  task automatic wait_qualified_a(input bit wanted, input real timeout, input int port, output engine_state_t state);
    realtime deadline;
    deadline = $realtime + timeout;
    forever begin
      read_state(state, port);
      if (state.state[STATE_QUALIFIED_A] == wanted) break;
      if ($realtime > deadline)
        abort($sformatf("port A qualified bit not %0d within %0.1f us: %s", wanted, timeout / 1000.0, describe(state)));
    end
  endtask

  // Wait for a status frame on a port whose port A qualified bit and PHY_STATUS read as given
  task automatic wait_status_frame(input int port, input bit qualified, input logic [31:0] phy_status,
                                   input realtime after, input real timeout, output bit found);
    realtime deadline;
    deadline = $realtime + timeout;
    found = 0;
    while (!found) begin
      foreach (status_frames[port][index])
        if (status_frames[port][index].received > after && status_frames[port][index].words.size() == STATUS_WORDS &&
            status_frames[port][index].words[0][STATE_QUALIFIED_A] == qualified &&
            status_frames[port][index].words[23] == phy_status)
          found = 1;
      if (!found && $realtime > deadline) break;
      if (!found) #5000;
    end
  endtask

  // link_drop: PHY A drops its link mid-stripe and is qualified again, the host resends from RESUME
  task automatic case_link_drop();
    int buffer;
    int sent;
    int cut;
    int status;
    int polls;
    int first_lost;
    bit found;
    logic [31:0] earlier [$];
    logic [31:0] words [$];
    real down_time;
    realtime dropped;
    realtime unqualified;
    realtime returned;
    realtime qualified;
    engine_state_t state;
    start_case();
    down_time = 3000.0;
    void'($value$plusargs("link_down_us=%f", down_time));
    open_from_file();
    command(CMD_CLEAR_EVENTS, status);
    read_link(0, earlier, 1);
    step = "link drop";
    send_frames(0, stripe_a, 0, stripe_a.size() - 1);
    send_frames(1, stripe_b, 0, stripe_b.size() - 1);
    wait_frames_sent(0, phy_a.frames_sent + 20, 1.0e6);
    #5000;

    // the frame on the wire is cut and the two queued in the host are lost
    cut = phy_a.frames_cut;
    phy_a.set_link(0, 2, 1);
    dropped = $realtime;
    sent = phy_a.frames_sent;
    first_lost = phy_a.last_frame_id() - pending(0) + 1;
    for (int id = first_lost; id <= phy_a.last_frame_id(); id++) phy_a.drop_frame(id);
    note($sformatf("link A down after %0d frames for %0.0f us, %0d queued frames lost", sent, down_time,
                   phy_a.last_frame_id() - first_lost + 1));

    // port A unqualified while down, which port B reports
    wait_qualified_a(0, 1.0e6, 1, state);
    unqualified = $realtime;
    note($sformatf("port A unqualified %0.1f us after the link dropped", (unqualified - dropped) / 1000.0));
    check(state.events[EVENT_QUALIFICATION], $sformatf("no qualification event: %s", describe(state)));
    read_link(0, words, 1);
    check(!words[LINK_PHY_STATUS][16] && !words[LINK_PHY_STATUS][2],
          $sformatf("link A PHY_STATUS %05h with the link down", words[LINK_PHY_STATUS]));
    wait_status_frame(1, 0, words[LINK_PHY_STATUS], dropped, 1.2e6, found);
    check(found, "no status frame on port B reports port A unqualified");
    command(CMD_CLEAR_EVENTS, status, 1);
    if (dropped + down_time * 1000.0 > $realtime) #(dropped + down_time * 1000.0 - $realtime);

    // Bring the link back just after a poll, so the held frames arrive before the next poll qualifies the port.
    polls = phy_a.mdio_reads;
    while (phy_a.mdio_reads == polls) #100;
    phy_a.set_link(1, 2, 1);
    returned = $realtime;
    wait_qualified_a(1, 1.0e6, 1, state);
    qualified = $realtime;
    note($sformatf("link A back at %0.1f us, qualified again by %0.1f us", returned / 1000.0, qualified / 1000.0));
    check(state.events[EVENT_QUALIFICATION], $sformatf("no qualification event on the return: %s", describe(state)));
    wait_sent(4.0 * 12300.0 * (stripe_a.size() + 10));

    // lost frames counted by reason, the stripe in GAP
    step = "after the return";
    read_link(0, words, 1);
    dump_link(0, words);
    check(words[LINK_DROP_FCS] - earlier[LINK_DROP_FCS] == phy_a.frames_cut - cut,
          $sformatf("link A DROP_FCS rose by %0d, the PHY cut %0d frames", words[LINK_DROP_FCS] - earlier[LINK_DROP_FCS],
                    phy_a.frames_cut - cut));
    check(words[LINK_DROP_UNQUAL] > earlier[LINK_DROP_UNQUAL], "no frame counted between the return and the qualification");
    check(words[LINK_DROP_AHEAD] > 0, "no frame counted ahead after the qualification");
    check(words[LINK_STRIPE_LOST] == words[LINK_DROP_UNQUAL] - earlier[LINK_DROP_UNQUAL] + words[LINK_DROP_NOSTRIPE] -
                                     earlier[LINK_DROP_NOSTRIPE] + words[LINK_DROP_AHEAD] + words[LINK_DROP_CUT],
          $sformatf("link A STRIPE_LOST %0d, the stripe frames dropped as unqualified, no stripe, ahead or cut add up to %0d",
                    words[LINK_STRIPE_LOST], words[LINK_DROP_UNQUAL] - earlier[LINK_DROP_UNQUAL] +
                    words[LINK_DROP_NOSTRIPE] - earlier[LINK_DROP_NOSTRIPE] + words[LINK_DROP_AHEAD] +
                    words[LINK_DROP_CUT]));
    check(words[LINK_RESUME] == words[LINK_EXPECT] && words[LINK_RESUME] < seq_start[0] + stripe_a.size(),
          $sformatf("link A RESUME %0d EXPECT %0d after the return", words[LINK_RESUME], words[LINK_EXPECT]));
    check(words[LINK_MAX_AHEAD] == seq_start[0] + stripe_a.size() - 1,
          $sformatf("link A MAX_AHEAD %0d, the last frame is %0d", words[LINK_MAX_AHEAD],
                    seq_start[0] + stripe_a.size() - 1));
    check(words[LINK_PHY_STATUS] == PHY_STATUS_QUALIFIED, $sformatf("link A PHY_STATUS %05h after the return",
                                                                    words[LINK_PHY_STATUS]));
    read_state(state, 1);
    check(holding_buffer(state, stripe_number, ST_GAP) >= 0, $sformatf("after the return: %s", describe(state)));
    check(state.state[STATE_QUALIFIED_A] && state.state[STATE_QUALIFIED_B], $sformatf("after the return: %s",
                                                                                   describe(state)));
    check_conservation(0);
    foreach (status_frames[0][index])
      check(status_frames[0][index].words.size() != STATUS_WORDS || status_frames[0][index].words[0][STATE_QUALIFIED_A],
            $sformatf("port A sent a status frame at %0.1f us while it was not qualified",
                      status_frames[0][index].received / 1000.0));

    // resend from RESUME
    resend_until_complete(stripe_a, stripe_b, stripe_number, buffer);
    read_link(0, words);
    dump_link(0, words);
    check(words[LINK_ACCEPTED] == stripe_a.size(), $sformatf("link A accepted %0d frames, expected %0d",
                                                             words[LINK_ACCEPTED], stripe_a.size()));
    check(words[LINK_RESUME] == seq_start[0] + stripe_a.size() && words[LINK_EXPECT] == words[LINK_RESUME],
          "link A RESUME and EXPECT after the resend");
    wait_status_frame(0, 1, PHY_STATUS_QUALIFIED, returned, 1.2e6, found);
    check(found, "no status frame on port A after it was qualified again");
    check_conservation(0);
    check_conservation(1);
    check_buffer(0, buffer, stripe_lines);
    check_buffer(1, buffer, stripe_lines);
    expose_and_compare(stripe_number, stripe_lines);
  endtask

  // link_100m, link_1000_half: port B links without gigabit full duplex, so it is not qualified and writes nothing
  task automatic case_link_unqualified(input int speed, input bit duplex);
    int buffer;
    int status;
    bit reported;
    logic [31:0] words [$];
    logic [31:0] phy_status;
    engine_state_t value;
    phy_status = phy_status_word(16'(speed << 4 | duplex << 3 | 4), 3, 1, 0);
    phy_b.set_link(1, speed, duplex);
    start_case(0);
    read_state(value);
    check(value.state[STATE_QUALIFIED_A] && !value.state[STATE_QUALIFIED_B],
          $sformatf("STATE %08h with port B at speed %0d, %s duplex", value.state, speed, duplex ? "full" : "half"));
    read_link(1, words);
    check(words[LINK_PHY_STATUS] == phy_status, $sformatf("link B PHY_STATUS %05h, expected %05h",
                                                        words[LINK_PHY_STATUS], phy_status));
    open_from_file();
    step = "receive";

    // eight frames at 100 Mb/s take 1 ms, which is enough to count them
    send_frames(0, stripe_a, 0, stripe_a.size() - 1);
    send_frames(1, stripe_b, 0, 7);
    wait_sent(4.0 * 12300.0 * (stripe_a.size() + 10));
    read_link(1, words);
    dump_link(1, words);
    check(words[LINK_DROP_UNQUAL] == phy_b.frames_sent,
          $sformatf("link B DROP_UNQUAL %0d, the PHY sent %0d", words[LINK_DROP_UNQUAL], phy_b.frames_sent));
    check(words[LINK_ACCEPTED] == 0, $sformatf("link B accepted %0d frames", words[LINK_ACCEPTED]));
    check(sdram_b.writes == 0, $sformatf("SDRAM B took %0d writes", sdram_b.writes));
    read_state(value);
    check(holding_buffer(value, stripe_number, ST_RECEIVING) >= 0, $sformatf("after link A only: %s", describe(value)));
    check_conservation(0, 0);
    check_conservation(1, 0);

    // status frames only on port A, reporting port B unqualified
    check(status_frames[0].size() > 0, "no status frame on port A");
    check(status_frames[1].size() == 0, $sformatf("%0d status frames on port B", status_frames[1].size()));
    reported = 0;
    foreach (status_frames[0][index])
      if (status_frames[0][index].words.size() == STATUS_WORDS && status_frames[0][index].words[0][STATE_QUALIFIED_A] &&
          !status_frames[0][index].words[0][STATE_QUALIFIED_B] && status_frames[0][index].words[39] == phy_status)
        reported = 1;
    check(reported, $sformatf("no status frame on port A reports port B unqualified with PHY_STATUS %05h", phy_status));
    if (speed != 2) return;

    // renegotiated at full duplex, port B qualifies and its half-stripe goes through whole
    step = "full duplex";
    command(CMD_CLEAR_EVENTS, status);
    phy_b.set_link(0, 2, 1);
    #20000;
    phy_b.set_link(1, 2, 1);
    wait_state_bits(32'h1 << STATE_QUALIFIED_B, 1.0e6);
    read_state(value);
    check(value.events[EVENT_QUALIFICATION], $sformatf("no qualification event: %s", describe(value)));
    read_link(1, words);
    dump_link(1, words);
    check(words[LINK_PHY_STATUS] == PHY_STATUS_QUALIFIED && words[LINK_RESUME] == seq_start[1] &&
          words[LINK_EXPECT] == seq_start[1] && words[LINK_STRIPE_LOST] == 8, "link B after the full-duplex link");
    send_frames(1, stripe_b, 0, stripe_b.size() - 1);
    wait_sent(4.0 * 12300.0 * (stripe_b.size() + 10));
    wait_stripe(stripe_number, ST_COMPLETE, 200000.0, buffer);
    read_link(1, words);
    dump_link(1, words);
    check(words[LINK_ACCEPTED] == stripe_b.size() && words[LINK_DROP_UNQUAL] == 8 && words[LINK_STRIPE_LOST] == 8 &&
          words[LINK_RESUME] == seq_start[1] + stripe_b.size(), "link B counters after its half-stripe");
    check_buffer(1, buffer, stripe_lines);
  endtask

  // core_lock_loss: the core PLL unlocks while one stripe is sent and the next received
  task automatic case_core_lock_loss();
    int buffer;
    logic [31:0] value;
    engine_state_t state;
    read_outage_settings();
    start_case();
    open_from_file();
    receive_whole(stripe_a, stripe_b, stripe_number, buffer);

    // expose stripe 7 while stripe 8 arrives
    modulator.load_expected({case_dir, "/bitmap.hex"});
    arm_stripe(stripe_number, buffer);
    make_stripe(stripe_number + 1, stripe_lines);
    open_stripe(stripe_number + 1, stripe_lines);
    send_frames(0, copy_a, 0, copy_a.size() - 1);
    send_frames(1, copy_b, 0, copy_b.size() - 1);
    trigger.fire(1000.0);
    #(100 * 256 * CORE_PERIOD);
    check(mod_shutter === 1'b1, "shutter low during the exposure");
    step = "core lock loss";
    fork
      watch_shutter_at_lock_loss();
    join_none
    core_resets++;
    fork `TOP_CLOCKS.core_pll.lose_lock(short_outage); join_none
    #1;
    check(shutter_fell, "shutter still high 0.5 ns after the core lock fell");
    modulator.compare_enable = 0;
    #(short_outage);
    check(mod_shutter === 1'b0, "shutter high after the relock");
    wait_sent(4.0 * 12300.0 * (copy_a.size() + 10));
    read_register(REG_FAILURE, value);
    check(value[0], $sformatf("FAILURE %08h without core lock lost", value));
    read_register(REG_FAILURE, value);
    check(!value[0], $sformatf("FAILURE %08h not cleared by its read", value));
    read_state(state);
    check(holding_buffer(state, stripe_number, ST_EXPOSING) < 0 && holding_buffer(state, stripe_number, ST_ARMED) < 0,
          $sformatf("interrupted stripe still held: %s", describe(state)));

    // the next stripe completes after a resend and exposes whole
    resend_until_complete(copy_a, copy_b, stripe_number + 1, buffer);
    check_buffer(0, buffer, stripe_lines);
    check_buffer(1, buffer, stripe_lines);
    modulator.expected_lines = {};
    modulator.load_expected({case_dir, "/bitmap.hex"});
    fork
      begin
        @(posedge mod_frame_p);
        #3;
        modulator.compare_enable = 1;
      end
    join_none
    begin
      int first;
      int mismatched;
      int rises;
      mismatched = modulator.mismatched_lines;
      arm_stripe(stripe_number + 1, buffer);
      first = modulator.lines + 1;
      rises = shutter_rises.size();
      expose(stripe_lines, first - 1, 1000.0, 1000.0 + CORE_PERIOD);
      check(modulator.mismatched_lines == mismatched, $sformatf("%0d lines of the next stripe differ",
                                                              modulator.mismatched_lines - mismatched));
    end
    allow_select_setup();
  endtask

  // all_locks_lost: the oscillator stops during an exposure
  task automatic case_all_locks_lost();
    int buffer;
    logic [31:0] value;
    start_case();
    open_from_file();
    receive_whole(stripe_a, stripe_b, stripe_number, buffer);
    arm_stripe(stripe_number, buffer);
    modulator.compare_enable = 0;
    trigger.fire(1000.0);
    #(50 * 256 * CORE_PERIOD);
    check(mod_shutter === 1'b1, "shutter low during the exposure");
    step = "oscillator stopped";
    oscillator_on = 0;
    #150;
    check(mod_shutter === 1'b0, "shutter high 150 ns after the oscillator stopped");
    #50000;
    check(mod_shutter === 1'b0, "shutter high while every PLL is unlocked");
    core_resets++;
    oscillator_on = 1;
    replies[0] = {};
    replies[1] = {};
    bring_up();
    read_register(REG_FAILURE, value);
    check(value[0] && value[2], $sformatf("FAILURE %08h after every lock was lost, expected bits 0 and 2", value));
    read_register(REG_FAILURE, value);
    check(value[2:0] == 0, $sformatf("FAILURE %08h after its read", value));
    configure_and_fit();
    allow_select_setup();
  endtask

  // long_outage: buffers FREE, RESUME back at SEQ_START, and the SDRAM rows decay
  task automatic case_long_outage(input string variant);
    int buffer;
    int accepted;
    logic [31:0] words [$];
    logic [31:0] value;
    engine_state_t state;
    read_outage_settings();
    start_case();
    open_from_file();
    step = "receive";
    if (variant == "frames_after_long_outage" || variant == "late_commit_after_long_outage") begin
      send_frames(0, stripe_a, 0, stripe_a.size() - 1);
      send_frames(1, stripe_b, 0, stripe_b.size() - 1);
      wait_frames_sent(0, phy_a.frames_sent + 20, 1.0e6);
    end else begin
      receive_whole(stripe_a, stripe_b, stripe_number, buffer);
    end
    step = "long outage";
    note($sformatf("core lock lost for %0.1f ms", long_outage / 1.0e6));
    core_resets++;
    fork `TOP_CLOCKS.core_pll.lose_lock(long_outage); join_none
    #(long_outage / 2);
    wait_sent(long_outage);
    #(long_outage / 2 + 200000.0);
    read_state(state);
    check(buffer_state(state.state, 0) == ST_FREE && buffer_state(state.state, 1) == ST_FREE,
          $sformatf("after the long outage: %s", describe(state)));
    read_register(REG_FAILURE, value);
    check(value[3], $sformatf("FAILURE %08h without the long outage bit", value));
    read_register(REG_OUTAGE_TIME, value);
    check(value >= long_outage / 1000.0 - 100 && value <= long_outage / 1000.0 + 1000,
          $sformatf("OUTAGE_TIME %0d us for an outage of %0.0f us", value, long_outage / 1000.0));
    for (int link = 0; link < 2; link++) begin
      read_link(link, words);
      dump_link(link, words);
      check(words[LINK_RESUME] == seq_start[link] && words[LINK_EXPECT] == seq_start[link],
            $sformatf("link %s RESUME %0d EXPECT %0d after the long outage, SEQ_START %0d", link_name(link),
                      words[LINK_RESUME], words[LINK_EXPECT], seq_start[link]));
    end

    // frames now find no open stripe
    read_link(0, words);
    accepted = words[LINK_ACCEPTED];
    send_frames(0, stripe_a, 0, 1);
    wait_sent(200000.0);
    read_link(0, words);
    check(words[LINK_ACCEPTED] == accepted, "frames accepted after the long outage closed the stripe");
    check(words[LINK_DROP_NOSTRIPE] >= 2, $sformatf("DROP_NOSTRIPE %0d after two frames", words[LINK_DROP_NOSTRIPE]));

    // open again, the first writes find the rows decayed
    open_from_file();
    receive_whole(stripe_a, stripe_b, stripe_number, buffer);
    if (variant == "long_outage")
      check(sdram_a.decayed.num() > 0 || sdram_a.violation_count("refresh late") > 0,
            "the SDRAM model shows no row that lost its charge during the outage");
    check_buffer(0, buffer, stripe_lines);
    check_buffer(1, buffer, stripe_lines);
    expose_and_compare(stripe_number, stripe_lines);
    allow("sdram_a", "refresh late", sdram_a.violation_count("refresh late"));
    allow("sdram_b", "refresh late", sdram_b.violation_count("refresh late"));
    allow_select_setup();
  endtask

  // trigger_in_priming: a trigger during priming is reported and starts nothing
  task automatic case_trigger_in_priming();
    int buffer;
    int status;
    int lines;
    engine_state_t state;
    logic [31:0] words [$];
    start_case();
    open_from_file();
    receive_whole(stripe_a, stripe_b, stripe_number, buffer);
    command(CMD_CLEAR_EVENTS, status);
    step = "trigger in priming";
    lines = modulator.lines;
    command(CMD_ARM, status);
    check(status == STATUS_DONE, $sformatf("ARM answered status %0d", status));
    trigger.fire(10.0);
    read_state(state);
    check(state.events[EVENT_EARLY_TRIGGER], $sformatf("no trigger-before-armed event: %s", describe(state)));
    wait_stripe(stripe_number, ST_ARMED, 2.0e6, buffer);
    #(20 * 256 * CORE_PERIOD);
    check(modulator.lines == lines,
          $sformatf("%0d lines sent after a trigger during priming", modulator.lines - lines));
    read_state(state);
    check(holding_buffer(state, stripe_number, ST_ARMED) >= 0, $sformatf("after the early trigger: %s",
                                                                        describe(state)));

    // the next trigger exposes the stripe whole
    modulator.load_expected({case_dir, "/bitmap.hex"});
    begin
      int mismatched;
      int rises;
      mismatched = modulator.mismatched_lines;
      rises = shutter_rises.size();
      expose(stripe_lines, lines, 1000.0, 1000.0 + CORE_PERIOD);
      check(modulator.mismatched_lines == mismatched, $sformatf("%0d lines differ from bitmap.hex",
                                                              modulator.mismatched_lines - mismatched));
      check_shutter(lines, stripe_lines, rises);
    end
  endtask

  // gap_resend: one lost frame puts the stripe in GAP until the resend passes it
  task automatic case_gap_resend();
    int buffer;
    logic [31:0] words [$];
    engine_state_t state;
    start_case();
    open_from_file();
    step = "gap";
    send_frames(0, stripe_a, 0, stripe_a.size() - 1, 10);
    send_frames(1, stripe_b, 0, stripe_b.size() - 1);
    wait_sent(4.0 * 12300.0 * (stripe_a.size() + 10));
    read_state(state);
    check(holding_buffer(state, stripe_number, ST_GAP) >= 0, $sformatf("after a lost frame: %s", describe(state)));
    read_link(0, words);
    dump_link(0, words);
    check(words[LINK_RESUME] == seq_start[0] + 10, $sformatf("link A RESUME %0d, expected %0d", words[LINK_RESUME],
                                                             seq_start[0] + 10));
    check(words[LINK_DROP_AHEAD] == stripe_a.size() - 11, $sformatf("link A DROP_AHEAD %0d, expected %0d",
                                                                    words[LINK_DROP_AHEAD], stripe_a.size() - 11));
    check(words[LINK_MAX_AHEAD] == seq_start[0] + stripe_a.size() - 1,
          $sformatf("link A MAX_AHEAD %0d", words[LINK_MAX_AHEAD]));

    // a partial resend leaves GAP until it passes MAX_AHEAD
    send_frames(0, stripe_a, 10, stripe_a.size() - 3);
    wait_sent(4.0 * 12300.0 * (stripe_a.size() + 10));
    read_state(state);
    check(holding_buffer(state, stripe_number, ST_GAP) >= 0, $sformatf("before the resend passed MAX_AHEAD: %s",
                                                                       describe(state)));
    resend_until_complete(stripe_a, stripe_b, stripe_number, buffer);
    check_conservation(0);
    check_buffer(0, buffer, stripe_lines);
    expose_and_compare(stripe_number, stripe_lines);
  endtask

  // lost_last_frame: CLOSE ends the stripe BAD, the next stripe runs
  task automatic case_lost_last_frame();
    int buffer;
    int status;
    logic [31:0] words [$];
    engine_state_t state;
    start_case();
    open_from_file();
    step = "lost last frame";
    send_frames(0, stripe_a, 0, stripe_a.size() - 2);
    send_frames(1, stripe_b, 0, stripe_b.size() - 1);
    wait_sent(4.0 * 12300.0 * (stripe_a.size() + 10));
    read_state(state);
    check(holding_buffer(state, stripe_number, ST_RECEIVING) >= 0, $sformatf("without the last frame: %s",
                                                                             describe(state)));
    command(CMD_CLOSE, status);
    check(status == STATUS_DONE, $sformatf("CLOSE answered status %0d", status));
    wait_stripe(stripe_number, ST_BAD, 200000.0, buffer);
    read_link(0, words);
    dump_link(0, words);
    check(words[LINK_RESUME] == seq_start[0] && words[LINK_EXPECT] == seq_start[0],
          "link A RESUME and EXPECT not back at SEQ_START after CLOSE");
    make_stripe(stripe_number + 1, stripe_lines);
    open_stripe(stripe_number + 1, stripe_lines);
    receive_whole(copy_a, copy_b, stripe_number + 1, buffer);
    check_buffer(0, buffer, stripe_lines);
    expose_and_compare(stripe_number + 1, stripe_lines);
  endtask

  // open_during_priming: OPEN takes the FREE buffer and never the PRIMING one
  task automatic case_open_during_priming();
    int buffer;
    int other;
    words_t data;
    frame_t reply;
    bit ok;
    engine_state_t state;
    start_case();
    open_from_file();
    receive_whole(stripe_a, stripe_b, stripe_number, buffer);
    make_stripe(stripe_number + 1, 20);

    // queue ARM, the next stripe's number and OPEN back to back, so OPEN lands during priming
    step = "open during priming";
    data = new [1];
    data[0] = CMD_ARM;
    queue_frame(0, register_frame(0, TYPE_WRITE, next_tag, REG_COMMAND, 1, data));
    data = new [2];
    data[0] = stripe_number + 1;
    data[1] = 20;
    queue_frame(0, register_frame(0, TYPE_WRITE, next_tag + 1, REG_STRIPE_NUMBER, 2, data));
    data = new [1];
    data[0] = CMD_OPEN;
    queue_frame(0, register_frame(0, TYPE_WRITE, next_tag + 2, REG_COMMAND, 1, data));
    for (int index = 0; index < 3; index++) begin
      await_reply(0, next_tag + index, reply_timeout, reply, ok);
      check(ok && reply.status == STATUS_DONE, $sformatf("frame %0d of ARM, STRIPE_NUMBER, OPEN answered %0d", index,
                                                         ok ? reply.status : -1));
    end
    next_tag += 3;
    read_state(state);
    other = holding_buffer(state, stripe_number + 1, ST_RECEIVING);
    check(other >= 0 && other != buffer, $sformatf("OPEN during priming: %s", describe(state)));
    check(buffer_state(state.state, buffer) == ST_PRIMING || buffer_state(state.state, buffer) == ST_ARMED,
          $sformatf("armed buffer after the OPEN: %s", describe(state)));
    wait_stripe(stripe_number, ST_ARMED, 2.0e6, buffer);
    receive_whole(copy_a, copy_b, stripe_number + 1, other);
    modulator.load_expected({case_dir, "/bitmap.hex"});
    expose(stripe_lines, modulator.lines, 1000.0, 1000.0 + CORE_PERIOD);
    check(modulator.mismatched_lines == 0, "exposed stripe differs from bitmap.hex");
  endtask

  // close_with_frames_in_flight: CLOSE waits for the frames in flight, then BAD
  task automatic case_close_in_flight();
    int buffer;
    int status;
    longint writes;
    logic [31:0] words [$];
    start_case();
    open_from_file();
    send_frames(0, stripe_a, 0, stripe_a.size() - 1);
    send_frames(1, stripe_b, 0, stripe_b.size() - 1);
    wait_frames_sent(0, phy_a.frames_sent + 10, 1.0e6);
    step = "close in flight";
    command(CMD_CLOSE, status, 1);
    check(status == STATUS_DONE, $sformatf("CLOSE answered status %0d", status));
    wait_stripe(stripe_number, ST_BAD, 200000.0, buffer, 1);
    writes = sdram_a.writes;
    wait_sent(4.0 * 12300.0 * (stripe_a.size() + 10));
    check(sdram_a.writes == writes, $sformatf("%0d SDRAM writes after the buffer went BAD", sdram_a.writes - writes));
    for (int link = 0; link < 2; link++) begin
      read_link(link, words);
      dump_link(link, words);
      check(words[LINK_RESUME] == seq_start[link] && words[LINK_EXPECT] == seq_start[link],
            $sformatf("link %s RESUME and EXPECT after the close", link_name(link)));
    end
    check_conservation(0);
    open_from_file();
    receive_whole(stripe_a, stripe_b, stripe_number, buffer);
    check_buffer(0, buffer, stripe_lines);
    expose_and_compare(stripe_number, stripe_lines);
  endtask

  // reopen_resets_resume: OPEN loads RESUME and EXPECT from SEQ_START and clears MAX_AHEAD
  task automatic case_reopen_resets_resume();
    int buffer;
    int status;
    logic [31:0] words [$];
    start_case();
    open_from_file();
    send_frames(0, stripe_a, 0, 9);
    send_frames(0, stripe_a, 12, 12);
    send_frames(1, stripe_b, 0, 9);
    wait_sent(400000.0);
    read_link(0, words);
    check(words[LINK_RESUME] == seq_start[0] + 10 && words[LINK_MAX_AHEAD] == seq_start[0] + 12,
          $sformatf("link A RESUME %0d MAX_AHEAD %0d before the reopen", words[LINK_RESUME], words[LINK_MAX_AHEAD]));
    step = "reopen";
    open_from_file();
    #50000;
    for (int link = 0; link < 2; link++) begin
      read_link(link, words);
      dump_link(link, words);
      check(words[LINK_RESUME] == seq_start[link] && words[LINK_EXPECT] == seq_start[link] &&
            words[LINK_MAX_AHEAD] == 0, $sformatf("link %s RESUME %0d EXPECT %0d MAX_AHEAD %0d after the reopen",
                                                  link_name(link), words[LINK_RESUME], words[LINK_EXPECT],
                                                  words[LINK_MAX_AHEAD]));
    end
    receive_whole(stripe_a, stripe_b, stripe_number, buffer);
    check_buffer(0, buffer, stripe_lines);
    expose_and_compare(stripe_number, stripe_lines);
  endtask

  // rx_reset_with_frames_in_crossing: RXC stops just after frames were accepted
  task automatic case_rx_reset_in_crossing();
    int buffer;
    logic [31:0] words [$];
    start_case();
    open_from_file();
    send_frames(0, stripe_a, 0, stripe_a.size() - 1);
    send_frames(1, stripe_b, 0, stripe_b.size() - 1);
    wait_frames_sent(0, phy_a.frames_sent + 8, 1.0e6);
    step = "rx reset";
    #300;
    rxc_enable[0] = 0;
    #2000;
    rxc_enable[0] = 1;
    wait_sent(4.0 * 12300.0 * (stripe_a.size() + 10));
    read_link(0, words);
    dump_link(0, words);
    check(words[LINK_RESUME] <= words[LINK_EXPECT], "RESUME passes EXPECT after the rx reset");
    resend_until_complete(stripe_a, stripe_b, stripe_number, buffer);
    check_conservation(0);
    check_buffer(0, buffer, stripe_lines);
    expose_and_compare(stripe_number, stripe_lines);
  endtask

  // resume_only_on_commit: RESUME never passes EXPECT and only moves on commits
  task automatic case_resume_only_on_commit();
    int buffer;
    longint committed;
    logic [31:0] words [$];
    logic [31:0] previous;
    start_case();
    open_from_file();
    send_frames(0, stripe_a, 0, stripe_a.size() - 1);
    send_frames(1, stripe_b, 0, stripe_b.size() - 1);
    previous = seq_start[1];
    step = "sample RESUME";
    while (feeding[0] != 0 || pending(0) != 0) begin
      read_link(1, words, 0);
      check(words[LINK_RESUME] <= words[LINK_EXPECT], $sformatf("link B RESUME %0d passes EXPECT %0d",
                                                                words[LINK_RESUME], words[LINK_EXPECT]));
      check(words[LINK_RESUME] >= previous, "link B RESUME moved back");
      committed = longint'(words[LINK_RESUME] - seq_start[1]) * 367;
      if (committed > 68 * stripe_lines) committed = 68 * stripe_lines;
      check(sdram_b.writes >= committed, $sformatf("link B RESUME %0d needs %0d words in SDRAM, it holds %0d",
                                                    words[LINK_RESUME], committed, sdram_b.writes));
      previous = words[LINK_RESUME];
    end
    wait_sent(4.0 * 12300.0 * (stripe_a.size() + 10));
    wait_stripe(stripe_number, ST_COMPLETE, 200000.0, buffer);
    check_clean_links(stripe_a.size(), stripe_b.size());
  endtask

  // priming_short_stripes: stripes shorter than the priming window
  task automatic case_priming_short_stripes();
    int buffer;
    int lengths [3] = '{1, 20, 64};
    start_case();
    modulator.compare_enable = 0;
    foreach (lengths[index]) begin
      make_stripe(stripe_number + index + 1, lengths[index]);
      open_stripe(stripe_number + index + 1, lengths[index]);
      receive_whole(copy_a, copy_b, stripe_number + index + 1, buffer);
      check_buffer(0, buffer, lengths[index]);
      arm_stripe(stripe_number + index + 1, buffer);
      expose(lengths[index], modulator.lines, 1000.0, 1000.0 + CORE_PERIOD);
    end
  endtask

  // trigger_at_armed: a trigger right at ARMED either starts the stripe whole or is reported early
  task automatic case_trigger_at_armed();
    int buffer;
    int status;
    int lines;
    longint reads;
    engine_state_t state;
    start_case();
    open_from_file();
    receive_whole(stripe_a, stripe_b, stripe_number, buffer);
    command(CMD_CLEAR_EVENTS, status);
    modulator.load_expected({case_dir, "/bitmap.hex"});
    lines = modulator.lines;
    reads = sdram_a.reads;
    command(CMD_ARM, status);
    step = "trigger at armed";

    // Priming reads lines 0 to 64, then line 0 is computed, so ARMED follows the last priming read by about a line.
    while (sdram_a.reads < reads + 65 * 68) #100;
    trigger.fire_random(200.0 * CORE_PERIOD, 320.0 * CORE_PERIOD);
    #((stripe_lines + 80) * 256 * CORE_PERIOD);
    read_state(state);
    if (state.events[EVENT_EARLY_TRIGGER]) begin
      note("trigger came before ARMED");
      check(modulator.lines == lines, "lines sent after an early trigger");
      expose(stripe_lines, lines, 1000.0, 1000.0 + CORE_PERIOD);
    end else begin
      note("trigger started the stripe");
      check(modulator.lines == lines + stripe_lines, $sformatf("%0d lines sent", modulator.lines - lines));
    end
    check(modulator.mismatched_lines == 0, "exposed lines differ from bitmap.hex");
  endtask

  // selftest: host frames against the case files, without the engine
  task automatic case_selftest();
    bytes_t built;
    words_t data;
    frame_t parsed;
    string error;
    bytes_t short_a [$];
    load_parameters();
    step = "selftest";

    // FIT_START and OPEN as the case files hold them
    data = new [1];
    data[0] = CMD_FIT_START;
    built = register_frame(0, TYPE_WRITE, 4, REG_COMMAND, 1, data);
    check(built == reg_fit_start[0], "built FIT_START frame differs from reg_fit_start.hex");
    data[0] = CMD_OPEN;
    built = register_frame(0, TYPE_WRITE, 4 + reg_readback.size() + 1, REG_COMMAND, 1, data);
    check(built == reg_open[0], "built OPEN frame differs from reg_open.hex");

    // reply parser on a frame turned round
    built = register_frame(0, TYPE_WRITE, 77, 16'h0030, 3, data);
    built[PAYLOAD + 3] = TYPE_REPLY;
    built[PAYLOAD + 22] = 8'd2;
    seal(built);
    error = parse_frame(built, parsed);
    check(error == "" && parsed.tag == 77 && parsed.status == 2 && parsed.words.size() == 1 &&
          parsed.words[0] == CMD_OPEN, $sformatf("reply parser: '%s'", error));
    built[40] ^= 8'h01;
    error = parse_frame(built, parsed);
    check(error == "bad FCS", $sformatf("corrupt reply parsed as '%s'", error));

    // short stripe frames
    short_a = stripe_a;
    cut_stripe(short_a, 20);
    check(short_a.size() == 4 && short_a[3][PAYLOAD + 20] == 8'h02 && {short_a[3][PAYLOAD + 18],
          short_a[3][PAYLOAD + 19]} == 16'(272 * 20 - 3 * 1468), "cut stripe");
    check(crc32(short_a[3], 0, FRAME_BYTES - 5) == {short_a[3][FRAME_BYTES - 1], short_a[3][FRAME_BYTES - 2],
                                                    short_a[3][FRAME_BYTES - 3], short_a[3][FRAME_BYTES - 4]},
          "cut stripe FCS");
    foreach (stripe_a[index])
      check(frame_sequence(stripe_a[index]) == seq_start[0] + index, $sformatf("stripe_a frame %0d sequence", index));

    // idle modulator link after start-up
    #200000;
    check(modulator.lines == 0, $sformatf("%0d lines on an idle link", modulator.lines));
    check(mod_shutter === 1'b0, "shutter high on an idle engine");
  endtask

  `include "cases_meet.svh"
  `include "cases_reset.svh"
  `include "cases_reset_loss.svh"
  `include "cases_outage.svh"
  `include "cases_iface.svh"
  `include "cases_phy.svh"
  `include "cases_grid.svh"
  `include "cases_bringup.svh"
  `include "cases_receiver.svh"
  `include "cases_clocking.svh"
  `include "cases_register.svh"
  `include "cases_register_load.svh"

  task automatic run();
    case (case_name)
      "selftest": case_selftest();
      "full_seams": case_full_seams();
      "reject_residual", "window_limit", "reject_few", "degenerate": case_rejected();
      "link_drop": case_link_drop();
      "link_100m": case_link_unqualified(1, 1);
      "link_1000_half": case_link_unqualified(2, 0);
      "reset_core": case_reset_core();
      "reset_rx0": case_reset_rx(0);
      "reset_rx1": case_reset_rx(1);
      "reset_tx": case_reset_tx();
      "reset_ctrl": case_reset_ctrl();
      "reset_edge": case_reset_edge();
      "rx_reset_register_cut": case_rx_reset_register_cut();
      "rx_reset_tail_lost": case_rx_reset_tail_lost();
      "core_lock_loss": case_core_lock_loss();
      "edge_clock_stop": case_edge_clock_stop();
      "all_locks_lost": case_all_locks_lost();
      "long_outage", "late_commit_after_long_outage", "frames_after_long_outage": case_long_outage(case_name);
      "trigger_in_priming": case_trigger_in_priming();
      "gap_resend", "gap_clears_after_resend": case_gap_resend();
      "lost_last_frame", "close_after_lost_last_frame": case_lost_last_frame();
      "open_during_priming": case_open_during_priming();
      "close_with_frames_in_flight": case_close_in_flight();
      "reopen_resets_resume": case_reopen_resets_resume();
      "rx_reset_with_frames_in_crossing": case_rx_reset_in_crossing();
      "resume_only_on_commit": case_resume_only_on_commit();
      "priming_short_stripes": case_priming_short_stripes();
      "trigger_at_armed": case_trigger_at_armed();
      "underrun_exact": case_underrun_exact();
      "meet_both_links_write": case_meet_both_links_write();
      "meet_fit_in_exposure": case_meet_fit_in_exposure();
      "meet_read_in_fit": case_meet_read_in_fit();
      "meet_trigger_in_arming": case_meet_trigger_in_arming();
      "meet_sdram_read_write": case_meet_sdram_read_write();
      "meet_coef_fit": case_meet_coef_fit();
      "meet_reset_in_frame": case_meet_reset_in_frame();
      "registers_at_full_rate": case_registers_at_full_rate();
      "outage_mid_transfer", "outage_in_priming": case_outage(case_name);
      "rx_window_early": case_rx_window(RX_SKEW_EARLIEST);
      "rx_window_late": case_rx_window(RX_SKEW_LATEST);
      "phy_mdio_sequence": case_phy_mdio_sequence();
      "phy_strapped_wrong": case_phy_strapped_wrong();
      "phy_ignores_writes": case_phy_ignores_writes();
      "phy_power_cycle": case_phy_power_cycle();
      "grid16", "grid20": case_grid();
      "revision": case_revision();
      "sdram_test": case_sdram_test();
      "sdram_fault_dq_stuck_0", "sdram_fault_dq_stuck_1", "sdram_fault_dq_short", "sdram_fault_address_open",
      "sdram_fault_bank_short": case_sdram_fault();
      "sdram_test_cut": case_sdram_test_cut();
      "mod_pattern": case_mod_pattern();
      "rx_delay": case_rx_delay();
      "rx_delay_return": case_rx_delay_return();
      "rxc_pause_after_frame": case_rxc_pause_after_frame();
      "rxc_stop_mid_frame": case_rxc_stop_mid_frame();
      "rx_error_in_preamble": case_rx_error_in_preamble();
      "reference_offset_txc": case_reference_offset_txc();
      "register_write_burst": case_register_write_burst();
      "register_write_burst_both": case_register_write_burst_both();
      "register_write_flood": case_register_write_flood();
      "register_rx_reset_in_write": case_register_rx_reset_in_write();
      "register_rx_reset_in_header": case_register_rx_reset_in_header();
      "register_read_flood": case_register_read_flood();
      "register_mixed_flood": case_register_mixed_flood();
      "register_busy_order": case_register_busy_order();
      "register_busy_resend": case_register_busy_resend();
      "status_during_register_flood": case_status_during_register_flood();
      "register_busy_then_runt": case_register_busy_then_runt();
      default: abort($sformatf("no case named '%s'", case_name));
    endcase
    finish_case();
  endtask

endclass
