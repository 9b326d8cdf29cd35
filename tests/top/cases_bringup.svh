// Bring-up page cases

  // revision: REVISION and REVISION_FLAGS over both links
  task automatic case_revision();
    logic [31:0] words [$];
    logic [31:0] value;
    longint revision;
    longint flags;
    int status;
    load_parameters();
    bring_up();
    revision = parameter_value("revision");
    flags = parameter_value("revision_flags");
    step = "revision";
    note($sformatf("placeholder gives REVISION %08h and REVISION_FLAGS %08h", revision, flags));

    // both words in one read, then one at a time
    for (int link = 0; link < 2; link++) begin
      read_registers(REG_REVISION, 2, words, status, link);
      verify(status == STATUS_DONE && words.size() == 2 && words[0] == revision && words[1] == flags,
             $sformatf("REVISION and REVISION_FLAGS on port %s read %08h %08h (status %0d), expected %08h %08h",
                       link_name(link), words.size() > 0 ? words[0] : 0, words.size() > 1 ? words[1] : 0, status,
                       revision, flags));
      read_register(REG_REVISION, value, link);
      verify(value == revision, $sformatf("REVISION alone on port %s reads %08h, expected %08h", link_name(link), value,
                                          revision));
      read_register(REG_REVISION_FLAGS, value, link);
      verify(value == flags, $sformatf("REVISION_FLAGS alone on port %s reads %08h, expected %08h", link_name(link),
                                       value, flags));
    end

    // unlisted addresses of the page
    read_registers(16'h0102, 1, words, status, 0);
    verify(status == STATUS_ADDRESS, $sformatf("read of unlisted 0102 answered status %0d, expected %0d", status,
                                               STATUS_ADDRESS));
    read_registers(16'h01FF, 1, words, status, 1);
    verify(status == STATUS_ADDRESS, $sformatf("read of unlisted 01FF answered status %0d, expected %0d", status,
                                               STATUS_ADDRESS));
  endtask

  // Start a channel's board test and sample its status on both ports until it ends. Port A's first read
  // follows the command, and port B's ends half a frame later, so a sample falls every 6.2 us and one
  // lands in the 3.5 us of the address phase.
  task automatic watch_sdram_test(input int channel, output sdram_test_t last, output bit [3:0] seen,
                                  output int samples);
    logic [31:0] command_tag;
    logic [31:0] tag;
    logic [31:0] tags [2][$];
    int posted [2];
    int command_id;
    bit command_answered;
    bit stopping;
    int previous_phase;
    realtime command_end;
    realtime deadline;
    frame_t reply;
    words_t none;
    sdram_test_t sample;
    seen = 0;
    samples = 0;
    previous_phase = 0;
    stopping = 0;
    command_answered = 0;
    command_end = -1.0;
    post(0, TYPE_WRITE, REG_COMMAND, 1, one_word(channel == 0 ? CMD_SDRAM_TEST_A : CMD_SDRAM_TEST_B), command_tag);
    command_id = phy_last_id(0);
    post(0, TYPE_READ, sdram_test_base(channel), SDRAM_TEST_WORDS, none, tag);
    tags[0].push_back(tag);
    posted[0] = phy_last_id(0);
    posted[1] = -1;
    deadline = $realtime + 2.0e6;
    while (!command_answered || tags[0].size() + tags[1].size() > 0) begin
      if (command_end < 0.0 && phy_a.last_sent_id >= command_id) command_end = phy_a.last_sent_time;

      // keep a read queued behind the one on the wire
      if (!stopping && phy_a.last_started_id >= posted[0]) begin
        post(0, TYPE_READ, sdram_test_base(channel), SDRAM_TEST_WORDS, none, tag);
        tags[0].push_back(tag);
        posted[0] = phy_last_id(0);
      end
      if (!stopping && command_end >= 0.0 && $realtime >= command_end + 6200.0 &&
          (posted[1] < 0 || phy_b.last_started_id >= posted[1])) begin
        post(1, TYPE_READ, sdram_test_base(channel), SDRAM_TEST_WORDS, none, tag);
        tags[1].push_back(tag);
        posted[1] = phy_last_id(1);
      end

      // take the replies in order
      for (int link = 0; link < 2; link++)
        while (replies[link].size() > 0) begin
          reply = replies[link].pop_front();
          if (link == 0 && !command_answered && reply.tag == command_tag) begin
            command_answered = 1;
            verify(reply.status == STATUS_DONE, $sformatf("SDRAM_TEST_%s answered status %0d", link_name(channel),
                                                          reply.status));
            continue;
          end
          if (tags[link].size() == 0 || reply.tag != tags[link][0]) begin
            fail($sformatf("port %s reply with tag %0d while sampling the SDRAM test", link_name(link), reply.tag));
            continue;
          end
          void'(tags[link].pop_front());
          sample = decode_sdram_test(reply.words);
          samples++;
          if (sample.state == TEST_RUNNING) begin
            check(!stopping, $sformatf("SDRAM test %s running again after it ended: %s", link_name(channel),
                                       describe_sdram_test(sample)));
            check(sample.phase >= previous_phase, $sformatf("SDRAM test %s phase went from %0d to %0d",
                                                            link_name(channel), previous_phase, sample.phase));
            seen[sample.phase] = 1;
            previous_phase = sample.phase;
          end else begin
            check(sample.state == TEST_PASSED || sample.state == TEST_FAILED,
                  $sformatf("SDRAM test %s sampled in state %0d after its start", link_name(channel), sample.state));
            if (!stopping) last = sample;
            stopping = 1;
          end
        end
      if ($realtime > deadline) abort($sformatf("SDRAM test %s still running after 2 ms", link_name(channel)));
      #100;
    end
    note($sformatf("SDRAM test %s: %0d samples, phases seen while running %b (3 to 0), end %s", link_name(channel),
                   samples, seen, describe_sdram_test(last)));
  endtask

  // Poll a channel's test until it ends
  task automatic wait_sdram_test(input int channel, input real timeout, output sdram_test_t value);
    realtime deadline;
    deadline = $realtime + timeout;
    forever begin
      read_sdram_test(channel, value);
      if (value.state != TEST_RUNNING) break;
      if ($realtime > deadline)
        abort($sformatf("SDRAM test %s still running: %s", link_name(channel), describe_sdram_test(value)));
    end
  endtask

  // Registers of a test that passed
  function automatic void check_sdram_passed(input int channel, input sdram_test_t value, input string when);
    verify(value.state == TEST_PASSED && value.phase == 3 && value.status[31:6] == 0 && value.status[3] == 0,
           $sformatf("SDRAM test %s %s: %s, expected state %0d, phase 3", link_name(channel), when,
                     describe_sdram_test(value), TEST_PASSED));
    verify(value.address == 0 && value.expected == 0 && value.read == 0 && value.differ == 0,
           $sformatf("SDRAM test %s %s: failing word registers %08h %08h %08h %08h, expected zero", link_name(channel),
                     when, value.address, value.expected, value.read, value.differ));
  endfunction

  // Send the start, OPEN, ARM and a second start back to back, each followed by a read of REFUSE
  task automatic refusals_during_test(input int channel);
    logic [31:0] start;
    logic [31:0] tags [$];
    logic [31:0] tag;
    logic [31:0] bits [3];
    string names [3];
    logic [31:0] status_tag;
    frame_t reply;
    words_t none;
    sdram_test_t value;
    start = channel == 0 ? CMD_SDRAM_TEST_A : CMD_SDRAM_TEST_B;
    bits = '{CMD_OPEN, CMD_ARM, start};
    names[0] = "OPEN";
    names[1] = "ARM";
    names[2] = {"second SDRAM_TEST_", link_name(channel)};
    post(0, TYPE_WRITE, REG_COMMAND, 1, one_word(start), tag);
    tags.push_back(tag);
    for (int index = 0; index < 3; index++) begin
      post(0, TYPE_WRITE, REG_COMMAND, 1, one_word(bits[index]), tag);
      tags.push_back(tag);
      post(0, TYPE_READ, REG_REFUSE, 1, none, tag);
      tags.push_back(tag);
    end
    post(0, TYPE_READ, sdram_test_base(channel), SDRAM_TEST_WORDS, none, status_tag);

    take_reply(0, tags[0], TYPE_WRITE, REG_COMMAND, 1, reply);
    verify(reply.status == STATUS_DONE, $sformatf("SDRAM_TEST_%s answered status %0d", link_name(channel),
                                                  reply.status));
    for (int index = 0; index < 3; index++) begin
      int answer;
      take_reply(0, tags[1 + 2 * index], TYPE_WRITE, REG_COMMAND, 1, reply);
      answer = reply.status;
      take_reply(0, tags[2 + 2 * index], TYPE_READ, REG_REFUSE, 1, reply);
      verify(answer == STATUS_REFUSED && reply.words[0] == REFUSE_SDRAM_TEST,
             $sformatf("%s during SDRAM test %s answered status %0d with REFUSE %0d, expected %0d with %0d",
                       names[index], link_name(channel), answer, reply.words[0], STATUS_REFUSED, REFUSE_SDRAM_TEST));
    end
    take_reply(0, status_tag, TYPE_READ, sdram_test_base(channel), SDRAM_TEST_WORDS, reply);
    value = decode_sdram_test(reply.words);
    verify(value.state == TEST_RUNNING, $sformatf("SDRAM test %s after the refused commands: %s, expected running",
                                                  link_name(channel), describe_sdram_test(value)));
  endtask

  // sdram_test: clean runs on both channels, the phases, and the refusals
  task automatic case_sdram_test();
    sdram_test_t value;
    sdram_test_t other;
    bit [3:0] seen;
    int samples;
    int buffer;
    engine_state_t state;
    start_case(1, 0);
    step = "before the test";
    for (int channel = 0; channel < 2; channel++) begin
      read_sdram_test(channel, value);
      verify(value.status == 0 && value.address == 0 && value.expected == 0 && value.read == 0 && value.differ == 0,
             $sformatf("SDRAM test %s before any start: %s, expected all zero", link_name(channel),
                       describe_sdram_test(value)));
    end

    // each phase seen in order, then a pass
    for (int channel = 0; channel < 2; channel++) begin
      step = $sformatf("SDRAM test %s", link_name(channel));
      watch_sdram_test(channel, value, seen, samples);
      verify(seen == 4'b1111, $sformatf("SDRAM test %s phases seen while running %b (3 to 0), expected every phase",
                                        link_name(channel), seen));
      read_sdram_test(channel, value);
      check_sdram_passed(channel, value, "at its end");
      read_sdram_test(1 - channel, other, 1);
      verify(other.state == (channel == 0 ? TEST_NOT_RUN : TEST_PASSED),
             $sformatf("SDRAM test %s after a test of %s: %s", link_name(1 - channel), link_name(channel),
                       describe_sdram_test(other)));
    end

    // refused commands while a test runs
    for (int channel = 0; channel < 2; channel++) begin
      step = $sformatf("refusals during SDRAM test %s", link_name(channel));
      refusals_during_test(channel);
      wait_sdram_test(channel, 1.0e6, value);
      check_sdram_passed(channel, value, "after the refused commands");
    end
    step = "after the tests";
    read_state(state);
    verify(buffer_state(state.state, 0) == ST_FREE && buffer_state(state.state, 1) == ST_FREE,
           $sformatf("buffers after the tests: %s, expected both FREE", describe(state)));

    // a start with a buffer in use
    step = "start with a buffer in use";
    open_stripe(stripe_number, stripe_lines);
    read_state(state);
    buffer = holding_buffer(state, stripe_number, ST_RECEIVING);
    check(buffer >= 0, $sformatf("stripe not RECEIVING after OPEN: %s", describe(state)));
    expect_refused(CMD_SDRAM_TEST_A, REFUSE_BUSY, "SDRAM_TEST_A with a buffer RECEIVING", 0);
    expect_refused(CMD_SDRAM_TEST_B, REFUSE_BUSY, "SDRAM_TEST_B with a buffer RECEIVING", 1);
    for (int channel = 0; channel < 2; channel++) begin
      read_sdram_test(channel, value);
      check_sdram_passed(channel, value, "after the refused start");
    end
  endtask

  // Address-derived word of the array phases
  function automatic logic [31:0] array_word(input logic [24:0] address);
    return {address[6:0], address} ^ 32'hA5C3_96E1;
  endfunction

  // Word address bit that a planted line carries
  function automatic int address_bit_of_pin(input int pin);
    return 11 + pin;
  endfunction

  function automatic int address_bit_of_bank(input int bank_line);
    return bank_line == 1 ? 24 : 10;
  endfunction

  // sdram_fault_*: the board test names the planted line
  task automatic case_sdram_fault();
    string kind;
    int faulty;
    int line;
    int other;
    int phase;
    int lowest;
    int bit_index;
    logic [31:0] expected;
    logic [31:0] differ;
    sdram_test_t value;
    engine_state_t state;
    if (!$value$plusargs("planted_fault=%s", kind)) abort("case parameter +planted_fault= not given");
    faulty = int'(parameter_value("planted_channel"));
    line = int'(parameter_value("planted_line"));
    other = int'(parameter_value("planted_other"));

    // The test stops at the first wrong word. A data line fails in the data phase at word 0, on the walking
    // item of the lowest bad line. An address or bank line folds a power-of-two word onto word 0, which is
    // read first in the address phase, and the last word written over it names its line.
    case (kind)
      "dq_stuck_0": begin
        phase = 0;
        differ = 32'h1 << line;
        expected = differ;
      end
      "dq_stuck_1": begin
        phase = 0;
        differ = 32'h1 << line;
        expected = line == 0 ? 32'h2 : 32'h1;
      end
      "dq_short": begin
        phase = 0;
        lowest = line < other ? line : other;
        differ = 32'h1 << lowest;
        expected = differ;
      end
      "address_open": begin
        if (line < 11) abort($sformatf("A%0d also carries a column bit, the rule covers A11 and A12 only", line));
        phase = 1;
        differ = 32'h1 << address_bit_of_pin(line);
        expected = ~array_word(25'd0);
      end
      "bank_short": begin
        if (other < 11) abort($sformatf("A%0d also carries a column bit, the rule covers A11 and A12 only", other));
        phase = 1;
        bit_index = address_bit_of_bank(line) > address_bit_of_pin(other) ? address_bit_of_bank(line)
                                                                           : address_bit_of_pin(other);
        differ = 32'h1 << bit_index;
        expected = ~array_word(25'd0);
      end
      default: abort($sformatf("no rule for a planted %s", kind));
    endcase
    start_case(1, 0);
    note($sformatf("expecting SDRAM %s to fail in phase %0d at word 0 with expected %08h, read %08h, differ %08h",
                   link_name(faulty), phase, expected, expected ^ differ, differ));

    // the faulty channel first, then the clean one
    for (int turn = 0; turn < 2; turn++) begin
      int channel;
      int status;
      channel = turn == 0 ? faulty : 1 - faulty;
      step = $sformatf("SDRAM test %s", link_name(channel));
      command(channel == 0 ? CMD_SDRAM_TEST_A : CMD_SDRAM_TEST_B, status);
      check(status == STATUS_DONE, $sformatf("SDRAM_TEST_%s answered status %0d", link_name(channel), status));
      wait_sdram_test(channel, 1.0e6, value);
      note($sformatf("SDRAM test %s ended: %s", link_name(channel), describe_sdram_test(value)));
      if (channel == faulty) begin
        verify(value.state == TEST_FAILED && value.phase == phase,
               $sformatf("SDRAM test %s state %0d phase %0d, expected failed (%0d) in phase %0d", link_name(channel),
                         value.state, value.phase, TEST_FAILED, phase));
        verify(value.address == 0, $sformatf("SDRAM_TEST_ADDRESS %s %08h, expected 0", link_name(channel),
                                             value.address));
        verify(value.expected == expected, $sformatf("SDRAM_TEST_EXPECTED %s %08h, expected %08h", link_name(channel),
                                                     value.expected, expected));
        verify(value.read == (expected ^ differ), $sformatf("SDRAM_TEST_READ %s %08h, expected %08h",
                                                            link_name(channel), value.read, expected ^ differ));
        verify(value.differ == differ, $sformatf("SDRAM_TEST_DIFFER %s %08h names the line, expected %08h",
                                                 link_name(channel), value.differ, differ));
      end else begin
        check_sdram_passed(channel, value, "beside the faulty channel");
      end
    end
    read_state(state);
    verify(buffer_state(state.state, 0) == ST_FREE && buffer_state(state.state, 1) == ST_FREE,
           $sformatf("buffers after the tests: %s, expected both FREE", describe(state)));

    // A shorted or open address or bank line breaks the command protocol as well, which the model reports.
    if (kind == "address_open" || kind == "bank_short") begin
      if (faulty == 0) foreach (sdram_a.check_names[index])
        allow("sdram_a", sdram_a.check_names[index], sdram_a.violation_count(sdram_a.check_names[index]));
      else foreach (sdram_b.check_names[index])
        allow("sdram_b", sdram_b.check_names[index], sdram_b.violation_count(sdram_b.check_names[index]));
    end
  endtask

  // sdram_test_cut: a core reset in the middle of a test, a test start in the first cycle after it, then a stripe
  task automatic case_sdram_test_cut();
    sdram_test_t value;
    logic [31:0] word;
    int status;
    int buffer;
    int failures_before;
    realtime deadline;
    read_outage_settings();
    start_case();
    watch_selects = 1;
    read_register(REG_FAILURE, word);
    step = "test running";
    command(CMD_SDRAM_TEST_A, status);
    check(status == STATUS_DONE, $sformatf("SDRAM_TEST_A answered status %0d", status));
    do read_sdram_test(0, value); while (value.state == TEST_RUNNING && value.phase < 2);
    verify(value.state == TEST_RUNNING && value.phase >= 2,
           $sformatf("SDRAM test A before the reset: %s, expected running in an array phase",
                     describe_sdram_test(value)));

    // core lock lost in the array phase
    step = "core reset";
    note($sformatf("core lock lost for %0.1f us in SDRAM test A phase %0d", short_outage / 1000.0, value.phase));
    mark_resets();
    core_resets++;
    start_after_reset = 1;
    fork `TOP_CLOCKS.core_pll.lose_lock(short_outage); join_none
    wait_reset_rise(DOMAIN_CORE, pulses_before[DOMAIN_CORE], 1000.0);
    read_sdram_test(0, value, 1);
    verify(value.state == TEST_CUT && domain_reset[DOMAIN_CORE] === 1'b1,
           $sformatf("SDRAM test A during the core reset: %s, expected state %0d (cut)", describe_sdram_test(value),
                     TEST_CUT));
    read_sdram_test(1, value, 0);
    verify(value.state == TEST_NOT_RUN, $sformatf("SDRAM test B during the core reset: %s, expected not run",
                                                  describe_sdram_test(value)));
    wait_reset_fall(DOMAIN_CORE, 2.0 * short_outage + 100000.0);

    // the start in the first cycle after the reset runs a whole test
    deadline = $realtime + 1000.0;
    while (start_after_reset && $realtime < deadline) #1;
    verify(!start_after_reset, "test start placed in the first core cycle after the channel reset");
    note($sformatf("test start at the core edge of %0.3f us, %0.3f ns after the core reset fell",
                   start_after_reset_time / 1000.0, start_after_reset_time - reset_fall[DOMAIN_CORE]));
    #(2.0 * CORE_PERIOD);
    verify(`SDRAM_A.test_running === 1'b1, "channel A test_running high after the start in the first cycle");
    deadline = $realtime + 1.0e6;
    while (`SDRAM_A.test_running !== 1'b0 && $realtime < deadline) #1000;
    verify(`SDRAM_A.test_running === 1'b0 && `SDRAM_A.test_result == 2'd2,
           $sformatf("test started in the first cycle after the reset ended with test_result %0d, expected 2",
                     `SDRAM_A.test_result));
    verify(sdram_a.error_count() <= sdram_a.violation_count("setup") + sdram_a.violation_count("hold") &&
           sdram_a.violation_count("setup") + sdram_a.violation_count("hold") <= 1,
           $sformatf("SDRAM A model counts %0d errors after the test in the first cycle (%0d setup, %0d hold)",
                     sdram_a.error_count(), sdram_a.violation_count("setup"), sdram_a.violation_count("hold")));

    // what the host sees after the reset
    step = "after the core reset";
    read_register(REG_FAILURE, word);
    verify(word[0] && word[5:1] == 0, $sformatf("FAILURE %08h after the core lock loss, expected bit 0", word));
    read_sdram_test(0, value);
    note($sformatf("SDRAM test A after the test in the first cycle: %s", describe_sdram_test(value)));
    command(CMD_SDRAM_TEST_A, status);
    check(status == STATUS_DONE, $sformatf("SDRAM_TEST_A after the reset answered status %0d", status));
    wait_sdram_test(0, 1.0e6, value);
    check_sdram_passed(0, value, "started by the host after the reset");
    verify(selects_in_reset == 0, $sformatf("SDRAM chip select low during the core reset %0d times",
                                            selects_in_reset));
    check_resets_alone(DOMAIN_CORE);

    // a stripe exposes whole
    failures_before = failures;
    open_from_file();
    receive_whole(stripe_a, stripe_b, stripe_number, buffer);
    check_clean_links(stripe_a.size(), stripe_b.size());
    check_buffer(0, buffer, stripe_lines);
    check_buffer(1, buffer, stripe_lines);
    expose_and_compare(stripe_number, stripe_lines);
    verify(failures == failures_before, "stripe after the cut test received and exposed whole against bitmap.hex");
    allow_select_setup();
  endtask

  // mod_pattern: each link test pattern on every pair, the refusals, then a stripe
  task automatic case_mod_pattern();
    string names [3] = '{"PRBS-7", "PRBS-31", "alignment"};
    logic [31:0] value;
    logic [31:0] stop_tag;
    int buffer;
    int rises;
    int lines;
    int status;
    int failures_before;
    longint fewest;
    realtime deadline;
    realtime stop_end;
    frame_t reply;
    engine_state_t state;
    start_case();

    // no pattern with a stripe armed
    step = "pattern with a stripe armed";
    make_stripe(100, 20);
    open_stripe(100, 20);
    receive_whole(copy_a, copy_b, 100, buffer);
    arm_stripe(100, buffer);
    expect_refused(CMD_PATTERN_START, REFUSE_BUSY, "PATTERN_START with a stripe ARMED");
    read_register(REG_MOD_PATTERN, value);
    verify(!value[8], $sformatf("MOD_PATTERN %08h after the refused start, expected bit 8 clear", value));
    modulator.compare_enable = 0;
    expose(20, modulator.lines, 1000.0, 1000.0 + CORE_PERIOD);

    // a stripe complete before the patterns
    open_stripe(stripe_number, stripe_lines);
    receive_whole(stripe_a, stripe_b, stripe_number, buffer);
    rises = shutter_rises.size();
    lines = modulator.lines;

    for (int select = 0; select < 3; select++) begin
      step = names[select];
      write_register(REG_MOD_PATTERN, select);
      read_register(REG_MOD_PATTERN, value);
      check(value == select, $sformatf("MOD_PATTERN reads %08h after writing %0d", value, select));
      modulator.check_pattern(select + 1);
      command(CMD_PATTERN_START, status);
      verify(status == STATUS_DONE, $sformatf("PATTERN_START of %s answered status %0d", names[select], status));
      read_register(REG_MOD_PATTERN, value);
      verify(value[8] && value[1:0] == select, $sformatf("MOD_PATTERN %08h while %s runs, expected bit 8 and select %0d",
                                                         value, names[select], select));

      // refusals and a trigger while the first pattern runs
      if (select == 0) begin
        expect_refused(CMD_ARM, REFUSE_PATTERN, "ARM of a COMPLETE stripe while a pattern runs");
        expect_refused(CMD_PATTERN_START, REFUSE_PATTERN, "second PATTERN_START");
        trigger.fire(1000.0);
        #20000;
        read_state(state);
        verify(holding_buffer(state, stripe_number, ST_COMPLETE) >= 0,
               $sformatf("stripe after the refused ARM and a trigger: %s, expected COMPLETE", describe(state)));
      end

      // at least 20,000 bits a pair, which is 10,000 edge cycles
      deadline = $realtime + 500000.0;
      do begin
        #1000;
        fewest = modulator.pattern_bits[0];
        for (int pair = 1; pair < 5; pair++)
          if (modulator.pattern_bits[pair] < fewest) fewest = modulator.pattern_bits[pair];
      end while (fewest < 20000 && $realtime < deadline);

      // Take the counts as the stop leaves the host, then let the receiver skip the tail of the pattern.
      post(0, TYPE_WRITE, REG_COMMAND, 1, one_word(CMD_PATTERN_STOP), stop_tag);
      wait_frame_end(0, phy_last_id(0), 100000.0, stop_end);
      modulator.pattern_report();
      for (int pair = 0; pair < 5; pair++)
        verify(modulator.pattern_bits[pair] >= 20000 && modulator.pattern_errors[pair] == 0 &&
               modulator.seed_errors[pair] == 0 && modulator.relocks[pair] == 0,
               $sformatf("%s pair %0d: %0d bits checked, %0d errors, %0d seed errors, %0d relocks", names[select],
                         pair, modulator.pattern_bits[pair], modulator.pattern_errors[pair],
                         modulator.seed_errors[pair], modulator.relocks[pair]));
      modulator.check_pattern(0);
      take_reply(0, stop_tag, TYPE_WRITE, REG_COMMAND, 1, reply);
      verify(reply.status == STATUS_DONE, $sformatf("PATTERN_STOP answered status %0d", reply.status));
      read_register(REG_MOD_PATTERN, value);
      verify(!value[8], $sformatf("MOD_PATTERN %08h after PATTERN_STOP, expected bit 8 clear", value));
      verify(shutter_rises.size() == rises && mod_shutter === 1'b0,
             $sformatf("shutter rose %0d times during %s", shutter_rises.size() - rises, names[select]));
    end
    verify(modulator.lines == lines, $sformatf("%0d lines seen during the patterns", modulator.lines - lines));

    // the stripe exposes whole after the stop
    step = "stripe after the patterns";
    failures_before = failures;
    expose_and_compare(stripe_number, stripe_lines);
    verify(failures == failures_before, "stripe after PATTERN_STOP exposed whole against bitmap.hex");
  endtask

  // Post RX_DELAY writes back to back on the other link, four at most unanswered, and check every answer
  task automatic move_delay(input int port, input logic [31:0] action, input int count);
    logic [31:0] tags [$];
    logic [31:0] tag;
    frame_t reply;
    int link;
    int refused;
    link = 1 - port;
    refused = 0;
    for (int index = 0; index < count || tags.size() > 0; index++) begin
      if (index < count) begin
        post(link, TYPE_WRITE, rx_delay_register(port), 1, one_word(action), tag);
        tags.push_back(tag);
      end
      if (tags.size() >= 4 || index >= count) begin
        take_reply(link, tags.pop_front(), TYPE_WRITE, rx_delay_register(port), 1, reply);
        if (reply.status != STATUS_DONE) refused++;
      end
    end
    check(refused == 0, $sformatf("%0d of %0d writes of %0d to RX_DELAY_%s answered a status", refused, count, action,
                                  link_name(port)));
  endtask

  // Position and end flag in the register and in the five cells of a port
  task automatic expect_delay(input int port, input int position, input bit at_end, input string when);
    logic [31:0] value;
    int lowest;
    int highest;
    read_rx_delay(port, value, 1 - port);
    // The guard's armed bit depends on the frames of the case, so only the return flag is checked here.
    verify(delay_position(value) == position && value[DELAY_AT_END] == at_end && !value[DELAY_BUSY] &&
           !value[DELAY_RETURNED] && value[DELAY_CFLAG] == at_end && value[31:13] == 0,
           $sformatf("RX_DELAY_%s %s reads %08h (position %0d, end %0d, busy %0d), expected position %0d, end %0d",
                     link_name(port), when, value, delay_position(value), value[DELAY_AT_END], value[DELAY_BUSY],
                     position, at_end));
    lowest = delay_taps[port][0];
    highest = lowest;
    for (int pin = 1; pin < 5; pin++) begin
      if (delay_taps[port][pin] < lowest) lowest = delay_taps[port][pin];
      if (delay_taps[port][pin] > highest) highest = delay_taps[port][pin];
    end
    check(lowest == highest && lowest == 39 + position,
          $sformatf("DELAYF cells of port %s %s hold %0d to %0d taps, expected %0d", link_name(port), when, lowest,
                    highest, 39 + position));
  endtask

  // Steps, reloads and both ends of one port's delay, over the other link
  task automatic delay_range(input int port);
    expect_delay(port, 0, 0, "after reset");
    move_delay(port, DELAY_LATER, 1);
    expect_delay(port, 1, 0, "after one step later");
    move_delay(port, DELAY_EARLIER, 2);
    expect_delay(port, -1, 0, "after two steps earlier");
    move_delay(port, DELAY_RELOAD, 1);
    expect_delay(port, 0, 0, "after a reload");

    // a write of several bits acts on the lowest
    move_delay(port, DELAY_EARLIER | DELAY_RELOAD, 1);
    expect_delay(port, -1, 0, "after a write of 6");
    move_delay(port, DELAY_LATER | DELAY_EARLIER | DELAY_RELOAD, 1);
    expect_delay(port, 0, 0, "after a write of 7");

    // 88 steps later reach the last tap
    move_delay(port, DELAY_LATER, 87);
    expect_delay(port, 87, 0, "after 87 steps later");
    move_delay(port, DELAY_LATER, 1);
    expect_delay(port, 88, 1, "after 88 steps later");
    move_delay(port, DELAY_LATER, 1);
    expect_delay(port, 88, 1, "after a step later past the end");
    move_delay(port, DELAY_RELOAD, 1);
    expect_delay(port, 0, 0, "after a reload from the late end");

    // 39 steps earlier reach tap 0
    move_delay(port, DELAY_EARLIER, 38);
    expect_delay(port, -38, 0, "after 38 steps earlier");
    move_delay(port, DELAY_EARLIER, 1);
    expect_delay(port, -39, 1, "after 39 steps earlier");
    move_delay(port, DELAY_EARLIER, 1);
    expect_delay(port, -39, 1, "after a step earlier past the end");
    move_delay(port, DELAY_LATER, 1);
    expect_delay(port, -38, 0, "after a step back from the early end");
    move_delay(port, DELAY_RELOAD, 1);
    expect_delay(port, 0, 0, "after a reload from the early end");
  endtask

  // rx_delay: receive delay steps, ends and busy answers, then sweeps while stripe frames arrive
  task automatic case_rx_delay();
    logic [31:0] words [$];
    logic [31:0] value;
    int status;
    int buffer;
    int failures_before;
    int sweeps;
    int violations;
    start_case();
    step = "delay range";
    delay_range(0);
    delay_range(1);

    // A host write is served only after the reply to the one before has left, 12 us later, while a step is busy
    // for nine ctrl cycles. No pair of host writes can meet a step, so the case holds the controller busy.
    step = "write while busy";
    for (int port = 0; port < 2; port++) begin
      move_delay(port, DELAY_LATER, 1);
      hold_delay_busy[port] = 1;
      read_rx_delay(port, value, 1 - port);
      check(value[DELAY_BUSY], $sformatf("RX_DELAY_%s reads %08h with the controller held busy", link_name(port),
                                         value));
      write_registers(rx_delay_register(port), one_word(DELAY_LATER), status, 1 - port);
      verify(status == STATUS_BUSY, $sformatf("write of RX_DELAY_%s while busy answered status %0d, expected %0d",
                                              link_name(port), status, STATUS_BUSY));
      hold_delay_busy[port] = 0;
      expect_delay(port, 1, 0, "after the write that found it busy");
      move_delay(port, DELAY_RELOAD, 1);
    end

    // sweep each delay across its range while its link carries the half-stripe
    open_from_file();
    for (int port = 0; port < 2; port++) begin
      step = $sformatf("sweep of port %s", link_name(port));
      send_frames(port, port == 0 ? stripe_a : stripe_b, 0, (port == 0 ? stripe_a.size() : stripe_b.size()) - 1);
      sweeps = 0;
      while (feeding[port] != 0 || pending(port) != 0) begin
        move_delay(port, DELAY_LATER, 88);
        move_delay(port, DELAY_RELOAD, 1);
        move_delay(port, DELAY_EARLIER, 39);
        move_delay(port, DELAY_RELOAD, 1);
        sweeps++;
      end
      expect_delay(port, 0, 0, "after the sweeps");
      read_link(port, words, 1 - port);
      dump_link(port, words);
      note($sformatf("port %s swept %0d times while %0d frames arrived, %0d dropped with a bad FCS", link_name(port),
                     sweeps, port == 0 ? stripe_a.size() : stripe_b.size(), words[LINK_DROP_FCS]));
    end

    // only whole frames reached SDRAM
    step = "after the sweeps";
    wait_sent(4.0 * 12300.0 * (stripe_a.size() + 10));
    resend_until_complete(stripe_a, stripe_b, stripe_number, buffer);
    check_conservation(0);
    check_conservation(1);
    failures_before = failures;
    check_buffer(0, buffer, stripe_lines);
    check_buffer(1, buffer, stripe_lines);
    verify(failures == failures_before, "SDRAM holds the source words of every frame accepted while the delays moved");
    expose_and_compare(stripe_number, stripe_lines);
    violations = 0;
    for (int port = 0; port < 2; port++)
      for (int pin = 0; pin < 5; pin++) violations += delay_violations[port][pin];
    verify(violations == 0, $sformatf("DELAYF control timing violated %0d times", violations));
  endtask

  // Return guard length in ns at the 60 MHz ctrl clock, and the slack of a return against it
  localparam real RETURN_TIME = sim_short_pkg::RX_RETURN_CYCLES * 1000.0 / 60.0;
  localparam real RETURN_SLACK = 30 * 1000.0 / 60.0;

  // Register bits and cells of one port's delay, read over the other link
  task automatic expect_guard(input int port, input int position, input bit returned, input bit armed,
                              input string when);
    logic [31:0] value;
    int lowest;
    int highest;
    read_rx_delay(port, value, 1 - port);
    verify(delay_position(value) == position && !value[DELAY_BUSY] && value[DELAY_RETURNED] == returned &&
           value[DELAY_ARMED] == armed && value[31:13] == 0,
           $sformatf("RX_DELAY_%s %s reads %08h (position %0d, busy %0d, returned %0d, armed %0d), expected position %0d, returned %0d, armed %0d",
                     link_name(port), when, value, delay_position(value), value[DELAY_BUSY], value[DELAY_RETURNED],
                     value[DELAY_ARMED], position, returned, armed));
    lowest = delay_taps[port][0];
    highest = lowest;
    for (int pin = 1; pin < 5; pin++) begin
      if (delay_taps[port][pin] < lowest) lowest = delay_taps[port][pin];
      if (delay_taps[port][pin] > highest) highest = delay_taps[port][pin];
    end
    check(lowest == highest && lowest == 39 + position,
          $sformatf("DELAYF cells of port %s %s hold %0d to %0d taps, expected %0d", link_name(port), when, lowest,
                    highest, 39 + position));
  endtask

  // Time at which a port's first cell reaches a tap count, or -1 at the deadline
  task automatic wait_taps(input int port, input int taps, input realtime deadline, output realtime reached);
    reached = -1.0;
    while (delay_taps[port][0] != taps && $realtime < deadline) #10;
    if (delay_taps[port][0] == taps) reached = $realtime;
  endtask

  // Step a port's delay later once over the other link, and take the time of the move
  task automatic step_timed(input int port, output realtime moved);
    fork
      wait_taps(port, 40, $realtime + 200000.0, moved);
      move_delay(port, DELAY_LATER, 1);
    join
    check(moved >= 0.0, $sformatf("DELAYF cells of port %s did not move to 40 taps", link_name(port)));
  endtask

  // Queue a register read on a port with one data byte flipped, so that it fails its FCS
  task automatic send_bad_frame(input int port);
    bytes_t frame;
    words_t none;
    frame = register_frame(port, TYPE_READ, next_tag++, REG_ID, 1, none);
    frame[40] ^= 8'h01;
    queue_frame(port, frame);
  endtask

  // Failed frames after a step bring the default back, and a passed frame keeps the step
  task automatic delay_return(input int port);
    logic [31:0] words [$];
    logic [31:0] value;
    realtime moved;
    realtime back;
    longint failed_before;
    step = $sformatf("return of port %s", link_name(port));
    expect_guard(port, 0, 0, 0, "before the step");

    // one step, then three frames that fail their FCS
    read_link(port, words, 1 - port);
    failed_before = words[LINK_DROP_FCS];
    step_timed(port, moved);
    expect_guard(port, 1, 0, 1, "after one step later");
    send_bad_frame(port);
    #100000;
    send_bad_frame(port);
    #100000;
    send_bad_frame(port);
    wait_taps(port, 39, moved + RETURN_TIME + 10 * RETURN_SLACK, back);
    check(back >= 0.0, $sformatf("port %s delay not back at 39 taps %0.1f us after the step", link_name(port),
                                 (RETURN_TIME + 10 * RETURN_SLACK) / 1000.0));
    if (back >= 0.0)
      verify(back - moved >= RETURN_TIME - RETURN_SLACK && back - moved <= RETURN_TIME + RETURN_SLACK,
             $sformatf("port %s delay returned %0.3f us after the step, expected %0.3f us within %0.3f us",
                       link_name(port), (back - moved) / 1000.0, RETURN_TIME / 1000.0, RETURN_SLACK / 1000.0));
    #1000;
    expect_guard(port, 0, 1, 0, "after the failed frames");
    read_link(port, words, 1 - port);
    check(words[LINK_DROP_FCS] - failed_before == 3,
          $sformatf("link %s DROP_FCS rose by %0d, 3 frames were sent with a bad FCS", link_name(port),
                    words[LINK_DROP_FCS] - failed_before));

    // a reload write clears the return flag
    move_delay(port, DELAY_RELOAD, 1);
    expect_guard(port, 0, 0, 0, "after a reload write");

    // one step, a failed frame, then a frame that passes
    step = $sformatf("no return of port %s", link_name(port));
    step_timed(port, moved);
    send_bad_frame(port);
    read_register(REG_ID, value, port);
    check(value == 32'h4C44_4931, $sformatf("ID read on port %s gives %08h", link_name(port), value));
    expect_guard(port, 1, 0, 0, "after a passed frame");
    wait_taps(port, 39, moved + RETURN_TIME + 10 * RETURN_SLACK, back);
    if (back < 0.0)
      verify(1, $sformatf("port %s delay kept %0.1f us after the step and a passed frame", link_name(port),
                          ($realtime - moved) / 1000.0));
    else
      verify(0, $sformatf("port %s delay returned %0.3f us after the step and a passed frame", link_name(port),
                          (back - moved) / 1000.0));
    expect_guard(port, 1, 0, 0, "after the wait");
    move_delay(port, DELAY_RELOAD, 1);
    expect_guard(port, 0, 0, 0, "after the last reload");
  endtask

  // rx_delay_return: the return guard of each port, driven over the other link
  task automatic case_rx_delay_return();
    int violations;
    start_case(1, 0);
    note($sformatf("return guard of %0d ctrl cycles, %0.3f us", sim_short_pkg::RX_RETURN_CYCLES, RETURN_TIME / 1000.0));
    delay_return(0);
    delay_return(1);
    violations = 0;
    for (int port = 0; port < 2; port++)
      for (int pin = 0; pin < 5; pin++) violations += delay_violations[port][pin];
    verify(violations == 0, $sformatf("DELAYF control timing violated %0d times", violations));
  endtask
