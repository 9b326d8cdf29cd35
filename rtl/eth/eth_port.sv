// RGMII link port

`default_nettype none

module eth_port
  import eth_pkg::*;
(
  // RGMII pins
  input  wire logic        rgmii_rxc,
  input  wire logic [3:0]  rgmii_rxd,
  input  wire logic        rgmii_rx_ctl,
  output logic             rgmii_txc,
  output logic [3:0]       rgmii_txd,
  output logic             rgmii_tx_ctl,

  // receive delay, ctrl-domain registers in, raw flag out
  input  wire logic        delay_loadn,
  input  wire logic        delay_move,
  input  wire logic        delay_direction,
  output logic             delay_cflag,

  // rx domain reset, released here on RXC
  input  wire logic        rx_rst,

  // tx domain
  input  wire logic        tx_clk,
  input  wire logic        tx90_clk,
  input  wire logic        tx_rst,

  // core domain
  input  wire logic        core_clk,
  input  wire logic        core_rst,
  output logic             fs_valid,
  input  wire logic        fs_ready,
  output logic [31:0]      fs_data,
  output logic             fs_first,
  output logic             fs_last,
  output logic             fs_flush,
  input  wire logic        commit_valid,
  input  wire logic [31:0] commit_seq,

  // ctrl domain
  input  wire logic        ctrl_clk,
  input  wire logic        ctrl_rst,
  input  wire logic        qualified,

  input  wire logic        cfg_valid,
  output logic             cfg_ready,
  input  wire logic [CONFIG_WIDTH-1:0] cfg_data,
  output logic             cfg_in_reset,

  output logic             ev_valid,
  input  wire logic        ev_ready,
  output logic [EVENT_WIDTH-1:0] ev_data,

  output logic             rf_valid,
  input  wire logic        rf_ready,
  output logic [32:0]      rf_data,
  output logic             rf_in_reset,
  output logic             early_valid,
  output logic [111:0]     early_data,

  input  wire logic        tf_valid,
  output logic             tf_ready,
  input  wire logic [32:0] tf_data,
  input  wire logic        tf_commit,
  input  wire logic        tf_discard,
  output logic             tf_cut,
  output logic             tf_in_reset,

  output logic             resume_valid,
  output logic [31:0]      resume_seq
);

  logic       rx_dv, rx_er, tx_en;
  logic [7:0] rx_byte, tx_byte;

  eth_rgmii_rx pins_in (
    .rxc             (rgmii_rxc),
    .rxd             (rgmii_rxd),
    .rx_ctl          (rgmii_rx_ctl),
    .delay_loadn     (delay_loadn),
    .delay_move      (delay_move),
    .delay_direction (delay_direction),
    .delay_cflag     (delay_cflag),
    .rx_dv           (rx_dv),
    .rx_er           (rx_er),
    .rx_byte         (rx_byte)
  );

  eth_link link (
    .rx_clk       (rgmii_rxc),
    .rx_rst       (rx_rst),
    .rx_dv        (rx_dv),
    .rx_er        (rx_er),
    .rx_byte      (rx_byte),
    .tx_clk       (tx_clk),
    .tx_rst       (tx_rst),
    .tx_en        (tx_en),
    .tx_byte      (tx_byte),
    .core_clk     (core_clk),
    .core_rst     (core_rst),
    .fs_valid     (fs_valid),
    .fs_ready     (fs_ready),
    .fs_data      (fs_data),
    .fs_first     (fs_first),
    .fs_last      (fs_last),
    .fs_flush     (fs_flush),
    .commit_valid (commit_valid),
    .commit_seq   (commit_seq),
    .ctrl_clk     (ctrl_clk),
    .ctrl_rst     (ctrl_rst),
    .qualified    (qualified),
    .cfg_valid    (cfg_valid),
    .cfg_ready    (cfg_ready),
    .cfg_data     (cfg_data),
    .cfg_in_reset (cfg_in_reset),
    .ev_valid     (ev_valid),
    .ev_ready     (ev_ready),
    .ev_data      (ev_data),
    .rf_valid     (rf_valid),
    .rf_ready     (rf_ready),
    .rf_data      (rf_data),
    .rf_in_reset  (rf_in_reset),
    .early_valid  (early_valid),
    .early_data   (early_data),
    .tf_valid     (tf_valid),
    .tf_ready     (tf_ready),
    .tf_data      (tf_data),
    .tf_commit    (tf_commit),
    .tf_discard   (tf_discard),
    .tf_cut       (tf_cut),
    .tf_in_reset  (tf_in_reset),
    .resume_valid (resume_valid),
    .resume_seq   (resume_seq)
  );

  eth_rgmii_tx pins_out (
    .tx_clk   (tx_clk),
    .tx90_clk (tx90_clk),
    .tx_en    (tx_en),
    .tx_byte  (tx_byte),
    .txc      (rgmii_txc),
    .txd      (rgmii_txd),
    .tx_ctl   (rgmii_tx_ctl)
  );

endmodule

`default_nettype wire
