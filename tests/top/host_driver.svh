// Host driver

class host_driver;

  // case files
  bytes_t reg_config [$];
  bytes_t reg_fit_start [$];
  bytes_t reg_readback [$];
  bytes_t reg_open [$];
  bytes_t reg_arm [$];
  bytes_t stripe_a [$];
  bytes_t stripe_b [$];
  logic [31:0] readback_words [$];
  logic [31:0] coef_words [$];

  // frames from the engine, per port
  frame_t replies [2][$];
  frame_t status_frames [2][$];
  int engine_frames [2] = '{0, 0};
  int next_tag = 'h100;
  logic [31:0] abandoned [$];
  logic [31:0] late_tags [$];

  // report
  function automatic void note(input string message);
    $display("[%0.3f us] %s: %s", $realtime / 1000.0, case_name, message);
    $fflush();
  endfunction

  function automatic void fail(input string message);
    if (case_done) return;
    failures++;
    $display("[%0.3f us] FAIL %s: %s", $realtime / 1000.0, case_name, message);
    $fflush();
  endfunction

  function automatic void check(input bit ok, input string message);
    checks++;
    if (!ok) fail(message);
  endfunction

  // Check with a line of its own either way
  function automatic void verify(input bit ok, input string message);
    checks++;
    if (ok) note({"PASS, ", message});
    else fail(message);
  endfunction

  function automatic longint parameter_value(input string name);
    longint value;
    if (!$value$plusargs({name, "=%d"}, value)) begin
      fail($sformatf("case parameter +%s= not given", name));
      return 0;
    end
    return value;
  endfunction

  function automatic string link_name(input int link);
    return link == 0 ? "A" : "B";
  endfunction

  // End the case with every model count
  bit case_ending = 0;

  task automatic finish_case();
    int model_errors;
    if (case_ending) return;
    case_ending = 1;
    modulator.finish();
    phy_a.report();
    phy_b.report();
    sdram_a.report();
    sdram_b.report();
    modulator.report();
    model_errors = phy_a.error_count() + phy_b.error_count() + sdram_a.error_count() + sdram_b.error_count() +
                   modulator.error_count() - allowed_model_errors;
    if (model_errors != 0) fail($sformatf("%0d model checks fired", model_errors));
    $display("ring: %0d and %0d lines broadcast, %0d violations", ring_pkg::broadcasts[0], ring_pkg::broadcasts[1],
             ring_pkg::violations);
    if (ring_pkg::violations != 0) fail($sformatf("%0d cache ring violations", ring_pkg::violations));
    if (trace_a.clock_mismatches + trace_b.clock_mismatches != 0)
      fail($sformatf("SDRAM clock pins differ at %0d edges", trace_a.clock_mismatches + trace_b.clock_mismatches));

    // Take the model and ring counts above as failures, then ignore later ones
    case_done = 1;
    if (failures == 0) $display("[%0.3f us] PASS %s (%0d checks)", $realtime / 1000.0, case_name, checks);
    else $display("[%0.3f us] FAIL %s (%0d of %0d checks failed)", $realtime / 1000.0, case_name, failures, checks);
    $finish;
  endtask

  int allowed_model_errors = 0;

  // Declare a model check that this case expects to fire, for the runner to pass its ERROR lines
  function automatic void allow(input string model, input string check_name, input int count);
    if (count == 0) return;
    allowed_model_errors += count;
    $display("ALLOW %s %s: %0d expected", model, check_name, count);
  endfunction

  // Stop at a failure that leaves nothing to check
  event never;

  task automatic abort(input string message);
    fail(message);
    finish_case();
    @(never);
  endtask

  // load every file of the case folder
  task automatic load_case();
    string error;
    string folder;
    folder = case_dir;
    step = "load case files";
    void'(read_wire_file({folder, "/reg_config.hex"}, reg_config, error));
    if (error != "") abort(error);
    void'(read_wire_file({folder, "/reg_fit_start.hex"}, reg_fit_start, error));
    if (error != "") abort(error);
    void'(read_wire_file({folder, "/reg_readback.hex"}, reg_readback, error));
    if (error != "") abort(error);
    void'(read_wire_file({folder, "/reg_open.hex"}, reg_open, error));
    if (error != "") abort(error);
    void'(read_wire_file({folder, "/reg_arm.hex"}, reg_arm, error));
    if (error != "") abort(error);
    void'(read_wire_file({folder, "/stripe_a.hex"}, stripe_a, error));
    if (error != "") abort(error);
    void'(read_wire_file({folder, "/stripe_b.hex"}, stripe_b, error));
    if (error != "") abort(error);
    void'(read_words({folder, "/readback.hex"}, readback_words, error));
    if (error != "") abort(error);
    void'(read_words({folder, "/coef.hex"}, coef_words, error));
    if (error != "") abort(error);
    check(reg_config.size() == parameter_value("reg_config_frames"), "reg_config.hex frame count");
    check(reg_readback.size() == parameter_value("reg_readback_frames"), "reg_readback.hex frame count");
    check(stripe_a.size() == parameter_value("frames_a"), "stripe_a.hex frame count");
    check(stripe_b.size() == parameter_value("frames_b"), "stripe_b.hex frame count");
    check(readback_words.size() == parameter_value("readback_words"), "readback.hex word count");
    check(coef_words.size() % 6 == 0, "coef.hex holds six words a zone");
    note($sformatf("loaded %0d + %0d stripe frames, %0d readback words, %0d zones", stripe_a.size(), stripe_b.size(),
                   readback_words.size(), coef_words.size() / 6));
  endtask

  // A frame that ends while tx is in reset, or just after, may have been cut by the reset
  int frames_cut_by_tx [2] = '{0, 0};

  function automatic bit cut_by_tx_reset();
    return domain_reset[DOMAIN_TX] === 1'b1 ||
           (reset_fall[DOMAIN_TX] >= 0.0 && $realtime - reset_fall[DOMAIN_TX] < 3000.0);
  endfunction

  // Collect every frame that the engine sends, checking its envelope
  task automatic collect(input int link);
    byte unsigned bytes [];
    bit good;
    frame_t frame;
    string error;
    forever begin
      if (link == 0) phy_a.receive_frame(bytes, good);
      else phy_b.receive_frame(bytes, good);
      engine_frames[link]++;
      error = parse_frame(bytes, frame);
      frame.received = $realtime;
      if ((!good || error != "") && cut_by_tx_reset()) begin
        frames_cut_by_tx[link]++;
        note($sformatf("port %s sent a frame cut by the tx reset: %s", link_name(link),
                       good ? error : "PHY model flagged it"));
        continue;
      end
      if (!good || error != "") begin
        fail($sformatf("port %s sent a bad frame: %s", link_name(link), good ? error : "PHY model flagged it"));
        continue;
      end
      check(frame.source == (link == 0 ? ENGINE_MAC_A : ENGINE_MAC_B),
            $sformatf("port %s frame from %h", link_name(link), frame.source));
      check(frame.link == link, $sformatf("port %s frame carries link %0d", link_name(link), frame.link));
      if (frame.frame_type == TYPE_STATUS) begin
        check(frame.words.size() == STATUS_WORDS,
              $sformatf("status frame on port %s carries %0d words", link_name(link), frame.words.size()));
        status_frames[link].push_back(frame);
      end else begin
        check(frame.destination == (link == 0 ? HOST_MAC_A : HOST_MAC_B),
              $sformatf("reply on port %s goes to %h", link_name(link), frame.destination));
        replies[link].push_back(frame);
      end
    end
  endtask

  function automatic bit was_abandoned(input logic [31:0] tag);
    foreach (abandoned[index]) if (abandoned[index] == tag) return 1;
    return 0;
  endfunction

  // Wait for the reply with a tag, polling the queue
  task automatic await_reply(input int link, input logic [31:0] tag, input real timeout, output frame_t reply,
                             output bit ok);
    realtime deadline;
    deadline = $realtime + timeout;
    ok = 0;
    while (!ok && $realtime < deadline) begin
      while (replies[link].size() > 0 && !ok) begin
        reply = replies[link].pop_front();
        if (reply.tag == tag) ok = 1;
        else if (was_abandoned(reply.tag)) begin
          late_tags.push_back(reply.tag);
          note($sformatf("late reply with tag %0d on port %s", reply.tag, link_name(link)));
        end
        else fail($sformatf("port %s reply with tag %0d while waiting for tag %0d", link_name(link), reply.tag, tag));
      end
      if (!ok) #200;
    end
    if (!ok) abandoned.push_back(tag);
  endtask

  task automatic queue_frame(input int link, input bytes_t frame);
    if (link == 0) phy_a.send_frame(frame);
    else phy_b.send_frame(frame);
  endtask

  // Send a register frame and wait for its reply
  task automatic transact(input int link, input bytes_t request, input real timeout, output frame_t reply,
                          output bit ok);
    logic [31:0] tag;
    tag = frame_sequence(request);
    queue_frame(link, request);
    await_reply(link, tag, timeout, reply, ok);
  endtask

  real reply_timeout = 200000.0;

  task automatic read_registers(input logic [15:0] address, input int count, output logic [31:0] words [$],
                                output int status, input int link = 0);
    frame_t reply;
    bit ok;
    words_t none;
    transact(link, register_frame(link, TYPE_READ, next_tag++, address, count, none), reply_timeout, reply, ok);
    if (!ok) abort($sformatf("no reply to a read of %04h on port %s during '%s'", address, link_name(link), step));
    check(reply.words.size() == count,
          $sformatf("read of %0d words at %04h returned %0d", count, address, reply.words.size()));
    words = reply.words;
    status = reply.status;
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value, input int link = 0);
    logic [31:0] words [$];
    int status;
    read_registers(address, 1, words, status, link);
    check(status == STATUS_DONE, $sformatf("read of %04h answered status %0d", address, status));
    value = words.size() > 0 ? words[0] : 32'hX;
  endtask

  task automatic write_registers(input logic [15:0] address, input words_t data, output int status,
                                 input int link = 0);
    frame_t reply;
    bit ok;
    transact(link, register_frame(link, TYPE_WRITE, next_tag++, address, data.size(), data), reply_timeout, reply, ok);
    if (!ok) abort($sformatf("no reply to a write of %04h on port %s during '%s'", address, link_name(link), step));
    check(reply.words.size() == 0, "write reply carries data");
    status = reply.status;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value, input int link = 0);
    int status;
    words_t data;
    data = new [1];
    data[0] = value;
    write_registers(address, data, status, link);
    check(status == STATUS_DONE, $sformatf("write of %08h to %04h answered status %0d", value, address, status));
  endtask

  // Write COMMAND and return the reply status
  task automatic command(input logic [31:0] bits, output int status, input int link = 0);
    words_t data;
    data = new [1];
    data[0] = bits;
    write_registers(REG_COMMAND, data, status, link);
  endtask

  // Send a phase of register frames from a case file and check every reply
  task automatic send_phase(input string name, input bytes_t frames [$], output logic [31:0] words [$],
                            output int status);
    frame_t reply;
    bit ok;
    words = {};
    status = STATUS_DONE;
    foreach (frames[index]) begin
      transact(0, frames[index], reply_timeout, reply, ok);
      if (!ok) abort($sformatf("no reply to frame %0d of %s", index, name));
      foreach (reply.words[word]) words.push_back(reply.words[word]);
      if (reply.status != STATUS_DONE && status == STATUS_DONE) status = reply.status;
    end
  endtask

  // State of the engine: STATE to BUFFER1_STRIPE
  typedef struct {
    logic [31:0] state;
    logic [31:0] failure;
    logic [31:0] events;
    logic [31:0] refuse;
    logic [31:0] stripe [2];
  } engine_state_t;

  // FAILURE clears on a read, so it is left out
  task automatic read_state(output engine_state_t value, input int link = 0);
    logic [31:0] words [$];
    logic [31:0] state [$];
    int status;
    read_registers(REG_STATE, 1, state, status, link);
    read_registers(REG_EVENT, 5, words, status, link);
    value.state = state[0];
    value.failure = 32'h0;
    value.events = words[0];
    value.refuse = words[1];
    value.stripe[0] = words[3];
    value.stripe[1] = words[4];
  endtask

  // Buffer that holds a stripe in a given state, or -1
  function automatic int holding_buffer(input engine_state_t value, input logic [31:0] stripe, input int wanted);
    for (int buffer = 0; buffer < 2; buffer++)
      if (value.stripe[buffer] == stripe && buffer_state(value.state, buffer) == wanted) return buffer;
    return -1;
  endfunction

  function automatic string describe(input engine_state_t value);
    return $sformatf("buffer 0 %s (stripe %0d), buffer 1 %s (stripe %0d), STATE %08h, EVENT %08h, REFUSE %0d",
                     state_name(buffer_state(value.state, 0)), value.stripe[0],
                     state_name(buffer_state(value.state, 1)), value.stripe[1], value.state, value.events,
                     value.refuse);
  endfunction

  // Poll until a buffer holds the stripe in the state, or fail the case
  task automatic wait_stripe(input logic [31:0] stripe, input int wanted, input real timeout, output int buffer,
                             input int link = 0);
    engine_state_t value;
    realtime deadline;
    int found;
    deadline = $realtime + timeout;
    found = -1;
    while (found < 0) begin
      read_state(value, link);
      found = holding_buffer(value, stripe, wanted);
      if (found < 0 && $realtime > deadline)
        abort($sformatf("stripe %0d not %s within %0.1f us: %s", stripe, state_name(wanted), timeout / 1000.0,
                        describe(value)));
      if (found < 0) #20000;
    end
    note($sformatf("stripe %0d %s in buffer %0d", stripe, state_name(wanted), found));
    buffer = found;
  endtask

  // Poll STATE until all the bits of a mask are set
  task automatic wait_state_bits(input logic [31:0] mask, input real timeout, input int link = 0);
    engine_state_t value;
    realtime deadline;
    deadline = $realtime + timeout;
    forever begin
      read_state(value, link);
      if ((value.state & mask) == mask) break;
      if ($realtime > deadline)
        abort($sformatf("STATE bits %08h not set within %0.1f us: %s", mask, timeout / 1000.0, describe(value)));
      #20000;
    end
  endtask

  // Read the thirteen registers of a link
  task automatic read_link(input int link, output logic [31:0] words [$], input int port = 0);
    int status;
    read_registers(link == 0 ? REG_LINK_A : REG_LINK_B, LINK_WORDS, words, status, port);
    check(status == STATUS_DONE, $sformatf("read of link %s registers answered status %0d", link_name(link), status));
  endtask

  // Bring the engine up: PHY resets, qualification, core running
  real bringup_timeout = 5.0e6;

  task automatic bring_up(input bit expect_b = 1);
    realtime deadline;
    logic [31:0] words [$];
    frame_t reply;
    bit ok;
    words_t none;
    step = "bring-up";
    deadline = $realtime + bringup_timeout;
    while (!(eth0_reset_n === 1'b1 && eth1_reset_n === 1'b1) && $realtime < deadline) #1000;
    if (!(eth0_reset_n === 1'b1 && eth1_reset_n === 1'b1))
      abort($sformatf("PHY resets still low after %0.1f us", bringup_timeout / 1000.0));
    note("PHY resets released");

    // Retry a read of ID until port A is qualified and answers
    ok = 0;
    while (!ok && $realtime < deadline) begin
      transact(0, register_frame(0, TYPE_READ, next_tag++, REG_ID, 2, none), 100000.0, reply, ok);
    end
    if (!ok) abort($sformatf("no reply on port A within %0.1f us", bringup_timeout / 1000.0));
    check(reply.words.size() == 2 && reply.words[0] == 32'h4C44_4931,
          $sformatf("ID reads %08h", reply.words.size() > 0 ? reply.words[0] : 32'h0));
    check(reply.words.size() == 2 && reply.words[1][15:0] == 16'h1014,
          $sformatf("BUILD reads %08h, expected GRID_MAX 20 and 16 lanes", reply.words.size() > 1 ? reply.words[1] : 0));
    note("port A answers");
    wait_state_bits((32'h1 << STATE_QUALIFIED_A) | (expect_b ? 32'h1 << STATE_QUALIFIED_B : 0) |
                    (32'h1 << STATE_CORE_RUNNING), deadline - $realtime);
    note("ports qualified and core running");
  endtask

  // Configure, fit and check the fit against the case
  task automatic configure_and_fit();
    logic [31:0] words [$];
    int status;
    step = "configure";
    send_phase("reg_config.hex", reg_config, words, status);
    check(status == STATUS_DONE, $sformatf("configuration answered status %0d", status));
    step = "fit";
    send_phase("reg_fit_start.hex", reg_fit_start, words, status);
    check(status == STATUS_DONE, $sformatf("FIT_START answered status %0d", status));
    finish_fit();
  endtask

  // Poll FIT_STATUS until the fit ends, then compare it and the readback with the case
  task automatic finish_fit();
    logic [31:0] words [$];
    logic [31:0] fit_status;
    int status;
    realtime deadline;
    longint expected;
    step = "fit";
    deadline = $realtime + 20.0e6;
    forever begin
      read_register(REG_FIT_STATUS, fit_status);
      if (fit_status[1:0] != 2'd1) break;
      if ($realtime > deadline) abort("fit still running after 20 ms");
      #20000;
    end
    expected = parameter_value("fit_status");
    note($sformatf("FIT_STATUS %08h, expected %08h", fit_status, expected));
    check(fit_status == expected,
          $sformatf("FIT_STATUS %08h (status %0d reason %0d zone %0d,%0d), expected %08h (status %0d reason %0d zone %0d,%0d)",
                    fit_status, fit_status[1:0], fit_status[6:4], fit_status[12:8], fit_status[20:16], expected,
                    expected[1:0], expected[6:4], expected[12:8], expected[20:16]));

    // read back status, detail and coefficients
    step = "readback";
    send_phase("reg_readback.hex", reg_readback, words, status);
    check(status == STATUS_DONE, $sformatf("readback answered status %0d", status));
    check(words.size() == readback_words.size(),
          $sformatf("readback returned %0d words, expected %0d", words.size(), readback_words.size()));
    if (words.size() >= 2)
      check(words[1] == parameter_value("fit_detail"),
            $sformatf("FIT_DETAIL %0d, expected %0d", words[1], parameter_value("fit_detail")));
    for (int index = 0; index < words.size() && index < readback_words.size(); index++)
      check(words[index] === readback_words[index],
            $sformatf("readback word %0d is %08h, expected %08h", index, words[index], readback_words[index]));
    if (parameter_value("accepted") != 0) begin
      check(words.size() == 2 + 8 * coef_words.size() / 6, "coefficient readback covers every zone");
      for (int zone = 0; zone < coef_words.size() / 6; zone++)
        for (int index = 0; index < 8; index++)
          if (2 + 8 * zone + index < words.size())
            check(words[2 + 8 * zone + index] === (index < 6 ? coef_words[6 * zone + index] : 32'h0),
                  $sformatf("zone %0d coefficient %0d reads %08h, coef.hex gives %08h", zone, index,
                            words[2 + 8 * zone + index], index < 6 ? coef_words[6 * zone + index] : 32'h0));
    end
  endtask

  // Feed stripe frames to a PHY two at a time, so register frames never wait behind a whole stripe
  int feeding [2] = '{0, 0};
  bit halt_feeding = 0;

  function automatic int pending(input int link);
    return link == 0 ? phy_a.pending_lengths.size() : phy_b.pending_lengths.size();
  endfunction

  task automatic feed(input int link, input bytes_t frames [$], input int first, input int last, input int skip);
    for (int index = first; index <= last && index < frames.size(); index++) begin
      while (pending(link) >= 2 && !halt_feeding) #500;
      if (halt_feeding) break;
      if (index != skip) queue_frame(link, frames[index]);
    end
    feeding[link]--;
  endtask

  task automatic send_frames(input int link, input bytes_t frames [$], input int first, input int last,
                             input int skip = -1);
    feeding[link]++;
    fork
      feed(link, frames, first, last, skip);
    join_none
    #0;
  endtask

  // Wait until both PHYs have sent everything queued
  task automatic wait_sent(input real timeout);
    realtime deadline;
    deadline = $realtime + timeout;
    while ((feeding[0] != 0 || feeding[1] != 0 || pending(0) != 0 || pending(1) != 0) && $realtime < deadline)
      #1000;
    if (feeding[0] != 0 || feeding[1] != 0 || pending(0) != 0 || pending(1) != 0)
      abort($sformatf("frames still queued after %0.1f us", timeout / 1000.0));
    #20000;
  endtask

  // Compare one half-stripe in SDRAM with the source lines
  task automatic check_buffer(input int link, input int buffer, input int lines);
    string filename;
    int file;
    string line;
    int errors;
    logic [31:0] word;
    logic [31:0] stored;
    filename = {case_dir, link == 0 ? "/source_a.hex" : "/source_b.hex"};
    file = $fopen(filename, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", filename));
      return;
    end
    errors = 0;
    for (int y = 0; y < lines; y++) begin
      if ($fgets(line, file) <= 0) begin
        fail($sformatf("%s ends at line %0d", filename, y));
        break;
      end
      for (int w = 0; w < 68; w++) begin
        void'($sscanf(line.substr(8 * w, 8 * w + 7), "%h", word));
        stored = link == 0 ? sdram_a.peek((buffer << 24) + 68 * y + w) : sdram_b.peek((buffer << 24) + 68 * y + w);
        if (stored !== word) begin
          errors++;
          if (errors <= 5)
            fail($sformatf("SDRAM %s buffer %0d line %0d word %0d holds %08h, source %08h", link_name(link), buffer,
                           y, w, stored, word));
        end
      end
    end
    $fclose(file);
    check(errors == 0, $sformatf("SDRAM %s buffer %0d: %0d words differ from the source", link_name(link), buffer,
                                 errors));
  endtask

  // Check a link's counters against expected values, -1 skips one
  task automatic check_link(input int link, input longint expected [LINK_WORDS]);
    logic [31:0] words [$];
    string names [LINK_WORDS] = '{"RESUME", "EXPECT", "ACCEPTED", "DROP_FCS", "DROP_UNQUAL", "DROP_NOSTRIPE",
                                   "DROP_AHEAD", "DROP_BEHIND", "DROP_CUT", "STRIPE_LOST", "PHY_STATUS",
                                   "REGISTER_FRAMES", "MAX_AHEAD"};
    read_link(link, words);
    for (int index = 0; index < LINK_WORDS; index++)
      if (expected[index] >= 0)
        check(words[index] == expected[index], $sformatf("link %s %s is %0d, expected %0d", link_name(link),
                                                         names[index], words[index], expected[index]));
  endtask

  function automatic void no_check(ref longint expected [LINK_WORDS]);
    foreach (expected[index]) expected[index] = -1;
  endfunction

  // Arm a stripe and wait for ARMED
  task automatic arm_stripe(input logic [31:0] stripe, output int buffer);
    int status;
    step = "arm";
    command(CMD_ARM, status);
    check(status == STATUS_DONE, $sformatf("ARM answered status %0d", status));
    wait_stripe(stripe, ST_ARMED, 2.0e6, buffer);
  endtask

  // Trigger and wait for every line of the stripe
  task automatic expose(input int lines, input int first_line, input real earliest, input real latest);
    realtime deadline;
    step = "expose";
    trigger.fire_random(earliest, latest);
    deadline = $realtime + (lines + 80) * 256 * CORE_PERIOD + 50000.0;
    while (modulator.lines < first_line + lines && $realtime < deadline) #1000;
    check(modulator.lines == first_line + lines,
          $sformatf("%0d lines exposed, expected %0d", modulator.lines - first_line, lines));
    #(8 * 256 * CORE_PERIOD);
    check(modulator.lines == first_line + lines,
          $sformatf("%0d lines after the end, expected %0d", modulator.lines - first_line, lines));
  endtask

  // Shutter high exactly while the lines of a stripe leave
  localparam real SHUTTER_SLACK = 2 * CORE_PERIOD;

  task automatic check_shutter(input int first_line, input int lines, input int rises_before);
    realtime first_start;
    realtime last_end;
    first_start = modulator.line_start_times[first_line];
    last_end = modulator.line_start_times[first_line + lines - 1] + 256 * CORE_PERIOD;
    check(shutter_rises.size() == rises_before + 1 && shutter_falls.size() == rises_before + 1,
          $sformatf("shutter rose %0d and fell %0d times during the stripe, expected once each",
                    shutter_rises.size() - rises_before, shutter_falls.size() - rises_before));
    if (shutter_rises.size() > rises_before && shutter_falls.size() > rises_before) begin
      check(shutter_rises[rises_before] <= first_start && shutter_rises[rises_before] >= first_start - SHUTTER_SLACK,
            $sformatf("shutter rose at %0.3f ns, line 0 starts at %0.3f ns", shutter_rises[rises_before],
                      first_start));
      check(shutter_falls[rises_before] >= last_end && shutter_falls[rises_before] <= last_end + SHUTTER_SLACK,
            $sformatf("shutter fell at %0.3f ns, last line ends at %0.3f ns", shutter_falls[rises_before], last_end));
    end
    for (int line = first_line; line < first_line + lines; line++)
      check(modulator.shutter_levels[line] == 1, $sformatf("shutter level %0d during stripe line %0d",
                                                            modulator.shutter_levels[line], line - first_line));
  endtask

  // Every frame on the wire is counted once
  task automatic check_conservation(input int link, input int port = 1 - link, input int wire_base = 0);
    logic [31:0] words [$];
    longint counted;
    longint wire_frames;
    read_link(link, words, port);
    dump_link(link, words);
    counted = 0;
    for (int index = LINK_ACCEPTED; index <= LINK_DROP_CUT; index++) counted += words[index];
    counted += words[LINK_REGISTER_FRAMES];
    wire_frames = (link == 0 ? phy_a.frames_sent + phy_a.frames_cut : phy_b.frames_sent + phy_b.frames_cut) - wire_base;
    check(counted == wire_frames || port == link && counted == wire_frames - 1,
          $sformatf("link %s counts %0d frames (accepted %0d, fcs %0d, unqual %0d, nostripe %0d, ahead %0d, behind %0d, cut %0d, register %0d), the PHY sent %0d",
                    link_name(link), counted, words[LINK_ACCEPTED], words[LINK_DROP_FCS], words[LINK_DROP_UNQUAL],
                    words[LINK_DROP_NOSTRIPE], words[LINK_DROP_AHEAD], words[LINK_DROP_BEHIND], words[LINK_DROP_CUT],
                    words[LINK_REGISTER_FRAMES], wire_frames));
  endtask

  function automatic void dump_link(input int link, input logic [31:0] words [$]);
    note($sformatf("link %s: RESUME %0d EXPECT %0d accepted %0d fcs %0d unqual %0d nostripe %0d ahead %0d behind %0d cut %0d lost %0d phy %05h register %0d max_ahead %0d",
                   link_name(link), words[0], words[1], words[2], words[3], words[4], words[5], words[6], words[7],
                   words[8], words[9], words[10], words[11], words[12]));
  endfunction

  // Send a command that must be refused, then read its reason
  task automatic expect_refused(input logic [31:0] bits, input int reason, input string what, input int link = 0);
    int status;
    logic [31:0] value;
    command(bits, status, link);
    read_register(REG_REFUSE, value, link);
    verify(status == STATUS_REFUSED && value == reason,
           $sformatf("%s on port %s answered status %0d with REFUSE %0d, expected status %0d with REFUSE %0d", what,
                     link_name(link), status, value, STATUS_REFUSED, reason));
  endtask

  // SDRAM board test registers of one channel
  typedef struct {
    int state;
    int phase;
    logic [31:0] status;
    logic [31:0] address;
    logic [31:0] expected;
    logic [31:0] read;
    logic [31:0] differ;
  } sdram_test_t;

  function automatic logic [15:0] sdram_test_base(input int channel);
    return channel == 0 ? REG_SDRAM_TEST_A : REG_SDRAM_TEST_B;
  endfunction

  function automatic sdram_test_t decode_sdram_test(input logic [31:0] words [$]);
    sdram_test_t value;
    value.status = words.size() > SDRAM_TEST_STATUS ? words[SDRAM_TEST_STATUS] : 32'hX;
    value.state = int'(value.status[2:0]);
    value.phase = int'(value.status[5:4]);
    value.address = words.size() > SDRAM_TEST_ADDRESS ? words[SDRAM_TEST_ADDRESS] : 32'hX;
    value.expected = words.size() > SDRAM_TEST_EXPECTED ? words[SDRAM_TEST_EXPECTED] : 32'hX;
    value.read = words.size() > SDRAM_TEST_READ ? words[SDRAM_TEST_READ] : 32'hX;
    value.differ = words.size() > SDRAM_TEST_DIFFER ? words[SDRAM_TEST_DIFFER] : 32'hX;
    return value;
  endfunction

  function automatic string describe_sdram_test(input sdram_test_t value);
    return $sformatf("status %08h (state %0d, phase %0d), address %08h, expected %08h, read %08h, differ %08h",
                     value.status, value.state, value.phase, value.address, value.expected, value.read, value.differ);
  endfunction

  task automatic read_sdram_test(input int channel, output sdram_test_t value, input int link = 0);
    logic [31:0] words [$];
    int status;
    read_registers(sdram_test_base(channel), SDRAM_TEST_WORDS, words, status, link);
    check(status == STATUS_DONE, $sformatf("read of SDRAM test %s answered status %0d", link_name(channel), status));
    value = decode_sdram_test(words);
  endtask

  // Receive delay of one port, read over a link
  function automatic logic [15:0] rx_delay_register(input int port);
    return port == 0 ? REG_RX_DELAY_A : REG_RX_DELAY_B;
  endfunction

  function automatic int delay_position(input logic [31:0] value);
    return int'(signed'(value[7:0]));
  endfunction

  task automatic read_rx_delay(input int port, output logic [31:0] value, input int link);
    read_register(rx_delay_register(port), value, link);
  endtask

  // Value that a fiducial table register reads back after a write
  function automatic logic [31:0] fiducial_readback(input logic [15:0] address, input logic [31:0] value);
    case (address[1:0])
      2'd0, 2'd1: return {12'd0, value[19:0]};
      2'd2: return value;
      default: return 32'd0;
    endcase
  endfunction

  // Test word whose low 20 bits are unique for each seed below 256 and table address
  function automatic logic [31:0] pattern_word(input int seed, input logic [15:0] address);
    logic [31:0] mixed;
    mixed = (32'(seed) * 32'h9E37_79B9) ^ (32'(address) * 32'h85EB_CA6B);
    return {mixed[31:20], 8'(seed), address[11:0]};
  endfunction

  // Sort the replies that have arrived into the answers to a list of tags, without waiting, and return how many
  // were found. A reply to an abandoned tag is noted as late, any other stray reply fails.
  function automatic int take_replies(input int link, input logic [31:0] tags [$], ref frame_t answers [$],
                                      ref bit answered [$]);
    frame_t reply;
    int found;
    int taken;
    taken = 0;
    while (answers.size() < tags.size()) begin
      answers.push_back(reply);
      answered.push_back(1'b0);
    end
    while (replies[link].size() > 0) begin
      reply = replies[link].pop_front();
      found = -1;
      foreach (tags[index]) if (tags[index] == reply.tag) found = index;
      if (found >= 0 && !answered[found]) begin
        answers[found] = reply;
        answered[found] = 1'b1;
        taken++;
      end else if (found >= 0) begin
        fail($sformatf("port %s answered tag %0d twice", link_name(link), reply.tag));
      end else if (was_abandoned(reply.tag)) begin
        late_tags.push_back(reply.tag);
        note($sformatf("late reply with tag %0d on port %s, status %0d", reply.tag, link_name(link), reply.status));
      end else begin
        fail($sformatf("port %s reply with tag %0d, which no waiting frame carries", link_name(link), reply.tag));
      end
    end
    return taken;
  endfunction

  // Wait for the replies to queued frames in any order, until all have come or none has come for quiet ns
  task automatic gather_replies(input int link, input logic [31:0] tags [$], input real quiet,
                                output frame_t answers [$], output bit answered [$]);
    realtime last;
    int waiting;
    int taken;
    answers = {};
    answered = {};
    waiting = tags.size();
    last = $realtime;
    while (waiting > 0 && $realtime - last < quiet) begin
      taken = take_replies(link, tags, answers, answered);
      waiting -= taken;
      if (taken > 0) last = $realtime;
      if (waiting > 0) #200;
    end
    foreach (tags[index]) if (!answered[index]) abandoned.push_back(tags[index]);
  endtask

  // A port's PHY holds no frame, queued or on the wire
  function automatic bit phy_idle(input int link);
    if (link == 0) return phy_a.frames_sent + phy_a.frames_dropped + phy_a.frames_cut == phy_a.frames_queued;
    return phy_b.frames_sent + phy_b.frames_dropped + phy_b.frames_cut == phy_b.frames_queued;
  endfunction

  // Wait until a port's PHY has sent its frames. The PHY is polled every byte time, so a frame queued on return
  // still follows the last one with the 12-byte gap.
  task automatic wait_phy_idle(input int link, input real timeout);
    realtime deadline;
    deadline = $realtime + timeout;
    while (!phy_idle(link) && $realtime < deadline) #8;
    if (!phy_idle(link))
      abort($sformatf("PHY %s still holds frames after %0.1f us", link_name(link), timeout / 1000.0));
  endtask

  // Check the header of a write reply: first address, no words
  function automatic void check_write_reply(input int link, input frame_t reply, input logic [15:0] address,
                                            input string what);
    check(reply.frame_type == TYPE_REPLY && reply.address == 32'(address) && reply.count == 0 &&
          reply.valid_bytes == 0 && reply.words.size() == 0,
          $sformatf("port %s reply to %s (tag %0d) gives type %02h, address %04h, count %0d, %0d valid bytes, expected address %04h and no words",
                    link_name(link), what, reply.tag, reply.frame_type, reply.address, reply.count, reply.valid_bytes,
                    address));
  endfunction

  // Read part of the fiducial table in frames of up to 367 words
  task automatic read_table(input logic [15:0] first, input int count, output logic [31:0] words [$],
                            input int link = 0);
    logic [31:0] part [$];
    int status;
    int size;
    words = {};
    for (int offset = 0; offset < count; offset += DATA_BYTES / 4) begin
      size = count - offset < DATA_BYTES / 4 ? count - offset : DATA_BYTES / 4;
      read_registers(first + 16'(offset), size, part, status, link);
      check(status == STATUS_DONE, $sformatf("read of %0d table words at %04h answered status %0d", size,
                                             first + 16'(offset), status));
      foreach (part[index]) words.push_back(part[index]);
    end
  endtask

endclass
