`default_nettype none

module fft_shared #(
    parameter ROM_DIR = "rtl/fft"
) (
    input  wire               clk,
    input  wire               rst,
    input  wire [2:0]         rst_p,

    input  wire               in_valid,
    input  wire               in_first,
    input  wire               in_select,
    input  wire signed [15:0] in_data_a,
    input  wire signed [15:0] in_data_b,
    input  wire [1:0]         in_band,
    input  wire               in_frame_ok,

    output reg                out_valid,
    output reg                out_first,
    output reg                out_last,
    output reg  signed [23:0] out_re_a,
    output reg  signed [23:0] out_im_a,
    output reg  signed [23:0] out_re_b,
    output reg  signed [23:0] out_im_b,
    output reg  [11:0]        out_bin,
    output reg  [1:0]         out_band,
    output reg                out_frame_ok,

    output wire               busy,
    output wire               frame_dropped,
    output wire [9:0]         ecc_corrected,
    output wire [9:0]         ecc_uncorrectable,
    output wire [15:0]        delay_sweeps
);

    localparam READ_LATENCY = 4;
    localparam READ_AHEAD = READ_LATENCY + 1;
    localparam [11:0] LAST_READ_A = 13'd4096 - READ_AHEAD;

    // receiver select
    wire signed [15:0] sample = in_select ? in_data_b : in_data_a;

    wire               bin_valid, bin_first, bin_last, bin_ok, bin_receiver;
    wire signed [23:0] bin_re, bin_im;
    wire [11:0]        bin_index;
    wire [1:0]         bin_band;

    fft #(.ROM_DIR(ROM_DIR)) transform (
        .clk(clk), .rst(rst), .rst_p(rst_p),
        .in_valid(in_valid), .in_first(in_first), .in_data(sample),
        .in_band(in_band), .in_receiver(in_select), .in_frame_ok(in_frame_ok),
        .out_valid(bin_valid), .out_first(bin_first), .out_last(bin_last),
        .out_re(bin_re), .out_im(bin_im), .out_bin(bin_index),
        .out_band(bin_band), .out_receiver(bin_receiver), .out_frame_ok(bin_ok),
        .busy(busy), .frame_dropped(frame_dropped),
        .ecc_corrected(ecc_corrected[8:0]), .ecc_uncorrectable(ecc_uncorrectable[8:0]));

    // output position of the bin, undoing the bit reversal
    wire [11:0] position;

    genvar b;
    generate
        for (b = 0; b < 12; b = b + 1) begin : reverse
            assign position[b] = bin_index[11 - b];
        end
    endgenerate

    // delay of receiver A's bins by one frame. A's bin at position j is stored at address j and
    // read five positions ahead, during A's last five bins and then B's. Write and read are
    // registered a cycle ahead of the RAM, so its inputs and the encoder start at flip-flops
    // that only feed the RAM, and the read address is never the one written in the same cycle.
    wire from_a = bin_valid && !bin_receiver;
    wire from_b = bin_valid && bin_receiver;
    wire read_ahead = from_a ? position >= LAST_READ_A : from_b && position < LAST_READ_A;

    reg        write_issue;
    reg [11:0] write_address;
    reg [48:0] write_word;
    reg        read_issue;
    reg [11:0] read_address;

    always @(posedge clk) begin
        if (rst) begin
            write_issue <= 1'b0;
            read_issue  <= 1'b0;
        end else begin
            write_issue <= from_a;
            read_issue  <= read_ahead;
        end
        // loaded only with A's bins, which also keeps them apart from the equal output registers
        if (from_a) begin
            write_address <= position;
            write_word    <= {bin_ok, bin_im, bin_re};
        end
        read_address  <= position + READ_AHEAD[11:0];
    end

    wire        held_valid;
    wire [48:0] held;
    wire        held_uncorrectable;
    wire [15:0] unused_count_corrected, unused_count_uncorrectable;

    ecc_ram #(.DATA_W(49), .ADDR_W(12), .READ_LATENCY(READ_LATENCY)) delay_line (
        .clk(clk),
        .rst(rst),
        .wr_en(write_issue),
        .wr_addr(write_address),
        .wr_data(write_word),
        .rd_en(read_issue),
        .rd_addr(read_address),
        .rd_valid(held_valid),
        .rd_data(held),
        .rd_corrected(),
        .rd_uncorrectable(held_uncorrectable),
        .scrub_hold(1'b0),
        .err_corrected(ecc_corrected[9]),
        .err_uncorrectable(ecc_uncorrectable[9]),
        .cnt_corrected(unused_count_corrected),
        .cnt_uncorrectable(unused_count_uncorrectable),
        .scrub_sweeps(delay_sweeps));

    // every bin of a B frame must meet a read issued for it, which holds only when its A frame
    // ended in the cycle before it, so a lone or late B frame is flagged
    reg  held_ok;
    wire held_good = held_valid && !held_uncorrectable;

    always @(posedge clk)
        if (rst)
            held_ok <= 1'b0;
        else if (from_b)
            held_ok <= (held_ok || bin_first) && held_good;

    // B's bin with A's bin of the same index
    always @(posedge clk) begin
        if (rst)
            out_valid <= 1'b0;
        else
            out_valid <= from_b;
        out_first <= bin_first;
        out_last  <= bin_last;
        out_bin   <= bin_index;
        out_band  <= bin_band;
        out_re_b  <= bin_re;
        out_im_b  <= bin_im;
        out_re_a  <= held[23:0];
        out_im_a  <= held[47:24];
        out_frame_ok <= bin_ok && held[48] && held_good && (held_ok || bin_first);
    end

endmodule

`default_nettype wire
