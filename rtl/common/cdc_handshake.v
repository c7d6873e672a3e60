`default_nettype none

module cdc_handshake #(
    parameter WIDTH = 32,
    parameter PROTECT = 1
) (
    input  wire             src_clk,
    input  wire [2:0]       src_rst_p,
    input  wire             src_valid,
    output wire             src_ready,
    input  wire [WIDTH-1:0] src_data,
    output wire             src_busy,

    input  wire             dst_clk,
    input  wire [2:0]       dst_rst_p,
    output wire             dst_valid,
    output wire [WIDTH-1:0] dst_data
);

    wire src_clear;
    wire dst_busy, dst_clear;

    cdc_reset_link link (
        .a_clk(src_clk), .a_rst_p(src_rst_p), .a_busy(src_busy), .a_clear(src_clear),
        .b_clk(dst_clk), .b_rst_p(dst_rst_p), .b_busy(dst_busy), .b_clear(dst_clear));

    // source side
    wire request, request_seen, acknowledge, acknowledge_seen;
    wire [WIDTH-1:0] held;
    wire accept = src_valid & src_ready;

    // the toggles and the held data are never reset directly, because the other side could
    // see them move before it holds. the link clears them instead
    tmr_reg #(.WIDTH(1)) request_reg (
        .clk(src_clk), .rst_p(3'b000), .en(accept | src_clear),
        .d(~request & ~src_clear), .q(request));

    // ready falls in the cycle after an accept and returns a cycle after the acknowledge
    tmr_reg #(.WIDTH(1)) ready_reg (
        .clk(src_clk), .rst_p(src_rst_p), .en(1'b1),
        .d(~accept & ~src_busy & (acknowledge_seen == request)), .q(src_ready));

    sync_level_tmr #(.WIDTH(1)) acknowledge_sync (
        .clk(src_clk), .d(acknowledge), .q(acknowledge_seen));

    // destination side
    sync_level_tmr #(.WIDTH(1)) request_sync (
        .clk(dst_clk), .d(request), .q(request_seen));

    wire arrived = ~dst_busy & (request_seen != acknowledge);

    tmr_reg #(.WIDTH(1)) valid_reg (
        .clk(dst_clk), .rst_p(dst_rst_p), .en(1'b1), .d(arrived), .q(dst_valid));
    tmr_reg #(.WIDTH(1)) acknowledge_reg (
        .clk(dst_clk), .rst_p(3'b000), .en(arrived | dst_clear),
        .d(request_seen & ~dst_clear), .q(acknowledge));

    // datagram contents and status samples are datapath, so their crossings may hold the word
    // in one copy on each side. the toggles stay triplicated in every case
    generate
        if (PROTECT != 0) begin : protected_data
            tmr_reg #(.WIDTH(WIDTH)) data_reg (
                .clk(src_clk), .rst_p(3'b000), .en(accept), .d(src_data), .q(held));
            tmr_reg #(.WIDTH(WIDTH)) word_reg (
                .clk(dst_clk), .rst_p(3'b000), .en(arrived), .d(held), .q(dst_data));
        end else begin : plain_data
            reg [WIDTH-1:0] source_word;
            reg [WIDTH-1:0] destination_word;
            always @(posedge src_clk)
                if (accept)
                    source_word <= src_data;
            assign held = source_word;
            always @(posedge dst_clk)
                if (arrived)
                    destination_word <= held;
            assign dst_data = destination_word;
        end
    endgenerate

endmodule

`default_nettype wire
