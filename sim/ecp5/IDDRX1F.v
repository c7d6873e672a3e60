`timescale 1ps/1ps
`default_nettype none

/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
module IDDRX1F #(
    parameter GSR = "ENABLED"
) (
    input  wire D,
    input  wire SCLK,
    input  wire RST,
    output reg  Q0,
    output reg  Q1
);

    // a data edge closer than this to a clock edge samples a random bit, or 0
    // with +iddr_window_zero, which makes a run repeatable when its timing changes
    integer setup_ps;
    integer hold_ps;
    reg     window_zero;

    realtime last_data;
    realtime last_rise;
    realtime last_fall;
    reg      rise_bit;
    reg      fall_bit;
    reg      d_seen;
    reg      clk_seen;

    initial begin
        if (!$value$plusargs("iddr_setup_ps=%d", setup_ps))
            setup_ps = 0;
        if (!$value$plusargs("iddr_hold_ps=%d", hold_ps))
            hold_ps = 0;
        window_zero = $test$plusargs("iddr_window_zero");
        last_data = -1.0e9;
        last_rise = -1.0e9;
        last_fall = -1.0e9;
        rise_bit = 1'b0;
        fall_bit = 1'b0;
        Q0 = 1'b0;
        Q1 = 1'b0;
        d_seen = 1'bx;
        clk_seen = 1'bx;
    end

    integer coin;

    function sample_bit;
        input value;
        begin
            coin = window_zero ? 0 : $urandom;
            if ($realtime - last_data < setup_ps)
                sample_bit = coin[0];
            else
                sample_bit = value;
        end
    endfunction

    always @(D or SCLK or RST) begin
        if (D !== d_seen) begin
            last_data = $realtime;
            coin = window_zero ? 0 : $urandom;
            if ($realtime - last_rise < hold_ps)
                rise_bit = coin[0];
            if ($realtime - last_fall < hold_ps)
                fall_bit = coin[1];
            d_seen = D;
        end

        if (RST === 1'b1) begin
            Q0 <= 1'b0;
            Q1 <= 1'b0;
            rise_bit = 1'b0;
            fall_bit = 1'b0;
        end else if (SCLK !== clk_seen) begin
            if (SCLK === 1'b1 && clk_seen === 1'b0) begin
                Q0 <= rise_bit;
                Q1 <= fall_bit;
                rise_bit = sample_bit(D);
                last_rise = $realtime;
            end else if (SCLK === 1'b0 && clk_seen === 1'b1) begin
                fall_bit = sample_bit(D);
                last_fall = $realtime;
            end
        end
        clk_seen = SCLK;
    end

endmodule

`default_nettype wire
