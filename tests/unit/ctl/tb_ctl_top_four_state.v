`default_nettype none
`timescale 1ns/1ps

module tb_ctl_top_four_state;

    reg clk_ctl = 1'b0;
    reg clk_dsp = 1'b0;
    always #12.5 clk_ctl = ~clk_ctl;
    always #4.1667 clk_dsp = ~clk_dsp;

    wire [4:0] activity;
    clock_activity dsp_activity (.clk(clk_dsp), .toggle(activity[4]));
    clock_activity cap0 (.clk(clk_dsp), .toggle(activity[0]));
    clock_activity cap1 (.clk(clk_dsp), .toggle(activity[1]));
    clock_activity cap2 (.clk(clk_dsp), .toggle(activity[2]));
    clock_activity cap3 (.clk(clk_dsp), .toggle(activity[3]));

    reg         ctl_rst_async = 1'b0;
    wire [2:0]  rst_ctl_p, rst_dsp_p;
    wire        rst_ctl, rst_dsp;
    wire        dsp_reset, pll_reset;
    wire [3:0]  cap_reset;
    reg         pll_locked = 1'b0;

    reset_sync_tmr ctl_resets (.clk(clk_ctl), .rst_async(ctl_rst_async), .rst_p(rst_ctl_p), .rst(rst_ctl));
    reset_sync_tmr dsp_resets (.clk(clk_dsp), .rst_async(dsp_reset), .rst_p(rst_dsp_p), .rst(rst_dsp));

    wire        ack, err, cmd_swap, cmd_clear, cmd_restart, sck, sdio_out, sdio_oe;
    wire [31:0] rdata;
    wire [3:0]  cs_n, lane_edge, dither;
    wire [223:0] lane_taps;
    wire [191:0] nco_word;
    wire [13:0] ratio_n;
    wire [19:0] delay_samples;
    wire [9:0]  lms_shift;
    wire [47:0] threshold;
    wire [7:0]  gain0, gain1, gain2, gain3;

    wire [3:0]  frame_slip, lane_train, lane_reload, edge_valid;
    wire [7:0]  edge_rotate, error_shift, instrument_shift;
    wire [35:0] seeds;
    wire [21:0] frames;
    wire [1:0]  swap_band;
    wire [2:0]  accum0, accum1, accum2, accum3;
    wire        capture_enable;
    wire [3:0]  frame_errors_clear;
    wire [30:0] ecc_clear;
    wire        gaps_clear, frames_clear, replays_clear, mdc, mdio_out, mdio_oe;

    ctl_top #(.LOCK_TIMEOUT(20000)) dut (
        .clk_ctl(clk_ctl), .rst_ctl_p(rst_ctl_p), .rst_ctl(rst_ctl), .clk_dsp(clk_dsp), .rst_dsp_p(rst_dsp_p),
        .req(1'b0), .we(1'b0), .addr(16'h0), .wdata(32'h0), .ack(ack), .err(err), .rdata(rdata),
        .activity(activity), .pll_locked(pll_locked),
        .dsp_reset(dsp_reset), .cap_reset(cap_reset), .pll_reset(pll_reset),
        .lane_taps(lane_taps), .lane_frame_slip(frame_slip), .lane_train(lane_train), .lane_reload(lane_reload),
        .train_result_valid(4'h0), .train_result(272'h0), .lane_frame_errors(32'h0), .lane_align(32'h0),
        .sdram_held(1'b0), .eth_held(1'b0), .dsp_status(8'h0), .snapshot(32'h0),
        .sdram_write_block(16'h0), .sdram_read_block(16'h0), .sdram_gaps(16'h0),
        .eth_frames_good(16'h0), .eth_frames_bad(16'h0), .eth_replays(16'h0),
        .ecc_corrected(496'h0), .ecc_uncorrectable(496'h0), .ecc_alarm_set(1'b0),
        .event_pulse(5'h0), .event_arg(40'h0),
        .mismatch_event(4'h0), .frame_error_event(4'h0), .slip_event(4'h0),
        .lane_frame_errors_clear(frame_errors_clear), .ecc_clear(ecc_clear), .sdram_gaps_clear(gaps_clear),
        .eth_frames_clear(frames_clear), .eth_replays_clear(replays_clear),
        .eth_mdc(mdc), .eth_mdio_out(mdio_out), .eth_mdio_oe(mdio_oe), .eth_mdio_in(1'b1),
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

    wire [31:0] control_out = {ack, err, dsp_reset, cap_reset, pll_reset, sck, sdio_oe, cs_n,
                               cmd_swap, cmd_clear, cmd_restart, lane_edge, dither, mdc, mdio_out, mdio_oe,
                               gaps_clear, frames_clear, replays_clear, 2'h0};
    integer errors = 0;
    integer sample;

    initial begin
        #3;
        ctl_rst_async = 1'b1;
        #200;
        ctl_rst_async = 1'b0;
        #30000;
        pll_locked = 1'b1;
        for (sample = 0; sample < 400; sample = sample + 1) begin
            #(997);
            if (^control_out === 1'bx || ^rdata === 1'bx || ^lane_taps === 1'bx
                || ^{frame_errors_clear, ecc_clear} === 1'bx
                || ^{frame_slip, lane_train, lane_reload} === 1'bx) begin
                errors = errors + 1;
                if (errors < 5)
                    $display("FAIL unknown control output %b at %0t", control_out, $time);
            end
            if (!dsp_reset && (^nco_word === 1'bx || ^ratio_n === 1'bx || ^delay_samples === 1'bx
                               || ^seeds === 1'bx || ^frames === 1'bx || ^threshold === 1'bx
                               || ^{edge_valid, edge_rotate, error_shift, instrument_shift, swap_band} === 1'bx
                               || ^{accum0, accum1, accum2, accum3, capture_enable} === 1'bx)) begin
                errors = errors + 1;
                if (errors < 5)
                    $display("FAIL unknown DSP setting at %0t", $time);
            end
        end
        if (dut.supervisor.state !== 3'd5) begin
            errors = errors + 1;
            $display("FAIL supervisor not running: state %b", dut.supervisor.state);
        end
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL %0d errors", errors);
        $finish;
    end

endmodule

`default_nettype wire
