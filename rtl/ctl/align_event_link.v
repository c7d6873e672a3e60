`default_nettype none

module align_event_link (
    input  wire        clk_dsp,
    input  wire [2:0]  rst_dsp_p,
    input  wire [31:0] lane_align,

    input  wire        clk_ctl,
    output wire [3:0]  mismatch_event,
    output wire [3:0]  slip_event
);

    wire [3:0] aligned = {lane_align[24], lane_align[16], lane_align[8], lane_align[0]};
    wire [3:0] mismatch = {lane_align[29], lane_align[21], lane_align[13], lane_align[5]};
    wire [3:0] slip = {lane_align[30], lane_align[22], lane_align[14], lane_align[6]};
    wire [3:0] aligned_last, slip_last;

    // one mismatch event per alignment, one slip event per rising slip flag
    tmr_reg #(.WIDTH(8)) last_reg (
        .clk(clk_dsp), .rst_p(rst_dsp_p), .en(1'b1), .d({slip, aligned}), .q({slip_last, aligned_last}));

    wire [7:0] found = {slip & ~slip_last, aligned & ~aligned_last & mismatch};

    // each event flips a toggle. the toggles are never reset, because a reset on either side
    // would look like an event on the other
    wire [7:0] toggle, seen, seen_last;

    tmr_reg #(.WIDTH(8)) toggle_reg (
        .clk(clk_dsp), .rst_p(3'b000), .en(|found), .d(toggle ^ found), .q(toggle));

    sync_level_tmr #(.WIDTH(8)) crossing (.clk(clk_ctl), .d(toggle), .q(seen));

    tmr_reg #(.WIDTH(8)) seen_reg (
        .clk(clk_ctl), .rst_p(3'b000), .en(1'b1), .d(seen), .q(seen_last));

    assign {slip_event, mismatch_event} = seen ^ seen_last;

endmodule

`default_nettype wire
