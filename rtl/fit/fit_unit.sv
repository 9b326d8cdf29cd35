// Fiducial least-squares fitter

`default_nettype none

module fit_unit #(
  parameter int GRID_MAX = 20,
  localparam int ZONE_BITS = $clog2(GRID_MAX * GRID_MAX),
  localparam int STORE_BITS = ZONE_BITS + 1
) (
  input  wire logic                  clk,
  input  wire logic                  rst,

  input  wire logic                  reg_req,
  input  wire logic                  reg_we,
  input  wire logic [15:0]           reg_addr,
  input  wire logic [31:0]           reg_wdata,
  output logic                       reg_ack,
  output logic [31:0]                reg_rdata,
  output logic [1:0]                 reg_status,

  input  wire logic [4:0]            nx,
  input  wire logic [4:0]            ny,
  input  wire logic [19:0]           origin_x,
  input  wire logic [19:0]           origin_y,
  input  wire logic [14:0]           pitch_x,
  input  wire logic [14:0]           pitch_y,
  input  wire logic [2:0]            seam_log2,
  input  wire logic [31:0]           margin_x,
  input  wire logic [31:0]           margin_y,
  input  wire logic [10:0]           fid_min,
  input  wire logic [15:0]           resid_limit,
  input  wire logic [10:0]           fid_count,

  input  wire logic                  fit_start,
  input  wire logic                  fit_clear,
  output logic                       fit_busy,
  output logic                       fit_done,
  output logic [1:0]                 fit_status,
  output logic [2:0]                 fit_reason,
  output logic [4:0]                 fit_column,
  output logic [4:0]                 fit_row,
  output logic [31:0]                fit_detail,
  output logic [31:0]                fit_cycles,

  output logic                       store_we,
  output logic [STORE_BITS-1:0]      store_addr,
  output logic [79:0]                store_wdata,
  input  wire logic [79:0]           store_rdata
);

  localparam int W = 96;
  localparam int CW = 23;

  localparam logic [1:0] STATUS_NONE = 2'd0;
  localparam logic [1:0] STATUS_RUNNING = 2'd1;
  localparam logic [1:0] STATUS_ACCEPTED = 2'd2;
  localparam logic [1:0] STATUS_REJECTED = 2'd3;

  localparam logic [2:0] CODE_FEW = 3'd1;
  localparam logic [2:0] CODE_DEGENERATE = 3'd2;
  localparam logic [2:0] CODE_WINDOW = 3'd3;
  localparam logic [2:0] CODE_RESIDUAL = 3'd4;

  localparam int COEF_WORDS = 8 * GRID_MAX * GRID_MAX;

  logic running;
  assign fit_busy = running;

  // fiducial table, port A for the bus, port B for the fit

  // The bus reads an entry a cycle before it writes it back, so port A never
  // depends on read-during-write behaviour.
  (* no_rw_check *) logic [71:0] table_mem [1024];
  logic [9:0]  table_a_addr, table_b_addr;
  logic        table_a_we;
  logic [71:0] table_a_wdata, table_a_rdata, table_b_rdata;

  always_ff @(posedge clk) begin
    if (table_a_we)
      table_mem[table_a_addr] <= table_a_wdata;
    table_a_rdata <= table_mem[table_a_addr];
  end

  always_ff @(posedge clk)
    table_b_rdata <= table_mem[table_b_addr];

  // register bus

  typedef enum logic [2:0] {
    BUS_IDLE, BUS_FID_WAIT, BUS_FID_DATA, BUS_COEF_WAIT, BUS_COEF_DATA, BUS_GAP
  } bus_state_t;

  bus_state_t           bus_state;
  logic                 bus_we;
  logic [15:0]          bus_addr;
  logic [31:0]          bus_wdata;
  logic [STORE_BITS-1:0] bus_store_addr;

  assign table_a_addr = bus_addr[11:2];

  logic [11:0] coef_offset;
  assign coef_offset = reg_addr[11:0];

  // merge one register into its entry
  always_comb begin
    table_a_wdata = table_a_rdata;
    case (bus_addr[1:0])
      2'd0: table_a_wdata[19:0]  = bus_wdata[19:0];
      2'd1: table_a_wdata[39:20] = bus_wdata[19:0];
      2'd2: table_a_wdata[71:40] = bus_wdata;
      default: ;
    endcase
  end

  logic [31:0] fid_field;
  always_comb
    case (bus_addr[1:0])
      2'd0:    fid_field = {12'd0, table_a_rdata[19:0]};
      2'd1:    fid_field = {12'd0, table_a_rdata[39:20]};
      2'd2:    fid_field = table_a_rdata[71:40];
      default: fid_field = '0;
    endcase

  logic [31:0] coef_field;
  always_comb
    case (bus_addr[2:0])
      3'd0, 3'd3: coef_field = store_rdata[31:0];
      3'd1, 3'd4: coef_field = {{8{store_rdata[55]}}, store_rdata[55:32]};
      3'd2, 3'd5: coef_field = {{8{store_rdata[79]}}, store_rdata[79:56]};
      default:    coef_field = '0;
    endcase

  always_ff @(posedge clk) begin
    reg_ack    <= 1'b0;
    table_a_we <= 1'b0;
    if (rst) begin
      bus_state <= BUS_IDLE;
    end else begin
      case (bus_state)
        BUS_IDLE:
          if (reg_req) begin
            bus_we    <= reg_we;
            bus_addr  <= reg_addr;
            bus_wdata <= reg_wdata;
            bus_store_addr <= STORE_BITS'({coef_offset[11:3], 1'b0}) +
                              STORE_BITS'(coef_offset[2:0] >= 3'd3);
            reg_rdata <= '0;
            if (reg_addr[15:12] == 4'h1) begin
              if (reg_we && running) begin
                reg_ack    <= 1'b1;
                reg_status <= 2'd2;
                bus_state  <= BUS_GAP;
              end else begin
                bus_state <= BUS_FID_WAIT;
              end
            end else if (reg_addr[15:12] == 4'h2 && !reg_we && coef_offset < 12'(COEF_WORDS)) begin
              if (running) begin
                reg_ack    <= 1'b1;
                reg_status <= 2'd2;
                bus_state  <= BUS_GAP;
              end else begin
                bus_state <= BUS_COEF_WAIT;
              end
            end else begin
              reg_ack    <= 1'b1;
              reg_status <= 2'd1;
              bus_state  <= BUS_GAP;
            end
          end

        BUS_FID_WAIT:
          bus_state <= BUS_FID_DATA;

        // A fit may have started since the request was taken. Its writes are
        // then refused here, because the fit reads the table from now on.
        BUS_FID_DATA: begin
          reg_ack   <= 1'b1;
          bus_state <= BUS_GAP;
          if (bus_we) begin
            if (running) begin
              reg_status <= 2'd2;
            end else begin
              table_a_we <= bus_addr[1:0] != 2'd3;
              reg_status <= 2'd0;
            end
          end else begin
            reg_rdata  <= fid_field;
            reg_status <= 2'd0;
          end
        end

        BUS_COEF_WAIT:
          bus_state <= BUS_COEF_DATA;

        // the store port belongs to the fit once it runs
        BUS_COEF_DATA: begin
          reg_ack   <= 1'b1;
          bus_state <= BUS_GAP;
          if (running) begin
            reg_status <= 2'd2;
          end else begin
            reg_rdata  <= coef_field;
            reg_status <= 2'd0;
          end
        end

        // skip the cycle in which the master still holds the old request
        default:
          bus_state <= BUS_IDLE;
      endcase
    end
  end

  // fit constants

  function automatic logic [2:0] coordinate_shift(input logic [14:0] pitch);
    logic [4:0] bits;
    bits = 5'd0;
    for (int k = 15; k >= 0; k--)
      if ((16'd1 << k) >= {1'b0, pitch})
        bits = 5'(k);
    return bits > 5'd10 ? 3'(bits - 5'd10) : 3'd0;
  endfunction

  logic [2:0]           shift_x, shift_y;
  logic [10:0]          pitch_fit_x, pitch_fit_y;
  logic [14:0]          margin_used_x, margin_used_y;
  logic signed [CW-1:0] corner_x_lo, corner_x_hi, corner_y_lo, corner_y_hi;
  logic [10:0]          fid_needed, fid_total;
  logic signed [W-1:0]  resid_bound;

  // zone walk

  logic [4:0]           zone_i, zone_j;
  logic [ZONE_BITS-1:0] zone_index, row_index;
  logic signed [CW-1:0] x_lo, y_lo, cx, cy;
  logic signed [CW-1:0] member_x_lo, member_x_hi, member_y_lo, member_y_hi;

  // sums, one fiducial a cycle

  logic [10:0] scan_index;
  logic        scan_valid1;
  logic [9:0]  scan_entry1, scan_entry2, scan_entry3;

  logic signed [CW-1:0] rel_x, rel_y;
  logic [19:0]          xm_read, ym_read;
  logic signed [15:0]   dx_read, dy_read;
  assign xm_read = table_b_rdata[19:0];
  assign ym_read = table_b_rdata[39:20];
  assign dx_read = table_b_rdata[55:40];
  assign dy_read = table_b_rdata[71:56];
  logic signed [CW-1:0] xm_coord, ym_coord;
  assign xm_coord = CW'(xm_read);
  assign ym_coord = CW'(ym_read);
  assign rel_x = xm_coord - cx;
  assign rel_y = ym_coord - cy;

  logic                 member2;
  logic signed [11:0]   u2, v2;
  logic signed [15:0]   dx2, dy2;
  logic                 member3;
  logic signed [23:0]   uu3, uv3, vv3;
  logic signed [27:0]   udx3, vdx3, udy3, vdy3;
  logic signed [11:0]   u3, v3;
  logic signed [15:0]   dx3, dy3;

  logic signed [39:0] sum [12];
  logic [10:0]        member_count;

  logic [9:0] list_mem [1024];
  logic [9:0] list_addr, list_rdata;

  always_ff @(posedge clk) begin
    if (member3)
      list_mem[member_count[9:0]] <= scan_entry3;
    list_rdata <= list_mem[list_addr];
  end

  // membership and fit coordinates
  always_ff @(posedge clk) begin
    member2 <= scan_valid1 &&
               xm_coord >= member_x_lo && xm_coord < member_x_hi &&
               ym_coord >= member_y_lo && ym_coord < member_y_hi;
    u2  <= 12'(rel_x >>> shift_x);
    v2  <= 12'(rel_y >>> shift_y);
    dx2 <= dx_read;
    dy2 <= dy_read;
    scan_entry2 <= scan_entry1;
  end

  // products
  always_ff @(posedge clk) begin
    member3 <= member2;
    uu3  <= u2 * u2;
    uv3  <= u2 * v2;
    vv3  <= v2 * v2;
    udx3 <= u2 * dx2;
    vdx3 <= v2 * dx2;
    udy3 <= u2 * dy2;
    vdy3 <= v2 * dy2;
    u3   <= u2;
    v3   <= v2;
    dx3  <= dx2;
    dy3  <= dy2;
    scan_entry3 <= scan_entry2;
  end

  // big-integer datapath

  localparam logic [4:0] R_N = 5'd0, R_SU = 5'd1, R_SV = 5'd2, R_SUU = 5'd3, R_SUV = 5'd4,
                         R_SVV = 5'd5, R_SDX = 5'd6, R_SUDX = 5'd7, R_SVDX = 5'd8,
                         R_SDY = 5'd9, R_SUDY = 5'd10, R_SVDY = 5'd11,
                         R_A00 = 5'd12, R_A01 = 5'd13, R_A02 = 5'd14, R_A11 = 5'd15,
                         R_A12 = 5'd16, R_A22 = 5'd17, R_DET = 5'd18, R_NUM = 5'd19,
                         R_C0X = 5'd20, R_C1X = 5'd21, R_C2X = 5'd22,
                         R_C0Y = 5'd23, R_C1Y = 5'd24, R_C2Y = 5'd25,
                         R_QX = 5'd26, R_QQ = 5'd27, R_Q2 = 5'd28, R_TMP = 5'd29, R_X = 5'd30;

  typedef enum logic [2:0] {
    OP_END, OP_LOAD, OP_MUL, OP_STORE, OP_DIV, OP_DEGENERATE, OP_CORNER, OP_RESIDUAL
  } op_t;

  localparam logic [3:0] B_REG = 4'd0, B_ONE = 4'd1, B_DU = 4'd2, B_DV = 4'd3,
                         B_X_LO = 4'd4, B_X_HI = 4'd5, B_Y_LO = 4'd6, B_Y_HI = 4'd7,
                         B_QY = 4'd8;

  typedef struct packed {
    op_t        op;
    logic       clear;
    logic       negate;
    logic [4:0] ra;
    logic [4:0] rb;
    logic [3:0] bsel;
    logic [4:0] rd;
    logic [1:0] aux;
  } uop_t;

  function automatic uop_t product(input logic [4:0] ra, input logic [4:0] rb, input logic clear,
                               input logic negate);
    return '{op: OP_MUL, clear: clear, negate: negate, ra: ra, rb: rb, bsel: B_REG,
             rd: 5'd0, aux: 2'd0};
  endfunction

  function automatic uop_t product_by(input logic [4:0] ra, input logic [3:0] bsel, input logic clear);
    return '{op: OP_MUL, clear: clear, negate: 1'b0, ra: ra, rb: 5'd0, bsel: bsel,
             rd: 5'd0, aux: 2'd0};
  endfunction

  function automatic uop_t operation(input op_t kind, input logic [4:0] rd, input logic [4:0] ra,
                              input logic [4:0] rb, input logic [1:0] aux);
    return '{op: kind, clear: 1'b0, negate: 1'b0, ra: ra, rb: rb, bsel: B_REG, rd: rd, aux: aux};
  endfunction

  localparam logic [6:0] PC_INIT = 7'd0;
  localparam logic [6:0] PC_SOLVE = 7'd6;
  localparam logic [6:0] PC_RESIDUAL = 7'd110;

  function automatic uop_t microcode(input logic [6:0] pc);
    case (pc)
      // grid constants (Qx*Qy)^2
      7'd0:  return operation(OP_LOAD, R_QX, 5'd0, 5'd0, 2'd0);
      7'd1:  return product_by(R_QX, B_QY, 1'b1);
      7'd2:  return operation(OP_STORE, R_QQ, 5'd0, 5'd0, 2'd0);
      7'd3:  return product(R_QQ, R_QQ, 1'b1, 1'b0);
      7'd4:  return operation(OP_STORE, R_Q2, 5'd0, 5'd0, 2'd0);
      7'd5:  return operation(OP_END, 5'd0, 5'd0, 5'd0, 2'd0);

      // sums into the register file
      7'd6, 7'd7, 7'd8, 7'd9, 7'd10, 7'd11, 7'd12, 7'd13, 7'd14, 7'd15, 7'd16, 7'd17:
        return operation(OP_LOAD, 5'(pc - 7'd6), 5'd0, 5'd0, 2'd1);

      // N^3 (Qx*Qy)^2
      7'd18: return product(R_N, R_N, 1'b1, 1'b0);
      7'd19: return operation(OP_STORE, R_TMP, 5'd0, 5'd0, 2'd0);
      7'd20: return product(R_TMP, R_N, 1'b1, 1'b0);
      7'd21: return operation(OP_STORE, R_TMP, 5'd0, 5'd0, 2'd0);
      7'd22: return product(R_Q2, R_TMP, 1'b1, 1'b0);
      7'd23: return operation(OP_STORE, R_X, 5'd0, 5'd0, 2'd0);

      // cofactors
      7'd24: return product(R_SUU, R_SVV, 1'b1, 1'b0);
      7'd25: return product(R_SUV, R_SUV, 1'b0, 1'b1);
      7'd26: return operation(OP_STORE, R_A00, 5'd0, 5'd0, 2'd0);
      7'd27: return product(R_SUV, R_SV, 1'b1, 1'b0);
      7'd28: return product(R_SVV, R_SU, 1'b0, 1'b1);
      7'd29: return operation(OP_STORE, R_A01, 5'd0, 5'd0, 2'd0);
      7'd30: return product(R_SUV, R_SU, 1'b1, 1'b0);
      7'd31: return product(R_SUU, R_SV, 1'b0, 1'b1);
      7'd32: return operation(OP_STORE, R_A02, 5'd0, 5'd0, 2'd0);
      7'd33: return product(R_SVV, R_N, 1'b1, 1'b0);
      7'd34: return product(R_SV, R_SV, 1'b0, 1'b1);
      7'd35: return operation(OP_STORE, R_A11, 5'd0, 5'd0, 2'd0);
      7'd36: return product(R_SU, R_SV, 1'b1, 1'b0);
      7'd37: return product(R_SUV, R_N, 1'b0, 1'b1);
      7'd38: return operation(OP_STORE, R_A12, 5'd0, 5'd0, 2'd0);
      7'd39: return product(R_SUU, R_N, 1'b1, 1'b0);
      7'd40: return product(R_SU, R_SU, 1'b0, 1'b1);
      7'd41: return operation(OP_STORE, R_A22, 5'd0, 5'd0, 2'd0);

      // determinant and the degenerate test
      7'd42: return product(R_A00, R_N, 1'b1, 1'b0);
      7'd43: return product(R_A01, R_SU, 1'b0, 1'b0);
      7'd44: return product(R_A02, R_SV, 1'b0, 1'b0);
      7'd45: return operation(OP_STORE, R_DET, 5'd0, 5'd0, 2'd0);
      7'd46: return operation(OP_DEGENERATE, 5'd0, R_DET, R_X, 2'd0);

      // x axis
      7'd47: return product(R_A00, R_SDX, 1'b1, 1'b0);
      7'd48: return product(R_A01, R_SUDX, 1'b0, 1'b0);
      7'd49: return product(R_A02, R_SVDX, 1'b0, 1'b0);
      7'd50: return operation(OP_STORE, R_NUM, 5'd0, 5'd0, 2'd0);
      7'd51: return operation(OP_DIV, R_C0X, R_NUM, R_DET, 2'd0);
      7'd52: return product(R_A01, R_SDX, 1'b1, 1'b0);
      7'd53: return product(R_A11, R_SUDX, 1'b0, 1'b0);
      7'd54: return product(R_A12, R_SVDX, 1'b0, 1'b0);
      7'd55: return operation(OP_STORE, R_NUM, 5'd0, 5'd0, 2'd0);
      7'd56: return operation(OP_DIV, R_C1X, R_NUM, R_DET, 2'd1);
      7'd57: return product(R_A02, R_SDX, 1'b1, 1'b0);
      7'd58: return product(R_A12, R_SUDX, 1'b0, 1'b0);
      7'd59: return product(R_A22, R_SVDX, 1'b0, 1'b0);
      7'd60: return operation(OP_STORE, R_NUM, 5'd0, 5'd0, 2'd0);
      7'd61: return operation(OP_DIV, R_C2X, R_NUM, R_DET, 2'd2);

      // y axis
      7'd62: return product(R_A00, R_SDY, 1'b1, 1'b0);
      7'd63: return product(R_A01, R_SUDY, 1'b0, 1'b0);
      7'd64: return product(R_A02, R_SVDY, 1'b0, 1'b0);
      7'd65: return operation(OP_STORE, R_NUM, 5'd0, 5'd0, 2'd0);
      7'd66: return operation(OP_DIV, R_C0Y, R_NUM, R_DET, 2'd0);
      7'd67: return product(R_A01, R_SDY, 1'b1, 1'b0);
      7'd68: return product(R_A11, R_SUDY, 1'b0, 1'b0);
      7'd69: return product(R_A12, R_SVDY, 1'b0, 1'b0);
      7'd70: return operation(OP_STORE, R_NUM, 5'd0, 5'd0, 2'd0);
      7'd71: return operation(OP_DIV, R_C1Y, R_NUM, R_DET, 2'd1);
      7'd72: return product(R_A02, R_SDY, 1'b1, 1'b0);
      7'd73: return product(R_A12, R_SUDY, 1'b0, 1'b0);
      7'd74: return product(R_A22, R_SVDY, 1'b0, 1'b0);
      7'd75: return operation(OP_STORE, R_NUM, 5'd0, 5'd0, 2'd0);
      7'd76: return operation(OP_DIV, R_C2Y, R_NUM, R_DET, 2'd2);

      // corners of the zone grown by B
      7'd77: return product_by(R_C0X, B_ONE, 1'b1);
      7'd78: return product_by(R_C1X, B_X_LO, 1'b0);
      7'd79: return product_by(R_C2X, B_Y_LO, 1'b0);
      7'd80: return operation(OP_CORNER, 5'd0, 5'd0, 5'd0, 2'd0);
      7'd81: return product_by(R_C0X, B_ONE, 1'b1);
      7'd82: return product_by(R_C1X, B_X_HI, 1'b0);
      7'd83: return product_by(R_C2X, B_Y_LO, 1'b0);
      7'd84: return operation(OP_CORNER, 5'd0, 5'd0, 5'd0, 2'd0);
      7'd85: return product_by(R_C0X, B_ONE, 1'b1);
      7'd86: return product_by(R_C1X, B_X_LO, 1'b0);
      7'd87: return product_by(R_C2X, B_Y_HI, 1'b0);
      7'd88: return operation(OP_CORNER, 5'd0, 5'd0, 5'd0, 2'd0);
      7'd89: return product_by(R_C0X, B_ONE, 1'b1);
      7'd90: return product_by(R_C1X, B_X_HI, 1'b0);
      7'd91: return product_by(R_C2X, B_Y_HI, 1'b0);
      7'd92: return operation(OP_CORNER, 5'd0, 5'd0, 5'd0, 2'd0);
      7'd93: return product_by(R_C0Y, B_ONE, 1'b1);
      7'd94: return product_by(R_C1Y, B_X_LO, 1'b0);
      7'd95: return product_by(R_C2Y, B_Y_LO, 1'b0);
      7'd96: return operation(OP_CORNER, 5'd0, 5'd0, 5'd0, 2'd0);
      7'd97: return product_by(R_C0Y, B_ONE, 1'b1);
      7'd98: return product_by(R_C1Y, B_X_HI, 1'b0);
      7'd99: return product_by(R_C2Y, B_Y_LO, 1'b0);
      7'd100: return operation(OP_CORNER, 5'd0, 5'd0, 5'd0, 2'd0);
      7'd101: return product_by(R_C0Y, B_ONE, 1'b1);
      7'd102: return product_by(R_C1Y, B_X_LO, 1'b0);
      7'd103: return product_by(R_C2Y, B_Y_HI, 1'b0);
      7'd104: return operation(OP_CORNER, 5'd0, 5'd0, 5'd0, 2'd0);
      7'd105: return product_by(R_C0Y, B_ONE, 1'b1);
      7'd106: return product_by(R_C1Y, B_X_HI, 1'b0);
      7'd107: return product_by(R_C2Y, B_Y_HI, 1'b0);
      7'd108: return operation(OP_CORNER, 5'd0, 5'd0, 5'd0, 2'd0);
      7'd109: return operation(OP_END, 5'd0, 5'd0, 5'd0, 2'd0);

      // residual of one member
      7'd110: return product_by(R_C0X, B_ONE, 1'b1);
      7'd111: return product_by(R_C1X, B_DU, 1'b0);
      7'd112: return product_by(R_C2X, B_DV, 1'b0);
      7'd113: return operation(OP_RESIDUAL, 5'd0, 5'd0, 5'd0, 2'd0);
      7'd114: return product_by(R_C0Y, B_ONE, 1'b1);
      7'd115: return product_by(R_C1Y, B_DU, 1'b0);
      7'd116: return product_by(R_C2Y, B_DV, 1'b0);
      7'd117: return operation(OP_RESIDUAL, 5'd0, 5'd0, 5'd0, 2'd1);
      default: return operation(OP_END, 5'd0, 5'd0, 5'd0, 2'd0);
    endcase
  endfunction

  // The word of pc sits in uop and the word of pc + 1 is looked up a cycle
  // ahead from a counter of its own, so no path runs from pc through the
  // decode. The lookup has its cycle because pc never moves on two cycles in
  // a row, since every operation takes at least two.
  logic [6:0] pc, next_pc;
  uop_t       uop, next_uop;

  always_ff @(posedge clk)
    next_uop <= microcode(next_pc);

  logic [W-1:0] regs [32];
  logic         reg_write;
  logic [4:0]   reg_write_addr;
  logic [W-1:0] reg_write_data;
  logic signed [W-1:0] reg_a, reg_b;

  always_ff @(posedge clk)
    if (reg_write)
      regs[reg_write_addr] <= reg_write_data;

  // Operands are read into registers, so an operation that reads them waits
  // one cycle after the program counter moves.
  logic [6:0] pc_last;
  logic       settled;
  always_ff @(posedge clk)
    pc_last <= pc;
  assign settled = pc_last == pc;

  logic signed [CW-1:0] res_du, res_dv;
  logic signed [15:0]   res_dx, res_dy;
  logic [9:0]           res_entry;
  logic signed [31:0]   res_target_x, res_target_y;
  assign res_target_x = {res_dx, 16'd0};
  assign res_target_y = {res_dy, 16'd0};

  logic signed [W-1:0] operand_b;
  always_ff @(posedge clk) begin
    reg_a <= regs[uop.ra];
    case (uop.bsel)
      B_REG:   operand_b <= regs[uop.rb];
      B_ONE:   operand_b <= W'(1);
      B_DU:    operand_b <= W'(res_du);
      B_DV:    operand_b <= W'(res_dv);
      B_X_LO:  operand_b <= W'(corner_x_lo);
      B_X_HI:  operand_b <= W'(corner_x_hi);
      B_Y_LO:  operand_b <= W'(corner_y_lo);
      B_Y_HI:  operand_b <= W'(corner_y_hi);
      default: operand_b <= W'(pitch_fit_y);
    endcase
  end
  assign reg_b = operand_b;

  logic mac_start, mac_ready, mac_idle;
  logic executing;
  logic signed [W-1:0] mac_acc;

  fit_mac #(.WIDTH(W)) mac (
    .clk    (clk),
    .rst    (rst),
    .start  (mac_start),
    .clear  (uop.clear),
    .negate (uop.negate),
    .a      (reg_a),
    .b      (operand_b),
    .ready  (mac_ready),
    .idle   (mac_idle),
    .acc    (mac_acc)
  );

  logic        div_start, div_done, div_negative;
  logic [33:0] div_magnitude;
  logic [4:0]  div_shift;

  always_comb
    case (uop.aux)
      2'd1:    div_shift = 5'd16 - 5'(shift_x);
      2'd2:    div_shift = 5'd16 - 5'(shift_y);
      default: div_shift = 5'd16;
    endcase

  fit_div #(.WIDTH(W)) div (
    .clk       (clk),
    .rst       (rst),
    .start     (div_start),
    .numerator (reg_a),
    .divisor   (reg_b),
    .shift     (div_shift),
    .done      (div_done),
    .magnitude (div_magnitude),
    .negative  (div_negative)
  );

  // sign and range of the quotient, a cycle after the divider ends
  logic signed [W-1:0] quotient;
  logic                quotient_done, quotient_wide, quotient_over_31, quotient_over_23;
  always_ff @(posedge clk) begin
    quotient         <= div_negative ? -W'(div_magnitude) : W'(div_magnitude);
    quotient_over_31 <= div_magnitude[33:31] != 0;
    quotient_over_23 <= div_magnitude[33:23] != 0;
    quotient_done    <= div_done;
  end
  assign quotient_wide = uop.aux == 2'd0 ? quotient_over_31 : quotient_over_23;

  // values loaded into the register file
  logic [W-1:0] load_value;
  always_comb
    if (uop.aux == 2'd0)
      load_value = W'(pitch_fit_x);
    else
      load_value = W'(sum[uop.rd[3:0]]);

  // sequencer

  typedef enum logic [3:0] {
    FIT_IDLE, FIT_INIT, FIT_ZONE, FIT_SCAN, FIT_DRAIN, FIT_COUNT, FIT_SOLVE,
    FIT_MEMBER, FIT_FETCH, FIT_FETCH2, FIT_RESIDUAL, FIT_WRITE, FIT_NEXT
  } fit_state_t;

  fit_state_t fit_state;
  logic [1:0] step;

  assign executing = fit_state == FIT_INIT || fit_state == FIT_SOLVE ||
                     fit_state == FIT_RESIDUAL;
  assign mac_start = executing && uop.op == OP_MUL && settled;
  logic [10:0] member_next;
  logic signed [W-1:0] check_value;
  logic [79:0] coef_x, coef_y;
  logic        write_second;
  logic [STORE_BITS-1:0] fit_store_addr;
  logic [79:0]           fit_store_wdata;
  logic                  fit_store_we;

  assign store_addr  = running ? fit_store_addr : bus_store_addr;
  assign store_we    = fit_store_we;
  assign store_wdata = fit_store_wdata;

  assign table_b_addr = fit_state == FIT_SCAN ? scan_index[9:0] : list_rdata;
  assign list_addr    = member_next[9:0];

  logic signed [W-1:0] window_bound;
  assign window_bound = W'(64'sd1 <<< 30);

  // zone checks
  logic check_fail;
  always_comb
    case (uop.op)
      OP_DEGENERATE: check_fail = check_value < 0;
      OP_CORNER:     check_fail = check_value > window_bound || check_value < -window_bound;
      default:       check_fail = check_value > resid_bound || check_value < -resid_bound;
    endcase

  always_ff @(posedge clk) begin
    fit_done     <= 1'b0;
    fit_store_we <= 1'b0;
    reg_write    <= 1'b0;
    div_start    <= 1'b0;
    scan_valid1  <= 1'b0;

    if (running)
      fit_cycles <= fit_cycles + 32'd1;

    if (rst) begin
      running     <= 1'b0;
      fit_state   <= FIT_IDLE;
      fit_status  <= STATUS_NONE;
      fit_reason  <= 3'd0;
      fit_column  <= 5'd0;
      fit_row     <= 5'd0;
      fit_detail  <= '0;
      fit_cycles  <= '0;
    end else begin
      case (fit_state)
        FIT_IDLE:
          if (fit_start) begin
            running    <= 1'b1;
            fit_status <= STATUS_RUNNING;
            fit_reason <= 3'd0;
            fit_column <= 5'd0;
            fit_row    <= 5'd0;
            fit_detail <= '0;
            fit_cycles <= 32'd1;
            fit_state  <= FIT_INIT;
            step       <= 2'd0;
            jump(PC_INIT);

            // latch the grid constants
            shift_x       <= coordinate_shift(pitch_x);
            shift_y       <= coordinate_shift(pitch_y);
            pitch_fit_x   <= 11'(pitch_x >> coordinate_shift(pitch_x));
            pitch_fit_y   <= 11'(pitch_y >> coordinate_shift(pitch_y));
            margin_used_x <= margin_x[31] ? {1'b0, pitch_x[14:1]} : margin_x[14:0];
            margin_used_y <= margin_y[31] ? {1'b0, pitch_y[14:1]} : margin_y[14:0];
            fid_needed    <= fid_min < 11'd4 ? 11'd4 : fid_min;
            fid_total     <= fid_count > 11'd1024 ? 11'd1024 : fid_count;
            resid_bound   <= W'({resid_limit, 16'd0});
            corner_x_lo   <= -CW'(pitch_x[14:1]) - CW'(9'd1 << seam_log2);
            corner_x_hi   <= CW'(pitch_x[14:1]) + CW'(9'd1 << seam_log2) - CW'(1);
            corner_y_lo   <= -CW'(pitch_y[14:1]) - CW'(9'd1 << seam_log2);
            corner_y_hi   <= CW'(pitch_y[14:1]) + CW'(9'd1 << seam_log2) - CW'(1);
            zone_i     <= 5'd0;
            zone_j     <= 5'd0;
            zone_index <= '0;
            row_index  <= '0;
            x_lo       <= CW'(origin_x);
            y_lo       <= CW'(origin_y);
          end else if (fit_clear) begin
            fit_status <= STATUS_NONE;
            fit_reason <= 3'd0;
            fit_column <= 5'd0;
            fit_row    <= 5'd0;
            fit_detail <= '0;
          end

        FIT_INIT:
          if (uop.op == OP_END) begin
            fit_state <= FIT_ZONE;
          end else begin
            run_uop();
          end

        FIT_ZONE: begin
          cx          <= x_lo + CW'(pitch_x[14:1]);
          cy          <= y_lo + CW'(pitch_y[14:1]);
          member_x_lo <= x_lo - CW'(margin_used_x);
          member_x_hi <= x_lo + CW'(pitch_x) + CW'(margin_used_x);
          member_y_lo <= y_lo - CW'(margin_used_y);
          member_y_hi <= y_lo + CW'(pitch_y) + CW'(margin_used_y);
          for (int k = 0; k < 12; k++)
            sum[k] <= '0;
          member_count <= '0;
          scan_index   <= '0;
          fit_state    <= fid_total == 0 ? FIT_DRAIN : FIT_SCAN;
          step         <= 2'd0;
        end

        FIT_SCAN: begin
          scan_valid1 <= 1'b1;
          scan_entry1 <= scan_index[9:0];
          scan_index  <= scan_index + 11'd1;
          if (scan_index + 11'd1 == fid_total)
            fit_state <= FIT_DRAIN;
        end

        // three cycles for the last fiducial to reach the sums
        FIT_DRAIN: begin
          step <= step + 2'd1;
          if (step == 2'd3)
            fit_state <= FIT_COUNT;
        end

        FIT_COUNT:
          if (member_count < fid_needed) begin
            reject(CODE_FEW, 32'(member_count));
          end else begin
            jump(PC_SOLVE);
            step      <= 2'd0;
            fit_state <= FIT_SOLVE;
          end

        FIT_SOLVE:
          if (uop.op == OP_END) begin
            member_next <= '0;
            fit_state   <= FIT_MEMBER;
          end else begin
            run_uop();
          end

        // list read, then table read, then the offsets from the centre
        FIT_MEMBER:
          if (member_next == member_count) begin
            write_second <= 1'b0;
            fit_state    <= FIT_WRITE;
          end else begin
            fit_state <= FIT_FETCH;
          end

        FIT_FETCH:
          fit_state <= FIT_FETCH2;

        FIT_FETCH2: begin
          res_du    <= rel_x;
          res_dv    <= rel_y;
          res_dx    <= dx_read;
          res_dy    <= dy_read;
          res_entry <= list_rdata;
          jump(PC_RESIDUAL);
          step      <= 2'd0;
          fit_state <= FIT_RESIDUAL;
        end

        FIT_RESIDUAL:
          if (uop.op == OP_END) begin
            member_next <= member_next + 11'd1;
            fit_state   <= FIT_MEMBER;
          end else begin
            run_uop();
          end

        FIT_WRITE: begin
          fit_store_we    <= 1'b1;
          fit_store_addr  <= {zone_index, write_second};
          fit_store_wdata <= write_second ? coef_y : coef_x;
          write_second    <= 1'b1;
          if (write_second)
            fit_state <= FIT_NEXT;
        end

        FIT_NEXT:
          if (zone_i + 5'd1 < nx) begin
            zone_i     <= zone_i + 5'd1;
            zone_index <= zone_index + ZONE_BITS'(1);
            x_lo       <= x_lo + CW'(pitch_x);
            fit_state  <= FIT_ZONE;
          end else if (zone_j + 5'd1 < ny) begin
            zone_i     <= 5'd0;
            zone_j     <= zone_j + 5'd1;
            zone_index <= row_index + ZONE_BITS'(GRID_MAX);
            row_index  <= row_index + ZONE_BITS'(GRID_MAX);
            x_lo       <= CW'(origin_x);
            y_lo       <= y_lo + CW'(pitch_y);
            fit_state  <= FIT_ZONE;
          end else begin
            running    <= 1'b0;
            fit_done   <= 1'b1;
            fit_status <= STATUS_ACCEPTED;
            fit_state  <= FIT_IDLE;
          end

        default:
          fit_state <= FIT_IDLE;
      endcase
    end

    // sums
    if (member3) begin
      member_count <= member_count + 11'd1;
      sum[0]  <= sum[0] + 40'sd1;
      sum[1]  <= sum[1] + 40'(u3);
      sum[2]  <= sum[2] + 40'(v3);
      sum[3]  <= sum[3] + 40'(uu3);
      sum[4]  <= sum[4] + 40'(uv3);
      sum[5]  <= sum[5] + 40'(vv3);
      sum[6]  <= sum[6] + 40'(dx3);
      sum[7]  <= sum[7] + 40'(udx3);
      sum[8]  <= sum[8] + 40'(vdx3);
      sum[9]  <= sum[9] + 40'(dy3);
      sum[10] <= sum[10] + 40'(udy3);
      sum[11] <= sum[11] + 40'(vdy3);
    end
  end

  // The register file is written a cycle after the write is decided, so
  // every write is followed by a spare cycle before the next operation reads.
  task automatic run_uop();
    case (uop.op)
      OP_LOAD:
        if (step == 2'd0) begin
          reg_write      <= 1'b1;
          reg_write_addr <= uop.rd;
          reg_write_data <= load_value;
          step           <= 2'd1;
        end else begin
          step <= 2'd0;
          advance();
        end

      OP_MUL:
        if (settled && mac_ready)
          advance();

      OP_STORE:
        if (step == 2'd1) begin
          step <= 2'd0;
          advance();
        end else if (mac_idle) begin
          reg_write      <= 1'b1;
          reg_write_addr <= uop.rd;
          reg_write_data <= mac_acc;
          step           <= 2'd1;
        end

      OP_DIV:
        if (step == 2'd0) begin
          div_start <= 1'b1;
          step      <= 2'd1;
        end else if (step == 2'd2) begin
          step <= 2'd0;
          advance();
        end else if (quotient_done) begin
          step <= 2'd2;
          if (quotient_wide) begin
            reject(CODE_WINDOW, 32'd0);
          end else begin
            reg_write      <= 1'b1;
            reg_write_addr <= uop.rd;
            reg_write_data <= quotient;
            case (uop.rd)
              R_C0X:   coef_x[31:0]  <= quotient[31:0];
              R_C1X:   coef_x[55:32] <= quotient[23:0];
              R_C2X:   coef_x[79:56] <= quotient[23:0];
              R_C0Y:   coef_y[31:0]  <= quotient[31:0];
              R_C1Y:   coef_y[55:32] <= quotient[23:0];
              default: coef_y[79:56] <= quotient[23:0];
            endcase
          end
        end

      // form the value, then test it
      default:
        if (step == 2'd0) begin
          if (uop.op == OP_DEGENERATE) begin
            if (settled) begin
              check_value <= (reg_a <<< 10) - reg_b;
              step        <= 2'd1;
            end
          end else if (mac_idle) begin
            if (uop.op == OP_CORNER)
              check_value <= mac_acc;
            else
              check_value <= W'(uop.aux[0] ? res_target_y : res_target_x) - mac_acc;
            step <= 2'd1;
          end
        end else begin
          step <= 2'd0;
          if (check_fail)
            case (uop.op)
              OP_DEGENERATE: reject(CODE_DEGENERATE, 32'd0);
              OP_CORNER:     reject(CODE_WINDOW, 32'd0);
              default:       reject(CODE_RESIDUAL, 32'(res_entry));
            endcase
          else
            advance();
        end
    endcase
  endtask

  task automatic jump(input logic [6:0] target);
    pc      <= target;
    next_pc <= target + 7'd1;
    uop     <= microcode(target);
  endtask

  task automatic advance();
    pc      <= next_pc;
    next_pc <= next_pc + 7'd1;
    uop     <= next_uop;
  endtask

  task automatic reject(input logic [2:0] code, input logic [31:0] detail);
    running    <= 1'b0;
    fit_done   <= 1'b1;
    fit_status <= STATUS_REJECTED;
    fit_reason <= code;
    fit_column <= zone_i;
    fit_row    <= zone_j;
    fit_detail <= detail;
    fit_state  <= FIT_IDLE;
  endtask

endmodule

`default_nettype wire
