// Line broadcast read

`default_nettype none

module sdram_rdma (
  input  wire logic        clk,
  input  wire logic        rst,

  // fill requests, two deep
  input  wire logic        fill_req,
  output logic             fill_ready,
  input  wire logic [17:0] fill_line,
  input  wire logic        fill_buffer,

  // read stream to the scheduler
  output logic             rd_valid,
  output logic [24:0]      rd_addr,
  output logic             rd_newpage,
  output logic [14:0]      rd_tag,
  input  wire logic        rd_pop,
  input  wire logic        rd_return,
  input  wire logic [14:0] rd_return_tag,
  input  wire logic [31:0] rd_return_data,

  // board test words for the heads
  input  wire logic             load,
  input  wire logic [1:0]       load_valid,
  input  wire logic [1:0]       load_newpage,
  input  wire logic [1:0][24:0] load_addr,

  // line broadcast
  output logic             bc_valid,
  output logic [7:0]       bc_ring,
  output logic [6:0]       bc_word,
  output logic [31:0]      bc_data,
  output logic             bc_line_done
);

  localparam logic [6:0] LAST_WORD = 7'd67;

  logic [1:0]  queue_valid;
  logic [24:0] queue_addr [2];
  logic [7:0]  queue_ring [2];

  assign fill_ready = !queue_valid[1];

  wire accept = fill_req && fill_ready;

  // One read word: its valid and new-page flags, whether it is the line's
  // last word and the new-page flag of the word after it (both kept in
  // registers, so that no compare follows the pop), its address, its word
  // index and ring slot, and whether it was taken from the line queue and is
  // still in it.
  typedef struct packed {
    logic        valid;
    logic        newpage;
    logic        last;
    logic        next_newpage;
    logic [24:0] addr;
    logic [6:0]  word;
    logic [7:0]  ring;
    logic        start;
  } head_t;

  // Two head registers and a registered pop, as in the write queue. The
  // scheduler's pop (rd_pop) reaches only pop_q and two flag registers, so
  // that no path runs from the scheduler's READ decision to the enables of
  // the head or line queue registers. Head 0 holds the word the scheduler saw
  // a cycle ago and head 1 the word after it; the word the scheduler sees is
  // head 1 in the cycle after a pop and head 0 otherwise. The valid and
  // new-page flags of the seen word, which start the scheduler's deepest
  // logic, come from registers of their own (seen_valid, seen_newpage) that
  // hold what the multiplexer would give.
  head_t head [2];
  head_t head_data [2];
  logic  head_valid [2], head_start [2];
  logic  pop_q;

  always_comb
    for (int h = 0; h < 2; h++) begin
      head[h]       = head_data[h];
      head[h].valid = head_valid[h];
      head[h].start = head_start[h];
    end
  logic  seen_valid, seen_newpage;

  wire head_t seen = pop_q ? head[1] : head[0];

  assign rd_valid   = seen_valid;
  assign rd_newpage = seen_newpage;
  assign rd_addr    = seen.addr;
  assign rd_tag     = {seen.word, seen.ring};

  // the first word of the line at the front of the queue
  head_t line_first;
  always_comb begin
    line_first         = '0;
    line_first.valid   = queue_valid[0];
    line_first.newpage = 1'b1;
    line_first.next_newpage = queue_addr[0][9:0] == 10'h3FF;
    line_first.addr    = queue_addr[0];
    line_first.ring    = queue_ring[0];
    line_first.start   = queue_valid[0];
  end

  // A line starts on an idle head without a pop. Otherwise the front line
  // leaves the queue once the scheduler has popped its first word, which head
  // 1 took from the queue: the registered pop of that word ends it. A line
  // waits while the board test loads the heads. The heads take the test's
  // words under load whatever idle_take gives, so load stays out of it.
  wire   idle_take = !seen.valid && queue_valid[0];
  wire   start     = (idle_take && !load) || (pop_q && head[1].start);

  // the word after a given one in its line
  function automatic head_t follow(input head_t now, input head_t first);
    head_t next;
    next = '0;
    if (now.valid) begin
      if (now.last)
        next = first;
      else begin
        next.valid   = 1'b1;
        next.last    = now.word == LAST_WORD - 7'd1;
        next.addr    = {now.addr[24], now.addr[23:0] + 1'b1};
        next.word    = now.word + 1'b1;
        next.ring    = now.ring;
        next.next_newpage = next.last || now.addr[9:0] == 10'h3FE;
      end
      next.newpage = now.next_newpage;
    end
    return next;
  endfunction

  // Form both next heads for either value of the registered pop, each from
  // its own head, and let pop_q pick among them last. A head that is not
  // valid takes the front line instead, which is idle_take for that head.
  // The keep attribute stops synthesis from moving the pop select back in
  // front of the increments and compares, which put two more LUT levels
  // behind pop_q out of context.
  head_t kept [2];
  (* keep *) head_t after [2];
  head_t after_first;

  always_comb begin
    after_first = follow(line_first, line_first);
    for (int h = 0; h < 2; h++) begin
      if (!head[h].valid && queue_valid[0]) begin
        kept[h]  = line_first;
        after[h] = after_first;
      end else begin
        kept[h]  = head[h];
        after[h] = follow(head[h], line_first);
      end
      kept[h].start = 1'b0;
    end
  end

  // the heads of the next cycle: the seen word kept, and the word after it
  head_t head_next0, head_next1;
  always_comb begin
    head_next0 = pop_q ? kept[1] : kept[0];
    head_next1 = pop_q ? after[1] : after[0];

    // take the board test's words instead
    if (load) begin
      head_next0         = '0;
      head_next0.valid   = load_valid[0];
      head_next0.newpage = load_newpage[0];
      head_next0.addr    = load_addr[0];
      head_next1         = '0;
      head_next1.valid   = load_valid[1];
      head_next1.newpage = load_newpage[1];
      head_next1.addr    = load_addr[1];
    end
  end

  // queue the requests
  always_ff @(posedge clk or posedge rst)
    if (rst)
      queue_valid <= '0;
    else
      case ({accept, start})
        2'b10: queue_valid <= {queue_valid[0], 1'b1};
        2'b01: queue_valid <= {1'b0, queue_valid[1]};
        default: ;
      endcase

  always_ff @(posedge clk) begin
    logic [24:0] line_addr;
    line_addr = {fill_buffer, 24'({fill_line, 6'd0}) + 24'({fill_line, 2'd0})};
    if (start) begin
      queue_addr[0] <= queue_addr[1];
      queue_ring[0] <= queue_ring[1];
    end
    if (accept) begin
      if (!queue_valid[0] || (start && !queue_valid[1])) begin
        queue_addr[0] <= line_addr;
        queue_ring[0] <= fill_line[7:0];
      end else begin
        queue_addr[1] <= line_addr;
        queue_ring[1] <= fill_line[7:0];
      end
    end
  end

  // step the heads
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pop_q         <= 1'b0;
      head_valid[0] <= 1'b0;
      head_start[0] <= 1'b0;
      head_valid[1] <= 1'b0;
      head_start[1] <= 1'b0;
      seen_valid    <= 1'b0;
      seen_newpage  <= 1'b0;
    end else begin
      pop_q         <= rd_pop;
      head_valid[0] <= head_next0.valid;
      head_start[0] <= head_next0.start;
      head_valid[1] <= head_next1.valid;
      head_start[1] <= head_next1.start;
      seen_valid    <= rd_pop ? head_next1.valid : head_next0.valid;
      seen_newpage  <= rd_pop ? head_next1.newpage : head_next0.newpage;
    end

  // the data fields load without the reset; their valid and start flags above stand for them
  always_ff @(posedge clk) begin
    head_data[0] <= head_next0;
    head_data[1] <= head_next1;
  end

  // broadcast the words
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      bc_valid     <= 1'b0;
      bc_line_done <= 1'b0;
      bc_ring      <= '0;
      bc_word      <= '0;
    end else begin
      bc_valid     <= rd_return;
      bc_line_done <= bc_valid && bc_word == LAST_WORD;
      if (rd_return)
        {bc_word, bc_ring} <= rd_return_tag;
    end

  always_ff @(posedge clk)
    bc_data <= rd_return_data;

`ifndef SYNTHESIS
  // The flag registers stand for what they replace: the seen flags for the
  // multiplexer, the last-word flag for its compare. The scheduler pops only
  // a valid word.
  always_ff @(posedge clk)
    if (!rst) begin
      assert (seen_valid == seen.valid && (!seen_valid || seen_newpage == seen.newpage))
        else $error("sdram_rdma: seen flags %0b %0b differ from the head %0b %0b",
                    seen_valid, seen_newpage, seen.valid, seen.newpage);
      assert (!seen_valid || seen.last == (seen.word == LAST_WORD))
        else $error("sdram_rdma: last-word flag %0b at word %0d", seen.last, seen.word);
      assert (!rd_pop || seen_valid)
        else $error("sdram_rdma: pop without a word");
    end

  // The heads carry no next new-page flag for the test's words, so check
  // that the test hands back empty heads.
  logic loaded;

  always_ff @(posedge clk or posedge rst)
    if (rst) loaded <= 1'b0;
    else     loaded <= load;

  always_ff @(posedge clk)
    if (!rst) begin
      assert (!loaded || load || (!head_valid[0] && !head_valid[1]))
        else $error("sdram_rdma: the board test left a word in the heads");
      assert (!seen_valid || loaded || seen.next_newpage == (seen.last || seen.addr[9:0] == 10'h3FF))
        else $error("sdram_rdma: next new-page flag differs from the seen word");
    end
`endif

endmodule

`default_nettype wire
