`default_nettype none

module ddc_hb1 (
    input  wire               clk,
    input  wire               cancel,
    input  wire [2:0]         slot,
    input  wire signed [16:0] in_i,
    input  wire signed [16:0] in_q,
    input  wire               in_valid,
    input  wire               in_fresh,
    output reg  signed [16:0] out_i,
    output reg  signed [16:0] out_q,
    output reg                out_valid,
    output reg                out_fresh
);

    // The pushes in slots 0 and 8 end an output window and go to the even line, words 0 to 7 of
    // the LUT RAM. The pushes in slots 4 and 12 go to the odd line, words 8 to 15, of which only
    // the centre tap is used.
    wire window_end = slot == 3'd0;
    wire push_even = in_valid && window_end;
    wire push_odd = in_valid && !window_end;

    reg signed [16:0] line_i [0:15];
    reg signed [16:0] line_q [0:15];
    // any start works for the ring pointers, but a four-state run needs a known one
    reg [2:0]         even_pointer = 3'd0, odd_pointer = 3'd0;
    reg [2:0]         even_fill, odd_fill;

    wire [2:0] even_fill_next = push_even && in_fresh ? 3'd1
                              : push_odd && in_fresh ? 3'd0
                              : push_even && even_fill != 3'd6 ? even_fill + 3'd1 : even_fill;
    wire [2:0] odd_fill_next = push_odd && in_fresh ? 3'd1
                             : push_even && in_fresh ? 3'd0
                             : push_odd && odd_fill != 3'd4 ? odd_fill + 3'd1 : odd_fill;
    wire [3:0] write_address = push_even ? {1'b0, even_pointer + 3'd1} : {1'b1, odd_pointer + 3'd1};

    always @(posedge clk) begin
        if (in_valid) begin
            line_i[write_address] <= in_i;
            line_q[write_address] <= in_q;
        end
        if (push_even)
            even_pointer <= even_pointer + 3'd1;
        if (push_odd)
            odd_pointer <= odd_pointer + 3'd1;
        even_fill <= even_fill_next;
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

    // schedule: I in phases 0 to 3, Q in 4 to 7 after the odd push; the last step is the centre tap,
    // read at the same word by both ports. Phase is slot - 1, and every read control is registered
    // a cycle ahead.
    wire [2:0] phase_ahead = slot;
    wire [1:0] term_ahead = phase_ahead[1:0];
    wire       centre_ahead = term_ahead == 2'd3;
    wire [2:0] near_ahead = {1'b0, term_ahead};
    wire [2:0] far_ahead = 3'd5 - near_ahead;
    wire [2:0] middle_ahead = phase_ahead[2] ? 3'd3 : 3'd2;
    wire [2:0] even_ahead = push_even ? even_pointer + 3'd1 : even_pointer;
    wire [2:0] odd_ahead = push_odd ? odd_pointer + 3'd1 : odd_pointer;

    reg       channel_q;
    reg [1:0] term_read, term;
    reg [3:0] address_a, address_b;
    reg       valid_a, valid_b;

    always @(posedge clk) begin
        channel_q <= phase_ahead[2];
        term_read <= term_ahead;
        term      <= term_read;
        address_a <= centre_ahead ? {1'b1, odd_ahead - middle_ahead} : {1'b0, even_ahead - near_ahead};
        address_b <= centre_ahead ? {1'b1, odd_ahead - middle_ahead} : {1'b0, even_ahead - far_ahead};
        valid_a   <= centre_ahead ? middle_ahead < odd_fill_next : near_ahead < even_fill_next;
        valid_b   <= centre_ahead ? middle_ahead < odd_fill_next : far_ahead < even_fill_next;
    end

    wire signed [16:0] word_a = channel_q ? line_q[address_a] : line_i[address_a];
    wire signed [16:0] word_b = channel_q ? line_q[address_b] : line_i[address_b];

    // the coefficient follows its operands by a cycle
    wire signed [17:0] coef;

    ddc_coefficients #(.STAGE(0)) table_1 (.index({3'd0, term}), .coef(coef));

    wire signed [39:0] acc;
    wire               acc_valid;
    wire               acc_fresh;

    ddc_mac #(.IN_W(17), .ACC_W(40), .START(40'd131072), .FEEDBACK_W(18)) mac (
        .clk(clk), .cancel(cancel),
        .in_valid(1'b1), .in_start(term_read == 2'd0), .in_last(term_read == 2'd3), .in_fresh(window_fresh),
        .in_a(valid_a ? word_a : 17'sd0),
        .in_b(valid_b ? word_b : 17'sd0),
        .in_coef(coef), .in_coef_negated(18'sd0),
        .out_acc(acc), .out_valid(acc_valid), .out_fresh(acc_fresh));

    // drop 18 bits and saturate; the dropped bits start the same channel's next window, so the
    // rounding error is fed back. The I result arrives in slots 0 and 8, the Q result four cycles later
    wire signed [16:0] rounded;

    ddc_round #(.IN_W(40), .SHIFT(18), .OUT_W(17)) round (.value(acc), .result(rounded));

    always @(posedge clk) begin
        out_valid <= acc_valid && slot[2];
        out_fresh <= acc_valid && slot[2] && acc_fresh && !cancel;
        if (acc_valid && !slot[2])
            out_i <= rounded;
        if (acc_valid && slot[2])
            out_q <= rounded;
    end

endmodule

`default_nettype wire
