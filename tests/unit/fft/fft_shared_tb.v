`default_nettype none
`timescale 1ns / 1ps

module fft_shared_tb;

    localparam MAX_CYCLES = 400000;
    localparam MAX_PAIRS = 24;
    localparam N = 4096;

    reg clk = 1'b0;
    always #4 clk = !clk;

    reg        rst = 1'b1;
    reg        in_valid = 1'b0;
    reg        in_first = 1'b0;
    reg        in_select = 1'b0;
    reg [15:0] in_data_a = 16'd0;
    reg [15:0] in_data_b = 16'd0;
    reg [1:0]  in_band = 2'd0;
    reg        in_frame_ok = 1'b0;

    wire        out_valid, out_first, out_last, out_frame_ok, busy, frame_dropped;
    wire [23:0] out_re_a, out_im_a, out_re_b, out_im_b;
    wire [11:0] out_bin;
    wire [1:0]  out_band;
    wire [9:0]  ecc_corrected, ecc_uncorrectable;
    wire [15:0] delay_sweeps;

    fft_shared dut (
        .clk(clk), .rst(rst), .rst_p({3{rst}}),
        .in_valid(in_valid), .in_first(in_first), .in_select(in_select),
        .in_data_a(in_data_a), .in_data_b(in_data_b), .in_band(in_band), .in_frame_ok(in_frame_ok),
        .out_valid(out_valid), .out_first(out_first), .out_last(out_last),
        .out_re_a(out_re_a), .out_im_a(out_im_a), .out_re_b(out_re_b), .out_im_b(out_im_b),
        .out_bin(out_bin), .out_band(out_band), .out_frame_ok(out_frame_ok),
        .busy(busy), .frame_dropped(frame_dropped),
        .ecc_corrected(ecc_corrected), .ecc_uncorrectable(ecc_uncorrectable),
        .delay_sweeps(delay_sweeps));

    // stimulus word per cycle: rst, valid, first, select, band, frame_ok, data a, data b
    // pair word: first output cycle, band, frame_ok, compare a, may be cut by a reset
    reg [39:0]  stimulus [0:MAX_CYCLES-1];
    reg [63:0]  pairs [0:MAX_PAIRS-1];
    reg [95:0]  expected [0:MAX_PAIRS*N-1];
    reg [8*512-1:0] directory;
    integer cycles, pair_count;

    function [31:0] cycle_of(input [63:0] w); cycle_of = w[63:32]; endfunction
    function [1:0] band_of(input [63:0] w); band_of = w[5:4]; endfunction
    function ok_of(input [63:0] w); ok_of = w[2]; endfunction
    function compare_a_of(input [63:0] w); compare_a_of = w[1]; endfunction
    function cut_of(input [63:0] w); cut_of = w[0]; endfunction

    integer errors = 0;
    integer cycle = 0;

    always @(posedge clk)
        cycle <= cycle + 1;

    integer pair = -1;
    integer position = N;
    integer pairs_done = 0;
    integer pairs_cut = 0;
    integer corrected = 0;
    integer uncorrectable = 0;
    integer dropped = 0;
    integer sweep_cycle = -1;
    integer sweep_gap = 0;
    integer b;
    reg [11:0] expected_bin;
    reg [63:0] info;
    reg [95:0] want;
    reg [15:0] sweeps_before;

    // output checker
    always @(posedge clk) begin
        if (rst && position < N) begin
            if (!cut_of(info)) begin
                if (errors < 20)
                    $display("FAIL pair %0d cut by a reset at position %0d", pair, position);
                errors = errors + 1;
            end
            pairs_cut = pairs_cut + 1;
            position = N;
        end
        if (!rst && !out_valid && position < N) begin
            if (errors < 20)
                $display("FAIL pair %0d stops at position %0d", pair, position);
            errors = errors + 1;
            position = N;
        end
        if (!rst && out_valid) begin
            if (out_first) begin
                if (position < N) begin
                    if (errors < 20)
                        $display("FAIL pair %0d cut at position %0d", pair, position);
                    errors = errors + 1;
                end
                pair = pair + 1;
                position = 0;
                if (pair < pair_count) begin
                    info = pairs[pair];
                    if (cycle != cycle_of(info)) begin
                        if (errors < 20)
                            $display("FAIL pair %0d leaves at cycle %0d, expected %0d", pair, cycle, cycle_of(info));
                        errors = errors + 1;
                    end
                end
            end
            if (pair < 0 || pair >= pair_count || position >= N) begin
                if (errors < 20)
                    $display("FAIL unexpected output at cycle %0d", cycle);
                errors = errors + 1;
            end else begin
                for (b = 0; b < 12; b = b + 1)
                    expected_bin[b] = position[11 - b];
                want = expected[pair * N + position];
                if (out_bin !== expected_bin || out_first !== (position == 0) || out_last !== (position == N - 1)
                    || out_band !== band_of(info) || (position == N - 1 && out_frame_ok !== ok_of(info))) begin
                    if (errors < 20)
                        $display("FAIL pair %0d position %0d: bin %0d first %b last %b band %0d ok %b",
                                 pair, position, out_bin, out_first, out_last, out_band, out_frame_ok);
                    errors = errors + 1;
                end
                if ({out_re_b, out_im_b} !== want[47:0]
                    || (compare_a_of(info) && position != skip_a && {out_re_a, out_im_a} !== want[95:48])) begin
                    if (errors < 20)
                        $display("FAIL pair %0d position %0d bin %0d: a %h %h b %h %h, expected %h",
                                 pair, position, out_bin, out_re_a, out_im_a, out_re_b, out_im_b, want);
                    errors = errors + 1;
                end
                if (position == N - 1)
                    pairs_done = pairs_done + 1;
                position = position + 1;
            end
        end
    end

    // error counts and the longest time between two completed sweeps of the delay line
    always @(posedge clk) begin
        if (ecc_corrected[9])
            corrected = corrected + 1;
        if (ecc_uncorrectable[9])
            uncorrectable = uncorrectable + 1;
        if (frame_dropped)
            dropped = dropped + 1;
        if (!rst && delay_sweeps != sweeps_before) begin
            if (sweep_cycle >= 0 && cycle - sweep_cycle > sweep_gap)
                sweep_gap = cycle - sweep_cycle;
            sweep_cycle = cycle;
        end
        sweeps_before <= delay_sweeps;
    end

    integer skip_a = -1;
    integer upset_cycle = -1;
    integer upset_addr = 0;
    integer upset_bits = 1;
    integer want_corrected = 0;
    integer want_uncorrectable = 0;
    integer want_dropped = 0;
    reg [39:0] s;
    integer i;

    initial begin
        if (!$value$plusargs("vectors=%s", directory) || !$value$plusargs("cycles=%d", cycles)
            || !$value$plusargs("pairs=%d", pair_count)) begin
            $display("FAIL missing +vectors, +cycles or +pairs");
            $finish;
        end
        if ($value$plusargs("upset_cycle=%d", upset_cycle)) ;
        if ($value$plusargs("upset_addr=%d", upset_addr)) ;
        if ($value$plusargs("skip_a_position=%d", skip_a)) ;
        if ($value$plusargs("upset_bits=%d", upset_bits)) ;
        if ($value$plusargs("corrected=%d", want_corrected)) ;
        if ($value$plusargs("uncorrectable=%d", want_uncorrectable)) ;
        if ($value$plusargs("dropped=%d", want_dropped)) ;
        $readmemh({directory, "/stimulus.hex"}, stimulus);
        $readmemh({directory, "/pairs.hex"}, pairs);
        $readmemh({directory, "/expected.hex"}, expected);

        // line i is sampled by the rising edge at which cycle reads i
        for (i = 0; i < cycles; i = i + 1) begin
            s = stimulus[i];
            rst <= s[39];
            in_valid <= s[38];
            in_first <= s[37];
            in_select <= s[36];
            in_band <= s[35:34];
            in_frame_ok <= s[33];
            in_data_a <= s[31:16];
            in_data_b <= s[15:0];
            @(posedge clk);
            @(negedge clk);
            if (i == upset_cycle) begin
                dut.delay_line.mem[upset_addr] = dut.delay_line.mem[upset_addr] ^ 56'd1;
                if (upset_bits == 2)
                    dut.delay_line.mem[upset_addr] = dut.delay_line.mem[upset_addr] ^ 56'h80;
            end
        end

        if (pairs_done + pairs_cut != pair_count || pair + 1 != pair_count) begin
            $display("FAIL %0d pairs complete and %0d cut, expected %0d", pairs_done, pairs_cut, pair_count);
            errors = errors + 1;
        end
        if (corrected < want_corrected || uncorrectable < want_uncorrectable
            || (want_uncorrectable == 0 && uncorrectable != 0) || (want_corrected == 0 && corrected != 0)) begin
            $display("FAIL %0d corrected and %0d uncorrectable reads in the delay line", corrected, uncorrectable);
            errors = errors + 1;
        end
        if (dropped != want_dropped) begin
            $display("FAIL %0d frames dropped, expected %0d", dropped, want_dropped);
            errors = errors + 1;
        end
        $display("sweeps %0d, longest gap between sweeps %0d cycles", delay_sweeps, sweep_gap);
        if (errors == 0)
            $display("PASS %0d pairs, %0d cut", pairs_done, pairs_cut);
        else
            $display("FAIL %0d mismatches", errors);
        $finish;
    end

endmodule

`default_nettype wire
