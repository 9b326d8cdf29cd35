// Link MAC and crossings

`default_nettype none

module eth_link
  import eth_pkg::*;
(
  // rx domain, reset released here on RXC
  input  wire logic        rx_clk,
  input  wire logic        rx_rst,
  input  wire logic        rx_dv,
  input  wire logic        rx_er,
  input  wire logic [7:0]  rx_byte,

  // tx domain
  input  wire logic        tx_clk,
  input  wire logic        tx_rst,
  output logic             tx_en,
  output logic [7:0]       tx_byte,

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

  // rx reset
  logic rx_reset;

  cdc_reset rx_reset_sync (
    .clk  (rx_clk),
    .arst (rx_rst),
    .rst  (rx_reset)
  );

  // receive MAC
  logic rx_qualified;

  cdc_sync qualified_sync (
    .clk (rx_clk),
    .rst (rx_reset),
    .d   (qualified),
    .q   (rx_qualified)
  );

  logic                    rx_cfg_valid, rx_cfg_in_reset;
  logic [CONFIG_WIDTH-1:0] rx_cfg_data;
  logic                    rx_cfg_valid_q;
  logic [CONFIG_WIDTH-1:0] rx_cfg_data_q;

  cdc_handshake #(.WIDTH(CONFIG_WIDTH)) config_crossing (
    .src_clk      (ctrl_clk),
    .src_rst      (ctrl_rst),
    .src_valid    (cfg_valid),
    .src_ready    (cfg_ready),
    .src_data     (cfg_data),
    .src_in_reset (cfg_in_reset),
    .dst_clk      (rx_clk),
    .dst_rst      (rx_reset),
    .dst_valid    (rx_cfg_valid),
    .dst_data     (rx_cfg_data),
    .dst_in_reset (rx_cfg_in_reset)
  );

  // Two more registers between the crossing and the receiver, because the
  // crossing's registers and the receiver's decision logic are placed apart
  // (the rx clock reached 111.78 MHz with one register, whose valid flag the
  // placer put 32 columns from the receiver). A setting takes effect two rx
  // cycles later. Both are reset with the crossing's destination registers.
  logic                    rx_cfg_valid_near;
  logic [CONFIG_WIDTH-1:0] rx_cfg_data_near;

  always_ff @(posedge rx_clk or posedge rx_cfg_in_reset)
    if (rx_cfg_in_reset) begin
      rx_cfg_valid_near <= 1'b0;
      rx_cfg_data_near  <= '0;
      rx_cfg_valid_q    <= 1'b0;
      rx_cfg_data_q     <= '0;
    end else begin
      rx_cfg_valid_near <= rx_cfg_valid;
      if (rx_cfg_valid)
        rx_cfg_data_near <= rx_cfg_data;
      rx_cfg_valid_q <= rx_cfg_valid_near;
      if (rx_cfg_valid_near)
        rx_cfg_data_q <= rx_cfg_data_near;
    end

  logic        sd_valid, sd_ready, sd_commit, sd_discard, sd_cut, sd_in_reset;
  logic [33:0] sd_data;
  logic        rx_rf_valid, rx_rf_ready, rf_commit, rf_discard, rf_cut, rf_reserve, rf_drained;
  logic [32:0] rx_rf_data;
  logic        rx_ev_valid, rx_ev_ready, ev_in_reset;
  logic [EVENT_WIDTH-1:0] rx_ev_data;
  logic [31:0] rx_expect;
  logic        rx_early_valid, rx_early_ready;
  logic [111:0] rx_early_data;

  // Give the receiver a reset copy of its own, because it sits by the PHY
  // pins and the crossings' write sides are placed further in.
  logic receiver_reset;

  reset_copy receiver_reset_copy (
    .clk  (rx_clk),
    .arst (rx_reset),
    .rst  (receiver_reset)
  );

  eth_rx receiver (
    .clk          (rx_clk),
    .rst          (receiver_reset),
    .ctrl_rst     (ctrl_rst),
    .rx_dv        (rx_dv),
    .rx_er        (rx_er),
    .rx_byte      (rx_byte),
    .qualified    (rx_qualified),
    .cfg_valid    (rx_cfg_valid_q),
    .cfg_data     (rx_cfg_data_q),
    .cfg_in_reset (rx_cfg_in_reset),
    .sd_valid     (sd_valid),
    .sd_ready     (sd_ready),
    .sd_data      (sd_data),
    .sd_commit    (sd_commit),
    .sd_discard   (sd_discard),
    .sd_cut       (sd_cut),
    .sd_in_reset  (sd_in_reset),
    .rf_valid     (rx_rf_valid),
    .rf_ready     (rx_rf_ready),
    .rf_data      (rx_rf_data),
    .rf_commit    (rf_commit),
    .rf_discard   (rf_discard),
    .rf_cut       (rf_cut),
    .rf_reserve   (rf_reserve),
    .rf_drained   (rf_drained),
    .early_valid    (rx_early_valid),
    .early_ready    (rx_early_ready),
    .early_data     (rx_early_data),
    .ev_valid     (rx_ev_valid),
    .ev_ready     (rx_ev_ready),
    .ev_data      (rx_ev_data),
    .ev_in_reset  (ev_in_reset),
    .expect_seq   (rx_expect)
  );

  // first busy record of a busy state, to ctrl
  cdc_handshake #(.WIDTH(112)) early_busy_crossing (
    .src_clk      (rx_clk),
    .src_rst      (rx_reset),
    .src_valid    (rx_early_valid),
    .src_ready    (rx_early_ready),
    .src_data     (rx_early_data),
    .src_in_reset (),
    .dst_clk      (ctrl_clk),
    .dst_rst      (ctrl_rst),
    .dst_valid    (early_valid),
    .dst_data     (early_data),
    .dst_in_reset ()
  );

  // stripe frames to core, 1,024 words for two whole frames and more
  logic [33:0] fs_word;
  logic        fs_in_reset;

  // Drive the flush from a register of its own, which asserts with the
  // crossing's read-side reset and releases one core cycle after it. The
  // reset register then stays by the crossing's fetch, while this one can be
  // placed towards the queue and the stream register that take the flush.
  // No word is lost in the added cycle, because the crossing is empty for
  // several cycles after its reset.
  logic flush_hold;

  always_ff @(posedge core_clk or posedge fs_in_reset)
    if (fs_in_reset) flush_hold <= 1'b1;
    else             flush_hold <= 1'b0;

  assign fs_flush = flush_hold;

`ifndef SYNTHESIS
  always_ff @(posedge core_clk)
    assert (!(fs_flush && fs_valid))
      else $error("stripe word offered during the flush");
