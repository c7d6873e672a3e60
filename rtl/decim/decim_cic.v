`default_nettype none

module decim_cic (
    input  wire        clk,
    input  wire        rst,
    input  wire        in_valid,
    input  wire        in_first,
    input  wire [47:0] in_word,
    input  wire        feed_valid,
    input  wire [1:0]  feed_band,
    input  wire [47:0] feed_word,
    output reg         out_valid,
    output reg  [1:0]  out_stage,
    output reg  [47:0] out_word
);

    localparam OP_LOAD = 2'd0;
    localparam OP_INT  = 2'd1;
    localparam OP_COMB = 2'd2;

    localparam SLOT_IDLE = 5'd16;

    // integrators at index 0..5, comb delays at 6..11, one block of 16 per stage
    (* ram_style = "distributed" *)
    reg [71:0] state [0:47];

    reg [47:0] x0, x1, x2;
    reg [4:0]  slot;
    reg [3:0]  phase0, phase1, phase2;
    reg        comb0_due;
    reg [2:1]  int_pending;
    reg [2:1]  comb_pending;
    reg [2:0]  int_clear;
    reg [2:0]  comb_clear;
    reg        job_active;
    reg        job_comb;
    reg [1:0]  job_stage;

    // decode: choose the micro-op of this slot, fetched in the next cycle
    reg       d_valid;
    reg [1:0] d_op;
    reg [1:0] d_stage;
    reg [3:0] d_index;
    reg       d_input;
    reg       d_last;

    always @* begin
        d_valid = 1'b0;
        d_op    = OP_LOAD;
        d_stage = 2'd0;
        d_index = 4'd0;
        d_input = 1'b0;
        d_last  = 1'b0;
        if (slot == 5'd0) begin
            d_valid = 1'b1;
            d_input = 1'b1;
        end else if (slot <= 5'd6) begin
            d_valid = 1'b1;
            d_op    = OP_INT;
            d_index = slot[3:0] - 4'd1;
        end else if (comb0_due && slot >= 5'd8 && slot <= 5'd13) begin
            d_valid = 1'b1;
            d_op    = OP_COMB;
            d_index = slot[3:0] - 4'd2;
            d_last  = slot == 5'd13;
        end else if (!comb0_due && job_active && slot >= 5'd8 && slot <= 5'd14) begin
            d_valid = 1'b1;
            d_stage = job_stage;
            if (slot == 5'd8) begin
                d_op    = OP_LOAD;
                d_index = 4'd5;
                d_input = !job_comb;
            end else if (job_comb) begin
                d_op    = OP_COMB;
                d_index = slot[3:0] - 4'd3;
                d_last  = slot == 5'd14;
            end else begin
                d_op    = OP_INT;
                d_index = slot[3:0] - 4'd9;
            end
        end
    end

    reg       f_valid;
    reg [1:0] f_op;
    reg [1:0] f_stage;
    reg [3:0] f_index;
    reg       f_input;
    reg       f_last;

    always @(posedge clk) begin
        f_op    <= d_op;
        f_stage <= d_stage;
        f_index <= d_index;
        f_input <= d_input;
        f_last  <= d_last;
    end

    wire f_masked = (f_op == OP_INT && int_clear[f_stage]) || (f_op == OP_COMB && comb_clear[f_stage]);
    wire [47:0] f_x = f_stage == 2'd0 ? x0 : f_stage == 2'd1 ? x1 : x2;

    reg        e_valid;
    reg [1:0]  e_op;
    reg [1:0]  e_stage;
    reg [3:0]  e_index;
    reg        e_last;
    reg        e_subtract;
    reg [71:0] e_operand;
    reg [71:0] acc;

    // the operand is inverted here, so the execute adder starts from registers. A masked op adds
    // zero without the subtract, which leaves the sum equal to acc for a comb too, so the operand
    // needs only the register's synchronous reset.
    wire        f_subtract = f_op == OP_COMB;
    wire [71:0] f_value = f_input ? {{24{f_x[47]}}, f_x} : state[{f_stage, f_index}];

    always @(posedge clk) begin
        e_op       <= f_op;
        e_stage    <= f_stage;
        e_index    <= f_index;
        e_last     <= f_last;
        e_subtract <= f_subtract && !f_masked;
        if (f_masked)
            e_operand <= 72'd0;
        else
            e_operand <= f_value ^ {72{f_subtract}};
    end

    // execute
    // bit 0 of the extended sum only carries the subtract into the adder
    /* verilator lint_off UNUSEDSIGNAL */
    wire [72:0] extended = {acc, 1'b1} + {e_operand, e_subtract};
    /* verilator lint_on UNUSEDSIGNAL */
    wire [71:0] sum = extended[72:1];

    // write back from acc: a comb stores its input, which is acc while it executes, and an
    // integrator its sum, which is acc one cycle later. Slot 7 stays idle and a load never follows
    // an integrator, so the two writes never meet and acc is never cleared under an integrator's
    // write. No op reads a word within 16 cycles of its write.
    reg       w_valid;
    reg [5:0] w_address;

    wire comb_write = e_valid && e_op == OP_COMB;

    // acc is cleared ahead of a load, so the load is an add to zero and acc needs no multiplexer
    always @(posedge clk) begin
        if (f_valid && f_op == OP_LOAD)
            acc <= 72'd0;
        else if (e_valid)
            acc <= sum;
        w_address <= {e_stage, e_index};
        if (comb_write)
            state[{e_stage, e_index}] <= acc;
        else if (w_valid)
            state[w_address] <= acc;
        out_stage <= e_stage;
        out_word  <= sum[71:24];
    end

    // sequencing
    always @(posedge clk) begin
        if (rst) begin
            f_valid      <= 1'b0;
            e_valid      <= 1'b0;
            w_valid      <= 1'b0;
            out_valid    <= 1'b0;
            slot         <= SLOT_IDLE;
            phase0       <= 4'd0;
            phase1       <= 4'd0;
            phase2       <= 4'd0;
            comb0_due    <= 1'b0;
            int_pending  <= 2'b00;
            comb_pending <= 2'b00;
            int_clear    <= 3'b111;
            comb_clear   <= 3'b111;
            job_active   <= 1'b0;
            job_comb     <= 1'b0;
            job_stage    <= 2'd1;
        end else begin
            f_valid   <= d_valid;
            e_valid   <= f_valid;
            w_valid   <= e_valid && e_op == OP_INT;
            out_valid <= e_valid && e_last;

            if (in_valid)
                slot <= 5'd0;
            else if (slot != SLOT_IDLE)
                slot <= slot + 5'd1;

            if (f_valid && f_op == OP_INT && f_index == 4'd5)
                int_clear[f_stage] <= 1'b0;
            if (f_valid && f_last)
                comb_clear[f_stage] <= 1'b0;

            // lower-stage job for slots 8 to 14
            if (slot == 5'd6) begin
                job_active <= 1'b0;
                if (!comb0_due) begin
                    if (comb_pending[1]) begin
                        job_active      <= 1'b1;
                        job_comb        <= 1'b1;
                        job_stage       <= 2'd1;
                        comb_pending[1] <= 1'b0;
                    end else if (comb_pending[2]) begin
                        job_active      <= 1'b1;
                        job_comb        <= 1'b1;
                        job_stage       <= 2'd2;
                        comb_pending[2] <= 1'b0;
                    end else if (int_pending[1]) begin
                        job_active      <= 1'b1;
                        job_comb        <= 1'b0;
                        job_stage       <= 2'd1;
                        int_pending[1]  <= 1'b0;
                        comb_pending[1] <= phase1 == 4'd15;
                        phase1          <= phase1 + 4'd1;
                    end else if (int_pending[2]) begin
                        job_active      <= 1'b1;
                        job_comb        <= 1'b0;
                        job_stage       <= 2'd2;
                        int_pending[2]  <= 1'b0;
                        comb_pending[2] <= phase2 == 4'd15;
                        phase2          <= phase2 + 4'd1;
                    end
                end
            end

            if (feed_valid && feed_band == 2'd1)
                int_pending[1] <= 1'b1;
            if (feed_valid && feed_band == 2'd2)
                int_pending[2] <= 1'b1;

            // a new average starts from cleared state; its first sample may come within the
            // previous window, so micro-ops still in flight are dropped
            if (in_valid && in_first) begin
                f_valid      <= 1'b0;
                e_valid      <= 1'b0;
                w_valid      <= 1'b0;
                out_valid    <= 1'b0;
                phase0       <= 4'd1;
                phase1       <= 4'd0;
                phase2       <= 4'd0;
                comb0_due    <= 1'b0;
                int_pending  <= 2'b00;
                comb_pending <= 2'b00;
                int_clear    <= 3'b111;
                comb_clear   <= 3'b111;
                job_active   <= 1'b0;
            end else if (in_valid) begin
                phase0    <= phase0 + 4'd1;
                comb0_due <= phase0 == 4'd15;
            end
        end
    end

    always @(posedge clk) begin
        if (in_valid)
            x0 <= in_word;
        if (feed_valid && feed_band == 2'd1)
            x1 <= feed_word;
        if (feed_valid && feed_band == 2'd2)
            x2 <= feed_word;
    end

endmodule

`default_nettype wire
