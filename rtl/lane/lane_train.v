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

    // sequencer states, one hot
    localparam IDLE        = 0;
    localparam SWEEP_LOAD  = 1;
    localparam SWEEP_WAIT  = 2;
    localparam SWEEP_LOOK  = 3;
    localparam SWEEP_STEP  = 4;
    localparam SWEEP_END   = 5;
    localparam FINAL_LOAD  = 6;
    localparam FINAL_WAIT  = 7;
    localparam FRAME_CHECK = 8;
    localparam WORD_CHECK  = 9;
    localparam DONE        = 10;
    localparam FAILED      = 11;
    localparam STATES      = 12;

    localparam [2*LANES-1:0] PATTERN_A = {LANES{2'b10}};
    localparam [2*LANES-1:0] PATTERN_B = {LANES{2'b01}};
    localparam [6:0] WORD_CYCLES = 7'd5 + 2 * OBSERVE;
    localparam [6:0] HALF_TAPS = HALF_BIT;
    localparam LOOK_BITS = $clog2(OBSERVE);
    localparam [LOOK_BITS-1:0] LOOK_BEFORE_END = OBSERVE[LOOK_BITS-1:0] - {{LOOK_BITS-2{1'b0}}, 2'd2};

    // start command, protected
    // it is registered here because it arrives through a crossing and a
    // decoder of its own
    wire started;

    tmr_reg #(.WIDTH(1)) start_reg (
        .clk(clk_cap), .rst_p(rst_cap_p), .en(1'b1), .d(start), .q(started));

    // sequencer, protected
    // every count that a decision needs is kept as a flag, set one cycle
    // ahead and only in the state that uses it, so that every decision is
    // taken from voted bits without a compare
    wire [STATES-1:0] state;
    wire       idle;
    wire       sweeping;
    wire       pass;
    wire [6:0] tap;
    wire       tap_last;
    wire [6:0] frame_centre;
    wire [6:0] cycle;
    wire       waiting;
    wire       wait_over;
    wire       look_end;
    wire       step_end;
    wire       step_first;
    wire       end_last;
    wire       end_turning;
    wire       word_end;
    wire       word_counting;

    reg  [STATES-1:0] state_next;
    reg        idle_next;
    reg        sweeping_next;
    reg        pass_next;
    reg  [6:0] tap_next;
    reg        tap_last_next;
    reg  [6:0] frame_centre_next;
    reg  [6:0] cycle_next;
    reg  [8:0] flags_next;

    tmr_reg #(.WIDTH(STATES+34), .INIT({{STATES-1{1'b0}}, 1'b1, 1'b1, 33'd0})) sequencer_reg (
        .clk(clk_cap), .rst_p(rst_cap_p), .en(1'b1),
        .d({state_next, idle_next, sweeping_next, pass_next, tap_next, tap_last_next,
            frame_centre_next, cycle_next, flags_next}),
        .q({state, idle, sweeping, pass, tap, tap_last, frame_centre, cycle,
            waiting, wait_over, look_end, step_end, word_end, word_counting, end_last, step_first,
            end_turning}));

    // results, protected
    // the write flags are set one cycle after the sequencer decides and select
    // the fields that the result register takes
    wire               write_frame;
    wire               write_data;
    wire               write_slip;
    reg                write_frame_next;
    reg                write_data_next;
    reg                write_slip_next;
    reg  [6:0]         frame_middle;
    reg  [7*LANES-1:0] data_centre;
    reg                frame_reading;

    tmr_reg #(.WIDTH(3)) write_reg (
        .clk(clk_cap), .rst_p(rst_cap_p), .en(1'b1),
        .d({write_frame_next, write_data_next, write_slip_next}),
        .q({write_frame, write_data, write_slip}));

    tmr_reg #(.WIDTH(7*LANES+8)) result_reg (
        .clk(clk_cap), .rst_p(rst_cap_p), .en(write_frame | write_data | write_slip),
        .d({write_slip ? frame_reading : result_frame_slip,
            write_frame ? frame_middle : result_tap[7*LANES +: 7],
            write_data ? data_centre : result_tap[7*LANES-1:0]}),
        .q({result_frame_slip, result_tap}));

    wire looking = state[SWEEP_LOOK];
    wire stepping = state[SWEEP_STEP];
    wire ending = state[SWEEP_END];
    wire frame_checking = state[FRAME_CHECK];
    wire word_checking = state[WORD_CHECK];

    assign train_active = !idle;
    assign train_tap = sweeping ? {(LANES+1){tap}} : result_tap;
    assign train_frame_slip = result_frame_slip;
    assign train_load = state[SWEEP_LOAD] || state[FINAL_LOAD];
    assign done = state[DONE];
    assign error = state[FAILED];

    // stability at the current tap
    // the flags here and below use and/or terms instead of if/else, because
    // synthesis turns each conditional hold or constant into a clock enable or
    // a set/reset net of its own
    reg [2*LANES+1:0] pair_before;
    reg [2*LANES-1:0] sample_before;
    reg [LANES:0]     stable;
    reg [LANES:0]     unstable;
    reg               look_first;
    reg               frame_reading_ok;
    reg               word_fine;
    reg               word_ok;
    integer lane;

    // data lanes alternate every cycle, the frame lane repeats
    always @(*) begin
        for (lane = 0; lane < LANES; lane = lane + 1)
            unstable[lane] = raw_pair[2*lane +: 2] != ~pair_before[2*lane +: 2];
        unstable[LANES] = raw_pair[2*LANES +: 2] != pair_before[2*LANES +: 2] ||
                          raw_pair[2*LANES+1] == raw_pair[2*LANES];
    end

    always @(posedge clk_cap) begin
        pair_before <= raw_pair;
        sample_before <= sample;

        // the flags rotate through the step, so lane k is at bit 0 in cycle k
        look_first <= !looking;
        stable <= {(LANES+1){!looking && !stepping}} |
                  ({(LANES+1){looking}} & stable & ~({(LANES+1){!look_first}} & unstable)) |
                  ({(LANES+1){stepping}} & {stable[0], stable[LANES:1]});

        frame_reading <= (frame_checking & frame_reading) | (!frame_checking & raw_pair[2*LANES]);
        frame_reading_ok <= !frame_checking ||
                            (frame_reading_ok && raw_pair[2*LANES +: 2] == {~frame_reading, frame_reading});

        // each sample is judged one cycle after it arrives
        word_fine <= sample_valid && sample != sample_before && (sample == PATTERN_A || sample == PATTERN_B);
        word_ok <= !word_checking || (word_ok && (!word_counting || word_fine));
    end

    // frame lane, longest stable run of the first sweep
    reg  [6:0] run_start, best_start;
    reg  [7:0] run_length, best_length;
    wire [6:0] run_start_now = run_length == 8'd0 ? tap : run_start;
    reg  [6:0] best_end;

    wire       frame_track = idle || (stepping && step_first && !pass);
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

    // the ring's tap and tracking flag are plain copies, because an upset in
    // them corrupts one record, as an upset in the ring does
    reg  [RECORD*LANES-1:0] ring;
    reg                     at_centre;
    reg  [6:0]              record_tap;
    reg                     tracking;
    wire [RECORD-1:0]       head = ring[RECORD-1:0];
    wire                    head_in_run = head[23];
    wire                    head_found = head[22];
    wire                    head_closed = head[21];
    wire [6:0]              head_start = head[20:14];
    wire [6:0]              head_low = head[13:7];
    wire [6:0]              head_high = head[6:0];
    wire                    lane_stable = stable[0];
    wire                    turn = stepping || (ending && end_turning);
    wire                    seen = tracking && lane_stable;
    wire                    take_start = seen && !head_in_run;
    wire                    take_low = seen && at_centre;
    wire                    take_high = seen && (at_centre || (head_found && !head_closed));
    wire [RECORD-1:0]       head_next;

    assign head_next[23] = stepping ? seen : head_in_run;
    assign head_next[22] = stepping ? tracking && (head_found || lane_stable && at_centre) : head_found;
    assign head_next[21] = stepping ? tracking && (head_closed || !lane_stable && head_found) : head_closed;
    assign head_next[20:14] = take_start ? record_tap : head_start;
    assign head_next[13:7] = take_low ? (head_in_run ? head_start : record_tap) : head_low;
    assign head_next[6:0] = take_high ? record_tap : head_high;

    always @(posedge clk_cap) begin
        at_centre <= tap == frame_centre;
        record_tap <= tap;
        tracking <= pass && (looking && look_end || stepping && !step_end);
        if (turn)
            ring <= {head_next, ring[RECORD*LANES-1:RECORD]};
    end

    // eye centres, one lane per cycle of SWEEP_END through a single adder
    reg [LANES-1:0]   data_bad;
    reg [6:0]         chosen_low;
    reg [6:0]         chosen_high;
    reg               chosen_found;
    reg               chosen_valid;
    reg               frame_short;
    reg               data_failed;
    always @(posedge clk_cap) begin
        best_end <= best_start + best_length[6:0] - 7'd1;
        frame_middle <= eye_centre(best_start, best_end);

        chosen_low <= head_low;
        chosen_high <= head_high;
        chosen_found <= head_found;
        chosen_valid <= ending && end_turning;
        if (chosen_valid) begin
            data_centre <= {eye_centre(chosen_low, chosen_high), data_centre[7*LANES-1:7]};
            data_bad <= {!chosen_found || chosen_high - chosen_low < MIN_EYE - 1, data_bad[LANES-1:1]};
        end

        // both settle before the end of the sweep end
        frame_short <= best_length < MIN_EYE;
        data_failed <= data_bad != {LANES{1'b0}};
    end

    // sequencer decisions
    wire go = idle && started;
    wire look_over = looking && look_end;
    wire next_tap = step_end && !tap_last;
    wire sweep_over = step_end && tap_last;
    wire frame_end = end_last && !pass;
    wire frame_found = frame_end && !frame_short;
    wire frame_lost = frame_end && frame_short;
    wire data_found = end_last && pass && !data_failed;
    wire data_lost = end_last && pass && data_failed;
    wire slip_found = frame_checking && look_end && frame_reading_ok;
    wire slip_lost = frame_checking && look_end && !frame_reading_ok;
    wire sweep_loaded = state[SWEEP_WAIT] && wait_over;
    wire final_loaded = state[FINAL_WAIT] && wait_over;
    wire restart = go || frame_end;
    wire wait_now = state[SWEEP_WAIT] || state[FINAL_WAIT];

    // the count restarts on entry to every state that reads it
    wire cycle_zero = wait_over || look_end || step_end || end_last;

    always @(*) begin
        state_next[IDLE] = state[IDLE] && !started;
        state_next[SWEEP_LOAD] = go || next_tap || frame_found;
        state_next[SWEEP_WAIT] = state[SWEEP_LOAD] || (state[SWEEP_WAIT] && !wait_over);
        state_next[SWEEP_LOOK] = sweep_loaded || (looking && !look_end);
        state_next[SWEEP_STEP] = look_over || (stepping && !step_end);
        state_next[SWEEP_END] = sweep_over || (ending && !end_last);
        state_next[FINAL_LOAD] = data_found;
        state_next[FINAL_WAIT] = state[FINAL_LOAD] || (state[FINAL_WAIT] && !wait_over);
        state_next[FRAME_CHECK] = final_loaded || (frame_checking && !look_end);
        state_next[WORD_CHECK] = slip_found || (word_checking && !word_end);
        state_next[DONE] = (state[DONE] && !started) || (word_end && word_ok);
        state_next[FAILED] = (state[FAILED] && !started) || frame_lost || data_lost || slip_lost ||
                             (word_end && !word_ok);

        idle_next = (idle && !started) || frame_lost || data_lost || slip_lost || word_end;
        sweeping_next = go || frame_found || (sweeping && !sweep_over);
        pass_next = !go && (pass || end_last);
        tap_next = {7{!restart}} & (next_tap ? tap + 7'd1 : tap);
        // tap_last follows the tap one cycle late, which is soon enough because
        // a step end comes at least 40 cycles after the tap changes
        tap_last_next = tap == 7'd127;
        frame_centre_next = frame_end ? frame_middle : frame_centre;
        cycle_next = {7{!cycle_zero}} & (cycle + 7'd1);

        // flags, in the order of the register
        // the compares take only the bits that the count can reach in the state
        // a wait ends in its third cycle or later, in the cycle after the
        // loader was seen idle. the loader is busy from the second cycle on.
        flags_next[8] = wait_now;
        flags_next[7] = waiting && wait_now && !loading && !wait_over;
        flags_next[6] = (looking || frame_checking) && cycle[LOOK_BITS-1:0] == LOOK_BEFORE_END;
        flags_next[5] = stepping && cycle[2:0] == LANES - 2;
        flags_next[4] = word_checking && cycle == WORD_CYCLES - 1;
        flags_next[3] = word_checking && cycle >= 7'd5;
        flags_next[2] = ending && cycle[3:0] == LANES + 2;
        flags_next[1] = look_end;
        flags_next[0] = sweep_over || (ending && cycle[3:0] < LANES - 1);

        write_frame_next = frame_end;
        write_data_next = end_last && pass;
        write_slip_next = slip_found;
    end

    // bits of the data lanes are copied from data_bad during the second end,
    // the others are sticky until the next start
    wire copy_bad = ending && pass;
    wire frame_failed = frame_lost || slip_lost;
    wire word_failed = word_end && !word_ok;

    always @(posedge clk_cap) begin
        error_lane[LANES-1:0] <= ({LANES{copy_bad}} & data_bad) |
                                 ({LANES{!copy_bad && !go}} & error_lane[LANES-1:0]);
        error_lane[LANES] <= !go && (error_lane[LANES] || frame_failed);
        error_lane[LANES+1] <= !go && (error_lane[LANES+1] || word_failed);
    end

endmodule

`default_nettype wire
