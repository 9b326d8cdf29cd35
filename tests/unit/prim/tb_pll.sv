// PLL model test

`timescale 1ns / 1ps
`default_nettype none

module tb_pll;

    int errors = 0;

    task automatic check(input bit condition, input string message);
        if (condition)
            $display("  ok    %s", message);
        else begin
            $display("  FAIL  %s", message);
            errors++;
        end
    endtask

    // 25 MHz reference that the test can stop
    logic reference = 1'b0;
    logic reference_on = 1'b1;

    initial begin
        forever begin
            #20.0;
            reference = reference_on ? ~reference : 1'b0;
        end
    end

    // three PLLs with the settings of the clock module
    logic core_clock;
    logic core_lock;
    logic tx_clock;
    logic tx90_clock;
    logic eth_lock;
    logic ctrl_clock;
    logic ctrl_lock;

    EHXPLLL #(
        .CLKI_DIV(5), .CLKFB_DIV(48), .CLKOP_DIV(2), .CLKOP_CPHASE(0), .FEEDBK_PATH("CLKOP")
    ) core_pll (
        .CLKI(reference), .CLKFB(core_clock), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
        .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(core_clock), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(core_lock), .INTLOCK(),
        .REFCLK(), .CLKINTFB()
    );

    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(5), .CLKOP_DIV(5), .CLKOP_CPHASE(2), .CLKOS_ENABLE("ENABLED"),
        .CLKOS_DIV(5), .CLKOS_CPHASE(3), .CLKOS_FPHASE(2), .FEEDBK_PATH("CLKOP")
    ) eth_pll (
        .CLKI(reference), .CLKFB(tx_clock), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
        .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(tx_clock), .CLKOS(tx90_clock), .CLKOS2(), .CLKOS3(), .LOCK(eth_lock), .INTLOCK(),
        .REFCLK(), .CLKINTFB()
    );

    EHXPLLL #(
        .CLKI_DIV(5), .CLKFB_DIV(12), .CLKOP_DIV(10), .CLKOP_CPHASE(4), .FEEDBK_PATH("CLKOP")
    ) ctrl_pll (
        .CLKI(reference), .CLKFB(ctrl_clock), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
        .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(ctrl_clock), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(ctrl_lock), .INTLOCK(),
        .REFCLK(), .CLKINTFB()
    );

    // edge time stamps
    realtime core_rise = 0.0, core_period = 0.0;
    realtime tx_rise = 0.0, tx_period = 0.0;
    realtime tx90_rise = 0.0;
    realtime ctrl_rise = 0.0, ctrl_period = 0.0;
    realtime reference_rise = 0.0;
    int core_edges = 0;
    int tx_edges = 0;

    always @(posedge core_clock) begin
        core_period = $realtime - core_rise;
        core_rise = $realtime;
        core_edges++;
    end

    always @(posedge tx_clock) begin
        tx_period = $realtime - tx_rise;
        tx_rise = $realtime;
        tx_edges++;
    end

    always @(posedge tx90_clock)
        tx90_rise = $realtime;

    always @(posedge ctrl_clock) begin
        ctrl_period = $realtime - ctrl_rise;
        ctrl_rise = $realtime;
    end

    always @(posedge reference)
        reference_rise = $realtime;

    function automatic bit near(input real value, input real target);
        return value > target - 0.002 && value < target + 0.002;
    endfunction

    // Reference off 25 MHz, with edge times accumulated in real numbers so
    // that an offset far below the 1 ps time step still shows in the mean
    // period
    logic offset_reference = 1'b0;
    real offset_period = 40.0 / (1.0 + 28.0e-6);

    // The delay to the next edge is computed at run time.
    /* verilator lint_off ZERODLY */
    initial begin : offset_oscillator
        realtime next_edge;
        next_edge = 0.0;
        forever begin
            next_edge = next_edge + offset_period / 2.0;
            #(next_edge - $realtime);
            offset_reference = ~offset_reference;
        end
    end
    /* verilator lint_on ZERODLY */

    // Ethernet PLL settings, and a PLL with four dividers
    logic offset_tx_clock;
    logic offset_tx90_clock;
    logic offset_eth_lock;
    logic [3:0] divider_clocks;
    logic divider_lock;

    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(5), .CLKOP_DIV(5), .CLKOP_CPHASE(2), .CLKOS_ENABLE("ENABLED"),
        .CLKOS_DIV(5), .CLKOS_CPHASE(3), .CLKOS_FPHASE(2), .FEEDBK_PATH("CLKOP")
    ) offset_eth_pll (
        .CLKI(offset_reference), .CLKFB(offset_tx_clock), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
        .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(offset_tx_clock), .CLKOS(offset_tx90_clock), .CLKOS2(), .CLKOS3(), .LOCK(offset_eth_lock),
        .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    // VCO 600 MHz, outputs of 100 (feedback), 200, 50 and 75 MHz
    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(4), .CLKOP_DIV(6), .CLKOP_CPHASE(5),
        .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(3), .CLKOS_CPHASE(2), .CLKOS_FPHASE(4),
        .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(12), .CLKOS2_CPHASE(14),
        .CLKOS3_ENABLE("ENABLED"), .CLKOS3_DIV(8), .CLKOS3_CPHASE(7), .CLKOS3_FPHASE(3),
        .FEEDBK_PATH("CLKOP")
    ) divider_pll (
        .CLKI(offset_reference), .CLKFB(divider_clocks[0]), .PHASESEL1(1'b0), .PHASESEL0(1'b0),
        .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(divider_clocks[0]), .CLKOS(divider_clocks[1]), .CLKOS2(divider_clocks[2]),
        .CLKOS3(divider_clocks[3]), .LOCK(divider_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    // Each probe holds the edges of one clock against the last feedback rise
    // of its PLL, in VCO periods. An edge must sit at the programmed phase,
    // with the falling edge half a divider later, and only whole multiples of
    // the step are free, which is gcd(divider, feedback divider) for an
    // output and the feedback divider for the reference.
    localparam int PROBES = 6;
    localparam real PROBE_TOLERANCE = 0.002;

    string probe_name [PROBES] = '{
        "Ethernet CLKOS", "four-divider CLKOS", "four-divider CLKOS2", "four-divider CLKOS3",
        "Ethernet CLKI", "four-divider CLKI"
    };
    int probe_pll [PROBES] = '{0, 1, 1, 1, 0, 1};
    real probe_phase [PROBES] = '{1.25, -2.5, 9.0, 2.375, 0.0, 0.0};
    int probe_divider [PROBES] = '{5, 3, 12, 8, 0, 0};
    int probe_step [PROBES] = '{5, 3, 6, 2, 5, 6};
    int vco_multiplier [2] = '{25, 24};

    bit probing = 0;
    realtime feedback_rise [2] = '{-1.0, -1.0};
    int probe_edges [PROBES] = '{0, 0, 0, 0, 0, 0};
    int probe_misses [PROBES] = '{0, 0, 0, 0, 0, 0};
    real probe_low [PROBES] = '{1.0e9, 1.0e9, 1.0e9, 1.0e9, 1.0e9, 1.0e9};
    real probe_high [PROBES] = '{-1.0e9, -1.0e9, -1.0e9, -1.0e9, -1.0e9, -1.0e9};
    realtime probe_first_miss [PROBES] = '{-1.0, -1.0, -1.0, -1.0, -1.0, -1.0};
    int lock_drops = 0;

    always @(posedge offset_tx_clock) feedback_rise[0] = $realtime;
    always @(posedge divider_clocks[0]) feedback_rise[1] = $realtime;
    always @(negedge offset_eth_lock or negedge divider_lock) if (probing) lock_drops++;

    // Judge one edge against the last feedback rise
    function automatic void judge_edge(input int probe, input bit rising);
        real vco;
        real phase;
        real error;
        realtime rise;
        rise = feedback_rise[probe_pll[probe]];
        if (!probing || rise < 0.0) return;
        vco = offset_period / vco_multiplier[probe_pll[probe]];
        phase = ($realtime - rise) / vco - probe_phase[probe] - (rising ? 0.0 : probe_divider[probe] / 2.0);
        error = (phase - probe_step[probe] * $floor(phase / probe_step[probe] + 0.5)) * vco;
        probe_edges[probe]++;
        if (error < probe_low[probe]) probe_low[probe] = error;
        if (error > probe_high[probe]) probe_high[probe] = error;
        if (error < -PROBE_TOLERANCE || error > PROBE_TOLERANCE) begin
            if (probe_misses[probe] == 0) probe_first_miss[probe] = $realtime;
            probe_misses[probe]++;
        end
    endfunction

    always @(offset_tx90_clock) judge_edge(0, offset_tx90_clock);
    always @(divider_clocks[1]) judge_edge(1, divider_clocks[1]);
    always @(divider_clocks[2]) judge_edge(2, divider_clocks[2]);
    always @(divider_clocks[3]) judge_edge(3, divider_clocks[3]);

    // A feedback rise in the same time step may come before or after, which
    // the step leaves the same.
    always @(posedge offset_reference) begin
        judge_edge(4, 1'b1);
        judge_edge(5, 1'b1);
    end

    // Print and clear the figures of one stretch
    task automatic report_probes(input string label);
        string first;
        for (int probe = 0; probe < PROBES; probe++) begin
            first = "";
            if (probe_misses[probe] > 0)
                first = $sformatf(", first at %0.3f us", probe_first_miss[probe] / 1000.0);
            check(probe_edges[probe] > 1000 && probe_misses[probe] == 0,
                  $sformatf("%s, %s: %0d edges, %0d off the programmed phase by more than %0.0f ps, deviation %0.1f to %0.1f ps%s",
                            label, probe_name[probe], probe_edges[probe], probe_misses[probe],
                            PROBE_TOLERANCE * 1000.0, probe_low[probe] * 1000.0, probe_high[probe] * 1000.0, first));
            probe_edges[probe] = 0;
            probe_misses[probe] = 0;
            probe_low[probe] = 1.0e9;
            probe_high[probe] = -1.0e9;
        end
    endtask

    // Reference offsets in the order run, each entered from the start, by a
    // relock or by a step while locked. The steps to +50 and to -28 ppm move
    // the reference period by 3.6 and 3.1 ps. A model that keeps an edge
    // schedule of its own per output was seen to walk in every one of these
    // stretches, and at -28 ppm only after the step.
    localparam int OFFSETS = 5;
    localparam real OFFSET_TIME = 200000.0;
    real offset_ppm [OFFSETS] = '{28.0, -41.0, 50.0, -28.0, -37.0};
    bit offset_relock [OFFSETS] = '{0, 1, 0, 0, 1};

    // Relock both PLLs on the offset reference at a new offset
    task automatic relock_offset(input real ppm);
        probing = 0;
        fork
            offset_eth_pll.lose_lock(1000.0);
            divider_pll.lose_lock(1000.0);
        join_none
        #500.0;
        offset_period = 40.0 / (1.0 + ppm * 1.0e-6);
        feedback_rise = '{-1.0, -1.0};
        #(500.0 + 80 * 40.0);
        check(offset_eth_lock && divider_lock, $sformatf("both PLLs relocked at %0.0f ppm", ppm));
        probing = 1;
    endtask

    realtime unlock_time;
    int edges_before;
    string entry;

    initial begin
        $display("tb_pll: start");
        eth_pll.lock_delay_cycles = 20;

        // lock and frequencies
        $display("tb_pll: lock and frequencies");
        check(!core_lock && !eth_lock && !ctrl_lock, "no lock at time zero");
        #(19 * 40.0);
        check(!eth_lock, "Ethernet PLL still unlocked before 20 reference cycles");
        #(10 * 40.0);
        check(eth_lock, "Ethernet PLL locked after 20 reference cycles");
        #(80 * 40.0);
        check(core_lock && ctrl_lock, "core and control PLLs locked after 64 reference cycles");
        check(near(core_period, 1000.0 / 240.0), $sformatf("core CLKOP period %0.4f ns", core_period));
        check(near(tx_period, 8.0), $sformatf("Ethernet CLKOP period %0.4f ns", tx_period));
        check(near(ctrl_period, 1000.0 / 60.0), $sformatf("control CLKOP period %0.4f ns", ctrl_period));

        // phase of CLKOS and alignment of CLKOP
        $display("tb_pll: phase");
        @(posedge tx90_clock);
        #0.001;
        check(near(tx90_rise - tx_rise, 2.0), $sformatf("CLKOS lags CLKOP by %0.4f ns (90 degrees)", tx90_rise - tx_rise));
        @(posedge reference);
        #0.001;
        check(near(tx_rise, reference_rise), "Ethernet CLKOP rises with the reference");

        // loss of lock through the task
        $display("tb_pll: lose_lock task");
        fork
            eth_pll.lose_lock(400.0);
        join_none
        #1.0;
        check(!eth_lock, "LOCK falls at once on lose_lock");
        edges_before = tx_edges;
        #300.0;
        check(tx_edges == edges_before, "outputs stop while the lock is lost");
        #(100.0 + 25 * 40.0);
        check(eth_lock, "LOCK returns after the hold and the lock delay");
        check(tx_edges > edges_before + 100, "outputs run again");

        // loss of lock through force
        $display("tb_pll: force on hold_unlocked");
        force core_pll.hold_unlocked = 1'b1;
        #50.0;
        check(!core_lock, "LOCK falls while hold_unlocked is forced");
        release core_pll.hold_unlocked;
        core_pll.hold_unlocked = 1'b0;
        #(70 * 40.0);
        check(core_lock, "LOCK returns after release");

        // stopped clock with lock held
        $display("tb_pll: stop_outputs task");
        fork
            core_pll.stop_outputs(300.0);
        join_none
        #10.0;
        edges_before = core_edges;
        #200.0;
        check(core_lock && core_edges == edges_before, "CLKOP stopped while LOCK stays high");
        #200.0;
        check(core_edges > edges_before, "CLKOP runs after stop_outputs ends");

        // reference lost
        $display("tb_pll: reference lost");
        reference_on = 1'b0;
        unlock_time = $realtime;
        wait (!ctrl_lock);
        check($realtime - unlock_time < 150.0, $sformatf("LOCK falls %0.1f ns after the reference stops", $realtime - unlock_time));
        edges_before = core_edges;
        #200.0;
        check(core_edges == edges_before, "outputs stop without a reference");
        reference_on = 1'b1;
        #(80 * 40.0);
        check(core_lock && eth_lock && ctrl_lock, "every PLL relocks when the reference returns");

        // offset reference and steps while locked
        while ($realtime < 10000.0)
            #100.0;
        check(offset_eth_lock && divider_lock, "both PLLs on the offset reference locked");
        probing = 1;
        for (int index = 0; index < OFFSETS; index++) begin
            if (offset_relock[index])
                relock_offset(offset_ppm[index]);
            else if (index > 0) begin
                @(posedge offset_reference);
                #1.0;
                offset_period = 40.0 / (1.0 + offset_ppm[index] * 1.0e-6);
            end
            entry = index == 0 ? "from the start" : offset_relock[index] ? "after a relock" : "after a step while locked";
            $display("tb_pll: reference at %0.0f ppm for %0.0f us, %s", offset_ppm[index], OFFSET_TIME / 1000.0, entry);
            #(OFFSET_TIME);
            report_probes($sformatf("%0.0f ppm", offset_ppm[index]));
        end
        probing = 0;
        check(lock_drops == 0, $sformatf("LOCK fell %0d times on a step of the offset reference", lock_drops));

        if (errors == 0)
            $display("tb_pll: PASS");
        else
            $display("tb_pll: FAIL (%0d errors)", errors);
        $finish;
    end

    initial begin
        #2000000.0;
        $display("tb_pll: FAIL (time-out)");
        $finish;
    end

endmodule

`default_nettype wire
