`default_nettype none

module sdram_ctrl #(
    parameter INIT_WAIT = 20000,
    parameter REFRESH_INTERVAL = 780
) (
    input  wire        clk,
    input  wire [2:0]  rst_p,
    input  wire        rst,

    // one block is 128 words of 64 bits, half a row of one bank
    input  wire        block_start,
    input  wire        block_write,
    input  wire [15:0] block_index,
    output wire        block_ready,
    input  wire [63:0] write_word,
    output reg         write_pop,
    output reg  [63:0] read_word,
    output reg         read_push,

    output reg         sdram_cs_n,
    output reg         sdram_ras_n,
    output reg         sdram_cas_n,
    output reg         sdram_we_n,
    output reg  [1:0]  sdram_ba,
    output reg  [12:0] sdram_a,
    output reg  [1:0]  sdram_dqm,
    output reg  [15:0] dq_out,
    output reg         dq_oe,
    input  wire [15:0] dq_in
);

    // timing in 10 ns cycles; assumed part figures are listed in the specification
    localparam T_RCD = 3;
    localparam T_RP = 3;
    localparam T_RFC = 8;
    localparam T_WR = 3;
    localparam T_MRD = 3;
    localparam CAS_LATENCY = 3;
    localparam READ_DELAY = CAS_LATENCY + 2;

    localparam S_INIT = 4'd0;
    localparam S_PRECHARGE_ALL = 4'd1;
    localparam S_REFRESH_1 = 4'd2;
    localparam S_REFRESH_2 = 4'd3;
    localparam S_MODE = 4'd4;
    localparam S_IDLE = 4'd5;
    localparam S_REFRESH = 4'd6;
    localparam S_ACTIVATE = 4'd7;
    localparam S_BURSTS = 4'd8;
    localparam S_DRAIN = 4'd9;
    localparam S_PRECHARGE = 4'd10;

    localparam CMD_NOP = 3'b111;
    localparam CMD_ACTIVE = 3'b011;
    localparam CMD_READ = 3'b101;
    localparam CMD_WRITE = 3'b100;
    localparam CMD_PRECHARGE = 3'b010;
    localparam CMD_REFRESH = 3'b001;
    localparam CMD_MODE = 3'b000;

    // protected sequencing state
    wire [3:0]  state;
    reg  [3:0]  state_next;
    wire [14:0] wait_count;
    reg  [14:0] wait_next;
    wire [9:0]  beat;
    reg  [9:0]  beat_next;
    wire [9:0]  refresh_count;
    wire [2:0]  refresh_owed;
    wire        refresh_due;
    reg         refresh_done;
    wire        writing;
    wire        half;
    wire        tick = refresh_count == REFRESH_INTERVAL - 1;

    tmr_reg #(.WIDTH(4), .INIT(S_INIT)) state_reg (
        .clk(clk), .rst_p(rst_p), .en(1'b1), .d(state_next), .q(state));
    tmr_reg #(.WIDTH(15), .INIT(INIT_WAIT)) wait_reg (
        .clk(clk), .rst_p(rst_p), .en(1'b1), .d(wait_next), .q(wait_count));
    tmr_reg #(.WIDTH(10)) beat_reg (
        .clk(clk), .rst_p(rst_p), .en(1'b1), .d(beat_next), .q(beat));
    // refreshes are owed at a steady 7.8 us and paid between blocks, so a block in the way
    // delays one refresh but never stretches the average interval
    tmr_reg #(.WIDTH(10)) refresh_reg (
        .clk(clk), .rst_p(rst_p), .en(1'b1), .d(tick ? 10'd0 : refresh_count + 10'd1), .q(refresh_count));
    tmr_reg #(.WIDTH(3)) owed_reg (
        .clk(clk), .rst_p(rst_p), .en(tick | refresh_done),
        .d(refresh_owed + {2'd0, tick & (refresh_owed != 3'd7)} - {2'd0, refresh_done}), .q(refresh_owed));
    tmr_reg #(.WIDTH(2)) block_reg (
        .clk(clk), .rst_p(rst_p), .en(state == S_IDLE && !refresh_due && block_start),
        .d({block_write, block_index[0]}), .q({writing, half}));

    assign refresh_due = refresh_owed != 3'd0;
    assign block_ready = state == S_IDLE && !refresh_due;

    always @(*) begin
        state_next   = state;
        wait_next    = wait_count == 15'd0 ? 15'd0 : wait_count - 15'd1;
        beat_next    = beat;
        refresh_done = 1'b0;
        case (state)
            S_INIT:
                if (wait_count == 15'd0) begin
                    state_next = S_PRECHARGE_ALL;
                    wait_next  = T_RP;
                end
            S_PRECHARGE_ALL:
                if (wait_count == 15'd0) begin
                    state_next = S_REFRESH_1;
                    wait_next  = T_RFC;
                end
            S_REFRESH_1:
                if (wait_count == 15'd0) begin
                    state_next = S_REFRESH_2;
                    wait_next  = T_RFC;
                end
            S_REFRESH_2:
                if (wait_count == 15'd0) begin
                    state_next = S_MODE;
                    wait_next  = T_MRD;
                end
            S_MODE:
                if (wait_count == 15'd0)
                    state_next = S_IDLE;
            S_IDLE:
                if (refresh_due) begin
                    state_next   = S_REFRESH;
                    wait_next    = T_RFC;
                    refresh_done = 1'b1;
                end else if (block_start) begin
                    state_next = S_ACTIVATE;
                    wait_next  = T_RCD;
                end
            S_REFRESH:
                if (wait_count == 15'd0)
                    state_next = S_IDLE;
            S_ACTIVATE:
                if (wait_count == 15'd0) begin
                    state_next = S_BURSTS;
                    beat_next  = 10'd0;
                end
            S_BURSTS: begin
                beat_next = beat + 10'd1;
                if (beat == 10'd511) begin
                    state_next = S_DRAIN;
                    wait_next  = writing ? T_WR : READ_DELAY + 1;
                end
            end
            S_DRAIN:
                if (wait_count == 15'd0) begin
                    state_next = S_PRECHARGE;
                    wait_next  = T_RP;
                end
            S_PRECHARGE:
                if (wait_count == 15'd0)
                    state_next = S_IDLE;
            default:
                state_next = S_INIT;
        endcase
    end

    // command and data pins
    reg [2:0] command;
    always @(posedge clk) begin
        command   <= CMD_NOP;
        write_pop <= 1'b0;
        if (rst) begin
            sdram_cs_n <= 1'b1;
            dq_oe      <= 1'b0;
            sdram_dqm  <= 2'b11;
            sdram_ba   <= 2'b00;
            sdram_a    <= 13'd0;
        end else begin
            sdram_cs_n <= 1'b0;
            sdram_dqm  <= 2'b00;
            dq_oe      <= 1'b0;
            case (state)
                S_INIT:
                    sdram_dqm <= 2'b11;
                S_PRECHARGE_ALL:
                    if (wait_count == T_RP) begin
                        command       <= CMD_PRECHARGE;
                        sdram_a[10]   <= 1'b1;
                    end
                S_REFRESH_1, S_REFRESH_2, S_REFRESH:
                    if (wait_count == T_RFC)
                        command <= CMD_REFRESH;
                S_MODE:
                    if (wait_count == T_MRD) begin
                        command  <= CMD_MODE;
                        sdram_ba <= 2'b00;
                        // burst of 8, sequential, cas latency 3, burst writes
                        sdram_a  <= 13'b000_0_00_011_0_011;
                    end
                S_IDLE:
                    if (!refresh_due && block_start) begin
                        command  <= CMD_ACTIVE;
                        sdram_ba <= block_index[2:1];
                        sdram_a  <= block_index[15:3];
                    end
                S_BURSTS: begin
                    if (beat[2:0] == 3'd0) begin
                        command     <= writing ? CMD_WRITE : CMD_READ;
                        sdram_a     <= {3'b000, half, beat[8:0]};
                    end
                    if (writing) begin
                        dq_oe  <= 1'b1;
                        dq_out <= write_word[63 - 16 * beat[1:0] -: 16];
                        write_pop <= beat[1:0] == 2'd2;
                    end
                end
                S_DRAIN:
                    if (wait_count == 15'd1)
                        command <= CMD_PRECHARGE;
                default: ;
            endcase
        end
    end

    always @(*) begin
        sdram_ras_n = command[2];
        sdram_cas_n = command[1];
        sdram_we_n  = command[0];
    end

    // read data returns a fixed delay after each read command
    reg [READ_DELAY:0] read_pipe;
    reg [15:0]         dq_sample;
    reg [1:0]          read_beat;

    always @(posedge clk) begin
        dq_sample <= dq_in;
        read_push <= 1'b0;
        if (rst) begin
            read_pipe <= {(READ_DELAY + 1){1'b0}};
            read_beat <= 2'd0;
        end else begin
            read_pipe <= {read_pipe[READ_DELAY-1:0], state == S_BURSTS && !writing};
            if (read_pipe[READ_DELAY]) begin
                read_word <= {read_word[47:0], dq_sample};
                read_beat <= read_beat + 2'd1;
                read_push <= read_beat == 2'd3;
            end
        end
    end

endmodule

`default_nettype wire
