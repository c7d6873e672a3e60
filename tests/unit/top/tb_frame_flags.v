`timescale 1ns / 1ps
`default_nettype none

module tb_frame_flags;

    reg        clk = 1'b0;
    reg        rst = 1'b1;
    reg  [7:0] band_saturated = 8'd0;
    reg  [3:0] frame_done = 4'd0;
    reg        burst_start = 1'b0;
    reg  [1:0] burst_band = 2'd0;
    reg        bin_start = 1'b0;
    reg        transform_busy = 1'b0;
    wire       saturated;

    frame_flags dut (
        .clk(clk), .rst(rst), .band_saturated(band_saturated), .frame_done(frame_done),
        .burst_start(burst_start), .burst_band(burst_band), .bin_start(bin_start),
        .transform_busy(transform_busy), .saturated(saturated));

    always #4 clk = ~clk;

    integer errors = 0;
    integer checks = 0;

    task complete(input integer band);
        begin
            @(negedge clk) frame_done = 4'b0001 << band;
            @(negedge clk) frame_done = 4'd0;
        end
    endtask

    task start_burst(input integer band);
        begin
            @(negedge clk);
            burst_start = 1'b1;
            burst_band = band[1:0];
            @(negedge clk);
            burst_start = 1'b0;
            transform_busy = 1'b1;
        end
    endtask

    // the accumulator takes the flag in the cycle of the first bin
    task first_bin(input expected, input [8*48-1:0] what);
        begin
            @(negedge clk);
            bin_start = 1'b1;
            checks = checks + 1;
            if (saturated !== expected) begin
                $display("FAIL %0s: flag %b, expected %b", what, saturated, expected);
                errors = errors + 1;
            end else
                $display("ok %0s: flag %b", what, saturated);
            @(negedge clk);
            bin_start = 1'b0;
        end
    endtask

    task idle(input integer cycles);
        begin
            @(negedge clk) transform_busy = 1'b0;
            repeat (cycles) @(negedge clk);
        end
    endtask

    initial begin
        repeat (4) @(negedge clk);
        rst = 1'b0;
        repeat (4) @(negedge clk);

        // clean frame
        complete(0);
        start_burst(0);
        repeat (20) @(negedge clk);
        first_bin(1'b0, "clean band 0 frame");
        idle(10);

        // receiver A's band 2 saturated before its frame completed
        band_saturated = 8'b0000_0100;
        complete(2);
        start_burst(2);
        first_bin(1'b1, "band 2 saturated in receiver A");
        idle(10);

        // receiver B alone
        band_saturated = 8'b0010_0000;
        complete(1);
        start_burst(1);
        first_bin(1'b1, "band 1 saturated in receiver B");
        idle(10);

        // a saturation after the frame completed belongs to the next frame only
        band_saturated = 8'd0;
        complete(3);
        band_saturated = 8'b0000_1000;
        start_burst(3);
        repeat (5) @(negedge clk);
        first_bin(1'b0, "band 3 saturated after completion");
        complete(3);
        start_burst(3);
        first_bin(1'b1, "next band 3 frame");
        idle(10);

        // two frames in the transform: the next burst starts before the first one's bins
        band_saturated = 8'b0000_0010;
        complete(1);
        complete(0);
        start_burst(1);
        start_burst(0);
        first_bin(1'b1, "first of two frames in flight (band 1)");
        band_saturated = 8'b0000_0011;
        first_bin(1'b0, "second of two frames in flight (band 0)");
        idle(10);

        // a count left high by an upset heals when the transform goes idle
        band_saturated = 8'b0000_0001;
        complete(0);
        start_burst(0);
        idle(3);
        band_saturated = 8'd0;
        complete(2);
        start_burst(2);
        first_bin(1'b0, "clean band 2 frame after an idle transform");
        idle(3);

        // a reset clears the count
        band_saturated = 8'b0000_0100;
        complete(2);
        start_burst(2);
        @(negedge clk) rst = 1'b1;
        @(negedge clk) rst = 1'b0;
        band_saturated = 8'd0;
        complete(2);
        start_burst(2);
        first_bin(1'b0, "clean frame after a reset");

        $display("%0d checks, %0d failed", checks, errors);
        if (errors == 0)
            $display("PASS");
        $finish;
    end

endmodule

`default_nettype wire
