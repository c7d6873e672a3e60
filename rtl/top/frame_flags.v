`default_nettype none

module frame_flags (
    input  wire       clk,
    input  wire       rst,
    input  wire [7:0] band_saturated,
    input  wire [3:0] frame_done,
    input  wire       burst_start,
    input  wire [1:0] burst_band,
    input  wire       bin_start,
    input  wire       transform_busy,
    output wire       saturated
);

    // a band's flag as its frame completes, so that later samples cannot flag that frame
    reg [3:0] at_done;

    always @(posedge clk)
        at_done <= frame_done & (band_saturated[3:0] | band_saturated[7:4]) | ~frame_done & at_done;

    // At most two frames are in the transform, the one leaving and the next burst. The count
    // restarts whenever the transform is idle, so an upset in it lasts one burst at most.
    reg [1:0] queue;
    reg [1:0] count;

    always @(posedge clk) begin
        if (burst_start)
            queue <= {queue[0], at_done[burst_band]};
        if (rst || (!transform_busy && !burst_start))
            count <= 2'd0;
        else
            count <= count + {1'b0, burst_start} - {1'b0, bin_start};
    end

    assign saturated = count == 2'd2 ? queue[1] : queue[0];

endmodule

`default_nettype wire
