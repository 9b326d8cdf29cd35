// Rate run monitors and sequence

  // SDRAM commands at the model pins, per channel
  longint command_cycles [2] = '{0, 0};
  longint clock_cycles [2] = '{0, 0};

  always @(posedge a_clk) begin
    clock_cycles[0]++;
    if (a_cke && !a_cs_n && !(a_ras_n && a_cas_n && a_we_n)) command_cycles[0]++;
  end

  always @(posedge b_clk) begin
    clock_cycles[1]++;
    if (b_cke && !b_cs_n && !(b_ras_n && b_cas_n && b_we_n)) command_cycles[1]++;
  end

  // Fill lead at each line_go, in lines above the compute rule
  bit rate_exposing = 0;
  int fill_lead_min [2] = '{1 << 30, 1 << 30};
  int fill_lead_line [2] = '{-1, -1};

  always @(posedge dut.clk_core)
    if (rate_exposing && dut.u_seq.line_go)
      for (int channel = 0; channel < 2; channel++) begin
        int need;
        int lead;
        need = int'(dut.u_seq.line_y) + 65;
        lead = int'(dut.u_seq.filled[channel]) - need;

        // Lines after the fill has reached the end of the stripe show no lead, so they are left out.
        if (int'(dut.u_seq.filled[channel]) < int'(dut.u_seq.lines) && lead < fill_lead_min[channel]) begin
          fill_lead_min[channel] = lead;
          fill_lead_line[channel] = int'(dut.u_seq.line_y);
        end
      end

  // Fill latency from the accepted request to the last broadcast word
  longint fill_taken [2][$];
  longint fill_latency_max [2] = '{0, 0};
  longint core_cycle = 0;

  always @(posedge dut.clk_core) begin
    core_cycle++;
    if (`SDRAM_A.fill_req && `SDRAM_A.fill_ready) fill_taken[0].push_back(core_cycle);
    if (`SDRAM_B.fill_req && `SDRAM_B.fill_ready) fill_taken[1].push_back(core_cycle);
    if (`SDRAM_A.core.bc_line_done && fill_taken[0].size() > 0) begin
      longint latency;
      latency = core_cycle - fill_taken[0].pop_front();
      if (rate_exposing && latency > fill_latency_max[0]) fill_latency_max[0] = latency;
    end
    if (`SDRAM_B.core.bc_line_done && fill_taken[1].size() > 0) begin
      longint latency;
      latency = core_cycle - fill_taken[1].pop_front();
      if (rate_exposing && latency > fill_latency_max[1]) fill_latency_max[1] = latency;
    end
  end

  // Time to take a whole frame into the write stream
  longint frame_started [2] = '{-1, -1};
  longint frame_take_max [2] = '{0, 0};

  always @(posedge dut.clk_core) begin
    if (`SDRAM_A.core.fs_valid && `SDRAM_A.core.fs_ready) begin
      if (`SDRAM_A.core.fs_first) frame_started[0] = core_cycle;
      if (`SDRAM_A.core.fs_last && frame_started[0] >= 0 && core_cycle - frame_started[0] > frame_take_max[0])
        frame_take_max[0] = core_cycle - frame_started[0];
    end
    if (`SDRAM_B.core.fs_valid && `SDRAM_B.core.fs_ready) begin
      if (`SDRAM_B.core.fs_first) frame_started[1] = core_cycle;
      if (`SDRAM_B.core.fs_last && frame_started[1] >= 0 && core_cycle - frame_started[1] > frame_take_max[1])
        frame_take_max[1] = core_cycle - frame_started[1];
    end
  end

  // End times of the frames that each PHY sent. The name differs from the
  // case runner's frame_ends, which the rate runner's methods would see first.
  realtime phy_frame_ends [2][$];

  initial begin
    int seen [2] = '{0, 0};
    forever begin
      #200;
      while (seen[0] < phy_a.frames_sent) begin
        phy_frame_ends[0].push_back($realtime);
        seen[0]++;
      end
      while (seen[1] < phy_b.frames_sent) begin
        phy_frame_ends[1].push_back($realtime);
        seen[1]++;
      end
    end
  end

