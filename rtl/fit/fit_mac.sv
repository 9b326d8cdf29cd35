// Fit multiply-accumulate

`default_nettype none

module fit_mac #(
  parameter int WIDTH = 96
) (
  input  wire logic                    clk,
  input  wire logic                    rst,
  input  wire logic                    start,
  input  wire logic                    clear,
  input  wire logic                    negate,
  input  wire logic signed [WIDTH-1:0] a,
  input  wire logic signed [WIDTH-1:0] b,
  output logic                         ready,
  output logic                         idle,
  output logic signed [WIDTH-1:0]      acc
);

  // A is taken as four 18-bit digits and B as up to three, so |a| must stay
  // below 2^72 and |b| below 2^54. Each cycle multiplies all of A by one digit
  // of B, and the accumulator wraps modulo 2^WIDTH, which is exact whenever
  // the final value fits.

  logic [WIDTH-1:0] a_abs, b_abs;
  assign a_abs = a[WIDTH-1] ? WIDTH'(-a) : WIDTH'(a);
  assign b_abs = b[WIDTH-1] ? WIDTH'(-b) : WIDTH'(b);

  logic [71:0] a_mag;
  logic [53:0] b_mag;
  logic        sign, first;
  logic [1:0]  digit, last_digit;
  logic        busy;

  assign ready = !busy || digit == last_digit;

  // latch operands
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else if (start && ready) begin
      busy       <= 1'b1;
      a_mag      <= a_abs[71:0];
      b_mag      <= b_abs[53:0];
      sign       <= a[WIDTH-1] ^ b[WIDTH-1] ^ negate;
      first      <= clear;
      digit      <= 2'd0;
      last_digit <= b_abs[53:36] != 0 ? 2'd2 : b_abs[35:18] != 0 ? 2'd1 : 2'd0;
    end else if (busy) begin
      if (digit == last_digit)
        busy <= 1'b0;
      digit <= digit + 2'd1;
      first <= 1'b0;
    end
  end

  // partial products, one digit of B a cycle
  logic [17:0] b_digit;
  always_comb
    case (digit)
      2'd0:    b_digit = b_mag[17:0];
      2'd1:    b_digit = b_mag[35:18];
      default: b_digit = b_mag[53:36];
    endcase

  logic [35:0] part [4];
  logic        part_valid, part_sign, part_clear;
  logic [1:0]  part_digit;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++)
      part[k] <= a_mag[18*k +: 18] * b_digit;
    part_digit <= digit;
    part_sign  <= sign;
    part_clear <= first;
  end

  // add the four partial products in two steps
  logic [53:0] pair_low, pair_high;
  logic        pair_valid, pair_sign, pair_clear;
  logic [1:0]  pair_digit;

  always_ff @(posedge clk) begin
    pair_low   <= {18'd0, part[0]} + {part[1], 18'd0};
    pair_high  <= {18'd0, part[2]} + {part[3], 18'd0};
    pair_digit <= part_digit;
    pair_sign  <= part_sign;
    pair_clear <= part_clear;
  end

  logic [WIDTH-1:0] sum;
  logic             sum_valid, sum_sign, sum_clear;
  logic [89:0]      sum_full;
  assign sum_full = {36'd0, pair_low} + {pair_high, 36'd0};

  always_ff @(posedge clk) begin
    case (pair_digit)
      2'd0:    sum <= WIDTH'(sum_full);
      2'd1:    sum <= WIDTH'({sum_full, 18'd0});
      default: sum <= WIDTH'({sum_full, 36'd0});
    endcase
    sum_sign  <= pair_sign;
    sum_clear <= pair_clear;
  end

  // accumulate
  always_ff @(posedge clk)
    if (sum_valid)
      acc <= (sum_clear ? '0 : acc) + (sum_sign ? -sum : sum);

  // track the pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      part_valid <= 1'b0;
      pair_valid <= 1'b0;
      sum_valid  <= 1'b0;
    end else begin
      part_valid <= busy;
      pair_valid <= part_valid;
      sum_valid  <= pair_valid;
    end
  end

  assign idle = !busy && !part_valid && !pair_valid && !sum_valid;

endmodule

`default_nettype wire
