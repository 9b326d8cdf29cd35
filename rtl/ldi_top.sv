// Raster engine top level

`default_nettype none

module ldi_top (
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

    ldi_clocks clocks (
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

    // send the idle pattern with the forwarded clock running
    wire logic [5:0] link_serial;
    wire logic [3:0] link_word [6];

    assign link_word[0] = 4'b0000;
    assign link_word[1] = 4'b0000;
    assign link_word[2] = 4'b0000;
    assign link_word[3] = 4'b0000;
    assign link_word[4] = 4'b0000;
    assign link_word[5] = 4'b0101;

    for (genvar pair = 0; pair < 6; pair++) begin : link_pairs
        ODDRX2F serializer (
            .SCLK(clk_core),
            .ECLK(clk_edge),
            .RST(gearbox_reset),
            .D0(link_word[pair][0]),
            .D1(link_word[pair][1]),
            .D2(link_word[pair][2]),
            .D3(link_word[pair][3]),
            .Q(link_serial[pair])
        );
    end

    OB data0_buffer (.I(link_serial[0]), .O(mod_data_p[0]));
    OB data1_buffer (.I(link_serial[1]), .O(mod_data_p[1]));
    OB data2_buffer (.I(link_serial[2]), .O(mod_data_p[2]));
    OB data3_buffer (.I(link_serial[3]), .O(mod_data_p[3]));
    OB frame_buffer (.I(link_serial[4]), .O(mod_frame_p));
    OB clock_buffer (.I(link_serial[5]), .O(mod_clk_p));

    assign mod_shutter = 1'b0;

    // hold the PHYs in reset
    assign eth0_txc = 1'b0;
    assign eth0_tx_ctl = 1'b0;
    assign eth0_txd = 4'b0000;
    assign eth0_reset_n = 1'b0;
    assign eth1_txc = 1'b0;
    assign eth1_tx_ctl = 1'b0;
    assign eth1_txd = 4'b0000;
    assign eth1_reset_n = 1'b0;
    assign eth_mdc = 1'b0;

    // Release the pads through BB, because read_slang turns a plain 'z
    // assignment into X.
    wire logic mdio_in;
    BB mdio_buffer (.I(1'b0), .T(1'b1), .O(mdio_in), .B(eth_mdio));

    // deselect the SDRAMs
    assign sdram_a_clk = 2'b00;
    assign sdram_a_cke = 1'b0;
    assign sdram_a_cs_n = 1'b1;
    assign sdram_a_ras_n = 1'b1;
    assign sdram_a_cas_n = 1'b1;
    assign sdram_a_we_n = 1'b1;
    assign sdram_a_ba = 2'b00;
    assign sdram_a_addr = 13'd0;
    assign sdram_a_dqm = 4'b1111;

    assign sdram_b_clk = 2'b00;
    assign sdram_b_cke = 1'b0;
    assign sdram_b_cs_n = 1'b1;
    assign sdram_b_ras_n = 1'b1;
    assign sdram_b_cas_n = 1'b1;
    assign sdram_b_we_n = 1'b1;
    assign sdram_b_ba = 2'b00;
    assign sdram_b_addr = 13'd0;
    assign sdram_b_dqm = 4'b1111;

    wire logic [31:0] sdram_a_dq_in;
    wire logic [31:0] sdram_b_dq_in;

    for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : sdram_dq_buffers
        BB channel_a (.I(1'b0), .T(1'b1), .O(sdram_a_dq_in[bit_index]), .B(sdram_a_dq[bit_index]));
        BB channel_b (.I(1'b0), .T(1'b1), .O(sdram_b_dq_in[bit_index]), .B(sdram_b_dq[bit_index]));
    end

    // count a heartbeat on the core clock
    logic [26:0] heartbeat;

    initial heartbeat = '0;

    always_ff @(posedge clk_core)
        heartbeat <= heartbeat + 1'b1;

    assign led[0] = core_locked & gearbox_ready;
    assign led[1] = eth_locked;
    assign led[2] = ctrl_locked;
    assign led[3] = heartbeat[26];

endmodule

`default_nettype wire
