// SDRAM model board faults

`timescale 1ns/1ps
`default_nettype none

`ifndef FULL_SIZE
`define FULL_SIZE 0
`endif

module tb_board_faults;

  localparam logic [2:0] NOP = 3'b111;
  localparam logic [2:0] ACTIVE = 3'b011;
  localparam logic [2:0] READ = 3'b101;
  localparam logic [2:0] WRITE = 3'b100;
  localparam logic [2:0] PRECHARGE = 3'b010;
  localparam logic [2:0] REFRESH = 3'b001;
  localparam logic [2:0] MODE = 3'b000;
  localparam real PERIOD = 8.333;
  localparam real CLOCK_TO_OUT = 2.0;

  string test;
  int failures = 0;
  int checks = 0;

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
  wire [31:0] dq;

  assign dq = dq_oe ? dq_out : 32'bz;

  always #(PERIOD / 2.0) clk = !clk;

  sdram_model #(.NAME("sdram"), .FULL_SIZE(`FULL_SIZE)) sdram (
    .clk, .cke, .cs_n, .ras_n, .cas_n, .we_n, .ba, .a, .dqm, .dq, .fpga_dq_oe({4{dq_oe}}));

  task automatic expect_word(input string what, input logic [31:0] seen, input logic [31:0] wanted);
    checks++;
    if (seen !== wanted) begin
      failures++;
      $display("tb: FAIL %s %h, expected %h", what, seen, wanted);
    end
  endtask

  // Bus cycles
  task automatic command(input logic [2:0] code, input logic [1:0] bank = 0, input logic [12:0] address = 0);
    @(posedge clk);
    #(CLOCK_TO_OUT);
    cs_n = 0;
    {ras_n, cas_n, we_n} = code;
    ba = bank;
    a = address;
  endtask

  task automatic nop(input int cycles = 1);
    repeat (cycles) command(NOP);
  endtask

  task automatic initialise();
    #(100000.0 - $realtime + 10.0);
    command(PRECHARGE, 0, 13'h400);
    nop(3);
    repeat (2) begin
      command(REFRESH);
      nop(8);
    end
    command(MODE, 0, 13'h030);
    nop(2);
  endtask

  // Bus state for the expectations
  // A10 stuck high closes the row after every READ and WRITE, so the next access finds the bank closed. The held
  // level is the last level driven on each line.
  string fault;
  int level;
  bit row_open = 0;
  int closed_accesses = 0;
  logic [31:0] held = 0;

  task automatic access_done();
    if (!row_open) closed_accesses++;
    if (fault == "a10_stuck_high") row_open = 0;
  endtask

  task automatic open_row(input int bank, input int row);
    command(ACTIVE, bank, row);
    nop(2);
    row_open = 1;
  endtask

  task automatic close_all();
    nop(4);
    command(PRECHARGE, 0, 13'h400);
    nop(3);
    row_open = 0;
  endtask

  task automatic write(input int bank, input int column, input logic [31:0] data, input logic [3:0] mask = 0);
    command(WRITE, bank, column);
    dqm = mask;
    dq_oe = 1;
    dq_out = data;
    nop();
    dqm = 0;
    dq_oe = 0;
    held = data;
    access_done();
    nop(2);
  endtask

  // Hold DQM through the whole READ, so that its latency of two cycles is met
  task automatic read(input int bank, input int column, output logic [31:0] data, input logic [3:0] mask = 0);
    command(READ, bank, column);
    dqm = mask;
    nop(3);
    #(PERIOD - CLOCK_TO_OUT + 1.0);
    data = dq;
    nop(2);
    dqm = 0;
    access_done();
  endtask

  function automatic int unsigned word_address(input int bank, input int row, input int column);
    return (bank[1] << 24) | (row << 11) | (bank[0] << 10) | column;
  endfunction

  // Expected effect of each planted fault, with the lines that run.sh plants
  localparam int OPEN_LINE = 9;
  localparam int STUCK_LANE = 1;

  function automatic logic [31:0] lane_bits(input logic [3:0] lanes);
    return {{8{lanes[3]}}, {8{lanes[2]}}, {8{lanes[1]}}, {8{lanes[0]}}};
  endfunction

  function automatic logic [31:0] seen_data(input logic [31:0] value);
    logic [31:0] seen;
    seen = value;
    case (fault)
      "dq_stuck_0": seen[5] = 0;
      "dq_stuck_1": seen[30] = 1;
      "dq_short": {seen[17], seen[3]} = {2{value[17] & value[3]}};
      default: ;
    endcase
    return seen;
  endfunction

  // Word that the SDRAM keeps after a WRITE over old, where an open line is taken in at its level
  function automatic logic [31:0] after_write(input logic [31:0] old, input logic [31:0] data, input logic [3:0] mask);
    logic [31:0] taken;
    logic [3:0] lanes;
    if (!row_open) return old;
    taken = seen_data(data);
    if (fault == "dq_open") taken[OPEN_LINE] = level[0];
    lanes = mask;
    if (fault == "dqm_ignored") lanes[2] = 0;
    if (fault == "dqm_stuck_high") lanes[STUCK_LANE] = 1;
    return (old & lane_bits(lanes)) | (taken & ~lane_bits(lanes));
  endfunction

  // Word on the bus in a READ of word, where the lines that the SDRAM leaves undriven keep their level
  function automatic logic [31:0] on_bus(input logic [31:0] word, input logic [3:0] mask);
    logic [31:0] undriven;
    logic [3:0] lanes;
    lanes = mask;
    if (fault == "dqm_stuck_high") lanes[STUCK_LANE] = 1;
    undriven = lane_bits(lanes);
    if (fault == "dq_open") undriven[OPEN_LINE] = 1;
    if (!row_open) undriven = '1;
    return (seen_data(word) & ~undriven) | (seen_data(held) & undriven);
  endfunction

  task automatic expect_read(input string what, input int bank, input int column, input logic [31:0] word,
                             input logic [3:0] mask = 0);
    logic [31:0] back;
    logic [31:0] wanted;
    wanted = on_bus(word, mask);
    read(bank, column, back, mask);
    expect_word(what, back, wanted);
    held = wanted;
  endtask

  function automatic int unsigned landing(input int bank, input int row, input int column);
    logic [12:0] seen_row;
    logic [1:0] seen_bank;
    seen_row = 13'(row);
    seen_bank = 2'(bank);
    if (fault == "address_open") seen_row[12] = level[0];
    if (fault == "a10_stuck_high") seen_row[10] = 1;

    // The column command drives A12 low, so a write to bank 2 or 3 lands in bank 0 or 1.
    if (fault == "bank_short") begin
      seen_row[12] = row[12] & bank[1];
      seen_bank[1] = 0;
    end
    return word_address(seen_bank, seen_row, column);
  endfunction

  // Data lines in both directions
  task automatic check_data();
    logic [31:0] written [3] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h0000_0008};
    logic [31:0] clean [2] = '{32'hFFFF_FFFF, 32'h0002_0000};
    logic [31:0] kept [3];

    // write through the lines
    open_row(0, 1);
    for (int index = 0; index < 3; index++) begin
      kept[index] = after_write(sdram.FILL_WORD, written[index], 4'b0000);
      write(0, 2 + index, written[index]);
    end
    for (int index = 0; index < 3; index++) begin
      expect_word($sformatf("word %0d stored", index), sdram.peek(landing(0, 1, 2 + index)), kept[index]);
      expect_read($sformatf("word %0d read", index), 0, 2 + index, kept[index]);
    end

    // read clean words through the lines
    for (int index = 0; index < 2; index++) begin
      sdram.poke(landing(0, 1, 5 + index), clean[index]);
      expect_read($sformatf("clean word %0d read", index), 0, 5 + index, clean[index]);
    end
    close_all();
  endtask

  // Byte masks
  task automatic check_mask();
    logic [31:0] wanted;
    open_row(0, 1);
    sdram.poke(landing(0, 1, 7), 32'h0000_0000);
    wanted = after_write(32'h0000_0000, 32'hFFFF_FFFF, 4'b0100);
    write(0, 7, 32'hFFFF_FFFF, 4'b0100);
    expect_word("word written with lane 2 masked", sdram.peek(landing(0, 1, 7)), wanted);
    close_all();
  endtask

  // Bus hold on the lines that nobody drives
  task automatic check_hold();
    logic [31:0] kept;
    open_row(0, 2);
    kept = after_write(sdram.FILL_WORD, 32'h1122_3344, 4'b0000);
    write(0, 9, 32'h1122_3344);
    sdram.poke(landing(0, 2, 10), 32'hCAFE_F00D);
    expect_read("word read with lane 1 masked", 0, 10, 32'hCAFE_F00D, 4'b0010);
    expect_read("word read with lane 3 masked", 0, 9, kept, 4'b1000);
    nop(2);
    expect_word("idle bus", dq, seen_data(held));
    close_all();
  endtask

  // Address and bank lines
  task automatic check_address();
    int rows [3] = '{13'h0805, 13'h0007, 13'h1009};
    int banks [3] = '{0, 2, 0};
    for (int index = 0; index < 3; index++) begin
      int unsigned intended;
      int unsigned landed;
      logic [31:0] value;
      logic [31:0] wanted;
      intended = word_address(banks[index], rows[index], 8);
      landed = landing(banks[index], rows[index], 8);
      value = 32'hA000_0000 + index;
      open_row(banks[index], rows[index]);
      wanted = after_write(sdram.FILL_WORD, value, 4'b0000);
      write(banks[index], 8, value);
      close_all();
      expect_word($sformatf("word %0d at %h", index, landed), sdram.peek(landed), wanted);
      if (landed != intended)
        expect_word($sformatf("word %0d at its own address %h", index, intended), sdram.peek(intended),
                    sdram.FILL_WORD);
    end
  endtask

  // The full array reaches the last word
  task automatic check_corners();
    int unsigned last;
    last = word_address(3, 8191, 1023);
    expect_word("last word before writing", sdram.peek(last), sdram.FILL_WORD);
    open_row(3, 8191);
    write(3, 1023, 32'h1234_5678);
    close_all();
    expect_word("last word", sdram.peek(last), 32'h1234_5678);
    expect_word("word below the last", sdram.peek(last - 1), sdram.FILL_WORD);
  endtask

  initial begin
    int allowed;
    if (!$value$plusargs("test=%s", test)) test = "none";
    if (!$value$plusargs("level=%d", level)) level = 0;
    fault = test;
    $display("tb: expecting %s", fault);
    initialise();
    check_data();
    check_mask();
    check_address();
    check_hold();
    if (`FULL_SIZE) check_corners();

    // Count the model checks, where A10 stuck high trips the bank state check on every access to a closed bank
    // and the tRAS check when the early auto precharge closes a row
    checks++;
    allowed = 0;
    if (fault == "a10_stuck_high") begin
      checks++;
      if (sdram.violation_count("bank state") != closed_accesses) begin
        failures++;
        $display("tb: FAIL %0d bank state errors, expected one for each of %0d accesses to a closed bank",
                 sdram.violation_count("bank state"), closed_accesses);
      end
      allowed = sdram.violation_count("bank state") + sdram.violation_count("tRAS");
    end
    if (sdram.error_count() != allowed) begin
      failures++;
      $display("tb: FAIL %0d model check errors", sdram.error_count() - allowed);
    end
    sdram.report();
    if (failures == 0) $display("tb: PASS %s, %0d checks", test, checks);
    else $display("tb: FAIL %s, %0d of %0d checks", test, failures, checks);
    $finish;
  end

endmodule

`default_nettype wire
