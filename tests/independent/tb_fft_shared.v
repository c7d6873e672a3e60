`timescale 1ns/1ps
`default_nettype none

module tb_fft_shared;

    reg         clk = 1'b0;
    reg         rst = 1'b1;
    reg         in_valid = 1'b0;
    reg         in_first = 1'b0;
    reg         in_select = 1'b0;
    reg  [15:0] in_data_a = 16'd0;
    reg  [15:0] in_data_b = 16'd0;
    reg  [1:0]  in_band = 2'd0;
    reg         in_frame_ok = 1'b0;

    wire        out_valid, out_first, out_last, out_frame_ok;
    wire [23:0] out_re_a, out_im_a, out_re_b, out_im_b;
    wire [11:0] out_bin;
    wire [1:0]  out_band;
    wire        busy, frame_dropped;
    wire [9:0]  ecc_corrected, ecc_uncorrectable;
    wire [15:0] delay_sweeps;

    always #4.1667 clk = ~clk;

    fft_shared dut (
        .clk(clk), .rst(rst), .rst_p({3{rst}}),
        .in_valid(in_valid), .in_first(in_first), .in_select(in_select),
        .in_data_a(in_data_a), .in_data_b(in_data_b),
        .in_band(in_band), .in_frame_ok(in_frame_ok),
        .out_valid(out_valid), .out_first(out_first), .out_last(out_last),
        .out_re_a(out_re_a), .out_im_a(out_im_a),
        .out_re_b(out_re_b), .out_im_b(out_im_b),
        .out_bin(out_bin), .out_band(out_band), .out_frame_ok(out_frame_ok),
        .busy(busy), .frame_dropped(frame_dropped),
        .ecc_corrected(ecc_corrected), .ecc_uncorrectable(ecc_uncorrectable),
        .delay_sweeps(delay_sweeps)
    );

    // check table
    localparam CHECKS = 64;
    reg [8*64-1:0] check_name [0:CHECKS-1];
    integer compared [0:CHECKS-1];
    integer wrong [0:CHECKS-1];
    integer first_wrong [0:CHECKS-1];
    integer check_count;

    integer file, status, line, cycle, id, passed, failed, shown;
    integer dropped, dropped_expected;
    reg [8*256-1:0] path;
    reg [8*64-1:0]  name;

    reg        v_rst, v_valid, v_first, v_select, v_ok;
    reg [15:0] v_data_a, v_data_b;
    reg [1:0]  v_band;
    reg        e_valid, e_first, e_last, e_care_a;
    reg [1:0]  e_ok, e_band;
    reg [11:0] e_bin;
    reg [23:0] e_re_a, e_im_a, e_re_b, e_im_b;
    integer    e_check;
    reg        bad;

    task mark;
        input integer which;
        input        is_bad;
        begin
            compared[which] = compared[which] + 1;
            if (is_bad) begin
                if (wrong[which] == 0)
                    first_wrong[which] = cycle;
                wrong[which] = wrong[which] + 1;
                if (shown < 20) begin
                    shown = shown + 1;
                    $display("cycle %0d: %0s: valid %b first %b last %b bin %0d band %0d ok %b a %h %h b %h %h, expected first %b last %b bin %0d band %0d ok %0d a %h %h b %h %h",
                             cycle, check_name[which], out_valid, out_first, out_last, out_bin, out_band,
                             out_frame_ok, out_re_a, out_im_a, out_re_b, out_im_b, e_first, e_last, e_bin,
                             e_band, e_ok, e_re_a, e_im_a, e_re_b, e_im_b);
                end
            end
        end
    endtask

    initial begin
        for (id = 0; id < CHECKS; id = id + 1) begin
            compared[id] = 0;
            wrong[id] = 0;
            first_wrong[id] = -1;
            check_name[id] = "";
        end
        shown = 0;
        dropped = 0;
        if (!$value$plusargs("dropped=%d", dropped_expected))
            dropped_expected = 0;

        // check names
        if (!$value$plusargs("checks=%s", path)) begin
            $display("FAIL: no +checks file given");
            $finish;
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $display("FAIL: cannot open %0s", path);
            $finish;
        end
        check_count = 0;
        while (!$feof(file)) begin
            status = $fscanf(file, "%d %s\n", id, name);
            if (status == 2 && id >= 0 && id < CHECKS) begin
                check_name[id] = name;
                if (id + 1 > check_count)
                    check_count = id + 1;
            end else if (status != -1) begin
                $display("FAIL: unreadable check list");
                $finish;
            end
        end
        $fclose(file);
        if (check_count < 3) begin
            $display("FAIL: check list too short");
            $finish;
        end

        if (!$value$plusargs("vectors=%s", path)) begin
            $display("FAIL: no +vectors file given");
            $finish;
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $display("FAIL: cannot open %0s", path);
            $finish;
        end

        line = 0;
        cycle = 0;

        // one line per cycle, outputs compared before the line's inputs are driven
        forever begin
            @(negedge clk);
            status = $fscanf(file, "%h %h %h %h %h %h %h %h %h %d %h %h %h %h %h %h %h %h %h %h\n",
                             v_rst, v_valid, v_first, v_select, v_data_a, v_data_b, v_band, v_ok,
                             e_valid, e_check, e_first, e_last, e_bin, e_band, e_ok, e_care_a,
                             e_re_a, e_im_a, e_re_b, e_im_b);
            if (status != 20) begin
                if (status != -1 || !$feof(file)) begin
                    $display("FAIL: unreadable vector line %0d", line + 1);
                    $finish;
                end
                report;
            end
            line = line + 1;

            // pairs and idle cycles
            if (e_valid) begin
                bad = out_valid !== 1'b1 || out_first !== e_first || out_last !== e_last
                      || out_bin !== e_bin || out_band !== e_band
                      || out_re_b !== e_re_b || out_im_b !== e_im_b
                      || (e_care_a && (out_re_a !== e_re_a || out_im_a !== e_im_a))
                      || (e_ok != 2'd2 && out_frame_ok !== e_ok[0]);
                mark(e_check, bad);
            end else
                mark(0, out_valid !== 1'b0);

            // error outputs on a clean run
            mark(1, ecc_uncorrectable !== 10'd0 || ecc_corrected !== 10'd0
                    || (frame_dropped !== 1'b0 && frame_dropped !== 1'b1));
            if (frame_dropped === 1'b1)
                dropped = dropped + 1;

            rst = v_rst;
            in_valid = v_valid;
            in_first = v_first;
            in_select = v_select;
            in_data_a = v_data_a;
            in_data_b = v_data_b;
            in_band = v_band;
            in_frame_ok = v_ok;
            cycle = cycle + 1;
        end
    end

    task report;
        begin
            passed = 0;
            failed = 0;
            if (dropped == dropped_expected) begin
                passed = passed + 1;
                $display("pass frame_dropped: %0d pulses", dropped);
            end else begin
                failed = failed + 1;
                $display("FAIL frame_dropped: %0d pulses, expected %0d", dropped, dropped_expected);
            end
            for (id = 0; id < check_count; id = id + 1) begin
                if (compared[id] == 0) begin
                    failed = failed + 1;
                    $display("FAIL %0s: nothing compared", check_name[id]);
                end else if (wrong[id] != 0) begin
                    failed = failed + 1;
                    $display("FAIL %0s: %0d of %0d cycles wrong, first at cycle %0d",
                             check_name[id], wrong[id], compared[id], first_wrong[id]);
                end else begin
                    passed = passed + 1;
                    $display("pass %0s: %0d cycles", check_name[id], compared[id]);
                end
            end
            $display("%0d vector lines, %0d delay-line sweeps", line, delay_sweeps);
            $display("%0d passed, %0d failed", passed, failed);
            if (failed == 0)
                $display("PASS");
            $finish;
        end
    endtask

    initial begin
        #40_000_000;
        $display("FAIL: timeout");
        $finish;
    end

endmodule

`default_nettype wire
