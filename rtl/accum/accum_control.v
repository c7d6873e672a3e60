`default_nettype none

module accum_control (
    input  wire         clk,
    input  wire         rst,
    input  wire [2:0]   rst_p,

    input  wire         swap_cmd,
    input  wire         clear_cmd,
    input  wire         auto_request,
    input  wire         boundary,
    input  wire         drain_busy,

    input  wire         rmw_read_next,
    input  wire         rmw_in_flight,
    output wire         sweep_grant,
    output wire         clean_grant,
    output wire         fetch_grant,
    output wire [11:0]  op_addr,
    output wire         op_epoch,
    input  wire         fetch_return,
    input  wire [255:0] fetch_data,

    input  wire [87:0]  counts,
    input  wire [6:0]   flags,

    output wire         active,
    output wire         frozen_buffer,
    output wire [1:0]   epochs,
    output wire         init_done,
    output wire         restart,
    output wire         restart_buffer,
    output wire [6:0]   restart_flags,

    output reg  [63:0]  out_data,
    output wire         out_valid,
    output wire         out_first,
    input  wire         out_ready,

    output wire         standby_ready,
    output wire         sweeping,
    output wire [31:0]  snapshot
);

    localparam [1:0] READ_IDLE = 2'd0;
    localparam [1:0] READ_DRAIN = 2'd1;
    localparam [1:0] READ_HEAD = 2'd2;
    localparam [1:0] READ_DATA = 2'd3;

    localparam [1:0] SWEEP_INIT = 2'd0;
    localparam [1:0] SWEEP_OFF = 2'd1;
    localparam [1:0] SWEEP_RUN = 2'd2;

    localparam [15:0] HEAD_MARK = 16'h504e;
    localparam [7:0] VERSION = 8'd1;

    wire [1:0]  read_state;
    wire [1:0]  sweep_state;
    wire        swap_pending;
    wire        clear_pending;
    wire [31:0] sequence_number;
    wire [7:0]  deferred;
    wire [7:0]  frozen_deferred;
    wire [10:0] read_point;
    wire [1:0]  word;
    wire [11:0] sweep_point;
    wire        waiting;
    wire        holding;

    // swap and clear requests
    // A swap or clear is chosen at a boundary and made in the next cycle, so the wide fanout
    // of a commit starts at a flop. A frame that starts in that cycle is given the buffer and
    // epochs that the commit makes, as if the commit had been made at the boundary.
    wire read_idle = read_state == READ_IDLE;
    wire sweep_off = sweep_state == SWEEP_OFF;
    wire request = swap_cmd || auto_request;
    wire commit_swap;
    wire commit;
    wire settled = boundary && sweep_off && !commit;
    wire choose_swap = settled && swap_pending && read_idle;
    wire choose_clear = settled && clear_pending && !choose_swap;
    wire deferring = !read_idle || commit_swap;

    // The decision is control state for one cycle, so it is protected like the requests. The
    // register holds the swap and either decision, so the restart that fans out into the frame
    // logic is a single vote.
    tmr_reg #(.WIDTH(2)) commit_reg (
        .clk(clk), .rst_p(rst_p), .en(1'b1),
        .d({choose_swap, choose_swap || choose_clear}), .q({commit_swap, commit}));

    tmr_reg #(.WIDTH(2)) pending_reg (
        .clk(clk), .rst_p(rst_p), .en(1'b1),
        .d({commit_swap ? request : swap_pending || request,
            commit ? clear_cmd : clear_pending || clear_cmd}),
        .q({swap_pending, clear_pending}));

    // a swap restarts the buffer it activates, a clear the active one
    assign restart = commit;
    wire       stored_active;
    wire [1:0] stored_epochs;

    assign restart_buffer = stored_active ^ commit_swap;
    assign active = stored_active ^ commit_swap;
    assign frozen_buffer = !stored_active;
    assign epochs = stored_epochs ^ (commit ? (restart_buffer ? 2'b10 : 2'b01) : 2'b00);
    assign restart_flags = {1'b0, clear_pending, 5'd0};

    tmr_reg #(.WIDTH(3)) buffer_reg (
        .clk(clk), .rst_p(rst_p), .en(commit),
        .d({active, epochs}),
        .q({stored_active, stored_epochs}));

    tmr_reg #(.WIDTH(32)) sequence_reg (
        .clk(clk), .rst_p(rst_p), .en(commit_swap),
        .d(sequence_number + 1'b1), .q(sequence_number));

    tmr_reg #(.WIDTH(8)) deferred_reg (
        .clk(clk), .rst_p(rst_p), .en(commit_swap || (request && deferring)),
        .d(commit_swap ? {7'd0, request} : deferred + {7'd0, deferred != 8'hff}),
        .q(deferred));

    tmr_reg #(.WIDTH(8)) frozen_deferred_reg (
        .clk(clk), .rst_p(rst_p), .en(commit_swap), .d(deferred), .q(frozen_deferred));

    // initial clear of both buffers, then one sweep after every restart
    wire sweep_last = sweep_state == SWEEP_INIT ? &sweep_point : &sweep_point[10:0];

    assign clean_grant = sweep_state == SWEEP_INIT;
    assign sweep_grant = sweep_state == SWEEP_RUN && !rmw_read_next && !rmw_in_flight;

    wire sweep_step = clean_grant || sweep_grant;

    tmr_reg #(.WIDTH(14), .INIT({SWEEP_INIT, 12'd0})) sweep_reg (
        .clk(clk), .rst_p(rst_p), .en(commit || sweep_step),
        .d(commit ? {SWEEP_RUN, 12'd0} :
           sweep_last ? {SWEEP_OFF, 12'd0} : {sweep_state, sweep_point + 1'b1}),
        .q({sweep_state, sweep_point}));

    // taken from the next sweep state, so the frame logic starts from a flop; the initial
    // clear is the only sweep that leaves SWEEP_INIT, and no commit can happen during it
    reg init_flag;

    always @(posedge clk)
        init_flag <= !rst && (sweep_state != SWEEP_INIT || (clean_grant && sweep_last));

    assign init_done = init_flag;

    // readout of the frozen buffer
    wire handshake = out_valid && out_ready;
    wire last_word = word == 2'd3;

    assign fetch_grant = read_state == READ_DATA && !holding && !waiting && !rmw_read_next && !sweep_grant;

    // The drain check is registered. It is trusted from the second cycle of READ_DRAIN, when
    // it was taken with the buffers already exchanged.
    reg drain_wait;
    reg drain_armed;

    always @(posedge clk) begin
        drain_wait  <= drain_busy;
        drain_armed <= read_state == READ_DRAIN && !rst;
    end

    reg [1:0]  read_state_next;
    reg [10:0] read_point_next;
    reg [1:0]  word_next;

    always @* begin
        read_state_next = read_state;
        read_point_next = read_point;
        word_next = word;
        case (read_state)
            READ_IDLE:
                if (commit_swap)
                    read_state_next = READ_DRAIN;
            READ_DRAIN:
                if (drain_armed && !drain_wait) begin
                    read_state_next = READ_HEAD;
                    read_point_next = 11'd0;
                    word_next = 2'd0;
                end
            READ_HEAD:
                if (handshake) begin
                    word_next = word + 1'b1;
                    if (last_word)
                        read_state_next = READ_DATA;
                end
            default:
                if (handshake) begin
                    word_next = word + 1'b1;
                    if (last_word) begin
                        read_point_next = read_point + 1'b1;
                        if (&read_point)
                            read_state_next = READ_IDLE;
                    end
                end
        endcase
    end

    tmr_reg #(.WIDTH(15)) read_reg (
        .clk(clk), .rst_p(rst_p), .en(1'b1),
        .d({read_state_next, read_point_next, word_next}), .q({read_state, read_point, word}));

    tmr_reg #(.WIDTH(2)) fetch_reg (
        .clk(clk), .rst_p(rst_p),
        .en(fetch_grant || fetch_return || (read_state == READ_DATA && handshake && last_word)),
        .d({fetch_grant, fetch_return}), .q({waiting, holding}));

    assign op_addr = sweep_state == SWEEP_INIT ? sweep_point :
                     sweep_grant ? {stored_active, sweep_point[10:0]} : {!stored_active, read_point};
    assign op_epoch = sweep_grant ? stored_epochs[stored_active] : stored_epochs[!stored_active];

    assign standby_ready = read_idle;
    assign sweeping = !sweep_off;
    assign snapshot = sequence_number;

    // output words
    reg [255:0] words;

    always @(posedge clk)
        if (fetch_return)
            words <= fetch_data;

    // A readout cut by a reset is reported in the first snapshot after it, so these two
    // flops have no reset and start from their configuration value.
    reg  live;
    reg  cut_seen;
    wire first_cut = cut_seen && sequence_number == 32'd1;

    assign out_valid = read_state == READ_HEAD || (read_state == READ_DATA && holding);
    assign out_first = read_state == READ_HEAD && word == 2'd0;

    always @* begin
        if (read_state == READ_HEAD)
            case (word)
                2'd0: out_data = {HEAD_MARK, VERSION, 1'b0, flags | {6'd0, first_cut}, sequence_number};
                2'd1: out_data = {10'd0, counts[43:22], 10'd0, counts[21:0]};
                2'd2: out_data = {10'd0, counts[87:66], 10'd0, counts[65:44]};
                default: out_data = {56'd0, frozen_deferred};
            endcase
        else
            out_data = words[word * 64 +: 64];
    end


    initial begin
        live = 1'b0;
        cut_seen = 1'b0;
    end

    always @(posedge clk) begin
        if (!rst)
            live <= !read_idle;
        else
            cut_seen <= live;
    end

endmodule

`default_nettype wire
