// Clock generation

`default_nettype none

module ldi_clocks #(
    parameter int SETTLE_CYCLES = 1024,
    parameter int STEP_CYCLES = 8
) (
    input  wire logic ref_clk_core,
    input  wire logic ref_clk_eth,
    input  wire logic ref_clk_ctrl,

    output wire logic clk_edge,
    output wire logic clk_core,
    output wire logic clk_tx,
    output wire logic clk_tx90,
    output wire logic clk_ctrl,

    output wire logic core_locked,
    output wire logic eth_locked,
    output wire logic ctrl_locked,

    output logic gearbox_reset,
    output logic gearbox_ready
);

    logic core_pll_out;
    logic gearbox_stop;

    // core PLL, 25 MHz to 240 MHz, VCO 480 MHz
    (* FREQUENCY_PIN_CLKI = "25" *)
    (* FREQUENCY_PIN_CLKOP = "240" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
    (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA("DISABLED"),
        .INTFB_WAKE("DISABLED"),
        .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED"),
        .OUTDIVIDER_MUXA("DIVA"),
        .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"),
        .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(5),
        .CLKFB_DIV(48),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(2),
        .CLKOP_CPHASE(0),
        .CLKOP_FPHASE(0),
        .FEEDBK_PATH("CLKOP")
    ) core_pll (
        .CLKI(ref_clk_core),
        .CLKFB(core_pll_out),
        .PHASESEL1(1'b0),
        .PHASESEL0(1'b0),
        .PHASEDIR(1'b1),
        .PHASESTEP(1'b1),
        .PHASELOADREG(1'b1),
        .STDBY(1'b0),
        .PLLWAKESYNC(1'b0),
        .RST(1'b0),
        .ENCLKOP(1'b0),
        .ENCLKOS(1'b0),
        .ENCLKOS2(1'b0),
        .ENCLKOS3(1'b0),
        .CLKOP(core_pll_out),
        .CLKOS(),
        .CLKOS2(),
        .CLKOS3(),
        .LOCK(core_locked),
        .INTLOCK(),
        .REFCLK(),
        .CLKINTFB()
    );

    // edge clock and core clock
    ECLKSYNCB edge_sync (
        .ECLKI(core_pll_out),
        .STOP(gearbox_stop),
        .ECLKO(clk_edge)
    );

    CLKDIVF #(
        .GSR("DISABLED"),
        .DIV("2.0")
    ) core_divider (
        .CLKI(clk_edge),
        .RST(gearbox_reset),
        .ALIGNWD(1'b0),
        .CDIVX(clk_core)
    );

    // Ethernet PLL, 125 MHz and 125 MHz at +90 degrees, VCO 625 MHz
    (* FREQUENCY_PIN_CLKI = "25" *)
    (* FREQUENCY_PIN_CLKOP = "125" *)
    (* FREQUENCY_PIN_CLKOS = "125" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
    (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA("DISABLED"),
        .INTFB_WAKE("DISABLED"),
        .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED"),
        .OUTDIVIDER_MUXA("DIVA"),
        .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"),
        .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(1),
        .CLKFB_DIV(5),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(5),
        .CLKOP_CPHASE(2),
        .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"),
        .CLKOS_DIV(5),
        .CLKOS_CPHASE(3),
        .CLKOS_FPHASE(2),
        .FEEDBK_PATH("CLKOP")
    ) eth_pll (
        .CLKI(ref_clk_eth),
        .CLKFB(clk_tx),
        .PHASESEL1(1'b0),
        .PHASESEL0(1'b0),
        .PHASEDIR(1'b1),
        .PHASESTEP(1'b1),
        .PHASELOADREG(1'b1),
        .STDBY(1'b0),
        .PLLWAKESYNC(1'b0),
        .RST(1'b0),
        .ENCLKOP(1'b0),
        .ENCLKOS(1'b0),
        .ENCLKOS2(1'b0),
        .ENCLKOS3(1'b0),
        .CLKOP(clk_tx),
        .CLKOS(clk_tx90),
        .CLKOS2(),
        .CLKOS3(),
        .LOCK(eth_locked),
        .INTLOCK(),
        .REFCLK(),
        .CLKINTFB()
    );

    // control PLL, 25 MHz to 60 MHz, VCO 600 MHz
    (* FREQUENCY_PIN_CLKI = "25" *)
    (* FREQUENCY_PIN_CLKOP = "60" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
    (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA("DISABLED"),
        .INTFB_WAKE("DISABLED"),
        .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED"),
        .OUTDIVIDER_MUXA("DIVA"),
        .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"),
        .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(5),
        .CLKFB_DIV(12),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(10),
        .CLKOP_CPHASE(4),
        .CLKOP_FPHASE(0),
        .FEEDBK_PATH("CLKOP")
    ) ctrl_pll (
        .CLKI(ref_clk_ctrl),
        .CLKFB(clk_ctrl),
        .PHASESEL1(1'b0),
        .PHASESEL0(1'b0),
        .PHASEDIR(1'b1),
        .PHASESTEP(1'b1),
        .PHASELOADREG(1'b1),
        .STDBY(1'b0),
        .PLLWAKESYNC(1'b0),
        .RST(1'b0),
        .ENCLKOP(1'b0),
        .ENCLKOS(1'b0),
        .ENCLKOS2(1'b0),
        .ENCLKOS3(1'b0),
        .CLKOP(clk_ctrl),
        .CLKOS(),
        .CLKOS2(),
        .CLKOS3(),
        .LOCK(ctrl_locked),
        .INTLOCK(),
        .REFCLK(),
        .CLKINTFB()
    );

    // Either lock clears the sequencer at once. The release is asynchronous
    // and lock_sync resolves it in two stages. Every other register below
    // loads its own reset value while lock_sync[1] is low, which makes a
    // recovery violation at the release harmless.
    wire sequencer_clear_n = ctrl_locked & core_locked;

    // synchronize lock release
    logic [1:0] lock_sync;
    always_ff @(posedge clk_ctrl or negedge sequencer_clear_n) begin
        if (!sequencer_clear_n)
            lock_sync <= '0;
        else
            lock_sync <= {lock_sync[0], 1'b1};
    end

    // gearbox start sequence
    typedef enum logic [2:0] {
        WAIT_LOCK,
        STOP_EDGE,
        RELEASE_DIVIDER,
        START_EDGE,
        RUNNING
    } gearbox_state_t;

    localparam int TIMER_WIDTH = $clog2(SETTLE_CYCLES + STEP_CYCLES + 1);

    gearbox_state_t state;
    logic [TIMER_WIDTH-1:0] timer;

    // power-up values, equal to the reset values
    initial begin
        lock_sync = '0;
        state = WAIT_LOCK;
        timer = '0;
        gearbox_stop = 1'b0;
        gearbox_reset = 1'b1;
        gearbox_ready = 1'b0;
    end

    always_ff @(posedge clk_ctrl or negedge sequencer_clear_n) begin
        if (!sequencer_clear_n) begin
            state <= WAIT_LOCK;
            timer <= '0;
            gearbox_stop <= 1'b0;
            gearbox_reset <= 1'b1;
            gearbox_ready <= 1'b0;
        end else begin
            timer <= timer + 1'b1;
            case (state)
                WAIT_LOCK: begin
                    if (!lock_sync[1])
                        timer <= '0;
                    else if (timer == TIMER_WIDTH'(SETTLE_CYCLES - 1)) begin
                        state <= STOP_EDGE;
                        timer <= '0;
                        gearbox_stop <= 1'b1;
                    end
                end
                STOP_EDGE: begin
                    if (timer == TIMER_WIDTH'(STEP_CYCLES - 1)) begin
                        state <= RELEASE_DIVIDER;
                        timer <= '0;
                        gearbox_reset <= 1'b0;
                    end
                end
                RELEASE_DIVIDER: begin
                    if (timer == TIMER_WIDTH'(STEP_CYCLES - 1)) begin
                        state <= START_EDGE;
                        timer <= '0;
                        gearbox_stop <= 1'b0;
                    end
                end
                START_EDGE: begin
                    if (timer == TIMER_WIDTH'(STEP_CYCLES - 1)) begin
                        state <= RUNNING;
                        timer <= '0;
                        gearbox_ready <= 1'b1;
                    end
                end
                default: timer <= '0;
            endcase
        end
    end

endmodule

`default_nettype wire
