// Register unit

`default_nettype none

module reg_unit
  import eth_pkg::*;
#(
  parameter int         CTRL_HZ        = 60_000_000,
  parameter logic [4:0] PHY_ADDRESS_A  = 5'd1,
  parameter logic [4:0] PHY_ADDRESS_B  = 5'd2,
  parameter int         MDC_HALF       = (CTRL_HZ + 4_999_999) / 5_000_000,
  parameter int         RESET_CYCLES   = CTRL_HZ / 1000 * 11,
  parameter int         SETTLE_CYCLES  = CTRL_HZ / 1000 * 31,
  parameter int         POLL_CYCLES    = CTRL_HZ / 1000,
  parameter int         STATUS_HOLDOFF = 65_536
) (
  input  wire logic             clk,
  input  wire logic             rst,

  // register frames from each port
  input  wire logic [1:0]       rf_valid,
  output logic      [1:0]       rf_ready,
  input  wire logic [1:0][32:0] rf_data,
  input  wire logic [1:0]       rf_in_reset,

  // first busy record of a busy state: source, tag and address
  input  wire logic [1:0]       early_valid,
  input  wire logic [1:0][111:0] early_data,

  // transmit records to each port
  output logic      [1:0]       tf_valid,
  input  wire logic [1:0]       tf_ready,
  output logic      [32:0]      tf_data,
  output logic      [1:0]       tf_commit,
  output logic      [1:0]       tf_discard,
  input  wire logic [1:0]       tf_cut,
  input  wire logic [1:0]       tf_in_reset,

  // register bus master
  output logic                  reg_req,
  output logic                  reg_we,
  output logic                  reg_peek,
  output logic      [15:0]      reg_addr,
  output logic      [31:0]      reg_wdata,
  input  wire logic             reg_ack,
  input  wire logic [31:0]      reg_rdata,
  input  wire logic [1:0]       reg_status,

  input  wire logic [47:0]      mac_address,
  input  wire logic [8:0]       event_bits,

  // MDIO and PHY resets
  output logic                  mdc,
  output logic                  mdio_out,
  output logic                  mdio_oe,
  input  wire logic             mdio_in,
  output logic      [1:0]       phy_reset_n,
  output logic      [1:0]       qualified,
  output logic      [1:0][15:0] phy_status,
  output logic      [1:0][3:0]  phy_info
);

  localparam int STATUS_WORDS = 45;

  eth_mdio #(
    .CTRL_HZ       (CTRL_HZ),
    .PHY_ADDRESS_A (PHY_ADDRESS_A),
    .PHY_ADDRESS_B (PHY_ADDRESS_B),
    .MDC_HALF      (MDC_HALF),
    .RESET_CYCLES  (RESET_CYCLES),
    .SETTLE_CYCLES (SETTLE_CYCLES),
    .POLL_CYCLES   (POLL_CYCLES)
  ) mdio (
    .clk         (clk),
    .rst         (rst),
    .mdc         (mdc),
    .mdio_out    (mdio_out),
    .mdio_oe     (mdio_oe),
    .mdio_in     (mdio_in),
    .phy_reset_n (phy_reset_n),
    .qualified   (qualified),
    .phy_status  (phy_status),
    .phy_info    (phy_info),
    .poll_done   ()
  );

  // address map, as first and last address of each block
  function automatic logic block_of(logic [15:0] first, logic [15:0] last);
    return (last <= 16'h001B) ||
           (first >= 16'h0020 && last <= 16'h0028) ||
           (first >= 16'h0030 && last <= 16'h004F) ||
           (first >= 16'h0100 && last <= 16'h01FF) ||
           (first >= 16'h1000 && last <= 16'h1FFF) ||
           (first >= 16'h2000 && last <= 16'h2C7F);
  endfunction

  // status frame trigger and holdoff
  logic [8:0]  event_previous;
  logic        status_pending;
  logic [16:0] holdoff;
  logic        status_start;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      event_previous <= '0;
      status_pending <= 1'b0;
      holdoff        <= '0;
    end else begin
      event_previous <= event_bits;
      if (|(event_bits & ~event_previous)) status_pending <= 1'b1;
      if (holdoff != '0) holdoff <= holdoff - 1'b1;
      if (status_start) begin
        status_pending <= 1'b0;
        holdoff        <= 17'(STATUS_HOLDOFF - 1);
      end
    end

  // reply buffer
  logic [31:0] reply_buffer [512];
  logic [8:0]  buffer_write_address, buffer_read_address;
  logic        buffer_write;
  logic [31:0] buffer_q, buffer_data;

  always_ff @(posedge clk) begin
    if (buffer_write) reply_buffer[buffer_write_address] <= buffer_data;
    buffer_q <= reply_buffer[buffer_read_address];
  end

  // frame sequencer
  typedef enum logic [3:0] {
    IDLE, HEADER, CHECK, WRITE, WRITE_WAIT, DRAIN, READ_SKIP, READ, READ_WAIT,
    STATUS_READ, STATUS_WAIT, SEND_FETCH, SEND_WORD, SEND_NEXT
  } state_t;

  state_t      state;
  logic        port, last_port, sending_status;
  logic [2:0]  header_index;
  logic [7:0]  request_type;
  logic        request_busy, record_lost;
  logic [47:0] request_source;
  logic [31:0] request_tag, request_address;
  logic [15:0] request_count;
  logic        record_end;
  logic [1:0]  reply_status;
  logic [8:0]  word_index, reply_words;
  logic [1:0][47:0] status_destination;
  logic [1:0]  has_destination;
  logic [1:0][31:0] status_count;
  logic [1:0]  status_ports;

  logic [15:0] last_address;
  logic        range_ok;

  assign last_address = request_address[15:0] + request_count - 1'b1;
  assign range_ok     = request_address[31:16] == '0 && request_count != '0 &&
                        request_count <= 16'(DATA_WORDS) &&
                        last_address >= request_address[15:0] &&
                        block_of(request_address[15:0], last_address);

  logic [32:0] word_in;
  assign word_in = rf_data[port];

  // busy record at the head of a crossing
  logic [1:0] busy_head;
  assign busy_head = rf_valid & {rf_data[1][BUSY_BIT], rf_data[0][BUSY_BIT]};

  // First busy record of each port, held until served. The crossing keeps
  // its words until the next one, which the receiver sends only after this
  // one is served.
  logic [1:0] early_pending;
  logic       early_take, early_port;

  assign early_take = state == IDLE && early_pending != '0;
  assign early_port = !early_pending[0];

  always_ff @(posedge clk or posedge rst)
    if (rst) early_pending <= '0;
    else     early_pending <= early_valid | (early_pending & ~({early_port, !early_port} & {2{early_take}}));

  // Share the register unit's time between the ports while both wait. The
  // balance counts the cycles spent on port A's records less those on port
  // B's while the other port holds a record, and the port behind goes next,
  // the port served less recently on a tie.
  localparam int BALANCE_BITS = 14;

  logic signed [BALANCE_BITS-1:0] balance;
  logic                           next_port, contended;

  assign next_port = balance > 0 ? 1'b1 : balance < 0 ? 1'b0 : !last_port;
  assign contended = state != IDLE && !sending_status && !request_busy && rf_valid[!port];

  always_ff @(posedge clk or posedge rst)
    if (rst) balance <= '0;
    else if (contended) begin
      if (!port && balance != {1'b0, {(BALANCE_BITS - 1){1'b1}}}) balance <= balance + 1'b1;
      if (port && balance != {1'b1, {(BALANCE_BITS - 1){1'b0}}})  balance <= balance - 1'b1;
    end

  logic [47:0] port_mac, destination;
  assign port_mac    = mac_address + 48'(port);
  assign destination = !sending_status ? request_source :
                       has_destination[port] ? status_destination[port] : 48'hFFFF_FFFF_FFFF;

  // transmit record word
  logic [8:0]  send_index;
  logic [31:0] send_word;
  logic        send_last;

  always_comb begin
    case (send_index)
      9'd0: send_word = destination[47:16];
      9'd1: send_word = {destination[15:0], port_mac[47:32]};
      9'd2: send_word = port_mac[31:0];
      9'd3: send_word = {MAGIC, VERSION, sending_status ? TYPE_STATUS : TYPE_REPLY};
      9'd4: send_word = 32'd0;
      9'd5: send_word = sending_status ? status_count[port] : request_tag;
      9'd6: send_word = sending_status ? 32'd0 : request_address;
      9'd7: send_word = {7'd0, reply_words, 5'd0, reply_words, 2'b00};
      9'd8: send_word = {8'd0, 7'd0, port, 6'd0, reply_status, 8'd0};
      9'd9, 9'd10: send_word = 32'd0;
      default: send_word = buffer_q;
    endcase
  end

  assign send_last           = send_index == 9'd10 + reply_words;
  assign buffer_read_address = send_index - 9'd11;

  logic offering;
  assign offering = state == SEND_WORD && tf_ready[port];
  assign tf_data  = {send_last, send_word};

  // Discard on both ports once on leaving reset, because a record left open
  // by the reset stays cut in the crossing until then.
  logic leaving_reset;

  always_ff @(posedge clk or posedge rst)
    if (rst) leaving_reset <= 1'b1;
    else     leaving_reset <= 1'b0;

  always_comb begin
    tf_valid   = '0;
    tf_commit  = '0;
    tf_discard = {2{leaving_reset}};
    tf_valid[port]  = offering;
    tf_commit[port] = offering && send_last;
    if (state == SEND_WORD && tf_in_reset[port]) tf_discard[port] = 1'b1;
  end

  always_comb begin
    rf_ready = '0;
    if ((state == HEADER || state == DRAIN || state == READ_SKIP) && !record_end) rf_ready[port] = 1'b1;
    if (state == WRITE && !reg_req && !record_end) rf_ready[port] = 1'b1;
  end

  assign status_start = state == IDLE && early_pending == '0 && busy_head == '0 && status_pending &&
                        holdoff == '0 && qualified != '0;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state                <= IDLE;
      port                 <= 1'b0;
      last_port            <= 1'b1;
      sending_status       <= 1'b0;
      header_index         <= '0;
      request_type         <= '0;
      request_busy         <= 1'b0;
      record_lost          <= 1'b0;
      request_source       <= '0;
      request_tag          <= '0;
      request_address      <= '0;
      request_count        <= '0;
      record_end           <= 1'b0;
      reply_status         <= '0;
      word_index           <= '0;
      reply_words          <= '0;
      status_destination   <= '0;
      has_destination      <= '0;
      status_count         <= '0;
      status_ports         <= '0;
      send_index           <= '0;
      buffer_write         <= 1'b0;
      buffer_write_address <= '0;
      buffer_data          <= '0;
      reg_req              <= 1'b0;
      reg_we               <= 1'b0;
      reg_peek             <= 1'b0;
      reg_addr             <= '0;
      reg_wdata            <= '0;
    end else begin
      buffer_write <= 1'b0;
      if (reg_ack) reg_req <= 1'b0;

      // note a record cut by a reset of its crossing
      if (state == IDLE)            record_lost <= 1'b0;
      else if (rf_in_reset[port])   record_lost <= 1'b1;

      case (state)
        IDLE: begin
          header_index   <= '0;
          record_end     <= 1'b0;
          reply_status   <= '0;
          word_index     <= '0;
          sending_status <= 1'b0;
          // Serve a busy record first, because it needs no bus access and
          // the crossing's reserve holds a bounded number of them, and the
          // first one of a busy state ahead of every other. Otherwise serve
          // the other port first when both wait.
          if (early_take) begin
            port            <= early_port;
            request_busy    <= 1'b1;
            request_count   <= '0;
            record_end      <= 1'b1;
            {request_source, request_tag, request_address} <= early_data[early_port];
            state           <= CHECK;
          end else if (busy_head != '0) begin
            port  <= !busy_head[0];
            state <= HEADER;
          end else if (status_start) begin
            sending_status <= 1'b1;
            status_ports   <= qualified;
            reply_words    <= 9'(STATUS_WORDS);
            state          <= STATUS_READ;
          end else if (rf_valid == 2'b11) begin
            port      <= next_port;
            last_port <= next_port;
            state     <= HEADER;
          end else if (rf_valid != '0) begin
            port      <= rf_valid[1];
            last_port <= rf_valid[1];
            state     <= HEADER;
          end
        end

        // Take the five header words. A record cut by a crossing reset
        // before its header is whole is dropped without a reply.
        HEADER:
          if (record_lost || rf_in_reset[port]) state <= IDLE;
          else if (rf_valid[port]) begin
            header_index <= header_index + 1'b1;
            record_end   <= word_in[32];
            case (header_index)
              3'd0: begin
                request_type          <= word_in[31:24];
                request_busy          <= word_in[BUSY_BIT];
                request_source[47:32] <= word_in[15:0];
              end
              3'd1: request_source[31:0] <= word_in[31:0];
              3'd2: request_tag          <= word_in[31:0];
              3'd3: request_address      <= word_in[31:0];
              default: begin
                request_count <= word_in[15:0];
                state         <= CHECK;
              end
            endcase
          end

        CHECK: begin
          status_destination[port] <= request_source;
          has_destination[port]    <= 1'b1;
          reply_status             <= request_busy ? 2'd2 : range_ok ? 2'd0 : 2'd1;
          reply_words              <= '0;
          reg_addr                 <= request_address[15:0];
          if (request_busy || !range_ok)       state <= record_end ? SEND_FETCH : DRAIN;
          else if (request_type == TYPE_WRITE) state <= WRITE;
          else                                 state <= record_end ? READ : READ_SKIP;
          send_index <= '0;
        end

        // One bus write per data word, stopping at the first refusal. A
        // write cut by a crossing reset stops with status 2.
        WRITE:
          if (record_end) state <= SEND_FETCH;
          else if (record_lost || rf_in_reset[port]) begin
            reply_status <= 2'd2;
            state        <= SEND_FETCH;
          end else if (rf_valid[port]) begin
            reg_req    <= 1'b1;
            reg_we     <= 1'b1;
            reg_peek   <= 1'b0;
            reg_wdata  <= word_in[31:0];
            record_end <= word_in[32];
            state      <= WRITE_WAIT;
          end

        WRITE_WAIT:
          if (reg_ack) begin
            reg_addr <= reg_addr + 1'b1;
            if (reg_status != 2'd0) begin
              reply_status <= reg_status;
              state        <= record_end ? SEND_FETCH : DRAIN;
            end else begin
              state <= record_end ? SEND_FETCH : WRITE;
            end
          end

        DRAIN:
          if (record_end || record_lost || rf_in_reset[port]) state <= SEND_FETCH;
          else if (rf_valid[port]) record_end <= word_in[32];

        // Skip the words that a read carries through the crossing, then read
        // every word, keeping the first non-zero status. A read cut by a
        // crossing reset is answered in full, as its header is whole.
        READ_SKIP:
          if (record_end || record_lost || rf_in_reset[port]) state <= READ;
          else if (rf_valid[port]) record_end <= word_in[32];

        READ: begin
          reg_req  <= 1'b1;
          reg_we   <= 1'b0;
          reg_peek <= 1'b0;
          state    <= READ_WAIT;
        end

        READ_WAIT:
          if (reg_ack) begin
            buffer_write         <= 1'b1;
            buffer_write_address <= word_index;
            buffer_data          <= reg_rdata;
            word_index           <= word_index + 1'b1;
            reg_addr             <= reg_addr + 1'b1;
            if (reg_status != 2'd0 && reply_status == 2'd0) reply_status <= reg_status;
            if (word_index == 9'(request_count - 1'b1)) begin
              reply_words <= 9'(request_count);
              state       <= SEND_FETCH;
            end else begin
              state <= READ;
            end
          end

        // status block without read side effects
        STATUS_READ: begin
          reg_req  <= 1'b1;
          reg_we   <= 1'b0;
          reg_peek <= 1'b1;
          reg_addr <= word_index < 9'd13 ? 16'h0003 + 16'(word_index) : 16'h0030 + 16'(word_index) - 16'd13;
          state    <= STATUS_WAIT;
        end

        STATUS_WAIT:
          if (reg_ack) begin
            buffer_write         <= 1'b1;
            buffer_write_address <= word_index;
            buffer_data          <= reg_rdata;
            word_index           <= word_index + 1'b1;
            if (word_index == 9'(STATUS_WORDS - 1)) begin
              port       <= !status_ports[0];
              send_index <= '0;
              state      <= SEND_FETCH;
            end else begin
              state <= STATUS_READ;
            end
          end

        // one record word every two cycles, the buffer read in between
        SEND_FETCH: state <= SEND_WORD;

        SEND_WORD:
          if (tf_in_reset[port]) state <= SEND_NEXT;
          else if (tf_ready[port]) begin
            send_index <= send_index + 1'b1;
            state      <= send_last ? SEND_NEXT : SEND_FETCH;
          end

        default: begin
          send_index <= '0;
          if (sending_status) begin
            status_count[port] <= status_count[port] + 1'b1;
            if (!port && status_ports[1]) begin
              port  <= 1'b1;
              state <= SEND_FETCH;
            end else begin
              state <= IDLE;
            end
          end else begin
            state <= IDLE;
          end
        end
      endcase
    end

endmodule

`default_nettype wire
