// PLL model

`timescale 1ns / 1ps
`default_nettype none

// The model schedules edges in real time with blocking assignments, and its
// string parameters are compared against literals of other lengths. Its
// delays are computed at run time. Dynamic phase, trim and standby inputs
// are accepted and ignored.
/* verilator lint_off BLKSEQ */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off ZERODLY */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */

module EHXPLLL #(
    parameter integer CLKI_DIV = 1,
    parameter integer CLKFB_DIV = 1,
    parameter integer CLKOP_DIV = 8,
    parameter integer CLKOS_DIV = 8,
    parameter integer CLKOS2_DIV = 8,
    parameter integer CLKOS3_DIV = 8,
    parameter CLKOP_ENABLE = "ENABLED",
    parameter CLKOS_ENABLE = "DISABLED",
    parameter CLKOS2_ENABLE = "DISABLED",
    parameter CLKOS3_ENABLE = "DISABLED",
    parameter integer CLKOP_CPHASE = 0,
    parameter integer CLKOS_CPHASE = 0,
    parameter integer CLKOS2_CPHASE = 0,
    parameter integer CLKOS3_CPHASE = 0,
    parameter integer CLKOP_FPHASE = 0,
    parameter integer CLKOS_FPHASE = 0,
    parameter integer CLKOS2_FPHASE = 0,
    parameter integer CLKOS3_FPHASE = 0,
    parameter FEEDBK_PATH = "CLKOP",
    parameter CLKOP_TRIM_POL = "RISING",
    parameter integer CLKOP_TRIM_DELAY = 0,
    parameter CLKOS_TRIM_POL = "RISING",
    parameter integer CLKOS_TRIM_DELAY = 0,
    parameter OUTDIVIDER_MUXA = "DIVA",
    parameter OUTDIVIDER_MUXB = "DIVB",
    parameter OUTDIVIDER_MUXC = "DIVC",
    parameter OUTDIVIDER_MUXD = "DIVD",
    parameter integer PLL_LOCK_MODE = 0,
    parameter integer PLL_LOCK_DELAY = 200,
    parameter STDBY_ENABLE = "DISABLED",
    parameter REFIN_RESET = "DISABLED",
    parameter SYNC_ENABLE = "DISABLED",
    parameter INT_LOCK_STICKY = "ENABLED",
    parameter DPHASE_SOURCE = "DISABLED",
    parameter PLLRST_ENA = "DISABLED",
    parameter INTFB_WAKE = "DISABLED"
) (
    input  wire CLKI,
    input  wire CLKFB,
    input  wire PHASESEL1,
    input  wire PHASESEL0,
    input  wire PHASEDIR,
    input  wire PHASESTEP,
    input  wire PHASELOADREG,
    input  wire STDBY,
    input  wire PLLWAKESYNC,
    input  wire RST,
    input  wire ENCLKOP,
    input  wire ENCLKOS,
    input  wire ENCLKOS2,
    input  wire ENCLKOS3,
    output wire CLKOP,
    output wire CLKOS,
    output wire CLKOS2,
    output wire CLKOS3,
    output wire LOCK,
    output wire INTLOCK,
    output wire REFCLK,
    output wire CLKINTFB
);

    // test hooks, set or forced by a testbench through the hierarchy
    integer lock_delay_cycles;
    logic hold_unlocked;
    logic hold_stopped;

    initial begin
        lock_delay_cycles = 64;
        hold_unlocked = 1'b0;
        hold_stopped = 1'b0;
    end

    // divider and phase tables
    function automatic integer divider(input integer index);
        case (index)
            0: divider = CLKOP_DIV;
            1: divider = CLKOS_DIV;
            2: divider = CLKOS2_DIV;
            default: divider = CLKOS3_DIV;
        endcase
    endfunction

    function automatic real phase_steps(input integer index);
        case (index)
            0: phase_steps = CLKOP_CPHASE + CLKOP_FPHASE / 8.0;
            1: phase_steps = CLKOS_CPHASE + CLKOS_FPHASE / 8.0;
            2: phase_steps = CLKOS2_CPHASE + CLKOS2_FPHASE / 8.0;
            default: phase_steps = CLKOS3_CPHASE + CLKOS3_FPHASE / 8.0;
        endcase
    endfunction

    localparam logic [3:0] ENABLED = {
        CLKOS3_ENABLE == "ENABLED",
        CLKOS2_ENABLE == "ENABLED",
        CLKOS_ENABLE == "ENABLED",
        CLKOP_ENABLE == "ENABLED"
    };
    localparam integer FEEDBACK =
        (FEEDBK_PATH == "CLKOP" || FEEDBK_PATH == "INT_OP") ? 0 :
        (FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "INT_OS") ? 1 :
        (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? 2 :
        (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? 3 : -1;
    localparam integer FEEDBACK_INDEX = (FEEDBACK < 0) ? 0 : FEEDBACK;

    initial begin
        if (FEEDBACK < 0)
            $fatal(1, "EHXPLLL model: FEEDBK_PATH %s is not modelled", FEEDBK_PATH);
        if (DPHASE_SOURCE == "ENABLED")
            $fatal(1, "EHXPLLL model: dynamic phase shift is not modelled");
    end

    // reference measurement
    realtime last_edge;
    real reference_period;
    logic reference_ok;
    integer edges_seen;
    integer stable_edges;

    initial begin
        last_edge = 0.0;
        reference_period = 0.0;
        reference_ok = 1'b0;
        edges_seen = 0;
        stable_edges = 0;
    end

    always @(posedge CLKI) begin : measure
        real measured;
        if (edges_seen > 0) begin
            measured = $realtime - last_edge;
            if (reference_period > 0.0 &&
                (measured > 1.01 * reference_period || measured < 0.99 * reference_period))
                stable_edges = 0;
            else if (RST || STDBY || hold_unlocked)
                stable_edges = 0;
            else if (stable_edges < lock_delay_cycles)
                stable_edges = stable_edges + 1;
            reference_period = measured;
            reference_ok = 1'b1;
        end
        last_edge = $realtime;
        edges_seen = edges_seen + 1;
    end

    // reference watchdog
    initial begin : watchdog
        forever begin
            #(reference_period > 0.0 ? reference_period : 10.0);
            if (reference_ok && $realtime - last_edge > 2.5 * reference_period) begin
                reference_ok = 1'b0;
                edges_seen = 0;
                stable_edges = 0;
                reference_period = 0.0;
            end
        end
    end

    wire outputs_on = reference_ok && !RST && !STDBY && !hold_unlocked && !hold_stopped;
    wire locked = reference_ok && !RST && !STDBY && !hold_unlocked &&
                  stable_edges >= lock_delay_cycles;

    // output generator
    logic [3:0] clocks;
    real half_period [4];
    real next_toggle [4];
    real vco_period;
    real period_used;

    task automatic plan_outputs(input real start);
        real delay;
        vco_period = reference_period * CLKI_DIV / (CLKFB_DIV * divider(FEEDBACK_INDEX));
        period_used = reference_period;
        for (int i = 0; i < 4; i++) begin
            half_period[i] = vco_period * divider(i) / 2.0;
            delay = (phase_steps(i) - phase_steps(FEEDBACK_INDEX)) * vco_period;
            while (delay < 0.0)
                delay = delay + 2.0 * half_period[i];
            next_toggle[i] = start + delay;
        end
    endtask

    initial begin : generate_outputs
        real earliest;
        clocks = 4'b0000;
        forever begin
            if (outputs_on !== 1'b1) begin
                clocks = 4'b0000;
                @(posedge outputs_on);
                @(posedge CLKI);
                plan_outputs($realtime);
            end
            if (reference_period != period_used && reference_period > 0.0) begin
                vco_period = reference_period * CLKI_DIV / (CLKFB_DIV * divider(FEEDBACK_INDEX));
                period_used = reference_period;
                for (int i = 0; i < 4; i++)
                    half_period[i] = vco_period * divider(i) / 2.0;
            end
            earliest = -1.0;
            for (int i = 0; i < 4; i++)
                if (ENABLED[i] && (earliest < 0.0 || next_toggle[i] < earliest))
                    earliest = next_toggle[i];
            if (earliest < 0.0)
                @(negedge outputs_on);
            else begin
                if (earliest > $realtime)
                    #(earliest - $realtime);
                for (int i = 0; i < 4; i++)
                    if (ENABLED[i] && next_toggle[i] <= $realtime + 0.0005) begin
                        clocks[i] = ~clocks[i];
                        next_toggle[i] = next_toggle[i] + half_period[i];
                    end
            end
        end
    end

    // test hook tasks
    task lose_lock(input realtime duration);
        hold_unlocked = 1'b1;
        #(duration);
        hold_unlocked = 1'b0;
    endtask

    task stop_outputs(input realtime duration);
        hold_stopped = 1'b1;
        #(duration);
        hold_stopped = 1'b0;
    endtask

    assign CLKOP = clocks[0];
    assign CLKOS = clocks[1];
    assign CLKOS2 = clocks[2];
    assign CLKOS3 = clocks[3];
    assign LOCK = (locked === 1'b1);
    assign INTLOCK = (locked === 1'b1);
    assign REFCLK = CLKI;
    assign CLKINTFB = clocks[FEEDBACK_INDEX];

endmodule

`default_nettype wire
