// Register path cases

  localparam logic [15:0] TABLE_FIRST = 16'h1000;
  localparam int TABLE_WORDS = 4096;
  localparam int FULL_WRITE = DATA_BYTES / 4;
  localparam logic [15:0] BOTH_B_FIRST = 16'(TABLE_FIRST + TABLE_WORDS - 6 * FULL_WRITE);
  localparam int FLOOD_FRAMES = 30;
  localparam int FLOOD_PARTS = 10;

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
