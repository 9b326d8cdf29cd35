// Link transmit MAC

`default_nettype none

module eth_tx
  import eth_pkg::*;
(
  input  wire logic        clk,
  input  wire logic        rst,

  input  wire logic        rd_valid,
  output logic             rd_ready,
  input  wire logic [32:0] rd_data,

  output logic             tx_en,
  output logic [7:0]       tx_byte
);

  typedef enum logic [2:0] {IDLE, PREAMBLE, ADDRESS, ETHERTYPE_BYTES, HEADER, DATA, FCS, GAP} state_t;

  state_t      state;
  logic [3:0]  byte_count;
  logic [8:0]  word_count;
  logic [31:0] word, staged;
  logic        staged_valid, fetch_done, word_load;

  // Stage the next record word in a register, so that the byte mux and the
  // CRC start at a flop next to them. rd_ready is a register made from the
  // next staging state, so that the crossing's fetch starts at a flop. It
  // rises one cycle into the preamble, which still leaves seven cycles for
  // the first word. A word taken now keeps it low through staged_valid_next,
  // so its last-word bit is left out.
  logic take, staged_valid_next, fetch_done_next;

  assign take              = rd_valid && rd_ready;
  assign staged_valid_next = take || (staged_valid && !word_load);
  assign fetch_done_next   = take ? rd_data[32] : fetch_done && state != IDLE;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      staged       <= '0;
      staged_valid <= 1'b0;
      fetch_done   <= 1'b0;
      rd_ready     <= 1'b0;
    end else begin
      if (take) staged <= rd_data[31:0];
      staged_valid <= staged_valid_next;
      fetch_done   <= fetch_done_next;
      rd_ready     <= !staged_valid_next && !fetch_done && state != IDLE && state != GAP;
    end

  // stage A: the frame bytes before the FCS
  logic [7:0] a_byte;
  logic       a_en, a_counted, a_fcs;
  logic [1:0] a_fcs_index;

  assign word_load = (state == ADDRESS || state == HEADER || state == DATA) &&
                     byte_count[1:0] == 2'd0;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state       <= IDLE;
      byte_count  <= '0;
      word_count  <= '0;
      word        <= '0;
      a_byte      <= '0;
      a_en        <= 1'b0;
      a_counted   <= 1'b0;
      a_fcs       <= 1'b0;
      a_fcs_index <= '0;
    end else begin
      a_en        <= state != IDLE && state != GAP;
      a_counted   <= state == ADDRESS || state == ETHERTYPE_BYTES || state == HEADER ||
                     state == DATA;
      a_fcs       <= state == FCS;
      a_fcs_index <= byte_count[1:0];
      byte_count  <= byte_count + 1'b1;

      // next byte and word
      case (state)
        PREAMBLE:        a_byte <= byte_count == 4'd7 ? 8'hD5 : 8'h55;
        ETHERTYPE_BYTES: a_byte <= byte_count[0] ? ETHERTYPE[7:0] : ETHERTYPE[15:8];
        ADDRESS, HEADER, DATA:
          if (word_load) begin
            a_byte <= staged_valid ? staged[31:24] : 8'h00;
            word   <= staged_valid ? {staged[23:0], 8'h00} : 32'd0;
          end else begin
            a_byte <= word[31:24];
            word   <= {word[23:0], 8'h00};
          end
        default: a_byte <= 8'h00;
      endcase

      // step through the frame
      case (state)
        IDLE: begin
          byte_count <= '0;
          if (rd_valid) state <= PREAMBLE;
        end
        PREAMBLE:
          if (byte_count == 4'd7) begin
            state      <= ADDRESS;
            byte_count <= '0;
            word_count <= '0;
          end
        ADDRESS:
          if (byte_count == 4'd11) begin
            state      <= ETHERTYPE_BYTES;
            byte_count <= '0;
          end
        ETHERTYPE_BYTES:
          if (byte_count == 4'd1) begin
            state      <= HEADER;
            byte_count <= '0;
          end
        HEADER, DATA: begin
          byte_count[3:2] <= '0;
          if (byte_count[1:0] == 2'd3) begin
            word_count <= word_count + 1'b1;
            if (state == HEADER && word_count == 9'd7) begin
              state      <= DATA;
              word_count <= '0;
            end else if (state == DATA && word_count == 9'(DATA_WORDS - 1)) begin
              state      <= FCS;
              byte_count <= '0;
            end
          end
        end
        FCS:
          if (byte_count == 4'd3) begin
            state      <= GAP;
            byte_count <= '0;
          end
        default:
          if (byte_count == 4'd10) state <= IDLE;
      endcase
    end

  // stage B: CRC over stage A and the FCS after it
  logic [31:0] crc;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      crc     <= '1;
      tx_en   <= 1'b0;
      tx_byte <= '0;
    end else begin
      tx_en <= a_en;
      if (a_fcs) begin
        case (a_fcs_index)
          2'd0:    tx_byte <= ~crc[7:0];
          2'd1:    tx_byte <= ~crc[15:8];
          2'd2:    tx_byte <= ~crc[23:16];
          default: tx_byte <= ~crc[31:24];
        endcase
      end else begin
        tx_byte <= a_byte;
      end
      if (a_counted)  crc <= crc32_byte(crc, a_byte);
      else if (!a_en) crc <= '1;
    end

endmodule

`default_nettype wire
