`default_nettype none
`timescale 1ns/1ps

module tb_ctl_top;

    reg clk_ctl = 1'b0;
    always #12.5 clk_ctl = ~clk_ctl;

    reg  sample_on = 1'b1;
    reg  clk_dsp = 1'b0;
    reg  [3:0] clk_cap = 4'h0;
    always #4.1667 clk_dsp = sample_on ? ~clk_dsp : 1'b0;
    always #4.1667 clk_cap = sample_on ? ~clk_cap : 4'h0;

    reg  pll_locked = 1'b0;
    real returned_at = 0.0;
    reg  was_running = 1'b1;
    wire pll_reset;

    always #100 begin
        if (!sample_on || pll_reset || !was_running) begin
            if (!sample_on || pll_reset)
                pll_locked = 1'b0;
            returned_at = $realtime;
        end else if ($realtime - returned_at >= 40000.0) begin
            pll_locked = 1'b1;
        end
        was_running = sample_on && !pll_reset;
    end

    wire [4:0] activity;
    clock_activity dsp_activity (.clk(clk_dsp), .toggle(activity[4]));
    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : capture
            clock_activity cap_activity (.clk(clk_cap[g]), .toggle(activity[g]));
        end
    endgenerate

    reg         ctl_rst_async = 1'b0;
    wire [2:0]  rst_ctl_p, rst_dsp_p;
    wire        rst_ctl, rst_dsp;
    wire        dsp_reset;
    wire [3:0]  cap_reset;

    reset_sync_tmr ctl_resets (.clk(clk_ctl), .rst_async(ctl_rst_async), .rst_p(rst_ctl_p), .rst(rst_ctl));
    reset_sync_tmr dsp_resets (.clk(clk_dsp), .rst_async(dsp_reset), .rst_p(rst_dsp_p), .rst(rst_dsp));

    reg         req = 1'b0;
    reg         we = 1'b0;
    reg  [15:0] addr = 16'h0;
    reg  [31:0] wdata = 32'h0;
    wire        ack, err;
    wire [31:0] rdata;
    wire        cmd_swap, cmd_clear, cmd_restart;
    wire [191:0] nco_word;
    wire [13:0] ratio_n;
    wire [19:0] delay_samples;
    wire [223:0] lane_taps;
    wire [3:0]  lane_edge, dither, cs_n;
    wire [9:0]  lms_shift;
    wire [47:0] threshold;
    wire [7:0]  gain0, gain1, gain2, gain3;
    wire        sck, sdio_out, sdio_oe;

    wire [3:0]  frame_slip, lane_train, lane_reload, edge_valid;
    wire [7:0]  edge_rotate, error_shift, instrument_shift;
    wire [35:0] seeds;
    wire [21:0] frames;
    wire [1:0]  swap_band;
    wire [2:0]  accum0, accum1, accum2, accum3;
    wire        capture_enable;

    ctl_top #(.LOCK_TIMEOUT(20000)) dut (
        .clk_ctl(clk_ctl), .rst_ctl_p(rst_ctl_p), .rst_ctl(rst_ctl), .clk_dsp(clk_dsp), .rst_dsp_p(rst_dsp_p),
        .req(req), .we(we), .addr(addr), .wdata(wdata), .ack(ack), .err(err), .rdata(rdata),
        .activity(activity), .pll_locked(pll_locked),
        .dsp_reset(dsp_reset), .cap_reset(cap_reset), .pll_reset(pll_reset),
        .lane_taps(lane_taps), .lane_frame_slip(frame_slip), .lane_train(lane_train), .lane_reload(lane_reload),
        .train_result_valid(4'h0), .train_result(272'h0), .lane_frame_errors(32'h0), .lane_align(32'h0),
        .sdram_held(1'b0), .eth_held(1'b0), .dsp_status(8'h0), .snapshot(32'h0),
        .sdram_write_block(16'h0), .sdram_read_block(16'h0), .sdram_gaps(16'h0),
        .eth_frames_good(16'h0), .eth_frames_bad(16'h0), .eth_replays(16'h0),
        .ecc_corrected(496'h0), .ecc_uncorrectable(496'h0), .ecc_alarm_set(1'b0),
        .event_pulse(5'h0), .event_arg(40'h0),
        .mismatch_event(4'h0), .frame_error_event(4'h0), .slip_event(4'h0), .eth_mdio_in(1'b1),
        .adc_spi_sck(sck), .adc_spi_sdio_out(sdio_out), .adc_spi_sdio_oe(sdio_oe), .adc_spi_sdio_in(1'b0),
        .adc_spi_cs_n(cs_n),
        .cmd_swap(cmd_swap), .cmd_clear(cmd_clear), .cmd_restart(cmd_restart),
        .nco_word(nco_word), .ratio_n(ratio_n), .nco_dither_enable(dither), .delay_samples(delay_samples),
        .lane_edge_edge(lane_edge), .lane_edge_valid(edge_valid), .lane_edge_rotate(edge_rotate),
        .lms_step_shift(lms_shift), .threshold_magnitude(threshold),
        .band_gain_band0(gain0), .band_gain_band1(gain1), .band_gain_band2(gain2), .band_gain_band3(gain3),
        .lms_shift_error(error_shift), .lms_shift_instrument(instrument_shift), .seed_delay(seeds),
        .swap_count_frames(frames), .swap_band_band(swap_band),
        .accum_shift_band0(accum0), .accum_shift_band1(accum1), .accum_shift_band2(accum2),
        .accum_shift_band3(accum3), .capture_enable(capture_enable));

    integer errors = 0;
    integer restarts = 0;
    integer cycles;
    reg     got_err;
    reg [31:0] value;
    reg [19:0] delay_at_restart;
    real t0, t_reset, t_restart;

    task fail;
        input [8*56-1:0] what;
        begin
            errors = errors + 1;
            if (errors < 20)
                $display("FAIL %0s at %0t", what, $time);
        end
    endtask

    task access;
        input        write;
        input [15:0] address;
        input [31:0] data;
        begin
            @(negedge clk_ctl);
            req = 1'b1;
            we = write;
            addr = address;
            wdata = data;
            @(negedge clk_ctl);
            req = 1'b0;
            cycles = 0;
            while (!ack && !err && cycles <= 200) begin
                @(negedge clk_ctl);
                cycles = cycles + 1;
            end
            if (cycles > 200) fail("no response");
            got_err = err;
            value = rdata;
        end
    endtask

    // the restart command must find every setting already in place
    always @(posedge clk_dsp) begin
        if (cmd_restart) begin
            restarts = restarts + 1;
            t_restart = $realtime;
            delay_at_restart = delay_samples;
        end
    end

    always @(posedge dsp_reset) t_reset = $realtime;

    task wait_restart;
        input integer count;
        begin
            t0 = $realtime;
            while (restarts < count && $realtime - t0 < 2.0e6) @(negedge clk_ctl);
            if (restarts < count) fail("no restart command");
        end
    endtask

    initial begin
        #3;
        ctl_rst_async = 1'b1;
        #200;
        ctl_rst_async = 1'b0;

        // held until the clocks are confirmed, then one restart
        @(negedge rst_ctl);
        access(1'b1, 16'h0304, 32'd100);
        if (!got_err) fail("DSP register written while held");
        wait_restart(1);
        access(1'b1, 16'h0304, 32'd321);
        if (got_err) fail("DSP register refused after restart");
        repeat (200) @(negedge clk_ctl);
        if (delay_samples[9:0] !== 10'd321) fail("setting not in the DSP domain");

        // sample clock lost: DSP reset within 10 us, settings restored before the restart command
        t0 = $realtime;
        sample_on = 1'b0;
        #20000;
        if (t_reset - t0 > 10000.0 || t_reset < t0) fail("DSP reset not asserted within 10 us");
        access(1'b1, 16'h0304, 32'd5);
        if (!got_err) fail("DSP register written while the clock is lost");
        sample_on = 1'b1;
        t0 = $realtime;
        wait_restart(2);
        if (delay_at_restart[9:0] !== 10'd321) fail("restart before the settings were restored");
        $display("clock return to restart command %0.0f ns", t_restart - t0);
        if (t_restart - t0 > 10.0e6) fail("restart later than 10 ms");

        // the log holds the loss and the restarts
        access(1'b0, 16'h0600, 32'h0);
        if (value[9:0] < 10'd3) fail("events not logged");
        access(1'b0, 16'h060c, 32'h0);
        if (value !== 32'h0000_0200) fail("first entry, code 2 for the restart");
        access(1'b1, 16'h0010, 32'h2);
        repeat (6) @(negedge clk_ctl);
        access(1'b0, 16'h060c, 32'h0);
        // the pll model drops its lock at once, before the activity windows miss the clocks
        if (value !== 32'h0000_0110) begin
            fail("loss entry, code 1 with the lock missing");
            $display("  entry %h", value);
        end
        access(1'b1, 16'h0010, 32'h2);
        repeat (6) @(negedge clk_ctl);
        access(1'b0, 16'h060c, 32'h0);
        if (value !== 32'h0000_0200) fail("third entry, code 2 for the restart");
        access(1'b0, 16'h0800, 32'h0);
        if (value[23:16] !== 8'd1 || value[4:0] !== 5'h1f) fail("clock status");

        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL %0d errors", errors);
        $finish;
    end

    initial begin
        #10000000;
        $display("FAIL timeout");
        $finish;
    end

endmodule

`default_nettype wire
