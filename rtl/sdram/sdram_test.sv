// SDRAM board test

`default_nettype none

module sdram_test #(
  parameter int ARRAY_WORDS_LOG2 = 25
) (
  input  wire logic        clk,
  input  wire logic        rst,

  // control and result
  input  wire logic        test_start,
  output logic             test_running,
  output logic [1:0]       test_result,
  output logic [1:0]       test_phase,
  output logic [24:0]      test_address,
  output logic [31:0]      test_expected,
  output logic [31:0]      test_read,

  // words for the DMAs' head registers, a cycle ahead
  output logic             load_wr,
  output logic             load_rd,
  output logic [1:0]       load_wr_valid,
  output logic [1:0]       load_rd_valid,
  output logic [1:0]       load_newpage,
  output logic [1:0][24:0] load_addr,
  output logic [1:0][31:0] load_data,
  output logic [1:0][3:0]  load_mask,

  // the scheduler's pops and returns
  input  wire logic        wr_pop,
  input  wire logic        rd_pop,
  input  wire logic        rd_return,
  input  wire logic [31:0] rd_return_data
);

  localparam logic [1:0] RESULT_NONE    = 2'd0;
  localparam logic [1:0] RESULT_RUNNING = 2'd1;
  localparam logic [1:0] RESULT_PASSED  = 2'd2;
  localparam logic [1:0] RESULT_FAILED  = 2'd3;

  localparam logic [1:0] PHASE_DATA    = 2'd0;
  localparam logic [1:0] PHASE_ADDRESS = 2'd1;
  localparam logic [1:0] PHASE_PATTERN = 2'd2;
  localparam logic [1:0] PHASE_INVERSE = 2'd3;

  // 32 walking ones, 32 walking zeros, then one masked write per byte lane
  localparam logic [6:0]  LAST_ITEM       = 7'd67;
  localparam logic [31:0] PATTERN_KEY     = 32'hA5C3_96E1;
  localparam logic [31:0] MASK_BACKGROUND = 32'h3CA5_5AC3;
  localparam logic [ARRAY_WORDS_LOG2-1:0] LAST_BUT_ONE = ARRAY_WORDS_LOG2'((64'd1 << ARRAY_WORDS_LOG2) - 2);

  // One stream word. The first flag marks the word a pass starts with, and
  // the data of a read is the word expected back. Every word keeps the
  // address and the new-page flag of the word after it in its pass (step,
  // next_newpage), so that the word after the seen one needs no carry chain,
  // phase select or page-end compare on its way into the DMAs' head
  // registers.
  typedef struct packed {
    logic        valid;
    logic        first;
    logic        newpage;
    logic        next_newpage;
    logic        last;
    logic [24:0] addr;
    logic [24:0] step;
    logic [31:0] data;
    logic [3:0]  mask;
  } word_t;

  typedef enum logic [2:0] {S_IDLE, S_LOAD, S_WRITE, S_READ, S_DRAIN} state_t;

  state_t      state;
  logic        reading;
  logic [6:0]  item;
  logic [31:0] walk;

  // The address-derived word carries the address in bits 24:0 and its low
  // seven bits again in bits 31:25, so that every address bit and every data
  // line changes the word. The array passes also invert every odd word, so
  // that most data lines switch on every transfer, as stripe data does.
  function automatic logic [31:0] pattern(input logic [24:0] address, input logic invert);
    return {address[6:0], address} ^ PATTERN_KEY ^ {32{invert}};
  endfunction

  // the words of one data line item
  logic [31:0] item_word, item_expected;
  logic [3:0]  item_mask;

  always_comb begin
    if (item[6]) begin
      item_word = ~MASK_BACKGROUND;
      item_mask = ~(4'b0001 << item[1:0]);
    end else begin
      item_word = item[5] ? ~walk : walk;
      item_mask = 4'b0000;
    end
    item_expected = item_word ^ {{8{item_mask[3]}}, {8{item_mask[2]}}, {8{item_mask[1]}}, {8{item_mask[0]}}};
  end

  // the first word of a pass
  word_t start_word;

  always_comb begin
    start_word         = '0;
    start_word.valid   = 1'b1;
    start_word.first   = 1'b1;
    start_word.newpage = 1'b1;
    start_word.next_newpage = test_phase == PHASE_ADDRESS;
    start_word.last    = test_phase == PHASE_DATA && reading;
    start_word.step    = 25'(test_phase != PHASE_DATA);
    if (test_phase == PHASE_DATA)
      start_word.data = reading ? item_expected : ~item_word;
    else
      start_word.data = pattern('0, test_phase != PHASE_PATTERN);
  end

  // the word after a given one in its pass
  function automatic word_t follow(input word_t now, input logic [1:0] phase,
                                   input logic [31:0] word, input logic [3:0] mask);
    word_t next;
    next         = '0;
    next.valid   = now.valid && !now.last;
    next.newpage = now.next_newpage;
    next.addr    = now.step;
    case (phase)
      // second WRITE to word 0, third to word 1
      PHASE_DATA: begin
        next.step = 25'd1;
        next.data = word;
        next.mask = mask;
        next.last = !now.first;
      end
      PHASE_ADDRESS: begin
        next.step    = {now.step[23:0], 1'b0};
        next.next_newpage = 1'b1;
        next.last    = now.addr[23];
        next.data    = pattern(next.addr, 1'b1);
      end
      default: begin
        next.step    = now.step + 1'b1;
        next.next_newpage = &now.step[9:0];
        next.last    = now.addr[ARRAY_WORDS_LOG2-1:0] == LAST_BUT_ONE;
        next.data    = pattern(next.addr, (phase != PHASE_PATTERN) ^ next.addr[0]);
      end
    endcase
    return next;
  endfunction

  // Two head registers and a registered pop, as in the DMAs. The pops reach
  // only the pop registers and the flag registers. A pass starts on an idle
  // source with its first word in head 0 alone, and head 1 follows a cycle
  // later, so the word after the seen one is formed without the start
  // multiplexer. The DMAs load the same next heads into their own head
  // registers, from which the scheduler takes the words.
  // Each pop has a register of its own, because synthesis shares an OR of
  // the two pops with the chip select decode, a LUT level ahead of pin_cs_n.
  // Each head also registers whether a word follows it in its pass
  // (head_more), so that the valid flag of the word after the seen one is a
  // single select.
  word_t head [2];
  logic  head_valid [2], head_more [2];
  logic  wr_pop_q, rd_pop_q;
  wire   pop_q = wr_pop_q || rd_pop_q;
  logic  wr_valid, rd_valid;

  word_t seen, next0, next1;
  wire   take = state == S_LOAD;
  wire   stop = state == S_DRAIN;

  // Keep the phase 0 data and mask of the word after each head in
  // registers, so that a pop select alone picks them on the way into the
  // DMA heads. Head 1 is only ever followed by an item's third WRITE.
  // Only wr_pop_q, the one pop of a write pass, moves them.
  logic [31:0] after_word [2];
  logic [3:0]  after_mask;

  always_ff @(posedge clk) begin
    after_word[1] <= ~item_expected;
    if (take) begin
      after_word[0] <= item_word;
      after_mask    <= item_mask;
    end else if (wr_pop_q) begin
      after_word[0] <= after_word[1];
      after_mask    <= 4'b0000;
    end
  end

  // Form the word after each head from registers, and let the pops pick
  // among the results, because a select in front of follow() put six LUT
  // levels between the pop registers and the DMA heads. A read pop sees
  // head 1 but keeps head 0's phase 0 word, so that case has a data word of
  // its own (read_after). The keep attributes stop synthesis from sharing
  // the adders through a select in front of them.
  (* keep *) word_t after [2];
  (* keep *) logic [31:0] read_after;

  always_comb begin
    word_t read_next;
    after[0]   = follow(head[0], phase_copy[0].fanout_copy, after_word[0], after_mask);
    after[1]   = follow(head[1], phase_copy[1].fanout_copy, after_word[1], 4'b0000);
    read_next  = follow(head[1], phase_copy[2].fanout_copy, after_word[0], after_mask);
    read_after = read_next.data;
  end

  always_comb begin
    seen       = pop_q ? head[1] : head[0];
    seen.valid = pop_q ? head_valid[1] : head_valid[0];
    next0      = take ? start_word : seen;
    next1      = pop_q ? after[1] : after[0];
    next1.data = wr_pop_q ? after[1].data : rd_pop_q ? read_after : after[0].data;
    next1.mask = wr_pop_q ? after[1].mask : after[0].mask;
    next1.valid = pop_q ? head_more[1] : head_more[0];
    if (stop) begin
      next0.valid = 1'b0;
      next1.valid = 1'b0;
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      wr_pop_q      <= 1'b0;
      rd_pop_q      <= 1'b0;
      head_valid[0] <= 1'b0;
      head_valid[1] <= 1'b0;
      head_more[0]  <= 1'b0;
      head_more[1]  <= 1'b0;
      wr_valid      <= 1'b0;
      rd_valid      <= 1'b0;
    end else begin
      wr_pop_q      <= wr_pop;
      rd_pop_q      <= rd_pop;
      head_valid[0] <= next0.valid;
      head_valid[1] <= next1.valid;
      head_more[0]  <= next0.valid && !next0.last;
      head_more[1]  <= next1.valid && !next1.last;
      wr_valid      <= (wr_pop ? next1.valid : next0.valid) && !reading;
      rd_valid      <= (rd_pop ? next1.valid : next0.valid) && reading;
    end

  always_ff @(posedge clk) begin
    head[0] <= next0;
    head[1] <= next1;
  end

  assign load_wr_valid = {next1.valid && !reading, next0.valid && !reading};
  assign load_rd_valid = {next1.valid && reading, next0.valid && reading};
  assign load_newpage  = {next1.newpage, next0.newpage};
  assign load_addr     = {next1.addr, next0.addr};
  assign load_data     = {next1.data, next0.data};
  assign load_mask     = {next1.mask, next0.mask};

  // follow the returns in the order of the reads
  word_t check;

  always_ff @(posedge clk)
    if (take && reading)
      check <= start_word;
    else if (rd_return)
      check <= follow(check, test_phase, '0, '0);

  // Register each returned word as its difference from the one expected,
  // with a flag per byte lane, so that the mismatch that stops the test is a
  // single gate ahead of the result registers.
  logic        returned, returned_last;
  logic [24:0] returned_address;
  logic [31:0] expected_word, differ_word;
  logic [3:0]  differ_lane;

  always_ff @(posedge clk or posedge rst)
    if (rst) returned <= 1'b0;
    else     returned <= rd_return && state == S_READ;

  always_ff @(posedge clk) begin
    differ_word      <= rd_return_data ^ check.data;
    expected_word    <= check.data;
    returned_address <= check.addr;
    returned_last    <= check.last;
    for (int lane = 0; lane < 4; lane++)
      differ_lane[lane] <= |(rd_return_data[8*lane +: 8] ^ check.data[8*lane +: 8]);
  end

  wire mismatch = returned && |differ_lane;

  // count the reads not yet returned, for the drain after a mismatch
  logic [4:0] outstanding;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      outstanding <= '0;
    else
      outstanding <= outstanding + 5'(rd_pop_q) - 5'(rd_return);

  // Form the phase and the running flag of the next cycle once, for the
  // registers and for their copies below.
  logic [1:0] phase_next;
  logic       running_next, pass_done;

  assign pass_done = state == S_READ && !mismatch && returned && returned_last &&
                     !(test_phase == PHASE_DATA && item != LAST_ITEM);

  always_comb begin
    phase_next   = test_phase;
    running_next = test_running;
    if (state == S_IDLE && test_start) begin
      phase_next   = PHASE_DATA;
      running_next = 1'b1;
    end
    if (pass_done && test_phase != PHASE_INVERSE) phase_next = test_phase + 1'b1;
    if (pass_done && test_phase == PHASE_INVERSE) running_next = 1'b0;
    if (state == S_DRAIN && !rd_valid && !pop_q && outstanding == 0) running_next = 1'b0;
  end

  // Copy the phase for each of the three next-word forms and the running
  // flag for each DMA's load select, because the single registers fanned
  // out over the channel and their nets reached 2.8 ns (phase) and 6.7 ns
  // (running) in the full-size runs. Each copy takes the same next value
  // and reset as its register, so it equals it in every cycle.
  for (genvar copy = 0; copy < 3; copy++) begin : phase_copy
    logic [1:0] fanout_copy;

    always_ff @(posedge clk or posedge rst)
      if (rst) fanout_copy <= PHASE_DATA;
      else     fanout_copy <= phase_next;
  end

  for (genvar copy = 0; copy < 2; copy++) begin : running_copy
    logic fanout_copy;

    always_ff @(posedge clk or posedge rst)
      if (rst) fanout_copy <= 1'b0;
      else     fanout_copy <= running_next;
  end

  assign load_wr = running_copy[0].fanout_copy;
  assign load_rd = running_copy[1].fanout_copy;

  // step through the items and phases
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state         <= S_IDLE;
      reading       <= 1'b0;
      item          <= '0;
      walk          <= 32'd1;
      test_running  <= 1'b0;
      test_result   <= RESULT_NONE;
      test_phase    <= PHASE_DATA;
      test_address  <= '0;
      test_expected <= '0;
      test_read     <= '0;
    end else begin
      test_phase   <= phase_next;
      test_running <= running_next;
      case (state)
        S_IDLE:
          if (test_start) begin
            state         <= S_LOAD;
            reading       <= 1'b0;
            item          <= '0;
            walk          <= 32'd1;
            test_result   <= RESULT_RUNNING;
            test_address  <= '0;
            test_expected <= '0;
            test_read     <= '0;
          end
        S_LOAD:
          state <= reading ? S_READ : S_WRITE;
        S_WRITE:
          if (!wr_valid) begin
            state   <= S_LOAD;
            reading <= 1'b1;
          end
        S_READ:
          if (mismatch) begin
            state         <= S_DRAIN;
            test_address  <= returned_address;
            test_expected <= expected_word;
            test_read     <= expected_word ^ differ_word;
          end else if (returned && returned_last) begin
            reading <= 1'b0;
            if (test_phase == PHASE_DATA && item != LAST_ITEM) begin
              state <= S_LOAD;
              item  <= item + 1'b1;
              walk  <= {walk[30:0], walk[31]};
            end else if (test_phase != PHASE_INVERSE) begin
              state <= S_LOAD;
            end else begin
              state       <= S_IDLE;
              test_result <= RESULT_PASSED;
            end
          end
        S_DRAIN:
          // hand the streams back once every READ in flight has returned
          if (!rd_valid && !pop_q && outstanding == 0) begin
            state       <= S_IDLE;
            reading     <= 1'b0;
            test_result <= RESULT_FAILED;
          end
        default:
          state <= S_IDLE;
      endcase
    end

`ifndef SYNTHESIS
  // the flag registers hold what the head multiplexer gives
  always_ff @(posedge clk)
    if (!rst) begin
      assert (phase_copy[0].fanout_copy == test_phase && phase_copy[1].fanout_copy == test_phase &&
              phase_copy[2].fanout_copy == test_phase && load_wr == test_running && load_rd == test_running)
        else $error("sdram_test: a phase or running copy differs from its register");
      assert ((wr_valid || rd_valid) == seen.valid && !(wr_valid && rd_valid))
        else $error("sdram_test: stream valid flags differ from the seen head");
      assert ((pop_q ? head_more[1] : head_more[0]) == (seen.valid && !seen.last))
        else $error("sdram_test: follow flag differs from the seen head");
      assert (!test_running || !(wr_pop && !wr_valid || rd_pop && !rd_valid))
        else $error("sdram_test: pop without a word");
      assert (!(rd_return && state == S_READ && outstanding == 0))
        else $error("sdram_test: return without a READ in flight");
      assert (!seen.valid || seen.next_newpage == (test_phase == PHASE_ADDRESS ||
                                                   test_phase != PHASE_DATA && &seen.addr[9:0]))
        else $error("sdram_test: next new-page flag differs from the seen address");
      assert (!seen.valid || seen.step == (test_phase == PHASE_DATA ? 25'(!seen.first) :
                                           test_phase == PHASE_ADDRESS ? {seen.addr[23:0], seen.first} :
                                           seen.addr + 1'b1))
        else $error("sdram_test: next address differs from the seen address");
      assert (!seen.valid || seen.last || test_phase != PHASE_DATA ||
              next1.data == (seen.first ? item_word : ~item_expected) &&
              next1.mask == (seen.first ? item_mask : 4'b0000))
        else $error("sdram_test: data line word after the seen one differs from the item");
    end
`endif

endmodule

`default_nettype wire
