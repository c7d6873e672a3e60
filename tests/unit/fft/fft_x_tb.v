`default_nettype none
`timescale 1ns / 1ps

module fft_x_tb;

    reg clk = 1'b0;
    always #4 clk = !clk;

    reg rst = 1'b0;
    wire out_valid, out_first, out_last, out_frame_ok, busy, frame_dropped;
    wire [23:0] out_re, out_im;
    wire [11:0] out_bin;
    wire [1:0] out_band;
    wire out_receiver;
    wire [8:0] ecc_corrected, ecc_uncorrectable;

    fft dut (
        .clk(clk), .rst(rst), .rst_p({3{rst}}),
        .in_valid(1'b0), .in_first(1'b0), .in_data(16'd0), .in_band(2'd0), .in_receiver(1'b0),
        .in_frame_ok(1'b0),
        .out_valid(out_valid), .out_first(out_first), .out_last(out_last),
        .out_re(out_re), .out_im(out_im), .out_bin(out_bin), .out_band(out_band),
        .out_receiver(out_receiver), .out_frame_ok(out_frame_ok), .busy(busy), .frame_dropped(frame_dropped),
        .ecc_corrected(ecc_corrected), .ecc_uncorrectable(ecc_uncorrectable)
    );

    integer reset_cycles;
    integer i;
    integer unknown = 0;

    initial begin
        if (!$value$plusargs("reset_cycles=%d", reset_cycles))
            reset_cycles = 6;
        rst = (reset_cycles > 0);
        repeat (reset_cycles) @(posedge clk);
        rst <= 1'b0;
        for (i = 0; i < 40; i = i + 1) begin
            @(posedge clk);
            if ((^{out_valid, out_first, out_last, out_receiver, busy, frame_dropped, ecc_corrected,
                   ecc_uncorrectable}) === 1'bx)
                unknown = unknown + 1;
        end
        if (unknown != 0)
            $display("FAIL %0d cycles with an unknown control output", unknown);
        else
            $display("PASS");
        $finish;
    end

endmodule

`default_nettype wire
