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

    // loader states, one hot
    localparam IDLE        = 0;
    localparam CLEAR       = 1;
    localparam MOVE        = 2;
    localparam SETTLE_WAIT = 3;

    // tap loader, protected
    // filling, deciding and settled are decodes of the next state and count,
    // kept as flags so that the loader decides from voted bits alone
    wire [3:0] state;
    wire [3:0] settle;
    wire       filling;
    wire       deciding;
    wire       settled;
    reg  [3:0] state_next;
    reg  [3:0] settle_next;
    reg        filling_next;
    reg        deciding_next;
    reg        settled_next;
    reg        frame_error_seen;

    // load requests, protected
    // they are registered here because the reload and the training command
    // arrive through crossings and decoders of their own
    wire request;

    tmr_reg #(.WIDTH(1)) request_reg (
        .clk(clk_cap), .rst_p(rst_cap_p), .en(1'b1),
        .d(reload | train_load), .q(request));

    // tap source, one cycle behind the trainer and the settings
    // the trainer changes its taps at least two cycles before a load fills the
    // counts from them, so the delay never reaches a load
    reg [7*LANES+6:0] target;
    reg               frame_slip;

    always @(posedge clk_cap) begin
        target <= train_active ? train_tap : tap_setting;
        frame_slip <= train_active ? train_frame_slip : frame_slip_setting;
    end

    // moves still owed to each lane, repaired by the next load after an upset.
    // the counts load or count down in every cycle and never hold, so that all
    // lanes share one control set. owed mirrors remaining != 0 one register
    // later, so the loader decides from flops instead of a wide compare.
    reg [6:0]     remaining [0:LANES];
    reg [LANES:0] move;
    reg [LANES:0] owed;
    integer count_lane;
    integer word_lane;

    always @(posedge clk_cap)
        for (count_lane = 0; count_lane <= LANES; count_lane = count_lane + 1) begin
            remaining[count_lane] <= filling ? target[7*count_lane +: 7] :
                                     remaining[count_lane] - {6'd0, move[count_lane]};
            owed[count_lane] <= filling ? target[7*count_lane +: 7] != 7'd0 :
                                remaining[count_lane] != {6'd0, move[count_lane]};
        end

    wire owed_any = owed != {(LANES+1){1'b0}};

    // a load starts from the loader's own reset state, so every DELAYF is
    // loaded after each capture reset without a request. a request that comes
    // while the counts are being filled is served by the running load. a later
    // one is kept and served after it, so that a training step never looks at
    // taps that an earlier load set.
    reg  load_pending;
    wire start_load = request | frame_error_seen | load_pending;

    always @(posedge clk_cap)
        load_pending <= !rst_cap && !state[IDLE] && !filling && (load_pending || request);

    // a load pulls LOADN for two cycles, gives one MOVE pulse (one cycle high,
    // one low) per owed tap and waits SETTLE cycles
    wire take = state[IDLE] && start_load;

    always @(*) begin
        state_next[IDLE] = (state[IDLE] && !start_load) || settled;
        state_next[CLEAR] = take || filling;
        state_next[MOVE] = (deciding && owed_any) || (state[MOVE] && !settle[0]);
        state_next[SETTLE_WAIT] = (deciding && !owed_any) || (state[SETTLE_WAIT] && !settled);
        settle_next = {4{!(take || deciding)}} & (settle + 4'd1);

        filling_next = take || (state[CLEAR] && settle != 4'd0 && settle != 4'd1);
        deciding_next = (state[CLEAR] && settle == 4'd0) || (state[MOVE] && !settle[0]);
        settled_next = state[SETTLE_WAIT] && settle == SETTLE - 2;
    end

    // the reset value 15 keeps CLEAR for two cycles after the release, so the
    // load after a reset has the same LOADN pulse as a requested one
    tmr_reg #(.WIDTH(11), .INIT({4'b0010, 4'd15, 3'b100})) loader_reg (
        .clk(clk_cap), .rst_p(rst_cap_p), .en(1'b1),
        .d({state_next, settle_next, filling_next, deciding_next, settled_next}),
        .q({state, settle, filling, deciding, settled}));

    assign loading = !state[IDLE];

    // delay control, registered from the decisions that lead into CLEAR and
    // into a MOVE pulse cycle, so that LOADN and MOVE line up with the
    // loader's state and never glitch
    reg loadn;
    always @(posedge clk_cap) begin
        loadn <= !(take || filling);
        move <= {(LANES+1){deciding}} & owed;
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
