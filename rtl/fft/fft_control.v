`default_nettype none

module fft_control #(
    parameter AGE_W = 14,
    parameter ELEMENTS = 17,
    parameter [ELEMENTS*AGE_W-1:0] STARTS = {ELEMENTS*AGE_W{1'b0}},
    parameter ENABLES = 11,
    parameter [ENABLES*AGE_W-1:0] ENDS = {ENABLES*AGE_W{1'b0}},
    parameter [AGE_W-1:0] OUT_AGE = 4137
) (
    input  wire             clk,
    input  wire [2:0]       rst_p,

    input  wire             in_valid,
    input  wire             in_first,
    input  wire [1:0]       in_band,
    input  wire             in_receiver,
    input  wire             in_frame_ok,
    input  wire             read_error,

    output reg  [ELEMENTS-1:0] start,
    output reg  [ENABLES-1:0] enable,
    output reg              busy,
    output reg              dropped,

    output reg              out_valid,
    output reg              out_first,
    output reg              out_last,
    output reg  [11:0]      out_bin,
    output reg  [1:0]       out_band,
    output reg              out_receiver,
    output reg              out_frame_ok
);

    localparam [AGE_W-1:0] AGE_MAX = {AGE_W{1'b1}};
    localparam [AGE_W-1:0] FRAME = 4096;
    localparam [AGE_W-1:0] BUSY_END = OUT_AGE + 14'd4100;

    wire begin_frame = in_first && in_valid;
    wire [AGE_W-1:0] age_cur;
    wire [AGE_W-1:0] age_prev;

    // protected frame state, one entry for the newest frame and one for the frame before it
    wire [2:0] band_cur, band_prev;
    wire       ok_cur, ok_prev;

    wire [AGE_W-1:0] cur_next = (age_cur == AGE_MAX) ? AGE_MAX : age_cur + 1'b1;
    wire [AGE_W-1:0] prev_next = (age_prev == AGE_MAX) ? AGE_MAX : age_prev + 1'b1;
    wire loading = (age_cur < FRAME);

    // a frame cut short by the next one is dropped, and the frame before it keeps its slot
    wire shift = begin_frame && !loading;

    tmr_reg #(.WIDTH(AGE_W), .INIT(AGE_MAX)) age_cur_reg (
        .clk(clk), .rst_p(rst_p), .en(1'b1),
        .d(begin_frame ? {{(AGE_W-1){1'b0}}, 1'b1} : cur_next), .q(age_cur));

    tmr_reg #(.WIDTH(AGE_W), .INIT(AGE_MAX)) age_prev_reg (
        .clk(clk), .rst_p(rst_p), .en(1'b1),
        .d(shift ? cur_next : prev_next), .q(age_prev));

    // band with the receiver tag above it
    tmr_reg #(.WIDTH(6), .INIT(6'd0)) band_reg (
        .clk(clk), .rst_p(rst_p), .en(begin_frame),
        .d({shift ? band_cur : band_prev, in_receiver, in_band}), .q({band_prev, band_cur}));

    // a missing sample or an uncorrectable read spoils the frames in flight
    wire ok_cur_keep = ok_cur && !read_error && !(loading && !in_valid);
    wire ok_prev_keep = ok_prev && !read_error;

    tmr_reg #(.WIDTH(2), .INIT(2'b00)) ok_reg (
        .clk(clk), .rst_p(rst_p), .en(1'b1),
        .d(begin_frame ? {shift ? ok_cur_keep : ok_prev_keep, in_frame_ok} : {ok_prev_keep, ok_cur_keep}),
        .q({ok_prev, ok_cur}));

    always @(posedge clk)
        dropped <= begin_frame && loading;

    // each element restarts its own count from a registered token, one cycle after the age match
    integer e;
    always @(posedge clk)
        for (e = 0; e < ELEMENTS; e = e + 1)
            start[e] <= (age_cur == STARTS[e*AGE_W +: AGE_W] - 1'b1)
                     || (age_prev == STARTS[e*AGE_W +: AGE_W] - 1'b1);

    // one enable per block RAM or rotation, each with its own end, so that no single net
    // reaches all of them
    integer m;
    always @(posedge clk)
        for (m = 0; m < ENABLES; m = m + 1)
            enable[m] <= begin_frame || (age_cur < ENDS[m*AGE_W +: AGE_W]);

    // output sequence, started when a frame reaches the output, which can outlive both slots
    wire [12:0] out_pos;
    wire [2:0]  out_band_q;
    wire        out_ok_q;

    reg from_cur, from_prev;

    always @(posedge clk) begin
        from_cur <= (age_cur == OUT_AGE - 1'b1);
        from_prev <= (age_prev == OUT_AGE - 1'b1);
    end

    wire launch = from_cur || from_prev;

    tmr_reg #(.WIDTH(13), .INIT(13'h1000)) out_pos_reg (
        .clk(clk), .rst_p(rst_p), .en(1'b1),
        .d(launch ? 13'd0 : (out_pos[12] ? out_pos : out_pos + 1'b1)), .q(out_pos));

    tmr_reg #(.WIDTH(4), .INIT(4'd0)) out_meta_reg (
        .clk(clk), .rst_p(rst_p), .en(1'b1),
        .d(launch ? (from_prev ? {band_prev, ok_prev_keep} : {band_cur, ok_cur_keep})
                  : {out_band_q, out_ok_q && !read_error}),
        .q({out_band_q, out_ok_q}));

    integer b;
    always @(posedge clk) begin
        out_valid <= !out_pos[12];
        out_first <= (out_pos == 13'd0);
        out_last <= (out_pos == 13'd4095);
        for (b = 0; b < 12; b = b + 1)
            out_bin[b] <= out_pos[11 - b];
        out_band <= out_band_q[1:0];
        out_receiver <= out_band_q[2];
        out_frame_ok <= out_ok_q;
        busy <= begin_frame || (age_cur < BUSY_END);
    end

endmodule

`default_nettype wire
