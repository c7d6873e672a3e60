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

    // one-hot states, so every decision reads its state bit straight from a voter
    localparam IDLE = 0;
    localparam PREPARE = 1;
    localparam CHECKSUM = 2;
    localparam PREAMBLE = 3;
    localparam BODY = 4;
    localparam FCS = 5;
    localparam GAP = 6;

    localparam KIND_ARP = 2'd0;
    localparam KIND_RESPONSE = 2'd1;
    localparam KIND_STREAM = 2'd2;

    // protected sequencing state
    wire [6:0]  state;
    wire [1:0]  kind;
    wire        select;
    wire        last_select;
    wire [3:0]  step;
    wire [10:0] position;
    wire [10:0] frame_length;
    wire [7:0]  word_count;

    reg  [6:0]  state_next;
    reg  [3:0]  step_next;

    // the next frame is chosen a cycle ahead from the pending flags, so leaving idle waits for
    // no priority decode. the flags only rise while idle, and a sent frame clears its flag one
    // cycle before idle, so the choice is never stale
    wire [2:0] choice;
    wire       choice_pick;
    wire       go_arp = choice[0];
    wire       go_response = choice[1];
    wire       go_stream = choice[2];
    wire       go = |choice;

    wire pick_capture = stream_ready[1] && (!stream_ready[0] || !last_select);
    wire response_ready = response_pending && host_known;

    tmr_reg #(.WIDTH(4)) choice_reg (
        .clk(clk), .rst_p(rst_p), .en(1'b1),
        .d({pick_capture,
            !arp_pending && !response_ready && host_known && stream_ready != 2'b00,
            !arp_pending && response_ready,
            arp_pending}),
        .q({choice_pick, choice}));

    tmr_reg #(.WIDTH(15), .INIT(15'b000_0001_00_0_0_0000)) state_reg (
        .clk(clk), .rst_p(rst_p), .en(1'b1),
        .d({state_next,
            state[IDLE] ? (go_arp ? KIND_ARP : go_response ? KIND_RESPONSE : KIND_STREAM) : kind,
            state[IDLE] ? choice_pick : select,
            state[IDLE] && go_stream ? choice_pick : last_select,
            step_next}),
        .q({state, kind, select, last_select, step}));

    // body bytes, cleared while idle
    tmr_reg #(.WIDTH(11)) position_reg (
        .clk(clk), .rst_p(rst_p), .en(state[IDLE] || state[BODY]),
        .d(state[IDLE] ? 11'd0 : position + 11'd1), .q(position));

    // register and arp frames are 60 bytes, a stream frame takes its length in prepare
    wire [7:0]  chunk;
    reg  [10:0] length_0;
    reg  [10:0] length_1;

    tmr_reg #(.WIDTH(19)) length_reg (
        .clk(clk), .rst_p(rst_p), .en(state[IDLE] || state[PREPARE]),
        .d(state[IDLE] ? {11'd60, word_count} : {select ? length_1 : length_0, chunk}),
        .q({frame_length, word_count}));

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
    reg         stream_bytes;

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

    wire [7:0] frame_byte = stream_bytes ? word[63:56] : header_byte;

    // ip header checksum terms, each added a cycle after its step
    // the term index is a registered copy of the step, so the term multiplexer starts from
    // flip-flops beside it rather than from the step's voter
    reg [3:0]  term_step;
    reg        term_valid;
    reg [15:0] checksum_term;
    reg [15:0] checksum_addend;
    reg        checksum_add;

    always @(posedge clk) begin
        term_step       <= step;
        term_valid      <= state[CHECKSUM] && !rst;
        checksum_addend <= checksum_term;
        checksum_add    <= term_valid && !rst;
    end

    always @(*) begin
        case (term_step)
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
    reg       lead_end_q;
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

    assign chunk = select ? chunk_1 : chunk_0;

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
        stream_word <= !rst && state[BODY] && words_left != 8'd0 &&
                       (header_left == 6'd1 || (header_left == 6'd0 && slot == 3'd7));

    always @(posedge clk) begin
        second_last <= frame_length - 11'd2;
        last_byte   <= state[BODY] && position == second_last;
        stream_bytes <= state[BODY] && header_left == 6'd0 && kind == KIND_STREAM;
        if (state[PREAMBLE]) begin
            header_left <= 6'd57;
            slot        <= 3'd0;
            words_left  <= kind == KIND_STREAM ? word_count : 8'd0;
        end else if (state[BODY]) begin
            if (header_left != 6'd0)
                header_left <= header_left - 6'd1;
            else
                slot <= slot + 3'd1;
            if (stream_word)
                words_left <= words_left - 8'd1;
        end
    end

    always @(*) begin
        crc_clear  = rst || state[IDLE];
        crc_enable = body_q;
    end

    // every step count restarts at zero when its state is entered
    wire step_clear = state[IDLE] || state[PREPARE] || state[BODY] || (state[CHECKSUM] && step == 4'd8) ||
                      (state[FCS] && step == 4'd3);

    always @(*) begin
        step_next = step_clear ? 4'd0 : step + 4'd1;

        state_next[IDLE]     = (state[IDLE] && !go) || (state[GAP] && step == 4'd11);
        state_next[PREPARE]  = state[IDLE] && go_stream;
        state_next[CHECKSUM] = (state[IDLE] && go_response) || state[PREPARE] || (state[CHECKSUM] && step != 4'd8);
        state_next[PREAMBLE] = (state[IDLE] && go_arp) || (state[CHECKSUM] && step == 4'd8) ||
                               (state[PREAMBLE] && step != 4'd7);
        state_next[BODY]     = (state[PREAMBLE] && step == 4'd7) || (state[BODY] && !last_byte);
        state_next[FCS]      = (state[BODY] && last_byte) || (state[FCS] && step != 4'd3);
        state_next[GAP]      = (state[FCS] && step == 4'd3) || (state[GAP] && step != 4'd11);
    end

    // the pending flag clears on the edge before idle, in time for the next choice. done is
    // registered from the step before
    wire frame_done;

    tmr_reg #(.WIDTH(3)) done_reg (
        .clk(clk), .rst_p(rst_p), .en(1'b1),
        .d({state[GAP] && step == 4'd9, {2{state[GAP] && step == 4'd9}} & {kind == KIND_RESPONSE, kind == KIND_ARP}}),
        .q({frame_done, response_done, arp_done}));

    // output stage. the last body byte enters the crc in the first fcs step, so the fcs bytes
    // follow from the second step on
    always @(posedge clk) begin
        frame_q     <= frame_byte;
        lead_q      <= state[PREAMBLE] && !rst;
        lead_end_q  <= step == 4'd7;
        body_q      <= state[BODY] && !rst;
        fcs_q       <= state[FCS] && !rst;
        fcs_index_q <= step[1:0];
        tx_valid    <= (lead_q || body_q || fcs_q) && !rst;
        tx_data     <= fcs_q ? ~crc[8 * fcs_index_q +: 8] : lead_q ? (lead_end_q ? 8'hD5 : 8'h55) : frame_q;
    end

    // the strobes start in the last preamble cycle and shift in all other cycles. they are clear
    // 58 cycles after the start, so nothing has to hold them between frames. the start is
    // registered from the step before, so the strobes' reset starts from a flip-flop
    reg strobe_start;

    always @(posedge clk)
        strobe_start <= !rst && state[PREAMBLE] && step == 4'd6;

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

            if (state[IDLE]) begin
                checksum_sum <= 20'd0;
                if (go_arp) begin
                    peer_mac <= arp_mac;
                    peer_ip  <= arp_ip;
                end else if (go_response) begin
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

            if (state[PREPARE]) begin
                peer_port    <= select ? capture_port : spectrum_port;
                source_port  <= select ? capture_port : spectrum_port;
                udp_length   <= 16'd24 + {5'd0, chunk, 3'b000};
                ip_length    <= 16'd44 + {5'd0, chunk, 3'b000};
                payload_head <= select ?
                    {16'd2, stream_flags_1, stream_tag_1, stream_offset_1, 24'd0, chunk} :
                    {16'd1, stream_flags_0, stream_tag_0, stream_offset_0, 24'd0, chunk};
            end

            // stream words, most significant byte first
            if (state[BODY]) begin
                if (stream_word) begin
                    word                <= select ? stream_data_1 : stream_data_0;
                    stream_read[select] <= 1'b1;
                end else
                    word <= {word[55:0], 8'h00};
            end

            if (frame_done && kind != KIND_ARP)
                ip_identification <= ip_identification + 16'd1;
        end
    end

endmodule

`default_nettype wire
