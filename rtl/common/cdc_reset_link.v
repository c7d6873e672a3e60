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

    // ripple increment in plain gates, so the age needs no carry chain after its voter
    function [HOLD_W-1:0] increment;
        input [HOLD_W-1:0] value;
        integer i;
        begin
            for (i = 0; i < HOLD_W; i = i + 1)
                increment[i] = value[i] ^ (&(value | ({HOLD_W{1'b1}} << i)));
        end
    endfunction

    wire a_hold, a_seen;
    wire b_hold, b_seen;
    wire a_sees_b_hold, a_sees_b_seen;
    wire b_sees_a_hold, b_sees_a_seen;

    // side a
    sync_level_tmr #(.WIDTH(2)) a_sync (
        .clk(a_clk), .d({b_seen, b_hold}), .q({a_sees_b_seen, a_sees_b_hold}));

    // the hold lasts at least 2**HOLD_W cycles, so the other side has seen it before it can end
    wire [HOLD_W-1:0] a_age;
    wire a_aged;

    tmr_reg #(.WIDTH(HOLD_W)) a_age_reg (
        .clk(a_clk), .rst_p(a_rst_p), .en(~a_aged), .d(increment(a_age)), .q(a_age));
    tmr_reg #(.WIDTH(1)) a_aged_reg (
        .clk(a_clk), .rst_p(a_rst_p), .en(1'b1), .d(a_aged | (&a_age)), .q(a_aged));

    // exit registered: hold and clear end a cycle late, and the clear repeats once while busy
    wire a_exit, a_late;

    tmr_reg #(.WIDTH(1)) a_exit_reg (
        .clk(a_clk), .rst_p(a_rst_p), .en(1'b1), .d(a_hold & a_aged & a_sees_b_seen), .q(a_exit));
    tmr_reg #(.WIDTH(1), .INIT(1'b1)) a_hold_reg (
        .clk(a_clk), .rst_p(a_rst_p), .en(a_exit), .d(1'b0), .q(a_hold));
    tmr_reg #(.WIDTH(1), .INIT(1'b0)) a_seen_reg (
        .clk(a_clk), .rst_p(a_rst_p), .en(1'b1), .d(a_sees_b_hold), .q(a_seen));
    tmr_reg #(.WIDTH(1), .INIT(1'b1)) a_late_reg (
        .clk(a_clk), .rst_p(a_rst_p), .en(1'b1), .d(a_hold | a_seen), .q(a_late));

    // outputs registered. the own reset enters through the copies' reset values, not through
    // logic, so busy rises and clear falls at the first clock edge of the reset
    tmr_reg #(.WIDTH(1), .INIT(1'b1)) a_busy_reg (
        .clk(a_clk), .rst_p(a_rst_p), .en(1'b1),
        .d(a_hold | a_late | a_sees_b_hold | a_seen), .q(a_busy));
    tmr_reg #(.WIDTH(1), .INIT(1'b0)) a_clear_reg (
        .clk(a_clk), .rst_p(a_rst_p), .en(1'b1), .d(a_exit | a_sees_b_hold), .q(a_clear));

    // side b
    sync_level_tmr #(.WIDTH(2)) b_sync (
        .clk(b_clk), .d({a_seen, a_hold}), .q({b_sees_a_seen, b_sees_a_hold}));

    wire [HOLD_W-1:0] b_age;
    wire b_aged;

    tmr_reg #(.WIDTH(HOLD_W)) b_age_reg (
        .clk(b_clk), .rst_p(b_rst_p), .en(~b_aged), .d(increment(b_age)), .q(b_age));
    tmr_reg #(.WIDTH(1)) b_aged_reg (
        .clk(b_clk), .rst_p(b_rst_p), .en(1'b1), .d(b_aged | (&b_age)), .q(b_aged));

    wire b_exit, b_late;

    tmr_reg #(.WIDTH(1)) b_exit_reg (
        .clk(b_clk), .rst_p(b_rst_p), .en(1'b1), .d(b_hold & b_aged & b_sees_a_seen), .q(b_exit));
    tmr_reg #(.WIDTH(1), .INIT(1'b1)) b_hold_reg (
        .clk(b_clk), .rst_p(b_rst_p), .en(b_exit), .d(1'b0), .q(b_hold));
    tmr_reg #(.WIDTH(1), .INIT(1'b0)) b_seen_reg (
        .clk(b_clk), .rst_p(b_rst_p), .en(1'b1), .d(b_sees_a_hold), .q(b_seen));
    tmr_reg #(.WIDTH(1), .INIT(1'b1)) b_late_reg (
        .clk(b_clk), .rst_p(b_rst_p), .en(1'b1), .d(b_hold | b_seen), .q(b_late));

    tmr_reg #(.WIDTH(1), .INIT(1'b1)) b_busy_reg (
        .clk(b_clk), .rst_p(b_rst_p), .en(1'b1),
        .d(b_hold | b_late | b_sees_a_hold | b_seen), .q(b_busy));
    tmr_reg #(.WIDTH(1), .INIT(1'b0)) b_clear_reg (
        .clk(b_clk), .rst_p(b_rst_p), .en(1'b1), .d(b_exit | b_sees_a_hold), .q(b_clear));

endmodule

`default_nettype wire
