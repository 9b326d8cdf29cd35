// Clock and reset supervisor

`default_nettype none

module supervisor #(
  parameter int US_CYCLES        = 60,
  parameter int ROW_OUTAGE_US    = 100,
  parameter int LONG_OUTAGE_US   = 30_000,
  parameter int SETTLE_CYCLES    = 600,
  parameter int KEEP_AFTER_US    = 1_000,
  parameter int CORE_IDLE_LIMIT  = 16,
  parameter int RXC_IDLE_LIMIT   = 64
) (
  input  wire logic        clk,
  input  wire logic        core_clk,
  input  wire logic        tx_clk,
  input  wire logic [1:0]  rx_clk,

  // raw PLL locks and the gearbox sequencer
  input  wire logic        core_locked,
  input  wire logic        eth_locked,
  input  wire logic        ctrl_locked,
  input  wire logic        gearbox_ready,

  // domain resets
  output logic             ctrl_rst,
  output logic             core_rst,
  output logic             tx_rst,
  output logic      [1:0]  rx_rst,

  // core domain
  output logic             keep_content,

  // to and from the control unit
  output logic             core_running,
  output logic      [1:0]  rxc_present,
  output logic             row_outage,
  output logic             long_outage,
  output logic      [31:0] outage_time,
  input  wire logic        force_shutter_low,
  output logic             shutter_enable,
  output logic      [5:0]  failure,
  input  wire logic        failure_clear,
  input  wire logic [5:0]  failure_clear_mask,
  input  wire logic        set_underrun,
  input  wire logic        set_modulator
);

  localparam int US_BITS     = $clog2(US_CYCLES + 1);
  localparam int SETTLE_BITS = $clog2(SETTLE_CYCLES + 1);
  localparam int CORE_BITS   = $clog2(CORE_IDLE_LIMIT + 1);
  localparam int RXC_BITS    = $clog2(RXC_IDLE_LIMIT + 1);
  localparam int KEEP_BITS   = $clog2(KEEP_AFTER_US + 1);

  localparam logic [CORE_BITS-1:0] CORE_LIMIT = CORE_BITS'(CORE_IDLE_LIMIT);
  localparam logic [RXC_BITS-1:0]  RXC_LIMIT  = RXC_BITS'(RXC_IDLE_LIMIT);

  // ctrl and tx resets
  cdc_reset ctrl_reset (
    .clk  (clk),
    .arst (!ctrl_locked),
    .rst  (ctrl_rst)
  );

  cdc_reset tx_reset (
    .clk  (tx_clk),
    .arst (!eth_locked || ctrl_rst),
    .rst  (tx_rst)
  );

  // synchronize locks
  logic core_lock_sync, eth_lock_sync, gearbox_sync;

  cdc_sync core_lock_synchronizer (
    .clk (clk),
    .rst (ctrl_rst),
    .d   (core_locked),
    .q   (core_lock_sync)
  );

  cdc_sync eth_lock_synchronizer (
    .clk (clk),
    .rst (ctrl_rst),
    .d   (eth_locked),
    .q   (eth_lock_sync)
  );

  cdc_sync gearbox_synchronizer (
    .clk (clk),
    .rst (ctrl_rst),
    .d   (gearbox_ready),
    .q   (gearbox_sync)
  );

  // Activity counters run without a reset, so the monitor sees a running
  // clock even while its domain is held in reset.
  logic [3:0] core_activity;

  initial core_activity = '0;
  always_ff @(posedge core_clk) core_activity <= core_activity + 1'b1;

  // core clock monitor
  logic core_toggle, core_toggle_seen;
  logic [CORE_BITS-1:0] core_idle;
  logic core_expected, core_stopped, core_stopped_seen;

  cdc_sync core_activity_synchronizer (
    .clk (clk),
    .rst (ctrl_rst),
    .d   (core_activity[3]),
    .q   (core_toggle)
  );

  assign core_expected = core_lock_sync && gearbox_sync;
  assign core_stopped  = core_expected && core_idle == CORE_LIMIT;

  always_ff @(posedge clk or posedge ctrl_rst)
    if (ctrl_rst) begin
      core_toggle_seen  <= 1'b0;
      core_idle         <= '0;
      core_stopped_seen <= 1'b0;
    end else begin
      core_toggle_seen  <= core_toggle;
      core_stopped_seen <= core_stopped;
      if (!core_expected || core_toggle != core_toggle_seen) core_idle <= '0;
      else if (core_idle != CORE_LIMIT) core_idle <= core_idle + 1'b1;
    end

  // receive clock monitors
  for (genvar link = 0; link < 2; link++) begin : rx_monitors
    logic [3:0] activity;
    logic toggle, toggle_seen;
    logic [RXC_BITS-1:0] idle;

    initial activity = '0;
    always_ff @(posedge rx_clk[link]) activity <= activity + 1'b1;

    cdc_sync rx_activity_synchronizer (
      .clk (clk),
      .rst (ctrl_rst),
      .d   (activity[3]),
      .q   (toggle)
    );

    always_ff @(posedge clk or posedge ctrl_rst)
      if (ctrl_rst) begin
        toggle_seen       <= 1'b0;
        idle              <= RXC_LIMIT;
        rxc_present[link] <= 1'b0;
        rx_rst[link]      <= 1'b1;
      end else begin
        toggle_seen <= toggle;
        if (toggle != toggle_seen) idle <= '0;
        else if (idle != RXC_LIMIT) idle <= idle + 1'b1;
        rxc_present[link] <= idle != RXC_LIMIT;
        rx_rst[link]      <= idle == RXC_LIMIT;
      end
  end

  // core reset, held through the settling time after every hold
  logic hold_condition, core_hold;
  logic [SETTLE_BITS-1:0] settle;

  assign hold_condition = !core_lock_sync || !gearbox_sync || core_stopped;

  always_ff @(posedge clk or posedge ctrl_rst)
    if (ctrl_rst) begin
      settle       <= SETTLE_BITS'(SETTLE_CYCLES);
      core_hold    <= 1'b1;
      core_running <= 1'b0;
    end else begin
      if (hold_condition)     settle <= SETTLE_BITS'(SETTLE_CYCLES);
      else if (settle != '0)  settle <= settle - 1'b1;
      core_hold    <= hold_condition || settle != '0;
      core_running <= !(hold_condition || settle != '0);
    end

  // A raw lock loss asserts the core reset without waiting for ctrl.
  cdc_reset core_reset (
    .clk  (core_clk),
    .arst (core_hold || !core_locked),
    .rst  (core_rst)
  );

  // Outage timer. Both limit pulses come while the core is still held in
  // reset, so RESUME has moved back before the links reload EXPECT from it
  // at the restart.
  logic has_run, outage_active, outage_seen;
  logic [US_BITS-1:0] outage_prescale;
  logic row_set, long_set;

  assign outage_active = core_hold && has_run;

  always_ff @(posedge clk or posedge ctrl_rst)
    if (ctrl_rst) begin
      has_run         <= 1'b0;
      outage_seen     <= 1'b0;
      outage_prescale <= '0;
      outage_time     <= '0;
      row_outage      <= 1'b0;
      row_set         <= 1'b0;
      long_outage     <= 1'b0;
      long_set        <= 1'b0;
    end else begin
      row_outage  <= 1'b0;
      long_outage <= 1'b0;
      if (core_running) has_run <= 1'b1;
      outage_seen <= outage_active;

      // start each outage from zero
      if (outage_active && !outage_seen) begin
        outage_prescale <= '0;
        outage_time     <= '0;
        row_set         <= 1'b0;
        long_set        <= 1'b0;
      end else if (outage_active) begin
        outage_prescale <= outage_prescale + 1'b1;
        if (outage_prescale == US_BITS'(US_CYCLES - 1)) begin
          outage_prescale <= '0;
          if (outage_time != '1) outage_time <= outage_time + 1'b1;
          if (outage_time == 32'(ROW_OUTAGE_US) && !row_set) begin
            row_outage <= 1'b1;
            row_set    <= 1'b1;
          end
          if (outage_time == 32'(LONG_OUTAGE_US) && !long_set) begin
            long_outage <= 1'b1;
            long_set    <= 1'b1;
          end
        end
      end
    end

  // Keep the SDRAM content only after the core has run long enough to finish
  // the SDRAM initialization, and never after an outage above the limit.
  logic [KEEP_BITS-1:0] run_us;
  logic [US_BITS-1:0] run_prescale;
  logic keep_ctrl;

  always_ff @(posedge clk or posedge ctrl_rst)
    if (ctrl_rst) begin
      run_us       <= '0;
      run_prescale <= '0;
      keep_ctrl    <= 1'b0;
    end else begin
      if (core_running && !keep_ctrl) begin
        run_prescale <= run_prescale + 1'b1;
        if (run_prescale == US_BITS'(US_CYCLES - 1)) begin
          run_prescale <= '0;
          run_us       <= run_us + 1'b1;
          if (run_us == KEEP_BITS'(KEEP_AFTER_US - 1)) keep_ctrl <= 1'b1;
        end
      end else if (!core_running) begin
        run_prescale <= '0;
        run_us       <= '0;
      end
      if (long_outage) keep_ctrl <= 1'b0;
    end

  // The core samples keep_content in its first cycle after reset, so this
  // synchronizer is left out of the core reset.
  cdc_sync keep_synchronizer (
    .clk (core_clk),
    .rst (1'b0),
    .d   (keep_ctrl),
    .q   (keep_content)
  );

  // shutter enable
  always_ff @(posedge clk or posedge ctrl_rst)
    if (ctrl_rst) shutter_enable <= 1'b0;
    else          shutter_enable <= core_running && !core_stopped && core_lock_sync && !force_shutter_low;

  // Failure latch, outside every reset. synth_ecp5 cannot give a flop with
  // an asynchronous set a zero initial value, so the first ctrl edge after
  // configuration clears the latch instead. A lock bit is armed once its lock
  // has been seen, so the unlocked PLLs at power-up set nothing.
  logic powered, core_seen, eth_seen, ctrl_seen, ctrl_lock_sync;
  logic core_lost, eth_lost, ctrl_lost;
  logic failure_core, failure_stop, failure_eth, failure_outage, failure_underrun, failure_modulator;

  cdc_sync ctrl_lock_synchronizer (
    .clk (clk),
    .rst (1'b0),
    .d   (ctrl_locked),
    .q   (ctrl_lock_sync)
  );

  initial begin
    powered   = 1'b0;
    core_seen = 1'b0;
    eth_seen  = 1'b0;
    ctrl_seen = 1'b0;
  end

  always_ff @(posedge clk) begin
    powered <= 1'b1;
    if (core_lock_sync) core_seen <= 1'b1;
    if (eth_lock_sync)  eth_seen  <= 1'b1;
    if (ctrl_lock_sync) ctrl_seen <= 1'b1;
  end

  assign core_lost = core_seen && !core_locked;
  assign eth_lost  = eth_seen && !eth_locked;
  assign ctrl_lost = ctrl_seen && !ctrl_locked;

  always_ff @(posedge clk or posedge core_lost)
    if (core_lost) failure_core <= 1'b1;
    else if (!powered || (failure_clear && failure_clear_mask[0])) failure_core <= 1'b0;

  // A control PLL loss stops the core clock through the gearbox sequencer.
  always_ff @(posedge clk or posedge ctrl_lost)
    if (ctrl_lost) failure_stop <= 1'b1;
    else if (core_stopped && !core_stopped_seen) failure_stop <= 1'b1;
    else if (!powered || (failure_clear && failure_clear_mask[1])) failure_stop <= 1'b0;

  always_ff @(posedge clk or posedge eth_lost)
    if (eth_lost) failure_eth <= 1'b1;
    else if (!powered || (failure_clear && failure_clear_mask[2])) failure_eth <= 1'b0;

  always_ff @(posedge clk) begin
    if (long_outage) failure_outage <= 1'b1;
    else if (!powered || (failure_clear && failure_clear_mask[3])) failure_outage <= 1'b0;
    if (set_underrun) failure_underrun <= 1'b1;
    else if (!powered || (failure_clear && failure_clear_mask[4])) failure_underrun <= 1'b0;
    if (set_modulator) failure_modulator <= 1'b1;
    else if (!powered || (failure_clear && failure_clear_mask[5])) failure_modulator <= 1'b0;
  end

  assign failure = {failure_modulator, failure_underrun, failure_outage,
                    failure_eth, failure_stop, failure_core};

endmodule

`default_nettype wire
