// RGMII PHY model
`timescale 1ns/1ps
`default_nettype none

module rgmii_phy_model #(
  parameter string NAME = "phy",
  parameter int PHY_ADDRESS = 2,
  parameter real RX_SKEW = 2.0,
  parameter real RX_SETUP = 0.52,
  parameter real RX_HOLD = 0.52,
  parameter real TX_SETUP = 1.0,
  parameter real TX_HOLD = 1.0,
  parameter real TX_DELAY = 2.0,
  parameter real MDIO_DELAY = 20.0,
  parameter int MAX_MESSAGES = 10
) (
  input wire reset_n,
  output logic rxc,
  output logic rx_ctl,
  output logic [3:0] rxd,
  input wire txc,
  input wire tx_ctl,
  input wire [3:0] txd,
  input wire mdc,
  inout wire mdio
);

  // Check codes
  localparam int CHECK_TX_SETUP = 0;
  localparam int CHECK_TX_HOLD = 1;
  localparam int CHECK_TX_PREAMBLE = 2;
  localparam int CHECK_TX_FCS = 3;
  localparam int CHECK_TX_SHORT = 4;
  localparam int CHECK_TX_GAP = 5;
  localparam int CHECK_TX_ERROR = 6;
  localparam int CHECK_TX_NIBBLE = 7;
  localparam int CHECK_MDIO = 8;
  localparam int CHECK_HEX = 9;
  localparam int CHECK_RX_SETUP = 10;
  localparam int CHECK_RX_HOLD = 11;
  localparam int CHECK_DELAY_WRITE = 12;
  localparam int CHECK_COUNT = 13;

  string check_names [CHECK_COUNT] = '{
    "tx setup", "tx hold", "tx preamble", "tx fcs", "tx short", "tx gap", "tx error", "tx nibble",
    "mdio frame", "hex file", "rx setup", "rx hold", "delay write"};
  int violations [CHECK_COUNT];

  // Link state, set by the testbench
  int phy_address = PHY_ADDRESS;
  bit link_up = 1;
  bit full_duplex = 1;
  int speed = 2;
  int gap_bytes = 12;
  real offset_ppm = 0.0;
  real drift_ppm = 0.0;
  real drift_period = 1.0e6;
  real rx_skew = RX_SKEW;

  // Receive queue
  byte unsigned pending_bytes [$];
  int pending_lengths [$];
  int pending_ids [$];
  int frames_queued = 0;
  int drop_ids [$];
  int corrupt_ids [$];
  int corrupt_positions [$];
  byte unsigned corrupt_masks [$];
  int error_ids [$];
  int error_positions [$];
  int stop_ids [$];
  int stop_positions [$];
  int stop_idle_bytes [$];
  real stop_durations [$];

  // Receive statistics
  int frames_sent = 0;
  int frames_dropped = 0;
  int frames_cut = 0;
  int last_started_id = -1;
  int last_sent_id = -1;
  realtime last_start_time = -1.0;
  realtime last_sent_time = -1.0;
  int rxc_stops = 0;
  realtime rxc_stop_times [$];

  // Transmit collection
  byte unsigned received_bytes [$];
  int received_lengths [$];
  bit received_good [$];
  int frames_received = 0;
  int frames_bad = 0;

  // MDIO statistics
  int mdio_reads = 0;
  int mdio_writes = 0;

  // Power cycles without reset_n, each with the MDIO log size at its moment
  int power_cycles = 0;
  int power_cycle_entries [$];
  realtime power_cycle_times [$];

  // Delay registers of page 0xd08, loaded from the straps at each reset
  localparam logic [15:0] TX_REGISTER_OTHER_BITS = 16'h5A25;
  localparam logic [15:0] RX_REGISTER_OTHER_BITS = 16'hC3D4;
  localparam logic [15:0] TX_DELAY_BIT = 16'h0100;
  localparam logic [15:0] RX_DELAY_BIT = 16'h0008;

  bit strap_rx_delay = 1;
  bit strap_tx_delay = 0;
  bit delay_writes = 1;
  logic [15:0] tx_delay_register = TX_REGISTER_OTHER_BITS;
  logic [15:0] rx_delay_register = RX_REGISTER_OTHER_BITS | RX_DELAY_BIT;

  // MDIO frame log, one entry per complete frame on the bus
  realtime mdio_log_time [$];
  bit mdio_log_write [$];
  int mdio_log_address [$];
  int mdio_log_page [$];
  int mdio_log_register [$];
  logic [15:0] mdio_log_data [$];

  initial for (int check = 0; check < CHECK_COUNT; check++) violations[check] = 0;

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

  task automatic report();
    $display("%s: sent %0d, dropped %0d, cut %0d, received %0d (%0d bad), MDIO %0d reads %0d writes, %0d errors",
             NAME, frames_sent, frames_dropped, frames_cut, frames_received, frames_bad, mdio_reads, mdio_writes,
             error_count());
    for (int check = 0; check < CHECK_COUNT; check++)
      if (violations[check] != 0) $display("%s:   %-12s %0d", NAME, check_names[check], violations[check]);
    $display("%s: receive delay bit %0d, transmit delay bit %0d, %0d MDIO frames logged, %0d power cycles", NAME,
             rx_delay(), tx_delay(), mdio_log_time.size(), power_cycles);
  endtask

  // Testbench controls
  task automatic set_link(input bit up, input int speed_code, input bit duplex);
    link_up = up;
    speed = speed_code;
    full_duplex = duplex;
  endtask

  task automatic set_clock(input real ppm, input real drift, input real period);
    offset_ppm = ppm;
    drift_ppm = drift;
    drift_period = period;
  endtask

  task automatic set_rx_skew(input real skew);
    rx_skew = skew;
  endtask

  // Straps act at the next reset, or at once while reset_n is low
  task automatic set_strap(input bit rx_delay_on, input bit tx_delay_on);
    strap_rx_delay = rx_delay_on;
    strap_tx_delay = tx_delay_on;
    if (reset_n !== 1'b1) load_straps();
  endtask

  task automatic set_delay_writes(input bit accept);
    delay_writes = accept;
  endtask

  function automatic bit rx_delay();
    return rx_delay_register[3];
  endfunction

  function automatic bit tx_delay();
    return tx_delay_register[8];
  endfunction

  function automatic void load_straps();
    tx_delay_register = TX_REGISTER_OTHER_BITS | (strap_tx_delay ? TX_DELAY_BIT : 16'h0000);
    rx_delay_register = RX_REGISTER_OTHER_BITS | (strap_rx_delay ? RX_DELAY_BIT : 16'h0000);
  endfunction

  always @(reset_n) load_straps();

  function automatic int mdio_log_size();
    return mdio_log_time.size();
  endfunction

  function automatic string mdio_log_text(input int index);
    string operation;
    string page_text;
    if (index < 0 || index >= mdio_log_time.size()) return "no frame";
    operation = "read";
    if (mdio_log_write[index]) operation = "write";
    page_text = "--";
    if (mdio_log_page[index] >= 0) page_text = $sformatf("0x%03h", mdio_log_page[index]);
    return $sformatf("%s PHY %0d page %s register 0x%02h data 0x%04h at %0.3f ns", operation,
                     mdio_log_address[index], page_text, mdio_log_register[index], mdio_log_data[index],
                     mdio_log_time[index]);
  endfunction

  task automatic clear_mdio_log();
    mdio_log_time = {};
    mdio_log_write = {};
    mdio_log_address = {};
    mdio_log_page = {};
    mdio_log_register = {};
    mdio_log_data = {};
  endtask

  // Frames pass as dynamic arrays because Icarus crashes on queue arguments
  task automatic send_frame(input byte unsigned frame []);
    repeat (7) pending_bytes.push_back(8'h55);
    pending_bytes.push_back(8'hD5);
    foreach (frame[index]) pending_bytes.push_back(frame[index]);
    pending_lengths.push_back(frame.size() + 8);
    pending_ids.push_back(frames_queued);
    frames_queued++;
  endtask

  function automatic int minimum_gap();
    return gap_bytes > 12 ? gap_bytes : 12;
  endfunction

  function automatic int last_frame_id();
    return frames_queued - 1;
  endfunction

  task automatic drop_frame(input int id);
    drop_ids.push_back(id);
  endtask

  // Positions count from the first destination address byte, so -8 to -1 are the preamble and SFD
  task automatic corrupt_byte(input int id, input int position, input byte unsigned mask);
    corrupt_ids.push_back(id);
    corrupt_positions.push_back(position);
    corrupt_masks.push_back(mask);
  endtask

  task automatic error_byte(input int id, input int position);
    error_ids.push_back(id);
    error_positions.push_back(position);
  endtask

  // Stop RXC low before a byte of a frame, cutting it there, or after the
  // whole frame when the position is at or past its end. The idle bytes go
  // out before the stop, and the next queued frame starts at the first RXC
  // edge after it without the usual gap.
  task automatic stop_rxc(input int id, input int position, input int idle_bytes, input real duration);
    stop_ids.push_back(id);
    stop_positions.push_back(position);
    stop_idle_bytes.push_back(idle_bytes);
    stop_durations.push_back(duration);
  endtask

  function automatic int hex_digit(input byte character);
    if (character >= "0" && character <= "9") return character - "0";
    if (character >= "a" && character <= "f") return character - "a" + 10;
    if (character >= "A" && character <= "F") return character - "A" + 10;
    return -1;
  endfunction

  // Load wire bytes, one frame a line, preamble and SFD included
  // The line buffer is static because Icarus crashes on some uses of a local queue
  byte unsigned line_bytes [$];

  task automatic load_hex(input string filename);
    int file;
    int line_number;
    string line;
    int high;
    int value;
    bit bad;
    bit comment;
    bit preamble;
    file = $fopen(filename, "r");
    if (file == 0) begin
      flag(CHECK_HEX, $sformatf("cannot open '%s'", filename));
      return;
    end
    line_number = 0;
    while ($fgets(line, file) > 0) begin
      line_number++;
      line_bytes = {};
      high = -1;
      bad = 0;
      comment = 0;

      // Collect hex pairs up to a comment
      for (int index = 0; index < line.len(); index++) begin
        if (line[index] == "#") comment = 1;
        if (!comment && line[index] != " " && line[index] != ":" && line[index] != "\t" && line[index] != "\n" &&
            line[index] != "\r") begin
          value = hex_digit(line[index]);
          if (value < 0) bad = 1;
          else if (high < 0) high = value;
          else begin
            line_bytes.push_back(8'(high * 16 + value));
            high = -1;
          end
        end
      end

      // Queue the frame
      if (bad || high >= 0) begin
        flag(CHECK_HEX, $sformatf("%s line %0d is not whole hex bytes", filename, line_number));
      end else if (line_bytes.size() > 0) begin
        preamble = line_bytes.size() >= 8 && line_bytes[7] == 8'hD5;
        for (int index = 0; index < 7 && preamble; index++) preamble = line_bytes[index] == 8'h55;
        if (!preamble) begin
          flag(CHECK_HEX, $sformatf("%s line %0d does not begin with the preamble and SFD", filename, line_number));
        end else begin
          foreach (line_bytes[index]) pending_bytes.push_back(line_bytes[index]);
          pending_lengths.push_back(line_bytes.size());
          pending_ids.push_back(frames_queued);
          frames_queued++;
        end
      end
    end
    $fclose(file);
  endtask

  task automatic receive_frame(output byte unsigned frame [], output bit good);
    int length;
    wait (received_lengths.size() > 0);
    length = received_lengths.pop_front();
    good = received_good.pop_front();
    frame = new [length];
    foreach (frame[index]) frame[index] = received_bytes.pop_front();
  endtask

  // CRC-32 of Ethernet
  function automatic logic [31:0] crc32(input byte unsigned data [], input int first, input int last);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int index = first; index <= last; index++) begin
      crc = crc ^ {24'h0, data[index]};
      repeat (8) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  // Receive clock
  function automatic real half_period();
    real ppm;
    real phase;
    real nominal;
    phase = $realtime / drift_period + 0.25;
    phase = phase - $floor(phase) - 0.5;
    ppm = offset_ppm + drift_ppm * (1.0 - 4.0 * (phase < 0 ? -phase : phase));
    nominal = speed == 2 ? 4.0 : speed == 1 ? 20.0 : 200.0;
    return nominal / (1.0 + ppm * 1.0e-6);
  endfunction

  realtime next_time;

  // The clock edge follows the data by the receive delay, or moves with it while the delay is off
  task automatic emit_half(input logic [3:0] nibble, input logic control, input logic level);
    realtime start;
    real skew;
    start = $realtime;
    skew = rx_delay() ? rx_skew : 0.0;
    rxd = nibble;
    rx_ctl = control;
    next_time += half_period();

    // Move the clock in line when it falls inside this half period, to avoid a new process every half bit
    if (skew >= 0.0 && start + skew < next_time) begin
      #(skew);
      if (reset_n === 1'b1) rxc = level;
    end else
      fork
        begin
          #(skew);
          if (reset_n === 1'b1) rxc = level;
        end
      join_none
    #(next_time - $realtime);
  endtask

  task automatic emit_byte(input byte unsigned value, input logic valid, input logic error);
    if (speed == 2) begin
      emit_half(value[3:0], valid, 1'b1);
      emit_half(value[7:4], valid ^ error, 1'b0);
    end else begin
      emit_half(value[3:0], valid, 1'b1);
      emit_half(value[3:0], valid ^ error, 1'b0);
      emit_half(value[7:4], valid, 1'b1);
      emit_half(value[7:4], valid ^ error, 1'b0);
    end
  endtask

  // Send idle bytes, then hold RXC low with the line idle
  task automatic hold_rxc(input int idle_bytes, input real duration);
    repeat (idle_bytes) emit_byte(8'h00, 1'b0, 1'b0);
    rxd = 0;
    rx_ctl = 0;
    rxc_stops++;
    rxc_stop_times.push_back($realtime);
    next_time += duration;
    #(next_time - $realtime);
  endtask

  // Receive path
  initial begin
    byte unsigned frame [$];
    bit errors [$];
    bit in_frame;
    bit at_once;
    int position;
    int idle;
    int stop_at;
    int stop_idle;
    real stop_duration;
    rxc = 0;
    rx_ctl = 0;
    rxd = 0;
    in_frame = 0;
    at_once = 0;
    position = 0;
    idle = 0;
    stop_at = -1;
    stop_idle = 0;
    stop_duration = 0.0;
    forever begin
      if (reset_n !== 1'b1) begin
        if (in_frame) frames_cut++;
        in_frame = 0;
        rxc = 0;
        rx_ctl = 0;
        rxd = 0;
        wait (reset_n === 1'b1);
        next_time = $realtime;
        idle = 0;
        at_once = 0;
      end

      // Start the next frame
      if (!in_frame && link_up && (idle >= minimum_gap() || at_once) && pending_lengths.size() > 0) begin
        int length;
        int id;
        length = pending_lengths.pop_front();
        id = pending_ids.pop_front();
        frame = {};
        errors = {};
        repeat (length) begin
          frame.push_back(pending_bytes.pop_front());
          errors.push_back(1'b0);
        end
        foreach (corrupt_ids[index])
          if (corrupt_ids[index] == id && corrupt_positions[index] + 8 >= 0 && corrupt_positions[index] + 8 < length)
            frame[corrupt_positions[index] + 8] ^= corrupt_masks[index];
        foreach (error_ids[index])
          if (error_ids[index] == id && error_positions[index] + 8 >= 0 && error_positions[index] + 8 < length) errors[error_positions[index] + 8] = 1'b1;
        stop_at = -1;
        foreach (stop_ids[index])
          if (stop_ids[index] == id) begin
            stop_at = stop_positions[index] + 8 < length ? stop_positions[index] + 8 : length;
            stop_idle = stop_idle_bytes[index];
            stop_duration = stop_durations[index];
          end
        in_frame = 1;
        position = 0;
        foreach (drop_ids[index])
          if (drop_ids[index] == id) in_frame = 0;
        if (!in_frame) frames_dropped++;
        else begin
          last_started_id = id;
          last_start_time = $realtime;
        end
      end
      at_once = 0;

      // Send one byte time, or cut the frame where RXC stops
      if (in_frame && position == stop_at) begin
        in_frame = 0;
        frames_cut++;
        idle = 0;
        stop_at = -1;
        hold_rxc(stop_idle, stop_duration);
        at_once = 1;
      end else if (in_frame) begin
        emit_byte(frame[position], 1'b1, errors[position]);
        position++;
        if (position == frame.size()) begin
          in_frame = 0;
          frames_sent++;
          last_sent_id = last_started_id;
          last_sent_time = $realtime;
          idle = 0;
          if (stop_at == frame.size()) begin
            stop_at = -1;
            hold_rxc(stop_idle, stop_duration);
            at_once = 1;
          end
        end else if (!link_up) begin
          in_frame = 0;
          frames_cut++;
          idle = 0;
        end
      end else begin
        emit_byte(8'h00, 1'b0, 1'b0);
        idle++;
      end
    end
  end

  // Receive window that the FPGA needs at its pins
  realtime rx_last_change = -1.0e9;
  realtime rx_last_edge = -1.0e9;

  always @(rxd or rx_ctl) begin
    if (reset_n === 1'b1 && $realtime > 0.0 && $realtime - rx_last_edge < RX_HOLD - 0.001)
      flag(CHECK_RX_HOLD, $sformatf("RXD or RX_CTL changed %0.3f ns after an RXC edge, the FPGA needs %0.3f ns",
                                    $realtime - rx_last_edge, RX_HOLD));
    rx_last_change = $realtime;
  end

  always @(rxc) begin
    if (reset_n === 1'b1 && $realtime > 0.0 && $realtime - rx_last_change < RX_SETUP - 0.001)
      flag(CHECK_RX_SETUP, $sformatf("RXD or RX_CTL changed %0.3f ns before an RXC edge, the FPGA needs %0.3f ns",
                                     $realtime - rx_last_change, RX_SETUP));
    rx_last_edge = $realtime;
  end

  // Sample TXD and TX_CTL TX_DELAY after each TXC edge while the transmit delay is on
  logic txc_delayed = 0;

  always @(txc) txc_delayed <= #(TX_DELAY) txc;

  // A write of the delay bit can add one sampling edge, which is harmless while the FPGA sends idle
  wire txc_sample = tx_delay_register[8] ? txc_delayed : txc;

  function automatic string edge_name();
    return tx_delay() ? "sampling edge" : "edge";
  endfunction

  // Transmit timing at the sampling edge
  realtime tx_last_change = -1.0e9;
  realtime tx_last_edge = -1.0e9;

  // Values settling at time zero are no transitions
  always @(txd or tx_ctl) begin
    if (reset_n === 1'b1 && $realtime > 0.0 && $realtime - tx_last_edge < TX_HOLD - 0.001)
      flag(CHECK_TX_HOLD, $sformatf("TXD or TX_CTL changed %0.3f ns after a TXC %s, minimum %0.3f ns",
                                    $realtime - tx_last_edge, edge_name(), TX_HOLD));
    tx_last_change = $realtime;
  end

  always @(txc_sample) begin
    if (reset_n === 1'b1 && $realtime > 0.0 && $realtime - tx_last_change < TX_SETUP - 0.001)
      flag(CHECK_TX_SETUP, $sformatf("TXD or TX_CTL changed %0.3f ns before a TXC %s, minimum %0.3f ns",
                                     $realtime - tx_last_change, edge_name(), TX_SETUP));
    tx_last_edge = $realtime;
  end

  // Transmit capture
  byte unsigned tx_frame [$];
  bit tx_in_frame = 0;
  bit tx_error_seen = 0;
  bit tx_odd = 0;
  logic [3:0] tx_low_nibble;
  logic tx_enable_rising;
  logic [3:0] tx_rising_data;
  int tx_idle = 1000;

  // The SFD is searched for, so a wrong preamble length does not shift the frame
  task automatic end_tx_frame();
    bit good;
    int length;
    int start;
    byte unsigned frame [];
    good = 1;
    length = tx_frame.size();
    frame = new [length];
    foreach (tx_frame[index]) frame[index] = tx_frame[index];
    start = 0;
    while (start < length && start < 8 && tx_frame[start] == 8'h55) start++;
    if (start != 7 || start >= length || tx_frame[start] != 8'hD5) begin
      flag(CHECK_TX_PREAMBLE, $sformatf("frame %0d does not begin with 7 bytes 0x55 and the SFD", frames_received));
      good = 0;
    end
    if (start < length && tx_frame[start] == 8'hD5) start++;
    if (length - start < 64) begin
      flag(CHECK_TX_SHORT, $sformatf("frame %0d is %0d bytes long, minimum 64", frames_received, length - start));
      good = 0;
    end else if (crc32(frame, start, length - 5) !=
                 {tx_frame[length - 1], tx_frame[length - 2], tx_frame[length - 3], tx_frame[length - 4]}) begin
      flag(CHECK_TX_FCS, $sformatf("frame %0d has FCS %02h%02h%02h%02h, expected %08h", frames_received,
                                   tx_frame[length - 4], tx_frame[length - 3], tx_frame[length - 2],
                                   tx_frame[length - 1], crc32(frame, start, length - 5)));
      good = 0;
    end
    if (tx_error_seen) begin
      flag(CHECK_TX_ERROR, $sformatf("frame %0d carries TX_ER", frames_received));
      good = 0;
    end
    if (tx_odd) begin
      flag(CHECK_TX_NIBBLE, $sformatf("frame %0d ends on an odd nibble", frames_received));
      good = 0;
    end
    for (int index = start; index < length; index++) received_bytes.push_back(tx_frame[index]);
    received_lengths.push_back(length - start);
    received_good.push_back(good);
    frames_received++;
    if (!good) frames_bad++;
    tx_frame = {};
    tx_in_frame = 0;
    tx_error_seen = 0;
    tx_odd = 0;
  endtask

  // Idle time counts in nibbles
  task automatic start_tx_frame();
    if (tx_idle < 2 * minimum_gap())
      flag(CHECK_TX_GAP, $sformatf("frame %0d follows %0d idle bytes, minimum %0d", frames_received, tx_idle / 2,
                                   minimum_gap()));
    tx_in_frame = 1;
    tx_idle = 0;
  endtask

  always @(posedge txc_sample) begin
    tx_rising_data = txd;
    tx_enable_rising = tx_ctl;
    if (reset_n === 1'b1 && speed != 2) begin
      if (tx_ctl === 1'b1) begin
        if (!tx_in_frame) start_tx_frame();
        if (!tx_odd) tx_low_nibble = txd;
        else tx_frame.push_back({txd, tx_low_nibble});
        tx_odd = !tx_odd;
      end else begin
        if (tx_in_frame) end_tx_frame();
        tx_idle++;
      end
    end
  end

  always @(negedge txc_sample) begin
    if (reset_n !== 1'b1) begin
      tx_frame = {};
      tx_in_frame = 0;
      tx_odd = 0;
    end else if (speed == 2) begin
      if (tx_enable_rising === 1'b1) begin
        if (!tx_in_frame) start_tx_frame();
        tx_frame.push_back({txd, tx_rising_data});
        if (tx_ctl !== 1'b1) tx_error_seen = 1;
      end else begin
        if (tx_in_frame) end_tx_frame();
        tx_idle += 2;
      end
    end else if (tx_in_frame && (tx_ctl ^ tx_enable_rising) === 1'b1) begin
      tx_error_seen = 1;
    end
  end

  // MDIO registers, other than the modelled ones, kept as address and value pairs
  int register_keys [$];
  logic [15:0] register_values [$];
  int page = 0;
  logic [15:0] control = 16'h1140;
  bit link_lost = 0;

  always @(negedge link_up) link_lost = 1;

  function automatic void reset_registers();
    page = 0;
    control = 16'h1140;
    register_keys = {};
    register_values = {};
  endfunction

  // PHYSR of page 0xa43 and every value it took, with the time of the change
  realtime physr_times [$];
  logic [15:0] physr_values [$];

  function automatic logic [15:0] physr();
    return {10'b0, 2'(speed), full_duplex, link_up, 2'b00};
  endfunction

  initial begin
    physr_times.push_back(0.0);
    physr_values.push_back(physr());
  end

  always @(link_up or speed or full_duplex) begin
    physr_times.push_back($realtime);
    physr_values.push_back(physr());
  end

  function automatic logic [15:0] physr_at(input realtime moment);
    logic [15:0] value;
    value = physr_values[0];
    foreach (physr_times[index]) if (physr_times[index] <= moment) value = physr_values[index];
    return value;
  endfunction

  function automatic logic [15:0] read_register(input int address);
    logic [15:0] value;
    if (page == 0 && address == 0) return control;
    if (page == 0 && address == 1) begin
      value = 16'h7909 | (link_up ? 16'h0020 : 16'h0000) | (link_up && !link_lost ? 16'h0004 : 16'h0000);
      link_lost = 0;
      return value;
    end
    if (address == 31) return page[15:0];
    if (page == 'ha43 && address == 'h1a) return physr();
    if (page == 'hd08 && address == 'h11) return tx_delay_register;
    if (page == 'hd08 && address == 'h15) return rx_delay_register;
    foreach (register_keys[index]) if (register_keys[index] == page * 32 + address) return register_values[index];
    return 16'h0000;
  endfunction

  // A write to a delay register must keep every bit but the delay bit
  task automatic write_delay_register(input int address, input logic [15:0] value);
    logic [15:0] delay_bit;
    logic [15:0] previous;
    delay_bit = address == 'h11 ? TX_DELAY_BIT : RX_DELAY_BIT;
    previous = address == 'h11 ? tx_delay_register : rx_delay_register;
    if (((value ^ previous) & ~delay_bit) != 16'h0000)
      flag(CHECK_DELAY_WRITE, $sformatf("page 0xd08 register 0x%02h written with 0x%04h over 0x%04h, changing bits %04h",
                                        address, value, previous, (value ^ previous) & ~delay_bit));
    if (!delay_writes) return;
    if (address == 'h11) tx_delay_register = value;
    else rx_delay_register = value;
  endtask

  // A soft reset keeps the delay registers
  task automatic write_register(input int address, input logic [15:0] value);
    if (address == 31) page = value;
    else if (page == 'hd08 && (address == 'h11 || address == 'h15)) write_delay_register(address, value);
    else if (page == 0 && address == 0) begin
      control = value & 16'h7FFF;
      if (value[15]) reset_registers();
    end else if (!(page == 0 && address == 1) && !(page == 'ha43 && address == 'h1a)) begin
      foreach (register_keys[index])
        if (register_keys[index] == page * 32 + address) begin
          register_values[index] = value;
          return;
        end
      register_keys.push_back(page * 32 + address);
      register_values.push_back(value);
    end
  endtask

  // MDIO slave
  logic mdio_drive = 0;
  logic mdio_value = 1;
  int mdio_ones = 0;
  int mdio_count = 0;
  logic [13:0] mdio_header;
  logic [15:0] mdio_shift;
  bit mdio_active = 0;
  bit mdio_read = 0;
  bit mdio_selected = 0;
  bit mdio_good = 0;

  assign mdio = mdio_drive ? mdio_value : 1'bz;

  // Log the page in force when the frame arrived, or -1 for another PHY's frame
  function automatic void log_mdio_frame();
    bit own;
    own = mdio_header[9:5] == 5'(phy_address);
    mdio_log_time.push_back($realtime);
    mdio_log_write.push_back(!mdio_read);
    mdio_log_address.push_back(int'(mdio_header[9:5]));
    mdio_log_page.push_back(own ? page : -1);
    mdio_log_register.push_back(int'(mdio_header[4:0]));
    mdio_log_data.push_back(mdio_shift);
  endfunction

  always @(posedge mdc) begin
    logic sample;
    sample = mdio !== 1'b0;
    if (reset_n !== 1'b1) begin
      mdio_active = 0;
      mdio_ones = 0;
      reset_registers();
      mdio_drive <= 0;
    end else if (!mdio_active) begin
      if (sample) mdio_ones++;
      else begin
        mdio_active = mdio_ones >= 32;
        mdio_count = 1;
        mdio_header = 0;
        mdio_ones = 0;
      end
    end else begin
      mdio_count++;

      // Collect start, operation and addresses
      if (mdio_count <= 14) begin
        mdio_header = {mdio_header[12:0], sample};
        if (mdio_count == 14) begin
          mdio_selected = mdio_header[12] == 1'b1 && mdio_header[9:5] == 5'(phy_address) &&
                          (mdio_header[11:10] == 2'b10 || mdio_header[11:10] == 2'b01);
          mdio_read = mdio_header[11:10] == 2'b10;
          mdio_good = mdio_header[12] == 1'b1 && (mdio_header[11:10] == 2'b10 || mdio_header[11:10] == 2'b01);
          if (!mdio_good) flag(CHECK_MDIO, $sformatf("bad start or operation bits 0%b", mdio_header[12:10]));
          if (mdio_selected && mdio_read) begin
            mdio_shift = read_register(mdio_header[4:0]);
            mdio_reads++;
          end
        end
      end

      // Turnaround
      else if (mdio_count == 15) begin
        if (mdio_selected && mdio_read) begin
          mdio_value <= #(MDIO_DELAY) 1'b0;
          mdio_drive <= #(MDIO_DELAY) 1'b1;
        end else if (mdio_selected && !sample) begin
          flag(CHECK_MDIO, "write turnaround is not 10");
          mdio_selected = 0;
          mdio_good = 0;
        end
      end else if (mdio_count == 16) begin
        if (mdio_selected && !mdio_read && sample) begin
          flag(CHECK_MDIO, "write turnaround is not 10");
          mdio_selected = 0;
          mdio_good = 0;
        end
        if (mdio_selected && mdio_read) mdio_value <= #(MDIO_DELAY) mdio_shift[15];
      end

      // Data
      else if (mdio_count <= 32) begin
        if (mdio_selected && mdio_read) begin
          if (mdio_count < 32) mdio_value <= #(MDIO_DELAY) mdio_shift[31 - mdio_count];
          else mdio_drive <= #(MDIO_DELAY) 1'b0;
        end else begin
          mdio_shift = {mdio_shift[14:0], sample};
        end
        if (mdio_count == 32) begin
          if (mdio_good) log_mdio_frame();
          if (mdio_selected && !mdio_read) begin
            write_register(mdio_header[4:0], mdio_shift);
            mdio_writes++;
          end
          mdio_active = 0;
          mdio_ones = 0;
        end
      end
    end
  end

  // Drop a frame cut by the reset pin, because MDC may stop while it is low.
  always @(negedge reset_n) begin
    mdio_drive  = 0;
    mdio_active = 0;
    mdio_ones   = 0;
  end

  // Reset the registers and the delays to the straps, drop the MDIO frame and
  // hold the link down for a while. MDIO is released again after MDIO_DELAY,
  // because the drive of a read may still be scheduled that far ahead.
  task automatic power_cycle(input real down_time);
    bit link_before;
    link_before = link_up;
    power_cycles++;
    power_cycle_entries.push_back(mdio_log_time.size());
    power_cycle_times.push_back($realtime);
    link_up = 0;
    reset_registers();
    load_straps();
    mdio_active = 0;
    mdio_ones = 0;
    mdio_drive = 0;
    mdio_drive <= #(MDIO_DELAY) 1'b0;
    fork
      begin
        #(down_time);
        link_up = link_before;
      end
    join_none
  endtask

endmodule

`default_nettype wire
