`default_nettype none

module async_fifo #(
    parameter WIDTH = 32,
    parameter ADDR_W = 9,
    parameter READ_LATENCY = 3
) (
    input  wire              wr_clk,
    input  wire [2:0]        wr_rst_p,
    input  wire              wr_en,
    input  wire [WIDTH-1:0]  wr_data,
    output wire              wr_full,
    output wire              wr_busy,
    output wire [ADDR_W:0]   wr_level,

    input  wire              rd_clk,
    input  wire [2:0]        rd_rst_p,
    input  wire              rd_en,
    output wire              rd_empty,
    output wire [ADDR_W:0]   rd_level,
    output wire              rd_valid,
    output wire [WIDTH-1:0]  rd_data,
    output wire              rd_corrected,
    output wire              rd_uncorrectable
);


    localparam CODE_W = WIDTH + ((WIDTH <= 4) ? 4 : (WIDTH <= 11) ? 5 : (WIDTH <= 26) ? 6 : (WIDTH <= 57) ? 7 : 8);
    localparam PTR_W = ADDR_W + 1;

    function [PTR_W-1:0] gray;
        input [PTR_W-1:0] binary;
        gray = binary ^ (binary >> 1);
    endfunction

    function [PTR_W-1:0] binary_of;
        input [PTR_W-1:0] code;
        integer i;
        for (i = 0; i < PTR_W; i = i + 1)
            binary_of[i] = ^(code >> i);
    endfunction

    wire wr_clear;
    wire rd_busy, rd_clear;

    cdc_reset_link link (
        .a_clk(wr_clk), .a_rst_p(wr_rst_p), .a_busy(wr_busy), .a_clear(wr_clear),
        .b_clk(rd_clk), .b_rst_p(rd_rst_p), .b_busy(rd_busy), .b_clear(rd_clear));

    reg [CODE_W-1:0] mem [0:(1<<ADDR_W)-1];

    // pointers: bin, its gray code and the gray codes one and two steps on
    wire [PTR_W-1:0]   wr_bin, wr_gray, wr_gray_1, wr_gray_2;
    wire [PTR_W-1:0]   rd_bin, rd_gray, rd_gray_1, rd_gray_2;
    wire [12*PTR_W-1:0] wr_ptr_copies, rd_ptr_copies;

    // each copy of a pointer has its own synchronizer chain and is voted only on the far side,
    // so no voter serves both clocks
    wire [PTR_W-1:0] rd_seen0, rd_seen1, rd_seen2;
    wire [PTR_W-1:0] wr_seen0, wr_seen1, wr_seen2;

    generate
        if (1) begin : rd_ptr_sync
            sync_chain #(.WIDTH(PTR_W)) chain0 (.clk(wr_clk), .d(rd_ptr_copies[PTR_W +: PTR_W]), .q(rd_seen0));
            sync_chain #(.WIDTH(PTR_W)) chain1 (.clk(wr_clk), .d(rd_ptr_copies[5*PTR_W +: PTR_W]), .q(rd_seen1));
            sync_chain #(.WIDTH(PTR_W)) chain2 (.clk(wr_clk), .d(rd_ptr_copies[9*PTR_W +: PTR_W]), .q(rd_seen2));
        end

        if (1) begin : wr_ptr_sync
            sync_chain #(.WIDTH(PTR_W)) chain0 (.clk(rd_clk), .d(wr_ptr_copies[PTR_W +: PTR_W]), .q(wr_seen0));
            sync_chain #(.WIDTH(PTR_W)) chain1 (.clk(rd_clk), .d(wr_ptr_copies[5*PTR_W +: PTR_W]), .q(wr_seen1));
            sync_chain #(.WIDTH(PTR_W)) chain2 (.clk(rd_clk), .d(wr_ptr_copies[9*PTR_W +: PTR_W]), .q(wr_seen2));
        end
    endgenerate

    wire [PTR_W-1:0] rd_gray_seen = (rd_seen0 & rd_seen1) | (rd_seen0 & rd_seen2) | (rd_seen1 & rd_seen2);
    wire [PTR_W-1:0] wr_gray_seen = (wr_seen0 & wr_seen1) | (wr_seen0 & wr_seen2) | (wr_seen1 & wr_seen2);

    // write side
    wire [CODE_W-1:0] wr_word;
    wire [PTR_W-1:0]  rd_gray_full = {~rd_gray_seen[PTR_W-1:PTR_W-2], rd_gray_seen[PTR_W-3:0]};
    wire              wr_reset = (wr_rst_p[0] & wr_rst_p[1]) | (wr_rst_p[0] & wr_rst_p[2]) | (wr_rst_p[1] & wr_rst_p[2]);
    wire              wr_busy_late;
    wire [2:0]        wr_match;
    wire              wr_full_held;

    // the compares are registered, and the decision taken from them a cycle later still holds,
    // because the pointer moves by at most two in the meantime. full is therefore set at
    // 2**ADDR_W - 2 words as seen a cycle earlier. busy passes one more register, which is safe
    // because the link's clear overrides the writes of those cycles
    tmr_reg #(.WIDTH(1), .INIT(1'b1)) wr_busy_reg (
        .clk(wr_clk), .rst_p(wr_rst_p), .en(1'b1), .d(wr_busy), .q(wr_busy_late));
    tmr_reg #(.WIDTH(3)) wr_match_reg (
        .clk(wr_clk), .rst_p(wr_rst_p), .en(1'b1),
        .d({wr_gray_2 == rd_gray_full, wr_gray_1 == rd_gray_full, wr_gray == rd_gray_full}),
        .q(wr_match));
    tmr_reg #(.WIDTH(1), .INIT(1'b1)) wr_full_reg (
        .clk(wr_clk), .rst_p(wr_rst_p), .en(1'b1), .d(wr_busy_late | (|wr_match)), .q(wr_full_held));

    assign wr_full = wr_full_held | wr_reset;

    wire wr_accept = wr_en & ~wr_full;

    // levels from the synchronized opposite pointer, registered in binary, so each side sees at
    // most what is really there
    reg [PTR_W-1:0] rd_bin_seen;

    always @(posedge wr_clk)
        rd_bin_seen <= binary_of(rd_gray_seen);

    assign wr_level = wr_bin - rd_bin_seen;

    // pointers are cleared by the link only, see cdc_handshake
    tmr_reg_tapped #(.WIDTH(4*PTR_W)) wr_ptr_reg (
        .clk(wr_clk), .rst_p(3'b000), .en(wr_accept | wr_clear),
        .d(wr_clear ? {gray(2), gray(1), {2*PTR_W{1'b0}}} : {gray(wr_bin + 2'd3), wr_gray_2, wr_gray_1, wr_bin + 1'b1}),
        .q({wr_gray_2, wr_gray_1, wr_gray, wr_bin}), .copies(wr_ptr_copies));

    secded_encode #(.DATA_W(WIDTH)) encoder (.data(wr_data), .codeword(wr_word));

    always @(posedge wr_clk)
        if (wr_accept)
            mem[wr_bin[ADDR_W-1:0]] <= wr_word;

    // read side
    wire             rd_reset = (rd_rst_p[0] & rd_rst_p[1]) | (rd_rst_p[0] & rd_rst_p[2]) | (rd_rst_p[1] & rd_rst_p[2]);
    wire             rd_busy_late;
    wire [2:0]       rd_match;
    wire             rd_took;
    wire             rd_empty_held;
    wire             rd_accept;

    // the compares are a cycle old, so the read of that cycle picks which one applies
    tmr_reg #(.WIDTH(1), .INIT(1'b1)) rd_busy_reg (
        .clk(rd_clk), .rst_p(rd_rst_p), .en(1'b1), .d(rd_busy), .q(rd_busy_late));
    tmr_reg #(.WIDTH(4)) rd_match_reg (
        .clk(rd_clk), .rst_p(rd_rst_p), .en(1'b1),
        .d({rd_accept, rd_gray_2 == wr_gray_seen, rd_gray_1 == wr_gray_seen, rd_gray == wr_gray_seen}),
        .q({rd_took, rd_match}));

    wire rd_empty_stay = rd_took ? rd_match[1] : rd_match[0];
    wire rd_empty_step = rd_took ? rd_match[2] : rd_match[1];

    tmr_reg #(.WIDTH(1), .INIT(1'b1)) rd_empty_reg (
        .clk(rd_clk), .rst_p(rd_rst_p), .en(1'b1),
        .d(rd_busy_late | (rd_accept ? rd_empty_step : rd_empty_stay)),
        .q(rd_empty_held));

    assign rd_empty = rd_empty_held | rd_reset;

    assign rd_accept = rd_en & ~rd_empty;

    reg [PTR_W-1:0] wr_bin_seen;

    always @(posedge rd_clk)
        wr_bin_seen <= binary_of(wr_gray_seen);

    assign rd_level = wr_bin_seen - rd_bin;

    tmr_reg_tapped #(.WIDTH(4*PTR_W)) rd_ptr_reg (
        .clk(rd_clk), .rst_p(3'b000), .en(rd_accept | rd_clear),
        .d(rd_clear ? {gray(2), gray(1), {2*PTR_W{1'b0}}} : {gray(rd_bin + 2'd3), rd_gray_2, rd_gray_1, rd_bin + 1'b1}),
        .q({rd_gray_2, rd_gray_1, rd_gray, rd_bin}), .copies(rd_ptr_copies));

    reg              read_valid;
    reg [CODE_W-1:0] read_word;

    always @(posedge rd_clk) begin
        read_valid <= rd_accept;
        read_word  <= mem[rd_bin[ADDR_W-1:0]];
    end

    wire [CODE_W-1:0] unused_word;
    wire              unused_tag;

    // latency 4 registers the raw block RAM word ahead of the syndrome
    secded_decode #(.DATA_W(WIDTH), .TAG_W(1), .CAPTURE(READ_LATENCY == 4)) decoder (
        .clk(rd_clk), .rst(rd_busy | rd_reset),
        .in_valid(read_valid), .in_tag(1'b0), .in_word(read_word),
        .out_valid(rd_valid), .out_tag(unused_tag), .out_data(rd_data), .out_word(unused_word),
        .out_corrected(rd_corrected), .out_uncorrectable(rd_uncorrectable));

endmodule

`default_nettype wire
