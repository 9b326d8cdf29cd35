// SDR SDRAM model
`timescale 1ns/1ps
`default_nettype none

module sdram_model #(
  parameter string NAME = "sdram",
  // Figures assumed for a 133 MHz-grade CL3 SDR SDRAM, all in ns
  parameter real T_SETUP = 1.5,
  parameter real T_HOLD = 0.8,
  parameter real T_AC_CL3 = 5.4,
  parameter real T_AC_CL2 = 6.0,
  parameter real T_OH = 2.7,
  parameter real T_LZ = 1.0,
  parameter real T_RCD = 20.0,
  parameter real T_RP = 20.0,
  parameter real T_RAS = 44.0,
  parameter real T_RAS_MAX = 120000.0,
  parameter real T_RC = 66.0,
  parameter real T_WR = 15.0,
  parameter real T_RRD = 15.0,
  parameter real T_RFC = 66.0,
  parameter int T_MRD_CYCLES = 2,
  parameter real T_POWERUP = 100000.0,
  parameter int INIT_REFRESHES = 2,
  parameter real T_REFRESH_WINDOW = 64.0e6,
  parameter int MAX_MESSAGES = 10,
  parameter logic [31:0] FILL_WORD = 32'h5A5A_A5A5,
  // Board fault, which plusargs named after NAME override
  parameter string FAULT = "none",
  parameter int FAULT_LINE = 0,
  parameter int FAULT_OTHER = 0,
  parameter bit FAULT_LEVEL = 0,
  // Store every word in a flat array (160 MB) instead of the sparse one
  parameter bit FULL_SIZE = 0
) (
  input wire clk,
  input wire cke,
  input wire cs_n,
  input wire ras_n,
  input wire cas_n,
  input wire we_n,
  input wire [1:0] ba,
  input wire [12:0] a,
  input wire [3:0] dqm,
  inout wire [31:0] dq,
  input wire [3:0] fpga_dq_oe
);

  // Check codes
  localparam int CHECK_SETUP = 0;
  localparam int CHECK_HOLD = 1;
  localparam int CHECK_DQ_SETUP = 2;
  localparam int CHECK_DQ_HOLD = 3;
  localparam int CHECK_RCD = 4;
  localparam int CHECK_RP = 5;
  localparam int CHECK_RAS = 6;
  localparam int CHECK_RAS_MAX = 7;
  localparam int CHECK_RC = 8;
  localparam int CHECK_WR = 9;
  localparam int CHECK_RRD = 10;
  localparam int CHECK_RFC = 11;
  localparam int CHECK_MRD = 12;
  localparam int CHECK_INIT = 13;
  localparam int CHECK_STATE = 14;
  localparam int CHECK_MODE = 15;
  localparam int CHECK_REFRESH = 16;
  localparam int CHECK_EXPIRED = 17;
  localparam int CHECK_CONTENTION = 18;
  localparam int CHECK_COUNT = 19;

  localparam int ROWS = 8192;
  localparam int COLUMNS = 1024;
  localparam int FLAT_WORDS = FULL_SIZE ? 4 * ROWS * COLUMNS : 1;

  // Fault codes
  localparam int FAULT_NONE = 0;
  localparam int FAULT_DQ_STUCK_0 = 1;
  localparam int FAULT_DQ_STUCK_1 = 2;
  localparam int FAULT_DQ_SHORT = 3;
  localparam int FAULT_ADDRESS_OPEN = 4;
  localparam int FAULT_BANK_SHORT = 5;
  localparam int FAULT_DQM_IGNORED = 6;
  localparam int FAULT_DQ_OPEN = 7;
  localparam int FAULT_DQM_STUCK_HIGH = 8;
  localparam int FAULT_A10_STUCK_HIGH = 9;
  localparam int FAULT_COUNT = 10;

  string check_names [CHECK_COUNT] = '{
    "setup", "hold", "dq setup", "dq hold", "tRCD", "tRP", "tRAS", "tRAS max",
    "tRC", "tWR", "tRRD", "tRFC", "tMRD", "init", "bank state", "mode",
    "refresh late", "unrefreshed read", "dq contention"};
  int violations [CHECK_COUNT];

  // Storage and refresh state
  logic [31:0] memory [int unsigned];
  logic [31:0] flat [FLAT_WORDS];
  bit flat_written [FLAT_WORDS];
  bit decayed [int unsigned];
  bit row_has_data [int unsigned];
  realtime decay_time [int unsigned];
  bit decay_reported [int unsigned];
  realtime last_refresh [ROWS];
  int refresh_counter;

  // Bank state
  bit bank_active [4];
  int open_row [4];
  bit bank_written [4];
  realtime activate_time [4];
  realtime precharge_time [4];
  realtime last_write_time [4];
  longint auto_precharge_cycle [4];
  realtime last_activate_time;
  int last_activate_bank;
  realtime last_refresh_command;

  // Mode register
  int burst_length;
  int cas_latency;
  bit write_single;
  bit mode_valid;

  // Initialisation
  int init_state;
  int init_refreshes;
  bit clock_seen;
  realtime first_edge_time;
  longint cycle;
  longint mode_cycle;

  // Pin timing
  realtime last_edge;
  realtime last_command_change;
  realtime last_dq_change;
  bit dq_captured;

  // Bursts
  longint beat_launch [$];
  int unsigned beat_key [$];
  bit beat_refill [$];
  bit write_active;
  longint write_start_cycle;
  int write_bank;
  int unsigned write_base;
  int write_column;
  int write_index;
  int write_length;
  bit write_auto_precharge;
  bit read_auto_precharge_open [4];
  bit driving_previous;
  logic [3:0] dqm_previous;

  // Output drive
  logic [31:0] drive_value;
  logic [3:0] drive_enable;
  bit contention;

  // Bus hold
  logic [31:0] held;
  logic [31:0] hold_value;
  logic [31:0] open_mask;
  wire [31:0] board_enable;
  wire [31:0] keep_enable;

  // Board fault
  string fault_names [FAULT_COUNT] = '{
    "none", "dq_stuck_0", "dq_stuck_1", "dq_short", "address_open", "bank_short", "dqm_ignored", "dq_open",
    "dqm_stuck_high", "a10_stuck_high"};
  string fault;
  int fault_code;
  int fault_line;
  int fault_other;
  int fault_level;

  // Statistics
  longint reads;
  longint writes;
  longint unwritten_reads;
  longint refreshes;

  // Drive the lines
  // A line that neither side drives keeps the last level driven on it, as a bus hold would. The model drives
  // the level that it sampled at the last clock edge while the FPGA's enable of the lane is low, and an open
  // line carries this level in place of the SDRAM's drive.
  for (genvar line = 0; line < 32; line++) begin : g_line
    assign board_enable[line] = drive_enable[line / 8] && !open_mask[line];
    assign keep_enable[line] = !board_enable[line] && fpga_dq_oe[line / 8] !== 1'b1;
    assign dq[line] = board_enable[line] ? drive_value[line] : keep_enable[line] ? hold_value[line] : 1'bz;
  end

  initial begin
    for (int check = 0; check < CHECK_COUNT; check++) violations[check] = 0;
    for (int row = 0; row < ROWS; row++) last_refresh[row] = 0.0;
    for (int bank = 0; bank < 4; bank++) begin
      bank_active[bank] = 0;
      open_row[bank] = 0;
      bank_written[bank] = 0;
      activate_time[bank] = -1.0e12;
      precharge_time[bank] = -1.0e12;
      last_write_time[bank] = -1.0e12;
      auto_precharge_cycle[bank] = -1;
      read_auto_precharge_open[bank] = 0;
    end
    last_activate_time = -1.0e12;
    last_activate_bank = -1;
    last_refresh_command = -1.0e12;
    refresh_counter = 0;
    burst_length = 1;
    cas_latency = 3;
    write_single = 0;
    mode_valid = 0;
    init_state = 0;
    init_refreshes = 0;
    clock_seen = 0;
    first_edge_time = 0.0;
    cycle = 0;
    mode_cycle = -1000;
    last_edge = -1.0e12;
    last_command_change = -1.0e12;
    last_dq_change = -1.0e12;
    dq_captured = 0;
    write_active = 0;
    write_start_cycle = -1;
    driving_previous = 0;
    dqm_previous = 4'b0;
    drive_value = 32'b0;
    drive_enable = 4'b0;
    contention = 0;
    held = 32'b0;
    open_mask = 32'b0;
    reads = 0;
    writes = 0;
    unwritten_reads = 0;
    refreshes = 0;
    choose_fault();
    hold_value = board_line(held);
  end

  // Select the board fault
  // A fault name or line that does not exist stops the run, because a clean run in its place would pass a
  // test that expects the fault to be caught.
  function automatic void choose_fault();
    int limit;
    fault = FAULT;
    fault_line = FAULT_LINE;
    fault_other = FAULT_OTHER;
    fault_level = FAULT_LEVEL;
    void'($value$plusargs({NAME, "_fault=%s"}, fault));
    void'($value$plusargs({NAME, "_fault_line=%d"}, fault_line));
    void'($value$plusargs({NAME, "_fault_other=%d"}, fault_other));
    void'($value$plusargs({NAME, "_fault_level=%d"}, fault_level));
    fault_code = -1;
    for (int code = 0; code < FAULT_COUNT; code++)
      if (fault == fault_names[code]) fault_code = code;
    case (fault_code)
      FAULT_DQ_STUCK_0, FAULT_DQ_STUCK_1, FAULT_DQ_SHORT, FAULT_DQ_OPEN: limit = 32;
      FAULT_ADDRESS_OPEN: limit = 13;
      FAULT_BANK_SHORT: limit = 2;
      FAULT_DQM_IGNORED, FAULT_DQM_STUCK_HIGH: limit = 4;
      default: limit = 1;
    endcase
    if (fault_code < 0)
      $fatal(1, "%s: unknown board fault '%s'", NAME, fault);
    if (fault_line < 0 || fault_line >= limit || fault_level < 0 || fault_level > 1 ||
        (fault_code == FAULT_DQ_SHORT && (fault_other < 0 || fault_other > 31 || fault_other == fault_line)) ||
        (fault_code == FAULT_BANK_SHORT && (fault_other < 0 || fault_other > 12)))
      $fatal(1, "%s: board fault %s has no line %0d (other %0d, level %0d)", NAME, fault, fault_line,
             fault_other, fault_level);
    if (fault_code == FAULT_DQ_OPEN) open_mask[fault_line] = 1'b1;
    case (fault_code)
      FAULT_NONE: ;
      FAULT_DQ_STUCK_0, FAULT_DQ_STUCK_1:
        $display("%s: board fault, DQ%0d stuck at %0d", NAME, fault_line, fault_code == FAULT_DQ_STUCK_1);
      FAULT_DQ_SHORT:
        $display("%s: board fault, DQ%0d shorted to DQ%0d", NAME, fault_line, fault_other);
      FAULT_ADDRESS_OPEN:
        $display("%s: board fault, A%0d open and seen at %0d", NAME, fault_line, fault_level);
      FAULT_BANK_SHORT:
        $display("%s: board fault, BA%0d shorted to A%0d", NAME, fault_line, fault_other);
      FAULT_DQM_IGNORED:
        $display("%s: board fault, DQM%0d ignored on writes", NAME, fault_line);
      FAULT_DQ_OPEN:
        $display("%s: board fault, DQ%0d open at the SDRAM, which takes it in at %0d", NAME, fault_line,
                 fault_level);
      FAULT_DQM_STUCK_HIGH:
        $display("%s: board fault, DQM%0d stuck high", NAME, fault_line);
      FAULT_A10_STUCK_HIGH:
        $display("%s: board fault, A10 stuck high", NAME);
      default: ;
    endcase
  endfunction

  // Apply the fault to the lines
  // Shorted lines both carry the AND of the two driven values, as when the low driver wins.
  function automatic logic [31:0] board_line(input logic [31:0] value);
    logic [31:0] seen;
    seen = value;
    case (fault_code)
      FAULT_DQ_STUCK_0: seen[fault_line] = 1'b0;
      FAULT_DQ_STUCK_1: seen[fault_line] = 1'b1;
      FAULT_DQ_SHORT: begin
        seen[fault_line] = value[fault_line] & value[fault_other];
        seen[fault_other] = seen[fault_line];
      end
      default: ;
    endcase
    return seen;
  endfunction

  // The SDRAM takes an open line in at FAULT_LEVEL.
  function automatic logic [31:0] board_data(input logic [31:0] value);
    logic [31:0] seen;
    seen = board_line(value);
    if (fault_code == FAULT_DQ_OPEN) seen[fault_line] = 1'(fault_level);
    return seen;
  endfunction

  function automatic logic [3:0] board_mask(input logic [3:0] mask, input bit writing);
    logic [3:0] seen;
    seen = mask;
    if (fault_code == FAULT_DQM_IGNORED && writing) seen[fault_line] = 1'b0;
    if (fault_code == FAULT_DQM_STUCK_HIGH) seen[fault_line] = 1'b1;
    return seen;
  endfunction

  function automatic logic [12:0] board_address(input logic [12:0] address, input logic [1:0] bank);
    logic [12:0] seen;
    seen = address;
    if (fault_code == FAULT_ADDRESS_OPEN) seen[fault_line] = 1'(fault_level);
    if (fault_code == FAULT_A10_STUCK_HIGH) seen[10] = 1'b1;
    if (fault_code == FAULT_BANK_SHORT) seen[fault_other] = address[fault_other] & bank[fault_line];
    return seen;
  endfunction

  function automatic logic [1:0] board_bank(input logic [1:0] bank, input logic [12:0] address);
    logic [1:0] seen;
    seen = bank;
    if (fault_code == FAULT_BANK_SHORT) seen[fault_line] = bank[fault_line] & address[fault_other];
    return seen;
  endfunction

  // Report a violation
  function automatic void flag(input int check, input string message);
    violations[check]++;
    if (violations[check] <= MAX_MESSAGES)
      $display("[%0.3f ns] ERROR %s %s: %s", $realtime, NAME, check_names[check], message);
    if (violations[check] == MAX_MESSAGES)
      $display("[%0.3f ns] %s %s: further messages suppressed", $realtime, NAME, check_names[check]);
  endfunction

  // Check a minimum interval
  function automatic void check_minimum(input int check, input realtime elapsed, input real minimum,
                                        input string what);
    if (elapsed < minimum - 0.001)
      flag(check, $sformatf("%s %0.3f ns, minimum %0.3f ns", what, elapsed, minimum));
  endfunction

  // Map addresses
  function automatic int unsigned word_key(input int unsigned address);
    int unsigned bank;
    bank = {address[24], address[10]};
    return (bank << 23) | (address[23:11] << 10) | address[9:0];
  endfunction

  function automatic int unsigned make_key(input int bank, input int row, input int column);
    return (bank << 23) | (row << 10) | column;
  endfunction

  function automatic int unsigned row_id(input int unsigned key);
    return key >> 10;
  endfunction

  // Store words
  function automatic bit stored(input int unsigned key);
    if (FULL_SIZE) return flat_written[key];
    return memory.exists(key);
  endfunction

  function automatic logic [31:0] load(input int unsigned key);
    if (FULL_SIZE) return flat_written[key] ? flat[key] : FILL_WORD;
    return memory.exists(key) ? memory[key] : FILL_WORD;
  endfunction

  function automatic void store(input int unsigned key, input logic [31:0] data);
    if (FULL_SIZE) begin
      flat[key] = data;
      flat_written[key] = 1;
    end else begin
      memory[key] = data;
    end
  endfunction

  // Access memory from the testbench
  function automatic logic [31:0] peek(input int unsigned address);
    return load(word_key(address));
  endfunction

  function automatic void poke(input int unsigned address, input logic [31:0] data);
    int unsigned key;
    key = word_key(address);
    store(key, data);
    row_has_data[key >> 10] = 1;
    if (decayed.exists(key)) decayed.delete(key);
  endfunction

  function automatic int error_count();
    int total;
    total = 0;
    for (int check = 0; check < CHECK_COUNT; check++) total += violations[check];
    return total;
  endfunction

  function automatic int violation_count(input string name);
    for (int check = 0; check < CHECK_COUNT; check++)
      if (check_names[check] == name) return violations[check];
    $display("ERROR %s: no check named '%s'", NAME, name);
    return -1;
  endfunction

  task automatic report();
    $display("%s: %0d reads, %0d writes, %0d refreshes, %0d unwritten words read, %0d errors",
             NAME, reads, writes, refreshes, unwritten_reads, error_count());
    for (int check = 0; check < CHECK_COUNT; check++)
      if (violations[check] != 0) $display("%s:   %-18s %0d", NAME, check_names[check], violations[check]);
  endtask

  // Corrupt a row that lost its charge
  // Words are visited by column because Verilator's next() returns nothing from a key that is absent, and
  // every index is an unsigned variable because Verilator 5.032 misses keys given as signed expressions.
  function automatic void decay_row(input int bank, input int row);
    int unsigned key;
    int unsigned row_key;
    row_key = bank * ROWS + row;
    if (row_has_data.exists(row_key))
      for (int column = 0; column < COLUMNS; column++) begin
        key = make_key(bank, row, column);
        if (stored(key)) begin
          store(key, ~load(key));
          decayed[key] = 1;
        end
      end
    decay_time[row_key] = $realtime;
    decay_reported[row_key] = 0;
  endfunction

  function automatic realtime row_age(input int bank, input int row);
    realtime reference;
    int unsigned row_key;
    row_key = bank * ROWS + row;
    reference = last_refresh[row];
    if (decay_time.exists(row_key) && decay_time[row_key] > reference) reference = decay_time[row_key];
    return $realtime - reference;
  endfunction

  // Record when one word is read at the pins
  bit watching = 0;
  int unsigned watch_key;
  realtime watch_time = -1.0;

  function automatic void watch_read(input int unsigned address);
    watching = 1;
    watch_key = word_key(address);
    watch_time = -1.0;
  endfunction

  // Read and write single words
  function automatic logic [31:0] read_word(input int unsigned key);
    int unsigned br;
    br = row_id(key);
    reads++;
    if (watching && key == watch_key) watch_time = $realtime;
    if (decayed.exists(key) && !decay_reported[br]) begin
      decay_reported[br] = 1;
      flag(CHECK_EXPIRED, $sformatf("bank %0d row %0d read after its charge was lost (no REFRESH within %0.3f ms)",
                                    br / ROWS, br % ROWS, T_REFRESH_WINDOW / 1.0e6));
    end
    if (!stored(key)) begin
      unwritten_reads++;
      return FILL_WORD;
    end
    return load(key);
  endfunction

  function automatic void write_word(input int unsigned key, input logic [31:0] data, input logic [3:0] mask);
    logic [31:0] word;
    writes++;
    word = load(key);
    for (int lane = 0; lane < 4; lane++)
      if (!mask[lane]) word[8*lane +: 8] = data[8*lane +: 8];
    store(key, word);
    row_has_data[key >> 10] = 1;
    if (mask == 4'b0000 && decayed.exists(key)) decayed.delete(key);
  endfunction

  // Burst addressing
  function automatic int burst_column(input int start, input int index, input int length);
    if (length >= COLUMNS) return (start + index) % COLUMNS;
    return (start & ~(length - 1)) | ((start + index) & (length - 1));
  endfunction

  // Pin timing checks
  always @(cke or cs_n or ras_n or cas_n or we_n or ba or a or dqm) begin
    if (clock_seen && $realtime - last_edge < T_HOLD - 0.001)
      flag(CHECK_HOLD, $sformatf("command or address changed %0.3f ns after the clock edge, minimum %0.3f ns",
                                 $realtime - last_edge, T_HOLD));
    last_command_change = $realtime;
  end

  always @(dq) begin
    if (drive_enable == 4'b0) begin
      if (dq_captured && $realtime - last_edge < T_HOLD - 0.001)
        flag(CHECK_DQ_HOLD, $sformatf("write data changed %0.3f ns after the clock edge, minimum %0.3f ns",
                                      $realtime - last_edge, T_HOLD));
      last_dq_change = $realtime;
    end
  end

  // Contention by output enable
  always @(drive_enable or fpga_dq_oe) begin
    if ((drive_enable & fpga_dq_oe) != 4'b0) begin
      if (!contention)
        flag(CHECK_CONTENTION, $sformatf("SDRAM drives byte lanes %b while the FPGA drives lanes %b",
                                         drive_enable, fpga_dq_oe));
      contention = 1;
    end else begin
      contention = 0;
    end
  end

  // Contention by value, sampled mid-cycle because a driver from outside may not have an enable port
  always @(negedge clk) begin
    bit clash;
    clash = 0;
    for (int line = 0; line < 32; line++)
      if (board_enable[line] && dq[line] !== drive_value[line]) clash = 1;
    if (clash && !contention)
      flag(CHECK_CONTENTION, $sformatf("DQ reads %h while the SDRAM drives %h on lanes %b", dq, drive_value,
                                       drive_enable));
    if (clash) contention = 1;
    else if ((drive_enable & fpga_dq_oe) == 4'b0) contention = 0;
  end

  // Capture one write beat
  task automatic write_beat();
    int column;
    realtime now;
    now = $realtime;
    check_minimum(CHECK_DQ_SETUP, now - last_dq_change, T_SETUP, "write data setup");
    dq_captured = 1;
    column = burst_column(write_column, write_index, write_length);
    write_word(write_base | column, board_data(dq), board_mask(dqm, 1));
    last_write_time[write_bank] = now;
    bank_written[write_bank] = 1;
    write_index++;
    if (write_length < COLUMNS && write_index >= write_length) begin
      write_active = 0;
      if (write_auto_precharge) begin
        auto_precharge_cycle[write_bank] = cycle + 1;
        precharge_time[write_bank] = now + T_WR;
      end
    end
  endtask

  // Stop a running write burst
  task automatic end_write_burst();
    if (write_active && write_auto_precharge) begin
      auto_precharge_cycle[write_bank] = cycle + 1;
      precharge_time[write_bank] = last_write_time[write_bank] + T_WR;
    end
    write_active = 0;
  endtask

  // Drop read beats from a cycle on
  task automatic cut_reads(input longint from_cycle);
    int bank;
    while (beat_launch.size() > 0 && beat_launch[beat_launch.size() - 1] >= from_cycle) begin
      bank = beat_key[beat_key.size() - 1] >> 23;
      if (read_auto_precharge_open[bank]) auto_precharge_cycle[bank] = cycle + 1;
      void'(beat_launch.pop_back());
      void'(beat_key.pop_back());
      void'(beat_refill.pop_back());
    end
  endtask

  // Start a bank precharge
  task automatic precharge_bank(input int bank, input string what);
    realtime now;
    now = $realtime;
    if (!bank_active[bank]) return;
    check_minimum(CHECK_RAS, now - activate_time[bank], T_RAS, $sformatf("%s bank %0d after ACTIVE", what, bank));
    if (now - activate_time[bank] > T_RAS_MAX)
      flag(CHECK_RAS_MAX, $sformatf("bank %0d open for %0.3f ns, maximum %0.3f ns", bank,
                                    now - activate_time[bank], T_RAS_MAX));
    if (bank_written[bank])
      check_minimum(CHECK_WR, now - last_write_time[bank], T_WR,
                    $sformatf("%s bank %0d after last write data", what, bank));
    bank_active[bank] = 0;
    bank_written[bank] = 0;
    precharge_time[bank] = now;
  endtask

  // Initialisation order
  task automatic check_init(input string command);
    if ($realtime - first_edge_time < T_POWERUP - 0.001) begin
      flag(CHECK_INIT, $sformatf("%s %0.3f ns after the clock started, power-up wait %0.3f ns", command,
                                 $realtime - first_edge_time, T_POWERUP));
      return;
    end
    if (init_state == 0 && command != "PRECHARGE ALL")
      flag(CHECK_INIT, $sformatf("%s before the first PRECHARGE ALL", command));
    else if (init_state == 1 && command != "REFRESH" && command != "LOAD MODE")
      flag(CHECK_INIT, $sformatf("%s before the mode register was loaded", command));
    else if (init_state == 1 && command == "LOAD MODE" && init_refreshes < INIT_REFRESHES)
      flag(CHECK_INIT, $sformatf("LOAD MODE after %0d REFRESH commands, %0d required", init_refreshes,
                                 INIT_REFRESHES));
  endtask

  // Commands
  task automatic command_active(input int bank, input int row);
    realtime now;
    now = $realtime;
    if (bank_active[bank] || auto_precharge_cycle[bank] >= cycle) begin
      flag(CHECK_STATE, $sformatf("ACTIVE to bank %0d, which is not idle", bank));
    end
    check_minimum(CHECK_RP, now - precharge_time[bank], T_RP, $sformatf("ACTIVE bank %0d after PRECHARGE", bank));
    check_minimum(CHECK_RC, now - activate_time[bank], T_RC, $sformatf("ACTIVE bank %0d after ACTIVE", bank));
    if (last_activate_bank >= 0 && last_activate_bank != bank)
      check_minimum(CHECK_RRD, now - last_activate_time, T_RRD,
                    $sformatf("ACTIVE bank %0d after ACTIVE bank %0d", bank, last_activate_bank));
    check_minimum(CHECK_RFC, now - last_refresh_command, T_RFC, "ACTIVE after REFRESH");

    // Sense the row, which loses its data if its refresh lapsed
    if (row_age(bank, row) > T_REFRESH_WINDOW) decay_row(bank, row);

    bank_active[bank] = 1;
    bank_written[bank] = 0;
    open_row[bank] = row;
    activate_time[bank] = now;
    last_activate_time = now;
    last_activate_bank = bank;
  endtask

  task automatic command_read(input int bank, input int column, input bit auto_precharge);
    int length;
    if (!bank_active[bank] || auto_precharge_cycle[bank] >= cycle) begin
      flag(CHECK_STATE, $sformatf("READ to bank %0d, which has no open row", bank));
      return;
    end
    check_minimum(CHECK_RCD, $realtime - activate_time[bank], T_RCD, $sformatf("READ bank %0d after ACTIVE", bank));
    end_write_burst();
    cut_reads(cycle + cas_latency - 1);
    length = burst_length;
    for (int index = 0; index < length; index++) begin
      beat_launch.push_back(cycle + cas_latency - 1 + index);
      beat_key.push_back(make_key(bank, open_row[bank], burst_column(column, index, length)));
      beat_refill.push_back(length >= COLUMNS && index == length - 1);
    end
    if (auto_precharge) begin
      if (length >= COLUMNS) flag(CHECK_MODE, "READ with auto precharge in full-page mode");
      read_auto_precharge_open[bank] = 1;
      auto_precharge_cycle[bank] = cycle + length;
    end
  endtask

  task automatic command_write(input int bank, input int column, input bit auto_precharge);
    if (!bank_active[bank] || auto_precharge_cycle[bank] >= cycle) begin
      flag(CHECK_STATE, $sformatf("WRITE to bank %0d, which has no open row", bank));
      return;
    end
    check_minimum(CHECK_RCD, $realtime - activate_time[bank], T_RCD, $sformatf("WRITE bank %0d after ACTIVE", bank));
    end_write_burst();
    cut_reads(cycle);
    write_active = 1;
    write_start_cycle = cycle;
    write_bank = bank;
    write_base = make_key(bank, open_row[bank], 0);
    write_column = column;
    write_index = 0;
    write_length = write_single ? 1 : burst_length;
    write_auto_precharge = auto_precharge;
    if (auto_precharge && write_length >= COLUMNS) flag(CHECK_MODE, "WRITE with auto precharge in full-page mode");
    auto_precharge_cycle[bank] = auto_precharge ? cycle + 2 * COLUMNS : -1;
    write_beat();
  endtask

  task automatic command_precharge(input int bank, input bit all);
    for (int index = 0; index < 4; index++) begin
      if (all || index == bank) begin
        if (auto_precharge_cycle[index] >= cycle)
          flag(CHECK_STATE, $sformatf("PRECHARGE to bank %0d during its auto precharge", index));
        if (write_active && write_bank == index) end_write_burst();
        if (beat_key.size() > 0 && (beat_key[beat_key.size() - 1] >> 23) == index) cut_reads(cycle + cas_latency - 1);
        precharge_bank(index, all ? "PRECHARGE ALL" : "PRECHARGE");
      end
    end
  endtask

  task automatic command_refresh();
    realtime now;
    realtime age;
    now = $realtime;
    for (int bank = 0; bank < 4; bank++) begin
      if (bank_active[bank] || auto_precharge_cycle[bank] >= cycle)
        flag(CHECK_STATE, $sformatf("REFRESH with bank %0d open", bank));
      check_minimum(CHECK_RP, now - precharge_time[bank], T_RP, $sformatf("REFRESH after PRECHARGE bank %0d", bank));
    end
    check_minimum(CHECK_RFC, now - last_refresh_command, T_RFC, "REFRESH after REFRESH");
    age = now - last_refresh[refresh_counter];
    if (age > T_REFRESH_WINDOW) begin
      flag(CHECK_REFRESH, $sformatf("row %0d refreshed %0.3f ms after its last refresh, maximum %0.3f ms",
                                    refresh_counter, age / 1.0e6, T_REFRESH_WINDOW / 1.0e6));
      for (int bank = 0; bank < 4; bank++) decay_row(bank, refresh_counter);
    end
    last_refresh[refresh_counter] = now;
    refresh_counter = (refresh_counter + 1) % ROWS;
    last_refresh_command = now;
    refreshes++;
  endtask

  task automatic command_mode(input logic [12:0] value, input logic [1:0] bank_select);
    realtime now;
    now = $realtime;
    for (int bank = 0; bank < 4; bank++) begin
      if (bank_active[bank] || auto_precharge_cycle[bank] >= cycle)
        flag(CHECK_STATE, $sformatf("LOAD MODE with bank %0d open", bank));
      check_minimum(CHECK_RP, now - precharge_time[bank], T_RP, $sformatf("LOAD MODE after PRECHARGE bank %0d", bank));
    end
    check_minimum(CHECK_RFC, now - last_refresh_command, T_RFC, "LOAD MODE after REFRESH");
    if (bank_select != 2'b00) flag(CHECK_MODE, $sformatf("LOAD MODE with BA %b, extended modes not modelled", bank_select));
    case (value[2:0])
      3'd0: burst_length = 1;
      3'd1: burst_length = 2;
      3'd2: burst_length = 4;
      3'd3: burst_length = 8;
      3'd7: burst_length = COLUMNS;
      default: flag(CHECK_MODE, $sformatf("reserved burst length code %0d", value[2:0]));
    endcase
    if (value[3]) flag(CHECK_MODE, "interleaved bursts are not modelled");
    if (value[6:4] == 3'd2 || value[6:4] == 3'd3) cas_latency = value[6:4];
    else flag(CHECK_MODE, $sformatf("CAS latency code %0d not supported", value[6:4]));
    if (value[8:7] != 2'b00) flag(CHECK_MODE, $sformatf("operating mode %b not supported", value[8:7]));
    write_single = value[9];
    mode_valid = 1;
    mode_cycle = cycle;
  endtask

  // Clock edge
  always @(posedge clk) begin
    realtime now;
    bit is_command;
    string name;
    logic [1:0] bank_seen;
    logic [12:0] address_seen;
    now = $realtime;
    bank_seen = board_bank(ba, a);
    address_seen = board_address(a, ba);
    cycle++;
    if (!clock_seen) begin
      clock_seen = 1;
      first_edge_time = now;
    end
    last_edge = now;
    dq_captured = 0;

    // Sample the driven lines for the bus hold
    for (int line = 0; line < 32; line++)
      if (fpga_dq_oe[line / 8] === 1'b1) begin
        if (dq[line] === 1'b0 || dq[line] === 1'b1) held[line] = dq[line];
      end else if (board_enable[line] && (drive_value[line] === 1'b0 || drive_value[line] === 1'b1)) begin
        held[line] = drive_value[line];
      end
    hold_value = board_line(held);

    // Check command setup
    check_minimum(CHECK_SETUP, now - last_command_change, T_SETUP, "command or address setup");

    // Run internal auto precharges
    for (int bank = 0; bank < 4; bank++) begin
      if (auto_precharge_cycle[bank] == cycle) begin
        realtime start;
        start = precharge_time[bank];
        if (read_auto_precharge_open[bank] || start < activate_time[bank]) start = now;
        if (bank_active[bank])
          check_minimum(CHECK_RAS, start - activate_time[bank], T_RAS,
                        $sformatf("auto precharge bank %0d after ACTIVE", bank));
        bank_active[bank] = 0;
        bank_written[bank] = 0;
        precharge_time[bank] = start;
        read_auto_precharge_open[bank] = 0;
        auto_precharge_cycle[bank] = -1;
      end
    end

    // Decode the command
    is_command = cke === 1'b1 && cs_n === 1'b0 && {ras_n, cas_n, we_n} !== 3'b111;
    if (cke !== 1'b1 && (write_active || beat_launch.size() > 0))
      flag(CHECK_STATE, "CKE low during a burst, clock suspend is not modelled");
    if (is_command) begin
      case ({ras_n, cas_n, we_n})
        3'b011: name = "ACTIVE";
        3'b101: name = "READ";
        3'b100: name = "WRITE";
        3'b110: name = "BURST TERMINATE";
        3'b010: name = address_seen[10] ? "PRECHARGE ALL" : "PRECHARGE";
        3'b001: name = "REFRESH";
        3'b000: name = "LOAD MODE";
        default: name = "UNKNOWN";
      endcase
      if (init_state < 2) check_init(name);
      if (cycle - mode_cycle < T_MRD_CYCLES)
        flag(CHECK_MRD, $sformatf("%s %0d cycles after LOAD MODE, minimum %0d", name, cycle - mode_cycle,
                                  T_MRD_CYCLES));
      if (!mode_valid && (name == "READ" || name == "WRITE"))
        flag(CHECK_INIT, $sformatf("%s before the mode register was loaded", name));
      case ({ras_n, cas_n, we_n})
        3'b011: command_active(bank_seen, address_seen);
        3'b101: command_read(bank_seen, address_seen[9:0], address_seen[10]);
        3'b100: command_write(bank_seen, address_seen[9:0], address_seen[10]);
        3'b110: begin
          end_write_burst();
          cut_reads(cycle + cas_latency - 1);
        end
        3'b010: command_precharge(bank_seen, address_seen[10]);
        3'b001: command_refresh();
        3'b000: command_mode(address_seen, bank_seen);
        default: ;
      endcase

      // Track the initialisation steps
      if (now - first_edge_time >= T_POWERUP - 0.001) begin
        if (name == "PRECHARGE ALL" && init_state == 0) init_state = 1;
        else if (name == "REFRESH" && init_state == 1) init_refreshes++;
        else if (name == "LOAD MODE" && init_state == 1) init_state = 2;
      end
    end
    if (write_active && write_start_cycle != cycle) begin
      write_beat();
    end

    // Launch read data
    if (beat_launch.size() > 0 && beat_launch[0] == cycle) begin
      logic [31:0] data;
      logic [31:0] invalid;
      logic [3:0] lanes;
      int unsigned key;
      real access;
      key = beat_key[0];
      if (beat_refill[0])
        for (int index = 0; index < COLUMNS; index++) begin
          beat_launch.push_back(cycle + 1 + index);
          beat_key.push_back((key & ~32'h3FF) | ((key + 1 + index) & 32'h3FF));
          beat_refill.push_back(index == COLUMNS - 1);
        end
      void'(beat_launch.pop_front());
      void'(beat_key.pop_front());
      void'(beat_refill.pop_front());
      data = read_word(key);
`ifdef VERILATOR
      invalid = $urandom;
`else
      invalid = 32'hxxxxxxxx;
`endif
      lanes = ~dqm_previous;
      access = cas_latency == 2 ? T_AC_CL2 : T_AC_CL3;

      // Keep these delayed assignments in an always block, because Verilator 5.046 stalls an initial process at
      // an intra-assignment delay instead of scheduling the update

      if (driving_previous) begin
        drive_value <= #(T_OH) invalid;
        drive_enable <= #(T_OH) lanes;
      end else begin
        drive_value <= #(T_LZ) invalid;
        drive_enable <= #(T_LZ) lanes;
      end
      drive_value <= #(access) board_data(data);
      driving_previous = 1;
    end else if (driving_previous) begin
      drive_enable <= #(T_OH) 4'b0000;
      driving_previous = 0;
    end
    dqm_previous = board_mask(dqm, 0);
  end

endmodule

`default_nettype wire
