`default_nettype none
`timescale 1ns/1ps

module tb_ecc_rom;

    parameter DATA_W = 18;
    parameter ADDR_W = 10;
    parameter INIT_FILE = "rom.memh";
    parameter DATA_FILE = "rom_data.memh";
    parameter READ_LATENCY = 3;
    parameter BANK_BITS = 0;

    localparam CHECK_W = (DATA_W <= 4) ? 4 : (DATA_W <= 11) ? 5 : (DATA_W <= 26) ? 6 : (DATA_W <= 57) ? 7 : 8;
    localparam CODE_W = DATA_W + CHECK_W;
    localparam DEPTH = 1 << ADDR_W;
    localparam ROWS = DEPTH >> BANK_BITS;

    reg clk = 1'b0;
    always #4 clk = ~clk;

    reg               rst = 1'b1;
    reg               rd_en = 1'b0;
    reg  [ADDR_W-1:0] rd_addr = 0;
    reg               scrub_hold = 1'b0;
    wire              rd_valid, rd_corrected, rd_uncorrectable;
    wire [DATA_W-1:0] rd_data;
    wire              err_corrected, err_uncorrectable;
    wire [15:0]       cnt_corrected, cnt_uncorrectable, scrub_sweeps;

    ecc_rom #(.DATA_W(DATA_W), .ADDR_W(ADDR_W), .INIT_FILE(INIT_FILE), .READ_LATENCY(READ_LATENCY),
              .BANK_BITS(BANK_BITS)) dut (
        .clk(clk), .rst(rst),
        .rd_en(rd_en), .rd_addr(rd_addr), .rd_valid(rd_valid), .rd_data(rd_data),
        .rd_corrected(rd_corrected), .rd_uncorrectable(rd_uncorrectable),
        .scrub_hold(scrub_hold),
        .err_corrected(err_corrected), .err_uncorrectable(err_uncorrectable),
        .cnt_corrected(cnt_corrected), .cnt_uncorrectable(cnt_uncorrectable),
        .scrub_sweeps(scrub_sweeps));

    reg [DATA_W-1:0] expect_data [0:DEPTH-1];
    reg [CODE_W-1:0] golden [0:DEPTH-1];
    reg [CODE_W-1:0] word;
    integer errors = 0;
    integer i, issued, checked;
    reg [15:0] sweeps_start;

    // stored code words, the banks of a row side by side
    function [CODE_W-1:0] stored;
        input integer addr;
        reg [(CODE_W<<BANK_BITS)-1:0] row;
        begin
            row = dut.ram.mem[addr % ROWS];
            stored = row[(addr / ROWS) * CODE_W +: CODE_W];
        end
    endfunction

    task store;
        input integer addr;
        input [CODE_W-1:0] value;
        reg [(CODE_W<<BANK_BITS)-1:0] row;
        begin
            row = dut.ram.mem[addr % ROWS];
            row[(addr / ROWS) * CODE_W +: CODE_W] = value;
            dut.ram.mem[addr % ROWS] = row;
        end
    endtask

    task fail;
        input [8*48-1:0] what;
        begin
            errors = errors + 1;
            if (errors < 20)
                $display("FAIL %0s at %0t", what, $time);
        end
    endtask

    // back-to-back reads, each result checked when rd_valid returns it
    task read_all;
        begin
            issued = 0;
            checked = 0;
            while (checked < DEPTH) begin
                @(negedge clk);
                if (rd_valid) begin
                    if (rd_data !== expect_data[checked] || rd_corrected || rd_uncorrectable)
                        fail("rom word");
                    checked = checked + 1;
                end
                rd_en = issued < DEPTH;
                rd_addr = issued;
                if (issued < DEPTH)
                    issued = issued + 1;
                if (issued > DEPTH + 8) fail("rd_valid missing");
            end
            rd_en = 1'b0;
        end
    endtask

    initial begin
        $readmemh(DATA_FILE, expect_data);
        repeat (3) @(negedge clk);
        rst = 1'b0;
        scrub_hold = 1'b1;
        read_all;

        for (i = 0; i < DEPTH; i = i + 1) begin
            golden[i] = stored(i);
            if (i % 3 == 0) begin
                word = golden[i];
                word[i % CODE_W] = ~word[i % CODE_W];
                store(i, word);
            end
        end
        scrub_hold = 1'b0;
        sweeps_start = scrub_sweeps;
        while (scrub_sweeps != sweeps_start + 16'd2) @(negedge clk);
        for (i = 0; i < DEPTH; i = i + 1)
            if (stored(i) !== golden[i]) fail("rom word not scrubbed");
        if (cnt_corrected != (DEPTH + 2) / 3) fail("corrected count");
        scrub_hold = 1'b1;
        read_all;

        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL %0d errors", errors);
        $finish;
    end

endmodule

`default_nettype wire