`endif

  cdc_fifo #(.WIDTH(34), .DEPTH_LOG2(10), .FRAMED(1'b1)) stripe_crossing (
    .wr_clk      (rx_clk),
    .wr_rst      (rx_reset),
    .wr_valid    (sd_valid),
    .wr_reserve  (1'b0),
    .wr_ready    (sd_ready),
    .wr_data     (sd_data),
    .wr_commit   (sd_commit),
    .wr_discard  (sd_discard),
    .wr_cut      (sd_cut),
    .wr_drained  (),
    .wr_in_reset (sd_in_reset),
    .rd_clk      (core_clk),
    .rd_rst      (core_rst),
    .rd_valid    (fs_valid),
    .rd_ready    (fs_ready),
    .rd_data     (fs_word),
    .rd_in_reset (fs_in_reset)
  );

  assign {fs_first, fs_last, fs_data} = fs_word;

  // Carry the register frame writes to their crossing through a register,
  // and its cut and drained flags back through one, because the crossing's
  // block RAMs sit in EBR row 82, 40 to 60 rows from the receiver by the
  // RGMII pins. The receiver decides at least four rx cycles after a frame's
  // last word, so the cut flag that it reads is still that frame's.
  logic        rf_wr_in_reset, rf_stage_valid, rf_stage_commit, rf_stage_discard, rf_stage_reserve;
  logic        rf_fifo_cut, rf_fifo_drained;
  logic [32:0] rf_stage_data;

  always_ff @(posedge rx_clk or posedge receiver_reset)
    if (receiver_reset) begin
      rf_stage_valid   <= 1'b0;
      rf_stage_data    <= '0;
      rf_stage_commit  <= 1'b0;
      rf_stage_discard <= 1'b0;
      rf_stage_reserve <= 1'b0;
      rf_cut           <= 1'b0;
      rf_drained       <= 1'b1;
    end else begin
      rf_stage_valid   <= rx_rf_valid;
      rf_stage_data    <= rx_rf_data;
      rf_stage_commit  <= rf_commit;
      rf_stage_discard <= rf_discard;
      rf_stage_reserve <= rf_reserve;
      rf_cut           <= rf_fifo_cut;
      rf_drained       <= rf_fifo_drained;
    end

  cdc_fifo #(.WIDTH(33), .DEPTH_LOG2(12), .FRAMED(1'b1), .RESERVE(REGISTER_RESERVE)) register_crossing (
    .wr_clk      (rx_clk),
    .wr_rst      (rx_reset),
    .wr_valid    (rf_stage_valid),
    .wr_reserve  (rf_stage_reserve),
    .wr_ready    (rx_rf_ready),
    .wr_data     (rf_stage_data),
    .wr_commit   (rf_stage_commit),
    .wr_discard  (rf_stage_discard),
    .wr_cut      (rf_fifo_cut),
    .wr_drained  (rf_fifo_drained),
    .wr_in_reset (rf_wr_in_reset),
    .rd_clk      (ctrl_clk),
    .rd_rst      (ctrl_rst),
    .rd_valid    (rf_valid),
    .rd_ready    (rf_ready),
    .rd_data     (rf_data),
    .rd_in_reset (rf_in_reset)
  );

  // events to ctrl
  logic ev_cut, ev_rd_in_reset;

  cdc_fifo #(.WIDTH(EVENT_WIDTH), .DEPTH_LOG2(4), .FRAMED(1'b0)) event_crossing (
    .wr_clk      (rx_clk),
    .wr_rst      (rx_reset),
    .wr_valid    (rx_ev_valid),
    .wr_reserve  (1'b0),
    .wr_ready    (rx_ev_ready),
    .wr_data     (rx_ev_data),
    .wr_commit   (1'b0),
    .wr_discard  (1'b0),
    .wr_cut      (ev_cut),
    .wr_drained  (),
    .wr_in_reset (ev_in_reset),
    .rd_clk      (ctrl_clk),
    .rd_rst      (ctrl_rst),
    .rd_valid    (ev_valid),
    .rd_ready    (ev_ready),
    .rd_data     (ev_data),
    .rd_in_reset (ev_rd_in_reset)
  );

  // transmit records from ctrl
  logic        tx_rd_valid, tx_rd_ready, tx_rd_in_reset;
  logic [32:0] tx_rd_data;

  // The transmit crossing registers its RAM output, because the RAM's
  // clock-to-out into the transmitter's fetch limited the tx clock.
  cdc_fifo #(.WIDTH(33), .DEPTH_LOG2(9), .FRAMED(1'b1), .OUTPUT_REGISTER(1'b1)) transmit_crossing (
    .wr_clk      (ctrl_clk),
    .wr_rst      (ctrl_rst),
    .wr_valid    (tf_valid),
    .wr_reserve  (1'b0),
    .wr_ready    (tf_ready),
    .wr_data     (tf_data),
    .wr_commit   (tf_commit),
    .wr_discard  (tf_discard),
    .wr_cut      (tf_cut),
    .wr_drained  (),
    .wr_in_reset (tf_in_reset),
    .rd_clk      (tx_clk),
    .rd_rst      (tx_rst),
    .rd_valid    (tx_rd_valid),
    .rd_ready    (tx_rd_ready),
    .rd_data     (tx_rd_data),
    .rd_in_reset (tx_rd_in_reset)
  );

  eth_tx transmitter (
    .clk      (tx_clk),
    .rst      (tx_rst),
    .rd_valid (tx_rd_valid),
    .rd_ready (tx_rd_ready),
    .rd_data  (tx_rd_data),
    .tx_en    (tx_en),
    .tx_byte  (tx_byte)
  );

  // Keep only the latest commit while the handshake is busy, because the
  // resume point needs nothing older.
  logic        commit_pending, commit_ready, commit_in_reset, resume_in_reset;
  logic [31:0] commit_hold;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      commit_pending <= 1'b0;
      commit_hold    <= '0;
    end else begin
      if (commit_pending && commit_ready) commit_pending <= 1'b0;
      if (commit_valid) begin
        commit_pending <= 1'b1;
        commit_hold    <= commit_seq;
      end
    end

  cdc_handshake #(.WIDTH(32)) commit_crossing (
    .src_clk      (core_clk),
    .src_rst      (core_rst),
    .src_valid    (commit_pending),
    .src_ready    (commit_ready),
    .src_data     (commit_hold),
    .src_in_reset (commit_in_reset),
    .dst_clk      (ctrl_clk),
    .dst_rst      (ctrl_rst),
    .dst_valid    (resume_valid),
    .dst_data     (resume_seq),
    .dst_in_reset (resume_in_reset)
  );

endmodule

`default_nettype wire
