`timescale 1ns / 1ps
`default_nettype none

module tb_accum #(
    parameter LATENCY = 4
);

    localparam SNAPSHOT_WORDS = 4 + 2048 * 4;
    localparam SCRIPT_DEPTH = 256;
    localparam FRAME_DEPTH = 16 * 4096;
    localparam EXPECT_DEPTH = 16 * SNAPSHOT_WORDS;

    localparam [7:0] OP_END = 8'd0;
    localparam [7:0] OP_FRAME = 8'd1;
    localparam [7:0] OP_SWAP = 8'd2;
    localparam [7:0] OP_CLEAR = 8'd3;
    localparam [7:0] OP_WAIT_IDLE = 8'd4;
    localparam [7:0] OP_WAIT_SWEEP = 8'd5;
    localparam [7:0] OP_GAP = 8'd6;
    localparam [7:0] OP_RESET = 8'd7;
    localparam [7:0] OP_SET = 8'd8;
    localparam [7:0] OP_COLLIDE = 8'd9;
    localparam [7:0] OP_PRESET = 8'd10;

    reg clk = 1'b0;
    always #4 clk = ~clk;

    reg         rst = 1'b1;
    reg         fft_valid = 1'b0;
    reg         fft_first = 1'b0;
    reg         fft_last = 1'b0;
    reg         fft_frame_ok = 1'b0;
    reg         fft_frame_invalid = 1'b0;
    reg  [1:0]  fft_band = 2'd0;
    reg  [11:0] fft_bin = 12'd0;
    reg  [23:0] fft_re_a = 24'd0;
    reg  [23:0] fft_im_a = 24'd0;
    reg  [23:0] fft_re_b = 24'd0;
    reg  [23:0] fft_im_b = 24'd0;
    reg         swap_cmd = 1'b0;
    reg         clear_cmd = 1'b0;
    reg  [11:0] shift = 12'd0;
    reg  [1:0]  swap_band = 2'd0;
    reg  [21:0] swap_count = 22'd0;
    reg         out_ready = 1'b0;

    wire [63:0] out_data;
    wire        out_valid;
    wire        out_first;
    wire        standby_ready;
    wire        sweeping;
    wire        active_buffer;
    wire [31:0] snapshot;
    wire [4:0]  err_corrected;
    wire [4:0]  err_uncorrectable;
    wire [79:0] cnt_corrected;
    wire [79:0] cnt_uncorrectable;
    wire [31:0] scrub_sweeps;

    accum #(.LATENCY(LATENCY)) dut (
        .clk(clk), .rst(rst), .rst_p({3{rst}}),
        .fft_valid(fft_valid), .fft_first(fft_first), .fft_last(fft_last),
        .fft_frame_ok(fft_frame_ok), .fft_frame_invalid(fft_frame_invalid),
        .fft_band(fft_band), .fft_bin(fft_bin),
        .fft_re_a(fft_re_a), .fft_im_a(fft_im_a), .fft_re_b(fft_re_b), .fft_im_b(fft_im_b),
        .swap_cmd(swap_cmd), .clear_cmd(clear_cmd),
        .shift(shift), .swap_band(swap_band), .swap_count(swap_count),
        .out_data(out_data), .out_valid(out_valid), .out_first(out_first), .out_ready(out_ready),
        .standby_ready(standby_ready), .sweeping(sweeping), .active_buffer(active_buffer),
        .snapshot(snapshot),
        .err_corrected(err_corrected), .err_uncorrectable(err_uncorrectable),
        .cnt_corrected(cnt_corrected), .cnt_uncorrectable(cnt_uncorrectable),
        .scrub_sweeps(scrub_sweeps));

    reg [127:0] script [0:SCRIPT_DEPTH-1];
    reg [95:0]  frames [0:FRAME_DEPTH-1];
    reg [63:0]  expected [0:EXPECT_DEPTH-1];
    reg [1023:0] path;
    integer expected_words;
    integer errors = 0;

    // ready with backpressure
    reg [15:0] lfsr = 16'hace1;

    always @(posedge clk) begin
        lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        out_ready <= lfsr[3:0] > 4'd5;
    end

    // output checker
    integer position = 0;

    always @(posedge clk) begin
        if (out_valid && out_ready && !rst) begin
            if (position >= expected_words) begin
                $display("FAIL extra word %h", out_data);
                errors = errors + 1;
            end else begin
                if (out_data !== expected[position]) begin
                    if (errors < 20)
                        $display("FAIL word %0d of snapshot %0d: got %h expected %h",
                                 position % SNAPSHOT_WORDS, position / SNAPSHOT_WORDS,
                                 out_data, expected[position]);
                    errors = errors + 1;
                end
                if (out_first !== (position % SNAPSHOT_WORDS == 0)) begin
                    $display("FAIL out_first wrong at word %0d", position);
                    errors = errors + 1;
                end
            end
            position = position + 1;
        end
    end

    // stable output under backpressure
    reg        held_valid = 1'b0;
    reg [63:0] held_data;

    always @(posedge clk) begin
        if (held_valid && !rst && (!out_valid || out_data !== held_data)) begin
            $display("FAIL output changed while not accepted");
            errors = errors + 1;
        end
        held_valid <= out_valid && !out_ready && !rst;
        held_data <= out_data;
    end

    // Aim the scrubber at a point whose update is being read, with a correctable error in
    // its word. The scrubber restarts on that word two cycles after the read, whatever it was
    // doing, so that without the hold its write-back would follow the update's write.
    reg        collide = 1'b0;
    reg [11:0] collide_addr = 12'd0;
    integer    collisions = 0;
    integer    aim_wait = 0;

    always @(negedge clk) begin
        if (aim_wait > 0) begin
            aim_wait = aim_wait - 1;
            if (aim_wait == 0) begin
                dut.sum[0].ram.scrub_addr = collide_addr;
                dut.sum[0].ram.scrub_ready = 1'b1;
                dut.sum[0].ram.scrub_sent = 1'b0;
                dut.sum[0].ram.scrub_arrive = 0;
                dut.sum[0].ram.wb_pending = 1'b0;
            end
        end
        if (collide && dut.read_issue && dut.rmw[0] && dut.addr[11:0] == collide_addr) begin
            // buffer bit 11 picks the bank, which is the upper half of the stored row
            dut.sum[0].ram.mem[collide_addr[10:0]] = dut.sum[0].ram.mem[collide_addr[10:0]] ^
                (144'd32 << (collide_addr[11] ? 72 : 0));
            aim_wait = 2;
            collisions = collisions + 1;
        end
    end

    // script
    task send_frame(input [127:0] op);
        integer t;
        integer length;
        integer base;
        integer gap;
        begin
            base = op[31:16] * 4096;
            gap = op[47:32];
            length = op[60:48] == 0 ? 4096 : op[60:48];
            for (t = 0; t < length; t = t + 1) begin
                @(posedge clk);
                fft_valid <= 1'b1;
                fft_first <= t == 0;
                fft_last <= t == 4095;
                fft_frame_ok <= op[2] && !(op[4] && t >= 2000);
                fft_frame_invalid <= op[3];
                fft_band <= op[1:0];
                fft_bin <= {t[0], t[1], t[2], t[3], t[4], t[5], t[6], t[7], t[8], t[9], t[10], t[11]};
                {fft_re_a, fft_im_a, fft_re_b, fft_im_b} <= frames[base + t];
            end
            @(posedge clk);
            fft_valid <= 1'b0;
            fft_first <= 1'b0;
            fft_last <= 1'b0;
            fft_frame_ok <= 1'b0;
            fft_frame_invalid <= 1'b0;
            repeat (gap) @(posedge clk);
        end
    endtask

    // all three copies, so the voted count takes the value at once
    task preset_count(input [2:0] index, input [21:0] value);
        begin
            case (index)
                3'd0: begin dut.frames.count[0].count_reg.copy0.q = value; dut.frames.count[0].count_reg.copy1.q = value; dut.frames.count[0].count_reg.copy2.q = value; end
                3'd1: begin dut.frames.count[1].count_reg.copy0.q = value; dut.frames.count[1].count_reg.copy1.q = value; dut.frames.count[1].count_reg.copy2.q = value; end
                3'd2: begin dut.frames.count[2].count_reg.copy0.q = value; dut.frames.count[2].count_reg.copy1.q = value; dut.frames.count[2].count_reg.copy2.q = value; end
                3'd3: begin dut.frames.count[3].count_reg.copy0.q = value; dut.frames.count[3].count_reg.copy1.q = value; dut.frames.count[3].count_reg.copy2.q = value; end
                3'd4: begin dut.frames.count[4].count_reg.copy0.q = value; dut.frames.count[4].count_reg.copy1.q = value; dut.frames.count[4].count_reg.copy2.q = value; end
                3'd5: begin dut.frames.count[5].count_reg.copy0.q = value; dut.frames.count[5].count_reg.copy1.q = value; dut.frames.count[5].count_reg.copy2.q = value; end
                3'd6: begin dut.frames.count[6].count_reg.copy0.q = value; dut.frames.count[6].count_reg.copy1.q = value; dut.frames.count[6].count_reg.copy2.q = value; end
                default: begin dut.frames.count[7].count_reg.copy0.q = value; dut.frames.count[7].count_reg.copy1.q = value; dut.frames.count[7].count_reg.copy2.q = value; end
            endcase
        end
    endtask

    task pulse_swap;
        begin
            @(posedge clk);
            swap_cmd <= 1'b1;
            @(posedge clk);
            swap_cmd <= 1'b0;
        end
    endtask

    task pulse_clear;
        begin
            @(posedge clk);
            clear_cmd <= 1'b1;
            @(posedge clk);
            clear_cmd <= 1'b0;
        end
    endtask

    // a unit that never goes idle fails here instead of hanging the run
    task wait_idle;
        integer quiet;
        integer waited;
        begin
            quiet = 0;
            waited = 0;
            while (quiet < 16) begin
                @(posedge clk);
                waited = waited + 1;
                if (waited > 1000000) begin
                    $display("FAIL unit not idle after %0d cycles", waited);
                    $finish;
                end
                if (standby_ready && !sweeping && !out_valid)
                    quiet = quiet + 1;
                else
                    quiet = 0;
            end
        end
    endtask

    task do_reset(input integer cycles);
        begin
            @(posedge clk);
            rst <= 1'b1;
            repeat (cycles) @(posedge clk);
            rst <= 1'b0;
            if (position % SNAPSHOT_WORDS != 0)
                position = position - position % SNAPSHOT_WORDS + SNAPSHOT_WORDS;
        end
    endtask

    integer step;
    reg [127:0] op;
    reg running;

    initial begin
        if (!$value$plusargs("script=%s", path)) begin
            $display("FAIL no +script");
            $finish;
        end
        $readmemh(path, script);
        if (!$value$plusargs("frames=%s", path)) begin
            $display("FAIL no +frames");
            $finish;
        end
        $readmemh(path, frames);
        if (!$value$plusargs("expected=%s", path)) begin
            $display("FAIL no +expected");
            $finish;
        end
        $readmemh(path, expected);
        if (!$value$plusargs("words=%d", expected_words)) begin
            $display("FAIL no +words");
            $finish;
        end

        repeat (8) @(posedge clk);
        rst <= 1'b0;
        running = 1'b1;
        for (step = 0; step < SCRIPT_DEPTH && running; step = step + 1) begin
            op = script[step];
            case (op[127:120])
                OP_END: running = 1'b0;
                OP_FRAME: send_frame(op);
                OP_SWAP: pulse_swap;
                OP_CLEAR: pulse_clear;
                OP_WAIT_IDLE: wait_idle;
                OP_WAIT_SWEEP: while (sweeping) @(posedge clk);
                OP_GAP: repeat (op[31:0]) @(posedge clk);
                OP_RESET: do_reset(op[15:0]);
                OP_SET: begin
                    @(posedge clk);
                    shift <= op[11:0];
                    swap_band <= op[13:12];
                    swap_count <= op[37:16];
                end
                OP_PRESET: begin
                    @(negedge clk);
                    preset_count(op[2:0], op[37:16]);
                end
                OP_COLLIDE: begin
                    collide = 1'b1;
                    collide_addr = op[11:0];
                end
                default: begin
                    $display("FAIL unknown script operation %h", op[127:120]);
                    running = 1'b0;
                    errors = errors + 1;
                end
            endcase
        end
        wait_idle;
        if (position != expected_words) begin
            $display("FAIL %0d words read out, %0d expected", position, expected_words);
            errors = errors + 1;
        end
        if (collide && collisions == 0) begin
            $display("FAIL the scrubber was never aimed at an update");
            errors = errors + 1;
        end
        if (errors == 0)
            $display("PASS %0d words, %0d collisions", position, collisions);
        else
            $display("FAIL %0d errors", errors);
        $finish;
    end

endmodule

`default_nettype wire
