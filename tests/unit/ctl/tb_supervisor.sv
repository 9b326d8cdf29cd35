// Supervisor testbench

`timescale 1ns / 1ps
`default_nettype none

// The 30 ms limit and the SDRAM keep delay are divided by SCALE, so the
// 29 ms and 31 ms outages run as 2.9 ms and 3.1 ms with SCALE = 10. The
// 100 us limit, the relock and the settling time (about 28 us) are not scaled.
module tb_supervisor #(
  parameter int SCALE = 10
);

  localparam int ROW_US    = 100;
  localparam int LONG_US   = 30_000 / SCALE;
  localparam int SETTLE    = 600;

  logic ctrl_run = 1'b0, core_run = 1'b0, tx_run = 1'b0;
  logic [1:0] rx_run = 2'b00;
  logic clk = 1'b0, core_clk = 1'b0, tx_clk = 1'b0;
  logic [1:0] rx_clk = 2'b00;

  always #8.333 if (ctrl_run) clk = ~clk; else clk = 1'b0;
  always #4.1667 if (core_run) core_clk = ~core_clk; else core_clk = 1'b0;
  always #4.0 if (tx_run) tx_clk = ~tx_clk; else tx_clk = 1'b0;
  always #4.0 if (rx_run[0]) rx_clk[0] = ~rx_clk[0]; else rx_clk[0] = 1'b0;
  always #4.1 if (rx_run[1]) rx_clk[1] = ~rx_clk[1]; else rx_clk[1] = 1'b0;

  // The locks start high and fall at 1 ns, so the asynchronous resets see an
  // edge as the flops' power-up value would give them in the device.
  logic core_locked = 1'b1, eth_locked = 1'b1, ctrl_locked = 1'b1, gearbox_ready = 1'b0;
  initial #1 {core_locked, eth_locked, ctrl_locked} = 3'b000;
  logic ctrl_rst, core_rst, tx_rst;
  logic [1:0] rx_rst, rxc_present;
  logic keep_content, core_running, row_outage, long_outage, shutter_enable;
  logic [31:0] outage_time;
  logic [5:0] failure;
  logic failure_clear = 1'b0, set_underrun = 1'b0, set_modulator = 1'b0, force_shutter_low = 1'b0;
  logic [5:0] failure_clear_mask = '0;

  supervisor #(
    .ROW_OUTAGE_US  (ROW_US),
    .LONG_OUTAGE_US (LONG_US),
    .SETTLE_CYCLES  (SETTLE),
    .KEEP_AFTER_US  (1000 / SCALE)
  ) dut (
    .clk, .core_clk, .tx_clk, .rx_clk,
    .core_locked, .eth_locked, .ctrl_locked, .gearbox_ready,
    .ctrl_rst, .core_rst, .tx_rst, .rx_rst,
    .keep_content,
    .core_running, .rxc_present, .row_outage, .long_outage, .outage_time,
    .force_shutter_low, .shutter_enable,
    .failure, .failure_clear, .failure_clear_mask, .set_underrun, .set_modulator
  );

  int errors = 0;
  int checks = 0;

  function automatic void check(logic condition, string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 30) $display("FAIL: %s (time %0t)", message, $time);
    end
  endfunction

  // keep_content as the core samples it in its first cycle after reset
  logic keep_sampled = 1'b0;
  logic core_rst_seen = 1'b1;
  int   long_pulses = 0;

  always @(posedge core_clk) begin
    core_rst_seen <= core_rst;
    if (core_rst_seen && !core_rst) keep_sampled <= keep_content;
  end

  always @(posedge clk) if (long_outage) long_pulses++;

  // time of each limit pulse and whether the core was still held at it
  int      row_pulses = 0;
  realtime outage_start = 0, row_at = 0, long_at = 0;
  logic    row_in_reset = 1'b1;

  always @(posedge clk) begin
    if (row_outage) begin
      row_pulses++;
      row_at = $realtime - outage_start;
      if (!core_rst) row_in_reset = 1'b0;
    end
    if (long_outage) long_at = $realtime - outage_start;
  end

  // gearbox start as the clock module runs it, 1,048 ctrl cycles after lock
  task automatic lock_core();
    core_locked = 1'b1;
    repeat (1048) @(posedge clk);
    core_run = 1'b1;
    repeat (8) @(posedge clk);
    gearbox_ready = 1'b1;
  endtask

  task automatic lose_core();
    core_locked = 1'b0;
    #1;
    gearbox_ready = 1'b0;
    core_run = 1'b0;
  endtask

  task automatic clear_failure(logic [5:0] mask);
    @(posedge clk);
    failure_clear <= 1'b1;
    failure_clear_mask <= mask;
    @(posedge clk);
    failure_clear <= 1'b0;
    @(posedge clk);
  endtask

  // outage of the core PLL for a given time, then a normal relock
  task automatic outage(real microseconds);
    real start;
    $display("supervisor: keep_content %b before the outage", keep_content);
    lose_core();
    start = $realtime;
    outage_start = start;
    #(microseconds * 1000.0);
    lock_core();
    wait (!core_rst);
    repeat (3) @(posedge core_clk);
    $display("supervisor: outage of %.0f us reported as %0d us, core reset for %.1f us", microseconds,
             outage_time, ($realtime - start) / 1000.0);
  endtask

  initial begin
    real released_at, stop_at;

    $display("supervisor: power-up, no clocks, no locks");
    #100;
    check(failure == '0 || $isunknown(failure), "failure bits at power-up before the ctrl clock");
    check(core_rst && tx_rst, "resets not asserted at power-up");

    ctrl_locked = 1'b1;
    ctrl_run = 1'b1;
    repeat (2) @(posedge clk);
    #1;
    check(!ctrl_rst, "ctrl reset not released two edges after lock");
    repeat (4) @(posedge clk);
    check(failure == '0, $sformatf("failure bits %b after power-up", failure));
    check(rx_rst == 2'b11, "rx resets released with no RXC");

    $display("supervisor: core reset held until lock, gearbox start and settling");
    fork
      lock_core();
      begin
        wait (core_locked);
        while (!gearbox_ready) begin
          @(posedge clk);
          check(core_rst, "core reset released before the gearbox start");
        end
      end
    join
    repeat (SETTLE - 10) @(posedge clk);
    check(core_rst, "core reset released before the settling time");
    wait (!core_rst);
    repeat (3) @(posedge core_clk);
    released_at = $realtime;
    check(core_running, "core_running low after release");
    check(keep_sampled == 1'b0, "keep_content high after power-up");
    $display("supervisor: core released at %.1f us", released_at / 1000.0);

    $display("supervisor: tx and rx resets");
    check(tx_rst, "tx reset released with the Ethernet PLL unlocked");
    eth_locked = 1'b1;
    tx_run = 1'b1;
    repeat (4) @(posedge tx_clk);
    #1;
    check(!tx_rst, "tx reset not released after lock");
    rx_run = 2'b11;
    repeat (40) @(posedge clk);
    check(rx_rst == 2'b00, "rx resets not released with RXC present");
    rx_run[1] = 1'b0;
    stop_at = $realtime;
    wait (rx_rst[1]);
    $display("supervisor: rx1 reset %.2f us after RXC stopped", ($realtime - stop_at) / 1000.0);
    check($realtime - stop_at < 2000.0, "rx reset late after RXC stopped");
    check(!rx_rst[0], "rx0 reset with its RXC present");
    rx_run[1] = 1'b1;
    repeat (20) @(posedge clk);
    check(rx_rst == 2'b00, "rx1 reset not released when RXC returned");

    $display("supervisor: shutter enable and the core clock monitor");
    repeat (200000 / 17) @(posedge clk);
    check(shutter_enable, "shutter enable low with the core running");
    force_shutter_low = 1'b1;
    repeat (3) @(posedge clk);
    check(!shutter_enable, "TEST bit 0 does not force the enable low");
    force_shutter_low = 1'b0;
    repeat (3) @(posedge clk);
    core_run = 1'b0;
    stop_at = $realtime;
    wait (!shutter_enable);
    #1;
    $display("supervisor: enable cleared %.0f ns after the core clock stopped", $realtime - stop_at);
    check($realtime - stop_at < 1000.0, "enable not cleared within 1 us");
    check(core_rst, "core not held in reset with its clock stopped");
    check(failure[1], "FAILURE core clock stopped not set");
    core_run = 1'b1;
    wait (!core_rst);
    repeat (3) @(posedge core_clk);
    check(keep_sampled == 1'b1, "keep_content low after a clock stop");
    clear_failure(6'b000010);
    check(!failure[1], "FAILURE bit 1 not cleared");

    $display("supervisor: failure latch set without a clock, kept through resets");
    ctrl_run = 1'b0;
    #100;
    lose_core();
    #1;
    check(core_rst, "core reset not asserted at once on a lock loss");
    #19;
    check(failure[0], "core lock loss not latched with the ctrl clock stopped");
    ctrl_locked = 1'b0;
    #20;
    check(failure[1], "ctrl lock loss not latched");
    #200;
    ctrl_locked = 1'b1;
    ctrl_run = 1'b1;
    repeat (10) @(posedge clk);
    check(failure[0] && failure[1], "failure latch lost through the ctrl reset");
    clear_failure(6'b000011);
    check(failure[0], "read cleared the core bit while the lock is still low");
    check(!failure[1], "read did not clear the ctrl bit");
    lock_core();
    wait (!core_rst);
    repeat (3) @(posedge core_clk);
    clear_failure(6'b000001);
    check(failure == '0, $sformatf("failure %b after the read", failure));
    eth_locked = 1'b0;
    #10;
    check(failure[2], "Ethernet lock loss not latched");
    #1;
    check(tx_rst, "tx reset not asserted on Ethernet lock loss");
    eth_locked = 1'b1;
    repeat (5) @(posedge clk);
    clear_failure(6'b000100);
    set_underrun = 1'b1;
    set_modulator = 1'b1;
    @(posedge clk);
    #1;
    set_underrun = 1'b0;
    set_modulator = 1'b0;
    check(failure[5:4] == 2'b11, "underrun and modulator bits not set");
    clear_failure(6'b010000);
    check(failure[5:4] == 2'b10, "clear mask not honoured");
    clear_failure(6'b100000);

    // let keep_content rise again after the restart
    repeat (2000 * 60 / SCALE + 100) @(posedge clk);

    $display("supervisor: outage of 68 us with relock and settling");
    outage(40.0);
    check(row_pulses == 0, $sformatf("%0d row pulses after %0d us", row_pulses, outage_time));
    check(outage_time >= 32'd60 && outage_time < 32'(ROW_US),
          $sformatf("OUTAGE_TIME %0d after 68 us", outage_time));

    $display("supervisor: outage of 148 us with relock and settling");
    repeat (2000 * 60 / SCALE) @(posedge clk);
    outage(120.0);
    check(row_pulses == 1, $sformatf("%0d row pulses after %0d us", row_pulses, outage_time));
    check(row_at >= ROW_US * 1000.0 && row_at <= (ROW_US + 2) * 1000.0,
          $sformatf("row pulse %.2f us after the lock fell", row_at / 1000.0));
    check(row_in_reset, "row pulse after the core reset was released");
    check(long_pulses == 0 && !failure[3], "148 us outage reported as long");
    check(keep_sampled == 1'b1, "content not kept after 148 us");
    $display("supervisor: row pulse %.2f us after the lock fell", row_at / 1000.0);

    $display("supervisor: outage of 29 ms (scaled by %0d)", SCALE);
    repeat (2000 * 60 / SCALE) @(posedge clk);
    outage(29_000.0 / SCALE);
    check(row_pulses == 2, $sformatf("%0d row pulses after 29 ms", row_pulses));
    check(long_pulses == 0, "29 ms outage reported as long");
    check(!failure[3], "29 ms outage set FAILURE bit 3");
    check(keep_sampled == 1'b1, "content not kept after 29 ms");
    check(outage_time >= 32'(29_000 / SCALE) && outage_time <= 32'(29_000 / SCALE + 40),
          $sformatf("OUTAGE_TIME %0d after 29 ms", outage_time));
    clear_failure(6'b000001);

    $display("supervisor: outage of 31 ms (scaled by %0d)", SCALE);
    repeat (2000 * 60 / SCALE) @(posedge clk);
    outage(31_000.0 / SCALE);
    check(long_pulses == 1, $sformatf("%0d long outage pulses after 31 ms", long_pulses));
    check(row_pulses == 3 && row_at < long_at, $sformatf("%0d row pulses after 31 ms, last at %.1f us, long at %.1f us",
                                                         row_pulses, row_at / 1000.0, long_at / 1000.0));
    check(row_in_reset, "row pulse after the core reset was released");
    check(failure[3], "31 ms outage did not set FAILURE bit 3");
    check(keep_sampled == 1'b0, "content kept after 31 ms");

    if (errors == 0) $display("PASS tb_supervisor: %0d checks", checks);
    else             $display("FAIL tb_supervisor: %0d errors in %0d checks", errors, checks);
    $finish;
  end

  initial begin
    #50_000_000;
    $display("FAIL tb_supervisor: time-out");
    $finish;
  end

endmodule

`default_nettype wire
