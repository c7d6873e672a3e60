`default_nettype none

module decim_rx #(
    parameter READ_LATENCY = 4
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        restart,
    input  wire        in_valid,
    input  wire [31:0] residual,
    input  wire [15:0] gain,
    input  wire [43:0] ring_ptr,
    input  wire        rd_req,
    input  wire [1:0]  rd_band,
    input  wire [10:0] rd_word,
    output reg  [3:0]  word_wr,
    output reg         word_first,
    output wire [15:0] frame_data,
    output wire        unwrap_saturated,
    output wire [3:0]  band_saturated,
    output wire        ecc_corrected,
    output wire        ecc_uncorrectable,
    output wire [47:0] ecc_cnt_corrected,
    output wire [47:0] ecc_cnt_uncorrectable,
    output wire [47:0] ecc_scrub_sweeps
);

    // gain shifts hold for a whole average
    reg [15:0] gain_held;

    always @(posedge clk)
        if (rst || restart)
            gain_held <= gain;

    wire               zero_valid;
    wire               zero_first;
    wire signed [39:0] zero_unwrapped;

    decim_unwrap unwrap (
        .clk(clk), .rst(rst), .restart(restart),
        .in_valid(in_valid), .residual(residual),
        .out_valid(zero_valid), .out_first(zero_first), .out_word(zero_unwrapped),
        .saturated(unwrap_saturated));

    wire [47:0] zero_word = {zero_unwrapped, 8'd0};

    wire        lower_valid;
    wire [1:0]  lower_band;
    wire        lower_first;
    wire [47:0] lower_word;
    wire        lower_saturated;
    wire        cic_valid;
    wire [1:0]  cic_stage;
    wire [47:0] cic_word;

    decim_cic cic (
        .clk(clk), .rst(rst),
        .in_valid(zero_valid), .in_first(zero_first), .in_word(zero_word),
        .feed_valid(lower_valid), .feed_band(lower_band), .feed_word(lower_word),
        .out_valid(cic_valid), .out_stage(cic_stage), .out_word(cic_word));

    wire fir_corrected;
    wire fir_uncorrectable;

    decim_fir #(.READ_LATENCY(READ_LATENCY)) fir (
        .clk(clk), .rst(rst), .restart(zero_valid && zero_first),
        .hist_valid(cic_valid), .hist_stage(cic_stage), .hist_word(cic_word),
        .out_valid(lower_valid), .out_band(lower_band), .out_first(lower_first),
        .out_word(lower_word), .out_saturated(lower_saturated),
        .ecc_corrected(fir_corrected), .ecc_uncorrectable(fir_uncorrectable));

    wire        ring_valid;
    wire [1:0]  ring_band;
    wire        ring_first;
    wire [63:0] ring_word;

    decim_post post (
        .clk(clk), .rst(rst), .restart(restart), .gain(gain_held),
        .zero_valid(zero_valid), .zero_first(zero_first), .zero_word(zero_word),
        .lower_valid(lower_valid), .lower_band(lower_band), .lower_first(lower_first),
        .lower_word(lower_word), .lower_saturated(lower_saturated),
        .ring_valid(ring_valid), .ring_band(ring_band), .ring_first(ring_first),
        .ring_word(ring_word), .band_saturated(band_saturated));

    wire ring_corrected;
    wire ring_uncorrectable;

    decim_ring #(.READ_LATENCY(READ_LATENCY)) ring (
        .clk(clk), .rst(rst),
        .wr_valid(ring_valid), .wr_band(ring_band), .wr_word(ring_word), .ring_ptr(ring_ptr),
        .rd_req(rd_req), .rd_band(rd_band), .rd_word(rd_word),
        .frame_data(frame_data),
        .ecc_corrected(ring_corrected), .ecc_uncorrectable(ring_uncorrectable),
        .cnt_corrected(ecc_cnt_corrected), .cnt_uncorrectable(ecc_cnt_uncorrectable),
        .scrub_sweeps(ecc_scrub_sweeps));

    assign ecc_corrected = ring_corrected || fir_corrected;
    assign ecc_uncorrectable = ring_uncorrectable || fir_uncorrectable;

    // word written, for the scheduler's pointers and frame cadence
    always @(posedge clk) begin
        if (rst) begin
            word_wr    <= 4'b0000;
            word_first <= 1'b0;
        end else begin
            word_wr    <= ring_valid ? 4'b0001 << ring_band : 4'b0000;
            word_first <= ring_valid && ring_first;
        end
    end

endmodule

`default_nettype wire
