`default_nettype none

module event_counters #(
    parameter COUNT = 1,
    parameter WIDTH = 16
) (
    input  wire                   src_clk,
    input  wire [COUNT-1:0]       events,

    input  wire                   clk,
    input  wire [2:0]             rst_p,
    input  wire [COUNT-1:0]       clear,
    output reg  [COUNT*WIDTH-1:0] counts,
    output reg                    any
);

    // each event flips a toggle; two events closer than the synchronizer latency count once
    reg  [COUNT-1:0] toggle = {COUNT{1'b0}};
    wire [COUNT-1:0] seen;
    reg  [COUNT-1:0] seen_last;
    wire             rst = (rst_p[0] & rst_p[1]) | (rst_p[0] & rst_p[2]) | (rst_p[1] & rst_p[2]);

    always @(posedge src_clk)
        toggle <= toggle ^ events;

    sync_level_tmr #(.WIDTH(COUNT)) crossing (.clk(clk), .d(toggle), .q(seen));

    // the carry out of each incrementer marks a full count, so saturation needs no compare
    reg [WIDTH:0] incremented;
    integer index;

    always @(posedge clk) begin
        seen_last <= seen;
        any       <= 1'b0;
        if (rst) begin
            counts <= {(COUNT * WIDTH){1'b0}};
        end else begin
            for (index = 0; index < COUNT; index = index + 1) begin
                if (seen[index] != seen_last[index]) begin
                    any <= 1'b1;
                    incremented = {1'b0, counts[index * WIDTH +: WIDTH]} + 1'b1;
                    if (!incremented[WIDTH])
                        counts[index * WIDTH +: WIDTH] <= incremented[WIDTH-1:0];
                end
                // a clear comes first, so an event in its cycle leaves a count of 1
                if (clear[index])
                    counts[index * WIDTH +: WIDTH] <= {{(WIDTH-1){1'b0}}, seen[index] != seen_last[index]};
            end
        end
    end

endmodule

`default_nettype wire
