`timescale 1ns/1ps
`default_nettype none

module tb_mdio;

    reg         clk = 1'b0;
    reg         rst = 1'b1;
    reg         start = 1'b0;
    reg  [26:0] word = 27'd0;
    wire        busy;
    wire [15:0] data;
    wire        no_answer;
    wire        mdc, master_out, master_oe;
    reg         phy_oe = 1'b0;
    reg         phy_out = 1'b1;

    // +late_drive passes the master's pin one cycle late, a planted fault
    integer late_drive;
    reg     late_oe = 1'b0, late_out = 1'b1;
    initial if (!$value$plusargs("late_drive=%d", late_drive)) late_drive = 0;
    always @(posedge clk) {late_oe, late_out} <= {master_oe, master_out};
    wire mdio_oe = late_drive ? late_oe : master_oe;
    wire mdio_out = late_drive ? late_out : master_out;

    // open drain with the pin's pull-up
    wire line = mdio_oe ? mdio_out : (phy_oe ? phy_out : 1'b1);

    always #12.5 clk = ~clk;

    mdio_master dut (
        .clk(clk), .rst_p({3{rst}}),
        .start(start), .word(word), .busy(busy), .data(data), .no_answer(no_answer),
        .mdc(mdc), .mdio_out(master_out), .mdio_oe(master_oe), .mdio_in(line)
    );

    integer errors = 0;

    task fail;
        input [8*200-1:0] text;
        begin
            errors = errors + 1;
            if (errors <= 30)
                $display("t=%0d ns: %0s", $time, text);
        end
    endtask

    // phy model
    integer     address, delay_ps;
    real        delay_ns;
    reg  [15:0] registers [0:31];
    integer     ones = 0, preamble = 0, length = 0;
    reg         in_frame = 1'b0;
    reg         answering = 1'b0;
    reg  [31:0] frame = 32'd0;
    reg  [4:0]  frame_register = 5'd0;
    reg         next_oe, next_level, level;
    integer     frames_file, reported = 0, frame_status, status;
    integer     expected_preamble;
    reg  [31:0] expected_frame;

    always @(posedge mdc) begin : phy
        level = line;
        if (!in_frame) begin
            if (level)
                ones = ones + 1;
            else if (ones >= 32) begin
                preamble = ones;
                ones = 0;
                in_frame = 1'b1;
                frame = 32'd0;
                length = 1;
            end else
                ones = 0;
        end else begin
            frame = {frame[30:0], level};
            length = length + 1;
            if (length == 14) begin
                answering = frame[11:10] == 2'b10 && frame[9:5] == address[4:0];
                frame_register = frame[4:0];
            end
            if (length == 32) begin
                if (frame[29:28] == 2'b01 && frame[27:23] == address[4:0])
                    registers[frame[22:18]] = frame[15:0];
                frame_status = $fscanf(frames_file, "%d %h\n", expected_preamble, expected_frame);
                if (frame_status != 2)
                    fail("phy decoded a frame that is not expected");
                else if (preamble != expected_preamble || frame !== expected_frame) begin
                    $display("frame %0d: preamble %0d bits %h, expected %0d %h", reported, preamble,
                             frame, expected_preamble, expected_frame);
                    fail("wrong frame at the phy");
                end
                reported = reported + 1;
                in_frame = 1'b0;
                answering = 1'b0;
            end
        end

        // the bit after this edge, driven after the phy's output delay
        next_oe = in_frame && answering && length >= 15;
        next_level = length == 15 ? 1'b0 : registers[frame_register][31 - length];
        #(delay_ns);
        phy_oe = next_oe;
        phy_out = next_oe ? next_level : 1'b1;
    end

    always @(mdio_oe or phy_oe)
        if (mdio_oe === 1'b1 && phy_oe === 1'b1)
            fail("master and phy drive the line together");

    // cycle monitor, which at a rising clock edge sees the outputs of the
    // cycle before and the inputs that the unit samples at that edge
    integer cycle = 0;
    integer edges = 0;
    integer last_rise = -100, last_fall = -100, last_change = -100;
    integer busy_rise = 0, busy_cycles = 0, busy_least = 1000000, busy_most = 0;
    integer frames_done = 0;
    reg     reset_seen = 1'b0, start_seen = 1'b0, armed = 1'b0;
    reg     previous_mdc = 1'b0, previous_busy = 1'b0;
    reg     current_read = 1'b0;
    reg [1:0] previous_drive = 2'b00;
    wire [1:0] drive = {mdio_oe, mdio_oe & mdio_out};

    always @(posedge clk) if (armed) begin
        cycle = cycle + 1;

        if (^{mdc, mdio_oe, busy} === 1'bx || (mdio_oe && mdio_out === 1'bx))
            fail("unknown output");

        // a reset releases the pin and stops the clock at once
        if (reset_seen && (mdc || mdio_oe || busy))
            fail("clock, pin or busy active in the cycle after a reset edge");
        if (start_seen && !busy)
            fail("busy not set in the cycle after start");

        if (mdc && !busy)
            fail("eth_mdc high while idle");

        if (mdc && !previous_mdc) begin
            if (edges > 0 && cycle - last_fall != 8)
                fail("low time of eth_mdc in a frame is not 200 ns");
            if (edges == 0 && cycle - last_fall < 8)
                fail("low time of eth_mdc before a frame below 200 ns");
            if (edges > 0 && cycle - last_rise != 16)
                fail("eth_mdc period in a frame is not 400 ns");
            if (edges >= 96)
                fail("more than 96 eth_mdc periods in a frame");
            if (mdio_oe !== !(edges == 0 || (current_read && edges >= 78))) begin
                $display("bit %0d of a %0s frame: mdio_oe %b", edges, current_read ? "read" : "write", mdio_oe);
                fail("master drives or releases the wrong bit");
            end
            if (mdio_oe && cycle - last_change < 8)
                fail("eth_mdio setup before the rising eth_mdc edge below 200 ns");
            last_rise = cycle;
            edges = edges + 1;
        end
        if (!mdc && previous_mdc) begin
            if (cycle - last_rise != 8 && !reset_seen)
                fail("high time of eth_mdc is not 200 ns");
            last_fall = cycle;
        end

        if (drive != previous_drive && !reset_seen) begin
            if (!(previous_mdc && !mdc))
                fail("eth_mdio changes away from the falling eth_mdc edge");
            if (cycle - last_rise < 8)
                fail("eth_mdio hold after the rising eth_mdc edge below 200 ns");
            last_change = cycle;
        end

        if (busy && !previous_busy)
            busy_rise = cycle;
        if (!busy && previous_busy && !reset_seen) begin
            busy_cycles = cycle - busy_rise;
            if (busy_cycles < busy_least) busy_least = busy_cycles;
            if (busy_cycles > busy_most) busy_most = busy_cycles;
            if (busy_cycles < 1536 || busy_cycles > 1538) begin
                $display("busy for %0d cycles", busy_cycles);
                fail("frame length is not 96 periods of eth_mdc");
            end
            if (edges != 96) begin
                $display("%0d rising eth_mdc edges", edges);
                fail("frame without 96 eth_mdc periods");
            end
            if (mdc || mdio_oe)
                fail("clock or pin active after busy fell");
            frames_done = frames_done + 1;
        end

        if (start) begin
            edges = 0;
            current_read = word[26];
        end
        reset_seen = rst;
        start_seen = start && !rst;
        previous_mdc = mdc;
        previous_busy = busy;
        previous_drive = drive;
    end else if (rst) begin
        armed = 1'b1;
        reset_seen = 1'b1;
    end

    // commands
    integer commands_file, line_number;
    integer command_word, gap, cut_bit, cut_wait, hold, expected_data, expected_no_answer;
    integer k;
    reg [8*256-1:0] commands_path, frames_path;

    initial begin
        if (!$value$plusargs("address=%d", address))
            address = 5;
        if (!$value$plusargs("delay_ps=%d", delay_ps))
            delay_ps = 100000;
        delay_ns = delay_ps / 1000.0;
        if (!$value$plusargs("commands=%s", commands_path) || !$value$plusargs("frames=%s", frames_path)) begin
            $display("FAIL: +commands and +frames files needed");
            $finish;
        end
        commands_file = $fopen(commands_path, "r");
        frames_file = $fopen(frames_path, "r");
        if (commands_file == 0 || frames_file == 0) begin
            $display("FAIL: cannot open the command or frame file");
            $finish;
        end
        for (k = 0; k < 32; k = k + 1)
            registers[k] = (16'h1D0F * (k + 1)) ^ 16'h5A5A;

        repeat (6) @(negedge clk);
        rst = 1'b0;
        line_number = 0;

        forever begin
            status = $fscanf(commands_file, "%h %d %d %d %d %d %d\n", command_word, gap, cut_bit, cut_wait,
                             hold, expected_data, expected_no_answer);
            if (status != 7) begin
                if (!$feof(commands_file)) begin
                    $display("FAIL: unreadable command line %0d", line_number + 1);
                    $finish;
                end
                repeat (40) @(negedge clk);
                status = $fscanf(frames_file, "%d %h\n", expected_preamble, expected_frame);
                if (status == 2)
                    fail("an expected frame never reached the phy");
                $display("%0d commands, %0d whole frames of %0d to %0d cycles, %0d frames decoded by the phy, %0d errors",
                         line_number, frames_done, busy_least, busy_most, reported, errors);
                if (errors == 0 && line_number > 0 && reported > 0)
                    $display("PASS");
                else
                    $display("FAIL");
                $finish;
            end
            line_number = line_number + 1;

            repeat (gap) @(negedge clk);
            if (busy)
                fail("busy before the command");
            word = command_word[26:0];
            start = 1'b1;
            @(negedge clk);
            start = 1'b0;
            word = 27'd0;

            if (cut_bit >= 0) begin
                while (edges < cut_bit + 1)
                    @(negedge clk);
                repeat (cut_wait) @(negedge clk);
                rst = 1'b1;
                repeat (hold) @(negedge clk);
                rst = 1'b0;
            end else begin
                while (busy)
                    @(negedge clk);
                if (data !== expected_data[15:0]) begin
                    $display("command %0d (%h): data %h, expected %h", line_number, command_word, data,
                             expected_data[15:0]);
                    fail("wrong mdio_status.data");
                end
                if (expected_no_answer >= 0 && no_answer !== expected_no_answer[0]) begin
                    $display("command %0d (%h): no_answer %b, expected %0d", line_number, command_word,
                             no_answer, expected_no_answer);
                    fail("wrong no_answer");
                end
            end
        end
    end

    initial begin
        #200_000_000;
        $display("FAIL: timeout");
        $finish;
    end

endmodule

`default_nettype wire
