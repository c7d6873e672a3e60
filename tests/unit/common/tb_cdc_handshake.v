`default_nettype none
`timescale 1ns/1ps

module tb_cdc_handshake;

    parameter real SRC_HALF = 12.5;
    parameter real DST_HALF = 4.1667;
    parameter SEED = 1;

    localparam MAX_SEQ = 4096;

    reg src_clk = 1'b0;
    reg dst_clk = 1'b0;
    real dst_half = DST_HALF;
    always #(SRC_HALF) src_clk = ~src_clk;
    always #(dst_half) dst_clk = ~dst_clk;

    reg         src_rst_async = 1'b0;
    reg         dst_rst_async = 1'b0;
    wire [2:0]  src_rst_p, dst_rst_p;
    wire        src_rst, dst_rst;
    reg         src_valid = 1'b0;
    wire        src_ready;
    reg  [31:0] src_data = 0;
    wire        dst_valid;
    wire [31:0] dst_data;

    reset_sync_tmr src_resets (.clk(src_clk), .rst_async(src_rst_async), .rst_p(src_rst_p), .rst(src_rst));
    reset_sync_tmr dst_resets (.clk(dst_clk), .rst_async(dst_rst_async), .rst_p(dst_rst_p), .rst(dst_rst));

    cdc_handshake #(.WIDTH(32)) dut (
        .src_clk(src_clk), .src_rst_p(src_rst_p), .src_valid(src_valid), .src_ready(src_ready),
        .src_data(src_data),
        .dst_clk(dst_clk), .dst_rst_p(dst_rst_p), .dst_valid(dst_valid), .dst_data(dst_data));

    integer errors = 0;
    integer seed;
    integer sent = 0;
    integer received = 0;
    integer delivered = 0;
    integer lost = 0;
    integer i, k, phase, cycles;
    reg     lossy [0:MAX_SEQ];
    reg     episode = 1'b0;
    reg     traffic = 1'b0;
    integer dst_rst_age = 0;
    integer src_rst_cycles = 0;
    integer dst_rst_cycles = 0;

    // set here, because with the value in the declaration Verilator 5.046 ran the same
    // sequence for every SEED
    initial seed = SEED;

    // the outputs are registered, so a reset shows at the first clock edge after it asserts.
    // the source learns of a destination reset a destination cycle, a synchronizer and two
    // registers later
    localparam integer DST_RST_SEEN = $rtoi(1.05 * DST_HALF / SRC_HALF + 0.999) + 5;

    task fail;
        input [8*48-1:0] what;
        begin
            errors = errors + 1;
            if (errors < 20)
                $display("FAIL %0s at %0t", what, $time);
        end
    endtask

    initial
        for (i = 0; i <= MAX_SEQ; i = i + 1)
            lossy[i] = 1'b0;

    // source: random offers of increasing sequence numbers
    always @(posedge src_clk) begin
        if (src_valid && src_ready) begin
            if (episode)
                lossy[src_data] <= 1'b1;
            sent <= src_data;
        end
        src_rst_cycles <= src_rst ? src_rst_cycles + 1 : 0;
        if (src_rst && src_rst_cycles >= 1 && src_ready) fail("src_ready during source reset");
        dst_rst_age <= dst_rst ? dst_rst_age + 1 : 0;
        if (dst_rst_age >= DST_RST_SEEN && src_ready) fail("src_ready during destination reset");
        if (!src_valid || src_ready) begin
            src_valid <= traffic && ($random(seed) % 4 != 0) && sent < MAX_SEQ - 1;
            src_data <= (src_valid && src_ready) ? src_data + 1 : (src_data == 0 ? 1 : src_data);
        end
    end

    // destination: in order, never twice, gaps only where a reset allowed them
    always @(posedge dst_clk) begin
        dst_rst_cycles <= dst_rst ? dst_rst_cycles + 1 : 0;
        if (dst_rst && dst_rst_cycles >= 1 && dst_valid) fail("dst_valid during destination reset");
        // a word shown in the first cycle of a destination reset is dropped by the reset user
        if (dst_valid && !dst_rst) begin
            if (dst_data <= received) fail("command repeated or out of order");
            else if (dst_data > sent + 1) fail("command never sent");
            else begin
                for (k = received + 1; k < dst_data; k = k + 1)
                    if (!lossy[k]) begin
                        fail("command lost outside a reset");
                        $display("  seq %0d", k);
                    end
                lost = lost + dst_data - received - 1;
                received = dst_data;
                delivered = delivered + 1;
            end
        end
    end

    task reset_side;
        input integer side;
        input integer length;
        begin
            episode = 1'b1;
            lossy[sent] = 1'b1;
            lossy[sent + 1] = 1'b1;
            if (side == 0) src_rst_async = 1'b1; else if (side == 1) dst_rst_async = 1'b1;
            // side 2: the two resets overlap, each starting and ending at its own time
            if (side == 2) begin
                src_rst_async = 1'b1;
                #(37);
                dst_rst_async = 1'b1;
            end
            #(length);
            if (side == 0) src_rst_async = 1'b0; else if (side == 1) dst_rst_async = 1'b0;
            if (side == 2) begin
                src_rst_async = 1'b0;
                #(53);
                dst_rst_async = 1'b0;
            end
            #(3000);
            episode = 1'b0;
        end
    endtask

    // reset one side a given number of its own cycles after an accept
    task reset_after_accept;
        input integer side;
        input integer offset;
        begin
            @(posedge src_clk);
            while (!(src_valid && src_ready))
                @(posedge src_clk);
            for (cycles = 0; cycles < offset; cycles = cycles + 1)
                if (side == 0) @(posedge src_clk); else @(posedge dst_clk);
            #1;
            reset_side(side, 5);
        end
    endtask

    initial begin
        #3;
        src_rst_async = 1'b1;
        dst_rst_async = 1'b1;
        #200;
        src_rst_async = 1'b0;
        #37;
        dst_rst_async = 1'b0;
        #100;
        traffic = 1'b1;

        // reset each side alone in mid traffic, short and long, with a drifting clock ratio
        for (phase = 0; phase < 15; phase = phase + 1) begin
            #(2000 + ($random(seed) & 1023));
            dst_half = DST_HALF * (1.0 + 0.01 * (phase % 5));
            reset_side(phase % 3, (phase % 3 == 0) ? 5 : 60 + 40 * phase);
        end
        dst_half = DST_HALF;

        // every phase of a transfer
        for (phase = 0; phase < 32; phase = phase + 1)
            reset_after_accept(phase / 16, phase % 16);

        #3000;
        traffic = 1'b0;
        #2000;
        if (received != sent) fail("last command not delivered");

        // single upsets in the toggles, their synchronizers and the output registers create no command
        for (k = 0; k < 3; k = k + 1) begin
            @(negedge dst_clk);
            case (k)
                0: dut.request_sync.chain0.stages.stable = ~dut.request_sync.chain0.stages.stable;
                1: dut.request_sync.chain1.stages.meta = ~dut.request_sync.chain1.stages.meta;
                default: dut.request_sync.chain2.stages.stable = ~dut.request_sync.chain2.stages.stable;
            endcase
            @(negedge src_clk);
            case (k)
                0: dut.request_reg.copy0.q = ~dut.request_reg.copy0.q;
                1: dut.acknowledge_sync.chain1.stages.stable = ~dut.acknowledge_sync.chain1.stages.stable;
                default: dut.request_reg.copy2.q = ~dut.request_reg.copy2.q;
            endcase
            @(negedge dst_clk);
            dut.acknowledge_reg.copy1.q = ~dut.acknowledge_reg.copy1.q;
            @(negedge dst_clk);
            case (k)
                0: dut.valid_reg.copy0.q = ~dut.valid_reg.copy0.q;
                1: dut.link.b_busy_reg.copy1.q = ~dut.link.b_busy_reg.copy1.q;
                default: dut.protected_data.word_reg.copy2.q = ~dut.protected_data.word_reg.copy2.q;
            endcase
            for (i = 0; i < 20; i = i + 1) begin
                @(negedge dst_clk);
                if (dst_valid) fail("upset created a command");
            end
        end
        traffic = 1'b1;
        #2000;
        traffic = 1'b0;
        #2000;
        if (received != sent) fail("command lost after upsets");

        $display("sent %0d delivered %0d lost in resets %0d", sent, delivered, lost);
        if (delivered < 200) fail("too little traffic");
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL %0d errors", errors);
        $finish;
    end

endmodule

`default_nettype wire
