`default_nettype none

module frame_sched #(
    parameter READ_LATENCY = 4
) (
    input  wire        clk,
    input  wire        rst,
    input  wire [2:0]  rst_p,
    input  wire        restart,
    input  wire [3:0]  word_wr_a,
    input  wire        word_first_a,
    input  wire [3:0]  word_wr_b,
    input  wire        word_first_b,
    output wire [43:0] ring_ptr,
    output reg         rd_req,
    output reg  [1:0]  rd_band,
    output reg  [10:0] rd_word,
    output reg         out_valid,
    output reg         out_first,
    output reg  [1:0]  out_band,
    output reg         out_frame_ok,
    output wire        out_select,
    output wire [3:0]  overrun,
    output wire        lockstep_error,
    output reg  [3:0]  frame_done
);

    wire [11:0] refill_words;

    decim_refill refill (.words(refill_words));

    localparam [43:0] RING_WORDS = {11'd1024, 11'd1024, 11'd1536, 11'd1536};
    localparam [39:0] SLACK_WORDS = {10'd0, 10'd0, 10'd512, 10'd512};
    localparam [10:0] FRAME_WORDS = 11'd1024;
    localparam [12:0] LAST_SAMPLE = 13'd8191;
    localparam [11:0] PASS_END = 12'd4095;
    localparam [11:0] CHECK_SAMPLE = 12'd5;

    // inputs
    reg [3:0] word_wr;
    reg       word_first;
    reg       restart_q;
    reg       mismatch;

    always @(posedge clk) begin
        if (rst) begin
            word_wr    <= 4'b0000;
            word_first <= 1'b0;
            restart_q  <= 1'b0;
            mismatch   <= 1'b0;
        end else begin
            word_wr    <= word_wr_a;
            word_first <= word_first_a;
            restart_q  <= restart;
            mismatch   <= word_wr_a != word_wr_b || word_first_a != word_first_b;
        end
    end

    // burst state
    wire        busy;
    wire [1:0]  burst_band;
    wire [12:0] count;
    wire [10:0] read_ptr;
    wire [10:0] burst_start;
    wire        burst_ok;
    wire        lower_used;
    wire [4:0]  sticky;

    wire [3:0]  pending;
    wire [43:0] start_word;
    wire [39:0] since;

    reg  [1:0]  pick;
    reg         take;

    always @* begin
        take = 1'b0;
        pick = 2'd0;
        if (!busy) begin
            if (pending[0]) begin
                take = 1'b1;
            end else if (!lower_used) begin
                take = 1'b1;
                if (pending[2])
                    pick = 2'd2;
                else if (pending[1])
                    pick = 2'd1;
                else if (pending[3])
                    pick = 2'd3;
                else
                    take = 1'b0;
            end
        end
    end

    // per band: ring pointer, refill, frame cadence, pending frame
    wire [3:0] complete;
    wire [3:0] finished;

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : band
            localparam [10:0] RING = RING_WORDS[b*11 +: 11];
            wire [2:0] fill_words = refill_words[b*3 +: 3];

            wire [10:0] ptr_q, start_q;
            wire [2:0]  fill_q;
            wire [8:0]  phase_q;
            wire [9:0]  since_q;
            wire        run_q, half_q, pending_q, last_q;
            reg  [10:0] ptr_d, start_d;
            reg  [2:0]  fill_d;
            reg  [8:0]  phase_d;
            reg  [9:0]  since_d;
            reg         run_d, half_d, pending_d, last_d;

            // last_q is phase_q == 511, kept as a state bit to take the compare off the frame-done path
            tmr_reg #(.WIDTH(48)) state (
                .clk(clk), .rst_p(rst_p), .en(1'b1),
                .d({ptr_d, start_d, fill_d, phase_d, since_d, run_d, half_d, pending_d, last_d}),
                .q({ptr_q, start_q, fill_q, phase_q, since_q, run_q, half_q, pending_q, last_q}));

            wire        wr = word_wr[b];
            wire [10:0] ptr_next = ptr_q == RING - 11'd1 ? 11'd0 : ptr_q + 11'd1;
            wire        counting = wr && !word_first && run_q && fill_q == 3'd0;
            wire        done = counting && last_q && half_q;

            // newest 1024 words, worked out from the pointer before this write to keep one adder deep
            wire [10:0] frame_start = ptr_q >= FRAME_WORDS - 11'd1 ? ptr_q - (FRAME_WORDS - 11'd1)
                                                                  : ptr_q + (RING - FRAME_WORDS + 11'd1);

            always @* begin
                ptr_d     = wr ? ptr_next : ptr_q;
                start_d   = start_q;
                fill_d    = fill_q;
                phase_d   = phase_q;
                since_d   = wr && since_q != 10'd1023 ? since_q + 10'd1 : since_q;
                run_d     = run_q;
                half_d    = half_q;
                last_d    = last_q;
                pending_d = pending_q && !(take && pick == b);

                // the first word of an average restarts refill and cadence
                if (wr && word_first) begin
                    run_d   = 1'b1;
                    half_d  = 1'b0;
                    fill_d  = fill_words == 3'd0 ? 3'd0 : fill_words - 3'd1;
                    phase_d = fill_words == 3'd0 ? 9'd1 : 9'd0;
                    last_d  = 1'b0;
                end else if (wr && run_q && fill_q != 3'd0) begin
                    fill_d = fill_q - 3'd1;
                end else if (counting) begin
                    phase_d = phase_q + 9'd1;
                    last_d  = phase_q == 9'd510;
                    if (last_q)
                        half_d = 1'b1;
                end

                if (done) begin
                    pending_d = 1'b1;
                    since_d   = 10'd0;
                    start_d   = frame_start;
                end

                if (restart_q) begin
                    run_d     = 1'b0;
                    pending_d = 1'b0;
                end
            end

            assign complete[b] = done && pending_q && !(take && pick == b) && !restart_q;
            // a frame done in a restart cycle is dropped, and its band's next frame replaces the flag
            assign finished[b] = done;
            assign pending[b] = pending_q;
            assign start_word[b*11 +: 11] = start_q;
            assign since[b*10 +: 10] = since_q;
            assign ring_ptr[b*11 +: 11] = ptr_q;
        end
    endgenerate

    // burst: two passes of 4096 samples over the same words, receiver A then receiver B,
    // one word read every fourth cycle
    wire [1:0]  band_sel = take ? pick : burst_band;
    wire [10:0] ring_last = RING_WORDS[burst_band*11 +: 11] - 11'd1;
    wire [9:0]  since_sel = since[burst_band*10 +: 10];
    wire [9:0]  slack_sel = SLACK_WORDS[burst_band*10 +: 10];

    reg         busy_d;
    reg [12:0]  count_d;
    reg [10:0]  read_ptr_d;
    reg [10:0]  burst_start_d;
    reg         burst_ok_d;
    reg         lower_used_d;
    reg [4:0]   sticky_d;

    always @* begin
        busy_d       = busy;
        count_d      = count;
        read_ptr_d   = read_ptr;
        burst_start_d = burst_start;
        burst_ok_d   = burst_ok;
        lower_used_d = lower_used;
        sticky_d     = sticky | {mismatch, complete};
        if (take) begin
            busy_d       = 1'b1;
            count_d      = 13'd0;
            read_ptr_d   = start_word[pick*11 +: 11];
            burst_start_d = start_word[pick*11 +: 11];
            burst_ok_d   = 1'b1;
            lower_used_d = pick != 2'd0;
        end else if (busy) begin
            count_d = count + 13'd1;
            if (count[11:0] == PASS_END)
                read_ptr_d = burst_start;
            else if (count[1:0] == 2'd3)
                read_ptr_d = read_ptr == ring_last ? 11'd0 : read_ptr + 11'd1;
            // first word of the pass read by now; a later overwrite cannot overtake the reads
            if (count[11:0] == CHECK_SAMPLE)
                burst_ok_d = since_sel <= slack_sel;
            if (count == LAST_SAMPLE)
                busy_d = 1'b0;
        end
        if (restart_q)
            sticky_d = 5'd0;
    end

    tmr_reg #(.WIDTH(45)) burst_state (
        .clk(clk), .rst_p(rst_p), .en(1'b1),
        .d({busy_d, band_sel, count_d, read_ptr_d, burst_start_d, burst_ok_d, lower_used_d, sticky_d}),
        .q({busy, burst_band, count, read_ptr, burst_start, burst_ok, lower_used, sticky}));

    assign overrun = sticky[3:0];
    assign lockstep_error = sticky[4];

    // read requests, then valid, first and band delayed to meet the ring data
    localparam LINE = READ_LATENCY + 3;

    reg [LINE-1:0]   valid_line;
    reg [LINE-1:0]   first_line;
    reg [2*LINE-1:0] band_line;
    wire [LINE:0]    select_line;

    // the receiver select sequences the datapath, so its line to the ring data is protected
    tmr_reg #(.WIDTH(LINE + 1)) select_state (
        .clk(clk), .rst_p(rst_p), .en(1'b1),
        .d({select_line[LINE-1:0], count[12]}), .q(select_line));

    assign out_select = select_line[LINE];

    always @(posedge clk) begin
        if (rst) begin
            rd_req     <= 1'b0;
            valid_line <= {LINE{1'b0}};
            out_valid  <= 1'b0;
            frame_done <= 4'b0000;
        end else begin
            rd_req     <= busy && count[1:0] == 2'd0;
            valid_line <= {valid_line[LINE-2:0], busy};
            out_valid  <= valid_line[LINE-1];
            frame_done <= finished;
        end
        rd_band      <= burst_band;
        rd_word      <= read_ptr;
        first_line   <= {first_line[LINE-2:0], busy && count[11:0] == 12'd0};
        band_line    <= {band_line[2*LINE-3:0], burst_band};
        out_first    <= first_line[LINE-1];
        out_band     <= band_line[2*LINE-1:2*LINE-2];
        if (first_line[LINE-1])
            out_frame_ok <= burst_ok;
    end

endmodule

`default_nettype wire
