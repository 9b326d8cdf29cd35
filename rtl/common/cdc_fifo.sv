// Asynchronous FIFO with Gray pointers

`default_nettype none

module cdc_fifo #(
  parameter int WIDTH  = 32,
  parameter int DEPTH_LOG2 = 4,
  parameter bit FRAMED = 1'b0,
  parameter bit OUTPUT_REGISTER = 1'b0,
  parameter int RESERVE = 0
) (
  input  wire logic             wr_clk,
  input  wire logic             wr_rst,
  input  wire logic             wr_valid,
  input  wire logic             wr_reserve,
  output logic                  wr_ready,
  input  wire logic [WIDTH-1:0] wr_data,
  input  wire logic             wr_commit,
  input  wire logic             wr_discard,
  output logic                  wr_cut,
  output logic                  wr_drained,
  output logic                  wr_in_reset,

  input  wire logic             rd_clk,
  input  wire logic             rd_rst,
  output logic                  rd_valid,
  input  wire logic             rd_ready,
  output logic      [WIDTH-1:0] rd_data,
  output logic                  rd_in_reset
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  typedef logic [DEPTH_LOG2:0] pointer_t;

  function automatic pointer_t to_gray(pointer_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic pointer_t from_gray(pointer_t value);
    pointer_t result;
    result[DEPTH_LOG2] = value[DEPTH_LOG2];
    for (int i = DEPTH_LOG2 - 1; i >= 0; i--)
      result[i] = result[i + 1] ^ value[i];
    return result;
  endfunction

  logic wr_unit_rst, rd_unit_rst;

  cdc_unit_reset unit_reset (
    .wr_clk      (wr_clk),
    .wr_rst      (wr_rst),
    .rd_clk      (rd_clk),
    .rd_rst      (rd_rst),
    .wr_unit_rst (wr_unit_rst),
    .rd_unit_rst (rd_unit_rst)
  );

  assign wr_in_reset = wr_unit_rst;
  assign rd_in_reset = rd_unit_rst;

  logic [WIDTH-1:0] memory [DEPTH];

  // write side
  pointer_t wr_pointer, wr_published, wr_gray;
  pointer_t rd_gray, rd_gray_sync, rd_pointer_wr;
  logic     frame_open, cut;
  logic     write, full;
  pointer_t wr_pointer_plus_one, wr_pointer_next, wr_pointer_new;
  logic     wr_pointer_rewind;
  logic     full_now, full_after_write, full_at_published;

  cdc_sync #(.WIDTH(DEPTH_LOG2 + 1)) read_pointer_synchronizer (
    .clk (wr_clk),
    .rst (wr_unit_rst),
    .d   (rd_gray),
    .q   (rd_gray_sync)
  );

  // Hold the last RESERVE words back from writes without wr_reserve. The
  // level is registered from last cycle's pointers and counts a write of this
  // cycle as made, so it can only err towards holding back.
  logic held_back;

  if (RESERVE > 0) begin : reserve_level
    pointer_t used;

    assign used = wr_pointer - rd_pointer_wr;

    always_ff @(posedge wr_clk or posedge wr_unit_rst)
      if (wr_unit_rst) held_back <= 1'b0;
      else             held_back <= used >= pointer_t'(DEPTH - RESERVE - 1);
  end else begin : no_reserve
    assign held_back = 1'b0;
  end

  assign wr_ready = ~wr_unit_rst & ~full & ~cut & (~held_back | wr_reserve);

  assign write    = wr_valid & wr_ready;

  always_ff @(posedge wr_clk)
    if (write) memory[wr_pointer[DEPTH_LOG2-1:0]] <= wr_data;

  // Full is registered from the pointer after this cycle's write and a read
  // pointer one cycle older, so it can only err towards full. The write and
  // published pointers plus one have registers of their own, so the compares
  // and the adder start at registers, and the write and the rewind only
  // select among them.
  function automatic logic full_at(pointer_t pointer);
    return pointer[DEPTH_LOG2] != rd_pointer_wr[DEPTH_LOG2] &&
           pointer[DEPTH_LOG2-1:0] == rd_pointer_wr[DEPTH_LOG2-1:0];
  endfunction

  pointer_t wr_pointer_after, wr_pointer_after_write, wr_published_after;

  assign wr_pointer_plus_one    = wr_pointer_after;
  assign wr_pointer_after_write = wr_pointer_after + 1'b1;
  assign wr_pointer_next     = write ? wr_pointer_plus_one : wr_pointer;
  assign wr_pointer_new      = wr_pointer_rewind ? wr_published : wr_pointer_next;
  assign full_now            = full_at(wr_pointer);
  assign full_after_write    = full_at(wr_pointer_plus_one);
  assign full_at_published   = full_at(wr_published);

  always_ff @(posedge wr_clk or posedge wr_unit_rst)
    if (wr_unit_rst) begin
      wr_pointer       <= '0;
      wr_pointer_after <= pointer_t'(1);
      wr_gray          <= '0;
      rd_pointer_wr    <= '0;
      full             <= 1'b0;
    end else begin
      wr_pointer       <= wr_pointer_new;
      wr_pointer_after <= wr_pointer_rewind ? wr_published_after :
                          write ? wr_pointer_after_write : wr_pointer_after;
      wr_gray          <= to_gray(wr_published);
      rd_pointer_wr    <= from_gray(rd_gray_sync);
      full             <= wr_pointer_rewind ? full_at_published : write ? full_after_write : full_now;
    end

`ifndef SYNTHESIS
  // check the pointer pair once the write side has been reset
  logic pointers_reset;

  initial pointers_reset = 1'b0;

  always_ff @(posedge wr_clk or posedge wr_unit_rst)
    if (wr_unit_rst) pointers_reset <= 1'b1;
    else
      assert (!pointers_reset || (wr_pointer_after == wr_pointer + 1'b1 &&
                                  wr_published_after == wr_published + 1'b1))
        else $error("cdc_fifo: pointer register differs from the write pointer plus one");
`endif

  // Publish whole frames only, or every word when not framed. A word refused
  // in the commit cycle cuts the frame as well.
  logic refused;

  assign refused = wr_valid & ~wr_ready;

  if (FRAMED) begin : framed_publish
    assign wr_pointer_rewind = wr_discard || (wr_commit && (cut || refused));

    always_ff @(posedge wr_clk or posedge wr_unit_rst)
      if (wr_unit_rst) begin
        wr_published       <= '0;
        wr_published_after <= pointer_t'(1);
      end else if (wr_commit && !cut && !refused) begin
        wr_published       <= wr_pointer_next;
        wr_published_after <= write ? wr_pointer_after_write : wr_pointer_after;
      end
  end else begin : plain_publish
    assign wr_pointer_rewind  = 1'b0;
    assign wr_published       = wr_pointer;
    assign wr_published_after = wr_pointer_after;
  end

  // The open-frame and cut flags have no reset, so that a frame left open by
  // a reset of either side stays cut until the writer commits or discards it.
  // A writer that is reset with the write side must discard once as it leaves
  // reset. The unit reset asserts asynchronously, so wr_cut shows the cut at
  // once and the flag holds it from the next edge on.
  if (FRAMED) begin : framed_cut
    initial begin
      frame_open = 1'b0;
      cut        = 1'b0;
    end

    /* verilator lint_off SYNCASYNCNET */
    always_ff @(posedge wr_clk)
      if (wr_commit || wr_discard) begin
        frame_open <= 1'b0;
        cut        <= 1'b0;
      end else begin
        if (write) frame_open <= 1'b1;
        if (refused || (wr_unit_rst && frame_open)) cut <= 1'b1;
      end
    /* verilator lint_on SYNCASYNCNET */
  end else begin : plain_cut
    assign frame_open = 1'b0;
    assign cut        = 1'b0;
  end

  assign wr_cut = cut | (wr_unit_rst & frame_open) | (FRAMED & refused);

  // Show that the reader has taken every published word, from the older
  // read pointer, so the flag can only rise late.
  always_ff @(posedge wr_clk or posedge wr_unit_rst)
    if (wr_unit_rst) wr_drained <= 1'b1;
    else             wr_drained <= wr_published == rd_pointer_wr;

  // read side
  pointer_t rd_pointer, wr_gray_sync, wr_pointer_rd;
  logic     empty, fetch, advance;
  logic [WIDTH-1:0] fetched;

  cdc_sync #(.WIDTH(DEPTH_LOG2 + 1)) write_pointer_synchronizer (
    .clk (rd_clk),
    .rst (rd_unit_rst),
    .d   (wr_gray),
    .q   (wr_gray_sync)
  );

  // Empty is registered from the pointer after this cycle's fetch and a
  // write pointer one cycle older, so it can only err towards empty. Both
  // compares are made from registers, and the fetch, which is one LUT of
  // registers, only selects between them.
  pointer_t rd_pointer_next;
  logic     empty_now, empty_after_fetch;

  assign advance           = ~rd_valid | rd_ready;
  assign fetch             = ~rd_unit_rst & ~empty & advance;
  assign rd_pointer_next   = rd_pointer + 1'b1;
  assign empty_now         = rd_pointer == wr_pointer_rd;
  assign empty_after_fetch = rd_pointer_next == wr_pointer_rd;

  always_ff @(posedge rd_clk)
    if (fetch) fetched <= memory[rd_pointer[DEPTH_LOG2-1:0]];

  always_ff @(posedge rd_clk or posedge rd_unit_rst)
    if (rd_unit_rst) begin
      rd_pointer    <= '0;
      rd_gray       <= '0;
      wr_pointer_rd <= '0;
      empty         <= 1'b1;
    end else begin
      wr_pointer_rd <= from_gray(wr_gray_sync);
      empty         <= fetch ? empty_after_fetch : empty_now;
      if (fetch) begin
        rd_pointer <= rd_pointer_next;
        rd_gray    <= to_gray(rd_pointer_next);
      end
    end

  // The output register holds the word one cycle after the RAM, so that the
  // RAM's clock-to-out ends at a flop. Both stages move on the same advance,
  // which keeps the fetch one LUT of flops, and a word reaches rd_valid one
  // cycle later than without the register.
  if (OUTPUT_REGISTER) begin : registered_output
    logic [WIDTH-1:0] held;
    logic             fetched_valid;

    always_ff @(posedge rd_clk)
      if (advance) held <= fetched;

    always_ff @(posedge rd_clk or posedge rd_unit_rst)
      if (rd_unit_rst) begin
        fetched_valid <= 1'b0;
        rd_valid      <= 1'b0;
      end else if (advance) begin
        fetched_valid <= fetch;
        rd_valid      <= fetched_valid;
      end

    assign rd_data = held;
  end else begin : direct_output
    assign rd_data = fetched;

    always_ff @(posedge rd_clk or posedge rd_unit_rst)
      if (rd_unit_rst) rd_valid <= 1'b0;
      else if (fetch) rd_valid <= 1'b1;
      else if (rd_ready) rd_valid <= 1'b0;
  end

endmodule

`default_nettype wire
