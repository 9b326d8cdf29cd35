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

    // Test hooks, set or forced by a testbench through the hierarchy. They
    // are initialised in their declarations, because a testbench can set
    // them at time zero and an initial block here could overwrite that.
    integer lock_delay_cycles = 64;
    logic hold_unlocked = 1'b0;
    logic hold_stopped = 1'b0;

    // divider and phase tables
    function automatic integer divider(input integer index);
        case (index)
            0: divider = CLKOP_DIV;
            1: divider = CLKOS_DIV;
            2: divider = CLKOS2_DIV;
            default: divider = CLKOS3_DIV;
        endcase
    endfunction

    function automatic integer phase_eighths(input integer index);
        case (index)
            0: phase_eighths = 8 * CLKOP_CPHASE + CLKOP_FPHASE;
            1: phase_eighths = 8 * CLKOS_CPHASE + CLKOS_FPHASE;
            2: phase_eighths = 8 * CLKOS2_CPHASE + CLKOS2_FPHASE;
            default: phase_eighths = 8 * CLKOS3_CPHASE + CLKOS3_FPHASE;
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
    //
    // Every output edge sits on one VCO phase count, in eighths of a VCO
    // period, and is timed from the last feedback rise. A new CLKI period is
    // taken up only at a feedback rise, because outputs that each follow it at
    // their own edges drift apart by a step at every change.
    logic [3:0] clocks;
    logic [3:0] levels;
    longint next_phase [4];
    longint anchor_phase;
    real anchor_time;
    real vco_period;

    function automatic real feedback_vco_period();
        return reference_period * CLKI_DIV / (CLKFB_DIV * divider(FEEDBACK_INDEX));
    endfunction

    task automatic plan_outputs(input real start);
        longint offset;
        vco_period = feedback_vco_period();
        anchor_time = start;
        anchor_phase = 0;
        levels = 4'b0000;
        for (int i = 0; i < 4; i++) begin
            offset = phase_eighths(i) - phase_eighths(FEEDBACK_INDEX);
            while (offset < 0)
                offset = offset + 8 * divider(i);
            next_phase[i] = offset;
        end
    endtask

    // phase detector
    //
    // Every CLKFB_DIV-th feedback rise meets the phase detector and is moved
    // onto its CLKI rise, which keeps the feedback output on CLKI after a
    // step of the reference period. Such a rise waits for CLKI up to a
    // sixteenth of a VCO period past the due time, and a CLKI rise up to that
    // much early releases it at once. No other edge can fall in this window,
    // because edges are an eighth apart. The rise is held past the due time
    // only when the next CLKI rise is expected in the window, so a stopped or
    // far-off reference leaves it at the due time.

    // Keep the window start at module level, because a forked wait on an
    // automatic variable dereferences a null pointer under Verilator 5.
    real window_start;

    task automatic meet_reference(inout real edge_time);
        real window;
        real expected;
        real deadline;

        // open the window
        window = vco_period / 16.0;
        if (edge_time - window > $realtime)
            #(edge_time - window - $realtime);
        window_start = $realtime;

        // set the latest release
        expected = last_edge + reference_period;
        deadline = edge_time;
        if (reference_ok && expected >= window_start && expected <= edge_time + window)
            deadline = edge_time + window;

        // Wait on last_edge rather than on CLKI. The measure block sets it
        // after the new period, so a CLKI rise earlier in this time step is
        // not missed and its period is already taken.
        if (last_edge < window_start && deadline > $realtime) begin
            fork
                #(deadline - $realtime);
                wait (last_edge >= window_start);
            join_any
            disable fork;
        end
        edge_time = (last_edge >= window_start) ? last_edge : deadline;
    endtask

    initial begin : generate_outputs
        longint phase;
        longint compare_span;
        real edge_time;
        logic feedback_rise;
        clocks = 4'b0000;
        levels = 4'b0000;
        compare_span = 8 * CLKFB_DIV * divider(FEEDBACK_INDEX);
        forever begin
            if (outputs_on !== 1'b1) begin
                clocks = 4'b0000;
                @(posedge outputs_on);
                @(posedge CLKI);
                plan_outputs($realtime);
            end
            if (ENABLED == 4'b0000)
                @(negedge outputs_on);
            else begin
                // find the next edge on the phase count
                phase = next_phase[FEEDBACK_INDEX];
                for (int i = 0; i < 4; i++)
                    if (ENABLED[i] && next_phase[i] < phase)
                        phase = next_phase[i];
                edge_time = anchor_time + (phase - anchor_phase) * vco_period / 8.0;
                if (phase > 0 && phase == next_phase[FEEDBACK_INDEX] && phase % compare_span == 0)
                    meet_reference(edge_time);
                else if (edge_time > $realtime)
                    #(edge_time - $realtime);

                // toggle every divider on this phase
                feedback_rise = 1'b0;
                for (int i = 0; i < 4; i++)
                    if ((ENABLED[i] || i == FEEDBACK_INDEX) && next_phase[i] == phase) begin
                        levels[i] = ~levels[i];
                        next_phase[i] = next_phase[i] + 4 * divider(i);
                        if (i == FEEDBACK_INDEX && levels[i])
                            feedback_rise = 1'b1;
                    end
                clocks = levels & ENABLED;

                // move the anchor on a feedback rise
                if (feedback_rise) begin
                    anchor_time = edge_time;
                    anchor_phase = phase;
                    if (reference_period > 0.0)
                        vco_period = feedback_vco_period();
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
