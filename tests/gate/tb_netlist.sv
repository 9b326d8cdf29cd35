// Netlist smoke testbench

`timescale 1ns/1ps
`default_nettype none

module tb_netlist;

  import host_pkg::*;

  localparam real CORE_PERIOD = 1000.0 / 120.0;
  localparam real OSCILLATOR_HALF = 20.0;

  // run state
  string case_name = "netlist_smoke";
  string case_dir = "";
  string step = "start";
  int failures = 0;
  int checks = 0;
  bit case_done = 0;

  // oscillator
  logic oscillator = 0;

  initial forever #(OSCILLATOR_HALF) oscillator = !oscillator;

  // pins
  wire [3:0] mod_data_p;
  wire mod_frame_p;
  wire mod_clk_p;
  wire mod_shutter;
  wire mod_ready;
  wire eth0_rxc, eth1_rxc;
  wire eth0_rx_ctl, eth1_rx_ctl;
  wire [3:0] eth0_rxd, eth1_rxd;
  wire eth0_txc, eth1_txc;
  wire eth0_tx_ctl, eth1_tx_ctl;
  wire [3:0] eth0_txd, eth1_txd;
  wire eth0_reset_n, eth1_reset_n;
  wire eth_mdc;
  wire eth_mdio;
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

  // The netlist has no parameters, so it was synthesized with SIM_SHORT set.
  ldi_top dut (
    .ref_clk_core(oscillator),
    .ref_clk_eth(oscillator),
    .ref_clk_ctrl(oscillator),
    .mod_data_p(mod_data_p),
    .mod_frame_p(mod_frame_p),
    .mod_clk_p(mod_clk_p),
    .mod_shutter(mod_shutter),
    .mod_ready(mod_ready),
    .eth0_rxc(eth0_rxc),
    .eth0_rx_ctl(eth0_rx_ctl),
    .eth0_rxd(eth0_rxd),
    .eth0_txc(eth0_txc),
    .eth0_tx_ctl(eth0_tx_ctl),
    .eth0_txd(eth0_txd),
    .eth0_reset_n(eth0_reset_n),
    .eth1_rxc(eth1_rxc),
    .eth1_rx_ctl(eth1_rx_ctl),
    .eth1_rxd(eth1_rxd),
    .eth1_txc(eth1_txc),
    .eth1_tx_ctl(eth1_tx_ctl),
    .eth1_txd(eth1_txd),
    .eth1_reset_n(eth1_reset_n),
    .eth_mdc(eth_mdc),
    .eth_mdio(eth_mdio),
    .sdram_a_clk(sdram_a_clk),
    .sdram_a_cke(sdram_a_cke),
    .sdram_a_cs_n(sdram_a_cs_n),
    .sdram_a_ras_n(sdram_a_ras_n),
    .sdram_a_cas_n(sdram_a_cas_n),
    .sdram_a_we_n(sdram_a_we_n),
    .sdram_a_ba(sdram_a_ba),
    .sdram_a_addr(sdram_a_addr),
    .sdram_a_dq(sdram_a_dq),
    .sdram_a_dqm(sdram_a_dqm),
    .sdram_b_clk(sdram_b_clk),
    .sdram_b_cke(sdram_b_cke),
    .sdram_b_cs_n(sdram_b_cs_n),
    .sdram_b_ras_n(sdram_b_ras_n),
    .sdram_b_cas_n(sdram_b_cas_n),
    .sdram_b_we_n(sdram_b_we_n),
    .sdram_b_ba(sdram_b_ba),
    .sdram_b_addr(sdram_b_addr),
    .sdram_b_dq(sdram_b_dq),
    .sdram_b_dqm(sdram_b_dqm),
    .encoder_trigger(encoder_trigger),
    .led(led)
  );

  // PHYs
  rgmii_phy_model #(.NAME("phy_a"), .PHY_ADDRESS(1)) phy_a (
    .reset_n(eth0_reset_n), .rxc(eth0_rxc), .rx_ctl(eth0_rx_ctl), .rxd(eth0_rxd),
    .txc(eth0_txc), .tx_ctl(eth0_tx_ctl), .txd(eth0_txd), .mdc(eth_mdc), .mdio(eth_mdio)
  );

  rgmii_phy_model #(.NAME("phy_b"), .PHY_ADDRESS(2)) phy_b (
    .reset_n(eth1_reset_n), .rxc(eth1_rxc), .rx_ctl(eth1_rx_ctl), .rxd(eth1_rxd),
    .txc(eth1_txc), .tx_ctl(eth1_tx_ctl), .txd(eth1_txd), .mdc(eth_mdc), .mdio(eth_mdio)
  );

  // DQ output enables, one line per pad from the runner's scan of the netlist
  wire [31:0] sdram_a_fpga_oe;
  wire [31:0] sdram_b_fpga_oe;

  `include "netlist_hooks.svh"

  wire a_clk, a_cke, a_cs_n, a_ras_n, a_cas_n, a_we_n;
  wire [1:0] a_ba;
  wire [12:0] a_addr;
  wire [3:0] a_dqm;
  wire [31:0] a_dq;
  wire [3:0] a_oe;
  wire b_clk, b_cke, b_cs_n, b_ras_n, b_cas_n, b_we_n;
  wire [1:0] b_ba;
  wire [12:0] b_addr;
  wire [3:0] b_dqm;
  wire [31:0] b_dq;
  wire [3:0] b_oe;

  sdram_trace trace_a (
    .fpga_clk(sdram_a_clk), .fpga_cke(sdram_a_cke), .fpga_cs_n(sdram_a_cs_n), .fpga_ras_n(sdram_a_ras_n),
    .fpga_cas_n(sdram_a_cas_n), .fpga_we_n(sdram_a_we_n), .fpga_ba(sdram_a_ba), .fpga_addr(sdram_a_addr),
    .fpga_dqm(sdram_a_dqm), .fpga_dq(sdram_a_dq), .fpga_oe(sdram_a_fpga_oe),
    .clk(a_clk), .cke(a_cke), .cs_n(a_cs_n), .ras_n(a_ras_n), .cas_n(a_cas_n), .we_n(a_we_n), .ba(a_ba),
    .addr(a_addr), .dqm(a_dqm), .dq(a_dq), .dq_oe(a_oe),
    .model_oe(sdram_a.drive_enable), .model_value(sdram_a.drive_value)
  );

  sdram_trace trace_b (
    .fpga_clk(sdram_b_clk), .fpga_cke(sdram_b_cke), .fpga_cs_n(sdram_b_cs_n), .fpga_ras_n(sdram_b_ras_n),
    .fpga_cas_n(sdram_b_cas_n), .fpga_we_n(sdram_b_we_n), .fpga_ba(sdram_b_ba), .fpga_addr(sdram_b_addr),
    .fpga_dqm(sdram_b_dqm), .fpga_dq(sdram_b_dq), .fpga_oe(sdram_b_fpga_oe),
    .clk(b_clk), .cke(b_cke), .cs_n(b_cs_n), .ras_n(b_ras_n), .cas_n(b_cas_n), .we_n(b_we_n), .ba(b_ba),
    .addr(b_addr), .dqm(b_dqm), .dq(b_dq), .dq_oe(b_oe),
    .model_oe(sdram_b.drive_enable), .model_value(sdram_b.drive_value)
  );

  sdram_model #(.NAME("sdram_a"), .T_POWERUP(`SDRAM_POWERUP)) sdram_a (
    .clk(a_clk), .cke(a_cke), .cs_n(a_cs_n), .ras_n(a_ras_n), .cas_n(a_cas_n), .we_n(a_we_n), .ba(a_ba),
    .a(a_addr), .dqm(a_dqm), .dq(a_dq), .fpga_dq_oe(a_oe)
  );

  sdram_model #(.NAME("sdram_b"), .T_POWERUP(`SDRAM_POWERUP)) sdram_b (
    .clk(b_clk), .cke(b_cke), .cs_n(b_cs_n), .ras_n(b_ras_n), .cas_n(b_cas_n), .we_n(b_we_n), .ba(b_ba),
    .a(b_addr), .dqm(b_dqm), .dq(b_dq), .fpga_dq_oe(b_oe)
  );

  // modulator and trigger
  trigger_source trigger (.trigger(encoder_trigger));

  modulator_rx modulator (
    .clock_p(mod_clk_p),
    .clock_n(1'b0),
    .data_p(mod_data_p),
    .data_n(4'b0),
    .frame_p(mod_frame_p),
    .frame_n(1'b0),
    .shutter(mod_shutter),
    .marker(encoder_trigger),
    .ready(mod_ready)
  );

  // shutter edges
  realtime shutter_rises [$];
  realtime shutter_falls [$];

  always @(posedge mod_shutter) shutter_rises.push_back($realtime);
  always @(negedge mod_shutter) shutter_falls.push_back($realtime);

  // The host driver asks whether a frame was cut by a tx reset. The smoke
  // run resets no domain after start-up, so it sees the tx reset low and no
  // fall; the netlist has no named domain reset nets to watch.
  localparam int DOMAIN_TX = 1;
  wire [4:0] domain_reset = '0;
  realtime reset_fall [5] = '{-1.0, -1.0, -1.0, -1.0, -1.0};

  `include "host_driver.svh"

  class netlist_runner extends host_driver;

    logic [31:0] stripe_number;
    int stripe_lines;
    logic [31:0] seq_start [2];
    int lines;
    string bitmap;

    // case parameters and files
    task automatic load_parameters();
      stripe_number = 32'(parameter_value("stripe_number"));
      stripe_lines = int'(parameter_value("stripe_lines"));
      seq_start[0] = 32'(parameter_value("seq_start_a"));
      seq_start[1] = 32'(parameter_value("seq_start_b"));
      lines = int'(parameter_value("lines"));
      if (!$value$plusargs("bitmap=%s", bitmap)) abort("no +bitmap= given");
      load_case();
    endtask

    // Counters after a clean stripe
    task automatic check_clean_links(input int frames_a, input int frames_b);
      longint expected [LINK_WORDS];
      for (int link = 0; link < 2; link++) begin
        no_check(expected);
        expected[LINK_RESUME] = seq_start[link] + (link == 0 ? frames_a : frames_b);
        expected[LINK_EXPECT] = expected[LINK_RESUME];
        expected[LINK_ACCEPTED] = link == 0 ? frames_a : frames_b;
        for (int index = LINK_DROP_FCS; index <= LINK_STRIPE_LOST; index++)
          if (index != LINK_DROP_UNQUAL) expected[index] = 0;
        check_link(link, expected);
      end
    endtask

    // Release netlist, whose timers run at full length: initialization only
    task automatic run_startup(input real startup_us);
      step = "start-up";
      note($sformatf("full-length timers, watching the first %0.1f us", startup_us));
      #(startup_us * 1000.0);
      check(eth0_reset_n === 1'b0 && eth1_reset_n === 1'b0,
            $sformatf("PHY resets %b%b, both must still be low", eth1_reset_n, eth0_reset_n));
      check(mod_shutter === 1'b0, "shutter not low");
      check(sdram_a.init_state == 2 && sdram_b.init_state == 2,
            $sformatf("SDRAM initialization stages %0d and %0d, both must be complete (2)", sdram_a.init_state,
                      sdram_b.init_state));
      check(sdram_a.refreshes > 2 && sdram_b.refreshes > 2,
            $sformatf("%0d and %0d refreshes, periodic refresh must follow the initialization", sdram_a.refreshes,
                      sdram_b.refreshes));
      note($sformatf("SDRAM initialized, %0d and %0d refreshes, PHY resets low, shutter low", sdram_a.refreshes,
                     sdram_b.refreshes));
      finish_case();
    endtask

    // bring-up, fit, one short stripe against the model's bitmap
    task automatic run();
      bytes_t short_a [$];
      bytes_t short_b [$];
      words_t data;
      int buffer;
      int status;
      int first;
      int rises;
      logic [31:0] value;

      real startup_us;
      if ($value$plusargs("startup_us=%f", startup_us)) begin
        run_startup(startup_us);
        return;
      end
      load_parameters();
      note("cache ring checker not bound, the netlist has no warp_lane module");
      bring_up();
      configure_and_fit();

      // open a stripe cut to its first lines
      step = "open";
      short_a = stripe_a;
      short_b = stripe_b;
      cut_stripe(short_a, lines);
      cut_stripe(short_b, lines);
      data = new [2];
      data[0] = stripe_number;
      data[1] = lines;
      write_registers(REG_STRIPE_NUMBER, data, status);
      check(status == STATUS_DONE, $sformatf("STRIPE_NUMBER write answered status %0d", status));
      command(CMD_OPEN, status);
      check(status == STATUS_DONE, $sformatf("OPEN answered status %0d", status));
      note($sformatf("stripe %0d opened with %0d lines, %0d + %0d frames", stripe_number, lines, short_a.size(),
                     short_b.size()));

      // receive and check SDRAM
      step = "receive";
      send_frames(0, short_a, 0, short_a.size() - 1);
      send_frames(1, short_b, 0, short_b.size() - 1);
      wait_sent(4.0 * 12300.0 * (short_a.size() + 10));
      wait_stripe(stripe_number, ST_COMPLETE, 2.0e6, buffer);
      check_clean_links(short_a.size(), short_b.size());
      check_buffer(0, buffer, lines);
      check_buffer(1, buffer, lines);

      // expose against the model's bitmap of the short stripe
      modulator.load_expected(bitmap);
      check(modulator.expected_lines.size() == lines,
            $sformatf("%s holds %0d lines, expected %0d", bitmap, modulator.expected_lines.size(), lines));
      first = modulator.lines;
      rises = shutter_rises.size();
      arm_stripe(stripe_number, buffer);
      expose(lines, first, 1000.0, 1000.0 + CORE_PERIOD);
      check(modulator.mismatched_lines == 0,
            $sformatf("%0d of %0d lines differ from the model, last at line %0d column %0d (%0d pixels)",
                      modulator.mismatched_lines, lines, modulator.last_mismatch_line - first,
                      modulator.last_mismatch_column, modulator.last_mismatch_count));
      note($sformatf("%0d lines exposed, %0d differ from the model", modulator.lines - first,
                     modulator.mismatched_lines));
      check_shutter(first, lines, rises);
      read_register(REG_EXPOSE_LINE, value);
      check(value == lines, $sformatf("EXPOSE_LINE %0d after the stripe, expected %0d", value, lines));
      finish_case();
    endtask

  endclass

  netlist_runner bench;

  // run the case
  initial begin
    realtime limit;
    bench = new;
    void'($value$plusargs("case_dir=%s", case_dir));
    limit = 50.0e6;
    if ($value$plusargs("limit_us=%f", limit)) limit = limit * 1000.0;
    $display("[%0.3f us] %s: start, case folder '%s', limit %0.1f us", $realtime / 1000.0, case_name, case_dir,
             limit / 1000.0);
    fork
      bench.collect(0);
      bench.collect(1);
      bench.run();
      begin
        #(limit);
        bench.fail($sformatf("simulation limit of %0.1f us reached during '%s'", limit / 1000.0, step));
        bench.finish_case();
      end
    join_none
  end

  // wall-clock progress
  initial forever begin
    #100000;
    $display("[%0.3f us] %s: progress, step '%s'", $realtime / 1000.0, case_name, step);
    $fflush();
  end

endmodule

`default_nettype wire
