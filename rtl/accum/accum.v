`default_nettype none

module accum #(
    parameter TABLE_FILE = "rtl/accum/accum_points.hex",
    parameter LATENCY = 4
) (
    input  wire        clk,
    input  wire        rst,
    input  wire [2:0]  rst_p,

    input  wire        fft_valid,
    input  wire        fft_first,
    input  wire        fft_last,
    input  wire        fft_frame_ok,
    input  wire        fft_frame_invalid,
    input  wire [1:0]  fft_band,
    input  wire [11:0] fft_bin,
    input  wire [23:0] fft_re_a,
    input  wire [23:0] fft_im_a,
    input  wire [23:0] fft_re_b,
    input  wire [23:0] fft_im_b,

    input  wire        swap_cmd,
    input  wire        clear_cmd,
    input  wire [11:0] shift,
    input  wire [1:0]  swap_band,
    input  wire [21:0] swap_count,

    output wire [63:0] out_data,
    output wire        out_valid,
    output wire        out_first,
    input  wire        out_ready,

    output wire        standby_ready,
    output wire        sweeping,
    output wire        active_buffer,
    output wire [31:0] snapshot,
    output wire [4:0]  err_corrected,
    output wire [4:0]  err_uncorrectable,
    output wire [79:0] cnt_corrected,
    output wire [79:0] cnt_uncorrectable,
    output wire [31:0] scrub_sweeps
);

    localparam FLAG_UNCORRECTABLE = 1;
    localparam FLAG_SATURATED = 2;

    // input registers
    reg        valid0;
    reg        lookup0;
    reg        first0;
    reg        last0;
    reg        frame_ok0;
    reg        frame_invalid0;
    reg [1:0]  band0;
    reg [11:0] bin0;
    reg [23:0] re_a0;
    reg [23:0] im_a0;
    reg [23:0] re_b0;
    reg [23:0] im_b0;

    always @(posedge clk) begin
        valid0         <= fft_valid && !rst;
        lookup0        <= fft_valid && !fft_bin[11] && !rst;
        first0         <= fft_first;
        last0          <= fft_last;
        frame_ok0      <= fft_frame_ok;
        frame_invalid0 <= fft_frame_invalid;
        band0          <= fft_band;
        bin0           <= fft_bin;
        re_a0          <= fft_re_a;
        im_a0          <= fft_im_a;
        re_b0          <= fft_re_b;
        im_b0          <= fft_im_b;
    end

    // frames, swaps and readout
    wire         active;
    wire         frozen;
    wire [1:0]   epochs;
    wire         init_done;
    wire         restart;
    wire         restart_buffer;
    wire [6:0]   restart_flags;
    wire         take0;
    wire         buffer0;
    wire         boundary;
    wire         auto_request;
    wire [87:0]  report_counts;
    wire [6:0]   report_flags;
    reg  [6:0]   flag_set0;
    reg  [6:0]   flag_set1;
    wire         drain_busy;
    wire         bin_found;
    wire         rmw_in_flight;
    wire         sweep_grant;
    wire         clean_grant;
    wire         fetch_grant;
    wire [11:0]  op_addr;
    wire         op_epoch;
    wire         fetch_return;
    wire [255:0] fetch_data;

    accum_frames frames (
        .clk(clk),
        .rst(rst),
        .rst_p(rst_p),
        .valid(valid0),
        .first(first0),
        .last(last0),
        .frame_ok(frame_ok0),
        .frame_invalid(frame_invalid0),
        .band(band0),
        .upper_half(bin0[11]),
        .active(active),
        .stored_active(!frozen),
        .init_done(init_done),
        .swap_band(swap_band),
        .swap_count(swap_count),
        .restart(restart),
        .restart_buffer(restart_buffer),
        .restart_flags(restart_flags),
        .flag_set0(flag_set0),
        .flag_set1(flag_set1),
        .report_buffer(!active),
        .take(take0),
        .take_buffer(buffer0),
        .boundary(boundary),
        .auto_request(auto_request),
        .report_counts(report_counts),
        .report_flags(report_flags)
    );

    accum_control control (
        .clk(clk),
        .rst(rst),
        .rst_p(rst_p),
        .swap_cmd(swap_cmd && !rst),
        .clear_cmd(clear_cmd && !rst),
        .auto_request(auto_request),
        .boundary(boundary),
        .drain_busy(drain_busy),
        .rmw_read_next(bin_found),
        .rmw_in_flight(rmw_in_flight),
        .sweep_grant(sweep_grant),
        .clean_grant(clean_grant),
        .fetch_grant(fetch_grant),
        .op_addr(op_addr),
        .op_epoch(op_epoch),
        .fetch_return(fetch_return),
        .fetch_data(fetch_data),
        .counts(report_counts),
        .flags(report_flags),
        .active(active),
        .frozen_buffer(frozen),
        .epochs(epochs),
        .init_done(init_done),
        .restart(restart),
        .restart_buffer(restart_buffer),
        .restart_flags(restart_flags),
        .out_data(out_data),
        .out_valid(out_valid),
        .out_first(out_first),
        .out_ready(out_ready),
        .standby_ready(standby_ready),
        .sweeping(sweeping),
        .snapshot(snapshot)
    );

    assign active_buffer = active;

    // operands rounded to 18 bits
    wire [2:0]  band_shift = shift[band0 * 3 +: 3];
    wire [17:0] re_a2;
    wire [17:0] im_a2;
    wire [17:0] re_b2;
    wire [17:0] im_b2;
    wire [3:0]  saturated2;

    accum_round round_re_a (.clk(clk), .shift(band_shift), .x(re_a0), .y(re_a2), .saturated(saturated2[0]));
    accum_round round_im_a (.clk(clk), .shift(band_shift), .x(im_a0), .y(im_a2), .saturated(saturated2[1]));
    accum_round round_re_b (.clk(clk), .shift(band_shift), .x(re_b0), .y(re_b2), .saturated(saturated2[2]));
    accum_round round_im_b (.clk(clk), .shift(band_shift), .x(im_b0), .y(im_b2), .saturated(saturated2[3]));

    // products
    reg signed [35:0] re_a_re_a3;
    reg signed [35:0] im_a_im_a3;
    reg signed [35:0] re_b_re_b3;
    reg signed [35:0] im_b_im_b3;
    reg signed [35:0] re_a_re_b3;
    reg signed [35:0] im_a_im_b3;
    reg signed [35:0] im_a_re_b3;
    reg signed [35:0] re_a_im_b3;
    reg               saturated3;

    always @(posedge clk) begin
        re_a_re_a3 <= $signed(re_a2) * $signed(re_a2);
        im_a_im_a3 <= $signed(im_a2) * $signed(im_a2);
        re_b_re_b3 <= $signed(re_b2) * $signed(re_b2);
        im_b_im_b3 <= $signed(im_b2) * $signed(im_b2);
        re_a_re_b3 <= $signed(re_a2) * $signed(re_b2);
        im_a_im_b3 <= $signed(im_a2) * $signed(im_b2);
        im_a_re_b3 <= $signed(im_a2) * $signed(re_b2);
        re_a_im_b3 <= $signed(re_a2) * $signed(im_b2);
        saturated3 <= |saturated2;
    end

    wire signed [36:0] power_a3 = re_a_re_a3 + im_a_im_a3;
    wire signed [36:0] power_b3 = re_b_re_b3 + im_b_im_b3;
    wire signed [36:0] cross_re3 = re_a_re_b3 + im_a_im_b3;
    wire signed [36:0] cross_im3 = im_a_re_b3 - re_a_im_b3;
    wire [147:0]       terms3 = {cross_im3, cross_re3, power_b3, power_a3};

    // terms and saturation wait for the table entry
    wire [147:0] terms_found;
    wire         saturated_found;

    generate
        if (LATENCY == 3) begin : aligned
            assign terms_found = terms3;
            assign saturated_found = saturated3;
        end else begin : delayed
            reg [149*(LATENCY-3)-1:0] line;

            if (LATENCY == 4) begin : one
                always @(posedge clk)
                    line <= {saturated3, terms3};
            end else begin : more
                always @(posedge clk)
                    line <= {line[149*(LATENCY-4)-1:0], saturated3, terms3};
            end

            assign {saturated_found, terms_found} = line[149 * (LATENCY - 4) +: 149];
        end
    endgenerate

    // point lookup, the entry is back after LATENCY cycles
    reg  [LATENCY:1] take_line;
    reg  [LATENCY:1] buffer_line;
    reg  [LATENCY:1] epoch_line;
    wire [11:0]      entry;
    wire             entry_bad;
    wire             entry_valid;
    wire             entry_fixed;

    always @(posedge clk) begin
        take_line   <= {take_line[LATENCY-1:1], take0} & {LATENCY{!rst}};
        buffer_line <= {buffer_line[LATENCY-1:1], buffer0};
        epoch_line  <= {epoch_line[LATENCY-1:1], epochs[buffer0]};
    end

    wire take_found = take_line[LATENCY];
    wire buffer_found = buffer_line[LATENCY];

    // one bank per band, rows in the table file hold the four bands side by side
    ecc_rom #(.DATA_W(12), .ADDR_W(13), .INIT_FILE(TABLE_FILE), .READ_LATENCY(LATENCY), .BANK_BITS(2)) table_rom (
        .clk(clk),
        .rst(rst),
        .rd_en(lookup0),
        .rd_addr({band0, bin0[10:0]}),
        .rd_valid(entry_valid),
        .rd_data(entry),
        .rd_corrected(entry_fixed),
        .rd_uncorrectable(entry_bad),
        .scrub_hold(1'b0),
        .err_corrected(err_corrected[4]),
        .err_uncorrectable(err_uncorrectable[4]),
        .cnt_corrected(cnt_corrected[79:64]),
        .cnt_uncorrectable(cnt_uncorrectable[79:64]),
        .scrub_sweeps(scrub_sweeps[31:16])
    );

    assign bin_found = take_found && entry[11] && !entry_bad;

    // One operation enters the ram pipeline per cycle: a bin, a sweep step, an initial
    // clear step or a readout fetch. Its read is issued in the cycle after the table
    // entry is back, the data is back LATENCY cycles later, the old words are masked
    // in the next cycle and the sum is written in the cycle after that.
    localparam DEPTH = LATENCY + 3;

    reg  [DEPTH-1:0]    update;
    reg  [DEPTH-1:0]    rmw;
    reg  [DEPTH-1:0]    clean;
    reg  [DEPTH-1:0]    fetch;
    reg  [DEPTH-1:0]    epoch;
    reg  [12*DEPTH-1:0] addr;
    reg                 read_issue;

    wire        buffer_back = addr[12 * LATENCY + 11];
    wire [11:0] addr_write = addr[12 * (DEPTH - 1) +: 12];
    wire        update_back = update[LATENCY];
    wire        update_write = update[DEPTH - 1];
    wire        epoch_old = epoch[LATENCY + 1];

    always @(posedge clk) begin
        read_issue <= (bin_found || sweep_grant || fetch_grant) && !rst;
        update     <= {update[DEPTH-2:0], bin_found || sweep_grant || clean_grant} & {DEPTH{!rst}};
        rmw        <= {rmw[DEPTH-2:0], bin_found} & {DEPTH{!rst}};
        clean      <= {clean[DEPTH-2:0], clean_grant};
        fetch      <= {fetch[DEPTH-2:0], fetch_grant} & {DEPTH{!rst}};
        epoch      <= {epoch[DEPTH-2:0], bin_found ? epoch_line[LATENCY] : op_epoch};
        addr       <= {addr[12*(DEPTH-1)-1:0], bin_found ? {buffer_found, entry[10:0]} : op_addr};
    end

    wire [255:0] sums_back;
    wire [3:0]   uncorrectable_back;
    wire [63:0]  sweeps;
    wire [3:0]   valid_back;
    wire [3:0]   fixed_back;

    // bit 63 of the |a|^2 word is the point's epoch tag; a word with a stale tag reads as zero
    wire stale = clean[LATENCY] || sums_back[63] != epoch[LATENCY];

    // |update of the next cycle, so the scrub write-back enable starts from a flop
    reg scrub_hold;

    always @(posedge clk)
        scrub_hold <= |{update[DEPTH-2:0], bin_found || sweep_grant || clean_grant} && !rst;

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : sum
            wire [63:0] word = k == 0 ? {1'b0, sums_back[62:0]} : sums_back[k * 64 +: 64];
            reg  [37*(DEPTH-1)-1:0] terms;
            reg  [63:0] old;
            reg  [63:0] write_data;
            wire [36:0] term_old = terms[37 * (DEPTH - 2) +: 37];
            wire [63:0] total = old + {{27{term_old[36]}}, term_old};

            always @(posedge clk) begin
                if (bin_found)
                    terms <= {terms[37*(DEPTH-2)-1:0], terms_found[k * 37 +: 37]};
                else
                    terms <= {terms[37*(DEPTH-2)-1:0], 37'd0};
                if (stale)
                    old <= 64'd0;
                else
                    old <= word;
                write_data <= k == 0 ? {epoch_old, total[62:0]} : total;
            end

            assign fetch_data[k * 64 +: 64] = stale ? 64'd0 : word;

            ecc_ram #(.DATA_W(64), .ADDR_W(12), .READ_LATENCY(LATENCY), .BANK_BITS(1), .WRITE_REGISTER(1)) ram (
                .clk(clk),
                .rst(rst),
                .wr_en(update_write),
                .wr_addr(addr_write),
                .wr_data(write_data),
                .rd_en(read_issue),
                .rd_addr(addr[11:0]),
                .rd_valid(valid_back[k]),
                .rd_data(sums_back[k * 64 +: 64]),
                .rd_corrected(fixed_back[k]),
                .rd_uncorrectable(uncorrectable_back[k]),
                .scrub_hold(scrub_hold),
                .err_corrected(err_corrected[k]),
                .err_uncorrectable(err_uncorrectable[k]),
                .cnt_corrected(cnt_corrected[k * 16 +: 16]),
                .cnt_uncorrectable(cnt_uncorrectable[k * 16 +: 16]),
                .scrub_sweeps(sweeps[k * 16 +: 16])
            );
        end
    endgenerate

    assign fetch_return = fetch[LATENCY];
    // the sum memories write one cycle after update_write, so a sweep step also waits for a
    // bin in its write cycle
    assign rmw_in_flight = |rmw;

    // flags of the buffer a bin or sweep step belongs to
    wire read_bad = update_back && !clean[LATENCY] && |uncorrectable_back;

    always @(posedge clk) begin
        flag_set0 <= 7'd0;
        flag_set1 <= 7'd0;
        if (!rst) begin
            if (buffer_found) begin
                flag_set1[FLAG_UNCORRECTABLE] <= take_found && entry_bad;
                flag_set1[FLAG_SATURATED]     <= bin_found && saturated_found;
            end else begin
                flag_set0[FLAG_UNCORRECTABLE] <= take_found && entry_bad;
                flag_set0[FLAG_SATURATED]     <= bin_found && saturated_found;
            end
            if (read_bad) begin
                if (buffer_back)
                    flag_set1[FLAG_UNCORRECTABLE] <= 1'b1;
                else
                    flag_set0[FLAG_UNCORRECTABLE] <= 1'b1;
            end
        end
    end

    // nothing of the frozen buffer may remain in flight when its readout starts

    reg [DEPTH-1:0] frozen_op;

    integer stage;
    always @* begin
        for (stage = 0; stage < DEPTH; stage = stage + 1)
            frozen_op[stage] = rmw[stage] && addr[12 * stage + 11] == frozen;
    end

    assign drain_busy = |(take_line & (frozen ? buffer_line : ~buffer_line)) || |frozen_op;

    // the four sum rams see the same port traffic and scrub in step
    assign scrub_sweeps[15:0] = sweeps[15:0];

    // The pipeline tracks its own valids, and corrected reads need no action here.
    // verilator lint_off UNUSEDSIGNAL
    wire unused = &{entry_valid, entry_fixed, valid_back, fixed_back, sweeps[63:16]};
    // verilator lint_on UNUSEDSIGNAL

endmodule

`default_nettype wire
