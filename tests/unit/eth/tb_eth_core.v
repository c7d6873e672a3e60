`default_nettype none
`timescale 1ns/1ps

module tb_eth_core;

    localparam [47:0] LOCAL_MAC = 48'h02_42_50_4E_41_01;
    localparam [31:0] LOCAL_IP = {8'd10, 8'd0, 8'd0, 8'd50};
    localparam SNAPSHOT_WORDS = 8196;
    localparam CAPTURE_SPAN = 1 << 20;

    // clocks
    reg clk_tx = 1'b0;
    reg clk_ctl = 1'b0;
    reg clk_dsp = 1'b0;
    reg clk_sdram = 1'b0;
    always #4.0 clk_tx = ~clk_tx;
    always #12.5 clk_ctl = ~clk_ctl;
    always #4.1667 clk_dsp = ~clk_dsp;
    always #5.0 clk_sdram = ~clk_sdram;

    wire       clk_rx;
    wire [3:0] rxd;
    wire       rx_ctl;
    wire [3:0] txd;
    wire       tx_ctl;
    wire       txc;

    rgmii_phy #(.HALF(4.0004), .DELAY(2.0)) phy (
        .rxc(clk_rx), .rxd(rxd), .rx_ctl(rx_ctl), .txc(txc), .txd(txd), .tx_ctl(tx_ctl));

    // resets
    reg        rx_reset = 1'b1;
    reg        tx_reset = 1'b1;
    reg        ctl_reset = 1'b1;
    reg        dsp_reset = 1'b1;
    reg        sdram_reset = 1'b1;
    wire [2:0] rst_rx_p, rst_tx_p, rst_ctl_p, rst_dsp_p, rst_sdram_p;
    wire       rst_rx, rst_tx, rst_ctl, rst_dsp, rst_sdram;

    reset_sync_tmr rx_resets (.clk(clk_rx), .rst_async(rx_reset), .rst_p(rst_rx_p), .rst(rst_rx));
    reset_sync_tmr tx_resets (.clk(clk_tx), .rst_async(tx_reset), .rst_p(rst_tx_p), .rst(rst_tx));
    reset_sync_tmr ctl_resets (.clk(clk_ctl), .rst_async(ctl_reset), .rst_p(rst_ctl_p), .rst(rst_ctl));
    reset_sync_tmr dsp_resets (.clk(clk_dsp), .rst_async(dsp_reset), .rst_p(rst_dsp_p), .rst(rst_dsp));
    reset_sync_tmr sdram_resets (.clk(clk_sdram), .rst_async(sdram_reset), .rst_p(rst_sdram_p), .rst(rst_sdram));

    // device
    wire        bus_req, bus_we;
    wire [15:0] bus_addr;
    wire [31:0] bus_wdata;
    reg         bus_ack = 1'b0;
    reg         bus_err = 1'b0;
    reg  [31:0] bus_rdata = 32'd0;
    reg         spectrum_valid = 1'b0;
    reg         spectrum_first = 1'b0;
    reg  [63:0] spectrum_data = 64'd0;
    wire        spectrum_ready;
    reg         capture_valid = 1'b0;
    reg         capture_gap = 1'b0;
    reg  [63:0] capture_data = 64'd0;
    wire        capture_ready;
    wire [9:0]  capture_level;
    wire [15:0] frames_good, frames_bad, replays;
    reg         frames_clear = 1'b0;
    reg         replays_clear = 1'b0;
    wire [3:0]  ecc_events;

    eth_core dut (
        .clk_rx(clk_rx), .rst_rx_p(rst_rx_p), .rst_rx(rst_rx), .rgmii_rxd(rxd), .rgmii_rx_ctl(rx_ctl),
        .clk_tx(clk_tx), .rst_tx_p(rst_tx_p), .rst_tx(rst_tx),
        .rgmii_txd(txd), .rgmii_tx_ctl(tx_ctl), .rgmii_txc(txc),
        .clk_ctl(clk_ctl), .rst_ctl_p(rst_ctl_p), .rst_ctl(rst_ctl),
        .bus_req(bus_req), .bus_we(bus_we), .bus_addr(bus_addr), .bus_wdata(bus_wdata),
        .bus_ack(bus_ack), .bus_err(bus_err), .bus_rdata(bus_rdata),
        .clk_dsp(clk_dsp), .rst_dsp_p(rst_dsp_p),
        .spectrum_valid(spectrum_valid), .spectrum_first(spectrum_first), .spectrum_data(spectrum_data),
        .spectrum_ready(spectrum_ready),
        .clk_sdram(clk_sdram), .rst_sdram_p(rst_sdram_p),
        .capture_valid(capture_valid), .capture_gap(capture_gap), .capture_data(capture_data),
        .capture_ready(capture_ready), .capture_level(capture_level),
        .frames_clear(frames_clear), .replays_clear(replays_clear),
        .frames_good(frames_good), .frames_bad(frames_bad), .replays(replays), .ecc_events(ecc_events));

    integer errors = 0;

    task fail;
        input [8*64-1:0] what;
        begin
            errors = errors + 1;
            if (errors < 40)
                $display("FAIL %0s at %0t", what, $time);
        end
    endtask

    // register bus responder: 256 registers, executions counted per address,
    // addresses from 0x8000 answer err like a held domain
    reg [31:0] registers [0:255];
    integer    executions [0:255];
    integer    total_executions = 0;
    integer    bus_delay = 3;
    integer    bus_countdown = 0;
    reg        bus_busy = 1'b0;
    reg        bus_held_we;
    reg [15:0] bus_held_addr;
    reg [31:0] bus_held_wdata;
    integer    i;

    initial
        for (i = 0; i < 256; i = i + 1) begin
            registers[i] = 32'hC0DE0000 + i;
            executions[i] = 0;
        end

    always @(posedge clk_ctl) begin
        bus_ack <= 1'b0;
        bus_err <= 1'b0;
        if (rst_ctl) begin
            if (bus_req)
                fail("bus request during a control reset");
            bus_busy <= 1'b0;
        end else begin
            if (bus_req) begin
                if (bus_busy)
                    fail("second bus request outstanding");
                bus_busy <= 1'b1;
                bus_countdown <= bus_delay;
                bus_held_we <= bus_we;
                bus_held_addr <= bus_addr;
                bus_held_wdata <= bus_wdata;
            end else if (bus_busy) begin
                if (bus_countdown > 0)
                    bus_countdown <= bus_countdown - 1;
                else begin
                    bus_busy <= 1'b0;
                    if (bus_held_addr >= 16'h8000)
                        bus_err <= 1'b1;
                    else begin
                        bus_ack <= 1'b1;
                        executions[bus_held_addr[7:0]] = executions[bus_held_addr[7:0]] + 1;
                        total_executions = total_executions + 1;
                        if (bus_held_we)
                            registers[bus_held_addr[7:0]] <= bus_held_wdata;
                        else
                            bus_rdata <= registers[bus_held_addr[7:0]];
                    end
                end
            end
        end
    end

    // clients
    reg [47:0] client_mac [0:5];
    reg [31:0] client_ip [0:5];
    reg [15:0] client_port [0:5];

    initial
        for (i = 0; i < 6; i = i + 1) begin
            client_mac[i] = 48'h02_00_00_00_10_00 + i;
            client_ip[i] = {8'd10, 8'd0, 8'd0, 8'd100 + i[7:0]};
            client_port[i] = 16'd40000 + i[15:0];
        end

    // frame builders
    task put16;
        input integer at;
        input [15:0] value;
        begin
            phy.send_bytes[at] = value[15:8];
            phy.send_bytes[at + 1] = value[7:0];
        end
    endtask

    task put32;
        input integer at;
        input [31:0] value;
        begin
            put16(at, value[31:16]);
            put16(at + 2, value[15:0]);
        end
    endtask

    task put48;
        input integer at;
        input [47:0] value;
        begin
            put16(at, value[47:32]);
            put32(at + 2, value[31:0]);
        end
    endtask

    task ip_checksum_fill;
        integer k;
        reg [31:0] sum;
        begin
            put16(24, 16'h0000);
            sum = 0;
            for (k = 14; k < 34; k = k + 2)
                sum = sum + {phy.send_bytes[k], phy.send_bytes[k + 1]};
            sum = (sum & 32'hFFFF) + (sum >> 16);
            sum = (sum & 32'hFFFF) + (sum >> 16);
            put16(24, ~sum[15:0]);
        end
    endtask

    task build_request;
        input [47:0] destination_mac;
        input [47:0] source_mac;
        input [31:0] source_ip;
        input [31:0] destination_ip;
        input [15:0] source_port;
        input [15:0] destination_port;
        input [31:0] sequence_number;
        input [7:0]  operation;
        input [15:0] address;
        input [31:0] value;
        begin
            put48(0, destination_mac);
            put48(6, source_mac);
            put16(12, 16'h0800);
            put16(14, 16'h4500);
            put16(16, 16'd40);
            put16(18, 16'h1234);
            put16(20, 16'h4000);
            put16(22, 16'h4011);
            put32(26, source_ip);
            put32(30, destination_ip);
            ip_checksum_fill;
            put16(34, source_port);
            put16(36, destination_port);
            put16(38, 16'd20);
            put16(40, 16'd0);
            put32(42, sequence_number);
            phy.send_bytes[46] = operation;
            phy.send_bytes[47] = 8'd0;
            put16(48, address);
            put32(50, value);
        end
    endtask

    task send_request;
        input integer client;
        input [31:0] sequence_number;
        input [7:0]  operation;
        input [15:0] address;
        input [31:0] value;
        begin
            build_request(LOCAL_MAC, client_mac[client], client_ip[client], LOCAL_IP,
                          client_port[client], 16'd7000, sequence_number, operation, address, value);
            phy.send(54, 1'b0, -1);
        end
    endtask

    task send_arp;
        input integer client;
        input [31:0] target;
        begin
            put48(0, 48'hFFFF_FFFF_FFFF);
            put48(6, client_mac[client]);
            put16(12, 16'h0806);
            put16(14, 16'd1);
            put16(16, 16'h0800);
            phy.send_bytes[18] = 8'd6;
            phy.send_bytes[19] = 8'd4;
            put16(20, 16'd1);
            put48(22, client_mac[client]);
            put32(28, client_ip[client]);
            put48(32, 48'd0);
            put32(38, target);
            phy.send(42, 1'b0, -1);
        end
    endtask

    // received frames
    integer    arp_replies = 0;
    reg [47:0] arp_reply_mac;
    reg [31:0] arp_reply_ip;
    integer    responses = 0;
    reg [47:0] response_mac;
    reg [31:0] response_ip;
    reg [15:0] response_port;
    reg [31:0] response_sequence;
    reg [7:0]  response_operation;
    reg [7:0]  response_status;
    reg [15:0] response_address;
    reg [31:0] response_data;
    reg [47:0] host_mac;
    reg [31:0] host_ip;
    reg [47:0] previous_host_mac;
    reg        host_known = 1'b0;
    reg        streams_allowed = 1'b0;

    function [15:0] get16;
        input integer at;
        get16 = {phy.frame[at], phy.frame[at + 1]};
    endfunction

    function [31:0] get32;
        input integer at;
        get32 = {get16(at), get16(at + 2)};
    endfunction

    function [47:0] get48;
        input integer at;
        get48 = {get16(at), get32(at + 2)};
    endfunction

    function [63:0] get64;
        input integer at;
        get64 = {get32(at), get32(at + 4)};
    endfunction

    // spectrum checker
    integer spectrum_datagrams = 0;
    integer spectrum_snapshot = -1;
    integer spectrum_offset = 0;
    integer snapshots_received = 0;
    integer last_snapshot_received = -1;
    reg     spectrum_cut_expected = 1'b0;
    reg     spectrum_cut_allowed = 1'b0;
    reg     spectrum_cut_seen = 1'b0;

    function [63:0] spectrum_word;
        input integer snapshot;
        input integer index;
        begin
            if (index == 0)
                spectrum_word = {16'h504E, 8'd1, 8'd0, snapshot[31:0]};
            else
                spectrum_word = {snapshot[31:0] ^ 32'h5A5A0000, index[31:0]};
        end
    endfunction

    // capture checker
    reg     capture_mark [0:CAPTURE_SPAN-1];
    integer capture_datagrams = 0;
    integer capture_expected = 0;
    integer capture_offset = 0;
    integer capture_number = 0;
    reg     capture_gap_allowed = 1'b0;
    reg     capture_number_restart = 1'b0;
    integer capture_words_received = 0;

    initial
        for (i = 0; i < CAPTURE_SPAN; i = i + 1)
            capture_mark[i] = 1'b0;

    task check_stream;
        input integer length;
        integer    count, offset, tag, flags, stream, k, expected_count;
        reg [63:0] word;
        integer    first_sequence;
        begin
            stream = get16(42);
            flags = get16(44);
            tag = get32(46);
            offset = get32(50);
            count = get32(54);
            if (!streams_allowed)
                fail("stream datagram before a register response");
            if (get48(0) != host_mac && get48(0) != previous_host_mac)
                fail("stream datagram to a client that is not the host");
            if (get16(38) != 24 + 8 * count || length != 58 + 8 * count || count < 1 || count > 128)
                fail("stream datagram length");
            if (get16(34) == 16'd7001) begin
                spectrum_datagrams = spectrum_datagrams + 1;
                expected_count = SNAPSHOT_WORDS - offset;
                if (expected_count > 128)
                    expected_count = 128;
                if (stream != 1 || flags[1:0] != 2'b01)
                    fail("spectrum stream or flag field");
                if (count != expected_count) begin
                    fail("spectrum datagram word count");
                    $display("  snapshot %0d offset %0d count %0d", tag, offset, count);
                end
                for (k = 0; k < count && k < 128; k = k + 1)
                    if (get64(58 + 8 * k) != spectrum_word(tag, offset + k)) begin
                        fail("spectrum word");
                        $display("  snapshot %0d word %0d got %h", tag, offset + k, get64(58 + 8 * k));
                        k = count;
                    end
                if (flags[2]) begin
                    spectrum_cut_seen = 1'b1;
                    if (!spectrum_cut_allowed && !spectrum_cut_expected)
                        fail("spectrum cut flag without a cut");
                end
                if (tag == spectrum_snapshot && offset == spectrum_offset) begin
                end else if (spectrum_cut_allowed || spectrum_cut_expected) begin
                    if (offset != 0)
                        fail("spectrum resumes inside a snapshot");
                    if (spectrum_offset != 0 && !flags[2] && spectrum_cut_expected)
                        fail("spectrum cut not flagged");
                    spectrum_cut_expected = 1'b0;
                end else if (spectrum_snapshot >= 0 || offset != 0) begin
                    fail("spectrum datagram lost or out of order");
                    $display("  expected %0d/%0d got %0d/%0d", spectrum_snapshot, spectrum_offset, tag, offset);
                end
                spectrum_snapshot = tag;
                spectrum_offset = offset + count;
                if (spectrum_offset == SNAPSHOT_WORDS) begin
                    spectrum_cut_allowed = 1'b0;
                    snapshots_received = snapshots_received + 1;
                    last_snapshot_received = tag;
                    spectrum_snapshot = tag + 1;
                    spectrum_offset = 0;
                end
            end else if (get16(34) == 16'd7002) begin
                capture_datagrams = capture_datagrams + 1;
                word = get64(58);
                first_sequence = word[63:32];
                if (stream != 2 || flags[0] || flags[2])
                    fail("capture stream or flag field");
                if (capture_number_restart) begin
                    if (tag != 0)
                        fail("capture datagram number not restarted");
                    if (!flags[1] || offset != 0)
                        fail("capture gap not marked after a transmit reset");
                end else if (tag != capture_number)
                    fail("capture datagram number");
                if (flags[1] && !capture_mark[first_sequence % CAPTURE_SPAN] && !capture_gap_allowed &&
                    !capture_number_restart)
                    fail("capture gap flag without a gap");
                if (capture_mark[first_sequence % CAPTURE_SPAN] && !flags[1])
                    fail("capture gap word without the flag");
                if (flags[1] && offset != 0)
                    fail("capture gap datagram offset");
                if (!flags[1] && offset != capture_offset)
                    fail("capture word offset");
                if (first_sequence < capture_expected) begin
                    fail("capture word repeated");
                    $display("  flags %0d number %0d offset %0d count %0d first %0d expected %0d", flags, tag, offset,
                             count, first_sequence, capture_expected);
                end
                else if (first_sequence != capture_expected && !flags[1]) begin
                    fail("capture words lost without a gap mark");
                    $display("  expected %0d got %0d", capture_expected, first_sequence);
                end
                for (k = 0; k < count && k < 128; k = k + 1) begin
                    word = get64(58 + 8 * k);
                    if (word[63:32] != first_sequence + k || word[31:0] != ~word[63:32]) begin
                        fail("capture word");
                        $display("  expected %0d got %h", first_sequence + k, word);
                        k = count;
                    end else if (k > 0 && capture_mark[(first_sequence + k) % CAPTURE_SPAN])
                        fail("capture gap word inside a datagram");
                end
                capture_number_restart = 1'b0;
                capture_gap_allowed = 1'b0;
                capture_number = tag + 1;
                capture_offset = offset + count;
                capture_expected = first_sequence + count;
                capture_words_received = capture_words_received + count;
            end else
                fail("udp datagram from an unknown port");
        end
    endtask

    task check_ip_header;
        integer k;
        reg [31:0] sum;
        begin
            sum = 0;
            for (k = 14; k < 34; k = k + 2)
                sum = sum + get16(k);
            sum = (sum & 32'hFFFF) + (sum >> 16);
            sum = (sum & 32'hFFFF) + (sum >> 16);
            if (sum[15:0] != 16'hFFFF)
                fail("ip header checksum");
            if (get16(14) != 16'h4500 || get16(20) != 16'h4000 || phy.frame[22] != 8'd64 ||
                phy.frame[23] != 8'd17 || get32(26) != LOCAL_IP)
                fail("ip header field");
            if (get16(40) != 16'd0)
                fail("udp checksum not zero");
            if (get16(16) != get16(38) + 20)
                fail("ip and udp lengths disagree");
            if (get48(6) != LOCAL_MAC)
                fail("source mac");
        end
    endtask

    always @(phy.frames) begin
        if (phy.frames == 0) begin
        end else if (get16(12) == 16'h0806) begin
            if (get16(20) != 16'd2 || get48(22) != LOCAL_MAC || get32(28) != LOCAL_IP ||
                get16(14) != 16'd1 || get16(16) != 16'h0800 || get48(0) != get48(32) || get48(6) != LOCAL_MAC)
                fail("arp reply fields");
            arp_reply_mac = get48(32);
            arp_reply_ip = get32(38);
            arp_replies = arp_replies + 1;
        end else if (get16(12) == 16'h0800) begin
            check_ip_header;
            if (get16(34) == 16'd7000) begin
                if (get16(38) != 16'd20)
                    fail("response length");
                response_mac = get48(0);
                response_ip = get32(30);
                response_port = get16(36);
                response_sequence = get32(42);
                response_operation = phy.frame[46];
                response_status = phy.frame[47];
                response_address = get16(48);
                response_data = get32(50);
                if (response_mac != host_mac)
                    previous_host_mac = host_mac;
                host_mac = response_mac;
                host_ip = response_ip;
                host_known = 1'b1;
                streams_allowed = 1'b1;
                responses = responses + 1;
            end else
                check_stream(phy.frame_length);
        end else
            fail("frame of unknown type");
    end

    // spectrum feeder: snapshots of 8,196 words, word 0 first, backpressured
    reg     spectrum_run = 1'b0;
    integer spectrum_index = 0;
    integer spectrum_number = 0;
    integer snapshots_fed = 0;
    integer spectrum_pause = 0;

    always @(posedge clk_dsp) begin
        if (rst_dsp) begin
            if (spectrum_ready)
                fail("spectrum port ready during a dsp reset");
            spectrum_valid <= 1'b0;
            if (spectrum_index != 0) begin
                spectrum_index <= 0;
                spectrum_number <= spectrum_number + 1;
            end
        end else begin
            if (spectrum_valid && spectrum_ready) begin
                spectrum_valid <= 1'b0;
                if (spectrum_index == SNAPSHOT_WORDS - 1) begin
                    spectrum_index <= 0;
                    spectrum_number <= spectrum_number + 1;
                    snapshots_fed <= snapshots_fed + 1;
                    spectrum_pause <= 3000;
                end else
                    spectrum_index <= spectrum_index + 1;
            end else if (spectrum_pause > 0)
                spectrum_pause <= spectrum_pause - 1;
            else if (spectrum_run || spectrum_index != 0) begin
                spectrum_valid <= 1'b1;
                spectrum_first <= spectrum_index == 0;
                spectrum_data <= spectrum_word(spectrum_number, spectrum_index);
            end
        end
    end

    // capture feeder: 7.5 MS/s words, sent in bursts of 128 like the sdram reader
    reg     capture_run = 1'b0;
    integer capture_sequence = 0;
    integer capture_produced = 0;
    integer capture_phase = 0;
    integer capture_burst = 0;
    integer capture_spacing = 0;
    reg     capture_mark_next = 1'b1;
    reg     capture_reset_episode = 1'b0;
    integer capture_skip = 0;

    always @(posedge clk_sdram) begin
        capture_valid <= 1'b0;
        capture_gap <= 1'b0;
        if (capture_run) begin
            capture_phase = capture_phase + 3;
            if (capture_phase >= 40) begin
                capture_phase = capture_phase - 40;
                capture_produced = capture_produced + 1;
            end
        end
        if (rst_sdram) begin
            if (capture_ready)
                fail("capture port ready during an sdram reset");
            capture_burst <= 0;
            capture_mark_next <= 1'b1;
            capture_skip <= 5000;
        end else if (capture_burst > 0) begin
            if (capture_spacing > 0)
                capture_spacing <= capture_spacing - 1;
            else begin
                capture_valid <= 1'b1;
                capture_gap <= capture_mark_next;
                capture_data <= {capture_sequence[31:0], ~capture_sequence[31:0]};
                capture_mark[capture_sequence % CAPTURE_SPAN] = capture_mark_next;
                capture_mark_next <= 1'b0;
                if (!capture_ready && !capture_reset_episode)
                    fail("capture word pushed into a full port");
                capture_sequence <= capture_sequence + 1;
                capture_produced = capture_produced - 1;
                capture_burst <= capture_burst - 1;
                capture_spacing <= 3;
            end
        end else if (capture_skip > 0) begin
            capture_sequence <= capture_sequence + capture_skip;
            capture_skip <= 0;
        end else if (capture_produced >= 128 && capture_level <= 10'd120 && capture_ready) begin
            capture_burst <= 128;
            capture_spacing <= 0;
        end
    end

    // ports must refuse transfers while the logic behind them is in reset
    integer tx_reset_age_dsp = 0;
    integer tx_reset_age_sdram = 0;
    integer tx_reset_age = 0;

    always @(posedge clk_dsp) begin
        tx_reset_age_dsp <= tx_reset ? tx_reset_age_dsp + 1 : 0;
        if (tx_reset_age_dsp > 8 && spectrum_ready)
            fail("spectrum port ready during a transmit reset");
    end

    always @(posedge clk_sdram) begin
        tx_reset_age_sdram <= tx_reset ? tx_reset_age_sdram + 1 : 0;
        if (tx_reset_age_sdram > 8 && capture_ready)
            fail("capture port ready during a transmit reset");
    end

    always @(posedge clk_tx) begin
        tx_reset_age <= rst_tx ? tx_reset_age + 1 : 0;
        if (tx_reset_age > 3 && tx_ctl)
            fail("transmitting during a transmit reset");
    end

    // helpers
    integer responses_before;
    integer executions_before;
    integer k;

    task expect_response;
        input integer client;
        input [31:0] sequence_number;
        input [7:0]  operation;
        input [7:0]  status;
        input [15:0] address;
        input [31:0] value;
        integer waited;
        begin
            waited = 0;
            while (responses == responses_before && waited < 40000) begin
                #(10);
                waited = waited + 10;
            end
            if (responses == responses_before) begin
                fail("no response");
                $display("  sequence_number %0d", sequence_number);
            end else begin
                if (responses != responses_before + 1)
                    fail("more than one response");
                if (response_mac != client_mac[client] || response_ip != client_ip[client] ||
                    response_port != client_port[client])
                    fail("response to the wrong client");
                if (response_sequence != sequence_number || response_operation != operation ||
                    response_status != status || response_address != address || response_data != value) begin
                    fail("response fields");
                    $display("  got %0d %0d %0d %h %h, expected %0d %0d %0d %h %h", response_sequence,
                             response_operation, response_status, response_address, response_data,
                             sequence_number, operation, status, address, value);
                end
            end
            responses_before = responses;
        end
    endtask

    task expect_silence;
        input integer nanoseconds;
        begin
            #(nanoseconds);
            if (responses != responses_before)
                fail("response to a request that must be dropped");
            responses_before = responses;
        end
    endtask

    task request;
        input integer client;
        input [31:0] sequence_number;
        input [7:0]  operation;
        input [15:0] address;
        input [31:0] value;
        input [7:0]  status;
        input [31:0] answer;
        begin
            responses_before = responses;
            send_request(client, sequence_number, operation, address, value);
            expect_response(client, sequence_number, operation, status, address, answer);
        end
    endtask

    task check_executions;
        input [15:0] address;
        input integer count;
        begin
            if (executions[address[7:0]] != count) begin
                fail("execution count");
                $display("  address %h executed %0d times, expected %0d", address, executions[address[7:0]], count);
            end
        end
    endtask

    task release_resets;
        begin
            #(200);
            ctl_reset = 1'b0;
            #(100);
            tx_reset = 1'b0;
            rx_reset = 1'b0;
            dsp_reset = 1'b0;
            sdram_reset = 1'b0;
            #(3000);
        end
    endtask

    // watchdog
    initial begin
        #(40_000_000);
        fail("watchdog");
        $finish;
    end

    integer arp_before;
    integer snapshots_before;
    integer received_before;

    initial begin
        previous_host_mac = 48'd0;
        host_mac = 48'd0;
        release_resets;
        responses_before = 0;

        // streams wait for a host
        spectrum_run = 1'b1;
        capture_run = 1'b1;
        #(20000);
        if (spectrum_datagrams != 0 || capture_datagrams != 0)
            fail("stream sent before any register response");

        // arp
        arp_before = arp_replies;
        send_arp(0, LOCAL_IP);
        #(3000);
        if (arp_replies != arp_before + 1 || arp_reply_mac != client_mac[0] || arp_reply_ip != client_ip[0])
            fail("arp request not answered");
        send_arp(1, {8'd10, 8'd0, 8'd0, 8'd51});
        #(3000);
        if (arp_replies != arp_before + 1)
            fail("arp request for another address answered");

        // writes, reads and a repeat
        request(0, 32'd100, 8'd2, 16'h0005, 32'h11223344, 8'd0, 32'd0);
        check_executions(16'h0005, 1);
        if (registers[5] != 32'h11223344)
            fail("register not written");
        request(0, 32'd101, 8'd1, 16'h0005, 32'd0, 8'd0, 32'h11223344);
        check_executions(16'h0005, 2);
        request(0, 32'd101, 8'd1, 16'h0005, 32'd0, 8'd0, 32'h11223344);
        check_executions(16'h0005, 2);
        if (replays != 16'd1)
            fail("replay counter");
        @(negedge clk_ctl);
        replays_clear = 1'b1;
        @(negedge clk_ctl);
        replays_clear = 1'b0;
        if (replays != 16'd0)
            fail("replay counter not cleared");
        request(0, 32'd101, 8'd1, 16'h0005, 32'd0, 8'd0, 32'h11223344);
        if (replays != 16'd1)
            fail("replay counted after the clear");

        // a repeated write must not write again
        request(0, 32'd102, 8'd2, 16'h0006, 32'hA0A0A0A0, 8'd0, 32'd0);
        registers[6] = 32'h0;
        request(0, 32'd102, 8'd2, 16'h0006, 32'hA0A0A0A0, 8'd0, 32'd0);
        check_executions(16'h0006, 1);
        if (registers[6] != 32'h0)
            fail("repeated write executed");

        // unknown operation: status 2, not executed, stored entry kept
        request(0, 32'd103, 8'd9, 16'h0007, 32'h5, 8'd2, 32'd0);
        check_executions(16'h0007, 0);
        request(0, 32'd102, 8'd2, 16'h0006, 32'hA0A0A0A0, 8'd0, 32'd0);
        check_executions(16'h0006, 1);

        // bus error
        request(0, 32'd104, 8'd1, 16'h9000, 32'd0, 8'd1, 32'd0);
        request(0, 32'd104, 8'd1, 16'h9000, 32'd0, 8'd1, 32'd0);

        // dropped frames: bad fcs, rx_er, another mac, another address, another port
        build_request(LOCAL_MAC, client_mac[0], client_ip[0], LOCAL_IP, client_port[0], 16'd7000,
                      32'd110, 8'd2, 16'h0008, 32'd1);
        phy.send(54, 1'b1, -1);
        expect_silence(3000);
        phy.send(54, 1'b0, 30);
        expect_silence(3000);
        build_request(48'h02_42_50_4E_41_02, client_mac[0], client_ip[0], LOCAL_IP, client_port[0], 16'd7000,
                      32'd111, 8'd2, 16'h0008, 32'd1);
        phy.send(54, 1'b0, -1);
        expect_silence(3000);
        build_request(LOCAL_MAC, client_mac[0], client_ip[0], {8'd10, 8'd0, 8'd0, 8'd51}, client_port[0],
                      16'd7000, 32'd112, 8'd2, 16'h0008, 32'd1);
        phy.send(54, 1'b0, -1);
        expect_silence(3000);
        build_request(LOCAL_MAC, client_mac[0], client_ip[0], LOCAL_IP, client_port[0], 16'd7003,
                      32'd113, 8'd2, 16'h0008, 32'd1);
        phy.send(54, 1'b0, -1);
        expect_silence(3000);
        check_executions(16'h0008, 0);

        // four clients in the table, least recently used replaced by a fifth
        request(1, 32'd201, 8'd2, 16'h0011, 32'd1, 8'd0, 32'd0);
        request(2, 32'd202, 8'd2, 16'h0012, 32'd2, 8'd0, 32'd0);
        request(3, 32'd203, 8'd2, 16'h0013, 32'd3, 8'd0, 32'd0);
        request(0, 32'd104, 8'd1, 16'h9000, 32'd0, 8'd1, 32'd0);
        request(4, 32'd204, 8'd2, 16'h0014, 32'd4, 8'd0, 32'd0);
        request(1, 32'd201, 8'd2, 16'h0011, 32'd1, 8'd0, 32'd0);
        check_executions(16'h0011, 2);
        request(3, 32'd203, 8'd2, 16'h0013, 32'd3, 8'd0, 32'd0);
        check_executions(16'h0013, 1);
        request(0, 32'd104, 8'd1, 16'h9000, 32'd0, 8'd1, 32'd0);
        request(4, 32'd204, 8'd2, 16'h0014, 32'd4, 8'd0, 32'd0);
        check_executions(16'h0014, 1);
        request(2, 32'd202, 8'd2, 16'h0012, 32'd2, 8'd0, 32'd0);
        check_executions(16'h0012, 2);

        // a repeat that arrives while its original is executed, and requests queued behind it
        bus_delay = 400;
        responses_before = responses;
        send_request(0, 32'd300, 8'd2, 16'h0020, 32'd7);
        send_request(0, 32'd300, 8'd2, 16'h0020, 32'd7);
        send_request(0, 32'd301, 8'd1, 16'h0020, 32'd0);
        k = 0;
        while (responses < responses_before + 3 && k < 100) begin
            #(1000);
            k = k + 1;
        end
        if (responses != responses_before + 3) begin
            fail("queued requests not all answered");
            $display("  %0d answered, last %0d", responses - responses_before, response_sequence);
        end
        if (response_sequence != 32'd301 || response_data != 32'd7)
            fail("queued read answered out of order");
        check_executions(16'h0020, 2);
        responses_before = responses;
        bus_delay = 3;

        // streams run to the host
        snapshots_before = snapshots_received;
        k = 0;
        while (snapshots_received < snapshots_before + 2 && k < 400) begin
            #(10000);
            k = k + 1;
        end
        if (snapshots_received < snapshots_before + 2)
            fail("spectrum snapshots not received");
        if (capture_datagrams < 50)
            fail("capture stream not received");

        // dsp reset in mid-readout
        wait (spectrum_offset > 2000 && spectrum_offset < 6000);
        #(1000);
        spectrum_cut_expected = 1'b1;
        dsp_reset = 1'b1;
        #(500);
        dsp_reset = 1'b0;
        snapshots_before = snapshots_received;
        wait (snapshots_received == snapshots_before + 1);
        if (!spectrum_cut_seen)
            fail("dsp reset cut not flagged");
        spectrum_cut_seen = 1'b0;

        // sdram reset in mid-capture
        received_before = capture_words_received;
        sdram_reset = 1'b1;
        #(500);
        sdram_reset = 1'b0;
        #(100000);
        if (capture_words_received < received_before + 500)
            fail("capture stream stopped after an sdram reset");

        // transmit reset in mid-readout: streams stop until a response, the cut is flagged.
        // the sdram side keeps pushing like the capture store, which ignores capture_ready
        capture_reset_episode = 1'b1;
        wait (spectrum_offset > 2000 && spectrum_offset < 6000);
        spectrum_cut_allowed = 1'b1;
        capture_gap_allowed = 1'b1;
        tx_reset = 1'b1;
        #(300);
        streams_allowed = 1'b0;
        capture_number_restart = 1'b1;
        tx_reset = 1'b0;
        @(negedge rst_tx);
        #(30000);
        if (!spectrum_cut_allowed)
            fail("unreachable");
        responses_before = responses;
        request(0, 32'd400, 8'd1, 16'h0005, 32'd0, 8'd0, 32'h11223344);
        snapshots_before = snapshots_received;
        wait (snapshots_received == snapshots_before + 1);
        spectrum_cut_allowed = 1'b0;
        if (!spectrum_cut_seen)
            fail("transmit reset cut not flagged");

        // transmit reset, then a request in the first cycle after it ends
        tx_reset = 1'b1;
        #(300);
        spectrum_cut_allowed = 1'b1;
        capture_gap_allowed = 1'b1;
        streams_allowed = 1'b0;
        capture_number_restart = 1'b1;
        tx_reset = 1'b0;
        @(negedge rst_tx);
        responses_before = responses;
        send_request(0, 32'd401, 8'd1, 16'h0005, 32'd0);
        expect_response(0, 32'd401, 8'd1, 8'd0, 16'h0005, 32'h11223344);
        #(50000);
        capture_reset_episode = 1'b0;

        // receive reset in mid-frame drops that frame, a frame right after it is served
        executions_before = executions[9];
        build_request(LOCAL_MAC, client_mac[0], client_ip[0], LOCAL_IP, client_port[0], 16'd7000,
                      32'd500, 8'd2, 16'h0009, 32'd1);
        fork
            phy.send(54, 1'b0, -1);
            begin
                #(250);
                rx_reset = 1'b1;
                #(100);
                rx_reset = 1'b0;
            end
        join
        expect_silence(3000);
        check_executions(16'h0009, executions_before);
        rx_reset = 1'b1;
        #(100);
        rx_reset = 1'b0;
        @(negedge rst_rx);
        request(0, 32'd501, 8'd2, 16'h0009, 32'd2, 8'd0, 32'd0);
        check_executions(16'h0009, executions_before + 1);

        // control reset during an access: the access is lost, a request during the reset is
        // dropped, one sent as the reset ends waits for the queue and is served once, and the
        // table is cleared
        bus_delay = 200;
        responses_before = responses;
        send_request(0, 32'd600, 8'd2, 16'h000A, 32'd3);
        #(2000);
        ctl_reset = 1'b1;
        bus_delay = 3;
        send_request(0, 32'd601, 8'd2, 16'h000B, 32'd4);
        #(1000);
        ctl_reset = 1'b0;
        @(negedge rst_ctl);
        send_request(0, 32'd602, 8'd2, 16'h000C, 32'd5);
        #(5000);
        check_executions(16'h000A, 0);
        check_executions(16'h000B, 0);
        if (executions[12] != 1 || responses != responses_before + 1)
            fail("request at the end of a control reset not served exactly once");
        responses_before = responses;
        check_executions(16'h000C, 1);
        request(0, 32'd102, 8'd2, 16'h0006, 32'hA0A0A0A0, 8'd0, 32'd0);
        check_executions(16'h0006, 2);

        // everything fed after the last reset arrives: stop the feeders and wait for the tails
        snapshots_before = snapshots_received;
        wait (snapshots_received == snapshots_before + 2);
        spectrum_run = 1'b0;
        capture_run = 1'b0;
        #(3000000);
        if (spectrum_index != 0)
            fail("spectrum feeder stalled");
        if (last_snapshot_received != spectrum_number - 1) begin
            fail("last snapshot not received");
            $display("  fed up to %0d, received up to %0d", spectrum_number - 1, last_snapshot_received);
        end
        if (capture_expected != capture_sequence) begin
            fail("capture tail not received");
            $display("  fed up to %0d, received up to %0d", capture_sequence, capture_expected);
        end
        if (phy.gap_violations != 0)
            fail("inter-frame gap");
        if (phy.bad_frames > 3)
            fail("malformed frames beyond the cut ones");
        if (ecc_events != 4'd0)
            fail("ecc event");

        $display("frames %0d good %0d bad, %0d responses, %0d snapshots, %0d capture datagrams, %0d cut frames",
                 frames_good, frames_bad, responses, snapshots_received, capture_datagrams, phy.bad_frames);

        // frame counter clear, with the link idle
        if (frames_good == 16'd0)
            fail("nothing counted before the clear");
        @(negedge clk_rx);
        frames_clear = 1'b1;
        @(negedge clk_rx);
        frames_clear = 1'b0;
        if (frames_good != 16'd0 || frames_bad != 16'd0)
            fail("frame counters not cleared");
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL %0d errors", errors);
        $finish;
    end

endmodule

`default_nettype wire
