`default_nettype none

module capture_buffer #(
    parameter WIDTH = 14
) (
    input  wire             clk_cap,
    input  wire             rst_cap,
    input  wire [2:0]       rst_cap_p,
    input  wire [WIDTH-1:0] sample,
    input  wire             sample_valid,

    input  wire             clk_dsp,
    input  wire             clk_dsp90,
    input  wire             rst_dsp,
    input  wire [2:0]       rst_dsp_p,
    input  wire             align,
    input  wire [1:0]       edge_rotate,
    input  wire             edge_setting,
    input  wire             edge_setting_valid,

    output reg  [WIDTH-1:0] adc_sample,
    output reg              adc_valid,
    output wire             aligned,
    output reg              align_error,
    output reg  [1:0]       quadrant,
    output reg              edge_measured,
    output wire             edge_used,
    output reg              edge_mismatch,
    output reg              slip
);

    localparam ENTRY = WIDTH + 3;

    // dsp side sequencer states, one hot
    localparam IDLE    = 0;
    localparam QUIET   = 1;
    localparam MEASURE = 2;
    localparam START   = 3;
    localparam RUN     = 4;

    wire run_rise;
    wire run_fall;
    reg  launch_rise;
    reg  launch_fall;

    // detector toggle and start flops
    reg toggle;
    always @(posedge clk_cap)
        toggle <= !rst_cap && !toggle;

    wire start_rise;
    wire start_fall;
    reg  start_fall_late;
    reg  run_seen_before;

    capture_sample_ff #(.NEGEDGE(0), .PATH(1)) start_rise_ff (
        .clk(clk_cap), .d(launch_rise), .q(start_rise));
    capture_sample_ff #(.NEGEDGE(1), .PATH(1)) start_fall_ff (
        .clk(clk_cap), .d(launch_fall), .q(start_fall));

    wire run_seen = start_rise | start_fall_late;

    always @(posedge clk_cap) begin
        start_fall_late <= start_fall;
        run_seen_before <= run_seen;
    end

    // write pointer, protected
    // a single low cycle of the start flops is ignored, so that an upset there
    // does not restart the pointer
    wire       writing;
    wire [4:0] write_count;
    wire       write_active = !rst_cap && (run_seen || (writing && run_seen_before));

    tmr_reg #(.WIDTH(6)) write_reg (
        .clk(clk_cap), .rst_p(rst_cap_p), .en(1'b1),
        .d(write_active ? {1'b1, write_count + 5'd1} : 6'd0),
        .q({writing, write_count}));

    // entries carry the write pointer's wrap count as a marker
    reg [ENTRY-1:0] entry [0:7];
    always @(posedge clk_cap)
        if (write_active)
            entry[write_count[2:0]] <= {write_count[4:3], sample_valid, sample};

    // quadrant detector
    wire at_rise, at_rise90, at_fall, at_fall90;
    capture_sample_ff #(.NEGEDGE(0), .PATH(0)) detect0_ff (
        .clk(clk_dsp), .d(toggle), .q(at_rise));
    capture_sample_ff #(.NEGEDGE(0), .PATH(0)) detect1_ff (
        .clk(clk_dsp90), .d(toggle), .q(at_rise90));
    capture_sample_ff #(.NEGEDGE(1), .PATH(0)) detect2_ff (
        .clk(clk_dsp), .d(toggle), .q(at_fall));
    capture_sample_ff #(.NEGEDGE(1), .PATH(0)) detect3_ff (
        .clk(clk_dsp90), .d(toggle), .q(at_fall90));

    reg       at_fall90_late;
    reg [2:0] early;
    reg [4:0] window;
    always @(posedge clk_dsp90)
        at_fall90_late <= at_fall90;

    always @(posedge clk_dsp) begin
        early <= {at_fall, at_rise90, at_rise};
        window <= {at_rise, at_fall90_late, early};
    end

    // a capture edge next to the dsp edge can show a change at both ends of the
    // window, because its first and last bits are the same flop a period apart
    wire [3:0] change = window[4:1] ^ window[3:0];
    wire       reading_valid = change == 4'b0001 || change == 4'b0010 ||
                               change == 4'b0100 || change == 4'b1000 || change == 4'b1001;
    wire [1:0] reading = {change[3] | change[2], change[3] | change[1]};

    // the falling edge is taken in the two quadrants on either side of the dsp
    // edge rotated by edge_rotate, which is the routed start and toggle delay in
    // quarter periods
    wire [1:0] rotated = reading - edge_rotate;

    // the reading is registered before the sequencer takes it, which only
    // moves the measurement one cycle earlier
    reg       reading_seen;
    reg [1:0] reading_late;
    reg       falling_late;
    always @(posedge clk_dsp) begin
        reading_seen <= reading_valid;
        reading_late <= reading;
        falling_late <= rotated == 2'd0 || rotated == 2'd3;
    end

    // align command, protected
    // it is registered here because it arrives decoded from the restart counter
    wire aligning;

    tmr_reg #(.WIDTH(1)) align_reg (
        .clk(clk_dsp), .rst_p(rst_dsp_p), .en(1'b1), .d(align), .q(aligning));

    // dsp side sequencer, protected
    wire [4:0] state;
    wire [3:0] count;
    wire       chosen_falling;
    wire [4:0] read_count;
    reg  [4:0] state_next;
    reg  [3:0] count_next;
    reg        rise_next;
    reg        fall_next;
    reg        chosen_next;
    reg  [4:0] read_count_next;
    wire       quiet_last;
    wire       measure_last;
    wire       start_last;

    // the last counts of QUIET, MEASURE and START are flagged one cycle
    // ahead, and each flag is read only in its own state. the count restarts
    // on entry to these states and runs free in the others.
    tmr_reg #(.WIDTH(20), .INIT(20'b00001_0000_000_00000_000)) sequencer_reg (
        .clk(clk_dsp), .rst_p(rst_dsp_p), .en(1'b1),
        .d({state_next, count_next, rise_next, fall_next, chosen_next, read_count_next,
            count == 4'd6 && !aligning, count == 4'd14, count == 4'd2}),
        .q({state, count, run_rise, run_fall, chosen_falling, read_count,
            quiet_last, measure_last, start_last}));

    // run goes high on the edge that enters START
    wire chosen_now = edge_setting_valid ? edge_setting : falling_late;
    wire quiet_over = state[QUIET] && quiet_last;
    wire measure_take = state[MEASURE] && count[3] && reading_seen;
    wire measure_over = state[MEASURE] && measure_last && !reading_seen;
    wire start_over = state[START] && start_last;

    always @(*) begin
        state_next[IDLE] = !aligning && (state[IDLE] || measure_over);
        state_next[QUIET] = aligning || (state[QUIET] && !quiet_over);
        state_next[MEASURE] = !aligning && (quiet_over || (state[MEASURE] && !count[3]) ||
                                          (state[MEASURE] && !reading_seen && !measure_last));
        state_next[START] = !aligning && (measure_take || (state[START] && !start_over));
        state_next[RUN] = !aligning && (start_over || state[RUN]);
        count_next = {4{!(aligning || quiet_over || measure_take)}} & (count + 4'd1);
        rise_next = !aligning && (measure_take ? !chosen_now : run_rise);
        fall_next = !aligning && (measure_take ? chosen_now : run_fall);
        chosen_next = measure_take ? chosen_now : chosen_falling;
        read_count_next = {5{state[RUN] && !aligning}} & (read_count + 5'd1);
    end

    assign aligned = state[RUN];

    // start levels leave from plain flops, so no voter sits in the crossing path
    always @(posedge clk_dsp) begin
        launch_rise <= run_rise;
        launch_fall <= run_fall;
    end
    assign edge_used = chosen_falling;

    // read side
    wire [ENTRY-1:0] read_entry;
    reg  [1:0]       read_tag;
    reg              read_live;

    capture_sample_ff #(.WIDTH(ENTRY), .NEGEDGE(0), .PATH(2)) read_ff (
        .clk(clk_dsp), .d(entry[read_count[2:0]]), .q(read_entry));

    wire marker_ok = read_entry[ENTRY-1:ENTRY-2] == read_tag;

    always @(posedge clk_dsp) begin
        read_tag <= read_count[4:3];
        read_live <= state[RUN] && !aligning;
        adc_sample <= read_entry[WIDTH-1:0];

        // the reset and the holds go through the data inputs, so these flops
        // add no set/reset net or clock enable beside the buffer
        adc_valid <= !rst_dsp && read_live && marker_ok && read_entry[WIDTH] && !slip;
        slip <= !rst_dsp && !aligning && (slip || (read_live && !marker_ok));
        align_error <= !rst_dsp && !aligning && (align_error || measure_over);
        {quadrant, edge_measured, edge_mismatch} <=
            ({4{!rst_dsp && measure_take}} &
             {reading_late, falling_late, edge_setting_valid && edge_setting != falling_late}) |
            ({4{!rst_dsp && !measure_take}} & {quadrant, edge_measured, edge_mismatch});
    end

endmodule

`default_nettype wire
