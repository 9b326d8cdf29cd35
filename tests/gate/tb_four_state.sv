// Four-state start-up testbench

`timescale 1ns/1ps
`default_nettype none

module tb_four_state;

  localparam int OUTPUTS = 21;

  // oscillator
  logic oscillator = 0;

  always #20.0 oscillator = !oscillator;

  // pins
  wire [3:0] mod_data_p;
  wire mod_frame_p, mod_clk_p, mod_shutter, mod_ready;
  wire eth0_rxc, eth1_rxc, eth0_rx_ctl, eth1_rx_ctl;
  wire [3:0] eth0_rxd, eth1_rxd;
  wire eth0_txc, eth1_txc, eth0_tx_ctl, eth1_tx_ctl;
  wire [3:0] eth0_txd, eth1_txd;
  wire eth0_reset_n, eth1_reset_n, eth_mdc, eth_mdio;
  wire [1:0] sdram_a_clk, sdram_b_clk;
  wire sdram_a_cke, sdram_a_cs_n, sdram_a_ras_n, sdram_a_cas_n, sdram_a_we_n;
  wire sdram_b_cke, sdram_b_cs_n, sdram_b_ras_n, sdram_b_cas_n, sdram_b_we_n;
  wire [1:0] sdram_a_ba, sdram_b_ba;
  wire [12:0] sdram_a_addr, sdram_b_addr;
  wire [31:0] sdram_a_dq, sdram_b_dq;
  wire [3:0] sdram_a_dqm, sdram_b_dqm;
  wire encoder_trigger;
  wire [3:0] led;

  pullup (eth_mdio);

  ldi_top #(.SIM_SHORT(1)) dut (
    .ref_clk_core(oscillator), .ref_clk_eth(oscillator), .ref_clk_ctrl(oscillator),
    .mod_data_p(mod_data_p), .mod_frame_p(mod_frame_p), .mod_clk_p(mod_clk_p), .mod_shutter(mod_shutter),
    .mod_ready(mod_ready),
    .eth0_rxc(eth0_rxc), .eth0_rx_ctl(eth0_rx_ctl), .eth0_rxd(eth0_rxd), .eth0_txc(eth0_txc),
    .eth0_tx_ctl(eth0_tx_ctl), .eth0_txd(eth0_txd), .eth0_reset_n(eth0_reset_n),
    .eth1_rxc(eth1_rxc), .eth1_rx_ctl(eth1_rx_ctl), .eth1_rxd(eth1_rxd), .eth1_txc(eth1_txc),
    .eth1_tx_ctl(eth1_tx_ctl), .eth1_txd(eth1_txd), .eth1_reset_n(eth1_reset_n),
    .eth_mdc(eth_mdc), .eth_mdio(eth_mdio),
    .sdram_a_clk(sdram_a_clk), .sdram_a_cke(sdram_a_cke), .sdram_a_cs_n(sdram_a_cs_n),
    .sdram_a_ras_n(sdram_a_ras_n), .sdram_a_cas_n(sdram_a_cas_n), .sdram_a_we_n(sdram_a_we_n),
    .sdram_a_ba(sdram_a_ba), .sdram_a_addr(sdram_a_addr), .sdram_a_dq(sdram_a_dq), .sdram_a_dqm(sdram_a_dqm),
    .sdram_b_clk(sdram_b_clk), .sdram_b_cke(sdram_b_cke), .sdram_b_cs_n(sdram_b_cs_n),
    .sdram_b_ras_n(sdram_b_ras_n), .sdram_b_cas_n(sdram_b_cas_n), .sdram_b_we_n(sdram_b_we_n),
    .sdram_b_ba(sdram_b_ba), .sdram_b_addr(sdram_b_addr), .sdram_b_dq(sdram_b_dq), .sdram_b_dqm(sdram_b_dqm),
    .encoder_trigger(encoder_trigger), .led(led)
  );

  // board models that Icarus runs
  rgmii_phy_model #(.NAME("phy_a"), .PHY_ADDRESS(1)) phy_a (
    .reset_n(eth0_reset_n), .rxc(eth0_rxc), .rx_ctl(eth0_rx_ctl), .rxd(eth0_rxd),
    .txc(eth0_txc), .tx_ctl(eth0_tx_ctl), .txd(eth0_txd), .mdc(eth_mdc), .mdio(eth_mdio));

  rgmii_phy_model #(.NAME("phy_b"), .PHY_ADDRESS(2)) phy_b (
    .reset_n(eth1_reset_n), .rxc(eth1_rxc), .rx_ctl(eth1_rx_ctl), .rxd(eth1_rxd),
    .txc(eth1_txc), .tx_ctl(eth1_tx_ctl), .txd(eth1_txd), .mdc(eth_mdc), .mdio(eth_mdio));

  trigger_source trigger (.trigger(encoder_trigger));

  modulator_rx modulator (
    .clock_p(mod_clk_p), .clock_n(1'b0), .data_p(mod_data_p), .data_n(4'b0), .frame_p(mod_frame_p),
    .frame_n(1'b0), .shutter(mod_shutter), .marker(encoder_trigger), .ready(mod_ready));

  // Icarus cannot run the SDRAM model, so DQ floats and only the command pins are watched.
  // Weak pulls would hide an output that the design leaves floating, so none are fitted.

  // control outputs under watch
  wire [OUTPUTS-1:0] watched = {
    led[3], led[2], led[1], led[0], eth_mdc, eth1_tx_ctl, eth0_tx_ctl, eth1_reset_n, eth0_reset_n,
    sdram_b_we_n, sdram_b_cas_n, sdram_b_ras_n, sdram_b_cke, sdram_b_cs_n,
    sdram_a_we_n, sdram_a_cas_n, sdram_a_ras_n, sdram_a_cke, sdram_a_cs_n,
    mod_frame_p, mod_shutter
  };

  function automatic string output_name(input int index);
    case (index)
      0: return "mod_shutter";
      1: return "mod_frame_p";
      2: return "sdram_a_cs_n";
      3: return "sdram_a_cke";
      4: return "sdram_a_ras_n";
      5: return "sdram_a_cas_n";
      6: return "sdram_a_we_n";
      7: return "sdram_b_cs_n";
      8: return "sdram_b_cke";
      9: return "sdram_b_ras_n";
      10: return "sdram_b_cas_n";
      11: return "sdram_b_we_n";
      12: return "eth0_reset_n";
      13: return "eth1_reset_n";
      14: return "eth0_tx_ctl";
      15: return "eth1_tx_ctl";
      16: return "eth_mdc";
      17: return "led[0]";
      18: return "led[1]";
      19: return "led[2]";
      default: return "led[3]";
    endcase
  endfunction

  // Record when each output last became known, and every unknown value after the reset
  realtime known_since [OUTPUTS];
  logic known_value [OUTPUTS];
  int unknown_after_reset [OUTPUTS];
  realtime first_unknown_after_reset [OUTPUTS];
  logic value_at_reset_end [OUTPUTS];
  logic [OUTPUTS-1:0] previous;
  realtime reset_end = -1.0;

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      known_since[index] = -1.0;
      unknown_after_reset[index] = 0;
      first_unknown_after_reset[index] = -1.0;
    end
    previous = {OUTPUTS{1'bx}};
  end

  always @(watched) begin
    for (int index = 0; index < OUTPUTS; index++) begin
      if (watched[index] !== previous[index]) begin
        if (watched[index] === 1'b0 || watched[index] === 1'b1) begin
          if (!(previous[index] === 1'b0 || previous[index] === 1'b1)) begin
            known_since[index] = $realtime;
            known_value[index] = watched[index];
          end
        end else if (reset_end >= 0.0) begin
          if (unknown_after_reset[index] == 0) first_unknown_after_reset[index] = $realtime;
          unknown_after_reset[index]++;
        end
      end
    end
    previous = watched;
  end

  // The reset ends when every unit copy of the ctrl, core and tx resets and both rx resets are known low.
  localparam int CORE_COPIES = 24;
  localparam int CTRL_COPIES = 7;
  wire [CORE_COPIES-1:0] core_copies = dut.core_unit_rst;
  wire [CTRL_COPIES-1:0] ctrl_copies = dut.ctrl_unit_rst;
  wire resets_low = core_copies === '0 && ctrl_copies === '0 && dut.tx_unit_rst === 2'b00 &&
                    dut.rx_rst === 2'b00;

  real run_us = 150.0;
  int failures = 0;

  initial begin
    if (!$value$plusargs("run_us=%f", run_us)) run_us = 150.0;
    $display("[%0.3f us] four_state: start, run %0.1f us", $realtime / 1000.0, run_us);
    fork
      begin
        wait (resets_low === 1'b1);
        reset_end = $realtime;
        for (int index = 0; index < OUTPUTS; index++) value_at_reset_end[index] = watched[index];
        $display("[%0.3f us] four_state: every unit reset released", $realtime / 1000.0);
      end
      begin
        for (int step = 1; step <= 10; step++) begin
          #(run_us * 100.0);
          $display("[%0.3f us] four_state: progress %0d %%, resets ctrl %b core %b tx %b rx %b", $realtime / 1000.0,
                   10 * step, |ctrl_copies, |core_copies, |dut.tx_unit_rst, dut.rx_rst);
        end
      end
    join_any
    wait (reset_end >= 0.0 || $realtime >= run_us * 1000.0);
    if ($realtime < run_us * 1000.0) #(run_us * 1000.0 - $realtime);
    report();
    $finish;
  end

  function automatic string level(input logic value);
    if (value === 1'b0) return "0";
    if (value === 1'b1) return "1";
    if (value === 1'bz) return "Z";
    return "X";
  endfunction

  // table of outputs, then the verdict
  task automatic report();
    string verdict;
    int model_errors;
    if (reset_end < 0.0) begin
      failures++;
      $display("FAIL four_state: the unit resets were still asserted or unknown at %0.1f us", $realtime / 1000.0);
    end else
      $display("four_state: reset ended at %0.3f us", reset_end / 1000.0);
    $display("four_state: %-14s %14s %6s %9s %9s %9s", "output", "known at (us)", "value", "at reset", "at end",
             "unknown");
    for (int index = 0; index < OUTPUTS; index++) begin
      string known;
      string first;
      string at_reset;
      known = "never";
      first = "-";
      if (known_since[index] >= 0.0) begin
        known = $sformatf("%0.3f", known_since[index] / 1000.0);
        first = level(known_value[index]);
      end
      at_reset = "-";
      if (reset_end >= 0.0) at_reset = level(value_at_reset_end[index]);
      verdict = "";
      if (reset_end >= 0.0 && !(value_at_reset_end[index] === 1'b0 || value_at_reset_end[index] === 1'b1))
        verdict = " FAIL unknown at the end of reset";
      else if (unknown_after_reset[index] != 0)
        verdict = $sformatf(" FAIL unknown %0d times after the reset, first at %0.3f us", unknown_after_reset[index],
                            first_unknown_after_reset[index] / 1000.0);
      else if (!(watched[index] === 1'b0 || watched[index] === 1'b1))
        verdict = " FAIL unknown at the end";
      if (verdict != "") failures++;
      $display("four_state: %-14s %14s %6s %9s %9s %9d%s", output_name(index), known, first, at_reset,
               level(watched[index]), unknown_after_reset[index], verdict);
    end
    model_errors = phy_a.error_count() + phy_b.error_count() + modulator.error_count();
    $display("four_state: PHY A %0d, PHY B %0d MDIO reads answered", phy_a.mdio_reads, phy_b.mdio_reads);
    if (model_errors != 0) begin
      failures++;
      $display("FAIL four_state: %0d model checks fired", model_errors);
    end
    if (failures == 0) $display("PASS four_state (%0d outputs known from %0.3f us)", OUTPUTS, reset_end / 1000.0);
    else $display("FAIL four_state (%0d failures)", failures);
  endtask

endmodule

`default_nettype wire
