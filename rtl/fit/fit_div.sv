// Rounding divider

`default_nettype none

module fit_div #(
  parameter int WIDTH = 96
) (
  input  wire logic                    clk,
  input  wire logic                    rst,
  input  wire logic                    start,
  input  wire logic signed [WIDTH-1:0] numerator,
  input  wire logic signed [WIDTH-1:0] divisor,
  input  wire logic [4:0]              shift,
  output logic                         done,
  output logic [33:0]                  magnitude,
  output logic                         negative
);

  // Quotient bits 33 down to 0 are developed, so any true quotient of 2^33 or
  // more still shows bit 33 set, which the caller rejects as out of range.
  localparam int QBITS = 34;
  localparam int RW = 116;

  logic [RW-1:0] remainder, step;
  logic [5:0]    count;
  logic          busy, loading;
  logic [WIDTH-1:0] num_held, div_held;
  logic [4:0]       shift_held;

  logic [WIDTH-1:0] num_abs;
  assign num_abs = numerator[WIDTH-1] ? WIDTH'(-numerator) : WIDTH'(numerator);

  logic [RW:0] trial;
  assign trial = {1'b0, remainder} - {1'b0, step};

  always_ff @(posedge clk) begin
    done <= 1'b0;
    if (rst) begin
      busy    <= 1'b0;
      loading <= 1'b0;
    end else if (start) begin
      loading    <= 1'b1;
      negative   <= numerator[WIDTH-1];
      num_held   <= num_abs;
      div_held   <= divisor;
      shift_held <= shift;
    end else if (loading) begin
      // form 2|n| * 2^shift + d against 2d * 2^33
      loading   <= 1'b0;
      busy      <= 1'b1;
      count     <= 6'(QBITS - 1);
      remainder <= (RW'(num_held) << (shift_held + 5'd1)) + RW'(div_held);
      step      <= RW'(div_held) << (QBITS);
      magnitude <= '0;
    end else if (busy) begin
      if (!trial[RW])
        remainder <= trial[RW-1:0];
      magnitude <= {magnitude[QBITS-2:0], !trial[RW]};
      step      <= step >> 1;
      count     <= count - 6'd1;
      if (count == 0) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

endmodule

`default_nettype wire
