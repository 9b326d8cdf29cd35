// SDRAM channel pin check

`default_nettype none

// The channel with its SDRAM pins placed and every other port reached through a scan chain,
// so that the IOLOGIC packing and the in-context timing can be checked without the rest of the design.
module sdram_io_top (
  input  wire logic        clk,
  input  wire logic        reset_pin,
  input  wire logic        scan_in,
  output logic             scan_out,

  output wire logic [1:0]  sd_clk,
  output wire logic        sd_cke,
  output wire logic        sd_cs_n,
  output wire logic        sd_ras_n,
  output wire logic        sd_cas_n,
  output wire logic        sd_we_n,
  output wire logic [1:0]  sd_ba,
  output wire logic [12:0] sd_addr,
  output wire logic [3:0]  sd_dqm,
  inout  wire logic [31:0] sd_dq
);

  // reset asserted at once, released on the clock
  logic [1:0] reset_sync;
  always_ff @(posedge clk or posedge reset_pin)
    if (reset_pin) reset_sync <= '1;
    else           reset_sync <= {reset_sync[0], 1'b0};
  wire logic rst = reset_sync[1];

  logic [56:0] chain;
  always_ff @(posedge clk)
    chain <= {chain[55:0], scan_in};

  logic        ready, fs_ready, commit_valid, commit_last, fill_ready;
  logic        bc_valid, bc_line_done, stat_refresh;
  logic [31:0] commit_seq, bc_data;
  logic [7:0]  bc_ring;
  logic [6:0]  bc_word;

  sdram_chan chan (
    .clk, .rst, .keep_content(chain[56]), .ready,
    .fs_valid(chain[0]), .fs_ready, .fs_data(chain[32:1]), .fs_first(chain[33]), .fs_last(chain[34]),
    .wr_buffer(chain[35]), .commit_valid, .commit_seq, .commit_last,
    .fill_req(chain[36]), .fill_ready, .fill_line(chain[54:37]), .fill_buffer(chain[55]),
    .bc_valid, .bc_ring, .bc_word, .bc_data, .bc_line_done,
    .sd_clk, .sd_cke, .sd_cs_n, .sd_ras_n, .sd_cas_n, .sd_we_n, .sd_ba, .sd_addr, .sd_dqm, .sd_dq,
    .stat_refresh
  );

  always_ff @(posedge clk)
    scan_out <= ^{ready, fs_ready, commit_valid, commit_seq, commit_last, fill_ready,
                  bc_valid, bc_ring, bc_word, bc_data, bc_line_done, stat_refresh};

endmodule

`default_nettype wire
