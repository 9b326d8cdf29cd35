// Register path cases

  localparam logic [15:0] TABLE_FIRST = 16'h1000;
  localparam int TABLE_WORDS = 4096;
  localparam int FULL_WRITE = DATA_BYTES / 4;
  localparam logic [15:0] BOTH_B_FIRST = 16'(TABLE_FIRST + TABLE_WORDS - 6 * FULL_WRITE);
  localparam int FLOOD_FRAMES = 30;
  localparam int FLOOD_PARTS = 10;
  localparam int SHORT_WORDS = 2;
  localparam int PLACEMENTS = 27;
  localparam real PLACEMENT_STEP = 2000.0 / 60.0;
  localparam real REPLY_WIRE = 8.0 * (FRAME_BYTES + 8);

  // expected table content by offset from TABLE_FIRST
  logic [31:0] table_expected [TABLE_WORDS];
  bit table_known [TABLE_WORDS];

  typedef struct {
    int link;
    logic [31:0] tag;
    logic [15:0] first;
    int count;
    int seed;
  } write_t;

  function automatic logic [15:0] part_address(input int part);
    return TABLE_FIRST + 16'(FULL_WRITE * part);
  endfunction

  // Parts 0 to 10 are full, part 11 holds the last 59 words
  function automatic int part_words(input int part);
    return TABLE_WORDS - FULL_WRITE * part < FULL_WRITE ? TABLE_WORDS - FULL_WRITE * part : FULL_WRITE;
  endfunction

  // Queue a write of pattern words without waiting for its reply
  task automatic queue_pattern(input int link, input logic [15:0] first, input int count, input int seed,
                               output write_t item);
    words_t data;
    data = new [count];
    foreach (data[index]) data[index] = pattern_word(seed, first + 16'(index));
    item.link = link;
    item.tag = next_tag++;
    item.first = first;
    item.count = count;
    item.seed = seed;
    queue_frame(link, register_frame(link, TYPE_WRITE, item.tag, first, count, data));
  endtask

  // Write pattern words and wait for status 0
  task automatic write_pattern(input int link, input logic [15:0] first, input int count, input int seed,
                               output frame_t reply);
    write_t item;
    logic [31:0] tags [$];
    frame_t answers [$];
    bit answered [$];
    queue_pattern(link, first, count, seed, item);
    tags = {item.tag};
    gather_replies(link, tags, reply_timeout, answers, answered);
    if (!answered[0]) abort($sformatf("no reply to a write of %0d words at %04h on port %s", count, first,
                                      link_name(link)));
    reply = answers[0];
    check_write_reply(link, reply, first, $sformatf("the write at %04h", first));
    check(reply.status == STATUS_DONE, $sformatf("write of %0d words at %04h answered status %0d", count, first,
                                                 reply.status));
    apply_write(item);
  endtask

  function automatic void apply_write(input write_t item);
    int offset;
    for (int index = 0; index < item.count; index++) begin
      offset = int'(item.first - TABLE_FIRST) + index;
      table_expected[offset] = fiducial_readback(item.first + 16'(index), pattern_word(item.seed, item.first +
                                                                                      16'(index)));
      table_known[offset] = 1;
    end
  endfunction

  // Compare words read from the table with the model. A word may instead hold the data of a frame in partial,
  // and the model then takes it. Returns, per partial frame, how many of its words were found.
  function automatic void compare_table(input logic [15:0] first, input int count, input logic [31:0] words [$],
                                        input string when, input write_t partial [$], output int taken [$]);
    logic [15:0] address;
    logic [31:0] value;
    int offset;
    int wrong;
    int unknown;
    int from;
    taken = {};
    foreach (partial[index]) taken.push_back(0);
    wrong = 0;
    unknown = 0;
    for (int index = 0; index < words.size(); index++) begin
      address = first + 16'(index);
      offset = int'(address - TABLE_FIRST);
      value = words[index];
      from = -1;
      foreach (partial[item])
        if (address >= partial[item].first && address < partial[item].first + 16'(partial[item].count) &&
            value === fiducial_readback(address, pattern_word(partial[item].seed, address)))
          from = item;
      if (from >= 0 && !(table_known[offset] && value === table_expected[offset])) begin
        taken[from]++;
        table_expected[offset] = value;
        table_known[offset] = 1;
      end else if (!table_known[offset]) begin
        unknown++;
      end else if (value !== table_expected[offset]) begin
        wrong++;
        if (wrong <= 5)
          fail($sformatf("table word %04h holds %08h %s, expected %08h%s", address, value, when,
                         table_expected[offset], pick(value[19:12] == 8'h00, " (not a test pattern word)", "")));
      end
    end
    check(words.size() == count && wrong == 0 && unknown == 0,
          $sformatf("%0d of %0d table words from %04h differ %s, %0d have no expected value", wrong, count, first,
                    when, unknown));
    note($sformatf("table %04h to %04h read back %s, %0d words differ", first, first + 16'(count - 1), when, wrong));
  endfunction

  task automatic check_table(input logic [15:0] first, input int count, input string when, input write_t partial [$],
                             output int taken [$], input int link = 0);
    logic [31:0] words [$];
    read_table(first, count, words, link);
    compare_table(first, count, words, when, partial, taken);
  endtask

  // change of DROP_CUT and REGISTER_FRAMES between two reads of a link
  function automatic string counter_change(input logic [31:0] earlier [$], input logic [31:0] later [$]);
    return $sformatf("DROP_CUT +%0d, REGISTER_FRAMES +%0d", later[LINK_DROP_CUT] - earlier[LINK_DROP_CUT],
                     later[LINK_REGISTER_FRAMES] - earlier[LINK_REGISTER_FRAMES]);
  endfunction

  // Send n full writes to consecutive parts of the table and OPEN, all back to back on port A
  task automatic write_burst(input int round, input int frames);
    write_t items [$];
    write_t item;
    write_t none [$];
    logic [31:0] tags [$];
    logic [31:0] open_tag;
    logic [31:0] earlier [$];
    logic [31:0] later [$];
    frame_t answers [$];
    bit answered [$];
    int taken [$];
    int words;
    int done;
    engine_state_t state;
    step = $sformatf("burst of %0d writes", frames);
    write_register(REG_STRIPE_NUMBER, 32'h300 + round);
    read_link(0, earlier, 1);

    // queue the writes and OPEN
    words = 0;
    for (int part = 0; part < frames; part++) begin
      queue_pattern(0, part_address(part), part_words(part), 1 + 16 * round + part, item);
      items.push_back(item);
      tags.push_back(item.tag);
      words += item.count;
    end
    queue_command(0, CMD_OPEN, open_tag);
    tags.push_back(open_tag);
    note($sformatf("%0d writes of %0d words in all and OPEN queued back to back on port A", frames, words));

    // every frame answered 0
    gather_replies(0, tags, reply_timeout, answers, answered);
    done = 0;
    foreach (items[index]) begin
      check(answered[index], $sformatf("burst of %0d: no reply to write %0d at %04h", frames, index,
                                       items[index].first));
      if (answered[index]) begin
        check_write_reply(0, answers[index], items[index].first, $sformatf("write %0d", index));
        check(answers[index].status == STATUS_DONE, $sformatf("burst of %0d: write %0d at %04h answered status %0d",
                                                              frames, index, items[index].first,
                                                              answers[index].status));
        if (answers[index].status == STATUS_DONE) done++;
      end
      apply_write(items[index]);
    end
    check(answered[frames], $sformatf("burst of %0d: no reply to the OPEN behind it", frames));
    if (answered[frames]) begin
      check_write_reply(0, answers[frames], REG_COMMAND, "OPEN");
      check(answers[frames].status == STATUS_DONE, $sformatf("burst of %0d: OPEN answered status %0d", frames,
                                                             answers[frames].status));
    end
    read_link(0, later, 1);
    note($sformatf("burst of %0d: %0d writes answered 0, OPEN %s, link A %s", frames, done,
                   pick(answered[frames], "answered", "not answered"), counter_change(earlier, later)));
    check(later[LINK_DROP_CUT] == earlier[LINK_DROP_CUT] &&
          later[LINK_REGISTER_FRAMES] == earlier[LINK_REGISTER_FRAMES] + frames + 1,
          $sformatf("burst of %0d: link A %s, expected DROP_CUT +0, REGISTER_FRAMES +%0d", frames,
                    counter_change(earlier, later), frames + 1));

    // table and OPEN applied
    check_table(TABLE_FIRST, words, $sformatf("after the burst of %0d", frames), none, taken);
    read_state(state, 1);
    check(holding_buffer(state, 32'h300 + round, ST_RECEIVING) >= 0,
          $sformatf("burst of %0d: OPEN behind it not applied: %s", frames, describe(state)));
  endtask

  // register_write_burst: 2, 4, 6 and 12 writes back to back on port A, then OPEN
  task automatic case_register_write_burst();
    int sizes [4] = '{2, 4, 6, 12};
    start_case(1, 0);
    foreach (sizes[round]) write_burst(round, sizes[round]);
  endtask

  // Read link A over port B and link B over port A, so that neither read counts on the link that it reads.
  // Between two such pairs each link counts one link read on top of its own frames.
  task automatic read_both_links(output logic [31:0] link_a [$], output logic [31:0] link_b [$]);
    read_link(0, link_a, 1);
    read_link(1, link_b, 0);
  endtask

  // register_write_burst_both: six full writes back to back on each port at once
  task automatic case_register_write_burst_both();
    write_t items [2][$];
    write_t item;
    write_t none [$];
    logic [31:0] tags [2][$];
    frame_t answers [2][$];
    bit answered [2][$];
    logic [31:0] earlier [2][$];
    logic [31:0] later [2][$];
    int order_link [$];
    int order_index [$];
    int taken [$];
    int swap;
    int alternations;
    start_case(1, 0);
    step = "bursts on both ports";
    read_both_links(earlier[0], earlier[1]);
    for (int index = 0; index < 6; index++) begin
      queue_pattern(0, part_address(index), FULL_WRITE, 101 + index, item);
      items[0].push_back(item);
      tags[0].push_back(item.tag);
      queue_pattern(1, BOTH_B_FIRST + 16'(FULL_WRITE * index), FULL_WRITE, 111 + index, item);
      items[1].push_back(item);
      tags[1].push_back(item.tag);
    end
    note($sformatf("six writes queued on each port, port A from %04h, port B from %04h", TABLE_FIRST, BOTH_B_FIRST));
    gather_replies(0, tags[0], reply_timeout, answers[0], answered[0]);
    gather_replies(1, tags[1], reply_timeout, answers[1], answered[1]);

    // every write answered 0, taken in the order of the replies
    for (int link = 0; link < 2; link++)
      foreach (items[link][index]) begin
        check(answered[link][index], $sformatf("no reply to write %0d at %04h on port %s", index,
                                               items[link][index].first, link_name(link)));
        if (!answered[link][index]) continue;
        check_write_reply(link, answers[link][index], items[link][index].first, $sformatf("write %0d", index));
        check(answers[link][index].status == STATUS_DONE,
              $sformatf("write %0d at %04h on port %s answered status %0d", index, items[link][index].first,
                        link_name(link), answers[link][index].status));
        order_link.push_back(link);
        order_index.push_back(index);
      end
    for (int first = 0; first < order_link.size(); first++)
      for (int second = first + 1; second < order_link.size(); second++)
        if (answers[order_link[second]][order_index[second]].received <
            answers[order_link[first]][order_index[first]].received) begin
          swap = order_link[first];
          order_link[first] = order_link[second];
          order_link[second] = swap;
          swap = order_index[first];
          order_index[first] = order_index[second];
          order_index[second] = swap;
        end
    alternations = 0;
    for (int index = 1; index < order_link.size(); index++)
      if (order_link[index] != order_link[index - 1]) alternations++;
    foreach (order_link[index]) apply_write(items[order_link[index]][order_index[index]]);

    // unanswered writes are still owed
    for (int link = 0; link < 2; link++)
      foreach (items[link][index])
        if (!answered[link][index]) apply_write(items[link][index]);

    // While both ports hold frames, the port served less recently goes first.
    note($sformatf("%0d replies, the port changed %0d times between them", order_link.size(), alternations));
    check(order_link.size() == 12 && alternations == 11,
          $sformatf("%0d replies with %0d changes of port, expected 12 replies alternating between the ports",
                    order_link.size(), alternations));
    read_both_links(later[0], later[1]);
    for (int link = 0; link < 2; link++) begin
      note($sformatf("link %s %s", link_name(link), counter_change(earlier[link], later[link])));
      check(later[link][LINK_DROP_CUT] == earlier[link][LINK_DROP_CUT] &&
            later[link][LINK_REGISTER_FRAMES] == earlier[link][LINK_REGISTER_FRAMES] + 7,
            $sformatf("link %s %s, expected DROP_CUT +0, REGISTER_FRAMES +7 (six writes and a link read)",
                      link_name(link), counter_change(earlier[link], later[link])));
    end
    check_table(TABLE_FIRST, TABLE_WORDS, "after both bursts", none, taken);
  endtask

  // register_write_flood: 30 full writes back to back on port A, answered 0 or busy
  task automatic case_register_write_flood();
    write_t items [$];
    write_t item;
    write_t none [$];
    logic [31:0] tags [$];
    frame_t answers [$];
    bit answered [$];
    logic [31:0] earlier [$];
    logic [31:0] later [$];
    int taken [$];
    int done;
    int busy;
    int missing;
    string pattern;
    start_case(1, 0);
    step = "flood";
    read_link(0, earlier, 1);
    for (int index = 0; index < FLOOD_FRAMES; index++) begin
      queue_pattern(0, part_address(index % FLOOD_PARTS), FULL_WRITE, 150 + index, item);
      items.push_back(item);
      tags.push_back(item.tag);
    end
    note($sformatf("%0d full writes queued back to back on port A over %0d parts of the table", FLOOD_FRAMES, FLOOD_PARTS));
    gather_replies(0, tags, reply_timeout, answers, answered);

    // A busy frame carries its tag, first address and a count of 0, and changes nothing.
    done = 0;
    busy = 0;
    missing = 0;
    pattern = "";
    foreach (items[index]) begin
      if (!answered[index]) begin
        missing++;
        pattern = {pattern, "-"};
        continue;
      end
      check_write_reply(0, answers[index], items[index].first, $sformatf("write %0d", index));
      check(answers[index].status == STATUS_DONE || answers[index].status == STATUS_BUSY,
            $sformatf("write %0d answered status %0d, expected 0 or 2", index, answers[index].status));
      if (answers[index].status == STATUS_DONE) begin
        done++;
        apply_write(items[index]);
      end
      if (answers[index].status == STATUS_BUSY) busy++;
      pattern = {pattern, $sformatf("%0d", answers[index].status)};
    end
    note($sformatf("replies in frame order (- for none): %s", pattern));
    note($sformatf("%0d writes answered 0, %0d busy, %0d without a reply", done, busy, missing));
    check(missing == 0, $sformatf("%0d of %0d writes got no reply", missing, FLOOD_FRAMES));

    // the crossing has room for ten full writes
    for (int index = 0; index < 10; index++)
      check(answered[index] && answers[index].status == STATUS_DONE,
            $sformatf("write %0d of the flood %s, but the crossing has room for the first ten", index,
                      answered[index] ? $sformatf("answered status %0d", answers[index].status) : "got no reply"));
    read_link(0, later, 1);
    note($sformatf("link A %s", counter_change(earlier, later)));
    check(later[LINK_DROP_CUT] - earlier[LINK_DROP_CUT] == busy,
          $sformatf("link A DROP_CUT grew by %0d, %0d busy replies", later[LINK_DROP_CUT] - earlier[LINK_DROP_CUT],
                    busy));
    check(later[LINK_REGISTER_FRAMES] - earlier[LINK_REGISTER_FRAMES] == done,
          $sformatf("link A REGISTER_FRAMES grew by %0d, %0d writes answered 0",
                    later[LINK_REGISTER_FRAMES] - earlier[LINK_REGISTER_FRAMES], done));
    check_table(TABLE_FIRST, FLOOD_PARTS * FULL_WRITE, "after the flood", none, taken);
  endtask

  // Expect an answered ID read on a port
  function automatic void check_id_reply(input int link, input bit ok, input frame_t reply, input string when);
    check(ok, $sformatf("no reply on port %s to the ID read %s", link_name(link), when));
    if (ok)
      check(reply.status == STATUS_DONE && reply.count == 1 && reply.words.size() == 1 &&
            reply.words[0] == 32'h4C44_4931 && reply.address == 32'(REG_ID),
            $sformatf("ID read on port %s %s answered status %0d, address %04h, %0d words, first %08h", link_name(link),
                      when, reply.status, reply.address, reply.words.size(),
                      reply.words.size() > 0 ? reply.words[0] : 32'h0));
  endfunction

  // Stop RXC of port A at a given time for a given length, with an ID read queued on port B meanwhile
  task automatic stop_rxc_a(input realtime at, input real length, output logic [31:0] during_tag,
                            output real detect);
    realtime stopped;
    if (at > $realtime) #(at - $realtime);
    mark_resets();
    rxc_enable[0] = 0;
    stopped = $realtime;
    wait_reset_rise(DOMAIN_RX, pulses_before[DOMAIN_RX], 5000.0);
    detect = reset_rise[DOMAIN_RX] - stopped;
    queue_read(1, REG_ID, 1, during_tag);
    #(stopped + length - $realtime);
    rxc_enable[0] = 1;
    wait_reset_fall(DOMAIN_RX, 5000.0);
    check_resets_alone(DOMAIN_RX);
  endtask

  // register_rx_reset_in_write: RXC of port A stopped while the engine applies a full write from it
  task automatic case_register_rx_reset_in_write();
    write_t cut;
    write_t four_words;
    write_t partial [$];
    logic [31:0] during_tag;
    logic [31:0] after_tag;
    logic [31:0] read_tag;
    logic [31:0] tags [$];
    logic [31:0] later [$];
    frame_t answers [$];
    bit answered [$];
    frame_t reply;
    bit ok;
    int taken [$];
    int id;
    real detect;
    realtime ended;
    start_case(1, 0);
    step = "table before the reset";
    write_pattern(0, part_address(0), FULL_WRITE, 1, reply);
    write_pattern(0, part_address(1), FULL_WRITE, 2, reply);

    // cut the write 4 us after it has left the PHY
    step = "rx reset in a write";
    queue_pattern(0, part_address(0), FULL_WRITE, 3, cut);
    id = phy_last_id(0);
    wait_frame_end(0, id, 100000.0, ended);
    stop_rxc_a(ended + 4000.0, 4000.0, during_tag, detect);
    note($sformatf("RXC of port A stopped for 4 us from 4 us after the write left PHY A, rx reset %0.3f us after the stop",
                   detect / 1000.0));

    // port B answers during and after the reset
    step = "port B after the reset";
    await_reply(1, during_tag, reply_timeout, reply, ok);
    check_id_reply(1, ok, reply, "sent during the rx reset of port A");
    queue_read(1, REG_ID, 1, after_tag);
    await_reply(1, after_tag, reply_timeout, reply, ok);
    check_id_reply(1, ok, reply, "sent after the rx reset of port A");

    // The cut write may go unanswered, and every later frame of port A is a frame of its own.
    step = "port A after the reset";
    queue_read(0, REG_ID, 1, read_tag);
    tags = {cut.tag, read_tag};
    gather_replies(0, tags, 50000.0, answers, answered);
    if (answered[0]) begin
      check_write_reply(0, answers[0], cut.first, "the cut write");
      check(answers[0].status == STATUS_BUSY, $sformatf("cut write answered status %0d, expected 2 or no reply",
                                                        answers[0].status));
    end
    note($sformatf("cut write %s", answered[0] ? $sformatf("answered status %0d", answers[0].status) :
                   "not answered"));
    check_id_reply(0, answered[1], answers[1], "after the rx reset");
    queue_pattern(0, part_address(2), 4, 4, four_words);
    tags = {four_words.tag};
    gather_replies(0, tags, reply_timeout, answers, answered);
    check(answered[0], "no reply to the write of four words after the rx reset");
    if (answered[0]) begin
      check_write_reply(0, answers[0], four_words.first, "the write of four words");
      check(answers[0].status == STATUS_DONE, $sformatf("write of four words after the rx reset answered status %0d",
                                                        answers[0].status));
    end
    apply_write(four_words);

    // only the cut write's own words may have changed
    partial = {cut};
    check_table(TABLE_FIRST, 2 * FULL_WRITE + 4, "after the rx reset", partial, taken);
    note($sformatf("%0d of the %0d words of the cut write were applied", taken[0], FULL_WRITE));
    read_link(0, later, 1);
    dump_link(0, later);
  endtask

  // register_rx_reset_in_header: the rx reset placed in steps around the start of a short write queued behind a
  // full one, until one placement leaves the short write unapplied and the next applies it in part or whole
  task automatic case_register_rx_reset_in_header();
    write_t long_write;
    write_t short_write;
    write_t partial [$];
    logic [31:0] during_tag;
    logic [31:0] read_tag;
    logic [31:0] tags [$];
    frame_t answers [$];
    bit answered [$];
    frame_t reply;
    bit ok;
    int taken [$];
    int id;
    int outcome;
    int previous;
    int starts;
    int long_taken;
    int short_taken;
    bit long_done;
    bit bracketed;
    real detect;
    real lead;
    real offset;
    realtime ended;
    string outcomes [4] = '{"long write cut", "short write lost whole", "short write cut", "both applied"};
    start_case(1, 0);

    // time a full write from its end at the PHY to the end of its reply
    step = "table before the resets";
    queue_pattern(0, part_address(2), FULL_WRITE, 1, long_write);
    id = phy_last_id(0);
    wait_frame_end(0, id, 100000.0, ended);
    tags = {long_write.tag};
    gather_replies(0, tags, reply_timeout, answers, answered);
    if (!answered[0]) abort("no reply to the first full write");
    check(answers[0].status == STATUS_DONE, $sformatf("first full write answered status %0d", answers[0].status));
    apply_write(long_write);
    lead = answers[0].received - ended;
    write_pattern(0, part_address(3), SHORT_WORDS, 2, reply);

    // measure how long the supervisor takes to see RXC stopped
    stop_rxc_a($realtime, 4000.0, during_tag, detect);
    await_reply(1, during_tag, reply_timeout, reply, ok);
    check_id_reply(1, ok, reply, "sent during the idle rx reset");
    note($sformatf("full write answered %0.3f us after it left PHY A, rx reset %0.3f us after RXC stops",
                   lead / 1000.0, detect / 1000.0));

    // The unit takes the short write's header as the full write's reply leaves it, about one reply frame
    // (12.2 us) before that reply has arrived. The placements start 250 ns ahead of that.
    previous = -1;
    bracketed = 0;
    for (int placement = 0; placement < PLACEMENTS && !bracketed; placement++) begin
      offset = -250.0 + PLACEMENT_STEP * placement;
      step = $sformatf("placement %0d", placement);
      queue_pattern(0, part_address(2), FULL_WRITE, 10 + 2 * placement, long_write);
      queue_pattern(0, part_address(3), SHORT_WORDS, 11 + 2 * placement, short_write);
      id = phy_last_id(0) - 1;
      wait_frame_end(0, id, 100000.0, ended);
      starts = tx_starts[0].size();
      stop_rxc_a(ended + lead - REPLY_WIRE + offset - detect, 4000.0, during_tag, detect);

      // Port B answers, and a read of the short write's words on port A is a frame of its own. The read waits
      // 1 us, because a frame that is already running as the rx logic leaves reset is counted as cut.
      #1000;
      queue_read(0, part_address(3), SHORT_WORDS, read_tag);
      await_reply(1, during_tag, reply_timeout, reply, ok);
      check_id_reply(1, ok, reply, $sformatf("sent during the rx reset of placement %0d", placement));
      tags = {long_write.tag, short_write.tag, read_tag};
      gather_replies(0, tags, 20000.0, answers, answered);
      check(answered[2], $sformatf("no reply on port A to the table read after the rx reset of placement %0d",
                                   placement));
      if (!ok && !answered[2]) abort($sformatf("register access hung on both ports after placement %0d", placement));
      for (int index = 0; index < 2; index++)
        if (answered[index]) begin
          check_write_reply(0, answers[index], index == 0 ? long_write.first : short_write.first,
                            pick(index == 0, "the full write", "the short write"));
          check(answers[index].status == STATUS_DONE || answers[index].status == STATUS_BUSY,
                $sformatf("%s of placement %0d answered status %0d", pick(index == 0, "full write", "short write"),
                          placement, answers[index].status));
        end

      // the table holds old or own words only
      long_done = answered[0] && answers[0].status == STATUS_DONE;
      if (long_done) apply_write(long_write);
      short_taken = 0;
      if (answered[2]) begin
        check(answers[2].status == STATUS_DONE && answers[2].address == 32'(part_address(3)) &&
              answers[2].count == SHORT_WORDS && answers[2].words.size() == SHORT_WORDS,
              $sformatf("table read of placement %0d answered status %0d, address %04h, %0d words", placement,
                        answers[2].status, answers[2].address, answers[2].words.size()));
        partial = {short_write};
        compare_table(part_address(3), SHORT_WORDS, answers[2].words, $sformatf("after placement %0d", placement),
                      partial, taken);
        short_taken = taken[0];
      end
      long_taken = -1;
      if (!long_done) begin
        partial = {long_write};
        check_table(part_address(2), FULL_WRITE, $sformatf("after placement %0d", placement), partial, taken);
        long_taken = taken[0];
      end
      if (answered[1] && answers[1].status == STATUS_DONE)
        check(short_taken == SHORT_WORDS, $sformatf("short write of placement %0d answered 0 with %0d of its words",
                                                    placement, short_taken));
      outcome = !long_done ? 0 : short_taken == 0 ? 1 : answered[1] && answers[1].status == STATUS_DONE ? 3 : 2;
      note($sformatf("placement %0d, %0.0f ns: %s, rx reset %s (full write %s%s, short write %s with %0d words)",
                     placement, offset, outcomes[outcome],
                     tx_starts[0].size() > starts ? $sformatf("%0.0f ns from the start of the next reply at the pins",
                                                              reset_rise[DOMAIN_RX] - tx_starts[0][starts]) :
                                                    "before any reply",
                     answered[0] ? $sformatf("status %0d", answers[0].status) : "unanswered",
                     long_taken < 0 ? "" : $sformatf(" with %0d words", long_taken),
                     answered[1] ? $sformatf("status %0d", answers[1].status) : "unanswered", short_taken));
      bracketed = previous == 1 && outcome >= 2;
      previous = outcome;
    end
    step = "table after the resets";
    partial = {};
    check_table(part_address(2), FULL_WRITE + SHORT_WORDS, "after the last placement", partial, taken);
    check(bracketed, $sformatf("no placement left the short write unapplied just before one that applied some of it, in %0d steps of %0.1f ns from -250 ns",
                               PLACEMENTS, PLACEMENT_STEP));
  endtask

  localparam int RESEND_FRAMES = 52;
  localparam int RESEND_STEP = 64;
  localparam int RESEND_SEED = 200;
  localparam int RESEND_ROUNDS = 20;
  localparam real RESEND_REACTION = 50000.0;
  localparam real WIRE_SLOT = 8.0 * (FRAME_BYTES + 8 + 12);

  function automatic logic [15:0] resend_address(input int frame);
    return TABLE_FIRST + 16'(RESEND_STEP * frame);
  endfunction

  // Position of the busy reply that arrived first, or -1
  function automatic int first_busy_reply(input bit answered [$], input frame_t answers [$]);
    int position;
    position = -1;
    foreach (answered[index])
      if (answered[index] && answers[index].status == STATUS_BUSY &&
          (position < 0 || answers[index].received < answers[position].received))
        position = index;
    return position;
  endfunction

  // register_busy_resend: 52 overlapping full writes sent one at a time and back to back on port A. Each round
  // stops at the first busy reply, waits for every reply and resends from the first frame answered busy.
  task automatic case_register_busy_resend();
    write_t items [RESEND_FRAMES];
    write_t item;
    write_t none [$];
    logic [31:0] tags [$];
    logic [31:0] waiting [$];
    int waiting_at [$];
    int sent [$];
    realtime ends [$];
    frame_t answers [$];
    bit answered [$];
    frame_t more [$];
    bit more_answered [$];
    logic [31:0] earlier [$];
    logic [31:0] later [$];
    int applied [RESEND_FRAMES];
    int taken [$];
    int round;
    int first;
    int next;
    int frame;
    int seen;
    int first_busy;
    int resend_from;
    int done;
    int busy;
    int busy_total;
    int sends;
    int wrong;
    real spacing;
    real least;
    real most;
    realtime decided;
    realtime busy_reply_time;
    string pattern;
    start_case(1, 0);
    step = "counters before";
    read_link(0, earlier, 1);
    foreach (applied[index]) applied[index] = 0;
    busy_total = 0;
    sends = 0;
    busy_reply_time = -1.0;
    note($sformatf("%0d full writes of %0d words to the table from %04h, %0d words apart", RESEND_FRAMES, FULL_WRITE,
                   TABLE_FIRST, RESEND_STEP));

    first = 0;
    for (round = 0; round < RESEND_ROUNDS && first < RESEND_FRAMES; round++) begin
      step = $sformatf("round %0d", round);
      tags = {};
      answers = {};
      answered = {};
      sent = {};
      ends = {};
      next = first;
      if (busy_reply_time >= 0.0)
        note($sformatf("round %0d: resend from frame %0d, %0.3f us after the first busy reply of the last round",
                       round, first, ($realtime - busy_reply_time) / 1000.0));

      // send one frame at a time until a busy reply has come
      forever begin
        wait_phy_idle(0, 100000.0);
        if (ends.size() < sent.size()) ends.push_back(phy_a.last_sent_time);
        void'(take_replies(0, tags, answers, answered));
        seen = first_busy_reply(answered, answers);
        if (seen >= 0 || next == RESEND_FRAMES) break;
        queue_pattern(0, resend_address(next), FULL_WRITE, RESEND_SEED + next, item);
        items[next] = item;
        tags.push_back(item.tag);
        sent.push_back(next);
        next++;
      end
      decided = $realtime;
      sends += sent.size();
      if (seen >= 0) begin
        note($sformatf("round %0d: busy reply to frame %0d came at %0.3f us, frames %0d to %0d sent, the last left PHY A at %0.3f us",
                       round, sent[seen], answers[seen].received / 1000.0, first, next - 1,
                       ends[ends.size() - 1] / 1000.0));
        check(decided - answers[seen].received < RESEND_REACTION,
              $sformatf("round %0d: the host stopped %0.3f us after the busy reply, later than %0.1f us", round,
                        (decided - answers[seen].received) / 1000.0, RESEND_REACTION / 1000.0));
      end else begin
        note($sformatf("round %0d: frames %0d to %0d sent without a busy reply", round, first, next - 1));
      end

      // frames left back to back
      least = 0.0;
      most = 0.0;
      for (int position = 1; position < ends.size(); position++) begin
        spacing = ends[position] - ends[position - 1];
        if (position == 1 || spacing < least) least = spacing;
        if (position == 1 || spacing > most) most = spacing;
      end
      if (ends.size() > 1) begin
        note($sformatf("round %0d: frames left PHY A %0.3f to %0.3f us apart", round, least / 1000.0, most / 1000.0));
        check(least > WIRE_SLOT - 4.0 && most < WIRE_SLOT + 4.0,
              $sformatf("round %0d: frames left PHY A %0.3f to %0.3f us apart, expected %0.3f us", round,
                        least / 1000.0, most / 1000.0, WIRE_SLOT / 1000.0));
      end

      // wait for the rest of the replies
      waiting = {};
      waiting_at = {};
      foreach (tags[position])
        if (!answered[position]) begin
          waiting.push_back(tags[position]);
          waiting_at.push_back(position);
        end
      gather_replies(0, waiting, reply_timeout, more, more_answered);
      foreach (waiting_at[index])
        if (more_answered[index]) begin
          answers[waiting_at[index]] = more[index];
          answered[waiting_at[index]] = 1;
        end

      // every frame answered once, 0 or busy, and none applied after a busy one
      pattern = "";
      done = 0;
      busy = 0;
      first_busy = -1;
      resend_from = -1;
      foreach (sent[position]) begin
        frame = sent[position];
        if (!answered[position]) begin
          fail($sformatf("round %0d: frame %0d (tag %0d) got no reply", round, frame, tags[position]));
          pattern = {pattern, "-"};
          if (resend_from < 0) resend_from = position;
          continue;
        end
        pattern = {pattern, $sformatf("%0d", answers[position].status)};
        check_write_reply(0, answers[position], items[frame].first, $sformatf("round %0d frame %0d", round, frame));
        check(answers[position].status == STATUS_DONE || answers[position].status == STATUS_BUSY,
              $sformatf("round %0d: frame %0d answered status %0d, expected 0 or 2", round, frame,
                        answers[position].status));
        if (answers[position].status != STATUS_DONE && resend_from < 0) resend_from = position;
        if (answers[position].status == STATUS_BUSY) begin
          busy++;
          if (first_busy < 0) first_busy = position;
        end
        if (answers[position].status == STATUS_DONE) begin
          done++;
          applied[frame]++;
          check(first_busy < 0, $sformatf("round %0d: frame %0d answered 0 after frame %0d of the round was busy",
                                           round, frame, first_busy < 0 ? -1 : sent[first_busy]));
        end
      end
      busy_total += busy;
      note($sformatf("round %0d: replies to frames %0d to %0d in order sent (- for none): %s", round, first, next - 1,
                     pattern));
      note($sformatf("round %0d: %0d answered 0, %0d busy", round, done, busy));
      if (first_busy >= 0) begin
        busy_reply_time = answers[first_busy].received;
        note($sformatf("round %0d: first busy frame %0d left PHY A at %0.3f us, its reply came at %0.3f us",
                       round, sent[first_busy], ends[first_busy] / 1000.0, answers[first_busy].received / 1000.0));
      end
      if (round == 0) check(first_busy >= 0, "no frame of the first round was busy, so the resend went untested");
      first = resend_from < 0 ? next : sent[resend_from];
    end
    check(first == RESEND_FRAMES, $sformatf("frames from %0d on still not applied after %0d rounds", first, round));

    // each frame applied once
    wrong = 0;
    foreach (applied[index]) begin
      check(applied[index] == 1, $sformatf("frame %0d answered 0 %0d times over all rounds, expected once", index,
                                           applied[index]));
      if (applied[index] != 1) wrong++;
    end
    note($sformatf("%0d rounds, %0d frames sent, %0d busy replies, %0d of %0d frames not answered 0 exactly once",
                   round, sends, busy_total, wrong, RESEND_FRAMES));

    // counters and table
    step = "counters and table";
    read_link(0, later, 1);
    note($sformatf("link A %s", counter_change(earlier, later)));
    check(later[LINK_REGISTER_FRAMES] - earlier[LINK_REGISTER_FRAMES] == RESEND_FRAMES,
          $sformatf("link A REGISTER_FRAMES grew by %0d, expected %0d", later[LINK_REGISTER_FRAMES] -
                    earlier[LINK_REGISTER_FRAMES], RESEND_FRAMES));
    check(later[LINK_DROP_CUT] - earlier[LINK_DROP_CUT] == busy_total,
          $sformatf("link A DROP_CUT grew by %0d, %0d busy replies", later[LINK_DROP_CUT] - earlier[LINK_DROP_CUT],
                    busy_total));
    for (int index = 0; index < RESEND_FRAMES; index++) begin
      item.first = resend_address(index);
      item.count = FULL_WRITE;
      item.seed = RESEND_SEED + index;
      apply_write(item);
    end
    check_table(TABLE_FIRST, RESEND_STEP * (RESEND_FRAMES - 1) + FULL_WRITE, "after the resends", none, taken);
  endtask
