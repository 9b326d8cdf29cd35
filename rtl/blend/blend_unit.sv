// Seam blender

`default_nettype none

module blend_unit #(
  parameter int GRID_MAX = 20,
  localparam int ZONE_BITS = $clog2(GRID_MAX * GRID_MAX),
  localparam int STORE_BITS = ZONE_BITS + 1
) (
  input  wire logic                  clk,
  input  wire logic                  rst,

  input  wire logic [4:0]            nx,
  input  wire logic [4:0]            ny,
  input  wire logic [19:0]           origin_x,
  input  wire logic [19:0]           origin_y,
  input  wire logic [14:0]           pitch_x,
  input  wire logic [14:0]           pitch_y,
  input  wire logic [2:0]            seam_log2,
  input  wire logic [19:0]           stripe_x0,
  input  wire logic [19:0]           stripe_y0,

  input  wire logic                  stripe_setup,
  output logic                       setup_done,
  input  wire logic                  blend_start,
  input  wire logic [17:0]           line,
  output logic                       blend_busy,
  output logic                       blend_done,

  output logic [STORE_BITS-1:0]      store_addr,
  input  wire logic [79:0]           store_rdata,

  output logic                       desc_valid,
  output logic [3:0]                 desc_lane,
  output logic [31:0]                v_lx,
  output logic [31:0]                v_rx,
  output logic [23:0]                g_lx,
  output logic [23:0]                g_rx,
  output logic [31:0]                v_ly,
  output logic [31:0]                v_ry,
  output logic [23:0]                g_ly,
  output logic [23:0]                g_ry,
  output logic [9:0]                 n0
);

  localparam int CW = 23;
  localparam int EW = 40;

  logic signed [CW-1:0] seam, half_x, half_y;
  assign seam   = CW'(9'd1 << seam_log2);
  assign half_x = CW'(pitch_x[14:1]);
  assign half_y = CW'(pitch_y[14:1]);

  // lane columns, found once per stripe by stepping through the zones

  logic [3:0]           lane_left [16];
  logic [3:0]           lane_right [16];
  logic [9:0]           lane_n0 [16];
  logic signed [15:0]   lane_dx_left [16];
  logic signed [15:0]   lane_dx_right [16];

  // Each step takes two cycles: the first compares registered edges and forms
  // every candidate, the second moves on a zone or settles the lane.
  logic                 setup_run, setup_phase;
  logic [4:0]           setup_lane;
  logic [4:0]           column, column_base;
  logic [3:0]           column_last;
  logic signed [CW-1:0] lane_x, lane_end;
  logic signed [CW-1:0] column_hi, left_band, right_band, left_seam, right_seam;
  logic signed [CW-1:0] centre_prev, centre, centre_next;

  logic                 step_on, on_left, on_right;
  logic signed [CW-1:0] n0_left, n0_right, dx_prev, dx_here, dx_next;

  logic [4:0] left_column, right_column, base_now;
  assign left_column  = on_left ? column - 5'd1 : column;
  assign right_column = on_right ? column + 5'd1 : column;
  assign base_now     = setup_lane == 0 ? left_column : column_base;

  // The stripe setup starts from a registered copy of stripe_setup, so that
  // the sequencer's pulse drives only a few registers here and not every
  // setup register. The pulse itself clears setup_done at once, so a line
  // start that follows it waits for the new setup. The setup then takes two
  // cycles before the first step, so that every edge comes from one adder:
  // the edges one zone on are formed from the registered column_hi in the
  // second cycle. Only the four flags take the reset and the pulse; the
  // edge and lane registers load on the flags alone, so that neither the
  // reset nor the pulse reaches their enables.
  logic setup_first, setup_second;

  always_ff @(posedge clk) begin
    if (rst) begin
      setup_run    <= 1'b0;
      setup_first  <= 1'b0;
      setup_second <= 1'b0;
      setup_done   <= 1'b0;
    end else if (stripe_setup) begin
      setup_run    <= 1'b0;
      setup_first  <= 1'b1;
      setup_second <= 1'b0;
      setup_done   <= 1'b0;
    end else if (setup_first) begin
      setup_first  <= 1'b0;
      setup_second <= 1'b1;
    end else if (setup_second) begin
      setup_second <= 1'b0;
      setup_run    <= 1'b1;
    end else if (setup_run && setup_phase && !step_on && setup_lane == 5'd15) begin
      setup_run  <= 1'b0;
      setup_done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (setup_first) begin
      setup_phase  <= 1'b0;
      setup_lane   <= '0;
      column       <= '0;
      column_hi    <= CW'(origin_x) + CW'(pitch_x);
      left_band    <= CW'(origin_x) + seam;
      left_seam    <= CW'(origin_x) - seam;
      centre_prev  <= CW'(origin_x) - half_x;
      centre       <= CW'(origin_x) + half_x;
      lane_x       <= CW'(stripe_x0);
      lane_end     <= CW'(stripe_x0) + CW'(255);
    end else if (setup_second) begin
      right_band   <= column_hi - seam;
      right_seam   <= column_hi - seam;
      centre_next  <= column_hi + half_x;
    end else if (setup_run && !setup_phase) begin
      step_on     <= column + 5'd1 < nx && lane_x >= column_hi;
      on_left     <= column != 0 && lane_x < left_band;
      on_right    <= column + 5'd1 < nx && lane_end >= right_band && !(column != 0 && lane_x < left_band);
      n0_left     <= left_seam - lane_x;
      n0_right    <= right_seam - lane_x;
      dx_prev     <= lane_x - centre_prev;
      dx_here     <= lane_x - centre;
      dx_next     <= lane_x - centre_next;
      setup_phase <= 1'b1;
    end else if (setup_run) begin
      setup_phase <= 1'b0;
      if (step_on) begin
        column      <= column + 5'd1;
        column_hi   <= column_hi + CW'(pitch_x);
        left_band   <= left_band + CW'(pitch_x);
        left_seam   <= left_seam + CW'(pitch_x);
        right_band  <= right_band + CW'(pitch_x);
        right_seam  <= right_seam + CW'(pitch_x);
        centre_prev <= centre_prev + CW'(pitch_x);
        centre      <= centre + CW'(pitch_x);
        centre_next <= centre_next + CW'(pitch_x);
      end else begin
        // settle this lane
        lane_left[setup_lane[3:0]]     <= 4'(left_column - base_now);
        lane_right[setup_lane[3:0]]    <= 4'(right_column - base_now);
        lane_n0[setup_lane[3:0]]       <= on_left ? 10'(n0_left) : on_right ? 10'(n0_right) : 10'd256;
        lane_dx_left[setup_lane[3:0]]  <= on_left ? 16'(dx_prev) : 16'(dx_here);
        lane_dx_right[setup_lane[3:0]] <= on_right ? 16'(dx_next) : 16'(dx_here);
        if (setup_lane == 0)
          column_base <= left_column;
        lane_x     <= lane_x + CW'(256);
        lane_end   <= lane_end + CW'(256);
        setup_lane <= setup_lane + 5'd1;
        if (setup_lane == 5'd15)
          column_last <= 4'(right_column - base_now);
      end
    end
  end

  // zone row of the line, stepped from the previous line

  typedef enum logic [2:0] {
    LINE_IDLE, LINE_ROW, LINE_PREP, LINE_COLUMNS, LINE_DRAIN, LINE_LANES, LINE_FINISH
  } line_state_t;

  line_state_t          line_state;
  logic [1:0]           prep_phase;
  logic [1:0]           row_phase;
  logic                 row_down, row_up, row_apply;
  logic signed [CW-1:0] row_step;
  logic [ZONE_BITS-1:0] zone_step;
  logic [4:0]           row_inc;
  logic signed [CW-1:0] line_y;
  logic [4:0]           row;
  logic [ZONE_BITS-1:0] row_zone;
  logic signed [CW-1:0] row_lo, row_hi, row_band_lo, row_band_hi, row_seam_lo;
  logic signed [CW-1:0] row_centre_up, row_centre, row_centre_down;

  logic                 row_upper, row_lower;
  logic signed [CW-1:0] weight_upper, weight_lower, dy_up, dy_here, dy_down;

  logic [7:0]           weight;
  logic signed [15:0]   dy_top, dy_bottom;
  logic [ZONE_BITS-1:0] zone_top, zone_bottom;

  // job pipeline: e0 = base0 + coef0*d0, e1 = base1 + coef1*d1,
  // v = e0 + ((e1 - e0)*wy >>> (b+1)), all modulo 2^40

  localparam logic [1:0] JOB_ROW = 2'd0, JOB_SLOPE = 2'd1, JOB_LANE = 2'd2;

  typedef struct packed {
    logic [1:0]  kind;
    logic [4:0]  entry;
    logic [3:0]  lane;
    logic        side;
    logic [23:0] slope;
  } tag_t;

  localparam int DEPTH = 10;

  logic                 job_valid;
  tag_t                 job_tag;
  logic [EW-1:0]        job_base0, job_base1;
  logic signed [23:0]   job_coef0, job_coef1;
  logic signed [15:0]   job_d0, job_d1;

  logic                 stage_valid [DEPTH];
  tag_t                 stage_tag [DEPTH];

  // coefficient times offset, split over two multipliers each; the operand
  // and product registers are the DSP block's own
  logic signed [35:0]   low0_p, low1_p, high0_p, high1_p;
  logic signed [33:0]   low0, low1;
  logic signed [22:0]   high0, high1;
  logic [EW-1:0]        base0_0, base1_0, base0_1, base1_1;

  dsp_multiply low0_multiply (
    .clk, .a($signed({1'b0, job_coef0[16:0]})), .b(18'(job_d0)), .p(low0_p));
  dsp_multiply high0_multiply (
    .clk, .a(18'($signed(job_coef0[23:17]))), .b(18'(job_d0)), .p(high0_p));
  dsp_multiply low1_multiply (
    .clk, .a($signed({1'b0, job_coef1[16:0]})), .b(18'(job_d1)), .p(low1_p));
  dsp_multiply high1_multiply (
    .clk, .a(18'($signed(job_coef1[23:17]))), .b(18'(job_d1)), .p(high1_p));

  assign low0  = low0_p[33:0];
  assign low1  = low1_p[33:0];
  assign high0 = high0_p[22:0];
  assign high1 = high1_p[22:0];

  always_ff @(posedge clk) begin
    base0_0 <= job_base0;
    base1_0 <= job_base1;
    base0_1 <= base0_0;
    base1_1 <= base1_0;
  end

  logic [EW-1:0] product0, product1, base0_2, base1_2;
  always_ff @(posedge clk) begin
    product0 <= (EW'(high0) << 17) + EW'(low0);
    product1 <= (EW'(high1) << 17) + EW'(low1);
    base0_2  <= base0_1;
    base1_2  <= base1_1;
  end

  logic [EW-1:0] e0_3, e1_3;
  always_ff @(posedge clk) begin
    e0_3 <= base0_2 + product0;
    e1_3 <= base1_2 + product1;
  end

  logic [EW-1:0] diff_4, e0_4, e1_4;
  always_ff @(posedge clk) begin
    diff_4 <= e1_3 - e0_3;
    e0_4   <= e0_3;
    e1_4   <= e1_3;
  end

  // difference times weight in three pieces, each product registered in
  // its DSP block
  logic signed [35:0] weighted_low_p, weighted_mid_p, weighted_top_p;
  logic [24:0]   weighted_low, weighted_mid;
  logic [13:0]   weighted_top;
  logic [EW-1:0] e0_5, e1_5;

  dsp_multiply #(.INPUT_REGISTERS(1'b0)) weighted_low_multiply (
    .clk, .a($signed({1'b0, diff_4[16:0]})), .b($signed({10'd0, weight})), .p(weighted_low_p));
  dsp_multiply #(.INPUT_REGISTERS(1'b0)) weighted_mid_multiply (
    .clk, .a($signed({1'b0, diff_4[33:17]})), .b($signed({10'd0, weight})), .p(weighted_mid_p));
  dsp_multiply #(.INPUT_REGISTERS(1'b0)) weighted_top_multiply (
    .clk, .a($signed({12'd0, diff_4[39:34]})), .b($signed({10'd0, weight})), .p(weighted_top_p));

  assign weighted_low = 25'(weighted_low_p);
  assign weighted_mid = 25'(weighted_mid_p);
  assign weighted_top = 14'(weighted_top_p);

  always_ff @(posedge clk) begin
    e0_5 <= e0_4;
    e1_5 <= e1_4;
  end

  logic [EW-1:0] weighted_6, top_6, e0_6, e1_6;
  always_ff @(posedge clk) begin
    weighted_6 <= EW'(weighted_low) + (EW'(weighted_mid) << 17);
    top_6      <= EW'(weighted_top) << 34;
    e0_6       <= e0_5;
    e1_6       <= e1_5;
  end

  logic [EW-1:0] weighted_7, e0_7, e1_7;
  always_ff @(posedge clk) begin
    weighted_7 <= weighted_6 + top_6;
    e0_7       <= e0_6;
    e1_7       <= e1_6;
  end

  logic [EW-1:0] shifted_8, e0_8, e1_8;
  always_ff @(posedge clk) begin
    shifted_8 <= weighted_7 >> ({1'b0, seam_log2} + 4'd1);
    e0_8      <= e0_7;
    e1_8      <= e1_7;
  end

  logic [EW-1:0] blended_9, e0_9, e1_9;
  always_ff @(posedge clk) begin
    blended_9 <= e0_8 + shifted_8;
    e0_9      <= e0_8;
    e1_9      <= e1_8;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < DEPTH; k++)
        stage_valid[k] <= 1'b0;
    end else begin
      stage_valid[0] <= job_valid;
      for (int k = 1; k < DEPTH; k++)
        stage_valid[k] <= stage_valid[k-1];
    end
    stage_tag[0] <= job_tag;
    for (int k = 1; k < DEPTH; k++)
      stage_tag[k] <= stage_tag[k-1];
  end

  logic out_valid;
  tag_t out_tag;
  assign out_valid = stage_valid[DEPTH-1];
  assign out_tag   = stage_tag[DEPTH-1];

  // per-column results of the row blend, entry {column, axis}

  logic [47:0] table_slopes [32];
  logic [79:0] table_rows [32];
  logic [23:0] table_blended [32];

  logic        slopes_we;
  logic [4:0]  slopes_entry;
  logic [47:0] slopes_data;

  always_ff @(posedge clk) begin
    if (slopes_we)
      table_slopes[slopes_entry] <= slopes_data;
    if (out_valid && out_tag.kind == JOB_ROW)
      table_rows[out_tag.entry] <= {e1_9, e0_9};
    if (out_valid && out_tag.kind == JOB_SLOPE)
      table_blended[out_tag.entry] <= blended_9[23:0];
  end

  // line sequence

  logic [5:0]  count;
  logic [3:0]  drain;
  logic [79:0] word_top;
  logic        read_valid1, read_valid2, read_valid3;
  logic [5:0]  read_index1, read_index2, read_index3;
  logic [79:0] store_word;
  logic        slope_pending;
  logic [47:0] slope_pair;
  logic [4:0]  slope_entry;

  // read order per column: axis x top row, x bottom row, y top, y bottom
  logic [3:0]           read_column;
  logic                 read_axis, read_bottom;
  assign read_column = count[5:2];
  assign read_axis   = count[1];
  assign read_bottom = count[0];

  logic [ZONE_BITS-1:0] read_zone;
  assign read_zone = (read_bottom ? zone_bottom : zone_top) + ZONE_BITS'(read_column);

  // lane jobs in the order L x, L y, R x, R y
  logic [3:0] job_lane;
  logic       job_side, job_axis;
  logic [4:0] lane_entry;

  logic               pick_valid, pick_side;
  logic [4:0]         pick_entry;
  logic [3:0]         pick_lane;
  logic signed [15:0] pick_d;

  // The table reads of a lane job and the store's read word each get a
  // register of their own before the job multiplexer, so that neither the
  // distributed RAM nor the block RAM output drives a route to the job
  // registers directly.
  logic               lane_valid, lane_side;
  logic [4:0]         lane_job_entry;
  logic [3:0]         lane_job_lane;
  logic signed [15:0] lane_d;
  logic [79:0]        lane_rows;
  logic [47:0]        lane_slopes;
  logic [23:0]        lane_blended;
  assign job_lane   = count[5:2];
  assign job_side   = count[1];
  assign job_axis   = count[0];
  assign lane_entry = {job_side ? lane_right[job_lane] : lane_left[job_lane], job_axis};

  // The zone row registers load on registered flags alone and take no
  // reset, so that neither the reset nor stripe_setup reaches their enables.
  // The row edges one zone on follow from row_hi in the second setup cycle.
  always_ff @(posedge clk) begin
    if (setup_first) begin
      row             <= '0;
      row_zone        <= '0;
      row_lo          <= CW'(origin_y);
      row_hi          <= CW'(origin_y) + CW'(pitch_y);
      row_band_lo     <= CW'(origin_y) + seam;
      row_seam_lo     <= CW'(origin_y) - seam;
      row_centre_up   <= CW'(origin_y) - half_y;
      row_centre      <= CW'(origin_y) + half_y;
    end
    if (setup_second) begin
      row_band_hi     <= row_hi - seam;
      row_centre_down <= row_hi + half_y;
    end
    if (row_apply) begin
      row             <= row + row_inc;
      row_zone        <= row_zone + zone_step;
      row_lo          <= row_lo + row_step;
      row_hi          <= row_hi + row_step;
      row_band_lo     <= row_band_lo + row_step;
      row_band_hi     <= row_band_hi + row_step;
      row_seam_lo     <= row_seam_lo + row_step;
      row_centre_up   <= row_centre_up + row_step;
      row_centre      <= row_centre + row_step;
      row_centre_down <= row_centre_down + row_step;
    end
  end

  // The sequencer may ask for line 0 before the lane setup is done, so a start
  // that finds the setup still running is held until it ends.
  logic start_held;

  always_ff @(posedge clk) begin
    blend_done  <= 1'b0;
    job_valid   <= 1'b0;
    row_apply   <= 1'b0;
    slopes_we   <= 1'b0;
    read_valid1 <= 1'b0;
    pick_valid  <= 1'b0;
    read_valid2 <= read_valid1;
    read_index2 <= read_index1;
    read_valid3 <= read_valid2;
    read_index3 <= read_index2;
    store_word  <= store_rdata;
    lane_valid  <= pick_valid;
    lane_job_entry <= pick_entry;
    lane_job_lane  <= pick_lane;
    lane_side      <= pick_side;
    lane_d         <= pick_d;
    lane_rows      <= table_rows[pick_entry];
    lane_slopes    <= table_slopes[pick_entry];
    lane_blended   <= table_blended[pick_entry];

    if (rst) begin
      line_state <= LINE_IDLE;
      blend_busy <= 1'b0;
      start_held <= 1'b0;
    end else begin
      if (stripe_setup)
        start_held <= 1'b0;
      else if (blend_start && !(line_state == LINE_IDLE && setup_done))
        start_held <= 1'b1;
      else if (line_state == LINE_IDLE && setup_done)
        start_held <= 1'b0;

      case (line_state)
        LINE_IDLE:
          if ((blend_start || start_held) && setup_done && !stripe_setup) begin
            blend_busy <= 1'b1;
            line_y     <= CW'(stripe_y0) + CW'(line);
            row_phase  <= 2'd0;
            line_state <= LINE_ROW;
          end

        // step one zone row at a time until the line lies in it: compare in
        // the first cycle, choose the step in the second, and add it in the
        // third, so that every edge register takes one adder from registers
        LINE_ROW:
          if (row_phase == 2'd0) begin
            row_phase <= 2'd1;
            row_down  <= row + 5'd1 < ny && line_y >= row_hi;
            row_up    <= row != 0 && line_y < row_lo;
          end else if (row_phase == 2'd1) begin
            if (row_down || row_up) begin
              row_phase <= 2'd2;
              row_apply <= 1'b1;
              row_step  <= row_down ? CW'(pitch_y) : -CW'(pitch_y);
              zone_step <= row_down ? ZONE_BITS'(GRID_MAX) : -ZONE_BITS'(GRID_MAX);
              row_inc   <= row_down ? 5'd1 : -5'd1;
            end else begin
              prep_phase <= 2'd0;
              line_state <= LINE_PREP;
            end
          end else begin
            row_phase <= 2'd0;
          end

        // compare, then choose the rows, then add the column base
        LINE_PREP: begin
          prep_phase <= prep_phase + 2'd1;
          if (prep_phase == 2'd0) begin
            row_upper    <= row != 0 && line_y < row_band_lo;
            row_lower    <= !(row != 0 && line_y < row_band_lo) && row + 5'd1 < ny &&
                            line_y >= row_band_hi;
            weight_upper <= line_y - row_seam_lo;
            weight_lower <= line_y - row_band_hi;
            dy_up        <= line_y - row_centre_up;
            dy_here      <= line_y - row_centre;
            dy_down      <= line_y - row_centre_down;
          end else if (prep_phase == 2'd1) begin
            if (row_upper) begin
              zone_top    <= row_zone - ZONE_BITS'(GRID_MAX);
              zone_bottom <= row_zone;
              weight      <= 8'(weight_upper);
              dy_top      <= 16'(dy_up);
              dy_bottom   <= 16'(dy_here);
            end else if (row_lower) begin
              zone_top    <= row_zone;
              zone_bottom <= row_zone + ZONE_BITS'(GRID_MAX);
              weight      <= 8'(weight_lower);
              dy_top      <= 16'(dy_here);
              dy_bottom   <= 16'(dy_down);
            end else begin
              zone_top    <= row_zone;
              zone_bottom <= row_zone;
              weight      <= 8'd0;
              dy_top      <= 16'(dy_here);
              dy_bottom   <= 16'(dy_here);
            end
          end else begin
            zone_top    <= zone_top + ZONE_BITS'(column_base);
            zone_bottom <= zone_bottom + ZONE_BITS'(column_base);
            count       <= '0;
            line_state  <= LINE_COLUMNS;
          end
        end

        // read four words a column, and start two jobs a column and axis
        LINE_COLUMNS: begin
          if (read_column <= column_last) begin
            store_addr  <= {read_zone, read_axis};
            read_valid1 <= 1'b1;
            read_index1 <= count;
            count       <= count + 6'd1;
          end else if (!read_valid1 && !read_valid2 && !read_valid3 && !slope_pending) begin
            drain      <= '0;
            line_state <= LINE_DRAIN;
          end
        end

        // let the last row results reach the tables
        LINE_DRAIN: begin
          drain <= drain + 4'd1;
          if (drain == 4'(DEPTH + 1)) begin
            count      <= '0;
            line_state <= LINE_LANES;
          end
        end

        LINE_LANES: begin
          pick_valid <= 1'b1;
          pick_entry <= lane_entry;
          pick_lane  <= job_lane;
          pick_side  <= job_side;
          pick_d     <= job_side ? lane_dx_right[job_lane] : lane_dx_left[job_lane];
          count      <= count + 6'd1;
          if (count == 6'd63)
            line_state <= LINE_FINISH;
        end

        LINE_FINISH:
          if (desc_valid && desc_lane == 4'd15) begin
            blend_busy <= 1'b0;
            blend_done <= 1'b1;
            line_state <= LINE_IDLE;
          end

        default:
          line_state <= LINE_IDLE;
      endcase

      // job flags, with their data loaded below without the reset
      if (lane_valid)
        job_valid <= 1'b1;
      if (read_valid3 && read_index3[0]) begin
        job_valid     <= 1'b1;
        slopes_we     <= 1'b1;
        slope_pending <= 1'b1;
      end
      if (slope_pending) begin
        job_valid     <= 1'b1;
        slope_pending <= 1'b0;
      end
    end
  end

  // Each group of job registers loads from select copies of its own, so that
  // the three selects reach the 210 job bits from registers placed next to
  // them and not from read_valid3 by the coefficient store (fanout_copy keeps
  // the copies apart). Each copy holds what its flag holds: lane_valid,
  // read_valid3 with an odd index, and slope_pending, whose next value it
  // repeats, reset included. An assertion below checks every copy.
  localparam int JOB_GROUPS = 4;
  localparam int SEL_LANE = 2, SEL_ROW = 1, SEL_SLOPE = 0;
  wire  row_take   = read_valid3 && read_index3[0];
  wire  slope_next = rst ? slope_pending : !slope_pending && row_take;
  logic [2:0] job_select [JOB_GROUPS];

  for (genvar g = 0; g < JOB_GROUPS; g++) begin : g_job_select
    fanout_register #(
      .WIDTH(3)
    ) copy (
      .clk,
      .d({pick_valid, read_valid2 && read_index2[0], slope_next}),
      .q(job_select[g])
    );
  end

  // the words of a row job and the slope pair that follows it
  always_ff @(posedge clk)
    if (read_valid3) begin
      if (!read_index3[0]) begin
        word_top <= store_word;
      end else begin
        slopes_entry  <= {read_index3[5:2], read_index3[1]};
        slopes_data   <= {store_word[55:32], word_top[55:32]};
        slope_pair    <= {store_word[55:32], word_top[55:32]};
        slope_entry   <= {read_index3[5:2], read_index3[1]};
      end
    end

  // Load the job data without the reset, because the blender's reset copy
  // would otherwise reach every job register through its enable. Lane jobs
  // come from the tables, row jobs from the words read, and slope jobs from
  // the slope pair. Outside reset one select at most is set in a cycle; in
  // reset the order below, slope before row before lane, is the one that the
  // flags had when they loaded these registers themselves.
  always_ff @(posedge clk) begin
    if (job_select[0][SEL_SLOPE])
      job_base0 <= EW'($signed(slope_pair[23:0]));
    else if (job_select[0][SEL_ROW])
      job_base0 <= EW'($signed(word_top[31:0]));
    else if (job_select[0][SEL_LANE])
      job_base0 <= lane_rows[39:0];

    if (job_select[1][SEL_SLOPE])
      job_base1 <= EW'($signed(slope_pair[47:24]));
    else if (job_select[1][SEL_ROW])
      job_base1 <= EW'($signed(store_word[31:0]));
    else if (job_select[1][SEL_LANE])
      job_base1 <= lane_rows[79:40];

    if (job_select[2][SEL_SLOPE]) begin
      job_coef0 <= '0;
      job_coef1 <= '0;
    end else if (job_select[2][SEL_ROW]) begin
      job_coef0 <= word_top[79:56];
      job_coef1 <= store_word[79:56];
    end else if (job_select[2][SEL_LANE]) begin
      job_coef0 <= lane_slopes[23:0];
      job_coef1 <= lane_slopes[47:24];
    end

    // the lane, side and slope fields of the tag change with lane jobs only
    if (job_select[3][SEL_LANE]) begin
      job_tag.lane  <= lane_job_lane;
      job_tag.side  <= lane_side;
      job_tag.slope <= lane_blended;
    end
    if (job_select[3][SEL_SLOPE]) begin
      job_tag.kind  <= JOB_SLOPE;
      job_tag.entry <= slope_entry;
      job_d0        <= '0;
      job_d1        <= '0;
    end else if (job_select[3][SEL_ROW]) begin
      job_tag.kind  <= JOB_ROW;
      job_tag.entry <= {read_index3[5:2], read_index3[1]};
      job_d0        <= dy_top;
      job_d1        <= dy_bottom;
    end else if (job_select[3][SEL_LANE]) begin
      job_tag.kind  <= JOB_LANE;
      job_tag.entry <= lane_job_entry;
      job_d0        <= lane_d;
      job_d1        <= lane_d;
    end
  end

`ifndef SYNTHESIS
  // check each copy against known flags (slope_pending has no reset)
  logic select_checked;
  initial select_checked = 1'b0;

  always_ff @(posedge clk) begin
    if (rst)
      select_checked <= 1'b1;
    if (select_checked)
      for (int g = 0; g < JOB_GROUPS; g++)
        assert ($isunknown({lane_valid, row_take, slope_pending}) || job_select[g] == {lane_valid, row_take, slope_pending})
          else $error("blend_unit: job select copy %0d %b differs from its flags %b", g, job_select[g],
                      {lane_valid, row_take, slope_pending});
    if (select_checked && !rst)
      assert (!(lane_valid && row_take) && !(lane_valid && slope_pending) && !(row_take && slope_pending))
        else $error("blend_unit: two job selects in one cycle");
  end
`endif

  // Complete a descriptor after the fourth job of its lane. The reset stays
  // out of the data enables, and only the valid flag is cleared in reset.
  always_ff @(posedge clk) begin
    desc_valid <= 1'b0;
    if (out_valid && out_tag.kind == JOB_LANE) begin
      case ({out_tag.side, out_tag.entry[0]})
        2'b00: begin
          v_lx <= blended_9[31:0];
          g_lx <= out_tag.slope;
        end
        2'b01: begin
          v_ly <= blended_9[31:0];
          g_ly <= out_tag.slope;
        end
        2'b10: begin
          v_rx <= blended_9[31:0];
          g_rx <= out_tag.slope;
        end
        default: begin
          v_ry       <= blended_9[31:0];
          g_ry       <= out_tag.slope;
          desc_valid <= !rst;
          desc_lane  <= out_tag.lane;
          n0         <= lane_n0[out_tag.lane];
        end
      endcase
    end
  end

endmodule

`default_nettype wire
