`timescale 1ns/1ps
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

    always #4 clk = ~clk;

    frame_flags dut (
        .clk(clk), .rst(rst), .band_saturated(band_saturated), .frame_done(frame_done),
        .burst_start(burst_start), .burst_band(burst_band), .bin_start(bin_start),
        .transform_busy(transform_busy), .saturated(saturated)
    );

    integer file, status, line, cycle, errors, checked, flagged, skipped;
    integer event_cycle, done, kind, band, busy, reset, bin, expected;
    reg [7:0] levels;
    reg [8*256-1:0] path;

    initial begin
        if (!$value$plusargs("events=%s", path)) begin
            $display("FAIL: no +events file given");
            $finish;
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $display("FAIL: cannot open %0s", path);
            $finish;
        end
        errors = 0;
        checked = 0;
        flagged = 0;
        skipped = 0;
        line = 0;
        cycle = 0;

        forever begin
            status = $fscanf(file, "%d %h %h %d %d %d %d %d %d\n", event_cycle, levels, done, kind, band,
                             busy, reset, bin, expected);
            if (status != 9) begin
                if (!$feof(file)) begin
                    $display("FAIL: unreadable event line %0d", line + 1);
                    $finish;
                end
                $display("%0d events, %0d cycles, %0d first bins checked (%0d flagged), %0d left open, %0d errors",
                         line, cycle, checked, flagged, skipped, errors);
                if (errors == 0 && checked > 0)
                    $display("PASS");
                else
                    $display("FAIL");
                $finish;
            end
            line = line + 1;
            if (event_cycle < cycle) begin
                $display("FAIL: event line %0d goes back in time", line);
                $finish;
            end

            // idle cycles up to the event, inputs driven at the falling edge
            while (cycle < event_cycle) begin
                @(negedge clk);
                frame_done = 4'd0;
                burst_start = 1'b0;
                bin_start = 1'b0;
                cycle = cycle + 1;
            end

            band_saturated = levels;
            frame_done = done[3:0];
            burst_start = kind != 0;
            burst_band = band[1:0];
            transform_busy = busy != 0;
            rst = reset != 0;
            bin_start = bin != 0;

            // the accumulator takes the flag with the first bin at the next rising edge
            #2;
            if (bin && !reset) begin
                if (saturated !== 1'b0 && saturated !== 1'b1) begin
                    $display("cycle %0d: saturated unknown with the first bin", cycle);
                    errors = errors + 1;
                end else if (expected < 0)
                    skipped = skipped + 1;
                else begin
                    if (saturated !== expected[0]) begin
                        if (errors < 20)
                            $display("cycle %0d: saturated %b with the first bin, expected %0d", cycle,
                                     saturated, expected);
                        errors = errors + 1;
                    end
                    checked = checked + 1;
                    flagged = flagged + expected;
                end
            end
        end
    end

endmodule

`default_nettype wire
