`timescale 1ns/1ps
`default_nettype none

module tb_frame_sched;

    localparam MAX_EVENTS = 200000;
    localparam MAX_BURSTS = 8192;

    reg clk = 1'b0;
    always #4 clk = ~clk;

    reg        rst = 1'b1;
    reg  [2:0] rst_p = 3'b111;
    reg        restart = 1'b0;
    reg  [3:0] word_wr_a = 4'd0;
    reg        word_first_a = 1'b0;
    reg  [3:0] word_wr_b = 4'd0;
    reg        word_first_b = 1'b0;

    wire [43:0] ring_ptr;
    wire        rd_req;
    wire [1:0]  rd_band;
    wire [10:0] rd_word;
    wire        out_valid, out_first, out_frame_ok, out_select;
    wire [1:0]  out_band;
    wire [3:0]  overrun;
    wire        lockstep_error;

    frame_sched dut (
        .clk(clk), .rst(rst), .rst_p(rst_p), .restart(restart),
        .word_wr_a(word_wr_a), .word_first_a(word_first_a),
        .word_wr_b(word_wr_b), .word_first_b(word_first_b),
        .ring_ptr(ring_ptr), .rd_req(rd_req), .rd_band(rd_band), .rd_word(rd_word),
        .out_valid(out_valid), .out_first(out_first), .out_band(out_band),
        .out_frame_ok(out_frame_ok), .out_select(out_select), .overrun(overrun),
        .lockstep_error(lockstep_error));

    reg [63:0] events [0:MAX_EVENTS-1];
    reg [63:0] bursts [0:MAX_BURSTS-1];
    reg [63:0] flags [0:7];
    reg [1023:0] dir;

    localparam [43:0] RING_WORDS = {11'd1024, 11'd1024, 11'd1536, 11'd1536};

    integer event_count, burst_count, last_cycle;
    integer cycle, next_event, seen, errors, run_length, reads, expect_word, gap, last_end;
    reg [63:0] e, want;
    reg        in_burst;
    integer last_req, start_in, start_out, first_word, run_start;
    integer starts [0:7];

    initial begin
        errors = 0;
        if (!$value$plusargs("vectors=%s", dir)) begin
            $display("FAIL no +vectors directory");
            $finish;
        end
        $readmemh({dir[1023:0], "/events.hex"}, events);
        $readmemh({dir[1023:0], "/bursts.hex"}, bursts);
        $readmemh({dir[1023:0], "/flags.hex"}, flags);
        event_count = flags[0];
        burst_count = flags[1];
        last_cycle = flags[2];

        repeat (4) @(negedge clk);
        rst = 1'b0;
        rst_p = 3'b000;
        next_event = 0;
        seen = 0;
        in_burst = 1'b0;
        run_length = 0;
        reads = 0;
        expect_word = 0;
        gap = 0;
        last_end = -100;
        last_req = -100;
        start_in = 0;
        start_out = 0;
        for (cycle = 0; cycle <= last_cycle; cycle = cycle + 1) begin
            // inputs for this cycle
            restart = 1'b0;
            word_wr_a = 4'd0;
            word_first_a = 1'b0;
            word_wr_b = 4'd0;
            word_first_b = 1'b0;
            while (next_event < event_count && events[next_event][63:32] == cycle) begin
                e = events[next_event];
                if (e[7:4] == 4'd4)
                    restart = 1'b1;
                else if (e[7:4] == 4'd5)
                    word_wr_b = 4'b0001;
                else begin
                    word_wr_a = 4'b0001 << e[5:4];
                    word_first_a = e[0];
                    word_wr_b = word_wr_a;
                    word_first_b = word_first_a;
                end
                next_event = next_event + 1;
            end

            // outputs during this cycle
            // two passes of 1024 reads over the same words
            if (rd_req) begin
                if (cycle - last_req != 4) begin
                    if (reads != 0 && reads != 2048) begin
                        $display("FAIL cycle %0d: %0d reads in the previous burst", cycle, reads);
                        errors = errors + 1;
                    end
                    expect_word = rd_word;
                    run_start = rd_word;
                    starts[start_in % 8] = rd_word;
                    start_in = start_in + 1;
                    reads = 0;
                end else if (reads == 1024) begin
                    if (rd_word != run_start) begin
                        $display("FAIL cycle %0d: pass B starts at word %0d, pass A at %0d", cycle, rd_word, run_start);
                        errors = errors + 1;
                    end
                    expect_word = run_start;
                    starts[start_in % 8] = rd_word;
                    start_in = start_in + 1;
                end else if (rd_word != expect_word) begin
                    $display("FAIL cycle %0d: read word %0d, expected %0d", cycle, rd_word, expect_word);
                    errors = errors + 1;
                end
                expect_word = (expect_word + 1) % RING_WORDS[rd_band*11 +: 11];
                reads = reads + 1;
                last_req = cycle;
            end
            if (out_valid) begin
                if (out_first) begin
                    if (in_burst && run_length != 4096) begin
                        $display("FAIL cycle %0d: first inside a pass", cycle);
                        errors = errors + 1;
                    end
                    in_burst = 1'b1;
                    run_length = 0;
                    first_word = starts[start_out % 8];
                    start_out = start_out + 1;
                    if (seen >= burst_count) begin
                        $display("FAIL cycle %0d: pass beyond the model's %0d", cycle, burst_count);
                        errors = errors + 1;
                    end else begin
                        want = bursts[seen];
                        if (want[63:32] != cycle || want[3:2] != out_band || want[0] != out_frame_ok
                            || want[30:20] != first_word || want[1] != out_select) begin
                            $display("FAIL pass %0d: cycle %0d band %0d word %0d ok %b select %b, model cycle %0d band %0d word %0d ok %b select %b",
                                     seen, cycle, out_band, first_word, out_frame_ok, out_select,
                                     want[63:32], want[3:2], want[30:20], want[0], want[1]);
                            errors = errors + 1;
                        end
                    end
                    seen = seen + 1;
                end
                if (!in_burst) begin
                    $display("FAIL cycle %0d: valid without first", cycle);
                    errors = errors + 1;
                end
                run_length = run_length + 1;
            end else if (in_burst) begin
                in_burst = 1'b0;
                last_end = cycle;
                if (run_length != 4096) begin
                    $display("FAIL pass of %0d samples", run_length);
                    errors = errors + 1;
                end
            end
            @(negedge clk);
        end

        if (seen != burst_count) begin
            $display("FAIL %0d passes, model %0d", seen, burst_count);
            errors = errors + 1;
        end
        if (ring_ptr !== flags[3][43:0]) begin
            $display("FAIL ring pointers %h, model %h", ring_ptr, flags[3][43:0]);
            errors = errors + 1;
        end
        if (overrun !== flags[4][3:0] || lockstep_error !== flags[4][4]) begin
            $display("FAIL sticky flags %b %b, model %b %b", overrun, lockstep_error, flags[4][3:0], flags[4][4]);
            errors = errors + 1;
        end
        $display("%0d passes", seen);
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL %0d mismatches", errors);
        $finish;
    end

endmodule

`default_nettype wire
