`default_nettype none

module eth_core #(
    parameter [47:0] LOCAL_MAC = 48'h02_42_50_4E_41_01,
    parameter [31:0] LOCAL_IP = {8'd10, 8'd0, 8'd0, 8'd50},
    parameter [15:0] REGISTER_PORT = 16'd7000,
    parameter [15:0] SPECTRUM_PORT = 16'd7001,
    parameter [15:0] CAPTURE_PORT = 16'd7002,
    parameter IO_PRIMITIVES = 1
) (
    // rgmii
    input  wire        clk_rx,
    input  wire [2:0]  rst_rx_p,
    input  wire        rst_rx,
    input  wire [3:0]  rgmii_rxd,
    input  wire        rgmii_rx_ctl,
    input  wire        clk_tx,
    input  wire [2:0]  rst_tx_p,
    input  wire        rst_tx,
    output wire [3:0]  rgmii_txd,
    output wire        rgmii_tx_ctl,
    output wire        rgmii_txc,

    // register bus master in the control domain
    input  wire        clk_ctl,
    input  wire [2:0]  rst_ctl_p,
    input  wire        rst_ctl,
    output wire        bus_req,
    output wire        bus_we,
    output wire [15:0] bus_addr,
    output wire [31:0] bus_wdata,
    input  wire        bus_ack,
    input  wire        bus_err,
    input  wire [31:0] bus_rdata,

    // spectrum words from the dsp domain
    input  wire        clk_dsp,
    input  wire [2:0]  rst_dsp_p,
    input  wire        spectrum_valid,
    input  wire        spectrum_first,
    input  wire [63:0] spectrum_data,
    output wire        spectrum_ready,

    // capture words from the sdram domain
    input  wire        clk_sdram,
    input  wire [2:0]  rst_sdram_p,
    input  wire        capture_valid,
    input  wire        capture_gap,
    input  wire [63:0] capture_data,
    output wire        capture_ready,
    output wire [9:0]  capture_level,

    input  wire        frames_clear,
    input  wire        replays_clear,
    output wire [15:0] frames_good,
    output wire [15:0] frames_bad,
    output wire [15:0] replays,
    output wire [3:0]  ecc_events,
    output wire [1:0]  ecc_events_ctl
);

    // receive
    wire [7:0] rx_data;
    wire       rx_valid;
    wire       rx_error;

    rgmii_rx #(.IO_PRIMITIVES(IO_PRIMITIVES)) receiver (
        .clk(clk_rx), .rxd(rgmii_rxd), .rx_ctl(rgmii_rx_ctl),
        .data(rx_data), .valid(rx_valid), .error(rx_error));

    wire        arp_seen;
    wire [47:0] peer_mac;
    wire [31:0] peer_ip;
    wire        request_write;
    wire [63:0] request_word;
    wire        request_room;
    reg         request_hold;

    eth_rx_parse parser (
        .clk(clk_rx), .rst_p(rst_rx_p), .rst(rst_rx),
        .local_mac(LOCAL_MAC), .local_ip(LOCAL_IP), .register_port(REGISTER_PORT),
        .rx_data(rx_data), .rx_valid(rx_valid), .rx_error(rx_error),
        .arp_valid(arp_seen), .peer_mac(peer_mac), .peer_ip(peer_ip),
        .request_write(request_write), .request_word(request_word), .request_room(request_room),
        .request_wait(request_hold), .counts_clear(frames_clear),
        .frames_good(frames_good), .frames_bad(frames_bad));

    // arp requests to the transmit side; one that finds the crossing busy is dropped
    wire        unused_arp_ready;
    wire        unused_arp_busy;
    wire        arp_pending_valid;
    wire [79:0] arp_peer;

    cdc_handshake #(.WIDTH(80), .PROTECT(0)) arp_crossing (
        .src_clk(clk_rx), .src_rst_p(rst_rx_p), .src_valid(arp_seen), .src_ready(unused_arp_ready),
        .src_data({peer_mac, peer_ip}), .src_busy(unused_arp_busy),
        .dst_clk(clk_tx), .dst_rst_p(rst_tx_p), .dst_valid(arp_pending_valid), .dst_data(arp_peer));

    // register requests queue towards the control domain, five at most
    wire        request_full;
    wire [4:0]  request_level;
    wire        request_empty;
    wire        request_read;
    wire        request_valid;
    wire [63:0] request_data;
    wire [4:0]  unused_request_rd_level;
    wire        request_corrected, request_uncorrectable;

    // registered off the pointer decode, long before the frame that needs it ends
    reg request_space;

    always @(posedge clk_rx)
        request_space <= !request_full && request_level <= 5'd13;

    assign request_room = request_space;

    // a request waits while the queue leaves a reset hold, but not while the control domain is
    // in reset. the wait outlasts the hold until the room check has caught up
    wire request_busy;
    wire ctl_reset_seen;

    sync_level_tmr #(.WIDTH(1)) ctl_reset_sync (.clk(clk_rx), .d(rst_ctl), .q(ctl_reset_seen));

    always @(posedge clk_rx)
        request_hold <= !ctl_reset_seen && (request_busy || (request_hold && !request_space));

    async_fifo #(.WIDTH(64), .ADDR_W(4)) request_crossing (
        .wr_clk(clk_rx), .wr_rst_p(rst_rx_p), .wr_en(request_write), .wr_data(request_word),
        .wr_full(request_full), .wr_busy(request_busy), .wr_level(request_level),
        .rd_clk(clk_ctl), .rd_rst_p(rst_ctl_p), .rd_en(request_read), .rd_empty(request_empty),
        .rd_level(unused_request_rd_level), .rd_valid(request_valid), .rd_data(request_data),
        .rd_corrected(request_corrected), .rd_uncorrectable(request_uncorrectable));

    wire         response_valid;
    wire [191:0] response;
    wire         response_ready;
    wire         response_sent;
    wire [1:0]   table_ecc;

    wire         response_link_busy;

    eth_reg_bridge bridge (
        .clk(clk_ctl), .rst_p(rst_ctl_p), .rst(rst_ctl),
        .request_empty(request_empty), .request_read(request_read),
        .request_valid(request_valid), .request_word(request_data),
        .bus_req(bus_req), .bus_we(bus_we), .bus_addr(bus_addr), .bus_wdata(bus_wdata),
        .bus_ack(bus_ack), .bus_err(bus_err), .bus_rdata(bus_rdata),
        .response_valid(response_valid), .response(response), .response_ready(response_ready),
        .response_sent(response_sent), .response_link_busy(response_link_busy),
        .replays_clear(replays_clear), .replays(replays), .ecc_events(table_ecc));

    // the response carries its client, which becomes the host that the streams follow
    wire         response_arrived;
    wire [191:0] response_word;

    cdc_handshake #(.WIDTH(192), .PROTECT(0)) response_crossing (
        .src_clk(clk_ctl), .src_rst_p(rst_ctl_p), .src_valid(response_valid), .src_ready(response_ready),
        .src_data(response), .src_busy(response_link_busy),
        .dst_clk(clk_tx), .dst_rst_p(rst_tx_p), .dst_valid(response_arrived), .dst_data(response_word));

    // transmit side: pending flags and the host are protected, the held frames are data
    wire        arp_pending;
    wire        response_pending;
    wire [47:0] host_mac;
    wire [31:0] host_ip;
    wire [15:0] host_port;
    wire        host_known;
    wire        arp_done;
    wire        response_done;
    reg  [79:0] arp_target;
    reg  [95:0] response_held;

    // deliveries registered ahead of the wide loads. a delivered word stays until the
    // acknowledgement has crossed back
    wire        arp_landed;
    wire        response_landed;
    wire        response_reported;

    tmr_reg #(.WIDTH(5)) pending_reg (
        .clk(clk_tx), .rst_p(rst_tx_p), .en(1'b1),
        .d({arp_pending_valid, response_arrived, response_done,
            arp_landed | (arp_pending & ~arp_done), response_landed | (response_pending & ~response_done)}),
        .q({arp_landed, response_landed, response_reported, arp_pending, response_pending}));
    tmr_reg #(.WIDTH(97)) host_reg (
        .clk(clk_tx), .rst_p(rst_tx_p), .en(response_landed),
        .d({1'b1, response_word[191:96]}), .q({host_known, host_mac, host_ip, host_port}));

    // each response sent is reported back, so the bridge releases the next one
    wire unused_sent_ready;
    wire unused_sent_busy;
    wire unused_sent_data;

    cdc_handshake #(.WIDTH(1)) sent_crossing (
        .src_clk(clk_tx), .src_rst_p(rst_tx_p), .src_valid(response_reported), .src_ready(unused_sent_ready),
        .src_data(1'b0), .src_busy(unused_sent_busy),
        .dst_clk(clk_ctl), .dst_rst_p(rst_ctl_p), .dst_valid(response_sent), .dst_data(unused_sent_data));

    always @(posedge clk_tx) begin
        if (arp_landed)
            arp_target <= arp_peer;
        if (response_landed)
            response_held <= response_word[95:0];
    end

    // stream sources
    wire        spectrum_source_ready, capture_source_ready;
    wire [10:0] spectrum_count, capture_count;
    wire [63:0] spectrum_word, capture_word;
    wire [31:0] spectrum_tag, capture_tag;
    wire [15:0] spectrum_flags, capture_flags;
    wire [31:0] spectrum_offset, capture_offset;
    wire [1:0]  stream_read;
    wire [1:0]  spectrum_ecc, capture_ecc;
    wire [9:0]  unused_spectrum_level;

    eth_stream_source #(.SNAPSHOT(1), .FIFO_ADDR_W(4)) spectrum_source (
        .wr_clk(clk_dsp), .wr_rst_p(rst_dsp_p), .wr_valid(spectrum_valid), .wr_mark(spectrum_first),
        .wr_data(spectrum_data), .wr_ready(spectrum_ready), .wr_level(unused_spectrum_level),
        .clk(clk_tx), .rst_p(rst_tx_p), .rst(rst_tx),
        .ready(spectrum_source_ready), .count(spectrum_count), .data(spectrum_word),
        .tag(spectrum_tag), .flags(spectrum_flags), .offset(spectrum_offset),
        .read(stream_read[0]), .ecc_events(spectrum_ecc));

    // the capture crossing is block RAM, so its raw word is registered ahead of the syndrome
    eth_stream_source #(.SNAPSHOT(0), .FIFO_ADDR_W(9), .FIFO_LATENCY(4)) capture_source (
        .wr_clk(clk_sdram), .wr_rst_p(rst_sdram_p), .wr_valid(capture_valid), .wr_mark(capture_gap),
        .wr_data(capture_data), .wr_ready(capture_ready), .wr_level(capture_level),
        .clk(clk_tx), .rst_p(rst_tx_p), .rst(rst_tx),
        .ready(capture_source_ready), .count(capture_count), .data(capture_word),
        .tag(capture_tag), .flags(capture_flags), .offset(capture_offset),
        .read(stream_read[1]), .ecc_events(capture_ecc));

    // transmit-domain events and control-domain events leave separately, each in its own clock
    assign ecc_events = {capture_ecc, spectrum_ecc};
    assign ecc_events_ctl = table_ecc | {request_uncorrectable, request_corrected};

    // transmit
    wire [7:0] tx_data;
    wire       tx_valid;

    eth_tx_frame framer (
        .clk(clk_tx), .rst_p(rst_tx_p), .rst(rst_tx),
        .local_mac(LOCAL_MAC), .local_ip(LOCAL_IP),
        .register_port(REGISTER_PORT), .spectrum_port(SPECTRUM_PORT), .capture_port(CAPTURE_PORT),
        .host_mac(host_mac), .host_ip(host_ip), .host_port(host_port), .host_known(host_known),
        .arp_pending(arp_pending), .arp_mac(arp_target[79:32]), .arp_ip(arp_target[31:0]),
        .arp_done(arp_done),
        .response_pending(response_pending), .response(response_held), .response_done(response_done),
        .stream_ready({capture_source_ready, spectrum_source_ready}),
        .stream_count_0(spectrum_count), .stream_count_1(capture_count),
        .stream_data_0(spectrum_word), .stream_data_1(capture_word),
        .stream_tag_0(spectrum_tag), .stream_tag_1(capture_tag),
        .stream_flags_0(spectrum_flags), .stream_flags_1(capture_flags),
        .stream_offset_0(spectrum_offset), .stream_offset_1(capture_offset),
        .stream_read(stream_read),
        .tx_data(tx_data), .tx_valid(tx_valid));

    rgmii_tx #(.IO_PRIMITIVES(IO_PRIMITIVES)) transmitter (
        .clk(clk_tx), .data(tx_data), .valid(tx_valid),
        .txd(rgmii_txd), .tx_ctl(rgmii_tx_ctl), .txc(rgmii_txc));

endmodule

`default_nettype wire
