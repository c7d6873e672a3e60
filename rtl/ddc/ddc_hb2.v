`default_nettype none

module ddc_hb2 (
    input  wire               clk,
    input  wire               cancel,
    input  wire [3:0]         slot,
    input  wire signed [16:0] in_i,
    input  wire signed [16:0] in_q,
    input  wire               in_valid,
    input  wire               in_fresh,
    output reg  signed [17:0] out_i,
    output reg  signed [17:0] out_q,
    output reg                out_valid,
    output reg                out_fresh
);

    // The push in slot 13 ends an output window and goes to the even line, the push in slot 5
    // to the odd line, of which only the centre tap is used. Both are LUT RAM.
    wire window_end = slot[3];
    wire push_even = in_valid && window_end;
    wire push_odd = in_valid && !window_end;

    reg signed [16:0] even_i [0:15];
    reg signed [16:0] even_q [0:15];
    reg signed [16:0] odd_i [0:15];
    reg signed [16:0] odd_q [0:15];
    // any start works for the ring pointers, but a four-state run needs a known one
    reg [3:0]         even_pointer = 4'd0, odd_pointer = 4'd0;
    reg [3:0]         even_fill, odd_fill;

    wire [3:0] fill_next = push_even && in_fresh ? 4'd1
                         : push_odd && in_fresh ? 4'd0
                         : push_even && even_fill != 4'd14 ? even_fill + 4'd1 : even_fill;
    wire [3:0] odd_fill_next = push_odd && in_fresh ? 4'd1
                             : push_even && in_fresh ? 4'd0
                             : push_odd && odd_fill != 4'd8 ? odd_fill + 4'd1 : odd_fill;

    always @(posedge clk) begin
        if (push_even) begin
            even_i[even_pointer + 4'd1] <= in_i;
            even_q[even_pointer + 4'd1] <= in_q;
            even_pointer <= even_pointer + 4'd1;
        end
        if (push_odd) begin
            odd_i[odd_pointer + 4'd1] <= in_i;
            odd_q[odd_pointer + 4'd1] <= in_q;
            odd_pointer <= odd_pointer + 4'd1;
        end
        even_fill <= fill_next;
        odd_fill  <= odd_fill_next;
    end

    // window tag
    reg pending;
    reg window_fresh;

    always @(posedge clk) begin
        if (cancel) begin
            pending      <= 1'b0;
            window_fresh <= 1'b0;
        end else if (push_even) begin
            pending      <= 1'b0;
            window_fresh <= pending || in_fresh;
        end else if (push_odd) begin
            pending <= pending || in_fresh;
        end
    end

    // schedule: I in phases 0 to 7, Q in 8 to 15 after the odd push; the last step is the centre tap.
    // Phase is slot - 14, and every read control is registered a cycle ahead.
    wire [3:0] phase_ahead = slot - 4'd13;
    wire [2:0] term_ahead = phase_ahead[2:0];
    wire [3:0] near_ahead = {1'b0, term_ahead};
    wire [3:0] far_ahead = 4'd13 - near_ahead;
    wire [3:0] middle_ahead = phase_ahead[3] ? 4'd7 : 4'd6;
    wire [3:0] pointer_ahead = push_even ? even_pointer + 4'd1 : even_pointer;
    wire [3:0] odd_ahead = push_odd ? odd_pointer + 4'd1 : odd_pointer;

    reg       channel_q;
    reg [2:0] term_read, term;
    reg [3:0] address_a, address_b, address_middle;
    reg       valid_a, valid_b, valid_middle;

    always @(posedge clk) begin
        channel_q      <= phase_ahead[3];
        term_read      <= term_ahead;
        term           <= term_read;
        address_a      <= pointer_ahead - near_ahead;
        address_b      <= pointer_ahead - far_ahead;
        address_middle <= odd_ahead - middle_ahead;
        valid_a        <= near_ahead < fill_next;
        valid_b        <= far_ahead < fill_next;
        valid_middle   <= middle_ahead < odd_fill_next;
    end

    wire centre = term_read == 3'd7;

    wire signed [16:0] even_a = channel_q ? even_q[address_a] : even_i[address_a];
    wire signed [16:0] even_b = channel_q ? even_q[address_b] : even_i[address_b];
    wire signed [16:0] odd_word = channel_q ? odd_q[address_middle] : odd_i[address_middle];
    wire signed [16:0] middle = valid_middle ? odd_word : 17'sd0;

    // the coefficient follows its operands by a cycle
    wire signed [17:0] coef;

    ddc_coefficients #(.STAGE(1)) table_2 (.index({2'd0, term}), .coef(coef));

    wire signed [39:0] acc;
    wire               acc_valid;
    wire               acc_fresh;

    ddc_mac #(.IN_W(17), .ACC_W(40), .START(40'd65536), .FEEDBACK_W(17)) mac (
        .clk(clk), .cancel(cancel),
        .in_valid(1'b1), .in_start(term_read == 3'd0), .in_last(centre), .in_fresh(window_fresh),
        .in_a(centre ? middle : valid_a ? even_a : 17'sd0),
        .in_b(centre ? middle : valid_b ? even_b : 17'sd0),
        .in_coef(coef), .in_coef_negated(18'sd0),
        .out_acc(acc), .out_valid(acc_valid), .out_fresh(acc_fresh));

    // drop 17 bits with error feedback and saturate to 18 bits, symmetric because FIR3 pre-adds
    // two outputs into an unsigned magnitude; the I result arrives in slot 9, the Q result in slot 1
    wire signed [17:0] rounded;

    ddc_round #(.IN_W(40), .SHIFT(17), .OUT_W(18), .SYMMETRIC(1)) round (.value(acc), .result(rounded));

    always @(posedge clk) begin
        out_valid <= acc_valid && !slot[3];
        out_fresh <= acc_valid && !slot[3] && acc_fresh && !cancel;
        if (acc_valid && slot[3])
            out_i <= rounded;
        if (acc_valid && !slot[3])
            out_q <= rounded;
    end

endmodule

`default_nettype wire