class rate_runner extends case_runner;

  int lines;
  int frame_count;
  int tail_frames = 64;
  int tail_first;
  logic [31:0] crc_expected [$];
  bytes_t sample [2][$];
  bytes_t sample_next [$];
  int sample_picks [$];
  int crc_mismatches = 0;
  int crc_checked = 0;

  // Print a figure for the run script
  function automatic void result(input string name, input real value, input string unit);
    $display("RESULT %s %0.6f %s", name, value, unit);
  endfunction

  // Source word g of a full line, columns -64 + 32g to -33 + 32g
  function automatic logic [31:0] source_word(input logic [31:0] stripe, input int line, input int g);
    logic [31:0] value;
    value = stripe * 32'h9E37_79B9 + 32'(line) * 32'd132 + 32'(g);
    value = value ^ 32'h5BD1_E995;
    value = value ^ (value >> 16);
    value = value * 32'h85EB_CA6B;
    value = value ^ (value >> 13);
    value = value * 32'hC2B2_AE35;
    value = value ^ (value >> 16);
    return value;
  endfunction

  function automatic logic [31:0] link_word(input int link, input logic [31:0] stripe, input int line,
                                            input int word);
    return source_word(stripe, line, link == 0 ? word : word + 64);
  endfunction

  // Stripe data frame n of a half-stripe
  function automatic bytes_t stripe_frame(input int link, input logic [31:0] stripe, input int n);
    bytes_t frame;
    words_t none;
    int start;
    int valid;
    int total;
    frame = register_frame(link, TYPE_DATA, seq_start[link] + 32'(n), 16'h0, 0, none);
    total = LINE_BYTES * lines;
    start = DATA_BYTES * n;
    valid = total - start < DATA_BYTES ? total - start : DATA_BYTES;
    put32(frame, PAYLOAD + 4, stripe);
    put32(frame, PAYLOAD + 12, 32'(start / LINE_BYTES));
    frame[PAYLOAD + 16] = 8'((start % LINE_BYTES) >> 8);
    frame[PAYLOAD + 17] = 8'(start % LINE_BYTES);
    frame[PAYLOAD + 18] = 8'(valid >> 8);
    frame[PAYLOAD + 19] = 8'(valid);
    frame[PAYLOAD + 20] = 8'((n == 0 ? 1 : 0) | (n == frame_count - 1 ? 2 : 0));
    for (int index = 0; index < valid / 4; index++) begin
      int position;
      position = start / 4 + index;
      put32(frame, DATA_START + 4 * index, link_word(link, stripe, position / 68, position % 68));
    end
    seal(frame);
    return frame;
  endfunction

  // Read the case files of the rate run
  task automatic load_rate_case();
    string error;
    string picks;
    step = "load case files";
    void'(read_wire_file({case_dir, "/reg_config.hex"}, reg_config, error));
    if (error != "") abort(error);
    void'(read_wire_file({case_dir, "/reg_fit_start.hex"}, reg_fit_start, error));
    if (error != "") abort(error);
    void'(read_wire_file({case_dir, "/reg_readback.hex"}, reg_readback, error));
    if (error != "") abort(error);
    void'(read_wire_file({case_dir, "/sample_a.hex"}, sample[0], error));
    if (error != "") abort(error);
    void'(read_wire_file({case_dir, "/sample_b.hex"}, sample[1], error));
    if (error != "") abort(error);
    void'(read_wire_file({case_dir, "/sample_next.hex"}, sample_next, error));
    if (error != "") abort(error);
    void'(read_words({case_dir, "/readback.hex"}, readback_words, error));
    if (error != "") abort(error);
    void'(read_words({case_dir, "/coef.hex"}, coef_words, error));
    if (error != "") abort(error);
    void'(read_words({case_dir, "/crc.hex"}, crc_expected, error));
    if (error != "") abort(error);
    stripe_number = 32'(parameter_value("stripe_number"));
    lines = int'(parameter_value("stripe_lines"));
    seq_start[0] = 32'(parameter_value("seq_start_a"));
    seq_start[1] = 32'(parameter_value("seq_start_b"));
    frame_count = (LINE_BYTES * lines + DATA_BYTES - 1) / DATA_BYTES;
    check(frame_count == parameter_value("frames_a"), "frames per link differ from the case");
    check(reg_config.size() == parameter_value("reg_config_frames"), "reg_config.hex frame count");
    check(reg_readback.size() == parameter_value("reg_readback_frames"), "reg_readback.hex frame count");
    check(readback_words.size() == parameter_value("readback_words"), "readback.hex word count");
    check(crc_expected.size() == lines, $sformatf("crc.hex holds %0d lines, the stripe %0d", crc_expected.size(),
                                                  lines));
    void'($value$plusargs("tail_frames=%d", tail_frames));
    if (tail_frames > frame_count) tail_frames = frame_count;
    check(tail_frames >= 2, $sformatf("%0d frames sent of the first stripe, at least 2 are needed", tail_frames));
    tail_first = frame_count - tail_frames;
    sample_picks = '{0, 1, frame_count - 1};
    if (frame_count <= 2) sample_picks = frame_count == 1 ? '{0} : '{0, 1};
    note($sformatf("%0d lines, %0d frames a link, %0d expected line CRCs, %0d zones", lines, frame_count,
                   crc_expected.size(), coef_words.size() / 6));
  endtask

  function automatic bit same_bytes(input bytes_t left, input bytes_t right);
    if (left.size() != right.size()) return 0;
    foreach (left[index]) if (left[index] != right[index]) return 0;
    return 1;
  endfunction

  // Built frames must equal the model's frames byte for byte
  task automatic check_samples();
    bytes_t built;
    step = "frame samples";
    for (int link = 0; link < 2; link++) begin
      check(sample[link].size() == sample_picks.size(), $sformatf("sample_%s.hex holds %0d frames",
                                                                  link == 0 ? "a" : "b", sample[link].size()));
      foreach (sample[link][index]) begin
        if (index >= sample_picks.size()) break;
        built = stripe_frame(link, stripe_number, sample_picks[index]);
        check(same_bytes(built, sample[link][index]), $sformatf("link %s frame %0d differs from the model's", link_name(link),
                                                      sample_picks[index]));
      end
    end
    built = stripe_frame(0, stripe_number + 1, 0);
    check(sample_next.size() == 1 && same_bytes(built, sample_next[0]), "first frame of the next stripe differs from the model's");
    note($sformatf("built frames %0d, %0d and %0d of both links and frame 0 of the next stripe compared with the model's",
                   sample_picks[0], sample_picks.size() > 1 ? sample_picks[1] : 0, sample_picks[sample_picks.size() - 1]));
  endtask

  // Stream a half-stripe at the full rate, two frames queued at a time
  int streaming [2] = '{0, 0};

  task automatic stream(input int link, input logic [31:0] stripe, input int first);
    bytes_t frame;
    for (int n = first; n < frame_count; n++) begin
      frame = stripe_frame(link, stripe, n);
      while (pending(link) >= 2) #200;
      queue_frame(link, frame);
      if (link == 0 && n > 0 && n % 2000 == 0)
        note($sformatf("stripe %0d frame %0d of %0d queued on link A", stripe, n, frame_count));
    end
    streaming[link]--;
  endtask

  task automatic start_stream(input logic [31:0] stripe, input int first);
    for (int link = 0; link < 2; link++) begin
      automatic int port = link;
      streaming[port]++;
      fork
        stream(port, stripe, first);
      join_none
    end
    #0;
  endtask

  // Wait until both PHYs have sent every frame of the stripe
  task automatic wait_streamed(input int sent_before [2], input int count, input real timeout);
    realtime deadline;
    deadline = $realtime + timeout;
    while ((streaming[0] != 0 || streaming[1] != 0 || phy_frame_ends[0].size() < sent_before[0] + count ||
            phy_frame_ends[1].size() < sent_before[1] + count) && $realtime < deadline)
      #1000;
    if (phy_frame_ends[0].size() < sent_before[0] + count || phy_frame_ends[1].size() < sent_before[1] + count)
      abort($sformatf("stripe frames not sent within %0.1f us", timeout / 1000.0));
  endtask

  // SDRAM writes of a channel
  function automatic longint sdram_writes(input int channel);
    return channel == 0 ? sdram_a.writes : sdram_b.writes;
  endfunction

  function automatic longint sdram_reads(input int channel);
    return channel == 0 ? sdram_a.reads : sdram_b.reads;
  endfunction

  // Time at which both channels hold every word of a stripe
  task automatic wait_written(input longint base [2], input longint words, input real timeout,
                              output realtime written);
    realtime deadline;
    deadline = $realtime + timeout;
    while ((sdram_writes(0) < base[0] + words || sdram_writes(1) < base[1] + words) && $realtime < deadline) #100;
    written = $realtime;
    check(sdram_writes(0) == base[0] + words && sdram_writes(1) == base[1] + words,
          $sformatf("SDRAM writes for the stripe %0d and %0d, expected %0d each", sdram_writes(0) - base[0],
                    sdram_writes(1) - base[1], words));
  endtask

  // Compare a buffer with the source words, every line
  task automatic check_pattern(input int link, input int buffer, input logic [31:0] stripe, input int first_word);
    int errors;
    logic [31:0] stored;
    logic [31:0] wanted;
    errors = 0;
    for (int y = first_word / 68; y < lines; y++)
      for (int w = y == first_word / 68 ? first_word % 68 : 0; w < 68; w++) begin
        stored = link == 0 ? sdram_a.peek((buffer << 24) + 68 * y + w) : sdram_b.peek((buffer << 24) + 68 * y + w);
        wanted = link_word(link, stripe, y, w);
        if (stored !== wanted) begin
          errors++;
          if (errors <= 5)
            fail($sformatf("SDRAM %s buffer %0d line %0d word %0d holds %08h, source %08h", link_name(link), buffer,
                           y, w, stored, wanted));
        end
      end
    check(errors == 0, $sformatf("SDRAM %s buffer %0d: %0d words differ", link_name(link), buffer, errors));
    note($sformatf("SDRAM %s buffer %0d holds the %0d lines of stripe %0d from word %0d", link_name(link), buffer,
                   lines, stripe, first_word));
  endtask

  // Load the frames before tail_first straight into a buffer, as their writes would leave it
  task automatic preload(input int buffer, input logic [31:0] stripe);
    int words;
    words = DATA_BYTES / 4 * tail_first;
    for (int position = 0; position < words; position++) begin
      sdram_a.poke((buffer << 24) + position, link_word(0, stripe, position / 68, position % 68));
      sdram_b.poke((buffer << 24) + position, link_word(1, stripe, position / 68, position % 68));
    end
    note($sformatf("SDRAM A and B buffer %0d preloaded with frames 0 to %0d of stripe %0d (%0d words a channel)",
                   buffer, tail_first - 1, stripe, words));
  endtask

  // Set the first sequence number of both links
  task automatic write_seq_start(input logic [31:0] first_a, input logic [31:0] first_b);
    words_t data;
    int status;
    data = new [2];
    data[0] = first_a;
    data[1] = first_b;
    write_registers(REG_SEQ_START_A, data, status);
    check(status == STATUS_DONE, $sformatf("SEQ_START write answered status %0d", status));
  endtask

  // Check the CRC of every exposed line as it arrives
  int exposure_first = 0;
  bit crc_running = 0;

  task automatic watch_lines();
    int seen;
    bytes_t line_bytes;
    logic [31:0] crc;
    line_bytes = new [512];
    seen = exposure_first;
    crc_running = 1;
    while (crc_running) begin
      #500;
      if (modulator.lines > seen + 1) begin
        fail($sformatf("%0d lines arrived between two samples of the CRC monitor", modulator.lines - seen));
        seen = modulator.lines - 1;
      end
      if (modulator.lines == seen + 1) begin
        for (int index = 0; index < 512; index++)
          for (int b = 0; b < 8; b++) line_bytes[index][7 - b] = modulator.last_line[8 * index + b];
        crc = crc32(line_bytes, 0, 511);
        if (seen - exposure_first < crc_expected.size()) begin
          crc_checked++;
          if (crc != crc_expected[seen - exposure_first]) begin
            crc_mismatches++;
            if (crc_mismatches <= 10)
              fail($sformatf("stripe line %0d CRC %08h, the model gives %08h", seen - exposure_first, crc,
                             crc_expected[seen - exposure_first]));
          end
        end
        seen++;
        if ((seen - exposure_first) % 2000 == 0)
          note($sformatf("line %0d of %0d exposed, %0d CRC mismatches", seen - exposure_first, lines, crc_mismatches));
      end
    end
  endtask

  // Counters sampled at a moment of the exposure
  typedef struct {
    realtime at;
    longint reads [2];
    longint writes [2];
    longint commands [2];
    longint clocks [2];
    int frames [2];
  } sample_t;

  function automatic sample_t take_sample();
    sample_t value;
    value.at = $realtime;
    for (int channel = 0; channel < 2; channel++) begin
      value.reads[channel] = sdram_reads(channel);
      value.writes[channel] = sdram_writes(channel);
      value.commands[channel] = command_cycles[channel];
      value.clocks[channel] = clock_cycles[channel];
      value.frames[channel] = phy_frame_ends[channel].size();
    end
    return value;
  endfunction

  // Payload rate from the end times of frames a to b of a link
  function automatic real payload_rate(input int link, input int first, input int last);
    if (last <= first) return 0.0;
    return (last - first) * DATA_BYTES * 8.0 / (phy_frame_ends[link][last] - phy_frame_ends[link][first]);
  endfunction

  // Name the stripe that ARM takes
  task automatic write_number(input logic [31:0] number);
    words_t data;
    int status;
    data = new [2];
    data[0] = number;
    data[1] = lines;
    write_registers(REG_STRIPE_NUMBER, data, status);
    check(status == STATUS_DONE, $sformatf("STRIPE_NUMBER write answered status %0d", status));
  endtask

  task automatic case_rate();
    int buffer;
    int next_buffer;
    int complete_buffer;
    int status;
    int sent [2];
    int rises;
    int first_line;
    int steady_first;
    int steady_last;
    longint base [2];
    longint expected [LINK_WORDS];
    logic [31:0] value;
    realtime written;
    realtime exposure_start;
    realtime exposure_end;
    realtime deadline;
    realtime next_start;
    realtime next_written;
    realtime next_complete;
    realtime trigger_time;
    sample_t steady_begin;
    sample_t steady_end;
    sample_t exposure_begin;
    sample_t exposure_close;
    real line_period;
    real frame_period [2];
    int gap;

    load_rate_case();
    check_samples();
    drift_clocks();

    // A wider gap on link B is the planted fault of the rate checks.
    if ($value$plusargs("gap_bytes_b=%d", gap)) begin
      phy_b.gap_bytes = gap;
      note($sformatf("planted: link B sends with a gap of %0d bytes", gap));
    end
    bring_up();
    configure_and_fit();

    // receive the first stripe: preload its head, send its tail
    // SEQ_START is moved to the first frame sent, so the tail carries the sequence numbers of a whole stripe.
    step = "receive first stripe";
    write_seq_start(seq_start[0] + tail_first, seq_start[1] + tail_first);
    open_stripe(stripe_number, lines);
    wait_stripe(stripe_number, ST_RECEIVING, 2.0e6, buffer);
    preload(buffer, stripe_number);
    for (int link = 0; link < 2; link++) begin
      sent[link] = phy_frame_ends[link].size();
      base[link] = sdram_writes(link);
    end
    note($sformatf("stripe %0d of %0d lines opened, streaming frames %0d to %0d on each link", stripe_number, lines,
                   tail_first, frame_count - 1));
    start_stream(stripe_number, tail_first);
    wait_streamed(sent, tail_frames, 1.5 * 12304.0 * (tail_frames + 20));
    wait_written(base, 68 * longint'(lines) - DATA_BYTES / 4 * tail_first, 200000.0, written);
    for (int link = 0; link < 2; link++) begin
      frame_period[link] = (phy_frame_ends[link][sent[link] + tail_frames - 1] - phy_frame_ends[link][sent[link]]) /
                           (tail_frames - 1);
      note($sformatf("link %s sent %0d frames, %0.3f ns apart, %0.2f Mb/s of payload", link_name(link), tail_frames,
                     frame_period[link], payload_rate(link, sent[link], sent[link] + tail_frames - 1) * 1000.0));
      result($sformatf("receive_frame_period_%s", link == 0 ? "a" : "b"), frame_period[link], "ns");
      result($sformatf("receive_payload_rate_%s", link == 0 ? "a" : "b"),
             payload_rate(link, sent[link], sent[link] + tail_frames - 1) * 1000.0, "Mb/s");
    end
    next_start = phy_frame_ends[0][sent[0]] - frame_period[0];
    result("tail_frames", tail_frames, "frames");
    result("receive_first_tail", (written - next_start) / 1.0e6, "ms");
    wait_stripe(stripe_number, ST_COMPLETE, 2.0e6, complete_buffer);
    check(complete_buffer == buffer, $sformatf("stripe %0d COMPLETE in buffer %0d, opened in %0d", stripe_number,
                                               complete_buffer, buffer));
    note($sformatf("%0d frames of stripe %0d received in %0.3f ms, last word in SDRAM at %0.3f us", tail_frames,
                   stripe_number, (written - next_start) / 1.0e6, written / 1000.0));
    for (int link = 0; link < 2; link++) check_pattern(link, buffer, stripe_number, DATA_BYTES / 4 * tail_first);

    // open the next stripe, arm this one
    step = "open next stripe";
    command(CMD_CLEAR_EVENTS, status);
    check(status == STATUS_DONE, $sformatf("CLEAR_EVENTS answered status %0d", status));
    write_seq_start(seq_start[0], seq_start[1]);
    open_stripe(stripe_number + 1, lines);
    write_number(stripe_number);
    arm_stripe(stripe_number, buffer);

    // The trigger follows a few frames of the next stripe, so the whole exposure overlaps reception.
    step = "expose while receiving";
    for (int link = 0; link < 2; link++) begin
      sent[link] = phy_frame_ends[link].size();
      base[link] = sdram_writes(link);
    end
    start_stream(stripe_number + 1, 0);
    while (phy_frame_ends[0].size() < sent[0] + 4 || phy_frame_ends[1].size() < sent[1] + 4) #1000;
    next_start = phy_frame_ends[0][sent[0]] - frame_period[0];
    modulator.compare_enable = 0;
    first_line = modulator.lines;
    exposure_first = first_line;
    rises = shutter_rises.size();
    rate_exposing = 1;
    fork
      watch_lines();
    join_none
    trigger_time = $realtime;
    trigger.fire(100.0);

    // sample the counters at the start, in the steady middle and at the end
    // The fill ends about 200 lines before the exposure, so the steady part stops 256 lines early.
    steady_first = lines >= 1024 ? 256 : lines / 8;
    steady_last = lines >= 1024 ? lines - 256 : lines / 2;
    deadline = $realtime + (lines + 400) * 256 * CORE_PERIOD;
    while (modulator.lines < first_line + 1 && $realtime < deadline) #100;
    exposure_begin = take_sample();
    while (modulator.lines < first_line + steady_first && $realtime < deadline) #100;
    steady_begin = take_sample();
    while (modulator.lines < first_line + steady_last && $realtime < deadline) #100;
    steady_end = take_sample();
    while (modulator.lines < first_line + lines && $realtime < deadline) #100;
    exposure_close = take_sample();
    #(8 * 256 * CORE_PERIOD);
    rate_exposing = 0;
    crc_running = 0;
    #1000;
    check(modulator.lines == first_line + lines,
          $sformatf("%0d lines exposed, expected %0d", modulator.lines - first_line, lines));
    if (modulator.lines < first_line + lines) abort("exposure did not end");

    // output rate at the pins
    exposure_start = modulator.line_start_times[first_line];
    exposure_end = modulator.line_start_times[first_line + lines - 1] + 256 * CORE_PERIOD;
    line_period = (modulator.line_start_times[first_line + lines - 1] - exposure_start) / (lines - 1);
    result("line_period", line_period, "ns");
    result("pixel_rate", 4096.0 / line_period, "Gpix/s");
    result("exposure_time", (exposure_end - exposure_start) / 1.0e6, "ms");
    result("crc_lines_checked", crc_checked, "lines");
    result("crc_mismatches", crc_mismatches, "lines");
    check(crc_checked == lines, $sformatf("%0d of %0d line CRCs checked", crc_checked, lines));
    check(crc_mismatches == 0, $sformatf("%0d of %0d lines differ from the model", crc_mismatches, lines));
    check_shutter(first_line, lines, rises);

    // link payload during the exposure
    for (int link = 0; link < 2; link++) begin
      int first;
      int last;
      first = exposure_begin.frames[link];
      last = exposure_close.frames[link] - 1;
      result($sformatf("exposure_payload_rate_%s", link == 0 ? "a" : "b"), payload_rate(link, first, last) * 1000.0,
             "Mb/s");
      result($sformatf("exposure_frames_%s", link == 0 ? "a" : "b"), last - first + 1, "frames");
    end

    // SDRAM traffic in the steady part of the exposure
    for (int channel = 0; channel < 2; channel++) begin
      real seconds;
      real clocks;
      string name;
      name = channel == 0 ? "a" : "b";
      seconds = (steady_end.at - steady_begin.at) * 1.0e-9;
      clocks = steady_end.clocks[channel] - steady_begin.clocks[channel];
      result({"sdram_write_rate_", name}, (steady_end.writes[channel] - steady_begin.writes[channel]) * 32.0 / seconds
             / 1.0e9, "Gb/s");
      result({"sdram_read_rate_", name}, (steady_end.reads[channel] - steady_begin.reads[channel]) * 32.0 / seconds
             / 1.0e9, "Gb/s");
      result({"sdram_read_words_per_line_", name}, (steady_end.reads[channel] - steady_begin.reads[channel]) * 1.0 /
             (steady_last - steady_first), "words");
      result({"sdram_data_cycles_", name}, 100.0 * (steady_end.reads[channel] - steady_begin.reads[channel] +
             steady_end.writes[channel] - steady_begin.writes[channel]) / clocks, "%");
      result({"sdram_command_cycles_", name}, 100.0 * (steady_end.commands[channel] - steady_begin.commands[channel])
             / clocks, "%");
      result({"fill_lead_min_", name}, fill_lead_min[channel], "lines");
      result({"fill_latency_max_", name}, fill_latency_max[channel], "cycles");
      result({"frame_take_max_", name}, frame_take_max[channel], "cycles");
      note($sformatf("fill lead at least %0d lines (line %0d), fill at most %0d cycles, a frame taken in at most %0d cycles",
                     fill_lead_min[channel], fill_lead_line[channel], fill_latency_max[channel],
                     frame_take_max[channel]));
    end
    result("steady_lines", steady_last - steady_first, "lines");

    // the next stripe completes after the exposure
    step = "finish next stripe";
    wait_streamed(sent, frame_count, 1.5 * 12304.0 * (frame_count + 20));
    wait_written(base, 68 * longint'(lines), 200000.0, next_written);
    wait_stripe(stripe_number + 1, ST_COMPLETE, 2.0e6, next_buffer);
    check(next_buffer != buffer, "the next stripe landed in the exposed buffer");
    read_register(REG_EXPOSE_LINE, value);
    check(value == lines, $sformatf("EXPOSE_LINE %0d after the stripe, expected %0d", value, lines));

    // The status frame is held off for 1.09 ms after the one of the exposure end, so it is late on short runs.
    next_complete = -1.0;
    deadline = next_written + 3.0e6;
    while (next_complete < 0.0 && $realtime < deadline) begin
      foreach (status_frames[0][index])
        if (status_frames[0][index].words.size() > 2 && status_frames[0][index].received > exposure_end &&
            status_frames[0][index].words[2][0] && next_complete < 0.0)
          next_complete = status_frames[0][index].received;
      if (next_complete < 0.0) #10000;
    end
    if (next_complete >= 0.0) note($sformatf("status frame with COMPLETE at %0.3f us", next_complete / 1000.0));
    if (next_complete < 0.0) fail("no status frame reported the next stripe COMPLETE");
    result("receive_next_stripe", (next_written - next_start) / 1.0e6, "ms");
    result("turnaround", (next_written - next_start - (exposure_end - exposure_start)) / 1.0e6, "ms");
    result("next_stripe_after_exposure", (next_written - exposure_end) / 1.0e6, "ms");
    result("next_complete_status_after_exposure", (next_complete - exposure_end) / 1.0e6, "ms");
    result("trigger_to_next_start", (next_start - trigger_time) / 1.0e6, "ms");
    for (int link = 0; link < 2; link++) begin
      frame_period[link] = (phy_frame_ends[link][sent[link] + frame_count - 1] - phy_frame_ends[link][sent[link]]) /
                           (frame_count > 1 ? frame_count - 1 : 1);
      result($sformatf("next_frame_period_%s", link == 0 ? "a" : "b"), frame_period[link], "ns");
      result($sformatf("next_commit_latency_%s", link == 0 ? "a" : "b"),
             next_written - phy_frame_ends[link][sent[link] + frame_count - 1], "ns");
    end

    // links, content and the frames accepted
    for (int link = 0; link < 2; link++) begin
      no_check(expected);
      expected[LINK_RESUME] = seq_start[link] + frame_count;
      expected[LINK_EXPECT] = expected[LINK_RESUME];
      expected[LINK_ACCEPTED] = tail_frames + frame_count;
      for (int index = LINK_DROP_FCS; index <= LINK_STRIPE_LOST; index++)
        if (index != LINK_DROP_UNQUAL) expected[index] = 0;
      check_link(link, expected);
      check_pattern(link, next_buffer, stripe_number + 1, 0);
    end
  endtask

  task automatic run();
    case (case_name)
      "rate": case_rate();
      default: abort($sformatf("no case named '%s' in the rate bench", case_name));
    endcase
    finish_case();
  endtask

endclass
