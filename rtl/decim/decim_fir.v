`default_nettype none

module decim_fir #(
    parameter READ_LATENCY = 4
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        restart,
    input  wire        hist_valid,
    input  wire [1:0]  hist_stage,
    input  wire [47:0] hist_word,
    output reg         out_valid,
    output reg  [1:0]  out_band,
    output reg         out_first,
    output reg  [47:0] out_word,
    output reg         out_saturated,
    output wire        ecc_corrected,
    output wire        ecc_uncorrectable
);

    reg  [5:0]         tap;
    wire [5:0]         last_tap;
    reg  [17:0]        write_ptr;
    reg  [17:0]        filled;
    reg  [2:0]         parity;
    reg  [2:0]         request;
    reg  [17:0]        base;
    reg  [17:0]        taps_valid;
    reg  [2:0]         fresh;

    integer s;

    // job sequencer
    reg       busy;
    reg [1:0] job_stage;
    reg [5:0] job_base;
    reg [5:0] job_valid;
    reg [1:0] chunk;
    reg       issuing;
    reg [8+READ_LATENCY:0] drain;

    wire [1:0] pick = request[0] ? 2'd0 : request[1] ? 2'd1 : 2'd2;
    wire       start = !busy && (request != 3'b000);
    wire       issue_last = issuing && tap == last_tap && chunk == 2'd2;

    always @(posedge clk) begin
        if (rst || restart) begin
            parity  <= 3'b000;
            request <= 3'b000;
            busy    <= 1'b0;
            issuing <= 1'b0;
            fresh   <= 3'b111;
            write_ptr <= 18'd0;
            filled    <= 18'd0;
        end else begin
            if (start) begin
                busy          <= 1'b1;
                issuing       <= 1'b1;
                job_stage     <= pick;
                job_base      <= base[6*pick +: 6];
                job_valid     <= taps_valid[6*pick +: 6];
                tap           <= 6'd0;
                chunk         <= 2'd0;
                request[pick] <= 1'b0;
            end else if (issuing) begin
                if (chunk == 2'd2) begin
                    chunk <= 2'd0;
                    tap   <= tap + 6'd1;
                end else begin
                    chunk <= chunk + 2'd1;
                end
                if (issue_last)
                    issuing <= 1'b0;
            end else if (busy && drain[8+READ_LATENCY]) begin
                busy <= 1'b0;
            end

            // per-stage bookkeeping, kept apart so that no stage index multiplexes the counters
            for (s = 0; s < 3; s = s + 1) begin
                if (hist_valid && hist_stage == s[1:0]) begin
                    write_ptr[6*s +: 6] <= write_ptr[6*s +: 6] + 6'd1;
                    if (filled[6*s +: 6] != 6'd62)
                        filled[6*s +: 6] <= filled[6*s +: 6] + 6'd1;
                    parity[s] <= ~parity[s];
                    if (parity[s]) begin
                        request[s]           <= 1'b1;
                        base[6*s +: 6]       <= write_ptr[6*s +: 6];
                        taps_valid[6*s +: 6] <= filled[6*s +: 6] + 6'd1;
                    end
                end
            end

            if (out_valid)
                fresh[out_band - 2'd1] <= 1'b0;
        end
    end

    // history, 64 CIC outputs per stage
    // one read per tap serves its three chunks, so two cycles in three stay free for the scrubber.
    // A job reads words base - 47 to base of its stage, and the stage's next write goes to base + 1,
    // so no word is read in the cycle in which it is written. The write is registered once more,
    // so the RAM inputs come from flip-flops, and base is first read two cycles after its write.
    reg         h_write;
    reg  [7:0]  h_address;
    reg  [47:0] h_word;

    always @(posedge clk) begin
        if (rst)
            h_write <= 1'b0;
        else
            h_write <= hist_valid;
        h_address <= {hist_stage, write_ptr[6*hist_stage +: 6]};
        h_word    <= hist_word;
    end

    reg  [7:0]  a_address;
    reg         a_read;
    wire        word_valid;
    wire [47:0] word_data;

    /* verilator lint_off PINCONNECTEMPTY */
    ecc_ram #(.DATA_W(48), .ADDR_W(8), .READ_LATENCY(READ_LATENCY)) history (
        .clk(clk), .rst(rst),
        .wr_en(h_write), .wr_addr(h_address), .wr_data(h_word),
        .rd_en(a_read), .rd_addr(a_address),
        .rd_valid(word_valid), .rd_data(word_data),
        .rd_corrected(), .rd_uncorrectable(),
        .scrub_hold(1'b0),
        .err_corrected(ecc_corrected), .err_uncorrectable(ecc_uncorrectable),
        .cnt_corrected(), .cnt_uncorrectable(), .scrub_sweeps());
    /* verilator lint_on PINCONNECTEMPTY */

    // address and read
    reg [5:0] a_tap;
    reg       a_tap_ok;
    reg [1:0] a_chunk;

    always @(posedge clk) begin
        a_address <= {job_stage, job_base - tap};
        a_read    <= issuing && chunk == 2'd0;
        a_tap     <= tap;
        a_tap_ok  <= issuing && tap < job_valid;
        a_chunk   <= chunk;
    end

    // tap, flag and chunk wait for the word
    localparam WAIT = READ_LATENCY;

    reg [5:0] wait_tap [0:WAIT-1];
    reg       wait_tap_ok [0:WAIT-1];
    reg [1:0] wait_chunk [0:WAIT-1];

    integer w;

    always @(posedge clk) begin
        wait_tap[0]    <= a_tap;
        wait_tap_ok[0] <= a_tap_ok;
        wait_chunk[0]  <= a_chunk;
        for (w = 1; w < WAIT; w = w + 1) begin
            wait_tap[w]    <= wait_tap[w-1];
            wait_tap_ok[w] <= wait_tap_ok[w-1];
            wait_chunk[w]  <= wait_chunk[w-1];
        end
    end

    wire signed [17:0] tap_coef;

    decim_coef coefs (.index(wait_tap[WAIT-1]), .last_index(last_tap), .coef(tap_coef));

    // fetch
    reg [47:0]        f_word;
    reg signed [17:0] f_coef;
    reg               f_tap_ok;
    reg [1:0]         f_chunk;

    always @(posedge clk) begin
        if (word_valid)
            f_word <= word_data;
        f_coef   <= tap_coef;
        f_tap_ok <= wait_tap_ok[WAIT-1];
        f_chunk  <= wait_chunk[WAIT-1];
    end

    // chunk select and multiply
    reg signed [17:0] m_data;
    reg signed [17:0] m_coef;
    reg [1:0]         m_chunk;
    // plain registers next to the multiplier, so that the placer can put them beside it
    reg signed [17:0] a_data;
    reg signed [17:0] b_coef;
    reg [1:0]         m_chunk2;
    reg signed [35:0] product;
    reg [1:0]         p_chunk;

    always @(posedge clk) begin
        if (!f_tap_ok)
            m_data <= 18'sd0;
        else if (f_chunk == 2'd0)
            m_data <= {1'b0, f_word[16:0]};
        else if (f_chunk == 2'd1)
            m_data <= {1'b0, f_word[33:17]};
        else
            m_data <= {{4{f_word[47]}}, f_word[47:34]};
        m_coef  <= f_coef;
        m_chunk <= f_chunk;
        a_data  <= m_data;
        b_coef  <= m_coef;
        m_chunk2 <= m_chunk;
        product <= a_data * b_coef;
        p_chunk <= m_chunk2;
    end

    // shift and accumulate modulo 2**67; the true sum always fits
    reg [66:0] addend;
    reg [66:0] acc;

    always @(posedge clk) begin
        case (p_chunk)
            2'd0:    addend <= {{31{product[35]}}, product};
            2'd1:    addend <= {{14{product[35]}}, product, 17'd0};
            default: addend <= {product[32:0], 34'd0};
        endcase
        if (start)
            acc <= 67'd0;
        else
            acc <= acc + addend;
    end

    // pipeline tracking: issue, address, read, fetch, chunk, multiplier input, product, addend, sum
    always @(posedge clk) begin
        if (rst || restart || start)
            drain <= {(9+READ_LATENCY){1'b0}};
        else
            drain <= {drain[7+READ_LATENCY:0], issue_last};
    end

    // round half up at 2**-17, saturate to 48 bits
    reg signed [49:0] scaled;
    reg               round_valid;
    wire fits = scaled[49:47] == 3'b000 || scaled[49:47] == 3'b111;

    always @(posedge clk) begin
        scaled <= $signed(acc[66:17]) + $signed({49'd0, acc[16]});
        if (rst || restart) begin
            round_valid <= 1'b0;
            out_valid   <= 1'b0;
        end else begin
            round_valid <= drain[6+READ_LATENCY];
            out_valid   <= round_valid;
        end
        out_band      <= job_stage + 2'd1;
        out_first     <= fresh[job_stage];
        out_saturated <= !fits;
        out_word      <= fits ? scaled[47:0] : {scaled[49], {47{~scaled[49]}}};
    end

endmodule

`default_nettype wire
