`default_nettype none

module clear_link (
    input  wire       src_clk,
    input  wire [2:0] src_rst_p,
    input  wire       clear,

    input  wire       dst_clk,
    input  wire [2:0] dst_rst_p,
    output wire       dst_clear
);

    // a clear that finds the handshake busy waits, and clears that wait together are sent once
    wire pending, ready;

    tmr_reg #(.WIDTH(1)) pending_reg (
        .clk(src_clk), .rst_p(src_rst_p), .en(clear | ready), .d(clear), .q(pending));

    cdc_handshake #(.WIDTH(1), .PROTECT(0)) crossing (
        .src_clk(src_clk), .src_rst_p(src_rst_p), .src_valid(pending), .src_ready(ready), .src_data(1'b1),
        .src_busy(),
        .dst_clk(dst_clk), .dst_rst_p(dst_rst_p), .dst_valid(dst_clear), .dst_data());

endmodule

`default_nettype wire
