`default_nettype none
`timescale 1ns/1ps

module tb_reset_stage;

    reg clk = 1'b0;
    always #5 clk = ~clk;

    reg        rst_async = 1'b0;
    wire [2:0] root_p;
    wire       root;
    wire [2:0] first_p, second_p, deep_p;
    wire       first, second, deep;

    reset_sync_tmr resets (.clk(clk), .rst_async(rst_async), .rst_p(root_p), .rst(root));
    reset_stage level_one (.clk(clk), .rst_in_p(root_p), .rst_p(first_p), .rst(first));
    reset_stage level_two (.clk(clk), .rst_in_p(first_p), .rst_p(second_p), .rst(second));
    reset_stage #(.DEPTH(2)) two_deep (.clk(clk), .rst_in_p(root_p), .rst_p(deep_p), .rst(deep));

    integer errors = 0;
    integer cycle, copy, length, length_first;

    task fail;
        input [8*48-1:0] what;
        begin
            errors = errors + 1;
            if (errors < 20)
                $display("FAIL %0s at %0t", what, $time);
        end
    endtask

    // cycles from the root's release to each output's release
    task release_latency;
        begin
            @(negedge clk);
            rst_async = 1'b1;
            repeat (6) @(negedge clk);
            if (first !== 1'b1 || second !== 1'b1 || deep !== 1'b1) fail("stage not asserted");
            rst_async = 1'b0;
            while (root === 1'b1)
                @(negedge clk);
            for (cycle = 1; cycle <= 3; cycle = cycle + 1) begin
                @(negedge clk);
                if (first !== (cycle < 1) || first_p !== {3{cycle < 1}}) fail("level one release");
                if (second !== (cycle < 2) || second_p !== {3{cycle < 2}}) fail("level two release");
                if (deep !== (cycle < 2) || deep_p !== {3{cycle < 2}}) fail("depth two release");
            end
        end
    endtask

    // one copy of the root held high reaches only that copy, one cycle later at each level
    task single_copy;
        input integer which;
        begin
            repeat (4) @(negedge clk);
            case (which)
                0: force resets.rst_p[0] = 1'b1;
                1: force resets.rst_p[1] = 1'b1;
                default: force resets.rst_p[2] = 1'b1;
            endcase
            length = 0;
            length_first = 0;
            for (cycle = 0; cycle < 8; cycle = cycle + 1) begin
                if (cycle == 3) begin
                    release resets.rst_p[0];
                    release resets.rst_p[1];
                    release resets.rst_p[2];
                end
                @(negedge clk);
                if (first | second | deep) fail("one copy asserted the voted reset");
                if ((first_p & ~(3'b001 << which)) != 3'b000 || (second_p & ~(3'b001 << which)) != 3'b000 ||
                    (deep_p & ~(3'b001 << which)) != 3'b000)
                    fail("copy reached another chain");
                if (first_p[which])
                    length_first = length_first + 1;
                if (second_p[which])
                    length = length + 1;
            end
            if (length_first < 3 || length != length_first) fail("copy pulse length changed");
        end
    endtask

    initial begin
        // outputs start asserted, so the first edge never runs unreset
        #1;
        if (first !== 1'b1 || second !== 1'b1 || deep !== 1'b1 || deep_p !== 3'b111) fail("not set at start");

        release_latency;
        repeat (3) @(negedge clk);
        if ({first, second, deep} !== 3'b000) fail("stage stuck in reset");

        for (copy = 0; copy < 3; copy = copy + 1)
            single_copy(copy);

        release_latency;

        if (errors == 0)
            $display("PASS");
        $finish;
    end

endmodule

`default_nettype wire
