// RGMII PHY model self-test
`timescale 1ns/1ps
`default_nettype none

module tb_rgmii_phy;

  int failures = 0;
  string test;

  logic reset_n = 1;
  wire rxc;
  wire rx_ctl;
  wire [3:0] rxd;
  logic txc = 0;
  logic tx_ctl = 0;
  logic [3:0] txd = 0;
  logic mdc = 0;
  logic mdio_out = 1;
  logic mdio_oe = 0;
  wire mdio;

  pullup (mdio);
  assign mdio = mdio_oe ? mdio_out : 1'bz;

  rgmii_phy_model #(.NAME("phy"), .PHY_ADDRESS(2)) phy (
    .reset_n(reset_n), .rxc(rxc), .rx_ctl(rx_ctl), .rxd(rxd), .txc(txc), .tx_ctl(tx_ctl), .txd(txd),
    .mdc(mdc), .mdio(mdio));

  task automatic expect_true(input bit condition, input string message);
    if (!condition) begin
      failures++;
      $display("[%0.3f ns] FAIL: %s", $realtime, message);
    end
  endtask

  // Expect exactly the listed checks to fire, given as "tx fcs,tx gap"
  task automatic expect_only(input string list);
    string names [$];
    int start;
    start = 0;
    for (int index = 0; index <= list.len(); index++)
      if (index == list.len() || list[index] == ",") begin
        if (index > start) names.push_back(list.substr(start, index - 1));
        start = index + 1;
      end
    for (int check = 0; check < phy.CHECK_COUNT; check++) begin
      bit wanted;
      wanted = 0;
      foreach (names[index]) if (names[index] == phy.check_names[check]) wanted = 1;
      if (wanted)
        expect_true(phy.violations[check] > 0, $sformatf("check '%s' did not fire", phy.check_names[check]));
      else
        expect_true(phy.violations[check] == 0, $sformatf("check '%s' fired %0d times", phy.check_names[check],
                                                          phy.violations[check]));
    end
  endtask

  function automatic logic [31:0] crc32(input byte unsigned data [$]);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    foreach (data[index]) begin
      crc = crc ^ {24'h0, data[index]};
      repeat (8) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  // Build a frame from destination address to FCS
  function automatic void make_frame(input int length, input int seed, output byte unsigned frame [$]);
    logic [31:0] fcs;
    frame = {};
    for (int index = 0; index < length - 4; index++) frame.push_back(8'(seed * 7 + index * 13 + 1));
    fcs = crc32(frame);
    for (int index = 0; index < 4; index++) frame.push_back(fcs[8*index +: 8]);
  endfunction

  // MAC-side receiver
  byte unsigned mac_bytes [$];
  int mac_lengths [$];
  int mac_error_positions [$];
  int mac_gaps [$];
  byte unsigned mac_frame [$];
  int mac_idle = 0;
  logic [3:0] mac_low;
  logic mac_valid;
  bit mac_odd = 0;
  realtime rx_last_change = 0;
  realtime rx_skew_min = 1.0e9;
  realtime rx_skew_max = -1.0e9;

  always @(rxd or rx_ctl) rx_last_change = $realtime;

  always @(rxc) if (rx_last_change > 0) begin
    if ($realtime - rx_last_change < rx_skew_min) rx_skew_min = $realtime - rx_last_change;
    if ($realtime - rx_last_change > rx_skew_max) rx_skew_max = $realtime - rx_last_change;
  end

  task automatic mac_end();
    if (mac_frame.size() > 0) begin
      mac_lengths.push_back(mac_frame.size());
      foreach (mac_frame[index]) mac_bytes.push_back(mac_frame[index]);
      mac_gaps.push_back(mac_idle);
      mac_frame = {};
      mac_idle = 0;
    end
  endtask

  always @(posedge rxc) begin
    mac_valid = rx_ctl;
    if (phy.speed == 2) mac_low = rxd;
    else if (rx_ctl) begin
      if (mac_odd) mac_frame.push_back({rxd, mac_low});
      else mac_low = rxd;
      mac_odd = !mac_odd;
    end else begin
      mac_end();
      mac_idle++;
      mac_odd = 0;
    end
  end

  always @(negedge rxc) begin
    if (mac_valid && !rx_ctl) mac_error_positions.push_back(mac_frame.size());
    if (phy.speed == 2) begin
      if (mac_valid) mac_frame.push_back({rxd, mac_low});
      else begin
        mac_end();
        mac_idle++;
      end
    end
  end

  task automatic mac_take(output byte unsigned frame [$]);
    int length;
    frame = {};
    if (mac_lengths.size() == 0) return;
    length = mac_lengths.pop_front();
    repeat (length) frame.push_back(mac_bytes.pop_front());
  endtask

  function automatic bit wire_matches(input byte unsigned wire_bytes [$], input byte unsigned frame [$]);
    if (wire_bytes.size() != frame.size() + 8) return 0;
    for (int index = 0; index < 7; index++) if (wire_bytes[index] != 8'h55) return 0;
    if (wire_bytes[7] != 8'hD5) return 0;
    foreach (frame[index]) if (wire_bytes[index + 8] != frame[index]) return 0;
    return 1;
  endfunction

  // MAC-side transmitter, TXC delayed from the data
  real tx_delay = 2.0;
  bit tx_running = 0;

  task automatic transmit(input byte unsigned frame [$], input int preamble = 7, input int gap = 12,
                          input int error_position = -1);
    byte unsigned wire_bytes [$];
    repeat (preamble) wire_bytes.push_back(8'h55);
    wire_bytes.push_back(8'hD5);
    foreach (frame[index]) wire_bytes.push_back(frame[index]);
    foreach (wire_bytes[index]) begin
      txd = wire_bytes[index][3:0];
      tx_ctl = 1;
      #(tx_delay) txc = 1;
      #(4.0 - tx_delay);
      txd = wire_bytes[index][7:4];
      tx_ctl = !(error_position >= 0 && index == error_position + 8);
      #(tx_delay) txc = 0;
      #(4.0 - tx_delay);
    end
    repeat (gap) begin
      txd = 0;
      tx_ctl = 0;
      #(tx_delay) txc = 1;
      #(4.0 - tx_delay);
      #(tx_delay) txc = 0;
      #(4.0 - tx_delay);
    end
  endtask

  // MDIO station at 2.5 MHz
  task automatic mdio_bit(input logic value, output logic sampled);
    mdio_out = value;
    #200 mdc = 1;
    sampled = mdio;
    #200 mdc = 0;
  endtask

  task automatic mdio_access(input bit read, input int address, input int register, input logic [15:0] data,
                             output logic [15:0] result, input logic [1:0] turnaround = 2'b10);
    logic sampled;
    logic [31:0] header;
    header = {2'b01, read ? 2'b10 : 2'b01, 5'(address), 5'(register), read ? 2'b11 : turnaround, data};
    mdio_oe = 1;
    repeat (32) mdio_bit(1'b1, sampled);
    for (int index = 31; index >= 0; index--) begin
      if (read && index == 17) mdio_oe = 0;
      mdio_bit(header[index], sampled);
      if (index < 16) result[index] = sampled;
    end
    mdio_oe = 0;
    repeat (2) mdio_bit(1'b1, sampled);
  endtask

  task automatic mdio_read(input int address, input int register, output logic [15:0] value);
    mdio_access(1, address, register, 16'h0, value);
  endtask

  task automatic mdio_write(input int address, input int register, input logic [15:0] value);
    logic [15:0] ignored;
    mdio_access(0, address, register, value, ignored);
  endtask

  // Tests
  task automatic test_receive();
    byte unsigned frame [$];
    byte unsigned other [$];
    byte unsigned seen [$];
    make_frame(64, 1, frame);
    make_frame(100, 2, other);
    phy.send_frame(frame);
    phy.send_frame(other);
    #3000;
    expect_true(mac_lengths.size() == 2, $sformatf("%0d frames received, 2 expected", mac_lengths.size()));
    mac_take(seen);
    expect_true(wire_matches(seen, frame), "first frame differs on the wire");
    mac_take(seen);
    expect_true(wire_matches(seen, other), "second frame differs on the wire");
    expect_true(mac_gaps.size() == 2 && mac_gaps[1] >= 12, $sformatf("gap of %0d bytes", mac_gaps[1]));
    expect_true(rx_skew_min > 1.99 && rx_skew_max < 2.01,
                $sformatf("RXC %0.3f to %0.3f ns after data", rx_skew_min, rx_skew_max));
    expect_true(mac_error_positions.size() == 0, "RX_ER seen");
    expect_only("");
  endtask

  task automatic measure_period(input int cycles, output real period);
    realtime start;
    @(posedge rxc);
    start = $realtime;
    repeat (cycles) @(posedge rxc);
    period = ($realtime - start) / cycles;
  endtask

  task automatic test_clock_offset();
    real period;
    phy.set_clock(100.0, 0.0, 1.0e6);
    measure_period(20000, period);
    expect_true(period > 7.99918 && period < 7.99922, $sformatf("+100 ppm period %0.6f ns", period));
    phy.set_clock(-100.0, 0.0, 1.0e6);
    #100;
    measure_period(20000, period);
    expect_true(period > 8.00078 && period < 8.00082, $sformatf("-100 ppm period %0.6f ns", period));
    expect_only("");
  endtask

  task automatic test_clock_drift();
    real period;
    real fastest;
    real slowest;
    fastest = 1.0e9;
    slowest = 0.0;
    phy.set_clock(0.0, 100.0, 200000.0);
    repeat (40) begin
      measure_period(500, period);
      if (period < fastest) fastest = period;
      if (period > slowest) slowest = period;
    end
    $display("drift: period %0.6f to %0.6f ns", fastest, slowest);
    expect_true(fastest > 7.99919 && fastest < 7.99930, $sformatf("fastest period %0.6f ns", fastest));
    expect_true(slowest > 8.00070 && slowest < 8.00081, $sformatf("slowest period %0.6f ns", slowest));
    expect_only("");
  endtask

  task automatic test_faults();
    byte unsigned frames [3][$];
    byte unsigned seen [$];
    int first;
    first = phy.frames_queued;
    for (int index = 0; index < 3; index++) begin
      make_frame(64, 10 + index, frames[index]);
      phy.send_frame(frames[index]);
    end
    phy.corrupt_byte(first, 20, 8'hFF);
    phy.drop_frame(first + 1);
    phy.error_byte(first + 2, 30);
    #3000;
    expect_true(mac_lengths.size() == 2, $sformatf("%0d frames received, 2 expected", mac_lengths.size()));
    mac_take(seen);
    frames[0][20] ^= 8'hFF;
    expect_true(wire_matches(seen, frames[0]), "corrupted frame differs from the expected bytes");
    mac_take(seen);
    expect_true(wire_matches(seen, frames[2]), "frame after the dropped one differs");
    expect_true(mac_error_positions.size() == 1 && mac_error_positions[0] == 38,
                $sformatf("RX_ER at %p, byte 38 expected", mac_error_positions));
    expect_true(phy.frames_dropped == 1 && phy.frames_sent == 2, "sent and dropped counts");
    expect_only("");
  endtask

  task automatic test_preamble_error();
    byte unsigned frames [2][$];
    byte unsigned seen [$];
    int first;
    first = phy.frames_queued;
    for (int index = 0; index < 2; index++) begin
      make_frame(64, 20 + index, frames[index]);
      phy.send_frame(frames[index]);
    end
    phy.error_byte(first, -6);
    phy.error_byte(first + 1, -1);
    phy.error_byte(first + 1, -9);
    #3000;
    expect_true(mac_lengths.size() == 2, $sformatf("%0d frames received, 2 expected", mac_lengths.size()));
    mac_take(seen);
    expect_true(wire_matches(seen, frames[0]), "frame with RX_ER on preamble byte 2 differs on the wire");
    mac_take(seen);
    expect_true(wire_matches(seen, frames[1]), "frame with RX_ER on the SFD differs on the wire");
    expect_true(mac_error_positions.size() == 2 && mac_error_positions[0] == 2 && mac_error_positions[1] == 7,
                $sformatf("RX_ER at wire bytes %p, 2 and 7 expected", mac_error_positions));
    expect_only("");
  endtask

  // Gaps between rising RXC edges
  realtime last_rise = -1.0;
  real rise_gaps [$];

  always @(posedge rxc) begin
    if (last_rise >= 0.0) rise_gaps.push_back($realtime - last_rise);
    last_rise = $realtime;
  end

  task automatic test_rxc_stop();
    byte unsigned frames [4][$];
    byte unsigned seen [$];
    byte unsigned joined [$];
    real stops [$];
    int first;
    first = phy.frames_queued;
    for (int index = 0; index < 4; index++) begin
      make_frame(80, 30 + index, frames[index]);
      phy.send_frame(frames[index]);
    end

    // stop after frame 0 and one idle byte, inside frame 1 before byte 20, after frame 3 and two idle bytes
    phy.stop_rxc(first, 80, 1, 300.0);
    phy.stop_rxc(first + 1, 20, 0, 500.0);
    phy.stop_rxc(first + 3, 200, 2, 100.0);
    rise_gaps = {};
    #6000;
    expect_true(phy.rxc_stops == 3 && phy.frames_cut == 1 && phy.frames_sent == 3,
                $sformatf("%0d stops, %0d cut, %0d sent", phy.rxc_stops, phy.frames_cut, phy.frames_sent));
    expect_true(mac_lengths.size() == 3, $sformatf("%0d bursts received, 3 expected", mac_lengths.size()));
    mac_take(seen);
    expect_true(wire_matches(seen, frames[0]), "frame before the stop differs on the wire");

    // the cut frame runs straight into the next one
    mac_take(seen);
    joined = {};
    for (int index = 0; index < 20; index++) joined.push_back(frames[1][index]);
    repeat (7) joined.push_back(8'h55);
    joined.push_back(8'hD5);
    foreach (frames[2][index]) joined.push_back(frames[2][index]);
    expect_true(wire_matches(seen, joined), "cut frame and the next one differ on the wire");
    mac_take(seen);
    expect_true(wire_matches(seen, frames[3]), "frame after the stop differs on the wire");
    expect_true(mac_gaps.size() == 3 && mac_gaps[1] == 1 && mac_gaps[2] == 12,
                $sformatf("idle bytes before each burst %p, 1 and 12 expected after the first", mac_gaps));
    expect_true(phy.pending_lengths.size() == 0 && phy.last_sent_id == first + 3, "last frame not sent");

    // each stop holds RXC low for its duration on top of one period
    foreach (rise_gaps[index]) if (rise_gaps[index] > 8.5) stops.push_back(rise_gaps[index]);
    expect_true(stops.size() == 3, $sformatf("%0d long RXC periods, 3 expected", stops.size()));
    if (stops.size() == 3)
      expect_true(stops[0] > 307.99 && stops[0] < 308.01 && stops[1] > 507.99 && stops[1] < 508.01 &&
                  stops[2] > 107.99 && stops[2] < 108.01,
                  $sformatf("RXC periods of %0.3f, %0.3f and %0.3f ns, 308, 508 and 108 expected", stops[0],
                            stops[1], stops[2]));
    expect_only("");
  endtask

  task automatic test_link_drop();
    byte unsigned frame [$];
    byte unsigned other [$];
    byte unsigned seen [$];
    make_frame(200, 13, frame);
    make_frame(200, 14, other);
    phy.send_frame(frame);
    phy.send_frame(other);
    #600;
    phy.set_link(0, 2, 1);
    #3000;
    expect_true(phy.frames_cut == 1 && phy.frames_sent == 0, "frame not cut by the link drop");
    phy.set_link(1, 2, 1);
    #3000;
    expect_true(mac_lengths.size() == 2, $sformatf("%0d frames seen, 2 expected", mac_lengths.size()));
    mac_take(seen);
    expect_true(seen.size() < frame.size(), "cut frame arrived whole");
    mac_take(seen);
    expect_true(wire_matches(seen, other), "frame after the link drop differs");
    expect_only("");
  endtask

  task automatic test_fast_ethernet();
    byte unsigned frame [$];
    byte unsigned seen [$];
    real period;
    phy.set_link(1, 1, 1);
    #100;
    measure_period(100, period);
    expect_true(period > 39.999 && period < 40.001, $sformatf("100 Mb/s RXC period %0.3f ns", period));
    make_frame(64, 3, frame);
    phy.send_frame(frame);
    #(40.0 * 200);
    mac_take(seen);
    expect_true(wire_matches(seen, frame), "frame at 100 Mb/s differs on the wire");
    expect_only("");
  endtask

  task automatic test_hex_file();
    int file;
    byte unsigned frame [$];
    byte unsigned seen [$];
    make_frame(64, 4, frame);
    file = $fopen("phy_frames.hex", "w");
    $fwrite(file, "# one good frame, one without preamble\n55 55 55 55 55 55 55 d5");
    foreach (frame[index]) $fwrite(file, " %02x", frame[index]);
    $fwrite(file, "\n\n");
    foreach (frame[index]) $fwrite(file, "%02x", frame[index]);
    $fwrite(file, "\n");
    $fclose(file);
    phy.load_hex("phy_frames.hex");
    #2000;
    expect_true(mac_lengths.size() == 1, $sformatf("%0d frames from the hex file, 1 expected", mac_lengths.size()));
    mac_take(seen);
    expect_true(wire_matches(seen, frame), "hex frame differs on the wire");
    expect_true(phy.violation_count("hex file") == 1, "bad hex line not flagged once");
    phy.load_hex("no_such_file.hex");
    expect_true(phy.violation_count("hex file") == 2, "missing hex file not flagged");
    expect_only("hex file");
  endtask

  task automatic check_transmit(input byte unsigned frame [$], input bit good_expected);
    byte unsigned seen [$];
    bit good;
    fork
      phy.receive_frame(seen, good);
      begin
        #10000;
        failures++;
        $display("FAIL: no frame collected");
      end
    join_any
    disable fork;
    expect_true(good == good_expected, $sformatf("frame marked %s", good ? "good" : "bad"));
    expect_true(seen == frame, "collected bytes differ from the frame");
  endtask

  task automatic test_transmit();
    byte unsigned frame [$];
    make_frame(72, 5, frame);
    transmit(frame);
    check_transmit(frame, 1);
    transmit(frame);
    check_transmit(frame, 1);
    expect_only("");
  endtask

  // Send at 100 Mb/s, one nibble on each rising edge of a 25 MHz TXC
  task automatic transmit_nibbles(input byte unsigned frame [$], input bit extra_nibble = 0);
    logic [3:0] nibbles [$];
    repeat (15) nibbles.push_back(4'h5);
    nibbles.push_back(4'hD);
    foreach (frame[index]) begin
      nibbles.push_back(frame[index][3:0]);
      nibbles.push_back(frame[index][7:4]);
    end
    if (extra_nibble) nibbles.push_back(4'hA);
    foreach (nibbles[index]) begin
      txd = nibbles[index];
      tx_ctl = 1;
      #10 txc = 1;
      #20 txc = 0;
      #10;
    end
    repeat (30) begin
      txd = 0;
      tx_ctl = 0;
      #10 txc = 1;
      #20 txc = 0;
      #10;
    end
  endtask

  task automatic test_transmit_fast_ethernet();
    byte unsigned frame [$];
    phy.set_link(1, 1, 1);
    make_frame(64, 15, frame);
    transmit_nibbles(frame);
    check_transmit(frame, 1);
    expect_only("");
  endtask

  task automatic test_transmit_nibble();
    byte unsigned frame [$];
    phy.set_link(1, 1, 1);
    make_frame(64, 16, frame);
    transmit_nibbles(frame, 1);
    expect_only("tx nibble");
  endtask

  task automatic test_transmit_error();
    byte unsigned frame [$];
    make_frame(64, 17, frame);
    transmit(frame, 7, 12, 20);
    check_transmit(frame, 0);
    expect_only("tx error");
  endtask

  task automatic test_transmit_fcs();
    byte unsigned frame [$];
    make_frame(72, 6, frame);
    frame[30] ^= 8'h04;
    transmit(frame);
    check_transmit(frame, 0);
    expect_only("tx fcs");
  endtask

  task automatic test_transmit_preamble();
    byte unsigned frame [$];
    make_frame(72, 7, frame);
    transmit(frame, 6);
    expect_only("tx preamble");
  endtask

  task automatic test_transmit_short();
    byte unsigned frame [$];
    make_frame(60, 7, frame);
    transmit(frame);
    expect_only("tx short");
  endtask

  task automatic test_transmit_gap();
    byte unsigned frame [$];
    make_frame(64, 8, frame);
    transmit(frame, 7, 8);
    transmit(frame);
    expect_only("tx gap");
  endtask

  task automatic test_transmit_setup();
    byte unsigned frame [$];
    make_frame(64, 9, frame);
    tx_delay = 0.6;
    transmit(frame);
    expect_only("tx setup");
  endtask

  task automatic test_transmit_hold();
    byte unsigned frame [$];
    make_frame(64, 9, frame);
    tx_delay = 3.5;
    transmit(frame);
    expect_only("tx hold");
  endtask

  task automatic test_mdio();
    logic [15:0] value;
    mdio_read(2, 0, value);
    expect_true(value == 16'h1140, $sformatf("BMCR read %h", value));
    mdio_read(2, 1, value);
    expect_true(value[2] && value[5], $sformatf("BMSR read %h", value));
    mdio_write(2, 31, 16'h0a43);
    mdio_read(2, 26, value);
    expect_true(value == 16'h002C, $sformatf("PHYSR at 1000 full duplex read %h, 002c expected", value));
    phy.set_link(1, 1, 1);
    mdio_read(2, 26, value);
    expect_true(value == 16'h001C, $sformatf("PHYSR at 100 full duplex read %h, 001c expected", value));
    phy.set_link(0, 0, 0);
    mdio_read(2, 26, value);
    expect_true(value == 16'h0000, $sformatf("PHYSR with link down at 10 half duplex read %h", value));
    phy.set_link(1, 2, 1);
    mdio_write(2, 31, 16'h0000);
    mdio_read(2, 1, value);
    expect_true(!value[2], $sformatf("BMSR link bit did not latch low, read %h", value));
    mdio_read(2, 1, value);
    expect_true(value[2], $sformatf("BMSR link bit stays low, read %h", value));
    mdio_read(2, 26, value);
    expect_true(value == 16'h0000, $sformatf("PHYSR answered on page 0, read %h", value));
    mdio_write(2, 0, 16'h0100);
    mdio_read(2, 0, value);
    expect_true(value == 16'h0100, $sformatf("BMCR after write read %h", value));
    mdio_read(5, 0, value);
    expect_true(value == 16'hFFFF, $sformatf("another PHY address answered %h", value));
    phy.phy_address = 5;
    mdio_read(5, 0, value);
    expect_true(value == 16'h0100, $sformatf("changed PHY address read %h", value));
    expect_true(phy.mdio_reads == 10 && phy.mdio_writes == 3,
                $sformatf("%0d reads and %0d writes counted", phy.mdio_reads, phy.mdio_writes));
    expect_only("");
  endtask

  task automatic test_mdio_turnaround();
    logic [15:0] value;
    mdio_access(0, 2, 31, 16'h0a43, value, 2'b11);
    mdio_read(2, 31, value);
    expect_true(value == 16'h0000, $sformatf("write with a bad turnaround took effect, page %h", value));
    expect_only("mdio frame");
  endtask

  task automatic test_reset();
    byte unsigned frame [$];
    logic [15:0] value;
    int edges;
    mdio_write(2, 31, 16'h0a43);
    reset_n = 0;
    make_frame(64, 12, frame);
    phy.send_frame(frame);
    #20;
    edges = 0;
    fork
      forever @(rxc) edges++;
      #20000;
    join_any
    disable fork;
    expect_true(edges == 0, $sformatf("RXC toggled %0d times in reset", edges));
    expect_true(mac_lengths.size() == 0, "frame sent in reset");
    mdio_read(2, 31, value);
    expect_true(value == 16'hFFFF, $sformatf("MDIO answered in reset with %h", value));
    reset_n = 1;
    #2000;
    expect_true(mac_lengths.size() == 1, "queued frame not sent after reset");
    mdio_read(2, 31, value);
    expect_true(value == 16'h0000, $sformatf("page after reset %h", value));
    expect_only("");
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "none";
    $display("tb_rgmii_phy: running %s", test);
    #100;
    case (test)
      "receive": test_receive();
      "clock_offset": test_clock_offset();
      "clock_drift": test_clock_drift();
      "faults": test_faults();
      "preamble_error": test_preamble_error();
      "rxc_stop": test_rxc_stop();
      "link_drop": test_link_drop();
      "fast_ethernet": test_fast_ethernet();
      "hex_file": test_hex_file();
      "transmit": test_transmit();
      "transmit_fcs": test_transmit_fcs();
      "transmit_fast_ethernet": test_transmit_fast_ethernet();
      "transmit_nibble": test_transmit_nibble();
      "transmit_error": test_transmit_error();
      "transmit_preamble": test_transmit_preamble();
      "transmit_short": test_transmit_short();
      "transmit_gap": test_transmit_gap();
      "transmit_setup": test_transmit_setup();
      "transmit_hold": test_transmit_hold();
      "mdio": test_mdio();
      "mdio_turnaround": test_mdio_turnaround();
      "reset": test_reset();
      default: begin
        failures++;
        $display("FAIL: unknown test '%s'", test);
      end
    endcase
    phy.report();
    if (failures == 0) $display("PASS %s", test);
    else $display("FAIL %s: %0d failed expectations", test, failures);
    $finish;
  end

endmodule

`default_nettype wire
