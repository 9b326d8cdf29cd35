// Core outages past the tRAS maximum

  real outage_length = 150000.0;

  task automatic read_outage_length();
    real value;
    if ($value$plusargs("outage_us=%f", value)) outage_length = value * 1000.0;
  endtask

  // Rows open at the SDRAM when the core lock falls, per channel and bank
  bit stop_open [2][4];
  int stop_row [2][4];
  int stop_rows_open = 0;

  // Record 1 us after the lock falls, so that a command launched on the last edge has reached the model.
  task automatic record_open_rows();
    @(negedge dut.core_locked);
    #1000;
    stop_rows_open = 0;
    for (int bank = 0; bank < 4; bank++) begin
      stop_open[0][bank] = sdram_a.bank_active[bank];
      stop_row[0][bank] = sdram_a.open_row[bank];
      stop_open[1][bank] = sdram_b.bank_active[bank];
      stop_row[1][bank] = sdram_b.open_row[bank];
      stop_rows_open += int'(stop_open[0][bank]) + int'(stop_open[1][bank]);
    end
  endtask

  // Invert every row that the stop held open, because its content is lost past tRAS max.
  // The model flags a later read of such a word that was not written again.
  function automatic void lose_open_rows();
    for (int bank = 0; bank < 4; bank++) begin
      if (stop_open[0][bank]) sdram_a.decay_row(bank, stop_row[0][bank]);
      if (stop_open[1][bank]) sdram_b.decay_row(bank, stop_row[1][bank]);
    end
  endfunction

  function automatic int ras_flags();
    return sdram_a.violation_count("tRAS max") + sdram_b.violation_count("tRAS max");
  endfunction

  // Stop the core clock past tRAS max and wait for the core to run again
  task automatic long_core_stop(input bit stop_host);
    logic [31:0] value;
    int flags;
    flags = ras_flags();
    core_resets++;
    fork record_open_rows(); join_none
    fork `TOP_CLOCKS.core_pll.lose_lock(outage_length); join_none
    #1;
    if (stop_host) stop_feeding();
    #(outage_length);
    note($sformatf("core lock lost for %0.0f us with %0d SDRAM rows open", outage_length / 1000.0, stop_rows_open));
    wait_state_bits(32'(1) << STATE_CORE_RUNNING, 2.0e6);
    lose_open_rows();

    // count the open rows that the restart closed past tRAS max
    check(ras_flags() - flags == stop_rows_open,
          $sformatf("SDRAM models flagged %0d rows past tRAS max, %0d were open at the stop", ras_flags() - flags,
                    stop_rows_open));
    read_register(REG_OUTAGE_TIME, value);
    note($sformatf("OUTAGE_TIME %0d us", value));
    check(value > 100 && value >= outage_length / 1000.0 && value <= outage_length / 1000.0 + 1000,
          $sformatf("OUTAGE_TIME %0d us for a core lock loss of %0.0f us", value, outage_length / 1000.0));
  endtask

  task automatic expect_stripe_state(input int wanted, input string when);
    engine_state_t value;
    read_state(value);
    note($sformatf("%s: %s", when, describe(value)));
    check(holding_buffer(value, stripe_number, wanted) >= 0,
          $sformatf("%s: %s, expected stripe %0d %s", when, describe(value), stripe_number, state_name(wanted)));
  endtask

  // Check each link's RESUME, EXPECT and MAX_AHEAD after a long stop
  task automatic expect_links(input longint resume_low [2], input longint resume_high [2], input int ahead_step,
                              output longint resume [2]);
    logic [31:0] words [$];
    for (int link = 0; link < 2; link++) begin
      read_link(link, words);
      dump_link(link, words);
      resume[link] = words[LINK_RESUME];
      check(words[LINK_RESUME] >= resume_low[link] && words[LINK_RESUME] <= resume_high[link],
            $sformatf("link %s RESUME %0d after the outage, expected %0d to %0d", link_name(link),
                      words[LINK_RESUME], resume_low[link], resume_high[link]));
      check(words[LINK_EXPECT] == words[LINK_RESUME],
            $sformatf("link %s EXPECT %0d, RESUME %0d", link_name(link), words[LINK_EXPECT], words[LINK_RESUME]));
      check(words[LINK_MAX_AHEAD] >= words[LINK_RESUME] + ahead_step,
            $sformatf("link %s MAX_AHEAD %0d after the outage, expected at least %0d", link_name(link),
                      words[LINK_MAX_AHEAD], words[LINK_RESUME] + ahead_step));
    end
  endtask

  task automatic send_both(input int first [2], input int last [2]);
    send_frames(0, stripe_a, first[0], last[0]);
    send_frames(1, stripe_b, first[1], last[1]);
    wait_sent(4.0 * 12300.0 * (last[0] - first[0] + last[1] - first[1] + 12));
  endtask

  // outage_mid_transfer: RESUME steps back 3 frames and the stripe stays in GAP until the resend passes it
  task automatic case_outage_mid_transfer();
    int buffer;
    int frames;
    logic [31:0] words [$];
    longint low [2], high [2], resume [2], resume_before [2];
    int first [2], last [2];
    read_outage_length();
    start_case();
    open_from_file();

    // stop after 2 frames, RESUME held at SEQ_START
    step = "outage after 2 frames";
    send_both('{0, 0}, '{1, 1});
    for (int link = 0; link < 2; link++) begin
      read_link(link, words);
      check(words[LINK_RESUME] == seq_start[link] + 2 && words[LINK_EXPECT] == words[LINK_RESUME],
            $sformatf("link %s RESUME %0d EXPECT %0d before the outage", link_name(link), words[LINK_RESUME],
                      words[LINK_EXPECT]));
    end
    long_core_stop(0);
    for (int link = 0; link < 2; link++) begin
      low[link] = seq_start[link];
      high[link] = seq_start[link];
    end
    expect_links(low, high, 1, resume);
    expect_stripe_state(ST_GAP, "after the outage at frame 2");
    send_both('{0, 0}, '{1, 1});
    expect_stripe_state(ST_RECEIVING, "after frames 0 and 1 again");

    // stop with both links idle at frame 20, RESUME 3 frames back
    step = "outage at frame 20";
    send_both('{2, 2}, '{19, 19});
    for (int link = 0; link < 2; link++) begin
      read_link(link, words);
      check(words[LINK_RESUME] == seq_start[link] + 20 && words[LINK_EXPECT] == words[LINK_RESUME],
            $sformatf("link %s RESUME %0d EXPECT %0d before the outage", link_name(link), words[LINK_RESUME],
                      words[LINK_EXPECT]));
      low[link] = seq_start[link] + 17;
      high[link] = seq_start[link] + 17;
    end
    long_core_stop(0);
    check(stop_rows_open == 0, $sformatf("%0d SDRAM rows open at a stop between transfers", stop_rows_open));
    expect_links(low, high, 2, resume);
    expect_stripe_state(ST_GAP, "after the outage at frame 20");
    send_both('{17, 17}, '{18, 18});
    expect_stripe_state(ST_GAP, "after frames 17 and 18 again");
    send_both('{19, 19}, '{19, 19});
    expect_stripe_state(ST_RECEIVING, "after frame 19 again");

    // stop with frames flowing on both links
    step = "outage in transfer";
    send_frames(0, stripe_a, 20, stripe_a.size() - 1);
    send_frames(1, stripe_b, 20, stripe_b.size() - 1);
    wait_frames_sent(0, phy_a.frames_sent + 12, 1.0e6);
    for (int link = 0; link < 2; link++) begin
      read_link(link, words);
      resume_before[link] = words[LINK_RESUME];
    end
    long_core_stop(1);
    frames = stripe_a.size();
    for (int link = 0; link < 2; link++) begin
      low[link] = resume_before[link] - 3;
      high[link] = seq_start[link] + frames - 3;
    end
    expect_links(low, high, 2, resume);
    for (int link = 0; link < 2; link++) begin
      first[link] = int'(resume[link] - seq_start[link]);
      last[link] = first[link] + 1;
    end
    expect_stripe_state(ST_GAP, "after the outage in transfer");
    send_both(first, last);
    expect_stripe_state(ST_GAP, "after two frames from the new RESUME");

    // resend, complete and expose
    resend_until_complete(stripe_a, stripe_b, stripe_number, buffer);
    check_buffer(0, buffer, stripe_lines);
    check_buffer(1, buffer, stripe_lines);
    expose_and_compare(stripe_number, stripe_lines);
    allow("sdram_a", "tRAS max", sdram_a.violation_count("tRAS max"));
    allow("sdram_b", "tRAS max", sdram_b.violation_count("tRAS max"));
    allow_select_setup();
  endtask

  // outage_in_priming: an ARMED and then a PRIMING buffer becomes BAD
  task automatic case_outage_in_priming();
    int buffer;
    int status;
    engine_state_t value;
    read_outage_length();
    start_case();
    open_from_file();
    receive_whole(stripe_a, stripe_b, stripe_number, buffer);

    // stop while ARMED
    step = "outage while armed";
    arm_stripe(stripe_number, buffer);
    long_core_stop(0);
    expect_stripe_state(ST_BAD, "after the outage while armed");

    // receive again and stop right after ARM, while the caches prime
    step = "outage while priming";
    open_from_file();
    receive_whole(stripe_a, stripe_b, stripe_number, buffer);
    command(CMD_ARM, status);
    check(status == STATUS_DONE, $sformatf("ARM answered status %0d", status));
    read_state(value);
    note($sformatf("before the stop: %s", describe(value)));
    long_core_stop(0);
    expect_stripe_state(ST_BAD, "after the outage while priming");

    // a third reception exposes whole
    step = "expose after the outages";
    open_from_file();
    receive_whole(stripe_a, stripe_b, stripe_number, buffer);
    expose_and_compare(stripe_number, stripe_lines);
    allow("sdram_a", "tRAS max", sdram_a.violation_count("tRAS max"));
    allow("sdram_b", "tRAS max", sdram_b.violation_count("tRAS max"));
    allow_select_setup();
  endtask

  task automatic case_outage(input string name);
    if (name == "outage_in_priming") case_outage_in_priming();
    else case_outage_mid_transfer();
  endtask
