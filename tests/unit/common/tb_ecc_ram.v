`default_nettype none
`timescale 1ns/1ps

module tb_ecc_ram;

    parameter DATA_W = 64;
    parameter ADDR_W = 9;
    parameter READ_LATENCY = 3;
    parameter BANK_BITS = 0;
    parameter WRITE_REGISTER = 0;

    localparam CHECK_W = (DATA_W <= 4) ? 4 : (DATA_W <= 11) ? 5 : (DATA_W <= 26) ? 6 : (DATA_W <= 57) ? 7 : 8;
    localparam CODE_W = DATA_W + CHECK_W;
    localparam DEPTH = 1 << ADDR_W;
    localparam ROWS = DEPTH >> BANK_BITS;

    reg clk = 1'b0;
    always #4 clk = ~clk;

    reg               rst = 1'b1;
    reg               wr_en = 1'b0;
    reg  [ADDR_W-1:0] wr_addr = 0;
    reg  [DATA_W-1:0] wr_data = 0;
    reg               rd_en = 1'b0;
    reg  [ADDR_W-1:0] rd_addr = 0;
    reg               scrub_hold = 1'b1;
    wire              rd_valid;
    wire [DATA_W-1:0] rd_data;
    wire              rd_corrected, rd_uncorrectable;
    wire              err_corrected, err_uncorrectable;
    wire [15:0]       cnt_corrected, cnt_uncorrectable, scrub_sweeps;

    ecc_ram #(.DATA_W(DATA_W), .ADDR_W(ADDR_W), .READ_LATENCY(READ_LATENCY), .BANK_BITS(BANK_BITS),
              .WRITE_REGISTER(WRITE_REGISTER)) dut (
        .clk(clk), .rst(rst),
        .wr_en(wr_en), .wr_addr(wr_addr), .wr_data(wr_data),
        .rd_en(rd_en), .rd_addr(rd_addr), .rd_valid(rd_valid), .rd_data(rd_data),
        .rd_corrected(rd_corrected), .rd_uncorrectable(rd_uncorrectable),
        .scrub_hold(scrub_hold),
        .err_corrected(err_corrected), .err_uncorrectable(err_uncorrectable),
        .cnt_corrected(cnt_corrected), .cnt_uncorrectable(cnt_uncorrectable),
        .scrub_sweeps(scrub_sweeps));

    integer errors = 0;
    integer fd, n, i, k, count, offset, cycles;
    reg [CODE_W-1:0] word, expect_word;
    reg [DATA_W-1:0] expect_data, new_data;
    reg              expect_corrected, expect_uncorrectable;
    reg [CODE_W-1:0] golden [0:DEPTH-1];
    reg [15:0]       sweeps_start, corrected_start;
    reg [ADDR_W-1:0] target;
    reg [1023:0]     path;
    integer          same_cycle = 0;

    // a scrub read of the word that the EBR port writes in the same cycle
    always @(posedge clk)
        if (dut.scrub_issue && dut.ram_we && dut.ram_waddr == dut.ram_raddr)
            same_cycle = same_cycle + 1;

    // stored code words, the banks of a row side by side
    function [CODE_W-1:0] stored;
        input integer addr;
        reg [(CODE_W<<BANK_BITS)-1:0] row;
        begin
            row = dut.mem[addr % ROWS];
            stored = row[(addr / ROWS) * CODE_W +: CODE_W];
        end
    endfunction

    task store;
        input integer addr;
        input [CODE_W-1:0] value;
        reg [(CODE_W<<BANK_BITS)-1:0] row;
        begin
            row = dut.mem[addr % ROWS];
            row[(addr / ROWS) * CODE_W +: CODE_W] = value;
            dut.mem[addr % ROWS] = row;
        end
    endtask

    task fail;
        input [8*64-1:0] what;
        begin
            errors = errors + 1;
            if (errors < 20)
                $display("FAIL %0s at %0t", what, $time);
        end
    endtask

    task read_check;
        input [ADDR_W-1:0] addr;
        input [DATA_W-1:0] data;
        input              corrected;
        input              uncorrectable;
        begin
            @(negedge clk);
            rd_en = 1'b1;
            rd_addr = addr;
            @(negedge clk);
            rd_en = 1'b0;
            for (k = 1; k < READ_LATENCY; k = k + 1) begin
                if (rd_valid) fail("rd_valid early");
                @(negedge clk);
            end
            if (!rd_valid)
                fail("rd_valid missing");
            else if ((!uncorrectable && rd_data !== data) || rd_corrected !== corrected
                     || rd_uncorrectable !== uncorrectable) begin
                fail("read mismatch");
                if (errors < 20)
                    $display("  addr %0d data %h expect %h flags %b%b expect %b%b", addr, rd_data, data,
                             rd_corrected, rd_uncorrectable, corrected, uncorrectable);
            end
        end
    endtask

    task write_word;
        input [ADDR_W-1:0] addr;
        input [DATA_W-1:0] data;
        begin
            @(negedge clk);
            wr_en = 1'b1;
            wr_addr = addr;
            wr_data = data;
            @(negedge clk);
            wr_en = 1'b0;
            // a registered write reaches the EBR one cycle later
            if (WRITE_REGISTER)
                @(negedge clk);
        end
    endtask

    initial begin
        if (!$value$plusargs("vectors=%s", path)) begin
            $display("FAIL no +vectors file");
            $finish;
        end
        repeat (4) @(negedge clk);
        rst = 1'b0;

        // encoder against the model
        fd = $fopen(path, "r");
        if (fd == 0) begin
            $display("FAIL cannot open vectors");
            $finish;
        end
        n = $fscanf(fd, "%d\n", count);
        for (i = 0; i < count; i = i + 1) begin
            n = $fscanf(fd, "%h %h\n", expect_data, expect_word);
            write_word(i % DEPTH, expect_data);
            if (stored(i % DEPTH) !== expect_word) fail("encoded word differs from model");
            read_check(i % DEPTH, expect_data, 1'b0, 1'b0);
        end

        // decoder against the model, every single and double flip
        n = $fscanf(fd, "%d\n", count);
        for (i = 0; i < count; i = i + 1) begin
            n = $fscanf(fd, "%h %h %h %h\n", word, expect_data, expect_corrected, expect_uncorrectable);
            store(i % DEPTH, word);
            read_check(i % DEPTH, expect_data, expect_corrected, expect_uncorrectable);
        end
        $fclose(fd);
        if (cnt_corrected == 0 || cnt_uncorrectable == 0) fail("error counters idle");

        // scrub sweep repairs one flip in every word
        for (i = 0; i < DEPTH; i = i + 1)
            write_word(i, {DATA_W{1'b0}} | (i * 32'h2545f491));
        for (i = 0; i < DEPTH; i = i + 1) begin
            golden[i] = stored(i);
            word = stored(i);
            word[(i * 7) % CODE_W] = ~word[(i * 7) % CODE_W];
            store(i, word);
        end
        corrected_start = cnt_corrected;
        sweeps_start = scrub_sweeps;
        @(negedge clk);
        scrub_hold = 1'b0;
        cycles = 0;
        while (scrub_sweeps != sweeps_start + 16'd1) begin
            @(negedge clk);
            cycles = cycles + 1;
        end
        $display("repair sweep of %0d words took %0d cycles", DEPTH, cycles);
        sweeps_start = scrub_sweeps;
        cycles = 0;
        while (scrub_sweeps != sweeps_start + 16'd1) begin
            @(negedge clk);
            cycles = cycles + 1;
            if (cycles > 8 * DEPTH) begin
                fail("scrub sweep stalled");
                $finish;
            end
        end
        $display("idle sweep of %0d words took %0d cycles", DEPTH, cycles);
        repeat (8) @(negedge clk);
        for (i = 0; i < DEPTH; i = i + 1)
            if (stored(i) !== golden[i]) fail("word not scrubbed");
        if (cnt_corrected - corrected_start != DEPTH) fail("corrected count after sweep");

        // hold stops the scrubber
        scrub_hold = 1'b1;
        repeat (8) @(negedge clk);
        sweeps_start = scrub_sweeps;
        word = stored(3);
        word[1] = ~word[1];
        store(3, word);
        for (i = 0; i < 8 * DEPTH; i = i + 1) begin
            @(negedge clk);
            if (dut.scrub_issue || dut.wb_issue) fail("scrub while held");
        end
        if (scrub_sweeps != sweeps_start || stored(3) !== word) fail("scrub while held");
        store(3, golden[3]);

        // user write between the scrub read and its write-back wins, at every offset
        for (offset = 0; offset < 7; offset = offset + 1) begin
            scrub_hold = 1'b1;
            target = (offset * 37 + 5) % DEPTH;
            word = stored(target);
            word[offset % CODE_W] = ~word[offset % CODE_W];
            store(target, word);
            new_data = {DATA_W{1'b0}} | (offset * 32'h9e3779b9 + 1);
            @(negedge clk);
            scrub_hold = 1'b0;
            while (!(dut.scrub_issue && dut.scrub_addr == target)) @(negedge clk);
            // offsets 5 and 6 keep the write port busy so the write-back waits
            for (k = 0; k < offset; k = k + 1) begin
                if (offset >= 5 && k >= 3) begin
                    wr_en = 1'b1;
                    wr_addr = target + 1'b1;
                    wr_data = golden[(target + 1) % DEPTH][DATA_W-1:0];
                end
                @(negedge clk);
            end
            wr_en = 1'b1;
            wr_addr = target;
            wr_data = new_data;
            @(negedge clk);
            wr_en = 1'b0;
            repeat (8) @(negedge clk);
            scrub_hold = 1'b1;
            read_check(target, new_data, 1'b0, 1'b0);
        end

        // scrub read and user write of one word in one cycle, with wr_en in the cycle of the scrub
        // read and one cycle before it, so that a registered write lands with the read
        same_cycle = 0;
        for (offset = 0; offset < 2; offset = offset + 1) begin
            scrub_hold = 1'b1;
            target = (offset * 91 + 17) % DEPTH;
            word = stored(target);
            word[(offset + 3) % CODE_W] = ~word[(offset + 3) % CODE_W];
            store(target, word);
            new_data = {DATA_W{1'b0}} | (offset * 32'h6a09e667 + 3);
            corrected_start = cnt_corrected;

            // park the scrubber on the target, then release it with the write
            @(negedge clk);
            scrub_hold = 1'b0;
            while (!(dut.scrub_ready && !dut.scrub_sent && dut.scrub_addr == target)) @(negedge clk);
            scrub_hold = 1'b1;
            @(negedge clk);
            if (offset == 1) begin
                wr_en = 1'b1;
                wr_addr = target;
                wr_data = new_data;
                @(negedge clk);
                wr_en = 1'b0;
                scrub_hold = 1'b0;
            end else begin
                wr_en = 1'b1;
                wr_addr = target;
                wr_data = new_data;
                scrub_hold = 1'b0;
                @(negedge clk);
                wr_en = 1'b0;
            end
            repeat (12) @(negedge clk);
            scrub_hold = 1'b1;
            repeat (4) @(negedge clk);
            if (dut.scrub_addr == target) fail("scrubber stuck on the written word");
            // a registered write from the read cycle lands after the read, which then counts the flip
            if (cnt_corrected - corrected_start != (WRITE_REGISTER && offset == 0 ? 1 : 0))
                fail("corrected count around the write");
            read_check(target, new_data, 1'b0, 1'b0);
        end
        if (same_cycle != 1) fail("scrub read and write of one word in one cycle not made");

        // reset in mid traffic, then an access in the first cycle after it
        scrub_hold = 1'b0;
        @(negedge clk);
        rd_en = 1'b1;
        rd_addr = 1;
        @(negedge clk);
        rst = 1'b1;
        rd_en = 1'b0;
        for (i = 0; i < 4; i = i + 1) begin
            @(negedge clk);
            if (rd_valid) fail("rd_valid during reset");
        end
        rst = 1'b0;
        if (cnt_corrected != 0 || scrub_sweeps != 0) fail("counters not reset");
        write_word(9, 77);
        read_check(9, 77, 1'b0, 1'b0);

        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL %0d errors", errors);
        $finish;
    end

endmodule

`default_nettype wire
