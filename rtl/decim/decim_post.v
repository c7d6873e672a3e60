`default_nettype none

module decim_post (
    input  wire        clk,
    input  wire        rst,
    input  wire        restart,
    input  wire [15:0] gain,
    input  wire        zero_valid,
    input  wire        zero_first,
    input  wire [47:0] zero_word,
    input  wire        lower_valid,
    input  wire [1:0]  lower_band,
    input  wire        lower_first,
    input  wire [47:0] lower_word,
    input  wire        lower_saturated,
    output reg         ring_valid,
    output reg  [1:0]  ring_band,
    output reg         ring_first,
    output reg  [63:0] ring_word,
    output reg  [3:0]  band_saturated
);

    // a lower-band word waits one cycle if band 0 enters with it
    reg        held_valid;
    reg [1:0]  held_band;
    reg        held_first;
    reg [47:0] held_word;
    reg        held_saturated;

    always @(posedge clk) begin
        if (rst)
            held_valid <= 1'b0;
        else if (lower_valid)
            held_valid <= 1'b1;
        else if (!zero_valid)
            held_valid <= 1'b0;
        if (lower_valid) begin
            held_band      <= lower_band;
            held_first     <= lower_first;
            held_word      <= lower_word;
            held_saturated <= lower_saturated;
        end
    end

    reg        p0_valid;
    reg [1:0]  p0_band;
    reg        p0_first;
    reg [47:0] p0_word;
    reg        p0_saturated;

    always @(posedge clk) begin
        if (rst)
            p0_valid <= 1'b0;
        else
            p0_valid <= zero_valid || held_valid;
        p0_band      <= zero_valid ? 2'd0 : held_band;
        p0_first     <= zero_valid ? zero_first : held_first;
        p0_word      <= zero_valid ? zero_word : held_word;
        p0_saturated <= zero_valid ? 1'b0 : held_saturated;
    end

    // dc removal
    reg signed [58:0] dc [0:3];
    wire signed [58:0] dc_old = p0_first ? 59'sd0 : dc[p0_band];
    wire signed [48:0] dc_estimate = dc_old[58:10];
    wire signed [48:0] dc_free = {p0_word[47], p0_word} - dc_estimate;

    wire [3:0] p0_gain = gain[{p0_band, 2'b00} +: 4];

    reg               p1_valid;
    reg [1:0]         p1_band;
    reg               p1_first;
    reg               p1_saturated;
    reg signed [48:0] p1_y;
    reg signed [58:0] p1_dc;
    reg [3:0]         p1_shift;

    always @(posedge clk) begin
        p1_valid     <= p0_valid && !rst;
        p1_band      <= p0_band;
        p1_first     <= p0_first;
        p1_saturated <= p0_saturated;
        p1_y         <= dc_free;
        p1_dc        <= dc_old;
        p1_shift     <= 4'd15 - p0_gain;
        if (p1_valid)
            dc[p1_band] <= p1_dc + {{10{p1_y[48]}}, p1_y};
    end

    // gain shift by 8 + (15 - gain), in two steps
    // only bits 16..0 of the shifted value reach the sample. The bits above only decide the
    // saturation, so they are reduced to flags that say whether they all equal the sign, one flag
    // per fine shift, and never shifted themselves.
    wire [48:24] p1_equal = p1_y[48:24] ~^ {25{p1_y[48]}};
    wire [39:24] p1_same_from;

    genvar i;
    generate
        for (i = 24; i < 40; i = i + 1) begin : same
            assign p1_same_from[i] = &p1_equal[48:i];
        end
    endgenerate

    reg               p2_valid;
    reg [1:0]         p2_band;
    reg               p2_first;
    reg               p2_saturated;
    reg               p2_sign;
    reg [19:0]        p2_low;
    reg [3:0]         p2_same;
    reg [1:0]         p2_shift;

    always @(posedge clk) begin
        p2_valid     <= p1_valid && !rst;
        p2_band      <= p1_band;
        p2_first     <= p1_first;
        p2_saturated <= p1_saturated;
        p2_sign      <= p1_y[48];
        p2_shift     <= p1_shift[1:0];
        case (p1_shift[3:2])
            2'd0: begin
                p2_low  <= p1_y[27:8];
                p2_same <= p1_same_from[27:24];
            end
            2'd1: begin
                p2_low  <= p1_y[31:12];
                p2_same <= p1_same_from[31:28];
            end
            2'd2: begin
                p2_low  <= p1_y[35:16];
                p2_same <= p1_same_from[35:32];
            end
            default: begin
                p2_low  <= p1_y[39:20];
                p2_same <= p1_same_from[39:36];
            end
        endcase
    end

    reg               p3_valid;
    reg [1:0]         p3_band;
    reg               p3_first;
    reg               p3_saturated;
    reg               p3_sign;
    reg [16:0]        p3_t;
    reg               p3_same;

    always @(posedge clk) begin
        p3_valid     <= p2_valid && !rst;
        p3_band      <= p2_band;
        p3_first     <= p2_first;
        p3_saturated <= p2_saturated;
        p3_sign      <= p2_sign;
        p3_t         <= p2_low[p2_shift +: 17];
        p3_same      <= p2_same[p2_shift];
    end

    // round half up, saturate to 16 bits; the range test looks at the unrounded value, so only
    // the low 16 bits need the adder
    wire        fits = p3_same && !(!p3_sign && &p3_t[15:0]);
    wire [15:0] rounded = p3_t[16:1] + {15'd0, p3_t[0]};

    reg [3:0]  p4_hit;
    reg [1:0]  p4_band;
    reg        p4_first;
    reg        p4_saturated;
    reg [15:0] p4_sample;

    always @(posedge clk) begin
        p4_hit       <= p3_valid && !rst ? 4'b0001 << p3_band : 4'b0000;
        p4_band      <= p3_band;
        p4_first     <= p3_first;
        p4_saturated <= p3_saturated || !fits;
        p4_sample    <= fits ? rounded : {p3_sign, {15{~p3_sign}}};
    end

    // four samples per ring word, first sample lowest; samples shift in from the top
    // the partial words sit in LUT RAM, whose read port replaces a 48-bit band multiplexer
    (* ram_style = "distributed" *)
    reg [47:0]  gather [0:3];
    reg [7:0]   lane;
    reg [3:0]   first_word;
    reg [3:0]   waiting;
    wire [3:0] word_done;

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : pack
            assign word_done[g] = p4_hit[g] && !p4_first && lane[2*g +: 2] == 2'd3;

            always @(posedge clk)
                if (rst || restart) begin
                    waiting[g]        <= 1'b1;
                    band_saturated[g] <= 1'b0;
                end else if (p4_hit[g]) begin
                    waiting[g]        <= waiting[g] && !p4_first;
                    band_saturated[g] <= p4_saturated && (p4_first || !waiting[g]) ||
                                         band_saturated[g] && !p4_first;
                end

            always @(posedge clk) begin
                if (rst) begin
                    lane[2*g +: 2]    <= 2'd0;
                    first_word[g]     <= 1'b0;
                end else if (p4_hit[g]) begin
                    if (p4_first) begin
                        lane[2*g +: 2] <= 2'd1;
                        first_word[g] <= 1'b1;
                    end else begin
                        lane[2*g +: 2] <= lane[2*g +: 2] + 2'd1;
                        if (lane[2*g +: 2] == 2'd3)
                            first_word[g] <= 1'b0;
                    end
                end
            end
        end
    endgenerate

    wire [47:0] gathered = gather[p4_band];

    always @(posedge clk) begin
        if (|p4_hit)
            gather[p4_band] <= {p4_sample, gathered[47:16]};
        if (rst)
            ring_valid <= 1'b0;
        else
            ring_valid <= |word_done;
        ring_band  <= p4_band;
        ring_first <= first_word[p4_band];
        ring_word  <= {p4_sample, gathered};
    end

endmodule

`default_nettype wire
