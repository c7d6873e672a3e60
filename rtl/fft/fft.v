`default_nettype none

module fft #(
    parameter ROM_DIR = "rtl/fft"
) (
    input  wire               clk,
    input  wire               rst,
    input  wire [2:0]         rst_p,

    input  wire               in_valid,
    input  wire               in_first,
    input  wire signed [15:0] in_data,
    input  wire [1:0]         in_band,
    input  wire               in_receiver,
    input  wire               in_frame_ok,

    output reg                out_valid,
    output reg                out_first,
    output reg                out_last,
    output reg  signed [23:0] out_re,
    output reg  signed [23:0] out_im,
    output reg  [11:0]        out_bin,
    output reg  [1:0]         out_band,
    output reg                out_receiver,
    output reg                out_frame_ok,

    output wire               busy,
    output wire               frame_dropped,
    output wire [8:0]         ecc_corrected,
    output wire [8:0]         ecc_uncorrectable
);

    localparam AGE_W = 14;

    // first-sample latency of every element, counted from the input register
    localparam [AGE_W-1:0] LAT_BF1_1 = 14'd8;
    localparam [AGE_W-1:0] LAT_BF2_1 = LAT_BF1_1 + 14'd2049;
    localparam [AGE_W-1:0] LAT_ROT_1 = LAT_BF2_1 + 14'd1025;
    localparam [AGE_W-1:0] LAT_BF1_2 = LAT_ROT_1 + 14'd6;
    localparam [AGE_W-1:0] LAT_BF2_2 = LAT_BF1_2 + 14'd513;
    localparam [AGE_W-1:0] LAT_ROT_2 = LAT_BF2_2 + 14'd257;
    localparam [AGE_W-1:0] LAT_BF1_3 = LAT_ROT_2 + 14'd6;
    localparam [AGE_W-1:0] LAT_BF2_3 = LAT_BF1_3 + 14'd129;
    localparam [AGE_W-1:0] LAT_ROT_3 = LAT_BF2_3 + 14'd65;
    localparam [AGE_W-1:0] LAT_BF1_4 = LAT_ROT_3 + 14'd6;
    localparam [AGE_W-1:0] LAT_BF2_4 = LAT_BF1_4 + 14'd33;
    localparam [AGE_W-1:0] LAT_ROT_4 = LAT_BF2_4 + 14'd17;
    localparam [AGE_W-1:0] LAT_BF1_5 = LAT_ROT_4 + 14'd6;
    localparam [AGE_W-1:0] LAT_BF2_5 = LAT_BF1_5 + 14'd9;
    localparam [AGE_W-1:0] LAT_ROT_5 = LAT_BF2_5 + 14'd5;
    localparam [AGE_W-1:0] LAT_BF1_6 = LAT_ROT_5 + 14'd6;
    localparam [AGE_W-1:0] LAT_BF2_6 = LAT_BF1_6 + 14'd3;
    localparam [AGE_W-1:0] LAT_ROUND = LAT_BF2_6 + 14'd2;

    // count-zero cycle of every element, element 0 last
    localparam ELEMENTS = 17;
    localparam [ELEMENTS*AGE_W-1:0] STARTS = {
        LAT_BF2_6 - 14'd1,
        LAT_BF1_6 - 14'd1,
        LAT_ROT_5 - 14'd7,
        LAT_BF2_5 - 14'd1,
        LAT_BF1_5 - 14'd1,
        LAT_ROT_4 - 14'd7,
        LAT_BF2_4 - 14'd1,
        LAT_BF1_4 - 14'd1,
        LAT_ROT_3 - 14'd7,
        LAT_BF2_3 - 14'd1,
        LAT_BF1_3 - 14'd1,
        LAT_ROT_2 - 14'd7,
        LAT_BF2_2 - 14'd1,
        LAT_BF1_2 - 14'd1,
        LAT_ROT_1 - 14'd7,
        LAT_BF2_1 - 14'd1,
        LAT_BF1_1 - 14'd1};

    // end of activity of each block RAM and rotation, with a margin, element 0 last
    localparam ENABLES = 11;
    localparam [ENABLES*AGE_W-1:0] ENDS = {
        LAT_ROT_5 + 14'd4112,
        LAT_ROT_4 + 14'd4112,
        LAT_ROT_3 + 14'd4112,
        LAT_BF2_3 + 14'd4176,
        LAT_BF1_3 + 14'd4240,
        LAT_ROT_2 + 14'd4112,
        LAT_BF2_2 + 14'd4368,
        LAT_BF1_2 + 14'd4624,
        LAT_ROT_1 + 14'd4112,
        LAT_BF2_1 + 14'd5136,
        LAT_BF1_1 + 14'd6160};

    // input register
    reg               valid_r;
    reg               first_r;
    reg signed [15:0] data_r;
    reg [1:0]         band_r;
    reg               receiver_r;
    reg               ok_r;

    always @(posedge clk) begin
        if (rst) begin
            valid_r <= 1'b0;
            first_r <= 1'b0;
        end else begin
            valid_r <= in_valid;
            first_r <= in_valid && in_first;
        end
        data_r <= in_valid ? in_data : 16'sd0;
        band_r <= in_band;
        receiver_r <= in_receiver;
        ok_r <= in_frame_ok;
    end

    // frame control
    wire [ELEMENTS-1:0] start;
    wire [ENABLES-1:0] enable;
    wire             running;
    wire [8:0]       read_errors;
    reg  [8:0]       read_error_r;
    reg              read_error_any;
    wire             frame_valid, frame_first, frame_last, frame_ok;
    wire [11:0]      frame_bin;
    wire [1:0]       frame_band;
    wire             frame_receiver;

    fft_control #(.AGE_W(AGE_W), .ELEMENTS(ELEMENTS), .STARTS(STARTS),
                  .ENABLES(ENABLES), .ENDS(ENDS), .OUT_AGE(LAT_ROUND - 14'd1)) control (
        .clk(clk),
        .rst_p(rst_p),
        .in_valid(valid_r),
        .in_first(first_r),
        .in_band(band_r),
        .in_receiver(receiver_r),
        .in_frame_ok(ok_r),
        .read_error(read_error_any),
        .start(start),
        .enable(enable),
        .busy(running),
        .dropped(frame_dropped),
        .out_valid(frame_valid),
        .out_first(frame_first),
        .out_last(frame_last),
        .out_bin(frame_bin),
        .out_band(frame_band),
        .out_receiver(frame_receiver),
        .out_frame_ok(frame_ok)
    );

    assign busy = running;

    // the memories are spread over the unit, so their error flags are registered twice on the way in
    always @(posedge clk) begin
        read_error_r <= read_errors;
        read_error_any <= |read_error_r;
    end

    // window
    wire signed [19:0] windowed;

    fft_window #(.INIT_FILE({ROM_DIR, "/fft_window.hex"})) window (
        .clk(clk),
        .rst(rst),
        .in_first(first_r),
        .in_data(data_r),
        .out_data(windowed),
        .read_error(read_errors[0]),
        .err_corrected(ecc_corrected[0]),
        .err_uncorrectable(ecc_uncorrectable[0])
    );

    // stage 1, real input
    wire signed [20:0] s1a_re, s1a_im;
    wire signed [21:0] s1b_re, s1b_im;
    wire signed [20:0] s1_re, s1_im;

    fft_butterfly #(.DELAY(2048), .WIDTH(20), .ROTATE(0), .REAL(1)) bf1_1 (
        .clk(clk), .rst(rst), .start(start[0]), .enable(enable[0]),
        .in_re(windowed), .in_im(20'sd0), .out_re(s1a_re), .out_im(s1a_im),
        .read_error(read_errors[1]), .err_corrected(ecc_corrected[1]),
        .err_uncorrectable(ecc_uncorrectable[1]));

    fft_butterfly #(.DELAY(1024), .WIDTH(21), .ROTATE(1)) bf2_1 (
        .clk(clk), .rst(rst), .start(start[1]), .enable(enable[1]),
        .in_re(s1a_re), .in_im(s1a_im), .out_re(s1b_re), .out_im(s1b_im),
        .read_error(read_errors[2]), .err_corrected(ecc_corrected[2]),
        .err_uncorrectable(ecc_uncorrectable[2]));

    fft_rotator #(.STAGE(1), .WIDTH(22),
                  .INIT_FILE({ROM_DIR, "/fft_twiddle_1.hex"})) rot_1 (
        .clk(clk), .rst(rst), .start(start[2]), .enable(enable[2]),
        .in_re(s1b_re), .in_im(s1b_im), .out_re(s1_re), .out_im(s1_im),
        .read_error(read_errors[3]), .err_corrected(ecc_corrected[3]),
        .err_uncorrectable(ecc_uncorrectable[3]));

    // stage 2
    wire signed [21:0] s2a_re, s2a_im;
    wire signed [22:0] s2b_re, s2b_im;
    wire signed [21:0] s2_re, s2_im;

    fft_butterfly #(.DELAY(512), .WIDTH(21)) bf1_2 (
        .clk(clk), .rst(rst), .start(start[3]), .enable(enable[3]),
        .in_re(s1_re), .in_im(s1_im), .out_re(s2a_re), .out_im(s2a_im),
        .read_error(read_errors[4]), .err_corrected(ecc_corrected[4]),
        .err_uncorrectable(ecc_uncorrectable[4]));

    fft_butterfly #(.DELAY(256), .WIDTH(22), .ROTATE(1)) bf2_2 (
        .clk(clk), .rst(rst), .start(start[4]), .enable(enable[4]),
        .in_re(s2a_re), .in_im(s2a_im), .out_re(s2b_re), .out_im(s2b_im),
        .read_error(read_errors[5]), .err_corrected(ecc_corrected[5]),
        .err_uncorrectable(ecc_uncorrectable[5]));

    fft_rotator #(.STAGE(2), .WIDTH(23),
                  .INIT_FILE({ROM_DIR, "/fft_twiddle_2.hex"})) rot_2 (
        .clk(clk), .rst(rst), .start(start[5]), .enable(enable[5]),
        .in_re(s2b_re), .in_im(s2b_im), .out_re(s2_re), .out_im(s2_im),
        .read_error(read_errors[6]), .err_corrected(ecc_corrected[6]),
        .err_uncorrectable(ecc_uncorrectable[6]));

    // stage 3
    wire signed [22:0] s3a_re, s3a_im;
    wire signed [23:0] s3b_re, s3b_im;
    wire signed [22:0] s3_re, s3_im;
    wire [1:0]         unused_rot_3;

    fft_butterfly #(.DELAY(128), .WIDTH(22)) bf1_3 (
        .clk(clk), .rst(rst), .start(start[6]), .enable(enable[6]),
        .in_re(s2_re), .in_im(s2_im), .out_re(s3a_re), .out_im(s3a_im),
        .read_error(read_errors[7]), .err_corrected(ecc_corrected[7]),
        .err_uncorrectable(ecc_uncorrectable[7]));

    fft_butterfly #(.DELAY(64), .WIDTH(23), .ROTATE(1)) bf2_3 (
        .clk(clk), .rst(rst), .start(start[7]), .enable(enable[7]),
        .in_re(s3a_re), .in_im(s3a_im), .out_re(s3b_re), .out_im(s3b_im),
        .read_error(read_errors[8]), .err_corrected(ecc_corrected[8]),
        .err_uncorrectable(ecc_uncorrectable[8]));

    fft_rotator #(.STAGE(3), .WIDTH(24)) rot_3 (
        .clk(clk), .rst(rst), .start(start[8]), .enable(enable[8]),
        .in_re(s3b_re), .in_im(s3b_im), .out_re(s3_re), .out_im(s3_im),
        .read_error(), .err_corrected(unused_rot_3[0]), .err_uncorrectable(unused_rot_3[1]));

    // stages 4 to 6 keep their delay lines in registers
    wire signed [23:0] s4a_re, s4a_im;
    wire signed [24:0] s4b_re, s4b_im;
    wire signed [23:0] s4_re, s4_im;

    fft_butterfly #(.DELAY(32), .WIDTH(23)) bf1_4 (
        .clk(clk), .rst(rst), .start(start[9]), .enable(1'b0),
        .in_re(s3_re), .in_im(s3_im), .out_re(s4a_re), .out_im(s4a_im),
        .read_error(), .err_corrected(), .err_uncorrectable());

    fft_butterfly #(.DELAY(16), .WIDTH(24), .ROTATE(1)) bf2_4 (
        .clk(clk), .rst(rst), .start(start[10]), .enable(1'b0),
        .in_re(s4a_re), .in_im(s4a_im), .out_re(s4b_re), .out_im(s4b_im),
        .read_error(), .err_corrected(), .err_uncorrectable());

    fft_rotator #(.STAGE(4), .WIDTH(25)) rot_4 (
        .clk(clk), .rst(rst), .start(start[11]), .enable(enable[9]),
        .in_re(s4b_re), .in_im(s4b_im), .out_re(s4_re), .out_im(s4_im),
        .read_error(), .err_corrected(), .err_uncorrectable());

    wire signed [24:0] s5a_re, s5a_im;
    wire signed [25:0] s5b_re, s5b_im;
    wire signed [24:0] s5_re, s5_im;

    fft_butterfly #(.DELAY(8), .WIDTH(24)) bf1_5 (
        .clk(clk), .rst(rst), .start(start[12]), .enable(1'b0),
        .in_re(s4_re), .in_im(s4_im), .out_re(s5a_re), .out_im(s5a_im),
        .read_error(), .err_corrected(), .err_uncorrectable());

    fft_butterfly #(.DELAY(4), .WIDTH(25), .ROTATE(1)) bf2_5 (
        .clk(clk), .rst(rst), .start(start[13]), .enable(1'b0),
        .in_re(s5a_re), .in_im(s5a_im), .out_re(s5b_re), .out_im(s5b_im),
        .read_error(), .err_corrected(), .err_uncorrectable());

    fft_rotator #(.STAGE(5), .WIDTH(26)) rot_5 (
        .clk(clk), .rst(rst), .start(start[14]), .enable(enable[10]),
        .in_re(s5b_re), .in_im(s5b_im), .out_re(s5_re), .out_im(s5_im),
        .read_error(), .err_corrected(), .err_uncorrectable());

    wire signed [25:0] s6a_re, s6a_im;
    wire signed [26:0] s6b_re, s6b_im;

    fft_butterfly #(.DELAY(2), .WIDTH(25)) bf1_6 (
        .clk(clk), .rst(rst), .start(start[15]), .enable(1'b0),
        .in_re(s5_re), .in_im(s5_im), .out_re(s6a_re), .out_im(s6a_im),
        .read_error(), .err_corrected(), .err_uncorrectable());

    fft_butterfly #(.DELAY(1), .WIDTH(26), .ROTATE(1)) bf2_6 (
        .clk(clk), .rst(rst), .start(start[16]), .enable(1'b0),
        .in_re(s6a_re), .in_im(s6a_im), .out_re(s6b_re), .out_im(s6b_im),
        .read_error(), .err_corrected(), .err_uncorrectable());

    // convergent rounding by two bits and saturation to 24 bits
    wire up_re = s6b_re[1] && (s6b_re[2] || s6b_re[0]);
    wire up_im = s6b_im[1] && (s6b_im[2] || s6b_im[0]);
    wire signed [24:0] round_re = s6b_re[26:2] + {24'd0, up_re};
    wire signed [24:0] round_im = s6b_im[26:2] + {24'd0, up_im};
    wire over_re = round_re[24] != round_re[23];
    wire over_im = round_im[24] != round_im[23];

    reg signed [23:0] result_re, result_im;

    always @(posedge clk) begin
        result_re <= over_re ? {round_re[24], {23{!round_re[24]}}} : round_re[23:0];
        result_im <= over_im ? {round_im[24], {23{!round_im[24]}}} : round_im[23:0];
    end

    // output register
    always @(posedge clk) begin
        out_valid <= frame_valid;
        out_first <= frame_first;
        out_last <= frame_last;
        out_bin <= frame_bin;
        out_band <= frame_band;
        out_receiver <= frame_receiver;
        out_frame_ok <= frame_ok;
        out_re <= result_re;
        out_im <= result_im;
    end

endmodule

`default_nettype wire
