`timescale 1ns/1ps
`default_nettype none

module tb_mdio_registers;

    reg clk_ctl = 1'b0;
    reg clk_dsp = 1'b0;
    reg [3:0] clk_cap = 4'h0;
    reg pll_locked = 1'b1;
    wire pll_reset;
    always #12.5 clk_ctl = ~clk_ctl;
    always #4.1667 clk_dsp = ~clk_dsp;
    always #4.1667 clk_cap = ~clk_cap;

    wire mdc, mdio_out, mdio_oe;
    reg  phy_oe = 1'b0, phy_out = 1'b1;
    wire line = mdio_oe ? mdio_out : (phy_oe ? phy_out : 1'b1);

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
        .mismatch_event(4'h0), .frame_error_event(4'h0), .slip_event(4'h0), .eth_mdio_in(line),
        .adc_spi_sck(sck), .adc_spi_sdio_out(sdio_out), .adc_spi_sdio_oe(sdio_oe), .adc_spi_sdio_in(1'b0),
        .adc_spi_cs_n(cs_n), .eth_mdc(mdc), .eth_mdio_out(mdio_out), .eth_mdio_oe(mdio_oe),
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
    integer cycles, k;
    reg     got_err;
    reg [31:0] value;

    task fail;
        input [8*80-1:0] text;
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("t=%0d ns: %0s", $time, text);
        end
    endtask

    task access;
        input        write;
        input [15:0] address;
        input [31:0] data;
        begin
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
            if (cycles > 200)
                fail("no response");
            got_err = err;
            value = rdata;
            @(negedge clk_ctl);
        end
    endtask

    // phy at any address, answering every read with answer
    reg  [15:0] answer = 16'hC3A5;
    reg         present = 1'b1;
    reg         reading = 1'b0;
    integer     edges = 0, phy_frames = 0;
    realtime    last_edge = 0;
    reg  [95:0] seen = 96'd0;
    reg         next_oe, next_out;

    always @(posedge mdc) begin
        // a frame cut by a reset is not completed here, the next one starts afresh
        if ($realtime - last_edge > 500)
            edges = 0;
        last_edge = $realtime;
        seen = {seen[94:0], line};
        edges = edges + 1;
        if (edges == 68)
            reading = seen[1:0] == 2'b10;
        next_oe = present && reading && edges >= 79 && edges <= 95;
        next_out = edges == 79 ? 1'b0 : answer[(95 - edges) & 15];
        if (edges == 96) begin
            edges = 0;
            reading = 1'b0;
            phy_frames = phy_frames + 1;
        end
        #(150);
        phy_oe = next_oe;
        phy_out = next_oe ? next_out : 1'b1;
    end

    always @(mdio_oe or phy_oe)
        if (mdio_oe === 1'b1 && phy_oe === 1'b1)
            fail("master and phy drive the line together");

    task wait_idle;
        begin
            k = 0;
            value = 32'h80000000;
            while (value[31] && k < 100) begin
                repeat (20) @(negedge clk_ctl);
                access(0, 16'h070c, 0);
                k = k + 1;
            end
            if (value[31])
                fail("busy never fell");
        end
    endtask

    initial begin
        // +answer gives the phy a different word, a planted fault
        if ($value$plusargs("answer=%h", value))
            answer = value[15:0];
        ctl_rst_async = 1'b1;
        repeat (8) @(negedge clk_ctl);
        ctl_rst_async = 1'b0;
        while (rst_ctl) @(negedge clk_ctl);
        repeat (4) @(negedge clk_ctl);

        // write frame, a command refused while it runs, status while busy
        access(1, 16'h0708, {5'd0, 1'b0, 5'd5, 5'd9, 16'h1234});
        if (got_err) fail("write command refused while idle");
        access(0, 16'h070c, 0);
        if (got_err || !value[31]) fail("mdio_status.busy not set during a frame");
        access(1, 16'h0708, {5'd0, 1'b1, 5'd5, 5'd9, 16'h0000});
        if (!got_err) fail("command accepted while busy");
        access(0, 16'h0708, 0);
        if (got_err || value != 0) fail("mdio_command does not read as zero");
        wait_idle;
        if (value[15:0] != 16'h1234) fail("mdio_status.data after a write is not the written value");
        if (phy_frames != 1 || seen[31:0] != {2'b01, 2'b01, 5'd5, 5'd9, 2'b10, 16'h1234})
            fail("the refused command changed the frame on the line");

        // read frame answered by the phy
        access(1, 16'h0708, {5'd0, 1'b1, 5'd5, 5'd9, 16'hFFFF});
        if (got_err) fail("read command refused while idle");
        wait_idle;
        if (value[16:0] != {1'b0, 16'hC3A5}) fail("read status wrong with a phy that answers");

        // read frame without a phy
        present = 1'b0;
        access(1, 16'h0708, {5'd0, 1'b1, 5'd7, 5'd1, 16'h0000});
        wait_idle;
        if (value[16:0] != {1'b1, 16'hFFFF}) fail("read status wrong without a phy");
        if (phy_frames != 3) fail("wrong number of frames");

        // control reset in mid-frame, and a command in the first cycle after it
        present = 1'b1;
        access(1, 16'h0708, {5'd0, 1'b0, 5'd5, 5'd2, 16'h00FF});
        repeat (600) @(negedge clk_ctl);
        ctl_rst_async = 1'b1;
        repeat (3) @(negedge clk_ctl);
        if (mdc || mdio_oe) fail("eth_mdc or eth_mdio still driven in reset");
        ctl_rst_async = 1'b0;
        while (rst_ctl) @(negedge clk_ctl);
        access(1, 16'h0708, {5'd0, 1'b0, 5'd5, 5'd2, 16'h0F0F});
        if (got_err) fail("command in the first cycle after the control reset refused");
        wait_idle;
        if (value[15:0] != 16'h0F0F) fail("status after the frame that follows a reset");

        $display("%0d frames, %0d errors", phy_frames, errors);
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL");
        $finish;
    end

    initial begin
        #20_000_000;
        $display("FAIL: timeout");
        $finish;
    end

endmodule

`default_nettype wire
