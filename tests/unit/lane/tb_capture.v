`timescale 1ps/1ps
`default_nettype none

module tb_capture;

    localparam PERIOD = 8320;
    localparam MAX_STEPS = 64;

    // sample clock, stopped to force a relock
    reg samp_run = 1'b1;
    reg samp_clk = 1'b0;
    always begin
        #(PERIOD / 2);
        samp_clk = samp_run ? ~samp_clk : 1'b0;
    end

    wire clk_dsp, clk_dsp90, dsp_locked;
    clocks pll (
        .samp_clk(samp_clk), .pll_dsp_reset(1'b0),
        .clk_dsp(clk_dsp), .clk_dsp90(clk_dsp90), .dsp_locked(dsp_locked),
        .clk25(1'b0), .clk_eth_tx(), .clk_sdram(), .clk_sdram_pin(), .eth_locked(),
        .clk_ctl(), .ctl_locked());

    wire [6:0] lane_d;
    wire       lane_fco;
    wire       dco;
    adc_lvds_model #(.PERIOD(PERIOD)) adc (
        .samp_clk(samp_clk), .pattern_mode(1'b0),
        .d(lane_d), .fco(lane_fco), .dco(dco));

    // capture clock after the clock tree, with edges that can be dropped
    integer insertion_ps;
    integer drop_edges = 0;
    reg clk_cap = 1'b0;
    reg dropping = 1'b0;
    always @(posedge dco) begin
        #(insertion_ps);
        if (drop_edges > 0) begin
            drop_edges = drop_edges - 1;
            dropping = 1'b1;
        end else begin
            dropping = 1'b0;
            clk_cap = 1'b1;
        end
    end
    always @(negedge dco) begin
        #(insertion_ps);
        clk_cap = 1'b0;
    end

    reg rst_cap = 1'b1;
    reg rst_dsp = 1'b1;
    reg align = 1'b0;
    reg reload = 1'b0;
    reg edge_setting = 1'b0;
    reg edge_setting_valid = 1'b0;
    reg [1:0] edge_rotate = 2'd0;

    wire [13:0] sample;
    wire        sample_valid;
    wire        loading;

    lane_rx receiver (
        .clk_cap(clk_cap), .rst_cap(rst_cap), .rst_cap_p({3{rst_cap}}),
        .lane_d(lane_d), .lane_fco(lane_fco),
        .tap_setting({8{7'd16}}), .frame_slip_setting(1'b0), .reload(reload),
        .train_active(1'b0), .train_tap(56'd0), .train_frame_slip(1'b0), .train_load(1'b0),
        .loading(loading), .raw_pair(), .sample(sample), .sample_valid(sample_valid),
        .frame_error());

    wire [13:0] adc_sample;
    wire        adc_valid, aligned, align_error, edge_used, edge_measured, edge_mismatch, slip;
    wire [1:0]  quadrant;

    capture_buffer dut (
        .clk_cap(clk_cap), .rst_cap(rst_cap), .rst_cap_p({3{rst_cap}}),
        .sample(sample), .sample_valid(sample_valid),
        .clk_dsp(clk_dsp), .clk_dsp90(clk_dsp90), .rst_dsp(rst_dsp), .rst_dsp_p({3{rst_dsp}}),
        .align(align), .edge_rotate(edge_rotate), .edge_setting(edge_setting), .edge_setting_valid(edge_setting_valid),
        .adc_sample(adc_sample), .adc_valid(adc_valid), .aligned(aligned),
        .align_error(align_error), .quadrant(quadrant), .edge_measured(edge_measured),
        .edge_used(edge_used), .edge_mismatch(edge_mismatch), .slip(slip));

    integer failures = 0;
    integer cycles;
    integer step;
    integer repeat_index;
    integer latency;
    integer calibrated;
    integer theta;
    integer force_edge;
    integer drop;
    integer steps;
    integer repeats;
    integer flagged = 0;
    integer low_latency [0:MAX_STEPS-1];
    integer high_latency [0:MAX_STEPS-1];
    integer mismatches;
    realtime first_write;
    realtime first_read;
    realtime distance;
    realtime distance_low;
    realtime distance_high;

    task fail;
        input [8*80-1:0] what;
        begin
            $display("FAIL %0s", what);
            failures = failures + 1;
        end
    endtask

    // capture edge at which each sample enters the buffer
    realtime write_time [0:16383];
    always @(posedge clk_cap)
        if (dut.write_active)
            write_time[adc.index_of(sample)] = $realtime;

    // crossing distance from the first write to the first read of entry 0
    always @(posedge clk_cap)
        if (dut.write_active && !dut.writing)
            first_write = $realtime;
    always @(posedge clk_dsp)
        if (dut.aligned && dut.read_count == 5'd0)
            first_read = $realtime;

    task dsp_cycles;
        input integer count;
        integer i;
        begin
            for (i = 0; i < count; i = i + 1)
                @(posedge clk_dsp);
        end
    endtask

    task relock;
        begin
            rst_dsp = 1'b1;
            rst_cap = 1'b1;
            samp_run = 1'b0;
            #(100_000);
            samp_run = 1'b1;
            cycles = 0;
            while (!dsp_locked && cycles < 20000) begin
                #(PERIOD);
                cycles = cycles + 1;
            end
            if (!dsp_locked)
                fail("no relock");
        end
    endtask

    task restart;
        begin
            rst_dsp = 1'b1;
            rst_cap = 1'b1;
            dsp_cycles(8);
            @(negedge clk_cap);
            rst_cap = 1'b0;
            @(negedge clk_dsp);
            rst_dsp = 1'b0;
            cycles = 0;
            while (!sample_valid && cycles < 2000) begin
                @(posedge clk_cap);
                cycles = cycles + 1;
            end
            if (!sample_valid)
                fail("lane receiver did not come up");
            @(negedge clk_dsp);
            align = 1'b1;
            @(negedge clk_dsp);
            align = 1'b0;
            cycles = 0;
            while (!adc_valid && cycles < 200) begin
                @(posedge clk_dsp);
                cycles = cycles + 1;
            end
            if (!adc_valid)
                fail("capture buffer did not align");
        end
    endtask

    // every valid sample at the calibrated latency while watched
    reg     watch = 1'b0;
    integer watch_index;
    integer watch_errors = 0;
    always @(posedge clk_dsp) begin
        #2;
        if (watch && adc_valid) begin
            watch_index = adc.index_of(adc_sample);
            if ($rtoi(($realtime - 2 - adc.pin_time[watch_index]) / PERIOD) + 1 != calibrated) begin
                if (watch_errors < 8)
                    $display("%t: valid sample at latency %0d, calibrated %0d, rst_cap %b rst_dsp %b slip %b",
                             $realtime, $rtoi(($realtime - 2 - adc.pin_time[watch_index]) / PERIOD) + 1,
                             calibrated, rst_cap, rst_dsp, slip);
                watch_errors = watch_errors + 1;
            end
        end
    end

    task wait_adc_valid;
        begin
            cycles = 0;
            while (!adc_valid && cycles < 400) begin
                @(posedge clk_dsp);
                cycles = cycles + 1;
            end
            if (!adc_valid)
                fail("no valid sample after the reset");
        end
    endtask

    // DSP edges in (pin time, now], for a run of samples that must agree
    integer crossing;
    integer front;
    integer front_first = -1;
    integer route_start_ps;
    integer rotate;

    // DSP edges from the write of entry 0 to its output, from the start flops'
    // arrival time and the capture edge phase; times are after the launch edge
    function integer expected_crossing;
        input integer falling;
        integer seen, write;
        begin
            if (falling) begin
                seen = theta + PERIOD / 2;
                while (seen <= route_start_ps)
                    seen = seen + PERIOD;
                while (seen - PERIOD > route_start_ps)
                    seen = seen - PERIOD;
                seen = seen + PERIOD / 2;
            end else
                seen = theta > route_start_ps ? theta : theta + PERIOD;
            write = seen + PERIOD;
            expected_crossing = 5 - write / PERIOD;
        end
    endfunction

    task measure;
        output integer result;
        integer n, index, value;
        begin
            result = -1;
            for (n = 0; n < 16; n = n + 1) begin
                @(posedge clk_dsp);
                #1;
                if (!adc_valid || slip) begin
                    fail("sample lost after alignment");
                    n = 16;
                end else begin
                    index = adc.index_of(adc_sample);
                    value = $rtoi(($realtime - 1 - adc.pin_time[index]) / PERIOD) + 1;
                    crossing = $rtoi(($realtime - 1 - write_time[index]) / PERIOD) + 1;
                    front = $rtoi((write_time[index] - adc.pin_time[index]) / PERIOD);
                    if (front_first < 0)
                        front_first = front;
                    if (crossing != expected_crossing(edge_used) || front != front_first) begin
                        $display("phase %0d ps: crossing %0d front %0d edge %0d", adc.phase_ps, crossing, front, edge_used);
                        fail("crossing latency differs from the rule");
                        n = 16;
                    end
                    if (result < 0)
                        result = value;
                    else if (value != result) begin
                        fail("latency moved inside one run");
                        n = 16;
                    end
                end
            end
            distance = first_read - first_write;
            if (distance < distance_low)
                distance_low = distance;
            if (distance > distance_high)
                distance_high = distance;
            if ($test$plusargs("trace"))
                $display("  align: quadrant %0d measured %0d used %0d mismatch %0d latency %0d crossing %0d front %0d distance %0.0f",
                         quadrant, edge_measured, edge_used, edge_mismatch, result, crossing, front, distance);
        end
    endtask

    initial begin
        if (!$value$plusargs("insertion_ps=%d", insertion_ps))
            insertion_ps = 1500;
        if (!$value$plusargs("force_edge=%d", force_edge))
            force_edge = -1;
        if (!$value$plusargs("drop=%d", drop))
            drop = -1;
        if (!$value$plusargs("route_start_ps=%d", route_start_ps))
            route_start_ps = 400;
        if (!$value$plusargs("edge_rotate=%d", rotate))
            rotate = 0;
        edge_rotate = rotate;
        if (!$value$plusargs("steps=%d", steps))
            steps = MAX_STEPS;
        if (!$value$plusargs("repeats=%d", repeats))
            repeats = 20;
        distance_low = 1.0e9;
        distance_high = -1.0e9;
        mismatches = 0;

        wait (dsp_locked);

        for (step = 0; step < steps; step = step + 1) begin
            adc.phase_ps = step * PERIOD / steps;
            theta = (adc.phase_ps + insertion_ps) % PERIOD;
            relock;

            // calibration measures the edge, later alignments reuse it
            edge_setting_valid = force_edge >= 0;
            edge_setting = force_edge == 1;
            restart;
            measure(calibrated);
            if (force_edge < 0) begin
                edge_setting = edge_measured;
                edge_setting_valid = 1'b1;
            end
            low_latency[step] = calibrated;
            high_latency[step] = calibrated;

            if ($test$plusargs("single_resets")) begin
                // capture reset alone in mid-traffic, reload in its first cycle after
                watch = 1'b1;
                dsp_cycles(50);
                @(negedge clk_cap);
                rst_cap = 1'b1;
                repeat (10) @(negedge clk_cap);
                rst_cap = 1'b0;
                reload = 1'b1;
                @(negedge clk_cap);
                reload = 1'b0;
                dsp_cycles(20);
                if (!slip || adc_valid)
                    fail("capture reset not seen on the dsp side");
                cycles = 0;
                while (!sample_valid && cycles < 2000) begin
                    @(posedge clk_cap);
                    cycles = cycles + 1;
                end
                @(negedge clk_dsp);
                align = 1'b1;
                @(negedge clk_dsp);
                align = 1'b0;
                wait_adc_valid;
                dsp_cycles(50);
                if ($test$plusargs("trace"))
                    $display("  after the capture reset: errors %0d edge %0d", watch_errors, edge_used);

                // dsp reset alone in mid-traffic, align in its first cycle after
                @(negedge clk_dsp);
                rst_dsp = 1'b1;
                repeat (10) begin
                    @(negedge clk_dsp);
                    if (adc_valid)
                        fail("valid sample during the dsp reset");
                end
                rst_dsp = 1'b0;
                align = 1'b1;
                @(negedge clk_dsp);
                align = 1'b0;
                wait_adc_valid;
                dsp_cycles(50);
                if ($test$plusargs("trace"))
                    $display("  after the dsp reset: errors %0d edge %0d", watch_errors, edge_used);

                // one copy of each protected register upset in turn
                @(negedge clk_cap);
                dut.write_reg.copy1.q = dut.write_reg.copy1.q ^ 6'b100101;
                receiver.loader_reg.copy2.q = receiver.loader_reg.copy2.q ^ 11'b0110_1011_101;
                @(negedge clk_dsp);
                dut.sequencer_reg.copy0.q = dut.sequencer_reg.copy0.q ^ 20'b10110_1010_110_10110_101;
                dsp_cycles(50);
                if (slip || !adc_valid)
                    fail("upset in one copy reached the buffer");
                watch = 1'b0;
                if (watch_errors != 0)
                    fail("sample at another latency after a single reset");
            end else if (drop >= 0) begin
                // short clock dropout, flagged by the wrap marker
                dsp_cycles(100);
                if (slip)
                    fail("slip flagged without a dropout");
                @(posedge dco);
                drop_edges = drop;
                dsp_cycles(60);
                if (slip)
                    flagged = flagged + 1;
                if (drop >= 3 && !slip) begin
                    $display("phase %0d ps: %0d dropped edges not flagged", adc.phase_ps, drop);
                    fail("dropout not flagged");
                end
                if (drop == 0 && slip)
                    fail("slip flagged without a dropout");
                restart;
                measure(latency);
                if (latency != calibrated)
                    fail("latency after realignment differs");
            end else begin
                for (repeat_index = 0; repeat_index < repeats; repeat_index = repeat_index + 1) begin
                    if (repeat_index % 2 == 1)
                        relock;
                    restart;
                    measure(latency);
                    if (edge_mismatch)
                        mismatches = mismatches + 1;
                    if (latency < low_latency[step])
                        low_latency[step] = latency;
                    if (latency > high_latency[step])
                        high_latency[step] = latency;
                end
            end

            $display("phase %0d ps theta %0d ps quadrant %0d edge %0d latency %0d..%0d",
                     adc.phase_ps, theta, quadrant, edge_used, low_latency[step], high_latency[step]);
            if (low_latency[step] != high_latency[step])
                fail("latency differs between resets and relocks");
        end

        $display("crossing distance %0.0f..%0.0f ps, edge mismatches %0d",
                 distance_low, distance_high, mismatches);
        if (drop >= 0)
            $display("%0d dropped edges flagged at %0d of %0d phases", drop, flagged, steps);
        if (drop < 0 && (distance_low < 1.5 * PERIOD || distance_high > 3.0 * PERIOD))
            fail("crossing distance outside its window");
        if (failures == 0)
            $display("PASS");
        $finish;
    end

    initial begin
        #(200_000_000_000.0);
        $display("FAIL time-out");
        $finish;
    end

endmodule

`default_nettype wire
