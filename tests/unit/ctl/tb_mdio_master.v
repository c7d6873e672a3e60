`default_nettype none
`timescale 1ns/1ps

module tb_mdio_master;

    reg clk = 1'b0;
    always #12.5 clk = ~clk;

    reg        rst_async = 1'b0;
    wire [2:0] rst_p;
    wire       rst;

    reset_sync_tmr resets (.clk(clk), .rst_async(rst_async), .rst_p(rst_p), .rst(rst));

    reg         start = 1'b0;
    reg  [26:0] word = 27'h0;
    wire        busy, no_answer;
    wire [15:0] data;
    wire        mdc, mdio_out, mdio_oe;

    // the line has a pull-up, and the phy drives it only in the turnaround and data of a read
    reg  phy_oe = 1'b0;
    reg  phy_out = 1'b1;
    wire mdio = mdio_oe ? mdio_out : phy_oe ? phy_out : 1'b1;

    mdio_master dut (
        .clk(clk), .rst_p(rst_p),
        .start(start), .word(word), .busy(busy), .data(data), .no_answer(no_answer),
        .mdc(mdc), .mdio_out(mdio_out), .mdio_oe(mdio_oe), .mdio_in(mdio));

    integer errors = 0;

    task fail;
        input [8*56-1:0] what;
        begin
            errors = errors + 1;
            if (errors < 30)
                $display("FAIL %0s at %0t", what, $time);
        end
    endtask

    // phy model: at least 32 ones, then a clause 22 frame, taken on rising edges of mdc. it drives
    // each bit of a read after the rising edge before it, with phy_delay as its clock-to-output delay
    localparam [4:0] PHY_ADDRESS = 5'd5;

    reg  [15:0] phy_registers [0:31];
    real        phy_delay = 0.0;
    integer     ones = 0;
    integer     got = 0;
    reg  [31:0] frame_bits = 32'h0;
    reg         answering = 1'b0;
    reg  [15:0] answer = 16'h0;
    integer     frames_seen = 0;
    integer     writes_stored = 0;

    task phy_drive;
        input value;
        input release_line;
        begin
            #(phy_delay);
            phy_out = value;
            phy_oe = !release_line;
        end
    endtask

    always @(posedge mdc) begin
        if (got == 0) begin
            if (mdio === 1'b0 && ones >= 32) begin
                got = 1;
                frame_bits = 32'h0;
            end
            ones = mdio === 1'b1 ? ones + 1 : 0;
        end else begin
            frame_bits = {frame_bits[30:0], mdio};
            got = got + 1;
            if (got == 14) begin
                if (frame_bits[13:12] != 2'b01)
                    fail("start bits");
                answering = frame_bits[11:10] == 2'b10 && frame_bits[9:5] == PHY_ADDRESS;
                answer = phy_registers[frame_bits[4:0]];
            end
            if (answering && got == 15)
                fork phy_drive(1'b0, 1'b0); join_none
            if (answering && got >= 16 && got <= 31)
                fork phy_drive(answer[31 - got], 1'b0); join_none
            if (got == 32) begin
                if (answering)
                    fork phy_drive(1'b1, 1'b1); join_none
                if (frame_bits[29:28] == 2'b01 && frame_bits[27:23] == PHY_ADDRESS) begin
                    if (frame_bits[17:16] != 2'b10)
                        fail("write turnaround");
                    phy_registers[frame_bits[22:18]] = frame_bits[15:0];
                    writes_stored = writes_stored + 1;
                end
                frames_seen = frames_seen + 1;
                answering = 1'b0;
                got = 0;
                ones = 0;
            end
        end
    end

    // bit by bit against the command that was issued; for a read only the bits up to the
    // turnaround come from the master
    reg  [95:0] expected = 96'h0;
    reg         expected_read = 1'b0;
    integer     position = -1;
    integer     checked_bits = 0;

    function [95:0] line_bits;
        input [26:0] command;
        begin
            line_bits = {64'hffff_ffff_ffff_ffff, 2'b01, command[26] ? 2'b10 : 2'b01, command[25:21],
                         command[20:16], command[26] ? 2'b11 : 2'b10, command[15:0]};
        end
    endfunction

    always @(posedge mdc) begin
        if (position >= 0 && position < 96) begin
            if (!expected_read || position < 78) begin
                if (mdio !== expected[95 - position]) begin
                    fail("line bit differs from the frame");
                    $display("  bit %0d line %b expected %b", position, mdio, expected[95 - position]);
                end
                checked_bits = checked_bits + 1;
            end else if (mdio_oe)
                fail("master drives the turnaround or read data");
            position = position + 1;
        end
    end

    // clock and line timing: 16 control cycles per bit, 8 high, and the master's bit held 10 ns
    // around every rising edge at least
    realtime last_rise = 0.0, last_fall = 0.0, last_master_change = -1000.0;
    integer  timing_checked = 0;

    always @(posedge mdc) begin
        if (last_rise > 0.0 && $realtime - last_rise < 399.0 && busy)
            fail("mdc period below 400 ns");
        if ($realtime - last_fall < 159.0)
            fail("mdc low time");
        if (mdio_oe && $realtime - last_master_change < 10.0)
            fail("master data setup");
        last_rise = $realtime;
        timing_checked = timing_checked + 1;
    end
    always @(negedge mdc) begin
        if ($realtime - last_rise < 159.0)
            fail("mdc high time");
        last_fall = $realtime;
    end
    always @(mdio_out or mdio_oe) begin
        if (mdio_oe && $realtime - last_rise < 10.0 && last_rise > 0.0)
            fail("master data hold");
        last_master_change = $realtime;
    end
    always @(posedge clk)
        if (mdio_oe && phy_oe)
            fail("master and phy drive the line together");

    task frame;
        input        read;
        input [4:0]  phy;
        input [4:0]  register;
        input [15:0] value;
        integer cycles;
        begin
            @(negedge clk);
            word = {read, phy, register, value};
            expected = line_bits({read, phy, register, value});
            expected_read = read;
            position = 0;
            start = 1'b1;
            @(negedge clk);
            start = 1'b0;
            if (!busy) fail("not busy after start");
            // a start while busy changes nothing
            repeat (40) @(negedge clk);
            word = 27'h7ff_ffff;
            start = 1'b1;
            @(negedge clk);
            start = 1'b0;
            cycles = 0;
            while (busy && cycles < 2000) begin
                @(negedge clk);
                cycles = cycles + 1;
            end
            if (busy) fail("frame never ends");
            if (position != 96) begin
                fail("frame length");
                $display("  %0d rising edges", position);
            end
            position = -1;
            repeat (3) @(negedge clk);
        end
    endtask

    task read_check;
        input [4:0]  phy;
        input [4:0]  register;
        input [15:0] value;
        input        answered;
        begin
            frame(1'b1, phy, register, 16'h0);
            if (no_answer !== !answered) fail("no_answer flag");
            if (data !== value) begin
                fail("read data");
                $display("  phy %0d register %0d got %h expected %h", phy, register, data, value);
            end
        end
    endtask

    integer n;
    reg [15:0] value;
    reg [4:0]  register;

    initial begin
        for (n = 0; n < 32; n = n + 1)
            phy_registers[n] = 16'h1000 + n * 16'h0111;
        #5;
        rst_async = 1'b1;
        #200;
        rst_async = 1'b0;
        @(negedge rst);
        repeat (2) @(negedge clk);
        if (mdc !== 1'b0 || mdio_oe !== 1'b0 || busy !== 1'b0) fail("idle after reset");

        // writes bit by bit, read back from the phy model
        frame(1'b0, PHY_ADDRESS, 5'd0, 16'h8000);
        if (phy_registers[0] !== 16'h8000) fail("write to register 0");
        if (data !== 16'h8000) fail("written data seen on the line");
        frame(1'b0, PHY_ADDRESS, 5'd31, 16'h5a3c);
        if (phy_registers[31] !== 16'h5a3c) fail("write to register 31");

        // reads at the shortest and longest phy clock-to-output delay
        phy_delay = 0.0;
        read_check(PHY_ADDRESS, 5'd31, 16'h5a3c, 1'b1);
        read_check(PHY_ADDRESS, 5'd2, 16'h1222, 1'b1);
        phy_delay = 300.0;
        read_check(PHY_ADDRESS, 5'd0, 16'h8000, 1'b1);
        read_check(PHY_ADDRESS, 5'd3, 16'h1333, 1'b1);

        // random frames
        for (n = 0; n < 24; n = n + 1) begin
            value = $random;
            register = $random;
            phy_delay = (n % 4) * 100.0;
            if (n % 2 == 0) begin
                frame(1'b0, PHY_ADDRESS, register, value);
                if (phy_registers[register] !== value) fail("random write");
            end else
                read_check(PHY_ADDRESS, register, phy_registers[register], 1'b1);
        end

        // no phy at this address: the line stays high
        read_check(5'd9, 5'd1, 16'hffff, 1'b0);
        value = phy_registers[1];
        frame(1'b0, 5'd9, 5'd1, ~value);
        if (phy_registers[1] !== value) fail("write to another address stored");

        // a control reset in mid-frame releases the line. the phy completes the cut frame with the
        // ones of the next preamble and still finds 32 ones before the next start bits
        @(negedge clk);
        word = {1'b0, PHY_ADDRESS, 5'd4, 16'h0000};
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
        repeat (16 * 70) @(negedge clk);
        rst_async = 1'b1;
        repeat (3) @(negedge clk);
        if (mdio_oe !== 1'b0 || mdc !== 1'b0 || busy !== 1'b0) fail("line or clock left driven in reset");
        rst_async = 1'b0;
        @(negedge rst);
        frame(1'b0, PHY_ADDRESS, 5'd4, 16'hcafe);
        if (phy_registers[4] !== 16'hcafe) fail("write after a reset");
        read_check(PHY_ADDRESS, 5'd4, 16'hcafe, 1'b1);

        $display("%0d frames, %0d writes stored, %0d line bits checked, %0d rising edges timed",
                 frames_seen, writes_stored, checked_bits, timing_checked);
        if (checked_bits < 30 * 78) fail("too few bits checked");
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL %0d errors", errors);
        $finish;
    end

    initial begin
        #20000000;
        $display("FAIL timeout");
        $finish;
    end

endmodule

`default_nettype wire
