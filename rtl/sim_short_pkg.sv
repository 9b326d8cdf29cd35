// Shortened board timers

`default_nettype none

// ldi_top takes these in place of its full-length timers when SIM_SHORT is
// set, and the testbenches derive their board model waits from them.
package sim_short_pkg;

  // ctrl clock cycles
  localparam int PHY_RESET_CYCLES  = 600;
  localparam int PHY_SETTLE_CYCLES = 600;
  localparam int PHY_POLL_CYCLES   = 3_000;
  localparam int GEARBOX_SETTLE    = 64;
  localparam int RX_RETURN_CYCLES  = 20_000;

  // core clock cycles
  localparam int SDRAM_INIT_WAIT   = 2_400;

  // supervisor outage limit
  localparam int LONG_OUTAGE_US    = 300;

endpackage

`default_nettype wire
