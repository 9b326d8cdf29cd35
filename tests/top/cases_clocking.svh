// Reference clock cases

  // TXC trails every TXD and TX_CTL change by the 90 degrees of CLKOS, and
  // the change follows the TXC edge before it by the same 2.0 ns. The 3 ps
  // tolerance covers the 1 ps time step at both edges and the 0.06 ps by
  // which 50 ppm moves a 2.0 ns phase. A lag that walks by 0.3 ps per us
  // leaves it within 10 us, far inside the traffic of the case.
  localparam real TX_CLOCK_TRAIL = 2.0;
  localparam real TX_TRAIL_TOLERANCE = 0.003;
  localparam real TX_CLOCK_PERIOD = 8.0;

  // transmit pin timing of port A
  bit tx_watching = 0;
  int tx_changes = 0;
  int tx_bad_trail = 0;
  int tx_bad_lead = 0;
  int tx_double_changes = 0;

  // ranges of the interval since the last report (0) and of the whole case (1)
  real tx_trail_low [2] = '{1.0e9, 1.0e9};
  real tx_trail_high [2] = '{-1.0e9, -1.0e9};
  real tx_lead_low [2] = '{1.0e9, 1.0e9};
  real tx_lead_high [2] = '{-1.0e9, -1.0e9};
  int tx_interval_changes = 0;
  int txc_rises = 0;
  realtime txc_first_rise = -1.0;
  realtime txc_last_rise = -1.0;

  // Watch every TXC edge and every data change at the pins
  task automatic watch_tx_pins();
    realtime last_edge;
    realtime first_change;
    realtime change_time;
    logic clock_before;
    logic [4:0] data_before;
    real trail;
    real lead;
    last_edge = -1.0;
    first_change = -1.0;
    change_time = -1.0;
    clock_before = eth0_txc;
    data_before = {eth0_tx_ctl, eth0_txd};
    while (tx_watching) begin
      @(eth0_txc or eth0_txd or eth0_tx_ctl);

      // data change, judged against the TXC edge before it
      if ({eth0_tx_ctl, eth0_txd} !== data_before && $realtime != change_time) begin
        change_time = $realtime;
        tx_changes++;
        tx_interval_changes++;
        if (first_change >= 0.0) tx_double_changes++;
        else first_change = $realtime;
        if (last_edge >= 0.0) begin
          lead = $realtime - last_edge;
          for (int range = 0; range < 2; range++) begin
            if (lead < tx_lead_low[range]) tx_lead_low[range] = lead;
            if (lead > tx_lead_high[range]) tx_lead_high[range] = lead;
          end
          if (lead < TX_CLOCK_PERIOD / 2.0 - TX_CLOCK_TRAIL - TX_TRAIL_TOLERANCE ||
              lead > TX_CLOCK_PERIOD / 2.0 - TX_CLOCK_TRAIL + TX_TRAIL_TOLERANCE) begin
            tx_bad_lead++;
            if (tx_bad_lead <= 5)
              fail($sformatf("TXD or TX_CTL changes %0.0f ps after a TXC edge, expected %0.0f +- %0.0f ps",
                             lead * 1000.0, (TX_CLOCK_PERIOD / 2.0 - TX_CLOCK_TRAIL) * 1000.0,
                             TX_TRAIL_TOLERANCE * 1000.0));
          end
        end
      end
      data_before = {eth0_tx_ctl, eth0_txd};

      // TXC edge, judged against the data change before it
      if (eth0_txc !== clock_before) begin
        clock_before = eth0_txc;
        last_edge = $realtime;
        if (eth0_txc === 1'b1) begin
          if (txc_first_rise < 0.0) txc_first_rise = $realtime;
          txc_last_rise = $realtime;
          txc_rises++;
        end
        if (first_change >= 0.0) begin
          trail = $realtime - first_change;
          for (int range = 0; range < 2; range++) begin
            if (trail < tx_trail_low[range]) tx_trail_low[range] = trail;
            if (trail > tx_trail_high[range]) tx_trail_high[range] = trail;
          end
          if (trail < TX_CLOCK_TRAIL - TX_TRAIL_TOLERANCE || trail > TX_CLOCK_TRAIL + TX_TRAIL_TOLERANCE) begin
            tx_bad_trail++;
            if (tx_bad_trail <= 5)
              fail($sformatf("TXC edge trails a TXD or TX_CTL change by %0.0f ps, expected %0.0f +- %0.0f ps",
                             trail * 1000.0, TX_CLOCK_TRAIL * 1000.0, TX_TRAIL_TOLERANCE * 1000.0));
          end
          first_change = -1.0;
        end
      end
    end
  endtask

  // Print the ranges of one interval or of the whole case, and start the next interval
  function automatic void report_tx_range(input string label, input int range);
    int changes;
    changes = range == 0 ? tx_interval_changes : tx_changes;
    if (changes == 0) note($sformatf("%s: no TXD or TX_CTL change", label));
    else note($sformatf("%s: %0d data changes, TXC trails them by %0.0f to %0.0f ps, they follow a TXC edge by %0.0f to %0.0f ps",
                        label, changes, tx_trail_low[range] * 1000.0, tx_trail_high[range] * 1000.0,
                        tx_lead_low[range] * 1000.0, tx_lead_high[range] * 1000.0));
    tx_interval_changes = 0;
    tx_trail_low[0] = 1.0e9;
    tx_trail_high[0] = -1.0e9;
    tx_lead_low[0] = 1.0e9;
    tx_lead_high[0] = -1.0e9;
  endfunction

  // reference_offset_txc: register traffic on port A with every reference off 25 MHz
  task automatic case_reference_offset_txc();
    realtime traffic_end;
    realtime report_time;
    real measured_ppm;
    real period;
    int rounds;
    int status;
    int total_changes;
    int total_bad;
    logic [31:0] value;
    logic [31:0] words [$];
    words_t data;
    engine_state_t state;

    // references and the watch
    for (int index = 0; index < 3; index++)
      note($sformatf("%s %s", reference_name(index), reference_own[index] ?
                     $sformatf("at %0.3f ppm", reference_ppm[index]) : "on the common oscillator"));
    check(reference_own[1] && reference_ppm[1] != 0.0,
          "ref_clk_eth runs on the common oscillator, so the case needs +ref_clk_eth_ppm");
    tx_watching = 1;
    fork
      watch_tx_pins();
    join_none

    // bring-up and configuration
    start_case(1, 0);
    step = "configure";
    send_phase("reg_config.hex", reg_config, words, status);
    check(status == STATUS_DONE, $sformatf("configuration answered status %0d", status));
    report_tx_range("bring-up", 0);

    // register traffic
    step = "register traffic";
    note("register traffic on port A for 1,000 us");
    traffic_end = $realtime + 1.0e6;
    report_time = $realtime + 100000.0;
    rounds = 0;
    data = new [2];
    while ($realtime < traffic_end) begin
      read_state(state);
      read_link(0, words);
      read_link(1, words);
      data[0] = stripe_number + 32'(rounds);
      data[1] = 32'(stripe_lines);
      write_registers(REG_STRIPE_NUMBER, data, status);
      check(status == STATUS_DONE, $sformatf("STRIPE_NUMBER write answered status %0d", status));
      read_register(REG_STRIPE_NUMBER, value);
      check(value == data[0], $sformatf("STRIPE_NUMBER reads %0d after a write of %0d", value, data[0]));
      rounds++;
      if ($realtime >= report_time) begin
        report_tx_range($sformatf("%0d rounds", rounds), 0);
        report_time += 100000.0;
      end
    end
    tx_watching = 0;
    if (tx_interval_changes > 0) report_tx_range("last rounds", 0);
    report_tx_range("whole case", 1);

    // TXC frequency from ref_clk_eth. A walk of 0.3 ps per us is 0.3 ppm, and
    // one time step over the case is below 0.001 ppm.
    step = "results";
    period = txc_rises > 1 ? (txc_last_rise - txc_first_rise) / (txc_rises - 1) : TX_CLOCK_PERIOD;
    measured_ppm = (TX_CLOCK_PERIOD / period - 1.0) * 1.0e6;
    check(txc_rises > 100000 && measured_ppm > reference_ppm[1] - 0.05 && measured_ppm < reference_ppm[1] + 0.05,
          $sformatf("mean TXC period %0.7f ns over %0d rises is %0.3f ppm, ref_clk_eth runs at %0.3f ppm", period,
                    txc_rises, measured_ppm, reference_ppm[1]));
    note($sformatf("mean TXC period %0.7f ns over %0d rises, %0.3f ppm", period, txc_rises, measured_ppm));

    // pin timing over the case
    total_changes = tx_changes;
    total_bad = tx_bad_trail + tx_bad_lead;
    check(total_changes > 1000, $sformatf("only %0d TXD or TX_CTL changes at the pins", total_changes));
    check(tx_double_changes == 0,
          $sformatf("TXD or TX_CTL changed twice between two TXC edges %0d times", tx_double_changes));
    check(total_bad == 0,
          $sformatf("%0d trails and %0d leads of %0d data changes off %0.0f +- %0.0f ps, trail %0.0f to %0.0f ps, lead %0.0f to %0.0f ps",
                    tx_bad_trail, tx_bad_lead, total_changes, TX_CLOCK_TRAIL * 1000.0, TX_TRAIL_TOLERANCE * 1000.0,
                    tx_trail_low[1] * 1000.0, tx_trail_high[1] * 1000.0, tx_lead_low[1] * 1000.0,
                    tx_lead_high[1] * 1000.0));
  endtask
