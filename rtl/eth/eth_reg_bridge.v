`default_nettype none

module eth_reg_bridge (
    input  wire         clk,
    input  wire [2:0]   rst_p,
    input  wire         rst,

    // request words from the receive side
    input  wire         request_empty,
    output wire         request_read,
    input  wire         request_valid,
    input  wire [63:0]  request_word,

    // register bus master
    output wire         bus_req,
    output reg          bus_we,
    output reg  [15:0]  bus_addr,
    output reg  [31:0]  bus_wdata,
    input  wire         bus_ack,
    input  wire         bus_err,
    input  wire [31:0]  bus_rdata,

    // response towards the transmit side, with the client it goes to
    output wire         response_valid,
    output wire [191:0] response,
    input  wire         response_ready,
    input  wire         response_sent,
    input  wire         response_link_busy,

    input  wire         replays_clear,
    output reg  [15:0]  replays,
    output wire [1:0]   ecc_events
);

    localparam FETCH = 3'd0;
    localparam LOOKUP = 3'd1;
    localparam DECIDE = 3'd2;
    localparam REPLAY = 3'd3;
    localparam ACCESS = 3'd4;
    localparam STORE = 3'd5;
    localparam ANSWER = 3'd6;
    localparam SENDING = 3'd7;

    localparam OP_READ = 8'd1;
    localparam OP_WRITE = 8'd2;

    localparam STATUS_ACK = 8'd0;
    localparam STATUS_ERR = 8'd1;
    localparam STATUS_UNKNOWN = 8'd2;

    // request fields
    reg [47:0] client_mac;
    reg [31:0] client_ip;
    reg [15:0] client_port;
    reg [31:0] sequence_number;
    reg [7:0]  operation;
    reg [15:0] address;
    reg [31:0] write_data;
    reg [63:0] answer;

    // protected state: sequencer, lookup result and the table's valid bits and use order
    wire [2:0] state;
    reg  [2:0] state_next;
    wire [2:0] step;
    reg  [2:0] step_next;
    wire [1:0] pending;
    reg        issue;
    wire       client_hit;
    wire       sequence_hit;
    wire [1:0] entry;
    reg        found_next;
    reg        sequence_found_next;
    reg  [1:0] entry_next;
    reg        lookup_load;
    wire [3:0] valid;
    wire [7:0] order;
    reg        table_update;

    // a read returns exactly three cycles after it is issued, or never when the fifo link
    // resets in between, so the sequencer counts the latency instead of waiting for the data
    wire [1:0] pending_next = issue ? 2'd3 : pending - {1'b0, pending != 2'd0};

    tmr_reg #(.WIDTH(8)) sequencer_reg (
        .clk(clk), .rst_p(rst_p), .en(1'b1),
        .d({state_next, step_next, pending_next}), .q({state, step, pending}));
    tmr_reg #(.WIDTH(4)) lookup_reg (
        .clk(clk), .rst_p(rst_p), .en(lookup_load),
        .d({found_next, sequence_found_next, entry_next}), .q({client_hit, sequence_hit, entry}));

    // the entry to fill: the client's own, else the first free one, else the least recently used
    wire [1:0] free_entry = !valid[0] ? 2'd0 : !valid[1] ? 2'd1 : !valid[2] ? 2'd2 : 2'd3;
    wire [1:0] victim = client_hit ? entry : (&valid) ? order[7:6] : free_entry;

    function [7:0] touch;
        input [7:0] list;
        input [1:0] used;
        integer position;
        integer filled;
        begin
            touch = {6'd0, used};
            filled = 1;
            for (position = 0; position < 4; position = position + 1)
                if (list[2 * position +: 2] != used) begin
                    touch[2 * filled +: 2] = list[2 * position +: 2];
                    filled = filled + 1;
                end
        end
    endfunction

    wire [1:0] used_entry = state == STORE ? victim : entry;

    tmr_reg #(.WIDTH(4)) valid_reg (
        .clk(clk), .rst_p(rst_p), .en(table_update), .d(valid | (4'd1 << used_entry)), .q(valid));
    tmr_reg #(.WIDTH(8), .INIT(8'b11_10_01_00)) order_reg (
        .clk(clk), .rst_p(rst_p), .en(table_update), .d(touch(order, used_entry)), .q(order));

    // replay table: entry e holds {mac, port}, {ip, sequence number} and the answer at 4e to 4e+2
    reg         table_read;
    reg  [3:0]  table_read_addr;
    wire        table_valid;
    wire [63:0] table_data;
    wire        table_corrected, table_uncorrectable;
    wire        table_write = state == STORE;
    reg  [63:0] table_word;
    wire        unused_err_corrected, unused_err_uncorrectable;
    wire [7:0]  unused_count_corrected, unused_count_uncorrectable, unused_sweeps;

    always @(*)
        case (step[1:0])
            2'd0: table_word = {client_mac, client_port};
            2'd1: table_word = {client_ip, sequence_number};
            default: table_word = answer;
        endcase

    ecc_ram #(.DATA_W(64), .ADDR_W(4), .COUNT_W(8)) replay_table (
        .clk(clk), .rst(rst),
        .wr_en(table_write), .wr_addr({victim, step[1:0]}), .wr_data(table_word),
        .rd_en(table_read), .rd_addr(table_read_addr),
        .rd_valid(table_valid), .rd_data(table_data),
        .rd_corrected(table_corrected), .rd_uncorrectable(table_uncorrectable),
        .scrub_hold(1'b0),
        .err_corrected(unused_err_corrected), .err_uncorrectable(unused_err_uncorrectable),
        .cnt_corrected(unused_count_corrected), .cnt_uncorrectable(unused_count_uncorrectable),
        .scrub_sweeps(unused_sweeps));

    assign ecc_events = {table_uncorrectable, table_corrected};

    // word k of a request must follow word k-1, so a request cut by a reset is discarded
    reg  client_match_low;
    wire known_operation_next = request_word[57:50] == OP_READ || request_word[57:50] == OP_WRITE;
    wire [1:0] word_index = request_word[63:62];
    wire       word_in_order = word_index == step[1:0];
    wire       key_match = step[0] ? table_data[63:32] == client_ip : table_data == {client_mac, client_port};
    wire       current_entry_valid = valid[step[2:1]];

    assign request_read = state == FETCH && pending == 2'd0 && !request_empty;

    always @(*) begin
        state_next          = state;
        step_next           = step;
        issue               = 1'b0;
        lookup_load         = 1'b0;
        found_next          = 1'b0;
        sequence_found_next = 1'b0;
        entry_next          = 2'd0;
        table_update        = 1'b0;
        table_read          = 1'b0;
        table_read_addr     = {step[2:1], 1'b0, step[0]};

        case (state)
            FETCH: begin
                issue = request_read;
                if (request_valid) begin
                    if (word_in_order || word_index == 2'd0)
                        step_next = word_index + 3'd1;
                    else
                        step_next = 3'd0;
                    if (word_in_order && word_index == 2'd2) begin
                        step_next   = 3'd0;
                        state_next  = known_operation_next ? LOOKUP : ANSWER;
                        lookup_load = 1'b1;
                    end
                end
            end

            // two key words per entry, one read at a time
            LOOKUP: begin
                table_read = pending == 2'd0;
                issue      = table_read;
                if (table_valid) begin
                    step_next = step + 3'd1;
                    if (step[0] && current_entry_valid && key_match && client_match_low) begin
                        lookup_load         = 1'b1;
                        found_next          = 1'b1;
                        sequence_found_next = table_data[31:0] == sequence_number;
                        entry_next          = step[2:1];
                    end
                    if (step == 3'd7)
                        state_next = DECIDE;
                end
            end

            DECIDE: begin
                step_next  = 3'd0;
                state_next = client_hit && sequence_hit ? REPLAY : ACCESS;
            end

            REPLAY: begin
                table_read_addr = {entry, 2'd2};
                table_read      = pending == 2'd0;
                issue           = table_read;
                if (table_valid) begin
                    table_update = 1'b1;
                    state_next   = ANSWER;
                end
            end

            ACCESS:
                if (bus_ack || bus_err)
                    state_next = STORE;

            STORE: begin
                step_next = step + 3'd1;
                if (step == 3'd2) begin
                    step_next    = 3'd0;
                    table_update = 1'b1;
                    state_next   = ANSWER;
                end
            end

            // the transmit side holds one response, so the next waits until this one has left,
            // or until a reset of the transmit side has dropped it
            ANSWER:
                if (response_ready)
                    state_next = SENDING;

            SENDING:
                if (response_sent || response_link_busy)
                    state_next = FETCH;

            default: begin
                state_next = FETCH;
                step_next  = 3'd0;
            end
        endcase
    end

    // the key's first word is compared when it returns and remembered until the second
    always @(posedge clk)
        if (state == LOOKUP && table_valid && !step[0])
            client_match_low <= key_match;

    // a request never leaves while the control domain is in reset, whatever the power-up state
    reg bus_req_q;
    assign bus_req = bus_req_q & ~rst;

    // request fields and the answer
    always @(posedge clk) begin
        bus_req_q <= 1'b0;
        if (rst)
            replays <= 16'd0;
        else begin
            if (state == FETCH && request_valid)
                case (word_index)
                    2'd0: {client_mac, client_ip[31:18]} <= request_word[61:0];
                    2'd1: {client_ip[17:0], client_port, sequence_number[31:4]} <= request_word[61:0];
                    default: begin
                        {sequence_number[3:0], operation, address, write_data} <= request_word[61:2];
                        answer <= {request_word[57:50], STATUS_UNKNOWN, request_word[49:34], 32'd0};
                    end
                endcase

            if (state == DECIDE && !(client_hit && sequence_hit)) begin
                bus_req_q <= 1'b1;
                bus_we    <= operation == OP_WRITE;
                bus_addr  <= address;
                bus_wdata <= write_data;
            end

            if (state == ACCESS && (bus_ack || bus_err))
                answer <= {operation, bus_err ? STATUS_ERR : STATUS_ACK, address,
                           bus_err || operation == OP_WRITE ? 32'd0 : bus_rdata};

            if (state == REPLAY && table_valid) begin
                answer <= table_data;
                if (replays != 16'hFFFF)
                    replays <= replays + 16'd1;
            end
            if (replays_clear)
                replays <= {15'd0, state == REPLAY && table_valid};
        end
    end

    assign response_valid = state == ANSWER;
    assign response = {client_mac, client_ip, client_port, sequence_number, answer};

endmodule

`default_nettype wire
