`default_nettype none

module mdio_master (
    input  wire        clk,
    input  wire [2:0]  rst_p,

    input  wire        start,
    input  wire [26:0] word,
    output wire        busy,
    output wire [15:0] data,
    output wire        no_answer,

    output wire        mdc,
    output wire        mdio_out,
    output wire        mdio_oe,
    input  wire        mdio_in
);

    localparam [6:0] FRAME = 7'd64, TURNAROUND = 7'd78, LAST = 7'd95;

    wire [3:0]  phase;
    wire [6:0]  count;
    wire [31:0] shift;
    wire        read;
    wire        mdio_seen;

    sync_level_tmr #(.WIDTH(1)) mdio_sync (.clk(clk), .d(mdio_in), .q(mdio_seen));

    // frame after a preamble of 64 ones, first bit on top. twice the 32 ones of clause 22, so that a
    // phy still inside a frame cut by a control reset finds a whole preamble after it
    wire        read_request = word[26];
    wire [31:0] frame = {2'b01, read_request ? 2'b10 : 2'b01, word[25:21], word[20:16],
                         read_request ? 2'b11 : 2'b10, word[15:0]};

    reg        busy_next, mdc_next, out_next, oe_next, read_next, no_answer_next;
    reg [3:0]  phase_next;
    reg [6:0]  count_next;
    reg [31:0] shift_next;

    // the first preamble bit is left to the pull-up, so that a phy still driving the end of a
    // read frame never meets the master
    always @(*) begin
        busy_next = busy;
        mdc_next = mdc;
        out_next = mdio_out;
        oe_next = mdio_oe;
        read_next = read;
        no_answer_next = no_answer;
        phase_next = busy ? phase + 4'd1 : 4'd0;
        count_next = count;
        shift_next = shift;
        if (!busy) begin
            if (start) begin
                busy_next = 1'b1;
                read_next = read_request;
                shift_next = frame;
                count_next = 7'd0;
                out_next = 1'b1;
                oe_next = 1'b0;
            end
        end else begin
            if (phase == 4'd7)
                mdc_next = 1'b1;

            // every frame bit is read back from the pin. with the synchronizer, phase 7 takes the
            // pin 50 ns before the rising edge of mdc, the middle of the window in which a phy with
            // 0 to 300 ns clock-to-output delay holds its bit
            if (phase == 4'd7 && count >= FRAME)
                shift_next = {shift[30:0], mdio_seen};

            if (phase == 4'd15) begin
                mdc_next = 1'b0;
                count_next = count + 7'd1;
                out_next = count + 7'd1 >= FRAME ? shift[31] : 1'b1;
                oe_next = !(read && count + 7'd1 >= TURNAROUND);
                if (count == LAST) begin
                    busy_next = 1'b0;
                    out_next = 1'b1;
                    oe_next = 1'b0;
                    no_answer_next = read && shift[16];
                end
            end
        end
    end

    tmr_reg #(.WIDTH(1 + 1 + 1 + 1 + 1 + 1 + 4 + 7 + 32)) state_reg (
        .clk(clk), .rst_p(rst_p), .en(1'b1),
        .d({busy_next, mdc_next, out_next, oe_next, read_next, no_answer_next, phase_next, count_next, shift_next}),
        .q({busy, mdc, mdio_out, mdio_oe, read, no_answer, phase, count, shift}));

    assign data = shift[15:0];

endmodule

`default_nettype wire
