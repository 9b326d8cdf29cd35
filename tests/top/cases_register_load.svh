// Register floods and busy replies

  localparam real CTRL_CYCLE = 1000.0 / 60.0;
  localparam real FRAME_SLOT = 8.0 * (FRAME_BYTES + 8 + 12);
  localparam int CROSSING_WORDS = 4096;
  localparam int CROSSING_RESERVE = 640;
  localparam int FULL_RECORD = 5 + FULL_WRITE;
  localparam int RECORD_CYCLES = 10 * FULL_RECORD;
  localparam int BUSY_RECORD_CYCLES = 10 * 5;
  localparam int STATUS_HOLDOFF = 65536;
  localparam int READ_FRAMES = 96;
  localparam int READ_PARTS = 4;
  localparam int ORDER_FRAMES = 16;
  localparam int ORDER_PARTS = 11;
  localparam int RUNT_FRAMES = 24;
  localparam int RUNT_FIRST = 9;
  localparam int RUNT_LAST = 22;
  localparam real MIXED_FLOOD = 2.0e6;
  localparam logic [15:0] MIXED_A_FIRST = 16'h1F00;
  localparam int MIXED_A_WORDS = 128;

  // A full record found busy leaves more than this many words queued, so at
  // least eight whole records wait ahead of the first busy record.
  localparam int BUSY_QUEUED = CROSSING_WORDS - CROSSING_RESERVE - FULL_RECORD;

  // After the crossing has drained, this many full records fit before the next busy reply
  localparam int DRAINED_TAKEN = (CROSSING_WORDS - CROSSING_RESERVE) / FULL_RECORD;

  typedef struct {
    int link;
    bit read;
    bit pattern;
    logic [31:0] tag;
    logic [15:0] first;
    int count;
    int seed;
    words_t data;
    int id;
  } load_t;

  // end of every frame on the wire, by PHY frame id
  realtime frame_ends [2][int];
  bit watching [2] = '{0, 0};

  task automatic watch_frame_ends(input int link);
    int seen;
    if (watching[link]) return;
    watching[link] = 1;
    fork
      begin
        seen = link == 0 ? phy_a.last_sent_id : phy_b.last_sent_id;
        forever begin
          if ((link == 0 ? phy_a.last_sent_id : phy_b.last_sent_id) != seen) begin
            seen = link == 0 ? phy_a.last_sent_id : phy_b.last_sent_id;
            frame_ends[link][seen] = link == 0 ? phy_a.last_sent_time : phy_b.last_sent_time;
          end
          #20;
        end
      end
    join_none
    #0;
  endtask

  function automatic realtime frame_end(input int link, input int id);
    return frame_ends[link].exists(id) ? frame_ends[link][id] : -1.0;
  endfunction

  // Build load frames
  function automatic load_t pattern_load(input int link, input logic [15:0] first, input int count, input int seed);
    load_t item;
    item.link = link;
    item.read = 0;
    item.pattern = 1;
    item.first = first;
    item.count = count;
    item.seed = seed;
    item.data = new [count];
    foreach (item.data[index]) item.data[index] = pattern_word(seed, first + 16'(index));
    return item;
  endfunction

  function automatic load_t plain_load(input int link, input logic [15:0] first, input words_t data);
    load_t item;
    item.link = link;
    item.read = 0;
    item.pattern = 0;
    item.first = first;
    item.count = data.size();
    item.seed = 0;
    item.data = data;
    return item;
  endfunction

  function automatic load_t read_load(input int link, input logic [15:0] first, input int count);
    load_t item;
    item.link = link;
    item.read = 1;
    item.pattern = 0;
    item.first = first;
    item.count = count;
    item.seed = 0;
    item.data = new [0];
    return item;
  endfunction

  // Queue a load frame with a fresh tag
  task automatic queue_load(inout load_t item);
    words_t none;
    item.tag = next_tag++;
    if (item.read) queue_frame(item.link, register_frame(item.link, TYPE_READ, item.tag, item.first, item.count, none));
    else queue_frame(item.link, register_frame(item.link, TYPE_WRITE, item.tag, item.first, item.count, item.data));
    item.id = phy_last_id(item.link);
  endtask

  function automatic void apply_load(input load_t item);
    write_t write;
    if (item.read || !item.pattern) return;
    write.link = item.link;
    write.tag = item.tag;
    write.first = item.first;
    write.count = item.count;
    write.seed = item.seed;
    apply_write(write);
  endfunction

  function automatic string reply_text(input bit answered, input frame_t answer);
    return answered ? $sformatf("answered %0d", answer.status) : "not answered";
  endfunction

  function automatic string status_pattern(input bit answered [$], input frame_t answers [$]);
    string text;
    text = "";
    foreach (answered[index]) text = {text, answered[index] ? $sformatf("%0d", answers[index].status) : "-"};
    return text;
  endfunction

  // Judge the replies to frames that were sent back to back on one port. A busy run may end only once the
  // records queued ahead of its first frame have been served, and a run of applied frames that starts on an
  // empty crossing holds at least DRAINED_TAKEN full records.
  task automatic judge_flood(input string what, input load_t items [$], input frame_t answers [$],
                             input bit answered [$], output int done, output int busy);
    int link;
    int missing;
    int first_busy;
    int run_start;
    real spacing;
    real least;
    real earliest;
    realtime busy_end;
    realtime taken_end;
    link = items.size() > 0 ? items[0].link : 0;
    done = 0;
    busy = 0;
    missing = 0;
    first_busy = -1;

    // every frame answered 0 or busy
    foreach (items[index]) begin
      if (!answered[index]) begin
        missing++;
        fail($sformatf("%s: frame %0d (tag %0d) got no reply", what, index, items[index].tag));
        continue;
      end
      if (answers[index].status == STATUS_BUSY) begin
        busy++;
        if (first_busy < 0) first_busy = index;
        check(answers[index].frame_type == TYPE_REPLY && answers[index].address == 32'(items[index].first) &&
              answers[index].count == 0 && answers[index].valid_bytes == 0 && answers[index].words.size() == 0,
              $sformatf("%s: busy reply to frame %0d (tag %0d) gives address %04h, count %0d, %0d valid bytes, expected address %04h and count 0",
                        what, index, items[index].tag, answers[index].address, answers[index].count,
                        answers[index].valid_bytes, items[index].first));
      end else if (answers[index].status == STATUS_DONE) begin
        done++;
        if (items[index].read)
          check(answers[index].frame_type == TYPE_REPLY && answers[index].address == 32'(items[index].first) &&
                answers[index].count == items[index].count && answers[index].words.size() == items[index].count,
                $sformatf("%s: read %0d (tag %0d) answered address %04h, count %0d, %0d words, expected %04h and %0d",
                          what, index, items[index].tag, answers[index].address, answers[index].count,
                          answers[index].words.size(), items[index].first, items[index].count));
        else check_write_reply(link, answers[index], items[index].first, $sformatf("%s frame %0d", what, index));
      end else begin
        fail($sformatf("%s: frame %0d (tag %0d) answered status %0d, expected 0 or 2", what, index, items[index].tag,
                       answers[index].status));
      end
    end
    note($sformatf("%s: replies in frame order (- for none): %s", what, status_pattern(answered, answers)));
    note($sformatf("%s: %0d applied, %0d busy, %0d without a reply", what, done, busy, missing));
    if (first_busy < 0) return;

    // service time of a full record, from the replies before the first busy one
    least = 0.0;
    for (int index = 1; index < first_busy; index++)
      if (answered[index] && answered[index - 1] && items[index].count == FULL_WRITE &&
          items[index - 1].count == FULL_WRITE) begin
        spacing = answers[index].received - answers[index - 1].received;
        if (least == 0.0 || spacing < least) least = spacing;
      end
    if (least == 0.0) begin
      note($sformatf("%s: no two full records applied before the first busy reply, so busy runs are not timed", what));
      least = 0.0;
    end else begin
      note($sformatf("%s: full records served %0.3f us apart at least", what, least / 1000.0));
    end

    // busy runs and the applied runs after them
    run_start = -1;
    busy_end = -1.0;
    for (int index = 0; index < items.size(); index++) begin
      if (!answered[index]) continue;
      if (answers[index].status == STATUS_BUSY && (index == 0 || !answered[index - 1] ||
                                                   answers[index - 1].status != STATUS_BUSY)) begin
        busy_end = frame_end(link, items[index].id);
        if (run_start >= 0 && index - run_start < DRAINED_TAKEN)
          fail($sformatf("%s: only %0d frames applied from frame %0d on an empty crossing before frame %0d was busy, at least %0d fit",
                         what, index - run_start, run_start, index, DRAINED_TAKEN));
        run_start = -1;
      end
      if (answers[index].status == STATUS_DONE && index > 0 && answered[index - 1] &&
          answers[index - 1].status == STATUS_BUSY) begin
        taken_end = frame_end(link, items[index].id);
        earliest = busy_end - FRAME_SLOT + 7.0 * least - 1000.0;
        note($sformatf("%s: frame %0d applied after a busy run, %0.3f us after the run began, at least %0.3f us needed",
                       what, index, (taken_end - busy_end) / 1000.0, (earliest - busy_end) / 1000.0));
        check(busy_end >= 0.0 && taken_end >= earliest,
              $sformatf("%s: frame %0d applied %0.3f us after the busy run began, but the crossing cannot drain within %0.3f us",
                        what, index, (taken_end - busy_end) / 1000.0, (earliest - busy_end) / 1000.0));
        run_start = index;
      end
    end
  endtask

  // Replies to every frame of a flood, in any order
  task automatic gather_loads(input load_t items [$], output frame_t answers [$], output bit answered [$]);
    logic [31:0] tags [$];
    tags = {};
    foreach (items[index]) tags.push_back(items[index].tag);
    gather_replies(items.size() > 0 ? items[0].link : 0, tags, reply_timeout, answers, answered);
  endtask

  // register_read_flood: full reads of known table words back to back on port A
  task automatic case_register_read_flood();
    load_t items [$];
    load_t item;
    frame_t answers [$];
    bit answered [$];
    frame_t reply;
    logic [31:0] earlier [$];
    logic [31:0] later [$];
    write_t none [$];
    int taken [$];
    int done;
    int busy;
    int offset;
    int wrong;
    start_case(1, 0);
    watch_frame_ends(0);

    step = "fill the table";
    for (int part = 0; part < READ_PARTS; part++) write_pattern(0, part_address(part), FULL_WRITE, 40 + part, reply);
    read_link(0, earlier, 1);

    step = "read flood";
    for (int index = 0; index < READ_FRAMES; index++) begin
      item = read_load(0, part_address(index % READ_PARTS), FULL_WRITE);
      queue_load(item);
      items.push_back(item);
    end
    note($sformatf("%0d full reads queued back to back on port A", READ_FRAMES));
    gather_loads(items, answers, answered);
    judge_flood("read flood", items, answers, answered, done, busy);

    // applied reads return the table
    step = "check the reads";
    wrong = 0;
    foreach (items[index])
      if (answered[index] && answers[index].status == STATUS_DONE && answers[index].words.size() == FULL_WRITE)
        for (int word = 0; word < FULL_WRITE; word++) begin
          offset = int'(items[index].first - TABLE_FIRST) + word;
          if (answers[index].words[word] !== table_expected[offset]) begin
            wrong++;
            if (wrong <= 5)
              fail($sformatf("read %0d: word %04h reads %08h, expected %08h", index, items[index].first + 16'(word),
                             answers[index].words[word], table_expected[offset]));
          end
        end
    check(wrong == 0, $sformatf("%0d words of the applied reads differ from the table", wrong));
    check(busy > 0, "no read of the flood was answered busy, so the busy rule went untested");
    read_link(0, later, 1);
    note($sformatf("link A %s", counter_change(earlier, later)));
    check(later[LINK_DROP_CUT] - earlier[LINK_DROP_CUT] == busy,
          $sformatf("link A DROP_CUT grew by %0d, %0d busy replies", later[LINK_DROP_CUT] - earlier[LINK_DROP_CUT],
                    busy));
    check(later[LINK_REGISTER_FRAMES] - earlier[LINK_REGISTER_FRAMES] == done,
          $sformatf("link A REGISTER_FRAMES grew by %0d, %0d reads applied",
                    later[LINK_REGISTER_FRAMES] - earlier[LINK_REGISTER_FRAMES], done));

    // a read after the pause is applied
    step = "read after the flood";
    items = {};
    item = read_load(0, part_address(1), FULL_WRITE);
    queue_load(item);
    items.push_back(item);
    gather_loads(items, answers, answered);
    verify(answered[0] && answers[0].status == STATUS_DONE,
           $sformatf("read after the flood %s", answered[0] ? $sformatf("answered status %0d", answers[0].status) :
                                                              "not answered"));
    if (answered[0] && answers[0].status == STATUS_DONE)
      compare_table(item.first, FULL_WRITE, answers[0].words, "after the read flood", none, taken);
  endtask

  // register_mixed_flood: full writes flood port B while port A sends one-word writes
  task automatic case_register_mixed_flood();
    load_t items [2][$];
    load_t item;
    frame_t answers [2][$];
    bit answered [2][$];
    logic [31:0] earlier [2][$];
    logic [31:0] later [2][$];
    write_t none [$];
    int taken [$];
    int done [2];
    int busy [2];
    int frames;
    int late;
    real bound;
    real latency;
    real worst;
    real gap;
    real widest;
    realtime last;
    start_case(1, 0);
    watch_frame_ends(0);
    watch_frame_ends(1);
    read_both_links(earlier[0], earlier[1]);

    // Port A waits for at most one record of port B, B's busy records, the records of its own that arrived
    // meanwhile, its own record and the reply on the wire.
    bound = CTRL_CYCLE * (RECORD_CYCLES + 7 * BUSY_RECORD_CYCLES + 8 * 10 * 6) + REPLY_WIRE + 1000.0;
    step = "mixed flood";
    frames = int'(MIXED_FLOOD / FRAME_SLOT);
    for (int index = 0; index < frames; index++) begin
      item = pattern_load(1, part_address(index % FLOOD_PARTS), FULL_WRITE, 60 + index % 100);
      queue_load(item);
      items[1].push_back(item);
      item = pattern_load(0, MIXED_A_FIRST + 16'(index % MIXED_A_WORDS), 1, 200 + index / MIXED_A_WORDS);
      queue_load(item);
      items[0].push_back(item);
    end
    note($sformatf("%0d full writes on port B and %0d one-word writes on port A queued back to back, reply bound on port A %0.3f us",
                   frames, frames, bound / 1000.0));
    fork
      gather_loads(items[0], answers[0], answered[0]);
      gather_loads(items[1], answers[1], answered[1]);
    join
    judge_flood("port A", items[0], answers[0], answered[0], done[0], busy[0]);
    judge_flood("port B", items[1], answers[1], answered[1], done[1], busy[1]);

    // port A answered within the bound throughout
    step = "port A latency";
    late = 0;
    worst = 0.0;
    widest = 0.0;
    last = -1.0;
    foreach (items[0][index]) begin
      if (!answered[0][index]) continue;
      latency = answers[0][index].received - frame_end(0, items[0][index].id);
      if (latency > worst) worst = latency;
      if (last >= 0.0) begin
        gap = answers[0][index].received - last;
        if (gap > widest) widest = gap;
      end
      last = answers[0][index].received;
      if (frame_end(0, items[0][index].id) < 0.0 || latency > bound) begin
        late++;
        if (late <= 5)
          fail($sformatf("port A frame %0d answered %0.3f us after it left the PHY, bound %0.3f us", index,
                         latency / 1000.0, bound / 1000.0));
      end
    end
    note($sformatf("port A: longest reply %0.3f us after its frame, widest gap between replies %0.3f us",
                   worst / 1000.0, widest / 1000.0));
    check(late == 0, $sformatf("%0d of %0d port A frames answered later than %0.3f us", late, frames, bound / 1000.0));
    check(done[1] > 0, "no full write of port B applied during the flood");

    // counters and table
    step = "check counters and table";
    for (int link = 0; link < 2; link++) begin
      foreach (items[link][index])
        if (answered[link][index] && answers[link][index].status == STATUS_DONE) apply_load(items[link][index]);
    end
    read_both_links(later[0], later[1]);
    for (int link = 0; link < 2; link++) begin
      note($sformatf("link %s %s", link_name(link), counter_change(earlier[link], later[link])));
      check(later[link][LINK_DROP_CUT] - earlier[link][LINK_DROP_CUT] == busy[link],
            $sformatf("link %s DROP_CUT grew by %0d, %0d busy replies", link_name(link),
                      later[link][LINK_DROP_CUT] - earlier[link][LINK_DROP_CUT], busy[link]));
    end
    check_table(TABLE_FIRST, FLOOD_PARTS * FULL_WRITE, "after the mixed flood", none, taken);
    check_table(MIXED_A_FIRST, MIXED_A_WORDS, "after the mixed flood", none, taken);
  endtask

  // Configuration words that read back as written
  function automatic words_t configuration_words();
    words_t data;
    data = new [12];
    data = '{32'd3, 32'd2, 32'h01234, 32'h02345, 32'd1024, 32'd2048, 32'd5, 32'h100, 32'h8000_0000, 32'd6, 32'd300,
             32'd17};
    return data;
  endfunction

  // register_busy_order: full writes, a configuration write and a command back to back, resent from the first
  // busy frame until every frame is applied
  task automatic case_register_busy_order();
    load_t items [$];
    load_t round_items [$];
    load_t item;
    frame_t answers [$];
    bit answered [$];
    logic [31:0] words [$];
    words_t configuration;
    write_t none [$];
    int taken [$];
    int done;
    int busy;
    int first_busy;
    int status;
    int round;
    int count;
    start_case(1, 0);
    watch_frame_ends(0);

    step = "first sending";
    for (int index = 0; index < ORDER_FRAMES; index++)
      items.push_back(pattern_load(0, part_address(index % ORDER_PARTS), FULL_WRITE, 80 + index));
    configuration = configuration_words();
    items.push_back(plain_load(0, 16'h0010, configuration));
    configuration = new [1];
    configuration[0] = CMD_CLEAR_EVENTS;
    items.push_back(plain_load(0, REG_COMMAND, configuration));
    configuration = configuration_words();

    // send from the first unapplied frame on, back to back, until all are applied
    first_busy = 0;
    for (round = 0; round < 4 && first_busy < items.size(); round++) begin
      step = $sformatf("round %0d", round);
      round_items = {};
      for (int index = first_busy; index < items.size(); index++) begin
        item = items[index];
        queue_load(item);
        items[index] = item;
        round_items.push_back(item);
      end
      note($sformatf("round %0d: frames %0d to %0d queued back to back on port A", round, first_busy, items.size() - 1));
      gather_loads(round_items, answers, answered);
      judge_flood($sformatf("round %0d", round), round_items, answers, answered, done, busy);

      // once busy, busy to the end
      count = -1;
      foreach (round_items[index]) begin
        if (!answered[index]) continue;
        if (count < 0 && answers[index].status == STATUS_BUSY) count = index;
        if (count >= 0 && index > count)
          check(answers[index].status == STATUS_BUSY,
                $sformatf("round %0d: frame %0d answered status %0d after frame %0d was busy, with the crossing still full",
                          round, first_busy + index, answers[index].status, first_busy + count));
      end
      if (count >= 0 && first_busy + count < ORDER_FRAMES)
        verify(answered[round_items.size() - 2] && answers[round_items.size() - 2].status == STATUS_BUSY &&
               answered[round_items.size() - 1] && answers[round_items.size() - 1].status == STATUS_BUSY,
               $sformatf("round %0d: full write %0d busy, configuration write %s and command %s", round,
                         first_busy + count, reply_text(answered[round_items.size() - 2], answers[round_items.size() - 2]),
                         reply_text(answered[round_items.size() - 1], answers[round_items.size() - 1])));

      // the applied frames before the first busy one take effect in order
      foreach (round_items[index]) begin
        if (!answered[index] || answers[index].status != STATUS_DONE) break;
        apply_load(round_items[index]);
        first_busy++;
      end
      if (round == 0) check(first_busy < items.size(), "no frame of the first sending was busy, so the order rule went untested");
    end
    check(first_busy == items.size(), $sformatf("frames from %0d on still not applied after %0d rounds", first_busy,
                                                round));

    // table and configuration as sent
    step = "check table and configuration";
    check_table(TABLE_FIRST, ORDER_PARTS * FULL_WRITE, "after the resends", none, taken);
    read_registers(16'h0010, 12, words, status, 0);
    check(status == STATUS_DONE, $sformatf("configuration read answered status %0d", status));
    foreach (configuration[index])
      check(index < words.size() && words[index] == configuration[index],
            $sformatf("configuration %04h reads %08h, %08h sent", 16'h0010 + 16'(index),
                      index < words.size() ? words[index] : 32'hX, configuration[index]));
    note($sformatf("configuration 0010 to 001B read back, %0d rounds sent", round));
  endtask

  // status_during_register_flood: an event set on port B while port A is flooded with full writes
  task automatic case_status_during_register_flood();
    load_t items [$];
    load_t item;
    frame_t answers [$];
    bit answered [$];
    frame_t reply;
    frame_t status_frame [2];
    bit found [2];
    bit ok;
    logic [31:0] tag;
    int statuses [2];
    int done;
    int busy;
    int sent;
    int status;
    real holdoff_left;
    real bound [2];
    realtime event_time;
    realtime holdoff_end;
    realtime flood_end;
    start_case(1, 0);
    watch_frame_ends(0);

    step = "clear events";
    command(CMD_CLEAR_EVENTS, status, 1);
    check(status == STATUS_DONE, $sformatf("CLEAR_EVENTS answered status %0d", status));
    wait_status_quiet();
    foreach (statuses[link]) statuses[link] = status_frames[link].size();

    step = "flood";
    sent = phy_a.frames_sent;
    for (int index = 0; index < 30; index++) begin
      item = pattern_load(0, part_address(index % ORDER_PARTS), FULL_WRITE, 120 + index);
      queue_load(item);
      items.push_back(item);
    end
    note("30 full writes queued back to back on port A");

    // an ARM without a complete stripe is refused and sets EVENT bit 6
    wait_frames_sent(0, sent + 16, 400000.0);
    step = "refused ARM";
    queue_command(1, CMD_ARM, tag);
    await_reply(1, tag, reply_timeout, reply, ok);
    if (!ok) abort("no reply to the ARM on port B during the flood");
    check(reply.status == STATUS_REFUSED, $sformatf("ARM on port B answered status %0d, expected 3", reply.status));

    // The event sets before the reply is built, at most 2 us before the reply
    // reaches the wire. The status frame then waits for the hold-off, a busy
    // record per frame that arrives meanwhile, one record and its own build.
    // On port B it follows the ARM reply on the wire, and on port A it may
    // follow the busy replies of the frames that arrived during one record.
    event_time = reply.received - REPLY_WIRE - 2000.0;
    holdoff_left = 0.0;
    for (int link = 0; link < 2; link++)
      if (statuses[link] > 0) begin
        holdoff_end = status_frames[link][statuses[link] - 1].received + CTRL_CYCLE * STATUS_HOLDOFF;
        if (holdoff_end - event_time > holdoff_left) holdoff_left = holdoff_end - event_time;
      end
    bound[1] = holdoff_left + CTRL_CYCLE * (RECORD_CYCLES + 7 * BUSY_RECORD_CYCLES + 45 * 7 + 2 * 56 * 2) +
               2.0 * REPLY_WIRE + 1000.0;
    bound[0] = bound[1] - REPLY_WIRE + 7.0 * FRAME_SLOT;
    note($sformatf("ARM refused, event at %0.3f us at the earliest, status bound %0.3f us on port A and %0.3f us on port B",
                   event_time / 1000.0, bound[0] / 1000.0, bound[1] / 1000.0));

    step = "status frames";
    for (int link = 0; link < 2; link++) begin
      found[link] = 0;
      while (!found[link] && $realtime < event_time + bound[link] + 200000.0) begin
        for (int index = statuses[link]; index < status_frames[link].size() && !found[link]; index++)
          if (status_frames[link][index].words.size() == STATUS_WORDS &&
              status_frames[link][index].words[2][EVENT_REFUSED]) begin
            status_frame[link] = status_frames[link][index];
            found[link] = 1;
          end
        if (!found[link]) #1000;
      end
      check(found[link], $sformatf("no status frame with EVENT bit 6 on port %s within %0.3f us of the event",
                                   link_name(link), (bound[link] + 200000.0) / 1000.0));
    end

    gather_loads(items, answers, answered);
    judge_flood("flood", items, answers, answered, done, busy);
    flood_end = 0.0;
    foreach (answers[index]) if (answered[index] && answers[index].received > flood_end) flood_end = answers[index].received;
    for (int link = 0; link < 2; link++)
      if (found[link]) begin
        note($sformatf("port %s status frame %0d %0.3f us after the event, %0.3f us before the last flood reply",
                       link_name(link), status_frame[link].tag, (status_frame[link].received - event_time) / 1000.0,
                       (flood_end - status_frame[link].received) / 1000.0));
        check(status_frame[link].received - event_time <= bound[link],
              $sformatf("port %s status frame came %0.3f us after the event, bound %0.3f us", link_name(link),
                        (status_frame[link].received - event_time) / 1000.0, bound[link] / 1000.0));
        check(status_frame[link].words[3] != 0, $sformatf("port %s status frame shows REFUSE %0d", link_name(link),
                                                          status_frame[link].words[3]));
      end
    check(busy > 0, "no write of the flood was busy, so the status frame did not meet a full crossing");
  endtask

  // register_busy_then_runt: runt bursts after flood frames, some of which are busy
  task automatic case_register_busy_then_runt();
    load_t items [$];
    load_t item;
    frame_t answers [$];
    bit answered [$];
    logic [31:0] earlier [$];
    logic [31:0] later [$];
    longint change [LINK_WORDS];
    bytes_t runt;
    int runt_after [$];
    write_t none [$];
    int taken [$];
    int done;
    int busy;
    int runts;
    int stops;
    int idle;
    int followed;
    start_case(1, 0);
    watch_frame_ends(0);
    read_link(0, earlier, 1);
    stops = phy_a.rxc_stops;

    // A stop of no length after the idle bytes starts the runt at once, without the usual gap.
    step = "flood with runts";
    runts = 0;
    for (int index = 0; index < RUNT_FRAMES; index++) begin
      item = pattern_load(0, part_address(index % ORDER_PARTS), FULL_WRITE, 160 + index);
      queue_load(item);
      items.push_back(item);
      if (index >= RUNT_FIRST && index <= RUNT_LAST) begin
        idle = 1 + index % 5;
        runt = new [4 - index % 5];
        foreach (runt[byte_index]) runt[byte_index] = ENGINE_MAC_A[47 - 8 * byte_index -: 8];
        phy_a.stop_rxc(item.id, FRAME_BYTES, idle, 0.0);
        queue_frame(0, runt);
        runt_after.push_back(index);
        runts++;
      end
    end
    note($sformatf("%0d full writes back to back on port A, a runt of SFD and 0 to 4 bytes 1 to 5 cycles after each of frames %0d to %0d",
                   RUNT_FRAMES, RUNT_FIRST, RUNT_LAST));
    gather_loads(items, answers, answered);
    judge_flood("runt flood", items, answers, answered, done, busy);
    check(phy_a.rxc_stops - stops == runts, $sformatf("PHY A started %0d runts early, expected %0d",
                                                      phy_a.rxc_stops - stops, runts));

    // at least one busy frame had a runt behind it
    followed = 0;
    foreach (runt_after[index])
      if (answered[runt_after[index]] && answers[runt_after[index]].status == STATUS_BUSY) followed++;
    verify(followed > 0, $sformatf("%0d busy frames with a runt right after them", followed));

    // runts in DROP_FCS, busy frames in DROP_CUT
    step = "check counters and table";
    foreach (items[index]) if (answered[index] && answers[index].status == STATUS_DONE) apply_load(items[index]);
    no_change(change);
    change[LINK_DROP_FCS] = runts;
    change[LINK_DROP_CUT] = busy;
    change[LINK_REGISTER_FRAMES] = done;
    check_link_change(0, earlier, change, "after the runt flood");
    check_conservation(0, 1);
    check_table(TABLE_FIRST, ORDER_PARTS * FULL_WRITE, "after the runt flood", none, taken);
  endtask
