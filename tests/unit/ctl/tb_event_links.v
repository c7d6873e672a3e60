`default_nettype none
`timescale 1ns/1ps

module tb_event_links;

    reg clk_ctl = 1'b0;
    reg clk_dsp = 1'b0;
    reg clk_sdram = 1'b0;
    always #12.5 clk_ctl = ~clk_ctl;
    always #4.1667 clk_dsp = ~clk_dsp;
    always #5.0 clk_sdram = ~clk_sdram;

    reg        ctl_rst_async = 1'b0;
    reg        dsp_rst_async = 1'b0;
    reg        sdram_rst_async = 1'b0;
    wire [2:0] rst_ctl_p, rst_dsp_p, rst_sdram_p;
    wire       rst_ctl, rst_dsp, rst_sdram;

    reset_sync_tmr ctl_resets (.clk(clk_ctl), .rst_async(ctl_rst_async), .rst_p(rst_ctl_p), .rst(rst_ctl));
    reset_sync_tmr dsp_resets (.clk(clk_dsp), .rst_async(dsp_rst_async), .rst_p(rst_dsp_p), .rst(rst_dsp));
    reset_sync_tmr sdram_resets (.clk(clk_sdram), .rst_async(sdram_rst_async), .rst_p(rst_sdram_p),
                                 .rst(rst_sdram));

    // capture buffer state in the bit order of lane_align: aligned 0, mismatch 5, slip 6
    reg  [3:0]  aligned = 4'h0;
    reg  [3:0]  mismatch = 4'h0;
    reg  [3:0]  slip = 4'h0;
    wire [31:0] lane_align;
    wire [3:0]  mismatch_event, slip_event;

    genvar adc;
    generate
        for (adc = 0; adc < 4; adc = adc + 1) begin : pack
            assign lane_align[8*adc +: 8] = {1'b0, slip[adc], mismatch[adc], 4'h0, aligned[adc]};
        end
    endgenerate

    align_event_link align_dut (
        .clk_dsp(clk_dsp), .rst_dsp_p(rst_dsp_p), .lane_align(lane_align),
        .clk_ctl(clk_ctl), .mismatch_event(mismatch_event), .slip_event(slip_event));

    reg  clear = 1'b0;
    wire dst_clear;

    clear_link clear_dut (.src_clk(clk_ctl), .clear(clear), .dst_clk(clk_sdram), .dst_clear(dst_clear));

    reg         count_event = 1'b0;
    reg         count_clear = 1'b0;
    wire [15:0] count;
    wire        counted;

    event_counters #(.COUNT(1)) counter_dut (
        .src_clk(clk_ctl), .events(count_event),
        .clk(clk_ctl), .rst_p(rst_ctl_p), .clear(count_clear), .counts(count), .any(counted));

    integer errors = 0;

    task fail;
        input [8*56-1:0] what;
        begin
            errors = errors + 1;
            if (errors < 30)
                $display("FAIL %0s at %0t", what, $time);
        end
    endtask

    integer mismatches [0:3];
    integer slips [0:3];
    integer dst_clears = 0;
    realtime last_dst_clear = 0.0;
    integer j, k, n;

    always @(posedge clk_ctl)
        if (!rst_ctl)
            for (j = 0; j < 4; j = j + 1) begin
                if (mismatch_event[j]) mismatches[j] = mismatches[j] + 1;
                if (slip_event[j]) slips[j] = slips[j] + 1;
            end

    // a clear that reaches the counting domain in reset does nothing there
    always @(posedge clk_sdram)
        if (dst_clear && !rst_sdram) begin
            dst_clears = dst_clears + 1;
            last_dst_clear = $realtime;
        end

    task expect_events;
        input [8*40-1:0] what;
        input [15:0]     mismatch_counts;
        input [15:0]     slip_counts;
        begin
            repeat (12) @(negedge clk_ctl);
            for (k = 0; k < 4; k = k + 1)
                if (mismatches[k] != mismatch_counts[4*k +: 4] || slips[k] != slip_counts[4*k +: 4]) begin
                    fail(what);
                    $display("  ADC%0d mismatches %0d slips %0d, expected %0d and %0d", k, mismatches[k], slips[k],
                             mismatch_counts[4*k +: 4], slip_counts[4*k +: 4]);
                end
        end
    endtask

    task dsp_cycles;
        input integer n;
        begin
            repeat (n) @(negedge clk_dsp);
        end
    endtask

    realtime cleared_at;

    initial begin
        for (k = 0; k < 4; k = k + 1) begin
            mismatches[k] = 0;
            slips[k] = 0;
        end
        #5;
        ctl_rst_async = 1'b1;
        dsp_rst_async = 1'b1;
        sdram_rst_async = 1'b1;
        #300;
        ctl_rst_async = 1'b0;
        dsp_rst_async = 1'b0;
        sdram_rst_async = 1'b0;
        wait (!rst_ctl && !rst_sdram && !rst_dsp);
        repeat (4) @(negedge clk_ctl);
        expect_events("events after reset", 16'h0000, 16'h0000);

        // an alignment with a mismatch gives one event, one without gives none
        @(negedge clk_dsp);
        mismatch = 4'b0001;
        aligned = 4'b0011;
        dsp_cycles(200);
        expect_events("mismatch at an alignment", 16'h0001, 16'h0000);
        aligned = 4'b0000;
        dsp_cycles(30);
        mismatch = 4'b0101;
        dsp_cycles(1);
        aligned = 4'b1111;
        dsp_cycles(100);
        expect_events("mismatch at the next alignment", 16'h0102, 16'h0000);

        // slips: one event per rising flag, four ADCs in one cycle
        slip = 4'b0100;
        dsp_cycles(100);
        expect_events("slip of ADC2", 16'h0102, 16'h0100);
        slip = 4'b0000;
        dsp_cycles(40);
        slip = 4'b1111;
        dsp_cycles(3);
        expect_events("slips of every ADC", 16'h0102, 16'h1211);

        // a DSP reset alone, with the buffer state cleared as the capture buffer does, and a
        // control reset alone give no event
        dsp_rst_async = 1'b1;
        @(negedge clk_dsp);
        aligned = 4'h0;
        mismatch = 4'h0;
        slip = 4'h0;
        dsp_cycles(20);
        dsp_rst_async = 1'b0;
        dsp_cycles(20);
        ctl_rst_async = 1'b1;
        repeat (6) @(negedge clk_ctl);
        ctl_rst_async = 1'b0;
        @(negedge rst_ctl);
        expect_events("events after the resets", 16'h0102, 16'h1211);
        mismatch = 4'b1000;
        aligned = 4'b1000;
        dsp_cycles(60);
        expect_events("mismatch after the resets", 16'h1102, 16'h1211);

        // an upset in one copy of a toggle is not an event
        align_dut.toggle_reg.copy1.q = ~align_dut.toggle_reg.copy1.q;
        dsp_cycles(2);
        expect_events("upset toggle", 16'h1102, 16'h1211);

        // counter clear: a clear in the cycle of an increment leaves 1
        for (n = 0; n < 5; n = n + 1) begin
            @(negedge clk_ctl);
            count_event = 1'b1;
            @(negedge clk_ctl);
            count_event = 1'b0;
            repeat (6) @(negedge clk_ctl);
        end
        if (count !== 16'd5) fail("count before the clear");
        @(negedge clk_ctl);
        count_clear = 1'b1;
        @(negedge clk_ctl);
        count_clear = 1'b0;
        if (count !== 16'd0) fail("count after a clear");
        count_event = 1'b1;
        @(negedge clk_ctl);
        count_event = 1'b0;
        while (counter_dut.seen === counter_dut.seen_last) @(negedge clk_ctl);
        count_clear = 1'b1;
        @(negedge clk_ctl);
        count_clear = 1'b0;
        if (count !== 16'd1) fail("clear in the cycle of an increment");

        // clear link: one pulse per clear, also for clears two cycles apart
        @(negedge clk_ctl);
        clear = 1'b1;
        @(negedge clk_ctl);
        clear = 1'b0;
        repeat (20) @(negedge clk_ctl);
        if (dst_clears != 1) fail("single clear");
        clear = 1'b1;
        @(negedge clk_ctl);
        clear = 1'b0;
        @(negedge clk_ctl);
        clear = 1'b1;
        @(negedge clk_ctl);
        clear = 1'b0;
        cleared_at = $realtime;
        repeat (20) @(negedge clk_ctl);
        if (dst_clears != 3 || last_dst_clear < cleared_at) fail("clears two cycles apart");
        // a clear that meets a reset of the counting domain is lost, and no reset of either side
        // raises one
        sdram_rst_async = 1'b1;
        repeat (2) @(negedge clk_ctl);
        n = dst_clears;
        clear = 1'b1;
        @(negedge clk_ctl);
        clear = 1'b0;
        repeat (10) @(negedge clk_ctl);
        if (dst_clears != n) fail("clear during a reset");
        sdram_rst_async = 1'b0;
        repeat (40) @(negedge clk_ctl);
        if (dst_clears != n) fail("clear replayed after a reset");
        ctl_rst_async = 1'b1;
        repeat (6) @(negedge clk_ctl);
        ctl_rst_async = 1'b0;
        repeat (40) @(negedge clk_ctl);
        if (dst_clears != n) fail("clear raised by a control reset");
        clear = 1'b1;
        @(negedge clk_ctl);
        clear = 1'b0;
        repeat (10) @(negedge clk_ctl);
        if (dst_clears != n + 1) fail("clear after the resets");

        $display("mismatch events %0d %0d %0d %0d, slip events %0d %0d %0d %0d, %0d clears sent",
                 mismatches[0], mismatches[1], mismatches[2], mismatches[3],
                 slips[0], slips[1], slips[2], slips[3], dst_clears);
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL %0d errors", errors);
        $finish;
    end

    initial begin
        #2000000;
        $display("FAIL timeout");
        $finish;
    end

endmodule

`default_nettype wire
