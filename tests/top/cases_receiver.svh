// Receiver cases: RXC stops and RX_ER in the preamble

  // A 64-line stripe takes twelve frames a link
  localparam int SHORT_LINES = 64;

  // Keep a stop below the supervisor's detection of 64 ctrl cycles (1.067 us).
  // The activity bit that it watches toggles every 8 RXC cycles, so the
  // toggles seen around a stop are 64 ns further apart than the stop itself.
  localparam real MID_FRAME_STOP = 950.0;
  localparam int CUT_FRAME = 4;
  localparam int CUT_POSITION = 700;

  // Configure without a fit and open the stripe of twelve frames
  task automatic open_short_stripe();
    logic [31:0] words [$];
    int status;
    start_case(1, 0);
    step = "configure";
    send_phase("reg_config.hex", reg_config, words, status);
    check(status == STATUS_DONE, $sformatf("configuration answered status %0d", status));
    make_stripe(stripe_number, SHORT_LINES);
    check(copy_a.size() == 12 && copy_b.size() == 12,
          $sformatf("stripe of %0d lines takes %0d and %0d frames, 12 expected", SHORT_LINES, copy_a.size(),
                    copy_b.size()));
    open_stripe(stripe_number, SHORT_LINES);
  endtask

  // Take every reply with a tag out of a port's queue
  function automatic bit remove_reply(input int link, input logic [31:0] tag);
    bit found;
    found = 0;
    for (int index = replies[link].size() - 1; index >= 0; index--)
      if (replies[link][index].tag == tag) begin
        replies[link].delete(index);
        found = 1;
      end
    foreach (late_tags[index]) if (late_tags[index] == tag) found = 1;
    return found;
  endfunction

  // rxc_pause_after_frame: RXC stops after every frame of link A, three to one idle bytes after its FCS in turn
  task automatic case_rxc_pause_after_frame();
    int buffer;
    int stops;
    int idle_bytes;
    real pause;
    logic [31:0] earlier [$];
    longint change [LINK_WORDS];
    open_short_stripe();
    read_link(0, earlier, 1);
    mark_resets();
    stops = phy_a.rxc_stops;

    // queue link A whole, each frame with its stop
    step = "RXC stops after each frame";
    send_frames(1, copy_b, 0, copy_b.size() - 1);
    foreach (copy_a[index]) begin
      idle_bytes = 3 - index % 3;
      pause = 200.0 + 400.0 * index / (copy_a.size() - 1);
      queue_frame(0, copy_a[index]);
      phy_a.stop_rxc(phy_last_id(0), copy_a[index].size(), idle_bytes, pause);
      note($sformatf("frame %0d: RXC stops for %0.3f us after %0d idle byte%s", index, pause / 1000.0, idle_bytes,
                     pick(idle_bytes == 1, "", "s")));
    end
    wait_link_sent(0, 1.0e6);
    wait_link_sent(1, 1.0e6);
    check(phy_a.rxc_stops - stops == copy_a.size(),
          $sformatf("PHY A stopped RXC %0d times, expected %0d", phy_a.rxc_stops - stops, copy_a.size()));
    check_resets_alone(-1);

    // every frame accepted, nothing dropped
    step = "check link A";
    no_change(change);
    change[LINK_RESUME] = copy_a.size();
    change[LINK_EXPECT] = copy_a.size();
    change[LINK_ACCEPTED] = copy_a.size();
    check_link_change(0, earlier, change, "after the stops");
    check_conservation(0, 1);
    check_conservation(1, 0);
    wait_stripe(stripe_number, ST_COMPLETE, 200000.0, buffer, 1);
    check_buffer(0, buffer, SHORT_LINES);
    check_buffer(1, buffer, SHORT_LINES);
  endtask

  // rxc_stop_mid_frame: RXC stops inside a frame of link A for just under the detection, the next frame follows
  task automatic case_rxc_stop_mid_frame();
    int buffer;
    int cut_id;
    int cut_before;
    int stops;
    int ahead;
    logic [31:0] earlier [$];
    longint change [LINK_WORDS];
    engine_state_t state;
    open_short_stripe();
    send_frames(1, copy_b, 0, copy_b.size() - 1);

    // accept and commit the frames before the cut one
    step = "frames before the stop";
    send_frames(0, copy_a, 0, CUT_FRAME - 1);
    wait_link_sent(0, 1.0e6);
    read_link(0, earlier, 1);
    check(earlier[LINK_ACCEPTED] == CUT_FRAME, $sformatf("link A accepted %0d frames before the stop, expected %0d",
                                                         earlier[LINK_ACCEPTED], CUT_FRAME));

    // End the cut frame with one idle byte before RXC stops, so the receiver
    // sees one cycle without RX_DV before the next frame. Without it the cut
    // frame and the next one would reach the receiver as one burst.
    step = "RXC stop inside a frame";
    mark_resets();
    stops = phy_a.rxc_stops;
    cut_before = phy_a.frames_cut;
    for (int index = CUT_FRAME; index < copy_a.size(); index++) begin
      queue_frame(0, copy_a[index]);
      if (index == CUT_FRAME) cut_id = phy_last_id(0);
    end
    phy_a.stop_rxc(cut_id, CUT_POSITION, 1, MID_FRAME_STOP);
    note($sformatf("frame %0d cut before byte %0d, then one idle byte and RXC stopped for %0.3f us", CUT_FRAME,
                   CUT_POSITION, MID_FRAME_STOP / 1000.0));
    wait_link_sent(0, 1.0e6);
    check(phy_a.rxc_stops - stops == 1 && phy_a.frames_cut - cut_before == 1,
          $sformatf("PHY A stopped RXC %0d times and cut %0d frames, expected one each", phy_a.rxc_stops - stops,
                    phy_a.frames_cut - cut_before));
    check_resets_alone(-1);

    // the cut frame in DROP_FCS, the later ones ahead of EXPECT
    step = "check link A";
    ahead = copy_a.size() - CUT_FRAME - 1;
    no_change(change);
    change[LINK_DROP_FCS] = 1;
    change[LINK_DROP_AHEAD] = ahead;
    change[LINK_STRIPE_LOST] = ahead;
    change[LINK_MAX_AHEAD] = -1;
    check_link_change(0, earlier, change, "after the stop");
    check_conservation(0, 1);
    read_state(state, 1);
    check(holding_buffer(state, stripe_number, ST_GAP) >= 0, $sformatf("stripe after the stop: %s", describe(state)));

    // resend from RESUME
    resend_until_complete(copy_a, copy_b, stripe_number, buffer);
    check_conservation(0);
    check_conservation(1);
    check_buffer(0, buffer, SHORT_LINES);
    check_buffer(1, buffer, SHORT_LINES);
  endtask

  // rx_error_in_preamble: ID reads on port A with RX_ER on one preamble byte or the SFD, then one without
  task automatic case_rx_error_in_preamble();
    int positions [5] = '{-8, -7, -5, -2, -1};
    string names [5] = '{"preamble byte 0", "preamble byte 1", "preamble byte 3", "preamble byte 6", "the SFD"};
    int id;
    bit answered;
    logic [31:0] tag;
    logic [31:0] value;
    logic [31:0] earlier [$];
    longint change [LINK_WORDS];
    realtime ended;
    start_case(1, 0);

    // one read at a time, each judged on its own
    foreach (positions[index]) begin
      step = $sformatf("RX_ER on %s", names[index]);
      read_link(0, earlier, 1);
      queue_read(0, REG_ID, 1, tag);
      id = phy_last_id(0);
      phy_a.error_byte(id, positions[index]);
      abandoned.push_back(tag);
      wait_frame_end(0, id, 100000.0, ended);
      #30000;
      answered = remove_reply(0, tag);
      verify(!answered, $sformatf("ID read with RX_ER on %s %s", names[index],
                                  pick(answered, "answered, expected dropped", "not answered")));
      no_change(change);
      change[LINK_DROP_FCS] = 1;
      check_link_change(0, earlier, change, $sformatf("after RX_ER on %s", names[index]));
    end

    // a clean read is answered
    step = "read without RX_ER";
    read_link(0, earlier, 1);
    read_register(REG_ID, value, 0);
    verify(value == 32'h4C44_4931, $sformatf("ID read without RX_ER answered %08h", value));
    no_change(change);
    change[LINK_REGISTER_FRAMES] = 1;
    check_link_change(0, earlier, change, "after the read without RX_ER");
    check_conservation(0, 1);
  endtask
