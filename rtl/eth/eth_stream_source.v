`default_nettype none

module eth_stream_source #(
    parameter SNAPSHOT = 0,
    parameter SNAPSHOT_WORDS = 8196,
    parameter FIFO_ADDR_W = 4,
    parameter FIFO_LATENCY = 3,
    parameter QUIET_W = 12
) (
    input  wire        wr_clk,
    input  wire [2:0]  wr_rst_p,
    input  wire        wr_valid,
    input  wire        wr_mark,
    input  wire [63:0] wr_data,
    output wire        wr_ready,
    output wire [9:0]  wr_level,

    input  wire        clk,
    input  wire [2:0]  rst_p,
    input  wire        rst,
    output wire        ready,
    output wire [10:0] count,
    output wire [63:0] data,
    output wire [31:0] tag,
    output wire [15:0] flags,
    output wire [31:0] offset,
    input  wire        read,
    output wire [1:0]  ecc_events
);

    // crossing
    wire                 fifo_available;
    wire                 fifo_valid;
    wire                 fifo_mark;
    wire [63:0]          fifo_data;
    wire                 fifo_corrected;
    wire                 fifo_uncorrectable;
    wire                 fifo_read;
    wire [FIFO_ADDR_W:0] fifo_level;
    wire [FIFO_ADDR_W:0] unused_rd_level;

    assign wr_level = {{(9 - FIFO_ADDR_W){1'b0}}, fifo_level};

    mark_fifo #(.ADDR_W(FIFO_ADDR_W), .READ_LATENCY(FIFO_LATENCY), .READ_REGISTERED(1)) crossing (
        .wr_clk(wr_clk), .wr_rst_p(wr_rst_p), .wr_valid(wr_valid), .wr_mark(wr_mark), .wr_data(wr_data),
        .wr_ready(wr_ready), .wr_level(fifo_level),
        .rd_clk(clk), .rd_rst_p(rst_p), .rd_available(fifo_available), .rd_en(fifo_read),
        .rd_level(unused_rd_level), .rd_valid(fifo_valid), .rd_mark(fifo_mark), .rd_data(fifo_data),
        .rd_corrected(fifo_corrected), .rd_uncorrectable(fifo_uncorrectable));

    // protected fill state
    wire [2:0]  fetch_pending;
    wire        hold_valid;
    wire [1:0]  fill_block;
    wire [6:0]  fill_word;
    wire [3:0]  blocks;
    wire        synced;
    wire        snapshot_open;
    wire        cut_pending;
    wire        gap_pending;
    wire [13:0] snapshot_offset;
    wire [QUIET_W:0] quiet;

    reg         hold_valid_next;
    reg  [1:0]  fill_block_next;
    reg  [6:0]  fill_word_next;
    reg         synced_next;
    reg         cut_pending_next;
    reg         gap_pending_next;
    reg  [QUIET_W:0] quiet_next;
    reg         close;
    reg         write;

    wire block_done;

    // a word is complete two cycles after the read latency, or never when the crossing resets
    localparam [2:0] FETCH_CYCLES = FIFO_LATENCY + 2;

    assign fifo_read = fetch_pending == 3'd0 && !hold_valid && fifo_available;

    wire [2:0] fetch_pending_next = fifo_read ? FETCH_CYCLES : fetch_pending - {2'd0, fetch_pending != 3'd0};
    // closed blocks as a thermometer code, bit k set while more than k are closed, so the
    // count moves by a shift and is tested by one bit. a close is counted a cycle late, off the
    // fill decision, and the fill side counts it at once through closing
    wire       closing;
    wire [3:0] blocks_next = closing && !block_done ? {blocks[2:0], 1'b1} :
                             block_done && !closing ? {1'b0, blocks[3:1]} : blocks;

    // partial and last_slot follow fill_word, kept beside it so that no decision waits for a
    // compare on the word index
    wire partial;
    wire last_slot;
    reg  discard;
    wire partial_next = close || discard ? 1'b0 : write ? 1'b1 : partial;
    wire last_slot_next = close || discard ? 1'b0 : write ? fill_word == 7'd126 : last_slot;

    // a snapshot word is judged as it arrives, because the snapshot state only changes with the
    // word before it. a cut is judged again after the discard, as the word then opens a snapshot
    wire word_cuts;
    wire word_skipped;
    wire word_cuts_next = SNAPSHOT != 0 && (fifo_valid ? fifo_mark && snapshot_open : word_cuts && !discard);
    wire word_skipped_next = SNAPSHOT != 0 && (fifo_valid ? !fifo_mark && !synced : word_skipped);

    // the same for a capture word that ends a short datagram, judged again after the close
    wire word_breaks;
    wire word_breaks_next = SNAPSHOT == 0 && (fifo_valid ? (fifo_mark || gap_pending) && partial : word_breaks && !close);

    tmr_reg #(.WIDTH(23)) fill_reg (
        .clk(clk), .rst_p(rst_p), .en(1'b1),
        .d({fetch_pending_next, hold_valid_next | fifo_valid, fill_block_next, fill_word_next, blocks_next,
            partial_next, last_slot_next, close, word_cuts_next, word_skipped_next, word_breaks_next}),
        .q({fetch_pending, hold_valid, fill_block, fill_word, blocks, partial, last_slot, closing, word_cuts,
            word_skipped, word_breaks}));
    // writes are at least a fetch apart, so the offset compare can be a cycle old
    wire snapshot_last;
    wire snapshot_near;
    wire snapshot_last_next = discard || (write && snapshot_last) ? 1'b0 : write ? snapshot_near : snapshot_last;

    // open snapshot as a flag, so the cut check needs no offset compare
    wire snapshot_open_next = discard || (write && snapshot_last) ? 1'b0 : write ? 1'b1 : snapshot_open;

    tmr_reg #(.WIDTH(7 + QUIET_W), .INIT({3'b001, {(4 + QUIET_W){1'b0}}})) stream_reg (
        .clk(clk), .rst_p(rst_p), .en(1'b1),
        .d({synced_next, cut_pending_next, gap_pending_next, quiet_next, snapshot_last_next, snapshot_open_next,
            snapshot_offset == SNAPSHOT_WORDS - 2 && !discard}),
        .q({synced, cut_pending, gap_pending, quiet, snapshot_last, snapshot_open, snapshot_near}));

    // the offset's own enable keeps the increment off the fill decision
    tmr_reg #(.WIDTH(14)) offset_reg (
        .clk(clk), .rst_p(rst_p), .en(SNAPSHOT != 0 && (write || discard)),
        .d(discard || snapshot_last ? 14'd0 : snapshot_offset + 14'd1), .q(snapshot_offset));

    reg [64:0] hold;

    // a cycle late, which the quiet timer does not mind
    reg idle;

    always @(posedge clk)
        idle <= fetch_pending == 3'd0 && !fifo_available && !fifo_read;

    always @(posedge clk)
        if (fifo_valid)
            hold <= {fifo_mark, fifo_data};

    // per-block side information, written with the block's first word and at its close
    reg [7:0] block_count [0:3];
    reg [3:0] block_mark;
    reg [3:0] block_cut;

    wire       open = !blocks[3] && !(blocks[2] && closing);
    wire       mark = hold[64] | (SNAPSHOT == 0 && gap_pending);
    wire [7:0] filled = {1'b0, fill_word} + 8'd1;

    always @(*) begin
        hold_valid_next      = hold_valid;
        fill_block_next      = fill_block;
        fill_word_next       = fill_word;
        synced_next          = synced;
        cut_pending_next     = cut_pending;
        gap_pending_next     = gap_pending;
        quiet_next           = quiet;
        close                = 1'b0;
        write                = 1'b0;
        discard              = 1'b0;

        if (SNAPSHOT != 0) begin
            if (hold_valid) begin
                if (word_cuts) begin
                    // a snapshot cut short: drop the block being filled and flag the next one
                    fill_word_next   = 7'd0;
                    cut_pending_next = 1'b1;
                    discard          = 1'b1;
                end else if (word_skipped) begin
                    hold_valid_next  = 1'b0;
                    cut_pending_next = 1'b1;
                end else if (open) begin
                    write           = 1'b1;
                    hold_valid_next = 1'b0;
                    fill_word_next  = fill_word + 7'd1;
                    synced_next     = 1'b1;
                    if (!partial)
                        cut_pending_next = 1'b0;
                    if (last_slot || snapshot_last) begin
                        close           = 1'b1;
                        fill_word_next  = 7'd0;
                        fill_block_next = fill_block + 2'd1;
                    end
                    if (snapshot_last)
                        synced_next = 1'b0;
                end
            end
        end else begin
            quiet_next = {(QUIET_W + 1){1'b0}};
            if (hold_valid && word_breaks) begin
                // a gap word starts a datagram, so the words before it leave in a short one
                close           = 1'b1;
                fill_word_next  = 7'd0;
                fill_block_next = fill_block + 2'd1;
            end else if (hold_valid && open) begin
                write            = 1'b1;
                hold_valid_next  = 1'b0;
                gap_pending_next = 1'b0;
                fill_word_next   = fill_word + 7'd1;
                if (last_slot) begin
                    close           = 1'b1;
                    fill_word_next  = 7'd0;
                    fill_block_next = fill_block + 2'd1;
                end
            end else if (partial && !hold_valid && idle) begin
                // the stream has gone quiet: send what is there
                quiet_next = quiet + 1'b1;
                if (quiet[QUIET_W]) begin
                    close           = 1'b1;
                    fill_word_next  = 7'd0;
                    fill_block_next = fill_block + 2'd1;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (write && !partial) begin
            block_mark[fill_block] <= mark;
            block_cut[fill_block]  <= SNAPSHOT != 0 && cut_pending;
        end
        if (close)
            block_count[fill_block] <= write ? filled : {1'b0, fill_word};
    end

    // ring of four blocks of 128 words
    wire [1:0]  drain_block;
    wire [6:0]  drain_word;
    wire        head_valid;
    wire [2:0]  drain_pending;
    wire        ring_valid;
    wire [63:0] ring_data;
    wire        ring_corrected;
    wire        ring_uncorrectable;
    reg         ring_write;
    reg  [8:0]  ring_address;
    reg  [63:0] ring_word;
    wire        ring_read;

    // decided a cycle ahead, off the write enable. a read comes after the write of its block's
    // last word, and the fill side never writes a closed block
    wire        ring_request = blocks[0] && !head_valid && drain_pending == 3'd0;

    // the ring write lands a cycle after the fill decision, off the decision logic
    always @(posedge clk) begin
        ring_write   <= write && !rst;
        ring_address <= {fill_block, fill_word};
        ring_word    <= hold[63:0];
    end
    wire        unused_err_corrected, unused_err_uncorrectable;
    wire [7:0]  unused_count_corrected, unused_count_uncorrectable, unused_sweeps;

    // read latency 4 registers the raw block RAM word ahead of the syndrome
    ecc_ram #(.DATA_W(64), .ADDR_W(9), .COUNT_W(8), .READ_LATENCY(4)) ring (
        .clk(clk), .rst(rst),
        .wr_en(ring_write), .wr_addr(ring_address), .wr_data(ring_word),
        .rd_en(ring_read), .rd_addr({drain_block, drain_word}),
        .rd_valid(ring_valid), .rd_data(ring_data),
        .rd_corrected(ring_corrected), .rd_uncorrectable(ring_uncorrectable),
        .scrub_hold(1'b0),
        .err_corrected(unused_err_corrected), .err_uncorrectable(unused_err_uncorrectable),
        .cnt_corrected(unused_count_corrected), .cnt_uncorrectable(unused_count_uncorrectable),
        .scrub_sweeps(unused_sweeps));

    // drain: one word ahead of the framer. the head block's side information is registered,
    // as the head changes only at a block's last read and is not looked at for many cycles after
    reg  [7:0] head_count;
    reg        head_mark;
    reg        head_cut;
    wire       last_word;

    always @(posedge clk) begin
        head_count <= block_count[drain_block];
        head_mark  <= block_mark[drain_block];
        head_cut   <= block_cut[drain_block];
    end

    assign block_done = read && last_word;

    wire [2:0] drain_pending_next = ring_request ? 3'd5 : drain_pending - {2'd0, drain_pending != 3'd0};

    // the last-word flag clears on a read and settles in the cycle after, as the framer reads
    // every eighth cycle at most
    wire last_word_next = !read && {1'b0, drain_word} + 8'd1 >= head_count;

    // ready falls a cycle late after a block's first word, when the framer no longer looks
    wire ready_next = blocks[0] && head_valid && drain_word == 7'd0;

    tmr_reg #(.WIDTH(16)) drain_reg (
        .clk(clk), .rst_p(rst_p), .en(1'b1),
        .d({block_done ? drain_block + 2'd1 : drain_block,
            block_done ? 7'd0 : drain_word + {6'd0, read},
            (head_valid & ~read) | ring_valid,
            drain_pending_next,
            last_word_next,
            ready_next,
            ring_request}),
        .q({drain_block, drain_word, head_valid, drain_pending, last_word, ready, ring_read}));

    reg [63:0] head;

    always @(posedge clk)
        if (ring_valid)
            head <= ring_data;

    // datagram header, from the block's side information and the running offset and number
    reg [31:0] running_offset;
    reg [31:0] running_tag;

    always @(posedge clk) begin
        if (rst) begin
            running_offset <= 32'd0;
            running_tag    <= 32'd0;
        end else if (block_done) begin
            running_offset <= (head_mark ? 32'd0 : running_offset) + {24'd0, head_count};
            if (SNAPSHOT == 0)
                running_tag <= running_tag + 32'd1;
        end else if (SNAPSHOT != 0 && read && drain_word == 7'd0 && head_mark)
            running_tag <= head[31:0];
    end

    // the framer takes these while ready is high, and they are settled by then
    reg [10:0] count_held;
    reg [31:0] tag_held;
    reg [31:0] offset_held;
    reg [15:0] flags_held;

    always @(posedge clk) begin
        count_held  <= {3'd0, head_count};
        tag_held    <= SNAPSHOT != 0 && head_mark && drain_word == 7'd0 ? head[31:0] : running_tag;
        offset_held <= head_mark ? 32'd0 : running_offset;
        flags_held  <= {13'd0, head_cut, SNAPSHOT == 0 && head_mark, SNAPSHOT != 0};
    end

    assign count  = count_held;
    assign data   = head;
    assign tag    = tag_held;
    assign offset = offset_held;
    assign flags  = flags_held;
    assign ecc_events = {fifo_uncorrectable | ring_uncorrectable, fifo_corrected | ring_corrected};

endmodule

`default_nettype wire
