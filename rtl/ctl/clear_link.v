`default_nettype none

module clear_link (
    input  wire src_clk,
    input  wire clear,

    input  wire dst_clk,
    output wire dst_clear
);

    // each clear flips a toggle. the counting domains run faster than the control clock, so every
    // level is seen there. the toggles are never reset, so a reset on either side raises no clear,
    // and a clear that reaches a domain in reset is lost with the count it would have cleared
    wire toggle, seen, seen_last;

    tmr_reg #(.WIDTH(1)) toggle_reg (
        .clk(src_clk), .rst_p(3'b000), .en(clear), .d(~toggle), .q(toggle));

    sync_level_tmr #(.WIDTH(1)) crossing (.clk(dst_clk), .d(toggle), .q(seen));

    tmr_reg #(.WIDTH(1)) seen_reg (
        .clk(dst_clk), .rst_p(3'b000), .en(1'b1), .d(seen), .q(seen_last));

    assign dst_clear = seen ^ seen_last;

endmodule

`default_nettype wire
