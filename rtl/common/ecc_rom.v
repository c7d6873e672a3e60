`default_nettype none

module ecc_rom #(
    parameter DATA_W = 18,
    parameter ADDR_W = 10,
    parameter COUNT_W = 16,
    parameter INIT_FILE = "",
    parameter READ_LATENCY = 3,
    parameter BANK_BITS = 0
) (
    input  wire               clk,
    input  wire               rst,

    input  wire               rd_en,
    input  wire [ADDR_W-1:0]  rd_addr,
    output wire               rd_valid,
    output wire [DATA_W-1:0]  rd_data,
    output wire               rd_corrected,
    output wire               rd_uncorrectable,

    input  wire               scrub_hold,
    output wire               err_corrected,
    output wire               err_uncorrectable,
    output wire [COUNT_W-1:0] cnt_corrected,
    output wire [COUNT_W-1:0] cnt_uncorrectable,
    output wire [COUNT_W-1:0] scrub_sweeps
);

    // the write port is left to the scrubber
    ecc_ram #(
        .DATA_W(DATA_W),
        .ADDR_W(ADDR_W),
        .COUNT_W(COUNT_W),
        .INIT_FILE(INIT_FILE),
        .READ_LATENCY(READ_LATENCY),
        .BANK_BITS(BANK_BITS)
    ) ram (
        .clk(clk),
        .rst(rst),
        .wr_en(1'b0),
        .wr_addr({ADDR_W{1'b0}}),
        .wr_data({DATA_W{1'b0}}),
        .rd_en(rd_en),
        .rd_addr(rd_addr),
        .rd_valid(rd_valid),
        .rd_data(rd_data),
        .rd_corrected(rd_corrected),
        .rd_uncorrectable(rd_uncorrectable),
        .scrub_hold(scrub_hold),
        .err_corrected(err_corrected),
        .err_uncorrectable(err_uncorrectable),
        .cnt_corrected(cnt_corrected),
        .cnt_uncorrectable(cnt_uncorrectable),
        .scrub_sweeps(scrub_sweeps)
    );

endmodule

`default_nettype wire
