// SDRAM model self-test
`timescale 1ns/1ps
`default_nettype none

module tb_sdram;

  localparam logic [2:0] NOP = 3'b111;
  localparam logic [2:0] ACTIVE = 3'b011;
  localparam logic [2:0] READ = 3'b101;
  localparam logic [2:0] WRITE = 3'b100;
  localparam logic [2:0] TERMINATE = 3'b110;
  localparam logic [2:0] PRECHARGE = 3'b010;
  localparam logic [2:0] REFRESH = 3'b001;
  localparam logic [2:0] MODE = 3'b000;

  real period = 8.333;
  real clock_to_out = 2.0;
  real data_to_out = 2.0;
  bit clock_enable = 1;
  int failures = 0;
  string test;
  logic [3:0] no_masks [$];

  logic clk = 0;
  logic cke = 1;
  logic cs_n = 1;
  logic ras_n = 1;
  logic cas_n = 1;
  logic we_n = 1;
  logic [1:0] ba = 0;
  logic [12:0] a = 0;
  logic [3:0] dqm = 0;
  logic [31:0] dq_out = 0;
  logic dq_oe = 0;
  logic report_oe = 1;
  wire [31:0] dq;

  assign dq = dq_oe ? dq_out : 32'bz;

  sdram_model #(.NAME("sdram")) sdram (
    .clk(clk), .cke(cke), .cs_n(cs_n), .ras_n(ras_n), .cas_n(cas_n), .we_n(we_n),
    .ba(ba), .a(a), .dqm(dqm), .dq(dq), .fpga_dq_oe({4{dq_oe & report_oe}}));

  initial forever begin
    #(period / 2.0);
    if (clock_enable || clk) clk = ~clk;
    else wait (clock_enable);
  end

  // Expectations
  task automatic expect_true(input bit condition, input string message);
    if (!condition) begin
      failures++;
      $display("[%0.3f ns] FAIL: %s", $realtime, message);
    end
  endtask

  // Expect exactly the listed checks to fire, given as "tRC,tRP"
  task automatic expect_only(input string list);
    string names [$];
    int start;
    start = 0;
    for (int index = 0; index <= list.len(); index++)
      if (index == list.len() || list[index] == ",") begin
        if (index > start) names.push_back(list.substr(start, index - 1));
        start = index + 1;
      end
    for (int check = 0; check < sdram.CHECK_COUNT; check++) begin
      bit wanted;
      wanted = 0;
      foreach (names[index]) if (names[index] == sdram.check_names[check]) wanted = 1;
      if (wanted)
        expect_true(sdram.violations[check] > 0, $sformatf("check '%s' did not fire", sdram.check_names[check]));
      else
        expect_true(sdram.violations[check] == 0, $sformatf("check '%s' fired %0d times", sdram.check_names[check],
                                                            sdram.violations[check]));
    end
  endtask

  // Bus cycles
  task automatic command(input logic [2:0] code, input logic [1:0] bank = 0, input logic [12:0] address = 0);
    @(posedge clk);
    #(clock_to_out);
    cs_n = 0;
    {ras_n, cas_n, we_n} = code;
    ba = bank;
    a = address;
  endtask

  task automatic nop(input int cycles = 1);
    repeat (cycles) command(NOP);
  endtask

  task automatic initialise(input logic [12:0] mode_value = 13'h033);
    #(100000.0 - $realtime + 10.0);
    command(PRECHARGE, 0, 13'h400);
    nop(3);
    repeat (2) begin
      command(REFRESH);
      nop(8);
    end
    command(MODE, 0, mode_value);
    nop(2);
  endtask

  task automatic write_burst(input int bank, input int column, input logic [31:0] data [$],
                             input logic [3:0] masks [$], input logic [2:0] follow = NOP);
    foreach (data[index]) begin
      @(posedge clk);
      fork
        begin
          #(clock_to_out);
          cs_n = 0;
          {ras_n, cas_n, we_n} = index == 0 ? WRITE : NOP;
          if (index == 0) begin
            ba = bank;
            a = column;
          end
          dqm = masks.size() > index ? masks[index] : 4'b0000;
        end
        begin
          #(data_to_out);
          dq_oe = 1;
          dq_out = data[index];
        end
      join
    end
    @(posedge clk);
    fork
      begin
        #(clock_to_out);
        {ras_n, cas_n, we_n} = follow;
        dqm = 0;
      end
      begin
        #(data_to_out);
        dq_oe = 0;
      end
    join
  endtask

  task automatic read_burst(input int bank, input int column, input int length, input int latency,
                            output logic [31:0] data [$]);
    data = {};
    command(READ, bank, column);
    fork
      nop(latency + length);
      begin
        @(posedge clk);
        repeat (latency) @(posedge clk);
        repeat (length) begin
          data.push_back(dq);
          @(posedge clk);
        end
      end
    join
  endtask

  task automatic open_row(input int bank, input int row);
    command(ACTIVE, bank, row);
    nop(2);
  endtask

  task automatic close_all();
    nop(6);
    command(PRECHARGE, 0, 13'h400);
    nop(3);
  endtask

  function automatic int unsigned word_address(input int bank, input int row, input int column);
    return (bank[1] << 24) | (row << 11) | (bank[0] << 10) | column;
  endfunction

  // Tests
  task automatic test_basic();
    logic [31:0] back [$];
    logic [31:0] pattern [$];
    initialise(13'h033);
    open_row(1, 77);
    for (int index = 0; index < 8; index++) pattern.push_back(32'h1000_0000 * index + 32'h0012_3456 + index);
    write_burst(1, 16, pattern, '{4'b0000, 4'b0001, 4'b0000, 4'b1000, 4'b0000, 4'b0000, 4'b0000, 4'b0000});
    nop(2);
    read_burst(1, 16, 8, 3, back);
    for (int index = 0; index < 8; index++) begin
      logic [31:0] expected;
      expected = pattern[index];
      if (index == 1) expected[7:0] = sdram.FILL_WORD[7:0];
      if (index == 3) expected[31:24] = sdram.FILL_WORD[31:24];
      expect_true(back[index] === expected, $sformatf("beat %0d read %h, expected %h", index, back[index], expected));
    end

    // Wrap within the burst
    read_burst(1, 21, 8, 3, back);
    expect_true(back[0] === pattern[5] && back[3] === pattern[0],
                $sformatf("wrapped burst read %h %h", back[0], back[3]));
    expect_true(sdram.peek(word_address(1, 77, 18)) === pattern[2], "peek after bus write");

    close_all();
    expect_only("");
    sdram.report();
  endtask

  task automatic test_read_timing();
    logic [31:0] value;
    logic [31:0] first;
    logic [31:0] second;
    initialise(13'h031);
    first = 32'hCAFE_0001;
    second = 32'hCAFE_0002;
    sdram.poke(word_address(2, 300, 40), first);
    sdram.poke(word_address(2, 300, 41), second);
    open_row(2, 300);
    command(READ, 2, 40);
    fork
      nop(6);
      begin
        @(posedge clk);
        repeat (2) @(posedge clk);
        #(5.3);
        expect_true(dq !== first, "first word valid before tAC");
        #(0.2);
        expect_true(dq === first, $sformatf("first word %h at tAC", dq));
        @(posedge clk);
        #(2.6);
        expect_true(dq === first, "first word not held for tOH");
        #(0.2);
        expect_true(dq !== first && sdram.drive_enable == 4'hF, "first word held past tOH");
        #(2.7);
        expect_true(dq === second, $sformatf("second word %h at tAC", dq));
        @(posedge clk);
        #(2.8);
        expect_true(sdram.drive_enable == 4'h0, "bus not released after the burst");
      end
    join
    close_all();
    expect_only("");
  endtask

  task automatic test_full_page();
    logic [31:0] pattern [$];
    logic [31:0] back [$];
    initialise(13'h027);
    open_row(3, 8191);
    for (int index = 0; index < 20; index++) pattern.push_back(32'hF00D_0000 + index);
    write_burst(3, 1010, pattern, no_masks, TERMINATE);
    nop(2);
    expect_true(sdram.peek(word_address(3, 8191, 5)) === pattern[19], "full page did not wrap");
    expect_true(sdram.peek(word_address(3, 8191, 6)) === sdram.FILL_WORD, "write continued after terminate");
    command(READ, 3, 1010);
    fork
      begin
        nop(19);
        command(TERMINATE);
        nop(6);
      end
      begin
        @(posedge clk);
        repeat (2) @(posedge clk);
        for (int index = 0; index < 20; index++) begin
          back.push_back(dq);
          @(posedge clk);
        end
        #(3.0);
        expect_true(sdram.drive_enable == 4'h0, "read continued after terminate");
      end
    join
    foreach (pattern[index])
      expect_true(back[index] === pattern[index], $sformatf("CL2 beat %0d read %h", index, back[index]));
    close_all();
    expect_only("");
  endtask

  task automatic test_peek_poke();
    logic [31:0] back [$];
    int unsigned address;
    initialise();
    address = (1 << 24) | (4321 << 11) | (1 << 10) | 999;
    sdram.poke(address, 32'h89AB_CDEF);
    open_row(3, 4321);
    read_burst(3, 992, 8, 3, back);
    expect_true(back[7] === 32'h89AB_CDEF, $sformatf("poked word read %h from bank 3", back[7]));
    expect_true(sdram.peek(address & ~(1 << 10)) === sdram.FILL_WORD, "poke reached bank 2");
    close_all();
    expect_only("");
  endtask

  task automatic test_auto_precharge();
    logic [31:0] back [$];
    initialise(13'h032);
    open_row(1, 40);
    nop(4);
    write_burst(1, 13'h408, '{32'hA, 32'hB, 32'hC, 32'hD}, no_masks);
    nop(3);
    open_row(1, 41);
    nop(4);
    command(READ, 1, 13'h400);
    nop(7);
    open_row(1, 40);
    read_burst(1, 8, 4, 3, back);
    expect_true(back[3] === 32'hD, $sformatf("read after auto precharge %h", back[3]));
    command(READ, 1, 13'h400);
    nop(4);
    command(ACTIVE, 1, 42);
    nop(8);
    expect_only("tRP");
  endtask

  task automatic test_read_mask();
    initialise(13'h032);
    sdram.poke(word_address(0, 9, 0), 32'h1111_1111);
    sdram.poke(word_address(0, 9, 1), 32'h2222_2222);
    open_row(0, 9);
    command(READ, 0, 0);
    dqm = 4'b0000;
    command(NOP);
    command(NOP);
    dqm = 4'b0100;
    fork
      begin
        command(NOP);
        dqm = 4'b0000;
        nop(6);
      end
      begin
        @(posedge clk);
        #(6.0);
        expect_true(sdram.drive_enable == 4'b1111 && dq === 32'h1111_1111, "first beat masked");
        @(posedge clk);
        #(6.0);
        expect_true(sdram.drive_enable == 4'b1011, $sformatf("second beat lanes %b, 1011 expected",
                                                             sdram.drive_enable));
      end
    join
    close_all();
    expect_only("");
  endtask

  task automatic test_tras_max();
    initialise();
    open_row(2, 3);
    pause(130000.0);
    command(PRECHARGE, 2, 0);
    nop(4);
    expect_only("tRAS max");
  endtask

  task automatic test_trcd();
    logic [31:0] back [$];
    initialise();
    command(ACTIVE, 0, 5);
    read_burst(0, 0, 8, 3, back);
    close_all();
    expect_only("tRCD");
  endtask

  task automatic test_trp();
    initialise();
    command(ACTIVE, 0, 5);
    nop(7);
    command(PRECHARGE, 0, 0);
    command(ACTIVE, 0, 6);
    close_all();
    expect_only("tRP");
  endtask

  task automatic test_tras();
    initialise();
    command(ACTIVE, 0, 5);
    nop(2);
    command(PRECHARGE, 0, 0);
    nop(10);
    expect_only("tRAS");
  endtask

  // tRC is tRAS plus tRP, so it cannot fail alone at a legal tRAS
  task automatic test_trc();
    initialise();
    command(ACTIVE, 0, 5);
    nop(5);
    command(PRECHARGE, 0, 0);
    command(ACTIVE, 0, 6);
    close_all();
    expect_only("tRC,tRP");
  endtask

  task automatic test_twr();
    initialise(13'h030);
    open_row(2, 9);
    nop(4);
    write_burst(2, 3, '{32'h1}, no_masks, PRECHARGE);
    nop(4);
    expect_only("tWR");
  endtask

  task automatic test_trrd();
    initialise();
    command(ACTIVE, 0, 5);
    command(ACTIVE, 1, 5);
    close_all();
    expect_only("tRRD");
  endtask

  task automatic test_trfc();
    initialise();
    command(REFRESH);
    nop(2);
    command(REFRESH);
    nop(8);
    expect_only("tRFC");
  endtask

  task automatic test_tmrd();
    initialise();
    command(MODE, 0, 13'h033);
    command(ACTIVE, 0, 1);
    close_all();
    expect_only("tMRD");
  endtask

  task automatic test_powerup();
    #(50000.0);
    command(PRECHARGE, 0, 13'h400);
    nop(2);
    initialise();
    expect_only("init");
  endtask

  task automatic test_init_order();
    #(100010.0);
    command(PRECHARGE, 0, 13'h400);
    nop(3);
    command(REFRESH);
    nop(8);
    command(MODE, 0, 13'h033);
    nop(2);
    open_row(0, 1);
    close_all();
    expect_only("init");
  endtask

  task automatic test_bank_state();
    logic [31:0] back [$];
    initialise();
    read_burst(1, 0, 1, 3, back);
    expect_only("bank state");
  endtask

  task automatic test_mode();
    initialise(13'h013);
    expect_only("mode");
  endtask

  task automatic test_setup();
    clock_to_out = 7.5;
    data_to_out = 7.5;
    initialise();
    expect_only("setup");
  endtask

  task automatic test_hold();
    clock_to_out = 0.4;
    data_to_out = 0.4;
    initialise();
    expect_only("hold");
  endtask

  task automatic test_dq_setup();
    initialise();
    open_row(0, 5);
    data_to_out = 7.6;
    write_burst(0, 0, '{32'h5, 32'h6}, no_masks);
    data_to_out = 2.0;
    close_all();
    expect_only("dq setup");
  endtask

  task automatic test_dq_hold();
    initialise();
    open_row(0, 5);
    data_to_out = 0.3;
    write_burst(0, 0, '{32'h5, 32'h6}, no_masks);
    data_to_out = 2.0;
    close_all();
    expect_only("dq hold");
  endtask

  task automatic test_contention();
    initialise();
    open_row(0, 5);
    command(READ, 0, 0);
    nop(2);
    #(1.0);
    dq_out = 32'h0;
    dq_oe = 1;
    nop(4);
    dq_oe = 0;
    close_all();
    expect_only("dq contention");
  endtask

  // Drive the bus without reporting the enable, so only the value compare can see it
  task automatic test_contention_value();
    report_oe = 0;
    initialise();
    sdram.poke(word_address(0, 5, 0), 32'h0000_0000);
    open_row(0, 5);
    command(READ, 0, 0);
    nop(2);
    #(1.0);
    dq_out = 32'h0000_0100;
    dq_oe = 1;
    nop(4);
    dq_oe = 0;
    close_all();
    expect_only("dq contention");
  endtask

  // Stop the clock so a long wait takes little simulation effort
  task automatic pause(input real duration);
    @(posedge clk);
    clock_enable = 0;
    #(duration);
    clock_enable = 1;
  endtask

  task automatic refresh_all();
    repeat (8192) begin
      command(REFRESH);
      nop(7);
    end
  endtask

  task automatic fill_rows();
    open_row(0, 100);
    nop(4);
    write_burst(0, 0, '{32'h1111_1111, 32'h2222_2222, 32'h3333_3333, 32'h4444_4444}, no_masks);
    close_all();
    open_row(2, 5000);
    nop(4);
    write_burst(2, 512, '{32'h5555_0000, 32'h6666_0000, 32'h7777_0000, 32'h8888_0000}, no_masks);
    close_all();
  endtask

  task automatic check_rows(input bit corrupted);
    logic [31:0] back [$];
    open_row(0, 100);
    nop(4);
    read_burst(0, 0, 4, 3, back);
    close_all();
    expect_true((back[2] === ~32'h3333_3333) == corrupted,
                $sformatf("row 100 bank 0 read %h, %s", back[2], corrupted ? "corrupted expected" : "intact expected"));
    open_row(2, 5000);
    nop(4);
    read_burst(2, 512, 4, 3, back);
    close_all();
    expect_true((back[1] === ~32'h6666_0000) == corrupted,
                $sformatf("row 5000 bank 2 read %h, %s", back[1], corrupted ? "corrupted expected" : "intact expected"));
  endtask

  task automatic test_refresh_kept();
    initialise(13'h032);
    fill_rows();
    pause(40.0e6);
    refresh_all();
    pause(40.0e6);
    check_rows(0);
    expect_only("");
  endtask

  task automatic test_refresh_missed();
    initialise(13'h032);
    fill_rows();
    pause(65.0e6);
    check_rows(1);
    expect_only("unrefreshed read");
  endtask

  task automatic test_refresh_late();
    initialise(13'h032);
    fill_rows();
    pause(65.0e6);
    refresh_all();
    check_rows(1);
    expect_true(sdram.violation_count("refresh late") == 8192,
                $sformatf("%0d late refreshes flagged, 8192 expected", sdram.violation_count("refresh late")));
    expect_only("refresh late,unrefreshed read");
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "none";
    $display("tb_sdram: running %s", test);
    case (test)
      "basic": test_basic();
      "read_timing": test_read_timing();
      "full_page": test_full_page();
      "peek_poke": test_peek_poke();
      "auto_precharge": test_auto_precharge();
      "read_mask": test_read_mask();
      "tras_max": test_tras_max();
      "trcd": test_trcd();
      "trp": test_trp();
      "tras": test_tras();
      "trc": test_trc();
      "twr": test_twr();
      "trrd": test_trrd();
      "trfc": test_trfc();
      "tmrd": test_tmrd();
      "powerup": test_powerup();
      "init_order": test_init_order();
      "bank_state": test_bank_state();
      "mode": test_mode();
      "setup": test_setup();
      "hold": test_hold();
      "dq_setup": test_dq_setup();
      "dq_hold": test_dq_hold();
      "contention": test_contention();
      "contention_value": test_contention_value();
      "refresh_kept": test_refresh_kept();
      "refresh_missed": test_refresh_missed();
      "refresh_late": test_refresh_late();
      default: begin
        failures++;
        $display("FAIL: unknown test '%s'", test);
      end
    endcase
    if (failures == 0) $display("PASS %s", test);
    else $display("FAIL %s: %0d failed expectations", test, failures);
    $finish;
  end

endmodule

`default_nettype wire
