// Top-level testbench

`timescale 1ns/1ps
`default_nettype none

// SDRAM board trace, transport delay each way
module sdram_trace #(
  parameter real DELAY = 2.0
) (
  input wire [1:0] fpga_clk,
  input wire fpga_cke,
  input wire fpga_cs_n,
  input wire fpga_ras_n,
  input wire fpga_cas_n,
  input wire fpga_we_n,
  input wire [1:0] fpga_ba,
  input wire [12:0] fpga_addr,
  input wire [3:0] fpga_dqm,
  inout wire [31:0] fpga_dq,
  input wire [31:0] fpga_oe,
  output logic clk,
  output logic cke,
  output logic cs_n,
  output logic ras_n,
  output logic cas_n,
  output logic we_n,
  output logic [1:0] ba,
  output logic [12:0] addr,
  output logic [3:0] dqm,
  inout wire [31:0] dq,
  output logic [3:0] dq_oe,
  input wire [3:0] model_oe,
  input wire [31:0] model_value
);

  logic [31:0] to_model = '0;
  logic [31:0] to_model_enable = '0;
  logic [31:0] to_fpga = '0;
  logic [31:0] to_fpga_enable = '0;

  initial begin
    clk = 0;
    cke = 0;
    cs_n = 1;
    ras_n = 1;
    cas_n = 1;
    we_n = 1;
    ba = 0;
    addr = 0;
    dqm = 4'hF;
    dq_oe = 0;
  end

  always @(fpga_clk[0]) clk <= #(DELAY) fpga_clk[0];
  always @(fpga_cke, fpga_cs_n, fpga_ras_n, fpga_cas_n, fpga_we_n, fpga_ba, fpga_addr, fpga_dqm) begin
    cke <= #(DELAY) fpga_cke;
    cs_n <= #(DELAY) fpga_cs_n;
    ras_n <= #(DELAY) fpga_ras_n;
    cas_n <= #(DELAY) fpga_cas_n;
    we_n <= #(DELAY) fpga_we_n;
    ba <= #(DELAY) fpga_ba;
    addr <= #(DELAY) fpga_addr;
    dqm <= #(DELAY) fpga_dqm;
  end

  // carry each side's own drive across, never the other side's
  always @(fpga_dq, fpga_oe) begin
    to_model <= #(DELAY) fpga_dq;
    to_model_enable <= #(DELAY) fpga_oe;
  end

  always @(model_value, model_oe) begin
    to_fpga <= #(DELAY) model_value;
    to_fpga_enable <= #(DELAY) {{8{model_oe[3]}}, {8{model_oe[2]}}, {8{model_oe[1]}}, {8{model_oe[0]}}};
  end

  for (genvar index = 0; index < 32; index++) begin : g_bit
    assign dq[index] = to_model_enable[index] ? to_model[index] : 1'bz;
    assign fpga_dq[index] = to_fpga_enable[index] ? to_fpga[index] : 1'bz;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign dq_oe[lane] = |to_model_enable[8 * lane +: 8];
  end

  // both clock pins must match
  int clock_mismatches = 0;

  always @(fpga_clk) begin
    #0.01;
    if (fpga_clk[0] !== fpga_clk[1]) clock_mismatches++;
  end

endmodule

