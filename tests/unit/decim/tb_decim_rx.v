`timescale 1ns/1ps
`default_nettype none

module tb_decim_rx;

    localparam MAX_SAMPLES = 2000000;
    localparam MAX_WORDS = 400000;

    reg clk = 1'b0;
    always #4 clk = ~clk;

    reg         rst = 1'b1;
    reg         restart = 1'b0;
    reg         in_valid = 1'b0;
    reg  [31:0] residual = 32'd0;
    reg  [15:0] gain = 16'd0;
    reg  [43:0] ring_ptr = 44'd0;
    reg         rd_req = 1'b0;
    reg  [1:0]  rd_band = 2'd0;
    reg  [10:0] rd_word = 11'd0;

    wire [3:0]  word_wr;
    wire        word_first;
    wire [15:0] frame_data;
    wire        unwrap_saturated;
    wire [3:0]  band_saturated;
    wire        ecc_corrected, ecc_uncorrectable;
    wire [47:0] ecc_cnt_corrected, ecc_cnt_uncorrectable, ecc_scrub_sweeps;

    decim_rx dut (
        .clk(clk), .rst(rst), .restart(restart), .in_valid(in_valid), .residual(residual),
        .gain(gain), .ring_ptr(ring_ptr), .rd_req(rd_req), .rd_band(rd_band), .rd_word(rd_word),
        .word_wr(word_wr), .word_first(word_first), .frame_data(frame_data),
        .unwrap_saturated(unwrap_saturated), .band_saturated(band_saturated),
        .ecc_corrected(ecc_corrected), .ecc_uncorrectable(ecc_uncorrectable),
        .ecc_cnt_corrected(ecc_cnt_corrected), .ecc_cnt_uncorrectable(ecc_cnt_uncorrectable),
        .ecc_scrub_sweeps(ecc_scrub_sweeps));

    // vectors
    reg [31:0] samples [0:MAX_SAMPLES-1];
    reg [0:0]  restarts [0:MAX_SAMPLES-1];
    reg [63:0] expected [0:MAX_WORDS-1];
    reg [0:0]  word_saturated [0:MAX_WORDS-1];
    reg [31:0] layout [0:63];
    reg [31:0] flags [0:15];
    integer sample_count;
    integer errors = 0;
    reg [1023:0] dir;

    // ring pointers as the scheduler keeps them
    localparam [43:0] RING_WORDS = {11'd1024, 11'd1024, 11'd1536, 11'd1536};
    integer b;
    always @(posedge clk) begin
        for (b = 0; b < 4; b = b + 1)
            if (word_wr[b])
                ring_ptr[b*11 +: 11] <= (ring_ptr[b*11 +: 11] + 11'd1 == RING_WORDS[b*11 +: 11])
                                        ? 11'd0 : ring_ptr[b*11 +: 11] + 11'd1;
    end

    // compare every ring write with the model, segment by segment
    integer average = 0;
    integer segment [0:3];
    integer index [0:3];
    integer last_address [0:3];
    integer start, count, address;
    always @(posedge clk) begin
        if (!rst && dut.ring_valid) begin
            b = dut.ring_band;
            if (dut.ring_first) begin
                segment[b] = average;
                index[b] = 0;
            end
            if (segment[b] < 0) begin
                $display("FAIL band %0d word before the first word of an average", b);
                errors = errors + 1;
            end else begin
                start = layout[(segment[b] * 4 + b) * 2];
                count = layout[(segment[b] * 4 + b) * 2 + 1];
                if (index[b] >= count) begin
                    $display("FAIL band %0d segment %0d: word %0d beyond the model's %0d",
                             b, segment[b], index[b], count);
                    errors = errors + 1;
                end else begin
                    if (dut.ring_word !== expected[start + index[b]]) begin
                        if (errors < 20)
                            $display("FAIL band %0d segment %0d word %0d: rtl %h model %h", b, segment[b],
                                     index[b], dut.ring_word, expected[start + index[b]]);
                        errors = errors + 1;
                    end
                    if (band_saturated[b] !== word_saturated[start + index[b]][0]) begin
                        if (errors < 20)
                            $display("FAIL band %0d segment %0d word %0d: saturation flag %b, model %b", b,
                                     segment[b], index[b], band_saturated[b], word_saturated[start + index[b]]);
                        errors = errors + 1;
                    end
                end
                // no lower band has a sample of the new average by band 0's first word
                if (b == 0 && dut.ring_first && band_saturated[3:1] !== 3'b000) begin
                    $display("FAIL segment %0d: band saturation flags %b at band 0's first word", segment[b],
                             band_saturated);
                    errors = errors + 1;
                end
                index[b] = index[b] + 1;
            end
        end
    end

    // read back the newest words of every band through the ring
    integer k, lane, word, band;
    reg [63:0] want;
    task read_back;
        input integer read_band;
        input integer words;
        integer base_index, first_word;
        begin
            start = layout[(segment[read_band] * 4 + read_band) * 2];
            base_index = index[read_band] - words;
            first_word = ring_ptr[read_band*11 +: 11] - words;
            if (first_word < 0)
                first_word = first_word + RING_WORDS[read_band*11 +: 11];
            for (k = 0; k < words; k = k + 1) begin
                @(negedge clk);
                rd_req  = 1'b1;
                rd_band = read_band[1:0];
                word = first_word + k;
                if (word >= RING_WORDS[read_band*11 +: 11])
                    word = word - RING_WORDS[read_band*11 +: 11];
                rd_word = word[10:0];
                @(negedge clk);
                rd_req = 1'b0;
                repeat (6) @(negedge clk);
                want = expected[start + base_index + k];
                for (lane = 0; lane < 4; lane = lane + 1) begin
                    if (frame_data !== want[lane*16 +: 16]) begin
                        $display("FAIL read band %0d word %0d lane %0d: %h, want %h", read_band, k,
                                 lane, frame_data, want[lane*16 +: 16]);
                        errors = errors + 1;
                    end
                    @(negedge clk);
                end
                repeat (4) @(negedge clk);
            end
        end
    endtask

    // history RAM: events at the ports and scrub sweeps
    integer cycle = 0;
    integer corrected_events = 0;
    integer uncorrectable_events = 0;
    integer sweep_count = 0;
    integer sweep_last = -1;
    integer sweep_longest = 0;
    integer sweep_limit = 1536;
    reg [15:0] sweeps_seen = 16'd0;

    always @(posedge clk) begin
        cycle = cycle + 1;
        if (!rst) begin
            if (ecc_corrected)
                corrected_events = corrected_events + 1;
            if (ecc_uncorrectable)
                uncorrectable_events = uncorrectable_events + 1;
            if (dut.fir.history.scrub_sweeps != sweeps_seen) begin
                sweeps_seen = dut.fir.history.scrub_sweeps;
                if (sweep_last >= 0 && cycle - sweep_last > sweep_longest)
                    sweep_longest = cycle - sweep_last;
                sweep_last = cycle;
                sweep_count = sweep_count + 1;
            end
        end
    end

    task check_history;
        begin
            $display("history corrected %0d uncorrectable %0d, port events %0d %0d, sweeps %0d, longest %0d cycles",
                     dut.fir.history.cnt_corrected, dut.fir.history.cnt_uncorrectable, corrected_events,
                     uncorrectable_events, sweep_count, sweep_longest);
            if ($test$plusargs("history_upset")) begin
                if (dut.fir.history.cnt_corrected == 16'd0 || dut.fir.history.cnt_uncorrectable != 16'd0) begin
                    $display("FAIL history upset not corrected");
                    errors = errors + 1;
                end
            end else if (dut.fir.history.cnt_corrected != 16'd0 || dut.fir.history.cnt_uncorrectable != 16'd0) begin
                $display("FAIL history ecc counters without an upset");
                errors = errors + 1;
            end
            if (corrected_events != dut.fir.history.cnt_corrected || uncorrectable_events != 0) begin
                $display("FAIL ecc events at the ports differ from the history counters");
                errors = errors + 1;
            end
            if (sweep_count < 3 || sweep_longest > sweep_limit) begin
                $display("FAIL history scrub: %0d sweeps, longest %0d cycles, limit %0d", sweep_count,
                         sweep_longest, sweep_limit);
                errors = errors + 1;
            end
        end
    endtask

    integer n, minimum, gap, spacing;
    initial begin
        if ($value$plusargs("sweep_limit=%d", sweep_limit)) ;
        if (!$value$plusargs("vectors=%s", dir)) begin
            $display("FAIL no +vectors directory");
            $finish;
        end
        $readmemh({dir[1023:0], "/residual.hex"}, samples);
        $readmemb({dir[1023:0], "/restart.bin"}, restarts);
        $readmemh({dir[1023:0], "/expected.hex"}, expected);
        $readmemb({dir[1023:0], "/saturated.bin"}, word_saturated);
        $readmemh({dir[1023:0], "/layout.hex"}, layout);
        $readmemh({dir[1023:0], "/flags.hex"}, flags);
        sample_count = flags[0];
        gain = flags[1][15:0];
        gap = flags[2];
        spacing = flags[5];
        ring_ptr = {flags[15][10:0], flags[14][10:0], flags[13][10:0], flags[12][10:0]};
        for (b = 0; b < 4; b = b + 1) begin
            segment[b] = -1;
            index[b] = 0;
        end

        repeat (10) @(negedge clk);
        rst = 1'b0;
        repeat (5) @(negedge clk);
        for (n = 0; n < sample_count; n = n + 1) begin
            if (n > 0 && restarts[n] == 1'b1 && spacing > 0) begin
                // restart with the sample itself, a few cycles after the previous one
                repeat (spacing - 1) @(negedge clk);
                restart = 1'b1;
                average = average + 1;
            end else if (n > 0) begin
                repeat (15) @(negedge clk);
                if (restarts[n] == 1'b1) begin
                    restart = 1'b1;
                    average = average + 1;
                    @(negedge clk);
                    restart = 1'b0;
                    repeat (gap) @(negedge clk);
                end
            end
            in_valid = 1'b1;
            residual = samples[n];
            @(negedge clk);
            in_valid = 1'b0;
            restart = 1'b0;
            residual = 32'hxxxxxxxx;
        end
        repeat (15) @(negedge clk);
        repeat (400) @(negedge clk);

        for (b = 0; b < 4; b = b + 1) begin
            minimum = flags[8 + b];
            if (segment[b] < 0 || index[b] < minimum) begin
                $display("FAIL band %0d: %0d words in the last average, at least %0d expected",
                         b, index[b], minimum);
                errors = errors + 1;
            end else if (index[b] >= 8) begin
                read_back(b, 8);
            end
        end

        if (unwrap_saturated !== flags[3][0]) begin
            $display("FAIL unwrap saturation flag %b, model %b", unwrap_saturated, flags[3][0]);
            errors = errors + 1;
        end
        if (band_saturated !== flags[4][3:0]) begin
            $display("FAIL band saturation flags %b, model %b", band_saturated, flags[4][3:0]);
            errors = errors + 1;
        end
        if (ecc_cnt_corrected !== 48'd0 || ecc_cnt_uncorrectable !== 48'd0) begin
            $display("FAIL ecc counters %h %h", ecc_cnt_corrected, ecc_cnt_uncorrectable);
            errors = errors + 1;
        end

        check_history;

        for (b = 0; b < 4; b = b + 1)
            $display("band %0d: %0d words in the last average", b, index[b]);
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL %0d mismatches", errors);
        $finish;
    end

endmodule

`default_nettype wire
