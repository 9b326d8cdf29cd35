// Cache ring checks

`timescale 1ns/1ps
`default_nettype none

package ring_pkg;

  localparam int RING_LINES = 256;
  localparam int HALF_WINDOW = 64;
  localparam int FILL_LEAD = 192;
  localparam int LINE_CYCLES = 256;

  // lane progress, written by each lane's monitor
  int lane_line [16];
  int lane_left [16];

  // channel fill, written by the monitor of the channel's first lane
  int fill_line [2] = '{-1, -1};
  int previous_ring [2] = '{-1, -1};
  int last_done [2] = '{0, 0};
  int broadcasts [2] = '{0, 0};

  int violations = 0;

  function automatic void flag(input string message);
    violations++;
    if (violations <= 10) $display("[%0.3f ns] ERROR ring: %s", $realtime, message);
  endfunction

endpackage

module lane_monitor #(
  parameter int unsigned LANE = 0
) (
  input wire clk,
  input wire rst,
  input wire line_go_in,
  input wire [17:0] line_y_in,
  input wire bc_valid,
  input wire [7:0] bc_ring,
  input wire [6:0] bc_word
);

  import ring_pkg::*;

  localparam int CHANNEL = LANE / 8;
  localparam bit FIRST = LANE % 8 == 0;
  localparam bit LAST = LANE % 8 == 7;

  initial begin
    lane_line[LANE] = 0;
    lane_left[LANE] = 0;
  end

  always @(posedge clk) begin
    int old_line;

    // follow this lane's line
    if (rst) begin
      lane_left[LANE] = 0;
    end else begin
      if (lane_left[LANE] > 0) begin
        lane_left[LANE]--;
        if (lane_left[LANE] == 0 && LAST) last_done[CHANNEL] = lane_line[LANE] + 1;
      end
      if (line_go_in) begin
        if (LAST && lane_left[LANE] > 0) last_done[CHANNEL] = lane_line[LANE] + 1;
        lane_line[LANE] = int'(line_y_in);
        lane_left[LANE] = LINE_CYCLES;
      end
    end

    // number each broadcast line and check the fill lead when it starts
    if (FIRST) begin
      if (rst) begin
        previous_ring[CHANNEL] = -1;
      end else if (bc_valid && bc_word == 0) begin
        if (bc_ring == 0 && previous_ring[CHANNEL] != 255) begin
          fill_line[CHANNEL] = 0;
          last_done[CHANNEL] = 0;
        end else begin
          fill_line[CHANNEL]++;
          if (fill_line[CHANNEL] % RING_LINES != int'(bc_ring))
            flag($sformatf("channel %0d broadcasts ring %0d after line %0d", CHANNEL, bc_ring,
                           fill_line[CHANNEL] - 1));
        end
        previous_ring[CHANNEL] = int'(bc_ring);
        broadcasts[CHANNEL]++;
        if (fill_line[CHANNEL] >= last_done[CHANNEL] + FILL_LEAD)
          flag($sformatf("channel %0d starts line %0d with %0d lines done by its last lane, limit %0d", CHANNEL,
                         fill_line[CHANNEL], last_done[CHANNEL], last_done[CHANNEL] + FILL_LEAD - 1));
      end

      // no slot is written while its old line is in a lane's window
      if (!rst && bc_valid) begin
        old_line = fill_line[CHANNEL] - RING_LINES;
        if (old_line >= 0)
          for (int lane = 8 * CHANNEL; lane < 8 * CHANNEL + 8; lane++)
            if (lane_left[lane] > 0 && old_line >= lane_line[lane] - HALF_WINDOW &&
                old_line <= lane_line[lane] + HALF_WINDOW)
              flag($sformatf("channel %0d writes line %0d over line %0d inside lane %0d's window of line %0d",
                             CHANNEL, fill_line[CHANNEL], old_line, lane, lane_line[lane]));
      end
    end
  end

endmodule

bind warp_lane lane_monitor #(.LANE(LANE)) ring_monitor (
  .clk(clk),
  .rst(rst),
  .line_go_in(line_go_in),
  .line_y_in(line_y_in),
  .bc_valid(bc_valid),
  .bc_ring(bc_ring),
  .bc_word(bc_word)
);

`default_nettype wire
