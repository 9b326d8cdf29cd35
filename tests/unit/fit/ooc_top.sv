// Fitter and store out-of-context tops

`default_nettype none

// Give the fitter its reset from a registered copy, as in the top level, so
// that the reset net is timed. With RESET_CLOCK set the copy runs on a clock
// of its own, and nextpnr then reports the worst path from the reset apart.
module fit_unit_ooc #(
  parameter int GRID_MAX = 20,
  parameter bit RESET_CLOCK = 1'b0,
  localparam int STORE_BITS = $clog2(GRID_MAX * GRID_MAX) + 1
) (
  input  wire logic                  clk,
  input  wire logic                  reset_clk,
  input  wire logic                  arst,

  input  wire logic                  reg_req,
  input  wire logic                  reg_we,
  input  wire logic [15:0]           reg_addr,
  input  wire logic [31:0]           reg_wdata,
  output logic                       reg_ack,
  output logic [31:0]                reg_rdata,
  output logic [1:0]                 reg_status,

  input  wire logic [4:0]            nx,
  input  wire logic [4:0]            ny,
  input  wire logic [19:0]           origin_x,
  input  wire logic [19:0]           origin_y,
  input  wire logic [14:0]           pitch_x,
  input  wire logic [14:0]           pitch_y,
  input  wire logic [2:0]            seam_log2,
  input  wire logic [31:0]           margin_x,
  input  wire logic [31:0]           margin_y,
  input  wire logic [10:0]           fid_min,
  input  wire logic [15:0]           resid_limit,
  input  wire logic [10:0]           fid_count,

  input  wire logic                  fit_start,
  input  wire logic                  fit_clear,
  output logic                       fit_busy,
  output logic                       fit_done,
  output logic [1:0]                 fit_status,
  output logic [2:0]                 fit_reason,
  output logic [4:0]                 fit_column,
  output logic [4:0]                 fit_row,
  output logic [31:0]                fit_detail,
  output logic [31:0]                fit_cycles,

  output logic                       store_we,
  output logic [STORE_BITS-1:0]      store_addr,
  output logic [79:0]                store_wdata,
  input  wire logic [79:0]           store_rdata
);

  logic rst;

  reset_copy reset (.clk(RESET_CLOCK ? reset_clk : clk), .arst(arst), .rst(rst));

  fit_unit #(.GRID_MAX(GRID_MAX)) fit (.*);

endmodule

// Register every store port on its own clock, so that the block RAM paths
// start and end at flip-flops.
module coef_store_ooc #(
  parameter int GRID_MAX = 20,
  localparam int STORE_BITS = $clog2(GRID_MAX * GRID_MAX) + 1
) (
  input  wire logic                  ctrl_clk,
  input  wire logic                  ctrl_we,
  input  wire logic [STORE_BITS-1:0] ctrl_addr,
  input  wire logic [79:0]           ctrl_wdata,
  output logic [79:0]                ctrl_rdata,

  input  wire logic                  core_clk,
  input  wire logic [STORE_BITS-1:0] core_addr,
  output logic [79:0]                core_rdata
);

  logic                  ctrl_we_q;
  logic [STORE_BITS-1:0] ctrl_addr_q, core_addr_q;
  logic [79:0]           ctrl_wdata_q, ctrl_rdata_d, core_rdata_d;

  always_ff @(posedge ctrl_clk) begin
    ctrl_we_q    <= ctrl_we;
    ctrl_addr_q  <= ctrl_addr;
    ctrl_wdata_q <= ctrl_wdata;
    ctrl_rdata   <= ctrl_rdata_d;
  end

  always_ff @(posedge core_clk) begin
    core_addr_q <= core_addr;
    core_rdata  <= core_rdata_d;
  end

  coef_store #(.GRID_MAX(GRID_MAX)) store (
    .ctrl_clk   (ctrl_clk),
    .ctrl_we    (ctrl_we_q),
    .ctrl_addr  (ctrl_addr_q),
    .ctrl_wdata (ctrl_wdata_q),
    .ctrl_rdata (ctrl_rdata_d),
    .core_clk   (core_clk),
    .core_addr  (core_addr_q),
    .core_rdata (core_rdata_d)
  );

endmodule

`default_nettype wire
