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

    realtime unlock_time;
    int edges_before;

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

        if (errors == 0)
            $display("tb_pll: PASS");
        else
            $display("tb_pll: FAIL (%0d errors)", errors);
        $finish;
    end

    initial begin
        #100000.0;
        $display("tb_pll: FAIL (time-out)");
        $finish;
    end

endmodule

`default_nettype wire
