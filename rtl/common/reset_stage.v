`default_nettype none

module reset_stage #(
    parameter DEPTH = 1
) (
    input  wire       clk,
    input  wire [2:0] rst_in_p,
    output wire [2:0] rst_p,
    output wire       rst
);

    reset_pipe #(.DEPTH(DEPTH)) chain0 (.clk(clk), .d(rst_in_p[0]), .q(rst_p[0]));
    reset_pipe #(.DEPTH(DEPTH)) chain1 (.clk(clk), .d(rst_in_p[1]), .q(rst_p[1]));
    reset_pipe #(.DEPTH(DEPTH)) chain2 (.clk(clk), .d(rst_in_p[2]), .q(rst_p[2]));

    assign rst = (rst_p[0] & rst_p[1]) | (rst_p[0] & rst_p[2]) | (rst_p[1] & rst_p[2]);

endmodule

(* keep_hierarchy *)
module reset_pipe #(
    parameter DEPTH = 1
) (
    input  wire clk,
    input  wire d,
    output wire q
);

    // start set, like the synchronizer ahead of it, so that no consumer sees an unknown
    // reset at the first clock edge
    reg [DEPTH-1:0] stages = {DEPTH{1'b1}};

    generate
        if (DEPTH == 1) begin : single
            always @(posedge clk)
                stages <= d;
        end else begin : shift
            always @(posedge clk)
                stages <= {stages[DEPTH-2:0], d};
        end
    endgenerate

    assign q = stages[DEPTH-1];

endmodule

`default_nettype wire
