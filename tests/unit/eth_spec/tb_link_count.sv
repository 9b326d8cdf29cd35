// Link counter saturation and clear tests
`timescale 1ns/1ps
`default_nettype none

module tb_link_count;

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
  logic             open_stripe = 0, clear_counters = 0;
  logic [1:0][31:0] resume, expect_seq, max_ahead, last_seq;
  logic [1:0]       ahead_seen, last_accepted, frame_accepted, frame_lost;

  // port side
  logic [1:0]                   ev_valid = '0, ev_ready;
  logic [1:0][EVENT_WIDTH-1:0]  ev_data = '0;
  logic [1:0]                   cfg_valid;
  logic [1:0][CONFIG_WIDTH-1:0] cfg_data;

  link_regs dut (
    .clk, .rst,
    .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata, .reg_status,
    .open_stripe, .close_stripe(1'b0), .resume_rewind(1'b0), .row_outage(1'b0), .clear_counters,
    .stripe_open(1'b1), .stripe_number(32'd5), .seq_start({32'd2000, 32'd1000}),
    .mac_address(48'h024C_4449_0000), .qualified(2'b11), .phy_status('0), .phy_info('0),
    .ev_valid, .ev_ready, .ev_data,
    .cfg_valid, .cfg_ready(2'b11), .cfg_data,
    .resume_valid(2'b00), .resume_seq('0),
    .resume, .expect_seq, .max_ahead, .ahead_seen, .last_accepted, .last_seq,
    .frame_accepted, .frame_lost, .frame_passed(), .frame_failed()
  );

  // register offsets of a link
  localparam logic [3:0] ACCEPTED_REG = 4'h2, FCS_REG = 4'h3, UNQUAL_REG = 4'h4, NOSTRIPE_REG = 4'h5,
                         AHEAD_REG = 4'h6, BEHIND_REG = 4'h7, CUT_REG = 4'h8, LOST_REG = 4'h9,
                         REGISTER_REG = 4'hB;

  localparam logic [31:0] FULL = 32'hFFFF_FFFF;

  // counters that count by one frame, with their events
  localparam int UNIT_COUNTERS = 7;
  localparam event_code_t UNIT_CODE [UNIT_COUNTERS] = '{EV_ACCEPTED, EV_REGISTER, EV_FCS, EV_UNQUAL,
                                                         EV_NOSTRIPE, EV_AHEAD, EV_BEHIND};

  function automatic logic [3:0] unit_offset(event_code_t code);
    case (code)
      EV_FCS:      return FCS_REG;
      EV_UNQUAL:   return UNQUAL_REG;
      EV_NOSTRIPE: return NOSTRIPE_REG;
      EV_AHEAD:    return AHEAD_REG;
      EV_BEHIND:   return BEHIND_REG;
      EV_REGISTER: return REGISTER_REG;
      default:     return ACCEPTED_REG;
    endcase
  endfunction

  // counter slot of a counter that counts by one
  function automatic int unit_slot(event_code_t code);
    return code == EV_REGISTER ? 8 : int'(unit_offset(code)) - 2;
  endfunction

  function automatic string register_name(logic [3:0] offset);
    case (offset)
      ACCEPTED_REG: return "ACCEPTED";
      FCS_REG:      return "DROP_FCS";
      UNQUAL_REG:   return "DROP_UNQUAL";
      NOSTRIPE_REG: return "DROP_NOSTRIPE";
      AHEAD_REG:    return "DROP_AHEAD";
      BEHIND_REG:   return "DROP_BEHIND";
      CUT_REG:      return "DROP_CUT";
      LOST_REG:     return "STRIPE_LOST";
      REGISTER_REG: return "REGISTER_FRAMES";
      default:      return $sformatf("offset 0x%0h", offset);
    endcase
  endfunction

  function automatic string link_name(int link);
    return link == 0 ? "link A" : "link B";
  endfunction

  // checks and planted expectations
  bit    plant = 0;
  int    checks = 0, failures = 0, design_failures = 0;
  string group = "";

  function automatic void check(input string label, input logic [63:0] got, input logic [63:0] want);
    checks++;
    if (got !== want) design_failures++;
    if (plant) want = want ^ 64'd1;
    if (got !== want) begin
      failures++;
      $display("[%0.3f ns] FAIL check %s: %s: got %0d (0x%0h), expected %0d (0x%0h)", $realtime, group, label,
               got, got, want, want);
    end else begin
      $display("[%0.3f ns] link_count: pass %s: %s: %0d (0x%0h)", $realtime, group, label, got, got);
    end
  endfunction

  task automatic say(input string message);
    $display("[%0.3f ns] link_count: %s", $realtime, message);
  endtask

  task automatic begin_group(input string name, input string message);
    group = name;
    say($sformatf("%s, %s", name, message));
  endtask

  // Cycle plan. An event or command planned for cycle n is driven from the
  // edge that starts cycle n, so an event and a command planned together
  // reach link_regs at the same edge.
  longint cycle = 0;
  longint quiet_from = 0;
  logic [EVENT_WIDTH-1:0] event_plan [2][longint];
  bit                     clear_plan [longint];
  bit                     open_plan [longint];
  int                     refused = 0;

  always @(posedge clk) begin
    cycle++;
    for (int link = 0; link < 2; link++) begin
      if (ev_valid[link] && !ev_ready[link]) refused++;
      ev_valid[link] <= event_plan[link].exists(cycle);
      if (event_plan[link].exists(cycle)) ev_data[link] <= event_plan[link][cycle];
    end
    clear_counters <= clear_plan.exists(cycle);
    open_stripe    <= open_plan.exists(cycle);
  end

  function automatic logic [EVENT_WIDTH-1:0] event_word(event_code_t code, logic match, logic [31:0] number,
                                                        logic [31:0] after);
    return {code, 1'b0, match, number, after};
  endfunction

  // a gap report: frames for DROP_CUT and for STRIPE_LOST
  function automatic logic [EVENT_WIDTH-1:0] lost_word(logic [31:0] cut, logic [31:0] lost);
    return event_word(EV_LOST, 1'b1, cut, lost);
  endfunction

  // Keep presets four cycles clear of any planned event or command, which is
  // past the decode and the late clear.
  function automatic void mark_busy(longint at);
    if (at + 4 > quiet_from) quiet_from = at + 4;
  endfunction

  task automatic plan_event(int link, longint at, logic [EVENT_WIDTH-1:0] word);
    event_plan[link][at] = word;
    mark_busy(at);
  endtask

  task automatic plan_clear(longint at);
    clear_plan[at] = 1'b1;
    mark_busy(at);
  endtask

  task automatic plan_open(longint at);
    open_plan[at] = 1'b1;
    mark_busy(at);
  endtask

  task automatic wait_cycle(longint at);
    while (cycle < at) @(posedge clk);
  endtask

  // Preset storage near its limit. This is the only hierarchical access, and
  // it is made at a negedge with nothing in flight, because 2^32 events
  // cannot be simulated.
  task automatic wait_quiet();
    wait_cycle(quiet_from);
    @(negedge clk);
  endtask

  task automatic preset_unit(int link, event_code_t code, logic [31:0] value);
    int slot;
    slot = unit_slot(code);
    wait_quiet();
    if (link == 0) dut.counter[0][slot] = value;
    else           dut.counter[1][slot] = value;
  endtask

  task automatic preset_cut(int link, logic [31:0] value);
    wait_quiet();
    if (link == 0) dut.counter[0][6] = value;
    else           dut.counter[1][6] = value;
  endtask

  task automatic preset_lost(int link, logic [31:0] value);
    wait_quiet();
    if (link == 0) dut.counter[0][7] = value;
    else           dut.counter[1][7] = value;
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
    check($sformatf("%s %s, %s", register_name(offset), label, link_name(link)), value, want);
  endtask

  // clear every counter away from the cycles under test
  task automatic clear_all();
    longint at;
    at = cycle + 4;
    plan_clear(at);
    wait_cycle(at + 8);
  endtask

  // A count-by-one counter one below its limit takes one event to reach it
  // and stays there for two more, sent back to back.
  task automatic unit_saturation(event_code_t code);
    longint at;
    logic [3:0] offset;
    offset = unit_offset(code);
    begin_group("unit_saturation", $sformatf("%s from 2^32 - 2", register_name(offset)));
    for (int link = 0; link < 2; link++) preset_unit(link, code, FULL - 32'd1);
    for (int link = 0; link < 2; link++) expect_reg(link, offset, FULL - 32'd1, "as preset");

    at = cycle + 4;
    for (int link = 0; link < 2; link++) plan_event(link, at, event_word(code, 1'b0, 32'd1500, 32'd1501));
    wait_cycle(at + 4);
    for (int link = 0; link < 2; link++) expect_reg(link, offset, FULL, "after one event");

    at = cycle + 4;
    for (int link = 0; link < 2; link++)
      for (int frame = 0; frame < 2; frame++)
        plan_event(link, at + frame, event_word(code, 1'b0, 32'd1501 + 32'(frame), 32'd1502 + 32'(frame)));
    wait_cycle(at + 5);
    for (int link = 0; link < 2; link++) expect_reg(link, offset, FULL, "after two more events");
  endtask

  // the saturating sum that a counter must show
  function automatic logic [31:0] saturated(logic [31:0] start, logic [31:0] amount);
    logic [32:0] sum;
    sum = {1'b0, start} + {1'b0, amount};
    return sum[32] ? FULL : sum[31:0];
  endfunction

  // One gap report on each link into DROP_CUT and STRIPE_LOST, preset first
  // when asked, otherwise from the values they hold.
  task automatic amount_case(string label, bit preset, logic [31:0] cut_start, logic [31:0] cut_add,
                             logic [31:0] lost_start, logic [31:0] lost_add);
    longint at;
    begin_group("amount_saturation", label);
    if (preset)
      for (int link = 0; link < 2; link++) begin
        preset_cut(link, cut_start);
        preset_lost(link, lost_start);
      end

    at = cycle + 4;
    for (int link = 0; link < 2; link++) plan_event(link, at, lost_word(cut_add, lost_add));
    wait_cycle(at + 4);
    for (int link = 0; link < 2; link++) begin
      expect_reg(link, CUT_REG, saturated(cut_start, cut_add),
                 $sformatf("from 0x%0h plus %0d", cut_start, cut_add));
      expect_reg(link, LOST_REG, saturated(lost_start, lost_add),
                 $sformatf("from 0x%0h plus %0d", lost_start, lost_add));
    end
  endtask

  // Saturate every counter, clear them, then count one event of each kind.
  task automatic clear_saturated();
    longint at;
    begin_group("clear_saturated", "every counter saturated, then CLEAR_COUNTERS");
    for (int link = 0; link < 2; link++) begin
      foreach (UNIT_CODE[index]) preset_unit(link, UNIT_CODE[index], FULL - 32'd1);
      preset_cut(link, FULL - 32'd1);
      preset_lost(link, FULL - 32'd1);
    end

    // saturate
    at = cycle + 4;
    for (int link = 0; link < 2; link++) begin
      foreach (UNIT_CODE[index])
        plan_event(link, at + index, event_word(UNIT_CODE[index], 1'b0, 32'd1500, 32'd1501));
      plan_event(link, at + UNIT_COUNTERS, lost_word(32'd5, 32'd5));
    end
    wait_cycle(at + UNIT_COUNTERS + 4);
    for (int link = 0; link < 2; link++) begin
      foreach (UNIT_CODE[index]) expect_reg(link, unit_offset(UNIT_CODE[index]), FULL, "saturated");
      expect_reg(link, CUT_REG, FULL, "saturated");
      expect_reg(link, LOST_REG, FULL, "saturated");
    end

    // clear
    clear_all();
    for (int link = 0; link < 2; link++) begin
      foreach (UNIT_CODE[index]) expect_reg(link, unit_offset(UNIT_CODE[index]), 32'd0, "after CLEAR_COUNTERS");
      expect_reg(link, CUT_REG, 32'd0, "after CLEAR_COUNTERS");
      expect_reg(link, LOST_REG, 32'd0, "after CLEAR_COUNTERS");
    end

    // count again, a matched cut frame into DROP_CUT and STRIPE_LOST
    say("clear_saturated, one event of each kind after the clear");
    at = cycle + 4;
    for (int link = 0; link < 2; link++) begin
      foreach (UNIT_CODE[index])
        plan_event(link, at + index, event_word(UNIT_CODE[index], 1'b0, 32'd1600, 32'd1601));
      plan_event(link, at + UNIT_COUNTERS, event_word(EV_CUT, 1'b1, 32'd1600, 32'd1601));
    end
    wait_cycle(at + UNIT_COUNTERS + 4);
    for (int link = 0; link < 2; link++) begin
      foreach (UNIT_CODE[index]) expect_reg(link, unit_offset(UNIT_CODE[index]), 32'd1, "after the next event");
      expect_reg(link, CUT_REG, 32'd1, "after the next event");
      expect_reg(link, LOST_REG, 32'd1, "after the next event");
    end
  endtask

  function automatic string offset_text(int offset);
    return offset < 0 ? "a cycle before" : offset == 0 ? "in the cycle of" : "a cycle after";
  endfunction

  // One event a cycle before, in the cycle of or a cycle after
  // CLEAR_COUNTERS, on top of an earlier one that the clear must also take.
  // One link gets an accepted frame and the other a gap report, then the
  // other way round.
  task automatic clear_edge(int offset, int lost_link);
    longint at;
    bit counted;
    string label;
    label = $sformatf("with the event %s CLEAR_COUNTERS", offset_text(offset));
    begin_group("clear_edges", $sformatf("event %s CLEAR_COUNTERS, gap report on %s", offset_text(offset),
                                         link_name(lost_link)));
    clear_all();
    counted = offset > 0;

    at = cycle + 8;
    for (int link = 0; link < 2; link++)
      for (int frame = 0; frame < 2; frame++)
        plan_event(link, at + (frame == 0 ? -4 : offset),
                   link == lost_link ? lost_word(32'd2, 32'd3) : event_word(EV_ACCEPTED, 1'b1, 32'd1500, 32'd1501));
    plan_clear(at);
    wait_cycle(at + 6);

    for (int link = 0; link < 2; link++)
      if (link == lost_link) begin
        expect_reg(link, CUT_REG, counted ? 32'd2 : 32'd0, label);
        expect_reg(link, LOST_REG, counted ? 32'd3 : 32'd0, label);
      end else begin
        expect_reg(link, ACCEPTED_REG, counted ? 32'd1 : 32'd0, label);
      end
  endtask

  // OPEN clears STRIPE_LOST alone, with the same edges as CLEAR_COUNTERS.
  task automatic open_clear();
    longint at;
    begin_group("open_clear", "counts before OPEN");
    clear_all();
    at = cycle + 4;
    for (int link = 0; link < 2; link++) begin
      plan_event(link, at, event_word(EV_REGISTER, 1'b0, 32'd0, 32'd0));
      for (int frame = 1; frame <= 3; frame++)
        plan_event(link, at + frame, event_word(EV_ACCEPTED, 1'b1, 32'd1500 + 32'(frame), 32'd1501 + 32'(frame)));
      plan_event(link, at + 4, lost_word(32'd2, 32'd3));
    end
    wait_cycle(at + 8);
    for (int link = 0; link < 2; link++) expect_reg(link, LOST_REG, 32'd3, "before OPEN");

    // gap reports in the cycle of OPEN and a cycle after it
    say("open_clear, gap reports in the cycle of OPEN and a cycle after");
    at = cycle + 4;
    for (int link = 0; link < 2; link++) begin
      plan_event(link, at, lost_word(32'd2, 32'd3));
      plan_event(link, at + 1, lost_word(32'd4, 32'd7));
    end
    plan_open(at);
    wait_cycle(at + 6);
    for (int link = 0; link < 2; link++) begin
      expect_reg(link, LOST_REG, 32'd7, "after OPEN, counting only the report a cycle after it");
      expect_reg(link, ACCEPTED_REG, 32'd3, "kept by OPEN");
      expect_reg(link, REGISTER_REG, 32'd1, "kept by OPEN");
      expect_reg(link, CUT_REG, 32'd8, "kept by OPEN, counting every report");
    end
  endtask

  initial begin
    plant = $test$plusargs("plant");
    say(plant ? "start with every expectation altered" : "start");
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (4) @(posedge clk);
    quiet_from = cycle + 4;

    foreach (UNIT_CODE[index]) unit_saturation(UNIT_CODE[index]);

    amount_case("more than is left", 1'b1, FULL - 32'd4, 32'd7, FULL - 32'd2, 32'd9);
    amount_case("more after saturation", 1'b0, FULL, 32'd1, FULL, 32'd1);
    amount_case("one short of the limit", 1'b1, FULL - 32'd8, 32'd7, FULL - 32'd9, 32'd8);
    amount_case("exactly what is left", 1'b0, FULL - 32'd1, 32'd1, FULL - 32'd1, 32'd1);
    amount_case("the largest amount", 1'b1, 32'd1, FULL, 32'd1, FULL);

    clear_saturated();

    for (int offset = -1; offset <= 1; offset++)
      for (int lost_link = 0; lost_link < 2; lost_link++) clear_edge(offset, lost_link);

    open_clear();

    group = "events";
    check("events not taken in their cycle", refused, 0);
    $display("link_count: %0d checks, %0d failed, %0d against the design", checks, failures, design_failures);
    if (failures == 0 && checks > 0) $display("PASS link_count");
    else $display("FAIL link_count");
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL link_count: time-out");
    $finish;
  end

endmodule

`default_nettype wire
