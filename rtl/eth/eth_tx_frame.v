`default_nettype none

module eth_tx_frame #(
    parameter WORDS = 128
) (
    input  wire        clk,
    input  wire [2:0]  rst_p,
    input  wire        rst,
    input  wire [47:0] local_mac,
    input  wire [31:0] local_ip,
    input  wire [15:0] register_port,
    input  wire [15:0] spectrum_port,
    input  wire [15:0] capture_port,

    input  wire [47:0] host_mac,
    input  wire [31:0] host_ip,
    input  wire [15:0] host_port,
    input  wire        host_known,

    input  wire        arp_pending,
    input  wire [47:0] arp_mac,
    input  wire [31:0] arp_ip,
    output wire        arp_done,

    input  wire        response_pending,
    input  wire [95:0] response,
    output wire        response_done,

    // stream 0 is the spectrum, stream 1 the capture
    input  wire [1:0]  stream_ready,
    input  wire [10:0] stream_count_0,
    input  wire [10:0] stream_count_1,
    input  wire [63:0] stream_data_0,
    input  wire [63:0] stream_data_1,
    input  wire [31:0] stream_tag_0,
    input  wire [31:0] stream_tag_1,
    input  wire [15:0] stream_flags_0,
    input  wire [15:0] stream_flags_1,
    input  wire [31:0] stream_offset_0,
    input  wire [31:0] stream_offset_1,
    output reg  [1:0]  stream_read,

    output reg  [7:0]  tx_data,
    output reg         tx_valid
);

    localparam IDLE = 3'd0;
    localparam PREPARE = 3'd1;
    localparam CHECKSUM = 3'd2;
    localparam PREAMBLE = 3'd3;
    localparam BODY = 3'd4;
    localparam FCS = 3'd5;
    localparam GAP = 3'd6;

    localparam KIND_ARP = 2'd0;
    localparam KIND_RESPONSE = 2'd1;
    localparam KIND_STREAM = 2'd2;

    // protected sequencing state
    wire [2:0]  state;
    wire [1:0]  kind;
    wire        select;
    wire        last_select;
    wire [10:0] position;
    wire [10:0] frame_length;
    wire [7:0]  word_count;
    wire [3:0]  step;
    reg  [2:0]  state_next;
    reg  [1:0]  kind_next;
    reg         select_next;
    reg         last_select_next;
    reg  [10:0] position_next;
    reg  [10:0] frame_length_next;
    reg  [7:0]  word_count_next;
    reg  [3:0]  step_next;

    tmr_reg #(.WIDTH(41)) sequencer_reg (
        .clk(clk), .rst_p(rst_p), .en(1'b1),
        .d({state_next, kind_next, select_next, last_select_next, position_next, frame_length_next,
            word_count_next, step_next}),
        .q({state, kind, select, last_select, position, frame_length, word_count, step}));

    reg [47:0] peer_mac;
    reg [31:0] peer_ip;
    reg [15:0] source_port;
    reg [15:0] peer_port;
    reg [15:0] udp_length;
    reg [15:0] ip_length;
    reg [19:0] checksum_sum;
    reg [15:0] ip_identification;
    reg [127:0] payload_head;
    reg [63:0] word;

    // folded into a register, as its bytes leave long after the sum
    wire [16:0] checksum_fold = {1'b0, checksum_sum[15:0]} + {13'd0, checksum_sum[19:16]};
    reg  [15:0] ip_checksum;

    always @(posedge clk)
        ip_checksum <= ~(checksum_fold[15:0] + {15'd0, checksum_fold[16]});

    // header bytes are chosen by one-hot strobes that shift one place per body cycle, so no byte is
    // decoded from the position. the twelve address bytes are common, then the strobe moves on
    // into the chain of the frame's own header kind
    reg [11:0]  address_strobe;
    reg [45:0]  arp_strobe;
    reg [45:0]  udp_strobe;
    reg         past_header;

    wire [95:0]  address_bytes = {peer_mac, local_mac};
    wire [367:0] arp_bytes = {16'h0806, 16'h0001, 16'h0800, 8'd6, 8'd4, 16'h0002,
                              local_mac, local_ip, peer_mac, peer_ip, 128'd0};
    wire [367:0] udp_bytes = {16'h0800, 16'h4500, ip_length, ip_identification, 16'h4000, 16'h4011,
                              ip_checksum, local_ip, peer_ip, source_port, peer_port, udp_length, 16'h0000,
                              payload_head};

    reg [7:0] header_byte;
    integer   byte_index;

    always @(*) begin
        header_byte = 8'h00;
        for (byte_index = 0; byte_index < 12; byte_index = byte_index + 1)
            header_byte = header_byte | ({8{address_strobe[byte_index]}} & address_bytes[95 - 8 * byte_index -: 8]);
        for (byte_index = 0; byte_index < 46; byte_index = byte_index + 1)
            header_byte = header_byte | ({8{arp_strobe[byte_index]}} & arp_bytes[367 - 8 * byte_index -: 8])
                                      | ({8{udp_strobe[byte_index]}} & udp_bytes[367 - 8 * byte_index -: 8]);
    end

    wire [7:0] frame_byte = past_header && kind == KIND_STREAM ? word[63:56] : header_byte;

    // ip header checksum terms, each added a cycle after its step
    reg [15:0] checksum_term;
    reg [15:0] checksum_addend;
    reg        checksum_add;

    always @(posedge clk) begin
        checksum_addend <= checksum_term;
        checksum_add    <= state == CHECKSUM && !rst;
    end

    always @(*) begin
        case (step)
            4'd0: checksum_term = 16'h4500;
            4'd1: checksum_term = ip_length;
            4'd2: checksum_term = ip_identification;
            4'd3: checksum_term = 16'h4000;
            4'd4: checksum_term = 16'h4011;
            4'd5: checksum_term = local_ip[31:16];
            4'd6: checksum_term = local_ip[15:0];
            4'd7: checksum_term = peer_ip[31:16];
            4'd8: checksum_term = peer_ip[15:0];
            default: checksum_term = 16'h0000;
        endcase
    end

    reg         crc_clear;
    reg         crc_enable;
    wire [31:0] crc;

    // output stage: bytes leave one cycle after the sequencer picks them, so the byte
    // multiplexer and the crc each get a cycle of their own
    reg [7:0] frame_q;
    reg       lead_q;
    reg       body_q;
    reg       fcs_q;
    reg [1:0] fcs_index_q;

    eth_crc32 generator (
        .clk   (clk),
        .clear (crc_clear),
        .enable(crc_enable),
        .data  (frame_q),
        .crc   (crc)
    );

    // the head block of a stream stays put while it is ready, so its chunk can be taken early
    reg  [7:0]  chunk_0;
    reg  [7:0]  chunk_1;
    reg  [10:0] length_0;
    reg  [10:0] length_1;
    wire [7:0]  chunk = select ? chunk_1 : chunk_0;

    always @(posedge clk) begin
        chunk_0  <= stream_count_0 > WORDS ? WORDS : stream_count_0[7:0];
        chunk_1  <= stream_count_1 > WORDS ? WORDS : stream_count_1[7:0];
        length_0 <= 11'd58 + {chunk_0, 3'b000};
        length_1 <= 11'd58 + {chunk_1, 3'b000};
    end

    // the last position is compared a cycle ahead against a registered length, and the word
    // loads follow their own byte counters, so neither needs an adder on the position
    reg  [10:0] second_last;
    reg         last_byte;
    reg  [5:0]  header_left;
    reg  [2:0]  slot;
    reg  [7:0]  words_left;
    reg         stream_word;

    // word due, decided a cycle ahead: after the last header byte, then every eighth cycle
    always @(posedge clk)
        stream_word <= !rst && state == BODY && words_left != 8'd0 &&
                       (header_left == 6'd1 || (header_left == 6'd0 && slot == 3'd7));

    always @(posedge clk) begin
        second_last <= frame_length - 11'd2;
        last_byte   <= state == BODY && position == second_last;
        past_header <= state == BODY && header_left == 6'd0;
        if (state == PREAMBLE) begin
            header_left <= 6'd57;
            slot        <= 3'd0;
            words_left  <= kind == KIND_STREAM ? word_count : 8'd0;
        end else if (state == BODY) begin
            if (header_left != 6'd0)
                header_left <= header_left - 6'd1;
            else
                slot <= slot + 3'd1;
            if (stream_word)
                words_left <= words_left - 8'd1;
        end
    end

    always @(*) begin
        crc_clear  = rst || state == IDLE;
        crc_enable = body_q;
    end

    // streams take turns when both are ready
    wire pick_capture = stream_ready[1] && (!stream_ready[0] || !last_select);

    always @(*) begin
        state_next        = state;
        kind_next         = kind;
        select_next       = select;
        last_select_next  = last_select;
        position_next     = position;
        frame_length_next = frame_length;
        word_count_next   = word_count;
        step_next         = step;
        case (state)
            IDLE: begin
                step_next     = 4'd0;
                position_next = 11'd0;
                if (arp_pending) begin
                    kind_next         = KIND_ARP;
                    frame_length_next = 11'd60;
                    state_next        = PREAMBLE;
                end else if (response_pending && host_known) begin
                    kind_next         = KIND_RESPONSE;
                    frame_length_next = 11'd60;
                    state_next        = CHECKSUM;
                end else if (host_known && stream_ready != 2'b00) begin
                    kind_next        = KIND_STREAM;
                    select_next      = pick_capture;
                    last_select_next = pick_capture;
                    state_next       = PREPARE;
                end
            end
            PREPARE: begin
                word_count_next   = chunk;
                frame_length_next = select ? length_1 : length_0;
                state_next        = CHECKSUM;
            end
            CHECKSUM: begin
                step_next = step + 4'd1;
                if (step == 4'd8) begin
                    step_next  = 4'd0;
                    state_next = PREAMBLE;
                end
            end
            PREAMBLE: begin
                step_next = step + 4'd1;
                if (step == 4'd7)
                    state_next = BODY;
            end
            BODY: begin
                position_next = position + 11'd1;
                if (last_byte) begin
                    state_next = FCS;
                    step_next  = 4'd0;
                end
            end
            FCS: begin
                step_next = step + 4'd1;
                if (step == 4'd3) begin
                    state_next = GAP;
                    step_next  = 4'd0;
                end
            end
            GAP: begin
                step_next = step + 4'd1;
                if (step == 4'd11)
                    state_next = IDLE;
            end
            default:
                state_next = IDLE;
        endcase
    end

    // the pending flag clears on the edge that returns to idle, so a frame is never sent twice
    wire frame_done = state == GAP && step == 4'd11;

    assign arp_done = frame_done && kind == KIND_ARP;
    assign response_done = frame_done && kind == KIND_RESPONSE;

    // output stage. the last body byte enters the crc in the first fcs step, so the fcs bytes
    // follow from the second step on
    always @(posedge clk) begin
        frame_q     <= state == PREAMBLE ? (step == 4'd7 ? 8'hD5 : 8'h55) : frame_byte;
        lead_q      <= state == PREAMBLE && !rst;
        body_q      <= state == BODY && !rst;
        fcs_q       <= state == FCS && !rst;
        fcs_index_q <= step[1:0];
        tx_valid    <= (lead_q || body_q || fcs_q) && !rst;
        tx_data     <= fcs_q ? ~crc[8 * fcs_index_q +: 8] : frame_q;
    end

    // the strobes start in the last preamble cycle and shift in all other cycles. they are clear
    // 58 cycles after the start, so nothing has to hold them between frames. the start is
    // registered from the step before, so the strobes' reset starts from a flip-flop
    reg strobe_start;

    always @(posedge clk)
        strobe_start <= !rst && state == PREAMBLE && step == 4'd6;

    always @(posedge clk)
        if (rst || strobe_start) begin
            address_strobe <= {11'd0, strobe_start};
            arp_strobe     <= 46'd0;
            udp_strobe     <= 46'd0;
        end else begin
            address_strobe <= {address_strobe[10:0], 1'b0};
            arp_strobe     <= {arp_strobe[44:0], address_strobe[11] && kind == KIND_ARP};
            udp_strobe     <= {udp_strobe[44:0], address_strobe[11] && kind != KIND_ARP};
        end

    // frame contents
    always @(posedge clk) begin
        stream_read   <= 2'b00;

        if (rst) begin
            ip_identification <= 16'd0;
        end else begin
            if (checksum_add)
                checksum_sum <= checksum_sum + {4'd0, checksum_addend};

            case (state)
                IDLE: begin
                    checksum_sum <= 20'd0;
                    if (arp_pending) begin
                        peer_mac <= arp_mac;
                        peer_ip  <= arp_ip;
                    end else if (response_pending && host_known) begin
                        peer_mac     <= host_mac;
                        peer_ip      <= host_ip;
                        peer_port    <= host_port;
                        source_port  <= register_port;
                        payload_head <= {response, 32'd0};
                        udp_length   <= 16'd20;
                        ip_length    <= 16'd40;
                    end else begin
                        peer_mac <= host_mac;
                        peer_ip  <= host_ip;
                    end
                end

                PREPARE: begin
                    peer_port    <= select ? capture_port : spectrum_port;
                    source_port  <= select ? capture_port : spectrum_port;
                    udp_length   <= 16'd24 + {5'd0, chunk, 3'b000};
                    ip_length    <= 16'd44 + {5'd0, chunk, 3'b000};
                    payload_head <= select ?
                        {16'd2, stream_flags_1, stream_tag_1, stream_offset_1, 24'd0, chunk} :
                        {16'd1, stream_flags_0, stream_tag_0, stream_offset_0, 24'd0, chunk};
                end

                BODY: begin
                    // stream words, most significant byte first
                    if (stream_word) begin
                        word                <= select ? stream_data_1 : stream_data_0;
                        stream_read[select] <= 1'b1;
                    end else
                        word <= {word[55:0], 8'h00};
                end

                default:
                    if (frame_done && kind != KIND_ARP)
                        ip_identification <= ip_identification + 16'd1;
            endcase
        end
    end

endmodule

`default_nettype wire
