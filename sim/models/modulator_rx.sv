// Modulator link receiver model
`timescale 1ns/1ps
`default_nettype none

module modulator_rx #(
  parameter string NAME = "modulator",
  parameter real SAMPLE_DELAY = 1.0,
  parameter real MAX_SKEW = 0.4,
  parameter int STRIPE_GAP_CYCLES = 512,
  parameter bit CHECK_PAIRS = 0,
  parameter bit READY_AT_START = 1,
  parameter int MAX_MESSAGES = 10,
  parameter int RELOCK_ERRORS = 8
) (
  input wire clock_p,
  input wire clock_n,
  input wire [3:0] data_p,
  input wire [3:0] data_n,
  input wire frame_p,
  input wire frame_n,
  input wire shutter,
  input wire marker,
  output logic ready
);

  localparam int COLUMNS = 4096;
  localparam int LINE_BITS = 1024;

  // Check codes
  localparam int CHECK_MISMATCH = 0;
  localparam int CHECK_UNEXPECTED = 1;
  localparam int CHECK_MISSING = 2;
  localparam int CHECK_SPACING = 3;
  localparam int CHECK_ALIGNMENT = 4;
  localparam int CHECK_FRAME = 5;
  localparam int CHECK_IDLE = 6;
  localparam int CHECK_SKEW = 7;
  localparam int CHECK_PAIR = 8;
  localparam int CHECK_FILE = 9;
  localparam int CHECK_PATTERN = 10;
  localparam int CHECK_COUNT = 11;

  string check_names [CHECK_COUNT] = '{
    "line mismatch", "unexpected line", "missing line", "line spacing", "word alignment", "frame pattern",
    "idle data", "skew", "pair", "bitmap file", "pattern"};
  int violations [CHECK_COUNT];

  // Expected bitmap
  logic [COLUMNS-1:0] expected_lines [$];
  bit compare_enable = 1;
  bit check_pairs = CHECK_PAIRS;

  // Results for the testbench
  int lines = 0;
  int stripes = 0;
  int line_in_stripe = 0;
  int mismatched_lines = 0;
  int last_mismatch_line = -1;
  int last_mismatch_column = -1;
  int last_mismatch_count = 0;
  int shutter_levels [$];
  realtime line_start_times [$];
  realtime latencies [$];
  logic [COLUMNS-1:0] last_line;

  initial begin
    for (int check = 0; check < CHECK_COUNT; check++) violations[check] = 0;
    ready = READY_AT_START;
  end

  // Report a violation
  function automatic void flag(input int check, input string message);
    violations[check]++;
    if (violations[check] <= MAX_MESSAGES)
      $display("[%0.3f ns] ERROR %s %s: %s", $realtime, NAME, check_names[check], message);
    if (violations[check] == MAX_MESSAGES)
      $display("[%0.3f ns] %s %s: further messages suppressed", $realtime, NAME, check_names[check]);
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

  task automatic set_ready(input bit value);
    ready = value;
  endtask

  // Flag expected lines that never arrived
  task automatic finish();
    if (compare_enable && expected_lines.size() > 0)
      flag(CHECK_MISSING, $sformatf("%0d expected lines not received", expected_lines.size()));
  endtask

  task automatic report();
    realtime earliest;
    realtime latest;
    $display("%s: %0d lines in %0d stripes, %0d mismatched, %0d errors", NAME, lines, stripes, mismatched_lines,
             error_count());
    if (latencies.size() > 0) begin
      earliest = latencies[0];
      latest = latencies[0];
      foreach (latencies[index]) begin
        if (latencies[index] < earliest) earliest = latencies[index];
        if (latencies[index] > latest) latest = latencies[index];
      end
      $display("%s: marker to line start %0.3f to %0.3f ns over %0d markers, spread %0.3f ns", NAME, earliest,
               latest, latencies.size(), latest - earliest);
    end
    for (int check = 0; check < CHECK_COUNT; check++)
      if (violations[check] != 0) $display("%s:   %-16s %0d", NAME, check_names[check], violations[check]);
  endtask

  function automatic int hex_digit(input byte character);
    if (character >= "0" && character <= "9") return character - "0";
    if (character >= "a" && character <= "f") return character - "a" + 10;
    if (character >= "A" && character <= "F") return character - "A" + 10;
    return -1;
  endfunction

  // Load expected lines, 1,024 hex digits a line, column 0 in the top bit of the first digit
  // The file is read a character at a time because Icarus cuts long lines in $fgets.
  task automatic load_expected(input string filename);
    int file;
    int line_number;
    int character;
    int digits;
    int value;
    bit bad;
    bit done;
    logic [COLUMNS-1:0] line_pixels;
    file = $fopen(filename, "r");
    if (file == 0) begin
      flag(CHECK_FILE, $sformatf("cannot open '%s'", filename));
      return;
    end
    line_number = 1;
    digits = 0;
    bad = 0;
    done = 0;
    while (!done) begin
      character = $fgetc(file);
      if (character == -1 || character == "\n") begin

        // Close a line, skipping blank ones
        if (bad || digits != 0 && digits != COLUMNS / 4)
          flag(CHECK_FILE, $sformatf("%s line %0d is not %0d hex digits", filename, line_number, COLUMNS / 4));
        else if (digits != 0)
          expected_lines.push_back(line_pixels);
        line_number++;
        digits = 0;
        bad = 0;
        done = character == -1;
      end else if (character != "\r" && character != " ") begin
        value = hex_digit(8'(character));
        if (value < 0 || digits >= COLUMNS / 4) bad = 1;
        else for (int index = 0; index < 4; index++) line_pixels[4 * digits + index] = value[3 - index];
        digits++;
      end
    end
    $fclose(file);
  endtask

  // Marker to line start
  bit marker_armed = 0;
  realtime marker_time;

  always @(posedge marker) begin
    marker_armed = 1;
    marker_time = $realtime;
  end

  always @(posedge frame_p) begin
    if (marker_armed) begin
      latencies.push_back($realtime - marker_time);
      marker_armed = 0;
    end
  end

  // Skew between data and the forwarded clock
  realtime last_clock_edge = -1.0e9;
  realtime half_period = 0.0;

  always @(clock_p) begin
    if ($realtime - last_clock_edge < 10.0) half_period = $realtime - last_clock_edge;
    last_clock_edge = $realtime;
  end

  always @(data_p or frame_p) begin
    realtime offset;
    offset = $realtime - last_clock_edge;
    if (half_period > 0.0 && offset < 10.0 && offset > MAX_SKEW && offset < half_period - MAX_SKEW)
      flag(CHECK_SKEW, $sformatf("data changed %0.3f ns after a clock edge, bit time %0.3f ns, limit %0.3f ns",
                                 offset, half_period, MAX_SKEW));
  end

  // Line assembly
  logic [COLUMNS-1:0] pixels;
  bit in_line = 0;
  bit seen_line = 0;
  bit frame_previous = 0;
  bit frame_fault = 0;
  bit shutter_held = 0;
  int bit_index = 0;
  longint bits_since_start = 0;
  int shutter_high_bits = 0;

  task automatic compare_line();
    logic [COLUMNS-1:0] expected;
    logic [COLUMNS-1:0] difference;
    int first;
    int count;
    if (!compare_enable) return;
    if (expected_lines.size() == 0) begin
      flag(CHECK_UNEXPECTED, $sformatf("line %0d (stripe %0d line %0d) has no expected line", lines - 1, stripes - 1,
                                       line_in_stripe - 1));
      return;
    end
    expected = expected_lines.pop_front();
    difference = expected ^ pixels;
    if (difference == '0) return;
    count = $countones(difference);
    first = 0;
    while (!difference[first]) first++;
    mismatched_lines++;
    last_mismatch_line = lines - 1;
    last_mismatch_column = first;
    last_mismatch_count = count;
    flag(CHECK_MISMATCH, $sformatf("line %0d (stripe %0d line %0d): %0d pixels differ, first at column %0d", lines - 1,
                                   stripes - 1, line_in_stripe - 1, count, first));
  endtask

  task automatic end_line();
    lines++;
    line_in_stripe++;
    last_line = pixels;
    shutter_levels.push_back(shutter_high_bits == LINE_BITS ? 1 : shutter_high_bits == 0 ? 0 : 2);
    in_line = 0;
    compare_line();
  endtask

  task automatic start_line(input bit rising_clock, input realtime sampled);
    realtime spacing;
    if (!rising_clock) flag(CHECK_ALIGNMENT, "frame pair rose on a bit after a falling clock edge");

    // Decide between the next line of a stripe and a new stripe
    if (seen_line && (bits_since_start < 4 * STRIPE_GAP_CYCLES || shutter_held)) begin
      if (bits_since_start != LINE_BITS)
        flag(CHECK_SPACING, $sformatf("line %0d (stripe %0d line %0d) starts %0.2f core cycles after the last, %0d expected",
                                      lines, stripes - 1, line_in_stripe, bits_since_start / 4.0, LINE_BITS / 4));
      if (in_line) end_line();
    end else begin
      if (in_line) end_line();
      stripes++;
      line_in_stripe = 0;
    end

    seen_line = 1;
    in_line = 1;
    bit_index = 0;
    bits_since_start = 0;
    shutter_high_bits = 0;
    shutter_held = 1;
    frame_fault = 0;
    pixels = '0;
    line_start_times.push_back(sampled);
  endtask

  // Link test patterns
  localparam int PATTERN_OFF = 0;
  localparam int PATTERN_PRBS7 = 1;
  localparam int PATTERN_PRBS31 = 2;
  localparam int PATTERN_ALIGNMENT = 3;
  localparam int PAIRS = 5;
  localparam int FRAME_PAIR = 4;
  localparam int RELOCK_WINDOW = 64;


  int pattern_mode = PATTERN_OFF;
  bit pattern_started = 0;
  longint pattern_bit_index = 0;
  int pattern_errors [PAIRS];
  longint pattern_bits [PAIRS];
  int seed_errors [PAIRS];
  int relocks [PAIRS];
  bit pair_locked [PAIRS];
  bit pair_seeded [PAIRS];
  int load_count [PAIRS];
  logic [30:0] history [PAIRS];
  bit flip_pending [PAIRS];
  int recent_errors [PAIRS];
  int window_bits [PAIRS];
  longint frame_phase = -1;
  logic [4:0] last_pattern_bits = '0;
  bit draining = 0;
  int idle_bits = 0;

  // Seeds of data pairs 0 to 3 and the frame pair
  function automatic logic [30:0] prbs_seed(input int pair);
    case (pair)
      0: return pattern_mode == PATTERN_PRBS7 ? 31'h7F : 31'h7FFFFFFF;
      1: return pattern_mode == PATTERN_PRBS7 ? 31'h45 : 31'h1FCD80A0;
      2: return pattern_mode == PATTERN_PRBS7 ? 31'h4A : 31'h3FFF3467;
      3: return pattern_mode == PATTERN_PRBS7 ? 31'h32 : 31'h7C0C0BEF;
      default: return pattern_mode == PATTERN_PRBS7 ? 31'h4B : 31'h7129C446;
    endcase
  endfunction

  function automatic int prbs_length();
    return pattern_mode == PATTERN_PRBS7 ? 7 : 31;
  endfunction

  // Start checking a pattern from the next first bit, 0 returning to line reception once the pairs are idle
  task automatic check_pattern(input int mode);
    draining = mode == PATTERN_OFF && pattern_mode != PATTERN_OFF;
    idle_bits = 0;
    pattern_mode = mode;
    pattern_started = 0;
    pattern_bit_index = 0;
    frame_phase = -1;
    last_pattern_bits = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      pattern_errors[pair] = 0;
      pattern_bits[pair] = 0;
      seed_errors[pair] = 0;
      relocks[pair] = 0;
      pair_locked[pair] = 0;
      pair_seeded[pair] = 0;
      load_count[pair] = 0;
      history[pair] = '0;
      flip_pending[pair] = 0;
      recent_errors[pair] = 0;
      window_bits[pair] = 0;
    end
    frame_previous = 0;
    in_line = 0;
    seen_line = 0;
  endtask

  // Invert the next bit received on one pair, 4 being the frame pair
  task automatic flip_next_bit(input int pair);
    flip_pending[pair] = 1;
  endtask

  function automatic int pattern_error_total();
    int total;
    total = 0;
    for (int pair = 0; pair < PAIRS; pair++) total += pattern_errors[pair];
    return total;
  endfunction

  task automatic pattern_report();
    for (int pair = 0; pair < PAIRS; pair++)
      $display("%s: pair %0d, %0d bits checked, %0d errors, %0d seed errors, %0d relocks", NAME, pair,
               pattern_bits[pair], pattern_errors[pair], seed_errors[pair], relocks[pair]);
  endtask

  function automatic void pattern_mismatch(input int pair, input logic expected, input logic received);
    pattern_errors[pair]++;
    recent_errors[pair]++;
    if (pattern_errors[pair] <= MAX_MESSAGES)
      $display("[%0.3f ns] %s pattern pair %0d: bit %0d is %b, expected %b", $realtime, NAME, pair,
               pattern_bit_index, received, expected);
  endfunction

  // Count errors over windows of 64 bits, and load again after too many in one
  function automatic void pattern_window(input int pair);
    window_bits[pair]++;
    if (window_bits[pair] < RELOCK_WINDOW) return;
    if (recent_errors[pair] >= RELOCK_ERRORS) begin
      pair_locked[pair] = 0;
      load_count[pair] = 0;
      relocks[pair]++;
      if (pattern_mode == PATTERN_ALIGNMENT) pattern_started = 0;
    end
    window_bits[pair] = 0;
    recent_errors[pair] = 0;
  endfunction

  // PRBS: load the first bits into the generator, then run it free
  function automatic void prbs_bit(input int pair, input logic received);
    logic expected;
    logic [30:0] seed;
    int length;
    length = prbs_length();
    if (!pair_locked[pair]) begin
      history[pair] = {history[pair][29:0], received};
      load_count[pair]++;
      if (load_count[pair] < length) return;

      // an all-zero load is no PRBS state, so keep loading
      if ((history[pair] & ((31'd1 << length) - 31'd1)) == '0 && pair_seeded[pair]) return;
      pair_locked[pair] = 1;
      window_bits[pair] = 0;
      recent_errors[pair] = 0;
      if (!pair_seeded[pair]) begin
        pair_seeded[pair] = 1;
        seed = prbs_seed(pair);
        for (int index = 0; index < length; index++)
          if (history[pair][length - 1 - index] !== seed[index]) seed_errors[pair]++;
        if (seed_errors[pair] != 0)
          flag(CHECK_PATTERN, $sformatf("pair %0d starts with %0d bits off its seed", pair, seed_errors[pair]));
      end
      return;
    end

    expected = pattern_mode == PATTERN_PRBS7 ? history[pair][5] ^ history[pair][6]
                                             : history[pair][27] ^ history[pair][30];
    history[pair] = {history[pair][29:0], expected};
    pattern_bits[pair]++;
    if (received !== expected) pattern_mismatch(pair, expected, received);
    pattern_window(pair);
  endfunction

  // Alignment: data pairs 1100 in every cycle, frame pair 1111 in one cycle of 16
  function automatic void alignment_bit(input int pair, input logic received, input int slot);
    logic expected;
    if (pair < FRAME_PAIR) expected = slot < 2;
    else begin
      if (frame_phase < 0) begin
        if (received !== 1'b1 || slot != 0) return;
        frame_phase = (pattern_bit_index / 4) % 16;
        pair_locked[pair] = 1;
      end
      expected = (pattern_bit_index / 4) % 16 == frame_phase;
    end
    pair_locked[pair] = 1;
    pattern_bits[pair]++;
    if (received !== expected) pattern_mismatch(pair, expected, received);
    pattern_window(pair);
  endfunction

  // The first bit that rises from zero on any pair is bit 0 of a cycle, the first cycle after idle.
  task automatic pattern_bit(input bit rising_clock, input logic frame, input logic [3:0] data);
    logic [PAIRS-1:0] bits;
    bits = {frame, data};
    if (!pattern_started) begin
      if ((bits & ~last_pattern_bits) === '0) begin
        last_pattern_bits = bits;
        return;
      end
      pattern_started = 1;
      pattern_bit_index = 0;
      frame_phase = -1;
      if (!rising_clock) flag(CHECK_PATTERN, "pattern cycle starts on a bit after a falling clock edge");
    end
    last_pattern_bits = bits;
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (flip_pending[pair]) begin
        bits[pair] = ~bits[pair];
        flip_pending[pair] = 0;
      end
      if (pattern_mode == PATTERN_ALIGNMENT) alignment_bit(pair, bits[pair], int'(pattern_bit_index % 4));
      else prbs_bit(pair, bits[pair]);
    end
    pattern_bit_index++;
  endtask

  task automatic take_bit(input bit rising_clock, input logic frame, input logic [3:0] data, input logic shutter_level,
                         input realtime sampled);
    if (check_pairs && (frame_n !== ~frame_p || data_n !== ~data_p || clock_n !== ~clock_p))
      flag(CHECK_PAIR, "a negative side does not mirror its positive side");
    if (pattern_mode != PATTERN_OFF) begin
      pattern_bit(rising_clock, frame, data);
      return;
    end

    // skip the end of a pattern up to two idle core cycles
    if (draining) begin
      idle_bits = frame === 1'b0 && data === 4'b0000 ? idle_bits + 1 : 0;
      draining = idle_bits < 8;
      return;
    end
    bits_since_start++;
    if (shutter_level !== 1'b1) shutter_held = 0;

    if (frame === 1'b1 && !frame_previous) start_line(rising_clock, sampled);
    else bit_index++;
    frame_previous = frame === 1'b1;

    if (in_line) begin
      if (frame !== (bit_index < 4) && !frame_fault) begin
        frame_fault = 1;
        flag(CHECK_FRAME, $sformatf("line %0d frame pair wrong at bit %0d", lines, bit_index));
      end
      for (int pair = 0; pair < 4; pair++) pixels[16 * (bit_index / 4) + 4 * (bit_index % 4) + pair] = data[pair];
      if (shutter_level === 1'b1) shutter_high_bits++;
      if (bit_index == LINE_BITS - 1) end_line();
    end else if (data !== 4'b0000 && seen_line) begin
      flag(CHECK_IDLE, $sformatf("data pairs carry %b between lines", data));
    end
  endtask

  // Input history, each input with its time of change and its value before it
  logic [3:0] data_now = 4'b0;
  logic [3:0] data_before = 4'b0;
  realtime data_changed = -1.0e9;
  logic frame_now = 1'b0;
  logic frame_before = 1'b0;
  realtime frame_changed = -1.0e9;
  logic shutter_now = 1'b0;
  logic shutter_before = 1'b0;
  realtime shutter_changed = -1.0e9;

  always @(data_p) begin
    if (data_changed != $realtime) data_before = data_now;
    data_now = data_p;
    data_changed = $realtime;
  end

  always @(frame_p) begin
    if (frame_changed != $realtime) frame_before = frame_now;
    frame_now = frame_p;
    frame_changed = $realtime;
  end

  always @(shutter) begin
    if (shutter_changed != $realtime) shutter_before = shutter_now;
    shutter_now = shutter;
    shutter_changed = $realtime;
  end

  // Sample both edges after the data has settled
  // Each bit is taken at the next clock edge from the history as it stood SAMPLE_DELAY after its own edge,
  // because a delay after every edge costs the simulator a time step of its own. Only the history is read at
  // the edge, so the order of processes within the time step does not matter.
  bit sample_waiting = 0;
  bit sample_rising;
  realtime sample_time;

  task automatic take_waiting_bit();
    if (!sample_waiting) return;
    take_bit(sample_rising, frame_changed > sample_time ? frame_before : frame_now,
             data_changed > sample_time ? data_before : data_now,
             shutter_changed > sample_time ? shutter_before : shutter_now, sample_time);
    sample_waiting = 0;
  endtask

  always @(clock_p)
    if (!check_pairs) begin
      take_waiting_bit();
      sample_waiting = 1;
      sample_rising = clock_p === 1'b1;
      sample_time = $realtime + SAMPLE_DELAY;
    end

  // The pair check needs the negative sides at the sampling time, so it keeps the delay.
  initial forever begin
    bit rising;
    wait (check_pairs);
    @(clock_p);
    if (check_pairs) begin
      rising = clock_p === 1'b1;
      take_waiting_bit();
      #(SAMPLE_DELAY);
      take_bit(rising, frame_p, data_p, shutter, $realtime);
    end
  end

endmodule

`default_nettype wire
