`default_nettype none

module eth_rx_parse (
    input  wire        clk,
    input  wire [2:0]  rst_p,
    input  wire        rst,
    input  wire [47:0] local_mac,
    input  wire [31:0] local_ip,
    input  wire [15:0] register_port,

    input  wire [7:0]  rx_data,
    input  wire        rx_valid,
    input  wire        rx_error,

    output reg         arp_valid,
    output reg  [47:0] peer_mac,
    output reg  [31:0] peer_ip,

    // a request leaves as three words, each tagged with its index in bits 63:62
    output reg         request_write,
    output reg  [63:0] request_word,
    input  wire        request_room,
    input  wire        request_wait,

    input  wire        counts_clear,
    output reg  [15:0] frames_good,
    output reg  [15:0] frames_bad
);

    // one-hot states
    localparam IDLE = 0;
    localparam PREAMBLE = 1;
    localparam BODY = 2;
    localparam DROP = 3;
    localparam QUEUE = 4;
    localparam CHECK = 5;
    localparam WAIT = 6;

    // input stage, with the preamble and delimiter compares registered beside the byte
    reg [7:0] byte_q;
    reg       valid_q;
    reg       error_q;
    reg       preamble_q;
    reg       delimiter_q;

    always @(posedge clk) begin
        byte_q      <= rx_data;
        valid_q     <= rx_valid && !rst;
        error_q     <= rx_error;
        preamble_q  <= rx_data == 8'h55;
        delimiter_q <= rx_data == 8'hD5;
    end

    // protected sequencing state
    wire [6:0]  state;
    reg  [6:0]  state_next;
    wire [10:0] index;
    reg  [10:0] index_next;

    tmr_reg #(.WIDTH(7), .INIT(7'd1)) state_reg (
        .clk(clk), .rst_p(rst_p), .en(1'b1), .d(state_next), .q(state));
    tmr_reg #(.WIDTH(11)) index_reg (
        .clk(clk), .rst_p(rst_p), .en(1'b1), .d(index_next), .q(index));

    wire [31:0] crc;

    eth_crc32 crc_check (
        .clk(clk), .clear(!state[BODY]), .enable(state[BODY] && valid_q), .data(byte_q), .crc(crc));

    // header fields
    reg [47:0] destination;
    reg [47:0] source;
    reg [15:0] ethertype;
    reg [15:0] arp_operation;
    reg [31:0] arp_target;
    reg [31:0] arp_sender_ip;
    reg [47:0] arp_sender_mac;
    reg [7:0]  ip_version;
    reg [7:0]  ip_protocol;
    reg [31:0] ip_source;
    reg [31:0] ip_destination;
    reg [15:0] udp_source;
    reg [15:0] udp_destination;
    reg [15:0] udp_length;
    reg [95:0] payload;
    reg        body_error;

    // frame checks are registered, and the frame is judged in the cycle after its last byte
    reg addressed;
    reg crc_good;
    reg long_enough;
    reg is_arp;
    reg is_request;

    always @(posedge clk) begin
        addressed   <= destination == local_mac || destination == 48'hFFFFFFFFFFFF;
        crc_good    <= crc == 32'hDEBB20E3;
        long_enough <= index >= 11'd64;
        is_arp      <= ethertype == 16'h0806 && arp_operation == 16'd1 && arp_target == local_ip;
        is_request  <= ethertype == 16'h0800 && ip_version == 8'h45 && ip_protocol == 8'd17 &&
                       ip_destination == local_ip && udp_destination == register_port &&
                       udp_length >= 16'd20 && destination == local_mac;
    end

    wire frame_end = state[CHECK];
    wire frame_good = crc_good && !body_error && long_enough;
    // the queue words are numbered 0 to 2, so bit 1 marks the last
    wire queue_last = index[1];

    always @(*) begin
        state_next[IDLE]     = (state[IDLE] && !valid_q) || (state[PREAMBLE] && !valid_q) ||
                               (state[CHECK] && !(frame_good && is_request)) ||
                               (state[WAIT] && !request_room && !request_wait && !valid_q) ||
                               (state[QUEUE] && queue_last && !valid_q) || (state[DROP] && !valid_q);
        state_next[PREAMBLE] = (state[IDLE] && valid_q && preamble_q) ||
                               (state[PREAMBLE] && valid_q && preamble_q);
        state_next[BODY]     = (state[PREAMBLE] && valid_q && delimiter_q) || (state[BODY] && valid_q);
        state_next[CHECK]    = state[BODY] && !valid_q;
        state_next[WAIT]     = (state[CHECK] && frame_good && is_request) ||
                               (state[WAIT] && !request_room && request_wait);
        state_next[QUEUE]    = (state[WAIT] && request_room) || (state[QUEUE] && !queue_last);
        state_next[DROP]     = (state[IDLE] && valid_q && !preamble_q) ||
                               (state[PREAMBLE] && valid_q && !preamble_q && !delimiter_q) ||
                               (state[WAIT] && !request_room && !request_wait && valid_q) ||
                               (state[QUEUE] && queue_last && valid_q) || (state[DROP] && valid_q);

        // the index stops at 1,024, past the last field, on one bit. it stays at zero for the
        // queue words
        index_next = index;
        if ((state[PREAMBLE] && valid_q && delimiter_q) || state[CHECK])
            index_next = 11'd0;
        else if ((state[BODY] && valid_q && !index[10]) || state[QUEUE])
            index_next = index + 11'd1;
    end

    // request words: client address, port and the 88 request bits (the zero byte is left out)
    wire [185:0] request_bits = {peer_mac, peer_ip, udp_source, payload[95:56], payload[47:0], 2'b00};

    // registered, so the fifo's encoder starts from a flip-flop
    always @(posedge clk) begin
        request_write <= state[QUEUE] && !rst;
        case (index[1:0])
            2'd0: request_word <= {2'd0, request_bits[185:124]};
            2'd1: request_word <= {2'd1, request_bits[123:62]};
            default: request_word <= {2'd2, request_bits[61:0]};
        endcase
    end

    always @(posedge clk) begin
        arp_valid <= 1'b0;
        if (rst) begin
            frames_good <= 16'd0;
            frames_bad  <= 16'd0;
        end else if (frame_end) begin
            if (frame_good) begin
                if (frames_good != 16'hFFFF)
                    frames_good <= frames_good + 16'd1;
                if (addressed && is_arp) begin
                    arp_valid <= 1'b1;
                    peer_mac  <= arp_sender_mac;
                    peer_ip   <= arp_sender_ip;
                end
                if (is_request) begin
                    peer_mac <= source;
                    peer_ip  <= ip_source;
                end
            end else if (frames_bad != 16'hFFFF)
                frames_bad <= frames_bad + 16'd1;
        end

        // a clear overrides the increment above, and a frame that ends with it is counted after it
        if (!rst && counts_clear) begin
            frames_good <= {15'd0, frame_end && frame_good};
            frames_bad  <= {15'd0, frame_end && !frame_good};
        end
    end

    // field capture by byte offset. the field selects are decoded from the index into registers
    // and the byte follows them a cycle later
    reg [7:0]  field_byte;
    reg        field_valid;
    reg [15:0] field_select;

    always @(posedge clk) begin
        field_byte   <= byte_q;
        field_valid  <= state[BODY] && valid_q;
        field_select <= {index >= 11'd42 && index < 11'd54,
                         index >= 11'd38 && index < 11'd40,
                         index >= 11'd36 && index < 11'd38,
                         index >= 11'd34 && index < 11'd36,
                         index >= 11'd30 && index < 11'd34,
                         index >= 11'd26 && index < 11'd30,
                         index >= 11'd38 && index < 11'd42,
                         index >= 11'd28 && index < 11'd32,
                         index >= 11'd22 && index < 11'd28,
                         index >= 11'd20 && index < 11'd22,
                         index == 11'd23,
                         index == 11'd14,
                         index >= 11'd12 && index < 11'd14,
                         index >= 11'd6 && index < 11'd12,
                         index < 11'd6,
                         1'b0};
    end

    always @(posedge clk) begin
        if (state[PREAMBLE])
            body_error <= 1'b0;
        if (state[BODY] && valid_q && error_q)
            body_error <= 1'b1;

        if (field_valid) begin
            if (field_select[1])  destination <= {destination[39:0], field_byte};
            if (field_select[2])  source <= {source[39:0], field_byte};
            if (field_select[3])  ethertype <= {ethertype[7:0], field_byte};
            if (field_select[4])  ip_version <= field_byte;
            if (field_select[5])  ip_protocol <= field_byte;
            if (field_select[6])  arp_operation <= {arp_operation[7:0], field_byte};
            if (field_select[7])  arp_sender_mac <= {arp_sender_mac[39:0], field_byte};
            if (field_select[8])  arp_sender_ip <= {arp_sender_ip[23:0], field_byte};
            if (field_select[9])  arp_target <= {arp_target[23:0], field_byte};
            if (field_select[10]) ip_source <= {ip_source[23:0], field_byte};
            if (field_select[11]) ip_destination <= {ip_destination[23:0], field_byte};
            if (field_select[12]) udp_source <= {udp_source[7:0], field_byte};
            if (field_select[13]) udp_destination <= {udp_destination[7:0], field_byte};
            if (field_select[14]) udp_length <= {udp_length[7:0], field_byte};
            if (field_select[15]) payload <= {payload[87:0], field_byte};
        end
    end

endmodule

`default_nettype wire
