// Modulator receiver self-test
`timescale 1ns/1ps
`default_nettype none

module tb_modulator_rx;

  int failures = 0;
  string test;

  logic clock_p = 0;
  logic [3:0] data_p = 0;
  logic frame_p = 0;
  logic shutter = 0;
  wire marker;
  wire ready;

  trigger_source #(.PULSE_WIDTH(20.0)) trigger (.trigger(marker));

  modulator_rx #(.NAME("modulator")) receiver (
    .clock_p(clock_p), .clock_n(1'b0), .data_p(data_p), .data_n(4'b0), .frame_p(frame_p), .frame_n(1'b0),
    .shutter(shutter), .marker(marker), .ready(ready));

  task automatic expect_true(input bit condition, input string message);
    if (!condition) begin
      failures++;
      $display("[%0.3f ns] FAIL: %s", $realtime, message);
    end
  endtask

  // Expect exactly the listed checks to fire, given as "line spacing,line mismatch"
  task automatic expect_only(input string list);
    string names [$];
    int start;
    start = 0;
    for (int index = 0; index <= list.len(); index++)
      if (index == list.len() || list[index] == ",") begin
        if (index > start) names.push_back(list.substr(start, index - 1));
        start = index + 1;
      end
    for (int check = 0; check < receiver.CHECK_COUNT; check++) begin
      bit wanted;
      wanted = 0;
      foreach (names[index]) if (names[index] == receiver.check_names[check]) wanted = 1;
      if (wanted)
        expect_true(receiver.violations[check] > 0, $sformatf("check '%s' did not fire", receiver.check_names[check]));
      else
        expect_true(receiver.violations[check] == 0, $sformatf("check '%s' fired %0d times",
                                                               receiver.check_names[check], receiver.violations[check]));
    end
  endtask

  // Serializer, one symbol {frame, data} a bit at 480 Mb/s, starting a burst on a core cycle boundary
  real bit_time = 2.0833;
  real data_delay = 0.0;
  logic [4:0] symbols [$];
  realtime frame_rise_times [$];
  longint bit_count = 0;

  task automatic drive_late(input logic [4:0] symbol);
    #(data_delay);
    {frame_p, data_p} = symbol;
  endtask

  initial begin
    realtime next;
    logic [4:0] symbol;
    logic frame_previous;
    bit streaming;
    next = 0.0;
    frame_previous = 0;
    streaming = 0;
    forever begin
      if (symbols.size() == 0) streaming = 0;
      else if (bit_count % 4 == 0) streaming = 1;
      symbol = streaming ? symbols.pop_front() : 5'b00000;
      clock_p = bit_count % 2 == 0;
      if (data_delay == 0.0) {frame_p, data_p} = symbol;
      else fork
        drive_late(symbol);
      join_none
      if (symbol[4] && !frame_previous) frame_rise_times.push_back($realtime + data_delay);
      frame_previous = symbol[4];
      bit_count++;
      next += bit_time;
      #(next - $realtime);
    end
  end

  function automatic logic [4095:0] random_line();
    logic [4095:0] pixels;
    for (int word = 0; word < 128; word++) pixels[32 * word +: 32] = $urandom;
    return pixels;
  endfunction

  // Queue a line, of which only the first bits may be sent to cut it short
  task automatic queue_line(input logic [4095:0] pixels, input int bits = 1024, input int frame_bits = 4);
    for (int index = 0; index < bits; index++) begin
      logic [3:0] data;
      for (int pair = 0; pair < 4; pair++) data[pair] = pixels[16 * (index / 4) + 4 * (index % 4) + pair];
      symbols.push_back({index < frame_bits, data});
    end
  endtask

  task automatic queue_idle(input int bits);
    repeat (bits) symbols.push_back(5'b00000);
  endtask

  task automatic drain();
    wait (symbols.size() == 0);
    #(bit_time * 8);
  endtask

  task automatic write_expected(input string filename, input logic [4095:0] expected [$]);
    int file;
    logic [4095:0] pixels;
    file = $fopen(filename, "w");
    for (int line = 0; line < expected.size(); line++) begin
      pixels = expected[line];
      for (int digit = 0; digit < 1024; digit++)
        $fwrite(file, "%h", {pixels[4 * digit], pixels[4 * digit + 1], pixels[4 * digit + 2], pixels[4 * digit + 3]});
      $fwrite(file, "\n");
    end
    $fclose(file);
  endtask

  task automatic load(input logic [4095:0] expected [$]);
    write_expected("modulator_expected.hex", expected);
    receiver.load_expected("modulator_expected.hex");
  endtask

  // Tests
  task automatic test_stripes();
    logic [4095:0] expected [$];
    for (int index = 0; index < 8; index++) expected.push_back(random_line());
    load(expected);
    queue_idle(64);
    drain();
    shutter = 1;
    for (int index = 0; index < 6; index++) queue_line(expected[index]);
    drain();
    shutter = 0;
    queue_idle(4096);
    drain();
    shutter = 1;
    for (int index = 6; index < 8; index++) queue_line(expected[index]);
    drain();
    shutter = 0;
    receiver.finish();
    expect_true(receiver.lines == 8 && receiver.stripes == 2,
                $sformatf("%0d lines in %0d stripes", receiver.lines, receiver.stripes));
    expect_true(receiver.shutter_levels.size() == 8 && receiver.shutter_levels[0] == 1 &&
                receiver.shutter_levels[7] == 1, "shutter levels");
    expect_true(receiver.line_start_times[1] - receiver.line_start_times[0] > 2133.0 &&
                receiver.line_start_times[1] - receiver.line_start_times[0] < 2134.0, "line start spacing");
    expect_only("");
  endtask

  task automatic test_pixel();
    logic [4095:0] expected [$];
    logic [4095:0] wrong;
    for (int index = 0; index < 4; index++) expected.push_back(random_line());
    load(expected);
    wrong = expected[2];
    wrong[1234] = !wrong[1234];
    queue_idle(64);
    shutter = 1;
    queue_line(expected[0]);
    queue_line(expected[1]);
    queue_line(wrong);
    queue_line(expected[3]);
    drain();
    receiver.finish();
    expect_true(receiver.mismatched_lines == 1 && receiver.last_mismatch_line == 2 &&
                receiver.last_mismatch_column == 1234 && receiver.last_mismatch_count == 1,
                $sformatf("mismatch reported at line %0d column %0d count %0d", receiver.last_mismatch_line,
                          receiver.last_mismatch_column, receiver.last_mismatch_count));
    expect_only("line mismatch");
  endtask

  task automatic test_late_line();
    logic [4095:0] expected [$];
    for (int index = 0; index < 4; index++) expected.push_back(random_line());
    load(expected);
    queue_idle(64);
    shutter = 1;
    queue_line(expected[0]);
    queue_line(expected[1]);
    queue_idle(4);
    queue_line(expected[2]);
    queue_line(expected[3]);
    drain();
    receiver.finish();
    expect_true(receiver.violation_count("line spacing") == 1 && receiver.stripes == 1,
                $sformatf("%0d spacing errors in %0d stripes", receiver.violation_count("line spacing"),
                          receiver.stripes));
    expect_only("line spacing");
  endtask

  task automatic test_early_line();
    logic [4095:0] expected [$];
    for (int index = 0; index < 3; index++) expected.push_back(random_line());
    load(expected);
    queue_idle(64);
    shutter = 1;
    queue_line(expected[0]);
    queue_line(expected[1], 1020);
    queue_line(expected[2]);
    drain();
    receiver.finish();
    expect_true(receiver.mismatched_lines == 1 && receiver.last_mismatch_line == 1,
                "the cut line is not reported as a mismatch");
    expect_only("line spacing,line mismatch");
  endtask

  task automatic test_alignment();
    logic [4095:0] expected [$];
    expected.push_back(random_line());
    load(expected);
    queue_idle(65);
    shutter = 1;
    queue_line(expected[0]);
    drain();
    receiver.finish();
    expect_only("word alignment");
  endtask

  task automatic test_frame_pattern();
    logic [4095:0] expected [$];
    expected.push_back(random_line());
    load(expected);
    queue_idle(64);
    queue_line(expected[0], 1024, 8);
    drain();
    receiver.finish();
    expect_only("frame pattern");
  endtask

  task automatic test_latency();
    receiver.compare_enable = 0;
    for (int index = 0; index < 5; index++) begin
      realtime marked;
      queue_idle(4096);
      drain();
      trigger.fire_random(100.0, 108.333);
      marked = trigger.last_pulse;
      queue_line(random_line());
      drain();
      expect_true(receiver.latencies.size() == index + 1 &&
                  receiver.latencies[index] > frame_rise_times[index] - marked - 0.002 &&
                  receiver.latencies[index] < frame_rise_times[index] - marked + 0.002,
                  $sformatf("latency %0.3f ns, %0.3f ns expected", receiver.latencies[index],
                            frame_rise_times[index] - marked));
    end
    expect_true(trigger.pulses == 5, "trigger pulses not counted");
    receiver.report();
    expect_only("");
  endtask

  task automatic test_shutter();
    logic [4095:0] expected [$];
    for (int index = 0; index < 3; index++) expected.push_back(random_line());
    load(expected);
    queue_idle(64);
    drain();
    shutter = 1;
    queue_line(expected[0]);
    queue_line(expected[1]);
    queue_line(expected[2]);
    #(2133.3 + 1000.0);
    shutter = 0;
    drain();
    receiver.finish();
    expect_true(receiver.shutter_levels.size() == 3 && receiver.shutter_levels[0] == 1 &&
                receiver.shutter_levels[1] == 2 && receiver.shutter_levels[2] == 0,
                $sformatf("shutter levels %p", receiver.shutter_levels));
    expect_only("");
  endtask

  task automatic test_missing();
    logic [4095:0] expected [$];
    for (int index = 0; index < 3; index++) expected.push_back(random_line());
    load(expected);
    queue_idle(64);
    queue_line(expected[0]);
    queue_line(expected[1]);
    drain();
    receiver.finish();
    expect_only("missing line");
  endtask

  task automatic test_unexpected();
    queue_idle(64);
    queue_line(random_line());
    drain();
    receiver.finish();
    expect_only("unexpected line");
  endtask

  task automatic test_bad_file();
    int file;
    file = $fopen("modulator_bad.hex", "w");
    for (int digit = 0; digit < 1023; digit++) $fwrite(file, "f");
    $fwrite(file, "\n");
    $fclose(file);
    receiver.load_expected("modulator_bad.hex");
    receiver.load_expected("no_such_file.hex");
    expect_true(receiver.violation_count("bitmap file") == 2 && receiver.expected_lines.size() == 0,
                "bad bitmap files not flagged twice");
    expect_only("bitmap file");
  endtask

  task automatic test_idle_data();
    receiver.compare_enable = 0;
    queue_idle(64);
    queue_line(random_line());
    symbols.push_back(5'b00100);
    queue_idle(63);
    drain();
    expect_only("idle data");
  endtask

  task automatic test_skew();
    receiver.compare_enable = 0;
    data_delay = 0.8;
    queue_idle(64);
    queue_line(random_line());
    drain();
    expect_only("skew");
  endtask

  task automatic test_pairs();
    receiver.compare_enable = 0;
    receiver.check_pairs = 1;
    queue_idle(64);
    drain();
    expect_only("pair");
  endtask

  task automatic test_ready();
    expect_true(ready === 1'b1, "ready not high at start");
    receiver.set_ready(0);
    #1;
    expect_true(ready === 1'b0, "ready not cleared");
    receiver.set_ready(1);
    #1;
    expect_true(ready === 1'b1, "ready not set");
    expect_only("");
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "none";
    $display("tb_modulator_rx: running %s", test);
    case (test)
      "stripes": test_stripes();
      "pixel": test_pixel();
      "late_line": test_late_line();
      "early_line": test_early_line();
      "alignment": test_alignment();
      "frame_pattern": test_frame_pattern();
      "latency": test_latency();
      "shutter": test_shutter();
      "missing": test_missing();
      "unexpected": test_unexpected();
      "bad_file": test_bad_file();
      "idle_data": test_idle_data();
      "skew": test_skew();
      "pairs": test_pairs();
      "ready": test_ready();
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
