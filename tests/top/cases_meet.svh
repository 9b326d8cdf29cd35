// Cases where requests meet

  // Collect the registers that reg_config.hex writes
  logic [31:0] written [int];

  task automatic load_written();
    int address;
    int count;
    foreach (reg_config[index]) begin
      address = int'(get32(reg_config[index], PAYLOAD + 12));
      count = {reg_config[index][PAYLOAD + 16], reg_config[index][PAYLOAD + 17]};
      for (int word = 0; word < count; word++)
        written[address + word] = get32(reg_config[index], DATA_START + 4 * word);
    end
  endtask

  function automatic words_t one_word(input logic [31:0] value);
    words_t data;
    data = new [1];
    data[0] = value;
    return data;
  endfunction

  function automatic bit same_words(input logic [31:0] words [$], input words_t data);
    if (words.size() != data.size()) return 0;
    foreach (data[index]) if (words[index] !== data[index]) return 0;
    return 1;
  endfunction

  // Queue a register frame without waiting for its reply
  task automatic post(input int link, input byte unsigned kind, input logic [15:0] address, input int count,
                      input words_t data, output logic [31:0] tag);
    tag = next_tag++;
    queue_frame(link, register_frame(link, kind, tag, address, count, data));
  endtask

  // Take the reply to a queued frame and check its header
  task automatic take_reply(input int link, input logic [31:0] tag, input byte unsigned kind,
                            input logic [15:0] address, input int count, output frame_t reply);
    bit ok;
    int words;
    await_reply(link, tag, reply_timeout, reply, ok);
    if (!ok) abort($sformatf("no reply to tag %0d on port %s during '%s'", tag, link_name(link), step));
    words = kind == TYPE_READ ? count : 0;
    check(reply.address == 32'(address) && reply.count == words && reply.valid_bytes == 4 * words &&
          reply.words.size() == words,
          $sformatf("port %s reply to tag %0d gives address %04h, count %0d, %0d valid bytes, expected %04h, %0d, %0d",
                    link_name(link), tag, reply.address, reply.count, reply.valid_bytes, address, words, 4 * words));
  endtask

  task automatic ask(input int link, input byte unsigned kind, input logic [15:0] address, input int count,
                     input words_t data, output frame_t reply);
    logic [31:0] tag;
    post(link, kind, address, count, data, tag);
    take_reply(link, tag, kind, address, count, reply);
  endtask

  // Wait until both PHYs have sent everything queued, without a tail
  task automatic wait_queues_empty(input real timeout);
    realtime deadline;
    deadline = $realtime + timeout;
    while ((feeding[0] != 0 || feeding[1] != 0 || pending(0) != 0 || pending(1) != 0) && $realtime < deadline)
      #1000;
    if (feeding[0] != 0 || feeding[1] != 0 || pending(0) != 0 || pending(1) != 0)
      abort($sformatf("frames still queued after %0.1f us", timeout / 1000.0));
  endtask

  // Make STRIPE_NUMBER to STRIPE_Y0 for each round and port
  function automatic words_t stripe_values(input int round, input int link);
    words_t data;
    data = new [4];
    data[0] = 32'hA500_0000 | 32'(round << 8) | 32'(link);
    data[1] = 32'(1000 + 10 * round + link);
    data[2] = 32'(20'h10000 + 16 * round + link);
    data[3] = 32'(20'h20000 + 16 * round + link);
    return data;
  endfunction

  // Wait out the status hold-off, so that no status frame delays a reply
  task automatic wait_status_quiet();
    realtime last;
    forever begin
      last = 0.0;
      for (int link = 0; link < 2; link++)
        if (status_frames[link].size() > 0 && status_frames[link][status_frames[link].size() - 1].received > last)
          last = status_frames[link][status_frames[link].size() - 1].received;
      if ($realtime > last + 1.2e6) break;
      #20000;
    end
  endtask

  // meet_both_links_write: both ports write STRIPE_NUMBER to STRIPE_Y0 in one window
  task automatic case_meet_both_links_write();
    words_t none;
    words_t data [2];
    logic [31:0] tags [2];
    logic [31:0] read_tag;
    frame_t answers [2];
    frame_t long_reply;
    logic [31:0] words [$];
    int status;
    int first;
    int kept;
    int busy;
    int sent;
    int statuses;
    start_case(1, 0);
    for (int round = 0; round < 4; round++) begin

      // Rounds 0 and 1 keep the register unit busy with a long read, so that both writes wait together.
      busy = round < 2 ? round : -1;
      if (busy < 0) wait_status_quiet();
      step = $sformatf("round %0d", round);
      data[0] = stripe_values(round, 0);
      data[1] = stripe_values(round, 1);
      statuses = status_frames[0].size() + status_frames[1].size();
      if (busy >= 0) begin
        sent = busy == 0 ? phy_a.frames_sent : phy_b.frames_sent;
        post(busy, TYPE_READ, 16'h1000, 367, none, read_tag);
        post(busy, TYPE_WRITE, REG_STRIPE_NUMBER, 4, data[busy], tags[busy]);
        wait_frames_sent(busy, sent + 1, 100000.0);
        post(1 - busy, TYPE_WRITE, REG_STRIPE_NUMBER, 4, data[1 - busy], tags[1 - busy]);
        take_reply(busy, read_tag, TYPE_READ, 16'h1000, 367, long_reply);
        check(long_reply.status == STATUS_DONE, $sformatf("long read answered status %0d", long_reply.status));
      end else begin
        post(0, TYPE_WRITE, REG_STRIPE_NUMBER, 4, data[0], tags[0]);
        post(1, TYPE_WRITE, REG_STRIPE_NUMBER, 4, data[1], tags[1]);
      end
      for (int link = 0; link < 2; link++) begin
        take_reply(link, tags[link], TYPE_WRITE, REG_STRIPE_NUMBER, 4, answers[link]);
        check(answers[link].status == STATUS_DONE, $sformatf("round %0d: port %s write answered status %0d", round,
                                                             link_name(link), answers[link].status));
      end
      read_registers(REG_STRIPE_NUMBER, 4, words, status, round % 2);
      check(status == STATUS_DONE, $sformatf("read back answered status %0d", status));
      kept = same_words(words, data[0]) ? 0 : same_words(words, data[1]) ? 1 : -1;
      check(kept >= 0, $sformatf("round %0d: STRIPE_NUMBER to STRIPE_Y0 read %08h %08h %08h %08h, neither frame whole",
                                 round, words[0], words[1], words[2], words[3]));
      if (busy >= 0) begin
        note($sformatf("round %0d: port %s held the unit, port %s's values stayed", round, link_name(busy),
                       kept >= 0 ? link_name(kept) : "neither"));
        check(kept == busy, $sformatf("round %0d: port %s was served last, so port %s should go first and port %s's values stay",
                                      round, link_name(busy), link_name(1 - busy), link_name(busy)));
      end else begin
        first = answers[0].received < answers[1].received ? 0 : 1;
        note($sformatf("round %0d: port %s answered %0.3f us before port %s, port %s's values stayed", round,
                       link_name(first), (answers[1 - first].received - answers[first].received) / 1000.0,
                       link_name(1 - first), kept >= 0 ? link_name(kept) : "neither"));
        check(status_frames[0].size() + status_frames[1].size() == statuses,
              $sformatf("round %0d: a status frame came between the replies, so their order shows nothing", round));
        check(kept == 1 - first, $sformatf("round %0d: port %s was served first, so port %s's values should stay", round,
                                           link_name(first), link_name(1 - first)));
      end
    end
  endtask

  // Tell whether a status block shows the fit running
  function automatic bit fit_running_in(input logic [31:0] block [$]);
    return block.size() == 13 && block[0][STATE_FIT_RUNNING] && block[9][1:0] == 2'd1;
  endfunction

  typedef struct {
    byte unsigned kind;
    logic [15:0] address;
    int count;
    logic [31:0] value;
  } request_t;

  function automatic request_t request(input byte unsigned kind, input logic [15:0] address, input int count,
                                       input logic [31:0] value = 0);
    request_t item;
    item.kind = kind;
    item.address = address;
    item.count = count;
    item.value = value;
    return item;
  endfunction

  // meet_read_in_fit: reads and refused writes on both ports while the fitter runs
  task automatic case_meet_read_in_fit();
    request_t plan [2][$];
    frame_t answers [2][$];
    logic [31:0] tags [2][$];
    logic [31:0] words [$];
    logic [31:0] value;
    words_t data;
    int status;
    int sent;
    int served;
    start_case(1, 0);
    load_written();
    step = "configure";
    send_phase("reg_config.hex", reg_config, words, status);
    check(status == STATUS_DONE, $sformatf("configuration answered status %0d", status));

    // Start the fit on port A and read around it on both ports
    plan[0] = {request(TYPE_WRITE, REG_COMMAND, 1, CMD_FIT_START), request(TYPE_READ, REG_STATE, 13),
               request(TYPE_READ, 16'h2000, 8), request(TYPE_READ, REG_STATE, 13),
               request(TYPE_WRITE, 16'h0014, 1, written[16'h0014] + 2), request(TYPE_READ, REG_STATE, 13),
               request(TYPE_WRITE, 16'h1000, 1, written[16'h1000] + 1), request(TYPE_READ, REG_STATE, 13)};
    plan[1] = {request(TYPE_READ, REG_STATE, 13), request(TYPE_READ, 16'h0010, 12),
               request(TYPE_READ, REG_STATE, 13), request(TYPE_READ, 16'h1000, 256),
               request(TYPE_READ, REG_STATE, 13), request(TYPE_READ, REG_LINK_A, LINK_WORDS),
               request(TYPE_READ, REG_STATE, 13)};
    step = "requests during the fit";
    sent = phy_a.frames_sent;
    for (int link = 0; link < 2; link++) begin

      // Start port B once FIT_START is on the wire, so that its first status read already sees the fit.
      if (link == 1) wait_frames_sent(0, sent + 1, 100000.0);
      foreach (plan[link][index]) begin
        logic [31:0] tag;
        if (plan[link][index].kind == TYPE_WRITE) data = one_word(plan[link][index].value);
        else data = new [0];
        post(link, plan[link][index].kind, plan[link][index].address, plan[link][index].count, data, tag);
        tags[link].push_back(tag);
      end
    end
    for (int link = 0; link < 2; link++)
      foreach (plan[link][index]) begin
        frame_t reply;
        take_reply(link, tags[link][index], plan[link][index].kind, plan[link][index].address,
                   plan[link][index].count, reply);
        answers[link].push_back(reply);
      end
    check(answers[0][0].status == STATUS_DONE, $sformatf("FIT_START answered status %0d", answers[0][0].status));

    // Judge the requests bracketed by the fit
    served = 0;
    for (int link = 0; link < 2; link++)
      for (int index = 1; index + 1 < plan[link].size(); index++) begin
        frame_t reply;
        if (plan[link][index].address == REG_STATE) continue;
        reply = answers[link][index];
        if (!(fit_running_in(answers[link][index - 1].words) && fit_running_in(answers[link][index + 1].words))) begin
          note($sformatf("port %s request %0d at %04h not bracketed by the fit", link_name(link), index,
                         plan[link][index].address));
          continue;
        end
        served++;
        if (plan[link][index].kind == TYPE_WRITE) begin
          check(reply.status == STATUS_BUSY, $sformatf("write of %04h during the fit answered status %0d",
                                                       plan[link][index].address, reply.status));
        end else if (plan[link][index].address == 16'h2000) begin
          check(reply.status == STATUS_BUSY, $sformatf("coefficient read during the fit answered status %0d",
                                                       reply.status));
          foreach (reply.words[word])
            check(reply.words[word] == 0, $sformatf("coefficient word %0d reads %08h during the fit", word,
                                                    reply.words[word]));
        end else begin
          check(reply.status == STATUS_DONE, $sformatf("read of %04h during the fit answered status %0d",
                                                       plan[link][index].address, reply.status));
          if (plan[link][index].address != REG_LINK_A)
            foreach (reply.words[word])
              check(reply.words[word] === written[plan[link][index].address + word],
                    $sformatf("%04h reads %08h during the fit, %08h was written", plan[link][index].address + word,
                              reply.words[word], written[plan[link][index].address + word]));
          else
            check(reply.words[LINK_DROP_FCS] == 0 && reply.words[LINK_PHY_STATUS][16],
                  $sformatf("link A registers during the fit: DROP_FCS %0d, PHY_STATUS %05h",
                            reply.words[LINK_DROP_FCS], reply.words[LINK_PHY_STATUS]));
        end
      end
    note($sformatf("%0d requests served while the fit ran", served));
    check(served == 6, $sformatf("only %0d of 6 requests were served while the fit ran", served));

    // Check the fit and the refused writes
    finish_fit();
    read_register(16'h0014, value);
    check(value == written[16'h0014], $sformatf("PITCH_X %0d after the refused write, %0d before", value,
                                                written[16'h0014]));
    read_register(16'h1000, value);
    check(value == written[16'h1000], $sformatf("fiducial 0 xm %08h after the refused write, %08h before", value,
                                                written[16'h1000]));
    read_register(REG_STATE, value);
    check(value[STATE_FIT_ACCEPTED] && !value[STATE_FIT_RUNNING], $sformatf("STATE %08h after the fit", value));
  endtask

  // Expect FIT_START refused with reason 5
  task automatic expect_fit_refused(input string where, input int buffer, input int wanted, input int link = 0);
    int status;
    logic [31:0] words [$];
    command(CMD_CLEAR_EVENTS, status, link);
    command(CMD_FIT_START, status, link);
    check(status == STATUS_REFUSED, $sformatf("FIT_START %s answered status %0d", where, status));
    read_registers(REG_STATE, 1, words, status, link);
    check(buffer_state(words[0], buffer) == wanted && !words[0][STATE_FIT_RUNNING] && words[0][STATE_FIT_ACCEPTED],
          $sformatf("STATE %08h after FIT_START %s, expected buffer %0d %s, fit accepted and not running", words[0],
                    where, buffer, state_name(wanted)));
    read_registers(REG_EVENT, 2, words, status, link);
    check(words[0][EVENT_REFUSED] && words[1] == 5, $sformatf("EVENT %08h REFUSE %0d after FIT_START %s", words[0],
                                                              words[1], where));
    read_registers(REG_FIT_STATUS, 1, words, status, link);
    check(words[0] == parameter_value("fit_status"), $sformatf("FIT_STATUS %08h after FIT_START %s", words[0], where));
    note($sformatf("FIT_START %s refused", where));
  endtask

  function automatic void check_readback(input string where, input logic [31:0] words [$]);
    check(words.size() == readback_words.size(), $sformatf("readback %s returned %0d words", where, words.size()));
    for (int index = 0; index < words.size() && index < readback_words.size(); index++)
      check(words[index] === readback_words[index], $sformatf("readback %s word %0d is %08h, expected %08h", where,
                                                              index, words[index], readback_words[index]));
  endfunction

  // Expose the stripe while another process runs
  int exposure_first;
  int exposure_rises;
  int exposure_mismatched;

  task automatic begin_exposure();
    modulator.load_expected({case_dir, "/bitmap.hex"});
    modulator.compare_enable = 1;
    exposure_mismatched = modulator.mismatched_lines;
    exposure_first = modulator.lines;
    exposure_rises = shutter_rises.size();
  endtask

  task automatic end_exposure(input logic [31:0] number);
    logic [31:0] value;
    check(modulator.mismatched_lines == exposure_mismatched,
          $sformatf("%0d lines of stripe %0d differ from bitmap.hex, last at stripe line %0d column %0d",
                    modulator.mismatched_lines - exposure_mismatched, number,
                    modulator.last_mismatch_line - exposure_first, modulator.last_mismatch_column));
    check_shutter(exposure_first, stripe_lines, exposure_rises);
    read_register(REG_EXPOSE_LINE, value);
    check(value == stripe_lines, $sformatf("EXPOSE_LINE %0d after the stripe, expected %0d", value, stripe_lines));
  endtask

  task automatic wait_lines(input int count);
    while (modulator.lines < exposure_first + count) #1000;
  endtask

  // meet_fit_in_exposure: FIT_START in PRIMING, ARMED and EXPOSING is refused, afterwards it runs
  task automatic case_meet_fit_in_exposure();
    int buffer;
    int status;
    words_t none;
    frame_t reply [4];
    logic [31:0] tags [4];
    logic [31:0] words [$];
    start_case();
    open_from_file();
    receive_whole(stripe_a, stripe_b, stripe_number, buffer);
    begin_exposure();

    // Queue FIT_START behind ARM to land in PRIMING
    step = "fit start in priming";
    command(CMD_CLEAR_EVENTS, status);
    post(0, TYPE_WRITE, REG_COMMAND, 1, one_word(CMD_ARM), tags[0]);
    post(0, TYPE_WRITE, REG_COMMAND, 1, one_word(CMD_FIT_START), tags[1]);
    post(0, TYPE_READ, REG_STATE, 1, none, tags[2]);
    post(0, TYPE_READ, REG_EVENT, 2, none, tags[3]);
    take_reply(0, tags[0], TYPE_WRITE, REG_COMMAND, 1, reply[0]);
    take_reply(0, tags[1], TYPE_WRITE, REG_COMMAND, 1, reply[1]);
    take_reply(0, tags[2], TYPE_READ, REG_STATE, 1, reply[2]);
    take_reply(0, tags[3], TYPE_READ, REG_EVENT, 2, reply[3]);
    check(reply[0].status == STATUS_DONE, $sformatf("ARM answered status %0d", reply[0].status));
    check(reply[1].status == STATUS_REFUSED, $sformatf("FIT_START during priming answered status %0d",
                                                       reply[1].status));
    check(buffer_state(reply[2].words[0], buffer) == ST_PRIMING && !reply[2].words[0][STATE_FIT_RUNNING],
          $sformatf("STATE %08h right after FIT_START, expected buffer %0d PRIMING and no fit", reply[2].words[0],
                    buffer));
    check(reply[3].words[0][EVENT_REFUSED] && reply[3].words[1] == 5,
          $sformatf("EVENT %08h REFUSE %0d after FIT_START during priming", reply[3].words[0], reply[3].words[1]));

    step = "fit start while armed";
    wait_stripe(stripe_number, ST_ARMED, 2.0e6, buffer);
    expect_fit_refused("while ARMED", buffer, ST_ARMED);

    step = "fit start while exposing";
    fork
      expose(stripe_lines, exposure_first, 1000.0, 1000.0 + CORE_PERIOD);
      begin
        wait_lines(30);
        expect_fit_refused("while EXPOSING", buffer, ST_EXPOSING);
        send_phase("reg_readback.hex", reg_readback, words, status);
        check(status == STATUS_DONE, $sformatf("readback while exposing answered status %0d", status));
        check_readback("while exposing", words);
        check(modulator.lines < exposure_first + stripe_lines, "the stripe ended before the refused FIT_START");
      end
    join
    end_exposure(stripe_number);

    // Fit again after the stripe
    step = "fit after the stripe";
    command(CMD_FIT_START, status);
    check(status == STATUS_DONE, $sformatf("FIT_START after the stripe answered status %0d", status));
    finish_fit();
  endtask

  // meet_coef_fit: ARM and FIT_START meet, then the host reads the store while the lanes use it
  task automatic case_meet_coef_fit();
    int buffer;
    int status;
    int reads;
    int refusals;
    frame_t arm_reply;
    frame_t fit_reply;
    logic [31:0] arm_tag;
    logic [31:0] fit_tag;
    logic [31:0] value;
    logic [31:0] words [$];
    start_case();
    open_from_file();
    receive_whole(stripe_a, stripe_b, stripe_number, buffer);
    begin_exposure();

    step = "arm meets fit start";
    post(0, TYPE_WRITE, REG_COMMAND, 1, one_word(CMD_ARM), arm_tag);
    post(1, TYPE_WRITE, REG_COMMAND, 1, one_word(CMD_FIT_START), fit_tag);
    take_reply(0, arm_tag, TYPE_WRITE, REG_COMMAND, 1, arm_reply);
    take_reply(1, fit_tag, TYPE_WRITE, REG_COMMAND, 1, fit_reply);
    read_register(REG_REFUSE, value);
    note($sformatf("ARM answered %0d, FIT_START answered %0d, REFUSE %0d", arm_reply.status, fit_reply.status, value));
    if (fit_reply.status == STATUS_DONE) begin
      check(arm_reply.status == STATUS_REFUSED && value == 7, "FIT_START went first, so ARM must be refused with reason 7");
      finish_fit();
      arm_stripe(stripe_number, buffer);
    end else begin
      check(arm_reply.status == STATUS_DONE && fit_reply.status == STATUS_REFUSED && value == 5,
            "ARM went first, so FIT_START must be refused with reason 5");
      wait_stripe(stripe_number, ST_ARMED, 2.0e6, buffer);
    end

    // Read the store and ask for fits during the stripe
    step = "store reads while exposing";
    reads = 0;
    refusals = 0;
    fork
      expose(stripe_lines, exposure_first, 1000.0, 1000.0 + CORE_PERIOD);
      begin
        wait_lines(1);
        while (modulator.lines < exposure_first + stripe_lines - 40) begin
          send_phase("reg_readback.hex", reg_readback, words, status);
          check(status == STATUS_DONE, $sformatf("readback while exposing answered status %0d", status));
          check_readback("while exposing", words);
          reads++;
        end
      end
      begin
        wait_lines(1);
        while (modulator.lines < exposure_first + stripe_lines - 40) begin
          command(CMD_FIT_START, status, 1);
          check(status == STATUS_REFUSED, $sformatf("FIT_START while exposing answered status %0d", status));
          refusals++;
        end
      end
    join
    note($sformatf("%0d store readbacks and %0d refused fits during the stripe", reads, refusals));
    check(reads > 0 && refusals > 0, "no store read or fit request met the stripe");
    end_exposure(stripe_number);
    read_register(REG_FIT_STATUS, value);
    check(value == parameter_value("fit_status"), $sformatf("FIT_STATUS %08h after the stripe", value));
  endtask

  // meet_trigger_in_arming: triggers before ARMED are reported and start nothing
  task automatic case_meet_trigger_in_arming();
    int buffer;
    int status;
    int lines;
    longint reads;
    logic [31:0] count;
    logic [31:0] value;
    engine_state_t state;
    start_case();
    open_from_file();
    receive_whole(stripe_a, stripe_b, stripe_number, buffer);
    command(CMD_CLEAR_EVENTS, status);
    read_register(REG_TRIGGER_COUNT, count);
    lines = modulator.lines;
    reads = sdram_a.reads;
    command(CMD_ARM, status);
    check(status == STATUS_DONE, $sformatf("ARM answered status %0d", status));

    // Trigger during and after the priming reads
    step = "trigger in priming";
    while (sdram_a.reads < reads + 20 * 68) #100;
    trigger.fire(0.0);
    step = "trigger after the priming reads";
    while (sdram_a.reads < reads + 65 * 68) #100;
    #(60 * CORE_PERIOD);
    trigger.fire(0.0);
    wait_stripe(stripe_number, ST_ARMED, 2.0e6, buffer);
    #(20 * 256 * CORE_PERIOD);
    check(modulator.lines == lines, $sformatf("%0d lines sent after triggers before ARMED", modulator.lines - lines));
    read_state(state);
    check(holding_buffer(state, stripe_number, ST_ARMED) >= 0 && state.events[EVENT_EARLY_TRIGGER],
          $sformatf("after two early triggers: %s", describe(state)));
    read_register(REG_TRIGGER_COUNT, value);
    check(value == count + 2, $sformatf("TRIGGER_COUNT %0d after two triggers, %0d before", value, count));

    // Expose with a trigger during the stripe
    step = "expose";
    command(CMD_CLEAR_EVENTS, status);
    begin_exposure();
    fork
      expose(stripe_lines, exposure_first, 1000.0, 1000.0 + CORE_PERIOD);
      begin
        wait_lines(30);
        trigger.fire(0.0);
      end
    join
    end_exposure(stripe_number);
    read_state(state);
    check(state.events[5] && !state.events[EVENT_EARLY_TRIGGER],
          $sformatf("EVENT %08h after a trigger while exposing, expected bit 5 only of the trigger bits", state.events));
    read_register(REG_TRIGGER_COUNT, value);
    check(value == count + 4, $sformatf("TRIGGER_COUNT %0d after four triggers, %0d before", value, count));
  endtask

  // Check link counters after clean stripes
  task automatic check_link_clean(input int link, input int accepted, input int frames);
    longint expected [LINK_WORDS];
    no_check(expected);
    expected[LINK_RESUME] = seq_start[link] + frames;
    expected[LINK_EXPECT] = expected[LINK_RESUME];
    expected[LINK_ACCEPTED] = accepted;
    for (int index = LINK_DROP_FCS; index <= LINK_STRIPE_LOST; index++)
      if (index != LINK_DROP_UNQUAL) expected[index] = 0;
    expected[LINK_MAX_AHEAD] = 0;
    check_link(link, expected);
  endtask

  // meet_sdram_read_write: the next stripe arrives at full rate while the lanes read this one
  task automatic case_meet_sdram_read_write();
    int buffer;
    int other;
    longint met [2];
    longint early [2];
    logic [31:0] value;
    start_case();
    open_from_file();
    receive_whole(stripe_a, stripe_b, stripe_number, buffer);
    begin_exposure();
    arm_stripe(stripe_number, buffer);
    make_stripe(stripe_number + 1, stripe_lines);
    open_stripe(stripe_number + 1, stripe_lines);
    step = "expose while receiving";
    met = heads_met;
    early = writes_before_reads;
    fork
      expose(stripe_lines, exposure_first, 1000.0, 1000.0 + CORE_PERIOD);
      begin
        wait_lines(1);
        send_frames(0, copy_a, 0, copy_a.size() - 1);
        send_frames(1, copy_b, 0, copy_b.size() - 1);
      end
    join
    for (int channel = 0; channel < 2; channel++) begin
      note($sformatf("channel %s: read and write due together in %0d cycles, write taken first in %0d",
                     link_name(channel), heads_met[channel] - met[channel],
                     writes_before_reads[channel] - early[channel]));
      check(heads_met[channel] > met[channel], $sformatf("channel %s never had a read and a write due together",
                                                         link_name(channel)));
      check(writes_before_reads[channel] == early[channel],
            $sformatf("channel %s issued a write before a due read in %0d cycles", link_name(channel),
                      writes_before_reads[channel] - early[channel]));
    end
    end_exposure(stripe_number);
    read_register(REG_FAILURE, value);
    check(value == 0, $sformatf("FAILURE %08h after the stripe", value));
    read_register(REG_UNDERRUN_LINE, value);
    check(value == 0, $sformatf("UNDERRUN_LINE %0d after the stripe", value));

    // Check the next stripe
    step = "next stripe";
    wait_sent(4.0 * 12300.0 * (copy_a.size() + 10));
    wait_stripe(stripe_number + 1, ST_COMPLETE, 2.0e6, other);
    check(other != buffer, $sformatf("stripe %0d in buffer %0d with the exposed stripe", stripe_number + 1, other));
    check_link_clean(0, 2 * copy_a.size(), copy_a.size());
    check_link_clean(1, 2 * copy_b.size(), copy_b.size());
    check_buffer(0, other, stripe_lines);
    check_buffer(1, other, stripe_lines);
  endtask

  // meet_reset_in_frame: RXC of port 0 stops in the middle of a stripe frame
  task automatic case_meet_reset_in_frame();
    int buffer;
    int base;
    int resume;
    longint accepted;
    logic [31:0] words [$];
    int status;
    start_case(1, 0);
    step = "configure";
    send_phase("reg_config.hex", reg_config, words, status);
    check(status == STATUS_DONE, $sformatf("configuration answered status %0d", status));
    open_from_file();
    step = "receive";
    base = phy_a.frames_sent;
    send_frames(0, stripe_a, 0, 20);
    send_frames(1, stripe_b, 0, stripe_b.size() - 1);
    while (phy_a.frames_sent < base + 20) #10;

    // Cut frame 20 and restart RXC within it
    step = "reset in frame";
    if (eth0_rx_ctl !== 1'b1) @(posedge eth0_rx_ctl);
    #4000;
    rxc_enable[0] = 0;
    #3000;
    rxc_enable[0] = 1;
    wait_frames_sent(0, base + 21, 100000.0);
    #20000;
    read_link(0, words, 1);
    dump_link(0, words);
    check(words[LINK_DROP_CUT] == 1, $sformatf("link A DROP_CUT %0d after one cut frame", words[LINK_DROP_CUT]));
    check(words[LINK_EXPECT] == words[LINK_RESUME], $sformatf("link A EXPECT %0d after the reset, RESUME %0d",
                                                              words[LINK_EXPECT], words[LINK_RESUME]));
    check(words[LINK_RESUME] <= seq_start[0] + 20 && words[LINK_DROP_AHEAD] == 0 && words[LINK_DROP_FCS] == 0,
          "link A took a frame from the cut");
    check_conservation(0);
    resume = int'(words[LINK_RESUME] - seq_start[0]);
    accepted = words[LINK_ACCEPTED];

    // resend from RESUME
    step = "resend";
    send_frames(0, stripe_a, resume, stripe_a.size() - 1);
    wait_sent(4.0 * 12300.0 * (stripe_a.size() + 10));
    wait_stripe(stripe_number, ST_COMPLETE, 200000.0, buffer);
    read_link(0, words, 1);
    dump_link(0, words);
    check(words[LINK_ACCEPTED] == accepted + stripe_a.size() - resume && words[LINK_DROP_CUT] == 1 &&
          words[LINK_RESUME] == seq_start[0] + stripe_a.size() && words[LINK_EXPECT] == words[LINK_RESUME],
          "link A counters after the resend");
    check_conservation(0);
    check_conservation(1);
    check_buffer(0, buffer, stripe_lines);
    check_buffer(1, buffer, stripe_lines);
  endtask

  // Track what the register traffic must see
  logic [31:0] steady [int];
  realtime arm_window [2] = '{1.0e15, 1.0e15};
  realtime open_window [2] = '{1.0e15, 1.0e15};
  bit flow_done = 0;
  int samples = 0;
  longint last_accepted [4][2];
  longint last_register_frames [4][2];

  // Place a sample against a window (0 before, 1 after, -1 unknown)
  function automatic int side(input realtime window [2], input realtime sent, input realtime received);
    if (received < window[0]) return 0;
    if (sent > window[1]) return 1;
    return -1;
  endfunction

  // Check one register value against the moment of its sample
  function automatic void check_sample(input string what, input int port, input logic [15:0] address,
                                       input logic [31:0] value, input realtime sent, input realtime received);
    int armed;
    int opened;
    int link;
    int offset;
    armed = side(arm_window, sent, received);
    opened = side(open_window, sent, received);
    case (address)
      REG_ID: check(value == 32'h4C44_4931, $sformatf("%s: ID %08h", what, value));
      REG_BUILD: check(value[15:0] == 16'h1014, $sformatf("%s: BUILD %08h", what, value));
      REG_COMMAND: check(value == 0, $sformatf("%s: COMMAND reads %08h", what, value));
      REG_STATE: begin
        check(value[STATE_QUALIFIED_A] && value[STATE_QUALIFIED_B] && value[STATE_CORE_RUNNING] &&
              !value[STATE_FIT_RUNNING] && value[STATE_FIT_ACCEPTED] && value[13] && !value[STATE_SHUTTER],
              $sformatf("%s: STATE %08h", what, value));
        check(buffer_state(value, 0) == ST_RECEIVING || buffer_state(value, 0) == ST_COMPLETE,
              $sformatf("%s: buffer 0 %s", what, state_name(buffer_state(value, 0))));
        if (opened == 0) check(buffer_state(value, 1) == ST_FREE, $sformatf("%s: buffer 1 %s before the OPEN", what,
                                                                          state_name(buffer_state(value, 1))));
        if (opened == 1) check(buffer_state(value, 0) == ST_COMPLETE && (buffer_state(value, 1) == ST_RECEIVING ||
                                                                          buffer_state(value, 1) == ST_COMPLETE),
                               $sformatf("%s: STATE %08h after the OPEN", what, value));
      end
      REG_FAILURE: check(value == 0, $sformatf("%s: FAILURE %08h", what, value));
      REG_EVENT: begin
        check((value & ~32'h41) == 0, $sformatf("%s: EVENT %08h", what, value));
        if (armed >= 0) check(value[EVENT_REFUSED] == armed, $sformatf("%s: EVENT %08h %s the refused ARM", what, value,
                                                                       armed ? "after" : "before"));
      end
      REG_REFUSE: if (armed >= 0) check(value == (armed ? 2 : steady[address]),
                                       $sformatf("%s: REFUSE %0d %s the refused ARM", what, value,
                                                 armed ? "after" : "before"));
      REG_BUFFER0_STRIPE + 1, REG_STRIPE_NUMBER: if (opened >= 0)
        check(value == (opened ? stripe_number + 1 : steady[address]), $sformatf("%s: %04h reads %0d %s the OPEN", what,
                                                                           address, value,
                                                                           opened ? "after" : "before"));
      default:
        if (address >= REG_LINK_A && address < REG_LINK_B + LINK_WORDS) begin
          link = address >= REG_LINK_B ? 1 : 0;
          offset = address - (link == 0 ? REG_LINK_A : REG_LINK_B);
          if (offset >= LINK_WORDS) return;
          case (offset)
            LINK_RESUME, LINK_EXPECT:
              check(value >= seq_start[link] && value <= seq_start[link] + (link == 0 ? stripe_a.size() : stripe_b.size()),
                    $sformatf("%s: link %s %s %0d", what, link_name(link), offset == 0 ? "RESUME" : "EXPECT", value));
            LINK_ACCEPTED: begin
              check(value >= last_accepted[port][link] && value <= 2 * stripe_a.size(),
                    $sformatf("%s: link %s ACCEPTED %0d after %0d", what, link_name(link), value,
                              last_accepted[port][link]));
              last_accepted[port][link] = value;
            end
            LINK_REGISTER_FRAMES: begin
              check(value >= last_register_frames[port][link], $sformatf("%s: link %s REGISTER_FRAMES %0d after %0d",
                                                                         what, link_name(link), value,
                                                                         last_register_frames[port][link]));
              last_register_frames[port][link] = value;
            end
            default: check(value == steady[address], $sformatf("%s: %04h reads %0d, %0d before the flow", what, address,
                                                                value, steady[address]));
          endcase
        end else if (address >= 16'h1000 && address < 16'h2000) begin
          check(value === written[address], $sformatf("%s: fiducial register %04h reads %08h, %08h written", what,
                                                      address, value, written[address]));
        end else if (address >= 16'h2000) begin

          // Note that readback.hex holds the first 48 registers of each zone row, and rows are 160 apart.
          if ((address - 16'h2000) % 160 < 48)
            check(value === readback_words[2 + 48 * ((address - 16'h2000) / 160) + (address - 16'h2000) % 160],
                  $sformatf("%s: coefficient %04h reads %08h, expected %08h", what, address, value,
                            readback_words[2 + 48 * ((address - 16'h2000) / 160) + (address - 16'h2000) % 160]));
        end else if (steady.exists(address)) begin
          check(value === steady[address], $sformatf("%s: %04h reads %08h, %08h before the flow", what, address,
                                                      value, steady[address]));
        end
    endcase
  endfunction

  // Check that the link registers of one sample agree
  function automatic void check_link_sample(input string what, input int link, input logic [31:0] words [$],
                                            input realtime sent, input realtime received);
    int opened;
    longint offset;
    opened = side(open_window, sent, received);
    check(words[LINK_RESUME] <= words[LINK_EXPECT], $sformatf("%s: link %s RESUME %0d passes EXPECT %0d", what,
                                                              link_name(link), words[LINK_RESUME],
                                                              words[LINK_EXPECT]));
    if (opened < 0) return;
    offset = opened ? stripe_a.size() : 0;

    // EXPECT is read before ACCEPTED, so one frame may be accepted in between.
    check(words[LINK_ACCEPTED] - offset - (words[LINK_EXPECT] - seq_start[link]) inside {0, 1},
          $sformatf("%s: link %s EXPECT %0d with %0d frames accepted", what, link_name(link), words[LINK_EXPECT],
                    words[LINK_ACCEPTED]));
  endfunction

  // Read every block in turn on one port until the flow ends
  task automatic register_traffic(input int port);
    request_t plan [$];
    frame_t reply;
    logic [31:0] tag;
    realtime sent;
    words_t none;
    int round;
    plan = {request(TYPE_READ, REG_ID, 16), request(TYPE_READ, 16'h0010, 12), request(TYPE_READ, REG_STRIPE_NUMBER, 9),
            request(TYPE_READ, REG_LINK_A, LINK_WORDS), request(TYPE_READ, REG_LINK_B, LINK_WORDS),
            request(TYPE_READ, 16'h1000, 256), request(TYPE_READ, 16'h2000 + 16'(160 * port), 48)};
    round = 0;
    while (!flow_done) begin
      foreach (plan[index]) begin
        sent = $realtime;
        post(port, TYPE_READ, plan[index].address, plan[index].count, none, tag);
        take_reply(port, tag, TYPE_READ, plan[index].address, plan[index].count, reply);
        check(reply.status == STATUS_DONE, $sformatf("port %s read of %04h answered status %0d", link_name(port),
                                                     plan[index].address, reply.status));
        foreach (reply.words[word])
          check_sample($sformatf("port %s tag %0d", link_name(port), tag), port, plan[index].address + 16'(word),
                       reply.words[word], sent, reply.received);
        if (plan[index].address == REG_LINK_A || plan[index].address == REG_LINK_B)
          check_link_sample($sformatf("port %s tag %0d", link_name(port), tag), plan[index].address == REG_LINK_B,
                            reply.words, sent, reply.received);
        samples++;
      end

      // Ask for an ARM that must be refused, to raise a status frame. The
      // refusal stays in EVENT and REFUSE, so only the first window counts.
      if (port == 1 && round == 0) begin
        realtime asked;
        asked = $realtime;
        ask(1, TYPE_WRITE, REG_COMMAND, 1, one_word(CMD_ARM), reply);
        if (arm_window[0] > asked) arm_window = '{asked, $realtime};
        check(reply.status == STATUS_REFUSED, $sformatf("ARM of a receiving stripe answered status %0d",
                                                        reply.status));
      end
      round++;
    end
  endtask

  // registers_at_full_rate: register reads and status frames on both ports while both links carry stripes
  task automatic case_registers_at_full_rate();
    int buffer;
    int status;
    int first_status [2];
    logic [31:0] words [$];
    realtime started;
    frame_t reply;
    start_case();
    load_written();
    open_from_file();
    command(CMD_CLEAR_EVENTS, status);

    // Take the values before the flow
    step = "snapshot";
    read_registers(REG_ID, 16, words, status);
    foreach (words[index]) steady[index] = words[index];
    read_registers(16'h0010, 12, words, status);
    foreach (words[index]) steady[16'h0010 + index] = words[index];
    read_registers(REG_STRIPE_NUMBER, 9, words, status);
    foreach (words[index]) steady[REG_STRIPE_NUMBER + index] = words[index];
    for (int link = 0; link < 2; link++) begin
      read_link(link, words);
      for (int offset = LINK_DROP_FCS; offset <= LINK_MAX_AHEAD; offset++)
        if (offset != LINK_REGISTER_FRAMES) steady[(link == 0 ? REG_LINK_A : REG_LINK_B) + offset] = words[offset];
    end
    for (int address = 16'h0010; address <= 16'h0025; address++)
      if (written.exists(address))
        check(steady[address] == written[address], $sformatf("%04h reads %08h, %08h written", address,
                                                             steady[address], written[address]));
    check(steady[16'h0026] == 32'h0000_024C && steady[16'h0027] == 32'h4449_0000 && steady[16'h0028] == 0,
          $sformatf("MAC_HI %08h MAC_LO %08h TEST %08h", steady[16'h0026], steady[16'h0027], steady[16'h0028]));
    foreach (last_accepted[index, link]) begin
      last_accepted[index][link] = 0;
      last_register_frames[index][link] = 0;
    end
    for (int link = 0; link < 2; link++) first_status[link] = status_frames[link].size();
    make_stripe(stripe_number + 1, stripe_lines);

    step = "flow";
    started = $realtime;
    send_frames(0, stripe_a, 0, stripe_a.size() - 1);
    send_frames(1, stripe_b, 0, stripe_b.size() - 1);
    fork
      register_traffic(1);
      begin
        fork
          register_traffic(0);
        join_none
        #0;
        wait_queues_empty(4.0 * 12300.0 * (stripe_a.size() + 10));
        flow_done = 1;
        wait fork;
      end
    join
    note($sformatf("stripe %0d sent with %0d register reads in %0.1f us", stripe_number, samples,
                   ($realtime - started) / 1000.0));

    // Open the second stripe during the traffic
    flow_done = 0;
    fork
      register_traffic(1);
      begin
        wait_stripe(stripe_number, ST_COMPLETE, 200000.0, buffer);
        open_window[0] = $realtime;
        open_stripe(stripe_number + 1, stripe_lines);
        open_window[1] = $realtime;
        send_frames(0, copy_a, 0, copy_a.size() - 1);
        send_frames(1, copy_b, 0, copy_b.size() - 1);
        fork
          register_traffic(0);
        join_none
        #0;
        wait_queues_empty(4.0 * 12300.0 * (copy_a.size() + 10));
        flow_done = 1;
        wait fork;
      end
    join
    note($sformatf("%0d register reads in all, %0.1f us", samples, ($realtime - started) / 1000.0));

    // Check every status frame of the flow
    step = "status frames";
    wait_stripe(stripe_number + 1, ST_COMPLETE, 2.0e6, buffer);
    #1.2e6;
    for (int link = 0; link < 2; link++) begin
      int events_seen;
      events_seen = 0;
      for (int index = 1; index < status_frames[link].size(); index++)
        check(status_frames[link][index].tag == status_frames[link][index - 1].tag + 1,
              $sformatf("port %s status frame %0d carries sequence %0d after %0d", link_name(link), index,
                        status_frames[link][index].tag, status_frames[link][index - 1].tag));
      for (int index = first_status[link]; index < status_frames[link].size(); index++) begin
        frame_t frame;
        string what;
        frame = status_frames[link][index];
        what = $sformatf("port %s status frame %0d", link_name(link), frame.tag);
        check(frame.destination == (link == 0 ? HOST_MAC_A : HOST_MAC_B) && frame.count == STATUS_WORDS &&
              frame.valid_bytes == 4 * STATUS_WORDS,
              $sformatf("%s goes to %h with count %0d and %0d valid bytes", what, frame.destination, frame.count,
                        frame.valid_bytes));
        if (frame.words.size() != STATUS_WORDS) continue;
        for (int word = 0; word < STATUS_WORDS; word++)
          check_sample(what, 2 + link, word < 13 ? 16'(3 + word) : 16'(REG_LINK_A + word - 13), frame.words[word],
                       frame.received - 20000.0, frame.received);
        for (int counted = 0; counted < 2; counted++) begin
          logic [31:0] block [$];
          block = frame.words[13 + 16 * counted : 12 + 16 * counted + LINK_WORDS];
          check_link_sample(what, counted, block, frame.received - 20000.0, frame.received);
        end
        if (frame.words[2][EVENT_REFUSED] && frame.words[3] == 2) events_seen |= 1;
        if (frame.words[2][EVENT_COMPLETE] && buffer_state(frame.words[0], 0) == ST_COMPLETE) events_seen |= 2;
        note($sformatf("%s: STATE %08h EVENT %08h REFUSE %0d, link A accepted %0d, link B accepted %0d", what,
                       frame.words[0], frame.words[2], frame.words[3], frame.words[13 + LINK_ACCEPTED],
                       frame.words[29 + LINK_ACCEPTED]));
      end
      check(events_seen == 3, $sformatf("port %s status frames of the flow do not report both the refused ARM and the complete stripe",
                                        link_name(link)));
    end

    // Count every frame on the wire
    check_conservation(0);
    check_conservation(1);
    check_link_clean(0, 2 * stripe_a.size(), stripe_a.size());
    check_link_clean(1, 2 * stripe_b.size(), stripe_b.size());
  endtask

  // Check that the request was held for exactly the cycles asked
  function automatic void check_hold(input int cycles);
    real held;
    held = (stall_release - stall_begin) / CORE_PERIOD + 1.0;
    check(held > cycles - 0.01 && held < cycles + 0.01, $sformatf("fill request held %0.2f cycles, %0d asked", held,
                                                                  cycles));
  endfunction

  // Give the time of a line at the modulator pins
  function automatic realtime line_time(input int first, input int line);
    return modulator.line_start_times[first] + line * 256 * CORE_PERIOD;
  endfunction

  // underrun_exact: a fill held past the ring's slack stops the stripe at the first line whose window lacks it
  task automatic case_underrun_exact();
    int buffer [2];
    int status;
    int line;
    int long_stall;
    int short_stall;
    int expected;
    int sent;
    longint reads;
    realtime deadline;
    realtime due;
    realtime last_end;
    logic [31:0] value;
    engine_state_t state;
    start_case();
    line = int'(parameter_value("stall_line"));
    long_stall = int'(parameter_value("stall_long"));
    short_stall = int'(parameter_value("stall_short"));
    expected = line - 64;

    // Receive stripes 7 and 8
    open_from_file();
    receive_whole(stripe_a, stripe_b, stripe_number, buffer[0]);
    make_stripe(stripe_number + 1, stripe_lines);
    open_stripe(stripe_number + 1, stripe_lines);
    receive_whole(copy_a, copy_b, stripe_number + 1, buffer[1]);
    write_register(REG_STRIPE_NUMBER, stripe_number);
    command(CMD_CLEAR_EVENTS, status);

    // Hold line 250 past the ring's slack
    step = "long stall";
    begin_exposure();
    arm_stripe(stripe_number, buffer[0]);
    sdram_a.watch_read((buffer[0] << 24) + 68 * line + 67);
    stall_cycles = long_stall;
    stall_line = line;
    trigger.fire(1000.0);
    deadline = $realtime + (stripe_lines + 80) * 256 * CORE_PERIOD;
    while (shutter_falls.size() == exposure_rises && $realtime < deadline) #1000;
    while (stall_line >= 0 && $realtime < deadline + long_stall * CORE_PERIOD) #1000;
    #(20 * 256 * CORE_PERIOD);
    sent = modulator.lines - exposure_first;
    note($sformatf("fill of line %0d held from %0.3f us to %0.3f us, %0d lines sent", line, stall_begin / 1000.0,
                   stall_release / 1000.0, sent));
    check(stall_line < 0, "the long stall never took hold");
    check_hold(long_stall);
    check(sent == expected, $sformatf("%0d lines sent, the underrun must stop the stripe at line %0d", sent, expected));
    check(modulator.mismatched_lines == exposure_mismatched, $sformatf("%0d lines sent before the underrun differ",
                                                                      modulator.mismatched_lines - exposure_mismatched));

    // Show that the underrun was owed
    if (sent > 0) begin
      due = line_time(exposure_first, expected) - 300 * CORE_PERIOD;
      note($sformatf("line %0d due at %0.3f us, last word of line %0d read at %0.3f us", expected, due / 1000.0, line,
                     sdram_a.watch_time / 1000.0));
      check(sdram_a.watch_time < 0 || sdram_a.watch_time > due,
            $sformatf("line %0d was read %0.1f core cycles before line %0d was due, so no underrun was owed", line,
                      (due - sdram_a.watch_time) / CORE_PERIOD, expected));

      // Expect the shutter down after line 185, when line 186 would have started
      last_end = line_time(exposure_first, sent);
      check(shutter_rises.size() == exposure_rises + 1 && shutter_falls.size() == exposure_rises + 1,
            $sformatf("shutter rose %0d and fell %0d times", shutter_rises.size() - exposure_rises,
                      shutter_falls.size() - exposure_rises));
      if (shutter_falls.size() > exposure_rises) begin
        note($sformatf("shutter fell %0.3f ns after the end of line %0d and %0.1f core cycles after line %0d was due",
                       shutter_falls[exposure_rises] - last_end, sent - 1,
                       (shutter_falls[exposure_rises] - due) / CORE_PERIOD, expected));
        check(shutter_falls[exposure_rises] >= last_end && shutter_falls[exposure_rises] <= last_end + SHUTTER_SLACK,
              $sformatf("shutter fell at %0.3f ns, line %0d ends at %0.3f ns", shutter_falls[exposure_rises], sent - 1,
                        last_end));
        check(shutter_falls[exposure_rises] - line_time(exposure_first, expected) <= 256 * CORE_PERIOD,
              "shutter fell more than one line time after line 186 would have started");
      end
      for (int index = exposure_first; index < exposure_first + sent; index++)
        check(modulator.shutter_levels[index] == 1, $sformatf("shutter level %0d during line %0d",
                                                               modulator.shutter_levels[index], index - exposure_first));
    end

    // Check the failure report
    read_register(REG_UNDERRUN_LINE, value);
    check(value == expected, $sformatf("UNDERRUN_LINE %0d, expected %0d", value, expected));
    read_register(REG_EXPOSE_LINE, value);
    check(value == expected, $sformatf("EXPOSE_LINE %0d after the underrun, expected %0d", value, expected));
    read_register(REG_FAILURE, value);
    check(value == 32'h10, $sformatf("FAILURE %08h after the underrun, expected bit 4 alone", value));
    read_register(REG_FAILURE, value);
    check(value == 0, $sformatf("FAILURE %08h after its read", value));
    read_state(state);
    note($sformatf("after the underrun: %s", describe(state)));
    check(state.events[EVENT_FAILURE], $sformatf("EVENT %08h without the failure bit", state.events));
    check(holding_buffer(state, stripe_number + 1, ST_COMPLETE) == buffer[1],
          $sformatf("stripe %0d not COMPLETE after the underrun: %s", stripe_number + 1, describe(state)));

    // Check that nothing more is sent
    modulator.expected_lines = {};
    reads = sdram_a.reads;
    #(100 * 256 * CORE_PERIOD);
    check(modulator.lines - exposure_first == sent, "lines sent after the underrun");
    check(sdram_a.reads == reads, $sformatf("%0d SDRAM A reads after the stripe stopped", sdram_a.reads - reads));

    // Run stripe 8 with a hold that the ring covers
    step = "short stall";
    write_register(REG_STRIPE_NUMBER, stripe_number + 1);
    command(CMD_CLEAR_EVENTS, status);
    begin_exposure();
    arm_stripe(stripe_number + 1, buffer[1]);
    sdram_a.watch_read((buffer[1] << 24) + 68 * line + 67);
    stall_cycles = short_stall;
    stall_line = line;
    expose(stripe_lines, exposure_first, 1000.0, 1000.0 + CORE_PERIOD);
    end_exposure(stripe_number + 1);
    check(stall_line < 0, "the short stall never took hold");
    check_hold(short_stall);
    due = line_time(exposure_first, expected) - 298 * CORE_PERIOD;
    note($sformatf("fill of line %0d held from %0.3f us to %0.3f us, last word read %0.1f core cycles before line %0d was due",
                   line, stall_begin / 1000.0, stall_release / 1000.0, (due - sdram_a.watch_time) / CORE_PERIOD,
                   expected));
    check(sdram_a.watch_time > 0 && sdram_a.watch_time < due - 64 * CORE_PERIOD,
          "the short stall left line 250 too close to its deadline to show that the ring covers it");
    read_register(REG_FAILURE, value);
    check(value == 0, $sformatf("FAILURE %08h after the short stall", value));
  endtask
