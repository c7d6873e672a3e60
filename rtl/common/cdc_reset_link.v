`default_nettype none

module cdc_reset_link #(
    parameter HOLD_W = 5
) (
    input  wire       a_clk,
    input  wire [2:0] a_rst_p,
    output wire       a_busy,
    output wire       a_clear,

    input  wire       b_clk,
    input  wire [2:0] b_rst_p,
    output wire       b_busy,
    output wire       b_clear
);

    wire a_rst = (a_rst_p[0] & a_rst_p[1]) | (a_rst_p[0] & a_rst_p[2]) | (a_rst_p[1] & a_rst_p[2]);
    wire b_rst = (b_rst_p[0] & b_rst_p[1]) | (b_rst_p[0] & b_rst_p[2]) | (b_rst_p[1] & b_rst_p[2]);

    wire a_hold, a_hold_late, a_seen, a_seen_late;
    wire b_hold, b_hold_late, b_seen, b_seen_late;
    wire a_sees_b_hold, a_sees_b_seen;
    wire b_sees_a_hold, b_sees_a_seen;

    // side a
    sync_level_tmr #(.WIDTH(2)) a_sync (
        .clk(a_clk), .d({b_seen, b_hold}), .q({a_sees_b_seen, a_sees_b_hold}));

    // the hold lasts at least 2**HOLD_W cycles, so the other side has seen it before it can end
    wire [HOLD_W-1:0] a_age;
    wire a_aged = &a_age;

    tmr_reg #(.WIDTH(HOLD_W)) a_age_reg (
        .clk(a_clk), .rst_p(a_rst_p), .en(~a_aged), .d(a_age + 1'b1), .q(a_age));

    // exit registered: hold and clear end a cycle late, and the clear repeats once while busy
    wire a_exit;

    tmr_reg #(.WIDTH(1)) a_exit_reg (
        .clk(a_clk), .rst_p(a_rst_p), .en(1'b1), .d(a_hold & a_aged & a_sees_b_seen), .q(a_exit));
    tmr_reg #(.WIDTH(1), .INIT(1'b1)) a_hold_reg (
        .clk(a_clk), .rst_p(a_rst_p), .en(a_exit), .d(1'b0), .q(a_hold));
    tmr_reg #(.WIDTH(1), .INIT(1'b1)) a_hold_late_reg (
        .clk(a_clk), .rst_p(a_rst_p), .en(1'b1), .d(a_hold), .q(a_hold_late));
    tmr_reg #(.WIDTH(1), .INIT(1'b0)) a_seen_reg (
        .clk(a_clk), .rst_p(a_rst_p), .en(1'b1), .d(a_sees_b_hold), .q(a_seen));
    tmr_reg #(.WIDTH(1), .INIT(1'b0)) a_seen_late_reg (
        .clk(a_clk), .rst_p(a_rst_p), .en(1'b1), .d(a_seen), .q(a_seen_late));

    assign a_busy = a_rst | a_hold | a_hold_late | a_sees_b_hold | a_seen | a_seen_late;
    assign a_clear = ~a_rst & (a_exit | a_sees_b_hold);

    // side b
    sync_level_tmr #(.WIDTH(2)) b_sync (
        .clk(b_clk), .d({a_seen, a_hold}), .q({b_sees_a_seen, b_sees_a_hold}));

    // the hold lasts at least 2**HOLD_W cycles, so the other side has seen it before it can end
    wire [HOLD_W-1:0] b_age;
    wire b_aged = &b_age;

    tmr_reg #(.WIDTH(HOLD_W)) b_age_reg (
        .clk(b_clk), .rst_p(b_rst_p), .en(~b_aged), .d(b_age + 1'b1), .q(b_age));

    // exit registered: hold and clear end a cycle late, and the clear repeats once while busy
    wire b_exit;

    tmr_reg #(.WIDTH(1)) b_exit_reg (
        .clk(b_clk), .rst_p(b_rst_p), .en(1'b1), .d(b_hold & b_aged & b_sees_a_seen), .q(b_exit));
    tmr_reg #(.WIDTH(1), .INIT(1'b1)) b_hold_reg (
        .clk(b_clk), .rst_p(b_rst_p), .en(b_exit), .d(1'b0), .q(b_hold));
    tmr_reg #(.WIDTH(1), .INIT(1'b1)) b_hold_late_reg (
        .clk(b_clk), .rst_p(b_rst_p), .en(1'b1), .d(b_hold), .q(b_hold_late));
    tmr_reg #(.WIDTH(1), .INIT(1'b0)) b_seen_reg (
        .clk(b_clk), .rst_p(b_rst_p), .en(1'b1), .d(b_sees_a_hold), .q(b_seen));
    tmr_reg #(.WIDTH(1), .INIT(1'b0)) b_seen_late_reg (
        .clk(b_clk), .rst_p(b_rst_p), .en(1'b1), .d(b_seen), .q(b_seen_late));

    assign b_busy = b_rst | b_hold | b_hold_late | b_sees_a_hold | b_seen | b_seen_late;
    assign b_clear = ~b_rst & (b_exit | b_sees_a_hold);

endmodule

`default_nettype wire
