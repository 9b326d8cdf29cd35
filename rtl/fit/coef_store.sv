// Zone coefficient store

`default_nettype none

module coef_store #(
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

  // Word 2z + a holds zone z = j*GRID_MAX + i, axis a, as {c2, c1, c0}.
  // The two ports run on unrelated clocks with no collision logic. A core
  // read of a word that ctrl writes in the same window returns undefined
  // data, so the core side must not use the store while a fit runs.
  logic [79:0] words [2 ** STORE_BITS];

  always_ff @(posedge ctrl_clk) begin
    if (ctrl_we)
      words[ctrl_addr] <= ctrl_wdata;
    ctrl_rdata <= words[ctrl_addr];
  end

  always_ff @(posedge core_clk)
    core_rdata <= words[core_addr];

endmodule

`default_nettype wire
