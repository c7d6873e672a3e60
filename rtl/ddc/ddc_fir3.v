`default_nettype none

module ddc_fir3 (
    input  wire               clk,
    input  wire               cancel,
    input  wire [3:0]         slot,
    input  wire signed [17:0] in_i,
    input  wire signed [17:0] in_q,
    input  wire               in_valid,
    input  wire               in_fresh,
    output reg  signed [23:0] out_i,
    output reg  signed [23:0] out_q,
    output reg                out_next,
    output reg                out_fresh
);

    // The 36-sample line is six segments of six samples in LUT RAM, I in words 0 to 5 and Q in
    // 8 to 13. Segments 0 to 2 hold ages 0 to 17 for the near taps of lanes 0 to 2, segments 3
    // to 5 ages 18 to 35 for the far taps of lanes 2 to 0. A push writes I in one cycle and Q
    // in the next, each segment taking the oldest word of the one before it.
    reg signed [17:0] held_q;
    reg               push_q;
    // any start below 6 works for the ring pointer, but a four-state run needs a known one
    reg [2:0]         pointer = 3'd0;
    reg [5:0]         fill;
    reg               line_fresh;

    wire       pushing = in_valid || push_q;
    wire [2:0] oldest = pointer == 3'd5 ? 3'd0 : pointer + 3'd1;
    wire [5:0] fill_next = in_valid && in_fresh ? 6'd1 : in_valid && fill != 6'd36 ? fill + 6'd1 : fill;

    always @(posedge clk) begin
        push_q <= in_valid;
        if (in_valid)
            held_q <= in_q;
        if (push_q)
            pointer <= oldest;
        fill <= fill_next;
        if (cancel)
            line_fresh <= 1'b0;
        else if (in_valid)
            line_fresh <= in_fresh;
    end

    // schedule: three lanes of six pairs, I in phases 0 to 5 (slots 4 to 9), Q in 6 to 11.
    // Every read control is registered a cycle ahead; the pushes fall in slots 2 and 3.
    wire [3:0] phase_ahead = slot - 4'd3;
    wire       channel_ahead = phase_ahead >= 4'd6;
    wire [2:0] term_ahead = channel_ahead ? phase_ahead[2:0] - 3'd6 : phase_ahead[2:0];
    wire [2:0] pointer_ahead = push_q ? oldest : pointer;
    wire [2:0] oldest_ahead = pointer_ahead == 3'd5 ? 3'd0 : pointer_ahead + 3'd1;
    wire       push_ahead = slot == 4'd1 || slot == 4'd2;

    // ages 6L + term (near) and 35 - 6L - term (far) sit at these words in every segment
    wire [3:0] near_sum = {1'b0, pointer_ahead} + 4'd6 - {1'b0, term_ahead};
    wire [3:0] far_sum = {1'b0, pointer_ahead} + 4'd1 + {1'b0, term_ahead};
    wire [2:0] near_word = near_sum >= 4'd6 ? near_sum[2:0] - 3'd6 : near_sum[2:0];
    wire [2:0] far_word = far_sum >= 4'd6 ? far_sum[2:0] - 3'd6 : far_sum[2:0];

    reg       active;
    reg [2:0] term, term_1, term_coef;
    reg [3:0] near_address, far_address;
    reg [5:0] fill_ahead;

    always @(posedge clk) begin
        active       <= phase_ahead < 4'd12;
        term         <= term_ahead;
        term_1       <= term;
        term_coef    <= term_1;
        near_address <= push_ahead ? {slot == 4'd2, oldest_ahead} : {channel_ahead, near_word};
        far_address  <= push_ahead ? {slot == 4'd2, oldest_ahead} : {channel_ahead, far_word};
        fill_ahead   <= fill_next;
    end

    wire signed [17:0] segment_out [0:5];

    genvar s;
    generate
        for (s = 0; s < 6; s = s + 1) begin : segments
            reg signed [17:0] words [0:15];
            wire signed [17:0] write_data;

            if (s == 0) begin : head
                assign write_data = push_q ? held_q : in_i;
            end else begin : link
                assign write_data = segment_out[s - 1];
            end

            always @(posedge clk)
                if (pushing)
                    words[{push_q, oldest}] <= write_data;

            assign segment_out[s] = words[s < 3 ? near_address : far_address];
        end
    endgenerate

    wire signed [39:0] acc [0:2];

    // the lanes run in step, so lane 0 stands for all three
    /* verilator lint_off UNUSEDSIGNAL */
    wire [2:0] acc_valid;
    wire [2:0] acc_fresh;
    /* verilator lint_on UNUSEDSIGNAL */

    genvar lane;
    generate
        for (lane = 0; lane < 3; lane = lane + 1) begin : lanes
            wire [5:0] pair = 6 * lane + {3'd0, term};
            wire [4:0] pair_coef = 6 * lane + {2'd0, term_coef};
            wire       near_valid = pair < fill_ahead;
            wire       far_valid = 6'd35 - pair < fill_ahead;
            wire signed [17:0] coef, coef_negated;

            // the coefficient follows its operands by two cycles, when the sign of their sum is known
            ddc_coefficients #(.STAGE(2)) table_3 (.index(pair_coef), .coef(coef));
            ddc_coefficients #(.STAGE(3)) table_3_negated (.index(pair_coef), .coef(coef_negated));

            ddc_mac #(.IN_W(18), .ACC_W(40), .START(lane == 0 ? 40'd2048 : 40'd0), .MAGNITUDE(1)) mac (
                .clk(clk), .cancel(cancel),
                .in_valid(active), .in_start(term == 3'd0), .in_last(term == 3'd5), .in_fresh(line_fresh),
                .in_a(near_valid ? segment_out[lane] : 18'sd0),
                .in_b(far_valid ? segment_out[5 - lane] : 18'sd0),
                .in_coef(coef), .in_coef_negated(coef_negated),
                .out_acc(acc[lane]), .out_valid(acc_valid[lane]), .out_fresh(acc_fresh[lane]));
        end
    endgenerate

    // lane sum; the I sums arrive in slot 14, the Q sums in slot 4
    reg signed [39:0] sum_01, acc_2;
    reg               sum_valid_1, sum_q_1, sum_fresh_1;
    reg signed [39:0] total;
    reg               total_valid, total_q;

    always @(posedge clk) begin
        sum_01      <= acc[0] + acc[1];
        acc_2       <= acc[2];
        sum_valid_1 <= acc_valid[0];
        sum_q_1     <= !slot[3];
        sum_fresh_1 <= acc_fresh[0] && !cancel;
        total       <= sum_01 + acc_2;
        total_valid <= sum_valid_1;
        total_q     <= sum_q_1;
    end

    wire signed [23:0] rounded;

    ddc_round #(.IN_W(40), .SHIFT(12), .OUT_W(24)) round (.value(total), .result(rounded));

    // out_next and out_fresh lead the Q result by a cycle
    always @(posedge clk) begin
        out_next  <= sum_valid_1 && sum_q_1;
        out_fresh <= sum_valid_1 && sum_q_1 && sum_fresh_1 && !cancel;
        if (total_valid && !total_q)
            out_i <= rounded;
        if (total_valid && total_q)
            out_q <= rounded;
    end

endmodule

`default_nettype wire
