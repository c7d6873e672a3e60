`default_nettype none

module align (
    input  wire        clk,
    input  wire        rst,
    input  wire [2:0]  rst_p,

    input  wire        in_valid,
    input  wire [31:0] in_phase,
    input  wire [31:0] out_phase,
    input  wire [31:0] inst_phase,
    input  wire [23:0] in_mag,
    input  wire [23:0] out_mag,
    input  wire [23:0] inst_mag,

    input  wire [9:0]  delay,
    input  wire [6:0]  ratio,
    input  wire [4:0]  mu_shift,
    input  wire [3:0]  error_shift,
    input  wire [3:0]  inst_shift,
    input  wire [23:0] threshold,
    input  wire [17:0] seed,
    input  wire        reseed,

    output reg         out_valid,
    output reg  [31:0] residual,
    output reg         out_invalid,

    output reg         carrier_ok,
    output reg         adapting,
    output reg         delay_fault,
    output wire [31:0] delay_word,
    output wire        ecc_corrected,
    output wire        ecc_uncorrectable,
    output wire [15:0] ecc_corrected_count,
    output wire [15:0] ecc_uncorrectable_count,
    output wire [15:0] scrub_sweeps
);

    localparam [10:0] REFILL = 11'd1056;
    localparam [10:0] RING = 11'd1024;

    // slot sequencing
    wire [3:0]  block;
    wire [10:0] filled;
    wire [9:0]  wptr;

    tmr_reg #(.WIDTH(4), .INIT(4'hf)) block_reg (
        .clk(clk), .rst_p(rst_p), .en(in_valid), .d(block + 4'd1), .q(block));

    // Step strobes are a delay line of in_valid rather than a voted counter. An upset
    // in the line misplaces one step of one slot and then shifts out.
    reg [15:1] at;
    reg        summing;

    always @(posedge clk)
        if (rst) begin
            at      <= 15'd0;
            summing <= 1'b0;
        end else begin
            at      <= {at[14:1], in_valid};
            summing <= at[4] || (summing && !at[10]);
        end

    wire at1 = at[1];
    wire at2 = at[2];
    wire at3 = at[3];
    wire at4 = at[4];
    wire at11 = at[11];
    wire at12 = at[12];
    wire at13 = at[13];
    wire at14 = at[14];
    wire at15 = at[15];

    tmr_reg #(.WIDTH(11)) filled_reg (
        .clk(clk), .rst_p(rst_p), .en(at15 && filled != RING), .d(filled + 11'd1),
        .q(filled));

    tmr_reg #(.WIDTH(10)) wptr_reg (
        .clk(clk), .rst_p(rst_p), .en(at15), .d(wptr + 10'd1), .q(wptr));

    // input capture
    reg [31:0] x_in, z_in, v_in;
    reg [23:0] mag_a, mag_b, mag_c;

    always @(posedge clk)
        if (in_valid) begin
            x_in  <= in_phase;
            z_in  <= out_phase;
            v_in  <= inst_phase;
            mag_a <= in_mag;
            mag_b <= out_mag;
            mag_c <= inst_mag;
        end

    // carrier check and refill control
    wire        lost, pending, reseed_req, window_ok, update_ok;
    wire [10:0] refill;
    wire        seeded;
    reg         ok;

    always @(posedge clk)
        if (rst) begin
            ok          <= 1'b0;
            delay_fault <= 1'b0;
        end else begin
            if (at1)
                ok <= mag_a >= threshold && mag_b >= threshold && mag_c >= threshold;
            delay_fault <= delay_word[31] ^ delay_word[30];
        end

    // next count and its limit one cycle ahead, so the update is shallow
    reg  [10:0] refill_plus;
    reg         refill_full;

    always @(posedge clk) begin
        refill_plus <= (refill == REFILL) ? refill : refill + 11'd1;
        refill_full <= refill >= REFILL - 11'd1;
    end

    wire        event_now = reseed_req || delay_fault || (ok && lost);
    wire [10:0] refill_next = (event_now || !ok) ? 11'd0 : refill_plus;
    wire        adapt_now = ok && !event_now && refill_full;
    wire        window_next = (block == 4'd11) ? adapt_now : window_ok && adapt_now;

    tmr_reg #(.WIDTH(1)) reseed_req_reg (
        .clk(clk), .rst_p(rst_p), .en(1'b1), .d(reseed || (reseed_req && !at2)),
        .q(reseed_req));

    tmr_reg #(.WIDTH(11)) refill_reg (
        .clk(clk), .rst_p(rst_p), .en(at2), .d(refill_next), .q(refill));

    tmr_reg #(.WIDTH(1)) lost_reg (
        .clk(clk), .rst_p(rst_p), .en(at2), .d(!ok), .q(lost));

    tmr_reg #(.WIDTH(1), .INIT(1'b1)) pending_reg (
        .clk(clk), .rst_p(rst_p), .en(at2 || seeded), .d(at2 ? (pending || event_now) : 1'b0),
        .q(pending));

    tmr_reg #(.WIDTH(1)) window_reg (
        .clk(clk), .rst_p(rst_p), .en(at2), .d(window_next), .q(window_ok));

    tmr_reg #(.WIDTH(1)) update_reg (
        .clk(clk), .rst_p(rst_p), .en(at2 && block == 4'd10), .d(window_next), .q(update_ok));

    reg [2:0] adapt_line;

    always @(posedge clk)
        if (rst) begin
            adapt_line <= 3'd0;
            carrier_ok <= 1'b0;
            adapting   <= 1'b0;
        end else if (at2) begin
            adapt_line <= {adapt_line[1:0], adapt_now};
            carrier_ok <= ok;
            adapting   <= adapt_now;
        end

    // tap engine, started once per block
    wire [125:0] computed;
    wire [37:0]  hold;

    align_taps engine (
        .clk(clk), .rst(rst), .rst_p(rst_p), .start(at3 && block == 4'd0), .load_seed(pending),
        .update(update_ok), .gradient(hold), .mu_shift(mu_shift), .seed(seed),
        .fraction(delay_word), .taps(computed), .seeded(seeded));

    reg [125:0] fir_taps;

    always @(posedge clk)
        if (rst)
            fir_taps <= 126'd0;
        else if (in_valid && block == 4'd3)
            fir_taps <= computed;

    // integer delay ring
    reg  [14:0] q_reg;
    wire [46:0] ring_data;
    wire        ring_valid;
    reg  [31:0] x_delayed;
    reg  [14:0] q_delayed;

    // Address and word come from flip-flops that feed only the RAM, so the encoder starts next
    // to it. The word is written in step 2 and read from step 3 on.
    reg [9:0]  write_addr;
    reg [9:0]  read_addr;
    reg [46:0] ring_word;

    always @(posedge clk) begin
        write_addr <= wptr;
        read_addr  <= wptr - delay;
        if (at1)
            ring_word <= {q_reg, x_in};
    end

    // the per-read flags repeat what err_corrected and err_uncorrectable report
    /* verilator lint_off PINCONNECTEMPTY */
    ecc_ram #(.DATA_W(47), .ADDR_W(10), .READ_LATENCY(4)) ring (
        .clk(clk), .rst(rst),
        .wr_en(at2), .wr_addr(write_addr), .wr_data(ring_word),
        .rd_en(at3), .rd_addr(read_addr), .rd_valid(ring_valid), .rd_data(ring_data),
        .rd_corrected(), .rd_uncorrectable(),
        .scrub_hold(1'b0),
        .err_corrected(ecc_corrected), .err_uncorrectable(ecc_uncorrectable),
        .cnt_corrected(ecc_corrected_count), .cnt_uncorrectable(ecc_uncorrectable_count),
        .scrub_sweeps(scrub_sweeps));
    /* verilator lint_on PINCONNECTEMPTY */

    // words not yet written since reset read as zero
    reg ring_written;

    always @(posedge clk) begin
        ring_written <= filled >= {1'b0, delay};
        if (ring_valid) begin
            x_delayed <= ring_written ? ring_data[31:0] : 32'd0;
            q_delayed <= ring_written ? ring_data[46:32] : 15'd0;
        end
    end

    // windows
    reg [31:0] window [0:7];
    reg [14:0] qline [0:6];
    reg [31:0] zline [0:5];
    integer i;

    always @(posedge clk)
        if (rst) begin
            for (i = 0; i < 8; i = i + 1)
                window[i] <= 32'd0;
            for (i = 0; i < 7; i = i + 1)
                qline[i] <= 15'd0;
            for (i = 0; i < 6; i = i + 1)
                zline[i] <= 32'd0;
        end else begin
            if (at15) begin
                window[0] <= x_delayed;
                qline[0]  <= q_delayed;
                for (i = 1; i < 8; i = i + 1)
                    window[i] <= window[i - 1];
                for (i = 1; i < 7; i = i + 1)
                    qline[i] <= qline[i - 1];
            end
            if (at1) begin
                zline[0] <= z_in;
                for (i = 1; i < 6; i = i + 1)
                    zline[i] <= zline[i - 1];
            end
        end

    // fractional-delay FIR on differences from the centre sample
    reg  [31:0] centre;
    reg  [31:0] picked;
    reg  [17:0] tap_pick;
    reg  [15:0] diff_hi;
    reg  [17:0] tap_value;
    reg  [15:0] diff_lo;
    reg  [17:0] tap_value_lo;
    // the top product bits fall outside the modular sum
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [33:0] product_hi;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [34:0] product_lo;
    reg  [31:0] sum_hi;
    reg  [37:0] sum_lo;
    reg  [31:0] partial;
    reg  [31:0] aligned;
    reg  [31:0] aligned_prev;
    reg  [31:0] increment;
    reg  [2:0]  pick;
    reg  [31:0] window_pick;

    always @(posedge clk)
        pick <= in_valid ? 3'd0 : pick + 3'd1;

    always @* begin
        case (pick)
            3'd0: picked = window[0];
            3'd1: picked = window[1];
            3'd2: picked = window[2];
            3'd3: picked = window[4];
            3'd4: picked = window[5];
            3'd5: picked = window[6];
            default: picked = window[7];
        endcase
    end

    always @(posedge clk) begin
        if (at1)
            centre <= window[3];
        window_pick <= picked;
        tap_pick   <= fir_taps[18*pick +: 18];
        // each multiplier has its own operand copies, to keep both short
        diff_hi      <= window_pick[31:16] - centre[31:16] - {15'd0, window_pick[15:0] < centre[15:0]};
        diff_lo      <= window_pick[15:0] - centre[15:0];
        tap_value    <= tap_pick;
        tap_value_lo <= tap_pick;
        product_hi   <= $signed(tap_value) * $signed(diff_hi);
        product_lo   <= $signed(tap_value_lo) * $signed({2'b00, diff_lo});
        if (at4) begin
            sum_hi <= product_hi[31:0];
            sum_lo <= {{3{product_lo[34]}}, product_lo} + 38'd32768;
        end else if (summing) begin
            sum_hi <= sum_hi + product_hi[31:0];
            sum_lo <= sum_lo + {{3{product_lo[34]}}, product_lo};
        end
        if (at11)
            partial <= sum_hi + {{10{sum_lo[37]}}, sum_lo[37:16]};
        if (at12)
            aligned <= centre + partial;
    end

    always @(posedge clk)
        if (rst) begin
            aligned_prev <= 32'd0;
            increment    <= 32'd0;
        end else if (at13) begin
            increment    <= aligned - aligned_prev;
            aligned_prev <= aligned;
        end

    // ratio and residual
    wire [31:0] scaled;

    align_ratio divider (
        .clk(clk), .rst(rst), .start(in_valid), .increment(increment), .ratio(ratio),
        .scaled(scaled));

    always @(posedge clk)
        if (rst) begin
            residual    <= 32'd0;
            out_valid   <= 1'b0;
            out_invalid <= 1'b1;
        end else begin
            out_valid <= at14 && filled >= 11'd2;
            if (at14) begin
                residual    <= zline[5] - scaled;
                out_invalid <= !adapt_line[2];
            end
        end

    // error and instrument differences, shifted and clipped to 16 bits
    reg  [31:0] error_prev;
    reg  [31:0] error_diff;
    reg  [31:0] error_shifted;
    reg  [15:0] error_clip;
    reg  [31:0] inst_prev;
    reg  [31:0] inst_diff;
    reg  [31:0] inst_shifted;
    reg  [15:0] inst_clip;

    function [15:0] clip16;
        input [31:0] value;
        clip16 = (value[31] && ~&value[30:15]) ? 16'h8000 :
                 (!value[31] && |value[30:15]) ? 16'h7fff : value[15:0];
    endfunction

    always @(posedge clk)
        if (rst) begin
            error_prev    <= 32'd0;
            error_diff    <= 32'd0;
            error_shifted <= 32'd0;
            error_clip    <= 16'd0;
            inst_prev     <= 32'd0;
            inst_diff     <= 32'd0;
            inst_shifted  <= 32'd0;
            inst_clip     <= 16'd0;
        end else begin
            if (at1) begin
                error_diff <= residual - error_prev;
                error_prev <= residual;
                inst_diff  <= v_in - inst_prev;
                inst_prev  <= v_in;
            end
            if (at2) begin
                error_shifted <= $signed(error_diff) >>> error_shift;
                inst_shifted  <= $signed(inst_diff) >>> inst_shift;
            end
            if (at3) begin
                error_clip <= clip16(error_shifted);
                inst_clip  <= clip16(inst_shifted);
            end
        end

    // low-pass filters
    wire [17:0] error_lp;
    wire [14:0] inst_lp;

    align_lowpass #(.OUT_W(18), .SHIFT(13)) error_filter (
        .clk(clk), .rst(rst), .start(in_valid), .push(at15), .sample(error_clip),
        .filtered(error_lp));

    align_lowpass #(.OUT_W(15), .SHIFT(15)) inst_filter (
        .clk(clk), .rst(rst), .start(in_valid), .push(at15), .sample(inst_clip),
        .filtered(inst_lp));

    always @* q_reg = inst_lp;

    // instrument slope times error, summed over a block
    reg  [15:0] slope;
    reg  [17:0] error_op;
    reg  [33:0] correlation;
    reg  [37:0] gradient;
    reg  [37:0] hold_reg;

    always @(posedge clk)
        if (rst) begin
            slope       <= 16'd0;
            error_op    <= 18'd0;
            correlation <= 34'd0;
            gradient    <= 38'd0;
            hold_reg    <= 38'd0;
        end else begin
            // a local copy of the error next to the multiplier
            if (at1) begin
                slope    <= {qline[6][14], qline[6]} - {qline[5][14], qline[5]};
                error_op <= error_lp;
            end
            if (at2)
                correlation <= $signed(error_op) * $signed(slope);
            if (at3)
                gradient <= (block == 4'd0 ? 38'd0 : gradient) + {{4{correlation[33]}}, correlation};
            if (at4 && block == 4'd15)
                hold_reg <= gradient;
        end

    assign hold = hold_reg;

endmodule

`default_nettype wire
