// Case items in a function under line coverage

module function_case;

  logic [1:0] select = 0;
  logic [3:0] from_assign;
  logic [3:0] from_comb;

  function automatic logic [3:0] decode(input logic [1:0] value);
    case (value)
      2'd0: return 4'h1;
      2'd1: return 4'h2;
      2'd2: return 4'h4;
      default: return 4'h8;
    endcase
  endfunction

  assign from_assign = decode(select);
  always_comb from_comb = decode(select);

  // step through every value once
  initial begin
    repeat (4) begin
      #1 $display("select %0d: assign %h, always_comb %h", select, from_assign, from_comb);
      select = select + 1'b1;
    end
    $finish;
  end

endmodule
