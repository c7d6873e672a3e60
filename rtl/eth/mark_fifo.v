`default_nettype none

// A 64-bit word and its mark cross as two 34-bit halves, because the SECDED code of
// async_fifo stops at 64 data bits and a 65-bit word would take a third block RAM.
module mark_fifo #(
    parameter ADDR_W = 9,
    parameter READ_LATENCY = 3,
    parameter READ_REGISTERED = 0
) (
    input  wire            wr_clk,
    input  wire [2:0]      wr_rst_p,
    input  wire            wr_valid,
    input  wire            wr_mark,
    input  wire [63:0]     wr_data,
    output wire            wr_ready,
    output wire [ADDR_W:0] wr_level,

    input  wire            rd_clk,
    input  wire [2:0]      rd_rst_p,
    output wire            rd_available,
    input  wire            rd_en,
    output wire [ADDR_W:0] rd_level,
    output wire            rd_valid,
    output wire            rd_mark,
    output wire [63:0]     rd_data,
    output wire            rd_corrected,
    output wire            rd_uncorrectable
);

    localparam DEPTH = 1 << ADDR_W;

    wire              fifo_full;
    wire              unused_fifo_busy;
    wire [ADDR_W:0]   fifo_wr_level;
    wire              unused_fifo_empty;
    wire [ADDR_W:0]   fifo_rd_level;
    wire              fifo_valid;
    wire [33:0]       fifo_data;
    reg  [33:0]       fifo_word;
    wire              fifo_write;
    wire              fifo_read;

    async_fifo #(.WIDTH(34), .ADDR_W(ADDR_W), .READ_LATENCY(READ_LATENCY)) halves (
        .wr_clk(wr_clk), .wr_rst_p(wr_rst_p), .wr_en(fifo_write), .wr_data(fifo_word),
        .wr_full(fifo_full), .wr_busy(unused_fifo_busy), .wr_level(fifo_wr_level),
        .rd_clk(rd_clk), .rd_rst_p(rd_rst_p), .rd_en(fifo_read), .rd_empty(unused_fifo_empty), .rd_level(fifo_rd_level),
        .rd_valid(fifo_valid), .rd_data(fifo_data),
        .rd_corrected(rd_corrected), .rd_uncorrectable(rd_uncorrectable));

    // write side: the first half carries the flag bit 33 and the mark
    wire        second;
    reg  [31:0] low_half;

    // the level and the room check are registered off the pointer decode, so room is two
    // cycles old and allows for the five halves that can still be written after it was taken
    reg [ADDR_W:0] write_level;
    reg            room;

    always @(posedge wr_clk) begin
        write_level <= fifo_wr_level;
        room        <= write_level <= DEPTH - 6;
    end

    assign wr_ready = !second && !fifo_full && room;
    assign wr_level = write_level >> 1;

    wire accept = wr_valid && wr_ready;

    // the halves are registered before the fifo's encoder, one cycle after they are chosen
    reg write_late;

    assign fifo_write = write_late;

    always @(posedge wr_clk) begin
        write_late <= accept || second;
        fifo_word  <= second ? {2'b00, low_half} : {1'b1, wr_mark, wr_data[63:32]};
        if (accept)
            low_half <= wr_data[31:0];
    end

    tmr_reg #(.WIDTH(1)) second_reg (
        .clk(wr_clk), .rst_p(wr_rst_p), .en(1'b1), .d(accept), .q(second));

    // read side: two reads per word; a half that arrives out of turn is dropped
    wire        reading;
    reg  [32:0] high_half;
    reg         high_valid;

    // both halves must be there before a read starts. the level is registered and the check
    // is only true after two cycles without a read, so it never counts a half that has gone
    reg [ADDR_W:0] read_level;
    reg            read_late;
    reg            pair;

    always @(posedge rd_clk) begin
        read_level <= fifo_rd_level;
        read_late  <= fifo_read;
        pair       <= read_level >= 2 && !read_late && !fifo_read;
    end

    // pair already implies a word is there, and async_fifo refuses a read of an empty or held
    // crossing on its own, so the empty flag stays off this path
    wire request = rd_en && rd_available;
    wire start;

    assign rd_level = read_level >> 1;

    // READ_REGISTERED issues the first read from a register, so the crossing's pointer is driven
    // from flip-flops. a word returns a cycle later
    generate
        if (READ_REGISTERED) begin : registered
            tmr_reg #(.WIDTH(2)) reading_reg (
                .clk(rd_clk), .rst_p(rd_rst_p), .en(1'b1), .d({request, start}), .q({start, reading}));

            assign rd_available = !start && !reading && pair;
            assign fifo_read = start || reading;
        end else begin : direct
            tmr_reg #(.WIDTH(1)) reading_reg (
                .clk(rd_clk), .rst_p(rd_rst_p), .en(1'b1), .d(request), .q(reading));

            assign start = 1'b0;
            assign rd_available = !reading && pair;
            assign fifo_read = request || reading;
        end
    endgenerate

    always @(posedge rd_clk)
        if (fifo_valid) begin
            high_valid <= fifo_data[33];
            high_half  <= fifo_data[32:0];
        end

    assign rd_valid = fifo_valid && !fifo_data[33] && high_valid;
    assign rd_mark = high_half[32];
    assign rd_data = {high_half[31:0], fifo_data[31:0]};

endmodule

`default_nettype wire
