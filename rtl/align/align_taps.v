`default_nettype none

module align_taps (
    input  wire         clk,
    input  wire         rst,
    input  wire [2:0]   rst_p,
    input  wire         start,
    input  wire         load_seed,
    input  wire         update,
    input  wire [37:0]  gradient,
    input  wire [4:0]   mu_shift,
    input  wire [17:0]  seed,
    output wire [31:0]  fraction,
    output wire [125:0] taps,
    output reg          seeded
);

    reg  [3:0]  mode;
    reg         do_seed;
    reg         do_update;
    reg  [37:0] coarse;
    reg  [37:0] fine;
    reg  [37:0] step;
    reg  [38:0] sum;
    reg  [31:0] fraction_next;
    reg  [5:0]  issue;
    reg  [2:0]  tap;
    reg  [2:0]  power;
    reg  [17:0] operand;
    reg  [17:0] slope;
    reg  [17:0] coef;
    reg  [17:0] coef_d;
    reg  [35:0] product;
    reg  [2:0]  tap_d;
    reg  [2:0]  tap_dd;
    reg  [1:0]  write;
    reg  [17:0] value [0:6];

    // Lagrange taps for a delay of 3.5 + u samples, Q2.16, c[tap][power]
    function [17:0] farrow;
        input [2:0] t;
        input [2:0] p;
        case ({t, p})
            6'o00: farrow = -18'sd160;   6'o01: farrow =  18'sd46;
            6'o02: farrow =  18'sd737;   6'o03: farrow = -18'sd210;
            6'o04: farrow = -18'sd398;   6'o05: farrow =  18'sd114;
            6'o06: farrow =  18'sd46;    6'o07: farrow = -18'sd13;
            6'o10: farrow =  18'sd1568;  6'o11: farrow = -18'sd627;
            6'o12: farrow = -18'sd7097;  6'o13: farrow =  18'sd2839;
            6'o14: farrow =  18'sd3356;  6'o15: farrow = -18'sd1343;
            6'o16: farrow = -18'sd228;   6'o17: farrow =  18'sd91;
            6'o20: farrow = -18'sd7840;  6'o21: farrow =  18'sd5227;
            6'o22: farrow =  18'sd33254; 6'o23: farrow = -18'sd22170;
            6'o24: farrow = -18'sd7680;  6'o25: farrow =  18'sd5120;
            6'o26: farrow =  18'sd410;   6'o27: farrow = -18'sd273;
            6'o30: farrow =  18'sd39200; 6'o31: farrow =  18'sd78400;
            6'o32: farrow = -18'sd26894; 6'o33: farrow = -18'sd53788;
            6'o34: farrow =  18'sd4722;  6'o35: farrow =  18'sd9444;
            6'o36: farrow = -18'sd228;   6'o37: farrow = -18'sd455;
            6'o40: farrow = -18'sd7840;  6'o41: farrow = -18'sd5227;
            6'o42: farrow =  18'sd33254; 6'o43: farrow =  18'sd22170;
            6'o44: farrow = -18'sd7680;  6'o45: farrow = -18'sd5120;
            6'o46: farrow =  18'sd410;   6'o47: farrow =  18'sd273;
            6'o50: farrow =  18'sd1568;  6'o51: farrow =  18'sd627;
            6'o52: farrow = -18'sd7097;  6'o53: farrow = -18'sd2839;
            6'o54: farrow =  18'sd3356;  6'o55: farrow =  18'sd1343;
            6'o56: farrow = -18'sd228;   6'o57: farrow = -18'sd91;
            6'o60: farrow = -18'sd160;   6'o61: farrow = -18'sd46;
            6'o62: farrow =  18'sd737;   6'o63: farrow =  18'sd210;
            6'o64: farrow = -18'sd398;   6'o65: farrow = -18'sd114;
            6'o66: farrow =  18'sd46;    6'o67: farrow =  18'sd13;
            default: farrow = 18'd0;
        endcase
    endfunction

    wire [38:0] high = 39'h003fffffff;
    wire [38:0] low = 39'h7fc0000000;
    // the seed saturates to the delay register's range of one sample either way, so an
    // out-of-range seed cannot fault the range check at every block
    wire        seed_high = !seed[17] && seed[16];
    wire        seed_low = seed[17] && !seed[16];
    wire [17:0] seed_held = seed_high ? 18'h0ffff : seed_low ? 18'h30000 : seed;
    wire [31:0] seed_word = {{14{seed_held[17]}}, seed_held} << 14;
    localparam [37:0] STEP_UP = 38'h0000200000;
    localparam [37:0] STEP_DOWN = 38'h3fffe00000;

    // the low bits are dropped by the Q2.16 rounding
    /* verilator lint_off UNUSEDSIGNAL */
    wire [35:0] rounded = product + 36'd65536;
    /* verilator lint_on UNUSEDSIGNAL */

    integer i;

    // delay step, at most 2^-9 sample per block, result saturated to [-1, 1) sample
    always @(posedge clk)
        if (rst) begin
            mode      <= 4'd0;
            do_seed   <= 1'b0;
            do_update <= 1'b0;
            seeded    <= 1'b0;
        end else begin
            mode   <= {mode[2:0], start};
            seeded <= mode[3] && do_seed;
            if (start) begin
                do_seed   <= load_seed;
                do_update <= update;
            end
        end

    // The limit compares are registered ahead of the step, so that the clear of the step comes
    // from a flip-flop. The gradient holds for a whole block, so the extra stage costs nothing.
    reg [37:0] fine_held;
    reg        fine_high;
    reg        fine_low;

    always @(posedge clk) begin
        coarse    <= $signed(gradient) >>> {mu_shift[4:3], 3'b000};
        fine      <= $signed(coarse) >>> mu_shift[2:0];
        fine_held <= fine;
        fine_high <= $signed(fine) > $signed(STEP_UP);
        fine_low  <= $signed(fine) < $signed(STEP_DOWN);
        step      <= fine_high ? STEP_UP : fine_low ? STEP_DOWN : fine_held;
        sum       <= {{7{fraction[31]}}, fraction} + {step[37], step};
    end

    always @* begin
        if (do_seed)
            fraction_next = seed_word;
        else if ($signed(sum) > $signed(high))
            fraction_next = high[31:0];
        else if ($signed(sum) < $signed(low))
            fraction_next = low[31:0];
        else
            fraction_next = sum[31:0];
    end

    // the delay word is the loop's only lasting state, so it is voted
    tmr_reg #(.WIDTH(32)) delay_reg (
        .clk(clk), .rst_p(rst_p), .en(mode[3] && (do_seed || do_update)), .d(fraction_next),
        .q(fraction));

    // Horner evaluation, seven taps interleaved, one product per cycle
    always @(posedge clk)
        if (rst) begin
            issue <= 6'd0;
            write <= 2'd0;
        end else begin
            write <= {write[0], issue != 6'd0};
            if (mode[3])
                issue <= 6'd49;
            else if (issue != 6'd0)
                issue <= issue - 6'd1;
        end

    always @(posedge clk) begin
        if (mode[3]) begin
            tap   <= 3'd0;
            power <= 3'd6;
        end else if (issue != 6'd0) begin
            tap   <= (tap == 3'd6) ? 3'd0 : tap + 3'd1;
            power <= (tap == 3'd6) ? power - 3'd1 : power;
        end
        slope   <= fraction[30:13];
        operand <= value[tap];
        coef    <= farrow(tap, power);
        tap_d   <= tap;
        coef_d  <= coef;
        tap_dd  <= tap_d;
        product <= $signed(operand) * $signed(slope);
    end

    always @(posedge clk)
        if (mode[3]) begin
            for (i = 0; i < 7; i = i + 1)
                value[i] <= farrow(i[2:0], 3'd7);
        end else if (write[1]) begin
            value[tap_dd] <= rounded[34:17] + coef_d;
        end

    genvar k;
    generate
        for (k = 0; k < 7; k = k + 1) begin : out
            assign taps[18*k +: 18] = value[k];
        end
    endgenerate

endmodule

`default_nettype wire