module tb_top;

  import host_pkg::*;

  localparam real CORE_PERIOD = 1000.0 / 120.0;
  localparam real OSCILLATOR_HALF = 20.0;

  // shortened waits of ldi_top in ns
  localparam real SDRAM_POWERUP = sim_short_pkg::SDRAM_INIT_WAIT * 1000.0 / 120.0;
  localparam real PHY_RESET_HOLD_NS = sim_short_pkg::PHY_RESET_CYCLES * 1000.0 / 60.0;

  // hierarchy that the hooks and cases reach into
  `define SDRAM_A dut.u_sdram_a
  `define SDRAM_B dut.u_sdram_b
  `define TOP_CLOCKS dut.u_clocks
  `define PHY_RESET_HOLD PHY_RESET_HOLD_NS

  // run state
  string case_name = "";
  string case_dir = "";
  string step = "start";
  int failures = 0;
  int checks = 0;
  bit case_done = 0;

  // oscillator
  logic oscillator = 0;
  bit oscillator_on = 1;

  initial forever begin
    #(OSCILLATOR_HALF);
    oscillator = oscillator_on ? !oscillator : 1'b0;
  end

  // A reference given +ref_clk_<name>_ppm runs from an oscillator of its own
  // at that offset. Its edge times are accumulated in real numbers, so an
  // offset far below the 1 ps time step still shows in the mean period.
  real reference_ppm [3] = '{0.0, 0.0, 0.0};
  bit reference_own [3] = '{0, 0, 0};
  logic reference_clock [3] = '{0, 0, 0};

  function automatic string reference_name(input int index);
    return index == 0 ? "ref_clk_core" : index == 1 ? "ref_clk_eth" : "ref_clk_ctrl";
  endfunction

  for (genvar index = 0; index < 3; index++) begin : g_reference
    initial begin
      real ppm;
      real half;
      realtime next_edge;
      if ($value$plusargs({reference_name(index), "_ppm=%f"}, ppm)) begin
        reference_ppm[index] = ppm;
        reference_own[index] = 1;
        half = OSCILLATOR_HALF / (1.0 + ppm * 1.0e-6);
        $display("[%0.3f us] %s: own oscillator at %0.3f ppm, half period %0.6f ns", $realtime / 1000.0,
                 reference_name(index), ppm, half);
        next_edge = 0.0;
        forever begin
          next_edge += half;
          #(next_edge - $realtime);
          reference_clock[index] = oscillator_on ? !reference_clock[index] : 1'b0;
        end
      end
    end
  end

  wire ref_clk_core = reference_own[0] ? reference_clock[0] : oscillator;
  wire ref_clk_eth = reference_own[1] ? reference_clock[1] : oscillator;
  wire ref_clk_ctrl = reference_own[2] ? reference_clock[2] : oscillator;

  // pins
  wire [3:0] mod_data_p;
  wire mod_frame_p;
  wire mod_clk_p;
  wire mod_shutter;
  wire mod_ready;
  wire phy0_rxc;
  wire phy1_rxc;
  wire eth0_rx_ctl;
  wire eth1_rx_ctl;
  wire [3:0] eth0_rxd;
  wire [3:0] eth1_rxd;
  wire eth0_txc;
  wire eth1_txc;
  wire eth0_tx_ctl;
  wire eth1_tx_ctl;
  wire [3:0] eth0_txd;
  wire [3:0] eth1_txd;
  wire eth0_reset_n;
  wire eth1_reset_n;
  wire eth_mdc;
  wire eth_mdio;
  wire [1:0] sdram_a_clk;
  wire [1:0] sdram_b_clk;
  wire sdram_a_cke, sdram_a_cs_n, sdram_a_ras_n, sdram_a_cas_n, sdram_a_we_n;
  wire sdram_b_cke, sdram_b_cs_n, sdram_b_ras_n, sdram_b_cas_n, sdram_b_we_n;
  wire [1:0] sdram_a_ba;
  wire [1:0] sdram_b_ba;
  wire [12:0] sdram_a_addr;
  wire [12:0] sdram_b_addr;
  wire [31:0] sdram_a_dq;
  wire [31:0] sdram_b_dq;
  wire [3:0] sdram_a_dqm;
  wire [3:0] sdram_b_dqm;
  wire encoder_trigger;
  wire [3:0] led;

  pullup (eth_mdio);

  // Gate each RXC on its low phase only, so a stopped clock leaves no runt pulse.
  bit [1:0] rxc_enable = 2'b11;
  bit [1:0] rxc_gate = 2'b11;

  always @(negedge phy0_rxc or negedge rxc_enable[0]) rxc_gate[0] <= rxc_enable[0];
  always @(negedge phy1_rxc or negedge rxc_enable[1]) rxc_gate[1] <= rxc_enable[1];

  wire eth0_rxc = phy0_rxc & rxc_gate[0];
  wire eth1_rxc = phy1_rxc & rxc_gate[1];

  ldi_top #(.SIM_SHORT(1)) dut (
    .ref_clk_core(ref_clk_core),
    .ref_clk_eth(ref_clk_eth),
    .ref_clk_ctrl(ref_clk_ctrl),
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
    .reset_n(eth0_reset_n),
    .rxc(phy0_rxc),
    .rx_ctl(eth0_rx_ctl),
    .rxd(eth0_rxd),
    .txc(eth0_txc),
    .tx_ctl(eth0_tx_ctl),
    .txd(eth0_txd),
    .mdc(eth_mdc),
    .mdio(eth_mdio)
  );

  rgmii_phy_model #(.NAME("phy_b"), .PHY_ADDRESS(2)) phy_b (
    .reset_n(eth1_reset_n),
    .rxc(phy1_rxc),
    .rx_ctl(eth1_rx_ctl),
    .rxd(eth1_rxd),
    .txc(eth1_txc),
    .tx_ctl(eth1_tx_ctl),
    .txd(eth1_txd),
    .mdc(eth_mdc),
    .mdio(eth_mdio)
  );

  // SDRAM output enables, taken from the tristate registers of the channel
  wire [31:0] sdram_a_fpga_oe;
  wire [31:0] sdram_b_fpga_oe;

  for (genvar index = 0; index < 32; index++) begin : g_oe
    assign sdram_a_fpga_oe[index] = !`SDRAM_A.io.g_dq[index].dq_t;
    assign sdram_b_fpga_oe[index] = !`SDRAM_B.io.g_dq[index].dq_t;
  end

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

  sdram_model #(.NAME("sdram_a"), .T_POWERUP(SDRAM_POWERUP)) sdram_a (
    .clk(a_clk), .cke(a_cke), .cs_n(a_cs_n), .ras_n(a_ras_n), .cas_n(a_cas_n), .we_n(a_we_n), .ba(a_ba),
    .a(a_addr), .dqm(a_dqm), .dq(a_dq), .fpga_dq_oe(a_oe)
  );

  sdram_model #(.NAME("sdram_b"), .T_POWERUP(SDRAM_POWERUP)) sdram_b (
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

  // shutter edges and core edges for the latency check
  realtime shutter_rises [$];
  realtime shutter_falls [$];
  realtime trigger_edges [$];
  realtime sampling_edges [$];
  bit trigger_waiting = 0;

  always @(posedge mod_shutter) shutter_rises.push_back($realtime);
  always @(negedge mod_shutter) shutter_falls.push_back($realtime);

  always @(posedge encoder_trigger) begin
    trigger_edges.push_back($realtime);
    trigger_waiting = 1;
  end

  always @(posedge dut.clk_core)
    if (trigger_waiting && encoder_trigger) begin
      sampling_edges.push_back($realtime);
      trigger_waiting = 0;
    end

  // Hold channel A's fill handshake for stall_cycles core cycles once the request of stall_line is due.
  // The force goes on just after the edge that accepts the line before, so the held line is never taken early.
  int stall_line = -1;
  int stall_cycles = 0;
  int stall_left = 0;
  bit stall_holding = 0;
  realtime stall_begin = 0.0;
  realtime stall_release = 0.0;

  always @(posedge dut.clk_core) begin
    #0.1;
    if (stall_line >= 0 && !stall_holding && `SDRAM_A.fill_line == 18'(stall_line)) begin
      force `SDRAM_A.fill_ready = 1'b0;
      stall_holding = 1;
      stall_left = stall_cycles;
    end else if (stall_holding && `SDRAM_A.fill_req) begin
      if (stall_left == stall_cycles) stall_begin = $realtime;
      stall_left--;
      if (stall_left == 0) begin
        release `SDRAM_A.fill_ready;
        stall_holding = 0;
        stall_line = -1;
        stall_release = $realtime;
      end
    end
  end

  // Pulse channel A's test start in the first core cycle after its reset, once a case asks for it.
  // The force goes on just after the edge that releases the reset, so the next edge is the first one out of reset.
  bit start_after_reset = 0;
  realtime start_after_reset_time = -1.0;

  always @(negedge `SDRAM_A.rst) begin
    if (start_after_reset) begin
      #0.1;
      force `SDRAM_A.test_start = 1'b1;
      @(posedge dut.clk_core);
      start_after_reset_time = $realtime;
      #0.1;
      release `SDRAM_A.test_start;
      start_after_reset = 0;
    end
  end

  // Hold a receive delay controller busy, once a case asks for it
  bit [1:0] hold_delay_busy = '0;

  always @(hold_delay_busy[0])
    if (hold_delay_busy[0]) force dut.u_bringup.delays[0].delay.busy = 1'b1;
    else release dut.u_bringup.delays[0].delay.busy;

  always @(hold_delay_busy[1])
    if (hold_delay_busy[1]) force dut.u_bringup.delays[1].delay.busy = 1'b1;
    else release dut.u_bringup.delays[1].delay.busy;

  // receive delay cells of both ports, taps and control violations
  wire [31:0] delay_taps [2][5];
  wire [31:0] delay_violations [2][5];

  for (genvar port = 0; port < 2; port++) begin : g_delay
    for (genvar pin = 0; pin < 5; pin++) begin : g_pin
      assign delay_taps[port][pin] = dut.u_eth[port].port.pins_in.pin[pin].delay.taps;
      assign delay_violations[port][pin] = dut.u_eth[port].port.pins_in.pin[pin].delay.violations;
    end
  end

  // count cycles in which a read and a write are both due at an SDRAM controller
  longint heads_met [2] = '{0, 0};
  longint writes_before_reads [2] = '{0, 0};

  always @(posedge dut.clk_core) begin
    if (`SDRAM_A.core.ctrl.rd_valid && `SDRAM_A.core.ctrl.wr_valid) begin
      heads_met[0]++;
      if (`SDRAM_A.core.ctrl.issue_write) writes_before_reads[0]++;
    end
    if (`SDRAM_B.core.ctrl.rd_valid && `SDRAM_B.core.ctrl.wr_valid) begin
      heads_met[1]++;
      if (`SDRAM_B.core.ctrl.issue_write) writes_before_reads[1]++;
    end
  end

  // domain resets at the supervisor: core, tx, ctrl, rx0, rx1
  localparam int DOMAIN_CORE = 0;
  localparam int DOMAIN_TX = 1;
  localparam int DOMAIN_CTRL = 2;
  localparam int DOMAIN_RX = 3;

  wire [4:0] domain_reset = {dut.rx_rst[1], dut.rx_rst[0], dut.ctrl_rst, dut.tx_rst, dut.core_rst};
  realtime reset_rise [5] = '{-1.0, -1.0, -1.0, -1.0, -1.0};
  realtime reset_fall [5] = '{-1.0, -1.0, -1.0, -1.0, -1.0};
  int reset_pulses [5] = '{0, 0, 0, 0, 0};

  for (genvar index = 0; index < 5; index++) begin : g_domain
    always @(posedge domain_reset[index]) begin
      reset_rise[index] = $realtime;
      reset_pulses[index]++;
    end
    always @(negedge domain_reset[index]) reset_fall[index] = $realtime;
  end

  // Count chip selects low while the core is held in reset, once a case asks for it.
  bit watch_selects = 0;
  int selects_in_reset = 0;
  realtime select_in_reset_time = -1.0;

  always @(sdram_a_cs_n or sdram_b_cs_n or dut.core_rst) begin
    #0.5;
    if (watch_selects && dut.core_rst === 1'b1 && (sdram_a_cs_n !== 1'b1 || sdram_b_cs_n !== 1'b1)) begin
      selects_in_reset++;
      select_in_reset_time = $realtime;
    end
  end

  // Reach lane 0's ring monitor, because a bind that finds no warp_lane is silently dropped.
  wire ring_monitor_bound = dut.u_lane[0].lane_unit.ring_monitor.clk;

  // frame starts at the transmit pins
  realtime tx_starts [2][$];

  always @(posedge eth0_tx_ctl) tx_starts[0].push_back($realtime);
  always @(posedge eth1_tx_ctl) tx_starts[1].push_back($realtime);

  // Driver and cases are class methods, because Verilator would inline tasks at every call.
  `include "host_driver.svh"
  `include "cases.svh"

  case_runner bench;

  // run one case
  initial begin
    realtime limit;
    bench = new;
    if (!$value$plusargs("case=%s", case_name)) begin
      $display("FAIL no +case= given");
      $finish;
    end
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

endmodule

`default_nettype wire
