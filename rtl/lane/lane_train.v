`default_nettype none

module lane_train #(
    parameter LANES   = 7,
    parameter OBSERVE = 32,
    parameter MIN_EYE = 12,
    parameter HALF_BIT = 83
) (
    input  wire                 clk_cap,
    input  wire [2:0]           rst_cap_p,

    input  wire                 start,
    input  wire [2*LANES+1:0]   raw_pair,
    input  wire [2*LANES-1:0]   sample,
    input  wire                 sample_valid,
    input  wire                 loading,

    output wire                 train_active,
    output wire [7*LANES+6:0]   train_tap,
    output wire                 train_frame_slip,
    output wire                 train_load,

    output wire [7*LANES+6:0]   result_tap,
    output wire                 result_frame_slip,
    output wire                 done,
    output wire                 error,
    output reg  [LANES+1:0]     error_lane
);

    localparam IDLE        = 4'd0;
    localparam SWEEP_LOAD  = 4'd1;
    localparam SWEEP_WAIT  = 4'd2;
    localparam SWEEP_LOOK  = 4'd3;
    localparam SWEEP_STEP  = 4'd4;
    localparam SWEEP_END   = 4'd5;
    localparam FINAL_LOAD  = 4'd6;
    localparam FINAL_WAIT  = 4'd7;
    localparam FRAME_CHECK = 4'd8;
    localparam WORD_CHECK  = 4'd9;
    localparam DONE        = 4'd10;
    localparam FAILED      = 4'd11;

    localparam [2*LANES-1:0] PATTERN_A = {LANES{2'b10}};
    localparam [2*LANES-1:0] PATTERN_B = {LANES{2'b01}};
    localparam [6:0] WORD_CYCLES = 7'd4 + 2 * OBSERVE;
    localparam [6:0] HALF_TAPS = HALF_BIT;

    // sequencer, protected
    wire [3:0] state;
    wire       pass;
    wire [6:0] tap;
    wire [6:0] frame_centre;
    wire [6:0] cycle;
    reg  [3:0] state_next;
    reg        pass_next;
    reg  [6:0] tap_next;
    reg  [6:0] frame_centre_next;
    reg  [6:0] cycle_next;

    tmr_reg #(.WIDTH(26)) sequencer_reg (
        .clk(clk_cap), .rst_p(rst_cap_p), .en(1'b1),
        .d({state_next, pass_next, tap_next, frame_centre_next, cycle_next}),
        .q({state, pass, tap, frame_centre, cycle}));

    // results, protected
    // they are written one cycle after the sequencer decides, and the word check
    // at the end covers an upset in that cycle
    reg  [7*LANES+6:0] result_tap_next;
    reg                result_slip_next;
    wire               result_en;
    reg  [7*LANES+7:0] result_late;
    reg                result_en_late;
    always @(posedge clk_cap) begin
        result_late <= {result_slip_next, result_tap_next};
        result_en_late <= result_en;
    end

    tmr_reg #(.WIDTH(7*LANES+8)) result_reg (
        .clk(clk_cap), .rst_p(rst_cap_p), .en(result_en_late),
        .d(result_late), .q({result_frame_slip, result_tap}));

    wire sweeping = state == SWEEP_LOAD || state == SWEEP_WAIT || state == SWEEP_LOOK ||
                    state == SWEEP_STEP;
    wire idle = state == IDLE || state == DONE || state == FAILED;

    assign train_active = !idle;
    assign train_tap = sweeping ? {(LANES+1){tap}} : result_tap;
    assign train_frame_slip = result_frame_slip;
    assign train_load = state == SWEEP_LOAD || state == FINAL_LOAD;
    assign done = state == DONE;
    assign error = state == FAILED;

    // stability at the current tap
    // the flags here and below use and/or terms instead of if/else, because
    // synthesis turns each conditional hold or constant into a clock enable or
    // a set/reset net of its own
    reg [2*LANES+1:0] pair_before;
    reg [2*LANES-1:0] sample_before;
    reg [LANES:0]     stable;
    reg [LANES:0]     unstable;
    reg               look_first;
    reg               frame_reading;
    reg               frame_reading_ok;
    reg               word_ok;
    integer lane;

    wire looking = state == SWEEP_LOOK;
    wire stepping = state == SWEEP_STEP;
    wire frame_checking = state == FRAME_CHECK;
    wire word_checking = state == WORD_CHECK;

    // data lanes alternate every cycle, the frame lane repeats
    always @(*) begin
        for (lane = 0; lane < LANES; lane = lane + 1)
            unstable[lane] = raw_pair[2*lane +: 2] != ~pair_before[2*lane +: 2];
        unstable[LANES] = raw_pair[2*LANES +: 2] != pair_before[2*LANES +: 2] ||
                          raw_pair[2*LANES+1] == raw_pair[2*LANES];
    end

    wire word_bad = cycle > 7'd4 && (!sample_valid || sample == sample_before ||
                    (sample != PATTERN_A && sample != PATTERN_B));

    always @(posedge clk_cap) begin
        pair_before <= raw_pair;
        sample_before <= sample;

        // held through the step, which reads one lane per cycle
        look_first <= !looking;
        stable <= {(LANES+1){!looking && !stepping}} |
                  (stable & ~({(LANES+1){looking && !look_first}} & unstable));

        frame_reading <= (frame_checking & frame_reading) | (!frame_checking & raw_pair[2*LANES]);
        frame_reading_ok <= !frame_checking ||
                            (frame_reading_ok && raw_pair[2*LANES +: 2] == {~frame_reading, frame_reading});

        word_ok <= !word_checking || (word_ok && !word_bad);
    end

    // frame lane, longest stable run of the first sweep
    reg  [6:0] run_start, best_start;
    reg  [7:0] run_length, best_length;
    wire [6:0] run_start_now = run_length == 8'd0 ? tap : run_start;
    reg  [6:0] best_end;
    reg  [6:0] frame_middle;

    wire       frame_track = idle || (stepping && cycle == 7'd0 && !pass);
    wire       frame_stable = stable[LANES] && !idle;
    wire [7:0] run_length_up = run_length + 8'd1;
    wire       longer = frame_stable && run_length_up > best_length;
    wire       keep_best = !longer && !idle;

    always @(posedge clk_cap)
        if (frame_track) begin
            run_start <= run_start_now;
            run_length <= {8{frame_stable}} & run_length_up;
            best_start <= ({7{longer}} & run_start_now) | ({7{keep_best}} & best_start);
            best_length <= ({8{longer}} & run_length_up) | ({8{keep_best}} & best_length);
        end

    // an eye cut off by the end of the tap range is centred half a bit from
    // the edge that is seen, so that the unseen edge is not assumed at the end.
    // the limits at 0 and 127 are masks, not constants, for the reason above.
    function [6:0] eye_centre;
        input [6:0] low;
        input [6:0] high;
        reg   [6:0] span;
        begin
            span = high - low;
            if (low == 7'd0 && high != 7'd127)
                eye_centre = {7{high > HALF_BIT}} & (high - HALF_TAPS);
            else if (high == 7'd127 && low != 7'd0)
                eye_centre = (low + HALF_TAPS) | {7{low >= 7'd127 - HALF_TAPS}};
            else
                eye_centre = low + (span >> 1);
        end
    endfunction

    // data lanes, the stable run that holds the frame lane's centre
    // the lane records sit in a ring that turns once per cycle of a step and
    // of a sweep end, so one update serves every lane under one clock enable.
    // lane k is at the head in cycle k. the first sweep clears the flags.
    localparam RECORD = 24;

    reg  [RECORD*LANES-1:0] ring;
    reg                     at_centre;
    wire [RECORD-1:0]       head = ring[RECORD-1:0];
    wire                    head_in_run = head[23];
    wire                    head_found = head[22];
    wire                    head_closed = head[21];
    wire [6:0]              head_start = head[20:14];
    wire [6:0]              head_low = head[13:7];
    wire [6:0]              head_high = head[6:0];
    wire                    lane_stable = stable[cycle[2:0]];
    wire                    turn = stepping || (state == SWEEP_END && cycle < LANES);
    wire                    tracking = stepping && pass;
    wire                    seen = tracking && lane_stable;
    wire                    take_start = seen && !head_in_run;
    wire                    take_low = seen && at_centre;
    wire                    take_high = seen && (at_centre || (head_found && !head_closed));
    wire [RECORD-1:0]       head_next;

    assign head_next[23] = stepping ? seen : head_in_run;
    assign head_next[22] = stepping ? tracking && (head_found || lane_stable && at_centre) : head_found;
    assign head_next[21] = stepping ? tracking && (head_closed || !lane_stable && head_found) : head_closed;
    assign head_next[20:14] = take_start ? tap : head_start;
    assign head_next[13:7] = take_low ? (head_in_run ? head_start : tap) : head_low;
    assign head_next[6:0] = take_high ? tap : head_high;

    always @(posedge clk_cap) begin
        at_centre <= tap == frame_centre;
        if (turn)
            ring <= {head_next, ring[RECORD*LANES-1:RECORD]};
    end

    // eye centres, one lane per cycle of SWEEP_END through a single adder
    reg [LANES-1:0]   data_bad;
    reg [7*LANES-1:0] data_centre;
    reg [6:0]         chosen_low;
    reg [6:0]         chosen_high;
    reg               chosen_found;
    reg               chosen_valid;
    always @(posedge clk_cap) begin
        best_end <= best_start + best_length[6:0] - 7'd1;
        frame_middle <= eye_centre(best_start, best_end);

        chosen_low <= head_low;
        chosen_high <= head_high;
        chosen_found <= head_found;
        chosen_valid <= state == SWEEP_END && cycle < LANES;
        if (chosen_valid) begin
            data_centre <= {eye_centre(chosen_low, chosen_high), data_centre[7*LANES-1:7]};
            data_bad <= {!chosen_found || chosen_high - chosen_low < MIN_EYE - 1, data_bad[LANES-1:1]};
        end
    end

    assign result_en = (state == SWEEP_END && cycle == LANES + 3) ||
                       (frame_checking && cycle == OBSERVE - 1 && frame_reading_ok);

    always @(*) begin
        state_next = state;
        pass_next = pass;
        tap_next = tap;
        frame_centre_next = frame_centre;
        cycle_next = cycle + 7'd1;
        result_tap_next = result_tap;
        result_slip_next = result_frame_slip;

        case (state)
            IDLE, DONE, FAILED: begin
                cycle_next = 7'd0;
                if (start) begin
                    state_next = SWEEP_LOAD;
                    pass_next = 1'b0;
                    tap_next = 7'd0;
                end
            end
            SWEEP_LOAD, FINAL_LOAD: begin
                state_next = state + 4'd1;
                cycle_next = 7'd0;
            end
            SWEEP_WAIT, FINAL_WAIT:
                if (cycle >= 7'd2 && !loading) begin
                    state_next = state + 4'd1;
                    cycle_next = 7'd0;
                end
            SWEEP_LOOK:
                if (cycle == OBSERVE - 1) begin
                    state_next = SWEEP_STEP;
                    cycle_next = 7'd0;
                end
            SWEEP_STEP:
                if (cycle[2:0] == LANES - 1) begin
                    cycle_next = 7'd0;
                    if (tap != 7'd127) begin
                        tap_next = tap + 7'd1;
                        state_next = SWEEP_LOAD;
                    end else
                        state_next = SWEEP_END;
                end
            SWEEP_END: if (cycle == LANES + 3) begin
                cycle_next = 7'd0;
                if (!pass) begin
                    result_tap_next[7*LANES +: 7] = frame_middle;
                    frame_centre_next = frame_middle;
                    pass_next = 1'b1;
                    tap_next = 7'd0;
                    state_next = best_length < MIN_EYE ? FAILED : SWEEP_LOAD;
                end else begin
                    result_tap_next[7*LANES-1:0] = data_centre;
                    state_next = data_bad != {LANES{1'b0}} ? FAILED : FINAL_LOAD;
                end
            end
            FRAME_CHECK:
                if (cycle == OBSERVE - 1) begin
                    cycle_next = 7'd0;
                    if (!frame_reading_ok)
                        state_next = FAILED;
                    else begin
                        state_next = WORD_CHECK;
                        result_slip_next = frame_reading;
                    end
                end
            WORD_CHECK:
                if (cycle == WORD_CYCLES)
                    state_next = word_ok ? DONE : FAILED;
            default:
                state_next = FAILED;
        endcase
    end

    // bits of the data lanes are copied from data_bad during the second end,
    // the others are sticky until the next start
    wire clear_errors = idle && start;
    wire copy_bad = state == SWEEP_END && pass;
    wire frame_failed = (state == SWEEP_END && !pass && best_length < MIN_EYE) ||
                        (frame_checking && cycle == OBSERVE - 1 && !frame_reading_ok);
    wire word_failed = word_checking && cycle == WORD_CYCLES && !word_ok;

    always @(posedge clk_cap) begin
        error_lane[LANES-1:0] <= ({LANES{copy_bad}} & data_bad) |
                                 ({LANES{!copy_bad && !clear_errors}} & error_lane[LANES-1:0]);
        error_lane[LANES] <= !clear_errors && (error_lane[LANES] || frame_failed);
        error_lane[LANES+1] <= !clear_errors && (error_lane[LANES+1] || word_failed);
    end

endmodule

`default_nettype wire
