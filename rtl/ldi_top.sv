// Raster engine top level

`default_nettype none

module ldi_top #(
    parameter bit SIM_SHORT = 1'b0
) (
    // PLL references
    input  wire logic        ref_clk_core,
    input  wire logic        ref_clk_eth,
    input  wire logic        ref_clk_ctrl,

    // modulator link
    output wire logic [3:0]  mod_data_p,
    output wire logic        mod_frame_p,
    output wire logic        mod_clk_p,
    output wire logic        mod_shutter,
    input  wire logic        mod_ready,

    // Ethernet port 0 (link A)
    input  wire logic        eth0_rxc,
    input  wire logic        eth0_rx_ctl,
    input  wire logic [3:0]  eth0_rxd,
    output wire logic        eth0_txc,
    output wire logic        eth0_tx_ctl,
    output wire logic [3:0]  eth0_txd,
    output wire logic        eth0_reset_n,

    // Ethernet port 1 (link B)
    input  wire logic        eth1_rxc,
    input  wire logic        eth1_rx_ctl,
    input  wire logic [3:0]  eth1_rxd,
    output wire logic        eth1_txc,
    output wire logic        eth1_tx_ctl,
    output wire logic [3:0]  eth1_txd,
    output wire logic        eth1_reset_n,

    // PHY management
    output wire logic        eth_mdc,
    inout  wire logic        eth_mdio,

    // SDRAM channel A
    output wire logic [1:0]  sdram_a_clk,
    output wire logic        sdram_a_cke,
    output wire logic        sdram_a_cs_n,
    output wire logic        sdram_a_ras_n,
    output wire logic        sdram_a_cas_n,
    output wire logic        sdram_a_we_n,
    output wire logic [1:0]  sdram_a_ba,
    output wire logic [12:0] sdram_a_addr,
    inout  wire logic [31:0] sdram_a_dq,
    output wire logic [3:0]  sdram_a_dqm,

    // SDRAM channel B
    output wire logic [1:0]  sdram_b_clk,
    output wire logic        sdram_b_cke,
    output wire logic        sdram_b_cs_n,
    output wire logic        sdram_b_ras_n,
    output wire logic        sdram_b_cas_n,
    output wire logic        sdram_b_we_n,
    output wire logic [1:0]  sdram_b_ba,
    output wire logic [12:0] sdram_b_addr,
    inout  wire logic [31:0] sdram_b_dq,
    output wire logic [3:0]  sdram_b_dqm,

    // trigger and status
    input  wire logic        encoder_trigger,
    output wire logic [3:0]  led
);

    localparam int GRID_MAX = 20;

    // Simulation shortens the long board timers, so that a testbench reaches
    // the PHY poll and the SDRAM start within microseconds.
    localparam int PHY_RESET_CYCLES  = SIM_SHORT ? sim_short_pkg::PHY_RESET_CYCLES : 60_000 * 11;
    localparam int PHY_SETTLE_CYCLES = SIM_SHORT ? sim_short_pkg::PHY_SETTLE_CYCLES : 60_000 * 31;
    localparam int PHY_POLL_CYCLES   = SIM_SHORT ? sim_short_pkg::PHY_POLL_CYCLES : 60_000;
    localparam int SDRAM_INIT_WAIT   = SIM_SHORT ? sim_short_pkg::SDRAM_INIT_WAIT : 24_000;
    localparam int LONG_OUTAGE_US    = SIM_SHORT ? sim_short_pkg::LONG_OUTAGE_US : 30_000;
    localparam int GEARBOX_SETTLE    = SIM_SHORT ? sim_short_pkg::GEARBOX_SETTLE : 1024;
    localparam int RX_RETURN_CYCLES  = SIM_SHORT ? sim_short_pkg::RX_RETURN_CYCLES : 2**26;

    // Shorten the array phases of the SDRAM board test to 4,096 words.
    localparam int ARRAY_WORDS_LOG2  = SIM_SHORT ? 12 : 25;

    // clocks
    wire logic clk_edge;
    wire logic clk_core;
    wire logic clk_tx;
    wire logic clk_tx90;
    wire logic clk_ctrl;
    wire logic core_locked;
    wire logic eth_locked;
    wire logic ctrl_locked;
    wire logic gearbox_reset;
    wire logic gearbox_ready;

    ldi_clocks #(
        .SETTLE_CYCLES(GEARBOX_SETTLE)
    ) u_clocks (
        .ref_clk_core(ref_clk_core),
        .ref_clk_eth(ref_clk_eth),
        .ref_clk_ctrl(ref_clk_ctrl),
        .clk_edge(clk_edge),
        .clk_core(clk_core),
        .clk_tx(clk_tx),
        .clk_tx90(clk_tx90),
        .clk_ctrl(clk_ctrl),
        .core_locked(core_locked),
        .eth_locked(eth_locked),
        .ctrl_locked(ctrl_locked),
        .gearbox_reset(gearbox_reset),
        .gearbox_ready(gearbox_ready)
    );

    // supervisor
    logic       ctrl_rst, core_rst, tx_rst;
    logic [1:0] rx_rst;
    logic       keep_content;
    logic       core_running, row_outage, long_outage, shutter_enable;
    logic [1:0] rxc_present;
    logic [31:0] outage_time;
    logic [5:0] failure, failure_clear_mask;
    logic       failure_clear, force_shutter_low, set_underrun, set_modulator, led_test;

    supervisor #(
        .LONG_OUTAGE_US(LONG_OUTAGE_US)
    ) u_sup (
        .clk(clk_ctrl),
        .core_clk(clk_core),
        .tx_clk(clk_tx),
        .rx_clk({eth1_rxc, eth0_rxc}),
        .core_locked(core_locked),
        .eth_locked(eth_locked),
        .ctrl_locked(ctrl_locked),
        .gearbox_ready(gearbox_ready),
        .ctrl_rst(ctrl_rst),
        .core_rst(core_rst),
        .tx_rst(tx_rst),
        .rx_rst(rx_rst),
        .keep_content(keep_content),
        .core_running(core_running),
        .rxc_present(rxc_present),
        .row_outage(row_outage),
        .long_outage(long_outage),
        .outage_time(outage_time),
        .force_shutter_low(force_shutter_low),
        .shutter_enable(shutter_enable),
        .failure(failure),
        .failure_clear(failure_clear),
        .failure_clear_mask(failure_clear_mask),
        .set_underrun(set_underrun),
        .set_modulator(set_modulator)
    );

    // per-unit reset copies
    localparam int CORE_ETH = 0, CORE_CTL = 2, CORE_SEQ = 3, CORE_BLEND = 4, CORE_SDRAM = 5, CORE_MOD = 7,
                   CORE_LANE = 8, CORE_STREAM = 24, CORE_COPIES = 26;
    localparam int CTRL_ETH = 0, CTRL_REG = 2, CTRL_LINK = 3, CTRL_FIT = 4, CTRL_CTL = 5, CTRL_TOP = 6,
                   CTRL_BRINGUP = 7, CTRL_COPIES = 8;
    logic [CORE_COPIES-1:0] core_unit_rst;
    logic [CTRL_COPIES-1:0] ctrl_unit_rst;
    logic [1:0]             tx_unit_rst;

    // The core domain takes two levels of copies, one per region of the
    // fabric and then one per unit, because a single register did not reach
    // units 60 columns away within a core cycle (8.76 ns of routing to lane
    // 12's copy). Every unit leaves reset in the same cycle, one cycle after
    // the region copies.
    localparam int CORE_REGIONS = 6;

    function automatic int core_region(int unit);
        if (unit >= CORE_LANE && unit < CORE_LANE + 16)
            return (unit - CORE_LANE) / 4;
        if (unit == CORE_SEQ || unit == CORE_BLEND || unit == CORE_MOD || unit == CORE_SDRAM + 1)
            return 5;
        return 4;
    endfunction

    logic [CORE_REGIONS-1:0] core_region_rst;

    for (genvar region = 0; region < CORE_REGIONS; region++) begin : u_core_region_rst
        reset_copy copy (.clk(clk_core), .arst(core_rst), .rst(core_region_rst[region]));
    end

    for (genvar unit = 0; unit < CORE_COPIES; unit++) begin : u_core_rst
        reset_copy copy (.clk(clk_core), .arst(core_region_rst[core_region(unit)]), .rst(core_unit_rst[unit]));
    end

    for (genvar unit = 0; unit < CTRL_COPIES; unit++) begin : u_ctrl_rst
        reset_copy copy (.clk(clk_ctrl), .arst(ctrl_rst), .rst(ctrl_unit_rst[unit]));
    end

    for (genvar unit = 0; unit < 2; unit++) begin : u_tx_rst
        reset_copy copy (.clk(clk_tx), .arst(tx_rst), .rst(tx_unit_rst[unit]));
    end

    // register bus
    logic        reg_req, reg_we, reg_peek;
    logic [15:0] reg_addr;
    logic [31:0] reg_wdata, reg_rdata;
    logic        reg_ack;
    logic [1:0]  reg_status;

    logic        ctl_req, fit_req, bringup_req;
    logic        ctl_ack, fit_ack, bringup_ack;
    logic [31:0] ctl_rdata, fit_rdata, bringup_rdata;
    logic [1:0]  ctl_status, fit_status_bus, bringup_status;

    // Register the answer on its way back to the register unit, because the
    // read multiplexers of the slaves span the fabric. The request is held
    // from the slaves while the registered answer is on its way, so that no
    // slave sees one request twice.
    logic        slave_req, answer_busy, answer_ack;
    logic [31:0] answer_rdata;
    logic [1:0]  answer_status;

    assign slave_req = reg_req && !answer_busy && !answer_ack;

    // Give each slave a registered copy of the request, so that its address
    // decode starts at its own registers. A copy falls in the cycle after its
    // slave answers, before the answer register clears the shared request.
    logic        ctl_we, fit_we, bringup_we, ctl_peek;
    logic [15:0] ctl_addr, fit_addr, bringup_addr;
    logic [31:0] ctl_wdata, fit_wdata, bringup_wdata;

    always_ff @(posedge clk_ctrl or posedge ctrl_unit_rst[CTRL_TOP])
        if (ctrl_unit_rst[CTRL_TOP]) begin
            ctl_req     <= 1'b0;
            fit_req     <= 1'b0;
            bringup_req <= 1'b0;
        end else begin
            ctl_req     <= slave_req && !ctl_ack && reg_addr[15:8] == 8'h00;
            fit_req     <= slave_req && !fit_ack && (reg_addr[15:12] == 4'h1 || reg_addr[15:12] == 4'h2);
            bringup_req <= slave_req && !bringup_ack && reg_addr[15:8] == 8'h01;
        end

    // The copies load the same word, so the synthesis script keeps them
    // apart (fanout_copy); merged into one, they made the control unit's
    // address decode start at a register by the fitter.
    fanout_register #(
        .WIDTH(1 + 1 + 16 + 32)
    ) ctl_request_copy (
        .clk(clk_ctrl),
        .d({reg_we, reg_peek, reg_addr, reg_wdata}),
        .q({ctl_we, ctl_peek, ctl_addr, ctl_wdata})
    );

    fanout_register #(
        .WIDTH(1 + 16 + 32)
    ) fit_request_copy (
        .clk(clk_ctrl),
        .d({reg_we, reg_addr, reg_wdata}),
        .q({fit_we, fit_addr, fit_wdata})
    );

    fanout_register #(
        .WIDTH(1 + 16 + 32)
    ) bringup_request_copy (
        .clk(clk_ctrl),
        .d({reg_we, reg_addr, reg_wdata}),
        .q({bringup_we, bringup_addr, bringup_wdata})
    );

    // answer addresses outside every block
    logic stray_ack;

    always_ff @(posedge clk_ctrl or posedge ctrl_unit_rst[CTRL_TOP])
        if (ctrl_unit_rst[CTRL_TOP]) stray_ack <= 1'b0;
        else          stray_ack <= slave_req && !stray_ack && reg_addr[15:8] != 8'h00 && reg_addr[15:8] != 8'h01
                                   && reg_addr[15:12] != 4'h1 && reg_addr[15:12] != 4'h2;

    always_ff @(posedge clk_ctrl or posedge ctrl_unit_rst[CTRL_TOP])
        if (ctrl_unit_rst[CTRL_TOP]) begin
            answer_ack    <= 1'b0;
            answer_busy   <= 1'b0;
            answer_rdata  <= '0;
            answer_status <= '0;
        end else begin
            answer_ack    <= ctl_ack | fit_ack | bringup_ack | stray_ack;
            answer_rdata  <= ctl_ack ? ctl_rdata : fit_ack ? fit_rdata : bringup_ack ? bringup_rdata : 32'd0;
            answer_status <= ctl_ack ? ctl_status : fit_ack ? fit_status_bus : bringup_ack ? bringup_status : 2'd1;
            if (ctl_ack | fit_ack | bringup_ack | stray_ack) answer_busy <= 1'b1;
            else if (!reg_req)                               answer_busy <= 1'b0;
        end

    assign reg_ack    = answer_ack;
    assign reg_rdata  = answer_rdata;
    assign reg_status = answer_status;

    // link registers behind the control unit
    logic        lr_req, lr_we, lr_ack;
    logic [15:0] lr_addr;
    logic [31:0] lr_wdata, lr_rdata;
    logic [1:0]  lr_status;

    // links
    logic [1:0]        fs_valid, fs_ready, fs_first, fs_last, fs_flush;
    logic [1:0][31:0]  fs_data;
    logic [1:0]        commit_valid, commit_last;
    logic [1:0][31:0]  commit_seq;
    logic [1:0]        cfg_valid, cfg_ready, cfg_in_reset;
    logic [1:0][eth_pkg::CONFIG_WIDTH-1:0] cfg_data;
    logic [1:0]        ev_valid, ev_ready;
    logic [1:0][eth_pkg::EVENT_WIDTH-1:0] ev_data;
    logic [1:0]        rf_valid, rf_ready, rf_in_reset;
    logic [1:0][32:0]  rf_data;
    logic [1:0]        early_valid;
    logic [1:0][111:0] early_data;
    logic [1:0]        tf_valid, tf_ready, tf_commit, tf_discard, tf_cut, tf_in_reset;
    logic [32:0]       tf_data;
    logic [1:0]        resume_valid;
    logic [1:0][31:0]  resume_seq;
    logic [1:0]        qualified;
    logic [1:0][15:0]  phy_status;
    logic [1:0][3:0]   phy_info;
    logic [1:0]        link_rxc;
    logic [1:0][3:0]   link_rxd, link_txd;
    logic [1:0]        link_rx_ctl, link_txc, link_tx_ctl;
    logic [1:0]        delay_loadn, delay_move, delay_direction, delay_cflag;

    assign link_rxc    = {eth1_rxc, eth0_rxc};
    assign link_rxd    = {eth1_rxd, eth0_rxd};
    assign link_rx_ctl = {eth1_rx_ctl, eth0_rx_ctl};
    assign eth0_txc    = link_txc[0];
    assign eth1_txc    = link_txc[1];
    assign eth0_txd    = link_txd[0];
    assign eth1_txd    = link_txd[1];
    assign eth0_tx_ctl = link_tx_ctl[0];
    assign eth1_tx_ctl = link_tx_ctl[1];

    for (genvar link = 0; link < 2; link++) begin : u_eth
        eth_port port (
            .rgmii_rxc(link_rxc[link]),
            .rgmii_rxd(link_rxd[link]),
            .rgmii_rx_ctl(link_rx_ctl[link]),
            .rgmii_txc(link_txc[link]),
            .rgmii_txd(link_txd[link]),
            .rgmii_tx_ctl(link_tx_ctl[link]),
            .rx_rst(rx_rst[link]),
            .tx_clk(clk_tx),
            .tx90_clk(clk_tx90),
            .tx_rst(tx_unit_rst[link]),
            .core_clk(clk_core),
            .core_rst(core_unit_rst[CORE_ETH + link]),
            .fs_valid(fs_valid[link]),
            .fs_ready(fs_ready[link]),
            .fs_data(fs_data[link]),
            .fs_first(fs_first[link]),
            .fs_last(fs_last[link]),
            .fs_flush(fs_flush[link]),
            .commit_valid(commit_valid[link]),
            .commit_seq(commit_seq[link]),
            .ctrl_clk(clk_ctrl),
            .ctrl_rst(ctrl_unit_rst[CTRL_ETH + link]),
            .qualified(qualified[link]),
            .cfg_valid(cfg_valid[link]),
            .cfg_ready(cfg_ready[link]),
            .cfg_data(cfg_data[link]),
            .cfg_in_reset(cfg_in_reset[link]),
            .ev_valid(ev_valid[link]),
            .ev_ready(ev_ready[link]),
            .ev_data(ev_data[link]),
            .rf_valid(rf_valid[link]),
            .rf_ready(rf_ready[link]),
            .rf_data(rf_data[link]),
            .rf_in_reset(rf_in_reset[link]),
            .early_valid(early_valid[link]),
            .early_data(early_data[link]),
            .tf_valid(tf_valid[link]),
            .tf_ready(tf_ready[link]),
            .tf_data(tf_data),
            .tf_commit(tf_commit[link]),
            .tf_discard(tf_discard[link]),
            .tf_cut(tf_cut[link]),
            .tf_in_reset(tf_in_reset[link]),
            .resume_valid(resume_valid[link]),
            .resume_seq(resume_seq[link]),
            .delay_loadn(delay_loadn[link]),
            .delay_move(delay_move[link]),
            .delay_direction(delay_direction[link]),
            .delay_cflag(delay_cflag[link])
        );
    end

    // register unit and PHY management
    logic [47:0] mac_address;
    logic [8:0]  event_bits;
    logic        mdio_out, mdio_oe, mdio_in;
    logic [1:0]  phy_reset_n;

    reg_unit #(
        .RESET_CYCLES(PHY_RESET_CYCLES),
        .SETTLE_CYCLES(PHY_SETTLE_CYCLES),
        .POLL_CYCLES(PHY_POLL_CYCLES)
    ) u_reg (
        .clk(clk_ctrl),
        .rst(ctrl_unit_rst[CTRL_REG]),
        .rf_valid(rf_valid),
        .rf_ready(rf_ready),
        .rf_data(rf_data),
        .rf_in_reset(rf_in_reset),
        .early_valid(early_valid),
        .early_data(early_data),
        .tf_valid(tf_valid),
        .tf_ready(tf_ready),
        .tf_data(tf_data),
        .tf_commit(tf_commit),
        .tf_discard(tf_discard),
        .tf_cut(tf_cut),
        .tf_in_reset(tf_in_reset),
        .reg_req(reg_req),
        .reg_we(reg_we),
        .reg_peek(reg_peek),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata),
        .reg_status(reg_status),
        .mac_address(mac_address),
        .event_bits(event_bits),
        .mdc(eth_mdc),
        .mdio_out(mdio_out),
        .mdio_oe(mdio_oe),
        .mdio_in(mdio_in),
        .phy_reset_n(phy_reset_n),
        .qualified(qualified),
        .phy_status(phy_status),
        .phy_info(phy_info)
    );

    // Release the pad through BB, because read_slang turns a plain 'z
    // assignment into X.
    BB mdio_buffer (.I(mdio_out), .T(!mdio_oe), .O(mdio_in), .B(eth_mdio));

    assign eth0_reset_n = phy_reset_n[0];
    assign eth1_reset_n = phy_reset_n[1];

    // link registers
    logic              open_stripe, close_stripe, resume_rewind, clear_counters, stripe_open;
    logic [31:0]       stripe_number;
    logic [1:0][31:0]  seq_start, resume, expect_seq, max_ahead, last_seq;
    logic [1:0]        ahead_seen, last_accepted, frame_accepted, frame_lost, frame_passed, frame_failed;

    link_regs u_link (
        .clk(clk_ctrl),
        .rst(ctrl_unit_rst[CTRL_LINK]),
        .reg_req(lr_req),
        .reg_we(lr_we),
        .reg_addr(lr_addr),
        .reg_wdata(lr_wdata),
        .reg_ack(lr_ack),
        .reg_rdata(lr_rdata),
        .reg_status(lr_status),
        .open_stripe(open_stripe),
        .close_stripe(close_stripe),
        .resume_rewind(resume_rewind),
        .row_outage(row_outage),
        .clear_counters(clear_counters),
        .stripe_open(stripe_open),
        .stripe_number(stripe_number),
        .seq_start(seq_start),
        .mac_address(mac_address),
        .qualified(qualified),
        .phy_status(phy_status),
        .phy_info(phy_info),
        .ev_valid(ev_valid),
        .ev_ready(ev_ready),
        .ev_data(ev_data),
        .cfg_valid(cfg_valid),
        .cfg_ready(cfg_ready),
        .cfg_data(cfg_data),
        .resume_valid(resume_valid),
        .resume_seq(resume_seq),
        .resume(resume),
        .expect_seq(expect_seq),
        .max_ahead(max_ahead),
        .ahead_seen(ahead_seen),
        .last_accepted(last_accepted),
        .last_seq(last_seq),
        .frame_accepted(frame_accepted),
        .frame_lost(frame_lost),
        .frame_passed(frame_passed),
        .frame_failed(frame_failed)
    );

    // fitter and coefficient store
    logic [4:0]  nx, ny;
    logic [19:0] origin_x, origin_y;
    logic [14:0] pitch_x, pitch_y;
    logic [2:0]  seam_log2_ctrl;
    logic [31:0] margin_x, margin_y;
    logic [10:0] fid_min, fid_count;
    logic [15:0] resid_limit;
    logic        fit_start, fit_clear, fit_busy, fit_done;
    logic [1:0]  fit_status;
    logic [2:0]  fit_reason;
    logic [4:0]  fit_column, fit_row;
    logic [31:0] fit_detail, fit_cycles;

    localparam int STORE_BITS = $clog2(GRID_MAX * GRID_MAX) + 1;

    logic                  store_we;
    logic [STORE_BITS-1:0] store_addr, blend_store_addr;
    logic [79:0]           store_wdata, store_rdata, blend_store_rdata;

    fit_unit #(
        .GRID_MAX(GRID_MAX)
    ) u_fit (
        .clk(clk_ctrl),
        .rst(ctrl_unit_rst[CTRL_FIT]),
        .reg_req(fit_req),
        .reg_we(fit_we),
        .reg_addr(fit_addr),
        .reg_wdata(fit_wdata),
        .reg_ack(fit_ack),
        .reg_rdata(fit_rdata),
        .reg_status(fit_status_bus),
        .nx(nx),
        .ny(ny),
        .origin_x(origin_x),
        .origin_y(origin_y),
        .pitch_x(pitch_x),
        .pitch_y(pitch_y),
        .seam_log2(seam_log2_ctrl),
        .margin_x(margin_x),
        .margin_y(margin_y),
        .fid_min(fid_min),
        .resid_limit(resid_limit),
        .fid_count(fid_count),
        .fit_start(fit_start),
        .fit_clear(fit_clear),
        .fit_busy(fit_busy),
        .fit_done(fit_done),
        .fit_status(fit_status),
        .fit_reason(fit_reason),
        .fit_column(fit_column),
        .fit_row(fit_row),
        .fit_detail(fit_detail),
        .fit_cycles(fit_cycles),
        .store_we(store_we),
        .store_addr(store_addr),
        .store_wdata(store_wdata),
        .store_rdata(store_rdata)
    );

    coef_store #(
        .GRID_MAX(GRID_MAX)
    ) u_coef (
        .ctrl_clk(clk_ctrl),
        .ctrl_we(store_we),
        .ctrl_addr(store_addr),
        .ctrl_wdata(store_wdata),
        .ctrl_rdata(store_rdata),
        .core_clk(clk_core),
        .core_addr(blend_store_addr),
        .core_rdata(blend_store_rdata)
    );

    // control unit
    logic         seq_cmd_valid, seq_status_valid, seq_status_ready;
    logic [143:0] seq_cmd;
    logic [80:0]  seq_status;
    logic         wr_buffer;
    logic [1:0]   test_running, test_start_command;
    logic         pattern_running, pattern_start_command, pattern_stop_command;

    ctl_unit #(
        .GRID_MAX(GRID_MAX)
    ) u_ctl (
        .clk(clk_ctrl),
        .rst(ctrl_unit_rst[CTRL_CTL]),
        .reg_req(ctl_req),
        .reg_we(ctl_we),
        .reg_peek(ctl_peek),
        .reg_addr(ctl_addr),
        .reg_wdata(ctl_wdata),
        .reg_ack(ctl_ack),
        .reg_rdata(ctl_rdata),
        .reg_status(ctl_status),
        .lr_req(lr_req),
        .lr_we(lr_we),
        .lr_addr(lr_addr),
        .lr_wdata(lr_wdata),
        .lr_ack(lr_ack),
        .lr_rdata(lr_rdata),
        .lr_status(lr_status),
        .open_stripe(open_stripe),
        .close_stripe(close_stripe),
        .resume_rewind(resume_rewind),
        .clear_counters(clear_counters),
        .stripe_open(stripe_open),
        .stripe_number(stripe_number),
        .seq_start(seq_start),
        .mac_address(mac_address),
        .resume(resume),
        .expect_seq(expect_seq),
        .max_ahead(max_ahead),
        .ahead_seen(ahead_seen),
        .last_accepted(last_accepted),
        .last_seq(last_seq),
        .resume_valid(resume_valid),
        .resume_seq(resume_seq),
        .link_cfg_valid(cfg_valid),
        .link_cfg_ready(cfg_ready),
        .link_rx_reset(cfg_in_reset),
        .qualified(qualified),
        .event_bits(event_bits),
        .nx(nx),
        .ny(ny),
        .origin_x(origin_x),
        .origin_y(origin_y),
        .pitch_x(pitch_x),
        .pitch_y(pitch_y),
        .seam_log2(seam_log2_ctrl),
        .margin_x(margin_x),
        .margin_y(margin_y),
        .fid_min(fid_min),
        .resid_limit(resid_limit),
        .fid_count(fid_count),
        .fit_start(fit_start),
        .fit_clear(fit_clear),
        .fit_busy(fit_busy),
        .fit_done(fit_done),
        .fit_status(fit_status),
        .fit_reason(fit_reason),
        .fit_column(fit_column),
        .fit_row(fit_row),
        .fit_detail(fit_detail),
        .fit_cycles(fit_cycles),
        .core_running(core_running),
        .row_outage(row_outage),
        .long_outage(long_outage),
        .outage_time(outage_time),
        .failure(failure),
        .failure_clear(failure_clear),
        .failure_clear_mask(failure_clear_mask),
        .set_underrun(set_underrun),
        .set_modulator(set_modulator),
        .force_shutter_low(force_shutter_low),
        .led_test(led_test),
        .shutter_enable(shutter_enable),
        .test_running(test_running),
        .pattern_running(pattern_running),
        .test_start_command(test_start_command),
        .pattern_start_command(pattern_start_command),
        .pattern_stop_command(pattern_stop_command),
        .mod_ready(mod_ready),
        .core_clk(clk_core),
        .core_rst(core_unit_rst[CORE_CTL]),
        .seq_cmd_valid(seq_cmd_valid),
        .seq_cmd(seq_cmd),
        .wr_buffer(wr_buffer),
        .seq_status_valid(seq_status_valid),
        .seq_status_ready(seq_status_ready),
        .seq_status(seq_status)
    );

    // bring-up registers
    logic [1:0]       test_start, channel_running;
    logic [1:0][1:0]  test_result, test_phase;
    logic [1:0][24:0] test_address;
    logic [1:0][31:0] test_expected, test_read;
    logic             pattern_on, pattern_active;
    logic [1:0]       pattern_select;

    bringup_regs #(
        .RX_RETURN_CYCLES(RX_RETURN_CYCLES)
    ) u_bringup (
        .clk(clk_ctrl),
        .rst(ctrl_unit_rst[CTRL_BRINGUP]),
        .reg_req(bringup_req),
        .reg_we(bringup_we),
        .reg_addr(bringup_addr),
        .reg_wdata(bringup_wdata),
        .reg_ack(bringup_ack),
        .reg_rdata(bringup_rdata),
        .reg_status(bringup_status),
        .core_running(core_running),
        .test_start_command(test_start_command),
        .pattern_start_command(pattern_start_command),
        .pattern_stop_command(pattern_stop_command),
        .test_running(test_running),
        .pattern_running(pattern_running),
        .delay_loadn(delay_loadn),
        .delay_move(delay_move),
        .delay_direction(delay_direction),
        .delay_cflag(delay_cflag),
        .frame_passed(frame_passed),
        .frame_failed(frame_failed),
        .core_clk(clk_core),
        .channel_rst({core_unit_rst[CORE_SDRAM + 1], core_unit_rst[CORE_SDRAM]}),
        .channel_start(test_start),
        .channel_running(channel_running),
        .channel_result(test_result),
        .channel_phase(test_phase),
        .channel_address(test_address),
        .channel_expected(test_expected),
        .channel_read(test_read),
        .mod_rst(core_unit_rst[CORE_MOD]),
        .pattern_on(pattern_on),
        .pattern_select(pattern_select),
        .pattern_active(pattern_active)
    );

    // line sequencer
    logic        stripe_setup, setup_done, blend_start, blend_done, blend_busy;
    logic [17:0] stripe_lines, blend_line;
    logic [19:0] stripe_x0, stripe_y0;
    logic [82:0] stripe_grid;
    logic [2:0]  seam_log2;
    logic [1:0]  fill_req, fill_ready, bc_line_done, bc_line_done_lanes;
    logic [17:0] fill_line_a, fill_line_b;
    logic        fill_buffer;
    logic        line_go, line_start, link_stop, shutter_register;
    logic [17:0] line_y;

    line_seq #(
        .LANE_LATENCY(28),
        .LANE_READ_STAGE(8),
        .TURN_STAGES(1)
    ) u_seq (
        .clk(clk_core),
        .rst(core_unit_rst[CORE_SEQ]),
        .cmd_valid(seq_cmd_valid),
        .cmd_data(seq_cmd),
        .status_valid(seq_status_valid),
        .status_ready(seq_status_ready),
        .status_data(seq_status),
        .trigger(encoder_trigger),
        .mod_ready(mod_ready),
        .stripe_setup(stripe_setup),
        .stripe_lines(stripe_lines),
        .stripe_x0(stripe_x0),
        .stripe_y0(stripe_y0),
        .stripe_grid(stripe_grid),
        .seam_log2(seam_log2),
        .blend_start(blend_start),
        .blend_line(blend_line),
        .blend_done(blend_done),
        .fill_req(fill_req),
        .fill_ready(fill_ready),
        .fill_line_a(fill_line_a),
        .fill_line_b(fill_line_b),
        .fill_buffer(fill_buffer),
        .bc_line_done(bc_line_done_lanes),
        .line_go(line_go),
        .line_y(line_y),
        .line_start(line_start),
        .link_stop(link_stop),
        .shutter(shutter_register)
    );

    // seam blender
    logic        desc_valid;
    logic [3:0]  desc_lane;
    logic [31:0] v_lx, v_rx, v_ly, v_ry;
    logic [23:0] g_lx, g_rx, g_ly, g_ry;
    logic [9:0]  n0;
    logic [4:0]  core_nx, core_ny;
    logic [19:0] core_origin_x, core_origin_y;
    logic [14:0] core_pitch_x, core_pitch_y;

    assign {core_nx, core_ny, core_origin_x, core_origin_y, core_pitch_x, core_pitch_y} = stripe_grid[82:3];

    blend_unit #(
        .GRID_MAX(GRID_MAX)
    ) u_blend (
        .clk(clk_core),
        .rst(core_unit_rst[CORE_BLEND]),
        .nx(core_nx),
        .ny(core_ny),
        .origin_x(core_origin_x),
        .origin_y(core_origin_y),
        .pitch_x(core_pitch_x),
        .pitch_y(core_pitch_y),
        .seam_log2(seam_log2),
        .stripe_x0(stripe_x0),
        .stripe_y0(stripe_y0),
        .stripe_setup(stripe_setup),
        .setup_done(setup_done),
        .blend_start(blend_start),
        .line(blend_line),
        .blend_busy(blend_busy),
        .blend_done(blend_done),
        .store_addr(blend_store_addr),
        .store_rdata(blend_store_rdata),
        .desc_valid(desc_valid),
        .desc_lane(desc_lane),
        .v_lx(v_lx),
        .v_rx(v_rx),
        .g_lx(g_lx),
        .g_rx(g_rx),
        .v_ly(v_ly),
        .v_ry(v_ry),
        .g_ly(g_ly),
        .g_ry(g_ry),
        .n0(n0)
    );

    // Pipeline the descriptor bus in a tree of two register stages, one copy
    // per half and one per group of four lanes, because the lanes spread over
    // the whole fabric. The copies load on every cycle and have no clock
    // enable, so that no compare sits in front of a wide enable net; the
    // synthesis script keeps them apart. The second stage also decodes the
    // lane into one load strobe per lane, so that each lane's descriptor
    // registers take their enable straight from a register. A lane loads its
    // descriptor from its group copy in the one cycle its strobe is high. The
    // delay only moves each descriptor later inside its lane's window.
    localparam int DESC_WIDTH = 1 + 4 + 4 * 32 + 4 * 24 + 10;

    logic [DESC_WIDTH-1:0]      desc_word;
    logic [1:0][DESC_WIDTH-1:0] desc_half;
    logic [3:0][DESC_WIDTH-1:0] desc_group;
    logic [15:0]                desc_load;

    assign desc_word = {desc_valid, desc_lane, v_lx, v_rx, g_lx, g_rx, v_ly, v_ry, g_ly, g_ry, n0};

    for (genvar half = 0; half < 2; half++) begin : desc_half_copy
        fanout_register #(
            .WIDTH(DESC_WIDTH)
        ) copy (
            .clk(clk_core),
            .d({desc_valid && desc_lane[3] == 1'(half), desc_word[DESC_WIDTH-2:0]}),
            .q(desc_half[half])
        );
    end

    for (genvar group = 0; group < 4; group++) begin : desc_group_copy
        fanout_register #(
            .WIDTH(DESC_WIDTH)
        ) copy (
            .clk(clk_core),
            .d(desc_half[group / 2]),
            .q(desc_group[group])
        );
    end

    always_ff @(posedge clk_core)
        for (int lane = 0; lane < 16; lane++)
            desc_load[lane] <= desc_half[lane / 8][DESC_WIDTH-1] &&
                               desc_half[lane / 8][DESC_WIDTH-2 -: 4] == 4'(lane);

    // Copy the stripe's static settings next to each group of lanes. They
    // only change at a stripe setup, while no lane computes, and each copy
    // loads on its own cycle after the setup so that the copies stay apart.
    logic [4:0]  setup_delay;
    logic [20:0] static_half [2];
    logic [20:0] static_group [4];

    always_ff @(posedge clk_core) begin
        setup_delay <= {setup_delay[3:0], stripe_setup};
        for (int half = 0; half < 2; half++)
            if (setup_delay[half])
                static_half[half] <= {seam_log2, stripe_lines};
        for (int group = 0; group < 4; group++)
            if (setup_delay[group + 1])
                static_group[group] <= static_half[group / 2];
    end

    // SDRAM channels
    logic [1:0]       sdram_ready, bc_valid;
    logic [1:0][7:0]  bc_ring;
    logic [1:0][6:0]  bc_word;
    logic [1:0][31:0] bc_data;
    logic [1:0]       stat_refresh;

    // Register each frame stream between its link and its channel, because
    // the link's crossing sits by the PHY pins and the channel by its SDRAM
    logic [1:0]       stream_valid, stream_ready, stream_first, stream_last;
    logic [1:0][31:0] stream_data;

    for (genvar link = 0; link < 2; link++) begin : u_stream
        stream_register #(
            .WIDTH(34)
        ) stage (
            .clk(clk_core),
            .rst(core_unit_rst[CORE_STREAM + link]),
            .flush(fs_flush[link]),
            .in_valid(fs_valid[link]),
            .in_ready(fs_ready[link]),
            .in_data({fs_first[link], fs_last[link], fs_data[link]}),
            .out_valid(stream_valid[link]),
            .out_ready(stream_ready[link]),
            .out_data({stream_first[link], stream_last[link], stream_data[link]})
        );
    end

    sdram_chan #(
        .INIT_WAIT(SDRAM_INIT_WAIT),
        .ARRAY_WORDS_LOG2(ARRAY_WORDS_LOG2)
    ) u_sdram_a (
        .clk(clk_core),
        .rst(core_unit_rst[CORE_SDRAM]),
        .keep_content(keep_content),
        .ready(sdram_ready[0]),
        .fs_valid(stream_valid[0]),
        .fs_ready(stream_ready[0]),
        .fs_data(stream_data[0]),
        .fs_first(stream_first[0]),
        .fs_last(stream_last[0]),
        .fs_flush(fs_flush[0]),
        .wr_buffer(wr_buffer),
        .commit_valid(commit_valid[0]),
        .commit_seq(commit_seq[0]),
        .commit_last(commit_last[0]),
        .fill_req(fill_req[0]),
        .fill_ready(fill_ready[0]),
        .fill_line(fill_line_a),
        .fill_buffer(fill_buffer),
        .bc_valid(bc_valid[0]),
        .bc_ring(bc_ring[0]),
        .bc_word(bc_word[0]),
        .bc_data(bc_data[0]),
        .bc_line_done(bc_line_done[0]),
        .test_start(test_start[0]),
        .test_running(channel_running[0]),
        .test_result(test_result[0]),
        .test_phase(test_phase[0]),
        .test_address(test_address[0]),
        .test_expected(test_expected[0]),
        .test_read(test_read[0]),
        .sd_clk(sdram_a_clk),
        .sd_cke(sdram_a_cke),
        .sd_cs_n(sdram_a_cs_n),
        .sd_ras_n(sdram_a_ras_n),
        .sd_cas_n(sdram_a_cas_n),
        .sd_we_n(sdram_a_we_n),
        .sd_ba(sdram_a_ba),
        .sd_addr(sdram_a_addr),
        .sd_dqm(sdram_a_dqm),
        .sd_dq(sdram_a_dq),
        .stat_refresh(stat_refresh[0])
    );

    sdram_chan #(
        .INIT_WAIT(SDRAM_INIT_WAIT),
        .ARRAY_WORDS_LOG2(ARRAY_WORDS_LOG2)
    ) u_sdram_b (
        .clk(clk_core),
        .rst(core_unit_rst[CORE_SDRAM + 1]),
        .keep_content(keep_content),
        .ready(sdram_ready[1]),
        .fs_valid(stream_valid[1]),
        .fs_ready(stream_ready[1]),
        .fs_data(stream_data[1]),
        .fs_first(stream_first[1]),
        .fs_last(stream_last[1]),
        .fs_flush(fs_flush[1]),
        .wr_buffer(wr_buffer),
        .commit_valid(commit_valid[1]),
        .commit_seq(commit_seq[1]),
        .commit_last(commit_last[1]),
        .fill_req(fill_req[1]),
        .fill_ready(fill_ready[1]),
        .fill_line(fill_line_b),
        .fill_buffer(fill_buffer),
        .bc_valid(bc_valid[1]),
        .bc_ring(bc_ring[1]),
        .bc_word(bc_word[1]),
        .bc_data(bc_data[1]),
        .bc_line_done(bc_line_done[1]),
        .test_start(test_start[1]),
        .test_running(channel_running[1]),
        .test_result(test_result[1]),
        .test_phase(test_phase[1]),
        .test_address(test_address[1]),
        .test_expected(test_expected[1]),
        .test_read(test_read[1]),
        .sd_clk(sdram_b_clk),
        .sd_cke(sdram_b_cke),
        .sd_cs_n(sdram_b_cs_n),
        .sd_ras_n(sdram_b_ras_n),
        .sd_cas_n(sdram_b_cas_n),
        .sd_we_n(sdram_b_we_n),
        .sd_ba(sdram_b_ba),
        .sd_addr(sdram_b_addr),
        .sd_dqm(sdram_b_dqm),
        .sd_dq(sdram_b_dq),
        .stat_refresh(stat_refresh[1])
    );

    // Pipeline each channel's line broadcast the same way, one copy per group
    // of four lanes, loading on every cycle. The second stage also decodes one
    // own-word strobe per lane (lane k of a channel caches words 8k to 8k+11),
    // so that a lane's cache write registers take their enable straight from
    // a register. The sequencer counts the delayed line ends, so the fill
    // rules see a line exactly when the lanes do.
    localparam int BC_WIDTH = 1 + 8 + 7 + 32 + 1;

    logic [1:0][BC_WIDTH-1:0] bc_word_in;
    logic [BC_WIDTH-1:0]      bc_stage [2];
    logic [3:0][BC_WIDTH-1:0] bc_group;
    logic [15:0]              bc_own;

    for (genvar channel = 0; channel < 2; channel++) begin : bc_pack
        assign bc_word_in[channel] = {bc_valid[channel], bc_ring[channel], bc_word[channel],
                                      bc_data[channel], bc_line_done[channel]};
    end

    always_ff @(posedge clk_core)
        for (int channel = 0; channel < 2; channel++)
            bc_stage[channel] <= bc_word_in[channel];

    for (genvar group = 0; group < 4; group++) begin : bc_group_copy
        fanout_register #(
            .WIDTH(BC_WIDTH)
        ) copy (
            .clk(clk_core),
            .d(bc_stage[group / 2]),
            .q(bc_group[group])
        );
    end

    always_ff @(posedge clk_core)
        for (int lane = 0; lane < 16; lane++) begin
            logic [6:0] word;
            word = bc_stage[lane / 8][BC_WIDTH-10 -: 7];
            bc_own[lane] <= bc_stage[lane / 8][BC_WIDTH-1] &&
                            word >= 7'(8 * (lane % 8)) && word < 7'(8 * (lane % 8) + 12);
        end

    assign bc_line_done_lanes = {bc_group[2][0], bc_group[0][0]};

    // warp lanes, chained from lane 0 to lane 15
    logic [16:0]       chain_valid;
    logic [16:0][15:0] chain_data;
    logic [16:0][7:0]  chain_addr;
    logic [16:0]       lane_go;
    logic [16:0][17:0] lane_y;

    assign chain_valid[0] = 1'b0;
    assign chain_data[0]  = '0;
    assign chain_addr[0]  = '0;

    // Register lane 0's start, because the sequencer sits in the middle of
    // the fabric and lane 0 at its right end. The sequencer counts this
    // cycle in its lane latency and read stage.
    always_ff @(posedge clk_core or posedge core_unit_rst[CORE_SEQ])
        if (core_unit_rst[CORE_SEQ]) begin
            lane_go[0] <= 1'b0;
            lane_y[0]  <= '0;
        end else begin
            lane_go[0] <= line_go;
            lane_y[0]  <= line_y;
        end

    // Register the chain and the start once more where they turn from lane 7
    // to lane 8, because the two lane rows lie 48 rows apart. Lanes 8 to 15
    // start a cycle later and their words skip this stage, so every word
    // still reaches the line buffer on its own cycle. The sequencer counts
    // the stage (TURN_STAGES).
    logic        turn_valid, turn_go;
    logic [15:0] turn_data;
    logic [7:0]  turn_addr;
    logic [17:0] turn_y;

    always_ff @(posedge clk_core or posedge core_unit_rst[CORE_LANE + 8])
        if (core_unit_rst[CORE_LANE + 8]) begin
            turn_valid <= 1'b0;
            turn_go    <= 1'b0;
        end else begin
            turn_valid <= chain_valid[8];
            turn_go    <= lane_go[8];
        end

    always_ff @(posedge clk_core) begin
        turn_data <= chain_data[8];
        turn_addr <= chain_addr[8];
        turn_y    <= lane_y[8];
    end

    for (genvar lane = 0; lane < 16; lane++) begin : u_lane
        warp_lane #(
            .LANE(lane),
            .OWN_STROBE(1'b1)
        ) lane_unit (
            .clk(clk_core),
            .rst(core_unit_rst[CORE_LANE + lane]),
            .seam_log2(static_group[lane / 4][20:18]),
            .stripe_lines(static_group[lane / 4][17:0]),
            .bc_valid(bc_own[lane]),
            .bc_ring(bc_group[lane / 4][BC_WIDTH-2 -: 8]),
            .bc_word(bc_group[lane / 4][BC_WIDTH-10 -: 7]),
            .bc_data(bc_group[lane / 4][32:1]),
            .desc_valid(desc_load[lane]),
            .desc_lane(4'(lane)),
            .v_lx(desc_group[lane / 4][DESC_WIDTH-6 -: 32]),
            .v_rx(desc_group[lane / 4][DESC_WIDTH-38 -: 32]),
            .g_lx(desc_group[lane / 4][DESC_WIDTH-70 -: 24]),
            .g_rx(desc_group[lane / 4][DESC_WIDTH-94 -: 24]),
            .v_ly(desc_group[lane / 4][DESC_WIDTH-118 -: 32]),
            .v_ry(desc_group[lane / 4][DESC_WIDTH-150 -: 32]),
            .g_ly(desc_group[lane / 4][DESC_WIDTH-182 -: 24]),
            .g_ry(desc_group[lane / 4][DESC_WIDTH-206 -: 24]),
            .n0(desc_group[lane / 4][9:0]),
            .line_go_in(lane == 8 ? turn_go : lane_go[lane]),
            .line_y_in(lane == 8 ? turn_y : lane_y[lane]),
            .line_go_out(lane_go[lane + 1]),
            .line_y_out(lane_y[lane + 1]),
            .chain_in_valid(lane == 8 ? turn_valid : chain_valid[lane]),
            .chain_in_data(lane == 8 ? turn_data : chain_data[lane]),
            .chain_in_addr(lane == 8 ? turn_addr : chain_addr[lane]),
            .chain_out_valid(chain_valid[lane + 1]),
            .chain_out_data(chain_data[lane + 1]),
            .chain_out_addr(chain_addr[lane + 1])
        );
    end

    // modulator link
    logic [3:0] link_data;
    logic       link_frame, link_clock;

    mod_link u_mod (
        .clk(clk_core),
        .rst(core_unit_rst[CORE_MOD]),
        .edge_clk(clk_edge),
        .gearbox_reset(gearbox_reset),
        .chain_valid(chain_valid[16]),
        .chain_data(chain_data[16]),
        .chain_addr(chain_addr[16]),
        .line_start(line_start),
        .link_stop(link_stop),
        .pattern_on(pattern_on),
        .pattern_select(pattern_select),
        .pattern_active(pattern_active),
        .mod_data(link_data),
        .mod_frame(link_frame),
        .mod_clock(link_clock)
    );

    OB data0_buffer (.I(link_data[0]), .O(mod_data_p[0]));
    OB data1_buffer (.I(link_data[1]), .O(mod_data_p[1]));
    OB data2_buffer (.I(link_data[2]), .O(mod_data_p[2]));
    OB data3_buffer (.I(link_data[3]), .O(mod_data_p[3]));
    OB frame_buffer (.I(link_frame), .O(mod_frame_p));
    OB clock_buffer (.I(link_clock), .O(mod_clk_p));

    // The shutter is a plain AND of the sequencer's register, the ctrl enable
    // and both locks, so it falls without any running clock.
    assign mod_shutter = shutter_register & shutter_enable & core_locked & ctrl_locked;

    // status lights
    assign led[0] = core_running | led_test;
    assign led[1] = qualified[0] | led_test;
    assign led[2] = qualified[1] | led_test;
    assign led[3] = (|failure) | led_test;

endmodule

`default_nettype wire
