// SDRAM board test on one channel

`timescale 1ns/1ps
`default_nettype none

`ifndef ARRAY_WORDS_LOG2
`define ARRAY_WORDS_LOG2 13
`endif
`ifndef FULL_SIZE
`define FULL_SIZE 0
`endif

module tb_sdram_test;

  localparam real PERIOD      = 8.333;
  localparam real WIRE        = 2.0;
  localparam int  INIT_WAIT   = 2_400;
  localparam int  ARRAY_LOG2  = `ARRAY_WORDS_LOG2;
  localparam int  LINE_WORDS  = 68;
  localparam int  RESET_LIMIT = 2;
  localparam int  ITEMS       = 68;

  string test;
  string plant;
  int    errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) $display("[%0.3f ns] tb: FAIL %s", $realtime, message);
  endtask

  task automatic say(input string message);
    $display("[%0.3f ns] tb: %s", $realtime, message);
    $fflush;
  endtask

  // Clock and cycle count
  logic clk = 0;
  always #(PERIOD / 2) clk = !clk;

  longint cycle = 0;
  always @(posedge clk) cycle++;

  // Channel
  logic        rst = 1;
  logic        keep_content = 0;
  logic        ready;
  logic        fs_valid = 0, fs_first = 0, fs_last = 0;
  logic [31:0] fs_data = 0;
  logic        fs_ready;
  logic        wr_buffer = 0;
  logic        commit_valid, commit_last;
  logic [31:0] commit_seq;
  logic        fill_req = 0, fill_buffer = 0;
  logic [17:0] fill_line = 0;
  logic        fill_ready;
  logic        bc_valid, bc_line_done;
  logic [7:0]  bc_ring;
  logic [6:0]  bc_word;
  logic [31:0] bc_data;
  logic        stat_refresh;
  logic        test_start = 0;
  logic        test_running;
  logic [1:0]  test_result;
  logic [1:0]  test_phase;
  logic [24:0] test_address;
  logic [31:0] test_expected;
  logic [31:0] test_read;

  wire  [1:0]  sd_clk;
  wire         sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n;
  wire  [1:0]  sd_ba;
  wire  [12:0] sd_addr;
  wire  [3:0]  sd_dqm;
  wire  [31:0] sd_dq;

  sdram_chan #(.INIT_WAIT(INIT_WAIT), .ARRAY_WORDS_LOG2(ARRAY_LOG2)) chan (
    .clk, .rst, .keep_content, .ready,
    .fs_valid, .fs_ready, .fs_data, .fs_first, .fs_last, .fs_flush(1'b0), .wr_buffer,
    .commit_valid, .commit_seq, .commit_last,
    .fill_req, .fill_ready, .fill_line, .fill_buffer,
    .bc_valid, .bc_ring, .bc_word, .bc_data, .bc_line_done,
    .test_start, .test_running, .test_result, .test_phase, .test_address, .test_expected, .test_read,
    .sd_clk, .sd_cke, .sd_cs_n, .sd_ras_n, .sd_cas_n, .sd_we_n, .sd_ba, .sd_addr, .sd_dqm, .sd_dq,
    .stat_refresh
  );

  // Board traces, a transport delay each way
  logic        m_clk = 0, m_cke = 0, m_cs_n = 1, m_ras_n = 1, m_cas_n = 1, m_we_n = 1;
  logic [1:0]  m_ba = 0;
  logic [12:0] m_a = 0;
  logic [3:0]  m_dqm = 4'hF;
  wire  [31:0] m_dq;

  always @(sd_clk[0]) m_clk <= #(WIRE) sd_clk[0];
  always @(sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n, sd_ba, sd_addr, sd_dqm)
    {m_cke, m_cs_n, m_ras_n, m_cas_n, m_we_n, m_ba, m_a, m_dqm} <=
      #(WIRE) {sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n, sd_ba, sd_addr, sd_dqm};

  // Take the FPGA's DQ drive and enable from inside the I/O cells
  logic [31:0] fpga_value;
  logic [3:0]  fpga_enable;
  for (genvar i = 0; i < 32; i++) begin : g_bit
    assign fpga_value[i] = chan.io.g_dq[i].dq_o;
  end
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign fpga_enable[lane] = !chan.io.g_dq[8 * lane].dq_t;
  end

  logic [31:0] out_value = 0;
  logic [3:0]  out_enable = 0;
  logic [31:0] back_value = 0;
  logic [31:0] back_enable = 0;
  logic [31:0] back_hold = 0;

  always @(fpga_value, fpga_enable) {out_value, out_enable} <= #(WIRE) {fpga_value, fpga_enable};
  always @(sdram.drive_value, sdram.board_enable, sdram.hold_value)
    {back_enable, back_value, back_hold} <= #(WIRE) {sdram.board_enable, sdram.drive_value, sdram.hold_value};

  for (genvar lane = 0; lane < 4; lane++) begin : g_drive
    assign m_dq[8 * lane +: 8] = out_enable[lane] ? out_value[8 * lane +: 8] : 8'bz;
  end

  // Hold undriven lines at the FPGA's end as well
  // The hold gives way to the FPGA's own enable without the trace delay, so that it never overlaps the FPGA's
  // drive. Its level comes from the model, which sees both sides.
  for (genvar i = 0; i < 32; i++) begin : g_back
    assign sd_dq[i] = back_enable[i] ? back_value[i] : !fpga_enable[i / 8] ? back_hold[i] : 1'bz;
  end

  sdram_model #(.NAME("sdram"), .T_POWERUP(INIT_WAIT * PERIOD), .FULL_SIZE(`FULL_SIZE)) sdram (
    .clk(m_clk), .cke(m_cke), .cs_n(m_cs_n), .ras_n(m_ras_n), .cas_n(m_cas_n), .we_n(m_we_n),
    .ba(m_ba), .a(m_a), .dqm(m_dqm), .dq(m_dq), .fpga_dq_oe(out_enable)
  );

  // List the commands at the SDRAM pins
  bit trace_pins = 0;

  always @(posedge m_clk)
    if (trace_pins && m_cke === 1'b1 && m_cs_n === 1'b0 && {m_ras_n, m_cas_n, m_we_n} != 3'b111)
      $display("[%0.3f ns] tb: pins %b%b%b ba %0d a %h dqm %b dq %h", $realtime, m_ras_n, m_cas_n, m_we_n, m_ba,
               m_a, m_dqm, m_dq);

  // Record the READ and WRITE commands at the SDRAM pins from the start of a test
  int          rows [4] = '{0, 0, 0, 0};
  bit          recording = 0;
  bit          pin_write [$];
  logic [24:0] pin_address [$];
  logic [31:0] pin_data [$];
  logic [3:0]  pin_mask [$];

  always @(posedge m_clk)
    if (m_cke === 1'b1 && m_cs_n === 1'b0) begin
      if ({m_ras_n, m_cas_n, m_we_n} == 3'b011) rows[m_ba] = int'(m_a);
      if (recording && pin_write.size() < 4 * ITEMS && m_ras_n === 1'b1 && m_cas_n === 1'b0) begin
        pin_write.push_back(m_we_n === 1'b0);
        pin_address.push_back({m_ba[1], 13'(rows[m_ba]), m_ba[0], m_a[9:0]});
        pin_data.push_back(m_dq);
        pin_mask.push_back(m_dqm);
      end
    end

  // A fault-free copy on the same pins records what the FPGA meant to write at each address.
  // It sees only the FPGA's drive, and its own read data goes nowhere.
`ifndef NO_SHADOW
  wire [31:0] shadow_dq;

  for (genvar lane = 0; lane < 4; lane++) begin : g_shadow
    assign shadow_dq[8 * lane +: 8] = out_enable[lane] ? out_value[8 * lane +: 8] : 8'bz;
  end

  sdram_model #(.NAME("shadow"), .T_POWERUP(INIT_WAIT * PERIOD)) shadow (
    .clk(m_clk), .cke(m_cke), .cs_n(m_cs_n), .ras_n(m_ras_n), .cas_n(m_cas_n), .we_n(m_we_n),
    .ba(m_ba), .a(m_a), .dqm(m_dqm), .dq(shadow_dq), .fpga_dq_oe(out_enable)
  );

  function automatic logic [31:0] intended(input int unsigned address);
    return shadow.peek(address);
  endfunction
`else
  function automatic logic [31:0] intended(input int unsigned address);
    return 32'hxxxx_xxxx;
  endfunction
`endif

  // Test outputs against the contract
  longint start_cycle = -1;
  longint phase_cycles [4] = '{0, 0, 0, 0};
  int     phase_order [$];
  bit     was_running = 0;
  bit     was_quiet = 0;
  longint end_cycle = -1;
  longint reset_cycle = -1;
  longint cleared_cycle = -1;
  logic [90:0] outputs_before;

  wire logic [90:0] outputs = {test_result, test_phase, test_address, test_expected, test_read};

  always @(negedge clk) begin
    if (rst) begin
      if (reset_cycle < 0) reset_cycle = cycle;
      if (test_running === 1'b0 && test_result === 2'd0 && cleared_cycle < 0) cleared_cycle = cycle;
      if (cycle - reset_cycle >= RESET_LIMIT && (test_running !== 1'b0 || test_result !== 2'd0))
        fail($sformatf("running %b, result %0d %0d cycles into a reset", test_running, test_result,
                       cycle - reset_cycle));
      was_running = 0;
      was_quiet = 0;
    end else begin
      reset_cycle = -1;
      cleared_cycle = -1;

      // Check the start, the run and the end
      if (start_cycle >= 0 && cycle == start_cycle + 1 && test_running !== 1'b1)
        fail("test_running not high in the cycle after test_start");
      if (test_running === 1'b1) begin
        if (test_result !== 2'd1) fail($sformatf("result %0d while running", test_result));
        phase_cycles[test_phase]++;
        if (phase_order.size() == 0 || phase_order[$] != int'(test_phase)) begin
          phase_order.push_back(test_phase);
          say($sformatf("phase %0d from cycle %0d", test_phase, cycle - start_cycle));
        end
      end else if (test_running !== 1'b0) begin
        fail($sformatf("test_running is %b", test_running));
      end
      if (was_running && test_running === 1'b0) begin
        end_cycle = cycle;
        if (test_result != 2'd2 && test_result != 2'd3)
          fail($sformatf("result %0d after the test ended", test_result));
      end

      // Check that the outputs hold while no test runs
      if (was_quiet && test_running === 1'b0 && outputs !== outputs_before)
        fail($sformatf("outputs changed with no test running, result %0d phase %0d address %h expected %h read %h",
                       test_result, test_phase, test_address, test_expected, test_read));
      was_running = test_running === 1'b1;
      was_quiet = test_running === 1'b0;
      outputs_before = outputs;
    end
  end

  // Bring the channel up from power-on
  task automatic power_up();
    keep_content = 0;
    rst = 1;
    repeat (4) @(negedge clk);
    rst = 0;
    while (!ready) @(negedge clk);
    say($sformatf("ready at cycle %0d", cycle));
    if (test_result !== 2'd0 || test_running !== 1'b0)
      fail($sformatf("result %0d, running %b before any test", test_result, test_running));
  endtask

  // Start the board test and wait for its end
  longint reads_before;
  longint writes_before;
  longint refreshes_before;

  task automatic start_test();
    phase_order.delete();
    foreach (phase_cycles[index]) phase_cycles[index] = 0;
    end_cycle = -1;
    reads_before = sdram.reads;
    writes_before = sdram.writes;
    refreshes_before = sdram.refreshes;
    pin_write.delete();
    pin_address.delete();
    pin_data.delete();
    pin_mask.delete();
    recording = 1;
    say("test_start");
    @(negedge clk);
    test_start = plant != "no_start";
    start_cycle = cycle;
    @(negedge clk);
    test_start = 0;
  endtask

  task automatic wait_end(input longint limit);
    longint start;
    start = cycle;
    while (test_running !== 1'b0 && cycle - start < limit) begin
      @(negedge clk);
      if ((cycle - start) % 2_000_000 == 0)
        say($sformatf("running, phase %0d, %0d cycles", test_phase, cycle - start));
    end
    @(negedge clk);
    if (test_running !== 1'b0) fail($sformatf("test still running after %0d cycles", limit));
  endtask

  // The test makes no access once it has ended
  task automatic expect_quiet();
    longint reads;
    longint writes;
    reads = sdram.reads;
    writes = sdram.writes;
    if (plant == "access_after") begin
      fill_req = 1;
      fill_line = 0;
      fill_buffer = 0;
      while (!fill_ready) @(negedge clk);
      @(negedge clk);
      fill_req = 0;
    end
    repeat (1000) @(negedge clk);
    if (sdram.reads != reads || sdram.writes != writes)
      fail($sformatf("%0d reads and %0d writes after the test ended", sdram.reads - reads, sdram.writes - writes));
  endtask

  // Report what the run did
  string phase_names [4] = '{"data lines", "address and bank lines", "array with pattern", "array with inverse"};

  task automatic report_run();
    string order;
    order = "";
    foreach (phase_order[index]) order = {order, $sformatf(" %0d", phase_order[index])};
    for (int phase = 0; phase < 4; phase++)
      say($sformatf("phase %0d (%s) %0d cycles", phase, phase_names[phase], phase_cycles[phase]));
    say($sformatf("phases in order:%s, %0d cycles in all", order, end_cycle - start_cycle));
    say($sformatf("result %0d, phase %0d, address %h, expected %h, read %h, differ %h", test_result, test_phase,
                  test_address, test_expected, test_read, test_expected ^ test_read));
    say($sformatf("SDRAM saw %0d writes, %0d reads, %0d refreshes", sdram.writes - writes_before,
                  sdram.reads - reads_before, sdram.refreshes - refreshes_before));
  endtask

  // Words of each phase 0 item: the two WRITEs to word address 0, the mask of the second and the word expected
  function automatic void item_words(input int item, output logic [31:0] first, output logic [31:0] second,
                                     output logic [3:0] mask, output logic [31:0] expected);
    int lane;
    mask = 4'b0000;
    if (item < 32) begin
      second = 32'd1 << item;
      first = ~second;
      expected = second;
    end else if (item < 64) begin
      first = 32'd1 << (item - 32);
      second = ~first;
      expected = second;
    end else begin
      lane = item - 64;
      first = 32'h3CA5_5AC3;
      second = 32'hC35A_A53C;
      mask = ~(4'b0001 << lane);
      expected = first;
      expected[8 * lane +: 8] = second[8 * lane +: 8];
    end
  endfunction

  function automatic logic [31:0] lane_bits(input logic [3:0] lanes);
    return {{8{lanes[3]}}, {8{lanes[2]}}, {8{lanes[1]}}, {8{lanes[0]}}};
  endfunction

  function automatic string access_text(input bit write, input logic [24:0] address, input logic [31:0] data,
                                        input logic [3:0] mask);
    if (!write) return $sformatf("READ %h", address);
    return $sformatf("WRITE %h data %h mask %b", address, data, mask);
  endfunction

  // Phase 0 runs its items in order, each as WRITE 0, WRITE 0, WRITE 1 of the inverse and READ 0
  task automatic check_items();
    if (pin_write.size() < 4 * ITEMS) begin
      fail($sformatf("%0d READ and WRITE commands from the start, phase 0 alone has %0d", pin_write.size(),
                     4 * ITEMS));
      return;
    end
    if (plant == "item") pin_address[2] = 25'd0;
    for (int item = 0; item < ITEMS; item++) begin
      logic [31:0] first;
      logic [31:0] second;
      logic [3:0]  mask;
      logic [31:0] expected;
      item_words(item, first, second, mask, expected);
      for (int step = 0; step < 4; step++) begin
        int          index;
        bit          write;
        logic [24:0] address;
        logic [31:0] data;
        logic [3:0]  lanes;
        bit          wrong;
        index = 4 * item + step;
        write = step < 3;
        address = step == 2 ? 25'd1 : 25'd0;
        data = step == 0 ? first : step == 1 ? second : ~expected;
        lanes = step == 1 ? mask : 4'b0000;
        wrong = pin_write[index] != write || pin_address[index] !== address;
        if (write && (pin_mask[index] !== lanes || ((pin_data[index] ^ data) & ~lane_bits(lanes)) != 0)) wrong = 1;
        if (wrong) begin
          fail($sformatf("phase 0 item %0d command %0d is %s, expected %s", item, step,
                         access_text(pin_write[index], pin_address[index], pin_data[index], pin_mask[index]),
                         access_text(write, address, data, lanes)));
          return;
        end
      end
    end
    say($sformatf("phase 0 ran %0d items of three WRITEs and one READ", ITEMS));
  endtask

  // A clean run passes every phase in order and reaches every word
  task automatic expect_pass(input int array_log2);
    int  wanted [4] = '{0, 1, 2, 3};
    longint writes;
    longint reads;
    if (plant == "order") wanted = '{0, 2, 1, 3};
    writes = 2 * (longint'(1) << array_log2) + 26 + 3 * ITEMS;
    reads = 2 * (longint'(1) << array_log2) + 26 + ITEMS;
    if (test_result !== 2'd2) fail($sformatf("result %0d, expected 2 (passed)", test_result));
    if (phase_order.size() != 4) fail($sformatf("%0d phase changes seen, expected 4", phase_order.size()));
    else
      foreach (wanted[index])
        if (phase_order[index] != wanted[index])
          fail($sformatf("phase %0d ran in place %0d, expected phase %0d", phase_order[index], index, wanted[index]));
    if (sdram.writes - writes_before != writes || sdram.reads - reads_before != reads)
      fail($sformatf("%0d writes and %0d reads, expected %0d and %0d for 2^%0d words", sdram.writes - writes_before,
                     sdram.reads - reads_before, writes, reads, array_log2));
    if (sdram.refreshes == refreshes_before) fail("no refresh during the test");
    check_items();
  endtask

  // Lines that a fault touches, and the word address bits that each pin carries
  string expect_fault;
  int    expect_line;
  int    expect_other;
  int    expect_phase;

  function automatic logic [24:0] address_bits(input int pin);
    logic [24:0] bits;
    bits = 0;
    if (pin <= 9) bits[pin] = 1;
    bits[11 + pin] = 1;
    return bits;
  endfunction

  function automatic logic [24:0] bank_bits(input int pin);
    return pin == 0 ? 25'(1) << 10 : 25'(1) << 24;
  endfunction

  // A board fault ends the test in the phase that covers its line, and the result names that line
  task automatic expect_caught();
    logic [31:0] differ;
    differ = test_expected ^ test_read;
    if (test_result !== 2'd3) begin
      fail($sformatf("result %0d, expected 3 (failed) for %s", test_result, expect_fault));
      return;
    end
    if (test_phase !== 2'(expect_phase))
      fail($sformatf("failed in phase %0d, expected phase %0d for %s", test_phase, expect_phase, expect_fault));
    if (differ == 0) fail("expected and read words are equal");
    if (expect_phase == 0 && test_address !== 25'd0)
      fail($sformatf("failing address %h, phase 0 reads only word address 0", test_address));
    case (expect_fault)
      "dq_stuck_0", "dq_stuck_1", "dq_short", "dqm_ignored": begin
        logic [31:0] lines;
        lines = 0;
        if (expect_fault == "dqm_ignored") lines = 32'hFF << (8 * expect_line);
        else begin
          lines[expect_line] = 1;
          if (expect_fault == "dq_short") lines[expect_other] = 1;
        end
        if ((differ & ~lines) != 0)
          fail($sformatf("differ %h reaches beyond the faulty lines %h", differ, lines));
        else
          say($sformatf("differ %h lies on the faulty lines %h", differ, lines));
      end
      // The third WRITE of each item leaves the inverse of its word on the lines, so every item reads an
      // undriven line wrong and the first item fails.
      "dq_open", "dqm_stuck_high", "a10_stuck_high": begin
        logic [31:0] lines;
        lines = expect_fault == "dq_open" ? 32'd1 << expect_line :
                expect_fault == "dqm_stuck_high" ? 32'hFF << (8 * expect_line) : 32'hFFFF_FFFF;
        if (differ !== lines)
          fail($sformatf("differ %h, expected exactly the undriven lines %h", differ, lines));
        else
          say($sformatf("differ %h is exactly the undriven lines", differ));
        if (test_expected !== 32'h0000_0001)
          fail($sformatf("failed at the item that expects %h, expected the first item (00000001)", test_expected));
      end
      "address_open", "bank_short": begin
        logic [24:0] lines;
        logic [24:0] partner;
        bit found;
        lines = expect_fault == "address_open" ? address_bits(expect_line)
                                               : bank_bits(expect_line) | address_bits(expect_other);
        if (intended(test_address) !== test_expected)
          fail($sformatf("expected %h, but the FPGA wrote %h at %h", test_expected, intended(test_address),
                         test_address));
        found = 0;
        for (int index = -1; index < 25; index++) begin
          logic [24:0] address;
          address = index < 0 ? 25'd0 : 25'(1) << index;
          if (address != test_address && intended(address) === test_read) begin
            found = 1;
            partner = address;
          end
        end
        if (!found)
          fail($sformatf("read %h at %h matches no word written in the phase", test_read, test_address));
        else if ($countones(partner ^ test_address) != 1 || ((partner ^ test_address) & lines) == 0)
          fail($sformatf("address %h read the word of %h, which does not differ in a faulty line %h",
                         test_address, partner, lines));
        else
          say($sformatf("address %h read the word of %h, which differs in a faulty line %h", test_address,
                        partner, lines));
      end
      default: fail($sformatf("no rule for fault %s", expect_fault));
    endcase
  endtask

  // Write one line through the frame stream and read it back
  function automatic logic [31:0] line_word(input int index);
    return 32'hC0DE_0000 ^ (32'(index) * 32'h0101_0101);
  endfunction

  task automatic put_word(input logic [31:0] value, input bit first, input bit last);
    fs_valid = 1;
    fs_data  = value;
    fs_first = first;
    fs_last  = last;
    while (!fs_ready) @(negedge clk);
    @(negedge clk);
    fs_valid = 0;
    fs_first = 0;
    fs_last  = 0;
  endtask

  task automatic check_line(input bit buffer, input int line);
    longint start;
    int     words;
    int     commits;
    start = cycle;
    commits = 0;
    wr_buffer = buffer;
    put_word(32'd7, 1, 0);
    put_word({18'(line), 7'd0, 7'd0}, 0, 0);
    put_word({1'b1, 22'd0, 9'(LINE_WORDS)}, 0, 0);
    for (int index = 0; index < LINE_WORDS; index++) put_word(line_word(index), 0, index == LINE_WORDS - 1);
    while (commits == 0 && cycle - start < 5000) begin
      @(negedge clk);
      if (commit_valid) commits++;
    end
    if (commits == 0) fail("frame not committed");
    if (plant == "corrupt") sdram.poke({buffer, 24'(LINE_WORDS * line + 5)}, 32'hDEAD_BEEF);

    fill_req = 1;
    fill_line = 18'(line);
    fill_buffer = buffer;
    while (!fill_ready) @(negedge clk);
    @(negedge clk);
    fill_req = 0;
    words = 0;
    start = cycle;
    while (cycle - start < 2000) begin
      @(negedge clk);
      if (bc_valid) begin
        if (bc_data !== line_word(int'(bc_word)))
          fail($sformatf("line %0d word %0d read %h, expected %h", line, bc_word, bc_data, line_word(int'(bc_word))));
        words++;
      end
      if (bc_line_done) break;
    end
    if (words != LINE_WORDS) fail($sformatf("line read returned %0d words", words));
    else say($sformatf("line %0d of buffer %0d written and read back, %0d words", line, buffer, words));
  endtask

  // Reset the channel as a core reset would, keeping the content
  task automatic core_reset();
    @(negedge clk);
    #1.3;
    if (plant != "no_reset") rst = 1;
    if (plant == "stuck_result") force test_result = 2'd1;
    repeat (8) @(negedge clk);
    release test_result;
    if (rst && cleared_cycle >= 0)
      say($sformatf("result %0d, running %b, cleared %0d cycles after the reset", test_result, test_running,
                    cleared_cycle - reset_cycle));
    else if (rst)
      say($sformatf("result %0d, running %b, not cleared in the reset", test_result, test_running));
    keep_content = 1;
    rst = 0;
    while (!ready) @(negedge clk);
    repeat (4) @(negedge clk);
    if (test_result !== 2'd0 || test_running !== 1'b0)
      fail($sformatf("result %0d, running %b after the reset", test_result, test_running));
    else
      say("result 0 after the reset");
  endtask

  // Model checks, which a board fault may trip by design
  task automatic check_model(input bit allow);
    if (sdram.error_count() != 0) begin
      if (allow) say($sformatf("the board fault tripped %0d SDRAM model checks", sdram.error_count()));
      else fail($sformatf("%0d SDRAM model checks", sdram.error_count()));
    end
`ifndef NO_SHADOW
    if (shadow.error_count() != 0) fail($sformatf("%0d shadow model checks", shadow.error_count()));
`endif
  endtask

  // Tests
  longint limit;
  logic [24:0] glitch;

  initial begin
    int array_log2;
    if (!$value$plusargs("test=%s", test)) test = "clean";
    if (!$value$plusargs("plant=%s", plant)) plant = "";
    trace_pins = $test$plusargs("trace_pins");
    if (!$value$plusargs("array_log2=%d", array_log2)) array_log2 = ARRAY_LOG2;
    limit = 80 * (longint'(1) << ARRAY_LOG2) + 200_000;
    say($sformatf("%s, ARRAY_WORDS_LOG2 %0d%s", test, ARRAY_LOG2, plant == "" ? "" : {", planted ", plant}));
    power_up();
    case (test)
      "clean": begin
        // Plant a wrong result while the test runs or as it ends
        fork
          if (plant == "running_result") begin
            wait (test_running === 1'b1 && test_phase == 2'd1);
            force test_result = 2'd2;
            @(negedge clk);
            release test_result;
          end
          if (plant == "end_result") begin
            wait (test_running === 1'b1 && test_phase == 2'd3);
            force test_result = 2'd1;
            wait (test_running === 1'b0);
            repeat (2) @(negedge clk);
            release test_result;
          end
        join_none
        start_test();
        wait_end(limit);
        report_run();
        expect_pass(array_log2);
        expect_quiet();
        check_model(0);

        // Plant a change of the outputs while no test runs
        if (plant == "glitch") begin
          glitch = ~test_address;
          @(negedge clk);
          force test_address = glitch;
          @(negedge clk);
          release test_address;
        end
      end
      "fault": begin
        if (!$value$plusargs("expect=%s", expect_fault)) expect_fault = "none";
        if (!$value$plusargs("expect_line=%d", expect_line)) expect_line = 0;
        if (!$value$plusargs("expect_other=%d", expect_other)) expect_other = 0;
        if (!$value$plusargs("expect_phase=%d", expect_phase))
          expect_phase = expect_fault == "address_open" || expect_fault == "bank_short" ? 1 : 0;
        start_test();
        wait_end(limit);
        report_run();
        expect_caught();
        expect_quiet();
        check_model(1);
        core_reset();
      end
      "reset": begin
        int phase;
        int delay;
        if (!$value$plusargs("reset_phase=%d", phase)) phase = 2;
        if (!$value$plusargs("reset_delay=%d", delay)) delay = 500;
        start_test();
        while (test_running === 1'b1 && test_phase != 2'(phase)) @(negedge clk);
        repeat (delay) @(negedge clk);
        if (test_running !== 1'b1 || test_phase !== 2'(phase))
          fail($sformatf("test not in phase %0d at the reset (running %b, phase %0d)", phase, test_running,
                         test_phase));
        say($sformatf("core reset in phase %0d", test_phase));
        core_reset();
        check_line(0, 3);
        check_line(1, 200);
        start_test();
        wait_end(limit);
        report_run();
        expect_pass(array_log2);
        check_model(0);
      end
      default: fail({"unknown test ", test});
    endcase
    repeat (20) @(negedge clk);
    sdram.report();
    if (errors == 0) $display("tb: PASS %s", test);
    else             $display("tb: FAIL %s, %0d errors", test, errors);
    $finish;
  end

endmodule

`default_nettype wire
