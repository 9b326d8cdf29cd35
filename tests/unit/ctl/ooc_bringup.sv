// Bring-up registers out-of-context top

`default_nettype none

// Give each reset from a registered copy, as the top level does, so that the
// reset nets are timed.
module bringup_regs_ooc (
  input  wire logic              clk,
  input  wire logic              arst,

  input  wire logic              reg_req,
  input  wire logic              reg_we,
  input  wire logic [15:0]       reg_addr,
  input  wire logic [31:0]       reg_wdata,
  output logic                   reg_ack,
  output logic      [31:0]       reg_rdata,
  output logic      [1:0]        reg_status,

  input  wire logic              core_running,
  input  wire logic [1:0]        test_start_command,
  input  wire logic              pattern_start_command,
  input  wire logic              pattern_stop_command,
  output logic      [1:0]        test_running,
  output logic                   pattern_running,

  output logic      [1:0]        delay_loadn,
  output logic      [1:0]        delay_move,
  output logic      [1:0]        delay_direction,
  input  wire logic [1:0]        delay_cflag,
  input  wire logic [1:0]        frame_passed,
  input  wire logic [1:0]        frame_failed,

  input  wire logic              core_clk,
  input  wire logic              core_arst,
  output logic      [1:0]        channel_start,
  input  wire logic [1:0]        channel_running,
  input  wire logic [1:0][1:0]   channel_result,
  input  wire logic [1:0][1:0]   channel_phase,
  input  wire logic [1:0][24:0]  channel_address,
  input  wire logic [1:0][31:0]  channel_expected,
  input  wire logic [1:0][31:0]  channel_read,

  output logic                   pattern_on,
  output logic      [1:0]        pattern_select,
  input  wire logic              pattern_active
);

  logic       rst, mod_rst;
  logic [1:0] channel_rst;

  reset_copy ctrl_reset (.clk(clk), .arst(arst), .rst(rst));
  reset_copy channel_a_reset (.clk(core_clk), .arst(core_arst), .rst(channel_rst[0]));
  reset_copy channel_b_reset (.clk(core_clk), .arst(core_arst), .rst(channel_rst[1]));
  reset_copy mod_reset (.clk(core_clk), .arst(core_arst), .rst(mod_rst));

  bringup_regs bringup (.*);

endmodule

`default_nettype wire
