`default_nettype none
`timescale 1ns/1ps

module tb_ctl_top_upsets;

    reg clk_ctl = 1'b0;
    always #12.5 clk_ctl = ~clk_ctl;

    reg  sample_on = 1'b1;
    reg  clk_dsp = 1'b0;
    always #4.1667 clk_dsp = sample_on ? ~clk_dsp : 1'b0;

    reg  pll_locked = 1'b0;
    real returned_at = 0.0;
    reg  was_running = 1'b1;
    wire ref_pll_reset;

    always #100 begin
        if (!sample_on || ref_pll_reset || !was_running) begin
            if (!sample_on || ref_pll_reset)
                pll_locked = 1'b0;
            returned_at = $realtime;
        end else if ($realtime - returned_at >= 40000.0) begin
            pll_locked = 1'b1;
        end
        was_running = sample_on && !ref_pll_reset;
    end

    wire toggle;
    clock_activity activity (.clk(clk_dsp), .toggle(toggle));

    reg         ctl_rst_async = 1'b0;
    wire [2:0]  rst_ctl_p, rst_dsp_p;
    wire        rst_ctl, rst_dsp;
    wire        ref_dsp_reset;

    reset_sync_tmr ctl_resets (.clk(clk_ctl), .rst_async(ctl_rst_async), .rst_p(rst_ctl_p), .rst(rst_ctl));
    reset_sync_tmr dsp_resets (.clk(clk_dsp), .rst_async(ref_dsp_reset), .rst_p(rst_dsp_p), .rst(rst_dsp));

    reg         req = 1'b0;
    reg         we = 1'b0;
    reg  [15:0] addr = 16'h0;
    reg  [31:0] wdata = 32'h0;
    reg  [4:0]  event_pulse = 5'h0;
    reg  [11:0] capture_events = 12'h0;
    reg  [3:0]  result_valid = 4'h0;
    reg  [271:0] result = 272'h0;
    reg  [31:0] lane_align = 32'h0;

    // the reference and the instance under upsets see the same inputs, so their outputs must agree
    // the reference and the instance under upsets see the same inputs, so their outputs must agree
    `define CTL_TOP_INSTANCE(name, outputs) \
    wire [751:0] outputs; \
    ctl_top #(.LOCK_TIMEOUT(20000)) name ( \
        .clk_ctl(clk_ctl), .rst_ctl_p(rst_ctl_p), .rst_ctl(rst_ctl), .clk_dsp(clk_dsp), .rst_dsp_p(rst_dsp_p), \
        .req(req), .we(we), .addr(addr), .wdata(wdata), \
        .ack(outputs[0]), .err(outputs[1]), .rdata(outputs[33:2]), \
        .activity({5{toggle}}), .pll_locked(pll_locked), \
        .dsp_reset(outputs[34]), .cap_reset(outputs[38:35]), .pll_reset(outputs[39]), \
        .lane_taps(outputs[263:40]), .lane_frame_slip(outputs[274:271]), .lane_train(outputs[278:275]), \
        .lane_reload(outputs[282:279]), .train_result_valid(result_valid), .train_result(result), \
        .lane_frame_errors(32'h0102_0304), .lane_align(lane_align), \
        .sdram_held(1'b0), .eth_held(1'b0), .dsp_status(8'h5a), .snapshot(32'h0000_0123), \
        .sdram_write_block(16'h0010), .sdram_read_block(16'h000f), .sdram_gaps(16'h0002), \
        .eth_frames_good(16'h0100), .eth_frames_bad(16'h0003), .eth_replays(16'h0001), \
        .ecc_corrected(496'h0), .ecc_uncorrectable(496'h0), .ecc_alarm_set(1'b0), \
        .event_pulse(event_pulse), .event_arg(40'h12_3456_789a), \
        .mismatch_event(capture_events[3:0]), .frame_error_event(capture_events[7:4]), \
        .slip_event(capture_events[11:8]), \
        .lane_frame_errors_clear(outputs[714:711]), .ecc_clear(outputs[745:715]), \
        .sdram_gaps_clear(outputs[746]), .eth_frames_clear(outputs[747]), .eth_replays_clear(outputs[748]), \
        .eth_mdc(outputs[749]), .eth_mdio_out(outputs[750]), .eth_mdio_oe(outputs[751]), \
        .eth_mdio_in(outputs[751] ? outputs[750] : 1'b1), \
        .adc_spi_sck(outputs[264]), .adc_spi_sdio_out(outputs[265]), .adc_spi_sdio_oe(outputs[266]), \
        .adc_spi_sdio_in(outputs[264]), .adc_spi_cs_n(outputs[270:267]), \
        .cmd_swap(outputs[283]), .cmd_clear(outputs[284]), .cmd_restart(outputs[285]), \
        .nco_word(outputs[477:286]), .ratio_n(outputs[491:478]), \
        .lane_edge_edge(outputs[495:492]), .lane_edge_valid(outputs[499:496]), \
        .lane_edge_rotate(outputs[507:500]), .nco_dither_enable(outputs[511:508]), \
        .delay_samples(outputs[531:512]), .lms_step_shift(outputs[541:532]), \
        .threshold_magnitude(outputs[589:542]), \
        .band_gain_band0(outputs[597:590]), .band_gain_band1(outputs[605:598]), \
        .band_gain_band2(outputs[613:606]), .band_gain_band3(outputs[621:614]), \
        .lms_shift_error(outputs[629:622]), .lms_shift_instrument(outputs[637:630]), \
        .seed_delay(outputs[673:638]), .swap_count_frames(outputs[695:674]), .swap_band_band(outputs[697:696]), \
        .accum_shift_band0(outputs[700:698]), .accum_shift_band1(outputs[703:701]), \
        .accum_shift_band2(outputs[706:704]), .accum_shift_band3(outputs[709:707]), \
        .capture_enable(outputs[710]));

    `CTL_TOP_INSTANCE(reference, ref_out)
    `CTL_TOP_INSTANCE(dut, dut_out)

    assign ref_dsp_reset = ref_out[34];
    assign ref_pll_reset = ref_out[39];

    `include "flips.vh"

    integer errors = 0;
    integer flips = 0;
    integer next_copy = 0;
    integer spacing = 5;
    integer countdown = 5;
    integer i;
    integer limit = 0;
    reg     injecting = 1'b0;
    reg     dsp_side = 1'b0;
    reg     checking = 1'b0;

    task fail;
        input [8*56-1:0] what;
        begin
            errors = errors + 1;
            if (errors < 20)
                $display("FAIL %0s at %0t", what, $time);
        end
    endtask

    // one copy of one register flipped every few cycles, in turn over every copy of the design
    always @(negedge clk_ctl) begin
        if (injecting && !dsp_side && flips < limit) begin
            countdown = countdown - 1;
            if (countdown == 0) begin
                flip(next_copy);
                flips = flips + 1;
                next_copy = (next_copy + 1) % COPIES;
                countdown = spacing;
            end
        end
    end

    always @(negedge clk_dsp) begin
        if (injecting && dsp_side && flips < limit) begin
            countdown = countdown - 1;
            if (countdown == 0) begin
                flip(next_copy);
                flips = flips + 1;
                next_copy = (next_copy + 1) % COPIES;
                countdown = spacing;
            end
        end
    end

    always @(posedge clk_ctl) begin
        #1;
        if (checking && ref_out[33:0] !== dut_out[33:0]) fail("bus response differs");
        if (checking && ref_out[282:34] !== dut_out[282:34]) fail("control output differs");
        if (checking && ref_out[751:711] !== dut_out[751:711]) fail("clear or management output differs");
    end

    always @(posedge clk_dsp) begin
        #1;
        if (checking && !rst_dsp && ref_out[710:283] !== dut_out[710:283]) fail("DSP output differs");
    end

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
            i = 0;
            while (!ref_out[0] && !ref_out[1] && i < 200) begin
                @(negedge clk_ctl);
                i = i + 1;
            end
            repeat (2) @(negedge clk_ctl);
        end
    endtask

    task traffic;
        input integer rounds;
        integer round;
        begin
            for (round = 0; round < rounds; round = round + 1) begin
                access(1'b1, 16'h0014, 32'h1234_0000 + round);
                access(1'b0, 16'h0014, 32'h0);
                access(1'b1, 16'h0304 + 16'h40 * (round % 2), round * 7);
                access(1'b1, 16'h0320 + 16'h40 * (round % 2), round * 1001);
                access(1'b1, 16'h0314 + 16'h40 * (round % 2), round * 3);
                access(1'b1, 16'h0400 + 16'h4 * (round % 3), round * 5);
                access(1'b1, 16'h0420, round % 2);
                access(1'b1, 16'h0200, 32'h0000_0100 * (round + 1));
                access(1'b1, 16'h0204, 32'h0000_0003);
                access(1'b1, 16'h0300, (round % 2) ? 32'd2 : 32'd4);
                access(1'b0, 16'h0214, 32'h0);
                access(1'b1, 16'h000c, 32'h1 << (round % 3));
                access(1'b1, 16'h0100 + 16'h20 * (round % 4), 32'h0102_0304 * round);

                // a training run of one ADC, its result, and an alignment whose edge is stored
                access(1'b1, 16'h0114 + 16'h20 * (round % 4), 32'h1);
                access(1'b1, 16'h0104 + 16'h20 * (round % 4), 32'h0);
                result = {4{round[1:0] != 2'd3, round[1:0] == 2'd3, 9'h0a5, round[0], {8{round[6:0]}}}};
                result_valid = 4'b0001 << (round % 4);
                @(negedge clk_ctl);
                result_valid = 4'h0;
                access(1'b0, 16'h010c + 16'h20 * (round % 4), 32'h0);
                lane_align = {4{round[2:0], 5'b00001}};
                access(1'b1, 16'h0110 + 16'h20 * (round % 4), 32'h0000_0020);
                access(1'b0, 16'h0118 + 16'h20 * (round % 4), 32'h0);
                access(1'b0, 16'h0600, 32'h0);
                access(1'b1, 16'h0010, 32'h2);
                event_pulse = 5'b00001 << (round % 5);
                capture_events = 12'h001 << (round % 12);
                @(negedge clk_ctl);
                event_pulse = 5'h0;
                capture_events = 12'h0;
                access(1'b1, 16'h0500 + 16'h4 * (round % 32), 32'h0);
                access(1'b1, 16'h0904 + 16'h0fc * (round % 2), 32'h0);
                if (round % 8 == 4)
                    access(1'b1, 16'h0708, {5'd0, round[0], 5'd1, round[4:0], round[15:0]});
                access(1'b0, 16'h070c, 32'h0);
                if (round % 8 == 0) begin
                    access(1'b1, 16'h0700, 32'h0000_0001);
                    access(1'b1, 16'h0704, 32'h0080_0123);
                end
            end
        end
    endtask

    initial begin
        #3;
        ctl_rst_async = 1'b1;
        #200;
        ctl_rst_async = 1'b0;
        @(negedge rst_ctl);
        checking = 1'b1;
        while (reference.supervisor.state != 3'd5) @(negedge clk_ctl);

        // every copy once, spaced five control cycles, with bus traffic
        injecting = 1'b1;
        limit = COPIES;
        while (flips < COPIES) traffic(1);

        // every copy again, timed by the DSP clock, through a clock loss and restart
        spacing = 11;
        dsp_side = 1'b1;
        limit = 2 * COPIES;
        traffic(4);
        sample_on = 1'b0;
        #20000;
        sample_on = 1'b1;
        while (flips < 2 * COPIES) traffic(1);
        injecting = 1'b0;
        while (reference.supervisor.state != 3'd5) @(negedge clk_ctl);
        traffic(2);

        $display("%0d upsets in %0d copies", flips, COPIES);
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL %0d errors", errors);
        $finish;
    end

    initial begin
        #20000000;
        $display("FAIL timeout");
        $finish;
    end

endmodule

`default_nettype wire
