// Stream register

`default_nettype none

module stream_register #(
    parameter int WIDTH = 34
) (
    input  wire logic             clk,
    input  wire logic             rst,
    input  wire logic             flush,

    input  wire logic             in_valid,
    output logic                  in_ready,
    input  wire logic [WIDTH-1:0] in_data,

    output logic                  out_valid,
    input  wire logic             out_ready,
    output logic [WIDTH-1:0]      out_data
);

    // Hold a second word while the output stalls, so that in_ready comes
    // from registers and no path runs from the sink's ready to the source.
    // A register of its own keeps in_ready low during reset.
    logic             spare_valid, accepting;
    logic [WIDTH-1:0] spare_data;

    assign in_ready = !spare_valid && accepting;

    always_ff @(posedge clk or posedge rst)
        if (rst) accepting <= 1'b0;
        else     accepting <= 1'b1;

    always_ff @(posedge clk or posedge rst)
        if (rst) begin
            out_valid   <= 1'b0;
            spare_valid <= 1'b0;
        end else if (flush) begin
            out_valid   <= 1'b0;
            spare_valid <= 1'b0;
        end else if (out_ready || !out_valid) begin
            out_valid   <= spare_valid || (in_valid && accepting);
            spare_valid <= 1'b0;
        end else if (in_valid && in_ready) begin
            spare_valid <= 1'b1;
        end

    always_ff @(posedge clk) begin
        if (out_ready || !out_valid)
            out_data <= spare_valid ? spare_data : in_data;
        if (!spare_valid)
            spare_data <= in_data;
    end

endmodule

`default_nettype wire
