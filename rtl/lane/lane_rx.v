`default_nettype none

module lane_rx #(
    parameter LANES  = 7,
    parameter SETTLE = 8,
    parameter IO_PRIMITIVES = 1
) (
    input  wire                 clk_cap,
    input  wire                 rst_cap,
    input  wire [2:0]           rst_cap_p,

    input  wire [LANES-1:0]     lane_d,
    input  wire                 lane_fco,

    input  wire [7*LANES+6:0]   tap_setting,
    input  wire                 frame_slip_setting,
    input  wire                 reload,

    input  wire                 train_active,
    input  wire [7*LANES+6:0]   train_tap,
    input  wire                 train_frame_slip,
    input  wire                 train_load,

    output wire                 loading,
    output wire [2*LANES+1:0]   raw_pair,
    output reg  [2*LANES-1:0]   sample,
    output reg                  sample_valid,
    output reg                  frame_error
);

    localparam IDLE   = 2'd0;
    localparam CLEAR  = 2'd1;
    localparam MOVE   = 2'd2;
    localparam SETTLE_WAIT = 2'd3;

    // tap loader, protected
    wire [1:0] state;
    wire [3:0] settle;
    reg  [1:0] state_next;
    reg  [3:0] settle_next;
    reg        frame_error_seen;

    wire [7*LANES+6:0] target = train_active ? train_tap : tap_setting;
    wire               frame_slip = train_active ? train_frame_slip : frame_slip_setting;

    // moves still owed to each lane, repaired by the next load after an upset.
    // the counts load or count down in every cycle and never hold, so that all
    // lanes share one control set.
    reg [6:0]     remaining [0:LANES];
    reg [LANES:0] move;
    reg [LANES:0] owed;
    integer count_lane;
    integer owed_lane;
    integer word_lane;

    wire filling = state == CLEAR && settle != 4'd1;

    always @(posedge clk_cap)
        for (count_lane = 0; count_lane <= LANES; count_lane = count_lane + 1)
            remaining[count_lane] <= filling ? target[7*count_lane +: 7] :
                                     remaining[count_lane] - {6'd0, move[count_lane]};

    always @(*)
        for (owed_lane = 0; owed_lane <= LANES; owed_lane = owed_lane + 1)
            owed[owed_lane] = remaining[owed_lane] != 7'd0;

    // a load starts from the loader's own reset state, so every DELAYF is
    // loaded after each capture reset without a request. a request that comes
    // while the counts are being filled is served by the running load. a later
    // one is kept and served after it, so that a training step never looks at
    // taps that an earlier load set.
    reg  load_pending;
    wire start_load = reload | train_load | frame_error_seen | load_pending;

    always @(posedge clk_cap)
        load_pending <= !rst_cap && state != IDLE && !filling &&
                        (load_pending || reload || train_load);

    always @(*) begin
        state_next = state;
        settle_next = settle;
        case (state)
            IDLE:
                if (start_load) begin
                    state_next = CLEAR;
                    settle_next = 4'd0;
                end
            CLEAR: begin
                settle_next = settle + 4'd1;
                if (settle == 4'd1) begin
                    state_next = owed != {(LANES+1){1'b0}} ? MOVE : SETTLE_WAIT;
                    settle_next = 4'd0;
                end
            end
            MOVE:
                if (!settle[0])
                    settle_next = 4'd1;
                else begin
                    state_next = owed != {(LANES+1){1'b0}} ? MOVE : SETTLE_WAIT;
                    settle_next = 4'd0;
                end
            default: begin
                settle_next = settle + 4'd1;
                if (settle == SETTLE - 1)
                    state_next = IDLE;
            end
        endcase
    end

    // the reset value 15 keeps CLEAR for two cycles after the release, so the
    // load after a reset has the same LOADN pulse as a requested one
    tmr_reg #(.WIDTH(6), .INIT({2'd1, 4'd15})) loader_reg (
        .clk(clk_cap), .rst_p(rst_cap_p), .en(1'b1),
        .d({state_next, settle_next}), .q({state, settle}));

    assign loading = state != IDLE;

    // delay control, registered from the next state so that LOADN and MOVE
    // line up with the loader's state and never glitch
    reg loadn;
    always @(posedge clk_cap) begin
        loadn <= state_next != CLEAR;
        move <= {(LANES+1){state_next == MOVE && !settle_next[0]}} & owed;
    end

    // delay and DDR capture, frame lane last
    wire [LANES:0] pin = {lane_fco, lane_d};
    wire [LANES:0] delayed;
    wire [LANES:0] first_bit;
    wire [LANES:0] second_bit;

    // IO_PRIMITIVES = 0 puts fabric flops in place of DELAYF and IDDRX1F, only so
    // that out-of-context place and route, which has no pads, can time the rest.
    // the delay controls are folded into the first flop there to keep their
    // registers and paths in the netlist.
    genvar k;
    generate
        for (k = 0; k <= LANES; k = k + 1) begin : lane_in
            if (IO_PRIMITIVES != 0) begin : io
                // CFLAG stays open because the loader counts its own moves
                /* verilator lint_off PINCONNECTEMPTY */
                DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
                    .A(pin[k]), .LOADN(loadn), .MOVE(move[k]), .DIRECTION(1'b0),
                    .Z(delayed[k]), .CFLAG());
                /* verilator lint_on PINCONNECTEMPTY */
                IDDRX1F ddr (
                    .D(delayed[k]), .SCLK(clk_cap), .RST(1'b0),
                    .Q0(first_bit[k]), .Q1(second_bit[k]));
            end else begin : fabric
                reg rise, fall, fall_late, first_late;
                always @(posedge clk_cap) begin
                    rise <= delayed[k] ^ move[k] ^ loadn;
                    first_late <= rise;
                    fall_late <= fall;
                end
                always @(negedge clk_cap)
                    fall <= delayed[k];
                assign delayed[k] = pin[k];
                assign first_bit[k] = first_late;
                assign second_bit[k] = fall_late;
            end
        end
    endgenerate

    // bit history
    reg [LANES:0] current_first, current_second;
    reg [LANES:0] previous_first, previous_second;
    always @(posedge clk_cap) begin
        current_first <= first_bit;
        current_second <= second_bit;
        previous_first <= current_first;
        previous_second <= current_second;
    end

    generate
        for (k = 0; k <= LANES; k = k + 1) begin : pair_out
            assign raw_pair[2*k+1] = current_first[k];
            assign raw_pair[2*k] = current_second[k];
        end
    endgenerate

    // word assembly
    // with the frame slip set, a sample starts on the falling edge
    wire [LANES:0] word_first = frame_slip ? previous_second : previous_first;
    wire [LANES:0] word_second = frame_slip ? current_first : previous_second;

    reg       frame_ok;
    reg [1:0] hold_count;
    always @(posedge clk_cap) begin
        for (word_lane = 0; word_lane < LANES; word_lane = word_lane + 1) begin
            sample[2*word_lane+1] <= word_first[word_lane];
            sample[2*word_lane] <= word_second[word_lane];
        end
        frame_ok <= word_first[LANES] & ~word_second[LANES];

        hold_count <= {2{!rst_cap && !loading}} & (hold_count + {1'b0, hold_count != 2'd3});

        sample_valid <= hold_count == 2'd3 && !loading && !start_load;
        frame_error <= hold_count == 2'd3 && !loading && !train_active && !frame_ok;
        frame_error_seen <= !rst_cap && hold_count == 2'd3 && !loading && !train_active && !frame_ok;
    end

endmodule

`default_nettype wire
