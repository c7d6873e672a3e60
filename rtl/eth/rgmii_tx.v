`default_nettype none

module rgmii_tx #(
    parameter IO_PRIMITIVES = 1
) (
    input  wire       clk,
    input  wire [7:0] data,
    input  wire       valid,
    output wire [3:0] txd,
    output wire       tx_ctl,
    output wire       txc
);

    reg [7:0] data_q;
    reg       valid_q;

    always @(posedge clk) begin
        // idle bytes go out as zero, so the pins are defined between frames
        data_q  <= valid ? data : 8'd0;
        valid_q <= valid;
    end

    // plain register outputs stand in for the output cells in out-of-context runs
    generate
        if (IO_PRIMITIVES) begin : cells
            genvar bit_index;
            for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : ddr
                ODDRX1F drive (
                    .SCLK(clk),
                    .RST (1'b0),
                    .D0  (data_q[bit_index]),
                    .D1  (data_q[bit_index + 4]),
                    .Q   (txd[bit_index])
                );
            end

            ODDRX1F drive_ctl (.SCLK(clk), .RST(1'b0), .D0(valid_q), .D1(valid_q), .Q(tx_ctl));

            // the phy adds the transmit clock delay, so txc is edge aligned with the data
            ODDRX1F drive_clock (.SCLK(clk), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(txc));
        end else begin : flops
            assign txd = data_q[3:0] ^ data_q[7:4];
            assign tx_ctl = valid_q;
            assign txc = 1'b0;
        end
    endgenerate

endmodule

`default_nettype wire
