// Modulator link

`default_nettype none

module mod_link (
  input  wire logic        clk,
  input  wire logic        rst,
  input  wire logic        edge_clk,
  input  wire logic        gearbox_reset,

  // end of the lanes' output chain
  input  wire logic        chain_valid,
  input  wire logic [15:0] chain_data,
  input  wire logic [7:0]  chain_addr,

  // from the sequencer
  input  wire logic        line_start,
  input  wire logic        link_stop,

  // link test pattern
  input  wire logic        pattern_on,
  input  wire logic [1:0]  pattern_select,
  output logic             pattern_active,

  // serial outputs to the LVDS buffers
  output wire logic [3:0]  mod_data,
  output wire logic        mod_frame,
  output wire logic        mod_clock
);

  logic [3:0] pair_bits [4];
  logic [3:0] frame_bits;
  logic       pattern_valid;
  logic [3:0] pattern_pair_bits [4];
  logic [3:0] pattern_frame_bits;

  mod_pattern pattern (
    .clk, .rst,
    .pattern_on, .pattern_select,
    .pattern_valid, .pattern_pair_bits, .pattern_frame_bits
  );

  mod_line_buffer words (
    .clk, .rst,
    .chain_valid, .chain_data, .chain_addr,
    .line_start, .link_stop,
    .pattern_valid, .pattern_pair_bits, .pattern_frame_bits,
    .pattern_active,
    .pair_bits, .frame_bits
  );

  // serializers, D0 leaves first
  for (genvar pair = 0; pair < 4; pair++) begin : data_pairs
    ODDRX2F serializer (
      .SCLK (clk),
      .ECLK (edge_clk),
      .RST  (gearbox_reset),
      .D0   (pair_bits[pair][0]),
      .D1   (pair_bits[pair][1]),
      .D2   (pair_bits[pair][2]),
      .D3   (pair_bits[pair][3]),
      .Q    (mod_data[pair])
    );
  end

  ODDRX2F frame_serializer (
    .SCLK (clk),
    .ECLK (edge_clk),
    .RST  (gearbox_reset),
    .D0   (frame_bits[0]),
    .D1   (frame_bits[1]),
    .D2   (frame_bits[2]),
    .D3   (frame_bits[3]),
    .Q    (mod_frame)
  );

  ODDRX2F clock_serializer (
    .SCLK (clk),
    .ECLK (edge_clk),
    .RST  (gearbox_reset),
    .D0   (1'b1),
    .D1   (1'b0),
    .D2   (1'b1),
    .D3   (1'b0),
    .Q    (mod_clock)
  );

endmodule

// Line double buffer and serializer words

module mod_line_buffer (
  input  wire logic        clk,
  input  wire logic        rst,
  input  wire logic        chain_valid,
  input  wire logic [15:0] chain_data,
  input  wire logic [7:0]  chain_addr,
  input  wire logic        line_start,
  input  wire logic        link_stop,
  input  wire logic        pattern_valid,
  input  wire logic [3:0]  pattern_pair_bits [4],
  input  wire logic [3:0]  pattern_frame_bits,
  output logic             pattern_active,
  output logic      [3:0]  pair_bits [4],
  output logic      [3:0]  frame_bits
);

  // capture the chain with the bank it belongs to
  logic        write_bank;
  logic        store_valid, store_bank;
  logic [15:0] store_data;
  logic [7:0]  store_addr;

  always_ff @(posedge clk or posedge rst)
    if (rst) store_valid <= 1'b0;
    else     store_valid <= chain_valid;

  always_ff @(posedge clk) begin
    store_data <= chain_data;
    store_addr <= chain_addr;
    store_bank <= write_bank;
  end

  // The lanes write the line after the one being sent, so the write bank
  // flips at every line start and the serializer reads the other bank.
  logic       sending;
  logic [7:0] word;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_bank <= 1'b0;
      sending    <= 1'b0;
      word       <= '0;
    end else if (link_stop) begin
      write_bank <= 1'b0;
      sending    <= 1'b0;
      word       <= '0;
    end else if (line_start) begin
      write_bank <= ~write_bank;
      sending    <= 1'b1;
      word       <= '0;
    end else if (sending) begin
      word <= word + 1'b1;
      if (word == 8'd255) sending <= 1'b0;
    end

  // line double buffer
  logic [15:0] line_buffer [512];
  logic [15:0] read_data, read_word;

  always_ff @(posedge clk)
    if (store_valid) line_buffer[{store_bank, store_addr}] <= store_data;

  always_ff @(posedge clk)
    read_data <= line_buffer[{~write_bank, word}];

  // Register the word once more, because the block RAM sits by the last lane
  // and the serializers by the pins, 30 to 50 rows apart.
  always_ff @(posedge clk)
    read_word <= read_data;

  // follow the read latency
  logic read_valid, read_first, word_valid, word_first;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      read_valid <= 1'b0;
      read_first <= 1'b0;
      word_valid <= 1'b0;
      word_first <= 1'b0;
    end else begin
      read_valid <= sending && !link_stop;
      read_first <= sending && !link_stop && word == 8'd0;
      word_valid <= read_valid && !link_stop;
      word_first <= read_first && !link_stop;
    end

  // Pair p sends column 16c + 4t + p at bit time t, and column 16c sits in
  // bit 15 of the word, so D_t of pair p is bit 15 - 4t - p. A running test
  // pattern takes the place of the line words.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int pair = 0; pair < 4; pair++) pair_bits[pair] <= '0;
      frame_bits     <= '0;
      pattern_active <= 1'b0;
    end else if (pattern_valid) begin
      for (int pair = 0; pair < 4; pair++) pair_bits[pair] <= pattern_pair_bits[pair];
      frame_bits     <= pattern_frame_bits;
      pattern_active <= 1'b1;
    end else begin
      for (int pair = 0; pair < 4; pair++)
        for (int slot = 0; slot < 4; slot++)
          pair_bits[pair][slot] <= word_valid && !link_stop && read_word[15 - 4 * slot - pair];
      frame_bits <= {4{word_first && !link_stop}};
      pattern_active <= 1'b0;
    end

endmodule

// Link test pattern generator

module mod_pattern (
  input  wire logic       clk,
  input  wire logic       rst,
  input  wire logic       pattern_on,
  input  wire logic [1:0] pattern_select,
  output logic            pattern_valid,
  output logic      [3:0] pattern_pair_bits [4],
  output logic      [3:0] pattern_frame_bits
);

  // D0 leaves first, so the data pairs send 1100 as 4'b0011
  localparam logic [3:0] ALIGN_DATA = 4'b0011;

  // Window bit i holds sequence bit 4c + i, where cycle c sends the low
  // nibble. Each of the four new bits depends on the old window alone, so a
  // step is one XOR per bit.
  function automatic logic [30:0] advance(logic [30:0] window, logic long_prbs);
    advance = {4'b0000, window[30:4]};
    for (int k = 0; k < 4; k++)
      if (long_prbs) advance[27 + k] = window[3 + k] ^ window[k];
      else           advance[3 + k]  = window[1 + k] ^ window[k];
  endfunction

  // A core reset marks pattern_on as already seen, so that a pattern only
  // starts again on a new rise.
  logic on_seen;
  logic start;

  assign start = pattern_on && !on_seen;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      on_seen       <= 1'b1;
      pattern_valid <= 1'b0;
    end else begin
      on_seen       <= pattern_on;
      pattern_valid <= pattern_on && (pattern_valid || start);
    end

  // seeds of data pairs 0 to 3 and the frame pair (4)
  function automatic logic [30:0] seed_of(int pair, logic long_prbs);
    case (pair)
      0:       seed_of = long_prbs ? 31'h7FFFFFFF : 31'h7F;
      1:       seed_of = long_prbs ? 31'h1FCD80A0 : 31'h45;
      2:       seed_of = long_prbs ? 31'h3FFF3467 : 31'h4A;
      3:       seed_of = long_prbs ? 31'h7C0C0BEF : 31'h32;
      default: seed_of = long_prbs ? 31'h7129C446 : 31'h4B;
    endcase
  endfunction

  logic [30:0] seed [5];

  always_comb
    for (int pair = 0; pair < 5; pair++)
      seed[pair] = seed_of(pair, pattern_select == 2'd1);

  // load the seeds at the start, then step while the pattern runs
  logic        long_prbs, alignment;
  logic [3:0]  frame_count;
  logic [30:0] window [5];
  logic [3:0]  nibble [5];

  always_ff @(posedge clk)
    if (start) begin
      long_prbs   <= pattern_select == 2'd1;
      alignment   <= pattern_select[1];
      frame_count <= 4'd1;
      for (int pair = 0; pair < 5; pair++) begin
        window[pair] <= advance(seed[pair], pattern_select == 2'd1);
        nibble[pair] <= pattern_select[1] ? ALIGN_DATA : seed[pair][3:0];
      end
      if (pattern_select[1]) nibble[4] <= 4'b1111;
    end else if (pattern_valid) begin
      frame_count <= frame_count + 1'b1;
      for (int pair = 0; pair < 5; pair++) begin
        window[pair] <= advance(window[pair], long_prbs);
        nibble[pair] <= alignment ? ALIGN_DATA : window[pair][3:0];
      end
      if (alignment) nibble[4] <= {4{frame_count == 4'd0}};
    end

  always_comb begin
    for (int pair = 0; pair < 4; pair++) pattern_pair_bits[pair] = nibble[pair];
    pattern_frame_bits = nibble[4];
  end

endmodule

`default_nettype wire
