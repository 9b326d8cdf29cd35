// Model smoke test for Icarus
`timescale 1ns/1ps
`default_nettype none

module tb_icarus_smoke;

  int failures = 0;

  task automatic expect_true(input bit condition, input string message);
    if (!condition) begin
      failures++;
      $display("[%0.3f ns] FAIL: %s", $realtime, message);
    end
  endtask

  // PHY with a loop from receive to transmit
  logic reset_n = 1;
  wire rxc;
  wire rx_ctl;
  wire [3:0] rxd;
  logic txc = 0;
  logic tx_ctl = 0;
  logic [3:0] txd = 0;
  logic mdc = 0;
  wire mdio;
  int rx_bytes = 0;

  rgmii_phy_model phy (
    .reset_n(reset_n), .rxc(rxc), .rx_ctl(rx_ctl), .rxd(rxd), .txc(txc), .tx_ctl(tx_ctl), .txd(txd), .mdc(mdc),
    .mdio(mdio));

  always @(posedge rxc) if (rx_ctl) rx_bytes++;

  // Modulator receiver fed by a serializer
  logic clock_p = 0;
  logic [3:0] data_p = 0;
  logic frame_p = 0;
  logic shutter = 0;
  wire marker;
  wire ready;

  modulator_rx receiver (
    .clock_p(clock_p), .clock_n(1'b0), .data_p(data_p), .data_n(4'b0), .frame_p(frame_p), .frame_n(1'b0),
    .shutter(shutter), .marker(marker), .ready(ready));

  trigger_source trigger (.trigger(marker));

  task automatic phy_smoke();
    byte unsigned frame [];
    logic [31:0] crc;
    logic [7:0] value;
    frame = new [64];
    for (int index = 0; index < 60; index++) frame[index] = 8'(index * 3);
    crc = 32'hFFFF_FFFF;
    for (int index = 0; index < 60; index++) begin
      crc = crc ^ {24'h0, frame[index]};
      repeat (8) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    crc = ~crc;
    for (int index = 0; index < 4; index++) frame[60 + index] = crc[8*index +: 8];

    // Send one frame each way
    phy.send_frame(frame);
    #2000;
    for (int index = 0; index < 72; index++) begin
      value = index < 7 ? 8'h55 : index == 7 ? 8'hD5 : frame[index - 8];
      txd = value[3:0];
      tx_ctl = 1;
      #2 txc = 1;
      #2 txd = value[7:4];
      #2 txc = 0;
      #2;
    end
    repeat (12) begin
      txd = 0;
      tx_ctl = 0;
      #2 txc = 1;
      #4 txc = 0;
      #2;
    end
    expect_true(rx_bytes == 72 && phy.frames_sent == 1, $sformatf("%0d bytes received", rx_bytes));
    expect_true(phy.frames_received == 1 && phy.frames_bad == 0 && phy.error_count() == 0, "frame not collected");
  endtask

  task automatic modulator_smoke();
    int file;
    file = $fopen("smoke_expected.hex", "w");
    for (int digit = 0; digit < 1024; digit++) $fwrite(file, "%h", 4'(digit % 16));
    $fwrite(file, "\n");
    $fclose(file);
    receiver.load_expected("smoke_expected.hex");

    // Send the line after a trigger, with column x set when x mod 16 has its bit 3 - x mod 4 set
    fork
      trigger.fire(10.0);
      begin
        #20;
        shutter = 1;
        for (int bit_index = 0; bit_index < 1024 + 8; bit_index++) begin
          clock_p = bit_index % 2 == 0;
          frame_p = bit_index < 4;
          for (int pair = 0; pair < 4; pair++) begin
            int column;
            column = 16 * (bit_index / 4) + 4 * (bit_index % 4) + pair;
            data_p[pair] = bit_index < 1024 ? ((column / 4) % 16) >> (3 - column % 4) : 1'b0;
          end
          #2.083;
        end
        shutter = 0;
      end
    join
    receiver.finish();
    expect_true(receiver.lines == 1 && receiver.error_count() == 0 && receiver.latencies.size() == 1,
                $sformatf("%0d lines, %0d errors", receiver.lines, receiver.error_count()));
  endtask

  initial begin
    $display("tb_icarus_smoke: running phy");
    phy_smoke();
    $display("tb_icarus_smoke: running modulator");
    modulator_smoke();
    phy.report();
    receiver.report();
    if (failures == 0) $display("PASS smoke");
    else $display("FAIL smoke: %0d failed expectations", failures);
    $finish;
  end

endmodule

`default_nettype wire
