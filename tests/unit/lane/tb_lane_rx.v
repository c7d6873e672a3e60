`timescale 1ps/1ps
`default_nettype none

module tb_lane_rx;

    localparam PERIOD = 8320;

    reg samp_clk = 1'b0;
    always #(PERIOD / 2) samp_clk = ~samp_clk;

    reg        pattern_mode = 1'b1;
    wire [6:0] lane_d;
    wire       lane_fco;
    wire       dco;

    adc_lvds_model #(.PERIOD(PERIOD)) adc (
        .samp_clk(samp_clk), .pattern_mode(pattern_mode),
        .d(lane_d), .fco(lane_fco), .dco(dco));

    // capture clock after the clock tree
    integer insertion_ps;
    reg clk_cap = 1'b0;
    always @(posedge dco) begin
        #(insertion_ps);
        clk_cap = 1'b1;
    end
    always @(negedge dco) begin
        #(insertion_ps);
        clk_cap = 1'b0;
    end

    reg        rst_cap = 1'b1;
    reg [55:0] tap_setting = 56'd0;
    reg        frame_slip_setting = 1'b0;
    reg        reload = 1'b0;
    reg        train_start = 1'b0;

    wire        train_active;
    wire [55:0] train_tap;
    wire        train_frame_slip;
    wire        train_load;
    wire        loading;
    wire [15:0] raw_pair;
    wire [13:0] sample;
    wire        sample_valid;
    wire        frame_error;
    wire [55:0] result_tap;
    wire        result_frame_slip;
    wire        train_done;
    wire        train_error;
    wire [8:0]  error_lane;

    lane_rx dut (
        .clk_cap(clk_cap), .rst_cap(rst_cap), .rst_cap_p({3{rst_cap}}),
        .lane_d(lane_d), .lane_fco(lane_fco),
        .tap_setting(tap_setting), .frame_slip_setting(frame_slip_setting), .reload(reload),
        .train_active(train_active), .train_tap(train_tap),
        .train_frame_slip(train_frame_slip), .train_load(train_load),
        .loading(loading), .raw_pair(raw_pair),
        .sample(sample), .sample_valid(sample_valid), .frame_error(frame_error));

    lane_train trainer (
        .clk_cap(clk_cap), .rst_cap_p({3{rst_cap}}),
        .start(train_start), .raw_pair(raw_pair), .sample(sample),
        .sample_valid(sample_valid), .loading(loading),
        .train_active(train_active), .train_tap(train_tap),
        .train_frame_slip(train_frame_slip), .train_load(train_load),
        .result_tap(result_tap), .result_frame_slip(result_frame_slip),
        .done(train_done), .error(train_error), .error_lane(error_lane));

    integer failures = 0;
    integer frame_errors = 0;
    integer latency_cycles = -1;
    integer lane;
    integer upset_lane;
    integer cycles;
    integer held;

    always @(posedge clk_cap)
        if ($test$plusargs("trace") && !trainer.idle)
            $display("%t state %0d tap %0d cycle %0d loading %b stable %b pair %b", $realtime,
                     trainer.state, trainer.tap, trainer.cycle, loading, trainer.stable, raw_pair);

    always @(posedge clk_cap)
        if (frame_error)
            frame_errors = frame_errors + 1;

    task fail;
        input [8*64-1:0] what;
        begin
            $display("FAIL %0s", what);
            failures = failures + 1;
        end
    endtask

    task wait_cycles;
        input integer count;
        integer i;
        begin
            for (i = 0; i < count; i = i + 1)
                @(posedge clk_cap);
        end
    endtask

    task pulse_reload;
        begin
            @(negedge clk_cap);
            reload = 1'b1;
            @(negedge clk_cap);
            reload = 1'b0;
        end
    endtask

    task wait_valid;
        begin
            cycles = 0;
            while (!sample_valid && cycles < 4000) begin
                @(posedge clk_cap);
                cycles = cycles + 1;
            end
            if (!sample_valid)
                fail("sample_valid never returned");
        end
    endtask

    // every valid sample must be the next one at the same latency
    task check_stream;
        input integer count;
        integer seen, index, last, latency, bad;
        begin
            seen = 0;
            last = -1;
            bad = 0;
            while (seen < count) begin
                @(posedge clk_cap);
                #1;
                if (sample_valid) begin
                    index = adc.index_of(sample);
                    latency = $rtoi(($realtime - adc.pin_time[index] + PERIOD / 2) / PERIOD);
                    if (latency_cycles < 0)
                        latency_cycles = latency;
                    if (latency != latency_cycles || (last >= 0 && index != (last + 1) % 16384))
                        bad = bad + 1;
                    last = index;
                    seen = seen + 1;
                end
            end
            if (bad != 0) begin
                $display("stream: %0d of %0d samples wrong", bad, count);
                fail("sample stream");
            end
        end
    endtask

    initial begin
        if (!$value$plusargs("insertion_ps=%d", insertion_ps))
            insertion_ps = 1500;
        if (!$value$plusargs("upset_lane=%d", upset_lane))
            upset_lane = 3;

        wait_cycles(16);
        @(negedge clk_cap);
        rst_cap = 1'b0;
        wait_cycles(4);

        // training on the test pattern, requested while the first load runs
        @(negedge clk_cap);
        train_start = 1'b1;
        @(negedge clk_cap);
        train_start = 1'b0;
        cycles = 0;
        while (!train_done && !train_error && cycles < 200000) begin
            @(posedge clk_cap);
            cycles = cycles + 1;
        end
        for (lane = 0; lane < 8; lane = lane + 1)
            $display("lane %0d tap %0d", lane, result_tap[7 * lane +: 7]);
        $display("frame slip %0d, training took %0d cycles", result_frame_slip, cycles);
        if (!train_done) begin
            $display("error lanes %b", error_lane);
            fail("training");
            $finish;
        end

        // taps stored and restored as settings
        @(negedge clk_cap);
        tap_setting = result_tap;
        frame_slip_setting = result_frame_slip;
        pattern_mode = 1'b0;
        pulse_reload;
        wait_valid;
        wait_cycles(8);
        frame_errors = 0;
        check_stream(2000);
        $display("latency pin to sample %0d capture cycles", latency_cycles);
        if (frame_errors != 0)
            fail("frame errors in normal operation");

        // one flipped fco half sample: frame error, reload, datapath held
        adc.fco_invert = 1'b1;
        cycles = 0;
        while (!frame_error && cycles < 100) begin
            @(posedge clk_cap);
            cycles = cycles + 1;
        end
        if (!frame_error)
            fail("fco error not flagged");
        cycles = 0;
        while (sample_valid && cycles < 10) begin
            @(posedge clk_cap);
            cycles = cycles + 1;
        end
        held = 0;
        while (!sample_valid && held < 4000) begin
            @(posedge clk_cap);
            held = held + 1;
        end
        $display("datapath held %0d cycles after the frame error", held);
        if (held < 20)
            fail("datapath not held during the reload");
        check_stream(1000);

        // tap counter upset on a data lane, repaired by the reload at the next average start
        case (upset_lane)
            0: dut.lane_in[0].io.delay.tap = dut.lane_in[0].io.delay.tap ^ 64;
            1: dut.lane_in[1].io.delay.tap = dut.lane_in[1].io.delay.tap ^ 64;
            2: dut.lane_in[2].io.delay.tap = dut.lane_in[2].io.delay.tap ^ 64;
            3: dut.lane_in[3].io.delay.tap = dut.lane_in[3].io.delay.tap ^ 64;
            4: dut.lane_in[4].io.delay.tap = dut.lane_in[4].io.delay.tap ^ 64;
            5: dut.lane_in[5].io.delay.tap = dut.lane_in[5].io.delay.tap ^ 64;
            default: dut.lane_in[6].io.delay.tap = dut.lane_in[6].io.delay.tap ^ 64;
        endcase
        wait_cycles(50);
        if (!$test$plusargs("skip_reload"))
            pulse_reload;
        wait_cycles(4);
        wait_valid;
        check_stream(1000);

        // the same on the frame lane, where a frame error may reload first
        dut.lane_in[7].io.delay.tap = dut.lane_in[7].io.delay.tap ^ 64;
        wait_cycles(50);
        pulse_reload;
        wait_cycles(4);
        wait_valid;
        check_stream(1000);
        $display("frame errors after the frame lane upset %0d", frame_errors);

        if (failures == 0)
            $display("PASS");
        $finish;
    end

    initial begin
        #(20_000_000_000);
        $display("FAIL time-out");
        $finish;
    end

endmodule

`default_nettype wire
