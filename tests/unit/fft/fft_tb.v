`default_nettype none
`timescale 1ns / 1ps

module fft_tb;

    localparam MAX_FRAMES = 16;
    localparam N = 4096;

    reg clk = 1'b0;
    always #4 clk = !clk;

    reg        rst = 1'b1;
    reg        in_valid = 1'b0;
    reg        in_first = 1'b0;
    reg [15:0] in_data = 16'd0;
    reg [1:0]  in_band = 2'd0;
    reg        in_frame_ok = 1'b0;

    wire        out_valid, out_first, out_last, out_frame_ok, busy;
    wire [23:0] out_re, out_im;
    wire [11:0] out_bin;
    wire [1:0]  out_band;
    wire        out_receiver;
    wire [8:0]  ecc_corrected, ecc_uncorrectable;

    fft dut (
        .clk(clk), .rst(rst), .rst_p({3{rst}}),
        .in_valid(in_valid), .in_first(in_first), .in_data(in_data),
        .in_band(in_band), .in_receiver(in_band[0]), .in_frame_ok(in_frame_ok),
        .out_valid(out_valid), .out_first(out_first), .out_last(out_last),
        .out_re(out_re), .out_im(out_im), .out_bin(out_bin), .out_band(out_band),
        .out_receiver(out_receiver), .out_frame_ok(out_frame_ok), .busy(busy),
        .ecc_corrected(ecc_corrected), .ecc_uncorrectable(ecc_uncorrectable)
    );

    // vectors written by the model
    reg [15:0] samples [0:MAX_FRAMES*N-1];
    reg [47:0] expected [0:MAX_FRAMES*N-1];
    reg [63:0] schedule [0:MAX_FRAMES-1];
    reg [63:0] emitted [0:MAX_FRAMES-1];
    reg [8*512-1:0] directory;
    integer frames;
    integer outputs;
    integer latency;

    // schedule word: gap, samples driven, missing sample, band, reset before sample, frame_ok in
    // emitted word: band, may be cut by a reset, frame_ok, compare data
    function [19:0] gap_of(input [63:0] w); gap_of = w[63:44]; endfunction
    function [12:0] length_of(input [63:0] w); length_of = w[43:31]; endfunction
    function [12:0] drop_of(input [63:0] w); drop_of = w[30:18]; endfunction
    function [1:0] band_of(input [63:0] w); band_of = w[17:16]; endfunction
    function [12:0] reset_of(input [63:0] w); reset_of = w[15:3]; endfunction
    function ok_in_of(input [63:0] w); ok_in_of = w[2]; endfunction
    function cut_of(input [63:0] w); cut_of = w[3]; endfunction
    function ok_out_of(input [63:0] w); ok_out_of = w[1]; endfunction
    function compare_of(input [63:0] w); compare_of = w[0]; endfunction

    integer errors = 0;
    integer cycle = 0;
    integer first_in_cycle = -1;
    integer first_out_cycle = -1;
    integer frame_out = -1;
    integer position = 0;
    integer frames_done = 0;
    integer b;
    reg [11:0] expected_bin;
    reg [63:0] word;
    reg [63:0] info;

    always @(posedge clk)
        cycle <= cycle + 1;

    always @(posedge clk)
        if (in_valid && in_first && first_in_cycle < 0)
            first_in_cycle <= cycle;

    // output checker
    always @(posedge clk) begin
        if (rst && position > 0 && position < N && cut_of(info)) begin
            position = N;
            frames_done = frames_done + 1;
        end
        if (!rst && !out_valid && position > 0 && position < N) begin
            if (errors < 20)
                $display("FAIL frame %0d stops at position %0d", frame_out, position);
            errors = errors + 1;
            position = N;
        end
        if (!rst && out_valid) begin
            if (out_first) begin
                if (position > 0 && position < N && !cut_of(info)) begin
                    if (errors < 20)
                        $display("FAIL frame %0d cut at position %0d", frame_out, position);
                    errors = errors + 1;
                end
                frame_out = frame_out + 1;
                position = 0;
                if (first_out_cycle < 0)
                    first_out_cycle = cycle;
                if (verbose)
                    $display("frame %0d out at cycle %0d", frame_out, cycle);
            end
            if (frame_out < 0 || frame_out >= outputs) begin
                if (errors < 20)
                    $display("FAIL unexpected output at cycle %0d", cycle);
                errors = errors + 1;
            end else begin
                info = emitted[frame_out];
                for (b = 0; b < 12; b = b + 1)
                    expected_bin[b] = position[11 - b];
                if (out_bin !== expected_bin || out_first !== (position == 0)
                    || out_last !== (position == N - 1) || out_band !== band_of(info)
                    || out_receiver !== out_band[0]
                    || out_frame_ok !== ok_out_of(info)) begin
                    if (errors < 20)
                        $display("FAIL frame %0d position %0d: bin %0d first %b last %b band %0d ok %b",
                                 frame_out, position, out_bin, out_first, out_last, out_band, out_frame_ok);
                    errors = errors + 1;
                end
                if (compare_of(info) && {out_re, out_im} !== expected[frame_out * N + position]) begin
                    if (errors < 20)
                        $display("FAIL frame %0d position %0d bin %0d: got %h %h, expected %h",
                                 frame_out, position, out_bin, out_re, out_im,
                                 expected[frame_out * N + position]);
                    errors = errors + 1;
                end
                if (position == N - 1)
                    frames_done = frames_done + 1;
                position = position + 1;
            end
        end
    end

    integer f, i, idle;
    reg verbose;

    // upsets in the stage 1 delay RAM while it holds live data
    integer upset_frame = -1;
    integer upset_bits = 0;
    integer corrected = 0;
    integer uncorrectable = 0;
    integer k;

    always @(posedge clk) begin
        if (ecc_corrected[1])
            corrected = corrected + 1;
        if (ecc_uncorrectable[1])
            uncorrectable = uncorrectable + 1;
    end

    initial begin
        if (!$value$plusargs("vectors=%s", directory) || !$value$plusargs("frames=%d", frames)
            || !$value$plusargs("outputs=%d", outputs) || !$value$plusargs("latency=%d", latency)) begin
            $display("FAIL missing +vectors, +frames, +outputs or +latency");
            $finish;
        end
        verbose = $test$plusargs("verbose");
        if ($value$plusargs("upset_frame=%d", upset_frame))
            if (!$value$plusargs("upset_bits=%d", upset_bits))
                upset_bits = 1;
        $readmemh({directory, "/samples.hex"}, samples);
        $readmemh({directory, "/expected.hex"}, expected);
        $readmemh({directory, "/schedule.hex"}, schedule);
        $readmemh({directory, "/emitted.hex"}, emitted);

        repeat (8) @(posedge clk);
        rst <= 1'b0;
        repeat (4) @(posedge clk);

        for (f = 0; f < frames; f = f + 1) begin
            word = schedule[f];
            for (i = 0; i < gap_of(word); i = i + 1) begin
                in_valid <= 1'b0;
                in_first <= 1'b0;
                in_data <= 16'hdead;
                @(posedge clk);
            end
            if (verbose)
                $display("frame %0d in at cycle %0d", f, cycle);
            for (i = 0; i < length_of(word); i = i + 1) begin
                if (i == reset_of(word)) begin
                    // reset in mid-frame, the next frame starts in the first cycle after it
                    in_valid <= 1'b0;
                    in_first <= 1'b0;
                    rst <= 1'b1;
                    repeat (8) @(posedge clk);
                    rst <= 1'b0;
                    i = length_of(word);
                end else begin
                if (f == upset_frame && i == 3000) begin
                    if (upset_bits == 1)
                        for (k = 0; k < 2048; k = k + 1)
                            dut.bf1_1.ram.line.mem[k] = dut.bf1_1.ram.line.mem[k] ^ (27'd1 << (k % 27));
                    else
                        dut.bf1_1.ram.line.mem[100] = dut.bf1_1.ram.line.mem[100] ^ 27'h3;
                end
                in_valid <= (i != drop_of(word));
                in_first <= (i == 0);
                in_data <= samples[f * N + i];
                in_band <= band_of(word);
                in_frame_ok <= ok_in_of(word);
                @(posedge clk);
                end
            end
        end
        in_valid <= 1'b0;
        in_first <= 1'b0;

        idle = 0;
        while (frames_done < outputs && idle < 3 * N) begin
            @(posedge clk);
            idle = idle + 1;
        end
        repeat (16) @(posedge clk);

        if (frames_done != outputs) begin
            $display("FAIL %0d of %0d frames seen, last at position %0d", frames_done, outputs, position);
            errors = errors + 1;
        end
        if (first_out_cycle - first_in_cycle != latency) begin
            $display("FAIL latency %0d, expected %0d", first_out_cycle - first_in_cycle, latency);
            errors = errors + 1;
        end
        // the few words already read ahead when the bits flip are rewritten unread
        if (upset_bits == 1 && (corrected < 2040 || uncorrectable != 0)) begin
            $display("FAIL %0d corrected and %0d uncorrectable reads after single upsets", corrected, uncorrectable);
            errors = errors + 1;
        end
        if (upset_bits == 2 && uncorrectable == 0) begin
            $display("FAIL no uncorrectable read after a double upset");
            errors = errors + 1;
        end
        if (errors == 0)
            $display("PASS %0d frames in, %0d out, latency %0d", frames, outputs, latency);
        else
            $display("FAIL %0d mismatches", errors);
        $finish;
    end

endmodule

`default_nettype wire
