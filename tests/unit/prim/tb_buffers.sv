// I/O buffer test

`timescale 1ns / 1ps
`default_nettype none

module tb_buffers;

    int errors = 0;

    task automatic check(input bit condition, input string message);
        if (condition)
            $display("  ok    %s", message);
        else begin
            $display("  FAIL  %s", message);
            errors++;
        end
    endtask

    logic out_value = 1'b0;
    logic out_pad;
    logic in_pad = 1'b0;
    logic in_value;
    logic bidir_value = 1'b0;
    logic bidir_release = 1'b1;
    logic bidir_seen;
    wire bidir_pad;
    logic far_drive = 1'b0;
    logic far_value = 1'b0;

    OB output_buffer (.I(out_value), .O(out_pad));
    IB input_buffer (.I(in_pad), .O(in_value));
    BB bidir_buffer (.I(bidir_value), .T(bidir_release), .O(bidir_seen), .B(bidir_pad));

    // far end of the bidirectional pad
    assign bidir_pad = far_drive ? far_value : 1'bz;

    initial begin
        $display("tb_buffers: start");

        $display("tb_buffers: OB and IB");
        out_value = 1'b1;
        in_pad = 1'b1;
        #1.0;
        check(out_pad === 1'b1 && in_value === 1'b1, "OB and IB pass a one");
        out_value = 1'b0;
        in_pad = 1'b0;
        #1.0;
        check(out_pad === 1'b0 && in_value === 1'b0, "OB and IB pass a zero");

        $display("tb_buffers: BB");
        #1.0;
        check(bidir_pad === 1'bz, "T = 1 leaves the pad undriven");
        far_drive = 1'b1;
        far_value = 1'b1;
        #1.0;
        check(bidir_seen === 1'b1, "O follows the far end while T = 1");
        far_drive = 1'b0;
        bidir_release = 1'b0;
        bidir_value = 1'b1;
        #1.0;
        check(bidir_pad === 1'b1 && bidir_seen === 1'b1, "T = 0 drives I onto the pad and back to O");
        bidir_value = 1'b0;
        #1.0;
        check(bidir_pad === 1'b0, "T = 0 drives a zero");

        if (errors == 0)
            $display("tb_buffers: PASS");
        else
            $display("tb_buffers: FAIL (%0d errors)", errors);
        $finish;
    end

endmodule

`default_nettype wire
