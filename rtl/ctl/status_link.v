`default_nettype none

module status_link #(
    parameter WIDTH = 8
) (
    input  wire             src_clk,
    input  wire [2:0]       src_rst_p,
    input  wire [WIDTH-1:0] src_data,

    input  wire             dst_clk,
    input  wire [2:0]       dst_rst_p,
    output reg  [WIDTH-1:0] dst_data
);

    wire             unused_ready, unused_busy;
    wire             arrived;
    wire [WIDTH-1:0] carried;

    // a new sample leaves as soon as the last one is acknowledged, so every word is taken whole
    // and the copy is never older than one handshake round trip
    cdc_handshake #(.WIDTH(WIDTH), .PROTECT(0)) crossing (
        .src_clk(src_clk), .src_rst_p(src_rst_p),
        .src_valid(1'b1), .src_ready(unused_ready), .src_data(src_data), .src_busy(unused_busy),
        .dst_clk(dst_clk), .dst_rst_p(dst_rst_p), .dst_valid(arrived), .dst_data(carried));

    // the word is a status sample that the next round trip replaces, so one copy is enough
    wire dst_rst = (dst_rst_p[0] & dst_rst_p[1]) | (dst_rst_p[0] & dst_rst_p[2]) | (dst_rst_p[1] & dst_rst_p[2]);

    always @(posedge dst_clk)
        if (dst_rst)
            dst_data <= {WIDTH{1'b0}};
        else if (arrived)
            dst_data <= carried;

endmodule

`default_nettype wire
