// Link register order tests
`timescale 1ns/1ps
`default_nettype none

module tb_link_order;

  import eth_pkg::*;

  logic clk = 0;
  logic rst = 1;

  always #8.333 clk = ~clk;

  // register bus
  logic        reg_req = 0, reg_we = 0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [1:0]  reg_status;

  // control unit side
  logic             open_stripe = 0, close_stripe = 0, resume_rewind = 0, clear_counters = 0;
  logic             stripe_open = 0;
  logic [31:0]      stripe_number = 32'd5;
  logic [1:0][31:0] seq_start = {32'd2000, 32'd1000};
  logic [1:0][31:0] resume, expect_seq, max_ahead, last_seq;
  logic [1:0]       ahead_seen, last_accepted, frame_accepted, frame_lost;

  // port side
  logic [1:0]                   ev_valid = '0, ev_ready;
  logic [1:0][EVENT_WIDTH-1:0]  ev_data = '0;
  logic [1:0]                   cfg_valid, cfg_ready;
  logic [1:0][CONFIG_WIDTH-1:0] cfg_data;
  logic [1:0]                   resume_valid = '0;
  logic [1:0][31:0]             resume_seq = '0;

  link_regs dut (
    .clk, .rst,
    .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata, .reg_status,
    .open_stripe, .close_stripe, .resume_rewind, .row_outage(1'b0), .clear_counters, .stripe_open,
    .stripe_number, .seq_start, .mac_address(48'h024C_4449_0000),
    .qualified(2'b11), .phy_status('0),
    .ev_valid, .ev_ready, .ev_data,
    .cfg_valid, .cfg_ready, .cfg_data,
    .resume_valid, .resume_seq,
    .resume, .expect_seq, .max_ahead, .ahead_seen, .last_accepted, .last_seq,
    .frame_accepted, .frame_lost, .frame_passed(), .frame_failed()
  );

  // register offsets of a link
  localparam logic [3:0] RESUME_REG = 4'h0, EXPECT_REG = 4'h1, ACCEPTED_REG = 4'h2, FCS_REG = 4'h3,
                         UNQUAL_REG = 4'h4, NOSTRIPE_REG = 4'h5, AHEAD_REG = 4'h6, BEHIND_REG = 4'h7,
                         CUT_REG = 4'h8, LOST_REG = 4'h9, REGISTER_REG = 4'hB, MAX_AHEAD_REG = 4'hC;

  // checks and planted expectations
  bit plant = 0;
  int checks = 0, failures = 0, design_failures = 0;

  function automatic void check(input string label, input logic [63:0] got, input logic [63:0] want);
    checks++;
    if (got !== want) design_failures++;
    if (plant) want = want ^ 64'd1;
    if (got !== want) begin
      failures++;
      $display("[%0.3f ns] FAIL check %s: got %0d (0x%0h), expected %0d (0x%0h)", $realtime, label, got, got,
               want, want);
    end
  endfunction

  task automatic say(input string message);
    $display("[%0.3f ns] link_order: %s", $realtime, message);
  endtask

  // Cycle plan. The value planned for cycle n is driven from the edge that
  // starts cycle n, so an event and a command planned for the same cycle
  // reach link_regs at the same edge.
  longint cycle = 0;
  logic [EVENT_WIDTH-1:0] event_plan [2][longint];
  logic [31:0]            commit_plan [2][longint];
  logic [3:0]             command_plan [longint];
  int                     refused = 0;

  localparam int OPEN = 0, CLOSE = 1, REWIND = 2, CLEAR = 3;

  // the rx side: takes every configuration word and answers each load with EV_LOADED
  typedef struct { longint due; logic [31:0] value; } loaded_t;
  loaded_t loaded_queue [2][$];
  logic [31:0] last_load [2];
  int cfg_busy [2] = '{0, 0};
  int accepted_strobes [2] = '{0, 0}, lost_strobes [2] = '{0, 0};
  localparam int LOADED_DELAY = 40;

  for (genvar link = 0; link < 2; link++) begin : rx_side
    assign cfg_ready[link] = cfg_busy[link] == 0;
  end

  always @(posedge clk) begin
    cycle++;
    for (int link = 0; link < 2; link++) begin
      // what happened in the cycle that ends at this edge
      if (ev_valid[link] && !ev_ready[link]) refused++;
      if (frame_accepted[link]) accepted_strobes[link]++;
      if (frame_lost[link]) lost_strobes[link]++;
      if (cfg_busy[link] > 0) cfg_busy[link] <= cfg_busy[link] - 1;
      if (cfg_valid[link] && cfg_ready[link]) begin
        cfg_busy[link] <= 3;
        // fields: load 113, expected number 112:81
        if (cfg_data[link][113]) begin
          last_load[link] = cfg_data[link][112:81];
          loaded_queue[link].push_back('{due: cycle + LOADED_DELAY, value: cfg_data[link][112:81]});
        end
      end

      // drive the next cycle
      if (event_plan[link].exists(cycle)) begin
        ev_valid[link] <= 1'b1;
        ev_data[link]  <= event_plan[link][cycle];
      end else if (loaded_queue[link].size() != 0 && loaded_queue[link][0].due <= cycle) begin
        ev_valid[link] <= 1'b1;
        ev_data[link]  <= {EV_LOADED, 1'b0, 1'b0, 32'd0, loaded_queue[link][0].value};
        void'(loaded_queue[link].pop_front());
      end else begin
        ev_valid[link] <= 1'b0;
      end
      resume_valid[link] <= commit_plan[link].exists(cycle);
      if (commit_plan[link].exists(cycle)) resume_seq[link] <= commit_plan[link][cycle];
    end
    open_stripe    <= command_plan.exists(cycle) && command_plan[cycle][OPEN];
    close_stripe   <= command_plan.exists(cycle) && command_plan[cycle][CLOSE];
    resume_rewind  <= command_plan.exists(cycle) && command_plan[cycle][REWIND];
    clear_counters <= command_plan.exists(cycle) && command_plan[cycle][CLEAR];
  end

  function automatic logic [EVENT_WIDTH-1:0] event_word(event_code_t code, logic last, logic match,
                                                        logic [31:0] number, logic [31:0] after);
    return {code, last, match, number, after};
  endfunction

  task automatic plan_event(int link, longint at, logic [EVENT_WIDTH-1:0] word);
    event_plan[link][at] = word;
  endtask

  task automatic plan_command(int command, longint at);
    logic [3:0] bits;
    bits = command_plan.exists(at) ? command_plan[at] : 4'd0;
    bits[command] = 1'b1;
    command_plan[at] = bits;
  endtask

  task automatic wait_cycle(longint at);
    while (cycle < at) @(posedge clk);
  endtask

  // register bus master, one request at a time, held until its answer
  task automatic read_reg(int link, logic [3:0] offset, output logic [31:0] value);
    @(posedge clk);
    reg_req  <= 1'b1;
    reg_we   <= 1'b0;
    reg_addr <= 16'h0030 + 16'(16 * link) + 16'(offset);
    do @(posedge clk); while (!reg_ack);
    value = reg_rdata;
    reg_req <= 1'b0;
    @(posedge clk);
  endtask

  task automatic expect_reg(int link, logic [3:0] offset, logic [31:0] want, string label);
    logic [31:0] value;
    read_reg(link, offset, value);
    check($sformatf("%s, link %0d offset 0x%0h", label, link, offset), value, want);
  endtask

  // clear the counters well away from the cycles under test
  task automatic clear_all();
    longint at;
    at = cycle + 4;
    plan_command(CLEAR, at);
    wait_cycle(at + 8);
  endtask

  // open stripe 5 on both links and leave it open
  task automatic open_fresh(logic [31:0] start_a, logic [31:0] start_b);
    longint at;
    seq_start = {start_b, start_a};
    at = cycle + 4;
    plan_command(OPEN, at);
    wait_cycle(at + 1);
    stripe_open = 1'b1;
    wait_cycle(at + LOADED_DELAY + 12);
  endtask

  // Watch a port from a cycle until now and require one value throughout.
  logic [1:0][31:0] watch_value;
  bit   [1:0]       watch_on = '0;
  int               watch_wrong [2] = '{0, 0};

  always @(posedge clk)
    for (int link = 0; link < 2; link++)
      if (watch_on[link] && expect_seq[link] !== watch_value[link]) watch_wrong[link]++;

  // A burst puts one event on each link in every cycle from three before to
  // three after a command. The events up to and including the command's own
  // cycle are before it, the others after it.
  localparam int BURST = 3;

  // old and new first sequence numbers, far apart
  localparam logic [31:0] OLD_A = 32'd1000, OLD_B = 32'd2000, NEW_A = 32'd7000, NEW_B = 32'd9000;

  function automatic logic [31:0] old_start(int link);
    return link == 0 ? OLD_A : OLD_B;
  endfunction

  function automatic logic [31:0] new_start(int link);
    return link == 0 ? NEW_A : NEW_B;
  endfunction

  function automatic string command_name(int command);
    return command == OPEN ? "OPEN" : command == CLOSE ? "CLOSE" : command == REWIND ? "the rewind" :
           "CLEAR_COUNTERS";
  endfunction

  // strobe counts of one test against the events it sent
  int accepted_mark [2], lost_mark [2];

  task automatic mark_strobes();
    for (int link = 0; link < 2; link++) begin
      accepted_mark[link] = accepted_strobes[link];
      lost_mark[link]     = lost_strobes[link];
    end
  endtask

  task automatic check_strobes(string label, int accepted, int lost_low, int lost_high);
    for (int link = 0; link < 2; link++) begin
      check($sformatf("%s, link %0d frame_accepted strobes", label, link), accepted_strobes[link] - accepted_mark[link],
            accepted);
      check($sformatf("%s, link %0d frame_lost strobes within %0d to %0d", label, link, lost_low, lost_high),
            lost_strobes[link] - lost_mark[link] >= lost_low && lost_strobes[link] - lost_mark[link] <= lost_high, 1);
    end
  endtask

  // the command in a cycle as the control unit gives it, with stripe_open
  task automatic command_at(int command, longint at);
    plan_command(command, at);
    if (command == OPEN) begin
      wait_cycle(at - 2);
      stripe_open = 1'b0;
      wait_cycle(at + 1);
      stripe_open = 1'b1;
    end else if (command == CLOSE || command == REWIND) begin
      wait_cycle(at);
      stripe_open = 1'b0;
    end
  endtask

  // Counters and STRIPE_LOST: a burst of one event code around OPEN or
  // CLEAR_COUNTERS. OPEN clears only STRIPE_LOST, CLEAR_COUNTERS every counter.
  task automatic count_burst(string name, int command, event_code_t code, logic match, logic [3:0] count_offset);
    longint at;
    int per_cut, per_lost, counted;
    say($sformatf("%s around %s", name, command_name(command)));
    clear_all();
    mark_strobes();
    at = cycle + 10;
    for (int offset = -BURST; offset <= BURST; offset++)
      for (int link = 0; link < 2; link++)
        if (code == EV_LOST)
          plan_event(link, at + offset, event_word(EV_LOST, 1'b0, match, 32'd2, 32'd3));
        else
          plan_event(link, at + offset, event_word(code, 1'b0, match, 32'd1500 + 32'(offset + BURST),
                                                    32'd1501 + 32'(offset + BURST)));
    command_at(command, at);
    wait_cycle(at + BURST + 6);

    per_cut  = code == EV_LOST ? 2 : 1;
    per_lost = code == EV_LOST ? 3 :
               match && (code == EV_UNQUAL || code == EV_NOSTRIPE || code == EV_AHEAD || code == EV_CUT);
    counted  = command == CLEAR ? BURST : 2 * BURST + 1;
    for (int link = 0; link < 2; link++) begin
      expect_reg(link, count_offset, 32'(per_cut * counted), $sformatf("%s counted", name));
      expect_reg(link, LOST_REG, 32'(per_lost * (command == CLOSE ? 2 * BURST + 1 : BURST)),
                 $sformatf("%s in STRIPE_LOST", name));
      if (code == EV_AHEAD && command == CLEAR)
        expect_reg(link, MAX_AHEAD_REG, 32'd1500 + 32'(2 * BURST), "MAX_AHEAD kept by CLEAR_COUNTERS");
      if (code == EV_ACCEPTED && command == CLEAR)
        expect_reg(link, EXPECT_REG, 32'd1501 + 32'(2 * BURST), "EXPECT kept by CLEAR_COUNTERS");
    end
    check_strobes(name, code == EV_ACCEPTED ? 2 * BURST + 1 : 0,
                  per_lost != 0 ? (command == CLOSE ? 2 * BURST + 1 : BURST) : 0, per_lost != 0 ? 2 * BURST + 1 : 0);
    if (command != CLEAR) wait_cycle(at + LOADED_DELAY + 12);
  endtask

  // EXPECT, RESUME and the last frame against OPEN and CLOSE. Accepted
  // frames, stale load answers and commits of the old stripe come before the
  // command. Link A has a load answer in the command's cycle and link B a
  // last frame.
  task automatic state_burst(int command);
    longint at;
    string name;
    name = command_name(command);
    say($sformatf("accepted frames, load answers and commits before %s", name));
    open_fresh(OLD_A, OLD_B);
    clear_all();
    mark_strobes();
    at = cycle + 12;
    seq_start = {NEW_B, NEW_A};
    for (int link = 0; link < 2; link++)
      for (int offset = -BURST; offset <= 0; offset++) begin
        plan_event(link, at + offset - 2 * BURST - 2, event_word(EV_ACCEPTED, 1'b1, 1'b1,
                   old_start(link) + 32'(offset + BURST), old_start(link) + 32'(offset + BURST + 1)));
        plan_event(link, at + offset, (offset == 0 || offset == -2) != (link == 1) ?
                   event_word(EV_LOADED, 1'b0, 1'b0, 32'd0, old_start(link) + 32'd77) :
                   event_word(EV_ACCEPTED, 1'b1, 1'b1, old_start(link) + 32'd4 + 32'((offset + 3) / 2),
                              old_start(link) + 32'd5 + 32'((offset + 3) / 2)));
        commit_plan[link][at + offset] = old_start(link) + 32'(offset + BURST);
      end
    command_at(command, at);
    wait_cycle(at + 4);
    watch_value = seq_start;
    watch_on    = 2'b11;
    wait_cycle(at + LOADED_DELAY + 12);
    watch_on    = 2'b00;
    for (int link = 0; link < 2; link++) begin
      check($sformatf("EXPECT after %s from the cycle after it on, link %0d cycles wrong", name, link),
            watch_wrong[link], 0);
      watch_wrong[link] = 0;
      check($sformatf("load sent to rx after %s, link %0d", name, link), last_load[link], new_start(link));
      expect_reg(link, RESUME_REG, new_start(link), $sformatf("RESUME after %s with commits before it", name));
      expect_reg(link, EXPECT_REG, new_start(link), $sformatf("EXPECT after %s with frames before it", name));
      expect_reg(link, ACCEPTED_REG, 32'(2 * BURST), $sformatf("frames accepted before %s counted", name));
      if (command == OPEN) begin
        check($sformatf("last_accepted after OPEN with last frames before it, link %0d", link), last_accepted[link], 0);
        check($sformatf("ahead_seen after OPEN, link %0d", link), ahead_seen[link], 0);
      end
    end
    check_strobes($sformatf("frames before %s", name), 2 * BURST, 0, 0);
  endtask

  // MAX_AHEAD against OPEN: the drops before it carry higher numbers
  task automatic ahead_around_open(bit with_after);
    longint at;
    string label;
    if (with_after) label = "ahead drops on both sides of OPEN";
    else            label = "ahead drops up to the cycle of OPEN";
    say(label);
    open_fresh(OLD_A, OLD_B);
    at = cycle + 12;
    seq_start = {NEW_B, NEW_A};
    for (int link = 0; link < 2; link++)
      for (int offset = -BURST; offset <= (with_after ? BURST : 0); offset++)
        plan_event(link, at + offset, event_word(EV_AHEAD, 1'b0, 1'b1,
                   offset <= 0 ? old_start(link) + 32'd300 - 32'(offset) : new_start(link) + 32'd10 + 32'(offset),
                   offset <= 0 ? old_start(link) : new_start(link)));
    command_at(OPEN, at);
    wait_cycle(at + BURST + 6);
    for (int link = 0; link < 2; link++) begin
      check($sformatf("ahead_seen, link %0d", link), ahead_seen[link], with_after);
      expect_reg(link, MAX_AHEAD_REG, with_after ? new_start(link) + 32'd10 + 32'(BURST) : 32'd0,
                 $sformatf("MAX_AHEAD after %s", label));
    end
    wait_cycle(at + LOADED_DELAY + 12);
  endtask

  // frames accepted after OPEN move EXPECT and set the last frame
  task automatic accepted_after_open();
    longint at;
    say("frames accepted after OPEN, the load answered first");
    open_fresh(OLD_A, OLD_B);
    at = cycle + 12;
    seq_start = {NEW_B, NEW_A};
    mark_strobes();
    for (int link = 0; link < 2; link++) begin
      plan_event(link, at - 1, event_word(EV_ACCEPTED, 1'b1, 1'b1, old_start(link), old_start(link) + 32'd1));
      for (int offset = 1; offset <= BURST; offset++)
        plan_event(link, at + offset, event_word(EV_ACCEPTED, offset == BURST, 1'b1,
                   new_start(link) + 32'(offset - 1), new_start(link) + 32'(offset)));
    end
    command_at(OPEN, at);
    wait_cycle(at + BURST + 6);
    for (int link = 0; link < 2; link++) begin
      check($sformatf("last_accepted from the last frame after OPEN, link %0d", link), last_accepted[link], 1);
      check($sformatf("last_seq from the last frame after OPEN, link %0d", link), last_seq[link],
            new_start(link) + 32'(BURST - 1));
      check($sformatf("EXPECT from the frames after OPEN, link %0d", link), expect_seq[link],
            new_start(link) + 32'(BURST));
    end
    check_strobes("frames on both sides of OPEN", BURST + 1, 0, 0);
  endtask

  // the rewind: a reload request and commits near it
  task automatic rewind_with_reload(int reload_offset);
    longint at;
    say($sformatf("reload request in cycle %0d of the rewind, commits before it", reload_offset));
    open_fresh(OLD_A, OLD_B);
    at = cycle + 4;
    for (int link = 0; link < 2; link++)
      for (int frame = 0; frame < 8; frame++) begin
        plan_event(link, at + frame, event_word(EV_ACCEPTED, 1'b0, 1'b1, old_start(link) + 32'(frame),
                                                old_start(link) + 32'(frame + 1)));
        if (frame < 4) commit_plan[link][at + frame + 10] = old_start(link) + 32'(frame);
      end
    at = at + 24;
    for (int link = 0; link < 2; link++) begin
      plan_event(link, at + reload_offset, event_word(EV_RELOAD, 1'b0, 1'b0, 32'd0, 32'd0));
      for (int offset = -BURST; offset <= 0; offset++)
        commit_plan[link][at + offset] = old_start(link) + 32'(offset + BURST + 4);
    end
    command_at(REWIND, at);
    wait_cycle(at + LOADED_DELAY + 12);
    for (int link = 0; link < 2; link++) begin
      check($sformatf("load sent to rx, link %0d", link), last_load[link], old_start(link));
      expect_reg(link, RESUME_REG, old_start(link), "RESUME after the rewind");
      expect_reg(link, EXPECT_REG, old_start(link), "EXPECT after the rewind and its load");
    end
  endtask

  initial begin
    plant = $test$plusargs("plant");
    say(plant ? "start with every expectation altered" : "start");
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (4) @(posedge clk);
    open_fresh(OLD_A, OLD_B);

    count_burst("format drops", CLEAR, EV_FCS, 1'b1, FCS_REG);
    count_burst("register frames", CLEAR, EV_REGISTER, 1'b1, REGISTER_REG);
    count_burst("accepted frames", CLEAR, EV_ACCEPTED, 1'b1, ACCEPTED_REG);
    count_burst("behind drops", CLEAR, EV_BEHIND, 1'b1, BEHIND_REG);
    count_burst("unqualified drops", CLEAR, EV_UNQUAL, 1'b1, UNQUAL_REG);
    count_burst("ahead drops", CLEAR, EV_AHEAD, 1'b1, AHEAD_REG);
    count_burst("cut frames", CLEAR, EV_CUT, 1'b1, CUT_REG);
    count_burst("gap reports", CLEAR, EV_LOST, 1'b1, CUT_REG);
    count_burst("unqualified drops", OPEN, EV_UNQUAL, 1'b1, UNQUAL_REG);
    count_burst("no-stripe drops", OPEN, EV_NOSTRIPE, 1'b1, NOSTRIPE_REG);
    count_burst("ahead drops", OPEN, EV_AHEAD, 1'b1, AHEAD_REG);
    count_burst("cut frames", OPEN, EV_CUT, 1'b1, CUT_REG);
    count_burst("gap reports", OPEN, EV_LOST, 1'b1, CUT_REG);
    count_burst("ahead drops of another stripe", OPEN, EV_AHEAD, 1'b0, AHEAD_REG);
    count_burst("ahead drops", CLOSE, EV_AHEAD, 1'b1, AHEAD_REG);

    state_burst(OPEN);
    state_burst(CLOSE);
    ahead_around_open(1'b0);
    ahead_around_open(1'b1);
    accepted_after_open();
    for (int offset = -2; offset <= 2; offset++) rewind_with_reload(offset);

    check("events not taken in their cycle", refused, 0);
    $display("link_order: %0d checks, %0d failed, %0d against the design", checks, failures, design_failures);
    if (failures == 0 && checks > 0) $display("PASS link_order");
    else $display("FAIL link_order");
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL link_order: time-out");
    $finish;
  end

endmodule

`default_nettype wire
