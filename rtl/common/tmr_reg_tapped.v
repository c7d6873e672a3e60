`default_nettype none

module tmr_reg_tapped #(
    parameter WIDTH = 1,
    parameter [WIDTH-1:0] INIT = {WIDTH{1'b0}}
) (
    input  wire             clk,
    input  wire [2:0]       rst_p,
    input  wire             en,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q,
    output wire [3*WIDTH-1:0] copies
);

    wire [WIDTH-1:0] q0, q1, q2;

    // one next-state mux feeds all three copies. it holds no state, and an upset in its
    // configuration bits is repaired by reloading the image, so sharing it halves the LUT cost
    wire [WIDTH-1:0] next = en ? d : q;

    tmr_copy #(.WIDTH(WIDTH), .INIT(INIT)) copy0 (.clk(clk), .rst(rst_p[0]), .next(next), .q(q0));
    tmr_copy #(.WIDTH(WIDTH), .INIT(INIT)) copy1 (.clk(clk), .rst(rst_p[1]), .next(next), .q(q1));
    tmr_copy #(.WIDTH(WIDTH), .INIT(INIT)) copy2 (.clk(clk), .rst(rst_p[2]), .next(next), .q(q2));

    assign q = (q0 & q1) | (q0 & q2) | (q1 & q2);
    assign copies = {q2, q1, q0};

endmodule

`default_nettype wire
