`default_nettype none

module accum_frames (
    input  wire        clk,
    input  wire        rst,
    input  wire [2:0]  rst_p,

    input  wire        valid,
    input  wire        first,
    input  wire        last,
    input  wire        frame_ok,
    input  wire        frame_invalid,
    input  wire [1:0]  band,
    input  wire        upper_half,

    input  wire        active,
    input  wire        stored_active,
    input  wire        init_done,
    input  wire [1:0]  swap_band,
    input  wire [21:0] swap_count,

    input  wire        restart,
    input  wire        restart_buffer,
    input  wire [6:0]  restart_flags,
    input  wire [6:0]  flag_set0,
    input  wire [6:0]  flag_set1,

    input  wire        report_buffer,
    output wire        take,
    output wire        take_buffer,
    output wire        boundary,
    output reg         auto_request,
    output wire [87:0] report_counts,
    output wire [6:0]  report_flags
);

    localparam FLAG_UNCORRECTABLE = 1;
    localparam FLAG_FULL = 3;
    localparam FLAG_MALFORMED = 4;
    localparam FLAG_INVALID = 6;

    // frame tracking
    wire       start = valid && first;
    wire       in_frame;
    wire       frame_take;
    wire       frame_buffer;
    wire [1:0] frame_band;
    reg  [7:0] full;

    // A restart clears the counts of the buffer that is active after it, so a frame that
    // starts with the commit is never full, and otherwise the active buffer is the stored one.
    wire       open = start || in_frame;
    wire       full_now = full[{stored_active, band}];
    wire       take_now = frame_ok && init_done && (restart || !full_now);
    wire       current_take = start ? take_now : frame_take;
    wire       current_buffer = start ? active : frame_buffer;

    tmr_reg #(.WIDTH(1)) in_frame_reg (
        .clk(clk), .rst_p(rst_p), .en(valid), .d(open && !last), .q(in_frame));

    tmr_reg #(.WIDTH(4)) frame_reg (
        .clk(clk), .rst_p(rst_p), .en(start), .d({take_now, active, band}),
        .q({frame_take, frame_buffer, frame_band}));

    assign take = valid && open && current_take && !upper_half;
    assign take_buffer = current_buffer;

    // frame counts, one shared incrementer
    // The incremented count of the open frame's counter is selected and incremented over the
    // two cycles before, which gives the same value for a frame of at least four bins because
    // that counter only changes at frame ends and restarts.
    wire [175:0] counts;
    reg  [21:0]  count_open;
    reg  [21:0]  count_next;
    wire         frame_end = valid && last && open && current_take;

    // A counted frame is at least four bins long, so its last bin always comes while the
    // frame is open, and the count step needs only the registered frame state.
    wire         open_end = valid && last && frame_ok && !start && in_frame && frame_take;

    // The count step is made one cycle after the last bin, so the counters' enables start from
    // a voted register. count_next still holds the open frame's count then, a commit cannot
    // come before the following cycle, and full follows the step at once.
    wire       count_step;
    wire       step_buffer;
    wire [1:0] step_band;

    tmr_reg #(.WIDTH(4)) step_reg (
        .clk(clk), .rst_p(rst_p), .en(1'b1), .d({open_end, frame_buffer, frame_band}),
        .q({count_step, step_buffer, step_band}));

    always @(posedge clk) begin
        count_open   <= counts[{frame_buffer, frame_band} * 22 +: 22];
        count_next   <= count_open + 1'b1;
        auto_request <= open_end && !rst && frame_band == swap_band && swap_count != 22'd0
                        && count_next == swap_count;
    end

    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : count
            wire zero = restart && restart_buffer == i[2];
            wire ending = open_end && {frame_buffer, frame_band} == i;
            wire step = count_step && {step_buffer, step_band} == i;

            tmr_reg #(.WIDTH(22)) count_reg (
                .clk(clk), .rst_p(rst_p), .en(zero || step),
                .d(zero ? 22'd0 : count_next), .q(counts[i * 22 +: 22]));

            always @(posedge clk)
                full[i] <= zero ? 1'b0 : (ending || step) ? &count_next : &counts[i * 22 +: 22];
        end
    endgenerate

    assign boundary = !in_frame && !start && !auto_request;
    assign report_counts = report_buffer ? counts[175:88] : counts[87:0];

    // snapshot flags
    reg  [6:0] frame_set0;
    reg  [6:0] frame_set1;
    wire [6:0] flags0;
    wire [6:0] flags1;

    wire full_hit = start && frame_ok && init_done && !restart && full_now;
    wire cut = start && in_frame;
    wire stray = valid && !open;
    wire suspect = start && take_now && frame_invalid;
    wire fell = frame_end && !frame_ok;

    always @(posedge clk) begin
        frame_set0 <= 7'd0;
        frame_set1 <= 7'd0;
        if (!rst) begin
            // a full hit needs no commit, so its buffer is the stored one
            frame_set1[FLAG_FULL] <= full_hit && stored_active;
            frame_set0[FLAG_FULL] <= full_hit && !stored_active;
            if (active) begin
                frame_set1[FLAG_MALFORMED] <= stray;
                frame_set1[FLAG_INVALID]   <= suspect;
            end else begin
                frame_set0[FLAG_MALFORMED] <= stray;
                frame_set0[FLAG_INVALID]   <= suspect;
            end
            if (fell) begin
                if (current_buffer)
                    frame_set1[FLAG_UNCORRECTABLE] <= 1'b1;
                else
                    frame_set0[FLAG_UNCORRECTABLE] <= 1'b1;
            end
            if (cut) begin
                if (frame_buffer)
                    frame_set1[FLAG_MALFORMED] <= 1'b1;
                else
                    frame_set0[FLAG_MALFORMED] <= 1'b1;
            end
        end
    end

    wire [6:0] set0 = frame_set0 | flag_set0;
    wire [6:0] set1 = frame_set1 | flag_set1;
    wire       restart0 = restart && !restart_buffer;
    wire       restart1 = restart && restart_buffer;

    tmr_reg #(.WIDTH(7)) flags0_reg (
        .clk(clk), .rst_p(rst_p), .en(restart0 || |set0),
        .d(restart0 ? restart_flags : flags0 | set0), .q(flags0));

    tmr_reg #(.WIDTH(7)) flags1_reg (
        .clk(clk), .rst_p(rst_p), .en(restart1 || |set1),
        .d(restart1 ? restart_flags : flags1 | set1), .q(flags1));

    assign report_flags = report_buffer ? flags1 : flags0;

endmodule

`default_nettype wire
