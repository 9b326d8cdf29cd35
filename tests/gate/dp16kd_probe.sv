// DP16KD probe memories

`default_nettype none

module dp16kd_probe (
    input  wire logic        clk,
    input  wire logic        write_narrow,
    input  wire logic [1:0]  enable_narrow,
    input  wire logic [9:0]  write_address_narrow,
    input  wire logic [17:0] write_data_narrow,
    input  wire logic [9:0]  read_address_narrow,
    output logic      [17:0] read_data_narrow,
    input  wire logic        write_wide,
    input  wire logic [3:0]  enable_wide,
    input  wire logic [8:0]  write_address_wide,
    input  wire logic [35:0] write_data_wide,
    input  wire logic [8:0]  read_address_wide,
    output logic      [35:0] read_data_wide,
    input  wire logic        read_clk,
    input  wire logic        write_deep,
    input  wire logic [11:0] write_address_deep,
    input  wire logic [32:0] write_data_deep,
    input  wire logic        read_deep,
    input  wire logic [11:0] read_address_deep,
    output logic      [32:0] read_data_deep
);

    // 1,024 words of 18 bits with two 9-bit byte enables
    logic [17:0] narrow [0:1023];

    always_ff @(posedge clk) begin
        if (write_narrow) begin
            if (enable_narrow[0]) narrow[write_address_narrow][8:0] <= write_data_narrow[8:0];
            if (enable_narrow[1]) narrow[write_address_narrow][17:9] <= write_data_narrow[17:9];
        end
        read_data_narrow <= narrow[read_address_narrow];
    end

    // 512 words of 36 bits with four 9-bit byte enables
    logic [35:0] wide [0:511];

    always_ff @(posedge clk) begin
        if (write_wide)
            for (int lane = 0; lane < 4; lane++)
                if (enable_wide[lane]) wide[write_address_wide][9 * lane +: 9] <= write_data_wide[9 * lane +: 9];
        read_data_wide <= wide[read_address_wide];
    end

    // 4,096 words of 33 bits on two clocks, as in cdc_fifo
    logic [32:0] deep [0:4095];

    always_ff @(posedge clk)
        if (write_deep) deep[write_address_deep] <= write_data_deep;

    always_ff @(posedge read_clk)
        if (read_deep) read_data_deep <= deep[read_address_deep];

endmodule

`default_nettype wire
